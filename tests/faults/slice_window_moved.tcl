# ============================================================================
# slice_window_moved.tcl
# Deliberate test bug: one window register out of its slice
# ============================================================================

source flow/ffe_tile/settings.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set pitch [expr {[$core dx] / double($slice_count)}]

# First window register of symbol 5
set registers {}
foreach inst [$block getInsts] {
  if {[regexp $window_pattern [$inst getName] -> j] && $j == 5} {
    lappend registers [list [$inst getName] $inst]
  }
}
if {![llength $registers]} {
  error "no window register of symbol 5"
}
lassign [lindex [lsort -index 0 $registers] 0] name inst

# Six slices east in the same row. The move leaves an overlap, which the
# slice check does not look at.
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] + int(round(6 * $pitch))}] [$box yMin]

write_db $::env(FAULT_ODB)
set channel [open $::env(FAULT_REGISTER) w]
puts $channel $name
close $channel
puts "moved $name by [expr {round(6 * $pitch)}] dbu"
