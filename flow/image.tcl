# Picture of the placed chip
source flow/setup.tcl
read_db $out_dir/detail_place.odb
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $out_dir/hdbtrx_placed.png]
