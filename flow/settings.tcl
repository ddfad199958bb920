# hdbtrx flow settings, by stage

# Platform and kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_names {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
foreach name $sram_names {
    lappend lef_files $kit_dir/sg13g2_sram/lef/$name.lef
}

# SRAM fast views are characterized at -55 C, the others at the corner's own temperature
set lib_files(slow) [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set lib_files(fast) [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach name $sram_names {
    lappend lib_files(slow) $kit_dir/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
    lappend lib_files(fast) $kit_dir/sg13g2_sram/lib/${name}_fast_1p32V_m55C.lib
}

# Synthesis
set clock_period_ps 10000
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set scan_flop_area 63.504

# Floorplan
#
# The core is sized from the full synthesis with every flop taken as its scan
# twin (sg13g2_sdfrbpq_1, 63.5 um2), plus 20% for the clock tree, timing
# repair and hold buffers, at 52% utilization on the final layout.
#
#   macros M                      4 x 0.0797 + 3 x 0.2642     1.111 mm2
#   cells S, flops at scan size   28,321 cells, 4,192 flops   0.498 mm2
#   core area                     (M + 1.2 S) / 0.52          3.285 mm2
#   core width                    rounded up to 10 um         1820 um
#   utilization at placement      (M + S) / core              48.6%
#
# The die is the larger of the core with its ring band, 1820 + 2 x 420 =
# 2660 um (140 um bond pad and seal ring, 180 um pad, 100 um ring gap), and
# the west side, which must hold 25 pads of 80 um between two 180 um corners
# inside the 140 um band, 2680 um. The west side sets it.
set core_width 1820.0
set die_width 2680.0

set io_site_offset 140
set io_length 180
set bondpad_name bondpad_70x70
set bondpad_size 70.0
set io_filler_cells {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pads, west and east from bottom to top, north and south from left to right
set pads(west) {
    u_pad_phy_bc_data_3 u_pad_phy_bc_data_2 u_pad_phy_bc_data_1 u_pad_phy_bc_data_0 u_pad_phy_bc_clk
    u_pad_vss_w u_pad_vdd_w
    u_pad_phy_rx_data_0 u_pad_phy_rx_data_1 u_pad_phy_rx_data_2 u_pad_phy_rx_data_3
    u_pad_phy_rx_data_4 u_pad_phy_rx_data_5 u_pad_phy_rx_data_6 u_pad_phy_rx_data_7
    u_pad_phy_rx_clk u_pad_phy_rx_dv
    u_pad_phy_rx_data_8 u_pad_phy_rx_data_9 u_pad_phy_rx_data_10 u_pad_phy_rx_data_11
    u_pad_phy_rx_data_12 u_pad_phy_rx_data_13 u_pad_phy_rx_data_14 u_pad_phy_rx_data_15
}
set pads(east) {
    u_pad_iovss_e0 u_pad_iovdd_e0
    u_pad_pix_clk_out u_pad_pix_de u_pad_pix_hsync u_pad_pix_vsync
    u_pad_vss_e u_pad_vdd_e
    u_pad_pix_data_23 u_pad_pix_data_22 u_pad_pix_data_21 u_pad_pix_data_20 u_pad_pix_data_19 u_pad_pix_data_18
    u_pad_iovss_e1 u_pad_iovdd_e1
    u_pad_pix_data_17 u_pad_pix_data_16 u_pad_pix_data_15 u_pad_pix_data_14 u_pad_pix_data_13 u_pad_pix_data_12
}
set pads(north) {
    u_pad_iovdd_n u_pad_iovss_n u_pad_vdd_n0 u_pad_vss_n0
    u_pad_pix_data_0 u_pad_pix_data_1 u_pad_pix_data_2 u_pad_pix_data_3 u_pad_pix_data_4 u_pad_pix_data_5
    u_pad_vdd_n1 u_pad_vss_n1
    u_pad_pix_data_6 u_pad_pix_data_7 u_pad_pix_data_8 u_pad_pix_data_9 u_pad_pix_data_10 u_pad_pix_data_11
}
# The SPI and synthesizer outputs have the tightest port budget, so they
# take the south pads at the west end, clear of the FIFO block.
set pads(south) {
    u_pad_iovdd_s u_pad_iovss_s
    u_pad_syn_le u_pad_syn_sdata u_pad_syn_sclk
    u_pad_spi_miso u_pad_spi_mosi u_pad_spi_cs_n u_pad_spi_sck
    u_pad_rst_n u_pad_trst_n u_pad_tdo u_pad_tdi u_pad_tms u_pad_tck
    u_pad_vdd_s u_pad_vss_s
    u_pad_scan_mode u_pad_scan_en u_pad_bist_mode u_pad_pix_clk_in
}

# Macros
#
# The line buffers form a 2 x 2 block in the north-west corner, pins down
# towards the resampler. The FIFO macros sit along the south edge at the east
# end, mirrored so that their pins face up. A west band stays free for the
# link receiver and the PHY capture flops.
set line_buffers {u_lb_chroma0 u_lb_chroma1 u_lb_chroma2 u_lb_luma}
set fifo_rams {u_fifo_ram0 u_fifo_ram1 u_fifo_ram2}
set line_buffer_orient R0
set fifo_orient MX
set west_band 150.0
set east_band 100.0
set macro_gap 40.0
set pin_channel 100.0
set pin_halo 5.0
set edge_halo 20.0

# Power grid
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set followpin_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Placement
set place_density 0.60
set phy_flop_offset 6.0
set sram_input_buffer sg13g2_buf_4
set sram_buffer_reach 100.0

# Spare cells
#
# A cluster holds the gates of a small logic fix and two flops with reset,
# every input tied low. Clusters start on a grid of spare_pitch, and a logic
# cell that is then further than spare_reach less spare_margin from every
# cluster gets one of its own, since legalization spreads a cluster by some
# 20 um. A cluster in a macro pin channel holds fewer cells, to leave the
# channel's rows and tracks to the macro pins.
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
set spare_channel_cells {inv nand nor mux aoi flop0}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_pitch 260.0
set spare_reach 200.0
set spare_margin 25.0
set spare_clearance 15.0
set spare_edge 10.0

# Clock tree
#
# The liberty fanout limit of 8 covers clock nets too, which sets the
# cluster size. The back-channel bits pass a chain of delay gates and the
# pixel outputs one each, ahead of their pads.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 150
# A clock pin slower than this at the slow corner, by the placement
# estimate, gets a copy of its tree buffer, shared with such pins of its
# net within the group distance (um). A register farther than the reach
# (um) from its buffer gets one whatever the estimate says, because a leaf
# buffer that legalization pushed across a macro from its registers was
# estimated under 0.15 ns and read 195 ps at typical once routed (signoff-18).
# The reach is less than the height of a line buffer row, since a register
# 303 um away across one still read 160 ps (signoff-20).
set clock_sink_slew 0.3
set clock_sink_reach 180
set clock_sink_reach_slew 0.0
set clock_sink_group 100
set bc_data_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set pixel_delay_cell sg13g2_dlygate4sd1_1

# Timing repair
#
# The fanout limit of the liberty holds on data nets too. The slew margin
# lets repair reach the long mode-pin nets that cross the die. The liberty
# allows 2.5 ns of slew, so repair works to 1 ns instead, which keeps small
# gates off long nets that the routed extraction finds slower than estimated.
set max_fanout 8
set repair_max_slew 1.0
set bist_buffer_cell sg13g2_buf_4
set slew_margin 20
set setup_margin 0.3
set hold_margin 0.1

# Routing
#
# Global-route derating by layer, heaviest on Metal2 and Metal3
set min_routing_layer Metal2
set max_routing_layer Metal5
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_iterations 64
set antenna_diode sg13g2_antennanp
set antenna_margin 20
set antenna_rounds 3
set antenna_clearance 10.0
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# Finishing
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
