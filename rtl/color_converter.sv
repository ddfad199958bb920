// We convert YCbCr to RGB with a programmable 3x3 matrix applied after a per-component offset, then
// round, scale by 1/1024 and clamp to 8 bits. The pipeline adds the offsets, multiplies, sums and
// clamps in four stages. RGB input runs through the same stages with an identity matrix and no
// offset, which leaves it unchanged and keeps the latency equal without a separate bypass.
module color_converter (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_mode,
    input  logic [1:0]         format,
    input  logic signed [13:0] csc_m00,
    input  logic signed [13:0] csc_m01,
    input  logic signed [13:0] csc_m02,
    input  logic signed [13:0] csc_m10,
    input  logic signed [13:0] csc_m11,
    input  logic signed [13:0] csc_m12,
    input  logic signed [13:0] csc_m20,
    input  logic signed [13:0] csc_m21,
    input  logic signed [13:0] csc_m22,
    input  logic signed [8:0]  csc_off0,
    input  logic signed [8:0]  csc_off1,
    input  logic signed [8:0]  csc_off2,

    input  logic               hf_valid,
    input  logic               hf_sof,
    input  logic               hf_sol,
    input  logic               hf_eol,
    input  logic               hf_field,
    input  logic [7:0]         hf_c0,
    input  logic [7:0]         hf_c1,
    input  logic [7:0]         hf_c2,

    output logic               cc_valid,
    output logic               cc_sof,
    output logic               cc_sol,
    output logic               cc_eol,
    output logic               cc_field,
    output logic [7:0]         cc_r,
    output logic [7:0]         cc_g,
    output logic [7:0]         cc_b
);

    localparam logic [1:0]         FORMAT_RGB = 2'd0;
    localparam logic signed [13:0] UNITY      = 14'sd1024;

    logic rgb;

    assign rgb = (format == FORMAT_RGB);

    // Effective matrix and offsets
    // We keep local copies of the quasi-static settings so that neither the regfile routes nor the
    // format select add to the multiplier stage. A change takes effect one cycle later. The copies
    // are clocked only when their input differs from them, the format select included.
    logic signed [13:0] matrix      [3][3];
    logic signed [8:0]  offset      [3];
    logic signed [13:0] matrix_next [3][3];
    logic signed [8:0]  offset_next [3];
    logic               copy_change;
    logic               matrix_clk;

    assign matrix_next[0][0] = rgb ? UNITY : csc_m00;
    assign matrix_next[0][1] = rgb ? 14'sd0 : csc_m01;
    assign matrix_next[0][2] = rgb ? 14'sd0 : csc_m02;
    assign matrix_next[1][0] = rgb ? 14'sd0 : csc_m10;
    assign matrix_next[1][1] = rgb ? UNITY : csc_m11;
    assign matrix_next[1][2] = rgb ? 14'sd0 : csc_m12;
    assign matrix_next[2][0] = rgb ? 14'sd0 : csc_m20;
    assign matrix_next[2][1] = rgb ? 14'sd0 : csc_m21;
    assign matrix_next[2][2] = rgb ? UNITY : csc_m22;
    assign offset_next[0]    = rgb ? 9'sd0 : csc_off0;
    assign offset_next[1]    = rgb ? 9'sd0 : csc_off1;
    assign offset_next[2]    = rgb ? 9'sd0 : csc_off2;

    always_comb begin
        copy_change = 1'b0;
        for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 3; j++) begin
                copy_change = copy_change | (matrix_next[i][j] != matrix[i][j]);
            end
            copy_change = copy_change | (offset_next[i] != offset[i]);
        end
    end

    clock_gate u_matrix_gate (
        .clk         (clk),
        .enable      (copy_change),
        .test_enable (scan_mode),
        .gated_clk   (matrix_clk)
    );

    always_ff @(posedge matrix_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                for (int j = 0; j < 3; j++) begin
                    matrix[i][j] <= '0;
                end
                offset[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 3; i++) begin
                for (int j = 0; j < 3; j++) begin
                    matrix[i][j] <= matrix_next[i][j];
                end
                offset[i] <= offset_next[i];
            end
        end
    end

    // Stage events
    // Each data stage has its own gate, open while the stage before it or the stage itself holds
    // any flag, a bare line end included. The flag pipes stay on the free clock.
    logic [3:0] valid_pipe;
    logic [3:0] sof_pipe;
    logic [3:0] sol_pipe;
    logic [3:0] eol_pipe;
    logic [3:0] field_pipe;
    logic       input_event;
    logic [3:0] stage_event;

    assign input_event = hf_valid | hf_sof | hf_sol | hf_eol;
    assign stage_event = valid_pipe | sof_pipe | sol_pipe | eol_pipe;

    // Stage 1: offsets
    logic [7:0]        component [3];
    logic signed [9:0] centered  [3];

    assign component[0] = hf_c0;
    assign component[1] = hf_c1;
    assign component[2] = hf_c2;

    logic centered_clk;

    clock_gate u_centered_gate (
        .clk         (clk),
        .enable      (input_event | stage_event[0]),
        .test_enable (scan_mode),
        .gated_clk   (centered_clk)
    );

    always_ff @(posedge centered_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < 3; j++) begin
                centered[j] <= '0;
            end
        end else begin
            for (int j = 0; j < 3; j++) begin
                centered[j] <= $signed({2'b00, component[j]}) + 10'(offset[j]);
            end
        end
    end

    // Stage 2: products
    logic signed [23:0] product [3][3];
    logic               product_clk;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (stage_event[0] | stage_event[1]),
        .test_enable (scan_mode),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                for (int j = 0; j < 3; j++) begin
                    product[i][j] <= '0;
                end
            end
        end else begin
            for (int i = 0; i < 3; i++) begin
                for (int j = 0; j < 3; j++) begin
                    product[i][j] <= matrix[i][j] * centered[j];
                end
            end
        end
    end

    // Stage 3: sums with rounding
    logic signed [15:0] scaled [3];
    logic               scaled_clk;

    clock_gate u_scaled_gate (
        .clk         (clk),
        .enable      (stage_event[1] | stage_event[2]),
        .test_enable (scan_mode),
        .gated_clk   (scaled_clk)
    );

    always_ff @(posedge scaled_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                scaled[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 3; i++) begin
                scaled[i] <= 16'((26'(product[i][0]) + 26'(product[i][1]) + 26'(product[i][2]) + 26'sd512) >>> 10);
            end
        end
    end

    // Stage 4: clamp
    logic [7:0] clamped [3];

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            if (scaled[i] < 0) begin
                clamped[i] = 8'd0;
            end else if (scaled[i] > 16'sd255) begin
                clamped[i] = 8'd255;
            end else begin
                clamped[i] = scaled[i][7:0];
            end
        end
    end

    logic clamp_clk;

    clock_gate u_clamp_gate (
        .clk         (clk),
        .enable      (stage_event[2] | stage_event[3]),
        .test_enable (scan_mode),
        .gated_clk   (clamp_clk)
    );

    always_ff @(posedge clamp_clk or negedge rst_n) begin
        if (!rst_n) begin
            cc_r <= '0;
            cc_g <= '0;
            cc_b <= '0;
        end else begin
            cc_r <= clamped[0];
            cc_g <= clamped[1];
            cc_b <= clamped[2];
        end
    end

    // Stream flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            sof_pipe   <= '0;
            sol_pipe   <= '0;
            eol_pipe   <= '0;
            field_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[2:0], hf_valid};
            sof_pipe   <= {sof_pipe[2:0], hf_sof};
            sol_pipe   <= {sol_pipe[2:0], hf_sol};
            eol_pipe   <= {eol_pipe[2:0], hf_eol};
            field_pipe <= {field_pipe[2:0], hf_field};
        end
    end

    assign cc_valid = valid_pipe[3];
    assign cc_sof   = sof_pipe[3];
    assign cc_sol   = sol_pipe[3];
    assign cc_eol   = eol_pipe[3];
    assign cc_field = field_pipe[3];

endmodule
