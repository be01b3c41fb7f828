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
                   (250 + 345 = 595 ps).                     the top, 45 ps kept; since derived from the
                                                             routed tile as 200 ps and 350 ps, 45 ps
                                                             kept (specification, section 11).
   R11   medium    The limits read loosely: cells is twice   No change to the limits. TAPS_PER_TILE is    run record "first synthesis";
                   each estimate, port budgets hold in func  set from the cell count, shift-mode port     ``scripts/clock_tree.sh``; sign-off ``sdc``
                   only, no insertion goal.                  entries are the project's own, insertion     for the shift-mode port budgets
                                                             and skew are measured flat.
   R12   medium    Logic spines between cluster columns      No cell or row stands in a channel. Each     top floorplan check in CI,
                   broke the plain-channel rule.             cluster's launch and repeater registers      ``flow/ffe_top/check_floorplan.tcl``
                                                             sit in the south band at its column foot,
                                                             its configuration registers at its column
                                                             head in the north band, and the FIFOs in
                                                             the west region (specification 9.4).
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

4. Floorplan revision review
============================

The revised floorplan of the top (specification sections 9.3 and 9.4) was
reviewed against the customer's requirements and the rest of the
specification, by working cases through the geometry that
``flow/ffe_top/macros.tcl`` and ``flow/ffe_top/place.tcl`` build and the
data flow of the RTL. The tile array spans x 208.71 to 651.51 um and y 38.88
to 260.28 um, the FIFO stacks stand at x 55.73, 123.98 and 191.81 um from
y 43.2 um, and each column head stands at its column's west edge at
y 262.71 um. Distances are Manhattan. Repeated wire is taken at 0.73 ps/um
(a 700 um hop in about 510 ps), a channel wire, where no repeater can
stand, at the 0.5 ps/um of the first row of the tile port budgets, and a
path between registers has 864 ps after the setup uncertainty. No layout
stage was run for this review. Cases that pass are kept in the table with
the severity none, so that the figures they rest on are recorded.

The findings are listed in the following table.

