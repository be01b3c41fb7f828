# ============================================================================
# route_detail.tcl
# Top detailed route and filler cells
# ============================================================================

source flow/ffe_top/load.tcl

load_top_stage 5_1_grt

set_routing_layers -signal M2-M7 -clock M5-M7

file mkdir $::env(BUILD_DIR)/reports
# The global route still ends with overflow over the tile array, where the
# first pass left 46,000 markers a third of the way through its first
# iteration. The router stops after its second iteration until that is solved,
# so that the routed top reaches sign-off with its markers counted.
detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -verbose 1 -droute_end_iter 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

place_fill

save_stage 5_2_route
