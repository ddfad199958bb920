# Observation flops on the clock gate enables
#
# Scan holds every gate open in shift and capture, so a stuck enable would
# pass every pattern. The enables of gates on one clock net are taken in
# groups of four, in order of instance name, and each group's XOR goes to a
# plain flop on that clock net. scan_swap.tcl then makes it a scan flop like
# any other. A single stuck enable flips the XOR whenever its good value
# differs from the stuck one, so a group needs no more patterns than one gate.
set observe_group 4
set observe_xor sg13g2_xor2_1
set observe_flop sg13g2_dfrbpq_1

set block [ord::get_db_block]
set db [ord::get_db]

proc new_cell {master name} {
    return [odb::dbInst_create $::block [$::db findMaster $master] $name]
}

# Enable nets by clock net, each once, since a net that entered a tree twice
# would cancel in the XOR
set gates [dict create]
set seen [dict create]
set gate_names {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        lappend gate_names [$inst getName]
    }
}
foreach name [lsort $gate_names] {
    set inst [$block findInst $name]
    set enable [[$inst findITerm GATE] getNet]
    if {$enable eq "NULL"} {
        error "clock gate [$inst getName] has no enable net"
    }
    set clock_name [[[$inst findITerm CLK] getNet] getName]
    if {[dict exists $seen $clock_name [$enable getName]]} {
        puts "scan: [$inst getName] shares its enable [$enable getName] with an observed gate"
        continue
    }
    dict set seen $clock_name [$enable getName] 1
    dict lappend gates $clock_name [$inst getName]
}

# The flops keep no reset, so their RESET_B goes to a tie cell of their own
set tie [new_cell sg13g2_tiehi scan_observe_tie]
set tie_net [odb::dbNet_create $block scan_observe_tie_net]
[$tie findITerm L_HI] connect $tie_net

set flops 0
set xors 0
set listing [open $out_dir/reports/scan_observe.txt w]
dict for {clock_name names} $gates {
    set clock_net [$block findNet $clock_name]
    for {set first 0} {$first < [llength $names]} {incr first $observe_group} {
        set group [lrange $names $first [expr {$first + $observe_group - 1}]]
        set nets [lmap name $group {[[$block findInst $name] findITerm GATE] getNet}]

        # XOR tree
        while {[llength $nets] > 1} {
            set next {}
            foreach {left right} $nets {
                if {$right eq ""} {
                    lappend next $left
                    continue
                }
                incr xors
                set xor [new_cell $observe_xor scan_observe_xor_$xors]
                set out [odb::dbNet_create $block scan_observe_xor_${xors}_out]
                [$xor findITerm A] connect $left
                [$xor findITerm B] connect $right
                [$xor findITerm X] connect $out
                lappend next $out
            }
            set nets $next
        }

        incr flops
        set flop [new_cell $observe_flop scan_observe_$flops]
        set q_net [odb::dbNet_create $block scan_observe_${flops}_q]
        [$flop findITerm D] connect [lindex $nets 0]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm RESET_B] connect $tie_net
        [$flop findITerm Q] connect $q_net
        puts $listing "scan_observe_$flops $clock_name [join $group { }]"
    }
}
close $listing
puts "scan: [dict size $gates] gate clock nets, $flops observation flops, $xors XOR cells"
