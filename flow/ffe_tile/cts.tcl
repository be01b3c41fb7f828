# ============================================================================
# cts.tcl
# Clock tree, then setup and hold repair on the propagated clock
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl

load_stage_corners 3_2_place_timed

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_clock_rc

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The RTL's clock gates are the RVT ICGx1. Each drives a few hundred clock
# pins through its subtree, so it becomes the SLVT ICGx4, which has the same
# pins and takes about half the delay.
set db [ord::get_db]
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set swapped_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped_gates
  }
}
puts "clock gates swapped: $swapped_gates"
detailed_placement

# The four clock gates sit under the root, so the tree balances the gated
# branches against each other, all within the tile's insertion budget.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

set_placement_padding -global -left 0 -right 0
detailed_placement

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

# The constraints are read again, so that the port budgets count from the
# tree's mean arrival at the registers.
read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement
puts "before repair\n[corner_slacks]"

repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
set slacks [corner_slacks]
puts "after repair\n$slacks"

utl::teeStringBegin
report_clock_latency -include_internal_latency
report_clock_skew
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
set paths [utl::teeStringEnd]
write_report cts.rpt "$slacks\n$paths"

save_stage 4_cts
