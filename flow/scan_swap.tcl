# Scan flops in place of the plain ones
#
# scan_replace crashes on this kit once the power grid is built, so the swap
# is done here by hand. Every flop of the link and pixel domains, the FIFO
# read side included, becomes sg13g2_sdfrbpq_1, which keeps the asynchronous
# reset. The TAP and its status synchronizer run on tck and stay plain,
# because trst_n holds them in reset during scan.
source flow/scan_common.tcl

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop_master]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

set swapped 0
set plain 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} continue
    set domain [clock_domain $inst CLK]
    if {[string match tck* $domain]} {
        incr plain
        continue
    }
    if {$domain ni $scan_domains} {
        error "flop [$inst getName] is clocked by $domain, which no scan chain takes"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to $scan_flop_master, $plain tck flops left plain"
