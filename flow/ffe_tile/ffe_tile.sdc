# ============================================================================
# ffe_tile.sdc
# Tile clock, port budgets and test modes
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off sets SIGNOFF_MODE to func or shift. The implementation flow leaves
# it unset and times the functional period with scan_en free, so that the
# scan enable and shift paths are repaired at the faster clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
set period [dict get {flow 889 func 889 shift 5000} $mode]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test modes
# ----------------------------------------------------------------------------

# Scan enable is held low in functional mode and high in shift mode, which
# selects the scan input of every flop and opens the four clock gates.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set foot_inputs  [get_ports {row_* err_* cfg_* rst_n scan_en}]
set chain_inputs [get_ports {sum_in_data* scan_in*}]
set outputs      [get_ports {sum_out_data* tap_data* scan_out*}]

# Timing models are written without drivers, because write_timing_model adds
# the driver's delay to every arc of the clock pin.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $foot_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $chain_inputs
}
set_load 5 $outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set input_late  3000
  set chain_late  3000
  set output_late 3000
} else {
  set input_late  300
  set chain_late  300
  set output_late 714
}

set_input_delay  {*}$outside -max $input_late  $foot_inputs
set_input_delay  {*}$outside -min 0            $foot_inputs
set_input_delay  {*}$outside -max $chain_late  $chain_inputs
set_input_delay  {*}$outside -min 0            $chain_inputs
set_output_delay {*}$outside -max $output_late $outputs
set_output_delay {*}$outside -min 0            $outputs
