# ============================================================================
# supply_stubs.tcl
# M5 supply stripes cut back from the tiles' edge pins
# ============================================================================

# The core grid's vertical M5 stripes end at the M6 stripe just outside each
# tile, 0.128 um from its edge. Where a tile's M5 pin on that edge stands
# over a stripe's end, the router can reach the pin only through the stripe:
# the first routed top kept 496 markers after 30 iterations, all of them at
# the running-sum pins of the bottom row of tiles and the stack gap above it
# (VDD's M6 stripe lies 0.128 um from those edges, VSS's 0.512 um, so only
# stripe ends within 0.3 um are taken). Each such stripe is cut back to
# 0.2 um past the edge of the last row beside the array (the array's
# keep-out, 2.16 um from the tiles), which keeps the rail and its via there
# and leaves 1.96 um to the pin; a piece that lies wholly in a stack gap
# between tiles, where no row stands, goes whole with its vias. An earlier
# cut back to the last M6 stripe of the net at least 1 um from the edge left
# the four rows under the array without M5 VDD, and they dropped 30.6%
# against 2%. The M6 stripes beyond the cut stay joined through M7.

proc microns_to_dbu {um} {
    return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# M5 pin boxes on the tiles' bottom and top edges: {side edge_y x0 x1}
proc tile_edge_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ffe_tile"} continue
        set tile [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            set layer ""
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [[$geometry getTechLayer] getName]
                }
            }
            if {$layer ne "M5"} continue
            set box [$iterm getBBox]
            if {[$box yMin] == [$tile yMin]} {
                lappend pins [list bottom [$tile yMin] [$box xMin] [$box xMax]]
            } elseif {[$box yMax] == [$tile yMax]} {
                lappend pins [list top [$tile yMax] [$box xMin] [$box xMax]]
            }
        }
    }
    return $pins
}

# Returns the number of stripes cut and removed
proc trim_supply_stubs {} {
    set block  [ord::get_db_block]
    set reach  [microns_to_dbu 0.3]
    set margin [microns_to_dbu 0.1]
    set clear  [microns_to_dbu 1.0]
    set overlap [microns_to_dbu 0.2]
    lassign [array_box] array_left array_bottom array_right array_top
    set pins   [tile_edge_pins]
    if {![llength $pins]} {
        error "no M5 pins found on the tiles' edges"
    }
    set cut 0
    set removed 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            set boxes [$swire getWires]
            set vias {}
            foreach box $boxes {
                if {[$box isVia]} {
                    set tech_via [$box getTechVia]
                    if {$tech_via ne "NULL"} {
                        set bottom [[$tech_via getBottomLayer] getName]
                        set top    [[$tech_via getTopLayer] getName]
                    } else {
                        set block_via [$box getBlockVia]
                        set bottom [[$block_via getBottomLayer] getName]
                        set top    [[$block_via getTopLayer] getName]
                    }
                    if {$bottom eq "M5" || $top eq "M5"} { lappend vias $box }
                }
            }

            # Decisions first, edits after, so that no shape is read once
            # it is gone
            set doomed [dict create]
            set changes {}
            foreach box $boxes {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                set x0 [$box xMin]; set x1 [$box xMax]
                set y0 [$box yMin]; set y1 [$box yMax]
                set top_hit 0
                set bottom_hit 0
                foreach pin $pins {
                    lassign $pin side edge px0 px1
                    if {$x0 >= $px1 + $margin || $x1 <= $px0 - $margin} continue
                    if {$side eq "bottom" && $y1 <= $edge && $y1 >= $edge - $reach} { set top_hit 1 }
                    if {$side eq "top" && $y0 >= $edge && $y0 <= $edge + $reach} { set bottom_hit 1 }
                }
                if {!$top_hit && !$bottom_hit} continue

                # New ends at the last row's edge beside the array, so that
                # every row keeps its stripes; a piece that lies wholly in a
                # stack gap between tiles, where no row stands, goes whole.
                set low $y0
                set high $y1
                if {$y0 >= $array_bottom && $y1 <= $array_top} {
                    set keep 0
                } else {
                    if {$top_hit} { set high [expr {min($y1, $array_bottom + $overlap)}] }
                    if {$bottom_hit} { set low [expr {max($y0, $array_top - $overlap)}] }
                    set keep [expr {$high - $low >= $clear}]
                }

                # Vias on M5 beyond the new ends go with the stripe
                foreach via $vias {
                    if {[$via xMin] >= $x1 || [$via xMax] <= $x0} continue
                    if {[$via yMax] <= $y0 || [$via yMin] >= $y1} continue
                    if {$keep && [$via yMin] >= $low && [$via yMax] <= $high} continue
                    dict set doomed $via 1
                }
                lappend changes [list $box $keep $x0 $low $x1 $high]
            }

            foreach via [dict keys $doomed] {
                odb::dbSBox_destroy $via
            }
            foreach change $changes {
                lassign $change box keep x0 low x1 high
                set shape [$box getWireShapeType]
                set layer [$box getTechLayer]
                odb::dbSBox_destroy $box
                if {$keep} {
                    odb::dbSBox_create $swire $layer $x0 $low $x1 $high $shape
                    incr cut
                } else {
                    incr removed
                }
            }
        }
    }
    puts "supply stripes cut back at tile pins: $cut, removed: $removed"
    return [expr {$cut + $removed}]
}
