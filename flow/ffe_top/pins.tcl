# ============================================================================
# pins.tcl
# Top pin placement by interface and edge
# ============================================================================

source flow/ffe_top/load.tcl

read_db [stage_path 2_1_floorplan]

set outline [top_outline]
set die_w   [dict get $outline die_w]
set die_h   [dict get $outline die_h]
set array_x [dict get $outline array_x]
set array_w [dict get $outline array_w]

# Pins of one group are spread evenly, in the given order, between two points
# of one edge. West and east pins sit on M4, north and south pins on M5.
proc spread_pins {names edge from to} {
    global die_w die_h
    set count [llength $names]
    set step  [expr {($to - $from) / max($count, 1)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set layer M4; set location [list 0 $along];      set size {0.24 0.024} }
            east  { set layer M4; set location [list $die_w $along]; set size {0.24 0.024} }
            south { set layer M5; set location [list $along 0];      set size {0.024 0.24} }
            north { set layer M5; set location [list $along $die_h]; set size {0.024 0.24} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        incr index
    }
}

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ----------------------------------------------------------------------------
# West: samples
# ----------------------------------------------------------------------------

spread_pins [concat [bus_bits smp_data 144] smp_valid] west 5 [expr {$die_h - 5}]

# ----------------------------------------------------------------------------
# East: decisions
# ----------------------------------------------------------------------------

spread_pins [concat [bus_bits dec_data 192] dec_valid] east 5 [expr {$die_h - 5}]

# ----------------------------------------------------------------------------
# North: AXI4-Lite, over the register file
# ----------------------------------------------------------------------------

set axi_pins [concat \
    [bus_bits s_axi_awaddr 12] s_axi_awvalid s_axi_awready \
    [bus_bits s_axi_wdata 32] [bus_bits s_axi_wstrb 4] s_axi_wvalid s_axi_wready \
    [bus_bits s_axi_bresp 2] s_axi_bvalid s_axi_bready \
    [bus_bits s_axi_araddr 12] s_axi_arvalid s_axi_arready \
    [bus_bits s_axi_rdata 32] [bus_bits s_axi_rresp 2] s_axi_rvalid s_axi_rready]
spread_pins $axi_pins north $array_x [expr {$array_x + $array_w}]

# ----------------------------------------------------------------------------
# South: clocks, resets and scan, near the middle
# ----------------------------------------------------------------------------

# The clocks take the two middle places, with resets and scan on either side.
set middle      [expr {$die_w / 2}]
set south_west  [concat [lreverse [bus_bits scan_in 18]] scan_en rst_n clk]
set south_east  [concat ctrl_clk ctrl_rst_n [bus_bits scan_out 18]]
spread_pins $south_west south [expr {$middle - 2.0 * [llength $south_west]}] $middle
spread_pins $south_east south $middle [expr {$middle + 2.0 * [llength $south_east]}]

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins left unplaced: $unplaced"
}

save_stage 2_2_pins
