// We turn 4:2:0 into 4:2:2 by filtering every chroma sample vertically over the three stored chroma
// lines and, on a line that brings chroma, the incoming one. Output line n leaves in lockstep with
// input line n+1, with its luma from a one-line delay, and after the last line of a field the delayed
// line is drained at one pixel a cycle. Each buffer packs four samples a word, so it is read in the
// cycle of pixel 4a and written in the cycle of pixel 4a+3 or of the line end.
module chroma_resampler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic [1:0]  format,
    input  logic [10:0] v_active,

    input  logic        px_valid,
    input  logic        px_sof,
    input  logic        px_sol,
    input  logic        px_eol,
    input  logic        px_field,
    input  logic        px_chroma,
    input  logic [7:0]  px_c0,
    input  logic [7:0]  px_c1,
    input  logic [7:0]  px_c2,

    output logic        rs_valid,
    output logic        rs_sof,
    output logic        rs_sol,
    output logic        rs_eol,
    output logic        rs_field,
    output logic [7:0]  rs_c0,
    output logic [7:0]  rs_c1,
    output logic [7:0]  rs_c2,

    output logic        luma_en,
    output logic        luma_write,
    output logic [8:0]  luma_addr,
    output logic [31:0] luma_wdata,
    input  logic [31:0] luma_rdata,

    output logic [2:0]  chroma_en,
    output logic [2:0]  chroma_write,
    output logic [8:0]  chroma0_addr,
    output logic [8:0]  chroma1_addr,
    output logic [8:0]  chroma2_addr,
    output logic [31:0] chroma0_wdata,
    output logic [31:0] chroma1_wdata,
    output logic [31:0] chroma2_wdata,
    input  logic [31:0] chroma0_rdata,
    input  logic [31:0] chroma1_rdata,
    input  logic [31:0] chroma2_rdata
);

    localparam logic [1:0] FORMAT_420 = 2'd3;

    // Filter taps, phase A while chroma arrives and phase B on lines without it
    localparam int A_OLDEST   = 1;
    localparam int A_OLDER    = -4;
    localparam int A_NEWEST   = 30;
    localparam int A_INCOMING = 5;
    localparam int B_OLDEST   = -3;
    localparam int B_OLDER    = 14;
    localparam int B_NEWEST   = 21;

    logic resample;

    assign resample = (format == FORMAT_420);

    // Input line tracking
    logic        line_active;
    logic [10:0] line_index;
    logic        line_chroma;
    logic        line_output;
    logic        line_field;
    logic [10:0] x_count;

    logic        sol_now;
    logic [10:0] index_now;
    logic        chroma_now;
    logic        output_now;
    logic        field_now;
    logic [10:0] x_now;
    logic [1:0]  lane_now;
    logic        line_end;
    logic [10:0] line_length;

    assign sol_now = px_valid & px_sol;

    always_comb begin
        if (!sol_now) begin
            index_now = line_index;
        end else if (px_sof) begin
            index_now = '0;
        end else if (line_index == '1) begin
            index_now = line_index;
        end else begin
            index_now = line_index + 11'd1;
        end
    end

    assign chroma_now  = sol_now ? px_chroma : line_chroma;
    assign field_now   = sol_now ? px_field : line_field;
    assign output_now  = sol_now ? (index_now != '0) && (index_now < v_active) : line_output;
    assign x_now       = sol_now ? '0 : x_count;
    assign lane_now    = x_now[1:0];
    assign line_end    = px_eol & (px_valid | line_active);
    assign line_length = px_valid ? x_now + 11'd1 : x_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_active <= 1'b0;
            line_index  <= '0;
            line_chroma <= 1'b0;
            line_output <= 1'b0;
            line_field  <= 1'b0;
            x_count     <= '0;
        end else begin
            if (sol_now) begin
                line_index  <= index_now;
                line_chroma <= px_chroma;
                line_output <= output_now;
                line_field  <= px_field;
            end

            if (px_valid) begin
                x_count <= x_now + 11'd1;
            end

            if (line_end) begin
                line_active <= 1'b0;
            end else if (sol_now) begin
                line_active <= 1'b1;
            end
        end
    end

    // Chroma buffer rotation
    // write_select is the buffer holding the oldest line and takes the next chroma line. stored counts
    // the chroma lines of this field up to three, and taps older than the first line fall back to it.
    logic [1:0] write_select;
    logic [1:0] stored;
    logic [1:0] stored_base;
    logic [1:0] select_newest;
    logic [1:0] select_older;
    logic [1:0] select_oldest;

    assign stored_base = (sol_now && px_sof) ? 2'd0 : stored;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select <= '0;
            stored       <= '0;
        end else if (resample) begin
            if (line_end && chroma_now) begin
                write_select <= (write_select == 2'd2) ? 2'd0 : write_select + 2'd1;
                stored       <= (stored_base == 2'd3) ? 2'd3 : stored_base + 2'd1;
            end else begin
                stored <= stored_base;
            end
        end
    end

    assign select_newest = (write_select == 2'd0) ? 2'd2 : write_select - 2'd1;
    assign select_older  = (stored >= 2'd2) ? ((write_select == 2'd2) ? 2'd0 : write_select + 2'd1) : select_newest;
    assign select_oldest = (stored == 2'd3) ? write_select : select_older;

    // Drain of the last line
    logic        drain_active;
    logic [10:0] drain_x;
    logic [10:0] drain_length;
    logic        drain_field;
    logic        drain_pixel;
    logic        drain_cut;
    logic        write_pending;

    assign drain_cut   = drain_active & px_valid;
    assign drain_pixel = drain_active & ~px_valid & ~write_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_active <= 1'b0;
            drain_x      <= '0;
            drain_length <= '0;
            drain_field  <= 1'b0;
        end else if (!resample) begin
            drain_active <= 1'b0;
        end else if (line_end && (index_now == v_active - 11'd1)) begin
            drain_active <= 1'b1;
            drain_x      <= '0;
            drain_length <= line_length;
            drain_field  <= field_now;
        end else if (drain_cut) begin
            drain_active <= 1'b0;
        end else if (drain_pixel) begin
            drain_x <= drain_x + 11'd1;
            if (drain_x + 11'd1 == drain_length) begin
                drain_active <= 1'b0;
            end
        end
    end

    // Line buffer requests
    // Reads take the cycle of pixel 4a and writes the cycle of pixel 4a+3 or the line end. A line that
    // ends on pixel 4a needs both in one cycle, so its last write waits a cycle and is served from the
    // packing registers. The next line must therefore start at least one cycle after such an end, which
    // the link framing always gives.
    logic        read_request;
    logic        write_request;
    logic        write_chroma;
    logic [8:0]  word_now;
    logic [31:0] luma_pack;
    logic [31:0] chroma_pack;
    logic [31:0] luma_merged;
    logic [31:0] chroma_merged;
    logic        pending_chroma;
    logic [1:0]  pending_select;
    logic [1:0]  lane_read;
    logic [8:0]  last_word;

    assign lane_read = drain_pixel ? drain_x[1:0] : lane_now;
    assign last_word = 9'((x_count - 11'd1) >> 2);

    assign read_request  = resample & ((px_valid & output_now & ~drain_active) | drain_pixel) & (lane_read == 2'd0);
    assign write_request = resample & (px_valid ? (lane_now == 2'd3) | px_eol : line_end & (x_count[1:0] != 2'd0));
    assign write_chroma  = chroma_now;
    assign word_now      = px_valid ? x_now[10:2] : last_word;

    always_comb begin
        luma_merged   = luma_pack;
        chroma_merged = chroma_pack;
        if (px_valid) begin
            case (lane_now)
                2'd0: begin
                    luma_merged[7:0]   = px_c0;
                    chroma_merged[7:0] = px_c1;
                end
                2'd1: begin
                    luma_merged[15:8]   = px_c0;
                    chroma_merged[15:8] = px_c1;
                end
                2'd2: begin
                    luma_merged[23:16]   = px_c0;
                    chroma_merged[23:16] = px_c1;
                end
                default: begin
                    luma_merged[31:24]   = px_c0;
                    chroma_merged[31:24] = px_c1;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            luma_pack   <= '0;
            chroma_pack <= '0;
        end else if (resample && px_valid) begin
            luma_pack <= luma_merged;
            if (chroma_now) begin
                chroma_pack <= chroma_merged;
            end
        end
    end

    logic [8:0]  memory_addr;
    logic [31:0] chroma_wdata;
    logic [8:0]  read_word;

    assign read_word = drain_pixel ? drain_x[10:2] : x_now[10:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_addr    <= '0;
            luma_en        <= 1'b0;
            luma_write     <= 1'b0;
            luma_wdata     <= '0;
            chroma_en      <= '0;
            chroma_write   <= '0;
            chroma_wdata   <= '0;
            write_pending  <= 1'b0;
            pending_chroma <= 1'b0;
            pending_select <= '0;
        end else begin
            luma_en      <= 1'b0;
            luma_write   <= 1'b0;
            chroma_en    <= '0;
            chroma_write <= '0;

            if (read_request) begin
                memory_addr <= read_word;
                luma_en     <= 1'b1;
                chroma_en   <= 3'b111;
            end else if (write_request) begin
                memory_addr <= word_now;
                luma_en     <= 1'b1;
                luma_write  <= 1'b1;
                luma_wdata  <= luma_merged;
                if (write_chroma) begin
                    chroma_en[write_select]    <= 1'b1;
                    chroma_write[write_select] <= 1'b1;
                    chroma_wdata               <= chroma_merged;
                end
            end else if (write_pending) begin
                memory_addr <= last_word;
                luma_en     <= 1'b1;
                luma_write  <= 1'b1;
                luma_wdata  <= luma_pack;
                if (pending_chroma) begin
                    chroma_en[pending_select]    <= 1'b1;
                    chroma_write[pending_select] <= 1'b1;
                    chroma_wdata                 <= chroma_pack;
                end
            end

            if (read_request && write_request) begin
                write_pending  <= 1'b1;
                pending_chroma <= write_chroma;
                pending_select <= write_select;
            end else if (!read_request) begin
                write_pending <= 1'b0;
            end
        end
    end

    assign luma_addr     = memory_addr;
    assign chroma0_addr  = memory_addr;
    assign chroma1_addr  = memory_addr;
    assign chroma2_addr  = memory_addr;
    assign chroma0_wdata = chroma_wdata;
    assign chroma1_wdata = chroma_wdata;
    assign chroma2_wdata = chroma_wdata;

    // Pixel events entering the pipeline
    logic       event_valid;
    logic       event_sof;
    logic       event_sol;
    logic       event_eol;
    logic       event_field;
    logic       event_resample;
    logic       event_read;
    logic       event_phase_a;
    logic       event_drain;
    logic [1:0] event_lane;

    always_comb begin
        event_valid    = px_valid;
        event_sof      = px_sof;
        event_sol      = px_sol;
        event_eol      = px_eol;
        event_field    = px_field;
        event_resample = resample;
        event_read     = read_request;
        event_phase_a  = chroma_now;
        event_drain    = 1'b0;
        event_lane     = lane_read;

        if (resample) begin
            if (drain_active) begin
                event_valid   = drain_pixel;
                event_sof     = 1'b0;
                event_sol     = drain_pixel & (drain_x == '0);
                event_eol     = drain_cut | (drain_pixel & (drain_x + 11'd1 == drain_length));
                event_field   = drain_field;
                event_phase_a = 1'b1;
                event_drain   = 1'b1;
            end else begin
                event_valid = px_valid & output_now;
                event_sof   = sol_now & output_now & (index_now == 11'd1);
                event_sol   = sol_now & output_now;
                event_eol   = line_end & output_now;
                event_field = field_now;
            end
        end
    end

    // Pipeline to the read data
    // Stage 3 sees the read data of a request made at stage 0.
    logic       stage_valid    [1:6];
    logic       stage_sof      [1:6];
    logic       stage_sol      [1:6];
    logic       stage_eol      [1:6];
    logic       stage_field    [1:6];
    logic       stage_resample [1:6];
    logic [7:0] stage_c0       [1:6];
    logic [7:0] stage_c1       [1:6];
    logic [7:0] stage_c2       [1:6];
    logic       stage_read     [1:3];
    logic       stage_phase_a  [1:5];
    logic       stage_drain    [1:3];
    logic [1:0] stage_lane     [1:3];
    logic [1:0] stage_newest   [1:3];
    logic [1:0] stage_older    [1:3];
    logic [1:0] stage_oldest   [1:3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 1; i <= 3; i++) begin
                stage_read[i]   <= 1'b0;
                stage_drain[i]  <= 1'b0;
                stage_lane[i]   <= '0;
                stage_newest[i] <= '0;
                stage_older[i]  <= '0;
                stage_oldest[i] <= '0;
            end
        end else begin
            stage_read[1]   <= event_read;
            stage_drain[1]  <= event_drain;
            stage_lane[1]   <= event_lane;
            stage_newest[1] <= select_newest;
            stage_older[1]  <= select_older;
            stage_oldest[1] <= select_oldest;
            for (int i = 2; i <= 3; i++) begin
                stage_read[i]   <= stage_read[i-1];
                stage_drain[i]  <= stage_drain[i-1];
                stage_lane[i]   <= stage_lane[i-1];
                stage_newest[i] <= stage_newest[i-1];
                stage_older[i]  <= stage_older[i-1];
                stage_oldest[i] <= stage_oldest[i-1];
            end
        end
    end

    // Byte selection at stage 3
    // The word is used straight from the wrapper on its first pixel and kept for the other three.
    logic [23:0] luma_hold;
    logic [23:0] chroma_hold [3];
    logic [31:0] chroma_rdata [3];
    logic [31:0] luma_word;
    logic [31:0] chroma_word [3];
    logic [7:0]  luma_byte;
    logic [7:0]  chroma_byte [3];
    logic [7:0]  tap_newest;
    logic [7:0]  tap_older;
    logic [7:0]  tap_oldest;
    logic [7:0]  tap_incoming;

    assign chroma_rdata[0] = chroma0_rdata;
    assign chroma_rdata[1] = chroma1_rdata;
    assign chroma_rdata[2] = chroma2_rdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            luma_hold <= '0;
            for (int b = 0; b < 3; b++) begin
                chroma_hold[b] <= '0;
            end
        end else if (stage_read[3]) begin
            luma_hold <= luma_rdata[31:8];
            for (int b = 0; b < 3; b++) begin
                chroma_hold[b] <= chroma_rdata[b][31:8];
            end
        end
    end

    assign luma_word = stage_read[3] ? luma_rdata : {luma_hold, 8'd0};
    assign luma_byte = luma_word[stage_lane[3]*8 +: 8];

    always_comb begin
        for (int b = 0; b < 3; b++) begin
            chroma_word[b] = stage_read[3] ? chroma_rdata[b] : {chroma_hold[b], 8'd0};
            chroma_byte[b] = chroma_word[b][stage_lane[3]*8 +: 8];
        end
    end

    assign tap_newest   = chroma_byte[stage_newest[3]];
    assign tap_older    = chroma_byte[stage_older[3]];
    assign tap_oldest   = chroma_byte[stage_oldest[3]];
    assign tap_incoming = stage_drain[3] ? tap_newest : stage_c1[3];

    // Taps at stage 4
    logic [7:0] newest;
    logic [7:0] older;
    logic [7:0] oldest;
    logic [7:0] incoming;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest   <= '0;
            older    <= '0;
            oldest   <= '0;
            incoming <= '0;
        end else begin
            newest   <= tap_newest;
            older    <= tap_older;
            oldest   <= tap_oldest;
            incoming <= tap_incoming;
        end
    end

    // Weighted taps at stage 5
    logic signed [14:0] term_oldest;
    logic signed [14:0] term_older;
    logic signed [14:0] term_newest;
    logic signed [14:0] term_incoming;
    logic signed [14:0] oldest_wide;
    logic signed [14:0] older_wide;
    logic signed [14:0] newest_wide;
    logic signed [14:0] incoming_wide;

    assign oldest_wide   = $signed({7'd0, oldest});
    assign older_wide    = $signed({7'd0, older});
    assign newest_wide   = $signed({7'd0, newest});
    assign incoming_wide = $signed({7'd0, incoming});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_oldest   <= '0;
            term_older    <= '0;
            term_newest   <= '0;
            term_incoming <= '0;
        end else if (stage_phase_a[4]) begin
            term_oldest   <= 15'(A_OLDEST * oldest_wide);
            term_older    <= 15'(A_OLDER * older_wide);
            term_newest   <= 15'(A_NEWEST * newest_wide);
            term_incoming <= 15'(A_INCOMING * incoming_wide);
        end else begin
            term_oldest   <= 15'(B_OLDEST * oldest_wide);
            term_older    <= 15'(B_OLDER * older_wide);
            term_newest   <= 15'(B_NEWEST * newest_wide);
            term_incoming <= '0;
        end
    end

    // Sum and rounding at stage 6
    logic signed [9:0] scaled;
    logic [7:0]        filtered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled <= '0;
        end else begin
            scaled <= 10'((term_oldest + term_older + term_newest + term_incoming + 15'sd16) >>> 5);
        end
    end

    // Clamp
    always_comb begin
        if (scaled < 0) begin
            filtered = 8'd0;
        end else if (scaled > 10'sd255) begin
            filtered = 8'd255;
        end else begin
            filtered = scaled[7:0];
        end
    end

    // Stream pipeline
    // Luma replaces c0 at stage 4 when resampling, and the filtered chroma replaces c1 at the output.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 1; i <= 6; i++) begin
                stage_valid[i]    <= 1'b0;
                stage_sof[i]      <= 1'b0;
                stage_sol[i]      <= 1'b0;
                stage_eol[i]      <= 1'b0;
                stage_field[i]    <= 1'b0;
                stage_resample[i] <= 1'b0;
                stage_c0[i]       <= '0;
                stage_c1[i]       <= '0;
                stage_c2[i]       <= '0;
            end
            for (int i = 1; i <= 5; i++) begin
                stage_phase_a[i] <= 1'b0;
            end
        end else begin
            stage_valid[1]    <= event_valid;
            stage_sof[1]      <= event_sof;
            stage_sol[1]      <= event_sol;
            stage_eol[1]      <= event_eol;
            stage_field[1]    <= event_field;
            stage_resample[1] <= event_resample;
            stage_phase_a[1]  <= event_phase_a;
            stage_c0[1]       <= px_c0;
            stage_c1[1]       <= px_c1;
            stage_c2[1]       <= px_c2;

            for (int i = 2; i <= 6; i++) begin
                stage_valid[i]    <= stage_valid[i-1];
                stage_sof[i]      <= stage_sof[i-1];
                stage_sol[i]      <= stage_sol[i-1];
                stage_eol[i]      <= stage_eol[i-1];
                stage_field[i]    <= stage_field[i-1];
                stage_resample[i] <= stage_resample[i-1];
                stage_c0[i]       <= stage_c0[i-1];
                stage_c1[i]       <= stage_c1[i-1];
                stage_c2[i]       <= stage_c2[i-1];
            end
            for (int i = 2; i <= 5; i++) begin
                stage_phase_a[i] <= stage_phase_a[i-1];
            end

            if (stage_resample[3]) begin
                stage_c0[4] <= luma_byte;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rs_valid <= 1'b0;
            rs_sof   <= 1'b0;
            rs_sol   <= 1'b0;
            rs_eol   <= 1'b0;
            rs_field <= 1'b0;
            rs_c0    <= '0;
            rs_c1    <= '0;
            rs_c2    <= '0;
        end else begin
            rs_valid <= stage_valid[6];
            rs_sof   <= stage_sof[6];
            rs_sol   <= stage_sol[6];
            rs_eol   <= stage_eol[6];
            rs_field <= stage_field[6];
            rs_c0    <= stage_c0[6];
            rs_c1    <= stage_resample[6] ? filtered : stage_c1[6];
            rs_c2    <= stage_resample[6] ? 8'd0 : stage_c2[6];
        end
    end

endmodule
