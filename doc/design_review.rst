.. ============================================================================
.. design_review.rst
.. Dillonet-FFE design review findings and their coverage
.. ============================================================================

=============================
Dillonet-FFE Design Review
=============================

1. Scope
========

The block's plan was reviewed against the customer's requirements before any
design work, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each finding below gives
the failing case, its severity, the change made, and the test or run that
covers it. The plan was reviewed a second time for hazards in its control
logic, and those findings (S1 to S5) are listed in section 3. Changes to the
architecture made since are reviewed in the same way and added here.

The test names refer to the testbench runs (``+test=NAME``), the reference
model's own tests (``model/test_ffe_model.py``) and the project's scripts.

2. First review
===============

The findings of the first review are listed in the following table.

.. table:: Table 2.1 First review

   ====  ========  =======================================  ==========================================  ====================================
   Id    Severity  Failing case                             Fix                                         Covered by
   ====  ========  =======================================  ==========================================  ====================================
   R1    high      Stepping C1's FIFO depth while C2 holds  Cluster delays are registers and the        bench ``depth_step``; model test of
                   a converged echo at about 1,300 symbols  depths their differences. A +n step of     the step against an unstepped run
                   retimes every C2 sample by 24 symbols,   depth_k is paired with -n on depth_(k+1)
                   so C2 loses its echo.                    when the repeated rows reach FIFO k+1
                                                            (specification 6.4).
   R2    high      With every C1 group weak, the cluster    Groups are interleaved T apart and a weak   bench ``search``; model test of an
                   sweep visits 8 of the 24 delays of a     group moves to the next free slot. A        echo at a residue the start slots
                   row, so an echo at 12 modulo 24 is       cluster steps only when every slot has      miss
                   never under a tap.                       been visited weak (specification 6.6).
   R3    medium    A 4-row window lets four tiles cover a   A 5-row window (120 samples, offsets 0 to   model test at all 24 alignments;
                   contiguous span of 4T taps at only 6 of  97 - T).                                    bench ``contiguous``
                   24 alignments.
   R4    high      Clock gates keep the reset and tap       The window and sign history are never       four-state reset simulation;
                   writes from gated registers; stale       gated, reset and tap writes force gates     bench ``midtraffic``
                   state is used when a gate opens; two     open, and a flush suppresses updates for
                   updates at the old delay land after an   the history depth plus 4 cycles after an
                   offset change.                           offset change, tap write or clear, depth
                                                            step, enable or adaptation on. A newly
                                                            enabled tile adds nothing until its
                                                            pipeline holds new rows.
   R5    high      FIFO words from before a reset, or never A fill count cleared by reset masks the     bench ``core_reset``; gate-level
                   written, are read as valid.              read valid; launch registers zero invalid   runs from random starts
                                                            rows.
   R6    medium    Handshake flops with a synchronous reset Handshake outputs are gated by an           bench ``ctrl_reset``,
                   complete a transfer in the edge after    asynchronously asserted reset, and a write  ``reset_phases``
                   reset begins.                            is performed two control edges after its
                                                            handshake, so a write the master did not
                                                            see complete is discarded.
   R7    medium    A second error repeater toward C3 pairs  Every path has exactly one repeater and     bench ``adapt_c3``; decision-to-
                   row r's error with row r+1's signs.      each tile's history depth is tied to        update latency script
                                                            20 - p.
   R8    low       Nothing measured the 9-cycle decision-   A project script measures it in             decision-to-update latency script,
                   to-update limit.                         simulation, from the slicer register to    in CI
                                                            the farthest tile's accumulator.
   R9    high      The product stage (rounding, broadcast,  The coefficient is registered ahead of the  placed timing at SS with scan flops,
                   6x7 multiply) and the one-cycle          multiply, and the agreement count takes     clock gates, OCV and uncertainty
                   agreement count did not fit 889 ps.      two registered stages.
   R10   medium    The clock insertion split had no margin  At most 270 ps in the tile and 280 ps in    flat insertion-delay and skew
                   (250 + 345 = 595 ps).                    the top, 45 ps kept.                        script (routed layouts)
   R11   medium    The limits read loosely: cells is twice  No change to the limits. TAPS_PER_TILE is   cell-count run record; flat clock
                   each estimate, port budgets hold in      set from the cell count, shift-mode port    script
                   func only, no insertion goal.            entries are the project's own, insertion
                                                            and skew are measured flat.
   R12   medium    Logic spines between cluster columns     Each cluster's FIFO, launch, repeater and   floorplan check in CI
                   broke the plain-channel rule.            configuration sit in the south band at
                                                            its column foot.
   ====  ========  =======================================  ==========================================  ====================================

3. Second review
================

The second review read the control logic of the plan. Its findings are
listed in the following table. Each was settled in the specification and
the reference model before the RTL was written, and each fix is built into
the RTL.

.. table:: Table 3.1 Second review

   ====  ========  =======================================  ==========================================  ====================================
   Id    Severity  Failing case                             Fix                                         Covered by
   ====  ========  =======================================  ==========================================  ====================================
   S1    high      When ``smp_valid`` falls, cursor rows    A decision-row valid bit travels with the   bench ``valid_gap``; model test
                   are zero but an echo cluster still       error signs. An update needs it and a
                   reads valid rows, so its taps keep       valid rotator output from five valid rows
                   updating against decisions of zero       (specification 4.7).
                   input and saturate.
   S2    high      An asynchronous reset output drives the  Each domain has a reset synchronized on     bench ``reset_phases``; crossings
                   D logic of ordinary flops, so one AXI    both edges for all logic, and an            check
                   write crossing to the core is captured   asynchronously asserted one only for the
                   in part.                                 handshake outputs (specification 7.1).
   S3    high      Lowering one cluster's delay skips rows  A decrease of DELAY_k mutes Ck to C3 for    bench ``delay_decrease``; model test
                   that the clusters behind it never see,   256 cycles, longer than the longest
                   and a later +1 step cannot restore them. disturbance (137 cycles). The search
                                                            never lowers a delay except by its restart,
                                                            which mutes too.
   S4    medium    After a quiet sweep the search stops at  When every echo cluster is searched, weak,  bench ``search_restart``; model test
                   the end of its range and never returns   fully visited and refused, the search
                   to short delays.                         returns to the minimum delays, clears and
                                                            mutes the clusters, and starts again.
   S5    medium    Two echoes in one residue class: with    A weak group moves to the next slot that no bench ``search_two``; model test
                   groups advancing by 4T, a strong group   other group of its cluster holds, so the
                   holds the only group that visits that    weak groups visit every free slot.
                   class.
   ====  ========  =======================================  ==========================================  ====================================
