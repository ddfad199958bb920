// hdbtrx core: link datapath, FIFO, raster, control and test logic.
// Everything from link_rx to the FIFO write side runs on the PHY clock, one pixel a cycle at most.
// The FIFO read side and the raster run on the synthesizer's pixel clock, which the DPLL steers
// from the timestamps and the FIFO fill. The TAP on tck starts MBIST and reads its status.
module hdbtrx_core #(
    parameter int HORIZONTAL_TAPS = 8
) (
    input  logic        phy_rx_clk,
    input  logic        phy_rx_dv,
    input  logic [15:0] phy_rx_data,
    output logic        phy_bc_clk,
    output logic [3:0]  phy_bc_data,

    input  logic        pix_clk_in,
    output logic        pix_clk_out,
    output logic        pix_de,
    output logic        pix_hsync,
    output logic        pix_vsync,
    output logic [23:0] pix_data,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        spi_miso_enable,

    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_enable,
    input  logic        trst_n,

    output logic        syn_sclk,
    output logic        syn_sdata,
    output logic        syn_le,

    input  logic        rst_n,
    input  logic        scan_mode,
    // Used by the scan chains that the flow inserts
    input  logic        scan_en,
    input  logic        bist_mode
);

    // Clocks
    logic clk_link;
    logic clk_pix;
    logic fifo_read_clk;

    assign clk_link = phy_rx_clk;
    assign clk_pix = pix_clk_in;
    assign phy_bc_clk = clk_link;
    assign pix_clk_out = clk_pix;

    // MBIST reads the FIFO's B ports on the link clock
    clock_mux u_fifo_rclk_mux (
        .clk0    (clk_pix),
        .clk1    (clk_link),
        .select  (bist_mode),
        .clk_out (fifo_read_clk)
    );

    // Resets
    logic rst_link_n;
    logic rst_dp_n;
    logic rst_pix_n;
    logic rst_fifo_read_n;
    logic ctrl_link_reset;
    logic ctrl_pix_reset;
    logic link_reset_in_n;
    logic pix_reset_in_n;
    logic fifo_read_reset_in_n;

    // Soft resets are masked in scan so that shifting a control flop never clears the chains
    assign link_reset_in_n = rst_n & ~(ctrl_link_reset & ~scan_mode);
    assign pix_reset_in_n = rst_n & ~(ctrl_pix_reset & ~scan_mode);

    reset_sync u_rst_link (
        .clk       (clk_link),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_link_n)
    );

    reset_sync u_rst_dp (
        .clk       (clk_link),
        .rst_in_n  (link_reset_in_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_dp_n)
    );

    reset_sync u_rst_pix (
        .clk       (clk_pix),
        .rst_in_n  (pix_reset_in_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_pix_n)
    );

    // MBIST reads the FIFO through these read-data flops, so the pixel soft reset must not hold them
    assign fifo_read_reset_in_n = bist_mode ? rst_n : pix_reset_in_n;

    reset_sync u_rst_fifo_read (
        .clk       (fifo_read_clk),
        .rst_in_n  (fifo_read_reset_in_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_fifo_read_n)
    );

    // Register settings
    logic [1:0]  format;
    logic        interlaced;
    logic [11:0] h_active;
    logic [11:0] h_front;
    logic [11:0] h_sync;
    logic [11:0] h_back;
    logic [10:0] v_active;
    logic [10:0] v_front;
    logic [10:0] v_sync;
    logic [10:0] v_back;
    logic        hsync_invert;
    logic        vsync_invert;
    logic [10:0] start_fill;
    logic [9:0]  hf_coef0;
    logic [9:0]  hf_coef1;
    logic [9:0]  hf_coef2;
    logic [9:0]  hf_coef3;
    logic [9:0]  hf_coef4;
    logic [9:0]  hf_coef5;
    logic [9:0]  hf_coef6;
    logic [9:0]  hf_coef7;
    logic [13:0] csc_m00;
    logic [13:0] csc_m01;
    logic [13:0] csc_m02;
    logic [13:0] csc_m10;
    logic [13:0] csc_m11;
    logic [13:0] csc_m12;
    logic [13:0] csc_m20;
    logic [13:0] csc_m21;
    logic [13:0] csc_m22;
    logic [8:0]  csc_off0;
    logic [8:0]  csc_off1;
    logic [8:0]  csc_off2;
    logic [23:0] freq_nominal;
    logic [15:0] freq_range;
    logic [3:0]  kp_shift;
    logic [3:0]  ki_shift;
    logic [3:0]  kf_shift;
    logic [10:0] fill_target;
    logic [15:0] reacq_limit;
    logic [15:0] lock_limit;

    // SPI target and registers
    logic        reg_write;
    logic        reg_read;
    logic [6:0]  reg_address;
    logic [15:0] reg_write_data;
    logic [15:0] reg_read_data;

    spi_target u_spi_target (
        .clk             (clk_link),
        .rst_n           (rst_link_n),
        .spi_sck         (spi_sck),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .spi_miso_enable (spi_miso_enable),
        .reg_write       (reg_write),
        .reg_read        (reg_read),
        .reg_address     (reg_address),
        .reg_write_data  (reg_write_data),
        .reg_read_data   (reg_read_data)
    );

    // Link receiver
    logic        pay_valid;
    logic [15:0] pay_data;
    logic        pay_first;
    logic        pay_last;
    logic        line_abort;
    logic        hdr_sof;
    logic        hdr_field;
    logic        hdr_chroma;
    logic [10:0] hdr_line;
    logic        ts_valid;
    logic [31:0] ts_count;
    logic        ts_last_word;
    logic        crc_error_video;
    logic        crc_error_ts;
    logic        framing_error;
    logic        packet_ok;

    link_rx u_link_rx (
        .clk             (clk_link),
        .rst_n           (rst_dp_n),
        .scan_mode       (scan_mode),
        .phy_rx_dv       (phy_rx_dv),
        .phy_rx_data     (phy_rx_data),
        .pay_valid       (pay_valid),
        .pay_data        (pay_data),
        .pay_first       (pay_first),
        .pay_last        (pay_last),
        .line_abort      (line_abort),
        .hdr_sof         (hdr_sof),
        .hdr_field       (hdr_field),
        .hdr_chroma      (hdr_chroma),
        .hdr_line        (hdr_line),
        .ts_valid        (ts_valid),
        .ts_count        (ts_count),
        .ts_last_word    (ts_last_word),
        .crc_error_video (crc_error_video),
        .crc_error_ts    (crc_error_ts),
        .framing_error   (framing_error),
        .packet_ok       (packet_ok)
    );

    // Unpacker
    logic       px_valid;
    logic       px_sof;
    logic       px_sol;
    logic       px_eol;
    logic       px_field;
    logic       px_chroma;
    logic [7:0] px_c0;
    logic [7:0] px_c1;
    logic [7:0] px_c2;
    logic       overrun;

    unpacker u_unpacker (
        .clk        (clk_link),
        .rst_n      (rst_dp_n),
        .format     (format),
        .pay_valid  (pay_valid),
        .pay_data   (pay_data),
        .pay_first  (pay_first),
        .pay_last   (pay_last),
        .line_abort (line_abort),
        .hdr_sof    (hdr_sof),
        .hdr_field  (hdr_field),
        .hdr_chroma (hdr_chroma),
        .hdr_line   (hdr_line),
        .px_valid   (px_valid),
        .px_sof     (px_sof),
        .px_sol     (px_sol),
        .px_eol     (px_eol),
        .px_field   (px_field),
        .px_chroma  (px_chroma),
        .px_c0      (px_c0),
        .px_c1      (px_c1),
        .px_c2      (px_c2),
        .overrun    (overrun)
    );

    // Chroma resampler and its line buffers
    logic        rs_valid;
    logic        rs_sof;
    logic        rs_sol;
    logic        rs_eol;
    logic        rs_field;
    logic [7:0]  rs_c0;
    logic [7:0]  rs_c1;
    logic [7:0]  rs_c2;
    logic        luma_en;
    logic        luma_write;
    logic [8:0]  luma_addr;
    logic [31:0] luma_wdata;
    logic [3:0]  luma_byte_mask;
    logic [31:0] luma_rdata;
    logic [2:0]  chroma_en;
    logic [2:0]  chroma_write;
    logic [8:0]  chroma0_addr;
    logic [8:0]  chroma1_addr;
    logic [8:0]  chroma2_addr;
    logic [31:0] chroma0_wdata;
    logic [31:0] chroma1_wdata;
    logic [31:0] chroma2_wdata;
    logic [3:0]  chroma0_byte_mask;
    logic [3:0]  chroma1_byte_mask;
    logic [3:0]  chroma2_byte_mask;
    logic [31:0] chroma0_rdata;
    logic [31:0] chroma1_rdata;
    logic [31:0] chroma2_rdata;

    chroma_resampler u_chroma_resampler (
        .clk               (clk_link),
        .rst_n             (rst_dp_n),
        .scan_mode         (scan_mode),
        .format            (format),
        .v_active          (v_active),
        .px_valid          (px_valid),
        .px_sof            (px_sof),
        .px_sol            (px_sol),
        .px_eol            (px_eol),
        .px_field          (px_field),
        .px_chroma         (px_chroma),
        .px_c0             (px_c0),
        .px_c1             (px_c1),
        .px_c2             (px_c2),
        .rs_valid          (rs_valid),
        .rs_sof            (rs_sof),
        .rs_sol            (rs_sol),
        .rs_eol            (rs_eol),
        .rs_field          (rs_field),
        .rs_c0             (rs_c0),
        .rs_c1             (rs_c1),
        .rs_c2             (rs_c2),
        .luma_en           (luma_en),
        .luma_write        (luma_write),
        .luma_addr         (luma_addr),
        .luma_wdata        (luma_wdata),
        .luma_byte_mask    (luma_byte_mask),
        .luma_rdata        (luma_rdata),
        .chroma_en         (chroma_en),
        .chroma_write      (chroma_write),
        .chroma0_addr      (chroma0_addr),
        .chroma1_addr      (chroma1_addr),
        .chroma2_addr      (chroma2_addr),
        .chroma0_wdata     (chroma0_wdata),
        .chroma1_wdata     (chroma1_wdata),
        .chroma2_wdata     (chroma2_wdata),
        .chroma0_byte_mask (chroma0_byte_mask),
        .chroma1_byte_mask (chroma1_byte_mask),
        .chroma2_byte_mask (chroma2_byte_mask),
        .chroma0_rdata     (chroma0_rdata),
        .chroma1_rdata     (chroma1_rdata),
        .chroma2_rdata     (chroma2_rdata)
    );

    // Line buffer MBIST port, shared by all four
    logic        line_buffer_bist_en_mem;
    logic        line_buffer_bist_write;
    logic [8:0]  line_buffer_bist_addr;
    logic [31:0] line_buffer_bist_wdata;

    sram_sp_512x32 u_lb_chroma0 (
        .clk         (clk_link),
        .rst_n       (rst_link_n),
        .scan_mode   (scan_mode),
        .en          (chroma_en[0]),
        .write       (chroma_write[0]),
        .addr        (chroma0_addr),
        .wdata       (chroma0_wdata),
        .byte_mask   (chroma0_byte_mask),
        .rdata       (chroma0_rdata),
        .bist_enable (bist_mode),
        .bist_en_mem (line_buffer_bist_en_mem),
        .bist_write  (line_buffer_bist_write),
        .bist_addr   (line_buffer_bist_addr),
        .bist_wdata  (line_buffer_bist_wdata)
    );

    sram_sp_512x32 u_lb_chroma1 (
        .clk         (clk_link),
        .rst_n       (rst_link_n),
        .scan_mode   (scan_mode),
        .en          (chroma_en[1]),
        .write       (chroma_write[1]),
        .addr        (chroma1_addr),
        .wdata       (chroma1_wdata),
        .byte_mask   (chroma1_byte_mask),
        .rdata       (chroma1_rdata),
        .bist_enable (bist_mode),
        .bist_en_mem (line_buffer_bist_en_mem),
        .bist_write  (line_buffer_bist_write),
        .bist_addr   (line_buffer_bist_addr),
        .bist_wdata  (line_buffer_bist_wdata)
    );

    sram_sp_512x32 u_lb_chroma2 (
        .clk         (clk_link),
        .rst_n       (rst_link_n),
        .scan_mode   (scan_mode),
        .en          (chroma_en[2]),
        .write       (chroma_write[2]),
        .addr        (chroma2_addr),
        .wdata       (chroma2_wdata),
        .byte_mask   (chroma2_byte_mask),
        .rdata       (chroma2_rdata),
        .bist_enable (bist_mode),
        .bist_en_mem (line_buffer_bist_en_mem),
        .bist_write  (line_buffer_bist_write),
        .bist_addr   (line_buffer_bist_addr),
        .bist_wdata  (line_buffer_bist_wdata)
    );

    sram_sp_512x32 u_lb_luma (
        .clk         (clk_link),
        .rst_n       (rst_link_n),
        .scan_mode   (scan_mode),
        .en          (luma_en),
        .write       (luma_write),
        .addr        (luma_addr),
        .wdata       (luma_wdata),
        .byte_mask   (luma_byte_mask),
        .rdata       (luma_rdata),
        .bist_enable (bist_mode),
        .bist_en_mem (line_buffer_bist_en_mem),
        .bist_write  (line_buffer_bist_write),
        .bist_addr   (line_buffer_bist_addr),
        .bist_wdata  (line_buffer_bist_wdata)
    );

    // Horizontal filter
    logic       hf_valid;
    logic       hf_sof;
    logic       hf_sol;
    logic       hf_eol;
    logic       hf_field;
    logic [7:0] hf_c0;
    logic [7:0] hf_c1;
    logic [7:0] hf_c2;

    horizontal_filter #(
        .TAPS (HORIZONTAL_TAPS)
    ) u_horizontal_filter (
        .clk       (clk_link),
        .rst_n     (rst_dp_n),
        .scan_mode (scan_mode),
        .format    (format),
        .coef0     (hf_coef0),
        .coef1     (hf_coef1),
        .coef2     (hf_coef2),
        .coef3     (hf_coef3),
        .coef4     (hf_coef4),
        .coef5     (hf_coef5),
        .coef6     (hf_coef6),
        .coef7     (hf_coef7),
        .rs_valid  (rs_valid),
        .rs_sof    (rs_sof),
        .rs_sol    (rs_sol),
        .rs_eol    (rs_eol),
        .rs_field  (rs_field),
        .rs_c0     (rs_c0),
        .rs_c1     (rs_c1),
        .rs_c2     (rs_c2),
        .hf_valid  (hf_valid),
        .hf_sof    (hf_sof),
        .hf_sol    (hf_sol),
        .hf_eol    (hf_eol),
        .hf_field  (hf_field),
        .hf_c0     (hf_c0),
        .hf_c1     (hf_c1),
        .hf_c2     (hf_c2)
    );

    // Color converter
    logic       cc_valid;
    logic       cc_sof;
    logic       cc_sol;
    logic       cc_eol;
    logic       cc_field;
    logic [7:0] cc_r;
    logic [7:0] cc_g;
    logic [7:0] cc_b;

    color_converter u_color_converter (
        .clk       (clk_link),
        .rst_n     (rst_dp_n),
        .scan_mode (scan_mode),
        .format    (format),
        .csc_m00   (csc_m00),
        .csc_m01   (csc_m01),
        .csc_m02   (csc_m02),
        .csc_m10   (csc_m10),
        .csc_m11   (csc_m11),
        .csc_m12   (csc_m12),
        .csc_m20   (csc_m20),
        .csc_m21   (csc_m21),
        .csc_m22   (csc_m22),
        .csc_off0  (csc_off0),
        .csc_off1  (csc_off1),
        .csc_off2  (csc_off2),
        .hf_valid  (hf_valid),
        .hf_sof    (hf_sof),
        .hf_sol    (hf_sol),
        .hf_eol    (hf_eol),
        .hf_field  (hf_field),
        .hf_c0     (hf_c0),
        .hf_c1     (hf_c1),
        .hf_c2     (hf_c2),
        .cc_valid  (cc_valid),
        .cc_sof    (cc_sof),
        .cc_sol    (cc_sol),
        .cc_eol    (cc_eol),
        .cc_field  (cc_field),
        .cc_r      (cc_r),
        .cc_g      (cc_g),
        .cc_b      (cc_b)
    );

    // Elastic FIFO
    logic        fifo_write_en;
    logic [9:0]  fifo_write_addr;
    logic [31:0] fifo_write_data0;
    logic [31:0] fifo_write_data1;
    logic [31:0] fifo_write_data2;
    logic        fifo_read_en;
    logic [9:0]  fifo_read_addr;
    logic [31:0] fifo_read_data0;
    logic [31:0] fifo_read_data1;
    logic [31:0] fifo_read_data2;
    logic        raster_start;
    logic        raster_start_field;
    logic        raster_stop;
    logic [23:0] raster_pixel;
    logic        raster_pixel_take;
    logic        raster_field_end;
    logic        raster_next_field;
    logic [10:0] fill_words;
    logic        pix_side_in_reset;
    logic        fifo_restart;
    logic        fifo_overflow;
    logic        fifo_underflow;
    logic        line_corrected;
    logic        frame_missing;
    logic        fifo_running;

    elastic_fifo u_elastic_fifo (
        .write_clk          (clk_link),
        .write_rst_n        (rst_dp_n),
        .read_clk           (clk_pix),
        .read_rst_n         (rst_pix_n),
        .scan_mode          (scan_mode),
        .status_rst_n       (rst_link_n),
        .h_active           (h_active),
        .v_active           (v_active),
        .start_fill         (start_fill),
        .cc_valid           (cc_valid),
        .cc_sof             (cc_sof),
        .cc_sol             (cc_sol),
        .cc_eol             (cc_eol),
        .cc_field           (cc_field),
        .cc_r               (cc_r),
        .cc_g               (cc_g),
        .cc_b               (cc_b),
        .write_en           (fifo_write_en),
        .write_addr         (fifo_write_addr),
        .write_data0        (fifo_write_data0),
        .write_data1        (fifo_write_data1),
        .write_data2        (fifo_write_data2),
        .read_en            (fifo_read_en),
        .read_addr          (fifo_read_addr),
        .read_data0         (fifo_read_data0),
        .read_data1         (fifo_read_data1),
        .read_data2         (fifo_read_data2),
        .raster_start       (raster_start),
        .raster_start_field (raster_start_field),
        .raster_stop        (raster_stop),
        .raster_pixel       (raster_pixel),
        .raster_pixel_take  (raster_pixel_take),
        .raster_field_end   (raster_field_end),
        .raster_next_field  (raster_next_field),
        .fill_words         (fill_words),
        .pix_side_in_reset  (pix_side_in_reset),
        .restart            (fifo_restart),
        .overflow           (fifo_overflow),
        .underflow          (fifo_underflow),
        .line_corrected     (line_corrected),
        .frame_missing      (frame_missing),
        .fifo_running       (fifo_running)
    );

    // FIFO MBIST port, shared by all three
    logic        fifo_bist_write_en;
    logic [9:0]  fifo_bist_write_addr;
    logic [31:0] fifo_bist_write_data;
    logic        fifo_bist_read_en;
    logic [9:0]  fifo_bist_read_addr;

    sram_2p_1024x32 u_fifo_ram0 (
        .write_clk       (clk_link),
        .read_clk        (fifo_read_clk),
        .read_rst_n      (rst_fifo_read_n),
        .scan_mode       (scan_mode),
        .write_en        (fifo_write_en),
        .write_addr      (fifo_write_addr),
        .write_data      (fifo_write_data0),
        .read_en         (fifo_read_en),
        .read_addr       (fifo_read_addr),
        .read_data       (fifo_read_data0),
        .bist_enable     (bist_mode),
        .bist_write_en   (fifo_bist_write_en),
        .bist_write_addr (fifo_bist_write_addr),
        .bist_write_data (fifo_bist_write_data),
        .bist_read_en    (fifo_bist_read_en),
        .bist_read_addr  (fifo_bist_read_addr)
    );

    sram_2p_1024x32 u_fifo_ram1 (
        .write_clk       (clk_link),
        .read_clk        (fifo_read_clk),
        .read_rst_n      (rst_fifo_read_n),
        .scan_mode       (scan_mode),
        .write_en        (fifo_write_en),
        .write_addr      (fifo_write_addr),
        .write_data      (fifo_write_data1),
        .read_en         (fifo_read_en),
        .read_addr       (fifo_read_addr),
        .read_data       (fifo_read_data1),
        .bist_enable     (bist_mode),
        .bist_write_en   (fifo_bist_write_en),
        .bist_write_addr (fifo_bist_write_addr),
        .bist_write_data (fifo_bist_write_data),
        .bist_read_en    (fifo_bist_read_en),
        .bist_read_addr  (fifo_bist_read_addr)
    );

    sram_2p_1024x32 u_fifo_ram2 (
        .write_clk       (clk_link),
        .read_clk        (fifo_read_clk),
        .read_rst_n      (rst_fifo_read_n),
        .scan_mode       (scan_mode),
        .write_en        (fifo_write_en),
        .write_addr      (fifo_write_addr),
        .write_data      (fifo_write_data2),
        .read_en         (fifo_read_en),
        .read_addr       (fifo_read_addr),
        .read_data       (fifo_read_data2),
        .bist_enable     (bist_mode),
        .bist_write_en   (fifo_bist_write_en),
        .bist_write_addr (fifo_bist_write_addr),
        .bist_write_data (fifo_bist_write_data),
        .bist_read_en    (fifo_bist_read_en),
        .bist_read_addr  (fifo_bist_read_addr)
    );

    // Raster generator and pixel bus
    logic [23:0] pix_rgb;
    logic [7:0]  scan_out;

    raster_gen u_raster_gen (
        .clk                (clk_pix),
        .rst_n              (rst_pix_n),
        .h_active           (h_active),
        .h_front            (h_front),
        .h_sync             (h_sync),
        .h_back             (h_back),
        .v_active           (v_active),
        .v_front            (v_front),
        .v_sync             (v_sync),
        .v_back             (v_back),
        .interlaced         (interlaced),
        .sync_pol           ({vsync_invert, hsync_invert}),
        .raster_start       (raster_start),
        .raster_start_field (raster_start_field),
        .raster_stop        (raster_stop),
        .raster_pixel       (raster_pixel),
        .raster_pixel_take  (raster_pixel_take),
        .raster_field_end   (raster_field_end),
        .raster_next_field  (raster_next_field),
        .pix_de             (pix_de),
        .pix_hsync          (pix_hsync),
        .pix_vsync          (pix_vsync),
        .pix_rgb            (pix_rgb)
    );

    // Tied low here, the flow connects each chain's last flop to its mux bit
    assign scan_out = '0;
    assign pix_data[23:8] = pix_rgb[23:8];

    scan_out_mux u_scan_out_mux (
        .pixel_data (pix_rgb[7:0]),
        .scan_out   (scan_out),
        .scan_mode  (scan_mode),
        .pad_data   (pix_data[7:0])
    );

    // Pixel clock count for the DPLL
    logic [31:0] count_gray;

    pixel_counter u_pixel_counter (
        .clk        (clk_pix),
        .rst_n      (rst_pix_n),
        .count_gray (count_gray)
    );

    // DPLL and synthesizer port
    logic        dpll_send;
    logic [23:0] freq_word;
    logic        pd_valid;
    logic        dpll_locked;
    logic        dpll_acquired;
    logic        pix_clock_stopped;
    logic        dpll_reacquired;
    logic [15:0] phase_error;

    dpll u_dpll (
        .clk               (clk_link),
        .rst_n             (rst_link_n),
        .rst_dp_n          (rst_dp_n),
        .scan_mode         (scan_mode),
        .count_gray        (count_gray),
        .ts_valid          (ts_valid),
        .ts_count          (ts_count),
        .fifo_running      (fifo_running),
        .restart           (fifo_restart),
        .fill_words        (fill_words),
        .freq_nominal      (freq_nominal),
        .freq_range        (freq_range),
        .kp_shift          (kp_shift),
        .ki_shift          (ki_shift),
        .kf_shift          (kf_shift),
        .fill_target       (fill_target),
        .reacq_limit       (reacq_limit),
        .lock_limit        (lock_limit),
        .send              (dpll_send),
        .freq_word         (freq_word),
        .pd_valid          (pd_valid),
        .locked            (dpll_locked),
        .acquired          (dpll_acquired),
        .pix_clock_stopped (pix_clock_stopped),
        .reacquired        (dpll_reacquired),
        .phase_error       (phase_error)
    );

    synth_port u_synth_port (
        .clk       (clk_link),
        .rst_n     (rst_link_n),
        .send      (dpll_send),
        .word      (freq_word),
        .busy      (),
        .syn_sclk  (syn_sclk),
        .syn_sdata (syn_sdata),
        .syn_le    (syn_le)
    );

    // Timestamp latency: the last word is captured at edge 1 and the phase detector may load no later than edge 6
    logic [4:0] ts_last_word_history;

    always_ff @(posedge clk_link or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            ts_last_word_history <= '0;
        end else begin
            ts_last_word_history <= {ts_last_word_history[3:0], ts_last_word};
        end
    end

    always_comb begin
        if (rst_dp_n && pd_valid) begin
            timestamp_latency : assert (ts_last_word_history != '0);
        end
    end

    // Back-channel status
    backchannel u_backchannel (
        .clk             (clk_link),
        .rst_n           (rst_link_n),
        .dpll_locked     (dpll_locked),
        .fifo_running    (fifo_running),
        .crc_error_video (crc_error_video),
        .crc_error_ts    (crc_error_ts),
        .packet_ok       (packet_ok),
        .ts_valid        (ts_valid),
        .phy_bc_data     (phy_bc_data)
    );

    // Register file
    regfile u_regfile (
        .clk               (clk_link),
        .rst_n             (rst_link_n),
        .scan_mode         (scan_mode),
        .reg_write         (reg_write),
        .reg_read          (reg_read),
        .reg_address       (reg_address),
        .reg_write_data    (reg_write_data),
        .reg_read_data     (reg_read_data),
        .ctrl_link_reset   (ctrl_link_reset),
        .ctrl_pix_reset    (ctrl_pix_reset),
        .format            (format),
        .interlaced        (interlaced),
        .h_active          (h_active),
        .h_front           (h_front),
        .h_sync            (h_sync),
        .h_back            (h_back),
        .v_active          (v_active),
        .v_front           (v_front),
        .v_sync            (v_sync),
        .v_back            (v_back),
        .hsync_invert      (hsync_invert),
        .vsync_invert      (vsync_invert),
        .start_fill        (start_fill),
        .hf_coef0          (hf_coef0),
        .hf_coef1          (hf_coef1),
        .hf_coef2          (hf_coef2),
        .hf_coef3          (hf_coef3),
        .hf_coef4          (hf_coef4),
        .hf_coef5          (hf_coef5),
        .hf_coef6          (hf_coef6),
        .hf_coef7          (hf_coef7),
        .csc_m00           (csc_m00),
        .csc_m01           (csc_m01),
        .csc_m02           (csc_m02),
        .csc_m10           (csc_m10),
        .csc_m11           (csc_m11),
        .csc_m12           (csc_m12),
        .csc_m20           (csc_m20),
        .csc_m21           (csc_m21),
        .csc_m22           (csc_m22),
        .csc_off0          (csc_off0),
        .csc_off1          (csc_off1),
        .csc_off2          (csc_off2),
        .freq_nominal      (freq_nominal),
        .freq_range        (freq_range),
        .kp_shift          (kp_shift),
        .ki_shift          (ki_shift),
        .kf_shift          (kf_shift),
        .fill_target       (fill_target),
        .reacq_limit       (reacq_limit),
        .lock_limit        (lock_limit),
        .dpll_locked       (dpll_locked),
        .dpll_acquired     (dpll_acquired),
        .pix_clock_stopped (pix_clock_stopped),
        .fifo_running      (fifo_running),
        .pix_side_in_reset (pix_side_in_reset),
        .freq_word         (freq_word),
        .phase_error       (phase_error),
        .fill_words        (fill_words),
        .crc_error_video   (crc_error_video),
        .crc_error_ts      (crc_error_ts),
        .framing_error     (framing_error),
        .overrun           (overrun),
        .overflow          (fifo_overflow),
        .underflow         (fifo_underflow),
        .line_corrected    (line_corrected),
        .frame_missing     (frame_missing),
        .reacquired        (dpll_reacquired),
        .restart           (fifo_restart),
        .packet_ok         (packet_ok)
    );

    // MBIST start and status across the TAP clock
    logic       mbist_run_request;
    logic       mbist_run_request_sync;
    logic       mbist_run_request_seen;
    logic       mbist_start;
    logic [6:0] mbist_done;
    logic [6:0] mbist_fail;
    logic       mbist_done_all;
    logic       mbist_done_all_sync;

    // The request's synchronizer and edge detector reset to 1, so that a link reset
    // while MBIST_RUN is still loaded starts no run.
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_mbist_start_sync (
        .clk   (clk_link),
        .rst_n (rst_link_n),
        .d     (mbist_run_request),
        .q     (mbist_run_request_sync)
    );

    always_ff @(posedge clk_link or negedge rst_link_n) begin
        if (!rst_link_n) begin
            mbist_run_request_seen <= 1'b1;
        end else begin
            mbist_run_request_seen <= mbist_run_request_sync;
        end
    end

    assign mbist_start = mbist_run_request_sync && !mbist_run_request_seen;

    mbist u_mbist (
        .clk                     (clk_link),
        .rst_n                   (rst_link_n),
        .scan_mode               (scan_mode),
        .start                   (mbist_start),
        .bist_mode               (bist_mode),
        .line_buffer_bist_en_mem (line_buffer_bist_en_mem),
        .line_buffer_bist_write  (line_buffer_bist_write),
        .line_buffer_bist_addr   (line_buffer_bist_addr),
        .line_buffer_bist_wdata  (line_buffer_bist_wdata),
        .lb_chroma0_rdata        (chroma0_rdata),
        .lb_chroma1_rdata        (chroma1_rdata),
        .lb_chroma2_rdata        (chroma2_rdata),
        .lb_luma_rdata           (luma_rdata),
        .fifo_bist_write_en      (fifo_bist_write_en),
        .fifo_bist_write_addr    (fifo_bist_write_addr),
        .fifo_bist_write_data    (fifo_bist_write_data),
        .fifo_bist_read_en       (fifo_bist_read_en),
        .fifo_bist_read_addr     (fifo_bist_read_addr),
        .fifo_ram0_read_data     (fifo_read_data0),
        .fifo_ram1_read_data     (fifo_read_data1),
        .fifo_ram2_read_data     (fifo_read_data2),
        .done                    (mbist_done),
        .fail                    (mbist_fail),
        .done_all                (mbist_done_all)
    );

    sync_bit u_mbist_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_done_all),
        .q     (mbist_done_all_sync)
    );

    jtag_tap u_jtag_tap (
        .tck                 (tck),
        .trst_n              (trst_n),
        .tms                 (tms),
        .tdi                 (tdi),
        .tdo                 (tdo),
        .tdo_enable          (tdo_enable),
        .bist_mode           (bist_mode),
        .mbist_run_request   (mbist_run_request),
        .mbist_done_all_sync (mbist_done_all_sync),
        .mbist_done          (mbist_done),
        .mbist_fail          (mbist_fail)
    );

endmodule
