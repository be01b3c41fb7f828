# ============================================================================
# pdn.tcl
# Rails, slice straps and M6 supply pins
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl

load_stage 2_2_pins

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# One VDD and VSS pair of M5 straps runs up the middle of every slice. The M6
# straps are the tile's supply pins, which the top reaches from above.
set slice_pitch [expr {[$core dx] / double($dbu) / $slice_count}]
set strap_space 0.072
set pair_offset [expr {$slice_pitch / 2 - $vertical_strap_width - $strap_space / 2}]

define_pdn_grid -name tile -voltage_domains CORE -pins $power_pin_layer

add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer $vertical_strap_layer -width $vertical_strap_width \
  -spacing $strap_space -pitch $slice_pitch -offset $pair_offset
add_pdn_stripe -grid tile -layer $horizontal_strap_layer -width $horizontal_strap_width \
  -spacing 0.096 -pitch $horizontal_strap_pitch -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $vertical_strap_layer]
add_pdn_connect -grid tile -layers [list $vertical_strap_layer $horizontal_strap_layer]

pdngen

save_stage 2_3_pdn
