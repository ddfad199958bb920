# Clock trees, forwarded clocks and timing repair
source flow/setup.tcl
read_db $out_dir/detail_place.odb
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# A new cell driving the given pins from a net, placed at a point of that net
proc add_cell {name master input_net pins location} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType [$input_net getSigType]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# A copy of the buffer that drives a tree net, beside it, driving the given pins
proc tap_buffer {name tree_net pins} {
    set driver [[$tree_net getFirstOutput] getInst]
    return [add_cell $name [[$driver getMaster] getName] $tree_net $pins [$driver getLocation]]
}

# Loads of a net beyond the fanout limit go to new copies of its driver,
# one for each group of neighbouring loads
proc split_fanout {net limit} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads [list [lindex [$term getAvgXY] 1] [lindex [$term getAvgXY] 2] $term]
        }
    }
    if {[llength $loads] <= $limit} return
    set driver [[$net getFirstOutput] getInst]
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x 0
        set y 0
        set pins {}
        foreach member $members {
            lassign $member member_x member_y pin
            incr x $member_x
            incr y $member_y
            lappend pins $pin
        }
        set location [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
        add_cell [$driver getName]_split_$group [[$driver getMaster] getName] $net $pins $location
    }
}

# A chain of delay gates in front of each output pad, kept out of repair,
# since the forwarded clocks cannot be timed right with both corners loaded
proc delay_pad_input {prefix masters pads} {
    foreach pad $pads {
        set pad_pin [iterm u_pad_$pad c2p]
        set nets [list [$pad_pin getNet]]
        set cells {}
        set stage 0
        foreach master $masters {
            set data_net [$pad_pin getNet]
            set driver [[$data_net getFirstOutput] getInst]
            set inst [add_cell ${prefix}_${pad}_[incr stage] $master $data_net [list $pad_pin] [$driver getLocation]]
            lappend nets [[$inst findITerm X] getNet]
            lappend cells $inst
        }
        foreach object [concat $nets $cells] {
            $object setDoNotTouch 1
        }
    }
}

# A pin of an instance, by name
proc iterm {inst_name pin} {
    return [[$::block findInst $inst_name] findITerm $pin]
}

# Arrival of a clock edge at a pin at the slow corner, in ns
proc slow_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        return [expr {[dict get $corners slow] * 1e9}]
    }
    error "no clock arrives at $pin_name"
}

# Clock tree
#
# The liberty fanout limit of 8 binds the tree too, so leaves are clustered
# in eights. The tree gets no non-default rule, because repair_timing stops
# with ODB-0445 on nets that carry one.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none -repair_clock_nets

# The tree builder leaves a few clock nets above the fanout limit (the tck
# root drives 16), so their loads are regrouped under copies of the driver
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        split_fanout [[$inst findITerm X] getNet] $max_fanout
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock sinks far out on a tree net
#
# The tree builder can hang a register straight on an upper-level net that
# runs hundreds of um to the leaf buffers beyond it (one port register of
# the raster reached 0.77 ns of slew at the slow corner). A leaf buffer that
# legalization pushed off a macro can also end up far from its registers
# (FIFO read data registers 660 um away reached 228 ps at typical once
# routed, from an estimate of 0.185 ns at slow here). The estimate misses
# the detours of such long leaf wires, so a register farther than
# clock_sink_reach from its driver is held to clock_sink_reach_slew, and so
# are a clock gate (u_chroma_pack_gate, 368 um from its buffer, read 157 ps at
# typical in signoff-22, while gates twice as far read 63 ps) and an SRAM
# clock pin (u_fifo_ram2 A_CLK, 456 um away, read 245 ps in trial23a). Each
# clock pin over its bound gets a copy of its driver, which it shares with
# the other such pins of its net within clock_sink_group.
set dbu [$block getDbUnitsPerMicron]
set far_sinks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf* [$driver getName]]} continue
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} continue
        set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin eq "NULL"} continue
        set slew [get_property $pin slew_max]
        lassign [$term getAvgXY] found x y
        set reach [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
        set register [regexp {^(sg13g2_(s?df|dll|dlh|slgcp)|RM_IHPSG13)} [$master getName]]
        if {$slew > $clock_sink_slew || ($register && $reach > $clock_sink_reach && $slew > $clock_sink_reach_slew)} {
            dict lappend far_sinks [$net getName] [list $x $y $term $slew $reach]
        }
    }
}

