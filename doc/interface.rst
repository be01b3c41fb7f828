.. ============================================================================
.. interface.rst
.. Dillonet-FFE ports, registers and transfer timing
.. ============================================================================

==========================
Dillonet-FFE Interface
==========================

1. Top-level ports
==================

The ports of ``ffe_top`` are listed in the following table. Every input is
sampled at the rising edge of its clock, and every output is driven by a
register, gated where noted by its domain's reset.

.. table:: Table 1.1 ffe_top ports

   ======================  =====  =====  ========  ==============================
   Port                    Dir    Width  Clock     Description
   ======================  =====  =====  ========  ==============================
   ``clk``                 in     1      \-        core clock, 1.125 GHz (south)
   ``ctrl_clk``            in     1      \-        control clock, ``clk`` / 2,
                                                   in phase (south)
   ``rst_n``               in     1      async     core reset, active low (south)
   ``ctrl_rst_n``          in     1      async     control reset, active low
                                                   (south)
   ``smp_data``            in     144    clk       24 samples, symbol j in bits
                                                   6j+5:6j (west)
   ``smp_valid``           in     1      clk       row valid (west)
   ``dec_data``            out    192    clk       24 decisions, symbol j in bits
                                                   8j+7:8j (east)
   ``dec_valid``           out    1      clk       decision row valid, gated by
                                                   ``rst_n`` (east)
   ``s_axi_awaddr``        in     12     ctrl_clk  write address (north)
   ``s_axi_awvalid``       in     1      ctrl_clk
   ``s_axi_awready``       out    1      ctrl_clk  gated by ``ctrl_rst_n``
   ``s_axi_wdata``         in     32     ctrl_clk
   ``s_axi_wstrb``         in     4      ctrl_clk
   ``s_axi_wvalid``        in     1      ctrl_clk
   ``s_axi_wready``        out    1      ctrl_clk  gated by ``ctrl_rst_n``
   ``s_axi_bresp``         out    2      ctrl_clk  OKAY (00) or SLVERR (10)
   ``s_axi_bvalid``        out    1      ctrl_clk  gated by ``ctrl_rst_n``
   ``s_axi_bready``        in     1      ctrl_clk
   ``s_axi_araddr``        in     12     ctrl_clk  read address (north)
   ``s_axi_arvalid``       in     1      ctrl_clk
   ``s_axi_arready``       out    1      ctrl_clk  gated by ``ctrl_rst_n``
   ``s_axi_rdata``         out    32     ctrl_clk
   ``s_axi_rresp``         out    2      ctrl_clk  OKAY (00) or SLVERR (10)
   ``s_axi_rvalid``        out    1      ctrl_clk  gated by ``ctrl_rst_n``
   ``s_axi_rready``        in     1      ctrl_clk
   ``scan_en``             in     1      \-        scan shift enable (south)
   ``scan_in``             in     18     \-        chains 0 to 15 through the
                                                   tiles, 16 (``clk``) and 17
                                                   (``ctrl_clk``) in the top
   ``scan_out``            out    18     \-        tied low in the RTL
   ======================  =====  =====  ========  ==============================

``smp_data`` is sampled in every cycle and dropped while ``smp_valid`` is low
or the core is in reset. Rows with ``smp_valid`` low are carried as zero rows
through every cluster. ``dec_data`` is driven in every cycle. ``dec_valid``
is high for the decision row of each valid sample row (specification 6.3),
seven edges after the row was sampled.

2. Tile ports
=============

The ports of ``ffe_tile`` are listed in the following table. Every input is
registered at the pins, and every output is driven directly by a register.

