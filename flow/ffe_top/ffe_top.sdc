# ============================================================================
# ffe_top.sdc
# Dillonet-FFE top-level constraints, ps and fF
# ============================================================================

# Sign-off reads this file once per mode (func, shift). The flow reads it with
# no mode set and then leaves scan_en free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set ffe_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set ffe_mode $::env(SIGNOFF_MODE)
} else {
    set ffe_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# ctrl_clk is clk divided by two upstream and in phase, so the two clocks share
# their rising edges and are timed together.
if {$ffe_mode eq "shift"} {
    set core_period    5000
    set control_period 5000
} else {
    set core_period    889
    set control_period 1778
}

create_clock -name clk      -period $core_period    [get_ports clk]
create_clock -name ctrl_clk -period $control_period [get_ports ctrl_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The chip may deliver the ctrl_clk edge up to pin_lead ps before or
# pin_lag ps after the clk edge at the pins (integration notes, section 5).
# The crossing paths carry that window as inter-clock uncertainty on top of
# the clocks' own: a late ctrl_clk edge takes setup from ctrl_clk to clk and
# hold from clk to ctrl_clk, an early one the other two.
set pin_lead 20
set pin_lag  20
set_clock_uncertainty -from ctrl_clk -to clk      -setup [expr {25 + $pin_lag}]
set_clock_uncertainty -from ctrl_clk -to clk      -hold  [expr {10 + $pin_lead}]
set_clock_uncertainty -from clk      -to ctrl_clk -setup [expr {25 + $pin_lead}]
set_clock_uncertainty -from clk      -to ctrl_clk -hold  [expr {10 + $pin_lag}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$ffe_mode eq "func"} {
    # Functional mode holds every scan mux and clock-gate test pin off.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$ffe_mode eq "shift"} {
    # Shift mode holds every scan mux on SI and every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The FIFO macro ships only a typical view, so it is derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 4  [get_ports {smp_data[*] smp_valid}]
set_load 10 [get_ports {dec_data[*] dec_valid}]
set_load 10 [get_ports s_axi_*]
set_load 10 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set sample_ports       [get_ports {smp_data[*] smp_valid}]
set decision_ports     [get_ports {dec_data[*] dec_valid}]
set axi_inputs         [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs        [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set control_scan_input  [get_ports {scan_in[17]}]
set control_scan_output [get_ports {scan_out[17]}]

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain <= 16} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is
# built. In shift mode every port is given 1000 ps each way. Scan ports carry
# nothing in functional mode, so there they keep most of the cycle.
source /opt/signoff/sdc.tcl
set core_outside    [at_mean_arrival clk]
set control_outside [at_mean_arrival ctrl_clk]

if {$ffe_mode eq "shift"} {
    set sample_delay   1000
    set decision_delay 1000
    set axi_delay      1000
    set scan_delay     1000
} else {
    set sample_delay   320
    set decision_delay 445
    set axi_delay      800
    set scan_delay     100
}

# clk: samples and decisions
set_input_delay  {*}$core_outside -min 0               $sample_ports
set_input_delay  {*}$core_outside -max $sample_delay   $sample_ports
set_output_delay {*}$core_outside -min 0               $decision_ports
set_output_delay {*}$core_outside -max $decision_delay $decision_ports

# ctrl_clk: AXI4-Lite
set_input_delay  {*}$control_outside -min 0          $axi_inputs
set_input_delay  {*}$control_outside -max $axi_delay $axi_inputs
set_output_delay {*}$control_outside -min 0          $axi_outputs
set_output_delay {*}$control_outside -max $axi_delay $axi_outputs

# Scan chains 0 to 16 run on clk, chain 17 on ctrl_clk
set_input_delay  {*}$core_outside    -min 0           $core_scan_inputs
set_input_delay  {*}$core_outside    -max $scan_delay $core_scan_inputs
set_output_delay {*}$core_outside    -min 0           $core_scan_outputs
set_output_delay {*}$core_outside    -max $scan_delay $core_scan_outputs
set_input_delay  {*}$control_outside -min 0           $control_scan_input
set_input_delay  {*}$control_outside -max $scan_delay $control_scan_input
set_output_delay {*}$control_outside -min 0           $control_scan_output
set_output_delay {*}$control_outside -max $scan_delay $control_scan_output

if {$ffe_mode eq "flow"} {
    set_input_delay {*}$core_outside -min 0           [get_ports scan_en]
    set_input_delay {*}$core_outside -max $scan_delay [get_ports scan_en]
    # scan_en settles between shift and capture, and only shift mode, at
    # 5000 ps, times its setup. The flow keeps its hold check.
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and reach only their two-flop synchronizers.
# Each keeps a bound of one period of its own clock to those flops and no hold
# check, since the synchronizer takes any arrival.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $control_period -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]
