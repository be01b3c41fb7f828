<!-- ==========================================================================
     README.md
     Dillonet-FFE block overview and status
     ========================================================================== -->

# Dillonet-FFE

Dillonet-FFE is the adaptive feed-forward equalizer of one PAM4 receive lane.
Every cycle of its 1.125 GHz core clock it takes 24 signed 6-bit samples and
returns 24 Gray-coded decisions with 6-bit soft values, without stalls. Sixteen
hardened tiles (`ffe_tile`, one tap each) form four clusters: the cursor
cluster reads live rows, and three echo clusters read rows from cascaded delay
FIFOs built from nine `fakeregfile_64x64` SRAMs, so that echoes up to about
5,000 symbols behind the cursor can be cancelled. A sign-sign LMS adapts every
tap, and a search controller moves weak taps to new delays. The top level
(`ffe_top`) holds the FIFOs, the slicer, the search controller and an
AXI4-Lite register file. The kit is ASAP7.

![Placed top level](runs/ffe_top_placed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their covering tests are in
`doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels are synthesized and placed on
their designed floorplans. Clock trees, routing, GDS, the full `signoff run`
and the sign-off of either level are still to come.

The targets against the measured results are given below. Each figure names
the run and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 24 symbols per cycle | 24.000 | bench `workload` in `signoff run --only lock,design,bench`, commit 89cfd3d |
| Cursor latency, sample port to decision port | at most 14 cycles | 12 (cursor in tile 12) | same run |
| Decision to tap update, farthest tile | at most 9 cycles | 5 in every tile | `scripts/update_latency.sh`, commit 89cfd3d |
| Tile setup slack at SS, placed, ideal clock | within about 5% (-45 ps) | +23.9 ps | runs/tile_placed_timing.rst, commit e91a45a |
| Top setup slack at SS, placed, ideal clock | within about 5% (-45 ps) | -34.0 ps (top cells 27,595 synthesized, over the 16,000 planned) | runs/top_placed_timing.rst, section 6, commit 89cfd3d |
| Hold at FF | met | not run (no clock tree) | open |
| Tile size | 27,000 cells planned | 22,418 placed cells (T = 1) | runs/first_synthesis.rst, runs/tile_placed_timing.rst |
| SLVT share | at most 32% | tile 11.9% | runs/tile_placed_timing.rst |
| Insertion delay 595 ps, skew 100 ps | | not run (no clock tree) | open |
| Static IR drop 3% per rail | | not run (no routed grid) | open |
| Tile outline 2:1, 58% start | | 102.6 x 51.3 um, 57.5% | runs/tile_placed_timing.rst |
| Top outline 3:1, channels at most 12 um | | 860.2 x 286.7 um, channels 10.8 um (columns) and 5.4 um (tiles) | runs/top_placed_timing.rst |
| Mutants (26 of 30, 14 of 20 in control) | | PASS at both levels; top no survivor, tile one (see below) | `signoff run --only mutants` in `make ci`, commit 416bc73 |
| Coverage (90% lines and branches) | | PASS | `signoff run --only coverage` in `make ci`, commit 416bc73 |

The figures in this table come from `--only` and `--early` runs and from the
flow's own placed timing, which are no sign-off. Figures at the top rest on
the tile's placed abstract and on the SRAM's typical-only view, so they are
estimates.

Open, in the order they come next:

- Scan chains are not stitched yet; both levels have their scan flip-flops,
  and the top holds the tiles' `scan_out` pins at 0 by case analysis until
  then.
- Clock trees, routing, GDS, the tile's routed views, and the full `signoff
  run` of both levels in both modes. Hold at FF, insertion delay and skew,
  IR drop, DRC and LVS are therefore not measured. `signoff/pending` will
  list the misses of that first full run.
- The top's own logic synthesizes to 27,595 cells against the 16,000 planned
  (slicer 11,585, search controller 7,465), within the 32,000 ceiling.
- One register drives the synchronous reset of every top unit, and its tree
  sets the worst top paths (-34.0 ps). A reset register in each unit is the
  planned fix.
- One tile mutant survives: the reset value of window row 2 of symbol 19
  with bit 0 set. The wrong sample leaves the window by the third cycle after
  a core reset, while every coefficient is still zero (a tap write accepted
  after the reset lands about five cycles later), and bit 0 is not a sign
  bit, so no port can see it. This rests on cycle arithmetic and a hand
  mutant that passes every run; no proof tool decided it.
- With SEARCH_DWELL below about the number of searched tiles, the search's
  lowest-tile-first move can starve the higher tiles. The bench keeps the
  dwell above that; the specification does not yet state a minimum.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which makes every sign-off check), OpenROAD-flow-scripts at `$FLOW_HOME`
(with OpenROAD and Yosys with `read_slang`), Verilator, Icarus Verilog, and
Python 3 with NumPy. KLayout is used for layout pictures.

## Tests

The test command, which CI runs through `.ci/run`, is:

    make ci NUM_CORES=8

On a clean checkout with 8 cores it took 16 minutes at commit 416bc73. It
runs the reference model's tests, generates the bench vectors from the
model, and runs `signoff run --only lock,design,bench`, `--only coverage` and
`--only mutants` at both levels, the four-state reset check
(`scripts/reset_check.sh`), the decision-to-update latency script
(`scripts/update_latency.sh`), the tile's flow through global placement with
its timing stage, floorplan check and `signoff run --early`, and the top's
flow through global placement with its floorplan check and `signoff run
--early`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `ffe_params.vh` holds TAPS_PER_TILE |
| `model/` | bit-exact, cycle-exact reference model and its tests |
| `tb/` | vector player testbench, SRAM model, reset and latency testbenches |
| `tests/cases/` | the scenarios of the twelve bench runs |
| `tests/faults/` | deliberate faults that the project's own checks must catch |
| `flow/` | synthesis script, constraints and Tcl stages of both levels |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface and design review |
