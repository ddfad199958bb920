# Constraints of one mode as read on the final design with every corner loaded
source flow/views_setup.tcl
set mode $::env(MODE)

foreach corner $corners {
    read_spef -corner $corner $views_dir/${top}_$corner.spef
}

# The SPI and synthesizer ports count from the link register nearest the mean
# clock arrival, which is chosen only once the tree is built and with every
# corner loaded.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views_dir/${top}_$mode.sdc
