# ============================================================================
# views_netlist.tcl
# Logic and physical netlists of a final database
# ============================================================================

set views $::env(VIEW_DIR)
file mkdir $views

read_db $::env(BUILD_DIR)/6_final.odb
set design [[ord::get_db_block] getName]

# Fillers, decaps and well taps carry no logic
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
puts "physical-only cells: [lsort $physical_cells]"

write_verilog -include_pwr_gnd $views/${design}_physical.v
write_verilog -remove_cells $physical_cells $views/$design.v
