# ============================================================================
# views_sdc.tcl
# Constraints of one mode from a final database
# ============================================================================

source flow/common/asap7.tcl

set mode  $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set build $::env(BUILD_DIR)
file mkdir $views

read_kit_libraries slow
if {[info exists ::env(VIEW_LIBERTY)]} {
  foreach file $::env(VIEW_LIBERTY) {
    read_liberty $file
  }
}
read_db $build/6_final.odb

# The port budgets count from the register nearest the mean clock arrival,
# so the parasitics are read ahead of the SDC.
read_spef $build/6_final.spef
set ::clock_tree_built 1

# The flow's own mode is the SDC read with no mode set
if {$mode eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $mode
}
read_checked_sdc $::env(SDC_FILE)

set design [[ord::get_db_block] getName]
write_sdc -no_timestamp $views/${design}_$mode.sdc
