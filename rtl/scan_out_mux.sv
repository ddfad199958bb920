// Scan-out select on the low pixel data bits, one kit mux per bit so that the flow can rewire A1
module scan_out_mux (
    input  logic [7:0] pixel_data,
    input  logic [7:0] scan_out,
    input  logic       scan_mode,
    output logic [7:0] pad_data
);

    sg13g2_mux2_1 u_bit0 (
        .X  (pad_data[0]),
        .A0 (pixel_data[0]),
        .A1 (scan_out[0]),
        .S  (scan_mode)
    );

    sg13g2_mux2_1 u_bit1 (
        .X  (pad_data[1]),
        .A0 (pixel_data[1]),
        .A1 (scan_out[1]),
        .S  (scan_mode)
    );

    sg13g2_mux2_1 u_bit2 (
        .X  (pad_data[2]),
        .A0 (pixel_data[2]),
        .A1 (scan_out[2]),
        .S  (scan_mode)
    );

    sg13g2_mux2_1 u_bit3 (
        .X  (pad_data[3]),
        .A0 (pixel_data[3]),
        .A1 (scan_out[3]),
        .S  (scan_mode)
    );

    sg13g2_mux2_1 u_bit4 (
        .X  (pad_data[4]),
        .A0 (pixel_data[4]),
        .A1 (scan_out[4]),
        .S  (scan_mode)
    );

    sg13g2_mux2_1 u_bit5 (
        .X  (pad_data[5]),
        .A0 (pixel_data[5]),
        .A1 (scan_out[5]),
        .S  (scan_mode)
    );

    sg13g2_mux2_1 u_bit6 (
        .X  (pad_data[6]),
        .A0 (pixel_data[6]),
        .A1 (scan_out[6]),
        .S  (scan_mode)
    );

    sg13g2_mux2_1 u_bit7 (
        .X  (pad_data[7]),
        .A0 (pixel_data[7]),
        .A1 (scan_out[7]),
        .S  (scan_mode)
    );

endmodule
