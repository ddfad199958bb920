# Final netlist with scan, and one with supply pins
source flow/views_setup.tcl
set block [ord::get_db_block]

# Fillers, the pad-ring corners and the bond pads are layout-only cells
# without a Liberty view. The plain netlist leaves them out, and the bond
# pads would otherwise bring in the supply nets as undeclared wires.
set layout_only {}
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
        lappend layout_only [$master getName]
    } else {
        incr count
    }
}
set layout_only [lsort -unique $layout_only]
write_verilog -remove_cells $layout_only $views_dir/$top.v
write_verilog -include_pwr_gnd $views_dir/${top}_power.v

# Instances that the plain netlist must hold, for its read-back
set out [open $::env(LOG_DIR)/views_${top}_instances.txt w]
puts $out $count
close $out
puts "views_netlist: $count instances besides [join $layout_only {, }]"
