# ============================================================================
# floorplan.tcl
# Tile outline, rows, tracks and taps
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl

read_kit_libraries slow
read_kit_lefs
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $design_name
read_checked_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Start area
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set start_area 0.0
set flops 0
set cells [llength [$block getInsts]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    incr flops
  }
  set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is exactly twice as wide as high. Its height grows in steps of one
# row, from below the square-root estimate, until the core inside the margin
# holds the start area.
set site        [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set core_target [expr {$start_area / $start_utilization}]

set rows [expr {int(sqrt($core_target / $aspect_ratio) / $row_height) - 10}]
while 1 {
  set die_height [expr {$rows * $row_height + 2 * $core_margin}]
  set die_width  [expr {$aspect_ratio * $die_height}]
  set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
  if {$core_width * $rows * $row_height >= $core_target} break
  incr rows
}
set core_right [expr {$core_margin + $core_width}]
set core_top   [expr {$core_margin + $rows * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]

source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

# Later stages and the floorplan check read the start area from the database
odb::dbDoubleProperty_create $block start_area_um2 $start_area

set core_area [expr {$core_width * $rows * $row_height}]
write_report floorplan.rpt [format \
  "cells            %d\nflops            %d\nstart area um2   %.1f\ndie um           %.3f x %.3f\ncore um          %.3f x %.3f\nrows             %d\nutilization      %.4f\n" \
  $cells $flops $start_area $die_width $die_height \
  $core_width [expr {$rows * $row_height}] $rows [expr {$start_area / $core_area}]]
puts [exec cat $::env(BUILD_DIR)/reports/floorplan.rpt]

save_stage 2_1_floorplan
