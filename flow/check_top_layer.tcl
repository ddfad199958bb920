# Signal metal above the last routing layer on the final layout
source flow/settings.tcl
read_db $::env(TOP_LAYER_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set top_level [[$tech findLayer $max_routing_layer] getNumber]

# Bond pad and pad cell outlines
set outlines {}
set bond_pads 0
set pad_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $bondpad_name} {
        set kind "bond pad"
        incr bond_pads
    } elseif {[string match PAD_* [$master getType]] && [$master getType] ne "PAD_SPACER"} {
        set kind "pad cell"
        incr pad_cells
    } else {
        continue
    }
    set box [$inst getBBox]
    lappend outlines [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set nets_checked 0
set inside 0
set outside 0
set inside_by_kind [dict create]

# Shapes above the last routing layer must lie within one pad outline
proc count_shape {net kind layer x0 y0 x1 y1} {
    if {[$layer getNumber] <= $::top_level} return
    foreach outline $::outlines {
        lassign $outline pad left bottom right top
        if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
            incr ::inside
            dict incr ::inside_by_kind "$kind [$layer getName] in $pad"
            return
        }
    }
    incr ::outside
    puts [format "FAIL %s %s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] $kind [$layer getName] \
        [expr {$x0 / $::microns}] [expr {$y0 / $::microns}] [expr {$x1 / $::microns}] [expr {$y1 / $::microns}]]
}

# A via is counted once, on its cut layer
proc count_via {net kind via x0 y0 x1 y1} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            count_shape $net "$kind [$via getName]" $layer $x0 $y0 $x1 $y1
            return
        }
    }
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets_checked

    # Routed wires and vias
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set bounds [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {![$shape isVia]} {
                    count_shape $net wire [$shape getTechLayer] {*}$bounds
                } elseif {[$shape getTechVia] ne "NULL"} {
                    count_via $net via [$shape getTechVia] {*}$bounds
                } else {
                    count_via $net via [$shape getVia] {*}$bounds
                }
            }
        }

        # Patches, which the path iterator skips. The decoder cannot hand a
        # patch's extent to Tcl, so a patch is taken at the point it hangs from.
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
            } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y
            } elseif {$opcode == $odb::dbWireDecoder_RECT} {
                count_shape $net patch [$decoder getLayer] $x $y $x $y
            }
        }
    }

    # Special wires on a signal net
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![$box isVia]} {
                count_shape $net special [$box getTechLayer] {*}$bounds
            } elseif {[$box getTechVia] ne "NULL"} {
                count_via $net special [$box getTechVia] {*}$bounds
            } else {
                count_via $net special [$box getBlockVia] {*}$bounds
            }
        }
    }

    # Port pins, which place_bondpad puts on the bond pads
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                count_shape $net pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }

    # Cell pins, among them the pad and bond pad terminals
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            count_shape $net "cell pin" $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
}

# Summary
dict for {kind count} $inside_by_kind {
    puts "inside: $count $kind"
}
puts "nets checked $nets_checked, shapes above $max_routing_layer inside pads $inside, outside $outside"

# Every signal pad reaches its bond pad above the last routing layer, so a
# layout without pads or without such shapes means the check saw nothing
set failures $outside
if {$bond_pads == 0 || $pad_cells == 0} {
    puts "FAIL $bond_pads bond pads and $pad_cells pad cells found"
    incr failures
}
if {$nets_checked == 0 || $inside == 0} {
    puts "FAIL $nets_checked signal nets and $inside shapes above $max_routing_layer in pads found"
    incr failures
}
if {$failures} {
    puts "check_top_layer: FAIL"
    exit 1
}
puts "check_top_layer: PASS"
