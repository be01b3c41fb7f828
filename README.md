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

![Routed top level](runs/ffe_top_drive_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with their covering tests are in
`doc/design_review.rst`, and the integration notes are in
`doc/integration.rst`. The picture is build `ffe_top_m` after its ECO
stage (the tiles in four columns, the nine FIFO macros in three stacks at
the left), made by `flow/ffe_top/image.tcl` and reduced to 16 colours.

## Status

Closed: the tile (`ffe_tile`) is **signed off**. `signoff run
signoff/ffe_tile.toml` gave SIGNOFF PASS in both modes on the routed tile
(runs/tile_routed.rst), and rebuilds from an empty build folder at
commit 1e5501c (tile run 3) and on the flow of commit 4890c3c (tile run 4)
gave the same figures and SIGNOFF PASS again. The tile's extractions take
the platform's via resistances, as the top's and sign-off's do (tile run
4 in runs/tile_routed.rst). The slice check passes on that tile's final database
(runs/tile_slice_placement.rst). The tile's surviving mutant and the
top's mutant 11 are proven equivalent at the top (design review, section
5); the top's mutant 100 is not proven.

Open: the top (`ffe_top`) is **not signed off**, and release 1.0 has not
been made. The latest top taken through its ECO stage to GDS is build
`ffe_top_m` (the RTL of commit 132bddc, the floorplan of commit f28a3fc
with the sample register in FIFO1's channel, flow of commit 51bb440 from
its ECO stage on). Sign-off in parts reads -51.6 ps of setup at SS on 72
endpoints in the north band, hold passing at every corner, a clock-pin
slew of 65.23 ps at TT on four pins, 443 pins over the slew limit on the
wires over the tile array and one pin over its capacitance limit. Its
detailed route ended at its bound of 24 passes with one marker, and its ECO
route at its bound of 12 with 52, 45 of them in one spot of the core-side
register file where its cells fill 74% of the area. `scripts/flat_timing.sh`
fails on the same setup and on 2,878 pins inside the tiles over their slew
limit, which the top's sign-off, reading the tile's Liberty view, does not
see; flat hold passes at +1.0 ps, and `scripts/clock_tree.sh` passes
(skew 89.3 ps at SS, latest 498.5 ps) (runs/top_drive_route.rst).
Sign-off's DRC judges 10 markers and its LVS 8 shorts on it, all at
the ECO route's markers.

The next top, build `ffe_top_u100` (same RTL and floorplan; placement
padded by three sites, the sample registers beside their pins, clock
zones kept within one band or region and 100 um, the array's drivers
sized before the global route: commits 8f41656, 51bb440 and 58abfdf),
is routed: its detailed route ended at its bound of 24 passes with 4
markers, none in the north band, all at tiles' west edges, and its
extraction reads -105.9 ps at SS and -16.2 ps of hold at FF against
-173.2 and -25.4 ps on `ffe_top_m`. Its ECO stage, estimating changed
nets with a wire calibrated on `ffe_top_m`'s routed top (commit
58d533d), repaired to +6.2 ps and +10.0 ps before its route; the route
stopped twice on a pin without an access point (DRT-1231), routed the die
again each time, and ended at its bound of 12 passes with 2,319 markers,
1,535 of them in the north band (runs/top_zone_route.rst). The flow's
timer reads -42.0 ps at SS and +1.3 ps of hold at FF on its final
database's extraction, but with those markers the result is not usable
for sign-off, and no sign-off check has run on the build.

