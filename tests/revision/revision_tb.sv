// IDCODE over the TAP and the ID register over SPI, read at the chip pins
`timescale 1ns/1ps
module revision_tb;

    // Shifted in behind the IDCODE and expected back after 32 bits
    localparam logic [31:0] TRAILER = 32'hC3A5_5A3C;

    logic        phy_rx_clk = 1'b0;
    logic        pix_clk_in = 1'b0;
    logic        phy_rx_dv = 1'b0;
    logic [15:0] phy_rx_data = 16'h0000;
    logic        spi_sck = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        tck = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        trst_n = 1'b1;
    logic        rst_n = 1'b1;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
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

    hdbtrx_chip dut (.*);

    // The SPI target runs on the link clock alone, so the pixel clock stays low
    always #5.0 phy_rx_clk = ~phy_rx_clk;

    // Expected values
    logic [31:0] expected_idcode;
    logic [15:0] expected_id;
    int errors = 0;

    task automatic fail(string message);
        $display("FAIL %s", message);
        errors++;
    endtask

    // Time-out
    longint timeout_ns = 100_000;

    initial begin
        void'($value$plusargs("timeout_ns=%d", timeout_ns));
        #(timeout_ns);
        $display("FAIL time-out at %0d ns before every read was compared", $time);
        $fatal(1, "revision_tb: time-out");
    end

    // Bit numbers, highest first
    function automatic string bit_list(logic [31:0] mask);
        string text = "bits";
        if ($countones(mask) == 1) text = "bit";
        for (int i = 31; i >= 0; i--) begin
            if (mask[i]) text = {text, $sformatf(" %0d", i)};
        end
        return text;
    endfunction

    function automatic logic [31:0] unknown_bits(logic [31:0] value);
        logic [31:0] mask = '0;
        for (int i = 0; i < 32; i++) mask[i] = $isunknown(value[i]);
        return mask;
    endfunction

    // Field names of the differing bits
    function automatic string join_fields(string text, logic hit, string name);
        if (!hit) return text;
        if (text == "") return name;
        return {text, ", ", name};
    endfunction

    function automatic string idcode_fields(logic [31:0] mask);
        string text = "";
        text = join_fields(text, |mask[31:28], "version");
        text = join_fields(text, |mask[27:12], "part number");
        text = join_fields(text, |mask[11:1], "manufacturer identity");
        text = join_fields(text, mask[0], "fixed bit");
        return text;
    endfunction

    function automatic string id_fields(logic [15:0] mask);
        string text = "";
        text = join_fields(text, |mask[15:4], "identity");
        text = join_fields(text, |mask[3:0], "revision");
        return text;
    endfunction

    // Comparison of one read
    task automatic check_idcode(string label, logic [31:0] value);
        logic [31:0] unknown;
        logic [31:0] difference;
        unknown = unknown_bits(value);
        difference = value ^ expected_idcode;
        $display("IDCODE %s 0x%08h, expected 0x%08h, xor 0x%08h", label, value, expected_idcode, difference);
        if (unknown != 0) begin
            fail($sformatf("IDCODE %s has X or Z in %s", label, bit_list(unknown)));
        end else if (difference != 0) begin
            fail($sformatf("IDCODE %s differs in %s (%s)", label, bit_list(difference),
                           idcode_fields(difference)));
        end
    endtask

    task automatic check_id(logic [15:0] value);
        logic [31:0] unknown;
        logic [15:0] difference;
        unknown = unknown_bits({16'h0000, value});
        difference = value ^ expected_id;
        $display("ID 0x%04h, expected 0x%04h, xor 0x%04h", value, expected_id, difference);
        if (unknown != 0) begin
            fail($sformatf("ID has X or Z in %s", bit_list(unknown)));
        end else if (difference != 0) begin
            fail($sformatf("ID differs in %s (%s)", bit_list({16'h0000, difference}), id_fields(difference)));
        end
    endtask

    // TAP master at 10 MHz. TMS and TDI change on the falling edge of TCK and
    // TDO is sampled just before the rising edge.
    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #50;
        tdo_value = tdo;
        tck = 1'b1;
        #50;
        tck = 1'b0;
    endtask

    task automatic tap_move(logic tms_value);
        logic ignored;
        tap_step(tms_value, 1'b0, ignored);
    endtask

    // From Run-Test/Idle through Shift-IR and back
    task automatic tap_instruction(logic [3:0] instruction);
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
        tap_move(1'b0);
        if (captured !== 4'b0101) begin
            fail($sformatf("Capture-IR gave %b, expected 0101", captured));
        end
    endtask

    // From Run-Test/Idle through Shift-DR and back, bit 0 first. The trailer
    // goes in behind the IDCODE and must come out after exactly 32 bits.
    task automatic tap_read_idcode(string label);
        logic [63:0] shifted;
        logic bit_out;
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < 64; i++) begin
            tap_step(i == 63, (i < 32) ? TRAILER[i] : 1'b0, bit_out);
            shifted[i] = bit_out;
        end
        tap_move(1'b1);
        tap_move(1'b0);

        check_idcode(label, shifted[31:0]);
        if (shifted[63:32] !== TRAILER) begin
            fail($sformatf("IDCODE %s was followed by 0x%08h, not by the 0x%08h shifted in behind it",
                           label, shifted[63:32], TRAILER));
        end
    endtask

    // SPI master in mode 0 at 10 MHz. MOSI changes on the falling edge and
    // MISO is sampled just before the rising edge. Every edge sits 2 ns after
    // a rising link clock, so that no pin changes in the time step in which
    // the synchronizers sample it.
    task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
        logic [23:0] frame;
        logic [23:0] received;
        frame = {1'b1, address, 16'h0000};
        @(posedge phy_rx_clk);
        #2;
        spi_cs_n = 1'b0;
        #50;
        for (int i = 23; i >= 0; i--) begin
            spi_mosi = frame[i];
            #50;
            received[i] = spi_miso;
            spi_sck = 1'b1;
            #50;
            spi_sck = 1'b0;
        end
        spi_mosi = 1'b0;
        #50;
        spi_cs_n = 1'b1;
        #100;

        data = received[15:0];
        if (received[23:16] !== 8'h00) begin
            fail($sformatf("MISO gave %b during the command bits, expected 0", received[23:16]));
        end
    endtask

    // Run
    logic [15:0] id;

    initial begin
        if (!$value$plusargs("idcode=%h", expected_idcode)) begin
            fail("no +idcode=HEX given");
        end
        if (!$value$plusargs("chip_id=%h", expected_id)) begin
            fail("no +chip_id=HEX given");
        end

        // Both resets at their minimum length
        #10;
        rst_n = 1'b0;
        trst_n = 1'b0;
        #100;
        trst_n = 1'b1;
        #100;
        rst_n = 1'b1;

        // IDCODE selected by trst_n
        tap_move(1'b0);
        tap_read_idcode("after trst_n");

        // BYPASS, then five TMS ones to Test-Logic-Reset
        tap_instruction(4'b1111);
        repeat (5) tap_move(1'b1);
        tap_move(1'b0);
        tap_read_idcode("after five TMS ones");

        // ID register at address 0x00
        repeat (20) @(posedge phy_rx_clk);
        spi_read(7'h00, id);
        check_id(id);

        if (errors != 0) begin
            $display("FAIL revision: %0d of the checks failed", errors);
            $fatal(1, "revision_tb: %0d errors", errors);
        end
        $display("PASS revision IDCODE 0x%08h ID 0x%04h", expected_idcode, expected_id);
        $finish;
    end

endmodule
