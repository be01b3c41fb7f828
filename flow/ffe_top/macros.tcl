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

# The three macros of a FIFO sit on the core's south edge under their column,
# at its quarter points, with their pins facing west to the read registers.
set macro_count 0
dict for {column macros} $banks {
    if {[llength $macros] != 3 || $column == 3} {
        error "column [expr {3 - $column}] holds [llength $macros] FIFO macros"
    }
    set bank 1
    foreach macro $macros {
        set width [expr {double([[$macro getMaster] getWidth]) / $dbu}]
        set x [expr {$array_x + $column * $column_pitch + $bank * $tile_w / 4 - $width / 2}]
        set y [dict get $outline core_margin]
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0
        $macro setPlacementStatus FIRM
        puts [format "fifo   C%d  %-40s %8.3f %8.3f R0" [expr {3 - $column}] [$macro getName] $x $y]
        incr bank
        incr macro_count
    }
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
# the east region, and each cluster's FIFO and foot registers to the south
# band under its column.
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

# Each asynchronous reset synchronizer sits beside the handshake outputs
# that it gates.
set units {
    u_axi_regs/*        north
    u_core_regs/*       north
    u_search/*          north
    u_ctrl_reset_sync/* north
    u_slicer/*          east
    u_core_reset_sync/* east
    u_foot_0/*          C0
    u_foot_1/*          C1
    u_fifo_1/*          C1
    u_foot_2/*          C2
    u_fifo_2/*          C2
    u_foot_3/*          C3
    u_fifo_3/*          C3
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