.. table:: Table 2.1 ffe_tile ports

   ========================  =====  ======  ======================================
   Port                      Dir    Width   Description
   ========================  =====  ======  ======================================
   ``clk``                   in     1       core clock (west)
   ``rst_n``                 in     1       synchronous reset, active low (west)
   ``row_data``              in     144     cluster row, symbol j in bits
                                            6j+5:6j (west)
   ``row_valid``             in     1       row valid (west)
   ``err_sign``              in     24      error sign of each symbol, 1 when
                                            negative (west)
   ``err_valid``             in     1       decision row valid (west)
   ``cfg_enable``            in     1       tile contributes to the sum (west)
   ``cfg_adapt``             in     1       LMS adaptation on (west)
   ``cfg_mu``                in     3       LMS step shift (west)
   ``cfg_offset``            in     7       rotator offset, 0 to 97 - T (west)
   ``cfg_history_depth``     in     5       sign history depth, tied to 20 - p
                                            (west)
   ``cfg_tap_write``         in     1       write strobe (west)
   ``cfg_tap_clear``         in     1       clear strobe, all taps (west)
   ``cfg_tap_select``        in     2       tap written (west)
   ``cfg_tap_data``          in     16      value written (west)
   ``cfg_step``              in     1       depth step in this cluster, flush
                                            (west)
   ``tap_data``              out    16 T    accumulators, tap t in bits
                                            16t+15:16t (west)
   ``sum_in_data``           in     432     running sum in, symbol j in bits
                                            18j+17:18j at slice j (south)
   ``sum_out_data``          out    432     running sum out, same order (north)
   ``scan_en``               in     1       scan shift enable (west)
   ``scan_in``               in     4       chain inputs (west)
   ``scan_out``              out    4       chain outputs, tied low in the RTL
                                            (west)
   ========================  =====  ======  ======================================

3. Register map
===============

The register file is 32 bits wide, word aligned, on a 12-bit address.
Address bits 1:0 are ignored, so an unaligned access acts on its word. The
registers are listed in the following table. Control-side registers live in
the ``ctrl_clk`` domain and are reset by ``ctrl_rst_n``. Core-side registers
live in the ``clk`` domain, are reset by ``rst_n`` and are reached through
the configuration path (specification 6.7). Reserved bits are ignored on
write and read as zero.

.. table:: Table 3.1 Register map

   ==============  ================  ======  =====  =========  ===================================
   Address         Name              Side    Type   Reset      Description
   ==============  ================  ======  =====  =========  ===================================
   0x000           ID                ctrl    RO     0x464645T  0x46464500 + T
   0x004           TILE_ENABLE       ctrl    RW     0          bit i enables tile i
   0x008           ADAPT_ENABLE      ctrl    RW     0          bit i enables adaptation in tile i
   0x00C           MU                ctrl    RW     4          bits 2:0, LMS step shift
   0x010           LEVEL             ctrl    RW     256        bits 13:0, level A
   0x014           SOFT_SHIFT        ctrl    RW     4          bits 3:0, soft value shift
   0x018           SEARCH_ENABLE     ctrl    RW     0          bit k searches cluster Ck
   0x01C           SEARCH_THRESHOLD  ctrl    RW     4          bits 5:0, strong coefficient
                                                               magnitude
   0x020           SEARCH_DWELL      ctrl    RW     1024       bits 15:0, cycles weak before a
                                                               move, at least 4c - 1 for c
                                                               searched clusters (specification
                                                               6.6)
   0x040           STATUS            core    mixed  0          see table 3.2
   0x044 + 4(k-1)  DELAYk, k=1..3    core    RW     1, 2, 3    bits 7:0, cluster k total delay
                                                               in rows
   0x050 + 4(k-1)  DEPTHk, k=1..3    core    RO     1          bits 5:0, FIFO k depth
   0x05C           TAP_CLEAR         core    WO     \-         bit i clears every tap of tile i;
                                                               reads zero
   0x080 + 4i      OFFSETi, i=0..15  core    RW     see text   bits 6:0, rotator offset of tile i
   0x100 + 16i     TAPi_t,           core    RW     0          bits 15:0, accumulator; read
   + 4t            t=0..T-1                                    sign-extended to 32 bits
   ==============  ================  ======  =====  =========  ===================================

Tile i is the tile at chain position i, so tiles 0 to 3 are C3, 4 to 7 C2,
8 to 11 C1 and 12 to 15 C0. OFFSETi resets to 97 - T - 24 g - g T with
g = i mod 4, which is the search's start slot g.

A tap written through TAPi_t into a cluster that is searched is kept only
if the search sees it strong before the tile's dwell expires, which holds
when SEARCH_DWELL is 5 or more (specification 6.6). A step or restart of
the cluster does not clear it at any setting. With a lower setting,
taps should be written while the cluster's SEARCH_ENABLE bit is clear.

The bits of STATUS are listed in the following table.

