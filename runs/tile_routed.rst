.. ============================================================================
.. tile_routed.rst
.. Routed tile, clock tree, ECO and full sign-off
.. ============================================================================

=======================
Run: tile routed
=======================

The tile went from the placed database through scan stitching, the clock
tree, global and detailed routing, the ECO stage, the final database and
the GDS (``make tile-gds tile-views``), and then through ``signoff run
signoff/ffe_tile.toml`` in full, in both modes. Two runs were made, both on
the RTL of commit 694bd5e.

Run 1 (the flow of commit 37a755f without the slew margin and the scan_out
buffers) routed clean, with 7,287 router markers after the first pass and
none after the seventh. Extraction read 24 ps worse than the global
router's estimate on the coefficient broadcast (a BUFx10 driving 51
multiplier inputs across the 102 um tile), so the routed tile missed by
-27.4 ps at SS. The ECO stage repaired setup on the extracted parasitics
and rerouted 338 nets, which gave +9.5 ps. Sign-off then failed only
``electrical``: eleven to nineteen pins over Liberty's 0.32 ns slew at
each corner (worst 0.3446 ns at FF), and the four scan_out ports without
a buffer, since the stitching tied the last chain stage straight to the
pin.

Run 2 added a buffer at every scan_out pin in the stitching and a 20%
slew margin to every repair_design. It routed clean again and passed every
check.

.. table:: Table 1 Tile runs, slow corner SS 0.63 V 100 C unless stated

   ===============================  ===========  ===========
   Figure                           Run 1        Run 2
   ===============================  ===========  ===========
   setup after global route, ps     -3.2         -5.2
   setup routed, extracted, ps      -27.4        \-
   setup after ECO, ps              +9.5         +11.0
   hold at FF after ECO, ps         +11.7        +11.3
   router markers                   0            0
   clock latency at SS, ps          80 to 177    80 to 177
   sign-off                         FAIL         PASS
   ===============================  ===========  ===========

Sign-off of run 2 (``signoff run signoff/ffe_tile.toml --record``) gave
SIGNOFF PASS with these figures::

    setup_slack_ns=0.011018 hold_slack_ns=0.011295 power_mw=16.21
    cell_area_um2=2943.1 core_area_um2=4935.6 wire_length_um=1.2424e+05

The deck ran on 36 of the die's 66 windows, as sign-off chooses. The clock
gates of the RTL are RVT ICGx1 cells and are swapped for the SLVT ICGx4 in
the clock-tree stage, which took 20 ps off the gated branches. Detailed
routing took 22 minutes on 6 threads and the ECO stage 12.

Run 3 rebuilt the tile on a new machine from an empty build folder at
commit 1e5501c, whose tile RTL is that of 694bd5e and whose flow adds the
shared net-snapshot procedures of later commits (``make tile-views
NUM_CORES=6``, then ``make signoff-tile NUM_CORES=3``). Every stage gave
run 2's figures: -5.2 ps of setup at SS on the routed, extracted tile,
+11.0 ps after the ECO (46 hold buffers, 289 nets rerouted), +11.3 ps of
hold at FF, no router markers. Sign-off gave SIGNOFF PASS with the same
figures as run 2, and its ``record`` check passed against them. The whole
flow to the views took 43 minutes on 6 threads: detailed routing 22.5,
the ECO 13. On the final database ``scripts/layout_checks.sh tile``
(12.19% SLVT, 60.06% utilization, no window or running-sum register out of
its slice), ``flow/ffe_tile/check_floorplan.tcl``,
``scripts/scan_shift.sh tile`` and ``make scan-shift-faults`` pass.

Run 4 rebuilt the tile from an empty build folder on the flow of commit
4890c3c (``make tile-views NUM_CORES=8``, then ``make signoff-tile
NUM_CORES=4``), whose extraction stages set the cut layers' resistance
once more before ``extract_parasitics``. Every figure is run 3's: -5.2 ps
of setup at SS on the routed, extracted tile, 46 hold buffers and 289
nets rerouted in the ECO stage, +11.0 ps of setup at SS and +11.3 ps of
hold at FF after it, no router markers, 16.21 mW, 0.36% static drop on
VDD. Sign-off gave SIGNOFF PASS (28 checks passed). The cut layers had
already held the platform's resistance in every earlier run: each stage's
``set_kit_rc`` runs ``setRC.tcl``, whose ``set_layer_rc -via`` sets them
(17.2 ohm for V1, 0 as read from the technology LEF), and an extraction
of the final database without the added call is byte-identical to the
one with it. With the cut layers forced to 0 ohm the same database reads
the following.

.. table:: Table 2 Tile run 4, cut-layer resistance

   ===============================  ===================  ===================
   Figure                           Platform's values    Every cut at 0 ohm
   ===============================  ===================  ===================
   Setup at SS                      +11.0 ps             +11.0 ps
   Hold at SS                       +32.7 ps             +24.7 ps
   Hold at FF                       +11.3 ps             +12.1 ps
   Clock latency at SS, rise        80.0 to 176.7 ps     76.6 to 171.4 ps
   ===============================  ===================  ===================

The stages now check the cut layers against ``setRC.tcl`` before each
extraction (commit ad631fe). ``scripts/layout_checks.sh tile`` (12.19%
SLVT, 60.06% utilization, no slice register out of its slice),
``scripts/scan_shift.sh tile``, ``flow/ffe_tile/check_floorplan.tcl`` and ``make
slice-check`` pass on the final
database. Detailed routing took 38 minutes on 8 threads and the ECO stage
21, beside the top's synthesis and placement.
