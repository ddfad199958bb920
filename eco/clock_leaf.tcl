# Clock arrival at the sinks of one leaf net of the link tree, one corner a session
source flow/settings.tcl
set corner $::env(CORNER)

foreach lef $lef_files {
    read_lef $lef
}
define_corners $corner
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Arrivals are read from the timer's vertices, which a path search fills
find_timing_paths -path_delay max -group_path_count 1

set sinks 0
foreach pin [get_pins -of_objects [get_nets $::env(CLOCK_LEAF)]] {
    if {[get_property $pin direction] ne "input"} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        puts [format "clock_leaf %s %s %-48s %s %.4f" $::env(RELEASE) $corner [get_full_name $pin] $clock \
            [expr {[dict get $corners $corner] * 1e9}]]
        incr sinks
    }
}
if {!$sinks} {
    error "no clocked sink on $::env(CLOCK_LEAF)"
}
