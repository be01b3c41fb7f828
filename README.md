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

The tile (`ffe_tile`) is **signed off**: `signoff run signoff/ffe_tile.toml`
gave SIGNOFF PASS in both modes on the routed tile (runs/tile_routed.rst).
The top (`ffe_top`) is **not signed off**. Its first pass is routed to GDS
(runs/top_routed.rst) and its full `signoff run` reached every check but
DRC and the levels check; each miss stands in `signoff/pending` with its
figure. Since then the top's clock distribution is built from the
floorplan and balanced (runs/top_clock_tree.rst), its M7 to M9 grid is
widened for IR drop, and its global route finishes without overflow
(commit cd7b8fa and later, runs/top_routed.rst); that database has not
been detailed-routed or signed off yet. The flat clock-tree and flat
timing scripts have not run on a routed top yet. The RTL is frozen
at commit 694bd5e (see below).

The targets against the measured results are given below. Each figure names
the run and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 24 symbols per cycle | 24.000 | bench `workload`, tile sign-off run, commit a99cd3a |
| Cursor latency, sample port to decision port | at most 14 cycles | 12 (cursor in tile 12) | same run |
| Decision to tap update, farthest tile | at most 9 cycles | 5 in every tile | `scripts/update_latency.sh`, commit 55faa75 |
| Tile setup slack at SS, routed and extracted | met | +11.0 ps | tile sign-off, runs/tile_routed.rst |
| Tile hold slack at FF | met | +11.3 ps | same run |
| Tile clock insertion | at most 270 ps | 80 to 177 ps at SS (flow estimate on extraction) | runs/tile_routed.rst |
| Tile power (workload) | | 16.21 mW | tile sign-off |
| Tile static IR drop | 1% | passes sign-off's `ir` | tile sign-off |
| Tile size | 27,000 cells planned | 22,440 synthesized | tile sign-off |
| Tile outline 2:1, 58% start | | 102.6 x 51.3 um, 57.5% | runs/tile_placed_timing.rst |
| SLVT share | at most 32% | tile 12.2% | scripts/layout_checks.sh on the CTS database |
| Top setup slack at SS, routed | met | -494 ps, 1,068 of 16,950 endpoints | top sign-off `slack`, flow of commit 1ef431a |
| Top hold slack | met | -239 ps at SS, -250 ps at FF | same run |
| Top router markers | 0 | 8,295 after two iterations | runs/top_routed.rst |
| Scan shift, every chain | exact | PASS at both levels (18 top chains, 4 tile chains) | `scripts/scan_shift.sh` on the final netlists |
| Insertion 595 ps, skew 100 ps | | first routed top: register tree over 385 ps at SS; rebuilt tree: top registers 376 to 411 ps, tile pins at most 280 ps at SS on placement estimates | runs/top_clock_tree.rst (trial 5, commit cd7b8fa), not yet routed |
| Top static IR drop | 2% per rail | 4.18% VDD, 7.04% VSS (first routed top) | top sign-off `ir`, flow of commit 1ef431a; grid widened since |
| Top outline 3:1, channels at most 12 um | | 860.2 x 286.7 um, channels 10.8 um (columns) and 5.4 um (tiles) | runs/top_placed_timing.rst |
| Mutants (26 of 30, 14 of 20 in control) | | PASS at both levels | `signoff run --only mutants` in `make ci` |
| Coverage (90% lines and branches) | | PASS | `signoff run --only coverage` in `make ci` |

Figures at the top rest on the tile's timing model and on the SRAM's
typical-only view (derated 10%), so they are estimates until the flat
scripts below confirm them.

Open, in the order they come next:

- The rebuilt top (commit cd7b8fa and later) needs its detailed route,
  final views, GDS and a full `signoff run`, then the flat clock-tree and
  flat timing scripts. At global route it reads -210 ps of setup at SS and
  -20.9 ps of hold at FF after repair (runs/top_routed.rst).
- The south band is the top's routing bottleneck: over the FIFO macros M6
  is its only horizontal layer, under the running sum from C2 to C1, the
  sample rows and the FIFO cascade. The global route passes only with M6
  at full capacity; a deeper south band would give the detailed router
  room.
- Long wires up the column channels, where no buffer can stand, leave 120
  pins over the slew limit at global route and set the worst setup paths
  (tile `tap_data` to the search controller). The `dec_valid` output is
  gated by the core reset synchronizer across the die.
- The C3 and north C0 tiles' clock pins come within 10 ps of the top's
  280 ps share of the insertion budget on placement estimates.
- The top's own logic synthesizes to 27,933 cells against the 16,000
  planned, within the 32,000 ceiling.
- One tile mutant survives (the reset value of window row 2 of symbol 19,
  bit 0), and one top mutant (the reset copy of column foot 0 held
  inactive). Both rest on cycle arithmetic that no port can see them; no
  proof tool decided either.
- With SEARCH_DWELL below about the number of searched tiles, the search's
  lowest-tile-first move can starve the higher tiles. The specification does
  not yet state a minimum.

## RTL freeze

The RTL is frozen at commit 694bd5e. From then on an RTL change needs a
reason from a report, a review finding or a failing test, given in its
commit.

## Sign-off

`make signoff` rebuilds both levels from the checkout to GDS and then runs,
whatever fails on the way: `signoff run` of the tile and of the top, the
layout checks (`scripts/layout_checks.sh`: slices, Vt mix, utilization),
the floorplan and scan checks on the final databases, the scan shift
simulation through every chain of both levels (`scripts/scan_shift.sh`)
and its faults, the flat clock-tree measurement (`scripts/clock_tree.sh`),
flat timing (`scripts/flat_timing.sh`), the four-state reset check and the
decision-to-update latency script. It runs outside CI and takes about three
hours on 8 cores.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which makes every sign-off check), OpenROAD-flow-scripts at `$FLOW_HOME`
(with OpenROAD and Yosys with `read_slang`), Verilator, Icarus Verilog, and
Python 3 with NumPy. KLayout is used for layout pictures.

## Tests

The test command, which CI runs through `.ci/run`, is:

    make ci NUM_CORES=8

On a clean checkout with an empty HOME and 6 cores it took 16 minutes at
commit c704ae5. It runs the reference model's tests, generates the bench
vectors from the model, and runs `signoff run --only lock,design,bench`,
`--only coverage` and `--only mutants` at both levels, the four-state reset
check (`scripts/reset_check.sh`), the decision-to-update latency script
(`scripts/update_latency.sh`), the tile's flow through placement with its
timing stage, floorplan and scan check and `signoff run --early`, and the
top's flow through placement on views of the placed tile (in
`build/ffe_top_early`) with its floorplan and scan check and `signoff run
--early`. Clock trees, routing and the full sign-off are left to `make
signoff`.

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
