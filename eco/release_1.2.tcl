# Release 1.2: revision 2, and an SPI frame under way when rst_n rises is not decoded
set_revision tap 0x2
set_revision id 0x2

# Chip-select synchronizer out of reset
#
# Its two flops take the tie-high cell of ID bit 2, free in revisions 1 and
# 2, about 170 um away. A later revision that sets bit 2 can still move the
# bit's net onto this tie.
set spi u_core.u_spi_target
set tie_high u_core.u_regfile.u_revision.g_bit\\\[2\\\].u_high
set tie_net $spi.cs_sync_reset_n
create_net $tie_net
reconnect $tie_high L_HI $tie_net
foreach stage {0 1} {
    reconnect "$spi.u_cs_sync.stage_reg\\\[$stage\\\]\$_DFF_PN1_" RESET_B $tie_net
}

# Chip select seen high, on cluster r1c3, 40 to 70 um from the synchronizer
#
# The flop takes a leaf of the link clock tree with six sinks, none of them
# a PHY capture register or the first flop of chain 7, and a leaf of the SPI
# target's reset tree with six loads.
set cluster spare_r1c3
set clock_leaf clknet_leaf_472_core_phy_bc_clk_regs
set reset_leaf net8964
set deselected $spi.cs_deselected
set seen_next $spi.cs_seen_high_next
set seen_high $spi.cs_seen_high
set frame $spi.frame_active
foreach net [list $deselected $seen_next $seen_high $frame] {
    create_net $net
}

reconnect ${cluster}_flop0 CLK $clock_leaf
reconnect ${cluster}_flop0 RESET_B $reset_leaf
reconnect ${cluster}_flop0 D $seen_next
reconnect ${cluster}_flop0 Q $seen_high
reconnect ${cluster}_inv A $spi.cs_sync
reconnect ${cluster}_inv Y $deselected
reconnect ${cluster}_or A $seen_high
reconnect ${cluster}_or B $deselected
reconnect ${cluster}_or X $seen_next

# frame_active = cs_sync & cs_seen_high, in place of cs_sync at every
# functional load. The scan input of spi_miso_enable stays on the
# synchronizer's output, so that the chain does not pass the new gate.
reconnect ${cluster}_and A $spi.cs_sync
reconnect ${cluster}_and B $seen_high
reconnect ${cluster}_and X $frame
reconnect fanout11476 A $frame
reconnect _53586_ B1 $frame
reconnect "$spi.spi_miso_enable\$_DFF_PN0_" SCD $spi.cs_sync
