# ============================================================================
# config.mk
# ORFS synthesis settings for ffe_tile
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR      ?= $(PROJECT_ROOT)/rtl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME          = ffe_tile
export DESIGN_NICKNAME      = ffe_tile
export PLATFORM             = asap7

export VERILOG_FILES        = $(sort $(wildcard $(RTL_DIR)/ffe_tile*.v)) \
                              $(RTL_DIR)/ffe_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FILE             = $(PROJECT_ROOT)/flow/ffe_tile/ffe_tile.sdc

# The SDC sets its period by mode, which the stock parser can't read
export ABC_CLOCK_PERIOD_IN_PS = 889

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

export CORNER               = WC
export ASAP7_USE_VT         = LVT SLVT

# The clock gate wrapper instantiates the RVT gate, which only this library holds
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          =

# The tile gates its clocks by hand through ffe_clock_gate
export SYNTH_CLOCK_GATE_CELL   =
