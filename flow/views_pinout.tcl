# Pad table of the chip: every bond pad with its port, side, centre and pad cell
source flow/views_setup.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDefUnits]

proc um {value} {
    return [format %.3f [expr {double($value) / $::microns}]]
}

# Each bond pad carries one pin of its port, on TopMetal2
set rows {}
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
    lappend rows [list [lsearch {west north east south} $side] $along \
        [list $pad [$port getName] $side [um $x] [um $y] [[$pad_inst getMaster] getName] $direction]]
}

# West and east from bottom to top, north and south from left to right
set out [open $views_dir/${top}_pinout.csv w]
puts $out "pad,port,side,x_um,y_um,cell,direction"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    puts $out [join [lindex $row 2] ,]
}
close $out
puts "views_pinout: [llength $rows] pads"
