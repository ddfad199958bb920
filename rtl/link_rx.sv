// Receives the PHY's 16-bit stream. Words are captured straight from the pads, framed by idle
// runs and the header length, and run through a CRC-32/BZIP2 register at one word per cycle.
// Video payload goes out as it arrives, while a timestamp is released only when the residue
// check after its last CRC word passes, which happens three clock edges after the pad.
module link_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        phy_rx_dv,
    input  logic [15:0] phy_rx_data,

    output logic        pay_valid,
    output logic [15:0] pay_data,
    output logic        pay_first,
    output logic        pay_last,
    output logic        line_abort,
    output logic        hdr_sof,
    output logic        hdr_field,
    output logic        hdr_chroma,
    output logic [10:0] hdr_line,

    output logic        ts_valid,
    output logic [31:0] ts_count,
    output logic        ts_last_word,

    output logic        crc_error_video,
    output logic        crc_error_ts,
    output logic        framing_error,
    output logic        packet_ok
);

    localparam logic [3:0]  TYPE_VIDEO     = 4'h1;
    localparam logic [3:0]  TYPE_TIMESTAMP = 4'h2;
    localparam logic [31:0] CRC_POLY       = 32'h04C1_1DB7;
    localparam logic [31:0] CRC_INIT       = 32'hFFFF_FFFF;
    localparam logic [31:0] CRC_RESIDUE    = 32'hC704_DD7B;
    localparam logic [4:0]  ABORT_RUN      = 5'd15;

    typedef enum logic [1:0] {
        HEADER1,
        PAYLOAD,
        CRC_HIGH,
        CRC_LOW
    } phase_t;

    // CRC over one word, bit 15 first
    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [15:0] data);
        logic [31:0] state;
        logic        feedback;
        state = crc;
        for (int i = 15; i >= 0; i--) begin
            feedback = state[31] ^ data[i];
            state = {state[30:0], 1'b0} ^ (CRC_POLY & {32{feedback}});
        end
        return state;
    endfunction

    // Port registers, nothing in front of them
    logic        rx_dv_reg;
    logic [15:0] rx_data_reg;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_dv_reg   <= 1'b0;
            rx_data_reg <= '0;
        end else begin
            rx_dv_reg   <= phy_rx_dv;
            rx_data_reg <= phy_rx_data;
        end
    end

    // Word classification
    logic [4:0]  idle_run;
    logic        in_packet;
    logic        stray_seen;
    phase_t      phase;
    logic [3:0]  packet_type;
    logic [11:0] payload_left;
    logic        payload_started;

    logic idle_done;
    logic header_word;
    logic packet_word;
    logic stray_word;
    logic abort;
    logic is_video;
    logic is_timestamp;
    logic video_payload_word;
    logic timestamp_payload_word;

    // idle_run counts the idle cycles before this one and stops at 16
    assign idle_done              = idle_run[4];
    assign header_word            = rx_dv_reg & ~in_packet & idle_done;
    assign packet_word            = rx_dv_reg & in_packet;
    assign stray_word             = rx_dv_reg & ~in_packet & ~idle_done;
    assign abort                  = in_packet & ~rx_dv_reg & (idle_run == ABORT_RUN);
    assign is_video               = (packet_type == TYPE_VIDEO);
    assign is_timestamp           = (packet_type == TYPE_TIMESTAMP);
    assign video_payload_word     = packet_word & (phase == PAYLOAD) & is_video;
    assign timestamp_payload_word = packet_word & (phase == PAYLOAD) & is_timestamp;
    assign ts_last_word           = packet_word & (phase == CRC_LOW) & is_timestamp;

    // Framing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_run        <= '0;
            in_packet       <= 1'b0;
            stray_seen      <= 1'b0;
            phase           <= HEADER1;
            packet_type     <= '0;
            payload_left    <= '0;
            payload_started <= 1'b0;
        end else begin
            if (rx_dv_reg) begin
                idle_run <= '0;
            end else if (!idle_done) begin
                idle_run <= idle_run + 5'd1;
            end

            if (stray_word) begin
                stray_seen <= 1'b1;
            end else if (idle_done) begin
                stray_seen <= 1'b0;
            end

            if (header_word) begin
                in_packet       <= 1'b1;
                phase           <= HEADER1;
                packet_type     <= rx_data_reg[15:12];
                payload_left    <= rx_data_reg[11:0];
                payload_started <= 1'b0;
            end else if (abort) begin
                in_packet <= 1'b0;
            end else if (packet_word) begin
                case (phase)
                    HEADER1: begin
                        if (payload_left == '0) begin
                            phase <= CRC_HIGH;
                        end else begin
                            phase <= PAYLOAD;
                        end
                    end
                    PAYLOAD: begin
                        payload_left    <= payload_left - 12'd1;
                        payload_started <= 1'b1;
                        if (payload_left == 12'd1) begin
                            phase <= CRC_HIGH;
                        end
                    end
                    CRC_HIGH: begin
                        phase <= CRC_LOW;
                    end
                    default: begin
                        in_packet <= 1'b0;
                    end
                endcase
            end
        end
    end

    // CRC register
    // It is reloaded in every cycle outside a packet and in the cycle that aborts one, so it
    // already holds the initial value when a header arrives and the loop needs no start mux
    // in front of the XOR trees.
    logic [31:0] crc_reg;
    logic        check_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_reg       <= CRC_INIT;
            check_pending <= 1'b0;
        end else begin
            if (header_word | packet_word) begin
                crc_reg <= crc_step(crc_reg, rx_data_reg);
            end else if (!in_packet | abort) begin
                crc_reg <= CRC_INIT;
            end
            check_pending <= packet_word & (phase == CRC_LOW);
        end
    end

    // Video payload and header
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pay_valid  <= 1'b0;
            pay_data   <= '0;
            pay_first  <= 1'b0;
            pay_last   <= 1'b0;
            line_abort <= 1'b0;
            hdr_sof    <= 1'b0;
            hdr_field  <= 1'b0;
            hdr_chroma <= 1'b0;
            hdr_line   <= '0;
        end else begin
            pay_valid  <= video_payload_word;
            pay_first  <= video_payload_word & ~payload_started;
            pay_last   <= video_payload_word & (payload_left == 12'd1);
            line_abort <= abort & is_video & (phase == PAYLOAD) & payload_started;
            if (video_payload_word) begin
                pay_data <= rx_data_reg;
            end
            if (packet_word & (phase == HEADER1) & is_video) begin
                hdr_sof    <= rx_data_reg[15];
                hdr_field  <= rx_data_reg[14];
                hdr_chroma <= rx_data_reg[13];
                hdr_line   <= rx_data_reg[10:0];
            end
        end
    end

    // Timestamp count
    logic [31:0] ts_shift;
    logic        ts_shift_clk;

    clock_gate u_ts_shift_gate (
        .clk         (clk),
        .enable      (timestamp_payload_word),
        .test_enable (scan_mode),
        .gated_clk   (ts_shift_clk)
    );

    always_ff @(posedge ts_shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            ts_shift <= '0;
        end else begin
            ts_shift <= {ts_shift[15:0], rx_data_reg};
        end
    end

    // Residue check
    // ts_valid and packet_ok of a timestamp rise in the same cycle, which the back-channel uses
    // to tell video packets from timestamps.
    logic residue_ok;
    logic ts_release;
    logic ts_count_clk;

    assign residue_ok = (crc_reg == CRC_RESIDUE);
    assign ts_release = check_pending & is_timestamp & residue_ok;

    clock_gate u_ts_count_gate (
        .clk         (clk),
        .enable      (ts_release),
        .test_enable (scan_mode),
        .gated_clk   (ts_count_clk)
    );

    always_ff @(posedge ts_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            ts_count <= '0;
        end else begin
            ts_count <= ts_shift;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ts_valid        <= 1'b0;
            crc_error_video <= 1'b0;
            crc_error_ts    <= 1'b0;
            packet_ok       <= 1'b0;
            framing_error   <= 1'b0;
        end else begin
            ts_valid        <= ts_release;
            crc_error_video <= check_pending & is_video & ~residue_ok;
            crc_error_ts    <= check_pending & is_timestamp & ~residue_ok;
            packet_ok       <= check_pending & (is_video | is_timestamp) & residue_ok;
            framing_error   <= abort | (stray_word & ~stray_seen);
        end
    end

endmodule
