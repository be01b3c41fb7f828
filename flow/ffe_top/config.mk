# ============================================================================
# config.mk
# ORFS synthesis settings for ffe_top
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM            = asap7
export DESIGN_NAME         = ffe_top
export DESIGN_NICKNAME     = ffe_top

# The tile is hardened on its own, so its RTL is left out and ffe_tile comes
# in as a Liberty cell, like the FIFO macro.
export VERILOG_FILES       = $(filter-out $(PROJECT_ROOT)/rtl/ffe_tile%.v, \
                               $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v)))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE            = $(PROJECT_ROOT)/flow/ffe_top/ffe_top.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export TILE_LEF           ?= $(PROJECT_ROOT)/build/ffe_tile/views/ffe_tile.lef
export TILE_LIB           ?= $(PROJECT_ROOT)/build/ffe_tile/views/ffe_tile_slow.lib

export ADDITIONAL_LEFS     = $(TILE_LEF) \
                             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS     = $(TILE_LIB) \
                             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY     = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Slow corner. The clock period is given here because the SDC sets it by mode.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 889

# Every module keeps its hierarchy. Flat synthesis merges the four column
# feet's equal registers (error repeaters, tile reset and MU) into one
# set that would drive all sixteen tiles.
export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export SYNTH_CLOCK_GATE_CELL   =
