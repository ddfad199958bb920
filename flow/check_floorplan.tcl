# Floorplan and scan targets, held against the placed design and the flow settings
source flow/setup.tcl
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set failures 0

proc verdict {ok item detail} {
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {value} {
    return [format %.1f [expr {$value / $::dbu}]]
}

# Targets of the specification
set final_utilization 0.52
set growth 1.20
set utilization_tolerance 0.02
set min_channel 80.0
set max_pin_halo 10.0
set min_edge_halo 10.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set scan_chains 8
set scan_balance 4
set max_scan_hop 300.0
set pad_sides {
    west {phy_rx_clk phy_rx_dv phy_rx_data_* phy_bc_clk phy_bc_data_* vdd_w vss_w}
    east {pix_clk_out pix_de pix_hsync pix_vsync pix_data_1[2-9] pix_data_2[0-3] vdd_e vss_e iovdd_e? iovss_e?}
    north {pix_data_? pix_data_1[01] vdd_n? vss_n? iovdd_n iovss_n}
    south {spi_* tck tms tdi tdo trst_n syn_* pix_clk_in rst_n scan_mode scan_en bist_mode vdd_s vss_s iovdd_s iovss_s}
}
set pad_counts {west 25 east 22 north 18 south 21}

# Utilization at placement
#
# The core was sized for 52% at the end with 20% growth after placement, so
# at placement, with every flop counted at its scan size, it should read
# 0.52 (M + S) / (M + 1.2 S) for macro area M and cell area S.
set synth [dict create {*}[read [open $out_dir/reports/synth_area.txt]]]
set macro_area [dict get $synth macro_area_um2]
set scan_area [dict get $synth scan_cell_area_um2]
set expected [expr {$final_utilization * ($macro_area + $scan_area) / ($macro_area + $growth * $scan_area)}]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set sized_core [expr {($macro_area + $growth * $scan_area) / $final_utilization}]
verdict [expr {abs($core_area / $sized_core - 1.0) <= 0.03}] "core size" \
    [format "%.3f mm2 against %.3f mm2 from synthesis" [expr {$core_area / 1e6}] [expr {$sized_core / 1e6}]]

# Spare cells are not in the synthesis figures, so they are counted apart
set used 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match PAD* [$master getType]] || [string match COVER* [$master getType]] ||
        [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {[string match {sg13g2_df*} [$master getName]]} {
        set used [expr {$used + $scan_flop_area}]
    } else {
        set used [expr {$used + $area}]
    }
}
set measured [expr {$used / $core_area}]
set stage "at placement"

# On the routed layout the tree, repair and hold buffers are in, so the figure is the final one
if {[info exists ::env(FINAL_LAYOUT)] && $::env(FINAL_LAYOUT)} {
    set expected $final_utilization
    set stage "on the final layout"
}
verdict [expr {abs($measured - $expected) <= $utilization_tolerance}] "utilization $stage" \
    [format "%.1f%% against %.1f%% expected (tolerance %.0f points), spare cells %.1f%% more" [expr {100 * $measured}] \
        [expr {100 * $expected}] [expr {100 * $utilization_tolerance}] [expr {100 * $spare_area / $core_area}]]

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc macro_named {wrapper} {
    foreach inst $::macros {
        if {[string match "*${wrapper}.u_macro" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro in $wrapper"
}

proc core_centre {} {
    return [list [expr {([$::core xMin] + [$::core xMax]) / 2}] [expr {([$::core yMin] + [$::core yMax]) / 2}]]
}

# Free distance from the pin edge outwards, to the next macro or the core edge
proc channel {inst edge} {
    set box [$inst getBBox]
    switch $edge {
        top { set free [expr {[$::core yMax] - [$box yMax]}] }
        bottom { set free [expr {[$box yMin] - [$::core yMin]}] }
        left { set free [expr {[$box xMin] - [$::core xMin]}] }
        right { set free [expr {[$::core xMax] - [$box xMax]}] }
    }
    foreach other $::macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set x_overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]}]
        set y_overlap [expr {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
        if {$edge eq "top" && $x_overlap && [$other_box yMin] >= [$box yMax]} {
            set free [expr {min($free, [$other_box yMin] - [$box yMax])}]
        } elseif {$edge eq "bottom" && $x_overlap && [$other_box yMax] <= [$box yMin]} {
            set free [expr {min($free, [$box yMin] - [$other_box yMax])}]
        } elseif {$edge eq "right" && $y_overlap && [$other_box xMin] >= [$box xMax]} {
            set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
        } elseif {$edge eq "left" && $y_overlap && [$other_box xMax] <= [$box xMin]} {
            set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
        }
    }
    return [expr {$free / $::dbu}]
}

verdict [expr {$pin_channel >= $min_channel}] "settings pin_channel" "$pin_channel um, at least $min_channel"
verdict [expr {$pin_halo <= $max_pin_halo && $edge_halo >= $min_edge_halo}] "settings halos" \
    "pin edge $pin_halo um (at most $max_pin_halo), other edges $edge_halo um (at least $min_edge_halo)"

lassign [core_centre] centre_x centre_y
foreach wrapper $line_buffers {
    set inst [macro_named $wrapper]
    set box [$inst getBBox]
    set edge [macro_pin_edge $inst]
    set north_west [expr {[$box xMin] + [$box getDX] / 2 < $centre_x && [$box yMin] + [$box getDY] / 2 > $centre_y}]
    set facing [expr {$edge in {bottom right}}]
    verdict [expr {$north_west && $facing && [$inst getOrient] eq $line_buffer_orient}] "line buffer $wrapper" \
        "[$inst getOrient], pins $edge, north-west $north_west"
}

set fifo_bottom {}
foreach wrapper $fifo_rams {
    set inst [macro_named $wrapper]
    set box [$inst getBBox]
    set edge [macro_pin_edge $inst]
    if {[$box yMin] == [$core yMin]} {
        lappend fifo_bottom $inst
    }
    verdict [expr {$edge eq "top" && [$box xMin] >= $centre_x - [$box getDX] && [$inst getOrient] eq $fifo_orient}] \
        "FIFO macro $wrapper" "[$inst getOrient] (settings $fifo_orient), pins $edge"
}
set stacked 0
if {[llength $fifo_bottom] == 2} {
    set east [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $fifo_bottom] end]
    foreach inst $macros {
        set box [$inst getBBox]
        if {$inst ni $fifo_bottom && [$box xMin] == [[$east getBBox] xMin] && [$box yMin] > [[$east getBBox] yMax]} {
            set stacked 1
        }
    }
}
verdict [expr {[llength $fifo_bottom] == 2 && $stacked}] "FIFO block" \
    "[llength $fifo_bottom] on the south edge, third stacked above the east one $stacked"

