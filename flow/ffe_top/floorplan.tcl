# ============================================================================
# floorplan.tcl
# Top outline, rows and tracks
# ============================================================================

source flow/ffe_top/load.tcl

read_top_lefs
read_top_libraries
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design ffe_top
read_checked_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set outline [top_outline]
set die_w   [dict get $outline die_w]
set die_h   [dict get $outline die_h]
set margin  [dict get $outline core_margin]

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]] \
    -site      asap7sc7p5t

source $kit_dir/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, array at %.3f %.3f" \
    $die_w $die_h [dict get $outline tile_w] [dict get $outline tile_h] \
    [dict get $outline array_x] [dict get $outline array_y]]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell per constant, whose net would span the die.
# Each load gets its own, which global placement then puts beside it.
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

save_stage 2_1_floorplan
