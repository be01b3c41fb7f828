# ============================================================================
# synth.tcl
# Yosys mapping with clock gates ahead of flops
# ============================================================================

# The ORFS preamble defines the library, dont_use and ABC arguments
source $::env(SCRIPTS_DIR)/synth_preamble.tcl

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Coarse synthesis
# ----------------------------------------------------------------------------

set synth_args [env_var_or_empty SYNTH_ARGS]
if {[env_var_exists_and_non_empty SYNTH_OPERATIONS_ARGS]} {
  lappend synth_args {*}$::env(SYNTH_OPERATIONS_ARGS)
} else {
  lappend synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
}

if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# Register cells take the name of the register they hold
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A gate is shared by every register on one enable. SE is tied low here and
# joined to scan_en by the scan stage.
if {[env_var_exists_and_non_empty SYNTH_CLOCK_GATE_CELL]} {
  clockgate -pos $::env(SYNTH_CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size [expr {[env_var_exists_and_non_empty SYNTH_CLOCK_GATE_MIN] ? $::env(SYNTH_CLOCK_GATE_MIN) : 4}]
}

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
