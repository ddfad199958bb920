// Register map, link CRC and test pattern for the hdbtrx testbench
package hdbtrx_tb_pkg;

  // Revision in ID[3:0] and the IDCODE version field
  localparam logic [3:0] REVISION = 4'h5;
  localparam logic [15:0] CHIP_ID = {12'hDB0, REVISION};
  localparam logic [31:0] IDCODE = {REVISION, 28'hDB8_0001};

  // register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_EVENTS = 7'h03;
  localparam logic [6:0] REG_CRC_ERRORS = 7'h04;
  localparam logic [6:0] REG_FRAMING_ERRORS = 7'h05;
  localparam logic [6:0] REG_OVERRUNS = 7'h06;
  localparam logic [6:0] REG_RESTARTS = 7'h07;
  localparam logic [6:0] REG_PACKETS = 7'h08;
  localparam logic [6:0] REG_H_ACTIVE = 7'h10;
  localparam logic [6:0] REG_H_FRONT = 7'h11;
  localparam logic [6:0] REG_H_SYNC = 7'h12;
  localparam logic [6:0] REG_H_BACK = 7'h13;
  localparam logic [6:0] REG_V_ACTIVE = 7'h14;
  localparam logic [6:0] REG_V_FRONT = 7'h15;
  localparam logic [6:0] REG_V_SYNC = 7'h16;
  localparam logic [6:0] REG_V_BACK = 7'h17;
  localparam logic [6:0] REG_SYNC_POL = 7'h18;
  localparam logic [6:0] REG_START_FILL = 7'h19;
  localparam logic [6:0] REG_HF_COEF0 = 7'h20;
  localparam logic [6:0] REG_CSC_M00 = 7'h28;
  localparam logic [6:0] REG_CSC_OFF0 = 7'h31;
  localparam logic [6:0] REG_FREQ_NOMINAL_HI = 7'h38;
  localparam logic [6:0] REG_FREQ_NOMINAL_LO = 7'h39;
  localparam logic [6:0] REG_FREQ_RANGE = 7'h3A;
  localparam logic [6:0] REG_LOOP_SHIFTS = 7'h3B;
  localparam logic [6:0] REG_FILL_TARGET = 7'h3C;
  localparam logic [6:0] REG_REACQ_LIMIT = 7'h3D;
  localparam logic [6:0] REG_LOCK_LIMIT = 7'h3E;
  localparam logic [6:0] REG_FREQ_WORD_HI = 7'h40;
  localparam logic [6:0] REG_FREQ_WORD_LO = 7'h41;
  localparam logic [6:0] REG_PHASE_ERROR = 7'h42;
  localparam logic [6:0] REG_FILL = 7'h43;

  // CTRL bits
  localparam int CTRL_LINK_RESET = 1;
  localparam int CTRL_PIX_RESET = 2;
  localparam int CTRL_INTERLACED = 6;

  // STATUS bits
  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_ACQUIRED = 1;
  localparam int STATUS_CLOCK_STOPPED = 2;
  localparam int STATUS_FIFO_RUNNING = 3;
  localparam int STATUS_PIX_IN_RESET = 4;

  // EVENTS bits
  localparam int EVENT_CRC_VIDEO = 0;
  localparam int EVENT_CRC_TS = 1;
  localparam int EVENT_FRAMING = 2;
  localparam int EVENT_OVERRUN = 3;
  localparam int EVENT_OVERFLOW = 4;
  localparam int EVENT_UNDERFLOW = 5;
  localparam int EVENT_LINE_CORRECTED = 6;
  localparam int EVENT_FRAME_MISSING = 7;
  localparam int EVENT_REACQUIRED = 8;

  typedef enum int {ACCESS_NONE, ACCESS_RO, ACCESS_RW, ACCESS_W1C, ACCESS_CLEAR} access_t;

  function automatic access_t register_access(logic [6:0] address);
    case (address) inside
      REG_ID, REG_STATUS, [REG_FREQ_WORD_HI : REG_FILL]: return ACCESS_RO;
      REG_EVENTS: return ACCESS_W1C;
      [REG_CRC_ERRORS : REG_PACKETS]: return ACCESS_CLEAR;
      REG_CTRL, [REG_H_ACTIVE : REG_START_FILL], [7'h20 : 7'h33], [REG_FREQ_NOMINAL_HI : REG_LOCK_LIMIT]: return ACCESS_RW;
      default: return ACCESS_NONE;
    endcase
  endfunction

  // Writable bits of the RW registers. Signed fields read back within their width, not sign-extended.
  function automatic logic [15:0] register_mask(logic [6:0] address);
    case (address) inside
      REG_CTRL: return 16'h0076;
      [REG_H_ACTIVE : REG_H_BACK]: return 16'h0FFF;
      [REG_V_ACTIVE : REG_V_BACK]: return 16'h07FF;
      REG_SYNC_POL: return 16'h0003;
      REG_START_FILL, REG_FILL_TARGET: return 16'h07FF;
      [7'h20 : 7'h27]: return 16'h03FF;
      [7'h28 : 7'h30]: return 16'h3FFF;
      [7'h31 : 7'h33]: return 16'h01FF;
      REG_FREQ_NOMINAL_HI: return 16'h00FF;
      REG_LOOP_SHIFTS: return 16'h0FFF;
      REG_FREQ_NOMINAL_LO, REG_FREQ_RANGE, REG_REACQ_LIMIT, REG_LOCK_LIMIT: return 16'hFFFF;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] register_reset(logic [6:0] address);
    logic [15:0] value;
    case (address)
      REG_ID: value = CHIP_ID;
      REG_CTRL: value = 16'h0006;
      REG_H_ACTIVE: value = 16'd1920;
      REG_H_FRONT: value = 16'd88;
      REG_H_SYNC: value = 16'd44;
      REG_H_BACK: value = 16'd148;
      REG_V_ACTIVE: value = 16'd1080;
      REG_V_FRONT: value = 16'd4;
      REG_V_SYNC: value = 16'd5;
      REG_V_BACK: value = 16'd36;
      REG_START_FILL: value = 16'd256;
      7'h20: value = -16'sd2;
      7'h21: value = 16'd12;
      7'h22: value = -16'sd38;
      7'h23: value = 16'd156;
      7'h24: value = 16'd156;
      7'h25: value = -16'sd38;
      7'h26: value = 16'd12;
      7'h27: value = -16'sd2;
      7'h28: value = 16'd1192;
      7'h29: value = 16'd0;
      7'h2A: value = 16'd1836;
      7'h2B: value = 16'd1192;
      7'h2C: value = -16'sd218;
      7'h2D: value = -16'sd546;
      7'h2E: value = 16'd1192;
      7'h2F: value = 16'd2163;
      7'h30: value = 16'd0;
      7'h31: value = -16'sd16;
      7'h32: value = -16'sd128;
      7'h33: value = -16'sd128;
      REG_FREQ_NOMINAL_HI: value = 16'h0080;
      REG_FREQ_NOMINAL_LO: value = 16'h0000;
      REG_FREQ_RANGE: value = 16'h2000;
      REG_LOOP_SHIFTS: value = 16'h0684;
      REG_FILL_TARGET: value = 16'd512;
      REG_REACQ_LIMIT: value = 16'h1000;
      REG_LOCK_LIMIT: value = 16'h0040;
      default: value = 16'h0000;
    endcase
    if (register_access(address) == ACCESS_RW)
      value = value & register_mask(address);
    return value;
  endfunction

  // CRC-32/BZIP2 step over one 16-bit word, bit 15 first
  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [15:0] word);
    for (int i = 15; i >= 0; i--) begin
      if (crc[31] ^ word[i])
        crc = {crc[30:0], 1'b0} ^ 32'h04C11DB7;
      else
        crc = {crc[30:0], 1'b0};
    end
    return crc;
  endfunction

  // RGB test pattern of the testbench's own traffic
  function automatic logic [23:0] pattern_pixel(int tag, int x, int y);
    logic [31:0] hash;
    hash = 32'(tag) * 32'h9E3779B1 ^ 32'(x) * 32'h85EBCA77 ^ 32'(y) * 32'hC2B2AE3D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[23:0];
  endfunction

endpackage
