# Read-back of the plain netlist in Yosys against the cell libraries
yosys -import
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
set top $::env(DESIGN_TOP)
set netlist $::env(NETLIST)

foreach lib $lib_files(slow) {
    read_liberty -lib $lib
}

# Any warning from here on, such as an implicit wire, fails the read-back
logger -werror .
read_verilog $netlist
hierarchy -check -top $top

set channel [open $::env(INSTANCE_COUNT)]
set expected [string trim [read $channel]]
close $channel
select -assert-count $expected $top/t:*
puts "views_read_netlist: $netlist holds $expected instances, as the database"
