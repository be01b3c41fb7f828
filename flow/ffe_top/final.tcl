# ============================================================================
# final.tcl
# Final top database, DEF, netlist and parasitics
# ============================================================================

source flow/ffe_top/load.tcl

# The final database comes from the ECO stage. FINAL_SOURCE=5_2_route
# builds it from the routed database before the ECO, for a sign-off run of
# the route alone.
set source_stage 5_3_eco
if {[info exists ::env(FINAL_SOURCE)] && $::env(FINAL_SOURCE) ne ""} {
    set source_stage $::env(FINAL_SOURCE)
}
puts "final database from $source_stage"
load_top_stage_corners $source_stage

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
# The port budgets are measured again on the extracted tree (flow/ffe_top/
# eco.tcl gives the reason)
read_checked_sdc $::env(SDC_FILE)
set slacks [corner_slacks]
puts "routed, extracted\n$slacks"

utl::teeStringBegin
report_clock_latency -include_internal_latency
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
set paths [utl::teeStringEnd]
write_report final.rpt "$slacks\n$paths"
