// Self-checking top-level testbench of hdbtrx_chip
`timescale 1ns/1ps

module hdbtrx_tb;
  import hdbtrx_tb_pkg::*;

  localparam int LINK_DEPTH = 262144;
  localparam int FRAME_DEPTH = 262144;
  localparam int FIELD_DEPTH = 65536;
  localparam int MAX_FRAMES = 512;
  localparam int REG_DEPTH = 1024;

  // Own traffic: RGB, H 64/16/8/24, V 6/1/1/2
  localparam int GEN_H_ACTIVE = 64;
  localparam int GEN_H_FRONT = 16;
  localparam int GEN_H_SYNC = 8;
  localparam int GEN_H_BACK = 24;
  localparam int GEN_V_ACTIVE = 6;
  localparam int GEN_V_FRONT = 1;
  localparam int GEN_V_SYNC = 1;
  localparam int GEN_V_BACK = 2;
  localparam int GEN_V_TOTAL = GEN_V_ACTIVE + GEN_V_FRONT + GEN_V_SYNC + GEN_V_BACK;
  localparam int GEN_LINE_PERIOD = 151;
  localparam int GEN_START_FILL = 32;

  // chip ports
  logic phy_rx_clk = 1'b0;
  logic phy_rx_dv = 1'b0;
  logic [15:0] phy_rx_data = 16'h0000;
  wire phy_bc_clk;
  wire [3:0] phy_bc_data;
  wire pix_clk_out;
  wire pix_de;
  wire pix_hsync;
  wire pix_vsync;
  wire [23:0] pix_data;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  wire tdo;
  wire syn_sclk;
  wire syn_sdata;
  wire syn_le;
  logic pix_clk_in = 1'b0;
  logic rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_mode = 1'b0;

  // Weak pulls on the two tri-state outputs. Toggling a pull and seeing the pin follow is how a released pad is told apart from a driven one.
  logic miso_pull = 1'b0;
  logic tdo_pull = 1'b0;
  assign (weak0, weak1) spi_miso = miso_pull;
  assign (weak0, weak1) tdo = tdo_pull;

  hdbtrx_chip dut (.*);

  // run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  real link_period = 10.0;
  real pix_period = 13.468;
  bit pix_clock_on = 1'b1;

  task automatic fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0t: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Each call gives the phase that follows its own limit and retires the previous one
  int watchdog_phase = 0;

  task automatic start_watchdog(real limit_us, string phase_name = "");
    int phase;
    watchdog_phase++;
    phase = watchdog_phase;
    fork
      begin
        #(limit_us * 1000.0);
        if (phase == watchdog_phase) begin
          fail($sformatf("watchdog time-out after %0.0f us in test %s%s", limit_us, test_name,
                         phase_name == "" ? "" : {", ", phase_name}));
          finish_run();
        end
      end
    join_none
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", link_period));
    forever begin
      #(link_period / 2.0);
      phy_rx_clk = ~phy_rx_clk;
    end
  end

  initial begin
    forever begin
      #(pix_period / 2.0);
      pix_clk_in = pix_clock_on ? ~pix_clk_in : 1'b0;
    end
  end

  longint link_cycle = 0;
  always @(posedge phy_rx_clk)
    link_cycle <= link_cycle + 1;

  task automatic wait_link(int cycles);
    repeat (cycles) @(posedge phy_rx_clk);
  endtask

  // register shadow
  logic [15:0] reg_shadow [0:127];

  task automatic reset_shadow();
    for (int address = 0; address < 128; address++)
      reg_shadow[address] = register_reset(7'(address));
  endtask

  function automatic int reg_value(logic [6:0] address);
    return int'(reg_shadow[address]);
  endfunction

  // Set while the pixel side must be held in reset, so every pixel output must read 0
  bit pixel_reset_expected = 1'b0;
  bit pixel_check_ends_with_write = 1'b0;
  bit reset_applied = 1'b0;
  bit link_reset_expected = 1'b0;

  // SPI master, mode 0 at 10 MHz
  localparam real SPI_HALF = 50.0;

  // Returns 1 when the pin follows the pull both ways
  task automatic pin_released_miso(output bit released);
    logic low_value;
    logic high_value;
    miso_pull = 1'b0;
    #1;
    low_value = spi_miso;
    miso_pull = 1'b1;
    #1;
    high_value = spi_miso;
    miso_pull = 1'b0;
    released = (low_value == 1'b0) && (high_value == 1'b1);
  endtask

  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                              output logic [15:0] read_data);
    logic [23:0] out_bits;
    logic [23:0] in_bits;
    bit released;
    out_bits = {read, address, read ? 16'h0000 : write_data};
    in_bits = 24'h0;
    spi_cs_n = 1'b0;
    for (int i = 23; i >= 0; i--) begin
      spi_mosi = out_bits[i];
      #(SPI_HALF);
      in_bits[i] = spi_miso;
      spi_sck = 1'b1;
      if (i == 0 && pixel_check_ends_with_write) begin
        pixel_reset_expected = 1'b0;
        pixel_check_ends_with_write = 1'b0;
      end
      if (read && i == 8) begin
        #(SPI_HALF / 2.0 - 2.0);
        pin_released_miso(released);
        if (released)
          fail($sformatf("spi_miso released during the data phase of a read of 0x%02h", address));
        #(SPI_HALF / 2.0);
      end else begin
        #(SPI_HALF);
      end
      spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    read_data = in_bits[15:0];
    #(SPI_HALF);
    spi_cs_n = 1'b1;

    // released within 4 link cycles of cs_n rising
    #(SPI_HALF - 2.0);
    pin_released_miso(released);
    if (!released)
      fail($sformatf("spi_miso still driven 50 ns after spi_cs_n rose (access to 0x%02h)", address));
    #(SPI_HALF);
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] ignored;
    spi_transfer(1'b0, address, data, ignored);
    if (register_access(address) == ACCESS_RW)
      reg_shadow[address] = data & register_mask(address);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] data);
    spi_transfer(1'b1, address, 16'h0000, data);
  endtask

  task automatic expect_register(logic [6:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h (%s) reads 0x%04h, expected 0x%04h", address, what, value, expected));
  endtask

  // CTRL with the shadow's format and interlaced bits
  task automatic write_ctrl(bit link_reset, bit pix_reset);
    logic [15:0] value;
    value = reg_shadow[REG_CTRL];
    value[CTRL_LINK_RESET] = link_reset;
    value[CTRL_PIX_RESET] = pix_reset;
    spi_write(REG_CTRL, value);
  endtask

  task automatic set_pix_reset();
    write_ctrl(reg_shadow[REG_CTRL][CTRL_LINK_RESET], 1'b1);
    pixel_reset_expected = 1'b1;
  endtask

  task automatic clear_pix_reset();
    pixel_check_ends_with_write = pixel_reset_expected;
    write_ctrl(reg_shadow[REG_CTRL][CTRL_LINK_RESET], 1'b0);
  endtask

  // JTAG master, TCK 100 ns
  longint tck_rise_cycle = 0;
  longint update_ir_cycle = 0;
  longint tck_fall_cycle = 0;

  task automatic pin_released_tdo(output bit released);
    logic low_value;
    logic high_value;
    tdo_pull = 1'b0;
    #1;
    low_value = tdo;
    tdo_pull = 1'b1;
    #1;
    high_value = tdo;
    tdo_pull = 1'b0;
    released = (low_value == 1'b0) && (high_value == 1'b1);
  endtask

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #50;
    tdo_value = tdo;
    tck = 1'b1;
    tck_rise_cycle = link_cycle;
    #50;
    tck = 1'b0;
    tck_fall_cycle = link_cycle;
  endtask

  task automatic tap_move(logic tms_value);
    logic ignored;
    tap_step(tms_value, 1'b0, ignored);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic check_tdo_released(string where);
    bit released;
    #20;
    pin_released_tdo(released);
    if (!released)
      fail($sformatf("tdo driven %s", where));
  endtask

  // From Run-Test/Idle through Shift-IR and back; returns the captured IR bits
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit released;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    pin_released_tdo(released);
    if (released)
      fail("tdo released in Shift-IR");
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], captured[i]);
    tap_move(1'b1);
    update_ir_cycle = tck_fall_cycle;
    tap_move(1'b0);
  endtask

  longint dr_capture_cycle = 0;

  // From Run-Test/Idle through Shift-DR and back; bit 0 goes in and comes out first
  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit released;
    data_out = 64'h0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    dr_capture_cycle = tck_rise_cycle;
    pin_released_tdo(released);
    if (released)
      fail("tdo released in Shift-DR");
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic pulse_trst_n();
    #(20);
    trst_n = 1'b0;
    #(100);
    trst_n = 1'b1;
  endtask

  // Synthesizer port model
  bit syn_monitor_on = 1'b0;
  logic syn_prev_sclk = 1'b0;
  logic syn_prev_sdata = 1'b0;
  logic syn_prev_le = 1'b0;
  longint syn_sclk_rise_cycle = -100;
  longint syn_sclk_fall_cycle = -100;
  longint syn_sdata_cycle = -100;
  longint syn_le_rise_cycle = -100;
  int syn_bit_count = 0;
  logic [23:0] syn_shift = 24'h0;
  int syn_word_count = 0;
  logic [23:0] syn_last_word = 24'h0;
  longint syn_last_word_cycle = -1;
  int syn_clamped_words = 0;
  bit syn_step_check = 1'b0;
  bit syn_range_check = 1'b1;

  function automatic logic [23:0] freq_nominal();
    return {reg_shadow[REG_FREQ_NOMINAL_HI][7:0], reg_shadow[REG_FREQ_NOMINAL_LO]};
  endfunction

  always @(negedge phy_rx_clk) begin
    if (!rst_n || !syn_monitor_on) begin
      syn_bit_count = 0;
      syn_prev_sclk = syn_sclk;
      syn_prev_sdata = syn_sdata;
      syn_prev_le = syn_le;
      if (link_reset_expected && (syn_sclk !== 1'b0 || syn_le !== 1'b0 || syn_sdata !== 1'b0))
        fail("synthesizer outputs not low while rst_n is low");
    end else begin
      if (syn_sdata !== syn_prev_sdata) begin
        if (link_cycle - syn_sclk_rise_cycle < 2)
          fail("syn_sdata changed within 2 link cycles of a syn_sclk rising edge");
        syn_sdata_cycle = link_cycle;
      end

      if (syn_sclk === 1'b1 && syn_prev_sclk === 1'b0) begin
        if (link_cycle - syn_sdata_cycle < 2)
          fail("syn_sdata changed less than 2 link cycles before a syn_sclk rising edge");
        if (syn_le !== 1'b0)
          fail("syn_le high while syn_sclk toggles");
        if (syn_bit_count > 0 && link_cycle - syn_sclk_rise_cycle != 8)
          fail($sformatf("syn_sclk period %0d link cycles inside a frame, expected 8", link_cycle - syn_sclk_rise_cycle));
        syn_shift = {syn_shift[22:0], syn_sdata};
        syn_bit_count++;
        syn_sclk_rise_cycle = link_cycle;
      end

      if (syn_sclk === 1'b0 && syn_prev_sclk === 1'b1) begin
        if (link_cycle - syn_sclk_rise_cycle != 4)
          fail($sformatf("syn_sclk high for %0d link cycles, expected 4", link_cycle - syn_sclk_rise_cycle));
        syn_sclk_fall_cycle = link_cycle;
      end

      if (syn_le === 1'b1 && syn_prev_le === 1'b0) begin
        logic [23:0] low_limit;
        logic [23:0] high_limit;
        low_limit = freq_nominal() - 24'(reg_shadow[REG_FREQ_RANGE]);
        high_limit = freq_nominal() + 24'(reg_shadow[REG_FREQ_RANGE]);
        if (syn_bit_count != 24)
          fail($sformatf("synthesizer frame of %0d bits, expected 24", syn_bit_count));
        if (link_cycle - syn_sclk_rise_cycle < 2)
          fail("syn_le rose within 2 link cycles of a syn_sclk rising edge");
        if (syn_range_check && (syn_shift < low_limit || syn_shift > high_limit))
          fail($sformatf("frequency word 0x%06h outside FREQ_NOMINAL +- FREQ_RANGE (0x%06h..0x%06h)", syn_shift, low_limit, high_limit));
        if (syn_step_check && (syn_shift == low_limit || syn_shift == high_limit))
          fail($sformatf("frequency word 0x%06h at its limit after a hold, so the loop saw a phase step", syn_shift));
        if (syn_shift == low_limit || syn_shift == high_limit)
          syn_clamped_words++;
        syn_last_word = syn_shift;
        syn_last_word_cycle = link_cycle;
        syn_word_count++;
        syn_bit_count = 0;
        syn_le_rise_cycle = link_cycle;
      end

      if (syn_le === 1'b0 && syn_prev_le === 1'b1) begin
        if (link_cycle - syn_le_rise_cycle != 4)
          fail($sformatf("syn_le high for %0d link cycles, expected 4", link_cycle - syn_le_rise_cycle));
      end

      syn_prev_sclk = syn_sclk;
      syn_prev_sdata = syn_sdata;
      syn_prev_le = syn_le;
    end
  end

  // Checks while a reset is applied
  always @(posedge phy_rx_clk) begin
    if (reset_applied && pixel_reset_expected &&
        (pix_de !== 1'b0 || pix_hsync !== 1'b0 || pix_vsync !== 1'b0 || pix_data !== 24'h0))
      fail($sformatf("pixel outputs not 0 while the pixel side is in reset (de %b hsync %b vsync %b data %06h)",
                     pix_de, pix_hsync, pix_vsync, pix_data));
    if (link_reset_expected && phy_bc_data !== 4'h0)
      fail($sformatf("phy_bc_data 0x%h while rst_n is low", phy_bc_data));
  end

  // Last falling edges of the back-channel window bits
  longint video_window_fall_cycle = -1;
  longint crc_window_fall_cycle = -1;
  logic [3:0] prev_bc_data = 4'h0;

  always @(posedge phy_rx_clk) begin
    if (prev_bc_data[3] === 1'b1 && phy_bc_data[3] === 1'b0)
      video_window_fall_cycle = link_cycle;
    if (prev_bc_data[2] === 1'b1 && phy_bc_data[2] === 1'b0)
      crc_window_fall_cycle = link_cycle;
    prev_bc_data = phy_bc_data;
  end

  // Expected frames
  logic [23:0] frame_memory [0:FRAME_DEPTH-1];
  bit frames_from_file = 1'b1;
  int expected_count = 0;
  int expected_tag [0:MAX_FRAMES-1];
  int expected_field [0:MAX_FRAMES-1];
  bit expected_required [0:MAX_FRAMES-1];
  int next_expected = 0;
  int delivered_fields = 0;
  longint intact_pixels = 0;

  function automatic logic [23:0] expected_pixel(int frame, int index);
    int width;
    width = reg_value(REG_H_ACTIVE);
    if (frames_from_file)
      return frame_memory[expected_tag[frame] * width * reg_value(REG_V_ACTIVE) + index];
    return pattern_pixel(expected_tag[frame], index % width, index / width);
  endfunction

  function automatic int last_required();
    int last;
    last = -1;
    for (int frame = 0; frame < expected_count; frame++)
      if (expected_required[frame])
        last = frame;
    return last;
  endfunction

  // Before a reset every frame not yet shown may be lost
  task automatic release_pending_frames();
    for (int frame = next_expected; frame < expected_count; frame++)
      expected_required[frame] = 1'b0;
  endtask

  // Sync pin check state, which the pixel bus monitor reads for the field parity
  typedef enum int {PINS_RESET, PINS_RELEASE, PINS_WAIT, PINS_RUN, PINS_LOST} pin_state_t;
  bit pin_check_on = 1'b0;
  pin_state_t pin_state = PINS_RESET;
  int pin_field = 0;

  // Pixel bus monitor and raster timing checks
  bit monitor_on = 1'b0;
  longint pix_cycle = 0;
  logic prev_de = 1'b0;
  logic prev_hs = 1'b0;
  logic prev_vs = 1'b0;
  longint last_de_rise = -1;
  longint last_de_fall = -1;
  longint last_hs_rise = -1;
  longint last_hs_fall = -1;
  longint last_vs_rise = -1;
  int closed_parity = -1;
  bit field_open = 1'b0;
  int field_lines = 0;
  int line_pixels = 0;
  bit field_damaged = 1'b0;
  int raster_stops = 0;
  bit raster_alive = 1'b0;
  string pending_timing = "";
  logic [23:0] field_pixels [0:FIELD_DEPTH-1];

  function automatic int h_total();
    return reg_value(REG_H_ACTIVE) + reg_value(REG_H_FRONT) + reg_value(REG_H_SYNC) + reg_value(REG_H_BACK);
  endfunction

  task automatic timing_error(string message);
    fail($sformatf("raster: %s (field line %0d)", message, field_lines));
  endtask

  // A pulse or line cut short is an error only if the raster keeps running, since a restart may cut it
  task automatic pending_error(string message);
    if (pending_timing == "")
      pending_timing = $sformatf("raster: %s (field line %0d)", message, field_lines);
  endtask

  // Pixels that a case names on its own, from its watch lines
  localparam int MAX_WATCHES = 16;
  string case_name = "";
  int watch_count = 0;
  int watch_frame [0:MAX_WATCHES-1];
  int watch_line [0:MAX_WATCHES-1];
  int watch_first [0:MAX_WATCHES-1];
  int watch_last [0:MAX_WATCHES-1];
  string watch_label [0:MAX_WATCHES-1];
  bit watch_judged [0:MAX_WATCHES-1];

  task automatic judge_watches(int frame);
    int width;
    int index;
    int wrong;
    width = reg_value(REG_H_ACTIVE);
    for (int watch = 0; watch < watch_count; watch++) begin
      if (watch_frame[watch] != frame || watch_judged[watch])
        continue;
      watch_judged[watch] = 1'b1;
      wrong = 0;
      for (int x = watch_first[watch]; x <= watch_last[watch]; x++) begin
        index = watch_line[watch] * width + x;
        if (field_pixels[index] !== expected_pixel(frame, index)) begin
          if (wrong == 0)
            fail($sformatf("case %s, %s: field %0d line %0d pixel %0d is 0x%06h, expected 0x%06h",
                           case_name, watch_label[watch], frame, watch_line[watch], x, field_pixels[index],
                           expected_pixel(frame, index)));
          wrong++;
        end
      end
      if (wrong == 0)
        $display("case %s, %s: field %0d line %0d pixels %0d to %0d match the model", case_name,
                 watch_label[watch], frame, watch_line[watch], watch_first[watch], watch_last[watch]);
      else
        $display("case %s, %s: field %0d line %0d, %0d of pixels %0d to %0d differ from the model", case_name,
                 watch_label[watch], frame, watch_line[watch], wrong, watch_first[watch], watch_last[watch]);
    end
  endtask

  task automatic evaluate_field(int parity, bit complete);
    int width;
    int size;
    int found;
    bit tolerated;
    string first_miss;
    width = reg_value(REG_H_ACTIVE);
    size = width * reg_value(REG_V_ACTIVE);
    found = -1;
    first_miss = "";
    for (int frame = next_expected; frame < expected_count; frame++) begin
      int miss;
      miss = -1;
      if (complete) begin
        for (int i = 0; i < size; i++) begin
          if (field_pixels[i] !== expected_pixel(frame, i)) begin
            miss = i;
            break;
          end
        end
      end
      if (complete && miss < 0) begin
        found = frame;
        break;
      end
      if (frame == next_expected) begin
        if (complete)
          first_miss = $sformatf("pixel mismatch against expected field %0d at x %0d y %0d: 0x%06h, expected 0x%06h",
                                 frame, miss % width, miss / width, field_pixels[miss], expected_pixel(frame, miss));
        else
          first_miss = $sformatf("incomplete output field (%0d lines) where field %0d was expected", field_lines, frame);
      end
      if (expected_required[frame])
        break;
    end

    // watched pixels of the field that was shown, or else of the next required one
    if (complete) begin
      int target;
      target = found;
      if (target < 0) begin
        target = next_expected;
        while (target < expected_count && !expected_required[target])
          target++;
      end
      if (target < expected_count)
        judge_watches(target);
    end

    if (found >= 0) begin
      if (parity >= 0 && parity != expected_field[found])
        fail($sformatf("field order error: expected field %0d (field bit %0d) shown as field %0d", found, expected_field[found], parity));
      for (int frame = next_expected; frame < found; frame++)
        $display("note at %0t: optional field %0d not shown", $realtime, frame);
      delivered_fields++;
      intact_pixels += size;
      next_expected = found + 1;
    end else begin
      tolerated = 1'b0;
      for (int frame = next_expected; frame < expected_count; frame++) begin
        if (!expected_required[frame]) begin
          tolerated = 1'b1;
          break;
        end
      end
      if (next_expected >= expected_count) begin
        fail($sformatf("output field (%0d lines) after every expected field", field_lines));
      end else if (!tolerated) begin
        fail(first_miss);

        // Count a complete field that failed as shown, so that the next one is compared with its
        // own expected field and not with this one again
        if (complete)
          next_expected++;
      end else
        $display("note at %0t: output field of %0d lines not compared, since field %0d or a later one is optional",
                 $realtime, field_lines, next_expected);
    end
  endtask

  task automatic close_field(int parity, bit by_vsync);
    bit complete;
    complete = by_vsync && !field_damaged && field_lines == reg_value(REG_V_ACTIVE) && !prev_de;
    evaluate_field(parity, complete);
    field_open = 1'b0;
    field_lines = 0;
    field_damaged = 1'b0;
  endtask

  task automatic forget_raster();
    last_de_rise = -1;
    last_de_fall = -1;
    last_hs_rise = -1;
    last_hs_fall = -1;
    last_vs_rise = -1;
    closed_parity = -1;
  endtask

  always @(negedge pix_clk_out) begin
    logic de;
    logic hs;
    logic vs;
    int width;
    int total;
    de = pix_de;
    hs = pix_hsync ^ reg_shadow[REG_SYNC_POL][0];
    vs = pix_vsync ^ reg_shadow[REG_SYNC_POL][1];
    width = reg_value(REG_H_ACTIVE);
    total = h_total();
    pix_cycle++;

    if (!monitor_on || pixel_reset_expected || !rst_n) begin
      if (field_open)
        close_field(-1, 1'b0);
      forget_raster();
      raster_alive = 1'b0;
      pending_timing = "";
      prev_de = 1'b0;
      prev_hs = 1'b0;
      prev_vs = 1'b0;
    end else begin
      // raster stopped (waiting for a frame start)
      if (raster_alive && !de && pix_cycle - (last_hs_rise > last_de_rise ? last_hs_rise : last_de_rise) > total + 1) begin
        raster_alive = 1'b0;
        raster_stops++;
        if (pending_timing != "")
          $display("note at %0t: raster stopped after a line or sync pulse that it cut short", $realtime);
        pending_timing = "";
        if (field_open)
          close_field(-1, 1'b0);
        forget_raster();
      end

      // line start
      if (de && !prev_de) begin
        raster_alive = 1'b1;
        if (!field_open) begin
          field_open = 1'b1;
          field_lines = 0;
          field_damaged = 1'b0;
          if (last_vs_rise >= 0 && closed_parity >= 0 &&
              pix_cycle - last_vs_rise != (reg_value(REG_V_SYNC) + reg_value(REG_V_BACK) + closed_parity) * total - closed_parity * (total / 2))
            timing_error($sformatf("first line of a field starts %0d pixel cycles after vsync", pix_cycle - last_vs_rise));
        end else if (last_de_rise >= 0 && pix_cycle - last_de_rise != total) begin
          timing_error($sformatf("line period %0d, expected %0d", pix_cycle - last_de_rise, total));
        end
        if (last_hs_fall >= 0 && pix_cycle - last_hs_fall < total && pix_cycle - last_hs_fall != reg_value(REG_H_BACK))
          timing_error($sformatf("back porch %0d, expected %0d", pix_cycle - last_hs_fall, reg_value(REG_H_BACK)));
        if (hs || vs)
          timing_error("de high with a sync pulse");
        last_de_rise = pix_cycle;
        line_pixels = 0;
      end

      if (!de && pix_data !== 24'h0)
        fail($sformatf("pix_data 0x%06h while pix_de is low", pix_data));

      if (de) begin
        if (field_lines * width + line_pixels < FIELD_DEPTH && line_pixels < width)
          field_pixels[field_lines * width + line_pixels] = pix_data;
        line_pixels++;
      end

      // line end
      if (!de && prev_de) begin
        if (line_pixels != width) begin
          pending_error($sformatf("line of %0d pixels with de, expected %0d", line_pixels, width));
          field_damaged = 1'b1;
        end
        field_lines++;
        if (field_lines > reg_value(REG_V_ACTIVE)) begin
          timing_error("more active lines than V_ACTIVE before vsync");
          field_damaged = 1'b1;
        end
        last_de_fall = pix_cycle;

        // With V_SYNC 0 no vsync closes the field, so its last active line does. The field parity
        // then comes from the sync pin check, which follows the raster line by line.
        if (reg_value(REG_V_SYNC) == 0 && field_lines == reg_value(REG_V_ACTIVE)) begin
          evaluate_field(pin_check_on && pin_state == PINS_RUN ? pin_field : -1, !field_damaged);
          field_open = 1'b0;
          field_lines = 0;
          field_damaged = 1'b0;
        end
      end

      // hsync
      if (hs && !prev_hs) begin
        if (pending_timing != "") begin
          fail(pending_timing);
          pending_timing = "";
        end
        if (last_de_fall >= 0 && pix_cycle - last_de_fall < total && pix_cycle - last_de_fall != reg_value(REG_H_FRONT))
          timing_error($sformatf("front porch %0d, expected %0d", pix_cycle - last_de_fall, reg_value(REG_H_FRONT)));
        if (last_hs_rise >= 0 && pix_cycle - last_hs_rise != total)
          timing_error($sformatf("hsync period %0d, expected %0d", pix_cycle - last_hs_rise, total));
        last_hs_rise = pix_cycle;
        raster_alive = 1'b1;
      end
      if (!hs && prev_hs) begin
        if (last_hs_rise >= 0 && pix_cycle - last_hs_rise != reg_value(REG_H_SYNC))
          pending_error($sformatf("hsync width %0d, expected %0d", pix_cycle - last_hs_rise, reg_value(REG_H_SYNC)));
        last_hs_fall = pix_cycle;
      end

      // vsync
      if (vs && !prev_vs) begin
        int parity;
        longint offset;
        longint even_offset;
        parity = -1;
        offset = pix_cycle - last_de_rise;
        even_offset = longint'(reg_value(REG_V_FRONT) + 1) * total;
        if (last_de_rise < 0) begin
          parity = -1;
        end else if (offset == even_offset) begin
          parity = 0;
        end else if (reg_shadow[REG_CTRL][CTRL_INTERLACED] && offset == even_offset + total / 2) begin
          parity = 1;
        end else begin
          timing_error($sformatf("vsync starts %0d pixel cycles after the last active line, expected %0d%s", offset, even_offset,
                                 reg_shadow[REG_CTRL][CTRL_INTERLACED] ? $sformatf(" or %0d", even_offset + total / 2) : ""));
        end
        if (field_open) begin
          if (reg_shadow[REG_CTRL][CTRL_INTERLACED] && parity >= 0 && closed_parity >= 0 && parity == closed_parity)
            fail($sformatf("interlaced raster shows field %0d twice in a row", parity));
          close_field(parity, 1'b1);
        end
        closed_parity = parity;
        last_vs_rise = pix_cycle;
      end
      if (!vs && prev_vs) begin
        if (last_vs_rise >= 0 && pix_cycle - last_vs_rise != reg_value(REG_V_SYNC) * total)
          pending_error($sformatf("vsync width %0d pixel cycles, expected %0d", pix_cycle - last_vs_rise, reg_value(REG_V_SYNC) * total));
      end

      prev_de = de;
      prev_hs = hs;
      prev_vs = vs;
    end
  end

  // Sync pin levels. The monitor above undoes SYNC_POL, so here the pins are compared with their
  // own levels against a raster counted from the first DE of a field, in both interlaced fields.

  // Pixel cycles from the 24th sck edge of the write that clears CTRL.pix_reset until both syncs
  // are inactive. The bit lands within 40 ns (3 cycles), the domain leaves reset on the second edge
  // after it and the output register adds one, so 8 leaves two cycles of margin.
  localparam int PIN_RELEASE_LIMIT = 8;

  bit pin_reset_reported = 1'b0;
  int pin_h = 0;
  int pin_v = 0;
  int pin_release_cycles = 0;
  int pin_release_worst = 0;
  int pin_raster_waits = 0;
  longint pin_reset_cycles = 0;
  longint pin_wait_cycles = 0;
  longint pin_run_cycles = 0;
  longint pin_hsync_cycles = 0;
  longint pin_vsync_cycles = 0;
  longint pin_field_cycles [0:1] = '{0, 0};

  // One report per departure from the expected levels, then nothing until the next reset
  task automatic pin_error(string message);
    fail($sformatf("sync pins: %s (SYNC_POL %0d, field %0d, h %0d, line %0d, pins de %b hsync %b vsync %b)",
                   message, reg_shadow[REG_SYNC_POL][1:0], pin_field, pin_h, pin_v, pix_de, pix_hsync, pix_vsync));
    pin_state = PINS_LOST;
  endtask

  task automatic check_inactive_syncs(logic hsync_idle, logic vsync_idle, string where);
    pin_wait_cycles++;
    if (pix_de !== 1'b0)
      pin_error({"de not low ", where});
    else if (pix_hsync !== hsync_idle || pix_vsync !== vsync_idle)
      pin_error({"syncs not at their inactive level ", where});
  endtask

  always @(negedge pix_clk_out) begin
    logic hsync_idle;
    logic vsync_idle;
    int h_sync_start;
    int v_sync_start;
    bit de_expected;
    bit hsync_expected;
    bit vsync_expected;
    bit interlaced;
    int position;
    int vsync_first;
    int field_total;
    hsync_idle = reg_shadow[REG_SYNC_POL][0];
    vsync_idle = reg_shadow[REG_SYNC_POL][1];
    h_sync_start = reg_value(REG_H_ACTIVE) + reg_value(REG_H_FRONT);
    v_sync_start = reg_value(REG_V_ACTIVE) + reg_value(REG_V_FRONT);
    interlaced = reg_shadow[REG_CTRL][CTRL_INTERLACED];

    if (pin_check_on) begin
      // pixel side in reset, whatever SYNC_POL holds
      if (!rst_n || pixel_reset_expected) begin
        pin_state = PINS_RESET;
        pin_reset_cycles++;
        if (!pin_reset_reported && (pix_de !== 1'b0 || pix_hsync !== 1'b0 || pix_vsync !== 1'b0)) begin
          pin_error("not 0 while the pixel side is in reset");
          pin_reset_reported = 1'b1;
          pin_state = PINS_RESET;
        end
      end else if (pin_state == PINS_RESET) begin
        pin_state = PINS_RELEASE;
        pin_release_cycles = 0;
        pin_reset_reported = 1'b0;
      end

      // out of reset each sync moves from 0 to its inactive level
      if (pin_state == PINS_RELEASE) begin
        pin_release_cycles++;
        if (pix_de !== 1'b0)
          pin_error("de high before the raster has started");
        else if ((pix_hsync !== 1'b0 && pix_hsync !== hsync_idle) || (pix_vsync !== 1'b0 && pix_vsync !== vsync_idle))
          pin_error("sync at neither 0 nor its inactive level after the pixel reset");
        else if (pix_hsync === hsync_idle && pix_vsync === vsync_idle) begin
          pin_state = PINS_WAIT;
          if (pin_release_cycles > pin_release_worst)
            pin_release_worst = pin_release_cycles;
        end else if (pin_release_cycles >= PIN_RELEASE_LIMIT)
          pin_error($sformatf("syncs not at their inactive level %0d pixel cycles after the pixel reset", pin_release_cycles));
      end else if (pin_state == PINS_WAIT) begin
        if (pix_de === 1'b1) begin
          pin_state = PINS_RUN;
          pin_h = 0;
          pin_v = 0;
          pin_field = interlaced && next_expected < expected_count ? expected_field[next_expected] : 0;
        end else begin
          check_inactive_syncs(hsync_idle, vsync_idle, "while the raster waits");
        end
      end

      // A raster with no event for the next field stops at its first active pixel, so DE low
      // there means it waits again
      if (pin_state == PINS_RUN && pin_h == 0 && pin_v == 0 && pix_de === 1'b0) begin
        pin_state = PINS_WAIT;
        pin_raster_waits++;
        check_inactive_syncs(hsync_idle, vsync_idle, "where the raster stopped for a missing frame");
      end

      if (pin_state == PINS_RUN) begin
        de_expected = pin_h < reg_value(REG_H_ACTIVE) && pin_v < reg_value(REG_V_ACTIVE);
        hsync_expected = pin_h >= h_sync_start && pin_h < h_sync_start + reg_value(REG_H_SYNC);

        // field 1 moves vsync by half a line, both edges
        position = pin_v * h_total() + pin_h;
        vsync_first = v_sync_start * h_total() + (pin_field == 1 ? h_total() / 2 : 0);
        vsync_expected = position >= vsync_first && position < vsync_first + reg_value(REG_V_SYNC) * h_total();
        pin_run_cycles++;
        pin_field_cycles[pin_field]++;
        if (hsync_expected)
          pin_hsync_cycles++;
        if (vsync_expected)
          pin_vsync_cycles++;
        if (pix_de !== de_expected)
          pin_error($sformatf("de %b where the raster gives %b", pix_de, de_expected));
        else if (pix_hsync !== (hsync_expected ^ hsync_idle))
          pin_error($sformatf("hsync %b where the raster gives %s", pix_hsync, hsync_expected ? "active" : "inactive"));
        else if (pix_vsync !== (vsync_expected ^ vsync_idle))
          pin_error($sformatf("vsync %b where the raster gives %s", pix_vsync, vsync_expected ? "active" : "inactive"));
        pin_h++;
        if (pin_h == h_total()) begin
          pin_h = 0;
          pin_v++;
          field_total = v_sync_start + reg_value(REG_V_SYNC) + reg_value(REG_V_BACK) + (interlaced && pin_field == 1);
          if (pin_v == field_total) begin
            pin_v = 0;
            if (interlaced)
              pin_field = 1 - pin_field;
          end
        end
      end
    end
  end

  // Generated test cases
  logic [19:0] link_memory [0:LINK_DEPTH-1];
  logic [19:0] regs_memory [0:REG_DEPTH-1];
  int link_length = 0;
  int play_position = 0;

  // Link soft reset across a sof, in link cycles of the case
  int reset_set = -1;
  int reset_clear = -1;
  int reset_next_sof = -1;
  bit reset_check_active = 1'b0;
  int expect_crc_errors = -1;
  int expect_framing_errors = -1;
  int expect_overruns = -1;
  int expect_restarts_min = -1;
  int expect_packets = -1;
  int expect_events = -1;
  int expect_events_may = 0;
  longint offered_pixels = 0;
  bit case_playing = 1'b0;

  // Link cycle of the last CRC word of the latest good video packet and of the latest CRC error
  longint last_video_ok_cycle = -1;
  longint last_crc_error_cycle = -1;

  function automatic int parse_number(string text, bit hex);
    int value;
    value = 0;
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
      void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
    else if (hex)
      void'($sscanf(text, "%h", value));
    else
      void'($sscanf(text, "%d", value));
    return value;
  endfunction

  task automatic load_case(string name);
    int file;
    string line;
    string word;
    string value;
    int index;
    int field;

    for (int i = 0; i < LINK_DEPTH; i++)
      link_memory[i] = 20'hFFFFF;
    for (int i = 0; i < REG_DEPTH; i++)
      regs_memory[i] = 20'hFFFFF;
    $readmemh({"tests/cases/", name, ".link.hex"}, link_memory);
    $readmemh({"tests/cases/", name, ".regs.hex"}, regs_memory);
    $readmemh({"tests/cases/", name, ".frames.hex"}, frame_memory);
    link_length = 0;
    while (link_length < LINK_DEPTH && link_memory[link_length] != 20'hFFFFF)
      link_length++;

    // a run may play a second case after the first
    expected_count = 0;
    next_expected = 0;
    delivered_fields = 0;
    intact_pixels = 0;
    offered_pixels = 0;
    raster_stops = 0;
    case_name = name;
    play_position = 0;
    watch_count = 0;
    reset_set = -1;
    reset_clear = -1;
    reset_next_sof = -1;
    file = $fopen({"tests/cases/", name, ".frameinfo.txt"}, "r");
    if (file == 0) begin
      fail({"cannot read tests/cases/", name, ".frameinfo.txt"});
      return;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "watch %d %d %d %d %s", watch_frame[watch_count], watch_line[watch_count],
                  watch_first[watch_count], watch_last[watch_count], watch_label[watch_count]) == 5) begin
        watch_judged[watch_count] = 1'b0;
        if (watch_count < MAX_WATCHES - 1)
          watch_count++;
        else
          fail({"too many watch lines in ", name, ".frameinfo.txt"});
      end else if ($sscanf(line, "link_reset %d %d %d", reset_set, reset_clear, reset_next_sof) == 3) begin
        $display("case %s: CTRL.link_reset from link cycle %0d to %0d, next sof at %0d", name, reset_set, reset_clear, reset_next_sof);
      end else if ($sscanf(line, "%d %d %s", index, field, word) == 3) begin
        if (expected_count < MAX_FRAMES) begin
          expected_tag[expected_count] = index;
          expected_field[expected_count] = field;
          expected_required[expected_count] = (word == "required");
          expected_count++;
        end
      end else if ($sscanf(line, "expect %s %s", word, value) == 2) begin
        case (word)
          "crc_errors": expect_crc_errors = parse_number(value, 1'b0);
          "framing_errors": expect_framing_errors = parse_number(value, 1'b0);
          "overruns": expect_overruns = parse_number(value, 1'b0);
          "restarts_min": expect_restarts_min = parse_number(value, 1'b0);
          "packets": expect_packets = parse_number(value, 1'b0);
          "events": expect_events = parse_number(value, 1'b1);
          "events_may": expect_events_may = parse_number(value, 1'b1);
          default: fail({"unknown expectation ", word, " in frameinfo"});
        endcase
      end
    end
    $fclose(file);
    if (link_length == 0 || expected_count == 0)
      fail({"test case ", name, " has no link cycles or no frames"});
    frames_from_file = 1'b1;
  endtask

  task automatic apply_case_registers();
    for (int i = 0; i + 1 < REG_DEPTH && regs_memory[i] != 20'hFFFFF; i += 2)
      spi_write(regs_memory[i][6:0], regs_memory[i + 1][15:0]);
  endtask

  // Plays the case's link stream and counts the pixels it offers
  task automatic play_case();
    int idle_run;
    bit in_packet;
    int word_index;
    int length;
    logic [3:0] kind;
    bit chroma_line;
    int payload_words;
    int format;
    logic [31:0] crc;
    format = reg_value(REG_CTRL) >> 4 & 3;
    crc = 32'hFFFFFFFF;
    idle_run = 16;
    in_packet = 1'b0;
    word_index = 0;
    length = 0;
    kind = 4'h0;
    chroma_line = 1'b0;
    payload_words = 0;
    for (int i = 0; i < link_length; i++) begin
      @(negedge phy_rx_clk);
      play_position = i;
      phy_rx_dv = link_memory[i][16];
      phy_rx_data = link_memory[i][15:0];
      if (!link_memory[i][16]) begin
        idle_run++;
        if (idle_run >= 16 && in_packet) begin
          in_packet = 1'b0;
          if (kind == 4'h1 && format <= 1)
            offered_pixels += payload_words * 2 / 3;
        end
      end else begin
        if (idle_run >= 16) begin
          in_packet = 1'b1;
          word_index = 0;
          payload_words = 0;
        end
        idle_run = 0;
        if (in_packet) begin
          crc = crc_word(word_index == 0 ? 32'hFFFFFFFF : crc, link_memory[i][15:0]);
          if (word_index == length + 3 && (kind == 4'h1 || kind == 4'h2)) begin
            if (crc != 32'hC704DD7B)
              last_crc_error_cycle = link_cycle;
            else if (kind == 4'h1)
              last_video_ok_cycle = link_cycle;
          end
          if (word_index == 0) begin
            kind = link_memory[i][15:12];
            length = int'(link_memory[i][11:0]);
          end else if (word_index == 1) begin
            chroma_line = link_memory[i][13];
          end else if (kind == 4'h1 && word_index < length + 2) begin
            payload_words++;
            if (format == 3 && !chroma_line)
              offered_pixels += 2;
            else if (format >= 2)
              offered_pixels += 1;
          end
          word_index++;
        end
      end
    end
    @(negedge phy_rx_clk);
    phy_rx_dv = 1'b0;
    phy_rx_data = 16'h0000;
  endtask

  // Own traffic source (RGB, so the pixels pass unchanged)
  bit source_run = 1'b0;
  bit source_abort = 1'b0;
  bit source_active = 1'b0;
  longint source_cycle = 0;
  logic [31:0] source_count_base = 32'h0;
  int source_tag = 0;
  int source_line = 0;
  longint source_sof_cycle = -1;
  longint required_after = 0;
  bit source_video_line = 1'b0;
  longint source_line_cycle = 0;
  int source_h_active = GEN_H_ACTIVE;
  int source_v_active = GEN_V_ACTIVE;
  int source_v_total = GEN_V_TOTAL;
  int source_line_period = GEN_LINE_PERIOD;

  task automatic send_word(bit valid, logic [15:0] word);
    @(negedge phy_rx_clk);
    phy_rx_dv = valid;
    phy_rx_data = valid ? word : 16'h0000;
    source_cycle++;
  endtask

  function automatic logic [7:0] source_byte(int tag, int line, int index);
    logic [23:0] pixel;
    pixel = pattern_pixel(tag, index / 3, line);
    case (index % 3)
      0: return pixel[23:16];
      1: return pixel[15:8];
      default: return pixel[7:0];
    endcase
  endfunction

  task automatic send_checked(logic [15:0] word, inout logic [31:0] crc);
    send_word(1'b1, word);
    crc = crc_word(crc, word);
  endtask

  task automatic send_crc(logic [31:0] crc);
    logic [31:0] final_crc;
    final_crc = ~crc;
    send_word(1'b1, final_crc[31:16]);
    send_word(1'b1, final_crc[15:0]);
  endtask

  task automatic send_video_line(int tag, int line);
    logic [31:0] crc;
    int words;
    bit sof;
    sof = (line == 0);
    words = source_h_active * 3 / 2;
    crc = 32'hFFFFFFFF;
    if (sof && expected_count < MAX_FRAMES) begin
      expected_tag[expected_count] = tag;
      expected_field[expected_count] = 0;
      expected_required[expected_count] = (link_cycle >= required_after);
      expected_count++;
      source_sof_cycle = link_cycle;
    end
    source_video_line = 1'b1;
    send_checked({4'h1, 12'(words)}, crc);
    send_checked({sof, 1'b0, 1'b0, 2'b00, 11'(line)}, crc);
    for (int i = 0; i < words; i++)
      send_checked({source_byte(tag, line, 2 * i + 1), source_byte(tag, line, 2 * i)}, crc);
    send_crc(crc);
    source_video_line = 1'b0;
  endtask

  task automatic send_timestamp();
    logic [31:0] crc;
    logic [31:0] count;
    count = source_count_base + 32'((source_cycle * 64'd7425) / 64'd10000);
    crc = 32'hFFFFFFFF;
    send_checked({4'h2, 12'd2}, crc);
    send_checked(16'h0000, crc);
    send_checked(count[31:16], crc);
    send_checked(count[15:0], crc);
    send_crc(crc);
  endtask

  // Sends line periods until source_run clears at a frame boundary
  task automatic source_loop(int first_line);
    longint line_start;
    source_active = 1'b1;
    source_line = first_line;
    while ((source_run || source_line != 0) && !source_abort) begin
      if (source_line == 0)
        source_tag++;
      line_start = source_cycle;
      source_line_cycle = link_cycle;
      if (source_line < source_v_active)
        send_video_line(source_tag, source_line);
      repeat (16) send_word(1'b0, 16'h0000);
      send_timestamp();
      while (source_cycle < line_start + source_line_period)
        send_word(1'b0, 16'h0000);
      source_line = (source_line + 1) % source_v_total;
    end
    source_active = 1'b0;
  endtask

  task automatic start_source(int first_line);
    source_run = 1'b1;
    fork
      source_loop(first_line);
    join_none
  endtask

  task automatic stop_source();
    source_run = 1'b0;
    wait (!source_active);
  endtask

  task automatic program_generated_raster();
    spi_write(REG_H_ACTIVE, 16'(GEN_H_ACTIVE));
    spi_write(REG_H_FRONT, 16'(GEN_H_FRONT));
    spi_write(REG_H_SYNC, 16'(GEN_H_SYNC));
    spi_write(REG_H_BACK, 16'(GEN_H_BACK));
    spi_write(REG_V_ACTIVE, 16'(GEN_V_ACTIVE));
    spi_write(REG_V_FRONT, 16'(GEN_V_FRONT));
    spi_write(REG_V_SYNC, 16'(GEN_V_SYNC));
    spi_write(REG_V_BACK, 16'(GEN_V_BACK));
    spi_write(REG_START_FILL, 16'(GEN_START_FILL));
    source_h_active = GEN_H_ACTIVE;
    source_v_active = GEN_V_ACTIVE;
    source_v_total = GEN_V_TOTAL;
    source_line_period = GEN_LINE_PERIOD;
    frames_from_file = 1'b0;
  endtask

  int required_from_index = 0;

  // Frames whose sof is sent from now on must be shown
  task automatic require_frames_from_now();
    required_after = link_cycle + source_line_period;
    required_from_index = expected_count;
  endtask

  // Waits until this many required fields sent since require_frames_from_now have been shown
  task automatic wait_shown(int count, int limit_cycles, string what);
    longint start;
    int shown;
    start = link_cycle;
    shown = 0;
    while (link_cycle - start < limit_cycles) begin
      @(posedge phy_rx_clk);
      shown = 0;
      for (int frame = required_from_index; frame < next_expected; frame++)
        if (expected_required[frame])
          shown++;
      if (shown >= count)
        break;
    end
    if (shown < count)
      fail($sformatf("%s: %0d of %0d required fields shown within %0d link cycles", what, shown, count, limit_cycles));
  endtask

  task automatic stop_requiring_frames();
    required_after = 64'h7FFF_FFFF_FFFF_FFFF;
    release_pending_frames();
  endtask

  // Waits until every required field so far has been shown
  task automatic wait_required(int limit_cycles, string what);
    longint start;
    int last;
    start = link_cycle;
    last = last_required();
    while (next_expected <= last && link_cycle - start < limit_cycles) begin
      @(posedge phy_rx_clk);
      last = last_required();
    end
    if (next_expected <= last)
      fail($sformatf("%s: required field %0d not shown within %0d link cycles", what, next_expected, limit_cycles));
  endtask

  task automatic check_all_required_shown();
    int last;
    last = last_required();
    if (next_expected <= last)
      fail($sformatf("required field %0d of %0d never shown intact", next_expected, expected_count));
  endtask

  // Resets
  longint rst_release_cycle = 0;

  // The link reset is released two link edges after rst_n rises
  localparam int RESET_SYNC_CYCLES = 2;

  // Pause that software leaves after a reset before its first access
  localparam int SOFTWARE_WAIT_CYCLES = 100;

  // rst_n at its minimum of 200 ns; the registers come back at their reset values
  task automatic pulse_rst_n(real low_ns = 200.0);
    stop_requiring_frames();
    rst_n = 1'b0;
    #1;
    pixel_reset_expected = 1'b1;
    link_reset_expected = 1'b1;
    reset_applied = 1'b1;
    #(low_ns - 1.0);
    link_reset_expected = 1'b0;
    rst_n = 1'b1;
    rst_release_cycle = link_cycle;
    reset_shadow();
  endtask

  task automatic power_on(bit with_pixel_clock);
    pix_clock_on = with_pixel_clock;
    reset_shadow();
    #(35);
    fork
      pulse_rst_n();
      pulse_trst_n();
    join
    syn_monitor_on = 1'b1;
    wait_link(SOFTWARE_WAIT_CYCLES);
  endtask

  // Clears both soft resets, pixel side first, and lets the receiver see an idle run
  task automatic release_soft_resets();
    clear_pix_reset();
    write_ctrl(1'b0, 1'b0);
    monitor_on = 1'b1;
    wait_link(32);
  endtask

  task automatic read_counters(output int crc_errors, output int framing_errors, output int overruns,
                               output int restarts, output int packets, output int events);
    logic [15:0] value;
    spi_read(REG_EVENTS, value);
    events = int'(value);
    spi_read(REG_CRC_ERRORS, value);
    crc_errors = int'(value);
    spi_read(REG_FRAMING_ERRORS, value);
    framing_errors = int'(value);
    spi_read(REG_OVERRUNS, value);
    overruns = int'(value);
    spi_read(REG_RESTARTS, value);
    restarts = int'(value);
    spi_read(REG_PACKETS, value);
    packets = int'(value);
  endtask

  task automatic read_status(output logic [15:0] status);
    spi_read(REG_STATUS, status);
  endtask

  task automatic read_freq_word(output logic [23:0] word);
    logic [15:0] high;
    logic [15:0] low;
    spi_read(REG_FREQ_WORD_HI, high);
    spi_read(REG_FREQ_WORD_LO, low);
    word = {high[7:0], low};
  endtask

  // Case runs
  function automatic int case_line_cycles();
    return h_total() * 13468 / 10000 + 1;
  endfunction

  function automatic int case_frame_cycles();
    return (reg_value(REG_V_ACTIVE) + reg_value(REG_V_FRONT) + reg_value(REG_V_SYNC) + reg_value(REG_V_BACK) + 1) * case_line_cycles();
  endfunction

  task automatic run_case(string name, bit clean, bit workload);
    int crc_errors;
    int framing_errors;
    int overruns;
    int restarts;
    int packets;
    int events;
    logic [15:0] status;
    logic [15:0] value;
    longint play_cycles;
    int stops_when_shown;
    logic video_present;

    monitor_on = 1'b0;
    power_on(1'b1);
    load_case(name);
    apply_case_registers();
    if (!reg_shadow[REG_CTRL][CTRL_LINK_RESET] || !reg_shadow[REG_CTRL][CTRL_PIX_RESET])
      fail("the case's register list released a soft reset");
    release_soft_resets();

    play_cycles = link_cycle;
    case_playing = 1'b1;
    reset_check_active = (reset_set >= 0);
    fork
      begin
        play_case();
        case_playing = 1'b0;
      end
    join_none
    if (reset_check_active)
      fork
        reset_across_sof();
      join_none
    wait_required(link_length + case_frame_cycles() + 4 * case_line_cycles(), name);
    wait (!reset_check_active);
    stops_when_shown = raster_stops;
    read_status(status);
    @(negedge phy_rx_clk);
    if (clean && phy_bc_data[0] !== status[STATUS_LOCKED])
      fail("back-channel bit 0 differs from STATUS.dpll_locked");
    wait (!case_playing);
    play_cycles = link_cycle - play_cycles;

    // Bit 3 is taken as the traffic ends, because a tail longer than its 65,536-cycle window clears it
    @(negedge phy_rx_clk);
    video_present = phy_bc_data[3];

    // the restart that ends every case comes one field after the last active pixel
    wait_link(case_frame_cycles());
    read_counters(crc_errors, framing_errors, overruns, restarts, packets, events);
    check_all_required_shown();
    for (int watch = 0; watch < watch_count; watch++)
      if (!watch_judged[watch])
        fail($sformatf("case %s, %s: field %0d never shown complete, so its watched pixels were not compared",
                       name, watch_label[watch], watch_frame[watch]));

    // The final restart flushes the read pointer onto the write pointer
    expect_register(REG_FILL, 16'h0000, "FILL after the restart that ends the case");
    if (expect_crc_errors >= 0 && crc_errors != expect_crc_errors)
      fail($sformatf("CRC_ERRORS %0d, expected %0d", crc_errors, expect_crc_errors));
    if (expect_framing_errors >= 0 && framing_errors != expect_framing_errors)
      fail($sformatf("FRAMING_ERRORS %0d, expected %0d", framing_errors, expect_framing_errors));
    if (expect_overruns >= 0 && overruns != expect_overruns)
      fail($sformatf("OVERRUNS %0d, expected %0d", overruns, expect_overruns));
    if (expect_restarts_min >= 0 && restarts < expect_restarts_min)
      fail($sformatf("RESTARTS %0d, expected at least %0d", restarts, expect_restarts_min));
    if (expect_packets >= 0 && packets != expect_packets)
      fail($sformatf("PACKETS %0d, expected %0d", packets, expect_packets));
    if (expect_events >= 0 && (events & ~expect_events_may) != (expect_events & ~expect_events_may))
      fail($sformatf("EVENTS 0x%03h, expected 0x%03h (bits 0x%03h free)", events, expect_events, expect_events_may));

    // back-channel against the status just read
    @(negedge phy_rx_clk);
    if (video_present !== 1'b1)
      fail("back-channel bit 3 (video present) is 0 at the end of good video packets");
    if (phy_bc_data[2] !== (crc_errors != 0))
      fail($sformatf("back-channel bit 2 (CRC error window) is %b with %0d CRC errors", phy_bc_data[2], crc_errors));

    if (clean) begin
      if (!status[STATUS_LOCKED])
        fail($sformatf("DPLL not locked when the last field was shown (STATUS 0x%02h)", status));
      if (stops_when_shown != 0)
        fail($sformatf("raster stopped %0d time(s) during a clean case", stops_when_shown));
    end
    if (syn_word_count == 0)
      fail("no frequency word was sent");

    $display("case %s: %0d of %0d fields shown, %0d link cycles played, crc %0d framing %0d overruns %0d restarts %0d packets %0d events 0x%03h status 0x%02h",
             name, delivered_fields, expected_count, play_cycles, crc_errors, framing_errors, overruns, restarts, packets, events, status);

    if (workload) begin
      if (offered_pixels > 0)
        $display("FIGURE pixels_per_kcycle %0d", intact_pixels * 1000 / offered_pixels);
      else
        fail("the workload offered no pixels");
    end

    // clear-on-write counters and W1C events, now that they hold values
    if (!clean) begin
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if (events[bit_index]) begin
          spi_write(REG_EVENTS, 16'(1 << bit_index));
          events[bit_index] = 1'b0;
          spi_read(REG_EVENTS, value);
          if ((int'(value) & ~(1 << bit_index)) != (events & ~(1 << bit_index)) || value[bit_index])
            fail($sformatf("EVENTS reads 0x%03h after writing 1 to bit %0d, expected 0x%03h", value, bit_index, events));
          events = int'(value);
        end
      end
      spi_write(REG_EVENTS, 16'h0000);
      for (int address = int'(REG_CRC_ERRORS); address <= int'(REG_PACKETS); address++) begin
        spi_write(7'(address), 16'hFFFF);
        spi_read(7'(address), value);
        if (value != 16'h0000)
          fail($sformatf("counter 0x%02h reads %0d after a write, expected 0", address, value));
      end
    end
  endtask

  // A 4:2:0 line without chroma sent with no idle cycles, so every payload word but the first
  // collides with the one ahead of it (the CRC words carry no pixel)
  localparam int FLOOD_WORDS = 4095;

  task automatic send_overrun_packet();
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    repeat (16) send_word(1'b0, 16'h0000);
    send_checked({4'h1, 12'(FLOOD_WORDS)}, crc);
    send_checked(16'h0001, crc);
    for (int i = 0; i < FLOOD_WORDS; i++)
      send_checked(16'($urandom()), crc);
    send_crc(crc);
    last_video_ok_cycle = link_cycle;
    send_word(1'b0, 16'h0000);
  endtask

  // OVERRUNS counts to 0xFFFF and stays there
  task automatic test_overrun_saturation();
    logic [15:0] value;
    spi_write(REG_OVERRUNS, 16'h0000);
    repeat (16) send_overrun_packet();
    wait_link(32);
    expect_register(REG_OVERRUNS, 16'(16 * (FLOOD_WORDS - 1)),
                    "OVERRUNS after 16 packets of back-to-back two-pixel words, each payload word behind another counted");
    send_overrun_packet();
    wait_link(32);
    expect_register(REG_OVERRUNS, 16'hFFFF, "OVERRUNS saturated");
    spi_read(REG_CRC_ERRORS, value);
    if (value !== 16'h0000)
      fail($sformatf("CRC_ERRORS %0d after packets with good CRCs", value));
  endtask

  // Bits 2 and 3 of the back-channel fall 65,536 cycles after their last event
  localparam int WINDOW_CYCLES = 65536;
  localparam int WINDOW_DELAY_MAX = 8;

  task automatic check_window_fall(string what, longint event_cycle, longint fall_cycle, logic value);
    longint delay;
    delay = fall_cycle - event_cycle;
    if (event_cycle < 0)
      fail($sformatf("%s: no event seen", what));
    else if (value !== 1'b0)
      fail($sformatf("%s still %b %0d link cycles after the last event", what, value, link_cycle - event_cycle));
    else if (fall_cycle < event_cycle || delay < WINDOW_CYCLES || delay > WINDOW_CYCLES + WINDOW_DELAY_MAX)
      fail($sformatf("%s fell %0d link cycles after the last event, expected %0d", what, delay, WINDOW_CYCLES));
  endtask

  task automatic test_backchannel_windows();
    longint last_event;
    last_event = last_video_ok_cycle > last_crc_error_cycle ? last_video_ok_cycle : last_crc_error_cycle;
    while (link_cycle < last_event + WINDOW_CYCLES + 64)
      @(posedge phy_rx_clk);
    check_window_fall("back-channel bit 3 (video present)", last_video_ok_cycle, video_window_fall_cycle, phy_bc_data[3]);
    check_window_fall("back-channel bit 2 (CRC error)", last_crc_error_cycle, crc_window_fall_cycle, phy_bc_data[2]);
    $display("back-channel: bit 3 fell %0d and bit 2 %0d link cycles after their last events",
             video_window_fall_cycle - last_video_ok_cycle, crc_window_fall_cycle - last_crc_error_cycle);
  endtask

  // Frame-start event with the pixel clock stopped. The write side sends each written sof's event
  // by a four-phase request and acknowledge, and a new sof before that event has been acknowledged
  // is a line-count correction (EVENTS.line_corrected). Each trial sends one 4:2:2 frame of
  // EV_V_ACTIVE lines and the next frame's sof, and stops the pixel clock a given time after the
  // first sof's header word. A stopped clock freezes the handshake where it stands, and a
  // handshake only moves forward, so over rising stop times the trials must give one run of
  // corrections and then only clean sofs. The clock stopped before the sof must give a correction,
  // and the clock stopped long after it must not. A coarse sweep finds where the corrections end,
  // and a fine one covers the 150 ns before that point and the 100 ns after it. START_FILL is above
  // the FIFO's size, so the raster never starts and every trial ends in a restart: the
  // correction's, or the read side's when it finds the second event away from its head.
  //
  // Every trial starts at the same phase of the pixel clock against the link clock, so that
  // trials differ only in the stop time. At a phase where a pixel and a link edge on the
  // handshake's path fall within the 0.1 ns alignment window of each other, the handshake can
  // take one cycle more in one trial than in the next, and the sweep comes out of order on the
  // RTL (seen at 8.0 ns in a scan of phases 0 to 13 ns in 0.5 ns steps). EV_PHASE_NS lies in the
  // middle of a band, 3.5 to 5.5 ns in that scan, where the corrections end at the same stop time.
  localparam int EV_H_ACTIVE = 16;
  localparam int EV_V_ACTIVE = 4;
  localparam real EV_COARSE_NS = 25.0;
  localparam int EV_COARSE_TRIALS = 33;
  localparam real EV_FINE_NS = 2.5;
  localparam int EV_FINE_TRIALS = 101;
  localparam real EV_FINE_BEFORE_NS = 150.0;
  localparam int EV_SETTLE_CYCLES = 200;
  localparam real EV_PHASE_WINDOW_NS = 0.1;
  localparam real EV_PHASE_NS = 4.5;

  task automatic send_event_test_line(int line);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    send_checked({4'h1, 12'(EV_H_ACTIVE)}, crc);
    send_checked({line == 0, 1'b0, 1'b0, 2'b00, 11'(line)}, crc);
    for (int i = 0; i < EV_H_ACTIVE; i++)
      send_checked(16'h8010 + 16'(i), crc);
    send_crc(crc);
    repeat (16) send_word(1'b0, 16'h0000);
  endtask

  // The pixel clock rises at (n + 0.5) * pix_period from time 0, and a stop and a restart keep
  // that grid. Waiting for a link cycle at a set phase on it makes every trial's timing the same.
  function automatic real pix_phase_ns(real time_ns);
    return time_ns - $floor(time_ns / pix_period) * pix_period;
  endfunction

  task automatic event_stop_trial(real stop_ns, real phase_ns, output bit corrected);
    logic [15:0] value;
    spi_write(REG_EVENTS, 16'h01FF);
    do
      @(negedge phy_rx_clk);
    while (!(pix_phase_ns($realtime + link_period) >= phase_ns && pix_phase_ns($realtime + link_period) < phase_ns + EV_PHASE_WINDOW_NS));
    fork
      begin
        // the same falling edge on which send_word drives the first header word
        @(negedge phy_rx_clk);
        #(stop_ns);
        pix_clock_on = 1'b0;
      end
    join_none
    for (int line = 0; line < EV_V_ACTIVE; line++)
      send_event_test_line(line);
    send_event_test_line(0);
    wait_link(40);
    spi_read(REG_EVENTS, value);
    corrected = value[EVENT_LINE_CORRECTED];
    pix_clock_on = 1'b1;
    wait_link(EV_SETTLE_CYCLES);
  endtask

  // Stops at first_ns, first_ns + step_ns, ...; returns the first clean stop time, or -1
  task automatic event_stop_sweep(string name, real first_ns, real step_ns, int trials, real phase_ns, output real first_clean_ns);
    bit corrected;
    bit seen_clean;
    string pattern;
    seen_clean = 1'b0;
    first_clean_ns = -1.0;
    pattern = "";
    for (int trial = 0; trial < trials; trial++) begin
      event_stop_trial(first_ns + trial * step_ns, phase_ns, corrected);
      pattern = {pattern, corrected ? "C" : "-"};
      if (corrected && seen_clean)
        fail($sformatf("%s sweep: sof corrected with the pixel clock stopped %.1f ns after the previous sof, though a stop at %.1f ns had left that event acknowledged",
                       name, first_ns + trial * step_ns, first_clean_ns));
      if (!corrected && !seen_clean) begin
        seen_clean = 1'b1;
        first_clean_ns = first_ns + trial * step_ns;
      end
    end
    $display("event handshake, %s sweep from %.1f ns every %.1f ns (C corrected, - clean): %s", name, first_ns, step_ns, pattern);
  endtask

  task automatic test_event_clock_stop();
    real coarse_clean_ns;
    real fine_clean_ns;
    real fine_first_ns;

    stop_requiring_frames();
    monitor_on = 1'b0;
    set_pix_reset();
    spi_write(REG_H_ACTIVE, 16'(EV_H_ACTIVE));
    spi_write(REG_V_ACTIVE, 16'(EV_V_ACTIVE));
    spi_write(REG_START_FILL, 16'h07FF);
    clear_pix_reset();
    if (reg_shadow[REG_CTRL][5:4] !== 2'd2)
      fail($sformatf("event handshake test needs CTRL.format 4:2:2, CTRL is 0x%04h", reg_shadow[REG_CTRL]));
    wait_link(EV_SETTLE_CYCLES);

    event_stop_sweep("coarse", 0.0, EV_COARSE_NS, EV_COARSE_TRIALS, EV_PHASE_NS, coarse_clean_ns);
    if (coarse_clean_ns < 0.0)
      fail($sformatf("sof corrected with the pixel clock stopped %.1f ns after the previous sof", (EV_COARSE_TRIALS - 1) * EV_COARSE_NS));
    else if (coarse_clean_ns == 0.0)
      fail("sof not corrected with the pixel clock stopped before the previous sof, whose event cannot have been acknowledged");
    else begin
      fine_first_ns = coarse_clean_ns - EV_FINE_BEFORE_NS;
      if (fine_first_ns < 0.0)
        fine_first_ns = 0.0;
      event_stop_sweep("fine", fine_first_ns, EV_FINE_NS, EV_FINE_TRIALS, EV_PHASE_NS, fine_clean_ns);
      // the fine sweep spans the coarse sweep's last correction and first clean stop
      if (fine_clean_ns < 0.0 || fine_clean_ns <= coarse_clean_ns - EV_COARSE_NS || fine_clean_ns > coarse_clean_ns)
        fail($sformatf("fine sweep's first clean stop %.1f ns disagrees with the coarse sweep's %.1f ns", fine_clean_ns, coarse_clean_ns));
      $display("event handshake: corrections end between %.1f and %.1f ns after the sof header", fine_clean_ns - EV_FINE_NS, fine_clean_ns);
    end
  endtask

  // Register map
  function automatic logic [15:0] register_pattern(int address, bit inverted);
    logic [15:0] value;
    value = 16'(address * 16'h1357) ^ 16'hA5C3;
    return inverted ? ~value : value;
  endfunction

  task automatic test_registers();
    logic [15:0] value;
    logic [15:0] expected;
    access_t access;

    power_on(1'b1);

    // A held word resent during these writes was clamped to the old limits
    syn_range_check = 1'b0;

    // reset values
    for (int address = 0; address < 128; address++) begin
      access = register_access(7'(address));
      spi_read(7'(address), value);
      case (access)
        ACCESS_RW, ACCESS_NONE, ACCESS_W1C, ACCESS_CLEAR:
          if (value !== register_reset(7'(address)))
            fail($sformatf("register 0x%02h reads 0x%04h after reset, expected 0x%04h", address, value, register_reset(7'(address))));
        default: ;
      endcase
    end
    expect_register(REG_ID, CHIP_ID, "ID");
    expect_register(REG_FREQ_WORD_HI, 16'h0080, "FREQ_WORD_HI after reset");
    expect_register(REG_FREQ_WORD_LO, 16'h0000, "FREQ_WORD_LO after reset");
    expect_register(REG_PHASE_ERROR, 16'h0000, "PHASE_ERROR after reset");
    expect_register(REG_FILL, 16'h0000, "FILL after reset");
    // pixel side in reset, and its count standing still, so the clock reads as stopped
    spi_read(REG_STATUS, value);
    if (value !== 16'h0014)
      fail($sformatf("STATUS 0x%04h after reset with both soft resets set, expected 0x0014", value));

    // every RW register takes both patterns; reading all addresses in between finds aliases
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = 0; address < 128; address++) begin
        if (register_access(7'(address)) == ACCESS_RW && address != int'(REG_CTRL))
          spi_write(7'(address), register_pattern(address, pass == 1));
      end
      for (int address = 0; address < 128; address++) begin
        access = register_access(7'(address));
        if (access == ACCESS_RW && address != int'(REG_CTRL))
          expected = register_pattern(address, pass == 1) & register_mask(7'(address));
        else if (access == ACCESS_RW || access == ACCESS_NONE || access == ACCESS_W1C || access == ACCESS_CLEAR)
          expected = register_reset(7'(address));
        else
          continue;
        spi_read(7'(address), value);
        if (value !== expected)
          fail($sformatf("register 0x%02h reads 0x%04h after pattern %0d, expected 0x%04h", address, value, pass, expected));
      end
    end
    reset_shadow();

    // writes to read-only and unused addresses
    for (int address = 0; address < 128; address++) begin
      access = register_access(7'(address));
      if (access == ACCESS_RO || (access == ACCESS_NONE && (address % 7 == 2 || address == 127)))
        spi_write(7'(address), 16'hFFFF);
    end
    expect_register(REG_ID, CHIP_ID, "ID after a write");
    expect_register(REG_FREQ_WORD_HI, 16'h0080, "FREQ_WORD_HI after a write");
    expect_register(REG_FREQ_WORD_LO, 16'h0000, "FREQ_WORD_LO after a write");
    expect_register(REG_FILL, 16'h0000, "FILL after a write");
    for (int address = 0; address < 128; address++) begin
      if (register_access(7'(address)) == ACCESS_NONE && (address % 7 == 2 || address == 127))
        expect_register(7'(address), 16'h0000, "unused address after a write");
    end

    // CTRL last, since clearing its reset bits starts the datapath
    spi_write(REG_CTRL, 16'hFFFF);
    expect_register(REG_CTRL, 16'h0076, "CTRL after writing 0xFFFF");
    spi_write(REG_CTRL, 16'hFF89);
    expect_register(REG_CTRL, 16'h0000, "CTRL after writing 0xFF89");
    spi_write(REG_CTRL, 16'h0006);
    expect_register(REG_CTRL, 16'h0006, "CTRL after writing 0x0006");
    reset_shadow();
  endtask

  // TAP
  task automatic expect_dr(int length, logic [63:0] captured, string what);
    logic [63:0] data_in;
    logic [63:0] data_out;
    logic [63:0] expected;
    data_in = {$urandom(), $urandom()};
    tap_shift_dr(48, data_in, data_out);
    expected = captured & ((64'h1 << length) - 1);
    expected = expected | (data_in << length);
    expected = expected & 64'h0000_FFFF_FFFF_FFFF;
    if (data_out !== expected)
      fail($sformatf("%s: 48 bits of Shift-DR gave 0x%012h, expected 0x%012h (register of %0d bits capturing 0x%0h)",
                     what, data_out, expected, length, captured));
  endtask

  task automatic load_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured !== 4'b0101)
      fail($sformatf("Capture-IR gave %04b, expected 0101 (loading %04b)", captured, instruction));
  endtask

  task automatic test_tap();
    logic [3:0] captured;
    logic ignored;

    // trst_n holds the TAP while TCK and TMS try to move it
    trst_n = 1'b0;
    check_tdo_released("while trst_n is low");
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, 1'b1, ignored);
    tap_move(1'b1);
    tap_move(1'b0);
    check_tdo_released("after TCK cycles with trst_n low");
    trst_n = 1'b1;

    // first TCK after trst_n: IDCODE is the reset instruction
    tap_move(1'b0);
    expect_dr(32, 64'(IDCODE), "IDCODE after trst_n");
    check_tdo_released("in Run-Test/Idle");

    tap_shift_ir(4'b1111, captured);
    if (captured !== 4'b0101)
      fail($sformatf("Capture-IR gave %04b after IDCODE, expected 0101", captured));
    expect_dr(1, 64'h0, "BYPASS 1111");

    for (int code = 0; code < 16; code++) begin
      load_instruction(4'(code));
      case (code)
        1: expect_dr(32, 64'(IDCODE), "IDCODE 0001");
        4'b1001: expect_dr(16, 64'h0, "MBIST_STATUS with no run");
        default: expect_dr(1, 64'h0, $sformatf("instruction %04b as BYPASS", code));
      endcase
      check_tdo_released("in Run-Test/Idle");
    end

    // MBIST_RUN is ignored with bist_mode low
    load_instruction(4'b1000);
    load_instruction(4'b1001);
    wait_link(12000);
    expect_dr(16, 64'h0, "MBIST_STATUS after MBIST_RUN with bist_mode low");

    // Test-Logic-Reset by TMS selects IDCODE again
    load_instruction(4'b1111);
    tap_reset_by_tms();
    expect_dr(32, 64'(IDCODE), "IDCODE after five TMS ones");
  endtask

  task automatic test_mbist();
    logic [63:0] status;
    longint start_cycle;
    int figure;
    bit seen_done;
    bist_mode = 1'b1;
    power_on(1'b1);
    tap_reset_by_tms();

    load_instruction(4'b1000);
    start_cycle = update_ir_cycle;
    load_instruction(4'b1001);
    seen_done = 1'b0;
    figure = -1;
    while (!seen_done && link_cycle - start_cycle < 30000) begin
      tap_shift_dr(16, 64'h0, status);
      if (status[6:0] == 7'h7F) begin
        seen_done = 1'b1;
        figure = int'(dr_capture_cycle - start_cycle);
        if (status[13:7] != 7'h00)
          fail($sformatf("MBIST fail bits 0x%02h on fault-free memories", status[13:7]));
        if (status[15:14] != 2'b00)
          fail("MBIST_STATUS bits 15:14 not 0");
      end else if (status[15:0] != 16'h0000) begin
        fail($sformatf("MBIST_STATUS 0x%04h before all seven are done, expected 0", status[15:0]));
      end
    end
    if (!seen_done) begin
      fail("MBIST not done within 30000 link cycles");
    end else begin
      $display("FIGURE mbist_cycles %0d", figure);
      tap_shift_dr(16, 64'h0, status);
      if (status[15:0] != 16'h007F)
        fail($sformatf("MBIST_STATUS 0x%04h on a second read, expected 0x007F", status[15:0]));
    end

    // a second run clears the status, and MBIST_RUN during a run is ignored
    load_instruction(4'b1000);
    start_cycle = update_ir_cycle;
    load_instruction(4'b1001);
    tap_shift_dr(16, 64'h0, status);
    if (status[15:0] != 16'h0000)
      fail($sformatf("MBIST_STATUS 0x%04h just after a second MBIST_RUN, expected 0", status[15:0]));
    wait_link(figure / 2);
    load_instruction(4'b1000);
    load_instruction(4'b1001);
    seen_done = 1'b0;
    while (!seen_done && link_cycle - start_cycle < 30000) begin
      tap_shift_dr(16, 64'h0, status);
      seen_done = (status[6:0] == 7'h7F);
    end
    if (!seen_done)
      fail("second MBIST run not done within 30000 link cycles");
    else if (dr_capture_cycle - start_cycle > longint'(figure) + 400)
      fail($sformatf("second MBIST run done after %0d link cycles against %0d, so the MBIST_RUN during it restarted it",
                     dr_capture_cycle - start_cycle, figure));

    // A TAP reset starts nothing, whatever MBIST_RUN updates came before it
    pulse_trst_n();
    tap_move(1'b0);
    expect_dr(32, 64'(IDCODE), "IDCODE after trst_n in MBIST mode");
    load_instruction(4'b1001);
    tap_shift_dr(16, 64'h0, status);
    if (status[15:0] != 16'h007F)
      fail($sformatf("MBIST_STATUS 0x%04h just after trst_n, expected 0x007F with no new run", status[15:0]));
    wait_link(figure / 2);
    tap_shift_dr(16, 64'h0, status);
    if (status[15:0] != 16'h007F)
      fail($sformatf("MBIST_STATUS 0x%04h %0d link cycles after trst_n, expected 0x007F with no new run",
                     status[15:0], figure / 2));

    // trst_n in the middle of a run leaves the run going
    load_instruction(4'b1000);
    start_cycle = update_ir_cycle;
    wait_link(figure / 2);
    pulse_trst_n();
    tap_move(1'b0);
    load_instruction(4'b1001);
    seen_done = 1'b0;
    while (!seen_done && link_cycle - start_cycle < 30000) begin
      tap_shift_dr(16, 64'h0, status);
      seen_done = (status[6:0] == 7'h7F);
    end
    if (!seen_done)
      fail("MBIST run with trst_n in its middle not done within 30000 link cycles");
    else if (dr_capture_cycle - start_cycle > longint'(figure) + 400)
      fail($sformatf("MBIST run with trst_n in its middle done after %0d link cycles against %0d",
                     dr_capture_cycle - start_cycle, figure));

    // A link reset right after a completed run, with MBIST_RUN still loaded, starts nothing
    load_instruction(4'b1000);
    wait_link(figure + 400);
    pulse_rst_n();
    wait_link(figure + 400);
    load_instruction(4'b1001);
    tap_shift_dr(16, 64'h0, status);
    if (status[15:0] != 16'h0000)
      fail($sformatf("MBIST_STATUS 0x%04h %0d link cycles after rst_n with MBIST_RUN loaded, expected 0 with no run",
                     status[15:0], figure + 400));

    // and the next MBIST_RUN starts a run as usual
    load_instruction(4'b1000);
    start_cycle = update_ir_cycle;
    load_instruction(4'b1001);
    seen_done = 1'b0;
    while (!seen_done && link_cycle - start_cycle < 30000) begin
      tap_shift_dr(16, 64'h0, status);
      seen_done = (status[6:0] == 7'h7F);
    end
    if (!seen_done)
      fail("MBIST run after rst_n not done within 30000 link cycles");
    else if (status[15:7] != 9'h000)
      fail($sformatf("MBIST_STATUS 0x%04h after the run that follows rst_n, expected 0x007F", status[15:0]));

    // bist_mode falling in mid-run aborts it, and the status that its start cleared stays 0
    load_instruction(4'b1000);
    start_cycle = update_ir_cycle;
    wait_link(figure / 2);
    bist_mode = 1'b0;
    wait_link(100);
    load_instruction(4'b1001);
    tap_shift_dr(16, 64'h0, status);
    if (status[15:0] != 16'h0000)
      fail($sformatf("MBIST_STATUS 0x%04h after bist_mode fell during a run that followed a completed one, expected 0",
                     status[15:0]));
    while (link_cycle < start_cycle + longint'(figure) + 400)
      @(posedge phy_rx_clk);
    tap_shift_dr(16, 64'h0, status);
    if (status[15:0] != 16'h0000)
      fail($sformatf("MBIST_STATUS 0x%04h when the aborted run would have been done, expected 0", status[15:0]));

    // raising bist_mode again starts nothing, and the next MBIST_RUN completes
    bist_mode = 1'b1;
    wait_link(figure + 400);
    tap_shift_dr(16, 64'h0, status);
    if (status[15:0] != 16'h0000)
      fail($sformatf("MBIST_STATUS 0x%04h after bist_mode rose again with no MBIST_RUN, expected 0", status[15:0]));
    load_instruction(4'b1000);
    start_cycle = update_ir_cycle;
    load_instruction(4'b1001);
    seen_done = 1'b0;
    while (!seen_done && link_cycle - start_cycle < 30000) begin
      tap_shift_dr(16, 64'h0, status);
      seen_done = (status[6:0] == 7'h7F);
    end
    if (!seen_done)
      fail("MBIST run after an aborted one not done within 30000 link cycles");
    else if (status[15:7] != 9'h000)
      fail($sformatf("MBIST_STATUS 0x%04h after the run that follows an aborted one, expected 0x007F", status[15:0]));

    // rst_n in mid-run ends it with no status, and the next run passes
    load_instruction(4'b1000);
    start_cycle = update_ir_cycle;
    wait_link(figure / 2);
    pulse_rst_n();
    load_instruction(4'b1001);
    while (link_cycle < start_cycle + longint'(figure) + 400)
      @(posedge phy_rx_clk);
    tap_shift_dr(16, 64'h0, status);
    if (status[15:0] != 16'h0000)
      fail($sformatf("MBIST_STATUS 0x%04h when a run cut by rst_n would have been done, expected 0", status[15:0]));
    load_instruction(4'b1000);
    start_cycle = update_ir_cycle;
    load_instruction(4'b1001);
    seen_done = 1'b0;
    while (!seen_done && link_cycle - start_cycle < 30000) begin
      tap_shift_dr(16, 64'h0, status);
      seen_done = (status[6:0] == 7'h7F);
    end
    if (!seen_done)
      fail("MBIST run after one cut by rst_n not done within 30000 link cycles");
    else if (status[15:7] != 9'h000)
      fail($sformatf("MBIST_STATUS 0x%04h after the run that follows one cut by rst_n, expected 0x007F", status[15:0]));
  endtask

  // DPLL and synthesizer port
  localparam int GEN_FRAME_CYCLES = GEN_V_TOTAL * GEN_LINE_PERIOD;

  task automatic start_own_traffic(int first_line);
    program_generated_raster();
    release_soft_resets();
    require_frames_from_now();
    start_source(first_line);
  endtask

  // FREQ_WORD stays put over three line periods and every word sent meanwhile equals it
  task automatic expect_held_word(string what, output logic [23:0] held);
    logic [23:0] word;
    int words_before;
    read_freq_word(held);
    words_before = syn_word_count;
    wait_link(3 * GEN_LINE_PERIOD);
    read_freq_word(word);
    if (word !== held)
      fail($sformatf("%s: FREQ_WORD moved from 0x%06h to 0x%06h during a hold", what, held, word));
    if (syn_word_count != words_before && syn_last_word !== held)
      fail($sformatf("%s: word 0x%06h sent during a hold of 0x%06h", what, syn_last_word, held));
  endtask

  function automatic int word_distance(logic [23:0] first, logic [23:0] second);
    return first > second ? int'(first - second) : int'(second - first);
  endfunction

  task automatic test_dpll();
    logic [15:0] status;
    logic [15:0] value;
    logic [23:0] held;
    logic [23:0] running_word;
    longint first_cycle;
    int restarts_before;

    // power-up with no pixel clock and no timestamp
    power_on(1'b0);
    while (syn_word_count == 0 && link_cycle - rst_release_cycle < 400)
      @(posedge phy_rx_clk);
    if (syn_word_count == 0)
      fail("no frequency word within 400 link cycles of rst_n rising");
    else if (syn_last_word_cycle - rst_release_cycle > 230)
      fail($sformatf("first frequency word latched %0d link cycles after rst_n rose", syn_last_word_cycle - rst_release_cycle));
    if (syn_last_word !== 24'h800000)
      fail($sformatf("first frequency word 0x%06h, expected FREQ_NOMINAL 0x800000", syn_last_word));
    first_cycle = syn_last_word_cycle;

    // the held word is sent again every 65536 cycles while the pixel clock is stopped
    spi_read(REG_STATUS, status);
    if (!status[STATUS_CLOCK_STOPPED])
      fail($sformatf("STATUS 0x%02h does not show the stopped pixel clock", status));
    while (syn_word_count < 2 && link_cycle - first_cycle < 66500)
      @(posedge phy_rx_clk);
    if (syn_word_count < 2)
      fail("held frequency word not sent again within 66500 link cycles");
    else if (syn_last_word_cycle - first_cycle < 65536 - 256 || syn_last_word_cycle - first_cycle > 65536 + 512)
      fail($sformatf("held word sent again after %0d link cycles, expected 65536", syn_last_word_cycle - first_cycle));
    if (syn_last_word !== 24'h800000)
      fail($sformatf("resent word 0x%06h, expected 0x800000", syn_last_word));

    // acquisition from an arbitrary source count
    pix_clock_on = 1'b1;
    source_count_base = $urandom();
    start_own_traffic(0);
    wait_shown(3, 6 * GEN_FRAME_CYCLES, "first frames of own traffic");
    spi_read(REG_STATUS, status);
    if (!status[STATUS_LOCKED] || !status[STATUS_ACQUIRED] || status[STATUS_CLOCK_STOPPED] || !status[STATUS_FIFO_RUNNING])
      fail($sformatf("STATUS 0x%02h after three frames, expected locked, acquired and running", status));
    if (phy_bc_data[1:0] !== 2'b11)
      fail($sformatf("back-channel 0x%h after lock, expected bits 1:0 set", phy_bc_data));
    if (syn_word_count < 4)
      fail($sformatf("only %0d frequency words after lock", syn_word_count));

    // link soft reset keeps the word
    read_freq_word(running_word);
    syn_step_check = 1'b1;
    stop_requiring_frames();
    write_ctrl(1'b1, 1'b0);
    expect_held_word("link soft reset", held);
    if (word_distance(held, running_word) > 64)
      fail($sformatf("link soft reset moved the word from 0x%06h to 0x%06h", running_word, held));
    write_ctrl(1'b0, 1'b0);
    require_frames_from_now();
    wait_shown(2, 5 * GEN_FRAME_CYCLES, "after a link soft reset");
    spi_read(REG_STATUS, status);
    if (!status[STATUS_LOCKED])
      fail($sformatf("STATUS 0x%02h two frames after a link soft reset, expected locked", status));

    // pixel-only reset puts no step into the loop
    stop_requiring_frames();
    set_pix_reset();
    expect_held_word("pixel soft reset", held);
    spi_read(REG_STATUS, status);
    if (!status[STATUS_PIX_IN_RESET] || status[STATUS_FIFO_RUNNING])
      fail($sformatf("STATUS 0x%02h during a pixel soft reset", status));
    clear_pix_reset();
    require_frames_from_now();
    wait_shown(2, 5 * GEN_FRAME_CYCLES, "after a pixel soft reset");

    // stopped pixel clock: the word is held, then the raster restarts
    stop_requiring_frames();
    pix_clock_on = 1'b0;
    wait_link(2 * GEN_FRAME_CYCLES);
    spi_read(REG_STATUS, status);
    if (!status[STATUS_CLOCK_STOPPED])
      fail($sformatf("STATUS 0x%02h with the pixel clock stopped", status));
    expect_held_word("stopped pixel clock", held);
    pix_clock_on = 1'b1;
    require_frames_from_now();
    wait_shown(2, 6 * GEN_FRAME_CYCLES, "after the pixel clock came back");

    // link reset while the pixel clock is stopped is still seen by the pixel side
    spi_read(REG_RESTARTS, value);
    restarts_before = int'(value);
    stop_requiring_frames();
    pix_clock_on = 1'b0;
    wait_link(200);
    write_ctrl(1'b1, 1'b0);
    write_ctrl(1'b0, 1'b0);
    wait_link(GEN_FRAME_CYCLES);
    pix_clock_on = 1'b1;
    require_frames_from_now();
    wait_shown(2, 6 * GEN_FRAME_CYCLES, "after a link reset with the pixel clock stopped");
    spi_read(REG_RESTARTS, value);
    if (int'(value) <= restarts_before)
      fail($sformatf("RESTARTS %0d after a link reset with the pixel clock stopped, was %0d", value, restarts_before));
    syn_step_check = 1'b0;

    // source restart: the count jumps and the loop reacquires at once
    spi_write(REG_EVENTS, 16'h01FF);
    source_count_base = source_count_base + 32'h4000_0000 + $urandom_range(0, 32'h0FFF_FFFF);
    wait_link(6 * GEN_LINE_PERIOD);
    spi_read(REG_EVENTS, value);
    if (!value[EVENT_REACQUIRED])
      fail($sformatf("EVENTS 0x%03h six timestamps after a source restart, expected reacquired", value));
    wait_link(2 * GEN_FRAME_CYCLES);
    spi_read(REG_STATUS, status);
    if (!status[STATUS_LOCKED])
      fail($sformatf("STATUS 0x%02h two frames after a source restart, expected locked", status));

    stop_source();
    wait_required(4 * GEN_FRAME_CYCLES, "end of own traffic");
    check_all_required_shown();
    $display("dpll: %0d frequency words, %0d fields shown", syn_word_count, delivered_fields);
  endtask

  // Pixel clock stopped while the raster waits for a frame, and the first field written
  // meanwhile. When the clock returns, the read side fetches its first two words back to back.
  task automatic test_wait_clock_stop();
    stop_requiring_frames();
    wait_link(2 * GEN_FRAME_CYCLES);
    pix_clock_on = 1'b0;
    wait_link(100);

    // the field sent first must be shown
    required_after = link_cycle;
    required_from_index = expected_count;
    start_source(0);
    wait_link(4 * GEN_LINE_PERIOD);
    pix_clock_on = 1'b1;
    wait_shown(2, 3 * GEN_FRAME_CYCLES, "fields written while the pixel clock was stopped in the raster's wait");
    stop_source();
    wait_required(4 * GEN_FRAME_CYCLES, "end of own traffic after the clock stop");
    check_all_required_shown();
  endtask

  // FIFO overflow with the pixel clock stopped. Frames of 1536 words are larger than the FIFO, and
  // the long horizontal blanking leaves room for two SPI reads while no pixel reaches the write side.
  localparam int BIG_H_ACTIVE = 1024;
  localparam int BIG_H_FRONT = 64;
  localparam int BIG_H_SYNC = 64;
  localparam int BIG_H_BACK = 448;
  localparam int BIG_LINE_PERIOD = 2155;
  localparam int BIG_START_FILL = 64;
  localparam int BIG_FRAME_CYCLES = GEN_V_TOTAL * BIG_LINE_PERIOD;
  localparam int BIG_LINE_WORDS = BIG_H_ACTIVE / 4;
  localparam int QUIET_OFFSET = 1650;

  task automatic wait_source_line(int line, int offset);
    while (source_line != line)
      @(posedge phy_rx_clk);
    while (link_cycle < source_line_cycle + offset)
      @(posedge phy_rx_clk);
  endtask

  task automatic test_overflow();
    logic [15:0] value;
    logic [15:0] restarts_before;
    int expected_fill;
    string fills;

    // timing registers change only in pixel reset
    stop_requiring_frames();
    set_pix_reset();
    spi_write(REG_H_ACTIVE, 16'(BIG_H_ACTIVE));
    spi_write(REG_H_FRONT, 16'(BIG_H_FRONT));
    spi_write(REG_H_SYNC, 16'(BIG_H_SYNC));
    spi_write(REG_H_BACK, 16'(BIG_H_BACK));
    spi_write(REG_START_FILL, 16'(BIG_START_FILL));
    source_h_active = BIG_H_ACTIVE;
    source_line_period = BIG_LINE_PERIOD;
    clear_pix_reset();
    require_frames_from_now();
    start_source(0);
    wait_shown(1, 4 * BIG_FRAME_CYCLES, "large frames before the overflow");

    spi_write(REG_EVENTS, 16'h01FF);
    spi_read(REG_RESTARTS, restarts_before);

    // Stopped two lines into vertical blanking, the raster has read every word of the frame
    wait_source_line(source_v_active + 2, 0);
    stop_requiring_frames();
    pix_clock_on = 1'b0;
    wait_link(100);
    expect_register(REG_FILL, 16'h0000, "FILL with the pixel clock stopped after a whole frame was read");

    // fifo_running does not watch the pixel clock, so it stays up until the overflow
    spi_read(REG_STATUS, value);
    if (!value[STATUS_FIFO_RUNNING] || !value[STATUS_CLOCK_STOPPED] || value[STATUS_PIX_IN_RESET])
      fail($sformatf("STATUS 0x%02h with the pixel clock stopped and the FIFO running, expected fifo_running and pix_clock_stopped", value));
    @(negedge phy_rx_clk);
    if (phy_bc_data[1] !== 1'b1)
      fail("back-channel bit 1 (FIFO running) fell when the pixel clock stopped");

    // Each line of the next frame adds its words until the FIFO holds 1024, and the next word overflows
    for (int line = 0; line < source_v_active; line++) begin
      wait_source_line(line, QUIET_OFFSET);
      expected_fill = (line + 1) * BIG_LINE_WORDS;
      if (expected_fill > 1024)
        expected_fill = 1024;
      spi_read(REG_FILL, value);
      fills = $sformatf("%s %0d", fills, value);
      if (value > 16'd1024)
        fail($sformatf("FILL reads %0d, more than the 1024 words of the FIFO", value));
      else if (value != 16'(expected_fill))
        fail($sformatf("FILL reads %0d after %0d lines written with the pixel clock stopped, expected %0d",
                       value, line + 1, expected_fill));
      spi_read(REG_EVENTS, value);
      if (value[EVENT_OVERFLOW] !== ((line + 1) * BIG_LINE_WORDS > 1024))
        fail($sformatf("EVENTS 0x%03h after %0d lines written with the pixel clock stopped, overflow expected %0d",
                       value, line + 1, (line + 1) * BIG_LINE_WORDS > 1024));
      @(negedge phy_rx_clk);
      if (phy_bc_data[1] !== ((line + 1) * BIG_LINE_WORDS <= 1024))
        fail($sformatf("back-channel bit 1 (FIFO running) is %b after %0d lines written with the pixel clock stopped, expected %0d",
                       phy_bc_data[1], line + 1, (line + 1) * BIG_LINE_WORDS <= 1024));
    end
    spi_read(REG_STATUS, value);
    if (value[STATUS_FIFO_RUNNING] || !value[STATUS_CLOCK_STOPPED])
      fail($sformatf("STATUS 0x%02h after an overflow with the pixel clock stopped", value));
    expect_register(REG_RESTARTS, restarts_before + 16'd1, "RESTARTS after an overflow");

    // the picture comes back pixel for pixel with the clock
    pix_clock_on = 1'b1;
    require_frames_from_now();
    wait_shown(2, 6 * BIG_FRAME_CYCLES, "after an overflow");
    stop_source();
    wait_required(4 * BIG_FRAME_CYCLES, "end of large frames");
    check_all_required_shown();
    $display("overflow: FILL by line%s, %0d fields shown", fills, delivered_fields);
  endtask

  // Scan-out on pix_data[7:0]. In RTL the chain ends are tied low, and in the netlist the chains end
  // there, so both show 0 once zeros have been shifted in through phy_rx_data[7:0] for longer than
  // a chain. The RTL keeps running its pixel path meanwhile, so the check is made while it shows video.
  localparam int SCAN_FILL_WORDS = 640;
  localparam int SCAN_FLUSH_CYCLES = 1000;
  localparam int SCAN_CHECK_CYCLES = 600;

  task automatic test_scan_out();
    logic [15:0] value;
    int lines;
    int video_cycles;

    // pixel clock stopped inside an active line of large frames
    require_frames_from_now();
    start_source(0);
    wait_shown(1, 4 * BIG_FRAME_CYCLES, "large frames before scan");
    stop_requiring_frames();
    @(posedge pix_clk_out iff pix_de === 1'b1);
    pix_clock_on = 1'b0;

    // source stopped in line blanking once the FIFO holds enough for the whole check
    value = 16'h0000;
    lines = 0;
    while (value < 16'(SCAN_FILL_WORDS) && lines < 2 * source_v_total) begin
      wait_source_line((source_line + 1) % source_v_total, QUIET_OFFSET);
      spi_read(REG_FILL, value);
      lines++;
    end
    if (value < 16'(SCAN_FILL_WORDS))
      fail($sformatf("FILL %0d with the pixel clock stopped, expected at least %0d", value, SCAN_FILL_WORDS));
    source_abort = 1'b1;
    wait (!source_active);
    source_abort = 1'b0;

    // In scan every setting register loads the SPI receive register, so we leave it at 0xFFFF.
    // The raster then stays in its active line and reads the FIFO at one pixel a cycle.
    spi_write(7'h7F, 16'hFFFF);
    spi_mosi = 1'b1;

    // shift zeros with both clocks running and the TAP held
    monitor_on = 1'b0;
    syn_monitor_on = 1'b0;
    trst_n = 1'b0;
    phy_rx_dv = 1'b0;
    phy_rx_data = 16'h0000;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    pix_clock_on = 1'b1;
    repeat (SCAN_FLUSH_CYCLES) @(posedge pix_clk_in);

    video_cycles = 0;
    for (int i = 0; i < SCAN_CHECK_CYCLES; i++) begin
      @(negedge pix_clk_in);
      if (pix_data[7:0] !== 8'h00)
        fail($sformatf("pix_data[7:0] 0x%02h in scan shift after %0d pixel cycles of zeros, expected the scan-out 0",
                       pix_data[7:0], SCAN_FLUSH_CYCLES + i));
      if (pix_de === 1'b1)
        video_cycles++;
    end
    $display("scan: pix_data[7:0] checked for %0d pixel cycles, pix_de high in %0d", SCAN_CHECK_CYCLES, video_cycles);

    scan_mode = 1'b0;
    scan_en = 1'b0;
    spi_mosi = 1'b0;
    trst_n = 1'b1;
  endtask

  // Resets
  task automatic random_traffic(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge phy_rx_clk);
      phy_rx_dv = 1'($urandom());
      phy_rx_data = 16'($urandom());
    end
    @(negedge phy_rx_clk);
    phy_rx_dv = 1'b0;
    phy_rx_data = 16'h0000;
  endtask

  task automatic reprogram_after_rst_n();
    wait_link(SOFTWARE_WAIT_CYCLES);
    program_generated_raster();
    release_soft_resets();
    require_frames_from_now();
  endtask

  // An SPI write takes 240 link cycles from cs_n falling to its 24th rising sck edge
  localparam int SPI_LEAD_CYCLES = 240;

  // Next sof of own traffic, predicted from the last one
  task automatic wait_for_sof_offset(int offset);
    longint sof;
    sof = source_sof_cycle;
    while (source_sof_cycle == sof)
      @(posedge phy_rx_clk);
    sof = source_sof_cycle + GEN_FRAME_CYCLES + offset;
    while (link_cycle < sof)
      @(posedge phy_rx_clk);
  endtask

  // kind 0: rst_n, 1: link soft reset, 2: pixel soft reset, at a cycle offset from a frame start
  task automatic reset_in_transfer(int kind, int offset);
    stop_requiring_frames();
    case (kind)
      0: begin
        wait_for_sof_offset(offset);
        pulse_rst_n();
        reprogram_after_rst_n();
      end
      1: begin
        wait_for_sof_offset(offset - SPI_LEAD_CYCLES);
        write_ctrl(1'b1, 1'b0);
        write_ctrl(1'b0, 1'b0);
        require_frames_from_now();
      end
      default: begin
        wait_for_sof_offset(offset - SPI_LEAD_CYCLES);
        set_pix_reset();
        clear_pix_reset();
        require_frames_from_now();
      end
    endcase
    wait_shown(1, 4 * GEN_FRAME_CYCLES, $sformatf("reset kind %0d at offset %0d", kind, offset));
  endtask

  // The case's link soft reset starts inside a packet, before or in the sof line of a field, and
  // ends after that line has gone by. No sof reaches the write side until the field after, so the raster must
  // stay stopped and the FIFO must not run until then.
  task automatic reset_across_sof();
    logic [15:0] restarts_before;
    logic [15:0] restarts_after;
    logic [15:0] restarts_shown;
    logic [15:0] status;
    logic [15:0] events_value;
    int polls;
    int running_polls;
    longint de_samples;
    longint de_high;
    bit de_watch_done;
    int field_after;
    int errors_before;
    errors_before = errors;

    // a whole SPI frame, cs_n high included, takes 255 link cycles
    wait (play_position >= reset_set - SPI_LEAD_CYCLES - 300);
    spi_read(REG_RESTARTS, restarts_before);
    wait (play_position >= reset_set - SPI_LEAD_CYCLES);
    write_ctrl(1'b1, 1'b0);
    if (play_position > reset_set + 20)
      fail($sformatf("case %s: the write that sets CTRL.link_reset ended at cycle %0d, later than planned", case_name, play_position));
    wait (play_position >= reset_clear - SPI_LEAD_CYCLES);
    write_ctrl(1'b0, 1'b0);
    if (play_position > reset_clear + 20)
      fail($sformatf("case %s: the write that clears CTRL.link_reset ended at cycle %0d, later than planned", case_name, play_position));

    // DE low and fifo_running 0 from the release until the next sof line arrives
    de_samples = 0;
    de_high = 0;
    de_watch_done = 1'b0;
    fork
      begin
        while (play_position < reset_next_sof) begin
          @(negedge pix_clk_out);
          de_samples++;
          if (pix_de !== 1'b0)
            de_high++;
        end
        de_watch_done = 1'b1;
      end
    join_none
    polls = 0;
    running_polls = 0;
    while (play_position + SPI_LEAD_CYCLES + 40 < reset_next_sof) begin
      read_status(status);
      polls++;
      if (status[STATUS_FIFO_RUNNING])
        running_polls++;
    end
    wait (de_watch_done);
    if (de_high != 0)
      fail($sformatf("case %s: pix_de high in %0d of %0d pixel cycles between the release of CTRL.link_reset and the next sof",
                     case_name, de_high, de_samples));
    if (polls < 2)
      fail($sformatf("case %s: only %0d STATUS reads fit between the release and the next sof", case_name, polls));
    if (running_polls != 0)
      fail($sformatf("case %s: STATUS.fifo_running 1 in %0d of %0d reads between the release and the next sof",
                     case_name, running_polls, polls));

    // the reset itself is the one restart, and nothing underflowed
    spi_read(REG_RESTARTS, restarts_after);
    spi_read(REG_EVENTS, events_value);
    if (events_value[EVENT_UNDERFLOW])
      fail($sformatf("case %s: EVENTS.underflow set before the next sof (EVENTS 0x%03h)", case_name, events_value));
    if (restarts_after != restarts_before + 16'd1)
      fail($sformatf("case %s: RESTARTS went from %0d to %0d across the link soft reset, expected one restart",
                     case_name, restarts_before, restarts_after));

    // the first field after the reset is shown, and the FIFO runs with no further restart
    field_after = -1;
    for (int frame = 1; frame < expected_count && field_after < 0; frame++)
      if (expected_required[frame] && !expected_required[frame - 1])
        field_after = frame;
    wait (next_expected > field_after);
    read_status(status);
    spi_read(REG_RESTARTS, restarts_shown);
    if (!status[STATUS_FIFO_RUNNING])
      fail($sformatf("case %s: STATUS.fifo_running 0 after field %0d was shown", case_name, field_after));
    if (restarts_shown != restarts_after)
      fail($sformatf("case %s: RESTARTS went from %0d to %0d while field %0d was shown", case_name, restarts_after,
                     restarts_shown, field_after));
    if (errors == errors_before)
      $display("case %s: DE low for %0d pixel cycles and fifo_running 0 in %0d reads until the next sof, one restart, field %0d shown",
               case_name, de_samples, polls, field_after);
    reset_check_active = 1'b0;
  endtask

  task automatic test_resets();
    logic [15:0] value;
    logic [15:0] crc_before;
    logic [15:0] framing_before;
    logic [15:0] packets_before;
    int sweep_first;
    int sweep_steps;

    // random traffic before any reset
    rst_n = 1'b1;
    random_traffic(200 + $urandom_range(0, 200));

    // rst_n and trst_n together at their minimum, then a start at a random frame phase
    power_on(1'b1);
    source_count_base = $urandom();
    start_own_traffic($urandom_range(0, GEN_V_TOTAL - 1));
    wait_shown(2, 5 * GEN_FRAME_CYCLES, "start at a random frame phase");

    // trst_n alone: traffic goes on, and the first TCK after it reads IDCODE
    required_from_index = expected_count;
    pulse_trst_n();
    tap_move(1'b0);
    expect_dr(32, 64'(IDCODE), "IDCODE in the first TCK after trst_n");
    wait_shown(2, 4 * GEN_FRAME_CYCLES, "across a trst_n pulse");

    // link soft reset at its minimum in mid-packet, then an access in the next cycle
    stop_requiring_frames();
    wait_for_sof_offset(2 * GEN_LINE_PERIOD + 25 - SPI_LEAD_CYCLES);
    write_ctrl(1'b1, 1'b0);
    write_ctrl(1'b0, 1'b0);
    expect_register(REG_CTRL, reg_shadow[REG_CTRL], "CTRL right after a link soft reset");
    expect_register(REG_H_ACTIVE, 16'(GEN_H_ACTIVE), "H_ACTIVE kept by a link soft reset");
    require_frames_from_now();
    wait_shown(2, 5 * GEN_FRAME_CYCLES, "after a link soft reset in mid-packet");

    // link words are ignored while the datapath is in reset
    stop_requiring_frames();
    spi_read(REG_CRC_ERRORS, crc_before);
    spi_read(REG_FRAMING_ERRORS, framing_before);
    write_ctrl(1'b1, 1'b0);
    spi_read(REG_PACKETS, packets_before);
    wait_link(3 * GEN_LINE_PERIOD);
    spi_read(REG_PACKETS, value);
    if (value !== packets_before)
      fail($sformatf("PACKETS moved from %0d to %0d during a link soft reset", packets_before, value));
    write_ctrl(1'b0, 1'b0);
    require_frames_from_now();
    wait_shown(2, 5 * GEN_FRAME_CYCLES, "after a long link soft reset");

    // pixel soft reset alone at its minimum leaves the link side alone
    stop_requiring_frames();
    set_pix_reset();
    clear_pix_reset();
    expect_register(REG_CTRL, reg_shadow[REG_CTRL], "CTRL right after a pixel soft reset");
    require_frames_from_now();
    wait_shown(2, 5 * GEN_FRAME_CYCLES, "after a pixel soft reset");
    spi_read(REG_CRC_ERRORS, value);
    if (value !== crc_before)
      fail($sformatf("CRC_ERRORS moved from %0d to %0d across soft resets", crc_before, value));

    // both soft resets together at their minimum
    stop_requiring_frames();
    write_ctrl(1'b1, 1'b1);
    pixel_reset_expected = 1'b1;
    pixel_check_ends_with_write = 1'b1;
    write_ctrl(1'b0, 1'b0);
    require_frames_from_now();
    wait_shown(2, 5 * GEN_FRAME_CYCLES, "after both soft resets together");

    // rst_n alone in mid-traffic, with an SPI access in the first cycle after it
    stop_requiring_frames();
    wait_link($urandom_range(0, GEN_FRAME_CYCLES));
    pulse_rst_n();
    wait_link(RESET_SYNC_CYCLES);
    expect_register(REG_ID, CHIP_ID, "ID in the first cycle after rst_n");
    expect_register(REG_CTRL, 16'h0006, "CTRL after rst_n");

    // what the traffic left in the link side is cleared
    for (int address = int'(REG_EVENTS); address <= int'(REG_PACKETS); address++)
      expect_register(7'(address), 16'h0000, "event or counter register after rst_n in mid-traffic");
    expect_register(REG_FREQ_WORD_HI, 16'h0080, "FREQ_WORD_HI after rst_n in mid-traffic");
    expect_register(REG_FREQ_WORD_LO, 16'h0000, "FREQ_WORD_LO after rst_n in mid-traffic");
    expect_register(REG_PHASE_ERROR, 16'h0000, "PHASE_ERROR after rst_n in mid-traffic");
    expect_register(REG_FILL, 16'h0000, "FILL after rst_n in mid-traffic");
    expect_register(REG_STATUS, 16'h0014, "STATUS after rst_n in mid-traffic");

    // SPI is held in reset with rst_n
    stop_requiring_frames();
    rst_n = 1'b0;
    #1;
    pixel_reset_expected = 1'b1;
    spi_write(REG_H_ACTIVE, 16'd100);
    rst_n = 1'b1;
    reset_shadow();
    wait_link(SOFTWARE_WAIT_CYCLES);
    expect_register(REG_H_ACTIVE, 16'd1920, "H_ACTIVE written during rst_n");
    reprogram_after_rst_n();
    wait_shown(2, 6 * GEN_FRAME_CYCLES, "after rst_n in mid-traffic");

    // each reset in each cycle around a frame start
    sweep_first = 16;
    sweep_steps = 32;
    void'($value$plusargs("sweep_first=%d", sweep_first));
    void'($value$plusargs("sweep_steps=%d", sweep_steps));
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < sweep_steps; step++)
        reset_in_transfer(kind, sweep_first + step);

    // rst_n in traffic with the pixel clock stopped across it and until both soft resets are
    // cleared again. The pixel outputs drop at once, and the pixel side leaves reset only on
    // the clock's return.
    stop_requiring_frames();
    wait_link($urandom_range(0, GEN_FRAME_CYCLES));
    pix_clock_on = 1'b0;
    wait_link(100);
    pulse_rst_n();
    wait_link(RESET_SYNC_CYCLES);
    expect_register(REG_ID, CHIP_ID, "ID in the first cycle after rst_n with the pixel clock stopped");
    for (int address = int'(REG_EVENTS); address <= int'(REG_PACKETS); address++)
      expect_register(7'(address), 16'h0000, "event or counter register after rst_n with the pixel clock stopped");
    expect_register(REG_FREQ_WORD_HI, 16'h0080, "FREQ_WORD_HI after rst_n with the pixel clock stopped");
    expect_register(REG_FREQ_WORD_LO, 16'h0000, "FREQ_WORD_LO after rst_n with the pixel clock stopped");
    expect_register(REG_PHASE_ERROR, 16'h0000, "PHASE_ERROR after rst_n with the pixel clock stopped");
    expect_register(REG_FILL, 16'h0000, "FILL after rst_n with the pixel clock stopped");
    expect_register(REG_STATUS, 16'h0014, "STATUS after rst_n with the pixel clock stopped");
    reprogram_after_rst_n();

    // the write side waits for the restart handshake, so nothing sent meanwhile is kept
    stop_requiring_frames();
    wait_link(3 * GEN_LINE_PERIOD);
    expect_register(REG_STATUS, 16'h0014, "STATUS with both soft resets cleared and the pixel clock still stopped");
    expect_register(REG_FILL, 16'h0000, "FILL with the pixel clock stopped since rst_n");
    pix_clock_on = 1'b1;
    require_frames_from_now();
    wait_shown(2, 6 * GEN_FRAME_CYCLES, "after rst_n with the pixel clock stopped");

    stop_source();
    wait_required(4 * GEN_FRAME_CYCLES, "end of own traffic");
    check_all_required_shown();
    spi_read(REG_CRC_ERRORS, value);
    if (value !== 16'h0000)
      fail($sformatf("CRC_ERRORS %0d after soft resets on clean traffic", value));
    $display("resets: %0d fields shown, %0d raster stops", delivered_fields, raster_stops);
  endtask

  // SPI frames under way when rst_n rises
  task automatic reset_with_cs_low();
    bit released;
    fork
      pulse_rst_n();
      begin
        #(50.0);
        spi_cs_n = 1'b0;
        #(50.0);
        pin_released_miso(released);
        if (!released)
          fail("spi_miso driven while rst_n is low");
      end
    join
    wait_link(3);
  endtask

  // Clocks the low count bits MSB first with spi_cs_n held low from before the release of rst_n,
  // then raises spi_cs_n. spi_miso must stay released at every half period.
  task automatic clock_undecoded(int count, logic [31:0] bits, string what);
    bit released;
    int driven;
    int first_driven;
    driven = 0;
    first_driven = -1;
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = bits[i];
      for (int half = 0; half < 2; half++) begin
        #(SPI_HALF - 2.0);
        pin_released_miso(released);
        if (!released) begin
          driven++;
          if (first_driven < 0)
            first_driven = count - i;
        end
        spi_sck = (half == 0);
      end
    end
    spi_mosi = 1'b0;
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(2.0 * SPI_HALF);
    if (driven > 0)
      fail($sformatf("spi_miso driven in %0d of %0d half periods of %s, first in sck period %0d",
                     driven, 2 * count, what, first_driven));
  endtask

  // Registers that a decoded stray frame could reach, read back after the undecoded clocks
  task automatic expect_reset_values(string what);
    logic [6:0] addresses [8] = '{REG_CTRL, REG_EVENTS, REG_H_ACTIVE, REG_V_SYNC, REG_SYNC_POL, REG_START_FILL,
                                  REG_HF_COEF0, REG_LOCK_LIMIT};
    foreach (addresses[i])
      expect_register(addresses[i], register_reset(addresses[i]), what);
  endtask

  task automatic test_spi_reset_frame();
    power_on(1'b1);

    // a write of CTRL = 0 that began during rst_n
    reset_with_cs_low();
    clock_undecoded(24, 32'({1'b0, REG_CTRL, 16'h0000}), "a CTRL write under way when rst_n rose");
    expect_register(REG_CTRL, register_reset(REG_CTRL), "CTRL after a write frame under way when rst_n rose");
    expect_register(REG_STATUS, 16'h0014, "STATUS with both soft resets still set");

    // the next frames are decoded
    spi_write(REG_H_ACTIVE, 16'h0440);
    expect_register(REG_H_ACTIVE, 16'h0440, "H_ACTIVE written in a frame of its own");
    clear_pix_reset();
    write_ctrl(1'b0, 1'b0);
    expect_register(REG_CTRL, 16'h0000, "CTRL after the write was repeated in a frame of its own");
  endtask

  task automatic test_spi_reset_sck();
    power_on(1'b1);
    for (int level = 0; level < 2; level++) begin
      reset_with_cs_low();
      clock_undecoded(30, level ? 32'hFFFF_FFFF : 32'h0000_0000,
                      $sformatf("30 sck periods with spi_mosi held %0d when rst_n rose", level));
      expect_reset_values($sformatf("after undecoded sck periods with spi_mosi held %0d", level));
      spi_write(REG_LOCK_LIMIT, 16'h5A3C);
      expect_register(REG_LOCK_LIMIT, 16'h5A3C, "LOCK_LIMIT written in a frame of its own");
    end
  endtask

  // rst_n released 3 ns after a link edge with spi_cs_n low, and spi_cs_n high across exactly
  // one link edge: the last before rst_n rises (offset -1, falling 2 ns before the release), the
  // first after it (0, so cs_n rises in the same link cycle as rst_n) or the second (1, the cycle
  // after). It falls again 3 ns after that edge, which starts the next frame.
  task automatic reset_with_cs_edge(int offset);
    stop_requiring_frames();
    spi_cs_n = 1'b0;
    @(posedge phy_rx_clk);
    #3;
    rst_n = 1'b0;
    #1;
    pixel_reset_expected = 1'b1;
    link_reset_expected = 1'b1;
    reset_applied = 1'b1;
    repeat (20) @(posedge phy_rx_clk);
    #3;
    spi_cs_n = (offset == -1);

    @(posedge phy_rx_clk);
    #1;
    spi_cs_n = 1'b0;
    #2;
    link_reset_expected = 1'b0;
    rst_n = 1'b1;
    rst_release_cycle = link_cycle;
    reset_shadow();
    spi_cs_n = (offset == 0);

    @(posedge phy_rx_clk);
    #3;
    spi_cs_n = (offset == 1);
    @(posedge phy_rx_clk);
    #3;
    spi_cs_n = 1'b0;
  endtask

  // A frame is decoded once spi_cs_n has been high at any link edge after rst_n rose, and a
  // high level seen only before that leaves the frame under way
  task automatic test_spi_reset_edges();
    logic [15:0] value;
    for (int offset = -1; offset <= 1; offset++) begin
      value = 16'h0440 + 16'(offset + 1);
      reset_with_cs_edge(offset);
      if (offset < 0) begin
        clock_undecoded(24, 32'({1'b0, REG_H_ACTIVE, value}), "an H_ACTIVE write with spi_cs_n high only before rst_n rose");
        expect_register(REG_H_ACTIVE, register_reset(REG_H_ACTIVE), "H_ACTIVE after a frame whose spi_cs_n was high only before rst_n rose");
      end else begin
        spi_write(REG_H_ACTIVE, value);
        expect_register(REG_H_ACTIVE, value,
                        $sformatf("H_ACTIVE written right after spi_cs_n was high at link edge %0d after rst_n rose, and only there", offset + 1));
      end
      expect_register(REG_CTRL, register_reset(REG_CTRL), "CTRL after the frames around the release of rst_n");
    end
  endtask

  // Both syncs inverted, then each alone. Every reset comes while the pins are at 1, so the drop
  // to 0 shows that SYNC_POL is not applied in reset.
  task automatic wait_syncs_inactive(logic [1:0] polarity);
    int cycles;
    repeat ($urandom_range(0, GEN_FRAME_CYCLES)) @(negedge pix_clk_out);
    cycles = 0;
    do begin
      @(negedge pix_clk_out);
      cycles++;
    end while (!(pin_state == PINS_RUN && pix_hsync === polarity[0] && pix_vsync === polarity[1]) &&
               pin_state != PINS_LOST && cycles < 2 * GEN_FRAME_CYCLES);
    if (cycles >= 2 * GEN_FRAME_CYCLES)
      fail($sformatf("no running raster with both syncs inactive (SYNC_POL %0d) within %0d pixel cycles", polarity, cycles));

    // clear of the pixel clock edge that the pin check samples on
    #(pix_period / 4.0);
  endtask

  // The raster monitor is off while the pixel reset ends, because an inverted sync still at 0 there
  // would look to it like a short sync pulse
  task automatic start_polarity(logic [1:0] polarity);
    monitor_on = 1'b0;
    program_generated_raster();
    spi_write(REG_SYNC_POL, 16'(polarity));
    wait_link(50);
    release_soft_resets();
  endtask

  task automatic test_sync_polarity();
    int samples;

    power_on(1'b1);
    pin_check_on = 1'b1;
    source_count_base = $urandom();

    // raster waits with no traffic, then runs
    start_polarity(2'b11);
    wait_link(400);
    require_frames_from_now();
    start_source(0);
    wait_shown(2, 5 * GEN_FRAME_CYCLES, "both syncs inverted");

    // rst_n clears the pins at once
    wait_syncs_inactive(2'b11);
    samples = 0;
    fork
      pulse_rst_n();
      begin
        #1;
        while (!rst_n) begin
          samples++;
          if (pix_hsync !== 1'b0 || pix_vsync !== 1'b0) begin
            fail($sformatf("hsync %b vsync %b with rst_n low and SYNC_POL 3", pix_hsync, pix_vsync));
            break;
          end
          #(5.0);
        end
      end
    join
    if (samples == 0)
      fail("pins not sampled while rst_n was low");

    // vsync alone, then a pixel soft reset while vsync is at 1
    wait_link(SOFTWARE_WAIT_CYCLES);
    start_polarity(2'b10);
    require_frames_from_now();
    wait_shown(2, 5 * GEN_FRAME_CYCLES, "vsync inverted");
    stop_requiring_frames();
    wait_syncs_inactive(2'b10);
    monitor_on = 1'b0;
    pin_check_on = 1'b0;
    set_pix_reset();
    pin_check_on = 1'b1;
    wait_link(50);

    // hsync alone, then the raster waits once the traffic stops
    spi_write(REG_SYNC_POL, 16'h0001);
    clear_pix_reset();
    wait_link(4);
    monitor_on = 1'b1;
    require_frames_from_now();
    wait_shown(2, 5 * GEN_FRAME_CYCLES, "hsync inverted");
    stop_source();
    wait_required(4 * GEN_FRAME_CYCLES, "end of own traffic");
    wait_link(2 * GEN_FRAME_CYCLES);
    check_all_required_shown();

    if (pin_run_cycles == 0 || pin_hsync_cycles == 0 || pin_vsync_cycles == 0 || pin_wait_cycles == 0 || pin_reset_cycles == 0)
      fail("sync pin check saw no running raster, sync pulse, wait or reset");
    if (pin_raster_waits == 0)
      fail("raster never stopped after the traffic ended");
    $display("sync polarity: %0d pixel cycles running (%0d hsync, %0d vsync), %0d waiting, %0d in reset, syncs inactive %0d cycles after a pixel reset at most, %0d fields shown",
             pin_run_cycles, pin_hsync_cycles, pin_vsync_cycles, pin_wait_cycles, pin_reset_cycles, pin_release_worst, delivered_fields);
  endtask

  // Color converter settings changed one bit at a time in YCbCr 4:4:4 traffic. Every frame must
  // match the converter arithmetic for the settings from before or after the last change.
  localparam int CSC_H_ACTIVE = 16;
  localparam int CSC_H_FRONT = 8;
  localparam int CSC_H_SYNC = 8;
  localparam int CSC_H_BACK = 8;
  localparam int CSC_H_TOTAL = CSC_H_ACTIVE + CSC_H_FRONT + CSC_H_SYNC + CSC_H_BACK;
  localparam int CSC_V_ACTIVE = 4;
  localparam int CSC_V_FRONT = 2;
  localparam int CSC_V_SYNC = 1;
  localparam int CSC_V_BACK = 3;
  localparam int CSC_V_TOTAL = CSC_V_ACTIVE + CSC_V_FRONT + CSC_V_SYNC + CSC_V_BACK;
  localparam int CSC_START_FILL = 8;
  localparam int CSC_FRAME_PIXELS = CSC_H_ACTIVE * CSC_V_ACTIVE;
  localparam int CSC_REGISTERS = 12;
  localparam logic [15:0] CTRL_RGB = 16'h0000;
  localparam logic [15:0] CTRL_YCBCR = 16'h0010;

  // settings as programmed, and the ones before the last change
  logic [15:0] csc_now [CSC_REGISTERS];
  logic [15:0] csc_before [CSC_REGISTERS];
  bit csc_rgb_now = 1'b0;
  bit csc_rgb_before = 1'b0;

  // source pixel, the same in every frame
  function automatic logic [23:0] csc_source_pixel(int index);
    int x;
    int y;
    x = index % CSC_H_ACTIVE;
    y = index / CSC_H_ACTIVE;
    return {8'(16 + (13 * x + 59 * y) % 220), 8'(16 + (37 * x + 11 * y + 90) % 225), 8'(16 + (23 * x + 71 * y + 40) % 225)};
  endfunction

  // converter arithmetic, with the unit matrix and no offset for RGB
  function automatic logic [23:0] csc_converted(bit rgb, logic [15:0] csc [CSC_REGISTERS], int index);
    logic [23:0] pixel;
    int centered [3];
    int coefficient;
    int sum;
    pixel = csc_source_pixel(index);
    if (rgb)
      return pixel;
    for (int j = 0; j < 3; j++)
      centered[j] = int'(pixel[23 - 8 * j -: 8]) + int'($signed(csc[9 + j][8:0]));
    for (int i = 0; i < 3; i++) begin
      sum = 512;
      for (int j = 0; j < 3; j++) begin
        coefficient = int'($signed(csc[3 * i + j][13:0]));
        sum += coefficient * centered[j];
      end
      sum = sum >>> 10;
      pixel[23 - 8 * i -: 8] = sum < 0 ? 8'd0 : sum > 255 ? 8'd255 : 8'(sum);
    end
    return pixel;
  endfunction

  function automatic bit csc_frames_differ(bit rgb_a, logic [15:0] csc_a [CSC_REGISTERS],
                                           bit rgb_b, logic [15:0] csc_b [CSC_REGISTERS]);
    for (int i = 0; i < CSC_FRAME_PIXELS; i++)
      if (csc_converted(rgb_a, csc_a, i) != csc_converted(rgb_b, csc_b, i))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string csc_name(int index);
    return index < 9 ? $sformatf("CSC_M%0d%0d", index / 3, index % 3) : $sformatf("CSC_OFF%0d", index - 9);
  endfunction

  // source
  event csc_blanking_start;
  bit csc_source_on = 1'b0;
  bit csc_source_active = 1'b0;

  task automatic csc_send_line(int line);
    logic [7:0] bytes [3 * CSC_H_ACTIVE];
    logic [31:0] crc;
    for (int x = 0; x < CSC_H_ACTIVE; x++)
      {bytes[3 * x], bytes[3 * x + 1], bytes[3 * x + 2]} = csc_source_pixel(line * CSC_H_ACTIVE + x);
    crc = 32'hFFFFFFFF;
    send_checked({4'h1, 12'(3 * CSC_H_ACTIVE / 2)}, crc);
    send_checked({line == 0, 4'b0000, 11'(line)}, crc);
    for (int i = 0; i < 3 * CSC_H_ACTIVE / 2; i++)
      send_checked({bytes[2 * i + 1], bytes[2 * i]}, crc);
    send_crc(crc);
  endtask

  // Line starts follow the raster's line period exactly, so the FIFO fill stays put
  task automatic csc_source_loop();
    longint cycle;
    cycle = 0;
    csc_source_active = 1'b1;
    for (longint line = 0; csc_source_on || line % CSC_V_TOTAL != 0; line++) begin
      if (line % CSC_V_TOTAL == CSC_V_ACTIVE)
        -> csc_blanking_start;
      if (line % CSC_V_TOTAL < CSC_V_ACTIVE) begin
        csc_send_line(int'(line % CSC_V_TOTAL));
        cycle += 3 * CSC_H_ACTIVE / 2 + 4;
      end
      for (; cycle < (line + 1) * CSC_H_TOTAL * 13468 / 10000; cycle++)
        send_word(1'b0, 16'h0000);
    end
    csc_source_active = 1'b0;
  endtask

  // pixel bus monitor
  bit csc_monitor_on = 1'b0;
  bit csc_frame_open = 1'b0;
  logic csc_prev_de = 1'b0;
  logic csc_prev_vsync = 1'b0;
  int csc_column = 0;
  int csc_row = 0;
  int csc_new_frames = 0;
  logic [23:0] csc_captured [CSC_FRAME_PIXELS];

  // The first frame that matches the new settings retires the old ones
  task automatic csc_judge_frame();
    bit is_new;
    bit is_old;
    int miss;
    is_new = 1'b1;
    is_old = 1'b1;
    miss = -1;
    for (int i = 0; i < CSC_FRAME_PIXELS; i++) begin
      is_new &= (csc_captured[i] === csc_converted(csc_rgb_now, csc_now, i));
      is_old &= (csc_captured[i] === csc_converted(csc_rgb_before, csc_before, i));
      if (miss < 0 && !is_new)
        miss = i;
    end

    if (csc_row != CSC_V_ACTIVE) begin
      fail($sformatf("converter test: frame of %0d lines", csc_row));
    end else if (is_new) begin
      csc_new_frames++;
      csc_rgb_before = csc_rgb_now;
      csc_before = csc_now;
    end else if (!is_old) begin
      fail($sformatf("converter test: pixel x %0d y %0d is 0x%06h, expected 0x%06h (0x%06h before the last change)",
                     miss % CSC_H_ACTIVE, miss / CSC_H_ACTIVE, csc_captured[miss], csc_converted(csc_rgb_now, csc_now, miss),
                     csc_converted(csc_rgb_before, csc_before, miss)));
    end
  endtask

  always @(negedge pix_clk_out) begin
    if (csc_monitor_on) begin
      if (!pix_de && pix_data !== 24'h0)
        fail($sformatf("converter test: pix_data 0x%06h while pix_de is low", pix_data));

      if (pix_de) begin
        if (csc_column < CSC_H_ACTIVE && csc_row < CSC_V_ACTIVE)
          csc_captured[csc_row * CSC_H_ACTIVE + csc_column] = pix_data;
        csc_column++;
      end else if (csc_prev_de) begin
        if (csc_column != CSC_H_ACTIVE)
          fail($sformatf("converter test: line of %0d pixels", csc_column));
        csc_row++;
        csc_column = 0;
      end

      if (pix_vsync && !csc_prev_vsync) begin
        if (csc_frame_open)
          csc_judge_frame();
        csc_frame_open = 1'b1;
        csc_row = 0;
      end
      csc_prev_de = pix_de;
      csc_prev_vsync = pix_vsync;
    end
  end

  task automatic csc_wait_new_frame(string what);
    int seen;
    seen = csc_new_frames;
    for (int cycle = 0; cycle < 5 * CSC_V_TOTAL * CSC_H_TOTAL && csc_new_frames == seen; cycle++)
      @(posedge pix_clk_in);
    if (csc_new_frames == seen)
      fail($sformatf("converter test, %s: no frame with the new setting within 5 frames", what));
  endtask

  // A write that starts with the vertical blanking at the link input lands 235 link cycles
  // later, inside the 323 cycles of blanking, so every frame is converted with one setting.
  // With must_show the new setting has to change the picture, or the check would prove nothing.
  task automatic csc_change(logic [6:0] address, logic [15:0] value, bit must_show, string what);
    @(csc_blanking_start);
    csc_before = csc_now;
    csc_rgb_before = csc_rgb_now;
    if (address == REG_CTRL)
      csc_rgb_now = (value == CTRL_RGB);
    else
      csc_now[address - REG_CSC_M00] = value;
    if (must_show && !csc_frames_differ(csc_rgb_now, csc_now, csc_rgb_before, csc_before))
      fail($sformatf("converter test: %s leaves the test picture unchanged", what));
    spi_write(address, value);
    csc_wait_new_frame(what);
  endtask

  task automatic test_csc_update();
    logic [15:0] reset_value [CSC_REGISTERS];
    logic [15:0] restarts_before;
    logic [15:0] restarts_after;
    int changes;

    for (int index = 0; index < CSC_REGISTERS; index++)
      reset_value[index] = register_reset(REG_CSC_M00 + 7'(index));
    csc_now = reset_value;
    csc_before = reset_value;
    csc_rgb_now = 1'b0;
    csc_rgb_before = 1'b0;

    // raster and format while both soft resets hold, main monitor off
    power_on(1'b1);
    monitor_on = 1'b0;
    spi_write(REG_H_ACTIVE, 16'(CSC_H_ACTIVE));
    spi_write(REG_H_FRONT, 16'(CSC_H_FRONT));
    spi_write(REG_H_SYNC, 16'(CSC_H_SYNC));
    spi_write(REG_H_BACK, 16'(CSC_H_BACK));
    spi_write(REG_V_ACTIVE, 16'(CSC_V_ACTIVE));
    spi_write(REG_V_FRONT, 16'(CSC_V_FRONT));
    spi_write(REG_V_SYNC, 16'(CSC_V_SYNC));
    spi_write(REG_V_BACK, 16'(CSC_V_BACK));
    spi_write(REG_START_FILL, 16'(CSC_START_FILL));
    spi_write(REG_CTRL, CTRL_YCBCR | 16'h0006);
    clear_pix_reset();
    write_ctrl(1'b0, 1'b0);
    wait_link(32);

    // traffic with the reset settings
    csc_monitor_on = 1'b1;
    csc_source_on = 1'b1;
    fork
      csc_source_loop();
    join_none
    csc_wait_new_frame("reset settings");
    spi_read(REG_RESTARTS, restarts_before);

    // YCbCr to RGB and back, with settings written while RGB ignores them
    csc_change(REG_CTRL, CTRL_RGB, 1'b1, "format RGB");
    csc_change(REG_CSC_M00 + 6, reset_value[6] ^ 16'h0100, 1'b0, "CSC_M20 bit 8 in RGB");
    csc_change(REG_CSC_M00 + 11, reset_value[11] ^ 16'h0001, 1'b0, "CSC_OFF2 bit 0 in RGB");
    csc_change(REG_CTRL, CTRL_YCBCR, 1'b1, "format YCbCr");
    csc_change(REG_CSC_M00 + 6, reset_value[6], 1'b1, "CSC_M20 restored");
    csc_change(REG_CSC_M00 + 11, reset_value[11], 1'b1, "CSC_OFF2 restored");

    // Bit walk from CSC_M00 to CSC_OFF2. A broken converter fails every change, so the walk
    // ends early rather than run into the watchdog.
    changes = 6;
    for (int index = 0; index < CSC_REGISTERS && errors < 20; index++) begin
      for (int bit_index = 0; bit_index < (index < 9 ? 14 : 9) && errors < 20; bit_index++) begin
        csc_change(REG_CSC_M00 + 7'(index), reset_value[index] ^ 16'(1 << bit_index), 1'b1,
                   $sformatf("%s bit %0d flipped", csc_name(index), bit_index));
        csc_change(REG_CSC_M00 + 7'(index), reset_value[index], 1'b1,
                   $sformatf("%s bit %0d restored", csc_name(index), bit_index));
        changes += 2;
      end
    end

    // no FIFO restart
    spi_read(REG_RESTARTS, restarts_after);
    if (restarts_after != restarts_before)
      fail($sformatf("converter test: RESTARTS went from %0d to %0d", restarts_before, restarts_after));
    csc_source_on = 1'b0;
    wait (!csc_source_active);
    csc_monitor_on = 1'b0;
    $display("converter test: %0d changes, %0d frames shown with a new setting", changes, csc_new_frames);
  endtask

  // Steady window of the workload
  // The window runs from the first header word of one field's first line at the PHY pins to the
  // same word of a later field, so it spans whole field periods. Field 0 starts the raster and
  // locks the DPLL, so the window opens at the sof of field 1.
  localparam int STEADY_FIRST_FIELD = 1;
  localparam int STEADY_FIELDS = 1;

  bit steady_watch = 1'b0;
  int steady_idle_run = 16;
  int steady_word = -1;
  bit steady_video_header = 1'b0;
  real steady_header_ns = 0.0;
  longint steady_header_cycle = 0;
  int steady_sofs = 0;
  bit steady_open = 1'b0;
  bit steady_closed = 1'b0;
  real steady_from_ns = 0.0;
  real steady_to_ns = 0.0;
  longint steady_from_cycle = 0;
  longint steady_to_cycle = 0;
  longint steady_from_pixels = 0;
  longint steady_to_pixels = 0;
  int steady_from_stops = 0;
  int steady_to_stops = 0;
  bit steady_from_alive = 1'b0;
  bit steady_to_alive = 1'b0;
  longint steady_unlocked_cycles = 0;

  always @(posedge phy_rx_clk) begin
    if (steady_watch) begin
      // back-channel bits 0 and 1 are dpll_locked and fifo_running
      if (steady_open && !steady_closed && phy_bc_data[1:0] !== 2'b11)
        steady_unlocked_cycles++;

      // packet framing as the receiver sees it, a packet starting after 16 idle cycles
      if (phy_rx_dv !== 1'b1) begin
        steady_idle_run++;
      end else begin
        if (steady_idle_run >= 16)
          steady_word = 0;
        else if (steady_word >= 0)
          steady_word++;
        steady_idle_run = 0;
        if (steady_word == 0) begin
          steady_video_header = (phy_rx_data[15:12] == 4'h1);
          steady_header_ns = $realtime;
          steady_header_cycle = link_cycle;
        end else if (steady_word == 1 && steady_video_header && phy_rx_data[15]) begin
          if (steady_sofs == STEADY_FIRST_FIELD) begin
            steady_open = 1'b1;
            steady_from_ns = steady_header_ns;
            steady_from_cycle = steady_header_cycle;
            steady_from_pixels = offered_pixels;
            steady_from_stops = raster_stops;
            steady_from_alive = raster_alive;
          end else if (steady_sofs == STEADY_FIRST_FIELD + STEADY_FIELDS) begin
            steady_closed = 1'b1;
            steady_to_ns = steady_header_ns;
            steady_to_cycle = steady_header_cycle;
            steady_to_pixels = offered_pixels;
            steady_to_stops = raster_stops;
            steady_to_alive = raster_alive;
          end
          steady_sofs++;
        end
      end
    end
  end

  task automatic report_steady_window();
    longint field_cycles;
    longint field_pixels;
    field_cycles = longint'(STEADY_FIELDS) * (reg_value(REG_V_ACTIVE) + reg_value(REG_V_FRONT) + reg_value(REG_V_SYNC)
                                              + reg_value(REG_V_BACK)) * case_line_cycles();
    field_pixels = longint'(STEADY_FIELDS) * reg_value(REG_V_ACTIVE) * reg_value(REG_H_ACTIVE);
    if (!steady_closed) begin
      fail($sformatf("steady window: %0d frame starts seen, %0d needed", steady_sofs, STEADY_FIRST_FIELD + STEADY_FIELDS + 1));
      return;
    end
    if (steady_to_cycle - steady_from_cycle != field_cycles)
      fail($sformatf("steady window of %0d link cycles, expected %0d field periods of %0d",
                     steady_to_cycle - steady_from_cycle, STEADY_FIELDS, field_cycles / STEADY_FIELDS));
    if (steady_to_pixels - steady_from_pixels != field_pixels)
      fail($sformatf("steady window offered %0d pixels, expected %0d", steady_to_pixels - steady_from_pixels, field_pixels));
    if (steady_unlocked_cycles != 0)
      fail($sformatf("DPLL unlocked or FIFO stopped in %0d link cycles of the steady window", steady_unlocked_cycles));
    if (!steady_from_alive || !steady_to_alive || steady_to_stops != steady_from_stops)
      fail("raster not running through the steady window");
    $display("steady window: %0d field period(s) from the sof of field %0d, %0d link cycles, %0d pixels offered",
             STEADY_FIELDS, STEADY_FIRST_FIELD, steady_to_cycle - steady_from_cycle, steady_to_pixels - steady_from_pixels);
    $display("FIGURE steady_from_ns %0d", longint'(steady_from_ns));
    $display("FIGURE steady_to_ns %0d", longint'(steady_to_ns));
  endtask

  // A generated case with the sync pins followed line by line in both fields
  task automatic run_vsync_case(string name);
    longint run_before;
    longint vsync_before;
    longint field_before [0:1];
    run_before = pin_run_cycles;
    vsync_before = pin_vsync_cycles;
    field_before = pin_field_cycles;
    pin_check_on = 1'b1;
    run_case(name, 1'b1, 1'b0);
    pin_check_on = 1'b0;
    if (pin_field_cycles[0] == field_before[0] || pin_field_cycles[1] == field_before[1])
      fail($sformatf("case %s: the sync pin check did not follow both fields", name));
    $display("case %s: sync pins checked in %0d pixel cycles of field 0 and %0d of field 1, vsync expected in %0d, V_SYNC %0d, SYNC_POL %0d",
             name, pin_field_cycles[0] - field_before[0], pin_field_cycles[1] - field_before[1],
             pin_vsync_cycles - vsync_before, reg_value(REG_V_SYNC), reg_value(REG_SYNC_POL));
  endtask

  // Test selection
  initial begin
    $timeformat(-9, 1, " ns", 0);
    reset_shadow();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": begin
        start_watchdog(4500.0);
        steady_watch = 1'b1;
        run_case("workload_420", 1'b1, 1'b1);
        report_steady_window();
      end
      "p720_422", "p1080_rgb": begin
        start_watchdog(2500.0);
        run_case(test_name, 1'b1, 1'b0);
      end
      "i1080_rgb": begin
        start_watchdog(4500.0);
        run_case("i1080_rgb", 1'b1, 1'b0);
        run_case("i1080_rgb_f2", 1'b1, 1'b0);
        start_watchdog(600.0, "interlaced raster with V_SYNC 0");
        run_vsync_case("i_vsync0_rgb");
        run_vsync_case("i_vsync0_rgb_inv");
      end
      "ycc444": begin
        start_watchdog(2500.0);
        run_case("ycc444", 1'b1, 1'b0);
        run_case("i1080_420", 1'b1, 1'b0);
        start_watchdog(8000.0, "converter settings in traffic");
        test_csc_update();
      end
      "errors_420": begin
        start_watchdog(2500.0);
        run_case(test_name, 1'b0, 1'b0);
        test_overrun_saturation();
        test_backchannel_windows();
        start_watchdog(400.0, "lines ending inside a line buffer word");
        run_case("short_lines_420", 1'b1, 1'b0);
      end
      "framing_422": begin
        start_watchdog(3000.0);
        run_case(test_name, 1'b0, 1'b0);
        test_event_clock_stop();
      end
      "registers": begin
        start_watchdog(5000.0);
        test_registers();
        test_tap();
        test_sync_polarity();
      end
      "mbist": begin
        start_watchdog(1600.0);
        test_mbist();
      end
      "dpll": begin
        start_watchdog(6000.0);
        test_dpll();
        test_wait_clock_stop();
        test_overflow();
        test_scan_out();
      end
      "resets": begin
        start_watchdog(9000.0);
        test_resets();
        start_watchdog(800.0, "link soft reset across a 4:2:0 sof");
        run_case("link_reset_420", 1'b0, 1'b0);
        run_case("link_reset_420_sof", 1'b0, 1'b0);
      end
      "spi_reset": begin
        start_watchdog(300.0);
        test_spi_reset_frame();
        test_spi_reset_sck();
        start_watchdog(100.0, "spi_cs_n around the release of rst_n");
        test_spi_reset_edges();
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