set sink_copies 0
set sink_count 0
dict for {net_name sinks} $far_sinks {
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    while {[llength $sinks]} {
        lassign [lindex $sinks 0] seed_x seed_y
        set group {}
        set rest {}
        foreach sink $sinks {
            lassign $sink x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $clock_sink_group * $dbu} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        set sinks $rest

        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 0]
            incr sum_y [lindex $sink 1]
        }
        set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set copy [add_cell [$driver getName]_sink_[incr sink_copies] [[$driver getMaster] getName] \
            $net [lmap sink $group {lindex $sink 2}] $location]
        foreach sink $group {
            lassign $sink x y term slew reach
            puts [format "clock sink %s: %.3f ns of slew at slow, %.0f um from %s, now driven by %s" \
                [[$term getInst] getName] $slew $reach [$driver getName] [$copy getName]]
            incr sink_count
        }
    }
}
puts "clock sinks given a nearer driver: $sink_count, by $sink_copies copies"
estimate_parasitics -placement

# Back-channel clock
#
# The tree puts the output pad of phy_bc_clk on the early macro branch. We
# move it onto a copy of the buffer two levels above the back-channel flops,
# so that the forwarded clock leaves just ahead of the data. The pad falls
# about 0.7 ns faster than it rises, so each data bit also passes through
# delay gates to keep its change behind the clock edge at the PHY.
set bc_flop [sta::sta_to_db_inst [lindex [get_cells -filter "ref_name =~ sg13g2_*df*" u_core.u_backchannel.phy_bc_data*] 0]]
set bc_net [[$bc_flop findITerm CLK] getNet]
for {set level 0} {$level < 2} {incr level} {
    set bc_net [[[[$bc_net getFirstOutput] getInst] findITerm A] getNet]
}
set bc_forward [tap_buffer clk_bc_forward $bc_net [list [iterm u_pad_phy_bc_clk c2p]]]
$bc_forward setDoNotTouch 1
delay_pad_input bc_delay $bc_data_delay_cells {phy_bc_data_0 phy_bc_data_1 phy_bc_data_2 phy_bc_data_3}

# Pixel bus
#
# pix_clk_out stays on the early macro branch of clk_pix. One delay gate per
# output keeps hold at the fast corner, where the tree leaves almost none.
set pixel_pads {pix_de pix_hsync pix_vsync}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend pixel_pads pix_data_$bit
}
delay_pad_input pixel_delay [list $pixel_delay_cell] $pixel_pads
estimate_parasitics -placement

