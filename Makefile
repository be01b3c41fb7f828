# ============================================================================
# Makefile
# Dillonet-FFE implementation and sign-off
# ============================================================================

SHELL       := /bin/bash
FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
OPENROAD    ?= openroad -exit -no_init -threads $(NUM_CORES)
SIGNOFF     ?= signoff
TIME        := /usr/bin/time -f 'elapsed %e s, peak %M kB'

export FLOW_HOME

# ============================================================================
# ffe_tile
# ============================================================================

TILE_FLOW   := flow/ffe_tile
TILE_BUILD  := build/ffe_tile
TILE_RTL    := $(wildcard rtl/ffe_tile*.v) rtl/ffe_clock_gate.v rtl/ffe_params.vh
TILE_SETUP  := flow/common/asap7.tcl $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/ffe_tile.sdc
TILE_ENV    := BUILD_DIR=$(TILE_BUILD) SDC_FILE=$(TILE_FLOW)/ffe_tile.sdc

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# orfs WORK_HOME RTL_DIR TARGETS
tile_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(TILE_FLOW)/config.mk WORK_HOME=$(abspath $(1)) \
	RTL_DIR=$(abspath $(2)) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(TILE_DONT_USE)' $(3)

# tile_view STAGE FOLDER CORNER
define tile_view
	@mkdir -p $(TILE_BUILD)/$(2) $(TILE_BUILD)/logs
	$(TILE_ENV) VIEW_STAGE=$(1) VIEW_DIR=$(TILE_BUILD)/$(2) VIEW_CORNER=$(3) $(OPENROAD) $(TILE_FLOW)/views.tcl \
		2>&1 | tee $(TILE_BUILD)/logs/$(2)_$(3).log; exit $${PIPESTATUS[0]}
endef

# stage SCRIPT
define tile_stage
	@mkdir -p $(TILE_BUILD)/logs
	$(TILE_ENV) $(TIME) $(OPENROAD) $(TILE_FLOW)/$(1).tcl 2>&1 | tee $(TILE_BUILD)/logs/$(1).log; \
		exit $${PIPESTATUS[0]}
endef

.PHONY: tile-synth tile-floorplan tile-pins tile-pdn tile-scan tile-slices \
	tile-place tile-timing tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-views tile-check tile-early tile-image \
	tile-sizes tile-ci tile-clean slice-check slice-check-faults

tile-synth:     $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_1_floorplan.odb
tile-pins:      $(TILE_BUILD)/2_2_pins.odb
tile-pdn:       $(TILE_BUILD)/2_3_pdn.odb
tile-scan:      $(TILE_BUILD)/2_4_scan.odb
tile-slices:    $(TILE_BUILD)/2_5_slices.odb
tile-place:     $(TILE_BUILD)/3_1_place_gp.odb
tile-timing:    $(TILE_BUILD)/3_2_place_timed.odb
tile-cts:       $(TILE_BUILD)/4_cts.odb
tile-grt:       $(TILE_BUILD)/5_1_grt.odb
tile-route:     $(TILE_BUILD)/5_2_route.odb
tile-eco:       $(TILE_BUILD)/5_3_eco.odb
tile-final:     $(TILE_BUILD)/6_final.odb
tile-gds:       $(TILE_BUILD)/6_final.gds
tile-views:     $(TILE_BUILD)/views/ffe_tile.lef $(TILE_BUILD)/views/ffe_tile_slow.lib \
	$(TILE_BUILD)/views/ffe_tile_typical.lib $(TILE_BUILD)/views/ffe_tile_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TILE_BUILD)/1_synth.v: $(TILE_RTL) $(TILE_FLOW)/config.mk $(TILE_FLOW)/ffe_tile.sdc flow/common/synth.tcl
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	rm -f $(TILE_BUILD)/orfs/results/asap7/ffe_tile/base/1_*
	$(TIME) $(call tile_orfs,$(TILE_BUILD)/orfs,rtl,do-yosys-canonicalize do-yosys) \
		2>&1 | tee $(TILE_BUILD)/logs/synth.log; exit $${PIPESTATUS[0]}
	cp $(TILE_BUILD)/orfs/reports/asap7/ffe_tile/base/synth_stat.txt $(TILE_BUILD)/reports/synth_stat.txt
	cp $(TILE_BUILD)/orfs/results/asap7/ffe_tile/base/1_2_yosys.v $@

