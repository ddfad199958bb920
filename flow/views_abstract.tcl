# Abstract LEF of the chip
source flow/views_setup.tcl

# Every routing layer is blocked over the whole die, so only the bond pad pins stay open
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
