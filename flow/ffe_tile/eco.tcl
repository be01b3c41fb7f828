# ============================================================================
# eco.tcl
# Setup and hold repair on the routed, extracted tile
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl

load_stage_corners 5_2_route

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The global router's estimate came out about 25 ps short of extraction on
# the long coefficient nets, so the repair here works on the extracted
# parasitics of the routed tile.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/5_2_route.spef
}
puts "routed, extracted\n[corner_slacks]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getMaster]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

remove_fillers
set before [net_pins]
global_route -start_incremental

# Liberty's slew limit binds at the typical and fast corners too, which the
# margin covers.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12 -allow_setup_violations
detailed_placement
puts "repaired, before routing\n[corner_slacks]"

# Nets whose pins were resized, moved or reconnected lose their wires, so
# that the router routes them again.
set after   [net_pins]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "nets rerouted: $touched"

global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/reports/eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

place_fill

save_stage 5_3_eco