The RTL of commit d939baa mends three defects of the search controller
and the depth steps (see RTL freeze). The top on it, build `ffe_top`
(tile run 4's views, the 20 ps window between the clock pins in the
constraints, flow of commit 9fa780f), is placed at -10.0 ps, its clock
tree built at -37.0 ps at SS and +8.9 ps of hold at FF after repair, and
globally routed without overflow at -42.1 ps and +1.5 ps. Its detailed
route ran 4.2 hours on 12 threads and ended at its bound of 24 passes
with one marker, an M6 short between tile 8's clock net and the tile's
own obstruction at its west edge, and none in the north band. Its ECO
stage has not run to its end: its repair leaves -10.2 ps of setup at SS
before its route, and its full route, stopped in its eighth pass after
3.2 hours with 67 markers and guide-tile passes of 31 minutes each, did
not write a result. Sign-off in parts on a final database built from the
route without the ECO stage reads -76.1 ps of setup at SS on 466
endpoints (the register file's `search_dwell` through the search
controller to the offsets, `ctrl_clk` to `clk`), -9.1 ps of hold at FF
on 8 endpoints and -0.3 ps at TT on 1, and 285 pins over the slew limit
at SS; the clock checks and LVS pass, DRC has not run, and the routing check did not finish
(runs/top_mended_search.rst). `scripts/flat_timing.sh` fails on the
same setup and hold, `scripts/clock_tree.sh` on a skew of 124.9 ps at SS
(tile 7's clock 345.6 ps after the port), and the scan shift and layout
checks pass. On it `make clock-window` reads that
`ctrl_clk` may lead `clk` by at most 15.2 ps and must lead it by 56.1 ps,
so neither side of the 20 ps window is met before repair.
The tile passes signoff's release bars (`make release-tile`,
runs/tile_release_bars.rst).

