// Free-running count of pixel clock cycles, presented in Gray code for the link domain
module pixel_counter (
    input  logic        clk,
    input  logic        rst_n,
    output logic [31:0] count_gray
);

    logic [31:0] count;
    logic [31:0] count_next;

    assign count_next = count + 32'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 32'd0;
            count_gray <= 32'd0;
        end else begin
            count <= count_next;
            count_gray <= count_next ^ (count_next >> 1);
        end
    end

endmodule
