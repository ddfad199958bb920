# Final database and the libraries of the corners named in CORNERS
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set views_dir $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)
file mkdir $views_dir

# The flow stages load only slow and fast, so the typical set is listed here
set lib_files(typ) [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach name $sram_names {
    lappend lib_files(typ) $kit_dir/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
}
set corner_libs [dict create \
    slow_1p08V_125C $lib_files(slow) \
    typ_1p20V_25C $lib_files(typ) \
    fast_1p32V_m40C $lib_files(fast)]

foreach lef $lef_files {
    read_lef $lef
}

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]
if {[llength $corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

read_db $::env(FINAL_DB)
