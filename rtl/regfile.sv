// Control and status registers behind the SPI target. Every setting register has its own clock
// gate, opened by a write to its address, so its flops load the write data without an enable mux.
// Event bits are sticky and cleared by writing 1, and counters clear on any write, with a
// same-cycle event or increment taking effect after the clear. Read data is registered on
// reg_read and held until the next read.
module regfile (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // Register access
    input  logic        reg_write,
    input  logic        reg_read,
    input  logic [6:0]  reg_address,
    input  logic [15:0] reg_write_data,
    output logic [15:0] reg_read_data,

    // Control
    output logic        ctrl_link_reset,
    output logic        ctrl_pix_reset,
    output logic [1:0]  format,
    output logic        interlaced,

    // Raster timing
    output logic [11:0] h_active,
    output logic [11:0] h_front,
    output logic [11:0] h_sync,
    output logic [11:0] h_back,
    output logic [10:0] v_active,
    output logic [10:0] v_front,
    output logic [10:0] v_sync,
    output logic [10:0] v_back,
    output logic        hsync_invert,
    output logic        vsync_invert,
    output logic [10:0] start_fill,

    // Horizontal filter coefficients
    output logic [9:0]  hf_coef0,
    output logic [9:0]  hf_coef1,
    output logic [9:0]  hf_coef2,
    output logic [9:0]  hf_coef3,
    output logic [9:0]  hf_coef4,
    output logic [9:0]  hf_coef5,
    output logic [9:0]  hf_coef6,
    output logic [9:0]  hf_coef7,

    // Color converter matrix and offsets
    output logic [13:0] csc_m00,
    output logic [13:0] csc_m01,
    output logic [13:0] csc_m02,
    output logic [13:0] csc_m10,
    output logic [13:0] csc_m11,
    output logic [13:0] csc_m12,
    output logic [13:0] csc_m20,
    output logic [13:0] csc_m21,
    output logic [13:0] csc_m22,
    output logic [8:0]  csc_off0,
    output logic [8:0]  csc_off1,
    output logic [8:0]  csc_off2,

    // DPLL settings
    output logic [23:0] freq_nominal,
    output logic [15:0] freq_range,
    output logic [3:0]  kp_shift,
    output logic [3:0]  ki_shift,
    output logic [3:0]  kf_shift,
    output logic [10:0] fill_target,
    output logic [15:0] reacq_limit,
    output logic [15:0] lock_limit,

    // Status levels
    input  logic        dpll_locked,
    input  logic        dpll_acquired,
    input  logic        pix_clock_stopped,
    input  logic        fifo_running,
    input  logic        pix_side_in_reset,
    input  logic [23:0] freq_word,
    input  logic [15:0] phase_error,
    input  logic [10:0] fill_words,

    // Event strobes
    input  logic        crc_error_video,
    input  logic        crc_error_ts,
    input  logic        framing_error,
    input  logic        overrun,
    input  logic        overflow,
    input  logic        underflow,
    input  logic        line_corrected,
    input  logic        frame_missing,
    input  logic        reacquired,
    input  logic        restart,
    input  logic        packet_ok
);

    // Addresses
    localparam logic [6:0] ADDR_ID             = 7'h00;
    localparam logic [6:0] ADDR_CTRL           = 7'h01;
    localparam logic [6:0] ADDR_STATUS         = 7'h02;
    localparam logic [6:0] ADDR_EVENTS         = 7'h03;
    localparam logic [6:0] ADDR_CRC_ERRORS     = 7'h04;
    localparam logic [6:0] ADDR_FRAMING_ERRORS = 7'h05;
    localparam logic [6:0] ADDR_OVERRUNS       = 7'h06;
    localparam logic [6:0] ADDR_RESTARTS       = 7'h07;
    localparam logic [6:0] ADDR_PACKETS        = 7'h08;
    localparam logic [6:0] ADDR_FREQ_WORD_HI   = 7'h40;
    localparam logic [6:0] ADDR_FREQ_WORD_LO   = 7'h41;
    localparam logic [6:0] ADDR_PHASE_ERROR    = 7'h42;
    localparam logic [6:0] ADDR_FILL           = 7'h43;

    localparam logic [15:0] CHIP_ID    = 16'hDB05;
    localparam logic [15:0] CTRL_RESET = 16'h0006;

    // Revision bits on metal-programmable ties
    logic [3:0] revision;

    revision_code #(
        .WIDTH (4),
        .VALUE (CHIP_ID[3:0])
    ) u_revision (
        .value (revision)
    );

    // Setting registers, one entry per address: {address, implemented bits, reset value}
    // Signed fields are stored as two's complement in their own width (-38 is 10'h3DA).
    localparam int SETTINGS = 37;

    function automatic logic [38:0] setting_entry(input int index);
        case (index)
            0:       setting_entry = {7'h10, 16'h0FFF, 16'd1920};
            1:       setting_entry = {7'h11, 16'h0FFF, 16'd88};
            2:       setting_entry = {7'h12, 16'h0FFF, 16'd44};
            3:       setting_entry = {7'h13, 16'h0FFF, 16'd148};
            4:       setting_entry = {7'h14, 16'h07FF, 16'd1080};
            5:       setting_entry = {7'h15, 16'h07FF, 16'd4};
            6:       setting_entry = {7'h16, 16'h07FF, 16'd5};
            7:       setting_entry = {7'h17, 16'h07FF, 16'd36};
            8:       setting_entry = {7'h18, 16'h0003, 16'h0000};
            9:       setting_entry = {7'h19, 16'h07FF, 16'd256};
            10:      setting_entry = {7'h20, 16'h03FF, 16'h03FE};
            11:      setting_entry = {7'h21, 16'h03FF, 16'h000C};
            12:      setting_entry = {7'h22, 16'h03FF, 16'h03DA};
            13:      setting_entry = {7'h23, 16'h03FF, 16'h009C};
            14:      setting_entry = {7'h24, 16'h03FF, 16'h009C};
            15:      setting_entry = {7'h25, 16'h03FF, 16'h03DA};
            16:      setting_entry = {7'h26, 16'h03FF, 16'h000C};
            17:      setting_entry = {7'h27, 16'h03FF, 16'h03FE};
            18:      setting_entry = {7'h28, 16'h3FFF, 16'h04A8};
            19:      setting_entry = {7'h29, 16'h3FFF, 16'h0000};
            20:      setting_entry = {7'h2A, 16'h3FFF, 16'h072C};
            21:      setting_entry = {7'h2B, 16'h3FFF, 16'h04A8};
            22:      setting_entry = {7'h2C, 16'h3FFF, 16'h3F26};
            23:      setting_entry = {7'h2D, 16'h3FFF, 16'h3DDE};
            24:      setting_entry = {7'h2E, 16'h3FFF, 16'h04A8};
            25:      setting_entry = {7'h2F, 16'h3FFF, 16'h0873};
            26:      setting_entry = {7'h30, 16'h3FFF, 16'h0000};
            27:      setting_entry = {7'h31, 16'h01FF, 16'h01F0};
            28:      setting_entry = {7'h32, 16'h01FF, 16'h0180};
            29:      setting_entry = {7'h33, 16'h01FF, 16'h0180};
            30:      setting_entry = {7'h38, 16'h00FF, 16'h0080};
            31:      setting_entry = {7'h39, 16'hFFFF, 16'h0000};
            32:      setting_entry = {7'h3A, 16'hFFFF, 16'h2000};
            33:      setting_entry = {7'h3B, 16'h0FFF, 16'h0684};
            34:      setting_entry = {7'h3C, 16'h07FF, 16'd512};
            35:      setting_entry = {7'h3D, 16'hFFFF, 16'h1000};
            36:      setting_entry = {7'h3E, 16'hFFFF, 16'h0040};
            default: setting_entry = '0;
        endcase
    endfunction

    logic [15:0] setting      [SETTINGS];
    logic [15:0] setting_read [SETTINGS];

    // Gated setting registers
    for (genvar index = 0; index < SETTINGS; index++) begin : g_setting
        localparam logic [38:0] ENTRY       = setting_entry(index);
        localparam logic [6:0]  ADDRESS     = ENTRY[38:32];
        localparam logic [15:0] MASK        = ENTRY[31:16];
        localparam logic [15:0] RESET_VALUE = ENTRY[15:0];

        logic        selected;
        logic        gated_clk;
        logic [15:0] value;

        assign selected = (reg_address == ADDRESS);

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (reg_write && selected),
            .test_enable (scan_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= RESET_VALUE;
            end else begin
                value <= reg_write_data & MASK;
            end
        end

        assign setting[index] = value;
        assign setting_read[index] = selected ? value : 16'h0000;
    end

    // Setting fields
    assign h_active     = setting[0][11:0];
    assign h_front      = setting[1][11:0];
    assign h_sync       = setting[2][11:0];
    assign h_back       = setting[3][11:0];
    assign v_active     = setting[4][10:0];
    assign v_front      = setting[5][10:0];
    assign v_sync       = setting[6][10:0];
    assign v_back       = setting[7][10:0];
    assign hsync_invert = setting[8][0];
    assign vsync_invert = setting[8][1];
    assign start_fill   = setting[9][10:0];

    assign hf_coef0 = setting[10][9:0];
    assign hf_coef1 = setting[11][9:0];
    assign hf_coef2 = setting[12][9:0];
    assign hf_coef3 = setting[13][9:0];
    assign hf_coef4 = setting[14][9:0];
    assign hf_coef5 = setting[15][9:0];
    assign hf_coef6 = setting[16][9:0];
    assign hf_coef7 = setting[17][9:0];

    assign csc_m00  = setting[18][13:0];
    assign csc_m01  = setting[19][13:0];
    assign csc_m02  = setting[20][13:0];
    assign csc_m10  = setting[21][13:0];
    assign csc_m11  = setting[22][13:0];
    assign csc_m12  = setting[23][13:0];
    assign csc_m20  = setting[24][13:0];
    assign csc_m21  = setting[25][13:0];
    assign csc_m22  = setting[26][13:0];
    assign csc_off0 = setting[27][8:0];
    assign csc_off1 = setting[28][8:0];
    assign csc_off2 = setting[29][8:0];

    assign freq_nominal = {setting[30][7:0], setting[31]};
    assign freq_range   = setting[32];
    assign kp_shift     = setting[33][3:0];
    assign ki_shift     = setting[33][7:4];
    assign kf_shift     = setting[33][11:8];
    assign fill_target  = setting[34][10:0];
    assign reacq_limit  = setting[35];
    assign lock_limit   = setting[36];

    // Control register
    logic [15:0] control;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= CTRL_RESET;
        end else if (reg_write && (reg_address == ADDR_CTRL)) begin
            control <= reg_write_data & 16'h0076;
        end
    end

    assign ctrl_link_reset = control[1];
    assign ctrl_pix_reset  = control[2];
    assign format          = control[5:4];
    assign interlaced      = control[6];

    // Sticky events
    logic [8:0] events;
    logic [8:0] event_in;
    logic [8:0] event_clear;

    assign event_in = {reacquired, frame_missing, line_corrected, underflow, overflow,
                       overrun, framing_error, crc_error_ts, crc_error_video};
    assign event_clear = (reg_write && (reg_address == ADDR_EVENTS)) ? reg_write_data[8:0] : 9'h000;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events <= '0;
        end else begin
            events <= (events & ~event_clear) | event_in;
        end
    end

    // Error counters
    logic [15:0] crc_errors;
    logic [15:0] framing_errors;
    logic [15:0] overruns;
    logic [15:0] restarts;
    logic [15:0] packets;
    logic [1:0]  crc_increment;
    logic [16:0] crc_sum;

    assign crc_increment = {1'b0, crc_error_video} + {1'b0, crc_error_ts};
    assign crc_sum = {1'b0, crc_errors} + {15'd0, crc_increment};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_errors <= '0;
        end else if (reg_write && (reg_address == ADDR_CRC_ERRORS)) begin
            crc_errors <= {14'd0, crc_increment};
        end else if (crc_sum[16]) begin
            crc_errors <= 16'hFFFF;
        end else begin
            crc_errors <= crc_sum[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing_errors <= '0;
        end else if (reg_write && (reg_address == ADDR_FRAMING_ERRORS)) begin
            framing_errors <= {15'd0, framing_error};
        end else if (framing_error && (framing_errors != 16'hFFFF)) begin
            framing_errors <= framing_errors + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overruns <= '0;
        end else if (reg_write && (reg_address == ADDR_OVERRUNS)) begin
            overruns <= {15'd0, overrun};
        end else if (overrun && (overruns != 16'hFFFF)) begin
            overruns <= overruns + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restarts <= '0;
        end else if (reg_write && (reg_address == ADDR_RESTARTS)) begin
            restarts <= {15'd0, restart};
        end else if (restart && (restarts != 16'hFFFF)) begin
            restarts <= restarts + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packets <= '0;
        end else if (reg_write && (reg_address == ADDR_PACKETS)) begin
            packets <= {15'd0, packet_ok};
        end else if (packet_ok) begin
            packets <= packets + 16'd1;
        end
    end

    // Read multiplexer
    logic [15:0] read_value;

    always_comb begin
        read_value = 16'h0000;
        case (reg_address)
            ADDR_ID:             read_value = {CHIP_ID[15:4], revision};
            ADDR_CTRL:           read_value = control;
            ADDR_STATUS:         read_value = {11'd0, pix_side_in_reset, fifo_running, pix_clock_stopped,
                                               dpll_acquired, dpll_locked};
            ADDR_EVENTS:         read_value = {7'd0, events};
            ADDR_CRC_ERRORS:     read_value = crc_errors;
            ADDR_FRAMING_ERRORS: read_value = framing_errors;
            ADDR_OVERRUNS:       read_value = overruns;
            ADDR_RESTARTS:       read_value = restarts;
            ADDR_PACKETS:        read_value = packets;
            ADDR_FREQ_WORD_HI:   read_value = {8'd0, freq_word[23:16]};
            ADDR_FREQ_WORD_LO:   read_value = freq_word[15:0];
            ADDR_PHASE_ERROR:    read_value = phase_error;
            ADDR_FILL:           read_value = {5'd0, fill_words};
            default: begin
                for (int index = 0; index < SETTINGS; index++) begin
                    read_value = read_value | setting_read[index];
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_read_data <= '0;
        end else if (reg_read) begin
            reg_read_data <= read_value;
        end
    end

endmodule
