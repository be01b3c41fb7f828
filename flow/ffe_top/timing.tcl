# ============================================================================
# timing.tcl
# Placed top timing at the slow corner, with gates
# ============================================================================

source flow/ffe_top/load.tcl

load_top_stage 3_1_place_gp
estimate_parasitics -placement

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Unmatched names already stop read_checked_sdc. Here every endpoint must be
# constrained and every register clocked. The first stages of the reset
# synchronizers are the exception: their input is bounded by set_max_delay
# and has no hold check, which the timer counts as unconstrained.
set errors [sta::check_timing_cmd 0 0 0 1 1 1 1]
foreach error $errors {
    set objects [lmap name [lrange $error 1 end] {
        expr {[string match *reset_sync/sync_first*/D $name] ? [continue] : $name}
    }]
    if {[llength $objects] || [llength $error] == 1} {
        lappend failures "constraints: [lindex $error 0] [lrange $objects 0 9]"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro is fixed, inside the core, on the manufacturing grid and clear
# of every other macro.
set core   [$block getCoreArea]
set grid   [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name: origin off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {[llength $macros] != 25} {
    lappend failures "expected 25 macros, found [llength $macros]"
}

check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin sits on the supply net of its kind, and every macro supply
# pin is reached by a via from the top grid.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [dict get {POWER VDD GROUND VSS} $type]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on $wanted"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more supply pins unconnected"
}

proc via_boxes {net_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            set layer [[$via getBottomLayer] getName]
            if {$layer ni {M4 M6}} continue
            lappend boxes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return $boxes
}

# A pin shape in block coordinates, for the orientations that macros take
proc placed_box {inst shape} {
    lassign [$inst getOrigin] x y
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    switch [$inst getOrient] {
        R0      { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX      { return [list [expr {$x + $x0}] [expr {$y - $y1}] [expr {$x + $x1}] [expr {$y - $y0}]] }
        MY      { return [list [expr {$x - $x1}] [expr {$y + $y0}] [expr {$x - $x0}] [expr {$y + $y1}]] }
        R180    { return [list [expr {$x - $x1}] [expr {$y - $y1}] [expr {$x - $x0}] [expr {$y - $y0}]] }
        default { error "macro [$inst getName]: unexpected orientation [$inst getOrient]" }
    }
}

set vias [dict create VDD [via_boxes VDD] VSS [via_boxes VSS]]
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net_name [dict get {POWER VDD GROUND VSS} $type]
        set reached 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [[$shape getTechLayer] getName]
                lassign [placed_box $inst $shape] pin_x0 pin_y0 pin_x1 pin_y1
                foreach via [dict get $vias $net_name] {
                    lassign $via via_layer x0 y0 x1 y1
                    if {$via_layer eq $layer && $x0 < $pin_x1 && $pin_x0 < $x1 &&
                        $y0 < $pin_y1 && $pin_y0 < $y1} {
                        set reached 1
                        break
                    }
                }
                if {$reached} break
            }
            if {$reached} break
        }
        if {!$reached} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] not reached by the grid"
        }
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set hold  [sta::worst_slack_cmd min]

set report [format "setup WNS %.1f ps\nsetup TNS %.1f ps\nhold WNS %.1f ps\n" \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [sta::time_sta_ui $hold]]
utl::teeStringBegin
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
append report [utl::teeStringEnd]
write_report timing.rpt $report
puts [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [sta::time_sta_ui $hold]]

if {[llength $failures]} {
    puts "TIMING STAGE FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "TIMING STAGE PASS"

save_stage 3_2_place_timed
