# Global placement, electrical repair and timing at placement
source flow/setup.tcl
read_db $out_dir/pdn.odb
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]

proc is_flop {inst} {
    return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

# Flops wired straight to a pad pin, with no logic between
proc port_flops {pad} {
    set flops {}
    foreach term [$pad getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $pad && [is_flop $inst] && [[$other getMTerm] getName] in {D Q}} {
                lappend flops $inst
            }
        }
    }
    return $flops
}

# The row nearest to a height, for pads beyond the core's ends too
proc row_at {y} {
    set nearest ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set distance [expr {abs(($y - [$box yMin]) - [$box dy] / 2)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $row
            set best $distance
        }
    }
    return $nearest
}

# PHY capture and launch flops
#
# The PHY bus leaves 3.5 ns inside the die for pad and flop, so these flops
# are fixed in the first rows beside their west pads before global placement.
set phy_flops 0
set next_x [dict create]
foreach name $pads(west) {
    set pad [$block findInst $name]
    set pad_box [$pad getBBox]
    set row [row_at [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]
    set site_width [[$row getSite] getWidth]
    if {![dict exists $next_x $row]} {
        dict set next_x $row [expr {$core_left + round($phy_flop_offset * $dbu / $site_width) * $site_width}]
    }
    foreach flop [port_flops $pad] {
        $flop setPlacementStatus PLACED
        $flop setOrient [$row getOrient]
        $flop setLocation [dict get $next_x $row] [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        puts "PHY flop [$flop getName] beside $name"
        dict incr next_x $row [expr {[[$flop getMaster] getWidth] + 2 * $site_width}]
        incr phy_flops
    }
}
puts "fixed $phy_flops PHY flops"

# Back-channel window counters
#
# The counters take their events from the link receiver and drive only the
# back-channel launch flops, so their flops are fixed on that path, in the
# west band beside the supply pads that part the back-channel pads from the
# receive pads. Left free, the placer pulls them 300 um north into the
# receiver, and the launch flops then have no scan neighbour nearer than
# 325 um. A placer fence would be the usual tool, but global_placement
# counts the macros into the fence's free area and diverges (GPL-0304).
set band_bottom [[$block getCoreArea] yMin]
set band_top [[$block getCoreArea] yMax]
foreach name $pads(west) {
    set box [[$block findInst $name] getBBox]
    if {[string match u_pad_phy_bc_* $name]} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } elseif {[string match u_pad_phy_rx_* $name]} {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
        lappend band_rows $row
    }
}
set band_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $band_rows]

set counter_flops {}
foreach inst [$block getInsts] {
    if {[string match u_core.u_backchannel.*_window* [$inst getName]]} {
        lappend counter_flops $inst
    }
}
set counter_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $counter_flops]