.. table:: Table 4.1 Floorplan revision review

   ====  ========  ========================================  ===========================================  ============================================
   Id    Severity  Failing case                              Fix                                          Covered by
   ====  ========  ========================================  ===========================================  ============================================
   F1    medium    Each foot's configuration registers and   Make the head a unit of its own, holding     closed by dropping the move: the configuration
                   their input gates are moved by name to    the configuration registers and a reset      registers stay at the foot with its reset
                   the column head after global placement,   copy loaded from the core reset stage,       (sections 6.7 and 9.4); placement of both
                   but the foot's own reset register stays   which gives the same cycles as the foot's    variants in run record "top west FIFOs";
                   in the south band. It now drives the      copy. Place it by a region at the column     bench ``core_reset`` and ``mid_traffic`` for
                   reset gates of 38 head registers at       head in ``flow/ffe_top/macros.tcl``, so      the reset cycles
                   least 226 um away, across the array       that global placement and repair see it,
                   where no repeater can stand, and section  and drop the move from
                   7.2 places every reset copy beside the    ``flow/ffe_top/place.tcl``. Compare
                   registers that it resets. Placement       placement timing with the registers at the
                   after the move read -55.9 ps and -7,933   foot and at the head.
                   ps TNS at SS, against -48.8 ps and
                   -1,885 ps with the registers at the foot
                   (run record "top west FIFOs"), so the
                   move has not been shown to help.
   F2    medium    A FIFO read uses write pointer minus      Give the depth registers a region at the     open: ``scripts/flat_timing.sh`` at SS and
                   depth_k in one cycle, and depth_k is a    west end of the north band, or in the west   FF on the paths that end at ``raddr_in`` of
                   register of the core-side register file   region above the stacks, and state the       the nine macros; sign-off ``slack``
                   in the north band. From the band's        path's budget in section 9.4. If it still
                   south-west corner to the nearest          misses, register the read address beside
                   ``raddr_in`` pins is 219 um for FIFO3     the macros and let a depth change take
                   and 355 um for FIFO1's lowest macro, and  effect one cycle later, in section 6.2, the
                   from the middle of the band about 580     reference model and the bench.
                   um. The pins have 50 ps of setup and 50
                   ps of hold in the typical view, and the
                   write pointer's short path to the same
                   pins needs hold buffers, which add to
                   the long path. On the previous floorplan
                   this was the worst path, -173.5 ps on
                   about 436 um (75.5 fF) of wire. Section
                   9.4 gives it no budget.
   F3    medium    Each FIFO's read register stands in the   Block signal routing on M6 over the macros,  open: detailed route of the revised top with
                   channel west of its own stack, and its    whose M2 and M4 are blocked already, so      no marker at the macros; sign-off
                   row goes east, to the next stack, where   that the rows take the corridor, the 15.2    ``routing``, ``drc`` and ``lvs``
                   there is one, and to its column foot.     um gaps (about 780 tracks each on M2, M4     (the padded top's route, twelve passes,
                   The straight route of the cascade rows    and M6) or the space above the stacks.       left none at the stacks; it has not
                   (FIFO1 to FIFO2 and FIFO2 to FIFO3, 290   Return M4 and M6 to the capacity of the      ended)
                   wires) crosses the stack's pin edge on    other layers, since the settings were made
                   M6, the only horizontal layer over a      for macros in the south band.
                   macro, and the rows bound for the feet
                   have routes over the stacks as short as
                   those under them. The global route gives
                   M6 its full capacity
                   (``set_top_routing_layers``, set for
                   macros in the south band), and nothing
                   keeps the rows in the corridor, so the
                   rule of section 9.4 that no signal
                   crosses a macro's pin edge is not built.
                   The previous floorplan failed in this
                   way (331 markers and 46 LVS shorts at
                   the pin edges).
   F4    low       The first row of the tile port budgets    Place each cluster's offset registers with   open: ``scripts/flat_timing.sh`` on the
                   derives 300 ps from a head or foot        its column head (a region, as in F1), or     paths that end at ``cfg_offset`` pins;
                   register about 250 um from the fourth     give ``cfg_offset`` a budget of its own in   sign-off ``electrical`` for their slew
                   tile. ``cfg_offset`` (7 bits for each of  section 9.3.
                   the 16 tiles) comes straight from the
                   offset registers of the core-side
                   register file, which nothing places at a
                   head. From the middle of the north band
                   to the lowest tile of C3 is about 445
                   um, or 65 + 223 + 25 + 10 = 323 ps at
                   the row's own wire rate.
   F5    low       Sections 9.4 and 6.7 place the            Name the column head in sections 6.7 and     closed: the registers stay at the foot, as
                   configuration and strobe registers at     9.4, keep the strobe stage for its cycle     sections 6.7, 9.3 and 9.4 say
                   the column foot, while                    counts, and list in section 9.3 the ports
                   ``flow/ffe_top/place.tcl`` builds them    driven from the head (``cfg_*`` but
                   at the column head. Section 6.7 still     ``cfg_offset``), from the foot (``row_*``,
                   gives the strobes' own register stage     ``err_*``, ``rst_n``) and from the register
                   the reason that they travel up to 600 um  file (``cfg_offset``).
                   to the feet, and the first row of the
                   tile port budgets does not say which
                   ports the head drives.
   F6    low       Section 9.4 counts 722 wires between C2   Correct the figures. The conclusion stands,  global route congestion report of
                   and C1 against 720 tracks on M2. This     since 748 wires take 57% of the 1,320        ``flow/ffe_top/route_global.tcl``, no
                   kit's M2 has seven tracks to a 0.27 um    tracks of M2 and M4.                         overflow in the band
                   row, so 34.56 um holds 896 tracks, 672
                   at 75%. The count leaves out the 25
                   error-sign wires from the slicer to the
                   feet of C2 and C3 and the tile reset,
                   which make 748.
   F7    low       Other statements of section 9.4 do not    Correct the figures and say that the sample  open, text only
                   match the build. The channels are 53.6,   register is placed by its loads. State that
                   57.7 and 57.3 um wide, not 54 to 60 um.   the south band keeps the depth of the built
                   A FIFO has 145 data and 36 address        outline, since its 748 wires need only
                   inputs that need hold buffers, not 144,   about 20 um of M2 and M4.
                   and its other inputs are tied. Only the
                   signal pins of a macro are on its west
                   edge. Nothing places the sample register
                   beside its pins. The north band also
                   holds the core-side registers and the
                   column heads. The south band's 36.72 um
                   has lost its derivation.
   F8    low       The nine macros at 3 mW put 9 mW in each  None needed on paper. Analyse the drop on    open: sign-off ``ir`` on the routed top
                   stack, about 1.6 W/mm2 over the 2.3 bump  the routed top, where each macro is fed
                   cells that a stack covers, which is the   only through its M4 rails under the M5
                   density from which section 9.4 derives    stripes.
                   the bump pitch. That uses about 1.27% of
                   the top's 2% share before the channels'
                   logic is counted, and the drop has not
                   been analysed.
   F9    none      Sample register to the C0 launch in one   None needed, about 130 ps of margin.         ``scripts/flat_timing.sh`` at SS; sign-off
                   cycle. With the register beside its                                                    ``slack``
                   pins, the top bit (pin at y 279 um) is
                   about 800 um from the west end of C0's
                   foot, 65 + 584 + 20 + 30 ps plus 5%
                   derate, about 735 ps of 864. The input
                   leg has 544 ps, so the placer may also
                   pull the register east.
   F10   none      Read rows to their feet: FIFO1 to C1      None needed.                                 ``scripts/flat_timing.sh`` at SS and FF;
                   about 500 um (about 505 ps), FIFO2 to C2                                               sign-off ``slack``
                   about 300 um and FIFO3 to C3 about 110
                   um. The cascade FIFO1 to FIFO2 to FIFO3
                   runs east, about 80 um a step, and its
                   write pins need hold buffers for the
                   macros' 50 ps hold, for which the
                   channels have room.
   F11   none      Column heads against the tile input       None needed.                                 no longer applies: the heads were dropped (F1)
                   budget and the channel rule. A head
                   stands above the keep-out at its
                   column's west edge, 172 to 224 um from
                   the pins of the column's lowest tile,
                   within the 250 um of the first row of
                   the tile port budgets, and puts no cell
                   in a channel.
   F12   none      The corridor under the stacks (41 um of   None needed.                                 global route congestion report of
                   routing height) takes 580 eastbound                                                    ``flow/ffe_top/route_global.tcl``, no
                   wires at FIFO3's east edge, against                                                    overflow
                   about 800 tracks on M2 and 770 on M4.
                   C3's west pins face the FIFO3 stack 8.5
                   um away beside the two lower tiles,
                   where about 310 column wires meet about
                   370 tracks on M3, M5 and M7.
   F13   none      The outline (3.000:1), the channels       None needed.                                 top floorplan check in CI;
                   (10.8 and 5.4 um, no row), the pin                                                     ``scripts/clock_tree.sh``;
                   sides, signals on M2 to M7 and supply on                                               ``scripts/update_latency.sh``; bench
                   M8 and M9 are as before. The FIFO clock                                                ``workload``
                   pins move to at most 530 um from the
                   clock ports, nearer than the sample and
                   decision registers at about 705 um, so
                   the insertion and skew plan holds. Both
                   latencies keep their cycle counts.
   ====  ========  ========================================  ===========================================  ============================================

4.1 Revision of C3's foot and lane
----------------------------------

The second revision of the floorplan moves C3's foot from the south band
under its column to the space west of the array under FIFO3's stack, and
every FIFO stack 6 um west (specification sections 6.7 and 9.4,
``flow/ffe_top/macros.tcl``). The revised text and script were read by a
reviewer who had no part in them, against the customer's requirements, the
RTL, the other flow scripts, run record "top corner route",
``signoff/pending`` and table 4.1, with the geometry worked out by hand. No
layout stage, bench or sign-off check was run for the review, so every
length and delay in it is an estimate at the rates of table 4.1. The text
findings were fixed with the revision, and the floorplan check was extended.
The findings are listed in the following table.

.. table:: Table 4.2 Review of the revision of C3's foot and lane

   ====  ========  ========================================  ===========================================  ============================================
   Id    Severity  Failing case                              Fix                                          Covered by
   ====  ========  ========================================  ===========================================  ============================================
   F14   low       The core-side register file stands at x   Compare the endpoints in ``u_foot_3`` on     open: ``scripts/flat_timing.sh`` at SS on
                   320 to 380 um in the north band (run      the placed revision with those of build      the paths that end in ``u_foot_3``; sign-off
                   record "top corner route"). The nearest   ``ffe_top_j`` before the revision is taken,  ``slack``; ``ffe_top:slack`` in
                   point of C3's new region is 335 to 395    and give the request path's length in        ``signoff/pending``
                   um from it, against 229 to 289 um for     section 9.4. If foot 3 becomes the worst,
                   the old region's corner at the channel    the remedy that the README names (the
                   between C3 and C2. The inputs of foot 3   request decode acting in the request's
                   (``step_hold[3]``, ``mute[3]``, the tap   second core cycle, with the multicycle
                   strobes and the configuration bits)       proven) serves all four feet.
                   therefore need at least 106 um (about 77
                   ps) more wire than the old region
                   allowed. These are the paths of the open
                   setup miss (-152.0 ps at SS,
                   ``ctrl_clk`` requests to the feet's
                   ``cfg_step``). Cells of foot 3 at tile
                   0's corner were about as far, but no
                   figure exists for its endpoints on
                   either floorplan.
   F15   low       The revision rests on no layout run. Its  Route the revision and record it before      open: detailed route of
                   cause is taken from the route of          section 9.4 states the cure. Keep            ``flow/ffe_top/route_detail.tcl`` with
                   ``ffe_top_j`` (11 markers after 24        ``ffe_top:routing`` in ``signoff/pending``   ``scripts/marker_map.py``; sign-off
                   passes), but no placement, global route   until a route ends on its own.               ``routing``, ``drc`` and ``lvs``
                   or detailed route of the revised
                   floorplan exists. Three of those 11
                   markers are M6 spacing against tile 0's
                   own shapes at y 41.7 and 73.7 um, above
                   the corner, and a wider corridor does
                   not clearly remove them.
   F16   low       Nothing holds the new geometry. The       Add two rules to the floorplan check:        top floorplan check in CI,
                   regions are removed after global          FIFO3's east edge at least 12 um west of     ``flow/ffe_top/check_floorplan.tcl``,
                   placement (``flow/ffe_top/place.tcl``),   the keep-out, and every ``u_foot_3`` cell    extended with both rules, which fail on
                   and ``flow/ffe_top/check_floorplan.tcl``  west of the keep-out and below the lowest    build ffe_top_j's placement
                   checks neither the stacks' clearance      macro.
                   from the keep-out nor where the cells of
                   foot 3 end up, so nothing fails if
                   repair or legalization leaves them
                   elsewhere.
   F17   low       Section 9.4 and the new comments in       Give the count as the 209 nets of the foot   text changed with the revision
                   ``flow/ffe_top/macros.tcl`` count 144     and about 110 others. The track supply
                   row-data and 24 error-sign wires in the   still holds (F23).
                   corridor. Foot 3 drives 209 nets to C3's
                   tiles, since ``row_valid``,
                   ``err_valid``, 38 configuration bits and
                   the tile reset go the same way. The 28
                   offset bits, the 64 ``tap_data`` bits
                   and the scan nets of C3's tiles use the
                   corridor too, about 320 nets in all.
   F18   low       Section 6.7 refers the placement of C3's  Refer to section 9.4.                        text changed with the revision
                   foot to section 10, which is the power
                   section. The floorplan is in section
                   9.4.
   F19   low       Section 9.4 says that FIFO3's stack       Say that all three stacks move 5.6 to 6.0    text changed with the revision
                   stands 12 um clear, but ``east_clear``    um, give the space beside C3 a name of its
                   moves every stack west, FIFO1 from x      own, say that the eastbound rows pass over
                   55.73 to 49.68 um, FIFO2 from 123.98 to   the cells of foot 3, and let section 11 say
                   117.94 um and FIFO3 from 191.81 to        "reach the feet" without the route.
                   186.19 um. The text gives FIFO1's 47.5
                   um channel without that reason. It uses
                   "corridor" both for the space under the
                   stacks and for the space beside C3, and
                   it still says that the rows bound for
                   the feet pass under the stacks, while
                   they now also pass over foot 3. Section
                   11 says that the requests reach the feet
                   across the array, which is no longer the
                   case for C3.
   F20   low       Two statements in the new comments of     Add the placement figure, with the query     run record "top lane route"
                   ``flow/ffe_top/macros.tcl`` are in no     that read it, to that run record, or drop
                   run record. One says that the route of    both statements from the comments.
                   ``ffe_top_j`` spilled C3's wires over
                   the stack, and the other that 419 of the
                   674 cells of foot 3 stood within 20 um
                   of tile 0's corner. Run record "top
                   corner route" gives only the eight
                   shorts and the three M6 spacing markers.
   F21   low       Other documents still describe the        Keep the earlier rows as they were           text changed with the revision
                   previous placement. Section 4 of the      reviewed, and add this table with the new
                   design review gives the stacks at x       positions: stacks at x 49.68, 117.94 and
                   55.73, 123.98 and 191.81 um, F7 the       186.19 um, 12.04 um from FIFO3 to the
                   channels as 53.6, 57.7 and 57.3 um, F10   keep-out and 14.2 um to the tile edge, foot
                   about 110 um from FIFO3 to C3, F12 C3's   3 at x 186.19 to 206.59 um. Correct the
                   pins 8.5 um from the stack, and R12 puts  clock comment.
                   every cluster's launch and repeater
                   registers in the south band. The comment
                   on ``south_spine_clear_um`` in
                   ``flow/ffe_top/clock_tree.tcl`` has
                   every foot at a channel mouth.
   F22   none      Tile port budget from foot 3. From the    None needed.                                 ``scripts/flat_timing.sh`` at SS and FF;
                   new region (x 186.19 to 206.59 um, y                                                   sign-off ``slack``
                   2.16 to 41.04 um) to tile 3's highest
                   west-edge pin (x 208.75, y about 259 um)
                   is 220 um from its nearest corner, 250
                   um from its centre and 279 um from its
                   farthest corner, against 222 to 365 um
                   from the old region. At 279 um the first
                   budget row gives 65 + 140 + 25 + 10 =
                   240 ps of its 300 ps, and the corridor
                   has rows for repeaters.
   F23   none      Corridor tracks. Between FIFO3's east     None needed while ``GRT_CROSSING`` stays     global route congestion report of
                   edge (194.55 um) and the keep-out         off. With it on, these nets keep to M5 to    ``flow/ffe_top/route_global.tcl``, no
                   (206.59 um), 12.04 um hold 334 M3, 251    M7, which give about 250 tracks for those    overflow beside C3
                   M5 and 188 M7 tracks, about 500 at the    260 wires.
                   global router's 75% after the M5 and M7
                   stripes of the grid. At most about 260
                   of the nets of F17 pass any one height
                   beside the stack, about 52% of those
                   tracks. The old 6.42 um held about 265.
   F24   none      Eastbound rows past foot 3. The live row  None needed.                                 global route congestion report of
                   and the read rows of FIFO1 and FIFO2                                                   ``flow/ffe_top/route_global.tcl``; detailed
                   (435 wires) cross the new region, which                                                route with no marker at tile 0's corner
                   fills the corridor's height. Its 38.88
                   um give about 2,100 horizontal tracks on
                   M2, M4 and M6 at the global router's
                   capacity, and the 111 um2 of the foot
                   take 14% of its 793 um2 (16.5% with
                   padding). The foot's wires reach tile
                   0's lowest pins (y 40.1 um) from the
                   west, above the rows, which enter the
                   south band below y 36.72 um, so no wire
                   turns the corner.
   F25   none      FIFO3's read register to C3's launch      None needed.                                 ``scripts/flat_timing.sh`` at SS and FF;
                   register. The region touches FIFO3's                                                   sign-off ``slack``
                   channel at x 186.19 um, under the stack.
                   From a read register beside the middle
                   macro's pins (about x 180, y 100 um) the
                   region is 65 um away, against 87 um to
                   the old one, about 113 ps with clock to
                   output.
   F26   none      Error signs and core reset to foot 3.     None needed.                                 ``scripts/flat_timing.sh`` at SS;
                   Both come from the east region (x 653.7                                                ``scripts/update_latency.sh``; bench
                   um and east). The region's nearest point                                               ``core_reset`` and ``mid_traffic``
                   is 447 um from it, about 410 ps with
                   clock to output and the 5% derate, and
                   891 um (about 750 ps) if the
                   synchronizer stood beside
                   ``dec_valid``'s pin at y 281 um. Both
                   are within 3 um of the lengths to tile
                   0's corner. The repeater keeps its
                   cycle, so the decision-to-update latency
                   stays 5 of 9 cycles.
   F27   none      Clock insertion. The south spine's stop   None needed.                                 ``scripts/clock_tree.sh`` on the routed top
                   at x 209.1 um (y 18.7 um) stands just
                   east of the region, and every point of
                   the region is within 46 um of it. The
                   FIFO taps move 5.6 to 6.0 um with their
                   macros. The last measured route gave
                   546.7 ps of latest insertion against 595
                   and a top share up to 359.1 ps against
                   350 at tiles 7 and 8.
   F28   none      Scan. Chain 16 is stitched nearest        None needed.                                 top floorplan check in CI (chains);
                   neighbour first after placement, so the                                                ``scripts/scan_shift.sh``
                   210 flip-flops of foot 3 join the
                   registers of FIFO3's channel beside
                   them. ``scan_en`` reaches the region
                   about 250 um from its pin in the middle
                   of the south edge, as it reached tile
                   0's corner, within the 3,000 ps of shift
                   mode.
   F29   none      Reset synchronizers and reset copies.     None needed.                                 bench ``core_reset`` and ``mid_traffic``;
                   ``u_core_reset_sync`` stays in the east                                                ``scripts/reset_check.sh``; sign-off
                   region and ``u_ctrl_reset_sync`` in the                                                ``crossings``
                   north band, beside the handshake outputs
                   that they gate. Foot 3 loads its own
                   reset register from its tile reset
                   register in the same region, so each
                   copy still stands beside the registers
                   that it resets (section 7.2), and no
                   reset cycle changes.
   F30   none      FIFO1's channel. With every stack 6 um    None needed.                                 global route congestion report of
                   further west, FIFO1's channel is 47.52                                                 ``flow/ffe_top/route_global.tcl``;
                   um wide (53.57 before) and FIFO2's and                                                 ``scripts/flat_timing.sh`` on the paths that
                   FIFO3's 57.74 um. The top's own movable                                                end at ``raddr_in``
                   cells total 3,710.8 um2
                   (``flow/ffe_top/place.tcl``), so the
                   13,420 um2 hold FIFO1's logic and the
                   sample register easily. The cascade
                   keeps its lengths within 0.5 um, the
                   read row to C1's foot gains 6 um and the
                   ``raddr_in`` paths of the open F2 gain
                   5.6 to 6.0 um, about 4 ps each.
   F31   none      The other statements about the feet       None needed.                                 text only
                   still hold. Sections 6.3 and 6.8 name a
                   repeater at each column foot, section
                   7.2 places each reset copy in its unit,
                   the first row of the tile port budgets
                   holds for C3 (F22), and the south band's
                   748 wires between C2 and C1 never held
                   FIFO3's row.
   ====  ========  ========================================  ===========================================  ============================================

