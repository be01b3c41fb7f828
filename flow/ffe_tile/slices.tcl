# ============================================================================
# slices.tcl
# Window and running-sum registers fixed in their slices
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl

load_stage 2_4_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set pitch [expr {[$core dx] / double($slice_count)}]

# ----------------------------------------------------------------------------
# Registers by slice
# ----------------------------------------------------------------------------

for {set j 0} {$j < $slice_count} {incr j} {
  dict set window $j {}
  dict set sums   $j {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $window_pattern $name -> j]} {
    dict lappend window $j [list $name $inst]
  } elseif {[regexp $sum_pattern $name -> j]} {
    dict lappend sums $j [list $name $inst]
  }
}
for {set j 0} {$j < $slice_count} {incr j} {
  if {[llength [dict get $window $j]] != $window_per_slice || [llength [dict get $sums $j]] != $sum_per_slice} {
    error "slice $j has [llength [dict get $window $j]] window and [llength [dict get $sums $j]] sum registers"
  }
}

# ----------------------------------------------------------------------------
# Rows and the cells already fixed in them
# ----------------------------------------------------------------------------

set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  list [lindex [$row getOrigin] 1] [$row getOrient] [[$row getSite] getHeight]
}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free {y left right} {
  global taken
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A block of registers fills rows upward from the first, a few to a row and
# spread over the slice width. It returns the bottom and top of the block.
proc place_block {registers left right first_row} {
  global rows taken site_width flops_per_row core
  set row_index $first_row
  set used {}
  while {[llength $registers]} {
    if {$row_index >= [llength $rows]} {
      error "no room for [llength $registers] registers in \[$left $right\]"
    }
    lassign [lindex $rows $row_index] y orient
    for {set slot 0} {$slot < $flops_per_row && [llength $registers]} {incr slot} {
      set inst  [lindex $registers 0 1]
      set width [[$inst getMaster] getWidth]
      set x [expr {$left + ($slot + 0.5) * ($right - $left) / $flops_per_row - $width / 2}]
      set x [expr {[$core xMin] + int(round(($x - [$core xMin]) / double($site_width))) * $site_width}]
      if {$x < $left || $x + $width > $right || ![is_free $y $x [expr {$x + $width}]]} continue
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set registers [lrange $registers 1 end]
      lappend used $y
    }
    incr row_index
  }
  return [list [lindex $used 0] [expr {[lindex $used end] + [lindex $rows 0 2]}]]
}

# The window block sits across the middle of the core, where the rotator
# spreads its samples. The running-sum block sits higher, near the north
# pins that it drives, because the adder ahead of it has the larger share of
# the cycle. FIRM status keeps the placers and repair from moving either
# block, so every register stays in its slice to the end.
proc first_row {count height} {
  global rows flops_per_row
  set block_rows [expr {($count + $flops_per_row - 1) / $flops_per_row}]
  return [expr {int($height * [llength $rows]) - $block_rows / 2}]
}

set report [format "%-6s %9s %9s %7s %5s %9s %9s %9s %9s\n" \
  slice x_um to_um window sum window_y to_um sum_y to_um]
for {set j 0} {$j < $slice_count} {incr j} {
  set left  [expr {int(ceil([$core xMin] + $j * $pitch))}]
  set right [expr {int(floor([$core xMin] + ($j + 1) * $pitch))}]
  set window_span [place_block [lsort -index 0 [dict get $window $j]] $left $right \
    [first_row $window_per_slice $window_height]]
  set sum_span [place_block [lsort -index 0 [dict get $sums $j]] $left $right \
    [first_row $sum_per_slice $sum_height]]
  append report [format "%-6d %9.3f %9.3f %7d %5d %9.3f %9.3f %9.3f %9.3f\n" $j \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
    [llength [dict get $window $j]] [llength [dict get $sums $j]] \
    {*}[lmap value [concat $window_span $sum_span] {expr {$value / double($dbu)}}]]
}

write_report slices.rpt $report
puts $report

save_stage 2_5_slices
