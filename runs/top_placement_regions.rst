.. ============================================================================
.. top_placement_regions.rst
.. Unit regions for the top's global placement
.. ============================================================================

==================================
Run: top placement with regions
==================================

These runs took the first top RTL (T = 3) through ``make top-place`` on an
interim tile model, a 110.0 x 55.1 um abstract with registered pins (40 ps
setup, 60 to 120 ps clock to output), because the tile's own views did not
exist yet. They decided how the top is placed. All figures are at the slow
corner on ideal clocks after global placement and repair, and rest on the
interim tile model and the typical-only FIFO view, so they are estimates.

In the first placement every cell was free. Timing-driven global placement
spread the register file, the search controller and the core-side registers
over the whole 905 x 302 um die, because they connect to all sixteen tiles.
The worst path crossed the die several times::

    u_axi_regs/read_address[0]$_DFFE_PP_/QN     63.4    63.4
    u_core_regs/place19052/Y (BUFx3)            330.5   577.2
    u_core_regs/wire23105/Y (BUFx16f)           260.8   838.0
    u_core_regs/_6805_/Y (NAND2x1)              598.7  1436.7
    ...
    u_core_regs/readback[1]$_DFF_P_/D                  2924.6   slack -2082.6

Each unit was then given a region of the floorplan of the specification
(section 9.2): the register file and the search controller in the north
band, the slicer in the east region, and each cluster's FIFO and foot
registers in the south band under its column. Two tool faults had to be
worked around on the way:

- With the hard blockage over the tile array present, global placement
  counted the blockage as fixed area in every region (utilization -1.4% in
  the north band) and stopped with ``GPL-0304 RePlAce diverged at initial
  iteration``. The array has no rows, which keeps cells out of it during
  global placement, so the blockage is now created right after it.
- With the regions kept, detailed placement failed on 7,486 repair buffers
  (``DPL-0034``, ``DPL-0036``), which belong to no region. Timing-driven
  global placement with the regions also took 24 minutes. The regions now
  guide only a plain global placement and are removed before repair and
  legalization, followed by ``repair_timing`` on legal positions.

The results are compared in the following table.

.. table:: Table 1 Top placement on the interim tile model

   ============================  ================  ===========================
   Item                          No regions        Regions during global
                                                   placement, then repair
   ============================  ================  ===========================
   Worst setup slack             -2082.6 ps        -312.9 ps
   Total negative slack          -628,278 ps       -67,610 ps
   Worst path                    readback mux      ``level`` to slicer
   Place stage time (4 threads)  369 s             470 s
   ============================  ================  ===========================

The remaining misses are set by the RTL and are recorded with the tile's own
views in the run record "Run: top placed timing". Legalization still moves a few
cells by up to 120 um where repair put them over the tile array, and these
are repaired again on their legal positions.