foreach inst $macros {
    set edge [macro_pin_edge $inst]
    set free [channel $inst $edge]
    verdict [expr {$free >= $min_channel}] "channel [$inst getName]" "[format %.1f $free] um at the $edge pin edge"
}

# Keep-outs: a hard blockage around every macro, narrow at the pin edge
foreach inst $macros {
    set box [$inst getBBox]
    set edge [macro_pin_edge $inst]
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set keep_out [$blockage getBBox]
        if {[$keep_out xMin] > [$box xMin] || [$keep_out yMin] > [$box yMin] ||
            [$keep_out xMax] < [$box xMax] || [$keep_out yMax] < [$box yMax]} continue
        set margins [dict create \
            left [expr {[$box xMin] - [$keep_out xMin]}] right [expr {[$keep_out xMax] - [$box xMax]}] \
            bottom [expr {[$box yMin] - [$keep_out yMin]}] top [expr {[$keep_out yMax] - [$box yMax]}]]
        set limits [dict create left [$core xMin] right [$core xMax] bottom [$core yMin] top [$core yMax]]
        set covered 1
        dict for {side margin} $margins {
            set at_core_edge [expr {$side in {left bottom} ? [dict get $limits $side] >= [$box [dict get {left xMin bottom yMin} $side]] - $margin :
                [dict get $limits $side] <= [$box [dict get {right xMax top yMax} $side]] + $margin}]
            if {$side eq $edge} {
                if {$margin / $dbu > $max_pin_halo} { set covered 0 }
            } elseif {!$at_core_edge && $margin / $dbu < $min_edge_halo} {
                set covered 0
            }
        }
        if {$covered} break
    }
    verdict $covered "halo [$inst getName]" "hard keep-out, at most $max_pin_halo um at the $edge pin edge"
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" && ![string match CORE_* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set keep_out [$blockage getBBox]
        if {[$box xMin] < [$keep_out xMax] && [$keep_out xMin] < [$box xMax] &&
            [$box yMin] < [$keep_out yMax] && [$keep_out yMin] < [$box yMax]} {
            lappend intruders [$inst getName]
        }
    }
}
verdict [expr {[llength $intruders] == 0}] "keep-outs clear" "[llength $intruders] cells inside [lrange $intruders 0 4]"

