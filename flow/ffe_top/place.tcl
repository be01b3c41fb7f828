# ============================================================================
# place.tcl
# Top global placement, repair and legalization
# ============================================================================

source flow/ffe_top/load.tcl

load_top_stage 2_5_scan

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

buffer_ports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The regions hold each unit to its band during global placement only. They
# are then removed, because repair buffers join no region and legalization
# would have to move them out. The array has no rows, so the placer leaves it
# empty, and the blockage over it is added only now because the placer counts
# a blockage as fixed area in every region and then diverges.
#
# The densest units set the detailed route's pace. With a density of 0.60
# and one site of padding on the slicer and the search controller, the
# global route's database still had 5 um bins at 88 to 99% cell area: the
# feet of C2 and C1 where they meet under the array, the core-side register
# file and the AXI4-Lite register file (runs/top_feet_route.rst), and its
# detailed route began with 48,638 markers. The top outside the tiles is
# about 2% utilized, so every cell carries one site of padding on each side
# (set_top_padding, which every stage's legalization also applies), and the
# register files, the slicer and the search controller two. A lower target
# density does not serve: at 0.45 global placement scattered the top's own
# registers, which no region holds, over the die (fill_count[6] 400 um from
# its neighbours, -1,972.7 ps at SS).
#
# Legalization's padding does not reach global placement, which read the
# same 3,710.8 um2 of movable cells with and without it; the route of the
# padded placement ended its fourth pass with 10,269 markers against 10,912
# without, 6,739 of them in the north band on the core register file's own
# nets. Padding global placement as well (five sites a side, the north
# region at 35%) scattered the top's own port registers as the lower density
# had: -1,403.5 ps at SS after placement (sample_data[112]).
#
# The units are taken by pattern: a list of names loses those with a bus
# index (516 of the core register file's 3,046 cells), so the count is
# compared with the database's.
set patterns {u_slicer/* u_search/* u_core_regs/* u_axi_regs/*}
set padded [get_cells $patterns]
set expected 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_(slicer|search|core_regs|axi_regs)/} [$inst getName]]} { incr expected }
}
if {!$expected || [llength $padded] != $expected} {
    error "padding: [llength $padded] cells found for the register files, slicer and search controller, $expected in the database"
}
set_placement_padding -left 2 -right 2 -instances $padded
puts "cells with two sites of padding: [llength $padded]"

# Routability-driven placement inflates the cells of congested bins only:
# it grew the north region's cells by 47.8% (780.8 um2) and left the port
# registers in place. Placement then read -43.7 ps and -92.6 ps TNS at SS
# (-49.1 and -2,858 without), the north band's densest 5 um bin held 67%
# cell area (80%), and the global route after repair read -11.0 ps at SS
# and +3.2 ps at FF without overflow (-13.4 and +1.6).
#
# Global placement pads every cell by three sites a side. Without it,
# global placement packed the north band's units into x 320 to 480 um at
# its target density, and legalization's padding then filled their rows:
# on build ffe_top_m the densest 10 x 8 um bin at the array's top edge
# held 64.5% cell area after placement, and the ECO stage's route left 45
# of its 52 markers there (runs/top_drive_route.rst). On the same scan
# database, padding of 2, 3 and 4 sites took that bin to 57.7, 50.3 and
# 44.1% and placement's worst setup slack from -4.3 ps to +1.4, -20.9
# (one endpoint, the sample port smp_data[142]) and -47.6 ps. The earlier
# trial of five sites scattered the sample registers, which have held a
# region in FIFO1's channel since. GPL_PAD sets another padding.
set gpl_pad 3
if {[info exists ::env(GPL_PAD)] && $::env(GPL_PAD) ne ""} { set gpl_pad $::env(GPL_PAD) }
#
# The Nesterov step coefficient is capped at 1.02 (the placer's default is
# 1.04): on the RTL of commit d939baa the default diverged (GPL-0307) in
# the last phase after three routability iterations, with HPWL up 10.9%
# in ten iterations. At 1.02 it converged after five, at 1.00 after six
# with 1.4% more HPWL. GPL_MAX_PHI sets another cap.
set gpl_phi 1.02
if {[info exists ::env(GPL_MAX_PHI)] && $::env(GPL_MAX_PHI) ne ""} { set gpl_phi $::env(GPL_MAX_PHI) }
global_placement -density 0.60 -routability_driven -pad_left $gpl_pad -pad_right $gpl_pad \
    -max_phi_coef $gpl_phi

set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
create_blockage -region [lmap edge [array_box] {expr {double($edge) / $dbu}}]

# ----------------------------------------------------------------------------
# Port buffers at their pins
# ----------------------------------------------------------------------------

# Global placement left 390 port buffers more than 30 um from their pins,
# up to 524 um (scan_out[4] in the west region, dec_data[170] 329 um inside
# the east region), where the wire to the pin then took 690 ps. Each port
# buffer goes 4 um inside its pin, and repair buffers the net behind it.
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {min(max([$pin xMin], [$die xMin] + 4 * $dbu), [$die xMax] - 4 * $dbu - $width)}]
        set y [expr {min(max([$pin yMin], [$die yMin] + 4 * $dbu), [$die yMax] - 4 * $dbu - $height)}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "port buffers moved to their pins: $moved"

# ----------------------------------------------------------------------------
# Sample registers beside their pins
# ----------------------------------------------------------------------------

# The sample ports' budget leaves about 520 ps at SS from the pin to the
# register (320 ps of input delay in an 889 ps cycle), while the register's
# outputs, to FIFO1's write data and the cursor cluster's live rows, have
# the whole cycle. Global placement put each sample register where its
# outputs pulled it in FIFO1's channel: padded by three sites, it left
# sample_data[142] at y 82 um, 195 um below its pin, and the clock stage
# read -55.6 ps at SS on that port (build ffe_top_t). Each sample port's
# register, with the single-fanout gates between it and the port buffer,
# goes 8 um inside its pin, where legalization finds them room in the
# channel's rows.
set sample_cells 0
set sample_ports 0
foreach bterm [$block getBTerms] {
    if {![string match smp_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set net [$bterm getNet]
    set cells {}
    set register ""
    for {set depth 0} {$depth < 6 && $net ne "NULL" && $register eq ""} {incr depth} {
        set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $sinks] != 1} break
        set inst [[lindex $sinks 0] getInst]
        if {[[$inst getMaster] isBlock]} break
        set net "NULL"
        if {[[$inst getMaster] isSequential]} {
            set register $inst
        } else {
            if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} { lappend cells $inst }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
            }
        }
    }
    if {$register eq "" || ![string match sample_* [$register getName]]} continue
    lappend cells $register
    foreach inst $cells {
        $inst setLocation [expr {[$die xMin] + 8 * $dbu}] [$pin yMin]
    }
    incr sample_cells [llength $cells]
    incr sample_ports
}
if {!$sample_ports} { error "sample registers: no sample port leads to a sample register" }
puts "sample registers beside their pins: $sample_ports ports, $sample_cells cells"

# ----------------------------------------------------------------------------
# Core reset gate beside dec_valid
# ----------------------------------------------------------------------------

# The core reset's handshake gate drives only dec_valid, through an inverter
# and an AND gate, from an asynchronous flip-flop with 159 ps of clock to
# output at SS. Placed by the pull of the synchronizer's other nets, it missed
# dec_valid by 62 ps on the first top routed on the built tree. The gate's two
# flip-flops and the logic between them and the port buffer go 4 um inside the
# pin, where legalization finds them room.
set valid_port [$block findBTerm dec_valid]
set pin_box    [[lindex [$valid_port getBPins] 0] getBBox]
set gate_cells [list [$block findInst {u_core_reset_sync/gate_first$_DFF_PN0_}] \
    [$block findInst {u_core_reset_sync/gate_second$_DFF_PN0_}]]
set frontier [list [$valid_port getNet]]
for {set depth 0} {$depth < 4} {incr depth} {
    set nets {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[[$driver getMaster] isSequential]} continue
            lappend gate_cells $driver
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
        }
    }
    set frontier $nets
}
# Their tie cells go with them: left where global placement put them, the
# tie on gate_first's set pin drove 200 um of wire (1.65 ns of slew at SS).
foreach inst [lsort -unique $gate_cells] {
    if {$inst eq "NULL"} { error "dec_valid gate: a cell of the core reset synchronizer is missing" }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                lappend gate_cells [$driver getInst]
            }
        }
    }
}
foreach inst [lsort -unique $gate_cells] {
    $inst setLocation [expr {[$pin_box xMin] - 4 * $dbu}] [$pin_box yMin]
}
puts "dec_valid gate: [llength [lsort -unique $gate_cells]] cells beside the port"

# ----------------------------------------------------------------------------
# Tie cells of the tiles' outer edge pins
# ----------------------------------------------------------------------------

# Tile 0's 432 sum inputs are tied low, as the cascade starts there. Global
# placement left their ties around tile 0's origin, its lower left corner,
# 313 of them over 30 um from their pins along its south edge, and their
# nets converged there: with the clock spine moved away from that corner,
# it still held 138 of the 265 router markers after thirteen passes of the
# route of build ffe_top_i, among them tie nets. The tie of a pin on the
# tile array's outer edge goes just outside that edge, level with its pin
# (on build ffe_top_j the route then ended its 24 passes with 11 markers,
# against 303 in thirteen on the retimed RTL's first route). Ties of pins
# that face a channel stay, since the channels have no rows.
lassign [array_box] array_x0 array_y0 array_x1 array_y1
set row_height [expr {round(0.27 * $dbu)}]
set edge_ties 0
foreach inst [$block getInsts] {
    set loads [tie_loads $inst]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] getName] ne "ffe_tile"} continue
    lassign [$load getAvgXY] found pin_x pin_y
    set box [[$load getInst] getBBox]
    # The pin's edge is the nearest of the tile's four
    set edges [lsort -integer -index 0 [list \
        [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {$array_y0 - $row_height}] [expr {[$box yMin] - $array_y0 < $row_height * 10}]] \
        [list [expr {[$box yMax] - $pin_y}] $pin_x $array_y1 [expr {$array_y1 - [$box yMax] < $row_height * 10}]] \
        [list [expr {$pin_x - [$box xMin]}] [expr {$array_x0 - [[$inst getMaster] getWidth]}] $pin_y [expr {[$box xMin] - $array_x0 < $row_height * 10}]] \
        [list [expr {[$box xMax] - $pin_x}] $array_x1 $pin_y [expr {$array_x1 - [$box xMax] < $row_height * 10}]]]]
    lassign [lindex $edges 0] distance x y outer
    if {!$outer} continue
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    incr edge_ties
}
puts "tie cells moved beside the array's outer edge pins: $edge_ties"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 16 (clk) and 17 (ctrl_clk) run through the top's own scan flip-flops,
# nearest neighbor first from the chain's scan_in pin. The tile chains are
# joined in the RTL. SDFH has only QN, so every stage inverts.
proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port buffer is placed on the pin, between the pin's net and the chain.
proc port_buffer {name location input output} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
}

proc stitch_chain {flops chain} {
    set block   [ord::get_db_block]
    set in_pin  [$block findBTerm "scan_in\[$chain\]"]
    set out_pin [$block findBTerm "scan_out\[$chain\]"]

    # Order
    set remaining [dict create]
    foreach flop $flops {
        dict set remaining $flop [$flop getLocation]
    }
    lassign [pin_location $in_pin] x y
    set order {}
    while {[dict size $remaining]} {
        set best ""
        set best_distance 0
        dict for {flop location} $remaining {
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $flop
                set best_distance $distance
            }
        }
        lappend order $best
        lassign [dict get $remaining $best] x y
        dict unset remaining $best
    }

    # Input pin to the first stage
    set pin_net [$in_pin getNet]
    if {$pin_net eq "NULL"} {
        set pin_net [odb::dbNet_create $block scan_in_$chain]
        $in_pin connect $pin_net
    }
    set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
    port_buffer scan_in_${chain}_buffer [pin_location $in_pin] $pin_net $previous
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Last stage to the output pin, in place of the tie cell that held it low
    set old [$out_pin getNet]
    $out_pin disconnect
    set pin_net [odb::dbNet_create $block scan_out_$chain]
    $out_pin connect $pin_net
    port_buffer scan_out_${chain}_buffer [pin_location $out_pin] $previous $pin_net
    while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] <= 1} {
        set driver [lindex [$old getITerms] 0]
        odb::dbNet_destroy $old
        if {$driver eq ""} break
        set inst [$driver getInst]
        set old "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set old [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    puts "chain $chain: [llength $order] flip-flops"
}

set chains [dict create clk {} ctrl_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend chains [clock_port [[$inst findITerm CLK] getNet]] $inst
}
if {[dict size $chains] != 2} {
    error "scan flip-flops on clocks other than clk and ctrl_clk: [dict keys $chains]"
}
stitch_chain [dict get $chains clk]      16
stitch_chain [dict get $chains ctrl_clk] 17

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Cells that legalization moves out of the channels lengthen their nets, so
# the design is repaired again on legal positions.
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place_gp
