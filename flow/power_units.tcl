# Core power of the routed layout by unit and kind, from the sign-off power table

proc fail {message} {
    puts "Error: $message"
    exit 1
}

# Clock pins of flops, lockup latches and macros. A clock gate takes its
# clock on CLK and its enable on GATE, so GATE is left out.
proc clock_pin {mterm} {
    set name [$mterm getName]
    return [expr {$name in {CLK GATE_N} || [string match *_CLK $name]}]
}

# The power table drops the escapes of bus indices
proc instance_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Unit from the register hierarchy, with the numbered line buffers and FIFO
# RAMs folded together
proc hierarchy_unit {name} {
    if {[regexp {^u_core\.u_elastic_fifo\.u_(write|read)_side\.} $name -> side]} {
        return fifo_${side}_side
    }
    if {[regexp {^u_core\.u_([a-z_]+?)[0-9]*\.} $name -> unit]} {
        return $unit
    }
    if {[string match u_core.* $name]} {
        return core
    }
    if {[string match spare_* $name]} {
        return spares
    }
    if {[string match scan_observe_* $name]} {
        return scan_observe
    }
    return ""
}

proc largest {votes} {
    set best ""
    set most 0
    foreach name [lsort [dict keys $votes]] {
        if {[dict get $votes $name] > $most} {
            set best $name
            set most [dict get $votes $name]
        }
    }
    return $best
}

# Most common unit among the registers, macros, pads and clock cells that a
# cell reaches forward through combinational logic and lockup latches
proc fanout_unit {start} {
    global fanout kind unit
    set votes [dict create]
    set seen [dict create $start 1]
    set queue [list $start]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set name [lindex $queue $index]
        if {![info exists fanout($name)]} continue
        foreach sink $fanout($name) {
            if {[dict exists $seen $sink]} continue
            dict set seen $sink 1
            if {$kind($sink) in {combinational other} || ($kind($sink) eq "sequential" && ![info exists unit($sink)])} {
                lappend queue $sink
            } elseif {[info exists unit($sink)]} {
                dict incr votes $unit($sink)
            }
        }
    }
    return [largest $votes]
}

# Unit of the cell that drives the first input, for cells that reach nothing
proc driver_unit {name} {
    global unit driver
    if {[info exists unit($name)]} {
        return $unit($name)
    }
    set unit($name) none
    if {[info exists driver($name)]} {
        set unit($name) [driver_unit $driver($name)]
    }
    return $unit($name)
}

# Clock sinks below a clock cell, counted by unit
proc sink_units {name} {
    global below clock_fanout unit
    if {[info exists below($name)]} {
        return $below($name)
    }
    set counts [dict create]
    if {![info exists clock_fanout($name)]} {
        return $counts
    }
    foreach {sink type} $clock_fanout($name) {
        if {$type eq "pin"} {
            dict incr counts $unit($sink)
            continue
        }
        dict for {sink_unit count} [sink_units $sink] {
            dict incr counts $sink_unit $count
        }
    }
    set below($name) $counts
    return $counts
}

proc add {array_name key watts} {
    upvar 1 $array_name sums
    if {![info exists sums($key)]} {
        set sums($key) 0
    }
    set sums($key) [expr {$sums($key) + $watts}]
}

proc mw {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

# Sign-off figures
set table_path $::env(POWER_TABLE)
set summary_path [file join [file dirname [file dirname $table_path]] report.json]
if {[info exists ::env(SIGNOFF_REPORT)]} {
    set summary_path $::env(SIGNOFF_REPORT)
}
if {[catch {open $summary_path} summary_file]} {
    fail "no sign-off report: $summary_file"
}
set summary [read $summary_file]
close $summary_file
foreach figure {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw pad_power_mw} {
    if {![regexp "\"$figure\":\\s*(\[-+0-9.eE\]+)" $summary -> value]} {
        fail "$summary_path has no $figure"
    }
    set signoff($figure) $value
}

# Power table
set table [open $table_path]
set header [gets $table]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$table_path does not start with the header of an instance power table"
}
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $watts]} {
        fail "malformed line in $table_path: $line"
    }
    set power([lindex $fields 0]) $watts
}
close $table

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Exactly one row for every instance
set missing {}
foreach inst [$block getInsts] {
    set name [instance_name $inst]
    if {![info exists power($name)]} {
        lappend missing $name
    }
    set placed($name) $inst
}
set extra {}
foreach name [array names power] {
    if {![info exists placed($name)]} {
        lappend extra $name
    }
}
if {[llength $missing] || [llength $extra]} {
    fail "[llength $missing] instances have no power row ([lrange $missing 0 2]), [llength $extra] rows name no instance ([lrange $extra 0 2])"
}

