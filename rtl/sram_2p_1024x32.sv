// 1024x32 two-port FIFO slice: write on port A, read on port B
module sram_2p_1024x32 (
    input  logic        write_clk,
    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        scan_mode,

    input  logic        write_en,
    input  logic [9:0]  write_addr,
    input  logic [31:0] write_data,

    input  logic        read_en,
    input  logic [9:0]  read_addr,
    output logic [31:0] read_data,

    input  logic        bist_enable,
    input  logic        bist_write_en,
    input  logic [9:0]  bist_write_addr,
    input  logic [31:0] bist_write_data,
    input  logic        bist_read_en,
    input  logic [9:0]  bist_read_addr
);

    logic [31:0] macro_dout;

    // Each BIST clock pin shares its port's functional clock net
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (write_clk),
        .A_MEN       (write_en),
        .A_WEN       (write_en),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (write_clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_write_en),
        .A_BIST_WEN  (bist_write_en),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_write_addr),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (read_clk),
        .B_MEN       (read_en),
        .B_WEN       (1'b0),
        .B_REN       (read_en),
        .B_ADDR      (read_addr),
        .B_DIN       ('0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        ('0),
        .B_BIST_CLK  (read_clk),
        .B_BIST_EN   (bist_enable),
        .B_BIST_MEN  (bist_read_en),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_read_en),
        .B_BIST_ADDR (bist_read_addr),
        .B_BIST_DIN  ('0),
        .B_BIST_BM   ('0)
    );

    // Port B read, registered for the gate
    logic read_used;
    logic read_issued;

    assign read_used = bist_enable ? bist_read_en : read_en;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= read_used;
        end
    end

    // Read data flops at the pin edge
    // They load at the end of the cycle after a read and hold the last word read in between,
    // because the read side and the MBIST compare take the word only in the cycle after that.
    logic read_data_clk;

    clock_gate u_read_data_gate (
        .clk         (read_clk),
        .enable      (read_issued),
        .test_enable (scan_mode),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= macro_dout;
        end
    end

endmodule