# Pads: side, order, fillers beside supply pads, corners and bond pads
set die [$block getDieArea]
proc pad_side {inst} {
    set box [$inst getBBox]
    set die $::die
    set distances [dict create \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set ring {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_IOPad* [$master getName]] || [string match sg13g2_Filler* [$master getName]]} {
        dict lappend ring [pad_side $inst] $inst
    }
}
dict for {side expected_count} $pad_counts {
    set placed {}
    foreach inst [dict get $ring $side] {
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            lappend placed $inst
        }
    }
    set key [expr {$side in {west east} ? "yMin" : "xMin"}]
    set placed [lsort -command [list apply {{key a b} {expr {[[$a getBBox] $key] - [[$b getBBox] $key]}}} $key] $placed]
    set names {}
    set wrong_side {}
    foreach inst $placed {
        set name [$inst getName]
        lappend names $name
        set port [string range $name 6 end]
        set matched 0
        foreach pattern [dict get $pad_sides $side] {
            if {[string match $pattern $port]} { set matched 1 }
        }
        if {!$matched} { lappend wrong_side $name }
    }
    verdict [expr {[llength $placed] == $expected_count && [llength $wrong_side] == 0}] "pads $side" \
        "[llength $placed] of $expected_count, wrong side {$wrong_side}"
    set in_order [expr {$names eq [lrange $pads($side) 0 end]}]
    verdict $in_order "pad order $side" [expr {$in_order ? "as in the settings" : "placed $names"}]

    # Neighbours along the row, with fillers in the gaps
    set row [lsort -command [list apply {{key a b} {expr {[[$a getBBox] $key] - [[$b getBBox] $key]}}} $key] [dict get $ring $side]]
    set abutting {}
    for {set i 0} {$i < [llength $row]} {incr i} {
        set inst [lindex $row $i]
        if {![string match {sg13g2_IOPad*V[ds][ds]} [[$inst getMaster] getName]]} continue
        foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
            if {$j < 0 || $j >= [llength $row]} continue
            if {[string match sg13g2_IOPad* [[[lindex $row $j] getMaster] getName]]} {
                lappend abutting [$inst getName]
            }
        }
    }
    verdict [expr {[llength $abutting] == 0}] "supply pad fillers $side" "abutting {$abutting}"
}
set corners 0
set bond_pads 0
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        sg13g2_Corner { incr corners }
        bondpad_* { incr bond_pads }
    }
}
verdict [expr {$corners == 4 && $bond_pads == 86}] "corners and bond pads" "$corners corners, $bond_pads bond pads"

# Routing layers
set tech [ord::get_db_tech]
set lowest [[$tech findLayer Metal1] getRoutingLevel]
set highest [[$tech findLayer Metal5] getRoutingLevel]
set layers_ok [expr {[$tech findLayer $min_routing_layer] ne "NULL" && [$tech findLayer $max_routing_layer] ne "NULL"}]
if {$layers_ok} {
    set layers_ok [expr {[[$tech findLayer $min_routing_layer] getRoutingLevel] >= $lowest &&
        [[$tech findLayer $max_routing_layer] getRoutingLevel] <= $highest}]
}
verdict $layers_ok "settings routing layers" "$min_routing_layer to $max_routing_layer, allowed Metal1 to Metal5"
set stray {}
set decoder [odb::dbWireDecoder]
set drawn [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $drawn && [[$decoder getLayer] getName] ni $signal_layers} {
            lappend stray [$net getName]
            break
        }
    }
}
verdict [expr {[llength $stray] == 0}] "signal wires" "[llength $stray] nets above Metal5 [lrange $stray 0 4]"

# Spare clusters
#
# A cluster's place is the centre of its cells, and every other logic cell
# must lie within spare_reach of one.
set cluster_cells [dict create]
set logic_cells {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_ANTENNACELL}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[regexp {^(spare_[^_]+)_} [$inst getName] match cluster]} {
        dict lappend cluster_cells $cluster [list $x $y]
    } else {
        lappend logic_cells [list $x $y]
    }
}
set centres {}
dict for {cluster points} $cluster_cells {
    lappend centres [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}
set farthest 0.0
set beyond 0
foreach cell $logic_cells {
    lassign $cell x y
    set nearest 1e12
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $spare_reach * $dbu} {
        incr beyond
    }
}
verdict [expr {[dict size $cluster_cells] > 0 && $beyond == 0}] "spare reach" \
    [format "%d clusters, %d logic cells, farthest %s um from a cluster, %d beyond %.0f um" \
        [dict size $cluster_cells] [llength $logic_cells] [microns $farthest] $beyond $spare_reach]

