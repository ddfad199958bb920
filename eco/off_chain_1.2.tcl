# Flops of release 1.2 that are off the scan chains
#
# The SPI target's cs_seen_high sits on a spare flop, which has no scan
# input, so scan neither loads nor observes it. It is reset with the SPI
# target and clocked in shift, and it is set in the first shift cycle in
# which the chip-select synchronizer reads deselected, after which it holds.
set off_chain_flops {
    spare_r1c3_flop0 {cs_seen_high of the SPI target, on a spare flop}
}
set off_chain_capture "it feeds u_core.u_spi_target.frame_active (spare_r1c3_and), which gates cs_sync into the bit counter, the transmit register and spi_miso_enable. It holds 1 from the first shift cycles after a reset, so capture through that gate is as in release 1.1. The flop and its inverter and OR gate are not tested by scan."
