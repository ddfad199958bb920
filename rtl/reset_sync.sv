// Reset synchronizer: asserts at once, releases on the second clock edge
module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic [1:0] stage_reg;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage_reg <= 2'b00;
        end else begin
            stage_reg <= {stage_reg[0], 1'b1};
        end
    end

    // In scan the pin reset passes straight through, so the testers own it
    assign rst_out_n = scan_mode ? rst_in_n : stage_reg[1];

endmodule
