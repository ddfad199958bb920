// Write side of the elastic FIFO, on the link clock.
// Each line is padded or cut to h_active pixels and packed four to a 96-bit word, and each
// field start that is written sends its field and word address to the read side. A restart
// stops writing and asks the read side to flush its pointer onto ours, then we drop pixels
// until the next sof. The restart handshake also serves requests from the read side.
module fifo_write_side (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic [11:0] h_active,
    input  logic [10:0] v_active,

    input  logic        cc_valid,
    input  logic        cc_sof,
    input  logic        cc_sol,
    input  logic        cc_eol,
    input  logic        cc_field,
    input  logic [7:0]  cc_r,
    input  logic [7:0]  cc_g,
    input  logic [7:0]  cc_b,

    output logic        write_en,
    output logic [9:0]  write_addr,
    output logic [95:0] write_word,

    output logic [10:0] write_pointer_gray,
    output logic        write_restart_req,
    output logic        write_restart_ack,
    output logic        event_req,
    output logic        event_field,
    output logic [10:0] event_address,
    input  logic [10:0] read_pointer_gray_sync,
    input  logic        read_restart_req_sync,
    input  logic        read_restart_ack_sync,
    input  logic        read_in_reset_sync,
    input  logic        read_running_sync,
    input  logic        event_ack_sync,
    input  logic        underflow_toggle_sync,
    input  logic        frame_missing_toggle_sync,

    output logic [10:0] fill_words,
    output logic        restart,
    output logic        overflow,
    output logic        underflow,
    output logic        line_corrected,
    output logic        frame_missing,
    output logic        fifo_running
);

    typedef enum logic [1:0] {
        WRITE_REQUEST,
        WRITE_RELEASE,
        WRITE_DISCARD,
        WRITE_RUN
    } write_state_t;

    write_state_t state;
    logic         handshake_again;
    logic         serving;

    logic [10:0]  write_pointer;
    logic [10:0]  read_pointer;
    logic [11:0]  pixel_count;
    logic [10:0]  line_count;
    logic         padding;
    logic         extra_line;
    logic [23:0]  last_pixel;

    logic [2:0]   settle_count;
    logic         underflow_delay;
    logic         underflow_seen;
    logic         frame_missing_delay;
    logic         frame_missing_seen;

    // Pointer decode
    logic [10:0] read_pointer_decoded;

    always_comb begin
        for (int i = 0; i < 11; i++) begin
            read_pointer_decoded[i] = ^(read_pointer_gray_sync >> i);
        end
    end

    // Handshake conditions
    logic pix_request;
    logic event_idle;
    logic full;

    assign pix_request = read_restart_req_sync && !write_restart_ack;
    assign event_idle = !event_req && !event_ack_sync;
    assign full = (write_pointer[9:0] == read_pointer[9:0]) && (write_pointer[10] != read_pointer[10]);

    // Line and field bookkeeping
    logic        start_line;
    logic        start_field;
    logic        line_busy;
    logic [11:0] next_count;
    logic        line_done;

    assign start_line = cc_valid && cc_sol;
    assign start_field = cc_valid && cc_sof;
    assign line_busy = (pixel_count != 12'd0);
    assign next_count = pixel_count + 12'd1;
    assign line_done = (next_count == h_active);

    logic        place;
    logic [23:0] place_value;
    logic        take_field;
    logic        cut_line;
    logic        begin_padding;
    logic        correction;

    always_comb begin
        place = 1'b0;
        place_value = {cc_r, cc_g, cc_b};
        take_field = 1'b0;
        cut_line = 1'b0;
        begin_padding = 1'b0;
        correction = 1'b0;

        if (state == WRITE_DISCARD) begin
            if (start_field && event_idle) begin
                take_field = 1'b1;
                place = 1'b1;
                begin_padding = cc_eol;
            end
        end else if (state == WRITE_RUN) begin
            if (padding) begin
                if (cc_valid) begin
                    correction = 1'b1;
                end else begin
                    place = 1'b1;
                    place_value = last_pixel;
                end
            end else if (start_line) begin
                if (line_busy) begin
                    correction = 1'b1;
                end else if (start_field) begin
                    if (line_count != v_active || extra_line || !event_idle) begin
                        correction = 1'b1;
                    end else begin
                        take_field = 1'b1;
                        place = 1'b1;
                        begin_padding = cc_eol;
                    end
                end else if (line_count == v_active) begin
                    cut_line = 1'b1;
                end else begin
                    place = 1'b1;
                    begin_padding = cc_eol;
                end
            end else if (cc_valid) begin
                // Pixels past h_active, or of a cut line, arrive with line_busy low and are dropped
                if (line_busy) begin
                    place = 1'b1;
                    begin_padding = cc_eol && !line_done;
                end
            end else if (cc_eol && line_busy) begin
                begin_padding = 1'b1;
            end
        end
    end

    // Restart triggers
    logic reset_restart;
    logic word_complete;
    logic overflow_now;
    logic restart_trigger;
    logic accepting;

    assign word_complete = place && (pixel_count[1:0] == 2'd3);
    assign overflow_now = word_complete && full && !pix_request && !read_in_reset_sync;
    assign accepting = (state == WRITE_RUN) || (state == WRITE_DISCARD);
    assign restart_trigger = accepting && (correction || overflow_now || pix_request || read_in_reset_sync);

    // Restart handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WRITE_REQUEST;
            write_restart_req <= 1'b1;
            handshake_again <= 1'b1;
            serving <= 1'b0;
            write_restart_ack <= 1'b0;
        end else begin
            case (state)
                WRITE_RUN, WRITE_DISCARD: begin
                    if (restart_trigger) begin
                        state <= WRITE_REQUEST;
                        write_restart_req <= 1'b1;
                        serving <= pix_request;
                    end else if (take_field) begin
                        state <= WRITE_RUN;
                    end
                end
                WRITE_REQUEST: begin
                    if (read_restart_ack_sync) begin
                        state <= WRITE_RELEASE;
                        write_restart_req <= 1'b0;
                        write_restart_ack <= serving;
                        serving <= 1'b0;
                    end else if (pix_request && !serving) begin
                        handshake_again <= 1'b1;
                    end
                end
                default: begin
                    if (!read_restart_ack_sync) begin
                        if (handshake_again || pix_request) begin
                            state <= WRITE_REQUEST;
                            write_restart_req <= 1'b1;
                            handshake_again <= 1'b0;
                            serving <= pix_request;
                        end else if (!write_restart_ack) begin
                            state <= WRITE_DISCARD;
                        end
                    end
                end
            endcase

            if (write_restart_ack && !read_restart_req_sync) begin
                write_restart_ack <= 1'b0;
            end

            // An ack still standing from before a read-side reset would end its new request
            // unserved, so we withdraw it while that side is in reset.
            if (read_in_reset_sync) begin
                write_restart_ack <= 1'b0;
                serving <= 1'b0;
            end
        end
    end

    // Line state and word writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_count <= 12'd0;
            line_count <= 11'd0;
            padding <= 1'b0;
            extra_line <= 1'b0;
            write_en <= 1'b0;
            write_addr <= 10'd0;
            write_pointer <= 11'd0;
        end else begin
            write_en <= 1'b0;

            if (restart_trigger) begin
                pixel_count <= 12'd0;
                line_count <= 11'd0;
                padding <= 1'b0;
                extra_line <= 1'b0;
            end else begin
                if (take_field) begin
                    line_count <= 11'd0;
                    extra_line <= 1'b0;
                end

                if (cut_line) begin
                    extra_line <= 1'b1;
                end

                if (begin_padding) begin
                    padding <= 1'b1;
                end

                if (place) begin
                    if (line_done) begin
                        pixel_count <= 12'd0;
                        padding <= 1'b0;
                        if (!take_field) begin
                            line_count <= line_count + 11'd1;
                        end
                    end else begin
                        pixel_count <= next_count;
                    end
                end

                if (word_complete) begin
                    write_en <= 1'b1;
                    write_addr <= write_pointer[9:0];
                    write_pointer <= write_pointer + 11'd1;
                end
            end
        end
    end

    // Pixel packing
    // Every placed pixel comes with cc_valid or padding, so the gate opens on those two flags
    // and place still picks the cycles that load.
    logic packing_clk;

    clock_gate u_packing_gate (
        .clk         (clk),
        .enable      (cc_valid || padding),
        .test_enable (scan_mode),
        .gated_clk   (packing_clk)
    );

    always_ff @(posedge packing_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_pixel <= 24'd0;
            write_word <= 96'd0;
        end else if (place && !restart_trigger) begin
            last_pixel <= place_value;
            case (pixel_count[1:0])
                2'd0: write_word[23:0] <= place_value;
                2'd1: write_word[47:24] <= place_value;
                2'd2: write_word[71:48] <= place_value;
                default: write_word[95:72] <= place_value;
            endcase
        end
    end

    // Pointers to the read side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_gray <= 11'd0;
            read_pointer <= 11'd0;
            fill_words <= 11'd0;
        end else begin
            write_pointer_gray <= write_pointer ^ (write_pointer >> 1);
            read_pointer <= read_pointer_decoded;
            fill_words <= write_pointer - read_pointer;
        end
    end

    // Frame-start event
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_req <= 1'b0;
            event_field <= 1'b0;
            event_address <= 11'd0;
        end else begin
            if (take_field && !restart_trigger) begin
                event_req <= 1'b1;
                event_field <= cc_field;
                event_address <= write_pointer;
            end else if (event_req && event_ack_sync) begin
                event_req <= 1'b0;
            end
        end
    end

    // Status strobes
    //
    // A reset of either side can flip a read-side toggle without an event. For eight cycles
    // after our own reset the detector is loaded straight from the synchronizer, and edges
    // are ignored while the read side is in reset. The extra delay flop lets
    // read_in_reset_sync arrive before the edge it must mask.
    logic underflow_edge;
    logic frame_missing_edge;
    logic status_armed;

    assign status_armed = (settle_count == 3'd7) && !read_in_reset_sync;
    assign underflow_edge = underflow_delay ^ underflow_seen;
    assign frame_missing_edge = frame_missing_delay ^ frame_missing_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 3'd0;
            underflow_delay <= 1'b0;
            underflow_seen <= 1'b0;
            frame_missing_delay <= 1'b0;
            frame_missing_seen <= 1'b0;
            restart <= 1'b0;
            reset_restart <= 1'b1;
            overflow <= 1'b0;
            line_corrected <= 1'b0;
            underflow <= 1'b0;
            frame_missing <= 1'b0;
            fifo_running <= 1'b0;
        end else begin
            underflow_delay <= underflow_toggle_sync;
            frame_missing_delay <= frame_missing_toggle_sync;

            if (settle_count != 3'd7) begin
                settle_count <= settle_count + 3'd1;
                underflow_seen <= underflow_toggle_sync;
                frame_missing_seen <= frame_missing_toggle_sync;
            end else begin
                underflow_seen <= underflow_delay;
                frame_missing_seen <= frame_missing_delay;
            end

            // The handshake that follows our own reset is a restart as well, so it is counted once
            reset_restart <= 1'b0;
            restart <= restart_trigger || reset_restart;
            overflow <= accepting && overflow_now;
            line_corrected <= accepting && correction;
            underflow <= status_armed && underflow_edge;
            frame_missing <= status_armed && frame_missing_edge;
            fifo_running <= (state == WRITE_RUN) && !restart_trigger && read_running_sync && !read_restart_req_sync;
        end
    end

endmodule
