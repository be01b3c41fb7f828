# ============================================================================
# settings.tcl
# Physical settings of the ffe_tile stages
# ============================================================================

set design_name           ffe_tile

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Start utilization counts every flop at the area of its scan twin
set start_utilization     0.58
set aspect_ratio          2.0
set core_margin           1.08
set slice_count           24

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set south_pins            sum_in_data
set north_pins            sum_out_data
set symbol_bits           18
set long_edge_layer       M5
set short_edge_layer      M4
set long_edge_pin_size    {0.024 0.192}
set short_edge_pin_size   {0.192 0.024}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width            0.018
set vertical_strap_layer  M5
set vertical_strap_width  0.120
set horizontal_strap_layer M6
set horizontal_strap_width 0.288
set horizontal_strap_pitch 5.4
set power_pin_layer       M6

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Register names as synthesis leaves them, with the symbol as the first
# number. The database keeps a backslash ahead of each bracket.
set window_pattern        {^window/slice\\?\[([0-9]+)\\?\]\.row[0-4]}
set sum_pattern           {^adder/slice\\?\[([0-9]+)\\?\]\.running_sum}
set window_per_slice      30
set sum_per_slice         18
set flops_per_row         3

# Centre of each register block, as a fraction of the core height
set window_height         0.50
set sum_height            0.85

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set place_density         0.70
set min_routing_layer     M2
set max_routing_layer     M6
set tap_distance          25

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Clock insertion allowed inside the tile, in ps
set insertion_budget      270
