.. ============================================================================
.. integration.rst
.. Dillonet-FFE integration notes for the chip
.. ============================================================================

================================
Dillonet-FFE Integration Notes
================================

1. Design
=========

Dillonet-FFE is the adaptive feed-forward equalizer of one PAM4 receive
lane, and the chip holds one ``ffe_top`` for each of its eight lanes. In
every core cycle the block takes a row of 24 samples from the deserializer,
which abuts its west edge, and returns a row of 24 decisions to the FEC
decoder, a block away to the east. Software reaches it through an AXI4-Lite
slave on the north edge. The ports and registers are specified in the
interface document and the function in the specification.

The block is a hard macro. It contains sixteen hardened tiles (``ffe_tile``)
and nine ``fakeregfile_64x64`` SRAM macros. The tile is signed off (run
record "tile routed", run 3). The top is not, and its open items are listed
in section 10.

The top's floorplan has been revised since its last full run. The outline,
pins, layers, clocks and supply pins given here are those of the current
floorplan and did not change with it. Every figure measured on the top,
however, comes from the run record "top rerouted", which was made on the
previous floorplan. Such figures are marked "previous floorplan" and will be
replaced by those of the first run on the current one.

2. Outline and layers
=====================

The outline follows from the tile array (specification, section 9.4). Four
columns of four tiles of 102.60 x 51.30 um, with 10.8 um channels between
the columns and 5.4 um between stacked tiles, make an array 442.8 um wide
and 221.4 um high. A south band of 36.72 um and a north band of 24.3 um
bring the core to 1,046 rows of 0.27 um, 282.42 um in all. A margin of
2.16 um on every side gives a die exactly three times as wide as it is high.
The resulting outline is given in the following table.

.. table:: Table 2.1 Outline

   ==========  ==================================================  =========================
   Item        Value                                               Source
   ==========  ==================================================  =========================
   Die         860.22 x 286.74 um, 246,659 um2, origin at the      specification 9.4, run
               lower left corner                                   record "top placed
                                                                   timing"
   Core        855.90 x 282.42 um, lower left corner at            same
               (2.16, 2.16) um
   ==========  ==================================================  =========================

The use of each layer is given in the following table.

.. table:: Table 2.2 Layers

   ==========  ===================================================================
   Layer       Use
   ==========  ===================================================================
   M1 to M7    signals of the top (M7 is the top routing layer). Inside its own
               outline a tile routes on M1 to M6.
   M4          west and east signal pins
   M5          north and south signal pins
   M8          supply straps only, which are also the VDD and VSS pins
   M9          supply straps only, which are also the VDD and VSS pins
   ==========  ===================================================================

The straps of M8 and M9 are 2.0 um wide at a 1.0 um spacing, so the two
rails together cover two thirds of each layer over the whole die.

3. Pins
=======

Signal pins are 0.024 um wide and reach 0.24 um into the die from its edge.
The pin stage spreads each group evenly, in the order given, over the span
in the following table.

.. table:: Table 3.1 Pin placement

   ======  =====  =======================  ===========================================
   Edge    Layer  Pins                     Span and order
   ======  =====  =======================  ===========================================
   West    M4     ``smp_data[143:0]``,     y 5.0 to 281.7 um at a 1.909 um pitch,
                  ``smp_valid`` (145)      ``smp_data[0]`` lowest and ``smp_valid``
                                           highest
   East    M4     ``dec_data[191:0]``,     y 5.0 to 281.7 um at a 1.434 um pitch,
                  ``dec_valid`` (193)      ``dec_data[0]`` lowest and ``dec_valid``
                                           highest
   North   M5     AXI4-Lite (106)          x 208.7 to 651.5 um (over the tile array)
                                           at a 4.177 um pitch, from the west:
                                           ``awaddr``, ``awvalid``, ``awready``,
                                           ``wdata``, ``wstrb``, ``wvalid``,
                                           ``wready``, ``bresp``, ``bvalid``,
                                           ``bready``, ``araddr``, ``arvalid``,
                                           ``arready``, ``rdata``, ``rresp``,
                                           ``rvalid``, ``rready``, each bus from
                                           bit 0
   South   M5     ``scan_in[17:0]``,       x 388.1 to 430.1 um at a 2.0 um pitch,
                  ``scan_en``, ``rst_n``,  from ``scan_in[17]`` in the west to
                  ``clk`` (21)             ``clk`` at x 429.13 um
   South   M5     ``ctrl_clk``,            x 430.1 to 470.1 um at a 2.0 um pitch,
                  ``ctrl_rst_n``,          from ``ctrl_clk`` at x 431.10 um to
                  ``scan_out[17:0]`` (20)  ``scan_out[17]`` in the east
   ======  =====  =======================  ===========================================

