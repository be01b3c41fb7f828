# ============================================================================
# slice_check.tcl
# Window and running-sum registers against their slices
# ============================================================================

source flow/ffe_tile/settings.tcl

set failures 0
set text     ""

proc line {message} {
  global text
  puts $message
  append text $message "\n"
}

proc result {name passed detail} {
  global failures
  line [format "%-5s %-10s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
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

# Every stop goes through here, so an early one still leaves its reason, a
# FAIL and the verdict in the report.
proc finish {} {
  global failures text report
  title Verdict
  line [expr {$failures ? "SLICE CHECK FAIL ($failures)" : "SLICE CHECK PASS"}]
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

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set report   [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/slice_check/slice_check.rpt"}]

title Database
line "  database  $database"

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
if {[$block getName] ne $design_name} {
  give_up database "the block is [$block getName], not $design_name"
}

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  give_up database "the block has no core area"
}
set pitch [expr {[$core dx] / double($slice_count)}]

line "  block     [$block getName]"
line [format "  core      x %.3f to %.3f um, y %.3f to %.3f um" \
  [microns [$core xMin]] [microns [$core xMax]] [microns [$core yMin]] [microns [$core yMax]]]
line [format "  pitch     %.3f um (%.3f um / %d)" [microns $pitch] [microns [$core dx]] $slice_count]

# ----------------------------------------------------------------------------
# Registers by symbol
# ----------------------------------------------------------------------------

# A name that has the form of a slice register but no symbol number in it
# still counts as one, so that a renamed register fails instead of dropping
# out of the count.
set patterns {}
foreach {kind pattern} [list window $window_pattern sum $sum_pattern] {
  lappend patterns $kind $pattern [string map {([0-9]+) ([^.]*)} $pattern]
}

for {set j 0} {$j < $slice_count} {incr j} {
  dict set found $j {window_in 0 window_out 0 sum_in 0 sum_out 0}
}
set strays    {}
set unparsed  {}
set others    {}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind ""
  foreach {candidate pattern loose} $patterns {
    if {[regexp $pattern $name -> symbol]} {
      set kind $candidate
      break
    }
    if {[regexp $loose $name]} {
      set kind $candidate
      set symbol ""
      break
    }
  }
  if {$kind eq ""} continue

  if {![[$inst getMaster] isSequential]} {
    lappend others $name
    continue
  }
  if {[scan $symbol %d j] != 1 || $j < 0 || $j >= $slice_count} {
    lappend unparsed $name
    continue
  }

  set box   [$inst getBBox]
  set left  [expr {[$core xMin] + $j * $pitch}]
  set right [expr {$left + $pitch}]
  if {[$inst isPlaced] && [$box xMin] >= $left && [$box xMax] <= $right &&
      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
    dict set found $j ${kind}_in [expr {[dict get $found $j ${kind}_in] + 1}]
    continue
  }
  dict set found $j ${kind}_out [expr {[dict get $found $j ${kind}_out] + 1}]
  if {[$inst isPlaced]} {
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set lies_in [expr {int(floor(($center - [$core xMin]) / $pitch))}]
    lappend strays [list $name $kind [microns [$box xMin]] [microns [$box xMax]] $j $lies_in]
  } else {
    lappend strays [list $name $kind - - $j unplaced]
  }
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

title Slices
line [format "  Slice boxes span the core height, y %.3f to %.3f um." \
  [microns [$core yMin]] [microns [$core yMax]]]
line ""
line [format "  %-5s %9s %9s %10s %11s %7s %8s" slice x_um to_um window_in window_out sum_in sum_out]

set totals {window_in 0 window_out 0 sum_in 0 sum_out 0}
set empty  {}
set counts {}
for {set j 0} {$j < $slice_count} {incr j} {
  set row  [dict get $found $j]
  set left [expr {[$core xMin] + $j * $pitch}]
  line [format "  %-5d %9.3f %9.3f %10d %11d %7d %8d" $j [microns $left] [microns [expr {$left + $pitch}]] \
    {*}[dict values $row]]
  dict for {column value} $row {
    dict incr totals $column $value
  }
  set window [expr {[dict get $row window_in] + [dict get $row window_out]}]
  set sum    [expr {[dict get $row sum_in] + [dict get $row sum_out]}]
  if {$window + $sum == 0} {
    lappend empty $j
  } elseif {$window != $window_per_slice || $sum != $sum_per_slice} {
    lappend counts "$j ($window window, $sum sum)"
  }
}
line [format "  %-5s %9s %9s %10d %11d %7d %8d" total "" "" {*}[dict values $totals]]

# ----------------------------------------------------------------------------
# Out of slice
# ----------------------------------------------------------------------------

# A database from before the slice stage puts every register here, so the
# list is cut at 100 lines.
set listed 100

title "Out of slice"
if {[llength $strays]} {
  line [format "  %-46s %-6s %9s %9s %5s %8s" register kind x_um to_um slice lies_in]
  foreach stray [lrange $strays 0 [expr {$listed - 1}]] {
    lassign $stray name kind left right j lies_in
    if {$left eq "-"} {
      line [format "  %-46s %-6s %9s %9s %5d %8s" $name $kind - - $j $lies_in]
    } else {
      line [format "  %-46s %-6s %9.3f %9.3f %5d %8d" $name $kind $left $right $j $lies_in]
    }
  }
  if {[llength $strays] > $listed} {
    line "  and [expr {[llength $strays] - $listed}] more"
  }
} else {
  line "  none"
}
foreach name [lrange $unparsed 0 [expr {$listed - 1}]] {
  line "  no symbol: $name"
}
if {[llength $unparsed] > $listed} {
  line "  and [expr {[llength $unparsed] - $listed}] more without a symbol"
}
if {[llength $others]} {
  line "  left out, not registers: [llength $others], [join [lrange $others 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

title Results
set registers [tcl::mathop::+ {*}[dict values $totals]]
set outside   [expr {[dict get $totals window_out] + [dict get $totals sum_out]}]
result names [expr {![llength $unparsed]}] \
  "[llength $unparsed] slice registers without a symbol from 0 to [expr {$slice_count - 1}][expr {[llength $unparsed] ? ", first [join [lrange $unparsed 0 2] {, }]" : ""}]"
result occupied [expr {![llength $empty]}] \
  "[expr {$slice_count - [llength $empty]}] of $slice_count slices hold registers[expr {[llength $empty] ? ", empty: $empty" : ""}]"
result counts [expr {![llength $counts]}] \
  "$window_per_slice window and $sum_per_slice running-sum registers wanted in each slice[expr {[llength $counts] ? ", off in [join [lrange $counts 0 4] {, }]" : ""}]"
result placement [expr {$registers > 0 && !$outside}] \
  "[expr {$registers - $outside}] of $registers registers in their slice, $outside outside"

finish