# FIFO read clock in MBIST
#
# In MBIST the FIFO B ports and their read-data flops hang below the clock
# mux on clk_link. The mux input is moved to the link tree net whose arrival,
# plus the delay through the mux and its own subtree, lands the read-data
# flops on the mean of the link registers. The subtree delay is measured
# through the clk_pix input, since the flow holds bist_mode low.
set mux_name u_core.u_fifo_rclk_mux.u_mux
lassign [::clock_arrival::measure clk_pix] name pix_pins means
set subtree 0.0
set read_count 0
dict for {pin corners} $pix_pins {
    if {![string match *read_data* [get_full_name $pin]]} continue
    set subtree [expr {$subtree + [dict get $corners slow] * 1e9}]
    incr read_count
}
set subtree [expr {$subtree / $read_count - [slow_arrival $mux_name/A0]}]
set link_mean [mean_clock_arrival clk_link slow]
set target [expr {$link_mean - $subtree}]
set best ""
foreach inst [$block getInsts] {
    if {![string match clkbuf*core_phy_bc_clk_regs* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set arrival [slow_arrival [$inst getName]/X]
    if {$best eq "" || abs($arrival - $target) < $best_error} {
        set best $net
        set best_error [expr {abs($arrival - $target)}]
        set best_arrival $arrival
    }
}
tap_buffer clk_mbist_read $best [list [iterm $mux_name A1]]
puts [format "mbist read tap: link mean %.3f ns, mux subtree %.3f ns, tap %s at %.3f ns" \
    $link_mean $subtree [$best getName] $best_arrival]

# Legal placement of the new tree cells
set_placement_padding -global -left 1 -right 1
legalize
estimate_parasitics -placement

# Constraints again with the tree built, so the serial ports count from the
# mean arrival at our own registers
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MBIST enable
#
# bist_mode runs from its pad to every SRAM, and the repair leaves a net
# under case analysis alone. Each macro gets its own buffer beside its BIST
# pins, and the trunk is repaired with the case analysis lifted.
set bist_pad_pin [iterm u_pad_bist_mode p2c]
set bist_loads {}
foreach term [[$bist_pad_pin getNet] getITerms] {
    if {$term ne $bist_pad_pin} {
        lappend bist_loads $term
    }
}
set bist_buffer [add_cell bist_mode_buffer $bist_buffer_cell [$bist_pad_pin getNet] $bist_loads \
    [[$bist_pad_pin getInst] getLocation]]
set bist_net [[$bist_buffer findITerm X] getNet]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set pins {}
    foreach term [$macro getITerms] {
        if {[$term getNet] eq $bist_net} {
            lappend pins $term
        }
    }
    # Pins that already have an input buffer of the placement stage
    if {![llength $pins]} continue
    set pin_box [[lindex $pins 0] getBBox]
    add_cell [$macro getName]_bist_buffer $bist_buffer_cell $bist_net $pins [list [$pin_box xMin] [$pin_box yMin]]
}
legalize

# Repair, both corners
set_max_fanout $max_fanout [current_design]
set_max_transition $repair_max_slew [current_design]
unset_case_analysis [get_ports bist_mode]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports bist_mode]
estimate_parasitics -placement

# No pin swaps or gate clones, since either reconnects the clock gate taps'
# dont-touch nets at their XOR (ODB-0373)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
legalize
estimate_parasitics -placement

# MBIST moves the FIFO read ports onto clk_link, which adds hold paths that
# the flow constraints see as crossings
unset_case_analysis [get_ports bist_mode]
read_sdc constraints/mbist.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
legalize

# Scan shift: the scan-in pins reach their first flops with no input delay
# ahead of a full tree, so the shift paths get a hold pass of their own. It
# also delays the SPI inputs and the crossings between clk_link and clk_pix,
# which the tester times as synchronous (see read_shift_constraints).
read_shift_constraints
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
legalize
check_placement -verbose

# Reports
estimate_parasitics -placement
set report_file $out_dir/reports/cts_timing.rpt
set report [open $report_file w]
foreach mode {shift flow} {
    if {$mode eq "flow"} {
        read_flow_constraints
    }
    foreach corner {slow fast} {
        foreach clock [all_clocks] {
            set group [get_name $clock]
            foreach check {max min} {
                set worst [find_timing_paths -path_group $group -corner $corner -path_delay $check]
                if {![llength $worst]} continue
                puts $report [format "%-6s %-5s %-12s %-5s WNS %8.3f ns" $mode $corner $group \
                    [expr {$check eq "max" ? "setup" : "hold"}] [get_property [lindex $worst 0] slack]]
            }
        }
    }
}
close $report
report_tns >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_skew -setup >> $report_file
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file

global_connect
write_db $out_dir/cts.odb
