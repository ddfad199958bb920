# Release 1.1 ECO on the final database of release 1.0
source flow/setup.tcl
source eco/settings.tcl
read_db $::env(BASE_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report [open $out_dir/reports/eco.txt w]

proc note {text} {
    puts $text
    puts $::report $text
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name ($master)"
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

# The least loaded net that carries a register's output, the register's own
# net or one behind a buffer of its tree, so that a new load keeps the fanout limit
proc register_output {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "register $name is not in the database"
    }
    set best [[$inst findITerm Q] getNet]
    set queue [list $best]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[llength [$net getITerms]] < [llength [$best getITerms]]} {
            set best $net
        }
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
                lappend queue [[[$term getInst] findITerm X] getNet]
            }
        }
    }
    if {[llength [$best getITerms]] <= $::max_fanout} {
        return $best
    }

    # A full net hands one load to a new buffer, which then drives the new load too
    set buffer_name [join [lrange [split [$inst getName] .] 0 end-1] .].eco_fanout_buffer[incr ::fanout_buffers]
    lassign [$inst getLocation] x y
    set buffer [new_cell sg13g2_buf_1 $buffer_name $x $y]
    set branch [new_net ${buffer_name}_net]
    set moved [lindex [lmap term [$best getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] end]
    $moved disconnect
    $moved connect $branch
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $branch
    lappend ::rerouted_nets $best
    return $branch
}

set fanout_buffers 0

# Release 1.0 cells stay where they are
set base_status [dict create]
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
note "release 1.0 cells: [dict size $base_status]"

set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
note "fillers removed: $fillers"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Revision code
#
# Each bit's register takes the tie net while the bit loads, in place of the
# constant that synthesis folded into its input logic. A mux in front of the
# D pin does that, and both tie cells of the bit stand beside it.
set rerouted_nets {}
dict for {group settings} $revision_groups {
    set scope [dict get $settings scope]
    set value [dict get $settings value]
    set registers [dict get $settings registers]
    set first [$block findInst [lindex $registers 0]]
    lassign [$first getLocation] x y

    set load_high [set ${group}_load_high]
    set load_low [set ${group}_load_low]
    set and_inputs {}
    foreach register $load_high {
        set net [register_output $register]
        lappend and_inputs $net
        lappend rerouted_nets $net
    }
    for {set index 0} {$index < [llength $load_low]} {incr index 4} {
        set chunk [lrange $load_low $index [expr {$index + 3}]]
        set gate [new_cell sg13g2_nor[llength $chunk]_1 $scope.eco_load_nor[expr {$index / 4}] $x $y]
        foreach register $chunk pin [lrange {A B C D} 0 [llength $chunk]-1] {
            set net [register_output $register]
            [$gate findITerm $pin] connect $net
            lappend rerouted_nets $net
        }
        set net [new_net $scope.eco_load_low[expr {$index / 4}]]
        [$gate findITerm Y] connect $net
        lappend and_inputs $net
    }
    set gate [new_cell sg13g2_and[llength $and_inputs]_1 $scope.eco_load_and $x $y]
    foreach net $and_inputs pin [lrange {A B C D} 0 [llength $and_inputs]-1] {
        [$gate findITerm $pin] connect $net
    }
    set load [new_net $scope.eco_load]
    [$gate findITerm X] connect $load

    set bit 0
    foreach register $registers {
        set flop [$block findInst $register]
        lassign [$flop getLocation] x y
        set high [new_cell sg13g2_tiehi "$scope.u_revision.g_bit\\\[$bit\\\].u_high" $x $y]
        set low [new_cell sg13g2_tielo "$scope.u_revision.g_bit\\\[$bit\\\].u_low" $x $y]
        set bit_net [new_net "$scope.[dict get $settings bit_net]\\\[$bit\\\]"]
        if {($value >> $bit) & 1} {
            [$high findITerm L_HI] connect $bit_net
        } else {
            [$low findITerm L_LO] connect $bit_net
        }

        set d_pin [$flop findITerm D]
        set folded [$d_pin getNet]
        set mux [new_cell sg13g2_mux2_1 "$scope.eco_revision_mux\\\[$bit\\\]" $x $y]
        set mux_out [new_net "$scope.eco_revision_d\\\[$bit\\\]"]
        $d_pin disconnect
        $d_pin connect $mux_out
        [$mux findITerm A0] connect $folded
        [$mux findITerm A1] connect $bit_net
        [$mux findITerm S] connect $load
        [$mux findITerm X] connect $mux_out
        lappend rerouted_nets $folded
        note "revision $group bit $bit: [$flop getName] loads [expr {($value >> $bit) & 1}] from [$bit_net getName]"
        incr bit
    }
}

