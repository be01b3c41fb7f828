# ============================================================================
# eco.tcl
# Slew, setup and hold repair on the routed, extracted top
# ============================================================================

source flow/ffe_top/load.tcl
source flow/ffe_top/footprint.tcl

# The stage repairs the detailed route (5_2_route) into 5_3_eco. ECO_SOURCE
# and ECO_TARGET run it again on its own result (make top-eco2: 5_3_eco
# into 5_4_eco), on that result's extraction.
set source_stage 5_2_route
set target_stage 5_3_eco
if {[info exists ::env(ECO_SOURCE)] && $::env(ECO_SOURCE) ne ""} { set source_stage $::env(ECO_SOURCE) }
if {[info exists ::env(ECO_TARGET)] && $::env(ECO_TARGET) ne ""} { set target_stage $::env(ECO_TARGET) }
if {$source_stage eq $target_stage} { error "ECO stage: source and target are both $source_stage" }
load_top_stage_corners $source_stage

set_top_routing_layers

# Nets that the stage creates or changes are timed on placement estimates
# until its route. With the kit's average signal wire (0.0323 kohm/um,
# 0.173 fF/um), the worst data paths of build ffe_top_m's routed top (736
# paths, scripts/wire_rc_calibration.tcl) ran a mean of 32.6 ps slower on
# its extraction than on the estimate (median 34.9 ps, 90th percentile
# 67.2 ps), and this stage, whose repair met +5.2 ps at SS before its
# route, read -51.6 ps after it. A wire of 0.055 kohm/um and 0.190 fF/um
# took the mean difference to 1.0 ps (median 0.0, 10th and 90th
# percentiles -19.3 and 27.9 ps), so the stage estimates with it.
set_wire_rc -signal -resistance 0.055 -capacitance 0.190

foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/$source_stage.spef
}
puts "routed, extracted\n[corner_slacks]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Nets created or changed since a net_pins snapshot have no extraction, and
# the timer, with no estimate made in this session, leaves them bare (their
# pins alone, EST-0027). On the padded route the stage's worst hold miss
# after its route (-20.6 ps at FF) was captured below a split clock leaf
# whose new net the hold repair had timed bare. Each such net gets the
# placement estimate; the extraction stays on all others.
# Setting the estimate as the session's source instead stops the repair
# below (EST-0104 in insert_buffer, GRT-0703 or RSZ-0074 in repair_timing).
proc estimate_changed_nets {before} {
    set changed {}
    dict for {name terms} [footprint_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
            lappend changed $name
        }
    }
    set nets [join [lmap name $changed { get_nets -quiet $name }]]
    if {[llength $nets] != [llength $changed]} {
        error "changed nets: [llength $nets] found by the timer of [llength $changed]"
    }
    foreach net $nets { est::estimate_parasitic_net $net }
    return [llength $nets]
}

# A threshold-flavour swap (an L cell for its SL twin) keeps the cell's
# outline and pin shapes, so the nets on its pins keep their wires. On the
# second ECO run of the routability-driven route, setup repair swapped the
# drivers of tile 7's tap_data[11] channel net (wire8021, wire4489) to SL;
# the net then counted as changed, was routed again on lower layers and
# became the worst path (444 ps on the net). Snapshots here name each
# master by its footprint (flow/ffe_top/footprint.tcl): the name without
# the flavour, where every flavour of it has the same size and pins, else
# the full name.
proc footprint_names {} {
    set shapes [dict create]
    set names [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $name found base]} continue
            dict lappend shapes $base [footprint $master]
            dict set names $name $base
        }
    }
    set same 0
    dict for {name base} $names {
        if {[llength [lsort -unique [dict get $shapes $base]]] == 1} {
            dict set names $name "$base (any flavour)"
            incr same
        } else {
            dict unset names $name
        }
    }
    puts "masters named by footprint: $same, of [dict size $shapes] cells in up to three flavours"
    if {$same == 0} { error "no kit master matched a flavour twin" }
    return $names
}
set ::footprint_names [footprint_names]
proc footprint_name {master} {
    if {[dict exists $::footprint_names $master]} {
        return [dict get $::footprint_names $master]
    }
    return $master
}
proc footprint_pins {} {
    set pins [dict create]
    dict for {net terms} [net_pins] {
        dict set pins $net [lmap term $terms {
            lreplace $term end end [footprint_name [lindex $term end]]
        }]
    }
    return $pins
}

remove_fillers
set before [footprint_pins]
global_route -start_incremental

# Footprints before the repair, so that only new and resized cells are
# legalized afterwards and every other cell, a flavour swap among them,
# keeps its place
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [footprint_name [[$inst getMaster] getName]]
}

