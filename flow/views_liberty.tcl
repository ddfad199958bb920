# Liberty timing model of the chip at one corner, in the functional mode
source flow/views_setup.tcl
set corner $::env(CORNER)
read_spef $views_dir/${top}_$corner.spef

# The model is made from a copy of the functional SDC with two kinds of
# command left out. write_timing_model adds the driving cell of a clock port
# to every arc, so set_driving_cell goes. A generated clock on an output port
# gives that port arcs from itself, so the forwarded clocks and everything
# timed against them go too, and those ports then get their arcs from the
# input clock that drives them.
set source_sdc [open $views_dir/${top}_func.sdc]
set text [regsub -all {\\\n\s*} [read $source_sdc] " "]
close $source_sdc
set forwarded [regexp -all -inline {create_generated_clock -name (\S+)} $text]
set forwarded [lmap {match name} $forwarded {set name}]

set model_sdc $::env(LOG_DIR)/views_${top}_${corner}_model.sdc
set copy [open $model_sdc w]
foreach line [split $text \n] {
    if {[string match set_driving_cell* $line]} continue
    if {[llength [lmap name $forwarded {if {[string first $name $line] < 0} continue; set name}]]} continue
    puts $copy $line
}
close $copy

read_sdc $model_sdc
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
