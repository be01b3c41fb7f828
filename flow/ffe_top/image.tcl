# ============================================================================
# image.tcl
# Layout picture of the placed top
# ============================================================================

source flow/ffe_top/load.tcl

read_db [stage_path 3_1_place_gp]

# Standard cells are below a pixel at this width, so the picture shows the
# placement density map, and the supply wires are left out.
save_image -width 1200 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Placement Density} true} \
    runs/ffe_top_placed.png
