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

    # No standard cell and no row in any channel. Only cells that reach into
    # the array's outline are held against each channel, since the final
    # database holds some 490,000 cells with the fillers.
    set array_x0 [tcl::mathfunc::min {*}[lmap tile $chain {[$tile getBBox] xMin}]]
    set array_y0 [tcl::mathfunc::min {*}[lmap tile $chain {[$tile getBBox] yMin}]]
    set array_x1 [tcl::mathfunc::max {*}[lmap tile $chain {[$tile getBBox] xMax}]]
    set array_y1 [tcl::mathfunc::max {*}[lmap tile $chain {[$tile getBBox] yMax}]]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set cell_x0 [$box xMin]
        set cell_y0 [$box yMin]
        set cell_x1 [$box xMax]
        set cell_y1 [$box yMax]
        if {$cell_x1 <= $array_x0 || $cell_x0 >= $array_x1 || $cell_y1 <= $array_y0 || $cell_y0 >= $array_y1} continue
        if {[[$inst getMaster] isBlock]} continue
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {$cell_x0 < $x1 && $x0 < $cell_x1 && $cell_y0 < $y1 && $y0 < $cell_y1} {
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

    # FIFO k stands in the west region as one stack of three, FIFO1
    # west-most, with every macro's pins facing west and clear of the
    # corridor under the stacks
    set array_left [tcl::mathfunc::min {*}[lmap tile $chain {[$tile getBBox] xMin}]]
    set south_band [tcl::mathfunc::min {*}[lmap tile $chain {[$tile getBBox] yMin}]]
    set fifo_count [dict create]
    set stack_x [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
        set name [$inst getName]
        if {![regexp {^u_fifo_([123])/} $name -> cluster]} {
            fail "FIFO macro $name belongs to no FIFO"
            continue
        }
        dict incr fifo_count $cluster
        set box [$inst getBBox]
        if {[$box xMax] > $array_left} {
            fail "FIFO macro $name is not in the west region"
        }
        if {[$box yMin] < $south_band} {
            fail "FIFO macro $name stands in the corridor under the stacks"
        }
        if {[$inst getOrient] ne "R0"} {
            fail "FIFO macro $name is [$inst getOrient], with its pins away from its channel"
        }
        dict lappend stack_x $cluster [$box xMin]
    }
    foreach cluster {1 2 3} {
        if {![dict exists $stack_x $cluster]} continue
        if {[llength [lsort -unique [dict get $stack_x $cluster]]] != 1} {
            fail "FIFO $cluster's macros do not form one stack"
        }
    }
    if {[dict size $stack_x] == 3} {
        set order [lmap cluster {1 2 3} {lindex [dict get $stack_x $cluster] 0}]
        if {$order ne [lsort -real $order]} {
            fail "FIFO stacks are not in cascade order from the west: $order"
        }
    }
    foreach cluster {1 2 3} {
        if {![dict exists $fifo_count $cluster] || [dict get $fifo_count $cluster] != 3} {
            fail "FIFO $cluster does not have three macros"
        }
    }

    # FIFO3's stack 12 um clear of the array's keep-out
    set keepout [expr {round(2.16 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set lane    [expr {round(12.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set lowest_macro ""
    set fifo1_x ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
        set box [$inst getBBox]
        if {$lowest_macro eq "" || [$box yMin] < $lowest_macro} { set lowest_macro [$box yMin] }
        if {[string match u_fifo_1/* [$inst getName]]} { set fifo1_x [$box xMax] }
        if {[string match u_fifo_3/* [$inst getName]] && [$box xMax] > $array_left - $keepout - $lane} {
            fail "FIFO macro [$inst getName] ends [format %.2f [um [expr {$array_left - $keepout - [$box xMax]}]]] um from the keep-out, under 12"
        }
    }

    # Foot registers: C3's west of the array under FIFO3's stack, the others
    # in the south band. Sample registers on the sample pins' side of
    # FIFO1's stack.
    set foot_registers 0
    set sample_registers 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set sample [regexp {^sample_(data|valid)} $name]
        if {!$sample && ![regexp {^u_foot_([0-3])/} $name -> foot]} continue
        if {![[$inst getMaster] isSequential] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {$sample} {
            incr sample_registers
            if {$fifo1_x ne "" && [$box xMin] > $fifo1_x} {
                fail "register $name at [format {%.1f %.1f} [um [$box xMin]] [um [$box yMin]]] is east of FIFO1's stack"
            }
            continue
        }
        incr foot_registers
        if {$foot == 3} {
            if {[$box xMax] > $array_left || ($lowest_macro ne "" && [$box yMax] > $lowest_macro)} {
                fail "register [$inst getName] at [format {%.1f %.1f} [um [$box xMin]] [um [$box yMin]]] is not under FIFO3's stack west of the array"
            }
        } elseif {[$box yMax] > $south_band - $keepout} {
            fail "register [$inst getName] at [format {%.1f %.1f} [um [$box xMin]] [um [$box yMin]]] is not in the south band"
        }
    }
    puts "foot registers placed: $foot_registers"
    puts "sample registers placed: $sample_registers"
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
        if {[dict exists $layers M8] && [dict exists $layers M9]} break
    }
    foreach layer {M8 M9} {
        if {![dict exists $layers $layer]} {
            fail "$net_name has no straps on $layer"
        }
    }
}
set high_layers [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 7} { dict set high_layers $layer [$layer getName] }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    # The decoder's opcodes are integers in Tcl, so the end is compared
    # with the enum's value, not its name.
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {[dict exists $high_layers $layer]} {
            fail "net [$net getName] is routed on [dict get $high_layers $layer]"
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flip-flop but the reset synchronizers is a scan flip-flop. Chains 16
# (clk) and 17 (ctrl_clk) run through the top's own scan flip-flops, and
# chain 4k + c through chain c of the four tiles of cluster Ck.
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master] && ![string match *reset_sync* [$inst getName]]} {
        fail "flip-flop [$inst getName] ($master) is not a scan flip-flop"
    }
}

# Scan pins on M5 in the middle of the south edge, which the pin side check
# above covers
set chain_count 18
set scan_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction index]} continue
    incr scan_pins
    if {$index >= $chain_count} {
        fail "scan pin $name has no chain"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] ne "M5"} {
                fail "scan pin $name is on [[$shape getTechLayer] getName], not M5"
            }
        }
    }
}
if {$scan_pins != 2 * $chain_count} {
    fail "$scan_pins scan_in and scan_out pins, not [expr {2 * $chain_count}]"
}

# The port or output pin behind a net, through buffers and inverters
proc chain_driver {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# The clock port behind a clock pin, through the tree and its gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# A stage is a scan flip-flop, or one chain of one tile, written as
# "tile:c". Its output pin names the stage that it drives.
proc stage_of {traced} {
    lassign $traced kind driver
    if {$kind ne "pin"} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$driver getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} { return $inst }
    if {$master eq "ffe_tile" && [regexp {^scan_out\[([0-3])\]$} $pin -> index]} {
        return "$inst:$index"
    }
    return ""
}

proc stage_name {stage} {
    if {[regexp {^(.*):([0-3])$} $stage -> inst index]} {
        return "[$inst getName] chain $index"
    }
    return [$stage getName]
}

proc describe {traced} {
    lassign $traced kind driver
    switch $kind {
        port    { return "port $driver" }
        pin     { return "[[$driver getInst] getName]/[[$driver getMTerm] getName]" }
        default { return "nothing" }
    }
}

set stages {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set stages $inst [$inst findITerm SI]
    } elseif {$master eq "ffe_tile"} {
        for {set index 0} {$index < 4} {incr index} {
            dict set stages "$inst:$index" [$inst findITerm "scan_in\[$index\]"]
        }
    }
}

# Links from each stage's input back to a scan_in pin or the previous stage
set heads  {}
set next   {}
set broken {}
dict for {stage input} $stages {
    set traced   [chain_driver [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]]
    set previous [stage_of $traced]
    if {[lindex $traced 0] eq "port" && [regexp {^scan_in\[([0-9]+)\]$} [lindex $traced 1] -> index]} {
        dict lappend heads $index $stage
    } elseif {$previous ne ""} {
        dict lappend next $previous $stage
    } else {
        lappend broken "[stage_name $stage] is fed from [describe $traced]"
    }
}
dict for {previous followers} $next {
    if {[llength $followers] > 1} {
        lappend broken "[stage_name $previous] feeds [llength $followers] stages"
    }
}

# Chain order of the tiles, from the tile columns above, gives each cluster
set position_of {}
if {[llength $chain] == 16} {
    for {set position 0} {$position < 16} {incr position} {
        dict set position_of [lindex $chain $position] $position
    }
}

set lengths {}
set visited [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set starts  [expr {[dict exists $heads $index] ? [dict get $heads $index] : {}}]
    set out_pin [$block findBTerm "scan_out\[$index\]"]
    set traced  [expr {$out_pin eq "NULL" ? {} : [chain_driver [$out_pin getNet]]}]
    set tail    [stage_of $traced]
    if {[lindex $traced 0] eq "pin" && [string match *reset_sync* [[[lindex $traced 1] getInst] getName]]} {
        fail "chain $index ends on the reset synchronizer stage [[[lindex $traced 1] getInst] getName]"
    }
    if {[llength $starts] != 1 || $tail eq ""} {
        fail "chain $index has [llength $starts] first stages and ends on [describe $traced]"
        lappend lengths 0
        continue
    }

    set members {}
    set stage [lindex $starts 0]
    while {1} {
        lappend members $stage
        if {[dict exists $visited $stage]} break
        dict set visited $stage $index
        if {![dict exists $next $stage]} break
        set stage [lindex [dict get $next $stage] 0]
    }
    if {$stage ne $tail} {
        fail "chain $index stops at [stage_name $stage], not at the stage driving scan_out\[$index\]"
    }

    # Own chains hold only flip-flops of their clock, tile chains only chain
    # c of the four tiles of their cluster
    set flops  [lsearch -all -inline -not -glob $members *:*]
    set pieces [lsearch -all -inline -glob $members *:*]
    if {$index >= 16} {
        set clock [expr {$index == 16 ? "clk" : "ctrl_clk"}]
        if {[llength $pieces]} {
            fail "chain $index passes through [llength $pieces] tiles"
        }
        foreach flop $flops {
            set port [clock_port [[$flop findITerm CLK] getNet]]
            if {$port ne $clock} {
                fail "chain $index holds [$flop getName], clocked from '$port'"
            }
        }
        lappend lengths [llength $flops]
    } else {
        set cluster [expr {$index / 4}]
        set wanted  [lmap position {0 1 2 3} {
            format "%d.%d" [expr {4 * (3 - $cluster) + $position}] [expr {$index % 4}]
        }]
        set seen {}
        foreach piece $pieces {
            lassign [split $piece :] inst piece_index
            set position [expr {[dict exists $position_of $inst] ? [dict get $position_of $inst] : "?"}]
            lappend seen "$position.$piece_index"
        }
        if {[llength $flops] || [lsort -dictionary $seen] ne $wanted} {
            fail "chain $index passes tile.chain {[lsort -dictionary $seen]} and [llength $flops] flip-flops, not {$wanted}"
        }
        lappend lengths [llength $pieces]
    }
}

# Synchronizer stages on a chain
dict for {stage index} $visited {
    if {![string match *:* $stage] && [string match *reset_sync* [$stage getName]]} {
        fail "chain $index passes the reset synchronizer stage [$stage getName]"
    }
}

set loose [expr {[dict size $stages] - [dict size $visited]}]
if {[llength $broken] || $loose} {
    fail "[llength $broken] broken links and $loose stages off every chain[expr {[llength $broken] ? ": [lrange $broken 0 4]" : ""}]"
}
set chained [expr {[lindex $lengths 16] + [lindex $lengths 17]}]
if {$chained != $scan_flops} {
    fail "chains 16 and 17 hold $chained of $scan_flops scan flip-flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "outline %.2f x %.2f um (%.3f:1), widest channel %.2f um" $die_w $die_h $aspect [um $widest]]
puts [format "%d scan chains, %s tiles on chains 0 to 15, %s scan flip-flops on chains 16 and 17" \
    [llength $lengths] [lsort -unique [lrange $lengths 0 15]] [lrange $lengths 16 17]]
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "FLOORPLAN CHECK PASS"