.. table:: Table 3.2 STATUS

   =====  ===========  ======  ===================================================
   Bit    Name         Type    Meaning
   =====  ===========  ======  ===================================================
   0      REFUSED      W1C     a write to DELAYk or OFFSETi was refused
   1      RESTARTED    W1C     the search controller restarted
   2      PAIRING      RO      a paired depth step is pending
   6:4    MUTED        RO      bit k-1 set while cluster Ck is muted
   =====  ===========  ======  ===================================================

4. Access rules
===============

An access is answered with SLVERR, and changes nothing, when its address is
unmapped (including TAPi_t with t of T or more), when it writes a read-only
register, when a write has any ``s_axi_wstrb`` bit low, or when it reaches a
core-side register while the control side sees the core in reset. A read
answered with SLVERR returns zero. Every other access is answered OKAY.

A write of DELAYk with its current value changes nothing and is not
refused. A core-side write that is answered OKAY is still refused by the core, with
``STATUS.REFUSED`` set and no register changed, in these cases: an OFFSETi
value above 97 - T, a DELAYk change while a pairing is pending, a raise of
DELAY2 or DELAY3 in the 64 core cycles after a raise of the delay below it
took effect, and a DELAYk value that would take a depth outside 1 to 63
(specification 6.4).

5. Requests that meet
=====================

The outcome of requests that meet on one register or resource is given in the
following table.

.. table:: Table 5.1 Meeting requests

   ====================================  ============================================
   Requests                              Outcome
   ====================================  ============================================
   software write and any search action  the software write is performed, and the
   in one core cycle                     search takes no action in that cycle. It
                                         decides again in the next cycle.
   software write to a tile's offset or  the tile's dwell counter restarts, so the
   taps                                  search moves it only after a new dwell,
                                         and the tile does not count as weak for a
                                         step or restart for five cycles
   tap write and tap clear on one tile   every tap is cleared, then the written tap
   in one cycle                          takes its value
   tap write or clear and an LMS update  the write or clear wins
   in one cycle
   DELAYk write while a depth step is    refused, ``STATUS.REFUSED`` set
   pending
   search step while a pairing is        not taken until the pairing ends
   pending
   read and write of one address in      free order for software. The read returns
   flight together                       the register as it stands at the read's
                                         sampling edge (section 6), before or after
                                         the write takes effect.
   W1C write to STATUS and a new event   events come only from the core's own
                                         actions, which never share a cycle with a
                                         software write, so there is no collision
   ====================================  ============================================

6. Transfer timing
==================

Control edges are numbered H, and control edge H is core edge 2H. The slave
handles one write and one read at a time, on independent channels.

Write. When ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high in a control
cycle in which the write channel is idle (no write accepted, pending or
awaiting its response), the slave raises ``s_axi_awready`` and
``s_axi_wready`` together for one cycle at the next edge. The handshake is at
the edge H that ends that cycle, where address, data and strobes are taken.
The write passes two pipeline stages and is performed at H + 2, where
``s_axi_bvalid`` rises with the response. ``s_axi_bvalid`` falls at the first
edge at which ``s_axi_bready`` is high. A control-side register takes its new
value at H + 2. A core-side write is sent as a request at H + 2 and takes
effect at core edge 2(H + 2) + 1.

Read. When ``s_axi_arvalid`` is high in a control cycle in which the read
channel is idle, the slave raises ``s_axi_arready`` for one cycle at the next
edge, and the handshake is at the edge H that ends that cycle. At H + 1
``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_rvalid`` are loaded. A
control-side register is read as it stood in control cycle H. A core-side
register is read through a core readback register, which loads the register
addressed at edge 2H + 1, so the value is the one the register held in core
cycle 2H. ``s_axi_rvalid`` falls at the first edge at which ``s_axi_rready``
is high.

The control side sees the core in reset through a register loaded at every
control edge from the core reset as it stood in core cycle 2H - 1. The
control reset does not clear that register.

A channel is idle when no ready, pipeline stage or response is pending. No
ready is raised before control edge M + 2, where M is the first edge that
samples ``ctrl_rst_n`` high, so the first handshake is at M + 3. A write's SLVERR decision for a core-side
register uses that register at H + 1, and a read's at H.

7. Resets seen at the ports
===========================

While ``rst_n`` is low, ``dec_valid`` is low, samples are dropped and
core-side accesses are answered with SLVERR once the control side sees the
core in reset. While ``ctrl_rst_n`` is low, every AXI4-Lite ready and valid
output is low and no transfer is accepted. A first access in the cycle after
a reset ends is accepted by the rules of section 6.
