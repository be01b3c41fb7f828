# ============================================================================
# flat_timing.tcl
# Flat setup and hold for one corner and mode
# ============================================================================

source scripts/flat_design.tcl

set corner  $::env(FLAT_CORNER)
set mode    $::env(SIGNOFF_MODE)
set out_dir $::env(OUT_DIR)

lassign [load_flat_design $corner $out_dir] unloaded_bare unloaded_partial

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# With no constrained path the timer returns an infinite slack, which must
# not pass for a met one.
set failures {}
set figures  {}
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e-6} {
    lappend failures "$check: no constrained path"
    lappend figures - - -
    continue
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  lappend figures [format %.1f $worst] [format %.1f $total] $count
  if {$worst < 0} {
    lappend failures [format "%s: worst slack %.1f ps, total %.1f ps over %d endpoints" $check $worst $total $count]
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
sta::parse_report_path_options report_checks options full 0

set paths ""
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    lappend failures "$check: no path to report"
    continue
  }
  sta::redirect_string_begin
  sta::report_path_ends [lrange $ends 0 4]
  append paths "Worst $check paths\n\n" [sta::redirect_string_end] \n
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set head [format "%-6s %-6s %9s %11s %7s %9s %11s %7s" \
  mode corner setup_wns setup_tns setup_n hold_wns hold_tns hold_n]
set row [format "%-6s %-6s %9s %11s %7s %9s %11s %7s" $mode $corner {*}$figures]

set lines {}
lappend lines "Flat timing, $mode mode, $corner corner, slack in ps"
lappend lines ""
lappend lines "Netlists    $::env(TOP_NETLIST), $::env(TILE_NETLIST)"
lappend lines "Parasitics  $::env(TOP_SPEF), $::env(TILE_SPEF) (-path for each tile)"
lappend lines "Unannotated drivers, none of them loaded: $unloaded_bare, partly: $unloaded_partial"
lappend lines ""
lappend lines "HEAD $head"
lappend lines "ROW  $row"
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines "SESSION COMPLETE"
lappend lines ""
lappend lines $paths

set channel [open $out_dir/${mode}_${corner}.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 end-1] \n]
