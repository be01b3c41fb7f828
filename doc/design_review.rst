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

Bench runs are named as the testbench's ``+test=NAME``, after their cases in
``tests/cases``. Model tests are named as in ``model/test_ffe_model.py``,
scripts by path, run records by title and the sign-off command's checks by
their own names.

2. First review
===============

The findings of the first review are listed in the following table.

.. table:: Table 2.1 First review

   ====  ========  ========================================  ===========================================  ============================================
   Id    Severity  Failing case                              Fix                                          Covered by
   ====  ========  ========================================  ===========================================  ============================================
   R1    high      Stepping C1's FIFO depth while C2 holds   Cluster delays are registers and the depths  bench ``delay_steps``; model tests
                   a converged echo at about 1,300 symbols   their differences. A +n step of depth_k is   ``test_c2_unchanged_by_c1_step`` and
                   retimes every C2 sample by 24 symbols,    paired with -n on depth_(k+1) when the       ``test_late_pairing_is_seen``
                   so C2 loses its echo.                     repeated rows reach FIFO k+1
                                                             (specification 6.4).
   R2    high      With every C1 group weak, the cluster     Groups are interleaved T apart and a weak    bench ``search_residue``; model test
                   sweep visits 8 of the 24 delays of a      group moves to the next free slot. A         ``test_echo_missed_by_start_slots``
                   row, so an echo at 12 modulo 24 is never  cluster steps only when every slot has been
                   under a tap.                              visited weak (specification 6.6).
   R3    medium    A 4-row window lets four tiles cover a    A 5-row window (120 samples, offsets 0 to    model tests ``test_cursor_cluster`` and
                   contiguous span of 4T taps at only 6 of   97 - T).                                     ``test_echo_cluster`` (all 24 alignments);
                   24 alignments.                                                                         bench ``contiguous``
   R4    high      Clock gates keep the reset and tap        The window and sign history are never        bench ``mid_traffic``, ``access_rules`` and
                   writes from gated registers; stale state  gated, reset and tap writes force gates      ``core_reset``; model test
                   is used when a gate opens; two updates    open, and a flush suppresses updates for     ``test_step_flushes_adaptation``
                   at the old delay land after an offset     the history depth plus 4 cycles after an
                   change.                                   offset change, tap write or clear, depth
                                                             step, enable or adaptation on. A newly
                                                             enabled tile adds nothing until its
                                                             pipeline holds new rows.
   R5    high      FIFO words from before a reset, or never  A fill count cleared by reset masks the      bench ``core_reset``; model tests
                   written, are read as valid.               read valid; launch registers zero invalid    ``test_unwritten_rows_never_reach_output``
                                                             rows.                                        and ``test_unmasked_rows_are_seen``;
                                                                                                          sign-off ``gatesim`` from random starts
   R6    medium    Handshake flops with a synchronous reset  Handshake outputs are gated by an            bench ``control_reset``, ``reset_write`` and
                   complete a transfer in the edge after     asynchronously asserted reset, and a write   ``reset_read``
                   reset begins.                             is performed two control edges after its
                                                             handshake, so a write the master did not
                                                             see complete is discarded.
   R7    medium    A second error repeater toward C3 pairs   Every path has exactly one repeater and      bench ``contiguous`` and ``workload``, in
                   row r's error with row r+1's signs.       each tile's history depth is tied to         which C3 adapts bit for bit with the model
                                                             20 - p.
   R8    low       Nothing measured the 9-cycle              A project script measures it in simulation,  ``scripts/update_latency.sh``, in CI; model
                   decision-to-update limit.                 from the slicer register to the farthest     test ``test_decision_to_update_latency``
                                                             tile's accumulator.
   R9    high      The product stage (rounding, broadcast,   The coefficient is registered ahead of the   run records "tile placed timing" and
                   6x7 multiply) and the one-cycle           multiply, and the agreement count takes two  "tile routed"; tile sign-off ``slack``
                   agreement count did not fit 889 ps.       registered stages.
   R10   medium    The clock insertion split had no margin   At most 270 ps in the tile and 280 ps in     ``scripts/clock_tree.sh`` on the routed top
                   (250 + 345 = 595 ps).                     the top, 45 ps kept.
   R11   medium    The limits read loosely: cells is twice   No change to the limits. TAPS_PER_TILE is    run record "first synthesis";
                   each estimate, port budgets hold in func  set from the cell count, shift-mode port     ``scripts/clock_tree.sh``; sign-off ``sdc``
                   only, no insertion goal.                  entries are the project's own, insertion     for the shift-mode port budgets
                                                             and skew are measured flat.
   R12   medium    Logic spines between cluster columns      Each cluster's FIFO, launch, repeater and    top floorplan check in CI,
                   broke the plain-channel rule.             configuration sit in the south band at its   ``flow/ffe_top/check_floorplan.tcl``
                                                             column foot.
   ====  ========  ========================================  ===========================================  ============================================

3. Second review
================

The second review read the control logic of the plan. Its findings are
listed in the following table. Each was settled in the specification and
the reference model before the RTL was written, and each fix is built into
the RTL.

.. table:: Table 3.1 Second review

   ====  ========  ========================================  ===========================================  ============================================
   Id    Severity  Failing case                              Fix                                          Covered by
   ====  ========  ========================================  ===========================================  ============================================
   S1    high      When ``smp_valid`` falls, cursor rows     A decision-row valid bit travels with the    bench ``valid_gap``; no model test
                   are zero but an echo cluster still reads  error signs. An update needs it and a valid
                   valid rows, so its taps keep updating     rotator output from five valid rows
                   against decisions of zero input and       (specification 4.7).
                   saturate.
   S2    high      An asynchronous reset output drives the   Each domain has a reset synchronized on      sign-off ``crossings`` (reset scheme); bench
                   D logic of ordinary flops, so one AXI     both edges for all logic, and an             ``reset_write``
                   write crossing to the core is captured    asynchronously asserted one only for the
                   in part.                                  handshake outputs (specification 7.1).
   S3    high      Lowering one cluster's delay skips rows   A decrease of DELAY_k mutes Ck to C3 for     bench ``delay_steps`` and
                   that the clusters behind it never see,    256 cycles, longer than the longest          ``search_restart``; model tests
                   and a later +1 step cannot restore them.  disturbance (137 cycles). The search never   ``test_decrease_mutes_echo_clusters`` and
                                                             lowers a delay except by its restart, which  ``test_restart_at_end_of_range``
                                                             mutes too.
   S4    medium    After a quiet sweep the search stops at   When every echo cluster is searched, weak,   bench ``search_restart``; model test
                   the end of its range and never returns    fully visited and refused, the search        ``test_restart_at_end_of_range``
                   to short delays.                          returns to the minimum delays, clears and
                                                             mutes the clusters, and starts again.
   S5    medium    Two echoes in one residue class: with     A weak group moves to the next slot that no  bench ``search_restart``; model test
                   groups advancing by 4T, a strong group    other group of its cluster holds, so the     ``test_two_echoes_in_one_class``
                   holds the only group that visits that     weak groups visit every free slot.
                   class.
   ====  ========  ========================================  ===========================================  ============================================
