# Libraries and corners for every OpenROAD stage
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]

set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

foreach lef $lef_files {
    read_lef $lef
}

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
}


# The macro edge that most of its signal pins sit on
proc macro_pin_edge {inst} {
    set box [$inst getBBox]
    set votes [dict create left 0 right 0 bottom 0 top 0]
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$term getBBox]
        set distance [dict create \
            left [expr {[$pin xMin] - [$box xMin]}] \
            right [expr {[$box xMax] - [$pin xMax]}] \
            bottom [expr {[$pin yMin] - [$box yMin]}] \
            top [expr {[$box yMax] - [$pin yMax]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
        dict incr votes $nearest
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Scan shift constraints on top of the flow constraints, for a hold pass.
#
# read_sdc adds to what is loaded, so the function's exceptions would stay:
# the SPI inputs and the crossings between clk_link and clk_pix would keep
# their one-period bound and no hold check, and hold repair leaves a path
# alone whose setup the bound already fails. In the scan modes the tester
# drives those inputs and both clocks from one source, so these exceptions
# are lifted first. The pass fails if the SPI inputs are still untimed.
#
# The PHY inputs are scan-ins too: each reaches its chain's first flop
# through the SCD pin, whose setup check the Liberty makes in every mode. In
# shift the clocks have 40 ns, so hold repair there, which keeps setup but
# knows only the loaded mode, could string delay cells onto such a path
# until it failed the function's budget (in an earlier whole run, six delay
# cells and a buffer on phy_rx_data[7], -0.03 ns at slow in func). So for
# each PHY input and each endpoint it reaches, the pass puts a set_max_delay
# on that pair whose setup slack at the slow corner equals the one under the
# flow constraints: a first value of 10 ns is measured, moved by the
# difference, and measured again, and the pass fails on any pair that is
# then more than 5 ps off. Hold in shift stays as shift.sdc sets it, and
# read_flow_constraints takes the bounds off again.
set phy_input_bounds {}

# Worst setup slack at the slow corner for each PHY input and endpoint
proc phy_input_setup_slacks {} {
    set slacks [dict create]
    foreach port [get_ports {phy_rx_data[*] phy_rx_dv}] {
        foreach path [find_timing_paths -from $port -path_delay max -corner slow \
                          -group_path_count 1000 -endpoint_path_count 1] {
            set key [list $port [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                dict set slacks $key $slack
            }
        }
    }
    if {![dict size $slacks]} {
        error "phy_input_setup_slacks: the PHY inputs have no setup path"
    }
    return $slacks
}

proc read_shift_constraints {} {
    set functional [phy_input_setup_slacks]
    unset_case_analysis [get_ports {scan_mode scan_en bist_mode}]
    unset_path_exceptions -from [get_ports {spi_sck spi_cs_n spi_mosi}]
    foreach {from to} {clk_link clk_pix clk_pix clk_link} {
        unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
    }
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]
    dict for {key slack} $functional {
        set_max_delay 10.0 -from [lindex $key 0] -to [lindex $key 1]
    }
    set trial [phy_input_setup_slacks]
    set ::phy_input_bounds {}
    dict for {key slack} $functional {
        if {![dict exists $trial $key]} {
            error "read_shift_constraints: no setup path in shift from [get_full_name [lindex $key 0]] to [get_full_name [lindex $key 1]]"
        }
        set_max_delay [expr {10.0 + $slack - [dict get $trial $key]}] -from [lindex $key 0] -to [lindex $key 1]
        lappend ::phy_input_bounds $key
    }
    set worst_error 0.0
    dict for {key slack} [phy_input_setup_slacks] {
        if {![dict exists $functional $key]} {
            error "read_shift_constraints: [get_full_name [lindex $key 0]] reaches [get_full_name [lindex $key 1]] in shift only"
        }
        set worst_error [expr {max($worst_error, abs($slack - [dict get $functional $key]))}]
    }
    if {$worst_error > 0.005} {
        error [format "read_shift_constraints: a PHY input's setup slack is %.3f ns off the flow constraints' in shift" $worst_error]
    }
    puts [format "read_shift_constraints: %d PHY input paths bounded as in the function, within %.4f ns" \
        [llength $::phy_input_bounds] $worst_error]
    if {![llength [find_timing_paths -path_delay min -from [get_ports spi_mosi]]]} {
        error "read_shift_constraints: spi_mosi has no hold path in shift"
    }
}

# The flow constraints again after a pass in another mode
proc read_flow_constraints {} {
    foreach key $::phy_input_bounds {
        unset_path_exceptions -from [lindex $key 0] -to [lindex $key 1]
    }
    set ::phy_input_bounds {}
    unset_case_analysis [get_ports {scan_mode scan_en bist_mode}]
    read_sdc constraints/flow.sdc
    set_propagated_clock [all_clocks]
}

# Legal placement after a repair
#
# Hold repair puts a delay cell on an input at the driver, which for the
# SPI inputs is the pad's core pin below the FIFO macros. The nearest row is
# then beyond the legalizer's default reach of 500 sites and 100 rows
# (DPL-0036), so cells outside the core are moved to its edge and the reach
# is raised to 1000 um across and 500 um up and down.
proc legalize {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
        set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
        if {$inside_x != $x || $inside_y != $y} {
            puts "legalize: [$inst getName] moved into the core from $x $y"
            $inst setLocation $inside_x $inside_y
        }
    }
    detailed_placement -max_displacement {1000 500}
}

# Revision ties beside their loads
#
# Each revision bit has a tie-high and a tie-low cell, and a metal-only change
# moves the bit's load from one to the other. Both go to the load's place for
# the legalizer to put beside it, and dont_touch keeps repair from removing
# the free one or copying the other.
proc place_revision_ties {} {
    set block [ord::get_db_block]
    set bits 0
    foreach high [$block getInsts] {
        if {![string match *.u_revision.g_bit*.u_high [$high getName]]} continue
        set bit [string range [$high getName] 0 end-7]
        set low [$block findInst $bit.u_low]
        if {$low eq "NULL"} {
            error "revision bit $bit has no tie-low cell"
        }
        set load ""
        foreach term [concat [$high getITerms] [$low getITerms]] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            foreach other [[$term getNet] getITerms] {
                if {[$other isInputSignal]} {
                    set load [$other getInst]
                }
            }
        }
        if {$load eq ""} {
            error "revision bit $bit drives no load"
        }
        foreach tie [list $high $low] {
            $tie setDoNotTouch 0
            $tie setLocation {*}[$load getLocation]
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
        }
        incr bits
    }
    puts "revision ties placed beside their loads: $bits bits"
}
