# Read-back of the abstract LEF and the Liberty models in OpenROAD
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
set top $::env(DESIGN_TOP)

# Ports of the pinout, which comes from the same database
set pinout [open $::env(PINOUT)]
gets $pinout header
set ports {}
while {[gets $pinout line] >= 0} {
    lappend ports [lindex [split $line ,] 4]
}
close $pinout
set ports [lsort -unique $ports]

set failed 0
proc fail {message} {
    puts "views_read_abstract: $message"
    incr ::failed
}

# Abstract against the technology LEF
read_lef [lindex $lef_files 0]
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "views_read_abstract: no macro $top in $::env(LEF)"
}
set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
if {$pins ne $ports} {
    fail "LEF pins and pinout ports differ: [llength $pins] against [llength $ports]"
}
if {[$master getType] ne "BLOCK"} {
    fail "$top is of class [$master getType]"
}
set units [[ord::get_db] getDbuPerMicron]
puts "views_read_abstract: LEF macro $top, [format %.1f [expr {double([$master getWidth]) / $units}]] by\
    [format %.1f [expr {double([$master getHeight]) / $units}]] um, [llength $pins] pins"

# Each corner's model, slowest first, holds the cell with every port. The model writer
# lists the supply ports as plain inputs without arcs.
foreach lib [split $::env(LIBS)] {
    read_liberty $lib
    set name [file rootname [file tail $lib]]
    set cell [get_lib_cells -quiet $name/$top]
    if {$cell eq ""} {
        fail "no cell $top in $lib"
        continue
    }
    set bits {}
    foreach port [get_lib_pins -quiet $name/$top/*] {
        set port_name [get_name $port]
        if {[$port is_bus]} {
            foreach bit [get_lib_pins -quiet $name/$top/$port_name\[*\]] {
                lappend bits [get_name $bit]
            }
        } else {
            lappend bits $port_name
        }
    }
    set bits [lsort -unique $bits]
    if {$bits ne $ports} {
        fail "$name has [llength $bits] ports against [llength $ports] of the pinout"
    }

    # Largest output delay of the model, to show that each corner has its own
    set channel [open $lib]
    set delays {}
    foreach {match values} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\) \{[^\}]*?values\("([^"]*)"} [read $channel]] {
        lappend delays {*}[split $values ", "]
    }
    close $channel
    set delays [lsearch -all -inline -not -exact $delays ""]
    set longest [expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : 0}]
    if {[info exists previous] && $longest >= $previous} {
        fail "$name has a longest output delay of $longest ns, not below the corner before it"
    }
    set previous $longest
    puts "views_read_abstract: Liberty cell $name/$top, [llength $bits] ports, longest output delay $longest ns"
}

if {$failed} {
    error "views_read_abstract: $failed failures"
}
