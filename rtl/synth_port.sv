// Three-wire serial master that writes the frequency word to the synthesizer
module synth_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        send,
    input  logic [23:0] word,
    output logic        busy,
    output logic        syn_sclk,
    output logic        syn_sdata,
    output logic        syn_le
);

    // A frame is 24 bits of 8 cycles each, then a 4-cycle latch pulse
    localparam logic [7:0] LATCH_STEP = 8'd192;
    localparam logic [7:0] LAST_STEP  = 8'd195;

    logic        active;
    logic [7:0]  step;
    logic [22:0] shift_reg;
    logic        pending;
    logic [23:0] pending_word;

    logic        start;
    logic [23:0] start_word;
    logic [7:0]  next_step;

    assign start      = ~active & (send | pending);
    assign start_word = send ? word : pending_word;
    assign next_step  = step + 8'd1;
    assign busy       = active | pending;

    // Newest word
    // A word sent during a frame waits here and is overwritten by any later one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= 1'b0;
            pending_word <= '0;
        end else if (start) begin
            pending <= 1'b0;
        end else if (send) begin
            pending      <= 1'b1;
            pending_word <= word;
        end
    end

    // Frame sequencer
    // sdata changes when sclk falls and le rises one bit period after the last bit starts, so
    // both are 4 cycles away from every rising sclk edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active    <= 1'b0;
            step      <= '0;
            shift_reg <= '0;
            syn_sclk  <= 1'b0;
            syn_sdata <= 1'b0;
            syn_le    <= 1'b0;
        end else if (start) begin
            active    <= 1'b1;
            step      <= '0;
            shift_reg <= start_word[22:0];
            syn_sdata <= start_word[23];
        end else if (active) begin
            step <= next_step;
            if (step == LAST_STEP) begin
                active <= 1'b0;
                syn_le <= 1'b0;
            end else if (next_step == LATCH_STEP) begin
                syn_sclk  <= 1'b0;
                syn_sdata <= 1'b0;
                syn_le    <= 1'b1;
            end else if (next_step[2:0] == 3'd0) begin
                syn_sclk  <= 1'b0;
                syn_sdata <= shift_reg[22];
                shift_reg <= {shift_reg[21:0], 1'b0};
            end else if (next_step[2:0] == 3'd4) begin
                syn_sclk <= 1'b1;
            end
        end
    end

endmodule
