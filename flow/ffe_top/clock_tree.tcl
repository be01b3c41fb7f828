# ============================================================================
# clock_tree.tcl
# Top clock distribution: zone taps, two spines and delay balance
# ============================================================================
#
# The tree builder's own trunk over the whole die left the top's registers
# 178 to 563 ps after the clk pin (runs/top_clock_tree.rst): it reaches the
# north band around the tile array, and its repairs of long wires land on
# some branches only. The top therefore builds its distribution in three
# parts:
#
#   1. Taps. The registers are split into zones of at most ZONE_SINKS within
#      ZONE_SPAN um, each driven by a tap buffer at its centre; each tile's
#      clock pin and each FIFO macro's two clock pins get a tap of their own,
#      the macro's beside its pins.
#   2. Trunk. From a root buffer beside the port, two spines of buffers run
#      along the tile array's long edges, and each tap hangs on the nearest
#      spine buffer. A tree that split the taps by their centres crossed the
#      array back and forth and spread the taps over 192 to 538 ps.
#   3. Balance. The tree builder fills in each zone below its tap, and delay
#      buffers go in ahead of every tap whose registers come early, until
#      each group's mean arrival meets the latest group's.
#
# A tile's registers count at its clock pin plus the mean insertion that its
# timing model states. Positions over the tile array, which has no rows, are
# moved to the nearest edge outside it.

set zone_sinks    240
# Zones span at most 100 um. With the sample registers beside their pins
# along the west edge (flow/ffe_top/place.tcl), zones of 150 um made two
# strips of them 137 um long, whose trees came 48 to 52 ps after the
# target, and balancing, which only adds delay, stopped at 58.5 ps of
# spread (build ffe_top_u). Spans of 75 and 100 um both balanced to 386.2
# to 420.5 ps of group means and read -8.7 and -8.1 ps at SS after the
# stage's repair; 100 um needed 463 delay buffers against 678 (builds
# ffe_top_u75 and ffe_top_u100). ZONE_SPAN sets another span.
set zone_span_um  100.0
if {[info exists ::env(ZONE_SPAN)] && $::env(ZONE_SPAN) ne ""} { set zone_span_um $::env(ZONE_SPAN) }
set trunk_buffer  BUFx24_ASAP7_75t_SL
set spine_pitch_um 110.0
set tap_buffer    BUFx16f_ASAP7_75t_SL
set tile_buffer   BUFx24_ASAP7_75t_SL
set fifo_buffer   BUFx8_ASAP7_75t_SL
set delay_buffer  BUFx2_ASAP7_75t_L
# The south spine runs this far below the tile array, in the band's empty
# lower half: the feet of C2, C1 and C0 fill its upper 12 um at the channel
# mouths, where the bottom tiles' corner pins also are. On the retimed RTL's route,
# with the spine one row below the array, 267 of the 303 router markers
# stood within 8 um of the stops at tile 0's and tile 8's lower left
# corners (runs/top_retimed_route.rst).
set south_spine_clear_um 18.0

proc dbu {} { return [[ord::get_db_tech] getDbUnitsPerMicron] }

# A point of the core, moved off the tile array to its nearest edge
proc outside_array {x y} {
    lassign [array_box] x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        return [list $x $y]
    }
    set step [expr {round(0.54 * [dbu])}]
    set moves [list \
        [list [expr {$x - $x0}] [expr {$x0 - $step}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + $step}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $step}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + $step}]]]
    return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
}

# A buffer at a point, its input on net (or open), its output on a new net
proc clock_buffer {name master x y {input ""}} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [outside_array $x $y] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    if {$input ne ""} { [$buffer findITerm A] connect $input }
    [$buffer findITerm Y] connect $output
    return $buffer
}