# Kind by master class and pins
foreach inst [$block getInsts] {
    set name [instance_name $inst]
    set master [$inst getMaster]
    set type [$master getType]
    set inputs 0
    set outputs 0
    set has_clock_pin 0
    set clock_gate 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT {
                incr inputs
                set has_clock_pin [expr {$has_clock_pin || [clock_pin $mterm]}]
            }
            OUTPUT {
                incr outputs
                set clock_gate [expr {$clock_gate || [$mterm getName] eq "GCLK"}]
            }
        }
    }
    if {[string match PAD* $type] || $type eq "COVER"} {
        set kind($name) pad
    } elseif {$type eq "BLOCK"} {
        set kind($name) macro
    } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || ($inputs == 0 && $outputs > 0)} {
        set kind($name) other
    } elseif {$has_clock_pin && !$clock_gate} {
        set kind($name) sequential
    } else {
        set kind($name) combinational
    }
    if {$clock_gate} {
        set gate($name) 1
    }
}

# Clock tree, traced upstream from every register and macro clock pin.
# A clock mux passes only its data inputs and a clock gate only CLK.
set queue {}
foreach inst [$block getInsts] {
    set name [instance_name $inst]
    if {$kind($name) ni {sequential macro}} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![clock_pin [$iterm getMTerm]]} continue
        lappend queue $net
    }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    set source [$net getFirstOutput]
    if {[info exists clock_net([$net getName])] || $source eq "NULL"} continue
    set name [instance_name [$source getInst]]
    if {$kind($name) eq "pad"} {
        set clock_net([$net getName]) $net
    }
    if {$kind($name) ne "combinational"} continue
    set clock_net([$net getName]) $net
    set kind($name) clock
    foreach iterm [[$source getInst] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin eq "S"} continue
        if {[info exists gate($name)] && $pin ne "CLK"} continue
        lappend queue [$iterm getNet]
    }
}

# Dummy loads and forwarded clocks hang on the tree without reaching a clock
# pin. OpenSTA counts them as clock power, so they are clock cells here too.
set queue [lmap net_name [array names clock_net] {set clock_net($net_name)}]
for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [instance_name [$iterm getInst]]
        if {$kind($name) ne "combinational"} continue
        set kind($name) clock
        set branch($name) 1
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Connectivity: fanout of every cell, clock fanout of clock cells, and the
# driver of the first input
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set source [$net getFirstOutput]
    if {$source eq "NULL"} continue
    set from [instance_name [$source getInst]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set to [instance_name [$iterm getInst]]
        lappend fanout($from) $to
        if {![info exists driver($to)]} {
            set driver($to) $from
        }
        if {$kind($from) ne "clock"} continue
        if {$kind($to) eq "clock"} {
            lappend clock_fanout($from) $to cell
        } elseif {$kind($to) in {sequential macro} && [clock_pin [$iterm getMTerm]]} {
            lappend clock_fanout($from) $to pin
            set leaf($from) 1
        }
    }
}

