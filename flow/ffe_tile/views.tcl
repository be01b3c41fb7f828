# ============================================================================
# views.tcl
# Abstract and timing model of the tile
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set views  $::env(VIEW_DIR)
file mkdir $views

# The constraints are read without drivers, and this session loads one
# corner only, since a second corner would lend its clock-to-output to both.
# The placed tile has no tree yet, so its insertion budget stands in for it.
set ::timing_model_view 1
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  load_stage $stage $corner
  read_spef $::env(BUILD_DIR)/6_final.spef
} else {
  load_stage $stage $corner
  set_clock_latency $insertion_budget [get_clocks clk]
  estimate_parasitics -placement
}

# The top derates the tile's arcs itself
set_timing_derate -early 1.0
set_timing_derate -late  1.0

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $views/${design_name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
}