# Four flops a row, in rows spread evenly over the band, with rows between for the counter logic
set per_row 4
set row_step [expr {max(1, [llength $band_rows] * $per_row / [llength $counter_flops])}]
set column_pitch [expr {round(($west_band - $phy_flop_offset) / $per_row * $dbu)}]
set index 0
foreach flop $counter_flops {
    set row [lindex $band_rows [expr {($index / $per_row) * $row_step + $row_step / 2}]]
    set site_width [[$row getSite] getWidth]
    set x [expr {round($phy_flop_offset * $dbu) + ($index % $per_row) * $column_pitch}]
    $flop setOrient [$row getOrient]
    $flop setLocation [expr {$core_left + ($x / $site_width) * $site_width}] [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    incr index
}
puts [format "fixed %d back-channel counter flops between y %.1f and %.1f um" $index \
    [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]

# Global placement
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Scan chains, ordered by the placement
source flow/scan_observe.tcl
source flow/scan_stitch.tcl

# SRAM input buffers
#
# An SRAM input pin allows only 0.6 ns of slew at the slow corner. Where its
# driver sits far away, the route runs around a macro and the placement
# estimate misses the detour, so such pins get a buffer of their own at the
# pin edge. One buffer serves all pins of a macro on one net.
set sram_buffer_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin_edge [macro_pin_edge $inst]
    set groups [dict create]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        if {[string match *CLK [[$term getMTerm] getName]]} continue
        dict lappend groups [$net getName] $term
    }
    dict for {net_name terms} $groups {
        set net [$block findNet $net_name]
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set x 0
        set y 0
        foreach term $terms {
            lassign [$term getAvgXY] found term_x term_y
            incr x $term_x
            incr y $term_y
        }
        set x [expr {$x / [llength $terms]}]
        set y [expr {$y / [llength $terms]}]
        if {abs($x - $driver_x) + abs($y - $driver_y) < $sram_buffer_reach * $dbu} continue
        set step [expr {round(($pin_halo + 1.0) * $dbu)}]
        set box [$inst getBBox]
        switch $pin_edge {
            bottom { set y [expr {[$box yMin] - $step}] }
            top { set y [expr {[$box yMax] + $step}] }
            left { set x [expr {[$box xMin] - $step}] }
            right { set x [expr {[$box xMax] + $step}] }
        }
        set name sram_input_buffer_$sram_buffer_count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_input_buffer] $name]
        set buffered [odb::dbNet_create $block ${name}_out]
        foreach term $terms {
            $term disconnect
            $term connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr sram_buffer_count
    }
}
puts "inserted $sram_buffer_count SRAM input buffers"

# Revision ties
place_revision_ties