The targets against the measured results are given below. Each figure names
the run and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 24 symbols per cycle | 24.000 | bench `workload`, tile sign-off run, commit a99cd3a |
| Cursor latency, sample port to decision port | at most 14 cycles | 12 (cursor in tile 12) | same run |
| Decision to tap update, farthest tile | at most 9 cycles | 5 in every tile | `scripts/update_latency.sh`, commit 55faa75 |
| Tile setup slack at SS, routed and extracted | met | +11.0 ps | tile sign-off, runs/tile_routed.rst (run 2, commit a99cd3a; runs 3 and 4, commits 1e5501c and 4890c3c, the same) |
| Tile hold slack at FF | met | +11.3 ps | same run |
| Tile clock insertion | at most 200 ps | 80 to 177 ps at SS (flow estimate on extraction) | runs/tile_routed.rst, commit a99cd3a |
| Tile power (workload) | | 16.21 mW | tile sign-off, runs 3 and 4, commits 1e5501c and 4890c3c |
| Tile static IR drop | 1% | 0.36% (2.52 mV), passes sign-off's `ir` | tile sign-off, run 4, commit 4890c3c |
| Tile size | 27,000 cells planned | 22,440 synthesized | tile sign-off, run 3, commit 1e5501c |
| Tile outline 2:1, 58% start | | 102.6 x 51.3 um, 57.5% | runs/tile_placed_timing.rst, commit e91a45a |
| SLVT share | at most 32% | tile 12.19% | `scripts/layout_checks.sh tile` on the final database, tile runs 3 and 4, commits 1e5501c and 4890c3c |
| Top setup slack at SS, routed | met | -76.1 ps, 466 of 17,347 endpoints, -12.22 ns in all (`u_axi_regs/search_dwell[13]` through the search controller to `u_core_regs/offset[0]`, `ctrl_clk` to `clk`); before any ECO repair. Build `ffe_top_m` after its ECO stage (RTL 132bddc): -51.6 ps on 72 endpoints | top sign-off `--only slack,clocks,electrical,...` on build `ffe_top`, final database from its detailed route without ECO (runs/top_mended_search.rst; RTL d939baa, flow 9fa780f); build `ffe_top_m` after its ECO stage (runs/top_drive_route.rst; RTL 132bddc, flow 51bb440) |
| Top hold slack | met | -9.1 ps at FF on 8 endpoints (`u_axi_regs/core_rst_n` to `core_view_n`), -0.3 ps at TT on 1 (`u_fifo_1/read_data[6]` to FIFO 2); build `ffe_top_m` after its ECO stage passed at every corner | same runs |
| Top slew (electrical) | 320 ps | 285 pins over at SS (worst 0.750 ns, `u_foot_0/wire3590/A`; 102 in the core-side register file, 69 in the feet, 27 in the slicer), 168 at TT, 159 at FF; capacitance passes; no slew repair after the route. Build `ffe_top_m` after its ECO stage: 443 at SS, one pin over its capacitance limit | same runs |
| Top clock-pin slew | 60 ps at TT | passes, and port skew passes (build `ffe_top_m`: 65.23 ps on 4 pins) | same runs |
| Top router markers | 0 | 1 after 24 passes on build `ffe_top` (the bound; M6 short between tile 8's clock net and its obstruction at its west edge; 4.2 hours on 12 threads); build `ffe_top_m`: 1 after 24 passes (the stage's bound; M4 spacing at tile 8's edge); 52 after the ECO stage's 12 (its bound), 45 in one spot of the core-side register file; build `ffe_top_u100`'s detailed route: 4 after 24 passes (its bound), all at tiles' west edges, none in the north band | build `ffe_top_m` after its ECO stage (runs/top_drive_route.rst; RTL 132bddc, flow 51bb440); build `ffe_top_u100` before its ECO stage (runs/top_zone_route.rst; flow 58abfdf); build `ffe_top` (runs/top_mended_search.rst; flow 9fa780f) |
| Top DRC | none | not run on build `ffe_top`. Build `ffe_top_m`: 10 markers in two rules (M4.AUX.3 4, M4.S.2 6), all at the ECO route's markers (the north band's spot and tile 8's corner); build j: 12 at tile 0's corner | sign-off `--only drc` on build `ffe_top_m` after its ECO stage (runs/top_drive_route.rst; RTL 132bddc, flow 51bb440), 505 of 2,523 windows, 82 minutes on six jobs |
| Top LVS | clean | passes on build `ffe_top` (final database from the route without ECO, 1,103 s); build `ffe_top_m` after its ECO stage: 8 shorts at its ECO route's markers | sign-off `--only lvs` (runs/top_mended_search.rst; runs/top_drive_route.rst) |
| Top global route | no overflow | no overflow: -15.3 ps at SS and +0.4 ps at FF after repair on build `ffe_top_l`; -9.5 ps and +6.3 ps with the band-to-band nets on M5 to M7 (trial build `ffe_top_lb`); -31.7 ps and -1.2 ps without repair on the RTL of commit 132bddc (build `ffe_top_m`); -29.0 ps and -2.2 ps with the drivers of the nets over the array sized (trial build `ffe_top_o`, commit 51bb440); -28.6 ps and -13.0 ps on the padded placement with the clock zones by side (build `ffe_top_u100`, commit 58abfdf); -42.1 ps and +1.5 ps on the RTL of commit d939baa (build `ffe_top`, flow 9fa780f) | runs/top_lane_route.rst (commits f28a3fc, 1eed805 and 45ba25e); runs/top_zone_route.rst; runs/top_mended_search.rst |
| Top static IR drop | 2% per rail | 1.30% (9.1 mV), both rails pass, on the revised grid (the rerouted top: VDD 30.6% in four rows under the array) | top sign-off `--only power,ir` on the revised top after a two-pass diagnostic route (runs/top_west_fifos.rst; commit 1daad4e) |
| Top power (workload) | | 382.5 mW: tiles 286.4, SRAM macros 55.7 (6.19 each), the top's own cells 40.4 | same run, `scripts/power_by_unit.py` (runs/top_workload_power.rst) |
| Scan shift, every chain | exact | PASS at both levels (18 top chains, 3,497 scan flip-flops; 4 tile chains, 2,230) | `scripts/scan_shift.sh` on the final netlists (top: build `ffe_top`'s route without ECO (runs/top_mended_search.rst; RTL d939baa, flow 9fa780f); tile: run 4, commit 4890c3c) |
| Insertion 595 ps, skew 100 ps | | CLOCK TREE FAIL at SS on build `ffe_top`'s route without ECO: skew 124.9 ps (tile 11's window registers to tile 7's product registers; tile 7's pin 345.6 ps after the port), 83.0 at TT, 78.1 at FF; latest 526.2 ps. Build `ffe_top_m` after its ECO stage, whose clock edits rebalance the routed tree: PASS, skew 89.3 ps at SS, latest 498.5 ps | `scripts/clock_tree.sh` (runs/top_mended_search.rst; RTL d939baa, flow 9fa780f); runs/top_drive_route.rst |
| Flat setup, hold and slew at the tiles' pins | met | -76.1 ps at SS (468 endpoints); hold -9.1 ps at FF (8 endpoints); 1,849 pins inside the tiles over their slew limit at SS (worst 1,311.4 ps, `u_tile_15/hold2749/A`), 1,616 at FF; FLAT TIMING FAIL. Build `ffe_top_m` after its ECO stage: -51.6 ps, hold +1.0 ps, 2,878 slew pins | `scripts/flat_timing.sh` on build `ffe_top`'s route without ECO (runs/top_mended_search.rst; RTL d939baa, flow 9fa780f); runs/top_drive_route.rst |
| Top SLVT share | at most 32% | 21.93% of the top's own cells (8,332 of 38,001); build `ffe_top_m` after its ECO stage: 20.50% | `scripts/layout_checks.sh top` on build `ffe_top`'s route without ECO (runs/top_mended_search.rst; RTL d939baa, flow 9fa780f) |
| Top outline 3:1, channels at most 12 um | | 860.2 x 286.7 um, channels 10.8 um (columns) and 5.4 um (tiles) | runs/top_placed_timing.rst, commit 89cfd3d |
| Mutants (26 of 30, 14 of 20 in control) | | PASS at both levels on the RTL of commit d939baa: top 29 of 30 and 19 of 20 in control, tile 29 of 30 and 20 of 20. Top survivors: mutant 11 (foot 0 out of reset, proven equivalent, design review section 5) and 100 (tile 9's five-cycle counter out of reset), which no port can see after a legal reset (not proven). The run on commit 019d6ea had also left 26 and 91, which bench case `search_residue` catches from commit b3f6f5f | `signoff run --only mutants` in `make ci` (CI runs of the test command on clean clones of commits 42aea61 and ec1af83) |
| Coverage (90% lines and branches) | | PASS (top, RTL of commit d939baa: 583 of 584 lines, 228 of 230 branches) | `signoff run --only coverage` in `make ci` (CI runs on clean clones of commits 019d6ea, 42aea61 and ec1af83) |
| Bench at tap group sizes 2 and 3 | | PASS: 15 of 16 cases at each size; `search_dwell` not run (open items). The slot-width fault `tests/faults/search_slot_width.patch` (two slot bits at T = 3) fails it, and sign-off's `faults` check catches 3 of 3 planted faults | `make bench-taps` and `signoff run --only faults` in `make ci` (CI run on a clean clone of commit ec1af83; runs/bench_taps.rst) |

Figures at the top rest on the tile's timing model and on the SRAM's
typical-only view (derated 10%), so they are estimates until the flat
scripts below confirm them.

Open, in the order they come next:

- The top on the RTL of commit d939baa (build `ffe_top`,
  runs/top_mended_search.rst): its ECO stage, then a final database,
  GDS and sign-off in parts again (with DRC, which has not run on this
  build). The stage's repair (commit 9b13a6b) leaves -10.2 ps of setup
  at SS on 8 endpoints at `u_core_regs/offset[0]` and hold +16.8 ps at SS
  and +10.0 ps at FF on the extraction with changed nets estimated, so
  the register file's requests to the offsets (`ctrl_clk` to `clk`) are
  not expected to close by that repair alone. Its full route (the
  default from commit 274ebff: every signal net routed again on its
  guides, the clock nets' wires kept) ran at commit ea37523 and was
  stopped in its eighth pass after 3.2 hours, with 67 markers left
  after passes 5 and 6 of 31 minutes each; its route of the changed nets
  alone (`ECO_ROUTE=changed`) ran at commit 01be92d as a trial and was
  stopped in its fifth pass, after 14,978, 1,021, 669 and 80 markers in
  passes of 49.6, 51.9, 4.4 and 3.3 minutes (the full route: 23,886,
  2,718, 1,390 and 191). Neither wrote a result, so the stage's route needs a
  session of its own on this machine.
- The stage after it, `make top-last` (commit 01be92d), repairs the ECO
  stage's routed result without moving its wires: threshold-flavour
  swaps, then delay buffers ahead of the clock pins of registers left
  with a setup miss where the paths they launch and their hold leave
  room (the offsets' registers launch paths with 278 to 511 ps to spare
  at SS), routing only the nets that changes. It has run only as a trial
  on the tile's final database, where it delayed one register and the
  router ended at 0 markers; it has not run on the top, and the final
  database still comes from the ECO stage by default.
- The ECO stage of build `ffe_top_u100` (runs/top_zone_route.rst): its
  route stopped at the start of its third pass on a scan input pin
  without an access point (DRT-1231; `tap_clear[8]`'s SE, then
  `launch_data[59]`'s SI), although the router's pin access found one for
  every pin before each attempt, and each retry routed the die again from
  its first pass (about 50 minutes). What makes the router drop the
  access point is not known. Its third attempt ended at its bound with
  2,319 markers, 1,535 in the north band at x 310 to 380 um, where the
  detailed route before it had none; whether the stage's 721 hold
  buffers and 245 slew buffers or the retries' wide unrouting filled the
  band was not traced. The build folder was lost with the machine. The
  stage now routes every signal net again by default (commit 274ebff),
  and the partial route stays as `ECO_ROUTE=changed`, untraced.
- Router markers: the detailed route of build `ffe_top` ends at its
  bound with 1 marker, an M6 short between tile 8's clock net and the
  tile's obstruction at its west edge (x 435.55 um). That of build
  `ffe_top_u100` ended at its bound with 4 markers, each between a top-level wire and a tile's own
  obstruction at the tile's west edge (tiles 4, 7 and 8; M2, M4 and M6),
  where the tile's obstruction covers M1 to M6 up to its edge beside 235
  M4 pins at 0.19 to 0.24 um pitch. The north band's spot over the
  core-side register file, where build `ffe_top_m`'s ECO route left 45 of
  its 52 markers, has none after the padded placement. The tiles' output
  drivers, specified at a 5 fF load, still drive their channel wires
  unhelped (12 of build `ffe_top_m`'s slew pins).
- Setup at SS: -51.6 ps on build `ffe_top_m`, within the north band, from
  the search controller's slot registers to the offsets, with the capture
  clock 70 ps ahead of the launch clock (runs/top_drive_route.rst). The
  same class leads build `ffe_top_u100`'s global route (-28.6 ps, capture
  clock 63 ps ahead). On `ffe_top_m`'s routed top these paths ran 55 to
  70 ps slower on the extraction than on placement estimates, and the ECO
  stage now estimates with a calibrated wire (commit 58d533d). Its one
  run, on build `ffe_top_u100`, read -42.0 ps on the flow's timer
  (`u_core_regs/pairing_flag` to `u_search/dwell[129]`) on a route left
  with 2,319 markers, so the wire's effect on a clean route is not yet
  known (runs/top_zone_route.rst).
- Clock-pin slew: 65.23 ps at TT on four pins of build `ffe_top_m`;
  sign-off's clock checks pass on build `ffe_top`'s route.
- Sign-off of the top: on build `ffe_top_m`, DRC judges 10 markers and
  LVS 8 shorts, each at one of its ECO route's markers (the north band's
  spot and tile 8's lower left corner); opens, ports and the GDS's wires
  pass. On build `ffe_top`'s route without ECO, LVS passes and DRC has
  not run.
- Slew at the tiles' input pins: the top's sign-off reads the tile's
  Liberty view, whose inputs carry no slew limit, and flat timing counts
  2,878 pins inside the tiles over their limit on build `ffe_top_m`
  (1,849 on build `ffe_top`'s route without ECO); the
  specification's input assumption (a BUFx4 at each tile input, section
  9.3) is not met at the top.
- The global route stage has no repair: on the RTL of commit 132bddc the
  resizer's incremental reroute stopped with GRT-0183 (a heap underflow
  in the router's 3D maze route) on three runs (runs/top_lane_route.rst);
  what triggers the tool's failure was not found, and the ECO stage
  repairs the routed top.
- Review findings F2 and F3 of the floorplan revision (design review,
  section 4): the FIFO read address from the north band has no budget,
  and nothing keeps the cascade rows off the stacks' pin edges on M6 (no
  marker at the stacks on the latest route).
- With `SEARCH_DWELL` at 4 or less, a tap that software writes strong
  into a searched tile can be moved and cleared before the search sees
  it strong (specification, section 6.6). A step or restart no longer
  clears such a tap at any setting (bench cases `search_residue` and
  `search_written_tap`). The interface document (section 3) tells software to write taps with
  that cluster's search off or with `SEARCH_DWELL` of 5 or more; the
  register does not enforce it.
- Release 1.0: the views build (`make views`) and the tile passes the
  release bars (`make release-tile`, runs/tile_release_bars.rst), but the
  release run (`make signoff` from an empty build folder, `make
  release-top`) has not been made. From an empty folder it takes longer than one working
  session on this machine: on build `ffe_top` the top's detailed route
  took 4.2 hours on 12 threads and the ECO stage's full route did not end
  in 3.2 (runs/top_mended_search.rst). Earlier builds took 43 minutes
  for the tile, 95 minutes each for the top's detailed route and ECO
  stage on 14 threads, and about an hour for DRC on six jobs.
- The search after a mute: a muted cluster's dwell counters now hold at
  zero, but they count again from the cycle the mute ends, while the
  cluster can adapt only once its windows and sign histories refill
  (about 20 cycles for C1), so with a short `SEARCH_DWELL` a tile can
  still expire on a slot it never adapted on; the same holds after any
  move. A software DELAYk change keeps the visited slots, and a mute does
  not hold back a step: with C1 fully visited and its step refused at
  delays 5, 6 and 20, a write of DELAY1 = 4 lets C1 step back to 5 at once,
  inside the mute (model trial; specification 6.6 states the kept slots).
- Bench case `search_dwell` fails in vector generation at TAPS_PER_TILE = 2
  and 3 (an expectation of its first phase), before and after commit
  d939baa; the project's tile size is 1, where it passes. The bench at
  sizes 2 and 3 (`make bench-taps`) therefore plays the other fifteen
  cases and lists `search_dwell` as not run.
- Mutant 100 of the top (tile 9's five-cycle counter left out of reset,
  its flag reset) survives the bench: the counter runs down within the
  eight cycles of a legal core reset, so no port can see it. This rests
  on reasoning and seven seeds, not on a proof.
- Sign-off's bench takes at most twelve runs, so four cases
  (`search_dwell`, `search_written_tap`, `delay_settle`, `search_mute`)
  run outside it, in `make bench-extra` under `make ci`. Sign-off's
  coverage and mutant checks therefore do not see them.

## RTL freeze

The RTL is frozen at commit 694bd5e. From then on an RTL change needs a
reason from a report, a review finding or a failing test, given in its
commit. Changes since the freeze:

| Commit | Change | Reason |
|---|---|---|
| 591fe4f | The search controller tests each coefficient against the threshold as two signed compares of its raw upper byte (u >= 2T-1 or u <= -2T), in place of rounding, negation and compare. Same function, proven by Yosys induction against the frozen module. | The routed top's worst setup path (-251.6 ps at SS) ran through those three carry chains behind a 390 ps channel wire (runs/top_routed.rst). |
| e4e42c3 | The core-side register file keeps registered flags for depth_k = 63 and depth_k = 1, loaded at the same edge and in the same branch as the depths, and gives the search controller `step_refused[3:1]` in place of the depths. Same function, proven by Yosys induction on the top with every other unit cut out (`make retiming-proof`, 25,701 of 25,701 cells). | The routed top missed setup at SS by 160.1 ps on `u_core_regs/depth[14]` through the step-refused compare, the step logic and a 68.5 fF channel wire to `u_foot_2/cfg_step` (runs/top_routability_route.rst). |
| b8d6e50 | The search controller registers the upper byte of every tap of `tap_data` as it arrives and judges strength from that register one cycle later (specification, section 6.6). Proven equal to the previous controller behind one register stage on `tap_data`; model, bench cases `search_restart` and `search_residue` and vectors updated. | The routed top missed setup at SS by 167.5 ps on `u_tile_06/tap_data[8]` through a 74.4 fF channel wire and the threshold test to `u_search/strong_tile[6]` (runs/top_routability_route.rst). |
| 132bddc | The core-side register file holds the pending pairing and each cluster's mute in registers of their own (equal to `pair_count != 0` and `mute_count != 0` at every edge), and each echo cluster's `cfg_step` register moves from its column foot into the register file, reset two edges after the core synchronizer as the foot's was. Same function at every tile pin and port, proven by Yosys induction on the top with the feet, the search controller and the register file kept and every other unit cut out (`verify/retiming/run.sh flags`, 26,556 of 26,556 cells; two wrong flags fail it); model tests, the 13 bench runs, the reset check and the update latency re-run and pass. | After its ECO stage the route of build `ffe_top_j` missed setup at SS by 114.1 ps from `u_core_regs/pair_count[3]` through the search's step decision and a 67 fF wire across the array to `u_foot_2/cfg_step`, and 254 more endpoints started at `pair_count`'s decode (`u_search/dwell`, -41.4 ps) or `mute_count`'s (`u_foot_3/launch_data`, -8.3 ps); sign-off `--only slack` on that build. |
| d939baa | The search controller counts a tile as strong for a step or restart for five cycles after a software write touches it, and holds the dwell counters of a muted cluster at zero with its tiles unexpired. The core-side register file refuses a software raise of DELAY2 or DELAY3 for 64 cycles after a raise of the delay below it (specification 6.4 and 6.6). Model, model tests and bench cases brought to the rules. | A tap written strong into a searched cluster was cleared by a step or restart within five cycles; a DELAY_(k+1) raise soon after a pairing read rows of neither delay; muted clusters marked slots visited and stepped without adapting. New bench cases `search_written_tap`, `delay_settle` and `search_mute` fail on the RTL before it and pass after. |

## Sign-off

`make signoff` rebuilds both levels from the checkout to GDS and then runs,
whatever fails on the way: `signoff run` of the tile and of the top, the
layout checks (`scripts/layout_checks.sh`: slices, Vt mix, utilization),
the floorplan and scan checks on the final databases, the scan shift
simulation through every chain of both levels (`scripts/scan_shift.sh`)
and its faults, the flat clock-tree measurement (`scripts/clock_tree.sh`),
flat timing (`scripts/flat_timing.sh`), the window of offset between the
clock pins that the crossing paths allow (`scripts/clock_window.tcl`), the
four-state reset check and the decision-to-update latency script. It runs outside CI and takes longer
than one working session on this machine (see the release item under
Status).

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which makes every sign-off check), OpenROAD-flow-scripts at `$FLOW_HOME`
(with OpenROAD and Yosys with `read_slang`), Verilator, Icarus Verilog, and
Python 3 with NumPy. KLayout is used for layout pictures. The equivalence
proofs of the surviving mutants (`make equivalence`, outside CI) need
SymbiYosys with the ABC and Z3 engines.

## Tests

The test command, which CI runs through `.ci/run`, is:

    make ci NUM_CORES=8

On a clean checkout with an empty HOME it took 16 minutes at commit
c704ae5 (6 cores), 13.5 minutes at commit 44644cf, 16.4 minutes at
commit b8ea179, 19.1 minutes at commit e754792 with `NUM_CORES=4`
beside a route, 17.5 minutes at commit f802cdc, 30.9 minutes at
commit 4f6cb10 at the lowest priority beside a 12-thread ECO run, and
19.9 minutes at commit dc63b76 at the lowest priority, beside a 14-thread
route for most of it, 17.9 minutes at commit 6bb758b, 20.6 minutes at commit c119784 at the
lowest priority beside a six-job DRC run and a global route, 21.0
minutes at commit d95835f, 19.4 minutes at commit 3a6b2bd, and 21.7
minutes at commit 071d536, 71.3 minutes at commit 019d6ea beside the
top's placement and detailed route, 37.9 minutes at commit 42aea61, and
21.7 minutes at commit ec1af83 (CI PASS each). It runs the reference model's tests, generates the bench
vectors from the model, and runs `signoff run --only lock,design,bench`,
the four bench runs outside sign-off's list (`make bench-extra`),
the bench at tap group sizes 2 and 3, each on a copy of the RTL with its
own include and vectors from the model for that size (`make bench-taps`,
`scripts/bench_taps.sh`), `--only faults` (each of the project's own
checks fails on its planted fault in `tests/faults/`),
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
| `tests/cases/` | the bench scenarios (sixteen runs) |
| `tests/faults/` | deliberate faults that the project's own checks must catch |
| `flow/` | synthesis script, constraints and Tcl stages of both levels |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `scripts/` | the project's own checks |
| `verify/` | formal equivalence proofs of the surviving mutants |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, design review and integration notes |

## Hand-off views

`make views` writes the hand-off views of both levels under `build/views/`
from their final databases (`build/ffe_tile/6_final.*` and
`build/ffe_top/6_final.*`), which it builds first if they are out of date.
Every OpenROAD session loads one corner or one mode, and its log is kept in
`build/views/logs/`. With `NUM_CORES=4` the whole target took about three
and a half minutes, and no session needed more than 1.5 GB.

The views of each level are given in the following table, where LEVEL is
`ffe_tile` or `ffe_top`.

| View | File in `build/views/LEVEL/` | Source |
|---|---|---|
| GDS | `LEVEL.gds` | copy of `6_final.gds` |
| LEF abstract | `LEVEL.lef` | tile: `flow/ffe_tile/views.tcl` (the abstract the top is built on); top: `flow/ffe_top/abstract.tcl` |
| Liberty at SS, TT and FF | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | `write_timing_model`, one session per corner: `flow/ffe_tile/views.tcl`, `flow/ffe_top/views.tcl` |
| Netlist | `LEVEL.v` | `flow/common/views_netlist.tcl`, without fillers, decaps and well taps |
| Physical netlist | `LEVEL_physical.v` | the same script, every cell, with VDD and VSS |
| Parasitics | `LEVEL.spef` | copy of `6_final.spef` |
| Constraints | `LEVEL_flow.sdc`, `LEVEL_func.sdc`, `LEVEL_shift.sdc` | `write_sdc` in `flow/common/views_sdc.tcl`, one session per mode |

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C. The kit's extraction rules
(`rcx_patterns.rules`) hold one corner only, so each level has a single SPEF
of nominal RC, and the timing models of all three corners are built on it.

The modes of the SDC files are given in the following table. Each file is
written from the extracted layout, so that every port budget refers to the
register nearest the mean clock arrival at the SS corner.

| Mode | Period (`clk`) | `scan_en` |
|---|---|---|
| `flow` | 889 ps | free, as in the implementation flow |
| `func` | 889 ps | held at 0 |
| `shift` | 5,000 ps | held at 1 |

The timing models are written in the `flow` mode, so they time both the
functional and the shift paths at 889 ps. Each is written without the SDC's
driving cells, which `write_timing_model` would add to every arc of the clock
pins, and without the 5% OCV derate, which the parent applies. The top's
model reads the tile's model of the same corner. The FIFO macro has only a
typical view, derated by 10% at every corner, so the top's models are
estimates. The `min_clock_tree_path` and `max_clock_tree_path` values of the
top's `clk` end at the tiles' clock pins and leave out the tile's own
insertion, which the tile's model gives. The setup, hold and clock-to-output
arcs include it.

The top's abstract has its signal pins on M4 (west and east edges) and M5
(north and south edges), its supply pins on M8 and M9, and obstructions
over the whole die on M1 to M9. The power grid stage names its M8 and M9
straps as supply pins. `flow/ffe_top/abstract.tcl` reads the abstract back
and stops with an error if a signal pin lies above M7, if the supply pins are
not on M8 and M9, or if any of M1 to M7 has no obstruction. The layers found
are written to `build/views/reports/ffe_top_abstract.rpt`. The tile's
abstract has its signal pins on M4 and M5, its supply pins on M6 and
obstructions on M1 to M6.

The top's GDS contains the tile's layout, and the FIFO macro, which has no
layout in the kit, is an empty cell.
