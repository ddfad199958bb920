# Registers below each clock gate and the saving expected at the workload's enable shares

proc fail {message} {
    puts "Error: $message"
    exit 1
}

proc instance_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Clock pins of flops, lockup latches and macros, as in power_units.tcl
proc clock_pin {mterm} {
    set name [$mterm getName]
    return [expr {$name in {CLK GATE_N} || [string match *_CLK $name]}]
}

# Unit from the register hierarchy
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
    if {[string match scan_lockup_* $name]} {
        return "scan lockups"
    }
    return other
}

proc mw {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

# Workload shares
set shares_path $::env(SHARES)
if {[catch {open $shares_path} shares_file]} {
    fail "no shares table: $shares_path"
}
while {[gets $shares_file line] >= 0} {
    if {[regexp {^(u_core\.\S+)\s+(link|pixel)\s+(\d+)\s+(\d+)\s+\S+$} $line -> path clock enabled total]} {
        if {$total == 0} {
            fail "$path saw no clock edge in $shares_path"
        }
        set share($path) [expr {double($enabled) / $total}]
        set gate_clock($path) $clock
    }
}
close $shares_file
if {[array size share] == 0} {
    fail "$shares_path has no gate rows"
}

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Clock gates
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $gate_masters} {
        lappend gates $inst
    }
}
if {![info exists gates]} {
    fail "$::env(DATABASE) has no clock gate"
}

# Registers below each gate
# Walk forward from GCLK through buffers and inverters. A gate below another
# gate keeps its own registers, so the walk stops there.
set missing {}
foreach inst $gates {
    set name [instance_name $inst]
    regsub {\.u_cell$} $name {} path
    if {![info exists share($path)]} {
        lappend missing $path
        continue
    }
    set registers($path) 0
    set macro_pins($path) 0
    set nested($path) {}
    set queue [list [[$inst findITerm GCLK] getNet]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            set master [$sink getMaster]
            if {[$master getName] in $gate_masters} {
                lappend nested($path) [instance_name $sink]
            } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[clock_pin [$iterm getMTerm]]} {
                if {[$master getType] eq "BLOCK"} {
                    incr macro_pins($path)
                } else {
                    incr registers($path)
                    set gated([instance_name $sink]) 1
                }
            }
        }
    }
}
if {[llength $missing]} {
    fail "[llength $missing] gates of the database are not in $shares_path: [join $missing {, }]"
}

# Registers under no gate
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master getName] in $gate_masters} continue
    set name [instance_name $inst]
    if {[info exists gated($name)]} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [clock_pin $mterm]} {
            incr free([hierarchy_unit $name])
            break
        }
    }
}

# Report
set report [open $::env(REPORT) w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}
line "Clock gates of [file normalize $::env(DATABASE)]"
line "Enable shares from [file normalize $shares_path]"
line ""
set format "%-52s %-6s %9s %6s %7s %10s"
line [format $format gate clock registers macros share "saving mW"]

# Clock and register power of one register as measured on release 1.2
# (2.6 uW at its clock pin and 3.5 uW of tree above it at 100 MHz)
set register_power(link) 6.1e-6
set register_power(pixel) 4.5e-6

set saving 0.0
set new_saving 0.0
set gated_total 0
set new_gated 0
set new_gates 0
foreach path [lsort -dictionary [array names registers]] {
    set watts [expr {$registers($path) * $register_power($gate_clock($path)) * (1.0 - $share($path))}]
    set saving [expr {$saving + $watts}]
    incr gated_total $registers($path)
    if {![regexp {^u_core\.u_(regfile|dpll)\.} $path]} {
        set new_saving [expr {$new_saving + $watts}]
        incr new_gated $registers($path)
        incr new_gates
    }
    line [format $format $path $gate_clock($path) $registers($path) $macro_pins($path) \
        [format %.4f $share($path)] [mw $watts]]
}

# Gates that need a second look
set notes {}
foreach path [lsort -dictionary [array names registers]] {
    if {$registers($path) == 0 && $macro_pins($path) == 0} {
        lappend notes "$path drives no register"
    }
    foreach inner $nested($path) {
        lappend notes "$path drives the gate $inner"
    }
}
set unplaced {}
foreach path [lsort -dictionary [array names share]] {
    if {![info exists registers($path)]} {
        lappend unplaced "  $path"
    }
}
if {[llength $unplaced]} {
    lappend notes "[llength $unplaced] gates of the shares table are not in the database:" {*}$unplaced
}
if {[llength $notes]} {
    line ""
    foreach note $notes {
        line $note
    }
}

line ""
line "Registers under no gate"
set free_total 0
foreach {unit count} [lsort -integer -decreasing -stride 2 -index 1 [array get free]] {
    line [format "  %-24s %6d" $unit $count]
    incr free_total $count
}

# Totals
# The register file and DPLL gates were already in release 1.2, whose 30.08 mW
# has their saving in it, so only the new gates change the expected power.
# Each new gate with its enable logic costs about 10 uW.
set gate_count [array size registers]
set cost [expr {$new_gates * 10e-6}]
set core_power 30.08e-3
set format "%-44s %10s"
line ""
line [format $format "gates" $gate_count]
line [format $format "  new since release 1.2" $new_gates]
line [format $format "registers under a gate" $gated_total]
line [format $format "  under a new gate" $new_gated]
line [format $format "registers under no gate" $free_total]
line [format $format "saving of every gate (mW)" [mw $saving]]
line [format $format "saving of the new gates (mW)" [mw $new_saving]]
line [format $format "cost of the new gates (mW)" [mw $cost]]
line [format $format "expected core power (mW)" [mw [expr {$core_power - $new_saving + $cost}]]]
close $report
