# ============================================================================
# image.tcl
# Layout picture of the top, placed or routed
# ============================================================================

source flow/ffe_top/load.tcl

set stage $::env(IMAGE_STAGE)
read_db [stage_path $stage]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Standard cells are below a pixel at this width, so the placed picture
# shows the placement density map. The routed picture shows the signal
# wires, with fill cells left out.
if {$stage eq "3_1_place_gp"} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 1200 [file normalize runs/ffe_top_placed.png]
} else {
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
    set name ffe_top_$stage
    # IMAGE_AREA {x0 y0 x1 y1} in um shows a detail
    if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
        set area $::env(IMAGE_AREA)
        set name ${name}_detail
    }
    save_image -area $area -width 1200 [file normalize $::env(BUILD_DIR)/$name.png]
}
