// Link status nibble to the PHY, registered on the link clock
module backchannel (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       dpll_locked,
    input  logic       fifo_running,
    input  logic       crc_error_video,
    input  logic       crc_error_ts,
    input  logic       packet_ok,
    input  logic       ts_valid,
    output logic [3:0] phy_bc_data
);

    localparam logic [15:0] WINDOW_FULL = 16'hFFFF;

    // A good timestamp raises packet_ok and ts_valid together, so packet_ok alone is video
    logic crc_event;
    logic video_event;

    assign crc_event   = crc_error_video | crc_error_ts;
    assign video_event = packet_ok & ~ts_valid;

    // Window counters
    // Each event reloads its counter, so the status bit stays high for 2^16 cycles after the
    // most recent event.
    logic [15:0] crc_window;
    logic [15:0] video_window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_window   <= '0;
            video_window <= '0;
        end else begin
            if (crc_event) begin
                crc_window <= WINDOW_FULL;
            end else if (crc_window != '0) begin
                crc_window <= crc_window - 16'd1;
            end

            if (video_event) begin
                video_window <= WINDOW_FULL;
            end else if (video_window != '0) begin
                video_window <= video_window - 16'd1;
            end
        end
    end

    // Port register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phy_bc_data <= '0;
        end else begin
            phy_bc_data[0] <= dpll_locked;
            phy_bc_data[1] <= fifo_running;
            phy_bc_data[2] <= crc_event | (crc_window != '0);
            phy_bc_data[3] <= video_event | (video_window != '0);
        end
    end

endmodule
