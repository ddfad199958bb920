// Memory BIST for the seven SRAMs, with one March C- sequencer for the four line buffers and one
// for the three FIFO slices, started together. A start is taken only in MBIST mode and while
// neither sequencer is busy. The FIFO slices are written on their A port and read on their B
// port. done_all is the registered AND of the seven done bits and is the only status bit that
// the TAP synchronizes.
module mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        start,
    input  logic        bist_mode,

    output logic        line_buffer_bist_en_mem,
    output logic        line_buffer_bist_write,
    output logic [8:0]  line_buffer_bist_addr,
    output logic [31:0] line_buffer_bist_wdata,
    input  logic [31:0] lb_chroma0_rdata,
    input  logic [31:0] lb_chroma1_rdata,
    input  logic [31:0] lb_chroma2_rdata,
    input  logic [31:0] lb_luma_rdata,

    output logic        fifo_bist_write_en,
    output logic [9:0]  fifo_bist_write_addr,
    output logic [31:0] fifo_bist_write_data,
    output logic        fifo_bist_read_en,
    output logic [9:0]  fifo_bist_read_addr,
    input  logic [31:0] fifo_ram0_read_data,
    input  logic [31:0] fifo_ram1_read_data,
    input  logic [31:0] fifo_ram2_read_data,

    output logic [6:0]  done,
    output logic [6:0]  fail,
    output logic        done_all
);

    logic line_buffer_busy;
    logic fifo_busy;
    logic start_accepted;

    assign start_accepted = start && bist_mode && !line_buffer_busy && !fifo_busy;

    // Sequencer clock
    // It runs while bist_mode is high, one cycle after it falls, and for as long as either
    // sequencer is busy, so that an abort always reaches them whatever the pin's timing
    // against the clock. Outside MBIST mode nothing under it changes after that.
    logic bist_mode_last;
    logic bist_active;
    logic bist_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_mode_last <= 1'b0;
        end else begin
            bist_mode_last <= bist_mode;
        end
    end

    assign bist_active = bist_mode || bist_mode_last || line_buffer_busy || fifo_busy;

    clock_gate u_bist_gate (
        .clk         (clk),
        .enable      (bist_active),
        .test_enable (scan_mode),
        .gated_clk   (bist_clk)
    );

    // Line buffers, 512 words
    logic       line_buffer_read;
    logic       line_buffer_write;
    logic [8:0] line_buffer_addr;
    logic       line_buffer_data;
    logic       line_buffer_done;
    logic [3:0] line_buffer_fail;

    march_sequencer #(
        .DEPTH  (512),
        .MACROS (4)
    ) u_line_buffer_sequencer (
        .clk       (bist_clk),
        .rst_n     (rst_n),
        .start     (start_accepted),
        .bist_mode (bist_mode),
        .busy      (line_buffer_busy),
        .mem_read  (line_buffer_read),
        .mem_write (line_buffer_write),
        .mem_addr  (line_buffer_addr),
        .mem_data  (line_buffer_data),
        .read_data ({lb_luma_rdata, lb_chroma2_rdata, lb_chroma1_rdata, lb_chroma0_rdata}),
        .done      (line_buffer_done),
        .fail      (line_buffer_fail)
    );

    assign line_buffer_bist_en_mem = line_buffer_read || line_buffer_write;
    assign line_buffer_bist_write = line_buffer_write;
    assign line_buffer_bist_addr = line_buffer_addr;
    assign line_buffer_bist_wdata = {32{line_buffer_data}};

    // FIFO slices, 1024 words
    logic       fifo_read;
    logic       fifo_write;
    logic [9:0] fifo_addr;
    logic       fifo_data;
    logic       fifo_done;
    logic [2:0] fifo_fail;

    march_sequencer #(
        .DEPTH  (1024),
        .MACROS (3)
    ) u_fifo_sequencer (
        .clk       (bist_clk),
        .rst_n     (rst_n),
        .start     (start_accepted),
        .bist_mode (bist_mode),
        .busy      (fifo_busy),
        .mem_read  (fifo_read),
        .mem_write (fifo_write),
        .mem_addr  (fifo_addr),
        .mem_data  (fifo_data),
        .read_data ({fifo_ram2_read_data, fifo_ram1_read_data, fifo_ram0_read_data}),
        .done      (fifo_done),
        .fail      (fifo_fail)
    );

    assign fifo_bist_write_en = fifo_write;
    assign fifo_bist_write_addr = fifo_addr;
    assign fifo_bist_write_data = {32{fifo_data}};
    assign fifo_bist_read_en = fifo_read;
    assign fifo_bist_read_addr = fifo_addr;

    // Status
    assign done = {{3{fifo_done}}, {4{line_buffer_done}}};
    assign fail = {fifo_fail, line_buffer_fail};

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            done_all <= 1'b0;
        end else begin
            done_all <= line_buffer_done && fifo_done && !start_accepted;
        end
    end

endmodule
