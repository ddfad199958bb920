// Scan shift and capture of the final netlist, with or without SDF
//
// The bench runs at the 10 ps precision of the kit's cell models, so wire
// delays under 5 ps round to zero.
`timescale 1ns/10ps
module scan_gate_tb;

    // Tester cycle of the scan modes. Both clocks rise at 0, inputs change at
    // the 10 ns input delay, and outputs are strobed 10 ns before the next rise.
    localparam real PERIOD = 40.0;
    localparam real INPUT_TIME = 10.0;
    localparam real FALL_TIME = 20.0;
    localparam real STROBE_TIME = 30.0;
    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 4096;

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

    int length [CHAINS];
    int longest;
    int cycle = 0;
    int errors = 0;
    int checked = 0;
    int seed = 1;
    int log_file = 0;
    string sdf_file = "";
    string chain_file = "";
    string log_name = "";

    // Bits applied to each scan-in, by shift cycle
    logic stream [CHAINS][MAX_CYCLES];

    // Clock to scan-out delay, which shows whether the SDF was applied
    realtime last_rise = 0.0;
    realtime fastest_out = 1.0e9;
    realtime slowest_out = 0.0;
    logic measuring = 1'b0;

    always @(pix_data[7:0]) begin
        if (measuring) begin
            if ($realtime - last_rise < fastest_out) fastest_out = $realtime - last_rise;
            if ($realtime - last_rise > slowest_out) slowest_out = $realtime - last_rise;
        end
    end

    // One tester cycle. The clocks named in pulse rise at its start, the
    // inputs for the next cycle are applied at INPUT_TIME, and the outputs are
    // strobed at STROBE_TIME, after which the task returns.
    task automatic tester_cycle(input logic pulse_link, input logic pulse_pixel,
                                input logic [CHAINS-1:0] scan_in, input logic next_scan_en,
                                input logic next_random_inputs);
        last_rise = $realtime;
        phy_rx_clk = pulse_link;
        pix_clk_in = pulse_pixel;
        #(INPUT_TIME);
        phy_rx_data[CHAINS-1:0] = scan_in;
        scan_en = next_scan_en;
        if (next_random_inputs) begin
            phy_rx_data[15:CHAINS] = $random(seed);
            phy_rx_dv = $random(seed);
            spi_sck = $random(seed);
            spi_cs_n = $random(seed);
            spi_mosi = $random(seed);
        end else begin
            phy_rx_data[15:CHAINS] = '0;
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

    task automatic wait_next_cycle;
        #(PERIOD - STROBE_TIME);
    endtask

    task automatic read_chains;
        int file;
        int count;
        file = $fopen(chain_file, "r");
        if (file == 0) begin
            $display("FAIL: cannot open chain lengths %s", chain_file);
            $finish;
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            count = $fscanf(file, "%d", length[chain]);
            if (count != 1 || length[chain] < 2) begin
                $display("FAIL: no length for chain %0d in %s", chain, chain_file);
                $finish;
            end
            if (length[chain] > longest) longest = length[chain];
        end
        $fclose(file);
    endtask

    // SRAM contents from the seed, so that capture never reads an unknown
    // word. The instance names are those of the plain-named netlist copy.
    task automatic fill_memories;
        for (int address = 0; address < 512; address++) begin
            dut.u_core_u_lb_chroma0_u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = $random(seed);
            dut.u_core_u_lb_chroma1_u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = $random(seed);
            dut.u_core_u_lb_chroma2_u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = $random(seed);
            dut.u_core_u_lb_luma_u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = $random(seed);
        end
        for (int address = 0; address < 1024; address++) begin
            dut.u_core_u_fifo_ram0_u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $random(seed);
            dut.u_core_u_fifo_ram1_u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $random(seed);
            dut.u_core_u_fifo_ram2_u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $random(seed);
        end
    endtask

    // Reset with the pins held as in shift, then release rst_n. Both resets
    // fall after time 0, because the Liberty flop models of the zero-delay
    // run act on the falling edge of RESET_B, and the TAP gets no clock.
    task automatic reset_chip;
        #(PERIOD);
        trst_n = 1'b0;
        rst_n = 1'b0;
        repeat (4) begin
            tester_cycle(1'b1, 1'b1, '0, 1'b1, 1'b0);
            wait_next_cycle();
        end
        rst_n = 1'b1;
        repeat (4) begin
            tester_cycle(1'b1, 1'b1, '0, 1'b1, 1'b0);
            wait_next_cycle();
        end
    endtask

    // Flush and walking one
    //
    // The flush shifts 0011 until it has passed every flop twice, then zeros
    // fill the chains, and a single one enters chain k 64 k cycles later. Every
    // scan-out is compared each cycle with the bit that entered its chain one
    // chain length earlier.
    function automatic logic shift_bit(int chain, int index);
        int flush = longest + 8;
        int walk = flush + longest + 64 * chain;
        if (index < flush) return (index / 2) % 2;
        return index == walk;
    endfunction

    task automatic run_shift;
        int cycles = 3 * longest + 8 + 64 * CHAINS;
        logic [CHAINS-1:0] scan_in;
        if (cycles > MAX_CYCLES) begin
            $display("FAIL: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = shift_bit(chain, 0);
        tester_cycle(1'b0, 1'b0, scan_in, 1'b1, 1'b0);
        wait_next_cycle();
        measuring = 1'b1;
        for (cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                stream[chain][cycle] = scan_in[chain];
                scan_in[chain] = shift_bit(chain, cycle + 1);
            end
            tester_cycle(1'b1, 1'b1, scan_in, 1'b1, 1'b0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] - 1) begin
                    checked++;
                    if (pix_data[chain] !== stream[chain][cycle - length[chain] + 1]) begin
                        if (errors < 20)
                            $display("MISMATCH chain%0d cycle %0d: out %b, expected %b", chain, cycle,
                                     pix_data[chain], stream[chain][cycle - length[chain] + 1]);
                        errors++;
                    end
                end
            end
            wait_next_cycle();
        end
        measuring = 1'b0;
        $display("scan_gate: %0d shift cycles, %0d scan-out bits checked, %0d errors", cycles, checked, errors);
        $fflush();
    endtask

    // Random capture
    //
    // Each pattern is loaded with random bits while the previous one unloads.
    // Its capture cycle drops scan_en, drives random values on the functional
    // inputs and pulses phy_rx_clk for even patterns and pix_clk_in for odd
    // ones. Every strobe is written to the log, which is compared with the
    // zero-delay run outside the bench.
    task automatic write_strobe(string kind);
        $fdisplay(log_file, "%0d %s %b %b %b %b %b %b %b %b %b %b %b %b", cycle, kind, pix_data, phy_bc_clk,
                  phy_bc_data, pix_clk_out, pix_de, pix_hsync, pix_vsync, spi_miso, tdo, syn_sclk, syn_sdata, syn_le);
    endtask

    task automatic run_capture(int patterns);
        logic [CHAINS-1:0] scan_in;
        logic capture_link;
        cycle = 0;
        scan_in = $random(seed);
        tester_cycle(1'b0, 1'b0, scan_in, 1'b1, 1'b0);
        wait_next_cycle();
        measuring = 1'b1;
        for (int pattern = 0; pattern <= patterns; pattern++) begin
            for (int shift = 0; shift < longest; shift++) begin
                scan_in = $random(seed);
                if (shift == longest - 1 && pattern < patterns)
                    tester_cycle(1'b1, 1'b1, scan_in, 1'b0, 1'b1);
                else
                    tester_cycle(1'b1, 1'b1, scan_in, 1'b1, 1'b0);
                write_strobe("shift");
                cycle++;
                wait_next_cycle();
            end
            $display("scan_gate: pattern %0d unloaded at %.0f ns", pattern, $realtime);
            $fflush();
            if (pattern == patterns) break;
            capture_link = pattern % 2 == 0;
            scan_in = $random(seed);
            tester_cycle(capture_link, !capture_link, scan_in, 1'b1, 1'b0);
            write_strobe(capture_link ? "capture_link" : "capture_pixel");
            cycle++;
            wait_next_cycle();
        end
        measuring = 1'b0;
        $display("scan_gate: %0d patterns, %0d cycles logged to %s", patterns, cycle, log_name);
    endtask

    int patterns = 0;
    realtime least_delay = 0.0;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("patterns=%d", patterns));
        void'($value$plusargs("least_delay=%f", least_delay));
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("FAIL: no +chains file");
            $finish;
        end
        if ($value$plusargs("sdf=%s", sdf_file)) begin
            $sdf_annotate(sdf_file, dut);
            $display("scan_gate: read %s", sdf_file);
            $fflush();
        end
        if (!$test$plusargs("shift") && patterns == 0) begin
            $display("FAIL: neither +shift nor +patterns given");
            $finish;
        end
        read_chains();
        fill_memories();
        reset_chip();

        if ($test$plusargs("shift")) run_shift();
        if (patterns > 0) begin
            if (!$value$plusargs("log=%s", log_name)) begin
                $display("FAIL: no +log file");
                $finish;
            end
            log_file = $fopen(log_name, "w");
            run_capture(patterns);
            $fclose(log_file);
        end

        $display("scan_gate: clock to scan-out %.3f to %.3f ns", fastest_out, slowest_out);
        if (fastest_out < least_delay) begin
            $display("scan_gate: clock to scan-out below %.3f ns, so the SDF did not take effect", least_delay);
            errors++;
        end
        if (errors == 0) $display("SCAN GATE PASS");
        else $display("SCAN GATE FAIL");
        $finish;
    end

endmodule