proc centre {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc span {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Points {x y ...} split in two at the median of the longer side of their box
proc halves {points} {
    lassign [span $points] width height
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $index $points]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Sinks {x y iterm} split until each zone is small and close enough
proc zones {sinks max_sinks max_span} {
    lassign [span $sinks] width height
    if {[llength $sinks] <= $max_sinks && max($width, $height) <= $max_span} {
        return [list $sinks]
    }
    set found {}
    foreach half [halves $sinks] {
        lappend found {*}[zones $half $max_sinks $max_span]
    }
    return $found
}

# Two spines of buffers run along the tile array's long edges, one under it
# in the south band (south_spine_clear_um below the array) and one over it
# in the north band, from a hub above the
# root out to both ends, a buffer every spine_pitch um. The north hub is fed
# straight up the middle channel. Each spine stop is a pair: a through buffer
# that drives the wire to the next stop, and a local buffer beside it that
# drives the zone taps. Zone taps move beside their local buffer, so each
# drives the wire out to its own zone; with the taps left at their zones,
# their wires loaded each stop with up to 230 fF and a hop took 55 ps.
#
# A tile's tap stays where it was put, beside the tile's clock pin or at the
# end of the pin's channel, since a tap at a stop put 200 um of wire ahead
# of the pin (78 ps and 235 ps of slew at SS). It hangs on a through buffer,
# which its single input hardly loads. A FIFO macro's tap also stays beside
# its macro's clock pins, where its delay buffers then go too, and hangs on
# a local buffer: at the stop, the six taps of FIFO 2 and 3 and their delay
# buffers stood among tile 0's corner pins, and their nets, rerouted there
# by the ECO stage, came 72 to 127 ps late at SS.
#
# A tap joins the stop with the least estimated arrival at the slow corner,
# from the placed tree's trial: a through buffer's output 85 ps after the
# port in the south and 167 ps in the north, 35 ps more a hop and 35 ps
# more at a local buffer, and the wire of L um out to the tap at
# 0.2 L + 0.00105 L^2 ps.
proc build_spines {taps root_net root_x} {
    set block [ord::get_db_block]
    lassign [array_box] x0 y0 x1 y1
    set core [$block getCoreArea]
    set row   [expr {round(0.27 * [dbu])}]
    set pitch [expr {round($::spine_pitch_um * [dbu])}]
    set reach [expr {round(20.0 * [dbu])}]
    set stops {}
    set south_y [expr {$y0 - round($::south_spine_clear_um * [dbu])}]
    foreach side {south north} y [list $south_y [expr {$y1 + $row}]] base {85.0 167.0} {
        set hub [clock_buffer clk_${side}_hub $::trunk_buffer $root_x $y $root_net]
        set local [clock_buffer clk_${side}_hub_local $::trunk_buffer $root_x $y [[$hub findITerm Y] getNet]]
        lappend stops [list $root_x $y $hub through $base] [list $root_x $y $local local [expr {$base + 35.0}]]
        foreach direction {west east} sign {-1 1} {
            set previous $hub
            for {set index 1} {1} {incr index} {
                set x [expr {$root_x + $sign * $index * $pitch}]
                if {$x < [$core xMin] + $reach || $x > [$core xMax] - $reach} break
                set name clk_${side}_${direction}_$index
                set through [clock_buffer $name $::trunk_buffer $x $y [[$previous findITerm Y] getNet]]
                set local [clock_buffer ${name}_local $::trunk_buffer $x $y [[$through findITerm Y] getNet]]
                set latency [expr {$base + 35.0 * $index}]
                lappend stops [list $x $y $through through $latency] [list $x $y $local local [expr {$latency + 35.0}]]
                set previous $through
            }
        }
    }
    foreach tap $taps {
        lassign $tap x y iterm kind
        set wanted [expr {$kind eq "tile" ? "through" : "local"}]
        # kind: tile, fifo or zone
        set best ""
        foreach stop $stops {
            lassign $stop stop_x stop_y driver role latency
            if {$role ne $wanted} continue
            set length [expr {double(abs($stop_x - $x) + abs($stop_y - $y)) / [dbu]}]
            set cost [expr {$latency + 0.2 * $length + 0.00105 * $length * $length}]
            if {$best eq "" || $cost < $best_cost} {
                set best $driver
                set best_cost $cost
            }
        }
        $iterm connect [[$best findITerm Y] getNet]
        if {$kind eq "zone"} { beside_driver [$iterm getInst] }
    }
    return [expr {[llength $stops] / 2}]
}

# A buffer moved beside the buffer that drives it, on the side away from
# the array. The tree builder puts a driver that it finds at the centre of
# its sinks, so the taps are moved back after it.
proc beside_driver {inst} {
    lassign [array_box] x0 y0 x1 y1
    set row [expr {round(0.27 * [dbu])}]
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        $inst setLocation $x [expr {$y + ($y < $y0 ? -$row : $row)}]
    }
}

# Arrivals of a clock at pins {inst/pin ...}, midway between early and
# late, in ps at a corner
proc arrivals {clock pins corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach name $pins {
        set vertex [lindex [[get_pins $name] vertices] 0]
        lappend times [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner]}]
    }
    return $times
}

