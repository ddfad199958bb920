// hdbtrx chip: pad ring around the core
module hdbtrx_chip (
    input  logic        phy_rx_clk,
    input  logic        phy_rx_dv,
    input  logic [15:0] phy_rx_data,
    output wire         phy_bc_clk,
    output wire  [3:0]  phy_bc_data,

    output wire         pix_clk_out,
    output wire         pix_de,
    output wire         pix_hsync,
    output wire         pix_vsync,
    output wire  [23:0] pix_data,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output wire         spi_miso,

    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output wire         tdo,
    input  logic        trst_n,

    output wire         syn_sclk,
    output wire         syn_sdata,
    output wire         syn_le,

    input  logic        pix_clk_in,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic        bist_mode
);

    logic        core_phy_rx_clk;
    logic        core_phy_rx_dv;
    logic [15:0] core_phy_rx_data;
    logic        core_phy_bc_clk;
    logic [3:0]  core_phy_bc_data;
    logic        core_pix_clk_out;
    logic        core_pix_de;
    logic        core_pix_hsync;
    logic        core_pix_vsync;
    logic [23:0] core_pix_data;
    logic        core_spi_sck;
    logic        core_spi_cs_n;
    logic        core_spi_mosi;
    logic        core_spi_miso;
    logic        core_spi_miso_enable;
    logic        core_tck;
    logic        core_tms;
    logic        core_tdi;
    logic        core_tdo;
    logic        core_tdo_enable;
    logic        core_trst_n;
    logic        core_syn_sclk;
    logic        core_syn_sdata;
    logic        core_syn_le;
    logic        core_pix_clk_in;
    logic        core_rst_n;
    logic        core_scan_mode;
    logic        core_scan_en;
    logic        core_bist_mode;

    // West: PHY receive and back-channel
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_clk (.pad(phy_rx_clk), .p2c(core_phy_rx_clk));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_dv (.pad(phy_rx_dv), .p2c(core_phy_rx_dv));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_0 (.pad(phy_rx_data[0]), .p2c(core_phy_rx_data[0]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_1 (.pad(phy_rx_data[1]), .p2c(core_phy_rx_data[1]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_2 (.pad(phy_rx_data[2]), .p2c(core_phy_rx_data[2]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_3 (.pad(phy_rx_data[3]), .p2c(core_phy_rx_data[3]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_4 (.pad(phy_rx_data[4]), .p2c(core_phy_rx_data[4]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_5 (.pad(phy_rx_data[5]), .p2c(core_phy_rx_data[5]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_6 (.pad(phy_rx_data[6]), .p2c(core_phy_rx_data[6]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_7 (.pad(phy_rx_data[7]), .p2c(core_phy_rx_data[7]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_8 (.pad(phy_rx_data[8]), .p2c(core_phy_rx_data[8]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_9 (.pad(phy_rx_data[9]), .p2c(core_phy_rx_data[9]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_10 (.pad(phy_rx_data[10]), .p2c(core_phy_rx_data[10]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_11 (.pad(phy_rx_data[11]), .p2c(core_phy_rx_data[11]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_12 (.pad(phy_rx_data[12]), .p2c(core_phy_rx_data[12]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_13 (.pad(phy_rx_data[13]), .p2c(core_phy_rx_data[13]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_14 (.pad(phy_rx_data[14]), .p2c(core_phy_rx_data[14]));
    (* keep *) sg13g2_IOPadIn u_pad_phy_rx_data_15 (.pad(phy_rx_data[15]), .p2c(core_phy_rx_data[15]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_phy_bc_clk (.pad(phy_bc_clk), .c2p(core_phy_bc_clk));
    (* keep *) sg13g2_IOPadOut16mA u_pad_phy_bc_data_0 (.pad(phy_bc_data[0]), .c2p(core_phy_bc_data[0]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_phy_bc_data_1 (.pad(phy_bc_data[1]), .c2p(core_phy_bc_data[1]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_phy_bc_data_2 (.pad(phy_bc_data[2]), .c2p(core_phy_bc_data[2]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_phy_bc_data_3 (.pad(phy_bc_data[3]), .c2p(core_phy_bc_data[3]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w ();

    // East: pixel bus, upper bits
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_clk_out (.pad(pix_clk_out), .c2p(core_pix_clk_out));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_de (.pad(pix_de), .c2p(core_pix_de));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_hsync (.pad(pix_hsync), .c2p(core_pix_hsync));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_vsync (.pad(pix_vsync), .c2p(core_pix_vsync));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_12 (.pad(pix_data[12]), .c2p(core_pix_data[12]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_13 (.pad(pix_data[13]), .c2p(core_pix_data[13]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_14 (.pad(pix_data[14]), .c2p(core_pix_data[14]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_15 (.pad(pix_data[15]), .c2p(core_pix_data[15]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_16 (.pad(pix_data[16]), .c2p(core_pix_data[16]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_17 (.pad(pix_data[17]), .c2p(core_pix_data[17]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_18 (.pad(pix_data[18]), .c2p(core_pix_data[18]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_19 (.pad(pix_data[19]), .c2p(core_pix_data[19]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_20 (.pad(pix_data[20]), .c2p(core_pix_data[20]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_21 (.pad(pix_data[21]), .c2p(core_pix_data[21]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_22 (.pad(pix_data[22]), .c2p(core_pix_data[22]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_23 (.pad(pix_data[23]), .c2p(core_pix_data[23]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

    // North: pixel bus, lower bits
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_0 (.pad(pix_data[0]), .c2p(core_pix_data[0]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_1 (.pad(pix_data[1]), .c2p(core_pix_data[1]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_2 (.pad(pix_data[2]), .c2p(core_pix_data[2]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_3 (.pad(pix_data[3]), .c2p(core_pix_data[3]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_4 (.pad(pix_data[4]), .c2p(core_pix_data[4]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_5 (.pad(pix_data[5]), .c2p(core_pix_data[5]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_6 (.pad(pix_data[6]), .c2p(core_pix_data[6]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_7 (.pad(pix_data[7]), .c2p(core_pix_data[7]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_8 (.pad(pix_data[8]), .c2p(core_pix_data[8]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_9 (.pad(pix_data[9]), .c2p(core_pix_data[9]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_10 (.pad(pix_data[10]), .c2p(core_pix_data[10]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_pix_data_11 (.pad(pix_data[11]), .c2p(core_pix_data[11]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

    // South: control, test and synthesizer
    (* keep *) sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(core_spi_sck));
    (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
    (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
    (* keep *) sg13g2_IOPadTriOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_enable));
    (* keep *) sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(core_tck));
    (* keep *) sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(core_tms));
    (* keep *) sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(core_tdi));
    (* keep *) sg13g2_IOPadTriOut16mA u_pad_tdo (.pad(tdo), .c2p(core_tdo), .c2p_en(core_tdo_enable));
    (* keep *) sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(core_trst_n));
    (* keep *) sg13g2_IOPadOut30mA u_pad_syn_sclk (.pad(syn_sclk), .c2p(core_syn_sclk));
    (* keep *) sg13g2_IOPadOut30mA u_pad_syn_sdata (.pad(syn_sdata), .c2p(core_syn_sdata));
    (* keep *) sg13g2_IOPadOut30mA u_pad_syn_le (.pad(syn_le), .c2p(core_syn_le));
    (* keep *) sg13g2_IOPadIn u_pad_pix_clk_in (.pad(pix_clk_in), .p2c(core_pix_clk_in));
    (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
    (* keep *) sg13g2_IOPadIn u_pad_scan_mode (.pad(scan_mode), .p2c(core_scan_mode));
    (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
    (* keep *) sg13g2_IOPadIn u_pad_bist_mode (.pad(bist_mode), .p2c(core_bist_mode));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

    hdbtrx_core u_core (
        .phy_rx_clk       (core_phy_rx_clk),
        .phy_rx_dv        (core_phy_rx_dv),
        .phy_rx_data      (core_phy_rx_data),
        .phy_bc_clk       (core_phy_bc_clk),
        .phy_bc_data      (core_phy_bc_data),
        .pix_clk_in       (core_pix_clk_in),
        .pix_clk_out      (core_pix_clk_out),
        .pix_de           (core_pix_de),
        .pix_hsync        (core_pix_hsync),
        .pix_vsync        (core_pix_vsync),
        .pix_data         (core_pix_data),
        .spi_sck          (core_spi_sck),
        .spi_cs_n         (core_spi_cs_n),
        .spi_mosi         (core_spi_mosi),
        .spi_miso         (core_spi_miso),
        .spi_miso_enable  (core_spi_miso_enable),
        .tck              (core_tck),
        .tms              (core_tms),
        .tdi              (core_tdi),
        .tdo              (core_tdo),
        .tdo_enable       (core_tdo_enable),
        .trst_n           (core_trst_n),
        .syn_sclk         (core_syn_sclk),
        .syn_sdata        (core_syn_sdata),
        .syn_le           (core_syn_le),
        .rst_n            (core_rst_n),
        .scan_mode        (core_scan_mode),
        .scan_en          (core_scan_en),
        .bist_mode        (core_bist_mode)
    );

endmodule
