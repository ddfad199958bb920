# Readable scan chain definition, from the chains traced on the final database
source flow/views_setup.tcl
package require json
set block [ord::get_db_block]

set source [open $views_dir/scan_chains.json]
set trace [json::json2dict [read $source]]
close $source

# The trace and the written SDCs of both scan modes must agree on the mode pins
set enable [dict get $trace scan_enable port]
set held [dict get $trace held]
set modes {shift capture}
foreach mode $modes {
    set pins($mode) [mode_pins $mode]
    dict for {port value} $held {
        if {[dict exists $pins($mode) $port] && [dict get $pins($mode) $port] != $value} {
            error "views_chains: $port is $value in the trace and [dict get $pins($mode) $port] in the $mode SDC"
        }
    }
}
if {[dict get $pins(shift) $enable] != [dict get $trace scan_enable active] || [dict get $pins(capture) $enable] == [dict get $trace scan_enable active]} {
    error "views_chains: $enable is not active in shift alone"
}

# Clocks of the scan modes, from the written SDCs
set periods {}
foreach mode $modes {
    set channel [open $views_dir/${top}_$mode.sdc]
    foreach {line clock period port} [regexp -all -inline {create_clock -name (\w+) -period ([\d.]+) \[get_ports \{?(\w+)\}?\]} [read $channel]] {
        dict set periods $port $mode [format %g $period]
        dict set periods $port clock $clock
    }
    close $channel
}
foreach port [dict get $trace shift_clocks] {
    if {![dict exists $periods $port]} {
        error "views_chains: shift clock $port has no clock in the SDC"
    }
}

set text [open $views_dir/scan_chains.txt w]
set order [open $views_dir/scan_chains.csv w]
puts $order "chain,position,kind,instance,cell,clock"

puts $text "Scan chains of $top, traced on the final layout"
puts $text ""
puts $text "Mode pins"
puts $text [format "  %-12s  %-6s  %s" pin shift capture]
set mode_ports [lsort -unique [concat [dict keys $pins(shift)] [dict keys $pins(capture)] [dict keys $held]]]
foreach port $mode_ports {
    set values {}
    foreach mode $modes {
        lappend values [expr {[dict exists $pins($mode) $port] ? [dict get $pins($mode) $port] : [dict get $held $port]}]
    }
    puts $text [format "  %-12s  %-6s  %s" $port {*}$values]
}
puts $text ""
puts $text "Clocks"
puts $text [format "  %-12s  %-10s  %-10s  %s" port clock "shift (ns)" "capture (ns)"]
dict for {port clock} $periods {
    puts $text [format "  %-12s  %-10s  %-10s  %s" $port [dict get $clock clock] [dict get $clock shift] [dict get $clock capture]]
}
puts $text "  In shift, [join [dict get $trace shift_clocks] " and "] are driven from one tester clock."
puts $text "  In capture, every cycle pulses exactly one of them."
puts $text ""
puts $text "Chains"
puts $text [format "  %-5s  %-15s  %-20s  %-12s  %-17s  %-6s  %s" chain scan-in "scan-in pad" scan-out "scan-out pad" flops lockups]

set lockups {}
set index 0
foreach chain [dict get $trace chains] {
    set in_pad [lindex [split [dict get $chain scan_in_pin] /] 0]
    lassign [split [dict get $chain scan_out_pin] /] mux
    set out_pad [[pad_driven_by [$block findInst $mux] X] getName]
    if {[$block findInst $in_pad] eq "NULL"} {
        error "views_chains: no scan-in pad $in_pad"
    }

    set position 0
    set previous ""
    set cells [dict get $chain cells]
    foreach entry $cells {
        incr position
        lassign [lmap key {name kind cell clock} {dict get $entry $key}] name kind master clock
        puts $order [join [list $index $position $kind $name $master $clock] ,]
        if {$kind eq "lockup"} {
            set next [lindex $cells $position]
            set after [expr {$next eq "" ? "scan-out" : [dict get $next clock]}]
            lappend lockups [list $index $position $name $clock $previous $after]
        } else {
            set previous $clock
        }
    }
    set count [llength [lsearch -all -exact [lmap cell $cells {dict get $cell kind}] lockup]]
    puts $text [format "  %-5s  %-15s  %-20s  %-12s  %-17s  %-6s  %s" $index [dict get $chain scan_in] $in_pad \
        [dict get $chain scan_out] $out_pad [dict get $chain length] $count]
    incr index
}

puts $text ""
puts $text "Lockup latches (position counts every cell from scan-in, starting at 1)"
puts $text [format "  %-5s  %-8s  %-40s  %-16s  %-16s  %s" chain position instance "latch clock" "from domain" "to domain"]
foreach lockup $lockups {
    puts $text [format "  %-5s  %-8s  %-40s  %-16s  %-16s  %s" {*}$lockup]
}
puts $text ""
puts $text "The order of every chain is in scan_chains.csv, from scan-in to scan-out."
close $text
close $order
puts "views_chains: $index chains, [llength $lockups] lockup latches"
