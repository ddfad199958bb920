# hdbtrx timing constraints, shared by every mode (sdc_mode is set by the mode file)
source /opt/signoff/sdc.tcl

set functional [expr {$sdc_mode in {func mbist flow}}]
set scan [expr {$sdc_mode in {shift capture}}]

# Clocks
if {$functional} {
    create_clock -name clk_link -period 10.0 [get_ports phy_rx_clk]
    create_clock -name clk_pix -period 13.468 [get_ports pix_clk_in]
} else {
    create_clock -name clk_link -period 40.0 [get_ports phy_rx_clk]
    create_clock -name clk_pix -period 40.0 [get_ports pix_clk_in]
}
create_clock -name tck -period 100.0 [get_ports tck]

# Forwarded clocks
create_generated_clock -name clk_bc_fwd -source [get_ports phy_rx_clk] -divide_by 1 [get_ports phy_bc_clk]
create_generated_clock -name clk_pix_fwd -source [get_ports pix_clk_in] -divide_by 1 [get_ports pix_clk_out]

# Uncertainty
if {$functional} {
    set_clock_uncertainty -setup 0.3 [get_clocks {clk_link clk_bc_fwd}]
    set_clock_uncertainty -setup 0.404 [get_clocks {clk_pix clk_pix_fwd}]
} else {
    set_clock_uncertainty -setup 1.2 [get_clocks {clk_link clk_bc_fwd clk_pix clk_pix_fwd}]
}
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode pins
switch $sdc_mode {
    func {
        # Functional mode holds the test pins low
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports bist_mode]
    }
    mbist {
        # MBIST runs with scan off, and bist_mode moves the FIFO read clock onto clk_link
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports bist_mode]
    }
    shift {
        # Scan shift opens every clock gate and bypasses the reset synchronizers
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 0 [get_ports bist_mode]
    }
    capture {
        # Scan capture, as shift but with the functional D paths
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports bist_mode]
    }
    flow {
        # The flow leaves scan_mode and scan_en free, so that shift paths get hold
        # repair, and holds bist_mode low so that only clk_pix reaches the FIFO read side
        set_case_analysis 0 [get_ports bist_mode]
    }
}

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The tri-state pads' tables end at 10 pF with their own 0.35 pF pin, so
# the board may load spi_miso and tdo with 9 pF at most
set_load 9.0 [get_ports {spi_miso tdo}]

# PHY receive and back-channel
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_dv}]
set phy_outputs [get_ports {phy_bc_data[*]}]
if {$functional} {
    set_input_delay -clock clk_link -max 6.5 $phy_inputs
    set_input_delay -clock clk_link -min 0.0 $phy_inputs
    set_output_delay -clock clk_bc_fwd -max 6.5 $phy_outputs
    set_output_delay -clock clk_bc_fwd -min 0.0 $phy_outputs
} else {
    set_input_delay -clock clk_link -max 10.0 $phy_inputs
    set_input_delay -clock clk_link -min 0.0 $phy_inputs
    set_output_delay -clock clk_bc_fwd -max 10.0 $phy_outputs
    set_output_delay -clock clk_bc_fwd -min 0.0 $phy_outputs
}

# Pixel bus
set pixel_outputs [get_ports {pix_data[*] pix_hsync pix_vsync pix_de}]
if {$functional} {
    set_output_delay -clock clk_pix_fwd -max 6.0 $pixel_outputs
    set_output_delay -clock clk_pix_fwd -min 0.0 $pixel_outputs
} else {
    set_output_delay -clock clk_pix_fwd -max 10.0 $pixel_outputs
    set_output_delay -clock clk_pix_fwd -min 0.0 $pixel_outputs
}

# SPI and synthesizer port
set spi_inputs [get_ports {spi_sck spi_cs_n spi_mosi}]
set serial_outputs [get_ports {spi_miso syn_sclk syn_sdata syn_le}]
if {$functional} {
    set link_mean [at_mean_arrival clk_link]
    set_input_delay {*}$link_mean -max 4.0 $spi_inputs
    set_input_delay {*}$link_mean -min 0.0 $spi_inputs
    set_output_delay {*}$link_mean -max 4.0 $serial_outputs
    set_output_delay {*}$link_mean -min 0.0 $serial_outputs
} else {
    set_input_delay -clock clk_link -max 10.0 $spi_inputs
    set_input_delay -clock clk_link -min 0.0 $spi_inputs
    set_output_delay -clock clk_link -max 10.0 $serial_outputs
    set_output_delay -clock clk_link -min 0.0 $serial_outputs
}

# JTAG
set_input_delay -clock tck -max 25.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 25.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# Resets, whose whole budget is the set_max_delay below
set_input_delay -clock clk_link 0.0 [get_ports rst_n]
set_input_delay -clock tck 0.0 [get_ports trst_n]

# Test pins
if {$sdc_mode eq "flow"} {
    set_input_delay -clock clk_link -max 2.5 [get_ports scan_en]
    set_input_delay -clock clk_link -min 0.0 [get_ports scan_en]
    set_input_delay -clock clk_link 0.0 [get_ports scan_mode]

    # scan_mode is static and is held by case analysis in every sign-off mode.
    # In the flow it reaches every clock domain, so it is bounded to one link
    # period and has no hold check.
    set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_mode]
    set_false_path -hold -from [get_ports scan_mode]

    # A chain that ends on a clk_link flop reaches pix_data only through the
    # scan-out mux, which shift times against the 40 ns scan clock. With
    # scan_mode free the flow would time it against clk_pix_fwd, 0.1 ns after
    # the launch, so it gets the scan period instead and no hold check here.
    set_max_delay 40.0 -from [get_clocks clk_link] -to [get_clocks clk_pix_fwd]
    set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_pix_fwd]
}

# Asynchronous inputs
#
# rst_n is asserted at any time and released through a reset synchronizer in
# each domain, so it is bounded to one link period and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the TAP asynchronously and is released with tms high, so it is
# bounded to the JTAG port budget and has no hold check.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# The SPI inputs are oversampled by two-flop synchronizers on clk_link, so
# in function they are bounded to one link period and have no hold check. In
# the scan modes the tester drives them against the 40 ns scan clock, which
# their 10 ns input delay already times.
#
# Their input delay starts at the mean clock arrival, but the bound ignores
# the latency at the capture edge, so the bound ends one period after that
# same mean arrival. A session with several corners takes the slow one.
if {$functional} {
    set spi_corner [expr {[llength [sta::scenes]] > 1 ? [lsearch -inline -glob [sta::scenes] slow*] : ""}]
    set spi_bound [expr {10.0 + [mean_clock_arrival clk_link $spi_corner]}]
    set_max_delay $spi_bound -ignore_clock_latency -from $spi_inputs
    set_false_path -hold -from $spi_inputs
}

# Clock domain crossings
#
# clk_link, clk_pix and tck are asynchronous in function. Every crossing goes
# through a synchronizer or a request and acknowledge handshake, so each is
# bounded to one period of its destination clock and has no hold check. The
# TAP talks only to the link domain.
if {$functional} {
    foreach {from to period} {
        clk_link clk_pix 13.468
        clk_pix clk_link 10.0
        clk_link tck 100.0
        tck clk_link 10.0
    } {
        # Crossing from $from to $to, bounded by one period of $to
        set_max_delay $period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# In the scan modes the tester drives clk_link and clk_pix from one clock, so
# paths between them are timed as synchronous and only tck stays apart.
if {$scan} {
    foreach {from to period} {
        clk_link tck 100.0
        tck clk_link 40.0
    } {
        # Crossing from $from to $to, bounded by one period of $to
        set_max_delay $period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}
