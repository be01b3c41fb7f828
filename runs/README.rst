.. ============================================================================
.. README.rst
.. Table of implementation runs
.. ============================================================================

=========
Runs
=========

Each run that decided something has a record in this folder. The runs are
listed in the following table, oldest first. Slack is at the slow corner
(SS, 0.63 V, 100 C) with scan flip-flops, clock gates, 5% derates and the
setup uncertainty. Placement runs are on ideal clocks; later runs are on the
built trees, and routed runs on extracted parasitics. Hold is at FF for
runs with a tree. The DRC column counts the router's markers.

.. table:: Table 1 Runs

   ============================  =======  ============  =========  ==========  =======  ========  ======  ============================
   Run                           Commit   Stage         WNS (ps)   TNS (ps)    Hold     Overflow  DRC     Area
   ============================  =======  ============  =========  ==========  =======  ========  ======  ============================
   first synthesis               4d1850d  synthesis     \-         \-          \-       \-        \-      tile 2,677 um2 at T = 1
   tile slice placement          e91a45a  placement     +10.9      0           \-       \-        \-      tile 102.6 x 51.3 um
   tile placed timing            e91a45a  placement     +23.9      0           \-       \-        \-      22,418 cells, 57.5% start
   top placement regions         4e69d25  placement     -312.9     -67,610     \-       \-        \-      interim tile model
   top placed timing             89cfd3d  placement     -66.4      -13,568     +8.3     \-        \-      860.2 x 286.7 um, 27,595 top cells
   top placed timing, rerun      89cfd3d  placement     -34.0      -6,561      +7.8     \-        \-      same outline
   tile routed, run 1            37a755f  ECO, routed   +9.5       0           +11.7    0         0       sign-off FAIL (slew)
   tile routed, run 2            a99cd3a  sign-off      +11.0      0           +11.3    0         0       SIGNOFF PASS
   top placed, reset copies      694bd5e  placement     -42.9      -117        +8.8     \-        \-      27,933 top cells
   top clock trees, trial 2      694bd5e  clock tree    -281.6     \-          -195.2   \-        \-      builder's macro tree
   top clock trees, trial 4      694bd5e  clock tree    -162.9     \-          -94.2    \-        \-      tiles' own tree
   top clock trees, trial 5      cd7b8fa  clock tree    -73.7      \-          +0.5     \-        \-      built distribution, repaired
   top global route, built tree  c3e5bbb  global route  -210.0     \-          -20.9    0         \-      M6 at full capacity
   top routed, built tree        c3e5bbb  sign-off      -251.6     -36,850     -21.4    0         496     sign-off FAIL (see pending)
   tile routed, run 3            1e5501c  sign-off      +11.0      0           +11.3    0         0       SIGNOFF PASS, same as run 2
   top rerouted, placement       58144e8  placement     -133.0     -16,952     +7.7     \-        \-      28,168 top cells
   top rerouted, clock tree      58144e8  clock tree    -47.8      \-          +7.4     \-        \-      1,815 hold buffers
   top rerouted, global route    58144e8  global route  -27.6      \-          -3.1     0         \-      no repair after the tree
   top rerouted                  58144e8  sign-off      -173.5     -46,263     -33.8    0         331     parts; FAIL (see pending)
   top west FIFOs, no heads      002716b  placement     -48.8      -1,885      +38.5    \-        \-      registers left at the feet
   top west FIFOs, placement     002716b  placement     -55.9      -7,933      +38.7    \-        \-      FIFO macros in the west
   top west FIFOs, clock tree    002716b  clock tree    -40.5      \-          +4.2     \-        \-      1,578 hold buffers
   top west FIFOs, global route  1daad4e  global route  -10.3      \-          +4.5     0         \-      repaired, routed again
   top west FIFOs, route         1daad4e  route         \-         \-          \-       0         13,695  stopped after 4 passes
   top feet, placement           b0ae625  placement     -48.7      -1,885      \-       \-        \-      slicer and search padded
   top feet, clock tree          b0ae625  clock tree    -64.5      \-          +1.6     \-        \-      1,921 hold buffers
   top feet, global route        63e0f88  global route  -7.3       \-          +5.7     0         \-      repaired, routed again
   top feet, crossing trial      63e0f88  global route  -159.4     \-          \-       0         \-      legalization failed
   top feet, padding trial       63e0f88  global route  -13.4      \-          +1.6     0         \-      not routed in detail
   top feet, bounded route       63e0f88  sign-off      -145.8     \-          -35.2    0         5,139   parts; nine passes, no ECO
   top padded, placement         4307a68  placement     -49.1      -2,858      \-       \-        \-      one and two sites of padding
   top padded, clock tree        4307a68  clock tree    -61.6      \-          +5.2     \-        \-      1,811 hold buffers
   top padded, global route      4307a68  global route  -13.4      \-          +1.6     0         \-      repaired, routed again
   top padded, route             4307a68  sign-off      -138.1     -22,920     -17.2    0         2,381   parts; twelve passes, no ECO
   top padded, ECO stage         75d8b1b  sign-off      -1,489.5   -491,400    -20.6    0         1,159   parts; repair buffers moved
   top routability placement     75d8b1b  global route  -11.0      \-          +3.2     0         \-      repaired, routed again
   top routability, route        75d8b1b  route         -167.5     \-          -20.2    0         462     flow timer; thirteen passes
   top routability, ECO stage    96fd7cd  sign-off      -220.0     -4,895      -15.1    0         575     parts; channel net rerouted
   top routability, second ECO   35847f8  sign-off      -227.9     -4,420      -12.9    0         473     parts; flavour swap rerouted
   top retimed, clock tree       e81a21c  clock tree    -148.9     \-          -0.2     \-        \-      291 delay buffers
   top retimed, global route     e81a21c  global route  -9.0       \-          +3.7     0         \-      repaired, routed again
   top retimed, route            e81a21c  route         -193.7     \-          -26.5    0         303     flow timer; thirteen passes
   top retimed, ECO stage        e81a21c  sign-off      -152.0     -7,235      -39.9    0         257     parts; FIFO clocks rerouted
   top spine clear, clock tree   45d82fe  clock tree    -100.3     \-          -0.2     \-        \-      347 delay buffers; ctrl lead
   top spine clear, global rte   45d82fe  global route  -11.0      \-          +3.2     0         \-      repaired, routed again
   top spine clear, route        45d82fe  route         \-         \-          \-       0         265     stopped after 13 passes
   top edge ties, global route   23adee8  global route  -8.0       \-          +3.1     0         \-      repaired, routed again
   top edge ties, route          23adee8  route         -155.8     \-          -16.4    0         11      flow timer; 24 passes (bound)
   top edge ties, ECO stage      6bb758b  sign-off      -114.1     -7,092      +4.6     0         75      parts; ECO route at its bound
   top lane, placement           f28a3fc  placement     -47.1      -93         +32.9    \-        \-      C3's foot west of the array
   top lane, clock tree          f28a3fc  clock tree    -47.0      \-          +10.0    \-        \-      1,629 hold buffers
   top lane, global route        f28a3fc  global route  -15.3      \-          +0.4     0         \-      repaired, routed again
   top lane, band-net trial      1eed805  global route  -9.5       \-          +6.3     0         \-      band-to-band nets on M5-M7
   top lane, route               f28a3fc  route         \-         \-          \-       0         4       24 passes (bound); none at corner
   top flags, placement          d48124a  placement     -4.3       -14         +38.8    \-        \-      registered flags, RTL 132bddc
   top flags, clock tree         d48124a  clock tree    -14.2      \-          +10.0    \-        \-      1,133 hold buffers
   top flags, global route       45ba25e  global route  -31.7      \-          -1.2     0         \-      no repair (GRT-0183)
   top flags, route              845d766  route         -173.2     \-          -25.4    0         1       flow timer; 24 passes (bound)
   top flags, ECO stage          51bb440  sign-off      -51.6      -1,216      +1.0     0         52      parts; ECO route at its bound
   top drivers, global route     51bb440  global route  -29.0      \-          -2.2     0         \-      trial; 878 array drivers
   top padded GP, placement      4c9c889  placement     -20.9      -21         +27.8    \-        \-      three sites in global placement
   top padded GP, clock tree     4c9c889  clock tree    -63.8      \-          +8.7     \-        \-      a zone across two regions
   top zones by side, clk tree   58abfdf  clock tree    -55.6      \-          +7.4     \-        \-      trial; sample port (150 um)
   top sample regs, placement    58abfdf  placement     +0.4       0           +38.1    \-        \-      sample registers at pins
   top zones 100 um, clock tree  58abfdf  clock tree    -8.1       \-          +8.1     \-        \-      1,814 hold buffers
   top zones 100 um, global rte  58abfdf  global route  -28.6      \-          -13.0    0         \-      885 array drivers sized
   top zones 100 um, route       58abfdf  route         -105.9     \-          -16.2    0         4       flow timer; 24 passes (bound)
   top zones 100 um, ECO stage   58d533d  ECO, routed   -42.0      \-          +1.3     0         2,319   two DRT-1231 restarts; bound
   tile routed, run 4            4890c3c  sign-off      +11.0      0           +11.3    0         0       SIGNOFF PASS, same as run 3
   top mended search, placement  4c103cb  placement     -10.0      -60.5       +33.0    \-        \-      29,043 cells synthesized
   top mended search, tree       9fa780f  clock tree    -37.0      \-          +8.9     \-        \-      2,043 hold buffers
   top mended search, GRT        9fa780f  global route  -42.1      \-          +1.5     0         \-      window lead 23.5, lag -1.3
   top mended search, route 1    9fa780f  route         \-         \-          \-       0         3,581   stopped in its fourth pass
   top mended search, route 2    9fa780f  sign-off      -76.1      -12,220     -9.1     0         1       parts; 24 passes (bound), no ECO
   ============================  =======  ============  =========  ==========  =======  ========  ======  ============================

