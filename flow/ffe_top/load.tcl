# ============================================================================
# load.tcl
# Top views, outline and stage loading
# ============================================================================

source flow/common/asap7.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_top_lefs {} {
    global kit_lef_dir
    read_kit_lefs
    read_lef $kit_lef_dir/fakeregfile_64x64.lef
    read_lef $::env(TILE_LEF)
}

# Kit cells come first, so that the session keeps their ps and fF units. The
# tile comes as its placed model at the slow corner, and the FIFO macro as
# its typical view, which the SDC derates.
proc read_top_libraries {} {
    global kit_lib_dir
    read_kit_libraries slow
    read_liberty $kit_lib_dir/fakeregfile_64x64.lib
    read_liberty $::env(TILE_LIB)
}

proc load_top_stage {name} {
    read_top_libraries
    read_db [stage_path $name]
    read_checked_sdc $::env(SDC_FILE)
    set_kit_rc
    set_kit_dont_use
    set_grid_layer_rc
    set_top_padding
}

# One site of padding on each side of every cell, in every stage that
# legalizes (flow/ffe_top/place.tcl gives the reason)
proc set_top_padding {} {
    set_placement_padding -global -left 1 -right 1
}

# The platform gives M8 and M9 no resistance, which stops any grid
# analysis. These are the extraction rules' values.
proc set_grid_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast one. The FIFO macro's typical view serves both.
proc load_top_stage_corners {name} {
    global kit_lib_dir
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [kit_libraries $corner] {
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner $kit_lib_dir/fakeregfile_64x64.lib
    }
    read_liberty -corner slow $::env(TILE_LIB)
    read_liberty -corner fast $::env(TILE_LIB_FAST)
    read_db [stage_path $name]
    set ::clock_tree_built 1
    read_checked_sdc $::env(SDC_FILE)
    set_kit_rc
    set_kit_dont_use
    set_grid_layer_rc
    set_top_padding
}

# Routing layers and global-route capacity, for the global route and the
# ECO stage. The capacities were set when the FIFO macros stood in the south
# band, where M6 was the only horizontal layer over them: at 25% on M6 the
# global route overflowed by 131,000 and read -615 ps of setup, and with M6
# at its full capacity and M4 at 10% it had no overflow. With the macros in
# the west region the same capacities route without overflow.
proc set_top_routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M5-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M6 0.0
    set_global_routing_layer_adjustment M4 0.10
}

# Nets that cross the tile array: signal nets with a pin on a tile whose pins
# lie more than SPAN um apart in y. They run up and down the plain channels
# between the columns, where no repeater can stand, from a tile's edge pin
# to a band (tap_data, scan, the column rows and strobes).
proc array_crossing_nets {{span_um 30}} {
    set block [ord::get_db_block]
    set span  [expr {round($span_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set nets  {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set on_tile 0
        set ys {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "ffe_tile"} { set on_tile 1 }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [$inst getBBox]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend ys $y
        }
        if {!$on_tile} continue
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} { lappend nets $net }
    }
    return $nets
}

# Global route with NETS on the clock layers (M5 to M7). The nets across
# the array took M3 in the channels before: 224 to 248 um of it for the
# lower tiles' tap_data, with 450 to 674 ps of slew at the band against 320
# (runs/top_west_fifos.rst). The router has no layer range for a single net;
# it gives the clock range to a net that is typed CLOCK and has no register
# clock pin, so the nets are typed CLOCK for the route only and SIGNAL
# again after it. ARGS go to global_route.
proc global_route_lifted {nets args} {
    foreach net $nets { $net setSigType CLOCK }
    puts "nets routed on the clock layers: [llength $nets]"
    set failed [catch {global_route {*}$args} message options]
    foreach net $nets { $net setSigType SIGNAL }
    if {$failed} { return -options $options $message }
}

proc global_route_crossing {args} {
    global_route_lifted [array_crossing_nets] {*}$args
}

# The clock port a clock net descends from, through buffers and gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
        }]
        set net [lindex $inputs 0]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Every size follows from the tile outline. The tiles form four columns of
# four with channels between them, over a south band and under a north band,
# and the die is three times as wide as it is high.
proc top_outline {} {
    set site_width  0.054
    set row_height  0.270
    set column_gap  10.80
    set stack_gap   5.40
    set south_band  36.72
    set north_band  24.30
    set core_margin 2.16

    set tile    [[ord::get_db] findMaster ffe_tile]
    set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
    set tile_w  [expr {double([$tile getWidth]) / $dbu}]
    set tile_h  [expr {double([$tile getHeight]) / $dbu}]

    set array_w [expr {4 * $tile_w + 3 * $column_gap}]
    set array_h [expr {4 * $tile_h + 3 * $stack_gap}]
    set rows    [expr {int(ceil(($south_band + $array_h + $north_band) / $row_height))}]
    set core_h  [expr {$rows * $row_height}]
    set die_h   [expr {$core_h + 2 * $core_margin}]
    set sites   [expr {int(round((3 * $die_h - 2 * $core_margin) / $site_width))}]
    set core_w  [expr {$sites * $site_width}]
    set die_w   [expr {$core_w + 2 * $core_margin}]

    set offset  [expr {round(($core_w - $array_w) / 2 / $site_width) * $site_width}]
    set array_x [expr {$core_margin + $offset}]
    set array_y [expr {$core_margin + $south_band}]

    return [dict create \
        die_w   $die_w    die_h   $die_h    core_margin $core_margin \
        core_w  $core_w   core_h  $core_h \
        tile_w  $tile_w   tile_h  $tile_h \
        column_gap $column_gap  stack_gap $stack_gap \
        array_x $array_x  array_y $array_y  array_w $array_w  array_h $array_h]
}

