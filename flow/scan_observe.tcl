# Observation flops on the clock gate enables
#
# Scan holds every gate open in shift and capture, so a stuck enable would
# pass every pattern. After global placement each gate gets a buffer beside
# it that drives its enable pin and one observation cell, on a net that
# repair may not touch. Repair can then buffer the enable logic's own net
# as it likes, and the net at the gate stays the net that is observed. The
# gates of each clock net are ordered along a nearest-neighbour path and
# taken four at a time. The observation cell of the first gate of a group
# is a buffer, the others XOR the running value with their enable, and the
# last feeds a scan flop on the gates' clock net. A single stuck enable
# flips the group's XOR whenever its good value differs from the stuck one,
# so a group needs no more patterns than one gate.
source flow/scan_common.tcl

set observe_group 4
set observe_buffer sg13g2_buf_1
set observe_xor sg13g2_xor2_1

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

proc new_cell {master name location} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc gate_location {name} {
    return [[$::block findInst $name] getLocation]
}

# Gates by clock net. Each gate's enable pin gets a net of its own below,
# so gates that share an enable never enter one XOR twice.
set gates [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        if {[[$inst findITerm GATE] getNet] eq "NULL"} {
            error "clock gate [$inst getName] has no enable net"
        }
        dict lappend gates [[[$inst findITerm CLK] getNet] getName] [$inst getName]
    }
}

# Nearest-neighbour path from the westmost gate
proc gate_path {names} {
    set rest [lsort -command {apply {{a b} {expr {[lindex [gate_location $a] 0] - [lindex [gate_location $b] 0]}}}} $names]
    set path [list [lindex $rest 0]]
    set rest [lrange $rest 1 end]
    while {[llength $rest]} {
        lassign [gate_location [lindex $path end]] x y
        set best 0
        set best_distance 1e18
        for {set index 0} {$index < [llength $rest]} {incr index} {
            lassign [gate_location [lindex $rest $index]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lappend path [lindex $rest $best]
        set rest [lreplace $rest $best $best]
    }
    return $path
}

set flops 0
set cells 0
set taps {}
set listing [open $out_dir/reports/scan_observe.txt w]
dict for {clock_name names} $gates {
    set clock_net [$block findNet $clock_name]
    set path [gate_path $names]
    for {set first 0} {$first < [llength $path]} {incr first $observe_group} {
        set group [lrange $path $first [expr {$first + $observe_group - 1}]]
        incr flops
        set running ""
        foreach name $group {
            set gate_pin [[$block findInst $name] findITerm GATE]
            set location [gate_location $name]
            incr cells
            set tap [new_cell $observe_buffer scan_observe_${flops}_tap_$cells $location]
            set enable [odb::dbNet_create $block scan_observe_${flops}_enable_$cells]
            [$tap findITerm A] connect [$gate_pin getNet]
            $gate_pin disconnect
            $gate_pin connect $enable
            [$tap findITerm X] connect $enable
            set out [odb::dbNet_create $block scan_observe_${flops}_net_$cells]
            if {$running eq ""} {
                set cell [new_cell $observe_buffer scan_observe_${flops}_buf_$cells $location]
                [$cell findITerm A] connect $enable
            } else {
                set cell [new_cell $observe_xor scan_observe_${flops}_xor_$cells $location]
                [$cell findITerm A] connect $running
                [$cell findITerm B] connect $enable
            }
            [$cell findITerm X] connect $out
            lappend taps $tap $enable
            set running $out
        }

        # The flop keeps no reset, so its RESET_B goes to a tie cell beside it
        set tie [new_cell sg13g2_tiehi scan_observe_${flops}_tie $location]
        set tie_net [odb::dbNet_create $block scan_observe_${flops}_tie_net]
        [$tie findITerm L_HI] connect $tie_net
        set flop [new_cell $scan_flop_master scan_observe_$flops $location]
        [$flop findITerm D] connect $running
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm RESET_B] connect $tie_net
        [$flop findITerm SCE] connect $scan_enable
        [$flop findITerm Q] connect [odb::dbNet_create $block scan_observe_${flops}_q]
        puts $listing "scan_observe_$flops $clock_name [join $group { }]"
    }
}
close $listing

# Supplies first, since a dont-touch cell takes no new connection
global_connect
foreach {tap enable} $taps {
    $tap setDoNotTouch 1
    $enable setDoNotTouch 1
}
puts "scan: [dict size $gates] gate clock nets, $cells gates tapped, $flops observation flops"
