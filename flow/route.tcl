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
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt

# MBIST hold paths through the FIFO read clock mux
unset_case_analysis [get_ports bist_mode]
read_sdc constraints/mbist.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_mbist.rpt

# Scan shift hold paths from the scan-in pins
unset_case_analysis [get_ports {scan_mode scan_en bist_mode}]
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_shift.rpt
unset_case_analysis [get_ports {scan_mode scan_en bist_mode}]
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# Antennas at global route
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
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
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode
    detailed_route {*}$route_args
}
check_antennas -report_file $out_dir/reports/antenna.rpt
report_design_area
global_connect
write_db $out_dir/route.odb