The supply pins are the M9 straps (section 8).

4. Port budgets
===============

Each budget is the share of the cycle left outside the block. It counts from
the clock's reference arrival, the arrival at the top register nearest the
mean of the top's own registers on that clock (section 5), and every minimum
delay is zero. Every input is taken as driven by a ``BUFx4_ASAP7_75t_L``,
and a load on an input stands for the wire outside its pin. The setup
uncertainty is 25 ps and the hold uncertainty 10 ps. The functional-mode
budgets are given in the following table.

.. table:: Table 4.1 Port budgets, functional mode

   ==============================  ========  ===============  ==============  ==========
   Ports                           Clock     Outside (ps)     Inside (ps)     Load
   ==============================  ========  ===============  ==============  ==========
   ``smp_data``, ``smp_valid``     clk       input 320        544             4 fF
   ``dec_data``, ``dec_valid``     clk       output 445       419             10 fF
   AXI4-Lite inputs                ctrl_clk  input 800        953             10 fF
   AXI4-Lite outputs               ctrl_clk  output 800       953             10 fF
   ``scan_in[16:0]``,              clk       100 each way     \-              10 fF on
   ``scan_out[16:0]``                                                         outputs
   ``scan_in[17]``,                ctrl_clk  100 each way     \-              10 fF on
   ``scan_out[17]``                                                           output
   ==============================  ========  ===============  ==============  ==========

The sample budget reflects the abutting deserializer and the decision budget
the FEC decoder a block away. The inside share is the period less the setup
uncertainty and the outside budget. The scan ports carry nothing in the
functional mode and keep most of the cycle, and ``scan_en`` is held at 0.
The two resets are asynchronous at their pins. Each is held to one period of
its own clock (889 and 1,778 ps) from the pin to its synchronizers, with no
hold check, since the synchronizer takes any arrival.

In the shift mode both clocks run at 5,000 ps (200 MHz), every signal port
has 1,000 ps outside the block each way with the same drivers and loads,
``scan_en`` is held at 1 and the resets are held to 5,000 ps. Sign-off holds
``scan_en`` constant in each mode, so no path from it is timed, and its
changes between shift and capture are for the chip's test logic to time.

The tiles' own port budgets (specification, section 9.3) lie inside the
block and do not concern the chip.

5. Clocks
=========

The two clock pins are listed in the following table.

.. table:: Table 5.1 Clock pins

   ============  ================  ==============  ===================================
   Pin           Functional        Shift           Relation
   ============  ================  ==============  ===================================
   ``clk``       889 ps,           5,000 ps        datapath, FIFOs, search and the
                 1.125 GHz                         core-side registers
   ``ctrl_clk``  1,778 ps,         5,000 ps        ``clk`` divided by two upstream,
                 562.5 MHz                         in phase. Clocks only the
                                                   AXI4-Lite register file.
   ============  ================  ==============  ===================================

