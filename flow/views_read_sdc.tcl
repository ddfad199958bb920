# Read-back of one mode's SDC in OpenSTA, with the plain netlist
source flow/views_corners.tcl
set top $::env(DESIGN_TOP)
set sdc $::env(SDC)

foreach lib [dict get $corner_libs slow_1p08V_125C] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top

# Every object that a constraint names must be found, so any warning fails
sta::redirect_string_begin
set status [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
if {$status} {
    error "views_read_sdc: $result"
}
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
foreach warning $warnings {
    puts "views_read_sdc: $warning"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "views_read_sdc: [file tail $sdc], clocks [join $clocks {, }], [llength $warnings] warnings"
if {[llength $warnings] || ![llength $clocks]} {
    error "views_read_sdc: [file tail $sdc] does not apply cleanly"
}
