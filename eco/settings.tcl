# Release 1.1 ECO settings

# Revision ties: instance path, register of each bit, and its value in release 1.0.
# Names are as the database holds them, with the brackets of bus bits escaped.
set revision_groups {
    tap {
        scope u_core.u_jtag_tap
        bit_net version
        registers {
            {u_core.u_jtag_tap.data_shift\[28\]$_DFFE_PN0P_}
            {u_core.u_jtag_tap.data_shift\[29\]$_DFFE_PN0P_}
            {u_core.u_jtag_tap.data_shift\[30\]$_DFFE_PN0P_}
            {u_core.u_jtag_tap.data_shift\[31\]$_DFFE_PN0P_}
        }
        value 0x1
    }
    id {
        scope u_core.u_regfile
        bit_net revision
        registers {
            {u_core.u_regfile.reg_read_data\[0\]$_DFFE_PN0P_}
            {u_core.u_regfile.reg_read_data\[1\]$_DFFE_PN0P_}
            {u_core.u_regfile.reg_read_data\[2\]$_DFFE_PN0P_}
            {u_core.u_regfile.reg_read_data\[3\]$_DFFE_PN0P_}
        }
        value 0x1
    }
}

# Load conditions of the revision bits
#
# The TAP state register is one-hot after synthesis, and state[7] holds
# Capture-DR (code 0110), as the synthesis log's FSM recoding table gives.
# IDCODE is instruction 0001, but instruction[0] resets to 1, which synthesis
# builds from a reset flop with inverted D and Q. In IDCODE every stored
# instruction bit is therefore low.
set tap_load_high {{u_core.u_jtag_tap.state\[7\]$_DFF_PN0_}}
set tap_load_low {{u_core.u_jtag_tap.instruction\[0\]$_DFFE_PN1P_} {u_core.u_jtag_tap.instruction\[1\]$_DFFE_PN0P_}
    {u_core.u_jtag_tap.instruction\[2\]$_DFFE_PN0P_} {u_core.u_jtag_tap.instruction\[3\]$_DFFE_PN0P_}}
set id_load_high {{u_core.u_spi_target.reg_read$_DFF_PN0_}}
set id_load_low {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend id_load_low "u_core.u_spi_target.reg_address\\\[$bit\\\]\$_DFFE_PN0P_"
}

# Spare cells
#
# One cluster holds the gates that a small logic fix needs and two flops
# with reset. Clusters stand on a grid of about cluster_pitch (9 x 9 on the
# 1820 um core, 202 um apart), which leaves every point of the core within
# 143 um of one. A grid point over a macro, its halo or its pin channel moves
# to the nearest free point at least spare_clearance from them, because the
# legalizer spreads a cluster over some 60 um. A logic cell that is still
# further than spare_reach from every cluster gets a cluster of its own.
set spare_cells {
    inv sg13g2_inv_1
    buffer sg13g2_buf_4
    nand sg13g2_nand2_1
    nor sg13g2_nor2_1
    and sg13g2_and2_1
    or sg13g2_or2_1
    xor sg13g2_xor2_1
    mux sg13g2_mux2_1
    aoi sg13g2_a21oi_1
    flop0 sg13g2_dfrbpq_1
    flop1 sg13g2_dfrbpq_1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set cluster_pitch 200.0
set spare_clearance 40.0
set spare_edge 10.0
set spare_reach 150.0

# Decoupling cells, widest first, and the Metal1 spacing kept to routed wires
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_clearance 0.21