# Spare clusters
#
# Keep-outs are the hard blockages over the macros and their halos, and the
# pin channel in front of each macro's pin edge.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channel [expr {round($pin_channel * $dbu)}]
set halo [expr {round($edge_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    switch [macro_pin_edge $inst] {
        bottom { lappend keepouts [list $x0 [expr {[$box yMin] - $channel}] $x1 [$box yMin]] }
        top { lappend keepouts [list $x0 [$box yMax] $x1 [expr {[$box yMax] + $channel}]] }
        left { lappend keepouts [list [expr {[$box xMin] - $channel}] $y0 [$box xMin] $y1] }
        right { lappend keepouts [list [$box xMax] $y0 [expr {[$box xMax] + $channel}] $y1] }
    }
}

proc blocked {x y margin edge} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    set core $::core
    return [expr {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge
        || $y < [$core yMin] + $edge || $y > [$core yMax] - $edge}]
}

# Nearest free point on a 5 um spiral, or nothing within the search radius
proc free_point {x y} {
    set margin [expr {round($::spare_clearance * $::dbu)}]
    set edge [expr {round($::spare_edge * $::dbu)}]
    set step [expr {5 * $::dbu}]
    for {set ring 0} {$ring <= 60} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {[blocked $px $py $margin $edge]} continue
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

set pitch [expr {$cluster_pitch * $dbu}]
set columns [expr {round(([$core xMax] - [$core xMin]) / $pitch)}]
set rows [expr {round(([$core yMax] - [$core yMin]) / $pitch)}]
set step_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
set step_y [expr {double([$core yMax] - [$core yMin]) / $rows}]
set clusters {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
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

# Logic cells further than spare_reach from every cluster get one of their
# own. Cells in the pin channels between the line buffers lie over 350 um
# from any place that a cluster may take, so they are counted apart.
set logic_centres {}
set channel_centres {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[blocked $x $y 0 0]} {
        lappend channel_centres $x $y
    } else {
        lappend logic_centres $x $y
    }
}

proc coverage {centres {cells logic_centres}} {
    set farthest {0.0 0 0}
    set beyond 0
    foreach {x y} [set ::$cells] {
        set nearest 1e12
        foreach centre $centres {
            set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
        }
        if {$nearest > [lindex $farthest 0]} {
            set farthest [list $nearest $x $y]
        }
        if {$nearest > $::spare_reach * $::dbu} {
            incr beyond
        }
    }
    return [list {*}$farthest $beyond]
}

while {1} {
    lassign [coverage [lmap cluster $clusters {lrange $cluster 1 2}]] distance x y beyond
    if {$distance <= $spare_reach * $dbu} break
    set point [free_point $x $y]
    if {$point eq "" || hypot([lindex $point 0] - $x, [lindex $point 1] - $y) > $spare_reach * $dbu} {
        error "no free place for a spare cluster within $spare_reach um of the cell at $x $y"
    }
    lappend clusters [list spare_extra[llength $clusters] {*}$point]
}

# Each input of a cell goes to a different tie net, the least loaded one
# first. With two pins of one cell on a net, the router joined them by a
# wire that a branch met in its middle, and the extraction then left the
# branch unconnected.
set spare_count 0
set tie_count 0
foreach cluster $clusters {
    lassign $cluster prefix x y
    set cells {}
    set pins 0
    set widest 0
    foreach {role master} $spare_cells {
        set inst [new_cell $master ${prefix}_$role $x $y]
        incr spare_count
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        lappend cells [list [llength $inputs] $inputs]
        incr pins [llength $inputs]
        set widest [expr {max($widest, [llength $inputs])}]
    }
    set ties [expr {max($widest, ($pins + $spare_tie_fanout - 1) / $spare_tie_fanout)}]
    set loads [lrepeat $ties 0]
    set nets {}
    for {set number 0} {$number < $ties} {incr number} {
        set tie [new_cell $spare_tie ${prefix}_tie$number $x $y]
        set net [new_net ${prefix}_tie${number}_net]
        [$tie findITerm L_LO] connect $net
        lappend nets $net
        incr tie_count
    }
    foreach cell [lsort -integer -decreasing -index 0 $cells] {
        set order [lsort -integer -indices $loads]
        foreach term [lindex $cell 1] number [lrange $order 0 [lindex $cell 0]-1] {
            $term connect [lindex $nets $number]
            lset loads $number [expr {[lindex $loads $number] + 1}]
        }
    }
    if {[tcl::mathfunc::max {*}$loads] > $spare_tie_fanout} {
        error "$prefix: a spare tie cell drives [tcl::mathfunc::max {*}$loads] inputs"
    }
}
note "spare clusters: [llength $clusters], spare cells: $spare_count, spare tie cells: $tie_count"

# Legal places for the new cells only, a site apart from their neighbours
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {200 50}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Every spare clear of the keep-outs, and every logic cell within reach of a cluster
set centres {}
set misplaced 0
foreach cluster $clusters {
    set prefix [lindex $cluster 0]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} continue
        set box [$inst getBBox]
        foreach {px py} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {[blocked $px $py 0 0]} {
                note "spare [$inst getName] lies in a keep-out"
                incr misplaced
            }
        }
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
if {$misplaced} {
    error "$misplaced spare cells in keep-outs"
}
lassign [coverage $centres] farthest x y beyond
note [format "logic cells: %d, farthest from a spare cluster: %.1f um, beyond %.0f um: %d" \
    [expr {[llength $logic_centres] / 2}] [expr {$farthest / $dbu}] $spare_reach $beyond]
lassign [coverage $centres channel_centres] farthest x y beyond
note [format "logic cells in keep-outs: %d, farthest from a spare cluster: %.1f um, beyond %.0f um: %d" \
    [expr {[llength $channel_centres] / 2}] [expr {$farthest / $dbu}] $spare_reach $beyond]

# Decoupling cells
#
# They take the free sites first, and then every one that would come within
# Metal1 spacing of a routed Metal1 shape is taken out again, so that no
# routed wire has to move for them.
set bin [expr {10 * $dbu}]
set metal1 [dict create]
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set boxes {}
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} continue
                lassign [$shape getViaXY] vx vy
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] eq "Metal1"} {
                        lappend boxes [list [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                            [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] eq "Metal1"} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                        dict lappend metal1 $bx,$by $box
                    }
                }
            }
        }
    }
}

