# Scan chains stitched by location after global placement
#
# flow/scan_order.py orders the scan flops, and this script wires them up.
# A lockup latch goes in wherever a chain changes clock domain. It is open
# while the launching clock is low, so the capturing flop sees the new bit
# half a period later and skew between the trees cannot break hold.
source flow/scan_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc centre {term} {
    set box [$term getBBox]
    return "[microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

# A new cell at the place of an existing one, left for detailed placement to legalize
proc add_cell {master name beside} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lassign [$beside getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Whether a net reaches an output pad, directly or through buffers
proc drives_pad {net} {
    foreach term [$net getITerms] {
        set master [[[$term getInst] getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            return 1
        }
        if {[string match sg13g2_buf_* $master] && [[$term getMTerm] getName] eq "A" &&
            [drives_pad [[[$term getInst] findITerm X] getNet]]} {
            return 1
        }
    }
    return 0
}

proc add_net {name} {
    return [odb::dbNet_create $::block $name]
}

# Flops and chain ends for the ordering
set order_input $out_dir/scan_flops.txt
set order_output $out_dir/scan_order.txt
set listing [open $order_input w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop_master} continue
    lassign [$inst getLocation] x y
    set can_end [expr {![regexp {stage_reg\\?\[0\\?\]} [$inst getName]]}]
    set can_start [expr {![clock_gated $inst CLK]}]
    puts $listing "flop [$inst getName] [microns $x] [microns $y] [clock_domain $inst CLK] $can_end $can_start"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $listing "scan_in $chain [centre [[$block findInst u_pad_phy_rx_data_$chain] findITerm p2c]]"
    puts $listing "scan_out $chain [centre [[scan_out_mux $chain] findITerm A1]]"
}
close $listing

puts [exec python3 flow/scan_order.py $order_input $order_output --chains $scan_chains]

set chains [dict create]
set source [open $order_output]
while {[gets $source line] >= 0} {
    lassign [split $line] chain name
    dict lappend chains $chain [$block findInst $name]
}
close $source

# Stitching
set lockups 0
dict for {chain flops} $chains {
    # A buffer beside the scan-in pad keeps the chain's wire off the PHY capture path
    set pad_term [[$block findInst u_pad_phy_rx_data_$chain] findITerm p2c]
    set beside ""
    foreach term [[$pad_term getNet] getITerms] {
        if {[[[$term getInst] getMaster] getName] eq $scan_flop_master} {
            set beside [$term getInst]
        }
    }
    set buffer [add_cell sg13g2_buf_4 scan_in_buffer_$chain $beside]
    [$buffer findITerm A] connect [$pad_term getNet]
    set scan_net [add_net scan_in_$chain]
    [$buffer findITerm X] connect $scan_net

    set previous ""
    foreach flop $flops {
        if {$previous ne "" && [clock_domain $previous CLK] ne [clock_domain $flop CLK]} {
            set latch [add_cell $lockup_master scan_lockup_$lockups $previous]
            set tie [add_cell sg13g2_tiehi scan_lockup_tie_$lockups $previous]
            set tie_net [add_net scan_lockup_high_$lockups]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $scan_net
            set scan_net [add_net scan_lockup_out_$lockups]
            [$latch findITerm Q] connect $scan_net
            incr lockups
        }
        [$flop findITerm SCD] connect $scan_net
        set scan_net [[$flop findITerm Q] getNet]
        if {$scan_net eq "NULL"} {
            set scan_net [add_net scan_q_[$flop getId]]
            [$flop findITerm Q] connect $scan_net
        }

        # A flop that drives a pad reaches the next one through a buffer,
        # to keep the chain's wire off its port path
        if {[drives_pad $scan_net]} {
            set buffer [add_cell sg13g2_buf_1 scan_port_buffer_[$flop getId] $flop]
            [$buffer findITerm A] connect $scan_net
            set scan_net [add_net scan_port_[$flop getId]]
            [$buffer findITerm X] connect $scan_net
        }
        set previous $flop
    }

    # The scan-out mux bit takes the last flop through a buffer of its own,
    # and its tie cell goes
    set mux_input [[scan_out_mux $chain] findITerm A1]
    set tie_net [$mux_input getNet]
    $mux_input disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    set buffer [add_cell sg13g2_buf_4 scan_out_buffer_$chain $previous]
    [$buffer findITerm A] connect $scan_net
    set out_net [add_net scan_out_$chain]
    [$buffer findITerm X] connect $out_net
    $mux_input connect $out_net
}
puts "scan: [dict size $chains] chains stitched, $lockups lockup latches"
