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
