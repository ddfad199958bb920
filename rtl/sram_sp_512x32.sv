// 512x32 single-port line buffer with registered read data
module sram_sp_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        en,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    input  logic [3:0]  byte_mask,
    output logic [31:0] rdata,

    input  logic        bist_enable,
    input  logic        bist_en_mem,
    input  logic        bist_write,
    input  logic [8:0]  bist_addr,
    input  logic [31:0] bist_wdata
);

    logic [31:0] macro_dout;
    logic [31:0] bit_mask;

    // Functional writes are masked by byte, MBIST writes whole words
    assign bit_mask = {{8{byte_mask[3]}}, {8{byte_mask[2]}}, {8{byte_mask[1]}}, {8{byte_mask[0]}}};

    // BIST clock pin on the functional clock net, delay select tied high as the datasheet asks
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (write),
        .A_REN       (en & ~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_en_mem),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_en_mem & ~bist_write),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   ({32{1'b1}})
    );

    // Read data flops at the pin edge
    // The macro output changes only after a read, so the flops load in the cycle after one and hold
    // the last word read in between. The read flag runs on the free clock and the wrapper's reset,
    // which must not be a soft reset because MBIST runs with the datapath still in reset.
    logic macro_read;
    logic read_done;
    logic read_data_clk;

    assign macro_read = bist_enable ? bist_en_mem & ~bist_write : en & ~write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= macro_read;
        end
    end

    clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_mode),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else begin
            rdata <= macro_dout;
        end
    end

endmodule
