# Die, core, rows, tracks and the pad ring
source flow/setup.tcl

read_verilog $out_dir/synth.v
link_design $::env(DESIGN_TOP)

# Die and core
set core_low [expr {($die_width - $core_width) / 2.0}]
set core_high [expr {$core_low + $core_width}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_width] \
    -core_area [list $core_low $core_low $core_high $core_high]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $io_site_offset

place_pads -row IO_WEST {*}$pads(west)
place_pads -row IO_EAST {*}$pads(east)
place_pads -row IO_NORTH {*}$pads(north)
place_pads -row IO_SOUTH {*}$pads(south)
place_corners sg13g2_Corner

# Fillers close every gap, so no supply pad abuts its neighbour
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_filler_cells
}
connect_by_abutment

# Bond pads sit outside the pads, in the band before the seal ring
place_bondpad -bond $bondpad_name u_pad_* -offset [list 5.0 -$bondpad_size]
remove_io_rows

# ABC buffers go, so repair rebuilds only what placement needs
remove_buffers

# One tie cell for each constant pin
#
# The revision ties are kept as the RTL has them, since repair_tie_fanout
# would replace the driven one of each pair and delete the other.
set revision_ties [get_cells -hierarchical *.u_revision.g_bit*]
set_dont_touch $revision_ties
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]
unset_dont_touch $revision_ties

# Scan flops, which must be in before the power grid
source flow/scan_swap.tcl

write_db $out_dir/floorplan.odb