Records: ``first_synthesis.rst``, ``tile_slice_placement.rst``,
``tile_placed_timing.rst``, ``top_placement_regions.rst``,
``top_placed_timing.rst``, ``tile_routed.rst``, ``top_clock_tree.rst``,
``top_routed.rst``, ``top_rerouted.rst``, ``top_west_fifos.rst``,
``top_feet_route.rst``, ``top_workload_power.rst``,
``top_padded_route.rst``, ``top_routability_route.rst``,
``top_retimed_route.rst``, ``top_corner_route.rst``,
``top_lane_route.rst``, ``top_drive_route.rst``,
``top_zone_route.rst``, ``top_mended_search.rst``,
``tile_release_bars.rst``, and ``bench_taps.rst`` (the bench at tap group
sizes 2 and 3, outside the table: no layout). Layout
pictures: ``ffe_tile_placed.png``,
``ffe_tile_routed.png``, ``ffe_top_placed.png``, ``ffe_top_routed.png``
(the rerouted top), ``ffe_top_west_routed.png`` (the revised top's
diagnostic route), ``ffe_top_feet_routed.png`` (the bounded route with
the registers at the feet), ``ffe_top_padded_routed.png`` (the padded
top's route, twelve passes), ``ffe_top_routability_routed.png`` (the
routability-driven top after its first ECO run) and
``ffe_top_retimed_routed.png`` (the retimed RTL after its first ECO
run), ``ffe_top_corner_routed.png`` (the route with the ties at their
pins, before its ECO stage), ``ffe_top_eco_routed.png`` (the same build
after its ECO stage), ``ffe_top_j_corner.png`` (tile 0's lower left
corner on that build's route), and ``ffe_top_lane_routed.png`` and
``ffe_top_l_corner.png`` (the route with C3's foot west of the array),
``ffe_top_drive_routed.png`` (the flags RTL after its ECO stage), and
``ffe_top_zone_routed.png`` (build ``ffe_top_u100``'s detailed route,
before its ECO stage), and ``ffe_top_mended_placed.png`` (the placement
density of build ``ffe_top`` on the RTL of commit d939baa), and
``ffe_top_mended_routed.png`` (the same build's detailed route, final
database built without its ECO stage). The sign-off figures that ``signoff run --record`` keeps are in
``signoff.csv``.