proc mean_arrival {clock pins corner} {
    set times [arrivals $clock $pins $corner]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc arrival_range {clock pins corner} {
    set times [arrivals $clock $pins $corner]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The tile's registers sit its mean insertion after its clock pin, which its
# timing model gives as the early and late clock-tree path.
# The slow model by default, the fast one with TILE_LIB_FAST.
proc tile_insertion {{variable TILE_LIB}} {
    set text [read [open $::env($variable)]]
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> early] ||
        ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> late]} {
        error "no clock-tree path in $::env($variable)"
    }
    return [expr {($early + $late) / 2}]
}

# Arrival at SS, in ps, that both balances take for a tile's registers: 270
# ps at the tile's clock pin plus the tile's own insertion. The clock stage
# delays no group past it, and the ECO stage aims no earlier than it. It
# keeps 80 ps of the top's share of 350 ps to a tile's pin (specification
# 11) for the growth from placement estimates to the extracted route.
proc balance_ceiling {} {
    return [expr {270.0 + [tile_insertion]}]
}

# A delay buffer at location ahead of every load of net; insert_buffer
# crashes without a name for the buffer
proc insert_delay_buffer {net location name} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $pins] -location $location \
        -buffer_name $name -net_name ${name}_net
}

# Delay buffers ahead of each group's tap until every group's mean arrival
# is within tolerance of the latest group's before balancing, or of ceiling
# if that is earlier; groups later than the target stay as they are. Groups: {tap
# pins offset}, where pins are the group's sinks and offset is added to their
# mean. Each timing update takes a minute at this size, so each round aims
# short of the gap by what the last round gained a buffer. The target stays
# fixed: in a trial that chased the latest group, the latest rose 10 to 15 ps
# a round, as groups that took no buffer came later once the others had
# theirs. Returns the buffers added and the final spread in ps.
# COUNT delay buffers ahead of a tap, at the tap, named TAP_SUFFIX_N from
# N = ADDED on; returns ADDED plus COUNT
proc delay_tap {tap count suffix added} {
    lassign [$tap getLocation] x y
    set location [list [expr {double($x) / [dbu]}] [expr {double($y) / [dbu]}]]
    for {set index 0} {$index < $count} {incr index} {
        set name [$tap getName]_${suffix}_$added
        insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins [$tap getName]/A] \
            -location $location -buffer_name $name -net_name ${name}_net
        incr added
    }
    return $added
}

proc balance_groups {clock groups corner tolerance ceiling} {
    set per_buffer 20.0
    set added 0
    set last {}
    for {set round 0} {$round < 5} {incr round} {
        estimate_parasitics -placement
        set means {}
        foreach group $groups {
            lassign $group tap pins offset
            lappend means [expr {[mean_arrival $clock $pins $corner] + $offset}]
        }
        if {[llength $last]} {
            set gain 0.0
            set count 0
            foreach mean $means before [lindex $last 0] step [lindex $last 1] {
                if {!$step} continue
                set gain [expr {$gain + $mean - $before}]
                incr count $step
            }
            if {$count && $gain > 0} { set per_buffer [expr {$gain / $count}] }
        }
        if {$round == 0} {
            set target [expr {min($ceiling, [tcl::mathfunc::max {*}$means])}]
            foreach group $groups mean $means {
                lassign [[lindex $group 0] getLocation] x y
                lappend table [list [[lindex $group 0] getName] [expr {$x / [dbu]}] [expr {$y / [dbu]}] \
                    [llength [lindex $group 1]] $mean]
            }
            foreach row [lsort -real -index 4 $table] {
                puts [format "  %-34s at %6.1f %6.1f  %4d sinks  %6.1f ps" {*}$row]
            }
        }
        set latest [tcl::mathfunc::max {*}$means]
        set early [tcl::mathfunc::min {*}$means]
        set ranked [lsort -real -index 1 [lmap group $groups mean $means { list [[lindex $group 0] getName] $mean }]]
        puts [format "balance round %d: group means %.1f to %.1f ps against %.1f, %d delay buffers, %.1f ps a buffer" \
            $round $early $latest $target $added $per_buffer]
        puts "  latest: [join [lmap entry [lrange $ranked end-2 end] { format {%s %.1f} {*}$entry }] {, }]"
        if {$target - $early < $tolerance} break
        set steps {}
        foreach group $groups mean $means {
            set gap [expr {$target - $mean}]
            # Large gaps are aimed 20% short; a small one takes a buffer
            # only when that lands nearer the target than none does.
            if {$gap > 3 * $per_buffer} {
                set count [expr {int(round(0.8 * $gap / $per_buffer))}]
            } else {
                set count [expr {max(0, int(round($gap / $per_buffer - 0.2)))}]
            }
            lappend steps $count
            set added [delay_tap [lindex $group 0] $count delay $added]
        }
        set last [list $means $steps]
    }
    return [list $added [expr {$latest - $early}]]
}

