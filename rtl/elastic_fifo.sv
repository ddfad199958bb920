// Elastic FIFO from the link clock to the pixel clock, with every crossing between its sides
module elastic_fifo (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        scan_mode,
    input  logic        status_rst_n,
    input  logic [11:0] h_active,
    input  logic [10:0] v_active,
    input  logic [10:0] start_fill,

    input  logic        cc_valid,
    input  logic        cc_sof,
    input  logic        cc_sol,
    input  logic        cc_eol,
    input  logic        cc_field,
    input  logic [7:0]  cc_r,
    input  logic [7:0]  cc_g,
    input  logic [7:0]  cc_b,

    output logic        write_en,
    output logic [9:0]  write_addr,
    output logic [31:0] write_data0,
    output logic [31:0] write_data1,
    output logic [31:0] write_data2,
    output logic        read_en,
    output logic [9:0]  read_addr,
    input  logic [31:0] read_data0,
    input  logic [31:0] read_data1,
    input  logic [31:0] read_data2,

    output logic        raster_start,
    output logic        raster_start_field,
    output logic        raster_stop,
    output logic [23:0] raster_pixel,
    input  logic        raster_pixel_take,
    input  logic        raster_field_end,
    input  logic        raster_next_field,

    output logic [10:0] fill_words,
    output logic        pix_side_in_reset,
    output logic        restart,
    output logic        overflow,
    output logic        underflow,
    output logic        line_corrected,
    output logic        frame_missing,
    output logic        fifo_running
);

    logic [95:0] write_word;

    // Link to pixel
    logic [10:0] write_pointer_gray;
    logic [10:0] write_pointer_gray_sync;
    logic        write_restart_req;
    logic        write_restart_req_sync;
    logic        write_restart_ack;
    logic        write_restart_ack_sync;
    logic        event_req;
    logic        event_req_sync;
    logic        event_field;
    logic [10:0] event_address;

    // Pixel to link
    logic [10:0] read_pointer_gray;
    logic [10:0] read_pointer_gray_sync;
    logic        read_restart_req;
    logic        read_restart_req_sync;
    logic        read_restart_ack;
    logic        read_restart_ack_sync;
    logic        read_in_reset;
    logic        read_in_reset_sync;
    logic        read_running;
    logic        read_running_sync;
    logic        event_ack;
    logic        event_ack_sync;
    logic        underflow_toggle;
    logic        underflow_toggle_sync;
    logic        frame_missing_toggle;
    logic        frame_missing_toggle_sync;

    assign write_data0 = write_word[31:0];
    assign write_data1 = write_word[63:32];
    assign write_data2 = write_word[95:64];
    assign pix_side_in_reset = read_in_reset_sync;

    fifo_write_side u_write_side (
        .clk                       (write_clk),
        .rst_n                     (write_rst_n),
        .scan_mode                 (scan_mode),
        .h_active                  (h_active),
        .v_active                  (v_active),
        .cc_valid                  (cc_valid),
        .cc_sof                    (cc_sof),
        .cc_sol                    (cc_sol),
        .cc_eol                    (cc_eol),
        .cc_field                  (cc_field),
        .cc_r                      (cc_r),
        .cc_g                      (cc_g),
        .cc_b                      (cc_b),
        .write_en                  (write_en),
        .write_addr                (write_addr),
        .write_word                (write_word),
        .write_pointer_gray        (write_pointer_gray),
        .write_restart_req         (write_restart_req),
        .write_restart_ack         (write_restart_ack),
        .event_req                 (event_req),
        .event_field               (event_field),
        .event_address             (event_address),
        .read_pointer_gray_sync    (read_pointer_gray_sync),
        .read_restart_req_sync     (read_restart_req_sync),
        .read_restart_ack_sync     (read_restart_ack_sync),
        .read_in_reset_sync        (read_in_reset_sync),
        .read_running_sync         (read_running_sync),
        .event_ack_sync            (event_ack_sync),
        .underflow_toggle_sync     (underflow_toggle_sync),
        .frame_missing_toggle_sync (frame_missing_toggle_sync),
        .fill_words                (fill_words),
        .restart                   (restart),
        .overflow                  (overflow),
        .underflow                 (underflow),
        .line_corrected            (line_corrected),
        .frame_missing             (frame_missing),
        .fifo_running              (fifo_running)
    );

    fifo_read_side u_read_side (
        .clk                     (read_clk),
        .rst_n                   (read_rst_n),
        .scan_mode               (scan_mode),
        .start_fill              (start_fill),
        .read_en                 (read_en),
        .read_addr               (read_addr),
        .read_word               ({read_data2, read_data1, read_data0}),
        .read_pointer_gray       (read_pointer_gray),
        .read_restart_req        (read_restart_req),
        .read_restart_ack        (read_restart_ack),
        .read_in_reset           (read_in_reset),
        .read_running            (read_running),
        .event_ack               (event_ack),
        .underflow_toggle        (underflow_toggle),
        .frame_missing_toggle    (frame_missing_toggle),
        .write_pointer_gray_sync (write_pointer_gray_sync),
        .write_restart_req_sync  (write_restart_req_sync),
        .write_restart_ack_sync  (write_restart_ack_sync),
        .event_req_sync          (event_req_sync),
        .event_field             (event_field),
        .event_address           (event_address),
        .raster_start            (raster_start),
        .raster_start_field      (raster_start_field),
        .raster_stop             (raster_stop),
        .raster_pixel            (raster_pixel),
        .raster_pixel_take       (raster_pixel_take),
        .raster_field_end        (raster_field_end),
        .raster_next_field       (raster_next_field)
    );

    // Gray pointers, one synchronizer per bit
    for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_pointer_sync
        sync_bit u_sync_write_pointer (
            .clk   (read_clk),
            .rst_n (read_rst_n),
            .d     (write_pointer_gray[bit_index]),
            .q     (write_pointer_gray_sync[bit_index])
        );

        sync_bit u_sync_read_pointer (
            .clk   (write_clk),
            .rst_n (write_rst_n),
            .d     (read_pointer_gray[bit_index]),
            .q     (read_pointer_gray_sync[bit_index])
        );
    end

    // Handshakes into the pixel domain
    sync_bit u_sync_write_restart_req (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_restart_req),
        .q     (write_restart_req_sync)
    );

    sync_bit u_sync_write_restart_ack (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_restart_ack),
        .q     (write_restart_ack_sync)
    );

    sync_bit u_sync_event_req (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (event_req),
        .q     (event_req_sync)
    );

    // Handshakes and status into the link domain
    sync_bit u_sync_read_restart_req (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_restart_req),
        .q     (read_restart_req_sync)
    );

    sync_bit u_sync_read_restart_ack (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_restart_ack),
        .q     (read_restart_ack_sync)
    );

    // Reset with the register file, not the write side, so that STATUS shows a pixel-side reset
    // while the link datapath is held in reset too
    sync_bit u_sync_read_in_reset (
        .clk   (write_clk),
        .rst_n (status_rst_n),
        .d     (read_in_reset),
        .q     (read_in_reset_sync)
    );

    sync_bit u_sync_read_running (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_running),
        .q     (read_running_sync)
    );

    sync_bit u_sync_event_ack (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (event_ack),
        .q     (event_ack_sync)
    );

    sync_bit u_sync_underflow (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (underflow_toggle),
        .q     (underflow_toggle_sync)
    );

    sync_bit u_sync_frame_missing (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (frame_missing_toggle),
        .q     (frame_missing_toggle_sync)
    );

endmodule
