# ============================================================================
# timing.tcl
# Placed repair, legality, supply and timing checks
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl

load_stage 3_1_place_gp

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

global_connect

set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins unconnected: [lrange $floating 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clocks are ideal with no latency before the tree, so the port delays count
# from the clock edge at the registers, which is the mean arrival then.
estimate_parasitics -placement
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set worst   [sta::worst_slack -max]
set total   [sta::total_negative_slack -max]
set failing [sta::endpoint_violation_count max]

set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

set summary [format \
  "corner              slow (SS 0.63 V 100 C)\nclock               ideal, no latency\nworst setup slack   %.1f ps\ntotal negative      %.1f ps\nfailing endpoints   %d\ncells               %d\nSLVT cells          %.1f %%\ncell area           %.1f um2\nutilization         %.1f %%\n" \
  $worst $total $failing $cells [expr {100.0 * $slvt / $cells}] $area [expr {100.0 * $area / $core_area}]]
puts $summary

utl::teeStringBegin
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set paths [utl::teeStringEnd]

write_report timing.rpt "$summary\n$paths"

save_stage 3_2_place_timed
