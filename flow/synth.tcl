# Synthesis of the flat chip with the pad ring
yosys -import
source flow/settings.tcl

set out_dir $::env(OUT_DIR)
set top $::env(DESIGN_TOP)
file mkdir $out_dir/reports

# Cell views as black boxes
foreach lib $lib_files(slow) {
    read_liberty -lib -overwrite $lib
}

read_slang --top $top -D SYNTHESIS --ignore-assertions --compat=vcs {*}$::env(DESIGN_FILES)
hierarchy -check -top $top

# Pads, supply pads included, have no load that synthesis can see
select -module $top t:sg13g2_IOPad*
setattr -set keep 1
select -clear

synth -flatten -top $top -run :fine
synth -top $top -run fine:
chformal -remove
renames -wire
opt -purge

# Flops and logic
set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}
set stdcell_lib [lindex $lib_files(slow) 0]
techmap -map $platform_dir/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero

# ABC maps for area, then buffers and resizes against the link period
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $stdcell_lib {*}$dont_use \
    -constr $out_dir/abc.constr -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

tee -o $out_dir/reports/synth_check.txt check
set stat_libs {}
foreach lib $lib_files(slow) {
    lappend stat_libs -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_libs
tee -q -o $out_dir/reports/synth_stat.json stat -json {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
