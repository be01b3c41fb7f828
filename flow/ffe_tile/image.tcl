# ============================================================================
# image.tcl
# Layout picture of the tile
# ============================================================================

source flow/ffe_tile/settings.tcl

set stage $::env(IMAGE_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb

# Slice registers stand out from the logic placed around them
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $window_pattern $name]} {
    gui::highlight_inst $name 2
  } elseif {[regexp $sum_pattern $name]} {
    gui::highlight_inst $name 4
  }
}

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 900 [file normalize $::env(BUILD_DIR)/ffe_tile_$stage.png]
