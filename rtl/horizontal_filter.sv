// We turn 4:2:2 into 4:4:4 by interpolating Cb and Cr at every odd pixel with a TAPS-tap filter, while
// even pixels keep their own co-sited pair. Pixels move through a window that shifts once per input
// pixel and, after a line end, once a cycle until the line is out, so a pixel leaves when TAPS more
// pixels of its line have arrived. One multiplier set is shared, filtering Cb on the even pixel's pass
// and Cr on the odd one's, because both find their samples at the same window positions.
module horizontal_filter #(
    parameter int TAPS = 6
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_mode,
    input  logic [1:0]        format,
    input  logic signed [9:0] coef0,
    input  logic signed [9:0] coef1,
    input  logic signed [9:0] coef2,
    input  logic signed [9:0] coef3,
    input  logic signed [9:0] coef4,
    input  logic signed [9:0] coef5,
    input  logic signed [9:0] coef6,
    input  logic signed [9:0] coef7,

    input  logic              rs_valid,
    input  logic              rs_sof,
    input  logic              rs_sol,
    input  logic              rs_eol,
    input  logic              rs_field,
    input  logic [7:0]        rs_c0,
    input  logic [7:0]        rs_c1,
    input  logic [7:0]        rs_c2,

    output logic              hf_valid,
    output logic              hf_sof,
    output logic              hf_sol,
    output logic              hf_eol,
    output logic              hf_field,
    output logic [7:0]        hf_c0,
    output logic [7:0]        hf_c1,
    output logic [7:0]        hf_c2
);

    localparam logic [1:0] FORMAT_422 = 2'd2;
    localparam logic [1:0] FORMAT_420 = 2'd3;
    localparam int CENTER = TAPS;
    localparam int LAST   = 2 * TAPS - 2;

    // Line tracking and flush
    logic       line_active;
    logic       odd_next;
    logic [3:0] flush_count;
    logic       eol_mark;
    logic       eol_entry;
    logic       bubble;
    logic       push;
    logic       entry_odd;

    assign eol_mark  = rs_eol & ~rs_valid & line_active;
    assign eol_entry = rs_eol & ~rs_valid & ~line_active;
    assign bubble    = ~rs_valid & ~rs_eol & ~line_active & (flush_count != '0);
    assign push      = rs_valid | eol_entry | bubble;
    assign entry_odd = rs_sol ? 1'b0 : odd_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_active <= 1'b0;
            odd_next    <= 1'b0;
            flush_count <= '0;
        end else begin
            if (rs_valid) begin
                line_active <= ~rs_eol;
                odd_next    <= ~entry_odd;
            end else if (rs_eol) begin
                line_active <= 1'b0;
            end

            if (rs_eol) begin
                flush_count <= 4'(TAPS);
            end else if (push && flush_count != '0) begin
                flush_count <= flush_count - 4'd1;
            end
        end
    end

    // Pixel window
    // Index 0 is the newest pixel and CENTER the one being output. Only chroma and line starts are
    // kept beyond the center, for the older taps.
    logic       window_valid [0:CENTER];
    logic       window_sof   [0:CENTER];
    logic       window_eol   [0:CENTER];
    logic       window_field [0:CENTER];
    logic       window_odd   [0:CENTER];
    logic [7:0] window_c0    [0:CENTER];
    logic [7:0] window_c2    [0:CENTER];
    logic       window_sol   [0:LAST];
    logic [7:0] window_c1    [0:LAST];

    // A line end that comes after its last pixel only marks window_eol[0], with no push, so the
    // gate also opens for it.
    logic window_clk;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (push | eol_mark),
        .test_enable (scan_mode),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i <= CENTER; i++) begin
                window_valid[i] <= 1'b0;
                window_sof[i]   <= 1'b0;
                window_eol[i]   <= 1'b0;
                window_field[i] <= 1'b0;
                window_odd[i]   <= 1'b0;
                window_c0[i]    <= '0;
                window_c2[i]    <= '0;
            end
            for (int i = 0; i <= LAST; i++) begin
                window_sol[i] <= 1'b0;
                window_c1[i]  <= '0;
            end
        end else if (push) begin
            window_valid[0] <= rs_valid;
            window_sof[0]   <= rs_valid & rs_sof;
            window_eol[0]   <= rs_eol;
            window_field[0] <= rs_field;
            window_odd[0]   <= entry_odd;
            window_c0[0]    <= rs_valid ? rs_c0 : 8'd0;
            window_c2[0]    <= rs_valid ? rs_c2 : 8'd0;
            window_sol[0]   <= rs_valid & rs_sol;
            window_c1[0]    <= rs_valid ? rs_c1 : 8'd0;
            for (int i = 1; i <= CENTER; i++) begin
                window_valid[i] <= window_valid[i-1];
                window_sof[i]   <= window_sof[i-1];
                window_eol[i]   <= window_eol[i-1];
                window_field[i] <= window_field[i-1];
                window_odd[i]   <= window_odd[i-1];
                window_c0[i]    <= window_c0[i-1];
                window_c2[i]    <= window_c2[i-1];
            end
            for (int i = 1; i <= LAST; i++) begin
                window_sol[i] <= window_sol[i-1];
                window_c1[i]  <= window_c1[i-1];
            end
        end else if (eol_mark) begin
            window_eol[0] <= 1'b1;
        end
    end

    logic pushed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pushed <= 1'b0;
        end else begin
            pushed <= push;
        end
    end

    // Edge repetition
    // Taps sit at the even window positions. Walking out from the center, a tap past the line end or
    // before the line start takes the value of its neighbour nearer the center.
    logic [7:0] edge_value [0:LAST];
    logic       past_end;
    logic       before_start;

    always_comb begin
        for (int k = 0; k <= LAST; k++) begin
            edge_value[k] = window_c1[k];
        end

        past_end = 1'b0;
        for (int k = CENTER - 2; k >= 0; k -= 2) begin
            past_end = past_end | window_eol[k+1] | window_eol[k+2];
            if (past_end) begin
                edge_value[k] = edge_value[k+2];
            end
        end

        before_start = 1'b0;
        for (int k = CENTER + 2; k <= LAST; k += 2) begin
            before_start = before_start | window_sol[k-1] | window_sol[k-2];
            if (before_start) begin
                edge_value[k] = edge_value[k-2];
            end
        end
    end

    // Co-sited Cr of an even pixel
    // A line that ends on an even pixel repeats the Cr before it, and a line of one pixel has no Cr
    // at all and takes its Cb.
    logic [7:0] even_cr;

    always_comb begin
        if (!window_eol[CENTER]) begin
            even_cr = window_c1[CENTER-1];
        end else if (!window_sol[CENTER]) begin
            even_cr = window_c1[CENTER+1];
        end else begin
            even_cr = window_c1[CENTER];
        end
    end

    // Stage 1: taps
    // Every stage from here on has its own gate, open while the stage before it or the stage itself
    // holds a pixel or a line flag. The tail of a line then drains with nothing behind it, and the
    // flags clear one cycle after the last event.
    logic       interpolate;
    logic [7:0] tap [TAPS];

    assign interpolate = (format == FORMAT_422) || (format == FORMAT_420);

    logic       tap_valid;
    logic       tap_sof;
    logic       tap_sol;
    logic       tap_eol;
    logic       tap_field;
    logic       tap_odd;
    logic       tap_interpolate;
    logic [7:0] tap_c0;
    logic [7:0] tap_c1;
    logic [7:0] tap_c2;

    logic center_event;
    logic tap_event;
    logic tap_clk;

    assign center_event = pushed & (window_valid[CENTER] | window_sof[CENTER] | window_sol[CENTER]
                                    | window_eol[CENTER]);
    assign tap_event    = tap_valid | tap_sof | tap_sol | tap_eol;

    clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (center_event | tap_event),
        .test_enable (scan_mode),
        .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < TAPS; i++) begin
                tap[i] <= '0;
            end
            tap_valid       <= 1'b0;
            tap_sof         <= 1'b0;
            tap_sol         <= 1'b0;
            tap_eol         <= 1'b0;
            tap_field       <= 1'b0;
            tap_odd         <= 1'b0;
            tap_interpolate <= 1'b0;
            tap_c0          <= '0;
            tap_c1          <= '0;
            tap_c2          <= '0;
        end else begin
            for (int i = 0; i < TAPS; i++) begin
                tap[i] <= edge_value[LAST - 2*i];
            end
            tap_valid       <= pushed & window_valid[CENTER];
            tap_sof         <= pushed & window_sof[CENTER];
            tap_sol         <= pushed & window_sol[CENTER];
            tap_eol         <= pushed & window_eol[CENTER];
            tap_field       <= window_field[CENTER];
            tap_odd         <= window_odd[CENTER];
            tap_interpolate <= interpolate;
            tap_c0          <= window_c0[CENTER];
            tap_c1          <= window_c1[CENTER];
            tap_c2          <= interpolate ? even_cr : window_c2[CENTER];
        end
    end

    // Stage 2: products
    logic signed [9:0]  coef [8];
    logic signed [17:0] product [TAPS];

    assign coef[0] = coef0;
    assign coef[1] = coef1;
    assign coef[2] = coef2;
    assign coef[3] = coef3;
    assign coef[4] = coef4;
    assign coef[5] = coef5;
    assign coef[6] = coef6;
    assign coef[7] = coef7;

    logic       product_valid;
    logic       product_sof;
    logic       product_sol;
    logic       product_eol;
    logic       product_field;
    logic       product_odd;
    logic       product_interpolate;
    logic [7:0] product_c0;
    logic [7:0] product_c1;
    logic [7:0] product_c2;

    logic product_event;
    logic product_clk;

    assign product_event = product_valid | product_sof | product_sol | product_eol;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (tap_event | product_event),
        .test_enable (scan_mode),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < TAPS; i++) begin
                product[i] <= '0;
            end
            product_valid       <= 1'b0;
            product_sof         <= 1'b0;
            product_sol         <= 1'b0;
            product_eol         <= 1'b0;
            product_field       <= 1'b0;
            product_odd         <= 1'b0;
            product_interpolate <= 1'b0;
            product_c0          <= '0;
            product_c1          <= '0;
            product_c2          <= '0;
        end else begin
            for (int i = 0; i < TAPS; i++) begin
                product[i] <= $signed({1'b0, tap[i]}) * coef[i];
            end
            product_valid       <= tap_valid;
            product_sof         <= tap_sof;
            product_sol         <= tap_sol;
            product_eol         <= tap_eol;
            product_field       <= tap_field;
            product_odd         <= tap_odd;
            product_interpolate <= tap_interpolate;
            product_c0          <= tap_c0;
            product_c1          <= tap_c1;
            product_c2          <= tap_c2;
        end
    end

    // Stage 3: sum with rounding
    logic signed [20:0] sum_next;
    logic signed [12:0] scaled;

    always_comb begin
        sum_next = 21'sd128;
        for (int i = 0; i < TAPS; i++) begin
            sum_next = sum_next + 21'(product[i]);
        end
    end

    logic       sum_valid;
    logic       sum_sof;
    logic       sum_sol;
    logic       sum_eol;
    logic       sum_field;
    logic       sum_odd;
    logic       sum_interpolate;
    logic [7:0] sum_c0;
    logic [7:0] sum_c1;
    logic [7:0] sum_c2;

    logic sum_event;
    logic sum_clk;

    assign sum_event = sum_valid | sum_sof | sum_sol | sum_eol;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (product_event | sum_event),
        .test_enable (scan_mode),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled          <= '0;
            sum_valid       <= 1'b0;
            sum_sof         <= 1'b0;
            sum_sol         <= 1'b0;
            sum_eol         <= 1'b0;
            sum_field       <= 1'b0;
            sum_odd         <= 1'b0;
            sum_interpolate <= 1'b0;
            sum_c0          <= '0;
            sum_c1          <= '0;
            sum_c2          <= '0;
        end else begin
            scaled          <= 13'(sum_next >>> 8);
            sum_valid       <= product_valid;
            sum_sof         <= product_sof;
            sum_sol         <= product_sol;
            sum_eol         <= product_eol;
            sum_field       <= product_field;
            sum_odd         <= product_odd;
            sum_interpolate <= product_interpolate;
            sum_c0          <= product_c0;
            sum_c1          <= product_c1;
            sum_c2          <= product_c2;
        end
    end

    // Clamp and output
    // The even pixel's pass leaves its filtered Cb in cb_hold for the odd pixel that follows.
    logic [7:0] filtered;
    logic [7:0] cb_hold;

    always_comb begin
        if (scaled < 0) begin
            filtered = 8'd0;
        end else if (scaled > 13'sd255) begin
            filtered = 8'd255;
        end else begin
            filtered = scaled[7:0];
        end
    end

    logic output_event;
    logic output_clk;

    assign output_event = hf_valid | hf_sof | hf_sol | hf_eol;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (sum_event | output_event),
        .test_enable (scan_mode),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            cb_hold  <= '0;
            hf_valid <= 1'b0;
            hf_sof   <= 1'b0;
            hf_sol   <= 1'b0;
            hf_eol   <= 1'b0;
            hf_field <= 1'b0;
            hf_c0    <= '0;
            hf_c1    <= '0;
            hf_c2    <= '0;
        end else begin
            if (sum_valid && !sum_odd) begin
                cb_hold <= filtered;
            end

            hf_valid <= sum_valid;
            hf_sof   <= sum_sof;
            hf_sol   <= sum_sol;
            hf_eol   <= sum_eol;
            hf_field <= sum_field;
            hf_c0    <= sum_c0;
            if (sum_interpolate && sum_odd) begin
                hf_c1 <= cb_hold;
                hf_c2 <= filtered;
            end else begin
                hf_c1 <= sum_c1;
                hf_c2 <= sum_c2;
            end
        end
    end

endmodule
