# CI checks on the placed design: constraints, macros and supplies
source flow/setup.tcl
read_db $::env(PLACED_DB)
source $platform_dir/setRC.tcl

set failures 0
proc verdict {ok item detail} {
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

# Constraints that match nothing, first the flow's own and then mode by mode
proc read_checked {sdc} {
    sta::redirect_string_begin
    set read_error [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    set unmatched [regexp -all -line {not found|no valid objects} $text]
    verdict [expr {!$read_error && $unmatched == 0}] "sdc $sdc" \
        [expr {$read_error ? $message : "$unmatched unmatched names"}]
}

# Unconstrained endpoints in the flow constraints
read_checked $::env(FLOW_SDC)
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set endpoints {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    # A forwarded clock leaves through its own port and is no data endpoint
    if {$name in $clock_ports} continue
    lappend endpoints $name
}
verdict [expr {[llength $endpoints] == 0}] "unconstrained" "[llength $endpoints] endpoints [lrange $endpoints 0 9]"

foreach sdc [split $::env(MODE_SDCS)] {
    read_checked $sdc
}

# Macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
    set overlaps {}
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend overlaps [$other getName]
        }
    }
    verdict [expr {$inside && $on_grid && $fixed && [llength $overlaps] == 0}] "macro [$inst getName]" \
        "inside core $inside, on grid $on_grid, fixed $fixed, overlaps {$overlaps}"
}
verdict [expr {[llength $macros] == 7}] "macro count" "[llength $macros] of 7"
set illegal [catch {check_placement -verbose} message]
verdict [expr {!$illegal}] "check_placement" [expr {$illegal ? $message : "legal"}]

# Supplies
set open_pins {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} {
            lappend open_pins [$inst getName]/[[$term getMTerm] getName]
        }
    }
}
verdict [expr {[llength $open_pins] == 0}] "supply pins" "[llength $open_pins] unconnected [lrange $open_pins 0 9]"
foreach net {VDD VSS} {
    set broken [catch {check_power_grid -net $net} message]
    verdict [expr {!$broken}] "power grid $net" [expr {$broken ? $message : "connected"}]
}

if {$failures} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: all passed"
