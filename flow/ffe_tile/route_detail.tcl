# ============================================================================
# route_detail.tcl
# Detailed route and filler cells
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl

load_stage 5_1_grt

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

file mkdir $::env(BUILD_DIR)/reports
detailed_route \
  -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

place_fill

check_antennas -report_file $::env(BUILD_DIR)/reports/antenna.rpt

save_stage 5_2_route
