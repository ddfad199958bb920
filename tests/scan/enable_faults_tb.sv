// Capture patterns from a file on the final netlist, with one stuck enable forced
`timescale 1ns/10ps
module enable_faults_tb;

    // Tester cycle as in scan_gate_tb
    localparam real PERIOD = 40.0;
    localparam real INPUT_TIME = 10.0;
    localparam real FALL_TIME = 20.0;
    localparam real STROBE_TIME = 30.0;
    localparam int CHAINS = 8;
    localparam int MAX_ROWS = 1 << 20;

    logic        phy_rx_clk = 1'b0;
    logic        pix_clk_in = 1'b0;
    logic        tck = 1'b0;
    logic        phy_rx_dv = 1'b0;
    logic [15:0] phy_rx_data = 16'h0000;
    logic        spi_sck = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        trst_n = 1'b1;
    logic        rst_n = 1'b1;
    logic        scan_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic        bist_mode = 1'b0;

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

    hdbtrx_chip dut (
        .phy_rx_clk(phy_rx_clk), .phy_rx_dv(phy_rx_dv), .phy_rx_data(phy_rx_data),
        .phy_bc_clk(phy_bc_clk), .phy_bc_data(phy_bc_data),
        .pix_clk_in(pix_clk_in), .pix_clk_out(pix_clk_out), .pix_de(pix_de),
        .pix_hsync(pix_hsync), .pix_vsync(pix_vsync), .pix_data(pix_data),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .syn_sclk(syn_sclk), .syn_sdata(syn_sdata), .syn_le(syn_le),
        .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n),
        .rst_n(rst_n), .scan_mode(scan_mode), .scan_en(scan_en), .bist_mode(bist_mode)
    );

    `include "faults.svh"

    logic [23:0] rows [MAX_ROWS];
    int log_file;
    int cycle = 0;

    task automatic tester_cycle(input logic pulse_link, input logic pulse_pixel, input logic [23:0] row,
                                input logic next_scan_en, input logic capture_inputs);
        phy_rx_clk = pulse_link;
        pix_clk_in = pulse_pixel;
        #(INPUT_TIME);
        scan_en = next_scan_en;
        if (capture_inputs) begin
            {spi_mosi, spi_cs_n, spi_sck, phy_rx_dv, phy_rx_data} = row[19:0];
        end else begin
            phy_rx_data = {8'h00, row[7:0]};
            phy_rx_dv = 1'b0;
            spi_sck = 1'b0;
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
        end
        #(FALL_TIME - INPUT_TIME);
        phy_rx_clk = 1'b0;
        pix_clk_in = 1'b0;
        #(STROBE_TIME - FALL_TIME);
    endtask

    task automatic strobe(string kind);
        $fdisplay(log_file, "%0d %s %b %b %b %b %b %b %b %b", cycle, kind, pix_data, phy_bc_data, pix_de,
                  pix_hsync, pix_vsync, syn_sclk, syn_sdata, syn_le);
        cycle++;
        #(PERIOD - STROBE_TIME);
    endtask

    // SRAM words from their address, the same in every simulator. A tester
    // cannot know them, so the runs with two fills show which strobes to mask.
    task automatic fill_memories(input logic [31:0] fill);
        for (int address = 0; address < 512; address++) begin
            dut.u_core_u_lb_chroma0_u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = address * 32'h9E3779B1 ^ fill;
            dut.u_core_u_lb_chroma1_u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = address * 32'h85EBCA77 ^ fill;
            dut.u_core_u_lb_chroma2_u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = address * 32'hC2B2AE3D ^ fill;
            dut.u_core_u_lb_luma_u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = address * 32'h27D4EB2F ^ fill;
        end
        for (int address = 0; address < 1024; address++) begin
            dut.u_core_u_fifo_ram0_u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = address * 32'h165667B1 ^ fill;
            dut.u_core_u_fifo_ram1_u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = address * 32'hD3A2646C ^ fill;
            dut.u_core_u_fifo_ram2_u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = address * 32'hFD7046C5 ^ fill;
        end
    endtask

    int fault = 0;
    logic [31:0] fill = '0;
    int count = 0;
    int longest = 0;
    int next;
    logic link;
    string pattern_file;
    string log_name;

    initial begin
        if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("count=%d", count) ||
            !$value$plusargs("longest=%d", longest) || !$value$plusargs("log=%s", log_name)) begin
            $display("FAIL: +patterns, +count, +longest and +log are needed");
            $finish;
        end
        void'($value$plusargs("fault=%d", fault));
        void'($value$plusargs("fill=%h", fill));
        if (count * (longest + 1) > MAX_ROWS) begin
            $display("FAIL: %0d patterns of %0d rows exceed the bench's %0d", count, longest + 1, MAX_ROWS);
            $finish;
        end
        $readmemh(pattern_file, rows, 0, count * (longest + 1) - 1);
        if (rows[count * (longest + 1) - 1][23] !== 1'b1) begin
            $display("FAIL: %s does not end on a capture row", pattern_file);
            $finish;
        end
        apply_fault(fault);
        fill_memories(fill);
        log_file = $fopen(log_name, "w");

        // Reset with the pins held as in shift; trst_n stays low
        #(PERIOD);
        trst_n = 1'b0;
        rst_n = 1'b0;
        repeat (4) begin
            tester_cycle(1'b1, 1'b1, '0, 1'b1, 1'b0);
            #(PERIOD - STROBE_TIME);
        end
        rst_n = 1'b1;
        repeat (4) begin
            tester_cycle(1'b1, 1'b1, '0, 1'b1, 1'b0);
            #(PERIOD - STROBE_TIME);
        end

        // Load each pattern while the last one unloads, then capture
        tester_cycle(1'b0, 1'b0, rows[0], 1'b1, 1'b0);
        #(PERIOD - STROBE_TIME);
        for (int pattern = 0; pattern <= count; pattern++) begin
            for (int shift = 0; shift < longest; shift++) begin
                next = pattern * (longest + 1) + shift + 1;
                if (pattern == count) begin
                    tester_cycle(1'b1, 1'b1, '0, 1'b1, 1'b0);
                end else if (shift == longest - 1) begin
                    if (rows[next][23] !== 1'b1) begin
                        $display("FAIL: row %0d is not a capture row", next);
                        $finish;
                    end
                    tester_cycle(1'b1, 1'b1, rows[next], 1'b0, 1'b1);
                end else begin
                    tester_cycle(1'b1, 1'b1, rows[next], 1'b1, 1'b0);
                end
                strobe("shift");
            end
            if (pattern == count) break;
            link = rows[(pattern + 1) * (longest + 1) - 1][20];
            tester_cycle(link, !link, pattern + 1 < count ? rows[(pattern + 1) * (longest + 1)] : '0, 1'b1, 1'b0);
            strobe(link ? "capture_link" : "capture_pixel");
        end
        $fclose(log_file);
        $display("enable_faults: %0d patterns, %0d cycles, fault %0d", count, cycle, fault);
        $display("ENABLE FAULTS RUN DONE");
        $finish;
    end

endmodule
