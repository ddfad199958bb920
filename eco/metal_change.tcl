# Metal-only change on the release 1.1 database: pins of existing cells move
# between nets, and only those nets are routed again
source flow/setup.tcl
source eco/settings.tcl
read_db $::env(BASE_DB)

set block [ord::get_db_block]
set changed_nets {}

# Move INSTANCE/PIN onto NET, or off every net when NET is empty
proc reconnect {instance pin net_name} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "no instance $instance"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "$instance has no pin $pin"
    }
    if {[$term getNet] ne "NULL"} {
        lappend ::changed_nets [$term getNet]
        $term disconnect
    }
    if {$net_name ne ""} {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
            error "no net $net_name"
        }
        $term connect $net
        lappend ::changed_nets $net
    }
    puts "reconnect: $instance/$pin to [expr {$net_name eq "" ? "nothing" : $net_name}]"
}

# A new net for the output of a spare cell
proc create_net {net_name} {
    if {[$::block findNet $net_name] ne "NULL"} {
        error "net $net_name exists"
    }
    odb::dbNet_create $::block $net_name
    puts "create_net: $net_name"
}

# Set a revision field by moving each changed bit's net to its other tie cell
proc set_revision {group value} {
    set settings [dict get $::revision_groups $group]
    set scope [dict get $settings scope]
    set width [llength [dict get $settings registers]]
    for {set bit 0} {$bit < $width} {incr bit} {
        set net_name "$scope.[dict get $settings bit_net]\\\[$bit\\\]"
        set high "$scope.u_revision.g_bit\\\[$bit\\\].u_high"
        set low "$scope.u_revision.g_bit\\\[$bit\\\].u_low"
        set on_high [expr {[[[$::block findInst $high] findITerm L_HI] getNet] ne "NULL"}]
        set wanted [expr {($value >> $bit) & 1}]
        if {$on_high == $wanted} continue
        if {$wanted} {
            reconnect $low L_LO ""
            reconnect $high L_HI $net_name
        } else {
            reconnect $high L_HI ""
            reconnect $low L_LO $net_name
        }
    }
}

# Cells and places before the change
set cells {}
foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $::env(METAL_CHANGES)
set changed_nets [lsort -unique $changed_nets]
if {![llength $changed_nets]} {
    error "the change file [file tail $::env(METAL_CHANGES)] changes no pin"
}
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "rerouted: [$net getName]"
}
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_metal.rpt
detailed_route -output_drc $out_dir/reports/route_drc.rpt -output_maze $out_dir/maze.log \
    -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $out_dir/reports/antenna.rpt

# A metal-only change keeps every cell, master and place
set after {}
foreach inst [$block getInsts] {
    lappend after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$after ne $cells} {
    error "cells or places changed"
}
puts "cells unchanged: [llength $cells]"

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_power.v
