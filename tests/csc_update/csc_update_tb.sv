// Color converter settings changed one bit at a time in running YCbCr 4:4:4 traffic
`timescale 1ns/1ps

module csc_update_tb;

  // Raster, small enough for a few hundred frames
  localparam int H_ACTIVE = 16;
  localparam int H_FRONT = 8;
  localparam int H_SYNC = 8;
  localparam int H_BACK = 8;
  localparam int H_TOTAL = H_ACTIVE + H_FRONT + H_SYNC + H_BACK;
  localparam int V_ACTIVE = 4;
  localparam int V_FRONT = 2;
  localparam int V_SYNC = 1;
  localparam int V_BACK = 3;
  localparam int V_TOTAL = V_ACTIVE + V_FRONT + V_SYNC + V_BACK;
  localparam int START_FILL = 8;
  localparam int FRAME_PIXELS = H_ACTIVE * V_ACTIVE;
  localparam int TIMING [8] = '{H_ACTIVE, H_FRONT, H_SYNC, H_BACK, V_ACTIVE, V_FRONT, V_SYNC, V_BACK};
  localparam real PIX_PERIOD = 13.468;

  // Registers
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_RESTARTS = 7'h07;
  localparam logic [6:0] REG_H_ACTIVE = 7'h10;
  localparam logic [6:0] REG_START_FILL = 7'h19;
  localparam logic [6:0] REG_CSC_M00 = 7'h28;
  localparam int CSC_REGISTERS = 12;
  localparam logic [15:0] CTRL_LINK_RESET = 16'h0002;
  localparam logic [15:0] CTRL_PIX_RESET = 16'h0004;
  localparam logic [15:0] CTRL_RGB = 16'h0000;
  localparam logic [15:0] CTRL_YCBCR = 16'h0010;

  // Reset values of CSC_M00 to CSC_M22 and CSC_OFF0 to CSC_OFF2
  localparam logic [15:0] CSC_RESET [CSC_REGISTERS] = '{
    16'h04A8, 16'h0000, 16'h072C, 16'h04A8, 16'h3F26, 16'h3DDE, 16'h04A8, 16'h0873, 16'h0000,
    16'h01F0, 16'h0180, 16'h0180
  };

  // Chip ports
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

  hdbtrx_chip dut (.*);

  // Run control
  int errors = 0;
  real link_period = 10.0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // A broken converter fails every change, so we stop after 20 rather than run into the watchdog
  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
    if (errors == 20)
      finish_run();
  endtask

  initial begin
    #12ms;
    fail("watchdog time-out");
    finish_run();
  end

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", link_period));
    forever #(link_period / 2.0) phy_rx_clk = ~phy_rx_clk;
  end

  initial
    forever #(PIX_PERIOD / 2.0) pix_clk_in = ~pix_clk_in;

  // SPI master, mode 0 at 10 MHz
  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                              output logic [15:0] read_data);
    logic [23:0] frame;
    frame = {read, address, write_data};
    spi_cs_n = 1'b0;
    for (int i = 23; i >= 0; i--) begin
      spi_mosi = frame[i];
      #50;
      read_data = {read_data[14:0], spi_miso};
      spi_sck = 1'b1;
      #50;
      spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    #50;
    spi_cs_n = 1'b1;
    #100;
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] ignored;
    spi_transfer(1'b0, address, data, ignored);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] data);
    spi_transfer(1'b1, address, 16'h0000, data);
  endtask

  // Settings as programmed, and the ones before the last change
  logic [15:0] csc_now [CSC_REGISTERS];
  logic [15:0] csc_before [CSC_REGISTERS];
  bit rgb_now = 1'b0;
  bit rgb_before = 1'b0;

  // Source pixel, the same in every frame
  function automatic logic [23:0] source_pixel(int index);
    int x;
    int y;
    x = index % H_ACTIVE;
    y = index / H_ACTIVE;
    return {8'(16 + (13 * x + 59 * y) % 220), 8'(16 + (37 * x + 11 * y + 90) % 225), 8'(16 + (23 * x + 71 * y + 40) % 225)};
  endfunction

  // Converter arithmetic, with the unit matrix and no offset for RGB
  function automatic logic [23:0] converted(bit rgb, logic [15:0] csc [CSC_REGISTERS], int index);
    logic [23:0] pixel;
    int centered [3];
    int coefficient;
    int sum;
    pixel = source_pixel(index);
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

  function automatic bit frames_differ(bit rgb_a, logic [15:0] csc_a [CSC_REGISTERS],
                                       bit rgb_b, logic [15:0] csc_b [CSC_REGISTERS]);
    for (int i = 0; i < FRAME_PIXELS; i++)
      if (converted(rgb_a, csc_a, i) != converted(rgb_b, csc_b, i))
        return 1'b1;
    return 1'b0;
  endfunction

  // Link traffic
  event blanking_start;

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [15:0] word);
    for (int i = 15; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ word[i]) ? 32'h04C11DB7 : 32'h0);
    return crc;
  endfunction

  task automatic send_word(bit valid, logic [15:0] word);
    @(negedge phy_rx_clk);
    phy_rx_dv = valid;
    phy_rx_data = valid ? word : 16'h0000;
  endtask

  task automatic send_line(int line);
    logic [7:0] bytes [3 * H_ACTIVE];
    logic [15:0] words [3 * H_ACTIVE / 2 + 2];
    logic [31:0] crc;
    for (int x = 0; x < H_ACTIVE; x++)
      {bytes[3 * x], bytes[3 * x + 1], bytes[3 * x + 2]} = source_pixel(line * H_ACTIVE + x);
    words[0] = {4'h1, 12'(3 * H_ACTIVE / 2)};
    words[1] = {line == 0, 4'b0000, 11'(line)};
    for (int i = 0; i < 3 * H_ACTIVE / 2; i++)
      words[i + 2] = {bytes[2 * i + 1], bytes[2 * i]};
    crc = 32'hFFFFFFFF;
    foreach (words[i]) begin
      send_word(1'b1, words[i]);
      crc = crc_step(crc, words[i]);
    end
    crc = ~crc;
    send_word(1'b1, crc[31:16]);
    send_word(1'b1, crc[15:0]);
  endtask

  // Line starts follow the raster's line period exactly, so the FIFO fill stays put
  task automatic run_source();
    longint cycle = 0;
    for (longint line = 0; ; line++) begin
      if (line % V_TOTAL == V_ACTIVE)
        -> blanking_start;
      if (line % V_TOTAL < V_ACTIVE) begin
        send_line(int'(line % V_TOTAL));
        cycle += 3 * H_ACTIVE / 2 + 4;
      end
      for (; cycle < (line + 1) * H_TOTAL * 13468 / 10000; cycle++)
        send_word(1'b0, 16'h0000);
    end
  endtask

  // Pixel bus monitor
  bit monitor_on = 1'b0;
  bit frame_open = 1'b0;
  logic prev_de = 1'b0;
  logic prev_vsync = 1'b0;
  int column = 0;
  int row = 0;
  int new_frames = 0;
  logic [23:0] captured [FRAME_PIXELS];

  // A frame must match the settings from before or after the last change, and the first one
  // that matches the new settings retires the old ones
  task automatic judge_frame();
    bit is_new;
    bit is_old;
    int miss;
    is_new = 1'b1;
    is_old = 1'b1;
    miss = -1;
    for (int i = 0; i < FRAME_PIXELS; i++) begin
      is_new &= (captured[i] === converted(rgb_now, csc_now, i));
      is_old &= (captured[i] === converted(rgb_before, csc_before, i));
      if (miss < 0 && !is_new)
        miss = i;
    end

    if (row != V_ACTIVE) begin
      fail($sformatf("frame of %0d lines", row));
    end else if (is_new) begin
      new_frames++;
      rgb_before = rgb_now;
      csc_before = csc_now;
    end else if (!is_old) begin
      fail($sformatf("pixel x %0d y %0d is 0x%06h, expected 0x%06h (0x%06h before the last change)",
                     miss % H_ACTIVE, miss / H_ACTIVE, captured[miss], converted(rgb_now, csc_now, miss),
                     converted(rgb_before, csc_before, miss)));
    end
  endtask

  always @(negedge pix_clk_out) begin
    if (monitor_on) begin
      if (!pix_de && pix_data !== 24'h0)
        fail($sformatf("pix_data 0x%06h while pix_de is low", pix_data));

      if (pix_de) begin
        if (column < H_ACTIVE && row < V_ACTIVE)
          captured[row * H_ACTIVE + column] = pix_data;
        column++;
      end else if (prev_de) begin
        if (column != H_ACTIVE)
          fail($sformatf("line of %0d pixels", column));
        row++;
        column = 0;
      end

      if (pix_vsync && !prev_vsync) begin
        if (frame_open)
          judge_frame();
        frame_open = 1'b1;
        row = 0;
      end
      prev_de = pix_de;
      prev_vsync = pix_vsync;
    end
  end

  // Settings changes
  task automatic wait_new_frame(string what);
    int seen;
    seen = new_frames;
    for (int cycle = 0; cycle < 5 * V_TOTAL * H_TOTAL && new_frames == seen; cycle++)
      @(posedge pix_clk_in);
    if (new_frames == seen)
      fail($sformatf("%s: no frame with the new setting within 5 frames", what));
  endtask

  // A write that starts with the vertical blanking at the link input lands 235 link cycles
  // later, inside the 323 cycles of blanking, so every frame is converted with one setting.
  // With must_show the new setting has to change the picture, or the check would prove nothing.
  task automatic change(logic [6:0] address, logic [15:0] value, bit must_show, string what);
    @(blanking_start);
    csc_before = csc_now;
    rgb_before = rgb_now;
    if (address == REG_CTRL)
      rgb_now = (value == CTRL_RGB);
    else
      csc_now[address - REG_CSC_M00] = value;
    if (must_show && !frames_differ(rgb_now, csc_now, rgb_before, csc_before))
      fail($sformatf("%s leaves the test picture unchanged", what));
    spi_write(address, value);
    wait_new_frame(what);
  endtask

  function automatic string csc_name(int index);
    return index < 9 ? $sformatf("CSC_M%0d%0d", index / 3, index % 3) : $sformatf("CSC_OFF%0d", index - 9);
  endfunction

  // Test
  initial begin
    int first = 0;
    int last = CSC_REGISTERS - 1;
    logic [15:0] restarts_before;
    logic [15:0] restarts_after;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));
    csc_now = CSC_RESET;
    csc_before = CSC_RESET;

    // power-on reset, then raster and format while both soft resets hold
    #35;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (100) @(posedge phy_rx_clk);
    foreach (TIMING[i])
      spi_write(REG_H_ACTIVE + 7'(i), 16'(TIMING[i]));
    spi_write(REG_START_FILL, 16'(START_FILL));
    spi_write(REG_CTRL, CTRL_YCBCR | CTRL_LINK_RESET | CTRL_PIX_RESET);
    spi_write(REG_CTRL, CTRL_YCBCR | CTRL_LINK_RESET);
    spi_write(REG_CTRL, CTRL_YCBCR);
    repeat (32) @(posedge phy_rx_clk);

    // traffic with the reset coefficients
    monitor_on = 1'b1;
    fork
      run_source();
    join_none
    wait_new_frame("reset coefficients");
    spi_read(REG_RESTARTS, restarts_before);

    // YCbCr to RGB and back, with coefficients written while RGB ignores them
    change(REG_CTRL, CTRL_RGB, 1'b1, "format RGB");
    change(REG_CSC_M00 + 6, CSC_RESET[6] ^ 16'h0100, 1'b0, "CSC_M20 bit 8 in RGB");
    change(REG_CSC_M00 + 11, CSC_RESET[11] ^ 16'h0001, 1'b0, "CSC_OFF2 bit 0 in RGB");
    change(REG_CTRL, CTRL_YCBCR, 1'b1, "format YCbCr");
    change(REG_CSC_M00 + 6, CSC_RESET[6], 1'b1, "CSC_M20 restored");
    change(REG_CSC_M00 + 11, CSC_RESET[11], 1'b1, "CSC_OFF2 restored");

    // bit walk, registers first to last (0 is CSC_M00, 11 is CSC_OFF2)
    for (int index = first; index <= last; index++) begin
      for (int bit_index = 0; bit_index < (index < 9 ? 14 : 9); bit_index++) begin
        change(REG_CSC_M00 + 7'(index), CSC_RESET[index] ^ 16'(1 << bit_index), 1'b1,
               $sformatf("%s bit %0d flipped", csc_name(index), bit_index));
        change(REG_CSC_M00 + 7'(index), CSC_RESET[index], 1'b1,
               $sformatf("%s bit %0d restored", csc_name(index), bit_index));
      end
    end

    // no FIFO restart
    spi_read(REG_RESTARTS, restarts_after);
    if (restarts_after != restarts_before)
      fail($sformatf("RESTARTS went from %0d to %0d during the test", restarts_before, restarts_after));
    $display("%0d frames shown with a new setting", new_frames);
    finish_run();
  end

endmodule