# Units: registers, macros and pads by name, lockups by the registers they
# feed, clock cells by their sinks, and the rest by fanout
foreach name [array names kind] {
    if {$kind($name) eq "pad"} {
        set unit($name) pads
    } elseif {$kind($name) in {sequential macro} && [hierarchy_unit $name] ne ""} {
        set unit($name) [hierarchy_unit $name]
    }
}
foreach name [array names kind] {
    if {$kind($name) eq "sequential" && ![info exists unit($name)]} {
        set lockup($name) [fanout_unit $name]
    }
}
foreach name [array names lockup] {
    if {$lockup($name) ne ""} {
        set unit($name) $lockup($name)
    }
}
foreach name [array names kind] {
    if {$kind($name) ne "clock" || ![info exists clock_fanout($name)]} continue
    set counts [sink_units $name]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set most [largest $counts]
    if {$most ne "" && 2 * [dict get $counts $most] > $total} {
        set clock_unit($name) $most
    } else {
        set clock_unit($name) "clock trunk"
    }
}
array set unit [array get clock_unit]
foreach name [array names kind] {
    if {$kind($name) in {combinational other} && [info exists fanout($name)]} {
        set reached($name) [fanout_unit $name]
    }
}
foreach name [array names reached] {
    if {$reached($name) ne ""} {
        set unit($name) $reached($name)
    }
}
foreach name [array names kind] {
    driver_unit $name
}

# Sums by unit and kind
set kinds {clock sequential combinational other macro pad}
foreach name [array names kind] {
    add cell_sum $unit($name),$kind($name) $power($name)
    add unit_sum $unit($name) $power($name)
    add kind_sum $kind($name) $power($name)
    if {$kind($name) eq "sequential"} {
        incr registers($unit($name))
    }
    if {$kind($name) eq "clock"} {
        incr clock_cells($unit($name))
    }
}
set total [tcl::mathop::+ {*}[lmap kind_name $kinds {set kind_sum($kind_name)}]]

# Report
set report [open $::env(REPORT) w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}
line "Core power by unit and kind (mW), [file normalize $table_path]"
line ""
set format "%-20s %9s %7s %8s %10s %13s %7s %7s %8s %8s"
line [format $format unit registers "clock cells" clock sequential combinational other macro pad total]
set order [lsort -real -decreasing -stride 2 -index 1 [array get unit_sum]]
foreach {name watts} $order {
    set cells {}
    foreach kind_name $kinds {
        if {[info exists cell_sum($name,$kind_name)]} {
            lappend cells [mw $cell_sum($name,$kind_name)]
        } else {
            lappend cells -
        }
    }
    line [format $format $name [expr {[info exists registers($name)] ? $registers($name) : 0}] \
        [expr {[info exists clock_cells($name)] ? $clock_cells($name) : 0}] {*}$cells [mw $watts]]
}
line [format $format total [tcl::mathop::+ {*}[lmap {name count} [array get registers] {set count}]] \
    [tcl::mathop::+ {*}[lmap {name count} [array get clock_cells] {set count}]] \
    {*}[lmap kind_name $kinds {mw $kind_sum($kind_name)}] [mw $total]]

# Against the sign-off figures. OpenSTA counts tie, fill, decap and antenna
# cells as combinational.
line ""
line [format "%-15s %10s %12s %11s" figure "this table" "report.json" difference]
foreach {label figure table_watts} [list \
    total power_mw $total \
    clock clock_power_mw $kind_sum(clock) \
    sequential sequential_power_mw $kind_sum(sequential) \
    combinational combinational_power_mw [expr {$kind_sum(combinational) + $kind_sum(other)}] \
    macro macro_power_mw $kind_sum(macro) \
    pad pad_power_mw $kind_sum(pad)] {
    line [format "%-15s %10s %12.3f %11.3f" $label [mw $table_watts] $signoff($figure) [expr {$table_watts * 1e3 - $signoff($figure)}]]
}

# Clock cells and where their power goes
foreach name [array names kind] {
    if {$kind($name) ne "clock"} continue
    if {[info exists branch($name)]} {
        set role "dummy loads and forwarded clocks"
    } elseif {[info exists leaf($name)]} {
        set role "leaf (drive register and macro clock pins)"
    } else {
        set role trunk
    }
    incr role_count($role)
    add role_sum $role $power($name)
}
line ""
line "Clock cells [tcl::mathop::+ {*}[lmap {role count} [array get role_count] {set count}]], [array size gate] of them clock gates"
foreach role [lsort [array names role_count]] {
    line [format "  %-45s %5d cells %8s mW" $role $role_count($role) [mw $role_sum($role)]]
}
close $report

if {abs($total * 1e3 - $signoff(power_mw)) > 0.005 * $signoff(power_mw)} {
    fail "table total [mw $total] mW differs from the sign-off power of $signoff(power_mw) mW by more than 0.5%"
}
