// Read side of the elastic FIFO, on the pixel clock.
// Words are read ahead into a two-word buffer so that the raster always finds its pixel in
// the cycle it needs it. After a restart we wait until the frame-start event has arrived and
// the FIFO holds start_fill words, then start the raster on the event's field. At every later
// field start the raster must find a fresh event for that field at our head pointer.
module fifo_read_side (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic [10:0] start_fill,

    output logic        read_en,
    output logic [9:0]  read_addr,
    input  logic [95:0] read_word,

    output logic [10:0] read_pointer_gray,
    output logic        read_restart_req,
    output logic        read_restart_ack,
    output logic        read_in_reset,
    output logic        read_running,
    output logic        event_ack,
    output logic        underflow_toggle,
    output logic        frame_missing_toggle,
    input  logic [10:0] write_pointer_gray_sync,
    input  logic        write_restart_req_sync,
    input  logic        write_restart_ack_sync,
    input  logic        event_req_sync,
    input  logic        event_field,
    input  logic [10:0] event_address,

    output logic        raster_start,
    output logic        raster_start_field,
    output logic        raster_stop,
    output logic [23:0] raster_pixel,
    input  logic        raster_pixel_take,
    input  logic        raster_field_end,
    input  logic        raster_next_field
);

    typedef enum logic [1:0] {
        READ_HOLD,
        READ_WAIT,
        READ_RUN
    } read_state_t;

    read_state_t state;

    logic [10:0] write_pointer;
    logic [10:0] read_pointer;
    logic [10:0] head_pointer;
    logic [1:0]  stable_count;

    logic [95:0] front_word;
    logic [95:0] back_word;
    logic        front_valid;
    logic        back_valid;
    logic [1:0]  pixel_index;
    logic        read_stage1;
    logic        read_stage2;

    logic        pending_valid;
    logic        pending_field;
    logic [10:0] pending_address;

    // Pointer decode
    logic [10:0] write_pointer_decoded;

    always_comb begin
        for (int i = 0; i < 11; i++) begin
            write_pointer_decoded[i] = ^(write_pointer_gray_sync >> i);
        end
    end

    // Buffer accounting
    logic       flush;
    logic       take;
    logic       vacate;
    logic [2:0] words_held;
    logic [2:0] words_kept;
    logic       issue;

    assign flush = write_restart_req_sync && !read_restart_ack;
    assign take = raster_pixel_take && front_valid && (state == READ_RUN);
    assign vacate = take && (pixel_index == 2'd3);
    assign words_held = {2'd0, front_valid} + {2'd0, back_valid} + {2'd0, read_en} + {2'd0, read_stage1} + {2'd0, read_stage2};
    assign words_kept = words_held - {2'd0, vacate};
    assign issue = (state != READ_HOLD) && !flush && (read_pointer != write_pointer) && (words_kept < 3'd2);

    // Start and field checks
    logic [10:0] fill;
    logic        fill_reached;
    logic        event_at_head;
    logic        field_ok;
    logic        underflow_now;
    logic        missing_now;
    logic        error_now;
    logic        start_now;

    assign fill = write_pointer - head_pointer;
    assign fill_reached = (fill >= start_fill);
    assign event_at_head = pending_valid && (pending_address == head_pointer);
    assign field_ok = event_at_head && (pending_field == raster_next_field);

    assign underflow_now = (state == READ_RUN) && raster_pixel_take && !front_valid && !flush;
    assign missing_now = !flush && (((state == READ_RUN) && raster_field_end && !field_ok)
                                    || ((state == READ_WAIT) && pending_valid && !event_at_head));
    assign error_now = underflow_now || missing_now;
    assign start_now = (state == READ_WAIT) && !flush && event_at_head && front_valid && back_valid && fill_reached;

    assign raster_start = start_now;
    assign raster_start_field = pending_field;
    assign raster_stop = (state == READ_RUN) && (flush || error_now);

    // Pixel select
    always_comb begin
        case (pixel_index)
            2'd0: raster_pixel = front_word[23:0];
            2'd1: raster_pixel = front_word[47:24];
            2'd2: raster_pixel = front_word[71:48];
            default: raster_pixel = front_word[95:72];
        endcase
    end

    // State and restart handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= READ_HOLD;
            read_restart_req <= 1'b1;
            read_restart_ack <= 1'b0;
            read_in_reset <= 1'b1;
            read_running <= 1'b0;
            stable_count <= 2'd0;
            underflow_toggle <= 1'b0;
            frame_missing_toggle <= 1'b0;
        end else begin
            read_in_reset <= 1'b0;

            case (state)
                READ_HOLD: begin
                    if (!read_restart_req && !write_restart_ack_sync && !read_restart_ack && !write_restart_req_sync) begin
                        state <= READ_WAIT;
                    end
                end
                READ_WAIT: begin
                    if (flush || error_now) begin
                        state <= READ_HOLD;
                    end else if (start_now) begin
                        state <= READ_RUN;
                    end
                end
                default: begin
                    if (flush || error_now) begin
                        state <= READ_HOLD;
                    end
                end
            endcase

            read_running <= start_now || ((state == READ_RUN) && !flush && !error_now);

            // The write side holds its pointer while it requests, so four equal samples in a
            // row mean the synchronizer no longer holds values from before the request.
            if (flush) begin
                if (read_pointer == write_pointer) begin
                    if (stable_count == 2'd3) begin
                        read_restart_ack <= 1'b1;
                    end else begin
                        stable_count <= stable_count + 2'd1;
                    end
                end else begin
                    stable_count <= 2'd0;
                end
            end else if (read_restart_ack && !write_restart_req_sync) begin
                read_restart_ack <= 1'b0;
                stable_count <= 2'd0;
            end

            if (error_now) begin
                read_restart_req <= 1'b1;
            end else if (read_restart_req && write_restart_ack_sync) begin
                read_restart_req <= 1'b0;
            end

            if (underflow_now) begin
                underflow_toggle <= !underflow_toggle;
            end

            if (missing_now) begin
                frame_missing_toggle <= !frame_missing_toggle;
            end
        end
    end

    // Frame-start event capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_ack <= 1'b0;
            pending_valid <= 1'b0;
            pending_field <= 1'b0;
            pending_address <= 11'd0;
        end else begin
            if (event_req_sync && !event_ack) begin
                event_ack <= 1'b1;
                pending_field <= event_field;
                pending_address <= event_address;
            end else if (!event_req_sync && event_ack) begin
                event_ack <= 1'b0;
            end

            // Events caught during a flush belong to the frame being abandoned
            if (flush) begin
                pending_valid <= 1'b0;
            end else if (event_req_sync && !event_ack) begin
                pending_valid <= 1'b1;
            end else if (start_now || ((state == READ_RUN) && raster_field_end && field_ok)) begin
                pending_valid <= 1'b0;
            end
        end
    end

    // Pointers and read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 11'd0;
            read_pointer <= 11'd0;
            head_pointer <= 11'd0;
            read_pointer_gray <= 11'd0;
            read_en <= 1'b0;
            read_addr <= 10'd0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
        end else begin
            write_pointer <= write_pointer_decoded;
            read_pointer_gray <= read_pointer ^ (read_pointer >> 1);

            if (flush) begin
                read_pointer <= write_pointer;
                head_pointer <= write_pointer;
            end else begin
                if (issue) begin
                    read_addr <= read_pointer[9:0];
                    read_pointer <= read_pointer + 11'd1;
                end
                if (vacate) begin
                    head_pointer <= head_pointer + 11'd1;
                end
            end

            read_en <= issue;
            read_stage1 <= read_en && !flush && (state != READ_HOLD);
            read_stage2 <= read_stage1 && !flush && (state != READ_HOLD);
        end
    end

    // Prefetch buffer
    logic clear_buffer;

    assign clear_buffer = flush || error_now || (state == READ_HOLD);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_valid <= 1'b0;
            back_valid <= 1'b0;
            pixel_index <= 2'd0;
        end else if (clear_buffer) begin
            front_valid <= 1'b0;
            back_valid <= 1'b0;
            pixel_index <= 2'd0;
        end else if (vacate) begin
            pixel_index <= 2'd0;
            front_valid <= back_valid || read_stage2;
            back_valid <= 1'b0;
        end else begin
            if (take) begin
                pixel_index <= pixel_index + 2'd1;
            end
            if (read_stage2) begin
                if (front_valid) begin
                    back_valid <= 1'b1;
                end else begin
                    front_valid <= 1'b1;
                end
            end
        end
    end

    // Buffer words
    // pixel_index is 3 in every cycle that vacates the front word, so the front enable takes
    // that register rather than the raster's combinational take.
    logic front_enable;
    logic back_enable;
    logic front_clk;
    logic back_clk;

    assign front_enable = (pixel_index == 2'd3) || (read_stage2 && !front_valid);
    assign back_enable = read_stage2 && front_valid;

    clock_gate u_front_gate (
        .clk         (clk),
        .enable      (front_enable),
        .test_enable (scan_mode),
        .gated_clk   (front_clk)
    );

    clock_gate u_back_gate (
        .clk         (clk),
        .enable      (back_enable),
        .test_enable (scan_mode),
        .gated_clk   (back_clk)
    );

    always_ff @(posedge front_clk or negedge rst_n) begin
        if (!rst_n) begin
            front_word <= 96'd0;
        end else if (!clear_buffer) begin
            if (vacate && back_valid) begin
                front_word <= back_word;
            end else if (read_stage2 && (vacate || !front_valid)) begin
                front_word <= read_word;
            end
        end
    end

    always_ff @(posedge back_clk or negedge rst_n) begin
        if (!rst_n) begin
            back_word <= 96'd0;
        end else if (!clear_buffer && !vacate && read_stage2 && front_valid) begin
            back_word <= read_word;
        end
    end

endmodule
