# ============================================================================
# macros.tcl
# Tile columns, FIFO macros, keep-outs and taps
# ============================================================================

source flow/ffe_top/load.tcl

read_db [stage_path 2_2_pins]

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set outline [top_outline]
set array_x [dict get $outline array_x]
set array_y [dict get $outline array_y]
set array_w [dict get $outline array_w]
set array_h [dict get $outline array_h]
set tile_w  [dict get $outline tile_w]
set tile_h  [dict get $outline tile_h]
set column_pitch [expr {$tile_w + [dict get $outline column_gap]}]
set stack_pitch  [expr {$tile_h + [dict get $outline stack_gap]}]

# ----------------------------------------------------------------------------
# Running-sum chain
# ----------------------------------------------------------------------------

# Chain order is read from the netlist: each tile's sum_in is driven by the
# sum_out of the tile before it, and tile 0 has no tile before it.
set tiles {}
set previous [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ffe_tile"} continue
    lappend tiles $inst
    dict set previous $inst ""
    set net [[$inst findITerm {sum_in_data[0]}] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$driver getMaster] getName] eq "ffe_tile"} {
            dict set previous $inst $driver
        }
    }
}

set chain {}
set current ""
while {[llength $chain] < [llength $tiles]} {
    set found ""
    dict for {tile before} $previous {
        if {$before eq $current} { set found $tile }
    }
    if {$found eq ""} break
    lappend chain $found
    set current $found
}
if {[llength $tiles] != 16 || [llength $chain] != 16} {
    error "expected one running-sum chain of 16 tiles, found [llength $chain] of [llength $tiles]"
}

# ----------------------------------------------------------------------------
# Tile columns
# ----------------------------------------------------------------------------

# Chain positions 0 to 3 form C3 (west column), 4 to 7 C2, 8 to 11 C1 and
# 12 to 15 C0. The sum runs up C3 and C1 and down C2 and C0, whose tiles are
# mirrored about the x axis so that sum_in faces the tile before.
set position 0
foreach tile $chain {
    set column [expr {$position / 4}]
    set step   [expr {$position % 4}]
    if {$column % 2 == 0} {
        set level  $step
        set orient R0
    } else {
        set level  [expr {3 - $step}]
        set orient MX
    }
    set x [expr {$array_x + $column * $column_pitch}]
    set y [expr {$array_y + $level * $stack_pitch}]
    place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orient
    $tile setPlacementStatus FIRM
    puts [format "tile %2d  C%d  %-40s %8.3f %8.3f %s" $position [expr {3 - $column}] [$tile getName] $x $y $orient]
    incr position
}

# ----------------------------------------------------------------------------
# FIFO macros
# ----------------------------------------------------------------------------

