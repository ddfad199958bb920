# Cell libraries of each corner that the views are written for
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]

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
