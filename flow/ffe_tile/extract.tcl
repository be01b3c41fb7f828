# ============================================================================
# extract.tcl
# Parasitics of a routed tile stage
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl

# The database is not saved here, because extraction drops the router's
# patches.
set stage $::env(EXTRACT_STAGE)
load_stage $stage
check_cut_resistance
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/$stage.spef