# Tap group sizes, each from a copy of the RTL with its own include
TILE_SIZES := 1 2 3

tile-sizes: $(foreach taps,$(TILE_SIZES),$(TILE_BUILD)/sizes/taps_$(taps)/synth_stat.txt)
	@for taps in $(TILE_SIZES); do \
		printf 'TAPS_PER_TILE = %s  ' $$taps; \
		grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(TILE_BUILD)/sizes/taps_$$taps/synth_stat.txt | tail -1; \
	done

$(TILE_BUILD)/sizes/taps_%/synth_stat.txt: $(TILE_RTL) $(TILE_FLOW)/config.mk flow/common/synth.tcl
	rm -rf $(TILE_BUILD)/sizes/taps_$*
	mkdir -p $(TILE_BUILD)/sizes/taps_$*/rtl
	cp $(TILE_RTL) $(TILE_BUILD)/sizes/taps_$*/rtl/
	sed -i 's/TAPS_PER_TILE = [0-9]*;/TAPS_PER_TILE = $*;/' $(TILE_BUILD)/sizes/taps_$*/rtl/ffe_params.vh
	$(call tile_orfs,$(TILE_BUILD)/sizes/taps_$*/orfs,$(TILE_BUILD)/sizes/taps_$*/rtl,do-yosys-canonicalize do-yosys) \
		> $(TILE_BUILD)/sizes/taps_$*/synth.log 2>&1
	cp $(TILE_BUILD)/sizes/taps_$*/orfs/reports/asap7/ffe_tile/base/synth_stat.txt $@

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

$(TILE_BUILD)/2_1_floorplan.odb: $(TILE_BUILD)/1_synth.v $(TILE_FLOW)/floorplan.tcl $(TILE_SETUP)
	$(call tile_stage,floorplan)

$(TILE_BUILD)/2_2_pins.odb: $(TILE_BUILD)/2_1_floorplan.odb $(TILE_FLOW)/pins.tcl $(TILE_SETUP)
	$(call tile_stage,pins)

$(TILE_BUILD)/2_3_pdn.odb: $(TILE_BUILD)/2_2_pins.odb $(TILE_FLOW)/pdn.tcl $(TILE_SETUP)
	$(call tile_stage,pdn)

$(TILE_BUILD)/2_4_scan.odb: $(TILE_BUILD)/2_3_pdn.odb $(TILE_FLOW)/scan.tcl flow/common/scan.tcl $(TILE_SETUP)
	$(call tile_stage,scan)

$(TILE_BUILD)/2_5_slices.odb: $(TILE_BUILD)/2_4_scan.odb $(TILE_FLOW)/slices.tcl $(TILE_SETUP)
	$(call tile_stage,slices)

$(TILE_BUILD)/3_1_place_gp.odb: $(TILE_BUILD)/2_5_slices.odb $(TILE_FLOW)/place.tcl flow/common/scan.tcl $(TILE_SETUP)
	$(call tile_stage,place)

$(TILE_BUILD)/3_2_place_timed.odb: $(TILE_BUILD)/3_1_place_gp.odb $(TILE_FLOW)/timing.tcl $(TILE_SETUP)
	$(call tile_stage,timing)

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_2_place_timed.odb $(TILE_FLOW)/cts.tcl $(TILE_SETUP)
	$(call tile_stage,cts)

$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/4_cts.odb $(TILE_FLOW)/route_global.tcl $(TILE_SETUP)
	$(call tile_stage,route_global)

$(TILE_BUILD)/5_2_route.odb: $(TILE_BUILD)/5_1_grt.odb $(TILE_FLOW)/route_detail.tcl $(TILE_SETUP)
	$(call tile_stage,route_detail)

