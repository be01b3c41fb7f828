# ============================================================================
# views.tcl
# Abstract and timing model of the placed tile
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(BUILD_DIR)/views
file mkdir $views

# The constraints are read without drivers, and this session loads one
# corner only, since a second corner would lend its clock-to-output to both.
set ::timing_model_view 1
load_stage 3_2_place_timed $corner

# The top derates the tile's arcs itself
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# Until the tile has its own tree, its insertion budget stands in for it
set_clock_latency $insertion_budget [get_clocks clk]

estimate_parasitics -placement
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $views/${design_name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
}
