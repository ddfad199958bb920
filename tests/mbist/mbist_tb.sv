// MBIST through the TAP, with an optional stuck bit on one macro's read data
`timescale 1ns/1ps
module mbist_tb;

    localparam int LIMIT_CYCLES = 20000;
    localparam int POLL_LIMIT_CYCLES = 30000;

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
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic        bist_mode = 1'b1;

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

    longint link_cycle = 0;
    always @(posedge phy_rx_clk) link_cycle <= link_cycle + 1;

    // Progress for the run-time figures
    always @(posedge phy_rx_clk) begin
        if (link_cycle % 1000 == 0) begin
            $display("PROGRESS link cycle %0d", link_cycle);
        end
    end

    int errors = 0;

    task automatic fail(string message);
        $display("FAIL %0t ns: %s", $time, message);
        errors++;
    endtask

    // TAP master, TCK 100 ns, TMS and TDI set 50 ns ahead of the rising edge
    longint tck_rise_cycle = 0;

    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #50;
        tdo_value = tdo;
        tck = 1'b1;
        tck_rise_cycle = link_cycle;
        #50;
        tck = 1'b0;
    endtask

    task automatic tap_move(logic tms_value);
        logic ignored;
        tap_step(tms_value, 1'b0, ignored);
    endtask

    longint update_ir_cycle = 0;

    // From Run-Test/Idle through Shift-IR and back
    task automatic tap_shift_ir(input logic [3:0] instruction);
        logic [3:0] captured;
        logic bit_out;
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, instruction[i], bit_out);
            captured[i] = bit_out;
        end
        tap_move(1'b1);
        update_ir_cycle = tck_rise_cycle;
        tap_move(1'b0);
        if (captured !== 4'b0101) begin
            fail($sformatf("Capture-IR gave %b, expected 0101", captured));
        end
    endtask

    longint capture_dr_cycle = 0;

    // From Run-Test/Idle through Shift-DR and back, bit 0 first
    task automatic tap_shift_dr(input int length, output logic [31:0] data_out);
        logic bit_out;
        data_out = '0;
        tap_move(1'b1);
        tap_move(1'b0);
        capture_dr_cycle = tck_rise_cycle;
        tap_move(1'b0);
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, 1'b0, bit_out);
            data_out[i] = bit_out;
        end
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    // Fault sites, written for the RTL or for the netlist
    `include "fault_sites.svh"

    // Fault selection. The expected macro is the faulted one unless given.
    int fault_macro = -1;
    int expected_macro = -1;
    string fault_kind = "none";
    int fault_bit = 13;
    logic [6:0] expected_fail;

    initial begin
        void'($value$plusargs("fault_macro=%d", fault_macro));
        void'($value$plusargs("fault_kind=%s", fault_kind));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        expected_macro = fault_macro;
        void'($value$plusargs("expected_macro=%d", expected_macro));
    end

    // Falling TCK to TDO and each BIST clock to its read data, which show
    // that the SDF took effect. The faulted macro is left out, because the
    // force moves its read data at other times.
    realtime least_delay = 0.0;
    realtime least_read_delay = 0.0;
    realtime tck_fall = 0.0;
    realtime fastest_tdo = 1.0e9;
    realtime fastest_read = 1.0e9;
    realtime site_rise [7];

    string sdf_file;

    initial begin
        void'($value$plusargs("least_delay=%f", least_delay));
        void'($value$plusargs("least_read_delay=%f", least_read_delay));
        if ($value$plusargs("sdf=%s", sdf_file)) begin
            $sdf_annotate(sdf_file, dut);
            $display("mbist_tb: read %s", sdf_file);
        end
    end

    always @(negedge tck) tck_fall = $realtime;

    always @(tdo) begin
        if (tck_fall > 0.0 && $realtime - tck_fall < fastest_tdo) fastest_tdo = $realtime - tck_fall;
    end

    for (genvar macro = 0; macro < 7; macro++) begin : read_delay
        initial site_rise[macro] = 0.0;

        always @(posedge site_clocks[macro]) site_rise[macro] = $realtime;

        always @(site_data[macro * 32 +: 32]) begin
            if (macro != fault_macro && site_rise[macro] > 0.0 && $realtime - site_rise[macro] < fastest_read)
                fastest_read = $realtime - site_rise[macro];
        end
    end

    // Reads seen at the faulted macro's own BIST pins
    logic site_clock;
    logic site_read;
    logic [9:0] site_address;
    int site_depth;

    assign site_clock = (fault_macro >= 0) ? site_clocks[fault_macro] : 1'b0;
    assign site_read = (fault_macro >= 0) ? site_reads[fault_macro] : 1'b0;
    assign site_address = (fault_macro >= 0) ? site_addresses[fault_macro * 10 +: 10] : '0;
    assign site_depth = (fault_macro >= 0) ? int'(SITE_DEPTHS[fault_macro * 11 +: 11]) : 0;

    int read_count = 0;
    logic last_read_seen = 1'b0;

    always @(posedge site_clock) begin
        if (site_read === 1'b1) begin
            read_count = read_count + 1;
            if (read_count == 5 * site_depth) begin
                if (site_address !== 10'(site_depth - 1)) begin
                    fail($sformatf("read %0d of macro %0d at address %0d, expected the last address",
                                   read_count, fault_macro, site_address));
                end
                last_read_seen = 1'b1;
                if (fault_kind == "last") begin
                    fork
                        last_read_fault();
                    join_none
                end
            end
        end
    end

    // The macro drives the last read's data after this edge and the wrapper flop takes it on the
    // next one, so the stuck bit is held across that edge only and released 2 ns after it.
    task automatic last_read_fault();
        #1;
        fault_force(fault_macro, fault_bit);
        @(posedge site_clock);
        #2;
        fault_release(fault_macro, fault_bit);
        $display("FAULT stuck-at-1 on bit %0d of macro %0d for the last read only", fault_bit, fault_macro);
    endtask

    // Run
    logic [31:0] status;
    longint start_cycle;
    int cycles;
    bit seen_done;

    initial begin
        expected_fail = 7'h00;
        #1;
        if (fault_kind == "stuck" || fault_kind == "last") begin
            if (fault_macro < 0 || fault_macro > 6) begin
                fail($sformatf("fault_kind %s needs fault_macro 0 to 6", fault_kind));
            end
        end else if (fault_kind != "none") begin
            fail($sformatf("unknown fault_kind %s", fault_kind));
        end
        if (expected_macro > 6) begin
            fail($sformatf("no macro %0d to expect", expected_macro));
        end else if (expected_macro >= 0) begin
            expected_fail = 7'(1) << expected_macro;
        end

        // Both resets at their minimum, bist_mode high throughout
        #9;
        rst_n = 1'b0;
        trst_n = 1'b0;
        #100;
        trst_n = 1'b1;
        #100;
        rst_n = 1'b1;
        repeat (20) @(posedge phy_rx_clk);
        #3;

        if (fault_kind == "stuck") begin
            fault_force(fault_macro, fault_bit);
            $display("FAULT stuck-at-1 on bit %0d of macro %0d for the whole run", fault_bit, fault_macro);
        end

        // Run-Test/Idle, MBIST_RUN, then poll MBIST_STATUS
        tap_move(1'b0);
        tap_shift_ir(4'b1000);
        start_cycle = update_ir_cycle;
        tap_shift_ir(4'b1001);
        seen_done = 1'b0;
        while (!seen_done && link_cycle - start_cycle < POLL_LIMIT_CYCLES) begin
            tap_shift_dr(16, status);
            if (status[15:0] === 16'h0000) begin
                continue;
            end
            if (status[6:0] !== 7'h7F) begin
                fail($sformatf("MBIST_STATUS 0x%04h before all seven are done, expected 0", status[15:0]));
                break;
            end
            seen_done = 1'b1;
            cycles = int'(capture_dr_cycle - start_cycle);
            $display("FIGURE mbist_cycles %0d", cycles);
            $display("STATUS first capture with done 0x%04h, fail bits %b, expected %b",
                     status[15:0], status[13:7], expected_fail);
            if (cycles > LIMIT_CYCLES) begin
                fail($sformatf("done after %0d link cycles, limit %0d", cycles, LIMIT_CYCLES));
            end
            if (status[13:7] !== expected_fail || status[15:14] !== 2'b00) begin
                fail($sformatf("MBIST_STATUS 0x%04h, expected fail bits %b", status[15:0], expected_fail));
            end
        end
        if (!seen_done) begin
            fail($sformatf("MBIST not done within %0d link cycles", POLL_LIMIT_CYCLES));
        end

        // Status holds on a second read
        tap_shift_dr(16, status);
        if (seen_done && status[15:0] !== {2'b00, expected_fail, 7'h7F}) begin
            fail($sformatf("MBIST_STATUS 0x%04h on a second read", status[15:0]));
        end
        if (fault_macro >= 0 && !last_read_seen) begin
            fail($sformatf("the last read of macro %0d was not seen at its pins", fault_macro));
        end
        if (fault_kind == "stuck") begin
            fault_release(fault_macro, fault_bit);
        end

        $display("DELAY falling TCK to TDO %.3f ns, BIST clock to read data %.3f ns", fastest_tdo, fastest_read);
        if (fastest_tdo < least_delay || fastest_read < least_read_delay) begin
            fail($sformatf("delays below %.3f and %.3f ns, so the SDF did not take effect",
                           least_delay, least_read_delay));
        end
        if (least_delay + least_read_delay > 0.0 && (fastest_tdo > 1.0e8 || fastest_read > 1.0e8)) begin
            fail("no TDO or read-data change to time, so the SDF was not shown to take effect");
        end

        if (errors == 0) begin
            $display("MBIST PASS fault_kind=%s fault_macro=%0d", fault_kind, fault_macro);
        end else begin
            $display("MBIST FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