# The input pins that a tie cell drives, or {} for any other cell
proc tie_loads {inst} {
    if {![string match TIE* [[$inst getMaster] getName]]} { return {} }
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
    }
    return $loads
}

# The tile array as placed, widened by the keep-out, in database units
proc array_box {} {
    set block   [ord::get_db_block]
    set keepout [expr {round(2.16 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set box     {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ffe_tile"} continue
        set bbox [$inst getBBox]
        set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {![llength $box]} { set box $edges; continue }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
                      [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] \
                 [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
}

# Nets that run over the tile array in its channels: those with a tile pin
# and more than 30 um of vertical span (array_crossing_nets), and those
# with pins both above and below the array. The ECO stage keeps repair off
# them: on the padded top, repair_design put buffers on such nets at points
# over the array, where no row is, and legalization moved them up to 115.5
# um to the band edges, where a BUFx2 then drove a whole channel (-1,489.5
# ps at SS; runs/top_padded_route.rst).
proc array_through_nets {} {
    set nets [array_crossing_nets]
    return [concat $nets [band_to_band_nets $nets]]
}

# Signal nets with pins both above and below the tile array, other than
# those in SKIP
proc band_to_band_nets {{skip {}}} {
    lassign [array_box] x0 y0 x1 y1
    set seen [dict create]
    foreach net $skip { dict set seen [$net getId] 1 }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [dict exists $seen [$net getId]]} continue
        set above 0
        set below 0
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            if {$y >= $y1} { set above 1 } elseif {$y <= $y0} { set below 1 }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            if {[$box yMin] >= $y1} { set above 1 } elseif {[$box yMax] <= $y0} { set below 1 }
        }
        if {$above && $below} { lappend nets $net }
    }
    return $nets
}

# Drivers of the nets over the tile array. Repair stays off these nets (a
# repeater could stand only at a band edge), so it sized none of their
# drivers either: on build ffe_top_j after its ECO stage, 115 of the 302
# pins over the slew limit at SS sat on such nets behind an INVx2, most of
# them a column foot's rows to its four tiles over up to 250 um of channel.
# Each net whose slowest load pin is over LIMIT ps gets the kit's strongest
# driver of its kind in the same flavour: an inverter becomes INVx13 and a
# buffer BUFx24, and a register or gate gets a BUFx24 inserted at its
# output. Nets driven by a tile, a FIFO macro or a port are left as they
# are. Returns the nets whose driver changed.
proc drive_array_nets {nets limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count [dict create sized 0 buffered 0 block 0 strongest 0]
    # Every slew is read before anything changes: a resizer command on a
    # design whose estimates a change has left stale stops with EST-0104
    # (seen when this ran on placement estimates in the global route stage)
    set swaps {}
    set buffers {}
    foreach net $nets {
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} { error "net [$net getName] is not in the timer" }
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} { error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not in the timer" }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $limit} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { dict incr count block; continue }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} { dict incr count block; continue }
        if {[regexp {^(INV|BUF)[^_]*_ASAP7_75t_(L|SL)$} $master found kind flavour]} {
            set strongest [expr {$kind eq "INV" ? "INVx13" : "BUFx24"}]_ASAP7_75t_$flavour
            if {$master eq $strongest} { dict incr count strongest; continue }
            lappend swaps $inst $strongest $net
        } else {
            lappend buffers $inst $sta_net $net
        }
    }
    # Buffers first, while the estimates are still those the slews were
    # read on; then the swaps, in the database, which the timer follows
    set changed {}
    foreach {inst sta_net net} $buffers {
        lassign [$inst getLocation] x y
        set index [dict get $count buffered]
        insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net $sta_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name array_drive_$index -net_name array_drive_net_$index
        dict incr count buffered
        lappend changed $net
    }
    foreach {inst strongest net} $swaps {
        set master [[ord::get_db] findMaster $strongest]
        if {$master eq "NULL"} { error "the kit has no $strongest" }
        if {![$inst swapMaster $master]} { error "[$inst getName] could not take $strongest" }
        dict incr count sized
        lappend changed $net
    }
    puts "nets over the array over $limit ps of slew: [dict get $count sized] drivers sized,\
          [dict get $count buffered] buffered, [dict get $count strongest] already the strongest,\
          [dict get $count block] driven by a block or a port"
    return $changed
}

# Hold at the tiles' pins. The tile's timing model reads hold at its inputs
# more kindly than flat timing: on build ffe_top_j after its ECO stage,
# u_tile_03/sum_in_data[291] (from tile 2's running sum) read +10.0 ps at
# FF on the model, which the stage's hold repair had reached with its 10 ps
# margin, and -1.5 ps in scripts/flat_timing.sh. The repair therefore
# aims 8 ps higher on paths that a tile captures: the tiles' clock pins
# take a hold uncertainty of 18 ps in place of the clock's 10 ps. This is
# a repair target of the flow only; the constraints that sign-off reads
# are unchanged.
proc set_tile_hold_margin {} {
    set pins [get_pins -quiet u_tile_*/clk]
    if {[llength $pins] != 16} { error "tile clock pins: [llength $pins] found, 16 expected" }
    set_clock_uncertainty -hold 18 $pins
    puts "tile clock pins with 18 ps of hold uncertainty: [llength $pins]"
}
