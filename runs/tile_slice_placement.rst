.. ============================================================================
.. tile_slice_placement.rst
.. Slice registers fixed in place and checked after routing
.. ============================================================================

=============================
Run: tile slice placement
=============================

1. Slices
=========

The tile core is 100.440 x 49.140 um (x 1.080 to 101.520 um, y 1.080 to
50.220 um). It is divided into 24 vertical slices of 100.440 / 24 =
4.185 um, and the box of slice j runs from x = 1.080 + 4.185 j um over the
full core height. Slice j must hold the 30 window registers and the 18
running-sum registers of symbol j, 1,152 registers in all, from the slice
stage to the final database. The symbol is the first number in the register
name, as synthesis leaves it (``window/slice[j].row0`` to ``row4`` and
``adder/slice[j].running_sum``).

2. Placement
============

The first attempts gave each slice an odb region (``dbRegion_create``,
``dbGroup_create``) and let the global placer keep the members inside. They
ran on the first tile netlist (T = 3, 41,357 cells) with ``global_placement
-density 0.7``. Regions over the full core height leave no room outside
them, and the global placer treats a region of either type as a fence for
every other cell, so it stopped at once::

    [INFO GPL-0017] Fixed instances area:         8894.529 um^2
    [ERROR GPL-0301] Utilization inf % exceeds 100%.

Regions cut down to a band across the middle of the core (18 and then 36
rows high) were accepted, but the 24 region solvers converged long before
the top level and then diverged. Without the revert, and with a smaller step
coefficient, the result was the same::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter:  219 overflow: 0.245 HPWL: 90566668
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing ...

After each revert, ``detailed_placement`` gave no result within the
20 minutes that the runs were allowed.

The slice stage now places the registers itself. Each slice gets a window
block centred at half the core height and a running-sum block at 85%, near
the north pins, three registers to a row on free legal sites, and every
register is set FIRM. The placers and the legalizer leave FIRM cells where
they are, and repair may not resize a scan flop, so the rest of the logic is
placed around the registers in one timing-driven pass. In the build of tile
run 3 the slice stage put every window block within y 24.300 to 28.350 um
and every running-sum block within y 41.850 to 44.280 um. The attempts are
compared in the following table.

.. table:: Table 1 Slice placement attempts

   ===============================  ======================  ====================  ========================
   Method                           Global placement        Detailed placement    Registers in their slice
   ===============================  ======================  ====================  ========================
   Regions, full core height        GPL-0301                not reached           \-
   Regions, band of 18 rows         diverged, reverted      no result in 20 min   \-
   Regions, band of 36 rows         diverged, reverted      no result in 20 min   \-
   Band of 36 rows, no revert       GPL-0307                not reached           \-
   Band of 36 rows, max phi 1.0     diverged, reverted      not completed         \-
   FIRM placement by the stage      converged in 36 s       legal                 1,152 of 1,152
   ===============================  ======================  ====================  ========================

The FIRM row is from ``make tile-ci`` on the T = 1 netlist.

3. Routed tile
==============

The slice check (``make slice-check``, which runs ``scripts/slice_check.sh``)
reads any tile database and only reads it. It takes the pitch from the
database's core and the name patterns and counts from the tile settings, and
for each slice counts the registers of symbol j whose cell lies inside the
slice box and those that do not. It fails on a register outside its slice or
unplaced, on a slice with no registers or with counts other than 30 and 18,
on a register of the slice name form without a symbol from 0 to 23, and on a
missing database or report section.

The check was run on the final database of tile run 3, which the record
"Run: tile routed" gives as built at commit 1e5501c. The tile's RTL, flow
scripts and settings have not changed between that commit and 00272eb, the
checkout on which the check was run. The ``-o`` option keeps make from
rebuilding the database::

    make -o build/ffe_tile/6_final.odb slice-check

    pitch     4.185 um (100.440 um / 24)
    PASS  names      0 slice registers without a symbol from 0 to 23
    PASS  occupied   24 of 24 slices hold registers
    PASS  counts     30 window and 18 running-sum registers wanted in each slice
    PASS  placement  1152 of 1152 registers in their slice, 0 outside
    SLICE CHECK PASS

The registers inside each slice of the final database are given in the
following table.

.. table:: Table 2 Registers inside each slice, final database of tile run 3

   =====  =========  =========  ======  ===========  =======
   Slice  From (um)  To (um)    Window  Running sum  Outside
   =====  =========  =========  ======  ===========  =======
   0          1.080      5.265      30           18        0
   1          5.265      9.450      30           18        0
   2          9.450     13.635      30           18        0
   3         13.635     17.820      30           18        0
   4         17.820     22.005      30           18        0
   5         22.005     26.190      30           18        0
   6         26.190     30.375      30           18        0
   7         30.375     34.560      30           18        0
   8         34.560     38.745      30           18        0
   9         38.745     42.930      30           18        0
   10        42.930     47.115      30           18        0
   11        47.115     51.300      30           18        0
   12        51.300     55.485      30           18        0
   13        55.485     59.670      30           18        0
   14        59.670     63.855      30           18        0
   15        63.855     68.040      30           18        0
   16        68.040     72.225      30           18        0
   17        72.225     76.410      30           18        0
   18        76.410     80.595      30           18        0
   19        80.595     84.780      30           18        0
   20        84.780     88.965      30           18        0
   21        88.965     93.150      30           18        0
   22        93.150     97.335      30           18        0
   23        97.335    101.520      30           18        0
   =====  =========  =========  ======  ===========  =======

The same database passed sign-off. Its figures, from the record "Run: tile
routed", are given in the following table beside the slice result.

.. table:: Table 3 Tile run 3, slice check and sign-off

   ==============================  ==============================
   Item                            Result
   ==============================  ==============================
   Registers in their slice        1,152 of 1,152, 0 outside
   Setup slack at SS               +11.0 ps
   Hold slack at FF                +11.3 ps
   Power                           16.21 mW
   Router markers                  0
   Sign-off                        SIGNOFF PASS
   ==============================  ==============================

The check also passes on the slice-stage and placed databases of the same
run (``2_5_slices.odb``, ``3_2_place_timed.odb``).

``make slice-check-faults`` shows that the check fails. It applies
``tests/faults/slice_window_moved.tcl`` to a copy of the final database
under ``build/slice_check/faults``, which moves the first window register of
symbol 5 six slices east in its row, and passes only when the check fails
and lists that register::

    window/slice\[5\].row0\[0\]$_SDFF_PP0_         window    47.142    48.492     5       11
    FAIL  placement  1151 of 1152 registers in their slice, 1 outside
    SLICE CHECK FAIL (1)
    slice_window_moved: detected, window/slice\[5\].row0\[0\]$_SDFF_PP0_ out of its slice

4. Not checked
==============

The check looks at the x extent of each register against its slice and at
the core height only. It does not check the height of the register blocks
inside the slice or that the registers are still FIRM. No new tile run was
made for this record. Whether a later OpenROAD release places region fences
without diverging was not tried.
