# ============================================================================
# final.tcl
# Final database, DEF, netlist and parasitics of the routed tile
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl

load_stage_corners 5_3_eco

set build $::env(BUILD_DIR)

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

check_cut_resistance
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set slacks [corner_slacks]
puts "routed, extracted\n$slacks"

utl::teeStringBegin
report_clock_latency -include_internal_latency
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
set paths [utl::teeStringEnd]
write_report final.rpt "$slacks\n$paths"
