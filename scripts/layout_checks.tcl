# ============================================================================
# layout_checks.tcl
# Slice, Vt mix and utilization of a laid-out level
# ============================================================================

set failures 0
set text     ""

proc line {message} {
  global text
  puts $message
  append text $message "\n"
}

proc result {name passed detail} {
  global failures
  line [format "%-5s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc title {name} {
  line ""
  line [string repeat - 76]
  line $name
  line [string repeat - 76]
}

# Every verdict ends here, so a run that stops early still leaves its reason
# and a FAIL in the report.
proc finish {} {
  global failures text report
  set verdict [expr {$failures ? "LAYOUT CHECK FAIL ($failures)" : "LAYOUT CHECK PASS"}]
  line ""
  line $verdict
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts -nonewline $channel $text
  close $channel
  exit [expr {$failures ? 1 : 0}]
}

proc give_up {name detail} {
  result $name 0 $detail
  finish
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
} elseif {$level in {tile top}} {
  set report build/layout_checks/$level.rpt
} else {
  set report build/layout_checks/unknown.rpt
}

line "level     $level"
line "database  $database"

if {$level ni {tile top}} {
  give_up database "LEVEL must be tile or top, not '$level'"
}
if {$database eq "" || ![file isfile $database] || ![file readable $database]} {
  give_up database "no readable database '$database'"
}
if {[catch {read_db $database} message]} {
  give_up database "read_db failed: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up database "the database holds no block"
}
set design ffe_$level
if {[$block getName] ne $design} {
  give_up database "the block is [$block getName], not $design"
}

if {$level eq "tile"} {
  source flow/ffe_tile/settings.tcl
}

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0 || ![llength [$block getInsts]]} {
  give_up database "no core area or no cells"
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc square_microns {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# ----------------------------------------------------------------------------
# Cells by class
# ----------------------------------------------------------------------------

# Well taps and the SPACER class, which holds the kit's fillers and decaps,
# are left out of the Vt mix and the cell area. Macros are the tiles and the
# SRAMs at the top.
set counts {cells 0 taps 0 spacers 0 macros 0 unplaced 0}
set areas  {cells 0.0 taps 0.0 spacers 0.0 macros 0.0}
set vt_counts {L 0 SL 0 R 0}
set unknown_vt {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$inst isPlaced]} {
    dict incr counts unplaced
  }
  if {[$master isBlock]} {
    set class macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set class taps
  } elseif {$type eq "CORE_SPACER"} {
    set class spacers
  } else {
    set class cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr vt_counts $vt
    } else {
      lappend unknown_vt [$master getName]
    }
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]
}

set core_area [square_microns $core]

title "Cells"
line [format "  %-24s %8s %12s" class count area_um2]
foreach {class label} {cells "standard cells" taps "well taps" spacers "fillers and decaps" macros "macros"} {
  line [format "  %-24s %8d %12.1f" $label [dict get $counts $class] [dict get $areas $class]]
}
line [format "  %-24s %8s %12.1f" "core" "" $core_area]
result placed [expr {![dict get $counts unplaced] && [dict get $counts cells]}] \
  "[dict get $counts cells] standard cells, [dict get $counts unplaced] instances unplaced"

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

# SLVT is held to 32 % of the standard cells
set slvt_limit 0.32

