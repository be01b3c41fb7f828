# ============================================================================
# views.tcl
# Timing model of the top at one corner
# ============================================================================

source flow/ffe_top/load.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set build  $::env(BUILD_DIR)
file mkdir $views

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, since a second corner
# would lend its clock-to-output to both. The FIFO macro has only a typical
# view, which the SDC derates by 10% at every corner.
read_kit_libraries $corner
read_liberty $kit_lib_dir/fakeregfile_64x64.lib
read_liberty $::env(TILE_VIEWS)/ffe_tile_$corner.lib
read_db $build/6_final.odb

# write_timing_model adds an input's driving cell to every arc from that
# input, the clock pins' included, so the SDC is read without its
# set_driving_cell.
set channel [open $::env(SDC_FILE)]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set channel [file tempfile model_sdc .sdc]
puts $channel $constraints
close $channel

set ::clock_tree_built 1
read_checked_sdc $model_sdc
file delete $model_sdc
read_spef $build/6_final.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The chip applies its own OCV derates. The FIFO macro keeps its 10%,
# which is set on the library cell.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

write_timing_model -library_name ffe_top_$corner -cell_name ffe_top \
    $views/ffe_top_$corner.lib