5. Surviving reset mutants
==========================

Of the mutants that survive the sign-off command's check, one at each level
changes a reset and is treated here. The top's mutant 100 on the RTL of
commit d939baa, which leaves one five-cycle counter of the search
controller out of reset, is a third reset survivor and has no proof. The tile survivor is mutant 29 of the tile's run,
``rtl/ffe_tile_window.v:49: bit 0 of a constant inverted in 'if (reset)
begin', in the logic of window.slice[19].row2 (Yosys's $mux, pin B, bit 0 of
6)``. It resets bit 0 of sample 19 in window row 2 to one. The top survivor is
mutant 11 of the top's run, ``rtl/ffe_cluster_foot.v:52: u_foot_0.rst_n stuck
at 1``, which leaves column foot 0 out of every core reset. Both had been
taken to be invisible at the ports by reasoning about reset timing. The
proofs below test that reasoning. They are run by
``verify/equivalence/run.sh`` and are not part of CI.

5.1 Method
----------

Each proof places the RTL and a copy of it in one SymbiYosys harness with
shared inputs and asserts that their outputs agree. The copy carries the
mutation as a one-line edit. Comparison starts once the harness's reset
input has been low for eight cycles, and every later reset pulse must last
eight cycles too (specification 7.4). Pulses before that are left free,
because the synchronizers can glitch at power-up. The start state is
arbitrary.

