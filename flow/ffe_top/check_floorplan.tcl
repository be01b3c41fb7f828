# ============================================================================
# check_floorplan.tcl
# Top floorplan and scan check against the specification
# ============================================================================

set failures {}
set widest   0
set aspect   0
set chained  0
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
    puts "FLOORPLAN CHECK FAIL"
    puts "  no database $odb_file"
    exit 1
}
read_db $odb_file

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]

proc fail {message} {
    global failures
    lappend failures $message
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set aspect [expr {$die_w / $die_h}]
if {abs($aspect - 3.0) > 0.01} {
    fail [format "outline %.2f x %.2f um is %.3f:1, not 3:1" $die_w $die_h $aspect]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# Samples west, decisions east, AXI4-Lite north, clocks, resets and scan south
# within a tenth of the width of the middle.
proc pin_side {bterm} {
    global die dbu
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    if {![llength [$bterm getBPins]]} {
        fail "pin $name is not placed"
        continue
    }
    switch -glob $name {
        smp_*   { set wanted west }
        dec_*   { set wanted east }
        s_axi_* { set wanted north }
        default { set wanted south }
    }
    set side [pin_side $bterm]
    if {$side ne $wanted} {
        fail "pin $name is on the $side side, not $wanted"
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$wanted eq "south" && abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $die_w / 2) > $die_w / 10} {
        fail "pin $name is not near the middle of the south edge"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                fail "pin $name is above M7"
            }
        }
    }
}
if {$pin_count == 0} {
    fail "no signal pins"
}

# ----------------------------------------------------------------------------
# Tile columns
# ----------------------------------------------------------------------------

# Chain order from the netlist, as the macro stage reads it
set tiles {}
set next [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ffe_tile"} continue
    lappend tiles $inst
    set net [[$inst findITerm {sum_out_data[0]}] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "ffe_tile"} {
            dict set next $inst [$iterm getInst]
        }
    }
}
set first ""
foreach tile $tiles {
    set fed 0
    dict for {from to} $next {
        if {$to eq $tile} { set fed 1 }
    }
    if {!$fed} { set first $tile }
}
set chain {}
for {set tile $first} {$tile ne "" && [llength $chain] < 16} {} {
    lappend chain $tile
    set tile [expr {[dict exists $next $tile] ? [dict get $next $tile] : ""}]
}

