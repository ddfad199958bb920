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
    output logic [3:0]  luma_byte_mask,
    input  logic [31:0] luma_rdata,

    output logic [2:0]  chroma_en,
    output logic [2:0]  chroma_write,
    output logic [8:0]  chroma0_addr,
    output logic [8:0]  chroma1_addr,
    output logic [8:0]  chroma2_addr,
    output logic [31:0] chroma0_wdata,
    output logic [31:0] chroma1_wdata,
    output logic [31:0] chroma2_wdata,
    output logic [3:0]  chroma0_byte_mask,
    output logic [3:0]  chroma1_byte_mask,
    output logic [3:0]  chroma2_byte_mask,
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
        end else if (line_end) begin
            line_active <= 1'b0;
        end else if (sol_now) begin
            line_active <= 1'b1;
        end
    end

    logic line_clk;

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (sol_now),
        .test_enable (scan_mode),
        .gated_clk   (line_clk)
    );

    // The count resets to its saturated value to keep the lines that arrive after a reset out of the
    // output until the next sof. From 0 the first of them would be taken as line 1 of a field.
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_index  <= '1;
            line_chroma <= 1'b0;
            line_output <= 1'b0;
            line_field  <= 1'b0;
        end else begin
            line_index  <= index_now;
            line_chroma <= px_chroma;
            line_output <= output_now;
            line_field  <= px_field;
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
    logic        drain_start;
    logic        drain_pixel;
    logic        drain_last;
    logic        drain_cut;
    logic        write_pending;

    assign drain_start = resample & line_end & (index_now == v_active - 11'd1);
    assign drain_cut   = drain_active & px_valid;
    assign drain_pixel = resample & drain_active & ~px_valid & ~write_pending;
    assign drain_last  = (drain_x + 11'd1 == drain_length);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_active <= 1'b0;
        end else if (!resample) begin
            drain_active <= 1'b0;
        end else if (drain_start) begin
            drain_active <= 1'b1;
        end else if (drain_cut) begin
            drain_active <= 1'b0;
        end else if (drain_pixel && drain_last) begin
            drain_active <= 1'b0;
        end
    end

    // The drain position moves only at a line end or during the drain
    logic drain_clk;

    clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (px_eol | drain_active),
        .test_enable (scan_mode),
        .gated_clk   (drain_clk)
    );

    always_ff @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_x      <= '0;
            drain_length <= '0;
            drain_field  <= 1'b0;
        end else if (drain_start) begin
            drain_x      <= '0;
            drain_length <= line_length;
            drain_field  <= field_now;
        end else if (drain_pixel) begin
            drain_x <= drain_x + 11'd1;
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
    logic        write_now;
    logic [8:0]  word_now;
    logic [31:0] luma_pack;
    logic [31:0] chroma_pack;
    logic [31:0] luma_merged;
    logic [31:0] chroma_merged;
    logic        pending_chroma;
    logic [1:0]  pending_select;
    logic [1:0]  lane_read;
    logic [8:0]  last_word;
    logic [2:0]  chroma_read;
    logic [1:0]  fill_count;
    logic [3:0]  write_mask;

    assign lane_read = drain_pixel ? drain_x[1:0] : lane_now;
    assign last_word = 9'((x_count - 11'd1) >> 2);

    assign read_request  = resample & ((px_valid & output_now & ~drain_active) | drain_pixel) & (lane_read == 2'd0);
    assign write_request = resample & (px_valid ? (lane_now == 2'd3) | px_eol : line_end & (x_count[1:0] != 2'd0));
    assign write_chroma  = chroma_now;
    assign write_now     = ~read_request & (write_request | write_pending);
    assign word_now      = px_valid ? x_now[10:2] : last_word;

    // Bytes that the line filled in the word written, 0 for a full word. The delayed write takes
    // them from the column count, which still holds the ended line.
    assign fill_count = write_request ? line_length[1:0] : x_count[1:0];

    always_comb begin
        case (fill_count)
            2'd1: write_mask = 4'b0001;
            2'd2: write_mask = 4'b0011;
            2'd3: write_mask = 4'b0111;
            default: write_mask = 4'b1111;
        endcase
    end

    // Only the chroma buffers that feed a tap are read, which leaves one or two idle in the first
    // lines of a field
    always_comb begin
        for (int b = 0; b < 3; b++) begin
            chroma_read[b] = (select_newest == 2'(b)) | (select_older == 2'(b)) | (select_oldest == 2'(b));
        end
    end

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

    // Packing and column count
    logic pixel_clk;
    logic chroma_pack_clk;

    clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      (px_valid),
        .test_enable (scan_mode),
        .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_count   <= '0;
            luma_pack <= '0;
        end else begin
            x_count <= x_now + 11'd1;
            if (resample) begin
                luma_pack <= luma_merged;
            end
        end
    end

    clock_gate u_chroma_pack_gate (
        .clk         (clk),
        .enable      (resample & px_valid & chroma_now),
        .test_enable (scan_mode),
        .gated_clk   (chroma_pack_clk)
    );

    always_ff @(posedge chroma_pack_clk or negedge rst_n) begin
        if (!rst_n) begin
            chroma_pack <= '0;
        end else begin
            chroma_pack <= chroma_merged;
        end
    end

    // Request strobes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            luma_en        <= 1'b0;
            luma_write     <= 1'b0;
            chroma_en      <= '0;
            chroma_write   <= '0;
            write_pending  <= 1'b0;
            pending_chroma <= 1'b0;
            pending_select <= '0;
        end else begin
            luma_en      <= 1'b0;
            luma_write   <= 1'b0;
            chroma_en    <= '0;
            chroma_write <= '0;

            if (read_request) begin
                luma_en   <= 1'b1;
                chroma_en <= chroma_read;
            end else if (write_request) begin
                luma_en    <= 1'b1;
                luma_write <= 1'b1;
                if (write_chroma) begin
                    chroma_en[write_select]    <= 1'b1;
                    chroma_write[write_select] <= 1'b1;
                end
            end else if (write_pending) begin
                luma_en    <= 1'b1;
                luma_write <= 1'b1;
                if (pending_chroma) begin
                    chroma_en[pending_select]    <= 1'b1;
                    chroma_write[pending_select] <= 1'b1;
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

    // Address, write data and byte mask
    // A line that ends inside a word writes only the bytes it filled. The rest of the word keeps
    // the older line.
    logic [8:0]  memory_addr;
    logic [31:0] chroma_wdata;
    logic [3:0]  chroma_byte_mask;
    logic [8:0]  read_word;
    logic        address_clk;
    logic        write_data_clk;

    assign read_word = drain_pixel ? drain_x[10:2] : x_now[10:2];

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (read_request | write_request | write_pending),
        .test_enable (scan_mode),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_addr <= '0;
        end else if (read_request) begin
            memory_addr <= read_word;
        end else if (write_request) begin
            memory_addr <= word_now;
        end else begin
            memory_addr <= last_word;
        end
    end

    clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (write_now),
        .test_enable (scan_mode),
        .gated_clk   (write_data_clk)
    );

    // The masks reset to byte 0 alone, since the kit's flops reset to 0 and a flop that sets would
    // put an inverter in front of the macro pins. Byte 0 is in every write, and synthesis ties its
    // bit high.
    always_ff @(posedge write_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            luma_wdata       <= '0;
            luma_byte_mask   <= 4'b0001;
            chroma_wdata     <= '0;
            chroma_byte_mask <= 4'b0001;
        end else if (write_request) begin
            luma_wdata     <= luma_merged;
            luma_byte_mask <= write_mask;
            if (write_chroma) begin
                chroma_wdata     <= chroma_merged;
                chroma_byte_mask <= write_mask;
            end
        end else begin
            luma_wdata     <= luma_pack;
            luma_byte_mask <= write_mask;
            if (pending_chroma) begin
                chroma_wdata     <= chroma_pack;
                chroma_byte_mask <= write_mask;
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

    assign chroma0_byte_mask = chroma_byte_mask;
    assign chroma1_byte_mask = chroma_byte_mask;
    assign chroma2_byte_mask = chroma_byte_mask;

    // Stage contents
    // A pixel, a line end or a start marker is an event. The fetch part follows a pixel to the read
    // data at stage 3 and also counts as an event, so a read or the drain keeps its stages moving.
    typedef struct packed {
        logic       valid;
        logic       sof;
        logic       sol;
        logic       eol;
        logic       field;
        logic       resample;
        logic       phase_a;
        logic [7:0] c0;
        logic [7:0] c1;
        logic [7:0] c2;
    } stage_t;

    typedef struct packed {
        logic       read;
        logic       drain;
        logic [1:0] lane;
        logic [1:0] newest;
        logic [1:0] older;
        logic [1:0] oldest;
    } fetch_t;

    // Pixel events entering the pipeline
    stage_t entry;
    fetch_t entry_fetch;
    logic   entry_busy;

    always_comb begin
        entry.valid    = px_valid;
        entry.sof      = px_sof;
        entry.sol      = px_sol;
        entry.eol      = px_eol;
        entry.field    = px_field;
        entry.resample = resample;
        entry.phase_a  = chroma_now;
        entry.c0       = px_c0;
        entry.c1       = px_c1;
        entry.c2       = px_c2;

        entry_fetch.read   = read_request;
        entry_fetch.drain  = 1'b0;
        entry_fetch.lane   = lane_read;
        entry_fetch.newest = select_newest;
        entry_fetch.older  = select_older;
        entry_fetch.oldest = select_oldest;

        if (resample) begin
            if (drain_active) begin
                entry.valid       = drain_pixel;
                entry.sof         = 1'b0;
                entry.sol         = drain_pixel & (drain_x == '0);
                entry.eol         = drain_cut | (drain_pixel & drain_last);
                entry.field       = drain_field;
                entry.phase_a     = 1'b1;
                entry_fetch.drain = 1'b1;
            end else begin
                entry.valid = px_valid & output_now;
                entry.sof   = sol_now & output_now & (index_now == 11'd1);
                entry.sol   = sol_now & output_now;
                entry.eol   = line_end & output_now;
                entry.field = field_now;
            end
        end
    end

    // Every entry event comes with an unpacker flag or during the drain, so the first gate takes
    // these registers rather than the request logic
    assign entry_busy = px_valid | px_sof | px_sol | px_eol | drain_active;

    // Stage gates
    // Each stage loads while the stage before it or the stage itself holds an event. The tail of a
    // line then moves on with nothing behind it, and a stage's flags clear in the cycle after its last
    // event. Data with no event in its stage is held, and nothing reads it.
    stage_t stage1;
    stage_t stage2;
    stage_t stage3;
    stage_t stage4;
    stage_t stage5;
    stage_t stage6;
    fetch_t fetch1;
    fetch_t fetch2;
    fetch_t fetch3;
    logic   stage1_busy;
    logic   stage2_busy;
    logic   stage3_busy;
    logic   stage4_busy;
    logic   stage5_busy;
    logic   stage6_busy;
    logic   output_busy;
    logic   stage1_clk;
    logic   stage2_clk;
    logic   stage3_clk;
    logic   stage4_clk;
    logic   stage5_clk;
    logic   stage6_clk;
    logic   output_clk;

    assign stage1_busy = stage1.valid | stage1.sof | stage1.sol | stage1.eol | fetch1.read | fetch1.drain;
    assign stage2_busy = stage2.valid | stage2.sof | stage2.sol | stage2.eol | fetch2.read | fetch2.drain;
    assign stage3_busy = stage3.valid | stage3.sof | stage3.sol | stage3.eol | fetch3.read | fetch3.drain;
    assign stage4_busy = stage4.valid | stage4.sof | stage4.sol | stage4.eol;
    assign stage5_busy = stage5.valid | stage5.sof | stage5.sol | stage5.eol;
    assign stage6_busy = stage6.valid | stage6.sof | stage6.sol | stage6.eol;
    assign output_busy = rs_valid | rs_sof | rs_sol | rs_eol;

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (entry_busy | stage1_busy),
        .test_enable (scan_mode),
        .gated_clk   (stage1_clk)
    );

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_busy | stage2_busy),
        .test_enable (scan_mode),
        .gated_clk   (stage2_clk)
    );

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_busy | stage3_busy),
        .test_enable (scan_mode),
        .gated_clk   (stage3_clk)
    );

    clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (stage3_busy | stage4_busy),
        .test_enable (scan_mode),
        .gated_clk   (stage4_clk)
    );

    clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      (stage4_busy | stage5_busy),
        .test_enable (scan_mode),
        .gated_clk   (stage5_clk)
    );

    clock_gate u_stage6_gate (
        .clk         (clk),
        .enable      (stage5_busy | stage6_busy),
        .test_enable (scan_mode),
        .gated_clk   (stage6_clk)
    );

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (stage6_busy | output_busy),
        .test_enable (scan_mode),
        .gated_clk   (output_clk)
    );

    // Stages 1 to 3, up to the read data
    always_ff @(posedge stage1_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= '0;
            fetch1 <= '0;
        end else begin
            stage1 <= entry;
            fetch1 <= entry_fetch;
        end
    end

    always_ff @(posedge stage2_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2 <= '0;
            fetch2 <= '0;
        end else begin
            stage2 <= stage1;
            fetch2 <= fetch1;
        end
    end

    always_ff @(posedge stage3_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3 <= '0;
            fetch3 <= '0;
        end else begin
            stage3 <= stage2;
            fetch3 <= fetch2;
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
    logic        hold_clk;

    assign chroma_rdata[0] = chroma0_rdata;
    assign chroma_rdata[1] = chroma1_rdata;
    assign chroma_rdata[2] = chroma2_rdata;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (fetch3.read),
        .test_enable (scan_mode),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            luma_hold <= '0;
            for (int b = 0; b < 3; b++) begin
                chroma_hold[b] <= '0;
            end
        end else begin
            luma_hold <= luma_rdata[31:8];
            for (int b = 0; b < 3; b++) begin
                chroma_hold[b] <= chroma_rdata[b][31:8];
            end
        end
    end

    assign luma_word = fetch3.read ? luma_rdata : {luma_hold, 8'd0};
    assign luma_byte = luma_word[fetch3.lane*8 +: 8];

    always_comb begin
        for (int b = 0; b < 3; b++) begin
            chroma_word[b] = fetch3.read ? chroma_rdata[b] : {chroma_hold[b], 8'd0};
            chroma_byte[b] = chroma_word[b][fetch3.lane*8 +: 8];
        end
    end

    assign tap_newest   = chroma_byte[fetch3.newest];
    assign tap_older    = chroma_byte[fetch3.older];
    assign tap_oldest   = chroma_byte[fetch3.oldest];
    assign tap_incoming = fetch3.drain ? tap_newest : stage3.c1;

    // Taps at stage 4
    // Luma replaces c0 here when resampling.
    logic [7:0] newest;
    logic [7:0] older;
    logic [7:0] oldest;
    logic [7:0] incoming;

    always_ff @(posedge stage4_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4   <= '0;
            newest   <= '0;
            older    <= '0;
            oldest   <= '0;
            incoming <= '0;
        end else begin
            stage4   <= stage3;
            newest   <= tap_newest;
            older    <= tap_older;
            oldest   <= tap_oldest;
            incoming <= tap_incoming;
            if (stage3.resample) begin
                stage4.c0 <= luma_byte;
            end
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

    always_ff @(posedge stage5_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5        <= '0;
            term_oldest   <= '0;
            term_older    <= '0;
            term_newest   <= '0;
            term_incoming <= '0;
        end else begin
            stage5 <= stage4;
            if (stage4.phase_a) begin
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
    end

    // Sum and rounding at stage 6
    logic signed [9:0] scaled;
    logic [7:0]        filtered;

    always_ff @(posedge stage6_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage6 <= '0;
            scaled <= '0;
        end else begin
            stage6 <= stage5;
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

    // Outputs
    // The filtered chroma replaces c1 when resampling.
    always_ff @(posedge output_clk or negedge rst_n) begin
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
            rs_valid <= stage6.valid;
            rs_sof   <= stage6.sof;
            rs_sol   <= stage6.sol;
            rs_eol   <= stage6.eol;
            rs_field <= stage6.field;
            rs_c0    <= stage6.c0;
            rs_c1    <= stage6.resample ? filtered : stage6.c1;
            rs_c2    <= stage6.resample ? 8'd0 : stage6.c2;
        end
    end

endmodule