The model has one clock. Every clock gate is replaced by an enable on the
flops behind it, which is exact because each gate enable is decoded from
flops of the same clock, and ``scan_en`` is held low. Undefined values are
set to zero in both copies. Registers whose next-state logic is the same in
both copies are then merged, which also gives them one start state, so the
copies stay apart only in the fan-out of the mutation. Without the merge, a
PDR run of the tile proof stopped undecided after 1,500 s. Every run uses
ABC's PDR (``abc pdr``), with counterexamples replayed by yosys-smtbmc on z3,
and is stopped after 1,700 s, ``foot_pair`` after 3,600 s.

A mutated register drives the outputs of its own module directly, so each
survivor is judged at the level where its effect is absorbed. What that level
needs from the rest of the top is assumed there and proven separately on the
top, with the tiles, FIFOs, AXI4-Lite registers and search controller cut
out and their outputs left free. The top run itself assumes only the rule
of the specification at ``rst_n``, low for the first eight cycles and for at
least eight cycles in every later pulse. The tile pair harness holds two
unmutated tiles whose pins differ as the mutated foot can make them differ.
It shares every other pin, which is exact because a tile loads only reset
values while its reset register is set. The conditions are listed in the
following table.

.. table:: Table 5.1 Conditions between the proofs

   ====  ==================================================  =================  =================
   Id    Condition                                           Assumed by         Proven by
   ====  ==================================================  =================  =================
   P1    After a first reset of eight cycles, every reset    every harness      ``top_guarantee``
         pulse at the feet and the tiles lasts eight
         cycles.
   P2    ``cfg_tap_write`` is low at a tile's pins when the  ``tile_foot``      ``top_guarantee``
         tile's ``rst_n`` was low two cycles earlier, so no
         tap write reaches a tile in its first cycle out
         of reset.
   P3    When foot 0's reset register has been low for two   ``foot_cursor``    ``top_guarantee``
         cycles, its sample row, error signs, tap strobes,
         tap select and tap value are zero.
   P4    Seen from the tiles, the mutated foot 0 differs     ``foot_pair``      ``foot_cursor``
         only in ``cfg_enable``, ``cfg_adapt`` and
         ``cfg_mu`` in the tiles' first cycle out of reset,
         where the reference foot drives zeros, and in
         ``cfg_tap_select`` and ``cfg_tap_data`` while no
         write strobe is set.
   ====  ==================================================  =================  =================

