# Pad table of the chip, from the final database, with the port functions of the interface document
source flow/views_setup.tcl
package require json
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDefUnits]

proc um {value} {
    return [format %.3f [expr {double($value) / $::microns}]]
}

proc csv {fields} {
    return [join [lmap field $fields {
        expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
    }] ,]
}

# Port table of the interface document. Every row names its ports, with bus
# ranges, and gives direction, pad cell, side and function.
set source [open $::env(INTERFACE_DOC)]
set text [read $source]
close $source
set start [string first "\nPorts\n=====" $text]
set start [string first ".. list-table::" $text $start]
set start [string first "\n\n" $text $start]
if {$start < 0} {
    error "views_pinout: no port table in $::env(INTERFACE_DOC)"
}
set table [string range $text [expr {$start + 2}] end]
set rows {}
foreach line [split $table \n] {
    if {[regexp {^   \* - (.*)$} $line -> cell]} {
        lappend rows [list $cell]
    } elseif {[regexp {^     - ?(.*)$} $line -> cell]} {
        lset rows end [concat [lindex $rows end] [list $cell]]
    } elseif {[regexp {^       (\S.*)$} $line -> more] && [llength $rows]} {
        lset rows end end "[lindex $rows end end] $more"
    } elseif {[string trim $line] ne ""} {
        break
    }
}
set documented [dict create]
foreach row [lrange $rows 1 end] {
    if {[llength $row] != 7} {
        error "views_pinout: port row of [llength $row] cells: [lindex $row 0]"
    }
    lassign $row names dir cell side clock budget function
    set function [string map {`` ""} [lindex [split $function .] 0]]
    foreach {match name high low} [regexp -all -inline {``(\w+)(?:\[(\d+):(\d+)\])?``} $names] {
        set entry [list [dict get {in input out output} $dir] $cell $side $function]
        if {$high eq ""} {
            dict set documented $name $entry
        }
        for {set bit $low} {$high ne "" && $bit <= $high} {incr bit} {
            dict set documented "$name\[$bit\]" $entry
        }
    }
}

# Test functions: scan ports from the chain trace, mode pins from the written SDCs
set test_function [dict create]
set source [open $views_dir/scan_chains.json]
set trace [json::json2dict [read $source]]
close $source
foreach chain [dict get $trace chains] {
    set index [string range [dict get $chain name] 5 end]
    set in_pad [lindex [split [dict get $chain scan_in_pin] /] 0]
    dict set test_function $in_pad "scan-in $index"
    set mux [$block findInst [lindex [split [dict get $chain scan_out_pin] /] 0]]
    dict set test_function [[pad_driven_by $mux X] getName] "scan-out $index"
}
set mode_values [dict create]
foreach mode {func mbist shift capture} {
    dict for {port value} [mode_pins $mode] {
        dict lappend mode_values $port "$mode $value"
    }
}
dict for {port value} $mode_values {
    dict set mode_values $port [list "mode pin: [join $value ", "]"]
}
dict for {port value} [dict get $trace held] {
    if {![dict exists $mode_values $port]} {
        dict set mode_values $port [list "held $value in shift and capture"]
    }
}
foreach port [dict get $trace shift_clocks] {
    dict lappend mode_values $port "scan clock"
}
foreach port {tck tms tdi tdo trst_n} {
    dict lappend mode_values $port "JTAG for MBIST"
}

set supply_function {
    sg13g2_IOPadVdd "core supply" sg13g2_IOPadVss "core ground"
    sg13g2_IOPadIOVdd "pad supply" sg13g2_IOPadIOVss "pad ground"
}

# Each bond pad carries one pin of its port, on TopMetal2
set rows {}
set failed 0
foreach bond [$block getInsts] {
    if {[[$bond getMaster] getName] ne $bondpad_name} continue
    set box [$bond getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set port ""
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
                    && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    set port $bterm
                }
            }
        }
    }
    if {$port eq ""} {
        error "views_pinout: no port pin on [$bond getName]"
    }
    set port_name [$port getName]
    switch [$port getSigType] {
        POWER { set direction power }
        GROUND { set direction ground }
        default { set direction [string tolower [$port getIoType]] }
    }

    set distance [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set along [expr {$side in {west east} ? $y : $x}]

    set pad [regsub {^IO_BOND_} [$bond getName] ""]
    set pad_inst [$block findInst $pad]
    if {$pad_inst eq "NULL"} {
        error "views_pinout: [$bond getName] sits on no pad cell"
    }
    set cell [[$pad_inst getMaster] getName]
    set pad_box [$pad_inst getBBox]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]

    if {[dict exists $supply_function $cell]} {
        set function [dict get $supply_function $cell]
    } elseif {[dict exists $documented $port_name]} {
        lassign [dict get $documented $port_name] doc_direction doc_cell doc_side function
        foreach {what layout document} [list direction $direction $doc_direction cell $cell $doc_cell side $side $doc_side] {
            if {$layout ne $document} {
                puts "views_pinout: $port_name has $what $layout on the layout and $document in the interface document"
                incr failed
            }
        }
    } else {
        puts "views_pinout: $port_name is not in the interface document"
        incr failed
        set function ""
    }
    set test [expr {[dict exists $test_function $pad] ? [list [dict get $test_function $pad]] : {}}]
    if {[dict exists $mode_values $port_name]} {
        lappend test {*}[dict get $mode_values $port_name]
    }

    lappend rows [list [lsearch {west north east south} $side] $along \
        [list $side $pad $cell $port_name $direction [um $pad_x] [um $pad_y] [um $x] [um $y] $function [join $test "; "]]]
}

# Every pad cell has its bond pad, and every signal port of the document its pad
set bonded [lmap row $rows {lindex $row 2 1}]
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getName] ni $bonded} {
        puts "views_pinout: [$inst getName] has no bond pad"
        incr failed
    }
}
set ports [lmap row $rows {lindex $row 2 3}]
foreach port [dict keys $documented] {
    if {$port ni $ports} {
        puts "views_pinout: $port of the interface document has no pad"
        incr failed
    }
}
if {$failed} {
    error "views_pinout: $failed disagreements"
}

# West and east from bottom to top, north and south from left to right
set out [open $views_dir/${top}_pinout.csv w]
puts $out "side,index,pad,cell,port,direction,pad_x_um,pad_y_um,bond_x_um,bond_y_um,function,test_function"
set previous ""
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    set fields [lindex $row 2]
    set side [lindex $fields 0]
    set index [expr {$side eq $previous ? $index + 1 : 1}]
    set previous $side
    puts $out [csv [linsert $fields 1 $index]]
}
close $out
puts "views_pinout: [llength $rows] pads"
