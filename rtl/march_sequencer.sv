// March C- sequencer for a group of equal memories, with one comparator per memory.
// The six elements run on a solid background: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
// down(r1,w0), up(r0), one operation per cycle, so a read and its write take two cycles.
// Every read is checked two cycles after its address, on the registered read data, and a
// mismatch sets that memory's fail bit until the next start. done is set one cycle after the
// last comparison has been registered, so the fail bits never change while done is high.
module march_sequencer #(
    parameter int DEPTH  = 512,
    parameter int MACROS = 4
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             start,
    input  logic                             bist_mode,
    output logic                             busy,

    output logic                             mem_read,
    output logic                             mem_write,
    output logic [$clog2(DEPTH)-1:0]         mem_addr,
    output logic                             mem_data,
    input  logic [MACROS-1:0][31:0]          read_data,

    output logic                             done,
    output logic [MACROS-1:0]                fail
);

    localparam int ADDRESS_WIDTH = $clog2(DEPTH);
    localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = ADDRESS_WIDTH'(DEPTH - 1);
    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    logic                     running;
    logic [2:0]               element;
    logic [ADDRESS_WIDTH-1:0] address;
    logic                     write_phase;

    // Element decode
    logic element_down;
    logic element_reads;
    logic element_writes;
    logic element_pair;
    logic read_value;
    logic write_value;
    logic element_end;
    logic next_element_down;

    assign element_down = (element == 3'd3) || (element == 3'd4);
    assign element_reads = (element != 3'd0);
    assign element_writes = (element != LAST_ELEMENT);
    assign element_pair = element_reads && element_writes;
    assign read_value = (element == 3'd2) || (element == 3'd4);
    assign write_value = (element == 3'd1) || (element == 3'd3);
    assign element_end = element_down ? (address == '0) : (address == LAST_ADDRESS);
    assign next_element_down = (element == 3'd2) || (element == 3'd3);

    // Operation of this cycle
    logic issue_read;
    logic issue_write;
    logic issue_final;

    assign issue_read = running && element_reads && !write_phase;
    assign issue_write = running && element_writes && (write_phase || !element_reads);
    assign issue_final = running && (element == LAST_ELEMENT) && element_end;

    // Address and element stepping
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            element <= '0;
            address <= '0;
            write_phase <= 1'b0;
        end else if (!bist_mode) begin
            running <= 1'b0;
            write_phase <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            element <= '0;
            address <= '0;
            write_phase <= 1'b0;
        end else if (running) begin
            if (element_pair && !write_phase) begin
                write_phase <= 1'b1;
            end else begin
                write_phase <= 1'b0;
                if (element_end) begin
                    running <= (element != LAST_ELEMENT);
                    element <= element + 3'd1;
                    address <= next_element_down ? LAST_ADDRESS : '0;
                end else if (element_down) begin
                    address <= address - 1'b1;
                end else begin
                    address <= address + 1'b1;
                end
            end
        end
    end

    // Memory port registers
    logic mem_expect;
    logic mem_final;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_read <= 1'b0;
            mem_write <= 1'b0;
            mem_addr <= '0;
            mem_data <= 1'b0;
            mem_expect <= 1'b0;
            mem_final <= 1'b0;
        end else begin
            mem_read <= issue_read && bist_mode;
            mem_write <= issue_write && bist_mode;
            mem_addr <= address;
            mem_data <= write_value;
            mem_expect <= read_value;
            mem_final <= issue_final && bist_mode;
        end
    end

    // Compare pipeline
    // The macro samples the address at the end of its cycle and the wrapper registers the
    // output one cycle later, so the read data lines up with the second stage here.
    logic [1:0] check_valid;
    logic [1:0] check_expect;
    logic [2:0] final_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= '0;
            check_expect <= '0;
            final_stage <= '0;
        end else if (!bist_mode) begin
            check_valid <= '0;
            final_stage <= '0;
        end else begin
            check_valid <= {check_valid[0], mem_read};
            check_expect <= {check_expect[0], mem_expect};
            final_stage <= {final_stage[1:0], mem_final};
        end
    end

    // Comparators
    logic [MACROS-1:0] mismatch;

    always_comb begin
        for (int m = 0; m < MACROS; m++) begin
            mismatch[m] = |(read_data[m] ^ {32{check_expect[1]}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= '0;
        end else if (start && bist_mode) begin
            fail <= '0;
        end else if (check_valid[1]) begin
            fail <= fail | mismatch;
        end
    end

    // final_stage[2] is high in the cycle after the last comparison was registered
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else if (start && bist_mode) begin
            done <= 1'b0;
        end else if (final_stage[2]) begin
            done <= 1'b1;
        end
    end

    assign busy = running || mem_final || (|final_stage);

    // Fail bits are final once done is set
    fail_stable_after_done : assert property (
        @(posedge clk)
        !($past(done) && !$past(start) && done) || (fail == $past(fail))
    );

endmodule
