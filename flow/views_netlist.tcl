# Final netlist with scan, and one with supply pins
source flow/views_setup.tcl

# Filler cells carry no logic and are left out of the plain netlist
write_verilog -remove_cells [concat $filler_cells $io_filler_cells] $views_dir/$top.v
write_verilog -include_pwr_gnd $views_dir/${top}_power.v
