# ============================================================================
# verify.mk
# Reference model, testbench and the project's own checks
# ============================================================================

PYTHON      ?= python3
VERILATOR   ?= verilator
BENCH_RUNS  := $(filter-out harness,$(basename $(notdir $(wildcard tests/cases/*.py))))
KIT_SEQ     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_FILES   := $(sort $(wildcard rtl/*.v))

.PHONY: model-test vectors bench bench-extra bench-taps reset-check update-latency verify

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s model -t .

vectors: build/vectors/.stamp

build/vectors/.stamp: $(wildcard model/*.py) $(wildcard tests/cases/*.py) tests/generate_vectors.py rtl/ffe_params.vh
	$(PYTHON) tests/generate_vectors.py --jobs 6
	touch $@

# ----------------------------------------------------------------------------
# Testbench in Verilator, outside sign-off
# ----------------------------------------------------------------------------

build/bench/obj/Vffe_tb: tb/ffe_tb.sv tb/fakeregfile_64x64.v $(RTL_FILES) rtl/ffe_params.vh
	mkdir -p build/bench
	$(VERILATOR) --binary --timing -j $(NUM_CORES) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
		-Irtl --top-module ffe_tb -Mdir build/bench/obj \
		tb/ffe_tb.sv $(RTL_FILES) tb/fakeregfile_64x64.v $(KIT_SEQ) > build/bench/build.log 2>&1

bench: build/bench/obj/Vffe_tb vectors
	@fail=0; for run in $(BENCH_RUNS); do \
		build/bench/obj/Vffe_tb +test=$$run +period_ns=0.889 +verilator+quiet > build/bench/$$run.log 2>&1; \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" build/bench/$$run.log | tail -n 1); \
		printf '%-16s %s\n' $$run "$$verdict"; \
		[ "$$verdict" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

# Sign-off's bench takes at most twelve runs (designs/ffe_top.json), so CI
# plays every other case here.
SIGNOFF_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("designs/ffe_top.json"))["bench"]["plusargs"] if a.startswith("+test=")))')

bench-extra: build/bench/obj/Vffe_tb vectors
	@runs="$(filter-out $(SIGNOFF_BENCH_RUNS),$(BENCH_RUNS))"; \
	[ -n "$(SIGNOFF_BENCH_RUNS)" ] || { echo "no sign-off bench runs read from designs/ffe_top.json"; exit 1; }; \
	[ -n "$$runs" ] || { echo "no bench runs outside sign-off's list"; exit 1; }; \
	fail=0; for run in $$runs; do \
		build/bench/obj/Vffe_tb +test=$$run +period_ns=0.889 +verilator+quiet > build/bench/$$run.log 2>&1; \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" build/bench/$$run.log | tail -n 1); \
		printf '%-20s %s\n' $$run "$$verdict"; \
		[ "$$verdict" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

# The bench at tap group sizes 2 and 3, each on a copy of the RTL with its
# own include and vectors from the model for that size
# (scripts/bench_taps.sh; the project's size is 1).
bench-taps:
	NUM_CORES=$(NUM_CORES) PYTHON=$(PYTHON) scripts/bench_taps.sh 2 3

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

reset-check:
	scripts/reset_check.sh

update-latency:
	scripts/update_latency.sh

verify: model-test bench reset-check update-latency

# ----------------------------------------------------------------------------
# Sign-off checks of the sources
# ----------------------------------------------------------------------------

SIGNOFF_CORES ?= 4

.PHONY: signoff-bench signoff-mutants signoff-coverage signoff-faults ci ci-checks bump-check

signoff-bench: vectors
	$(SIGNOFF) run signoff/ffe_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_top_bench
	$(SIGNOFF) run signoff/ffe_tile.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_tile_bench

signoff-mutants: vectors
	$(SIGNOFF) run signoff/ffe_top.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_top_mutants
	$(SIGNOFF) run signoff/ffe_tile.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_tile_mutants

# The project's own checks, each seen to fail on its planted fault
# ([[fault]] in signoff/ffe_top.toml)
signoff-faults:
	$(SIGNOFF) run signoff/ffe_top.toml --only faults -j $(SIGNOFF_CORES) --out build/signoff/ci_top_faults

signoff-coverage: vectors
	$(SIGNOFF) run signoff/ffe_top.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_top_coverage

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The IR-drop sources in signoff/ffe_top.toml are the output of
# scripts/bumps.py for the committed grid.
bump-check:
	python3 scripts/bumps.py --check

ci-checks: bump-check model-test signoff-bench bench-extra bench-taps signoff-faults reset-check update-latency signoff-coverage signoff-mutants

ci: ci-checks tile-ci top-ci
	@echo "CI PASS"

# Equivalence proofs of the surviving reset mutants, about 70 minutes, one
# solver at a time; results in build/equivalence/summary.txt
.PHONY: equivalence

equivalence:
	verify/equivalence/run.sh

# Equivalence proofs of the retimed search paths, about 45 seconds. The
# registered step test is proven on the top with every other unit cut out,
# the current search controller against the one before it behind a tap
# register stage, and the registered flags and step registers on the top
# with the feet kept as well.
.PHONY: retiming-proof

retiming-proof:
	verify/retiming/run.sh top 96fd7cd e4e42c3
	verify/retiming/run.sh search e4e42c3
	verify/retiming/run.sh flags f28a3fc 132bddc