5.2 Results
-----------

The runs are listed in the following table. Cycles are counted from the
start of the harness, and in every counterexample the reset input is low in
cycles 0 to 7. Tile mutant 32 sets bit 6 of the reset value of symbol 22's
running sum, top mutant 95 inverts the error valid bit into a foot's
repeater, and top mutant 24 holds the core registers' reset copy inactive.
The bench kills all three.

.. table:: Table 5.2 Proof runs

   ======================  ===========  ================  ==========  ===========================================
   Run                     Harness      Copy              Assumes     Result
   ======================  ===========  ================  ==========  ===========================================
   ``tile_free``           tile         tile survivor     P1          disproven, sums differ in cycle 14
   ``tile_foot``           tile         tile survivor     P1, P2      proven in 329 s
   ``tile_killed``         tile         tile mutant 32    P1, P2      disproven, sums differ in cycle 8
   ``foot_free``           foot         top survivor      P1          disproven, rows differ in cycle 10
   ``foot_cursor``         foot         top survivor      P1, P3      proven in 2 s
   ``foot_killed``         foot         top mutant 95     P1, P3      disproven, error valid differs in cycle 12
   ``foot_pair``           tile pair    RTL               P1, P4      proven in 2,210 s (undecided at 1,700 s)
   ``foot_pair_bounded``   tile pair    RTL               P1, P4      no difference through cycle 15 (stopped)
   ``foot_pair_killed``    tile pair    tile mutant 32    P1, P4      disproven, sums differ in cycle 8
   ``top_guarantee``       top          RTL               rst_n rule  P1, P2 and P3 proven in 4 s
   ``top_foot_0_held``     top          top survivor      rst_n rule  P2 fails at cluster 0 in cycle 2
   ``top_core_regs_held``  top          top mutant 24     rst_n rule  P3 fails in cycle 3
   ======================  ===========  ================  ==========  ===========================================