$(TILE_BUILD)/5_2_route.spef: $(TILE_BUILD)/5_2_route.odb $(TILE_FLOW)/extract.tcl $(TILE_SETUP)
	$(TILE_ENV) EXTRACT_STAGE=5_2_route $(OPENROAD) $(TILE_FLOW)/extract.tcl > $(TILE_BUILD)/logs/extract.log 2>&1

$(TILE_BUILD)/5_3_eco.odb: $(TILE_BUILD)/5_2_route.spef $(TILE_FLOW)/eco.tcl $(TILE_SETUP)
	$(call tile_stage,eco)

$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef &: \
		$(TILE_BUILD)/5_3_eco.odb $(TILE_FLOW)/final.tcl $(TILE_SETUP)
	$(call tile_stage,final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

KIT_DIR       := $(FLOW_HOME)/platforms/asap7
KIT_LEFS      := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS       := $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT       ?= klayout
PYTHON_EXE    ?= python3

# gds_merge BUILD DESIGN LEFS GDS
# The technology file names its LEF files relative to the DEF's folder,
# so one is written for each level.
define gds_merge
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(KIT_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
		--lef-files $(abspath $(3)) --reference-dir $(abspath $(1))
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(2) \
		-rd in_def=$(1)/6_final.def -rd in_files="$(4)" -rd seal_file="" \
		-rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/gds.log; exit $${PIPESTATUS[0]}
endef

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def
	$(call gds_merge,$(TILE_BUILD),ffe_tile,$(KIT_LEFS),$(KIT_GDS))

# ----------------------------------------------------------------------------
# Views for the top, one corner per session
# ----------------------------------------------------------------------------

$(TILE_BUILD)/views/ffe_tile.lef $(TILE_BUILD)/views/ffe_tile_slow.lib &: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(TILE_FLOW)/views.tcl $(TILE_SETUP)
	$(call tile_view,6_final,views,slow)

$(TILE_BUILD)/views/ffe_tile_%.lib: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(TILE_FLOW)/views.tcl $(TILE_SETUP)
	$(call tile_view,6_final,views,$*)

# The top's early flow in CI starts from the placed tile's views
$(TILE_BUILD)/views_placed/ffe_tile.lef $(TILE_BUILD)/views_placed/ffe_tile_slow.lib &: $(TILE_BUILD)/3_2_place_timed.odb $(TILE_FLOW)/views.tcl $(TILE_SETUP)
	$(call tile_view,3_2_place_timed,views_placed,slow)

$(TILE_BUILD)/views_placed/ffe_tile_%.lib: $(TILE_BUILD)/3_2_place_timed.odb $(TILE_FLOW)/views.tcl $(TILE_SETUP)
	$(call tile_view,3_2_place_timed,views_placed,$*)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

tile-check: $(TILE_BUILD)/3_2_place_timed.odb
	$(TILE_ENV) CHECK_ODB=$(TILE_BUILD)/3_2_place_timed.odb $(OPENROAD) $(TILE_FLOW)/check_floorplan.tcl

tile-early: $(TILE_BUILD)/3_2_place_timed.odb
	$(SIGNOFF) run signoff/ffe_tile.toml -j $(NUM_CORES) --early $(TILE_BUILD)/3_2_place_timed.odb --out build/signoff/ffe_tile.early

# ----------------------------------------------------------------------------
# Slice check
# ----------------------------------------------------------------------------

# Any tile database can be given. The check only reads it.
SLICE_ODB       ?= $(TILE_BUILD)/6_final.odb
SLICE_FAULTS    := $(basename $(notdir $(wildcard tests/faults/slice_*.tcl)))
SLICE_FAULT_DIR := build/slice_check/faults

slice-check: $(SLICE_ODB)
	scripts/slice_check.sh $(SLICE_ODB)

# Each fault writes a copy of the database and must fail the check with its
# moved register listed out of its slice
slice-check-faults: $(SLICE_ODB)
	@mkdir -p $(SLICE_FAULT_DIR)
	@for fault in $(SLICE_FAULTS); do \
		copy=$(SLICE_FAULT_DIR)/$$fault.odb; \
		moved=$(SLICE_FAULT_DIR)/$$fault.register; \
		rm -f $$copy $$moved; \
		CHECK_ODB=$(SLICE_ODB) FAULT_ODB=$$copy FAULT_REGISTER=$$moved \
			openroad -exit -no_init -threads 2 tests/faults/$$fault.tcl > $(SLICE_FAULT_DIR)/$$fault.edit.log 2>&1 \
			|| { echo "$$fault: fault not applied, see $(SLICE_FAULT_DIR)/$$fault.edit.log"; exit 1; }; \
		register=$$(cat $$moved); \
		[ -n "$$register" ] || { echo "$$fault: no register moved"; exit 1; }; \
		if SLICE_CHECK_DIR=$(SLICE_FAULT_DIR) scripts/slice_check.sh $$copy > $(SLICE_FAULT_DIR)/$$fault.out 2>&1; then \
			echo "$$fault: not detected"; exit 1; fi; \
		grep -E '^(FAIL|SLICE CHECK FAIL)' $(SLICE_FAULT_DIR)/$$fault.rpt; \
		grep -qE '^FAIL +placement' $(SLICE_FAULT_DIR)/$$fault.rpt \
			&& grep -qF -- "  $$register " $(SLICE_FAULT_DIR)/$$fault.rpt \
			|| { echo "$$fault: failed without $$register out of its slice"; exit 1; }; \
		echo "$$fault: detected, $$register out of its slice"; \
	done

# A palette of 16 colours keeps the picture small enough for the repository
tile-image: $(TILE_BUILD)/6_final.odb
	$(TILE_ENV) IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit \
		-threads $(NUM_CORES) $(TILE_FLOW)/image.tcl
	convert $(TILE_BUILD)/ffe_tile_6_final.png -colors 16 runs/ffe_tile_routed.png

tile-ci: tile-timing tile-check tile-early

tile-clean:
	rm -rf $(TILE_BUILD)
include verify.mk

# Stage databases survive an interrupted make
.PRECIOUS: build/%.odb

# ============================================================================
# ffe_top
# ============================================================================

TOP_FLOW     := flow/ffe_top
TOP_BUILD    ?= build/ffe_top
TOP_RTL      := $(filter-out rtl/ffe_tile%.v,$(wildcard rtl/*.v)) rtl/ffe_params.vh

# The top is built on the routed tile's views. CI's early flow takes the
# placed tile's views instead, in a build folder of its own.
TOP_VIEWS         ?= views
TOP_TILE_VIEWS    := $(TILE_BUILD)/$(TOP_VIEWS)
TOP_TILE_LEF      := $(TOP_TILE_VIEWS)/ffe_tile.lef
TOP_TILE_LIB      := $(TOP_TILE_VIEWS)/ffe_tile_slow.lib
TOP_TILE_LIB_FAST := $(TOP_TILE_VIEWS)/ffe_tile_fast.lib
TOP_TILE_ALL      := $(TOP_TILE_LEF) $(foreach corner,slow typical fast,$(TOP_TILE_VIEWS)/ffe_tile_$(corner).lib)
TOP_SETUP    := flow/common/asap7.tcl $(TOP_FLOW)/load.tcl $(TOP_FLOW)/ffe_top.sdc \
	$(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_LIB_FAST)
TOP_ENV       = BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_FLOW)/ffe_top.sdc FINAL_SOURCE=$(TOP_FINAL_SOURCE) \
	TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_LIB_FAST=$(TOP_TILE_LIB_FAST)

# stage SCRIPT
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(TIME) $(OPENROAD) $(TOP_FLOW)/$(1).tcl 2>&1 | tee $(TOP_BUILD)/logs/$(1).log; \
		exit $${PIPESTATUS[0]}
endef

.PHONY: top-synth top-floorplan top-pins top-macros top-pdn top-scan top-place \
	top-timing top-cts top-grt top-route top-eco top-eco2 top-last top-final top-gds top-check top-early top-early-synth top-image top-clean top-ci

top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-pins:      $(TOP_BUILD)/2_2_pins.odb
top-macros:    $(TOP_BUILD)/2_3_macros.odb
top-pdn:       $(TOP_BUILD)/2_4_pdn.odb
top-scan:      $(TOP_BUILD)/2_5_scan.odb
top-place:     $(TOP_BUILD)/3_1_place_gp.odb
top-timing:    $(TOP_BUILD)/3_2_place_timed.odb
top-cts:       $(TOP_BUILD)/4_cts.odb
top-grt:       $(TOP_BUILD)/5_1_grt.odb
top-route:     $(TOP_BUILD)/5_2_route.odb
top-eco:       $(TOP_BUILD)/5_3_eco.odb
top-eco2:      $(TOP_BUILD)/5_4_eco.odb
top-last:      $(TOP_BUILD)/5_4_last.odb
top-final:     $(TOP_BUILD)/6_final.odb
top-gds:       $(TOP_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_FLOW)/config.mk flow/common/synth.tcl \
		$(TOP_TILE_LIB)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	rm -f $(TOP_BUILD)/orfs/results/asap7/ffe_top/base/1_*
	$(TIME) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
		TILE_LEF=$(abspath $(TOP_TILE_LEF)) TILE_LIB=$(abspath $(TOP_TILE_LIB)) \
		NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(TILE_DONT_USE)' do-yosys-canonicalize do-yosys \
		2>&1 | tee $(TOP_BUILD)/logs/synth.log; exit $${PIPESTATUS[0]}
	cp $(TOP_BUILD)/orfs/reports/asap7/ffe_top/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	cp $(TOP_BUILD)/orfs/results/asap7/ffe_top/base/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan, placement and timing
# ----------------------------------------------------------------------------

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_SETUP)
	$(call top_stage,floorplan)

$(TOP_BUILD)/2_2_pins.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/pins.tcl $(TOP_SETUP)
	$(call top_stage,pins)

$(TOP_BUILD)/2_3_macros.odb: $(TOP_BUILD)/2_2_pins.odb $(TOP_FLOW)/macros.tcl $(TOP_SETUP)
	$(call top_stage,macros)

$(TOP_BUILD)/2_4_pdn.odb: $(TOP_BUILD)/2_3_macros.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/supply_stubs.tcl $(TOP_SETUP)
	$(call top_stage,pdn)

$(TOP_BUILD)/2_5_scan.odb: $(TOP_BUILD)/2_4_pdn.odb $(TOP_FLOW)/scan.tcl $(TOP_SETUP)
	$(call top_stage,scan)

$(TOP_BUILD)/3_1_place_gp.odb: $(TOP_BUILD)/2_5_scan.odb $(TOP_FLOW)/place.tcl $(TOP_SETUP)
	$(call top_stage,place)

$(TOP_BUILD)/3_2_place_timed.odb: $(TOP_BUILD)/3_1_place_gp.odb $(TOP_FLOW)/timing.tcl $(TOP_SETUP)
	$(call top_stage,timing)

# ----------------------------------------------------------------------------
# Clock trees, routing and GDS
# ----------------------------------------------------------------------------

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_2_place_timed.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_SETUP)
	$(call top_stage,cts)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/route_global.tcl $(TOP_SETUP)
	$(call top_stage,route_global)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb $(TOP_FLOW)/route_detail.tcl $(TOP_SETUP)
	$(call top_stage,route_detail)

# The ECO stage repairs the routed top on its extracted parasitics, and the
# final database is built from its result.
$(TOP_BUILD)/5_2_route.spef: $(TOP_BUILD)/5_2_route.odb $(TOP_FLOW)/extract.tcl $(TOP_SETUP)
	$(TOP_ENV) EXTRACT_STAGE=5_2_route $(OPENROAD) $(TOP_FLOW)/extract.tcl > $(TOP_BUILD)/logs/extract.log 2>&1

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.spef $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/footprint.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_SETUP)
	$(call top_stage,eco)

# make top-eco2 runs the ECO stage again on its own result, on that
# result's extraction (5_3_eco into 5_4_eco); TOP_FINAL_SOURCE=5_4_eco then
# builds the final database from it.
$(TOP_BUILD)/5_3_eco.spef: $(TOP_BUILD)/5_3_eco.odb $(TOP_FLOW)/extract.tcl $(TOP_SETUP)
	$(TOP_ENV) EXTRACT_STAGE=5_3_eco $(OPENROAD) $(TOP_FLOW)/extract.tcl > $(TOP_BUILD)/logs/extract_eco.log 2>&1

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/5_3_eco.spef $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/footprint.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_SETUP)
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) ECO_SOURCE=5_3_eco ECO_TARGET=5_4_eco $(TIME) $(OPENROAD) $(TOP_FLOW)/eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/eco2.log; \
		exit $${PIPESTATUS[0]}

# make top-last repairs the ECO stage's routed result on its extraction
# without moving its wires (flavour swaps, then delay buffers ahead of the
# clock pins of registers left with a setup miss, whose few nets alone are
# routed): 5_3_eco into 5_4_last. TOP_FINAL_SOURCE=5_4_last then builds the
# final database from it.
$(TOP_BUILD)/5_4_last.odb: $(TOP_BUILD)/5_3_eco.spef $(TOP_FLOW)/eco_last.tcl $(TOP_FLOW)/footprint.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_SETUP)
	$(call top_stage,eco_last)

# TOP_FINAL_SOURCE=5_2_route builds the final database from the route
# before the ECO, for a sign-off run of the route alone.
TOP_FINAL_SOURCE ?= 5_3_eco

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef &: \
		$(TOP_BUILD)/$(TOP_FINAL_SOURCE).odb $(TOP_FLOW)/final.tcl $(TOP_SETUP)
	$(call top_stage,final)

# The tile's GDS goes in whole, and the FIFO macro, which has no layout,
# stays an empty cell.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TILE_BUILD)/6_final.gds
	$(call gds_merge,$(TOP_BUILD),ffe_top,$(KIT_LEFS) $(KIT_DIR)/lef/fakeregfile_64x64.lef $(TOP_TILE_LEF),$(KIT_GDS) $(TILE_BUILD)/6_final.gds)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

top-check: $(TOP_BUILD)/3_2_place_timed.odb
	$(TOP_ENV) CHECK_ODB=$(TOP_BUILD)/3_2_place_timed.odb $(OPENROAD) $(TOP_FLOW)/check_floorplan.tcl

top-early: $(TOP_BUILD)/3_2_place_timed.odb $(TOP_TILE_ALL)
	$(SIGNOFF) run signoff/ffe_top.toml --early $(TOP_BUILD)/3_2_place_timed.odb \
		-D tile_views=$(TOP_TILE_VIEWS) --out build/signoff/ffe_top.early

top-ci:
	$(MAKE) --no-print-directory top-timing top-check top-early \
		TOP_BUILD=build/ffe_top_early TOP_VIEWS=views_placed

top-early-synth: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/ffe_top.toml --early $(TOP_BUILD)/1_synth.v

top-image: $(TOP_BUILD)/3_1_place_gp.odb $(TOP_BUILD)/6_final.odb
	$(TOP_ENV) IMAGE_STAGE=3_1_place_gp QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit \
		-threads $(NUM_CORES) $(TOP_FLOW)/image.tcl
	$(TOP_ENV) IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit \
		-threads $(NUM_CORES) $(TOP_FLOW)/image.tcl
	convert $(TOP_BUILD)/ffe_top_6_final.png -colors 16 runs/ffe_top_routed.png

top-clean:
	rm -rf $(TOP_BUILD)

# ============================================================================
# Sign-off of both levels and the project's own checks
# ============================================================================

.PHONY: signoff signoff-tile signoff-top layout-checks final-checks scan-shift scan-shift-faults

signoff-tile: $(TILE_BUILD)/6_final.gds tile-views vectors
	$(SIGNOFF) run signoff/ffe_tile.toml -j $(NUM_CORES) --out build/signoff/ffe_tile

signoff-top: $(TOP_BUILD)/6_final.gds signoff-tile vectors
	$(SIGNOFF) run signoff/ffe_top.toml -j $(NUM_CORES) --out build/signoff/ffe_top

# The release bars (nothing may be open), each level in a folder of its own
.PHONY: release-tile release-top

release-tile: $(TILE_BUILD)/6_final.gds tile-views vectors
	$(SIGNOFF) run signoff/ffe_tile.toml --release -j $(NUM_CORES) --out build/signoff/ffe_tile_release

release-top: $(TOP_BUILD)/6_final.gds release-tile vectors
	$(SIGNOFF) run signoff/ffe_top.toml --release -j $(NUM_CORES) --out build/signoff/ffe_top_release

layout-checks: $(TILE_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb
	scripts/layout_checks.sh tile $(TILE_BUILD)/6_final.odb
	scripts/layout_checks.sh top $(TOP_BUILD)/6_final.odb

final-checks: $(TILE_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb
	$(TILE_ENV) CHECK_ODB=$(TILE_BUILD)/6_final.odb $(OPENROAD) $(TILE_FLOW)/check_floorplan.tcl
	$(TOP_ENV) CHECK_ODB=$(TOP_BUILD)/6_final.odb $(OPENROAD) $(TOP_FLOW)/check_floorplan.tcl

scan-shift: $(TILE_BUILD)/6_final.v $(TOP_BUILD)/6_final.v
	scripts/scan_shift.sh tile $(TILE_BUILD)/6_final.v
	scripts/scan_shift.sh top $(TOP_BUILD)/6_final.v $(TILE_BUILD)/6_final.v

# Each fault must change the netlist and make the shift fail on a chain
SCAN_FAULTS := $(basename $(notdir $(wildcard tests/faults/scan_*.sed)))

scan-shift-faults: $(TILE_BUILD)/6_final.v
	@mkdir -p build/scan_shift/faults
	@for fault in $(SCAN_FAULTS); do \
		netlist=build/scan_shift/faults/$$fault.v; \
		sed -f tests/faults/$$fault.sed $(TILE_BUILD)/6_final.v > $$netlist; \
		if cmp -s $(TILE_BUILD)/6_final.v $$netlist; then echo "$$fault: netlist unchanged"; exit 1; fi; \
		if SCAN_SHIFT_OUT=build/scan_shift/faults/$$fault scripts/scan_shift.sh tile $$netlist \
				> build/scan_shift/faults/$$fault.log 2>&1; then \
			echo "$$fault: not detected"; exit 1; fi; \
		grep -qE '^[0-9]+ .* FAIL$$' build/scan_shift/faults/$$fault/tile.rpt \
			|| { echo "$$fault: failed without a chain result"; exit 1; }; \
		echo "$$fault: detected"; \
	done

FLAT_INPUTS := $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef \
	$(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef

.PHONY: clock-tree flat-timing clock-window

clock-tree: $(FLAT_INPUTS)
	scripts/clock_tree.sh

flat-timing: $(FLAT_INPUTS)
	scripts/flat_timing.sh

# Offset between the clock pins that the crossing paths allow, against the
# window in the constraints
clock-window: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_SETUP)
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(OPENROAD) scripts/clock_window.tcl 2>&1 | tee $(TOP_BUILD)/logs/clock_window.log; \
		[ $${PIPESTATUS[0]} -eq 0 ] && grep -q '^CLOCK WINDOW PASS$$' $(TOP_BUILD)/logs/clock_window.log

# Every sign-off run and script, however many fail, then one verdict
signoff:
	@failed=""; \
	for target in signoff-tile signoff-top layout-checks final-checks slice-check slice-check-faults \
			scan-shift scan-shift-faults \
			clock-tree flat-timing clock-window reset-check update-latency; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# ============================================================================
# Hand-off views
# ============================================================================

VIEW_ROOT    := build/views
VIEW_TILE    := $(VIEW_ROOT)/ffe_tile
VIEW_TOP     := $(VIEW_ROOT)/ffe_top
VIEW_LOGS    := $(VIEW_ROOT)/logs
VIEW_CORNERS := slow typical fast
VIEW_MODES   := flow func shift
VIEW_FILES   := $(foreach level,ffe_tile ffe_top, \
	$(addprefix $(VIEW_ROOT)/$(level)/$(level), .gds .lef .v _physical.v .spef \
		$(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc)))

.PHONY: views

views: $(VIEW_FILES)

define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

# view_session ENVIRONMENT LOG SCRIPT
define view_session
	@mkdir -p $(VIEW_LOGS)
	$(1) $(TIME) $(OPENROAD) $(3) 2>&1 | tee $(VIEW_LOGS)/$(2).log; exit $${PIPESTATUS[0]}
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

$(VIEW_TILE)/ffe_tile.gds: $(TILE_BUILD)/6_final.gds
	$(copy_view)

$(VIEW_TILE)/ffe_tile.spef: $(TILE_BUILD)/6_final.spef
	$(copy_view)

# The abstract and the timing models are those the top is built on
$(VIEW_TILE)/ffe_tile.lef: $(TILE_BUILD)/views/ffe_tile.lef
	$(copy_view)

$(VIEW_TILE)/ffe_tile_%.lib: $(TILE_BUILD)/views/ffe_tile_%.lib
	$(copy_view)

$(VIEW_TILE)/ffe_tile.v $(VIEW_TILE)/ffe_tile_physical.v &: $(TILE_BUILD)/6_final.odb flow/common/views_netlist.tcl
	$(call view_session,BUILD_DIR=$(TILE_BUILD) VIEW_DIR=$(VIEW_TILE),ffe_tile_netlist,flow/common/views_netlist.tcl)

$(VIEW_TILE)/ffe_tile_%.sdc: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef flow/common/views_sdc.tcl $(TILE_SETUP)
	$(call view_session,$(TILE_ENV) VIEW_DIR=$(VIEW_TILE) VIEW_MODE=$*,ffe_tile_$*,flow/common/views_sdc.tcl)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

VIEW_TOP_SETUP := flow/common/asap7.tcl $(TOP_FLOW)/load.tcl $(TOP_FLOW)/ffe_top.sdc
VIEW_TOP_ENV   := BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_FLOW)/ffe_top.sdc VIEW_DIR=$(VIEW_TOP)
VIEW_TOP_LIBS  := $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib $(VIEW_TILE)/ffe_tile_slow.lib

$(VIEW_TOP)/ffe_top.gds: $(TOP_BUILD)/6_final.gds
	$(copy_view)

$(VIEW_TOP)/ffe_top.spef: $(TOP_BUILD)/6_final.spef
	$(copy_view)

# The M8 straps join the M9 pins in the abstract, whose layers are checked
$(VIEW_TOP)/ffe_top.lef: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/abstract.tcl
	$(call view_session,BUILD_DIR=$(TOP_BUILD) VIEW_DIR=$(VIEW_TOP),ffe_top_abstract,$(TOP_FLOW)/abstract.tcl)

$(VIEW_TOP)/ffe_top_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef \
		$(VIEW_TILE)/ffe_tile_%.lib $(TOP_FLOW)/views.tcl $(VIEW_TOP_SETUP)
	$(call view_session,$(VIEW_TOP_ENV) TILE_VIEWS=$(VIEW_TILE) VIEW_CORNER=$*,ffe_top_$*,$(TOP_FLOW)/views.tcl)

$(VIEW_TOP)/ffe_top.v $(VIEW_TOP)/ffe_top_physical.v &: $(TOP_BUILD)/6_final.odb flow/common/views_netlist.tcl
	$(call view_session,BUILD_DIR=$(TOP_BUILD) VIEW_DIR=$(VIEW_TOP),ffe_top_netlist,flow/common/views_netlist.tcl)

$(VIEW_TOP)/ffe_top_%.sdc: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(VIEW_TOP_LIBS) \
		flow/common/views_sdc.tcl $(VIEW_TOP_SETUP)
	$(call view_session,$(VIEW_TOP_ENV) VIEW_MODE=$* VIEW_LIBERTY="$(VIEW_TOP_LIBS)",ffe_top_$*,flow/common/views_sdc.tcl)
