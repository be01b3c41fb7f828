# ============================================================================
# pins.tcl
# Running sum on the long edges, the rest west
# ============================================================================

source flow/common/asap7.tcl
source flow/ffe_tile/settings.tcl

load_stage 2_1_floorplan
suppress_message PPL 70

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Bits of one port in ascending order
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set full [$bterm getName]
    if {$full eq $name} {
      lappend bits [list 0 $full]
    } elseif {[string first "$name\[" $full] == 0 && [regexp {\[([0-9]+)\]$} $full -> index]} {
      lappend bits [list $index $full]
    }
  }
  if {![llength $bits]} {
    error "port $name not found"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Nearest track of a layer, from the track grid of the stage before
proc snap_to_track {layer axis value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    set origin [microns [lindex [$grid getGridPatternX 0] 0]]
    set step   [microns [lindex [$grid getGridPatternX 0] 2]]
  } else {
    set origin [microns [lindex [$grid getGridPatternY 0] 0]]
    set step   [microns [lindex [$grid getGridPatternY 0] 2]]
  }
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Long edges
# ----------------------------------------------------------------------------

# The bits of symbol j sit at the same x on both edges, spread evenly over
# slice j, so that the sum runs straight through the tile.
set core_left   [microns [$core xMin]]
set slice_pitch [expr {[microns [$core dx]] / $slice_count}]
set die_top     [microns [$die yMax]]

foreach {name y} [list $south_pins 0 $north_pins $die_top] {
  set bits [port_bits $name]
  if {[llength $bits] != $slice_count * $symbol_bits} {
    error "$name has [llength $bits] bits"
  }
  set index 0
  foreach bit $bits {
    set symbol   [expr {$index / $symbol_bits}]
    set position [expr {$index % $symbol_bits}]
    set x [expr {$core_left + ($symbol + ($position + 0.5) / $symbol_bits) * $slice_pitch}]
    place_pin -pin_name $bit -layer $long_edge_layer \
      -location [list [snap_to_track $long_edge_layer x $x] $y] \
      -pin_size $long_edge_pin_size -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# South to north: cluster row, clock and reset near the middle, then error
# signs, configuration, tap readback and scan.
set west_order {
  row_data row_valid clk rst_n err_sign err_valid
  cfg_enable cfg_adapt cfg_mu cfg_offset cfg_history_depth
  cfg_tap_write cfg_tap_clear cfg_tap_select cfg_tap_data cfg_step
  tap_data scan_en scan_in scan_out
}
set west_bits {}
foreach name $west_order {
  lappend west_bits {*}[port_bits $name]
}

set bottom [microns [$core yMin]]
set step   [expr {[microns [$core dy]] / [llength $west_bits]}]
set index  0
foreach bit $west_bits {
  set y [expr {$bottom + ($index + 0.5) * $step}]
  place_pin -pin_name $bit -layer $short_edge_layer \
    -location [list 0 [snap_to_track $short_edge_layer y $y]] \
    -pin_size $short_edge_pin_size -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------------
# Every signal pin placed
# ----------------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins not placed: [join $missing]"
}

save_stage 2_2_pins
