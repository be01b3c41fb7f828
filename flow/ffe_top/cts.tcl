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

# ----------------------------------------------------------------------------
# FIFO clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks the
# FIFO macros early against their own registers. Their clock pins are taken
# off before the tree and hung on the register tree after it.
set fifo_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        lappend fifo_pins [list $iterm [clock_port [$iterm getNet]]]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Tiles are macro sinks, and the builder takes their internal insertion from
# the tile's timing model, so that the top's registers meet the tiles'.
# The register tree spans the whole die. With the tile's buffer spacing it
# took ten levels and 450 to 670 ps, so the top's tree takes stronger
# buffers 100 um apart. Four
# tiles on one leaf, 205 um apart, saw a slew of 281 ps, so a leaf takes
# two neighbouring tiles at most. A cluster size of one stops the builder.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -distance_between_buffers 100 \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
    -macro_clustering_size 2 -macro_clustering_max_diameter 60 \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# FIFO clock pins on the nearest leaf
# ----------------------------------------------------------------------------

proc leaf_drivers {} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} continue
        set flops 0
        set others 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" &&
                      [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            } elseif {[$iterm isInputSignal]} {
                incr others
            }
        }
        if {$flops && !$others && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend drivers [list $net $driver]
        }
    }
    return $drivers
}

set leaves [leaf_drivers]
foreach entry $fifo_pins {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net driver
        if {[clock_port $net] ne $port} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of $port for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# ctrl_clk balanced to clk
# ----------------------------------------------------------------------------

# The control tree has a few hundred sinks and comes out far shorter than
# the core tree, while its registers exchange data with the core's on every
# control edge. Delay buffers go in ahead of its root until the mean
# arrivals at the two trees' registers agree within 10 ps at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_net  [[$block findBTerm ctrl_clk] getNet]
lassign [[$block findBTerm ctrl_clk] getFirstPinLocation] found port_x port_y
# insert_buffer crashes without a name for the buffer
proc insert_delay_buffer {root_net location name} {
    set pins {}
    foreach iterm [$root_net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pins] -location $location \
        -buffer_name $name -net_name ${name}_net
}

# Each timing update takes minutes at this size, so the buffers go in a few
# rounds, each aimed short of the gap by what the last round measured.
set location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]]
set delay_buffers 0
set per_buffer 20.0
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ctrl_clk slow]}]
for {set round 0} {$round < 5 && $gap >= 10} {incr round} {
    set count [expr {max(1, int(0.85 * $gap / $per_buffer))}]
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
if {abs($gap) >= 10} {
    error "ctrl_clk [format %.1f $gap] ps from clk after $delay_buffers delay buffers"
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

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -allow_setup_violations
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
