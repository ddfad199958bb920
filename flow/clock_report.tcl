# Clock insertion, skew at port registers, forwarded clocks and the FIFO read clock, one corner a session
#
# With both corners loaded, a generated clock on an output port takes its
# latency from the wrong corner, so the forwarded clocks are judged here with
# one corner loaded, as at sign-off.
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

foreach lef $lef_files {
    read_lef $lef
}
set lib_files(typ) [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach name $sram_names {
    lappend lib_files(typ) $kit_dir/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
}
define_corners $corner
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$::env(PARASITICS) eq "rcx"} {
    # The extraction reaches the timer only through a SPEF
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    set spef [file rootname $::env(DATABASE)]_${mode}_$corner.spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# Registers and their latencies
puts "== $mode $corner: clock insertion at registers (ns)"
set registers [dict create]
foreach clock {clk_link clk_pix tck} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} continue
    set times {}
    dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
        dict set registers [get_full_name [$pin instance]] [list $clock [dict get $corners $corner]]
    }
    set mean [dict get $means $corner]
    set times [lsort -real $times]
    puts [format "%-9s registers %5d  min %s  mean %s  max %s  spread %s" $clock [llength $times] \
        [ns [lindex $times 0]] [ns $mean] [ns [lindex $times end]] [ns [expr {[lindex $times end] - [lindex $times 0]}]]]
    set clock_mean($clock) $mean
}

# Clock pin slew, registers and clock gates apart
puts "== $mode $corner: clock pin slew (ns)"
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {![string match RM_* [get_property [$pin instance] ref_name]]} {
        lappend register_pins $pin
    }
}
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "lib_pin_name =~ *CLK"]
set mux_pins [get_pins -of_objects [get_cells u_core.u_fifo_rclk_mux.*] -filter "lib_pin_name =~ A*"]
foreach {kind pins} [list registers $register_pins macros $macro_pins gates \
    [get_pins -of_objects $clock_gates -filter "lib_pin_name == CLK"] muxes $mux_pins] {
    set worst 0.0
    set worst_pin none
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "%-9s clock pins %5d  worst %.4f at %s" $kind [llength $pins] $worst $worst_pin]
}

# Port registers against their clock's mean
puts "== $mode $corner: port registers, worst distance from the mean (ns)"
set worst [dict create]
foreach port [get_ports -filter "direction != inout" *] {
    set name [get_full_name $port]
    if {[string match *clk* $name] || $name in {tck rst_n trst_n scan_mode scan_en bist_mode}} continue
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -group_path_count 64 -endpoint_path_count 1]
        set side endpoint
    } else {
        set paths [find_timing_paths -to $port -group_path_count 64 -endpoint_path_count 1]
        set side startpoint
    }
    foreach path $paths {
        set register [get_full_name [[get_property $path $side] instance]]
        if {![dict exists $registers $register]} continue
        lassign [dict get $registers $register] clock time
        set offset [expr {$time - $clock_mean($clock)}]
        if {![dict exists $worst $name] || abs($offset) > abs([lindex [dict get $worst $name] 1])} {
            dict set worst $name [list $register $offset $clock]
        }
    }
}
dict for {port entry} $worst {
    lassign $entry name offset clock
    puts [format "%-18s %-8s %7s  %s" $port $clock [ns $offset] $name]
}

# Forwarded clocks
puts "== $mode $corner: forwarded clock ports"
foreach group {clk_bc_fwd clk_pix_fwd} {
    foreach check {max min} {
        set paths [find_timing_paths -path_group $group -path_delay $check -group_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        puts [format "%-12s %-5s worst slack %7.3f ns at %s" $group [expr {$check eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -to [get_ports {phy_bc_data[0]}]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -to [get_ports {phy_bc_data[0]}]

# FIFO read clock below the mux
puts "== $mode $corner: FIFO read ports below u_fifo_rclk_mux (ns)"
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_2P*" *] -filter "lib_pin_name == B_CLK"] {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        puts [format "%-40s %-8s %s" [get_full_name $pin] $clock [ns [dict get $corners $corner]]]
    }
}
set read_times {}
dict for {name entry} $registers {
    if {[string match *fifo_ram*read_data* $name]} {
        lappend read_times [lindex $entry 1]
        set read_clock [lindex $entry 0]
    }
}
if {[llength $read_times]} {
    set read_times [lsort -real $read_times]
    puts [format "read-data flops on %s: min %s max %s, against the link mean %s" $read_clock \
        [ns [lindex $read_times 0]] [ns [lindex $read_times end]] [ns $clock_mean(clk_link)]]
}
foreach check {max min} {
    foreach {direction objects} [list from [get_cells u_core.u_fifo_ram*.read_data*] to [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_2P*" *] -filter "direction == input && lib_pin_name =~ B_*"]] {
        set paths [find_timing_paths -$direction $objects -path_delay $check -group_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        puts [format "%-5s %-4s FIFO B ports/read flops: slack %7.3f ns at %s" \
            [expr {$check eq "max" ? "setup" : "hold"}] $direction [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# Slack by clock
puts "== $mode $corner: worst slack by path group (ns)"
foreach group {clk_link clk_pix tck clk_bc_fwd clk_pix_fwd} {
    foreach check {max min} {
        set paths [find_timing_paths -path_group $group -path_delay $check -group_path_count 1]
        if {![llength $paths]} continue
        set wns [get_property [lindex $paths 0] slack]

        # A new search frees the paths of the last one
        set tns 0.0
        foreach path [find_timing_paths -path_group $group -path_delay $check -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0.0] {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        puts [format "%-12s %-5s WNS %8.3f  TNS %9.3f" $group [expr {$check eq "max" ? "setup" : "hold"}] $wns $tns]
    }
}
