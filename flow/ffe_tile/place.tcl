# ============================================================================
# place.tcl
# Timing-driven global placement around the slices
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl

load_stage 2_5_slices

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Synthesis buffers are removed, and every port gets a buffer beside its pin.
remove_buffers
buffer_ports

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place_gp
