# SRAM placement and keep-outs
source flow/setup.tcl
read_db $out_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Find the macro inside a wrapper instance
proc find_macro {wrapper} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${wrapper}.u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Place on the site and row grid, and keep the rows around it clear except
# for a narrow strip at the pin edge, where the read-data flops go
proc place_macro_at {inst x y orient} {
    set x [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
    set y [expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    set pin_edge [macro_pin_edge $inst]

    lassign [size_of $inst] width height
    set halo [dict create left $::edge_halo right $::edge_halo bottom $::edge_halo top $::edge_halo]
    dict set halo $pin_edge $::pin_halo
    set x0 [expr {max($::core_left, $x - [dict get $halo left])}]
    set y0 [expr {max($::core_bottom, $y - [dict get $halo bottom])}]
    set x1 [expr {min($::core_right, $x + $width + [dict get $halo right])}]
    set y1 [expr {min($::core_top, $y + $height + [dict get $halo top])}]
    odb::dbBlockage_create $::block [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    puts [format "macro %-40s %-3s at (%.2f, %.2f), pins %s" [$inst getName] $orient $x $y $pin_edge]
}

# Line buffers, north-west, pins down
lassign [size_of [find_macro [lindex $line_buffers 0]]] lb_width lb_height
set lb_left [expr {$core_left + $west_band}]
set lb_right [expr {$lb_left + $lb_width + $macro_gap}]
set lb_upper [expr {$core_top - $lb_height}]
set lb_lower [expr {$lb_upper - $pin_channel - $lb_height}]
foreach wrapper $line_buffers x [list $lb_left $lb_right $lb_left $lb_right] y [list $lb_upper $lb_upper $lb_lower $lb_lower] {
    place_macro_at [find_macro $wrapper] $x $y $line_buffer_orient
}

# FIFO, south-east, mirrored so that the pins face up
lassign [size_of [find_macro [lindex $fifo_rams 0]]] fifo_width fifo_height
set fifo_east [expr {$core_right - $east_band - $fifo_width}]
set fifo_west [expr {$fifo_east - $macro_gap - $fifo_width}]
set fifo_upper [expr {$core_bottom + $fifo_height + $pin_channel}]
foreach wrapper $fifo_rams x [list $fifo_west $fifo_east $fifo_east] y [list $core_bottom $core_bottom $fifo_upper] {
    place_macro_at [find_macro $wrapper] $x $y $fifo_orient
}

# Rows stop 2 um short of every macro, because a Metal1 rail across a macro
# would short to its own Metal1. A segment narrower than one strap pitch and
# a strap can miss the straps of one supply and would leave its rails
# floating, so it goes. Such segments lie in the gaps between the macros,
# under their halos, where no cell may be placed anyway.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
set shortest_row [expr {round(($strap_pitch + $strap_width) * $dbu)}]
set removed_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < $shortest_row} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
puts "removed $removed_rows row segments shorter than [expr {$shortest_row / double($dbu)}] um"

write_db $out_dir/macros.odb