With its pins free, the tile survivor is visible at the tile. In the
counterexample of ``tile_free`` the tile leaves reset in cycle 9 and a tap
write of 0x7800 arrives in that cycle. The tile is enabled at offset 13 in
cycle 10, its coefficient is 60 from cycle 12, and in cycle 12 the rotator
takes the mutated bit from window row 4 into symbol 6. Symbol 6 of
``sum_out_data`` then reads 0x80 against 0x44 in cycle 14. At the top the
column foot clears its strobes together with the tile (P2), and under P2
``tile_foot`` proves the outputs equal in every cycle. The sixteen mutated
tiles have registered outputs, so the top's outputs agree in every cycle
after reset as well. The tile survivor is therefore proven equivalent at the
top, and only there.

With its inputs free, the mutated foot 0 passes on the inputs of its last
reset cycle. In ``foot_free`` a row presented in cycle 9 is launched in cycle
10, the tiles' first cycle out of reset. At the top those inputs come from
registers that the core reset clears in step with the foot (P3), and under
P3 ``foot_cursor`` proves that the tiles see only the control-side enables
and step size one cycle early (P4). Under P4, ``foot_pair`` proves that a
pair of tiles gives equal outputs in every cycle: stopped at 1,700 s it had
proven ``tap_data`` and left ``sum_out_data`` undecided, and with a limit
of 12,000 s PDR proved every output in 2,042 s, and ``run.sh`` with the
limit of 3,600 s in ``foot.sby`` proved it again in 2,210 s. ``foot_pair_bounded`` had
found no difference through cycle 15 before it was stopped. With P1 to P3
proven on the top by ``top_guarantee``, the top survivor is proven
equivalent at the top. It stays a survivor of the mutation run, which
judges the bench, and the bench has no run that could kill it.

Each passing run was seen to fail on a bad input. ``tile_foot``,
``foot_cursor`` and ``foot_pair`` report a difference for a mutant that the
bench kills, and the top conditions fail with foot 0's reset held or with the
core registers' reset held. Scan shift, the control clock domain and the
units cut out of ``top_guarantee`` were not covered.
