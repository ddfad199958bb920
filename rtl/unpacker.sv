// Turns video payload words into pixels for the RGB and YCbCr 4:4:4, 4:2:2 and 4:2:0 packings,
// taking the bytes of each word low byte first. A pixel appears on the registered outputs one cycle
// after the payload word that completes it, and the second pixel of a 4:2:0 word without chroma one
// cycle later still. If a payload word follows such a word directly, that second pixel is dropped
// and overrun is pulsed. An aborted line is closed by an eol without a pixel.
module unpacker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  format,

    input  logic        pay_valid,
    input  logic [15:0] pay_data,
    input  logic        pay_first,
    input  logic        pay_last,
    input  logic        line_abort,
    input  logic        hdr_sof,
    input  logic        hdr_field,
    input  logic        hdr_chroma,
    // The line number is not needed here because the resampler counts lines from sof
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0] hdr_line,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        px_valid,
    output logic        px_sof,
    output logic        px_sol,
    output logic        px_eol,
    output logic        px_field,
    output logic        px_chroma,
    output logic [7:0]  px_c0,
    output logic [7:0]  px_c1,
    output logic [7:0]  px_c2,
    output logic        overrun
);

    localparam logic [1:0] FORMAT_420 = 2'd3;

    // Word decode
    logic [1:0]  triple_phase;
    logic [15:0] previous_word;
    logic        sol_pending;
    logic        second_valid;
    logic        second_eol;
    logic [7:0]  second_luma;

    logic        packed_444;
    logic        luma_only;
    logic [1:0]  word_phase;
    logic        word_pixel;
    logic        word_eol;
    logic [7:0]  word_c0;
    logic [7:0]  word_c1;
    logic [7:0]  word_c2;

    assign packed_444 = ~format[1];
    assign luma_only  = (format == FORMAT_420) & ~hdr_chroma;
    assign word_phase = pay_first ? 2'd0 : triple_phase;

    // Three 4:4:4 words carry two pixels, so the first word of each group completes none
    always_comb begin
        word_pixel = pay_valid;
        word_eol   = pay_last & ~luma_only;
        word_c0    = pay_data[15:8];
        word_c1    = pay_data[7:0];
        word_c2    = 8'd0;
        if (packed_444) begin
            word_pixel = pay_valid & (word_phase != 2'd0);
            if (word_phase == 2'd2) begin
                word_c0 = previous_word[15:8];
                word_c1 = pay_data[7:0];
                word_c2 = pay_data[15:8];
            end else begin
                word_c0 = previous_word[7:0];
                word_c1 = previous_word[15:8];
                word_c2 = pay_data[7:0];
            end
        end else if (luma_only) begin
            word_c0 = pay_data[7:0];
            word_c1 = 8'd0;
        end
    end

    // Packing state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            triple_phase  <= '0;
            previous_word <= '0;
            sol_pending   <= 1'b0;
            second_valid  <= 1'b0;
            second_eol    <= 1'b0;
            second_luma   <= '0;
        end else begin
            if (pay_valid) begin
                previous_word <= pay_data;
                if (word_phase == 2'd2) begin
                    triple_phase <= 2'd0;
                end else begin
                    triple_phase <= word_phase + 2'd1;
                end
            end

            if (word_pixel) begin
                sol_pending <= 1'b0;
            end else if (pay_first) begin
                sol_pending <= 1'b1;
            end

            second_valid <= pay_valid & luma_only;
            second_eol   <= pay_last & luma_only;
            if (pay_valid & luma_only) begin
                second_luma <= pay_data[15:8];
            end
        end
    end

    // Pixel output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            px_valid  <= 1'b0;
            px_sof    <= 1'b0;
            px_sol    <= 1'b0;
            px_eol    <= 1'b0;
            px_field  <= 1'b0;
            px_chroma <= 1'b0;
            px_c0     <= '0;
            px_c1     <= '0;
            px_c2     <= '0;
            overrun   <= 1'b0;
        end else begin
            overrun <= second_valid & pay_valid;

            if (pay_first) begin
                px_field  <= hdr_field;
                px_chroma <= (format == FORMAT_420) & hdr_chroma;
            end

            if (pay_valid) begin
                px_valid <= word_pixel;
                px_sol   <= word_pixel & (pay_first | sol_pending);
                px_sof   <= word_pixel & (pay_first | sol_pending) & hdr_sof;
                px_eol   <= word_eol;
                px_c0    <= word_c0;
                px_c1    <= word_c1;
                px_c2    <= word_c2;
            end else if (second_valid) begin
                px_valid <= 1'b1;
                px_sol   <= 1'b0;
                px_sof   <= 1'b0;
                px_eol   <= second_eol;
                px_c0    <= second_luma;
                px_c1    <= 8'd0;
                px_c2    <= 8'd0;
            end else begin
                px_valid <= 1'b0;
                px_sol   <= 1'b0;
                px_sof   <= 1'b0;
                px_eol   <= line_abort;
            end
        end
    end

endmodule
