# Parasitics of one corner from OpenRCX
source flow/views_setup.tcl
set corner $::env(CORNER)

# The platform's rules are nominal. The slow and fast files scale every
# capacitance by 1.12 and 0.88, the spread of the kit's other rule sets, which
# is also how sign-off forms its max and min RC corners.
set capacitance_scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $views_dir/${top}_$corner.spef