title "Vt mix"
set cell_count [dict get $counts cells]
line "Standard cells by threshold, without well taps (LEF class CORE WELLTAP)"
line "and fillers and decaps (CORE SPACER)."
line [format "  %-6s %8s %8s" vt cells share]
foreach vt {L SL R} {
  line [format "  %-6s %8d %7.2f%%" $vt [dict get $vt_counts $vt] \
    [expr {$cell_count ? 100.0 * [dict get $vt_counts $vt] / $cell_count : 0}]]
}
if {[llength $unknown_vt]} {
  result vt_classes 0 "[llength $unknown_vt] cells of no known threshold: [lrange [lsort -unique $unknown_vt] 0 4]"
}
if {$cell_count} {
  set slvt_share [expr {double([dict get $vt_counts SL]) / $cell_count}]
  result slvt_share [expr {$slvt_share <= $slvt_limit && ![llength $unknown_vt]}] \
    [format "%.2f %% SLVT (%d of %d cells), limit %.0f %%" [expr {100 * $slvt_share}] \
      [dict get $vt_counts SL] $cell_count [expr {100 * $slvt_limit}]]
} else {
  result slvt_share 0 "no standard cells"
}
if {$level eq "top"} {
  line "  The top counts its own cells. Each tile is checked on its own database."
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

title "Utilization"
set cell_area [expr {[dict get $areas cells] + [dict get $areas taps]}]
set cell_utilization [expr {$cell_area / $core_area}]

# The specification gives the tile a starting utilization and no limit after
# placement, and gives the top no figure, so only a level without cells fails.
if {$level eq "tile"} {
  set target [format "%.0f %% at the start of placement, no limit after it" [expr {100 * $start_utilization}]]
} else {
  set target "none given"
}
line "Placed standard cells and well taps, without fillers and decaps, over the core area."
line [format "  %-28s %7.2f %%" "standard cells" [expr {100 * $cell_utilization}]]
if {$level eq "top"} {
  set macro_utilization [expr {($cell_area + [dict get $areas macros]) / $core_area}]
  line [format "  %-28s %7.2f %%" "with tiles and SRAMs" [expr {100 * $macro_utilization}]]
}
line [format "  %-28s %s" "specification" $target]
result utilization [expr {[dict get $counts cells] > 0}] \
  [format "%.1f of %.1f um2, %.2f %%" $cell_area $core_area [expr {100 * $cell_utilization}]]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

if {$level eq "tile"} {
  title "Slices"
  set pitch [expr {[$core dx] / double($slice_count)}]

  for {set j 0} {$j < $slice_count} {incr j} {
    dict set found $j {window_in 0 window_out 0 sum_in 0 sum_out 0}
  }
  set strays {}
  set others {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $window_pattern $name -> j]} {
      set kind window
    } elseif {[regexp $sum_pattern $name -> j]} {
      set kind sum
    } else {
      continue
    }
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend others $name
      continue
    }
    if {$j >= $slice_count} {
      lappend strays "$name (no slice $j)"
      continue
    }
    set box   [$inst getBBox]
    set left  [expr {[$core xMin] + $j * $pitch}]
    set right [expr {$left + $pitch}]
    if {[$inst isPlaced] && [$box xMin] >= $left && [$box xMax] <= $right} {
      dict set found $j ${kind}_in [expr {[dict get $found $j ${kind}_in] + 1}]
      continue
    }
    dict set found $j ${kind}_out [expr {[dict get $found $j ${kind}_out] + 1}]
    if {![$inst isPlaced]} {
      lappend strays "$name unplaced"
    } else {
      lappend strays [format "%s at x %.3f to %.3f um, slice %d spans %.3f to %.3f um" $name \
        [microns [$box xMin]] [microns [$box xMax]] $j [microns $left] [microns $right]]
    }
  }

  line [format "Window (%d a slice) and running-sum (%d a slice) registers in each slice of %.3f um." \
    $window_per_slice $sum_per_slice [microns $pitch]]
  line [format "  %-5s %9s %9s %10s %11s %7s %8s" slice x_um to_um window_in window_out sum_in sum_out]
  set slices_ok [expr {![llength $strays]}]
  for {set j 0} {$j < $slice_count} {incr j} {
    set row   [dict get $found $j]
    set left  [expr {[$core xMin] + $j * $pitch}]
    line [format "  %-5d %9.3f %9.3f %10d %11d %7d %8d" $j [microns $left] [microns [expr {$left + $pitch}]] \
      [dict get $row window_in] [dict get $row window_out] [dict get $row sum_in] [dict get $row sum_out]]
    if {[dict get $row window_in] + [dict get $row window_out] != $window_per_slice ||
        [dict get $row sum_in] + [dict get $row sum_out] != $sum_per_slice} {
      set slices_ok 0
    }
  }
  foreach stray [lrange $strays 0 9] {
    line "  out of slice: $stray"
  }
  if {[llength $others]} {
    line "  not registers, left out: [llength $others], [lrange $others 0 4]"
  }
  set total_window [tcl::mathop::+ {*}[lmap j [dict keys $found] {
    expr {[dict get $found $j window_in] + [dict get $found $j window_out]}
  }]]
  set total_sum [tcl::mathop::+ {*}[lmap j [dict keys $found] {
    expr {[dict get $found $j sum_in] + [dict get $found $j sum_out]}
  }]]
  result slices $slices_ok \
    "$total_window window and $total_sum running-sum registers, [llength $strays] out of their slice"
}

finish