# A FIFO macro belongs to the cluster whose row pins its read data reaches
# first, through the read and launch registers.
proc reached_tile {macro} {
    set frontier [list [[$macro findITerm {rdata_out[0]}] getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq "ffe_tile"} {
                    if {[string match row_data* [[$iterm getMTerm] getName]]} {
                        return $inst
                    }
                    continue
                }
                if {[[$inst getMaster] isBlock] || [dict exists $seen $inst]} continue
                dict set seen $inst 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    return ""
}

set banks [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set tile [reached_tile $inst]
    if {$tile eq ""} {
        error "FIFO macro [$inst getName] reaches no tile row"
    }
    dict lappend banks [expr {[lsearch $chain $tile] / 4}] $inst
}

# The nine macros stand in the west region, beside the sample entry, as
# three stacks of three: FIFO1 west-most, then FIFO2 and FIFO3, in the
# cascade's order, so that each FIFO's read register feeds the next stack
# eastward and FIFO3's feeds C3, the column nearest. Every macro's pins face
# west (R0), into a channel of its own FIFO's logic as wide as the region's
# third allows. The stacks stand on a corridor deeper than the south band,
# so the rows that travel east to the column feet pass under them and no
# signal has to cross a macro. The three macros of a stack stand 15.2 um
# apart, for the wires between channels. Positions are on a 0.432 um grid in
# x (sites and M5 tracks) and a 2.16 um grid in y (rows and the 0.096 um
# pitch of the pins on M4 tracks).
#
# FIFO3's stack stands 12 um clear of the array's keep-out, which moves
# every stack 6 um west. The lane between them carries the 209 nets from
# C3's foot to the west-edge pins of tiles 0 to 3 and about 110 others. With
# 6 um (6.4 um to the keep-out) the route of build ffe_top_j ended with
# three M6 spacing markers where the lane's last tracks met tile 0's edge.
set fifo_order  {2 1 0}
set region_w    [expr {double([lindex [array_box] 0]) / $dbu - [dict get $outline core_margin]}]
set fifo_pitch  [expr {$region_w / 3}]
set corridor    43.20
set macro_step  43.20
set east_clear  12.00
set fifo_boxes  [dict create]
set macro_count 0
set stack 0
foreach column $fifo_order {
    if {![dict exists $banks $column] || [llength [dict get $banks $column]] != 3} {
        error "column C[expr {3 - $column}] has no FIFO of three macros"
    }
    set macros [dict get $banks $column]
    set width  [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
    set base   [dict get $outline core_margin]
    set x [expr {$base + ($stack + 1) * $fifo_pitch - $width - $east_clear}]
    set x [expr {floor($x / 0.432) * 0.432}]
    set fifo [expr {3 - $column}]
    set west [expr {$stack == 0 ? $base : [dict get $fifo_boxes [expr {$fifo - 1}] stack_east] + 2.16}]
    dict set fifo_boxes $fifo [dict create west $west pins $x stack_east [expr {$x + $width}]]
    set level 0
    foreach macro $macros {
        set y [expr {$corridor + $level * $macro_step}]
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0
        $macro setPlacementStatus FIRM
        puts [format "fifo %d  %-40s %8.3f %8.3f R0" $fifo [$macro getName] $x $y]
        incr level
        incr macro_count
    }
    incr stack
}
if {$macro_count != 9} {
    error "expected 9 FIFO macros, placed $macro_count"
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The channels between tiles carry wires only, so rows are removed from the
# array and a keep-out around it. The placement blockage over the same area
# is added after global placement.
lassign [array_box] left bottom right top

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom} continue
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set pitch  [$site getWidth]
    set start  [$box xMin]
    set end    [$box xMax]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $start) / $pitch}]
    set east_start [expr {$start + (($right - $start + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($end - $east_start) / $pitch}]
    odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $west_sites $pitch
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $pitch
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Global placement holds each unit to its place in the floorplan: the
# register file and the search controller to the north band, the slicer to
# the east region, the feet of C2, C1 and C0 to the south band under their
# column, and each FIFO's logic to the channel in front of its stack's pins.
set core_base    [dict get $outline core_margin]
set core_top     [expr {$core_base + [dict get $outline core_h]}]
set core_right   [expr {$core_base + [dict get $outline core_w]}]
set array_left   [expr {double($left) / $dbu}]
set array_right  [expr {double($right) / $dbu}]
set array_bottom [expr {double($bottom) / $dbu}]
set array_top    [expr {double($top) / $dbu}]
set half_gap     [expr {[dict get $outline column_gap] / 2}]

proc column_box {column} {
    global array_x column_pitch tile_w half_gap core_base array_bottom
    set x [expr {$array_x + $column * $column_pitch}]
    return [list [expr {$x - $half_gap}] $core_base [expr {$x + $tile_w + $half_gap}] $array_bottom]
}

set places [dict create \
    north [list $array_left $array_top $array_right $core_top] \
    east  [list $array_right $core_base $core_right $core_top] \
    C3    [column_box 0] \
    C2    [column_box 1] \
    C1    [column_box 2] \
    C0    [column_box 3]]
dict for {fifo box} $fifo_boxes {
    dict set places F$fifo [list [dict get $box west] $core_base [dict get $box pins] $core_top]
}

# C3's foot stands at the south end of that lane, west of the array and
# under FIFO3's stack, where its wires go straight up the lane. Under
# its column, as the other feet stand, global placement pulled it to tile 0's
# corner (419 of its 674 cells within 20 um), and its wires turned the
# corner inside the keep-out, across the rows that run east to the other
# feet along the array's edge: the route of build ffe_top_j ended at its
# bound with 8 shorts within 0.6 um of that corner.
dict set places C3 [list [dict get $fifo_boxes 3 pins] $core_base $array_left [expr {$corridor - 2.16}]]

# Each asynchronous reset synchronizer sits beside the handshake outputs
# that it gates. The sample register, the FIFO pointers and their reset
# register join FIFO1's channel, between the sample pins and FIFO1's stack:
# held by no region, global placement of the RTL of commit 132bddc spread the
# 144 sample registers over x 2 to 316 um and y 2 to 217 um, and the reset's
# wire to them read -136.2 ps at SS after the clock stage.
set units {
    u_axi_regs/*        north
    u_core_regs/*       north
    u_search/*          north
    u_ctrl_reset_sync/* north
    u_slicer/*          east
    u_core_reset_sync/* east
    u_foot_0/*          C0
    u_foot_1/*          C1
    u_foot_2/*          C2
    u_foot_3/*          C3
    u_fifo_1/*          F1
    sample_*            F1
    write_pointer*      F1
    fill_count*         F1
    core_rst_n*         F1
    u_fifo_2/*          F2
    u_fifo_3/*          F3
}

set groups [dict create]
dict for {place box} $places {
    set region [odb::dbRegion_create $block $place]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    dict set groups $place [odb::dbGroup_create $region $place]
}

set members [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach {pattern place} $units {
        if {[string match $pattern [$inst getName]]} {
            [dict get $groups $place] addInst $inst
            dict incr members $place
            break
        }
    }
}
dict for {place count} $members {
    puts [format "region %-6s %6d cells" $place $count]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   2.16 \
    -halo_width_y   2.16

save_stage 2_3_macros