# The plain fillers close the gaps that no decap cell fits. A decap cell
# that would come too close to routed Metal1 becomes a filler of its width.
filler_placement -prefix ECO_DECAP_ [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
set clearance [expr {round($decap_clearance * $dbu)}]
set dropped 0
set fill_number 0
foreach inst [$block getInsts] {
    if {![string match ECO_DECAP_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ni $decap_cells} {
        $inst rename ECO_FILL_[incr fill_number]
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $clearance}]
    set x1 [expr {[$box xMax] + $clearance}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set conflict 0
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin && !$conflict} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin && !$conflict} {incr by} {
            if {![dict exists $metal1 $bx,$by]} continue
            foreach shape [dict get $metal1 $bx,$by] {
                lassign $shape sx0 sy0 sx1 sy1
                if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                    set conflict 1
                    break
                }
            }
        }
    }
    if {$conflict} {
        set sites [expr {[[$inst getMaster] getWidth] / [[[$inst getMaster] getSite] getWidth]}]
        $inst swapMaster [$db findMaster sg13g2_fill_$sites]
        $inst rename ECO_FILL_[incr fill_number]
        incr dropped
    }
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[string match ECO_* [$inst getName]]} {
        dict incr placed [[$inst getMaster] getName]
    }
}
note "decap cells and fillers placed: $placed; decap cells left out beside routed Metal1: $dropped"

# Supplies, with the tree stage's dont_touch delay cells unlocked meanwhile
set untouchable {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend untouchable $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

# Routing of the new nets and of the nets that lost a pin
foreach net [lsort -unique $rerouted_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    note "rerouted: [$net getName]"
}
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt
set route_args [list -output_drc $out_dir/reports/route_drc.rpt -output_maze $out_dir/maze.log \
    -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
check_antennas -report_file $out_dir/reports/antenna.rpt

# Release 1.0 cells as they were
check_placement
dict for {name status} $base_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}

set floating 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            note "supply pin on no net: [$inst getName]/[[$term getMTerm] getName]"
            incr floating
        }
    }
}
if {$floating} {
    error "$floating supply pins on no net"
}
close $report

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_power.v

# Parasitics and timing of the routed layout
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
set report_file $out_dir/reports/final_timing.rpt
report_tns > $report_file
report_wns >> $report_file
report_worst_slack -min >> $report_file
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file
report_design_area >> $report_file
