# Global route, repair, antennas and detailed route
source flow/setup.tcl
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Global route
#
# Metal2 and Metal3 are derated hardest, because a crowded Metal2 is what
# slows the detailed router most on this kit.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose

# Repair with global-route parasitics, bist_mode free as in the tree stage
set_max_fanout $max_fanout [current_design]
set_max_transition $repair_max_slew [current_design]
unset_case_analysis [get_ports bist_mode]
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports bist_mode]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt

# MBIST hold paths through the FIFO read clock mux
unset_case_analysis [get_ports bist_mode]
read_sdc constraints/mbist.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_mbist.rpt

# Scan shift hold paths from the scan-in pins
read_shift_constraints
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_shift.rpt
read_flow_constraints

# SRAM pin buffers
#
# The SRAM views allow 0.595 ns of slew on every input and 64 fF on every
# read-data output at the slow corner. Routes that run around a macro come
# out far longer than the global route estimate (one BIST enable reached
# 0.81 ns, one read-data net 69 fF), and repair had already rebuffered some
# nets that the placement stage had given a pin buffer. So, as the last
# netlist change before routing, every SRAM signal pin whose net reaches
# further than sram_buffer_reach from it gets a buffer at the pin edge. One
# buffer serves all pins of a macro on one input net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$sram_buffer_reach * $dbu}]
set step [expr {round(($pin_halo + 1.0) * $dbu)}]
global_route -start_incremental
set pin_buffers 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set groups [dict create]
    foreach term [$macro getITerms] {
        set net [$term getNet]
        set name [[$term getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK $name]} continue
        if {![$term isInputSignal] && ![$term isOutputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$term getAvgXY] found pin_x pin_y
        set far 0
        foreach other [$net getITerms] {
            if {[$other getInst] eq $macro} continue
            lassign [$other getAvgXY] found x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
                set far 1
                break
            }
        }
        if {!$far} continue
        if {[$term isInputSignal]} {
            dict lappend groups [$net getName] $term
        } else {
            dict lappend groups output_$name $term
        }
    }
    set edge [macro_pin_edge $macro]
    set box [$macro getBBox]
    dict for {key terms} $groups {
        set x 0
        set y 0
        foreach term $terms {
            lassign [$term getAvgXY] found term_x term_y
            incr x $term_x
            incr y $term_y
        }
        set x [expr {$x / [llength $terms]}]
        set y [expr {$y / [llength $terms]}]
        switch $edge {
            bottom { set y [expr {[$box yMin] - $step}] }
            top { set y [expr {[$box yMax] + $step}] }
            left { set x [expr {[$box xMin] - $step}] }
            right { set x [expr {[$box xMax] + $step}] }
        }
        set name sram_pin_buffer_$pin_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_input_buffer] $name]
        set net [[lindex $terms 0] getNet]
        set pin_net [odb::dbNet_create $block ${name}_net]
        foreach term $terms {
            $term disconnect
            $term connect $pin_net
        }
        if {[[lindex $terms 0] isInputSignal]} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $pin_net
        } else {
            [$buffer findITerm A] connect $pin_net
            [$buffer findITerm X] connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr pin_buffers
    }
}
puts "SRAM pin buffers: $pin_buffers"

# The tree stage's legalizer pushed a free revision tie 20.8 um from its
# load in trial-27c, so the ties go back beside their loads here.
place_revision_ties
legalize
global_connect
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_sram_pins.rpt

# Antennas at global route
# The nets of the clock gate taps take antenna diodes like any other, since
# no repair that could split them follows
foreach net [[ord::get_db_block] getNets] {
    if {[string match scan_observe_*_enable_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin

# Decap cells
#
# They go into the free sites now, before detailed routing, so the router
# keeps its wires clear of them. filler_placement fails on a gap that its
# cells cannot close, so the narrow gaps take plain fillers here, which are
# then taken out again. That leaves room for the antenna diodes of the
# rounds below, and the finishing stage fills the rest.
filler_placement -prefix DECAP_ [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
set decaps [dict create]
set decap_area 0.0
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master getName] ni $decap_cells} {
        odb::dbInst_destroy $inst
        continue
    }
    dict incr decaps [$master getName]
    set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "decap cells: %s, %.4f mm2" $decaps [expr {$decap_area / 1e6}]]
check_placement -verbose
global_connect

# Timing at global route
estimate_parasitics -global_routing
set report_file $out_dir/reports/global_route_timing.rpt
report_tns > $report_file
report_wns >> $report_file
report_worst_slack -min >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file
report_design_area >> $report_file
write_guides $out_dir/route.guide
write_db $out_dir/global_route.odb

# Detailed route
set route_args [list -output_drc $out_dir/reports/route_drc.rpt -output_maze $out_dir/maze.log \
    -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

# Antennas after detailed route
#
# A diode protects a gate only on the wire beside it, and the decap cells
# fill the sites there, so repair put trial-27c's diodes 130 um away and
# the two violations stayed. Each round therefore takes out the decaps
# around every violating gate first, and the finishing stage fills the gaps.
set antenna_report $out_dir/reports/antenna_round.rpt
for {set round 0} {$round < $antenna_rounds && [check_antennas -report_file $antenna_report]} {incr round} {
    set gates [dict create]
    set gate ""
    set report [open $antenna_report]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)/\S+} $line -> name]} {
            set gate $name
        } elseif {[string match *VIOLATED* $line] && $gate ne ""} {
            dict set gates $gate 1
        }
    }
    close $report
    if {[dict size $gates] == 0} {
        error "antenna report $antenna_report names no violating pin"
    }

    set margin [expr {round($antenna_clearance * $dbu)}]
    set freed 0
    foreach name [dict keys $gates] {
        set box [[$block findInst $name] getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        foreach decap [$block getInsts] {
            if {![string match DECAP_* [$decap getName]]} continue
            set other [$decap getBBox]
            if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
                odb::dbInst_destroy $decap
                incr freed
            }
        }
    }
    puts "antenna round $round: [dict size $gates] gates, $freed decap cells taken out"
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route {*}$route_args
}
check_antennas -report_file $out_dir/reports/antenna.rpt
report_design_area
global_connect
write_db $out_dir/route.odb
