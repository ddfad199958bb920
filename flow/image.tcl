# Picture of the placed or the routed chip
source flow/setup.tcl
read_db $::env(IMAGE_DB)
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $::env(IMAGE_FILE)]