The paths between the domains are timed as synchronous. The chip must
deliver the rising edge of ``ctrl_clk`` at most 20 ps before or 20 ps after
that of ``clk`` at the pins. These paths lie inside the macro and are not
in its timing model, so the constraints carry the window on them
(``pin_lead`` and ``pin_lag`` in ``flow/ffe_top/ffe_top.sdc``, as
inter-clock uncertainty added to the clocks' own), and sign-off times
every crossing at both ends of it. ``scripts/clock_window.tcl`` (``make
clock-window``) reads the window that the routed crossings allow at SS
and FF. The window is not yet met: on the detailed route of the top on
the RTL of commit d939baa, with no ECO stage (build ``ffe_top``), the
crossings allow ``ctrl_clk`` up to 15.2 ps before ``clk`` but need it to
lead by at least 56.1 ps, because the register file's requests to the
offsets miss setup at SS by 76.1 ps (run record "top on the mended search
controller and depth steps").

Insertion from either pin to any register is limited to 595 ps on the late
arrival, with a skew of at most 100 ps over the core (specification, section
11). The measured insertion is given in the following table, midway between
early and late arrival and counted from the clock pin, except for the late
rows. The figures come from the flat clock-tree script
(``scripts/clock_tree.sh``) on the final netlists and parasitics of the
top on the retimed RTL after its first ECO run and of tile run 3 (run
record "top on the retimed RTL"). That database is not a hand-off, since
its setup and hold fail, and the 60 ps lead of ``ctrl_clk`` over ``clk``
that the specification now sets (section 11) is not in it. The functional
and shift modes give the same figures.

.. table:: Table 5.2 Clock insertion, top on the retimed RTL after the ECO stage (ps)

   ==========================================  ==============  ==============  ==============
   Figure                                      SS              TT              FF
   ==========================================  ==============  ==============  ==============
   ``clk`` reference arrival (mean of the      440.8           348.1           297.5
   top's 3,247 registers)
   ``clk``, top registers                      411.6 to 482.9  324.7 to 385.7  264.0 to 332.8
   ``clk``, tile flip-flops (35,680)           404.0 to 508.0  331.6 to 402.9  287.4 to 360.6
   ``clk``, SRAM clock pins (18)               415.2 to 515.3  341.6 to 410.6  302.6 to 358.2
   ``clk``, latest late arrival                546.7           435.0           384.6
   ``ctrl_clk`` reference arrival (mean of     435.9           347.5           298.1
   its 191 registers)
   ``ctrl_clk``, registers                     430.0 to 441.1  342.2 to 352.5  293.0 to 303.3
   ``ctrl_clk``, latest late arrival           469.9           374.8           322.1
   ``clk`` skew over all sinks                 111.3           85.9            96.5
   ==========================================  ==============  ==============  ==============

The deserializer's launching registers and the FEC decoder's capturing
registers are to be balanced to the reference arrival of ``clk``, and the
AXI4-Lite master's registers to that of ``ctrl_clk``. A difference from the
reference moves the port budget of section 4 by the same amount, and an
earlier launch at the sample port can break hold inside the block.

Not measured by the script: the arrival at the port registers on their
own. The sign-off ``clocks`` check of the same database found them within
34.7 ps of their mean at FF, against 44.5.

6. Resets
=========

Each reset pin is asynchronous and passes through two synchronizers in its
own domain (specification, section 7). The one that resets the logic both
asserts and releases on clock edges, and the one that gates the handshake
outputs asserts at once. Both clocks must run while a reset is low, since
the minimum lengths count clock edges. The resets are listed in the
following table, with the minimum lengths of the specification, section 7.4.

.. table:: Table 6.1 Resets

   ==============  ==================  ======================================  ======================================
   Pin             Minimum low time    While low                               After release
   ==============  ==================  ======================================  ======================================
   ``rst_n``       8 ``clk`` cycles    ``dec_valid`` falls at once and         The core leaves reset after cycle
                                       samples are dropped. The core is in     m + 2, where m is the first edge to
                                       reset from cycle n + 3 (n the first     sample ``rst_n`` high.
                                       edge to sample it low). Core-side
                                       accesses are answered with SLVERR
                                       once the control side sees the core
                                       in reset.
   ``ctrl_rst_n``  4 ``ctrl_clk``      Every AXI4-Lite ready and valid         No ready is raised before control
                   cycles              output falls at once, and no transfer   edge M + 2, where M is the first
                                       is accepted. The register file is in    edge that samples ``ctrl_rst_n``
                                       reset from control cycle H + 1.         high, so the first handshake is at
                                       ``ctrl_rst_n`` is the AXI4-Lite         M + 3.
                                       interface's ARESETn. The master must
                                       be reset with it, and a response
                                       pending when it falls is lost.
   ==============  ==================  ======================================  ======================================

A core reset alone clears the datapath, the taps, offsets and delays, the
FIFOs' fill count and the search state, and leaves the control-side
registers as they were. A control reset alone returns every control-side
register to its reset value, so every tile is disabled and adaptation and
search are off, while the core runs on with its taps, offsets and delays. A
pulse shorter than the minimum is outside the specification and can leave
part of the logic unreset.

At power-up both resets are held low for at least their minimum lengths
with both clocks running. The specification sets no order between the two
releases. After the core reset ends, the echo clusters see invalid rows
until their FIFOs have refilled (specification, section 6.2), and
``dec_valid`` rises seven edges after the first valid sample row (interface
document, section 1). Software then enables the tiles through
``TILE_ENABLE`` and ``ADAPT_ENABLE``.

7. Scan
=======

Every flip-flop but the eight of the reset synchronizers is a scan
flip-flop. Chains 0 to 15 run through the tiles, with chain c of the four
tiles of cluster k forming top chain 4k + c, and the top adds chain 16 on
``clk`` and chain 17 on ``ctrl_clk`` (specification, section 8). The
chains are listed in the following table.

.. table:: Table 7.1 Scan chains

   ==========  ============  ==============  ====================================
   Chains      Clock         Flip-flops      Contents
   ==========  ============  ==============  ====================================
   0 to 3      ``clk``       2,228 (even     chain c of tiles 12 to 15 (C0)
                             c), 2,232
                             (odd c)
   4 to 7      ``clk``       same            chain c of tiles 8 to 11 (C1)
   8 to 11     ``clk``       same            chain c of tiles 4 to 7 (C2)
   12 to 15    ``clk``       same            chain c of tiles 0 to 3 (C3)
   16          ``clk``       3,110           the top's own ``clk`` flip-flops
   17          ``ctrl_clk``  187             the AXI4-Lite register file
   ==========  ============  ==============  ====================================

Each tile chain holds 557 or 558 flip-flops (tile run 3). The top chains'
lengths were traced by the scan shift simulation
(``scripts/scan_shift.sh``) on the final netlists of the rerouted top
(run record "top rerouted", previous floorplan), which passed on all 18
chains. Chains 16 and 17 are stitched after placement, so their order
follows the floorplan, while their lengths follow from the netlist.

Shift runs with ``scan_en`` high and both resets held high, on both clocks
at 5,000 ps with their rising edges together. The longest chain, 16, sets
the shift length at 3,110 edges. The scan flip-flop has only an inverted
output, so every stage inverts. Chains 0 to 16 have even lengths and return
the pattern shifted in, and chain 17, of odd length, returns its inverse.

8. Power
========

The block has one supply domain, VDD and VSS. Its pins are the M9 straps,
which run the full height of the core (y 2.15 to 284.59 um). The grid is
listed in the following table, and every layer carries both rails at the
pitch given.

.. table:: Table 8.1 Power grid

   =======  ===========  =============  =============  ==========================================
   Layer    Width (um)   Spacing (um)   Pitch (um)     Role
   =======  ===========  =============  =============  ==========================================
   M1, M2   0.018        \-             0.54           rails along the standard-cell rows
   M5       0.120        0.072          2.16           vertical mesh over the standard cells
   M6       0.288        0.096          4.32           horizontal mesh
   M7       0.544        0.544          5.40           joins M6, and the tiles' M6 supply pins,
                                                       to M8
   M8       2.000        1.000          6.00           straps across the die
   M9       2.000        1.000          6.00           straps across the die, and the pins
   =======  ===========  =============  =============  ==========================================

On M9 the VSS straps are centred at x = 5.16 + 6k um (143 straps) and the
VDD straps at x = 8.16 + 6k um (142 straps).

The static IR drop is analysed with the bump plan in the following table,
and the chip's bumps are to feed the block at least as well. Each bump is a
16 um square pad over the M9 straps and feeds three points (its centre row
and 6 um on either side) on every strap of its rail under it.

.. table:: Table 8.2 Bump plan

   ===================  ============================  ============================
   Item                 VDD                           VSS
   ===================  ============================  ============================
   Columns              x = 26.16 + 48k um, 18        x = 47.16 + 48k um, 17
   Rows                 y = 25 + 50j um, 6            same rows
   Bumps                108                           102
   Feed points          972                           918
   ===================  ============================  ============================

The limit of 3% per rail is shared as 1% inside a tile and 2% in the top,
since the drops of the two levels add (specification, section 10). The
analysis runs at the typical corner, 0.7 V. The measured drops are given in
the following table.

.. table:: Table 8.3 Static IR drop

   =================================  ===============  ===============  =====  ======================================
   Level                              VDD              VSS              Limit  Run
   =================================  ===============  ===============  =====  ======================================
   Tile                               at most 0.36%    at most 0.36%    1%     tile run 3, sign-off (run record
                                                                               "tile routed")
   Top, routed on the built tree      1.42%            1.32%            2%     run record "top routed"
   Top, rerouted                      30.6% (214 mV)   1.32%            2%     run record "top rerouted", previous
                                                                               floorplan
   Top, revised grid                  at most 1.30%    at most 1.30%    2%     run record "top west FIFOs",
                                                                               diagnostic route
   =================================  ===============  ===============  =====  ======================================

The 30.6% on the rerouted top lies in the four rows just south of the tile
array, whose M5 VDD stripes the grid's cut at the tiles' sum pins had
removed. The revised grid ends those stripes at the last row, and the
sign-off ``ir`` check passes on it at 1.30% (9.1 mV) on the worse rail.
The rerouted top's VSS figure is read from the log of its sign-off ``ir``
check, and its run record gives only a pass.

The power that each instance draws in the analysis is given in the following
table.

.. table:: Table 8.4 Power in the IR analysis

   ===========================  ====================================================  ============================
   Instance                     Power                                                 Source
   ===========================  ====================================================  ============================
   ``ffe_tile`` (16)            16.21 mW each, from the tile's workload               tile sign-off, run record
                                                                                      "tile routed"
   ``fakeregfile_64x64`` (9)    3 mW assumed for each macro, which sign-off adds to   sign-off ``ir`` check of
                                the macro's own Liberty power (6.19 mW), so 9.19 mW   the rerouted top, previous
                                each                                                  floorplan
   top standard cells           from the workload's activity                          same
   ===========================  ====================================================  ============================

Not measured: the block's total power, which no record holds because the
rerouted top's sign-off ran in parts and kept no figures, and the drop on
the current floorplan.

9. SRAM views
=============

``fakeregfile_64x64`` is the SRAM of the ASAP7 platform. It comes with one
typical Liberty view (0.7 V, 25 C) and a simulation model with other ports,
so the project simulates it with a model of its own. The constraints derate
the macro's cell delays by 10% early and late (0.90 and 1.10) at every
corner, where the standard cells take 5%. Every timing figure of a path to
or from an SRAM pin, the SRAM clock pins' share of the skew, and the SRAM
power are therefore estimates. A chip-level timing of the block needs the
same derate, or characterized views of the SRAM at the slow and fast
corners.

10. Open items
==============

The top's misses stand in the pending list of its sign-off configuration
(``signoff/pending``). Its rows are listed in the following table. The
figures come from the top taken through its ECO stage to GDS with C3's
foot under its column (run record "top ECO on build j, C3's foot and
lane"), except where the row names the later floorplan. The flat
clock-tree measurement passes on that top.

.. table:: Table 10.1 Open items

   ======================  ==============================================================
   Row                     Figure
   ======================  ==============================================================
   ``ffe_top:slack``       setup -114.1 ps at SS (346 of 17,216 endpoints), behind the
                           decode of the register file's pairing counter and a wire
                           across the array to the feet's ``cfg_step``, passing at TT and
                           FF; hold passes
   ``ffe_top:clocks``      clock-pin slew 64.95 ps at TT on 1 of 3,438 pins, against 60
                           ps; port skew passes
   ``ffe_top:electrical``  302 pins over the 0.32 ns slew at SS (worst 1.064 ns), 167 at
                           TT and 161 at FF, on wires that cross the tile array in its
                           channels
   ``ffe_top:routing``     the detailed route does not end on its own: 75 markers after
                           the ECO stage's route on this build, 50 at tile 0's corner; 4
                           after 24 passes on the later floorplan, none there
   ``ffe_top:drc``         12 markers in five rules, all at tile 0's corner
   ``ffe_top:lvs``         not run
   ``ffe_top:record``      no recorded figures, since the sign-off ran in parts
   ``flat_timing``         setup -114.1 ps at SS (350 endpoints), hold -1.5 ps at FF (7
                           endpoints)
   ======================  ==============================================================

A tile whose pins face a column channel away from the bands drives its
outputs over up to about 250 um of channel wire, against the tile's port
budget of 5 fF (specification, section 9.3). An integrator who reuses the
tile elsewhere should buffer its outputs within 20 um of the pins.
