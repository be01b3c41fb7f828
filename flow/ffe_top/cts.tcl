# ============================================================================
# cts.tcl
# Top clock trees, balanced to the tiles, then repair
# ============================================================================

source flow/ffe_top/load.tcl

load_top_stage_corners 3_2_place_timed

# The top's tree runs over hundreds of microns, so it is estimated and
# routed on M5 to M7, where M6 and M7 have 40% less resistance than M5.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/ffe_top/clock_tree.tcl

# ----------------------------------------------------------------------------
# Sinks off the port nets
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found clock_x clock_y

set tile_pins {}
set fifos {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "ffe_tile"} {
        lappend tile_pins $iterm
    } elseif {[$master getName] eq "fakeregfile_64x64"} {
        dict lappend fifos [$iterm getInst] $iterm
    } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
    }
    $iterm disconnect
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    if {![dict exists $fifos $inst] || [llength [dict get $fifos $inst]] != 2} {
        error "[$inst getName] has not both its clock pins on clk"
    }
}
puts [format "clk: %d registers, %d tiles, %d FIFO macros" \
    [llength $sinks] [llength $tile_pins] [dict size $fifos]]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Zones never mix the bands and regions around the tile array. Split by
# span alone, a zone of 150 um could hold registers on both sides of a
# band's edge: on build ffe_top_s (placement padded by three sites) one zone
# held eight of FIFO 2's read registers in the west region and three of the
# core-side register file's in the north band 140 um above them, the clock
# tree builder gave the three a copy of the zone's tap fed over 250 um from
# the south spine, and they came 100 ps ahead of their zone (setup -63.8 ps
# at SS after the stage's repair, on u_core_regs/tap_clear[1]). Registers
# above the array go to the north band, below it to the south band, and the
# rest to the west or east region.
lassign [array_box] array_x0 array_y0 array_x1 array_y1
set sides [dict create]
foreach sink $sinks {
    lassign $sink x y
    if {$y >= $array_y1} {
        set side north
    } elseif {$y <= $array_y0} {
        set side south
    } elseif {$x <= $array_x0} {
        set side west
    } elseif {$x >= $array_x1} {
        set side east
    } else {
        set side array
    }
    dict lappend sides $side $sink
}
set side_zones {}
dict for {side side_sinks} $sides {
    puts "clk: [llength $side_sinks] registers in the $side"
    lappend side_zones {*}[zones $side_sinks $zone_sinks [expr {$zone_span_um * $dbu}]]
}

set groups {}
set zone_nets {}
set index 0
foreach zone $side_zones {
    lassign [centre $zone] x y
    set tap [clock_buffer clk_tap_$index $tap_buffer $x $y]
    set net [[$tap findITerm Y] getNet]
    foreach sink $zone { [lindex $sink 2] connect $net }
    lappend zone_nets [$net getName]
    lappend groups [list $tap [lmap sink $zone { iterm_name [lindex $sink 2] }] 0.0 zone]
    incr index
}
puts "clk: [llength $zone_nets] register zones"

set internal [tile_insertion]
foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] found x y
    set tap [clock_buffer [[$iterm getInst] getName]_clk_tap $tile_buffer $x $y]
    $iterm connect [[$tap findITerm Y] getNet]
    lappend groups [list $tap [list [iterm_name $iterm]] $internal tile]
}

# A macro's tap stands 2 um out from the middle of its two clock pins, on
# the side of the macro's edge that they are on
dict for {inst pins} $fifos {
    set points [lmap iterm $pins { lrange [$iterm getAvgXY] 1 2 }]
    lassign [centre $points] x y
    set box [$inst getBBox]
    set out [expr {2.0 * $dbu}]
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $out - 0.54 * $dbu : [$box xMax] + $out}]
    set tap [clock_buffer [$inst getName]_clk_tap $fifo_buffer $x $y]
    foreach iterm $pins { $iterm connect [[$tap findITerm Y] getNet] }
    lappend groups [list $tap [lmap iterm $pins { iterm_name $iterm }] 0.0 fifo]
}

# ----------------------------------------------------------------------------
# Trunk and zone trees
# ----------------------------------------------------------------------------

set taps {}
foreach group $groups {
    lassign $group tap pins offset kind
    lassign [$tap getLocation] x y
    lappend taps [list $x $y [$tap findITerm A] $kind]
}
set root [clock_buffer clk_root $trunk_buffer $clock_x [expr {$clock_y + round(0.27 * $dbu)}] $clock_net]
set spine_buffers [build_spines $taps [[$root findITerm Y] getNet] $clock_x]
puts "clk: [llength $taps] taps on $spine_buffers spine stops"