# Sinks below a tap: register clock pins, a tile's clock pin or a FIFO
# macro's clock pins, through the buffers and inverters of its subtree
proc tap_sinks {tap} {
    set sinks {}
    set frontier [list [[$tap findITerm Y] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    lappend sinks [iterm_name $iterm]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

# The delay buffers ahead of a tap, nearest the tap first: the chain of
# buffers named TAP_delay_N or TAP_eco_delay_N that drives its input
proc tap_delays {tap} {
    set prefix "[$tap getName]_"
    set chain {}
    set iterm [$tap findITerm A]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string first $prefix $name] != 0 ||
            ![regexp {^(eco_)?delay_[0-9]+$} [string range $name [string length $prefix] end]]} break
        if {[llength [$net getITerms]] != 2} { error "delay buffer $name drives more than the next stage" }
        lappend chain $inst
        set iterm [$inst findITerm A]
    }
    return $chain
}

# Takes out one delay buffer of a chain: its loads move to its input net,
# and the buffer and its output net go
proc remove_chain_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads  [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Takes out the delay buffer nearest a tap
proc remove_tap_delay {tap} {
    set inst [lindex [tap_delays $tap] 0]
    if {$inst eq ""} { error "no delay buffer ahead of [$tap getName]" }
    remove_chain_buffer $inst
}

# One round of balance on the routed tree, from the parasitics already
# loaded. Groups are found by the taps' names, as the clock stage made them.
# On the feet route the routed, extracted tree spread the group means over
# 364 to 498 ps where the clock stage's placement estimate had 386 to 416.
# The target is the median group mean, and at least ceiling
# (balance_ceiling): late groups lose delay buffers
# that the clock stage put there, as far as they have them, and early ones
# gain some. The spread so shrinks from both ends while the mean insertion
# stays where the route put it, which input hold and the latest insertion
# need. A target at the latest group that could lose nothing (a tile at
# 467.5 ps) took 83 buffers and moved input hold at FF from -25.8 ps
# further out.
#
# Both corners count. A delay buffer adds per_slow ps at SS but only
# per_fast at FF, while the wire and the large buffers of a branch keep
# about three quarters of their SS delay at FF: on the routed tree of the
# second ECO run, balanced at SS alone to 417 to 456 ps, the group means
# spread over 247 to 336 ps at FF (a fit over the 65 groups gave FF = 0.738
# SS - 5.05 ps a buffer, 6 ps rms), and the earliest groups at FF, one
# register each behind fourteen buffers, set the flat skew at FF (107.4 ps
# against 100). Each group therefore takes the count that brings its FF
# mean nearest the FF median while its SS mean stays within band ps of the
# SS target (or the count nearest the SS target, where none does); a tie
# goes to the smaller change. The buffers' flavours cannot serve as a
# second control: BUFx2's FF-to-SS delay ratio is 0.58 in L and 0.61 in
# SL.
proc balance_routed {clock tolerance ceiling per_slow per_fast band} {
    set block    [ord::get_db_block]
    set internal [dict create slow [tile_insertion TILE_LIB] fast [tile_insertion TILE_LIB_FAST]]
    set groups   {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clk_tap_[0-9]+$} $name]} {
            set tile 0
        } elseif {[string match *_clk_tap $name]} {
            set tile [expr {[[[$block findInst [string range $name 0 end-8]] getMaster] getName] eq "ffe_tile"}]
        } else {
            continue
        }
        set sinks [tap_sinks $inst]
        if {![llength $sinks]} { error "clock tap $name drives no sink" }
        lappend groups [list $inst $sinks $tile]
    }
    set means [dict create slow {} fast {}]
    foreach corner {slow fast} {
        foreach group $groups {
            lassign $group tap pins tile
            dict lappend means $corner [expr {[mean_arrival $clock $pins $corner] + ($tile ? [dict get $internal $corner] : 0.0)}]
        }
    }
    set medians [dict create]
    foreach corner {slow fast} {
        set sorted [lsort -real [dict get $means $corner]]
        set middle [expr {[llength $sorted] / 2}]
        dict set medians $corner [expr {[llength $sorted] % 2 ? [lindex $sorted $middle] :
            ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
    }
    set target_slow [expr {max($ceiling, [dict get $medians slow])}]
    set target_fast [expr {[dict get $medians fast] + ($target_slow - [dict get $medians slow]) * $per_fast / $per_slow}]
    set added 0
    set removed 0
    set after_slow {}
    set after_fast {}
    foreach group $groups slow [dict get $means slow] fast [dict get $means fast] {
        set tap [lindex $group 0]
        set have [llength [tap_delays $tap]]
        set gap_slow [expr {$target_slow - $slow}]
        set gap_fast [expr {$target_fast - $fast}]
        set count 0
        if {abs($gap_slow) >= $tolerance || abs($gap_fast) >= $tolerance} {
            set best {}
            set nearest {}
            for {set step [expr {-$have}]} {$step <= 30} {incr step} {
                set off_slow [expr {abs($gap_slow - $step * $per_slow)}]
                set off_fast [expr {abs($gap_fast - $step * $per_fast)}]
                set key [list $off_fast [expr {abs($step)}] $step]
                if {$off_slow <= $band && (![llength $best] || [lindex $key 0] < [lindex $best 0] - 1e-9 ||
                    (abs([lindex $key 0] - [lindex $best 0]) < 1e-9 && [lindex $key 1] < [lindex $best 1]))} {
                    set best $key
                }
                if {![llength $nearest] || $off_slow < [lindex $nearest 0]} { set nearest [list $off_slow $step] }
            }
            set count [expr {[llength $best] ? [lindex $best 2] : [lindex $nearest 1]}]
        }
        lappend after_slow [expr {$slow + $count * $per_slow}]
        lappend after_fast [expr {$fast + $count * $per_fast}]
        puts [format "  %-34s %4d sinks  %6.1f ps SS  %6.1f ps FF  %2d delay buffers, %+d" \
            [$tap getName] [llength [lindex $group 1]] $slow $fast $have $count]
        if {$count > 0} {
            set added [delay_tap $tap $count eco_delay $added]
        }
        for {set index 0} {$index < -$count} {incr index} {
            remove_tap_delay $tap
            incr removed
        }
    }
    puts [format "%s: group means %.1f to %.1f ps at SS against %.1f, %.1f to %.1f ps at FF against %.1f, %d delay buffers added, %d removed" \
        $clock [tcl::mathfunc::min {*}[dict get $means slow]] [tcl::mathfunc::max {*}[dict get $means slow]] $target_slow \
        [tcl::mathfunc::min {*}[dict get $means fast]] [tcl::mathfunc::max {*}[dict get $means fast]] $target_fast $added $removed]
    puts [format "%s: expected %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" $clock \
        [tcl::mathfunc::min {*}$after_slow] [tcl::mathfunc::max {*}$after_slow] \
        [tcl::mathfunc::min {*}$after_fast] [tcl::mathfunc::max {*}$after_fast]]
    return [list $added $removed]
}

# ctrl_clk leads clk by control_lead ps at SS. The register file's
# requests are launched on ctrl_clk and act on core registers at the feet,
# across the array in a single core cycle: on the route of the retimed RTL
# the worst setup path ran from u_axi_regs/write_word_2 to u_foot_2/cfg_step
# (-193.7 ps at SS, with ctrl_clk 66 ps after clk at its ends), and 185
# ctrl_clk-to-clk endpoints were under 0. The paths the other way had 80 ps
# or more to spare, and 20 ctrl_clk-to-clk hold endpoints were within 40 ps
# at FF, which hold repair covers.
set control_lead 60.0

# Removes or adds ctrl_clk delay buffers at its port until its mean arrival
# leads clk's by lead ps at SS, at per_buffer ps a buffer (15.8 ps on the
# route of the retimed RTL, where three buffers out gave a lead of 46.7 ps
# from -0.7). Returns the change in buffers.
proc lead_control_clock {lead per_buffer} {
    set block [ord::get_db_block]
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ctrl_clk slow]}]
    set count [expr {int(round(($lead - $gap) / $per_buffer))}]
    set chain [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[regexp {^ctrl_clk_(eco_)?delay_[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]} }]]
    if {$count > [llength $chain]} { set count [llength $chain] }
    for {set index 0} {$index < $count} {incr index} {
        remove_chain_buffer [$block findInst [lindex $chain $index]]
    }
    if {$count < 0} {
        set port [$block findBTerm ctrl_clk]
        lassign [$port getFirstPinLocation] found x y
        set location [list [expr {double($x) / [dbu]}] [expr {double($y) / [dbu]}]]
        for {set index 0} {$index < -$count} {incr index} {
            insert_delay_buffer [$port getNet] $location ctrl_clk_eco_delay_$index
        }
    }
    puts [format "ctrl_clk %.1f ps ahead of clk at SS against %.1f: %+d delay buffers of %d" \
        $gap $lead [expr {-$count}] [llength $chain]]
    return [expr {-$count}]
}

