// IEEE 1149.1 TAP with IDCODE, BYPASS and the two MBIST instructions, and no boundary register.
// The instruction and data registers shift on the rising edge of TCK and TDO changes on the falling edge.
// MBIST_RUN raises mbist_run_request at Update-IR when bist_mode is high. MBIST_STATUS captures
// the done and fail bits only once the synchronized done_all is high, else zeros, because the
// fail bits are sampled as plain data and are only stable after done_all.
module jtag_tap (
    input  logic       tck,
    input  logic       trst_n,
    input  logic       tms,
    input  logic       tdi,
    output logic       tdo,
    output logic       tdo_enable,

    input  logic       bist_mode,
    output logic       mbist_run_request,
    input  logic       mbist_done_all_sync,
    input  logic [6:0] mbist_done,
    input  logic [6:0] mbist_fail
);

    // Controller states, encoded as in the standard
    localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
    localparam logic [3:0] CAPTURE_DR       = 4'h6;
    localparam logic [3:0] SHIFT_DR         = 4'h2;
    localparam logic [3:0] EXIT1_DR         = 4'h1;
    localparam logic [3:0] PAUSE_DR         = 4'h3;
    localparam logic [3:0] EXIT2_DR         = 4'h0;
    localparam logic [3:0] UPDATE_DR        = 4'h5;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
    localparam logic [3:0] CAPTURE_IR       = 4'hE;
    localparam logic [3:0] SHIFT_IR         = 4'hA;
    localparam logic [3:0] EXIT1_IR         = 4'h9;
    localparam logic [3:0] PAUSE_IR         = 4'hB;
    localparam logic [3:0] EXIT2_IR         = 4'h8;
    localparam logic [3:0] UPDATE_IR        = 4'hD;

    // Instructions
    localparam logic [3:0] IDCODE       = 4'b0001;
    localparam logic [3:0] MBIST_RUN    = 4'b1000;
    localparam logic [3:0] MBIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_CAPTURE   = 4'b0101;

    localparam logic [31:0] IDCODE_VALUE = 32'h5DB8_0001;

    // Version field on metal-programmable ties
    logic [3:0] version;

    revision_code #(
        .WIDTH (4),
        .VALUE (IDCODE_VALUE[31:28])
    ) u_revision (
        .value (version)
    );

    logic [3:0] state;
    logic [3:0] state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Instruction register
    logic [3:0] ir_shift;
    logic [3:0] instruction;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // The instruction is loaded on the rising edge that leaves Update-IR rather than on the
    // falling edge inside it, which keeps every flop here on one edge except TDO. No data
    // register is captured or updated in the half cycle between the two.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // MBIST run request
    // The link side starts a run only on the rising edge of this level, so trst_n, which can
    // only lower it, never starts one. Every IR scan lowers it at Capture-IR, and loading
    // MBIST_RUN keeps it low for at least five TCK cycles, so that each MBIST_RUN gives a new edge.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mbist_run_request <= 1'b0;
        end else if (state == CAPTURE_IR) begin
            mbist_run_request <= 1'b0;
        end else if (state == UPDATE_IR) begin
            mbist_run_request <= (ir_shift == MBIST_RUN) && bist_mode;
        end
    end

    // Data registers
    logic select_idcode;
    logic select_status;
    logic [15:0] status_capture;

    assign select_idcode = (instruction == IDCODE);
    assign select_status = (instruction == MBIST_STATUS);
    assign status_capture = mbist_done_all_sync ? {2'b00, mbist_fail, mbist_done} : 16'h0000;

    logic        bypass_reg;
    logic [31:0] data_shift;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bypass_reg <= 1'b0;
        end else if (state == CAPTURE_DR) begin
            bypass_reg <= 1'b0;
        end else if (state == SHIFT_DR) begin
            bypass_reg <= tdi;
        end
    end

    // IDCODE and MBIST_STATUS share one shift register, TDI enters at bit 31 or bit 15
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= '0;
        end else if (state == CAPTURE_DR && select_idcode) begin
            data_shift <= {version, IDCODE_VALUE[27:0]};
        end else if (state == CAPTURE_DR && select_status) begin
            data_shift <= {16'h0000, status_capture};
        end else if (state == SHIFT_DR && select_idcode) begin
            data_shift <= {tdi, data_shift[31:1]};
        end else if (state == SHIFT_DR && select_status) begin
            data_shift <= {16'h0000, tdi, data_shift[15:1]};
        end
    end

    // TDO on the falling edge
    logic tdo_next;

    always_comb begin
        if (state == SHIFT_IR) begin
            tdo_next = ir_shift[0];
        end else if (select_idcode || select_status) begin
            tdo_next = data_shift[0];
        end else begin
            tdo_next = bypass_reg;
        end
    end

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
            tdo_enable <= 1'b0;
        end else begin
            tdo <= tdo_next;
            tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
        end
    end

endmodule
