# Scan cells, clock domains and chain ports shared by the scan steps

set scan_flop_master sg13g2_sdfrbpq_1
set lockup_master sg13g2_dllrq_1
set scan_chains 8
set scan_domains {clk_link clk_pix fifo_read_clk}
set clock_pads {u_pad_phy_rx_clk clk_link u_pad_pix_clk_in clk_pix u_pad_tck tck}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# Clock domain of a clock pin, traced back through buffers, inverters and
# clock gates to a clock pad or to the FIFO read clock mux. Behind the mux
# the FIFO read side gets a domain of its own, because its tree is built
# apart from the pixel tree even though the mux passes clk_pix in scan.
proc clock_domain {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set source [$driver getInst]
        set name [$source getName]
        switch -glob [[$source getMaster] getName] {
            sg13g2_IOPadIn {
                if {![dict exists $::clock_pads $name]} break
                set domain [dict get $::clock_pads $name]
                return [expr {$inverted ? "${domain}_inverted" : $domain}]
            }
            sg13g2_mux2_* {
                if {![string match *u_fifo_rclk_mux* $name]} break
                return [expr {$inverted ? "fifo_read_clk_inverted" : "fifo_read_clk"}]
            }
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set net [[$source findITerm A] getNet]
            }
            sg13g2_buf_* {
                set net [[$source findITerm A] getNet]
            }
            sg13g2_slgcp_* {
                set net [[$source findITerm CLK] getNet]
            }
            default break
        }
    }
    return unknown
}

# Whether a clock pin sits behind a clock gate
proc clock_gated {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set source [$driver getInst]
        switch -glob [[$source getMaster] getName] {
            sg13g2_slgcp_* {
                return 1
            }
            sg13g2_inv_* - sg13g2_buf_* {
                set net [[$source findITerm A] getNet]
            }
            default break
        }
    }
    return 0
}

# The core-side nets of the scan-in and scan-out pads
proc scan_in_net {chain} {
    return [[[$::block findInst u_pad_phy_rx_data_$chain] findITerm p2c] getNet]
}

proc scan_out_mux {chain} {
    return [$::block findInst u_core.u_scan_out_mux.u_bit$chain]
}

# Scan inputs fed from a net, through buffers and delay cells only: SCD of a scan flop, D of a
# lockup latch, or A1 of a scan-out mux bit
proc scan_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {([string match sg13g2_sdfrbpq_* $master] && $pin eq "SCD") ||
                ([string match sg13g2_dllrq_* $master] && $pin eq "D") ||
                ([string match *u_scan_out_mux.u_bit* [$inst getName]] && $pin eq "A1")} {
                lappend found $term
            } elseif {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
                # Hold repair puts delay cells on shift paths
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# The flops and latches of one chain, from its scan-in pad to the scan-out
# mux bit that it reaches. A fork or a dead end stops the trace and is
# returned in the last element.
proc trace_chain {chain} {
    set cells {}
    set net [scan_in_net $chain]
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            return [list $cells "[llength $sinks] scan inputs after [expr {[llength $cells] ? [[lindex $cells end] getName] : "the pad"}]"]
        }
        set inst [[lindex $sinks 0] getInst]
        if {[string match *u_scan_out_mux.u_bit* [$inst getName]]} {
            return [list $cells [$inst getName]]
        }
        if {$inst in $cells} {
            return [list $cells "loop at [$inst getName]"]
        }
        lappend cells $inst
        set net [[$inst findITerm Q] getNet]
    }
}
