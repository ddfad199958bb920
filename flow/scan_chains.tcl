# Chain definitions for the hand-off, traced from the scan-in pads of a placed or final database
source flow/setup.tcl
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
source flow/scan_common.tcl

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

set chain_file $out_dir/scan_chains.json
set out [open $chain_file w]
puts $out "{"
puts $out "  \"design\": \"$::env(DESIGN_TOP)\","
puts $out "  \"scan_enable\": {\"port\": \"scan_en\", \"active\": 1},"
puts $out "  \"held\": {\"scan_mode\": 1, \"bist_mode\": 0, \"trst_n\": 0, \"rst_n\": 1},"
puts $out "  \"shift_clocks\": \[\"phy_rx_clk\", \"pix_clk_in\"\],"

# Flops that a metal-only fix put off the chains, with their cost in capture
set off_chain_flops {}
if {[info exists ::env(OFF_CHAIN)] && $::env(OFF_CHAIN) ne ""} {
    source $::env(OFF_CHAIN)
}
set entries {}
dict for {name function} $off_chain_flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "off-chain flop $name is not in the database"
    }
    lappend entries "    {\"name\": \"$name\", \"function\": \"$function\", \"clock\": \"[clock_domain $inst CLK]\"}"
}
if {[llength $entries]} {
    puts $out "  \"off_chain\": \["
    puts $out [join $entries ",\n"]
    puts $out "  \],"
    puts $out "  \"off_chain_capture\": \"$off_chain_capture\","
}

# Unused spare flops, off the chains and counted apart
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match sg13g2_df* [[$inst getMaster] getName]] &&
        ![dict exists $off_chain_flops [$inst getName]]} {
        incr spare_flops
    }
}
puts $out "  \"spare_flops\": $spare_flops,"
puts $out "  \"chains\": \["

set failed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [trace_chain $chain] cells end
    set expected u_core.u_scan_out_mux.u_bit$chain
    if {$end ne $expected} {
        puts "scan_chains: chain $chain stops: $end"
        incr failed
    }
    set flops 0
    set entries {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_dllrq_* $master]} {
            set kind lockup
            set domain [clock_domain $inst GATE_N]
        } else {
            set kind flop
            set domain [clock_domain $inst CLK]
            incr flops
        }
        lappend entries "      {\"name\": \"[plain_name $inst]\", \"kind\": \"$kind\", \"cell\": \"$master\", \"clock\": \"$domain\"}"
    }
    puts $out "    {"
    puts $out "      \"name\": \"chain$chain\","
    puts $out "      \"scan_in\": \"phy_rx_data\[$chain\]\", \"scan_in_pin\": \"u_pad_phy_rx_data_$chain/p2c\","
    puts $out "      \"scan_out\": \"pix_data\[$chain\]\", \"scan_out_pin\": \"$expected/A1\","
    puts $out "      \"length\": $flops,"
    puts $out "      \"lockups\": [expr {[llength $cells] - $flops}],"
    puts $out "      \"cells\": \["
    puts $out [join $entries ",\n"]
    puts $out "      \]"
    puts $out "    }[expr {$chain < $scan_chains - 1 ? "," : ""}]"
    puts "scan_chains: chain $chain, $flops flops, [expr {[llength $cells] - $flops}] lockup latches, ends at $end"
}
puts $out "  \]"
puts $out "}"
close $out

if {$failed} {
    puts "scan_chains: $failed chains broken"
    exit 1
}
puts "scan_chains: $spare_flops spare flops off the chains"
puts "scan_chains: written $chain_file"