# Revision ties: both cells of every bit kept, beside the load
set revision_bits 8
set revision_reach 20.0
set bits {}
set apart {}
foreach high [$block getInsts] {
    if {![string match *.u_revision.g_bit*.u_high [$high getName]]} continue
    set bit [string range [$high getName] 0 end-7]
    set low [$block findInst $bit.u_low]
    if {$low eq "NULL"} continue
    set loads {}
    foreach term [concat [$high getITerms] [$low getITerms]] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach other [[$term getNet] getITerms] {
            if {[$other isInputSignal]} {
                lappend loads $other
            }
        }
    }
    if {[llength $loads] != 1} continue
    lappend bits $bit
    lassign [[lindex $loads 0] getAvgXY] found load_x load_y
    foreach tie [list $high $low] {
        set box [$tie getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $load_x, ([$box yMin] + [$box yMax]) / 2.0 - $load_y)}]
        if {$distance > $revision_reach * $dbu} {
            lappend apart "[$tie getName] [microns $distance] um"
        }
    }
}
verdict [expr {[llength $bits] == $revision_bits && [llength $apart] == 0}] "revision ties" \
    "[llength $bits] of $revision_bits bits with both ties and one load, ties beyond $revision_reach um of the load: $apart"

# Scan chains, traced from the scan-in pads to the scan-out mux bits
source flow/scan_common.tcl

proc first_stage {inst} {
    return [regexp {stage_reg\\?\[0\\?\]} [$inst getName]]
}

# Spare flops have their clock pin on a tie cell and no function to test, so
# they are counted apart. A spare flop that a metal-only fix puts to use is
# off the chains, and OFF_CHAIN lists it with its reason.
set off_chain_flops {}
if {[info exists ::env(OFF_CHAIN)] && $::env(OFF_CHAIN) ne ""} {
    source $::env(OFF_CHAIN)
}
set scan_flops 0
set plain {}
set spare_flops 0
set off_chain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbpq_* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        set clock_net [[$inst findITerm CLK] getNet]
        set clock_driver [expr {$clock_net eq "NULL" ? "" : [driver_of $clock_net]}]
        set tied [expr {$clock_driver ne "" && [string match sg13g2_tie* [[[$clock_driver getInst] getMaster] getName]]}]
        if {$tied && [string match spare_* [$inst getName]]} {
            incr spare_flops
        } elseif {[dict exists $off_chain_flops [$inst getName]]} {
            lappend off_chain [$inst getName]
        } elseif {![string match tck* [clock_domain $inst CLK]]} {
            lappend plain [$inst getName]
        }
    }
}
verdict [expr {$scan_flops > 0 && [llength $plain] == 0}] "full scan" \
    "$scan_flops scan flops, [llength $plain] plain flops off tck [lrange $plain 0 4], $spare_flops spare flops"
dict for {name reason} $off_chain_flops {
    verdict [expr {$name in $off_chain}] "off-chain flop" "$name: $reason"
}
if {[llength $off_chain]} {
    puts "     off-chain capture: $off_chain_capture"
}

set lengths {}
set worst_hop 0.0
set latches 0
set missing_lockups {}
set needless_lockups {}
set broken {}
set bad_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [trace_chain $chain] cells end
    if {$end ne "u_core.u_scan_out_mux.u_bit$chain"} {
        lappend broken "$chain ($end)"
    }
    set length 0
    set last_flop ""
    set latch ""
    foreach inst $cells {
        if {[string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
            incr latches
            set latch $inst
            continue
        }
        incr length
        if {$last_flop ne ""} {
            lassign [$last_flop getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            set worst_hop [expr {max($worst_hop, (abs($x1 - $x0) + abs($y1 - $y0)) / $dbu)}]

            # A lockup latch at every change of domain, open on the launching clock
            set launch [clock_domain $last_flop CLK]
            if {$launch ne [clock_domain $inst CLK]} {
                if {$latch eq "" || [clock_domain $latch GATE_N] ne $launch} {
                    lappend missing_lockups [$inst getName]
                }
            } elseif {$latch ne ""} {
                lappend needless_lockups [$latch getName]
            }
        }
        set latch ""
        set last_flop $inst
    }
    if {$last_flop ne "" && [first_stage $last_flop]} {
        lappend bad_ends [$last_flop getName]
    }
    lappend lengths $length
}
set total [tcl::mathop::+ {*}$lengths]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {[llength $broken] == 0}] "scan chain ends" "chains not reaching their scan-out mux bit: [join $broken {, }]"
verdict [expr {$total == $scan_flops}] "scan chain coverage" "$total of $scan_flops scan flops on chains $lengths"
verdict [expr {$spread <= $scan_balance}] "scan chain balance" "lengths differ by $spread, at most $scan_balance"
verdict [expr {$worst_hop <= $max_scan_hop}] "scan chain hops" "longest [format %.1f $worst_hop] um, at most $max_scan_hop"
verdict [expr {[llength $missing_lockups] == 0 && [llength $needless_lockups] == 0}] "scan lockup latches" \
    "$latches latches, [llength $missing_lockups] domain changes without one [lrange $missing_lockups 0 2],\
 [llength $needless_lockups] without a change"
verdict [expr {[llength $bad_ends] == 0}] "scan chain last flops" "synchronizer first stages at chain ends: $bad_ends"

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