# A tie cell whose one load moved after global placement stays behind on
# a long wire (on the first route of the west-region floorplan, 1.65 ns of
# slew on a reset gate's set pin). Each goes beside its load and is
# legalized with the new cells. Loads in a tile or a FIFO macro are left
# out: those never move after the floorplan, and their origin is a corner
# of the block, not the pin (on the padded route all 1,228 ties moved were
# such loads, and legalization carried some up to 115.5 um).
set ties 0
foreach inst [$block getInsts] {
    set loads [tie_loads $inst]
    if {[llength $loads] != 1} continue
    set load [[lindex $loads 0] getInst]
    if {[[$load getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lassign [$load getLocation] load_x load_y
    if {abs($x - $load_x) + abs($y - $load_y) < 10 * [[ord::get_db_tech] getDbUnitsPerMicron]} continue
    $inst setLocation $load_x $load_y
    dict unset masters [$inst getName]
    incr ties
}
puts "tie cells moved beside their loads: $ties"

# The clock stage balanced the tap groups on placement estimates. On the
# first routed top, the FIFO read clocks came 108 ps ahead of the tiles'
# latest flip-flops, and on the feet route the group means spread over 364
# to 498 ps. Each group more than 10 ps from the median at either corner
# gains or loses delay buffers ahead of its tap, at 17.4 ps a buffer at SS
# as the clock stage measured and 7.8 ps at FF (a fit over the second ECO
# run's groups), keeping its SS mean within 20 ps of the target and its
# FF mean as near the FF median as that allows (flow/ffe_top/
# clock_tree.tcl), and leaves with slow clock pins are split. The slew
# limit of 55 ps at SS stands for sign-off's 60 ps at TT: on the feet
# route the flow read 86.7 ps at SS where sign-off read 82.2 ps at TT. A
# second balance, on the estimates of the new nets, counts the buffers
# that splitting put in series. (Splitting first
# crashes the estimate of the new nets, in computeAverageCutResistance,
# unless a buffer was inserted before in the session.)
source flow/ffe_top/clock_tree.tcl
set_propagated_clock [all_clocks]
balance_routed clk 10.0 [balance_ceiling] 17.4 7.8 20.0
# A split leaf's near half can stay slow (on the second ECO run, eight
# registers of u_search's dwell counters at 76.6 ps after the far eight
# had moved), so leaves are split again on the new estimates, up to three
# rounds.
for {set round 0} {$round < 3} {incr round} {
    set split [llength [split_slow_leaves 55.0]]
    puts "nets estimated after splitting, round $round: [estimate_changed_nets $before]"
    if {!$split} break
}
balance_routed clk 10.0 [balance_ceiling] 17.4 7.8 20.0
puts "nets estimated after the clock edits: [estimate_changed_nets $before]"
lead_control_clock $control_lead 15.8
puts "nets estimated after the control clock's lead: [estimate_changed_nets $before]"
puts "clock edits\n[corner_slacks]"

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures when it is read. Read at load, before the extraction and the
# clock edits, it measured the tree on bare wires: on the second ECO run
# the stage repaired the sample bus's input hold to +10 ps, and sign-off,
# measuring the routed tree, read -12.9 ps at FF on seven of them (the
# south-west registers 78 ps after the mean). It is read again here, on
# the extraction and the edited tree.
read_checked_sdc $::env(SDC_FILE)
puts "port budgets measured again\n[corner_slacks]"

# Repair stays off the nets that run over the array (array_through_nets in
# flow/ffe_top/load.tcl), whose buffers could only stand at the band edges.
set over [array_through_nets]
set through [join [lmap net $over { get_nets -quiet [$net getName] }]]
if {![llength $over] || [llength $through] != [llength $over]} {
    error "nets over the tile array: [llength $through] found by the timer of [llength $over]"
}
# ECO_DRIVE=1 sizes their drivers first (drive_array_nets in flow/ffe_top/
# load.tcl), on the extraction, to the 320 ps limit less a 20 ps margin.
# It is off: tried on build ffe_top_j's route, it sized 873 drivers, and
# the incremental global route of their nets on the clock layers overflowed
# by 93,427 (62,776 on M6, the only horizontal layer of the three), where
# the stage's route without it had none. The global route stage sizes them
# before its full route instead.
set driven {}
if {[info exists ::env(ECO_DRIVE)] && $::env(ECO_DRIVE)} {
    set driven [drive_array_nets $over 300.0]
    puts "nets estimated after sizing the array drivers: [estimate_changed_nets $before]"
    # They will be routed on M5 to M7, so their estimate takes M5's
    # resistance and capacitance, the highest of the three, in place of
    # the stage's signal wire (set above).
    set_wire_rc -signal -layer M5
    foreach net $driven { est::estimate_parasitic_net [get_nets [$net getName]] }
    set_kit_rc
    set_wire_rc -signal -resistance 0.055 -capacitance 0.190
}
set_dont_touch $through
puts "nets over the array kept from repair: [llength $through]"
set mid [footprint_pins]
repair_design -slew_margin 20 -cap_margin 10
puts "nets estimated after the slew repair: [estimate_changed_nets $mid]"
# The margin covers most of the estimate's spread: on the calibration
# above, three paths in four ran at most 9.5 ps slower routed than
# estimated (25th percentile -4.9 ps).
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 100
set_tile_hold_margin
repair_timing -hold -hold_margin 10 -allow_setup_violations
unset_dont_touch $through

set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [footprint_name [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "cells held in place: [llength $held]"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "repaired, before routing\n[corner_slacks]"

# Nets whose pins were resized, moved or reconnected are routed again
set after [footprint_pins]
set touched [unroute_changed_nets $before $after]
puts "nets rerouted: $touched"
# The nets over the array keep their wires beside changed cells: rerouted
# by the incremental global route, they lost their upper layers (on the
# routability-driven route, tile 7's tap_data[11] channel net went from 3.6
# to 8.4 kohm and from 270 to 430 ps). So do the clock nets: on the route
# of the retimed RTL, the nets from the FIFO macros' taps, which stand at
# the spine stop beside tile 0, to the macros 80 um away were rerouted as
# neighbours of the delay buffers added at the taps, and their macros'
# clocks came 72 to 127 ps later at SS than the stage had balanced them
# (hold at FF -39.9 ps on FIFO 2's write data). unroute_neighbour_nets
# passes over special nets, so they are marked special for the call.
set kept $over
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] ne "NULL"} { lappend kept $net }
}
foreach net $kept { $net setSpecial }
set beside [unroute_neighbour_nets $before $after]
foreach net $kept { $net clearSpecial }
puts "nets beside changed cells rerouted: $beside, clock nets kept: [expr {[llength $kept] - [llength $over]}]"

# With GRT_CROSSING=1, as in the global route stage, rerouted nets across
# the tile array keep to the clock layers. Otherwise only the nets whose
# drivers ECO_DRIVE sized, which lost their wires, go back on them
# (global_route_lifted in flow/ffe_top/load.tcl); without ECO_DRIVE there
# are none.
if {[info exists ::env(GRT_CROSSING)] && $::env(GRT_CROSSING)} {
    global_route_crossing -end_incremental -allow_congestion
} else {
    set lifted [lmap net $driven { expr {[$net getWire] eq "NULL" ? $net : [continue]} }]
    global_route_lifted $lifted -end_incremental -allow_congestion
}

# The router then routes every signal net again on its global-route guides
# (those of the global route stage, and the incremental route's for the
# nets it rerouted above), and only the clock nets keep their wires, so
# that the balanced tree stays as extracted. On build ffe_top_u100 a route
# of the changed nets and their neighbours alone stopped twice on a pin
# without an access point (DRT-1231), and after its retries had unrouted
# wider areas it ended at its bound of 12 passes with 2,319 markers, 1,535
# of them in the north band, where the route before it had none
# (runs/top_zone_route.rst); the full route of that die ended at 4 markers.
# ECO_ROUTE=changed routes only the changed nets and their neighbours.
set eco_route full
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) ne ""} { set eco_route $::env(ECO_ROUTE) }
if {$eco_route ni {full changed}} { error "ECO_ROUTE is full or changed, not $eco_route" }
if {$eco_route eq "full"} {
    set cleared 0
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        error "nets without global-route guides: [llength $unguided] ([lrange $unguided 0 4])"
    }
    puts "signal nets unrouted for the full route: $cleared"
}