# Clock nets whose register clock pins see more than limit ps of slew (at
# the corner loaded first) are split in two: the far half of those pins,
# along the net's longer side, moves to a copy of the leaf buffer placed at
# that half's centre and driven from the same net. On the feet route the
# tree builder's leaves spread 10 to 14 registers over 80 to 122 um, and
# sign-off read up to 82.2 ps of clock-pin slew at TT against 60 on 42 pins
# below seven leaves. A leaf of one to three registers moves whole to a
# buffer in series at their centre: the zone taps of the smallest zones stand beside
# their spine stop and have no tree below them, and on the routability-
# driven route the tap of the one-register zone of u_foot_2/cfg_step drove
# 94 um of wire (23.7 fF) to its pin, 80.9 ps of slew at SS and sign-off's
# worst clock pin (77.8 ps at TT). Returns the new buffers.
proc split_slow_leaves {limit} {
    set block [ord::get_db_block]
    set added {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] &&
                [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
        if {![llength $sinks]} continue
        set worst 0.0
        foreach iterm $sinks {
            set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
        }
        if {$worst <= $limit} continue
        set points [lmap iterm $sinks { [$iterm getInst] getLocation }]
        lassign [span $points] dx dy
        set axis [expr {$dx >= $dy ? 0 : 1}]
        lassign [$inst getLocation] x0 y0
        set origin [expr {$axis ? $y0 : $x0}]
        # Sinks ordered by their distance from the buffer along the axis
        set ranked [lsort -real -index 1 [lmap iterm $sinks point $points {
            list $iterm [expr {abs([lindex $point $axis] - $origin)}] }]]
        # A small leaf's registers move to a buffer in series at their
        # centre, a large leaf's far half to a copy beside it
        if {[llength $ranked] < 4} {
            set far $ranked
            set name [$inst getName]_leaf
            set input $net
        } else {
            set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
            set name [$inst getName]_split
            set input [[$inst findITerm A] getNet]
        }
        # A leaf split again in a later round takes the next free name
        set base $name
        for {set index 2} {[$block findInst $name] ne "NULL"} {incr index} {
            set name $base$index
        }
        set copy [clock_buffer $name [[$inst getMaster] getName] {*}[centre [lmap entry $far { [[lindex $entry 0] getInst] getLocation }]] \
            $input]
        set copy_net [[$copy findITerm Y] getNet]
        foreach entry $far {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        puts [format "  %-40s %3d sinks, %5.1f ps: %d moved to %s" [$inst getName] [llength $sinks] $worst [llength $far] $name]
        lappend added $copy
    }
    puts "clock leaves split: [llength $added]"
    return $added
}
