# Filler cells, final database, netlist and parasitics
source flow/setup.tcl
read_db $out_dir/route.odb

# Plain fillers in the gaps that the decap cells of the route stage left
filler_placement $filler_cells
check_placement

# global_connect skips dont_touch cells (the delay cells of the tree stage),
# so their flag is lifted while the supplies are joined
set block [ord::get_db_block]
set untouchable {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend untouchable $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

# Every supply pin on a net
set floating 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            puts "supply pin on no net: [$inst getName]/[[$term getMTerm] getName]"
            incr floating
        }
    }
}
if {$floating} {
    error "$floating supply pins on no net"
}

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_power.v

# Parasitics and timing of the routed layout
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
set report_file $out_dir/reports/final_timing.rpt
report_tns > $report_file
report_wns >> $report_file
report_worst_slack -min >> $report_file
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file
report_design_area >> $report_file