# Should the router still stop on a pin without an access point (DRT-1231),
# the nets of every cell within 3 um of a changed cell lose their wires and
# the route runs again, and then those of every cell within 3 um of the
# cell that the router names, up to three times. On the second ECO run of
# the retimed RTL's route the first step alone left the router stopping
# on the same pin (u_search/dwell[48]'s SI), a cell that no changed cell
# stood beside. Its first iterations cover the whole die (20
# minutes each on 12 threads); on the routed top the markers came down to
# about 400 by the seventh iteration and then changed little at 2.5 minutes
# an iteration, so the ECO's route is bounded at 12.
# ECO_ROUTE_END_ITER sets a lower bound for a route that starts with
# markers left by its detailed route, whose passes then cover the die. The
# full route takes the detailed route stage's bound of 24.
set end_iter [expr {$eco_route eq "full" ? 24 : 12}]
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
    set end_iter $::env(ECO_ROUTE_END_ITER)
}
set drc_report [expr {$target_stage eq "5_3_eco" ? "eco_drc.rpt" : "${target_stage}_drc.rpt"}]
set route_args [list -output_drc $::env(BUILD_DIR)/reports/$drc_report -verbose 1 -droute_end_iter $end_iter]
proc unroute_around {name reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
    if {$inst eq "NULL"} { error "the router named $name, which the database does not hold" }
    set box [$inst getBBox]
    set gap [expr {round($reach * $dbu)}]
    set nets [dict create]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $gap || [$near xMin] > [$box xMax] + $gap ||
            [$near yMax] < [$box yMin] - $gap || [$near yMin] > [$box yMax] + $gap} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {net_name net} $nets { odb::dbWire_destroy [$net getWire] }
    puts "nets within $reach um of $name unrouted: [dict size $nets]"
}

for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == 3 || ![llength $pins]} { error "detailed route stopped: $message" }
    puts "detailed route stopped ($message), attempt [expr {$attempt + 1}], wider reroute"
    if {$attempt == 0} { unroute_neighbour_nets $before $after 3.0 }
    foreach {line pin} $pins { unroute_around [file dirname $pin] 3.0 }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

place_fill

save_stage $target_stage
