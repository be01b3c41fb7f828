# ============================================================================
# pdn.tcl
# Top power grid, M1 to M9
# ============================================================================

source flow/ffe_top/load.tcl

read_db [stage_path 2_3_macros]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and the M5 and M6 mesh feed the standard cells. M7 joins M6 to the
# M8 and M9 straps, which span the die and carry the supply from the bumps.
# M8 and M9 carry no signals, so their straps are as wide as the layers
# allow (2.0 um) at the least spacing for that width (1.0 um): each rail
# covers a third of both layers. With 1.6 um straps at a 12 um pitch and M7
# at 10.8 um, the first routed top dropped 4.2% on VDD and 7.0% on VSS,
# against 2%. The bump plan in signoff/ffe_top.toml (scripts/bumps.py)
# follows these straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16  -offset 1.500
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.40  -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 3.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 3.000

# Default V6 and V8 arrays break the deck's cut spacing, so both are given
# a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Tiles have their supply pins on M6, under the top's M7 straps.
define_pdn_grid -macro -cells ffe_tile -name tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# FIFO macros have theirs on M4, under the core grid's M5 straps.
define_pdn_grid -macro -cells fakeregfile_64x64 -name fifo -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid fifo -layers {M4 M5}

pdngen

# The grid's vertical M5 VDD stripes would end on the M6 stripe 0.128 um
# outside each tile, under the tiles' M5 sum pins, where the router of the
# first routed top kept all of its last 496 markers and LVS found a short.
# They are cut back before any signal is placed.
source flow/ffe_top/supply_stubs.tcl
trim_supply_stubs

save_stage 2_4_pdn
