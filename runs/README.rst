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
setup uncertainty, on ideal clocks, since no run has reached the clock tree
yet. Overflow and DRC count are empty until a run reaches global and
detailed routing.

.. table:: Table 1 Runs

   ============================  =======  ============  =========  ==========  =======  ========  =====  ============================
   Run                           Commit   Stage         WNS (ps)   TNS (ps)    Hold     Overflow  DRC    Area
   ============================  =======  ============  =========  ==========  =======  ========  =====  ============================
   first synthesis               4d1850d  synthesis     \-         \-          \-       \-        \-     tile 2,677 um2 at T = 1
   tile slice placement          e91a45a  placement     +10.9      0           \-       \-        \-     tile 102.6 x 51.3 um
   tile placed timing            e91a45a  placement     +23.9      0           \-       \-        \-     22,418 cells, 57.5% start
   top placement regions         4e69d25  placement     -312.9     -67,610     \-       \-        \-     interim tile model
   top placed timing             89cfd3d  placement     -66.4      -13,568     +8.3     \-        \-     860.2 x 286.7 um, 27,595 top cells
   top placed timing, rerun      89cfd3d  placement     -34.0      -6,561      +7.8     \-        \-     same outline
   ============================  =======  ============  =========  ==========  =======  ========  =====  ============================

Records: ``first_synthesis.rst``, ``tile_slice_placement.rst``,
``tile_placed_timing.rst``, ``top_placement_regions.rst``,
``top_placed_timing.rst``. Layout pictures:
``ffe_tile_placed.png`` and ``ffe_top_placed.png``.