set_placement_padding -global -left 0 -right 0
detailed_placement

# The builder fills in each zone below its tap, and ctrl_clk from its port.
repair_clock_inverters
clock_tree_synthesis -clk_nets [concat $zone_nets ctrl_clk] \
    -root_buf $clock_root -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50
foreach group $groups {
    if {[lindex $group 3] eq "zone"} { beside_driver [lindex $group 0] }
}
repair_clock_nets -max_wire_length 120
detailed_placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
# The target is the latest group, up to the balance ceiling
lassign [balance_groups clk $groups slow 10.0 [balance_ceiling]] delays spread
# Delay buffers cannot bring a group that comes after the ceiling earlier.
# On the RTL of commit d939baa the zone of 38 registers at the north band's
# west end came 32 ps after it, unchanged with 75 um zones, and the groups
# spread 44.1 ps. The limit of 45 ps stays well inside the 100 ps of skew
# that the flat clock-tree check holds. CTS_SPREAD_LIMIT sets another.
set spread_limit 45.0
if {[info exists ::env(CTS_SPREAD_LIMIT)] && $::env(CTS_SPREAD_LIMIT) ne ""} { set spread_limit $::env(CTS_SPREAD_LIMIT) }
if {$spread > $spread_limit} {
    error [format "clk groups spread over %.1f ps after balancing" $spread]
}
set register_pins [concat {*}[lmap group $groups { expr {[lindex $group 2] == 0.0 ? [lindex $group 1] : [continue]} }]]
lassign [arrival_range clk $register_pins slow] first last
puts [format "clk: %d delay buffers, top registers and FIFO pins %.1f to %.1f ps at the slow corner" \
    $delays $first $last]

# ----------------------------------------------------------------------------
# ctrl_clk balanced to clk
# ----------------------------------------------------------------------------

# The control tree has a few hundred sinks and comes out far shorter than
# the core tree, while its registers exchange data with the core's on every
# control edge. Delay buffers go in ahead of its root until its mean arrival
# leads the core tree's by control_lead (flow/ffe_top/clock_tree.tcl gives
# the reason) within 10 ps at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_net  [[$block findBTerm ctrl_clk] getNet]
lassign [[$block findBTerm ctrl_clk] getFirstPinLocation] found port_x port_y
# Each timing update takes minutes at this size, so the buffers go in a few
# rounds, each aimed short of the gap by what the last round measured.
set location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]]
set delay_buffers 0
set per_buffer 20.0
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ctrl_clk slow]}]
for {set round 0} {$round < 5 && $gap - $control_lead >= 10} {incr round} {
    set count [expr {max(1, int(0.85 * ($gap - $control_lead) / $per_buffer))}]
    for {set index 0} {$index < $count} {incr index} {
        insert_delay_buffer $root_net $location ctrl_clk_delay_[expr {$delay_buffers + $index}]
    }
    incr delay_buffers $count
    estimate_parasitics -placement
    set new_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ctrl_clk slow]}]
    puts [format "ctrl_clk %.1f ps earlier than clk after %d delay buffers" $new_gap $delay_buffers]
    if {$gap - $new_gap > 1} {
        set per_buffer [expr {($gap - $new_gap) / $count}]
    }
    set gap $new_gap
}
if {abs($gap - $control_lead) >= 10} {
    error "ctrl_clk [format %.1f $gap] ps ahead of clk after $delay_buffers delay buffers, against $control_lead"
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# ----------------------------------------------------------------------------
# Repair on the built trees
# ----------------------------------------------------------------------------

# A snapshot of the trees before repair, for clock analysis
write_db [stage_path 4_1_tree]

read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement
puts "before repair\n[corner_slacks]"

# On the balanced tree, setup repair took the slow corner from -126 to
# -55 ps in 100 passes (15 minutes on 4 threads) and then stalled on the
# configuration paths from the north band to the column feet, and hold
# repair met the fast corner with 2,126 buffers in 3 minutes. Setup is
# repaired on the worst path only here, and again on routed estimates.
repair_design
repair_timing -setup -repair_tns 0 -max_passes 100
set_tile_hold_margin
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
set slacks [corner_slacks]
puts "after repair\n$slacks"

utl::teeStringBegin
report_clock_latency -include_internal_latency
report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast
set paths [utl::teeStringEnd]
write_report cts.rpt "$slacks\n$paths"

save_stage 4_cts
