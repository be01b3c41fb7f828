# ============================================================================
# place.tcl
# Timing-driven global placement around the slices
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl
source flow/common/scan.tcl

load_stage 2_5_slices

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Synthesis buffers are removed, and every port gets a buffer beside its pin.
remove_buffers
buffer_ports

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Four chains by location, one horizontal band each, stitched on the global
# placement so that repair and legalization see the scan nets. SDFH has only
# QN, so every stage inverts.
set lengths [stitch_by_bands 4 scan_in scan_out]
set text ""
for {set chain 0} {$chain < 4} {incr chain} {
  append text [format "chain %d  %d flip-flops\n" $chain [lindex $lengths $chain]]
}
write_report chains.rpt $text
puts $text
if {[tcl::mathop::+ {*}$lengths] != [llength [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] SDFH*]]} {
  error "not every scan flip-flop is on a chain"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place_gp
