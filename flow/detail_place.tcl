# Legal placement
source flow/setup.tcl
read_db $out_dir/place.odb

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

global_connect
write_db $out_dir/detail_place.odb
write_verilog $out_dir/detail_place.v
