// Four-state check: no control output of the chip is unknown once its resets have acted
`timescale 1ns/1ps
module x_after_reset;

    logic        phy_rx_clk = 1'b0;
    logic        pix_clk_in = 1'b0;
    logic        tck = 1'b0;
    logic        phy_rx_dv;
    logic [15:0] phy_rx_data;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        tms;
    logic        tdi;
    logic        trst_n;
    logic        rst_n;
    logic        scan_mode;
    logic        scan_en;
    logic        bist_mode;

    wire        phy_bc_clk;
    wire [3:0]  phy_bc_data;
    wire        pix_clk_out;
    wire        pix_de;
    wire        pix_hsync;
    wire        pix_vsync;
    wire [23:0] pix_data;
    wire        spi_miso;
    wire        tdo;
    wire        syn_sclk;
    wire        syn_sdata;
    wire        syn_le;

    hdbtrx_chip dut (.*);

    always #5.0 phy_rx_clk = ~phy_rx_clk;
    always #6.734 pix_clk_in = ~pix_clk_in;
    always #50.0 tck = ~tck;

    integer errors = 0;
    integer samples = 0;

    // Control outputs, sampled on the link clock once the resets are released
    task automatic check(input string name, input logic [31:0] value, input integer width, input bit may_float);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if (value[bit_index] === 1'bx || (!may_float && value[bit_index] === 1'bz)) begin
                if (errors < 20) begin
                    $display("FAIL %0t ns: %s[%0d] is %b", $time, name, bit_index, value[bit_index]);
                end
                errors++;
            end
        end
    endtask

    initial begin
        // Inputs start unknown, as on a board before the drivers settle
        phy_rx_dv = 1'bx;
        phy_rx_data = 'x;
        spi_sck = 1'bx;
        spi_cs_n = 1'bx;
        spi_mosi = 1'bx;
        tms = 1'bx;
        tdi = 1'bx;
        trst_n = 1'bx;
        rst_n = 1'bx;
        scan_mode = 1'bx;
        scan_en = 1'bx;
        bist_mode = 1'bx;
        #20;

        // Static pins and idle buses, then both resets at their minimum length
        scan_mode = 1'b0;
        scan_en = 1'b0;
        bist_mode = 1'b0;
        phy_rx_dv = 1'b0;
        phy_rx_data = 16'h0000;
        spi_sck = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        rst_n = 1'b0;
        trst_n = 1'b0;
        #200;
        rst_n = 1'b1;
        trst_n = 1'b1;

        // Let the reset synchronizers release, then watch for two microseconds
        #100;
        repeat (200) begin
            @(negedge phy_rx_clk);
            samples++;
            check("phy_bc_clk", phy_bc_clk, 1, 0);
            check("phy_bc_data", phy_bc_data, 4, 0);
            check("pix_clk_out", pix_clk_out, 1, 0);
            check("pix_de", pix_de, 1, 0);
            check("pix_hsync", pix_hsync, 1, 0);
            check("pix_vsync", pix_vsync, 1, 0);
            check("syn_sclk", syn_sclk, 1, 0);
            check("syn_sdata", syn_sdata, 1, 0);
            check("syn_le", syn_le, 1, 0);
            check("spi_miso", spi_miso, 1, 1);
            check("tdo", tdo, 1, 1);
        end

        if (errors == 0 && samples == 200) begin
            $display("XCHECK PASS: %0d samples, no unknown control output", samples);
        end else begin
            $display("XCHECK FAIL: %0d unknown values in %0d samples", errors, samples);
        end
        $finish;
    end

endmodule
