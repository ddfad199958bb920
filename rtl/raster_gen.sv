// Raster generator on the pixel clock.
// The counters start at the first active pixel of a field (h = 0, v = 0) and hold there
// until the FIFO read side starts them. A line is active, front porch, sync and back porch,
// and a field is laid out the same way in lines. In interlaced timing the odd field has one
// more back-porch line and its vsync edges fall half a line later.
module raster_gen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] h_active,
    input  logic [11:0] h_front,
    input  logic [11:0] h_sync,
    input  logic [11:0] h_back,
    input  logic [10:0] v_active,
    input  logic [10:0] v_front,
    input  logic [10:0] v_sync,
    input  logic [10:0] v_back,
    input  logic        interlaced,
    input  logic [1:0]  sync_pol,

    input  logic        raster_start,
    input  logic        raster_start_field,
    input  logic        raster_stop,
    input  logic [23:0] raster_pixel,
    output logic        raster_pixel_take,
    output logic        raster_field_end,
    output logic        raster_next_field,

    output logic        pix_de,
    output logic        pix_hsync,
    output logic        pix_vsync,
    output logic [23:0] pix_rgb
);

    // Boundaries from the timing registers
    //
    // The timing registers only change while the pixel side is in reset, so these sums are
    // registered and treated as constants.
    logic [13:0] h_sync_start;
    logic [13:0] h_sync_end;
    logic [13:0] h_last;
    logic [13:0] h_half;
    logic [12:0] v_sync_start;
    logic [12:0] v_sync_end;
    logic [12:0] v_last_even;
    logic [12:0] v_last_odd;

    logic [13:0] h_total;
    logic [12:0] v_total;

    assign h_total = {2'd0, h_active} + {2'd0, h_front} + {2'd0, h_sync} + {2'd0, h_back};
    assign v_total = {2'd0, v_active} + {2'd0, v_front} + {2'd0, v_sync} + {2'd0, v_back};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_sync_start <= 14'd0;
            h_sync_end <= 14'd0;
            h_last <= 14'd0;
            h_half <= 14'd0;
            v_sync_start <= 13'd0;
            v_sync_end <= 13'd0;
            v_last_even <= 13'd0;
            v_last_odd <= 13'd0;
        end else begin
            h_sync_start <= {2'd0, h_active} + {2'd0, h_front};
            h_sync_end <= {2'd0, h_active} + {2'd0, h_front} + {2'd0, h_sync};
            h_last <= h_total - 14'd1;
            h_half <= h_total >> 1;
            v_sync_start <= {2'd0, v_active} + {2'd0, v_front};
            v_sync_end <= {2'd0, v_active} + {2'd0, v_front} + {2'd0, v_sync};
            v_last_even <= v_total - 13'd1;
            v_last_odd <= v_total;
        end
    end

    // Counters
    logic        running;
    logic        field;
    logic [13:0] h_count;
    logic [12:0] v_count;

    logic        odd_field;
    logic [12:0] v_last;
    logic        line_end;

    assign odd_field = interlaced && field;
    assign v_last = odd_field ? v_last_odd : v_last_even;
    assign line_end = (h_count == h_last);
    assign raster_field_end = running && line_end && (v_count == v_last);
    assign raster_next_field = interlaced ? !field : field;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            field <= 1'b0;
            h_count <= 14'd0;
            v_count <= 13'd0;
        end else if (raster_stop) begin
            running <= 1'b0;
            h_count <= 14'd0;
            v_count <= 13'd0;
        end else if (raster_start) begin
            running <= 1'b1;
            field <= raster_start_field;
            h_count <= 14'd0;
            v_count <= 13'd0;
        end else if (running) begin
            if (line_end) begin
                h_count <= 14'd0;
                if (v_count == v_last) begin
                    v_count <= 13'd0;
                    field <= raster_next_field;
                end else begin
                    v_count <= v_count + 13'd1;
                end
            end else begin
                h_count <= h_count + 14'd1;
            end
        end
    end

    // Blanking and syncs
    logic active;
    logic hsync_now;
    logic vsync_even;
    logic vsync_odd;
    logic vsync_now;
    logic odd_after_start;
    logic odd_before_end;

    assign active = running && (h_count < {2'd0, h_active}) && (v_count < {2'd0, v_active});
    assign hsync_now = running && (h_count >= h_sync_start) && (h_count < h_sync_end);
    assign vsync_even = (v_count >= v_sync_start) && (v_count < v_sync_end);

    // Field 1 is in vsync from h_half of the start line up to h_half of the end line. With a V_SYNC
    // of 0 the two lines are the same one and the pulse is empty.
    assign odd_after_start = (v_count > v_sync_start) || ((v_count == v_sync_start) && (h_count >= h_half));
    assign odd_before_end = (v_count < v_sync_end) || ((v_count == v_sync_end) && (h_count < h_half));
    assign vsync_odd = odd_after_start && odd_before_end;
    assign vsync_now = running && (odd_field ? vsync_odd : vsync_even);
    assign raster_pixel_take = active;

    // Output registers
    logic shown;

    assign shown = active && !raster_stop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_de <= 1'b0;
            pix_hsync <= 1'b0;
            pix_vsync <= 1'b0;
            pix_rgb <= 24'd0;
        end else begin
            pix_de <= shown;
            pix_hsync <= (hsync_now && !raster_stop) ^ sync_pol[0];
            pix_vsync <= (vsync_now && !raster_stop) ^ sync_pol[1];
            pix_rgb <= shown ? raster_pixel : 24'd0;
        end
    end

endmodule
