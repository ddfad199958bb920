// Revision code on tie cells, one tie-high and one tie-low cell per bit. Each
// bit's net is on one of the two, so a metal-only change can set it either way.
module revision_code #(
    parameter int WIDTH = 4,
    parameter logic [WIDTH-1:0] VALUE = '0
) (
    output logic [WIDTH-1:0] value
);

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
        logic high;
        logic low;

        (* keep *) sg13g2_tiehi u_high (.L_HI(high));
        (* keep *) sg13g2_tielo u_low (.L_LO(low));

        assign value[index] = VALUE[index] ? high : low;
    end

endmodule
