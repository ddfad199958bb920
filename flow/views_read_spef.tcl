# Read-back of one corner's SPEF in OpenSTA, with the plain netlist
source flow/views_corners.tcl
set top $::env(DESIGN_TOP)
set corner $::env(CORNER)

foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top
read_spef $::env(SPEF)

# A driver may go without parasitics only where its net has no wire: a net
# that drives nothing (spare SRAM outputs, clock-tree dummy loads) or the
# net between a port and its pad, which lies inside the bond pad.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "views_read_spef: no annotation report"
}
set failed 0
set counts [dict create port 0 unloaded 0]
foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        dict incr counts port
        continue
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_ports -quiet -of_objects $net]]} {
        dict incr counts port
    } elseif {$net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        dict incr counts unloaded
    } else {
        puts "views_read_spef: no parasitics on [get_full_name $net], driven by $name"
        incr failed
    }
}
set nets 0
set spef [open $::env(SPEF)]
while {[gets $spef line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr nets
    }
}
close $spef
puts "views_read_spef: $corner, $nets nets annotated, $unannotated drivers without parasitics\
    ([dict get $counts port] on port nets, [dict get $counts unloaded] unloaded), $partial partially annotated"
if {$failed || $partial} {
    error "views_read_spef: $failed nets without parasitics, $partial partially annotated"
}
