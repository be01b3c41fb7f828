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

set fill_cells {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

check_antennas -report_file $::env(BUILD_DIR)/reports/antenna.rpt

save_stage 5_2_route