if {[llength $tiles] != 16 || [llength $chain] != 16} {
    fail "expected one chain of 16 tiles, found [llength $chain] of [llength $tiles]"
} else {
    # Columns C3, C2, C1, C0 from west to east, four tiles each
    set column_x {}
    for {set column 0} {$column < 4} {incr column} {
        set xs [lsort -unique [lmap tile [lrange $chain [expr {4 * $column}] [expr {4 * $column + 3}]] {
            [$tile getBBox] xMin
        }]]
        if {[llength $xs] != 1} {
            fail "cluster C[expr {3 - $column}] is not one column"
        }
        lappend column_x [lindex $xs 0]
    }
    if {$column_x ne [lsort -integer $column_x]} {
        fail "columns are not C3, C2, C1, C0 from west to east"
    }

    # The sum runs up C3 and C1 and down C2 and C0, whose tiles are mirrored
    for {set position 0} {$position < 16} {incr position} {
        set tile   [lindex $chain $position]
        set column [expr {$position / 4}]
        set wanted [expr {$column % 2 ? "MX" : "R0"}]
        if {[$tile getOrient] ne $wanted} {
            fail "tile $position ([$tile getName]) is [$tile getOrient], not $wanted"
        }
        if {$position % 4} {
            set below [expr {[[$tile getBBox] yMin] > [[[lindex $chain [expr {$position - 1}]] getBBox] yMin]}]
            if {$below != ($column % 2 == 0)} {
                fail "tile $position is not [expr {$column % 2 ? {below} : {above}}] tile [expr {$position - 1}]"
            }
        }
    }

    # Channels: every gap between neighboring tiles is at most 12 um
    set channels {}
    foreach a $chain {
        set box_a [$a getBBox]
        foreach b $chain {
            set box_b [$b getBBox]
            set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
            set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
            set gap_x [expr {[$box_b xMin] - [$box_a xMax]}]
            set gap_y [expr {[$box_b yMin] - [$box_a yMax]}]
            if {$overlap_y > 0 && $gap_x >= 0 && $gap_x < 50 * $dbu} {
                lappend channels [list [$box_a xMax] [expr {max([$box_a yMin], [$box_b yMin])}] [$box_b xMin] [expr {min([$box_a yMax], [$box_b yMax])}]]
            }
            if {$overlap_x > 0 && $gap_y >= 0 && $gap_y < 50 * $dbu} {
                lappend channels [list [expr {max([$box_a xMin], [$box_b xMin])}] [$box_a yMax] [expr {min([$box_a xMax], [$box_b xMax])}] [$box_b yMin]]
            }
        }
    }
    if {[llength $channels] != 24} {
        fail "expected 24 channels between neighboring tiles, found [llength $channels]"
    }
    set widest 0
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set widest [expr {max($widest, $width)}]
        if {$width > 12 * $dbu} {
            fail [format "channel at %.1f %.1f is %.2f um wide" [um $x0] [um $y0] [um $width]]
        }
    }

    # No standard cell and no row in any channel
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                fail "cell [$inst getName] lies in the channel at [format {%.1f %.1f} [um $x0] [um $y0]]"
            }
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                fail "row [$row getName] crosses the channel at [format {%.1f %.1f} [um $x0] [um $y0]]"
            }
        }
    }

    # ------------------------------------------------------------------------
    # FIFO macros
    # ------------------------------------------------------------------------

    # FIFO k sits in the south band under column Ck, all three macros with
    # their pins facing west, and C0 has none.
    set array_bottom [tcl::mathfunc::min {*}[lmap tile $chain {[$tile getBBox] yMin}]]
    set fifo_count [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
        set name [$inst getName]
        if {![regexp {^u_fifo_([123])/} $name -> cluster]} {
            fail "FIFO macro $name belongs to no FIFO"
            continue
        }
        dict incr fifo_count $cluster
        set foot [lindex $chain [expr {4 * (3 - $cluster)}]]
        set box  [$inst getBBox]
        if {[$box yMax] > $array_bottom} {
            fail "FIFO macro $name is not in the south band"
        }
        if {[$box xMin] < [[$foot getBBox] xMin] || [$box xMax] > [[$foot getBBox] xMax]} {
            fail "FIFO macro $name is not at the foot of column C$cluster"
        }
        if {[$inst getOrient] ne "R0"} {
            fail "FIFO macro $name is [$inst getOrient], with its pins away from the logic"
        }
    }
    foreach cluster {1 2 3} {
        if {![dict exists $fifo_count $cluster] || [dict get $fifo_count $cluster] != 3} {
            fail "FIFO $cluster does not have three macros"
        }
    }
}

# ----------------------------------------------------------------------------
# Power layers
# ----------------------------------------------------------------------------

# Supply straps on M8 and M9, and no signal wire above M7
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no supply net $net_name"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} { dict set layers [[$sbox getTechLayer] getName] 1 }
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $layers $layer]} {
            fail "$net_name has no straps on $layer"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] ne "END_DECODE"} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            fail "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flip-flop but the reset synchronizers is a scan flip-flop, and every
# scan flip-flop lies on chain 16 or 17, from its scan_in pin to its
# scan_out pin.
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master] && ![string match *reset_sync* [$inst getName]]} {
        fail "flip-flop [$inst getName] ($master) is not a scan flip-flop"
    }
}

# The next stage of a chain, through any buffers: a scan flip-flop whose SI
# the net reaches, "end" at the chain's scan_out pin, or "" for neither.
proc next_stage {net chain} {
    set frontier [list $net]
    for {set depth 0} {$depth < 30 && [llength $frontier]} {incr depth} {
        set buffers {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} { return end }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[string match BUF* $master]} {
                    lappend buffers [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $buffers
    }
    return ""
}

proc chain_length {chain} {
    set bterm [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return -1 }
    set net   [$bterm getNet]
    set seen  [dict create]
    while {1} {
        set stage [next_stage $net $chain]
        if {$stage eq "end"} { return [dict size $seen] }
        if {$stage eq "" || [dict exists $seen $stage]} { return -1 }
        dict set seen $stage 1
        set net [[$stage findITerm QN] getNet]
    }
}

set chained 0
foreach chain {16 17} {
    set length [chain_length $chain]
    if {$length < 0} {
        fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    } else {
        incr chained $length
    }
}
if {$chained != $scan_flops} {
    fail "chains 16 and 17 hold $chained of $scan_flops scan flip-flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "outline %.2f x %.2f um (%.3f:1), widest channel %.2f um, %d scan flip-flops on chains 16 and 17" \
    $die_w $die_h $aspect [um $widest] $chained]
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "FLOORPLAN CHECK PASS"
