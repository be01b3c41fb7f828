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

# The builder's macro tree reached the tiles' clock pins at 566 ps, over
# segments of 200 ps between buffers, and put the tiles' registers 350 ps
# after the top's. The tiles get a tree of their own after the register
# tree, built from the array's geometry.
set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ffe_tile"} continue
    set iterm [$inst findITerm clk]
    lappend tile_pins $iterm
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The register tree spans the whole die. With the tile's buffer spacing it
# took ten levels and 450 to 670 ps, so the top's tree takes stronger
# buffers 100 um apart.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -distance_between_buffers 100 \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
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
# Tile tree
# ----------------------------------------------------------------------------

# A buffer beside the clk pin feeds one buffer over the array's south edge
# and one over its north edge. Each of those feeds a leaf buffer at every
# column's channel, and each leaf drives the clock pins of the column's two
# tiles on its side of the array. Detailed placement moves the buffers to
# legal sites off the array's blockage.
proc place_buffer {name master x y input} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $output
}

lassign [array_box] array_x0 array_y0 array_x1 array_y1
set array_middle_x [expr {($array_x0 + $array_x1) / 2}]
set array_middle_y [expr {($array_y0 + $array_y1) / 2}]
set clock_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found clock_x clock_y
set row_height [expr {round(0.27 * $dbu)}]

set tile_root [place_buffer tile_clk_root BUFx24_ASAP7_75t_SL $clock_x [expr {$clock_y + $row_height}] $clock_net]
set sides [dict create \
    south [place_buffer tile_clk_south BUFx24_ASAP7_75t_SL $array_middle_x [expr {$array_y0 - 2 * $row_height}] $tile_root] \
    north [place_buffer tile_clk_north BUFx24_ASAP7_75t_SL $array_middle_x [expr {$array_y1 + $row_height}] $tile_root]]

set leaves [dict create]
foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set side [expr {$pin_y < $array_middle_y ? "south" : "north"}]
    set column [expr {int(4.0 * ($pin_x - $array_x0) / ($array_x1 - $array_x0))}]
    dict lappend leaves "$side $column" [list $iterm $pin_x]
}
dict for {key pins} $leaves {
    lassign $key side column
    set x [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2}]
    set y [expr {$side eq "south" ? $array_y0 - 2 * $row_height : $array_y1 + $row_height}]
    set leaf [place_buffer tile_clk_${side}_$column BUFx16f_ASAP7_75t_SL $x $y [dict get $sides $side]]
    foreach entry $pins {
        [lindex $entry 0] connect $leaf
    }
    puts "tile clock leaf $side $column: [llength $pins] tiles"
}

# ----------------------------------------------------------------------------
# Tiles balanced to the top's registers
# ----------------------------------------------------------------------------

# A tile's registers sit the tile's own mean insertion after its clock pin,
# which its timing model gives as the early and late clock-tree path.
proc tile_insertion {} {
    set text [read [open $::env(TILE_LIB)]]
    regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> early
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> late
    return [expr {($early + $late) / 2}]
}

proc tile_pin_mean {pins corner} {
    set total 0.0
    foreach iterm $pins {
        set pin [get_pins "[[$iterm getInst] getName]/clk"]
        set vertex [lindex [[lindex $pin 0] vertices] 0]
        set times [::clock_arrival::edges $vertex rise max]
        set total [expr {$total + 1e12 * [dict get $times [list clk $corner rise]]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Delay buffers go in ahead of the tile tree's root when the tiles'
# registers come early, and ahead of the register tree's root when they
# come late.
set_propagated_clock [all_clocks]
set clock_location [list [expr {double($clock_x) / $dbu}] [expr {double($clock_y) / $dbu}]]
set per_buffer 20.0
set internal [tile_insertion]
set tile_delays 0
set register_delays 0
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk slow] - [tile_pin_mean $tile_pins slow] - $internal}]
    puts [format "tile registers %.1f ps before the top's (%d tile, %d register delay buffers)" \
        $gap $tile_delays $register_delays]
    if {abs($gap) < 10} break
    set count [expr {max(1, int(0.85 * abs($gap) / $per_buffer))}]
    for {set index 0} {$index < $count} {incr index} {
        if {$gap > 0} {
            set root [[[$block findInst tile_clk_root] findITerm A] getNet]
            set pins {}
            foreach iterm [$root getITerms] {
                if {[[$iterm getInst] getName] eq "tile_clk_root" || [string match tile_clk_delay_* [[$iterm getInst] getName]]} {
                    if {[$iterm isInputSignal]} { lappend pins "[[$iterm getInst] getName]/A" }
                }
            }
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pins] -location $clock_location \
                -buffer_name tile_clk_delay_$tile_delays -net_name tile_clk_delay_${tile_delays}_net
            incr tile_delays
        } else {
            set pins {}
            foreach iterm [$clock_net getITerms] {
                set name [[$iterm getInst] getName]
                if {[$iterm isInputSignal] && ![string match tile_clk_* $name]} { lappend pins "$name/[[$iterm getMTerm] getName]" }
            }
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pins] -location $clock_location \
                -buffer_name clk_delay_$register_delays -net_name clk_delay_${register_delays}_net
            incr register_delays
        }
    }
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

# Timing repair is left out at the top for now. On this tree neither setup
# nor hold repair finished its first pass in ten minutes, and most misses
# come from the register tree's spread rather than from logic.
repair_design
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