# Spare clusters
#
# Keep-outs are the hard blockages over the macros and their halos. The pin
# channel in front of each macro's pin edge takes the smaller clusters.
set core [$block getCoreArea]
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels {}
set depth [expr {round($pin_channel * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch [macro_pin_edge $inst] {
        bottom { lappend channels [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
        top { lappend channels [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
        left { lappend channels [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
        right { lappend channels [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
    }
}

proc inside {x y boxes margin} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

proc blocked {x y} {
    set edge [expr {$::spare_edge * $::dbu}]
    set core $::core
    if {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge || $y < [$core yMin] + $edge || $y > [$core yMax] - $edge} {
        return 1
    }
    return [inside $x $y $::keepouts [expr {$::spare_clearance * $::dbu}]]
}

# Nearest free point on a 5 um spiral, or nothing within 300 um
proc free_point {x y} {
    set step [expr {5 * $::dbu}]
    for {set ring 0} {$ring <= 60} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {[blocked $px $py]} continue
                set distance [expr {hypot($dx, $dy)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $px $py]
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    return {}
}

set pitch [expr {$spare_pitch * $dbu}]
set columns [expr {max(1, round([$core dx] / $pitch))}]
set rows [expr {max(1, round([$core dy] / $pitch))}]
set clusters {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
        set point [free_point $x $y]
        if {$point eq ""} continue
        set duplicate 0
        foreach cluster $clusters {
            if {hypot([lindex $cluster 1] - [lindex $point 0], [lindex $cluster 2] - [lindex $point 1]) < $pitch / 2} {
                set duplicate 1
            }
        }
        if {!$duplicate} {
            lappend clusters [list spare_r${row}c${column} {*}$point]
        }
    }
}

# Logic cells still out of reach get a cluster at the nearest free point.
# Each cell keeps its distance to the nearest cluster so far. Cells that
# repair left over a keep-out are passed by, since legalization moves them to
# its edge.
set logic_x {}
set logic_y {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[inside $x $y $keepouts 0]} continue
    lappend logic_x $x
    lappend logic_y $y
}
set nearest [lrepeat [llength $logic_x] 1e12]

proc cover {x y} {
    set index 0
    foreach cell_x $::logic_x cell_y $::logic_y distance $::nearest {
        set new [expr {hypot($cell_x - $x, $cell_y - $y)}]
        if {$new < $distance} {
            lset ::nearest $index $new
        }
        incr index
    }
}

foreach cluster $clusters {
    cover {*}[lrange $cluster 1 2]
}
set planned [expr {($spare_reach - $spare_margin) * $dbu}]
set extra 0
while {1} {
    set farthest [lindex [lsort -real -decreasing -indices $nearest] 0]
    if {[lindex $nearest $farthest] <= $planned} break
    set x [lindex $logic_x $farthest]
    set y [lindex $logic_y $farthest]
    set point [free_point $x $y]
    if {$point eq "" || hypot([lindex $point 0] - $x, [lindex $point 1] - $y) > $planned} {
        error "no free place for a spare cluster within [expr {$spare_reach - $spare_margin}] um of the cell at $x $y"
    }
    lappend clusters [list spare_extra[incr extra] {*}$point]
    cover {*}$point
}

# Cells and their ties
#
# Each input of a cell goes to a different tie net, the least loaded one
# first. With two pins of one cell on one net, the router once joined them by
# a wire that a branch met in its middle, and the extraction then left the
# branch unconnected.
set db [ord::get_db]
set untouchable {}
set spare_count 0
set tie_count 0
set channel_clusters 0
foreach cluster $clusters {
    lassign $cluster prefix x y
    set roles [dict keys $spare_cells]
    if {[inside $x $y $channels 0]} {
        set roles $spare_channel_cells
        incr channel_clusters
    }
    set cells {}
    set pins 0
    set widest 0
    foreach role $roles {
        set inst [odb::dbInst_create $block [$db findMaster [dict get $spare_cells $role]] ${prefix}_$role]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr spare_count
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        lappend cells [list [llength $inputs] $inputs $inst]
        incr pins [llength $inputs]
        set widest [expr {max($widest, [llength $inputs])}]
    }
    set ties [expr {max($widest, ($pins + $spare_tie_fanout - 1) / $spare_tie_fanout)}]
    set loads [lrepeat $ties 0]
    set nets {}
    for {set number 0} {$number < $ties} {incr number} {
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie$number]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend untouchable $tie
        set net [odb::dbNet_create $block ${prefix}_tie${number}_net]
        [$tie findITerm L_LO] connect $net
        lappend nets $net
        incr tie_count
    }
    foreach cell [lsort -integer -decreasing -index 0 $cells] {
        lassign $cell count inputs inst
        foreach term $inputs number [lrange [lsort -integer -indices $loads] 0 $count-1] {
            $term connect [lindex $nets $number]
            lset loads $number [expr {[lindex $loads $number] + 1}]
        }
        if {![string match sg13g2_df* [[$inst getMaster] getName]]} {
            lappend untouchable $inst
        }
    }
}

# Gates and ties are dont_touch, the flops not, because a dont_touch flop
# stops the tree builder (ODB-0370). global_connect passes dont_touch cells
# by, so the supplies are joined first.
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}
puts "spare clusters: [llength $clusters] ($channel_clusters in pin channels, $extra added for reach),\
 spare cells: $spare_count, spare tie cells: $tie_count"
puts [format "farthest logic cell from a planned cluster: %.1f um" [expr {[tcl::mathfunc::max {*}$nearest] / $dbu}]]

# Electrical repair
estimate_parasitics -placement
repair_design

# Timing at the slow corner
estimate_parasitics -placement
set report_file $out_dir/reports/place_timing.rpt
set report [open $report_file w]
puts $report "slow corner, global placement, ideal clocks"
foreach clock [all_clocks] {
    set group [get_name $clock]
    set worst [find_timing_paths -path_group $group -corner slow]
    if {![llength $worst]} continue
    set wns [format %.3f [get_property [lindex $worst 0] slack]]
    set paths [find_timing_paths -path_group $group -sort_by_slack -group_path_count 100000 \
        -endpoint_path_count 1 -corner slow -slack_max 0.0]
    set tns 0.0
    foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $report [format "%-12s WNS %8s ns  TNS %10.3f ns  failing endpoints %d" $group $wns $tns [llength $paths]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout} >> $report_file

global_connect
write_db $out_dir/place.odb
