# Delays of the final layout at one corner, for the netlist simulations
set corner $::env(CORNER)
set sdf_file $::env(SDF_FILE)
set ::env(CORNERS) $corner
set ::env(VIEWS_DIR) [file dirname $sdf_file]
source flow/views_setup.tcl

# Input drive and output load as in every mode. bist_mode is freed again
# because the flow constraints hold it low, and the MBIST simulation needs
# the delays of the FIFO read clock mux in both positions.
set sdc_mode flow
source constraints/hdbtrx.sdc
unset_case_analysis [get_ports bist_mode]

# Parasitics scaled like the view SPEF of this corner
set capacitance_scale [dict get {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
set spef_file [file rootname $sdf_file].spef
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

report_parasitic_annotation
write_sdf -corner $corner -divider . -digits 4 $sdf_file
puts "sdf: wrote $sdf_file"
