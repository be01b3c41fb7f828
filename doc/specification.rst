.. ============================================================================
.. specification.rst
.. Dillonet-FFE block specification
.. ============================================================================

==============================
Dillonet-FFE Specification
==============================

1. Design
=========

Dillonet-FFE is the adaptive feed-forward equalizer of one PAM4 receive
lane. In every core clock cycle it takes one row of 24 signed 6-bit samples
(``smp_data``, 144 bits, qualified by ``smp_valid``) and returns one row of 24
Gray-coded decisions with 6-bit soft values (``dec_data``, 192 bits, qualified
by ``dec_valid``). It never stalls. The block is built for ASAP7 and closes at
1.125 GHz (889 ps) at the SS corner (0.63 V, 100 C) with OCV.

Sixteen identical hardened tiles (``ffe_tile``) hold the taps. Each tile holds
one group of ``TAPS_PER_TILE`` adjacent taps, written T below. The tiles form
four clusters of four. The cursor cluster C0 reads live rows. The echo
clusters C1, C2 and C3 read rows from the delay FIFOs FIFO1, FIFO2 and FIFO3,
which are cascaded, so that C3 reaches about 5,000 symbols behind the cursor.
The top level (``ffe_top``) holds the FIFOs and their nine SRAM macros, the
cluster row launches, the slicer and error logic, the search controller that
moves weak groups to new delays, and the AXI4-Lite register file.

T is set at the first synthesis to 1 (section 12).

2. Number formats
=================

All arithmetic is exact two's complement, and the reference model and the RTL
agree bit for bit. The formats are given in the following table.

=====================  ========================================================
Quantity               Format
=====================  ========================================================
Sample                 6-bit two's complement, -32 to 31. Symbol 0 (earliest)
                       of a row is in bits 5:0, symbol j in bits 6j+5:6j.
Tap accumulator        16-bit two's complement.
Coefficient            c = acc[15:9] + acc[8] (round half up), saturated to
                       -64 to 63. Only acc[15:9] = 63 with acc[8] = 1 saturates.
Product                c x sample, 13-bit two's complement, exact.
Running sum            18-bit two's complement per symbol, exact for up to
                       48 taps. Symbol j in bits 18j+17:18j (432 bits a row).
Slicer input           s = running sum saturated to -32768 to 32767.
Level register         A, 14-bit unsigned.
Decision               level and Gray code by table 2.1.
Error                  e = s - level, 17-bit. The error sign is 1 when e < 0.
Soft value             (s >>> SOFT_SHIFT) saturated to -32 to 31, 6 bits.
LMS step               acc <= sat16(acc - (u << MU)), with u given in 4.7.
=====================  ========================================================

The slicer decides each symbol as shown in table 2.1. A threshold value
belongs to the level above it.

.. table:: Table 2.1 Slicer decision

   ===================  =======  =========
   Slicer input s       Level    Gray code
   ===================  =======  =========
   s < -2A              -3A      00
   -2A <= s < 0         -A       01
   0 <= s < 2A          +A       11
   s >= 2A              +3A      10
   ===================  =======  =========

LEVEL and SOFT_SHIFT are registered once in the core beside the slicer
(the thresholds and levels as ready-made constants), and those registers
reset to zero with the core. The slicer register at S therefore uses LEVEL
as it stood in cycle S - 2, and the output register at S + 1 uses SOFT_SHIFT
as it stood in cycle S - 1.

Symbol j of ``dec_data`` is bits 8j+7:8j. The Gray code is in bits 8j+1:8j
and the soft value in bits 8j+7:8j+2.

3. Clocks and timing conventions
================================

``clk`` (889 ps) clocks the datapath, the FIFOs, the search controller and
every core-side register. ``ctrl_clk`` (1,778 ps) is ``clk`` divided by two
upstream and in phase with it, so every rising edge of ``ctrl_clk`` coincides
with a rising edge of ``clk``. It clocks only the AXI4-Lite register file.
Paths between the domains are timed as synchronous.

Core clock edges are numbered n. A register "at n" holds the value loaded at
edge n. Control clock edges coincide with even core edges, and control edge H
is core edge 2H. Every timing rule below is exact, and the reference model
follows it cycle by cycle.

4. Tile
=======

4.1 Data order
--------------

A tile registers every input at its pins but ``sum_in_data``, ``scan_in``
and ``scan_en``, keeps a window of five rows,
selects 24 + T - 1 consecutive samples from it at offset ``cfg_offset``,
multiplies them by the T coefficients, adds the products to the running sum
from the previous tile, and registers the result on its output pins. In
parallel, a sign history delays the sample signs until the error signs of
the same row return from the slicer, and a sign-sign LMS update adjusts each
tap. The stages are listed in the following table, for a row that reaches the
tile's pin registers at edge n.

.. table:: Table 4.1 Tile pipeline

   =====  =======================  ============================================
   Edge   Register                 Content
   =====  =======================  ============================================
   n      pin registers            ``row_*``, ``err_*``, ``cfg_*``, reset
   n      window row 0             the row just registered (row 0 is the pin
                                   register itself); rows 1 to 4 shift in every
                                   cycle
   n+1    rotator                  24 + T - 1 samples at the offset
   n+2    sign history stage 1     rotator signs and rotator valid
   n+2    product                  24 x T products
   n+3    running sum              ``sum_in_data`` + products, on the pins
   =====  =======================  ============================================

4.2 Window and rotator
----------------------

The window holds rows w0 (the row pin register) to w4 (the oldest). It is
clocked in every cycle, enabled or not. Its samples are numbered from the
oldest, so W[24a + j] is sample j of row w(4-a), for a = 0 to 4. Each window
row keeps its valid bit.

At edge n+1 the rotator loads s[i] = W[o + i] for i = 0 to 22 + T, where o is
the offset register at n. The rotator valid is loaded with the AND of the five
window valid bits and the tile enable at n. The offset ranges from 0 to
97 - T. The top never drives a larger offset, and the tile's output for one
is not specified. The rotator data register is clock-gated by the tile enable.

4.3 Coefficients and products
-----------------------------

The coefficient register of each tap loads the rounded and saturated
coefficient of its accumulator in every cycle. At edge n+2 the product
register loads p[j][t] = c[t] x s[j + T - 1 - t], for symbol j = 0 to 23 and
tap t = 0 to T - 1, from the rotator and coefficient registers at n+1. Tap 0
multiplies the newest of the T samples. The product register is clock-gated
by the enable delayed by one cycle.

4.4 Running sum
---------------

At edge n+3 ``sum_out_data`` loads ``sum_in_data`` plus the sum of the T
products of each symbol, taken from the product register at n+2. Products are
added only when the enable delayed by two cycles is high. A disabled tile
therefore passes the sum on, and its contribution covers exactly the rotator
outputs produced while its enable register was high. After ``cfg_enable``
rises, the tile adds nothing until its rotator and product registers hold new
rows.

4.5 Tap delay
-------------

Tile p (its chain position, 0 to 15) with offset o gives tap t the delay

    D = 24 (19 - p + Delta) - o - T + 1 + t

symbols, measured against symbol j of the decision row (section 6.3). Delta
is the cluster's row delay: 0 for C0, depth1 + 2 for C1, depth1 + depth2 + 4
for C2 and depth1 + depth2 + depth3 + 6 for C3. Within a cluster, a tile one
chain step later sees rows one step newer, so the four tiles cover a
contiguous span of 4T taps at any alignment when the later tiles take the
smaller delays. C0 alone covers delays 0 to 168.

4.6 Sign history
----------------

The sign history is a shift register of 20 stages, each holding the 23 + T
rotator sign bits and the rotator valid bit. Stage k at edge n holds the
rotator signs of edge n - k. It is never clock-gated. The stage selected by
``cfg_history_depth`` is paired with the error register. A depth of 0, or of
21 and above, selects a stage that is never valid, so no update is made. For chain position p
the error signs of a row arrive 20 - p cycles after that row's rotator output,
so the top ties ``cfg_history_depth`` of tile p to 20 - p.

4.7 Sign-sign LMS
-----------------

The error register (``err_sign``, ``err_valid`` at the pins) and the selected
history stage form the agreement bits a[j][t], which are 1 when error sign j
equals the sign bit of s[j + T - 1 - t]. The count is split over two
registered stages: stage 1 holds four partial counts of six symbols each and
stage 2 the total k[t], 0 to 24. The accumulator then takes

    u = 2 k[t] - 24
    acc[t] <= sat16(acc[t] - (u << MU))

so that u is the sum over the 24 symbols of sign(e) x sign(x), with
sign(v) = -1 for v < 0 and +1 otherwise. Stage 1 is loaded from the error and
history at n, stage 2 at n+2 and the accumulator at n+3.

The update at edge n+1 happens when, at n, stage 2 is valid, the tile's
enable and adaptation registers are both high and no flush is in progress.
The update at edge n+1 uses the MU pin register at n.
Stage 1 is valid when the error valid and the selected history valid are both
high, so an update needs both a valid decision row and a valid rotator output
built from five valid rows.

A flush in cycle n clears the valid bits of every history stage, of stage 1
and of stage 2 at edge n+1, and blocks the update at edge n+1. A flush is any
of the following at the pin registers in cycle n: a tap write (whatever its
select), a tap clear, ``cfg_step`` high, an offset different from the
previous cycle's, the enable rising, or adaptation rising. The previous
offset, enable and adaptation registers reset to zero, so a non-zero offset
in the first cycle after reset is also a flush. After a flush the first update therefore comes
cfg_history_depth + 4 cycles later, and no error is paired with a sample sign
from another delay or coefficient setting.

4.8 Tap write and clear
-----------------------

With ``cfg_tap_write`` high at the pin register in cycle n, the accumulator
selected by ``cfg_tap_select`` loads ``cfg_tap_data`` at edge n+1. With
``cfg_tap_clear`` high, every accumulator of the tile loads zero. A write and
a clear in one cycle clear every tap and then write the selected one, so the
write wins on its own tap. A write or clear wins over the LMS update. A
select of T or above writes nothing.

4.9 Clock gates and reset
-------------------------

Four clock gates (``ffe_clock_gate``, test enable tied to ``scan_en``) stop the
rotator data, the product register, the wide agreement-count registers and
the accumulators. Their enables are listed below. The tile reset forces every
gate open, so every gated register takes its reset value, and a tap write or
clear opens the accumulator gate.

==============================  ============================================
Gated registers                 Gate enable
==============================  ============================================
rotator data                    enable, or reset
product                         enable delayed by one cycle, or reset
agreement counts (wide part)    adaptation, or reset
accumulators                    adaptation, tap write, tap clear, or reset
==============================  ============================================

The window, the sign history, the valid bits, the coefficient registers and
the running sum are never gated.

``rst_n`` at the tile is synchronous. It is registered at the pins, and while
that register holds the reset, every tile register loads zero at the next
edge.

5. Running-sum chain
====================

The sum passes through the sixteen tiles in one chain: C3 (positions 0 to 3),
C2 (4 to 7), C1 (8 to 11) and C0 (12 to 15), then the slicer. The top ties
``sum_in_data`` of tile 0 to zero and joins each ``sum_out_data`` to the next
tile's ``sum_in_data`` by wire. Each tile adds one register. The cursor
cluster is last, so its path to the slicer is short, and the echo clusters'
extra chain latency is taken out of their delay.

6. Top
======

6.1 Input stage and cursor launch
---------------------------------

At edge n the sample register loads ``smp_data`` and ``smp_valid``. The C0
launch register loads the row at n+1 with its data forced to zero when the
valid is low. A tile row register then loads it at n+2. A row is numbered by
the edge n at which it enters the sample register.

6.2 Delay FIFOs
---------------

Each FIFO is three ``fakeregfile_64x64`` macros behind ``ffe_fifo_ram``: 64
words of 192 bits, of which bits 143:0 hold the row and bit 144 its valid. All
three FIFOs are written in every cycle at one shared write pointer, which
counts up at every edge from zero after reset. FIFO1 is written with the
sample register, FIFO2 with FIFO1's read register and FIFO3 with FIFO2's read
register.

A read at edge m uses the address (write pointer - depth_k) of cycle m - 1,
so it returns the word written at edge m - depth_k. The read data is
registered beside the macros at m + 1, and the cluster launch register loads
it at m + 2, zeroing the row when its valid is low. A read never meets a write
on one address, because depth_k is 1 to 63.

Rows are invalid until written since the last core reset. A fill count,
cleared by reset, counts write edges up to 64. The read at edge m is valid
only when the fill count at m - 1 is at least depth_k and the stored valid
bit is set. Because all three FIFOs are written in every cycle, one fill count
serves all three. FIFO2 and FIFO3 store the masked valid of the FIFO before.

A cluster's launch register also zeroes its row, and marks it invalid, while
the cluster is muted (6.5).

With these stages the row delay of each cluster at its tile row registers,
against C0, is as shown below.

=========  ================================
Cluster    Row delay Delta
=========  ================================
C0         0
C1         depth1 + 2
C2         depth1 + depth2 + 4
C3         depth1 + depth2 + depth3 + 6
=========  ================================

6.3 Slicer and error logic
--------------------------

At edge S the slicer register loads, for each symbol, the saturated sum s of
tile 15's ``sum_out_data``, its Gray code and its error sign, and the
decision row valid. At S + 1 the output register loads ``dec_data`` (Gray
code and soft value) and ``dec_valid``. The decision row valid is the sample
valid of row S - 6, carried by a delay line in the top, so a row entering at
edge n gives ``dec_valid`` at edge n + 7.

The error signs and the decision row valid go to four error repeater
registers, one at the foot of each cluster column (S + 1), and from there to
the ``err_sign`` and ``err_valid`` pins of the cluster's four tiles, which
register them at S + 2. Every path has exactly one repeater.

6.4 Cluster delays and depth steps
----------------------------------

Software and the search controller set each echo cluster's total delay,
DELAY1 to DELAY3, in rows (``DELAYk`` registers, reset to 1, 2 and 3). The
FIFO depths are the differences depth_k = DELAY_k - DELAY_(k-1), with
DELAY_0 = 0, so that changing one cluster's delay leaves the clusters behind
it in place. Every depth must stay within 1 to 63.

A change of DELAY_k by +n, taking effect at edge c, raises depth_k by n at
edge c. FIFO k then reads n rows again, and those n rows reach FIFO k+1's
read address at edge c + 3 + d', where d' is depth_(k+1) before the change.
depth_(k+1) is therefore lowered by n at edge c + 2 + d', which skips exactly
the repeated rows, so C(k+1) and C(k+2) see an unbroken row stream. Between
the two edges a pairing is pending.

A change of DELAY_k by -n, taking effect at edge c, lowers depth_k and raises
depth_(k+1) by n at edge c. FIFO k then skips n rows, which the clusters
behind it can never see, so clusters Ck to C3 are muted for 256 cycles
(6.5). The longest disturbance, at C3 after a change of DELAY1, lasts
(63 + 2) + (63 + 2) + 2 rows, plus five rows to refill a window, which is 137
cycles.

A raise of DELAY3 has no pairing.

Until edge c + 65, FIFO k+1 still holds words written at edge c + 2 or
before, which are n rows out of step with the new delay, and a read at a
depth of up to 63 can reach them. A software raise of DELAY_(k+1) that the
core acts on in cycles c to c + 63 is therefore refused. This holds after
every raise of DELAY_k for k = 1 or 2, by software or by a step. A step
raises depth_(k+1) by one only after the pairing has ended, which never
reaches those words.

A change is refused, leaving every register as it was and setting
``STATUS.REFUSED``, when a pairing is pending, when it is a raise of
DELAY_(k+1) in the 64 cycles above, or when either depth it changes would
leave 1 to 63.

A cluster whose delay changed by +n holds its tiles' ``cfg_step`` high from
edge c through cycle c + 8. Its window holds rows of the new delay only from
cycle c + 8, so the flush (4.7) keeps rotator outputs of mixed rows out of the
LMS update.

6.5 Mute
--------

Each echo cluster has a mute counter. A decrease of DELAY_k, or a search
restart, loads 256 into the counters of Ck to C3 at edge c. A counter counts
down by one at every edge while it is above zero. The launch register at edge
m + 1 presents an invalid zero row when its cluster's counter is above zero in
cycle m. A muted cluster contributes nothing and does not adapt, since its
rotator valid stays low until five valid rows fill its window again.

6.6 Search controller
---------------------

The search controller moves weak groups (tiles) to new delays. It serves each
cluster whose bit in ``SEARCH_ENABLE`` is set. The cursor cluster takes part
only when software sets its bit, and it is never stepped.

Each tile i has a slot register, 0 to 24/T - 1 (reset: i mod 4), which stands
for the residue r = slot x T within its cluster's row. The search writes the
tile's offset as

    o = 97 - T - 24 g - slot x T

with g = i mod 4, the tile's position in its cluster. All four groups of a
cluster then cover the same row of delays, 24 (19 - p0 + Delta) - 96 to 23
above that (p0 is the cluster's first chain position), at different residues,
and every slot is reachable by every tile.

The controller registers bits 15:8 of every tap on ``tap_data`` at every
edge, so that the tiles' long wires to the north band end at a register. In
every cycle n it then registers, for each tile, whether any of the
coefficients held in those byte registers has a magnitude of at least
``SEARCH_THRESHOLD``. The strength register at edge n + 2 therefore judges
``tap_data`` of cycle n against ``SEARCH_THRESHOLD`` of cycle n + 1. Both
registers reset to zero. A tile is strong while its strength register is
set, and weak otherwise. Its dwell counter counts the cycles for which it
has been weak, up to ``SEARCH_DWELL``, by loading min(count + 1,
SEARCH_DWELL) at every edge.
The counter loads zero at edge n + 1 when, in cycle n, the tile is strong,
its cluster is not searched or is muted (6.5), or the tile is moved, has its
taps cleared (by a move, a step, a restart or TAP_CLEAR), takes a TAPi_t
write, or takes an accepted OFFSETi write. A refused OFFSETi write and a
DELAYk change do not restart it. A weak tile of a searched cluster that is
not muted, whose counter equals ``SEARCH_DWELL``, has expired. A muted
cluster cannot adapt, so its tiles do not expire and none of its slots is
marked visited while it is muted.

A tile i touched by a software write that the core acts on in cycle n (a
TAPi_t write, a TAP_CLEAR write with bit i set or an accepted OFFSETi write)
does not count as weak for a step or a restart in cycles n + 1 to n + 5,
because its strength register shows the write only from cycle n + 6.

In each cycle the controller takes at most one action, chosen in the order
below. It takes none in a cycle in which the core acts on a software request
(any core-side write, refused or not). A write answered with SLVERR never
reaches the core. Strength is judged on the rounded
coefficient before saturation, which gives the same result for every
threshold. The cursor cluster has no visited set.

1. Restart. C1, C2 and C3 are all searched, and each has every slot visited,
   every tile weak and its step refused (depth_k = 63, or depth_(k+1) = 1 for
   k below 3), with no pairing pending. All three delays return to 1, 2 and 3,
   every echo tile returns to slot g with its offset rewritten and its taps
   cleared, the visited slots are cleared, the echo clusters are muted (6.5)
   and ``STATUS.RESTARTED`` is set.
2. Step. The lowest echo cluster k that is searched and has every slot
   visited, every tile weak, no pairing pending and its step not refused
   raises DELAY_k by one (6.4). Its tiles' taps are cleared and its visited
   slots are cleared. The slots stay as they are.
3. Move. The lowest-numbered expired tile moves to the next slot, in
   increasing order with wrap-around, that no other tile of its cluster holds.
   The slot it leaves is marked visited for its cluster, its offset is
   rewritten and its taps are cleared.

A group that stays strong is never moved, while the weak groups of its
cluster go on visiting every other slot, so two echoes in one residue class
are both found. A cluster steps only when all four groups have been weak
through every slot of the row. When the search has stepped every echo cluster
to the end of its range and found nothing, the restart returns it to the
minimum delays and starts again.

Actions take effect at edge n + 1, at the same point as a software write
(6.7), and clearing a visited set or a slot at that edge affects the choice
in cycle n + 1. While ``SEARCH_ENABLE`` bit k is low, cluster k's visited
slots are held clear. A DELAYk write keeps cluster k's visited slots, so the
cluster can step off its new row at once. Clearing its ``SEARCH_ENABLE`` bit
first starts the row afresh. A software OFFSETi write leaves the tile's slot
as it was, and its next move starts from that slot and marks it visited.

Because a move always goes to the lowest-numbered expired tile,
``SEARCH_DWELL`` must be at least 4c - 1, where c is the number of bits set
in ``SEARCH_ENABLE``. With every cluster searched the minimum is 15. A moved
tile expires again SEARCH_DWELL + 1 cycles after its move at the earliest.
At the minimum or above, each of the other searched tiles can therefore move
at most once in any 4c consecutive cycles, and a tile that has expired in
cycle n is moved by cycle n + 4c - 1 when no core-side write, step or restart
falls in those cycles. When all 4c tiles are weak and expire together, the
moves go round them in tile order and each tile moves every SEARCH_DWELL + 1
cycles until a cluster steps.

The register is not checked against the minimum, and below it the
controller keeps to the rules above. Take the SEARCH_DWELL + 1
lowest-numbered weak tiles of the searched clusters. While ``SEARCH_DWELL``
is unchanged, and these tiles stay weak and have had their counters cleared
only by their own moves for the last SEARCH_DWELL cycles, one of them is
expired in every cycle, so no higher-numbered tile is moved. A step of their
clusters, a restart, or a software write that clears one of their counters
can end this. When each of them is a C0 tile or a tile of a cluster whose
step is refused, and no pairing is pending, no step comes. No restart comes
either while an echo tile is held back, because its cluster never visits
every slot, or while C1, C2 or C3 is not searched. The held-back tiles then
stay where they are until software changes the setting. With C1 to C3
searched and ``SEARCH_DWELL`` at 3, for example, the search stops in this way
once ``DEPTH3`` reaches 63, and C3's four tiles take every move.

A tap write or clear that the core acts on in cycle n changes the
accumulator at edge n + 4 (6.7) and the strength register at edge n + 6. The
write or clear also restarts the dwell counter, which then first reaches
``SEARCH_DWELL`` in cycle n + 1 + SEARCH_DWELL. A tile written with a
coefficient of at least ``SEARCH_THRESHOLD`` while its cluster is searched is
therefore seen strong before it can expire when ``SEARCH_DWELL`` is 5 or
more. At 4 or less it can expire while still weak and be moved, and the move
clears the written tap. A step or a restart does not clear it at any
``SEARCH_DWELL``, since the tile does not count as weak for them until its
strength register shows the write.

6.7 Configuration path
----------------------

The control-side registers (section 3 of the interface document) are read by
the core as synchronous paths. Each tile's ``cfg_enable``, ``cfg_adapt`` and
``cfg_mu`` pins are driven by a configuration register of its column, which
loads the control register at every core edge. ``cfg_offset`` is driven
directly by the tile's offset register, ``cfg_tap_write``,
``cfg_tap_clear``, ``cfg_tap_select`` and ``cfg_tap_data`` by registers of
the column, and ``cfg_step`` by the cluster's step register in the core-side
register file. ``cfg_tap_select`` and ``cfg_tap_data`` load only when a tap
write to that cluster is performed, and hold otherwise. Every column
configuration register resets to zero. The column's configuration
registers belong to its foot in the RTL and are placed at the foot, with
the foot's other registers and its reset (section 9.4): in the south band
under the column for C2, C1 and C0, and west of the array at the south end
of the space beside C3 for C3. The step register of C0 is a constant zero.

The step register stands in the north band beside the logic that decides a
step, because the decision and the wire across the array did not fit in one
core cycle together: with the register at the foot, the route of build
``ffe_top_j`` missed setup at SS by up to 114.1 ps from ``pair_count``
through the search's step decision to ``u_foot_2/cfg_step``. Its reset
register is loaded two core edges after the core synchronizer, as the
foot's is, so every tile sees ``cfg_step`` in the same cycle as before. For
the same path the pending pairing and each cluster's mute are held in
registers of their own, equal to ``pair_count != 0`` and ``mute_count !=
0`` at every edge, instead of being decoded from the counters.

A software write to a core-side register reaches the core as a request held
for one control cycle. The core acts in the core cycle n in which the request
is first seen (n is the even edge at which the request register loaded), so
the register takes its new value at edge n + 1. The tap strobes take a
register stage of their own in the register file, so that the strobe
register of the column has a whole cycle to the column's lowest tile: for a
tap write or clear (by software or by the search) that stage is set at
n + 1, the column's strobe register at n + 2, and the accumulator changes
at n + 4.

6.8 Latency
-----------

The cursor path is shown for the cursor tap in tile 12 (the first tile of C0),
which is the longest case, against the limit of 14 cycles. Cycles are counted
with the sample register as cycle 1.

.. table:: Table 6.1 Cursor path latency

   =========  =========================================  ================
   Cycle      Register                                   Place
   =========  =========================================  ================
   1          sample register                            west region
   2          C0 launch                                  C0 column foot
   3          tile row (window row 0)                    tile 12
   4          rotator                                    tile 12
   5          product                                    tile 12
   6 to 9     running sum, positions 12 to 15            tiles 12 to 15
   10         slicer                                     east region
   11         ``dec_data``                               east edge
   12         cursor alignment, at most one row          tile 12 window
   =========  =========================================  ================

A tap of delay D (4.5) gives a port-to-port latency of 8 + floor((j + D) / 24)
cycles for a sample in symbol j. In tile 12 D is at least 72, which gives 11
or 12 cycles. The limit of 14 cycles holds for a cursor tap of D at most
144, which tile 12 gives at an offset of 24 or more (D = 72 at its reset
offset). With the cursor in tile 15 the latency is 8 or 9 cycles.

The decision-to-update path is 5 cycles against the limit of 9: slicer
register (0), error repeater at the column foot (1), tile error register (2),
agreement count stages (3 and 4) and tap accumulator (5). The new coefficient
is registered at 6.

7. Resets
=========

7.1 Synchronizers
-----------------

Each reset has two synchronizers in its own domain, ``ffe_reset_sync``. The
first passes the pin through two ordinary flip-flops, so that both assertion
and release are synchronous, and drives every synchronously reset register.
The second is asserted asynchronously and released through two flip-flops,
and it only gates the handshake outputs (``dec_valid`` for ``rst_n``; 
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` for ``ctrl_rst_n``). A handshake output therefore falls as
soon as its reset falls, and no flip-flop of the running logic sees a reset
edge between clock edges.

7.2 Core reset
--------------

``rst_n`` sampled low at edge n puts the whole core (top and tiles alike) in
reset in cycles n + 3 onward: two synchronizer stages, the reset register at
the column foot and the tile's reset register, matched by two registers for
the top's own logic. Registers load their reset values at edge n + 4. When
``rst_n`` is first sampled high at edge m, the core leaves reset after cycle
m + 2.

The first of the top's two reset registers is shared. The second is repeated
in every unit of the top (each FIFO and column foot, the slicer, the search
controller, the core-side registers, the control side's view of the core
reset, and the sample register with the FIFO pointers), so that each copy is
placed beside the registers that it resets. A column foot loads its copy from
its tile reset register, which holds the same value.

A core reset alone clears the datapath, the FIFO fill count and write
pointer, the taps, the offsets, the delays, the mute counters, the pairing
and the search state. Samples are dropped and ``dec_valid`` is low from the
moment ``rst_n`` falls. The control-side registers keep their values. An
AXI4-Lite access to a core-side register while the control side sees the core
in reset is answered with SLVERR, and a read returns zero.

7.3 Control reset
-----------------

``ctrl_rst_n`` sampled low at control edge H puts the register file in reset
in control cycles H + 1 onward. A control reset alone returns every
control-side register to its reset value, so every tile is disabled,
adaptation and search are off, and the core runs on with its taps, offsets
and delays. The AXI4-Lite port accepts nothing while the reset is low.

``ctrl_rst_n`` is the AXI4-Lite interface's ARESETn: the master must be
reset with it, and a response pending when it falls is lost. A write is
performed two control edges after its handshake (section 6 of the
interface document). A handshake needs ``ctrl_rst_n`` high at its edge, and a
write whose handshake edge was not seen by the master, because the reset had
already gated the ready outputs, is discarded by the synchronized reset
before it is performed.

7.4 Minimum lengths
-------------------

Each reset must be held low for at least the length in the following table.
A shorter pulse is outside the specification. The block then follows the
cycle rules of 7.1 to 7.3, so it may leave part of the logic unreset. Each
figure covers the two synchronizer stages, the reset pipeline, one edge at
which every register loads its reset value, and, for the core reset, one
control edge at which the control side sees the core in reset.

==============  ===========================  ==================================
Reset           Minimum low time             Cleared by it
==============  ===========================  ==================================
``rst_n``       8 ``clk`` cycles             synchronizer (2), reset pipeline
                                             (2), reset edge (1), control-side
                                             view (2, one control cycle), and
                                             one cycle of margin
``ctrl_rst_n``  4 ``ctrl_clk`` cycles        synchronizer (2), reset edge (1),
                                             the write pipeline (included),
                                             and one cycle of margin
==============  ===========================  ==================================

8. Scan
=======

Every flip-flop but the reset synchronizers is a scan flip-flop. A tile has
four chains (``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``). The top joins
chain c of the four tiles of cluster k into top chain 4k + c (ports
``scan_in[15:0]``, ``scan_out[15:0]``) and adds one chain of its own in each
domain, chain 16 for ``clk`` and chain 17 for ``ctrl_clk``. Shift runs at
200 MHz on both clocks. In the RTL the scan outputs are tied low and the
chains are stitched after placement.

A tile's chains are stitched by location, one horizontal band of equal
flip-flop count a chain, east along the lower half of the band and back
west along the upper half, so that both ends lie near the scan pins on the
west edge. Each ``scan_out`` pin is driven through a buffer. The scan
flip-flop has only an inverted output, so every stage inverts, and a chain
of odd length delivers the inverse of the pattern shifted in. Chain lengths
need not be equal; the top's chain 16 is the longest and sets the shift
length. No chain passes through a reset synchronizer.

The shift check drives a pseudo-random pattern longer than the longest
chain into every chain at once, with ``scan_en`` high, both resets inactive
and both clocks at the shift period, and requires each ``scan_out`` to show
the pattern, with the polarity of the chain's inversion count, exactly the
chain's traced length of edges later.

9. Floorplan
============

9.1 Tile
--------

The tile is a 2:1 rectangle at 58% starting utilization, routed on M1 to M6
with its power pins on M6. The running sum enters on the south long edge and
leaves on the north long edge, and the bits of symbol j sit at the x position
of slice j on both edges. The cluster row, the error signs, the
configuration, the tap readback, scan, clock and reset are on the west short
edge.

The 24 sample slices are vertical strips of equal pitch (core width / 24).
The slice-placement stage places the window registers and the running-sum
registers of symbol j in slice j before global placement. The rotator, the
LMS and the configuration logic span the slices.

The tile's outline follows from its synthesized area at T = 1. With every
flip-flop counted at the area of its scan twin the cells take 2,839 um2, so a
2:1 core at 58% is 100.44 x 49.14 um inside a 1.08 um margin, and the die is
102.60 x 51.30 um (57.5% start utilization, run record "tile placed
timing"). The slice pitch is 100.44 / 24 = 4.185 um. The 18 running-sum
pins of symbol j are spread across slice j at 4.185 / 18 = 0.23 um, on M5
tracks, and the 235 west-edge pins take a pitch of about 0.21 um on M4.

9.3 Tile port budgets
---------------------

Every path across the tile's edge splits the 864 ps left after the setup
uncertainty between the launching register's side, the top's wire and the
capturing register's side. The budgets are given in the following table,
with all minimum delays at zero, since each side covers its own hold.

=============================  ==========  ============================================
Ports                          Budget      Derivation
=============================  ==========  ============================================
``row_*``, ``err_*``,          in 300 ps   column foot register to the fourth
``cfg_*``, ``rst_n``,                      tile, about 250 um: clock to output 65, wire
``scan_en``                                125, fan-out 25, derate 10, rounded up to 300
``sum_in_data``, ``scan_in``   in 300 ps   the previous tile's 150 and 150 of top wire,
                                           which covers the longest hop (about 140 um
                                           across a band between columns)
``sum_out_data``,              out 714 ps  150 of top wire and the next tile's 564, so
``scan_out``                               the tile keeps 150 ps for its register and
                                           port buffer
``tap_data``                   out 714 ps  the top's wire to the north band and the
                                           search controller's byte register
all ports, shift mode          3,000 ps    the 4,975 ps shift cycle as 1,975 launch,
                                           1,025 wire and 1,975 capture
=============================  ==========  ============================================

Every tile input is taken as driven by a BUFx4 and every output as loaded
with 5 fF (about 20 um of wire and one pin), so the top must buffer each
tile output within 20 um of its pin. The floorplan of section 9.4 does not
meet this for tiles away from the bands: their edge pins face plain
channels where no cell stands, and an output such as ``tap_data`` of a
column's lowest tile drives about 250 um of channel wire to the north band
(450 to 674 ps of slew at the band's first repeater after the global route,
against 320 ps). Three global-route attempts to lift these nets to M5 to M7
did not help (run records "top west FIFOs" and "top west FIFOs, registers
at the feet"). This is open: the remedies are an output driver in the tile
sized for the channel wire, or a budget here that states that load.

The inputs' assumption is not met either. The top's drivers of the nets
over the array stood unsized, since repair stays off those nets, and on
build ``ffe_top_j`` 871 of its 1,483 such nets reached a tile input with
more than 320 ps of transition at SS (flow timer on the extraction); flat
timing counted 2,832 pins inside the tiles over their slew limit (worst
1,365 ps), which the top's sign-off, reading the tile's Liberty view, does
not see (run record "top drive route"). The global route stage now gives
each such net the kit's strongest inverter or buffer at its driver.

9.4 Top
-------

The top is a 3:1 rectangle. From west to east it holds the west region
(the sample register and the three delay FIFOs with their nine SRAM
macros), four cluster columns C3, C2, C1 and C0, and the east region
(slicer, error logic and the ``dec_data`` register). Each column is four
tiles stacked with plain channels of at most 12 um between them, and the
same channels separate the columns. Tiles of the downward columns (C2, C0)
are mirrored about the x axis. The south band under the columns holds the
launch registers and error repeater of C2, C1 and C0 at the foot of each
column. C3's foot stands west of the array, under FIFO3's stack at the
south end of the space between that stack and the array, which leads up
to C3's row and error-sign pins on the array's west edge.
The north band holds the AXI4-Lite register file, the core-side registers,
the search controller and the control reset synchronizer. Each column's
configuration registers stand at its foot. The slicer's
and the search controller's cells carry one site of padding on each side
during placement, which holds their cell area under the densities that the
router cleared on the earlier floorplans. The east region also
holds the core reset synchronizer. Signals route up to M7, and power is on
M8 and M9.

The sum snakes up C3, across the north band, down C2, across the south band,
up C1, across the north band, down C0 and into the east region.

The top's outline follows from the tile's. The tile array is
4 x 102.6 + 3 x 10.8 = 442.8 um wide and 4 x 51.3 + 3 x 5.4 = 221.4 um high.
The south band takes 36.72 um and the north band 24.3 um, so the core is
282.42 um high. With a 2.16 um margin the die is 860.22 x 286.74 um,
exactly 3:1, and the tiles take 34.1% of it (run record "top placed
timing"). The west and east regions are each 206.6 um wide.

The south band carries every row that travels east from the west region
(the live row to C0's foot and the read rows of FIFO1 and FIFO2 to the
feet of C1 and C2, 145 bits each), the error signs and resets of
the feet, and the 432 running-sum bits from C2 to C1. Between C2 and C1
that is 748 wires. The band's 34.56 um of routing height offers 672 tracks
on M2 and 648 on M4 at the global router's capacity (75% and 90% of the
tracks), and about 440 on M6 beside the power grid's stripes, so the band
holds them on two of its three horizontal layers, with rows left for
repeaters. The band keeps the 36.72 um that it had when it held the SRAMs,
since the die outline is fixed.

The FIFO macros (8.36 x 28 um, every signal pin on the west edge on M4 at
a 0.096 um pitch) stand in the west region as three stacks of three, FIFO1
west-most and FIFO3 east-most, in the order of the cascade. FIFO1 is
written from the sample register, which is placed between the sample pins
on the west edge and FIFO1's channel. The read register of FIFO1 and of
FIFO2 feeds the next stack to its east and its own column foot, and FIFO3's
feeds C3, the nearest column, so the cascade never runs back westward. Every macro faces west
(R0) into a channel of its own FIFO's logic 47.5 to 57.7 um wide, which
leaves room for the read register, the address logic and the hold buffers
of the 145 data and 36 address inputs of each FIFO. The stacks stand 43.2 um
above the die edge, over a corridor deeper than the south band, so that the
rows bound for the column feet can pass under them. The macros of a stack stand 43.2 um
apart (15.2 um of gap) for the wires between channels. Each stack's pin
edge stands a third of the west region's width apart, and FIFO3's east edge
12 um clear of the array's 2.16 um keep-out, so FIFO1's channel is the
narrowest. The lane between FIFO3's stack and the array (12.04 um to the
keep-out, about 500 vertical tracks at the global router's capacity) takes
the 209 nets from C3's foot to the west-edge pins of tiles 0 to 3 and about
110 others (offsets, ``tap_data`` and scan of C3). C3's foot stands under
FIFO3's stack at the lane's south end, and the rows bound for the other feet
pass over its cells. With C3's foot under its column and 6 um of lane,
its wires turned tile 0's lower left corner inside the keep-out, across the
rows running east along the array's edge, and the detailed route ended at
its bound of 24 passes with 11 markers there (run record "top corner
route"). An earlier
floorplan put each echo column's three macros in the south band under the
column. There the band's through traffic and the macros' pins met on M6,
the only horizontal layer over the macros, and the detailed route kept 331
markers and 46 LVS shorts at the pin edges of FIFO2 and FIFO3 (run record
"top rerouted").

Samples are pinned along the west edge and decisions along the east edge on
M4, the AXI4-Lite port over the tile array on the north edge and the clocks,
resets and scan in the middle of the south edge on M5.

The top is fed from bumps on M9 at 48 um (x) by 50 um (y) for each rail,
with VSS offset from VDD. The sign-off tool's notes for this kit give 1.3%
of drop at 1.6 W/mm2 with 50 um bumps, scales with the square of the pitch,
so the 2% share of the top allows about 62 um. On the grid as built, with
the bumps above, 3 mW per SRAM macro and the workload's activity, the
sign-off IR check read 1.30% (9.1 mV) on each rail (run record "top west
FIFOs", on the diagnostic route of the west-region floorplan).

10. Power
=========

The static IR drop limit of 3% per rail is split as 1% inside a tile and 2%
in the top, since the drops of the two levels add. Each SRAM macro is taken
at 3 mW; sign-off's power check reads 6.19 mW per macro from the macro's
typical view on the workload, and the top's drop of section 9.4 was judged
with that figure (run record "top workload power"). Flip-flops and logic are LVT
first, with SLVT where timing needs it. Every clock buffer and the clock
root are SLVT, and the tile's four clock gates are the SLVT ICGx4. SLVT is
at most 32% of cells. The share counts standard
cells by their threshold suffix, with well taps, fillers and decaps left
out, at each level separately, which also bounds the whole block.

11. Clock insertion budget
==========================

Insertion delay is at most 595 ps from either clock pin to any flip-flop. It
is split as at most 200 ps inside a tile and at most 350 ps in the top's tree
to a tile's clock pin, with 45 ps kept for derates and for the difference
between a tile's abstract and its routed layout.

The split is derived from the routed tile. The first split, 270 ps in the
tile and 280 ps in the top, was set before any tile had a tree. The routed
tile's own flow estimate gives 80 to 177 ps at SS (run record "tile
routed"), and the flat clock-tree measurement of the top with the ECO
stage gives each tile's share as 145.1 to 155.2 ps at SS (run record "top
with padded units, route and first ECO"), so 200 ps holds the tile with
23 ps to spare. The top's tree, which reaches the tile pins over the array
edges and balances them to the median of its groups, measured 286.0 to
325.5 ps to the tile pins in that run, against 280, while its latest
insertion was 512.8 ps and its skew 82.4 ps: the first split bound the top
where the 595 ps did not. The tile's placed timing view keeps its pre-tree
allowance of 270 ps (``flow/ffe_tile/settings.tcl``), which only the views
of the placed tile use. The top's own flip-flops and
SRAMs are balanced to the tiles' flip-flops, within 100 ps of skew over the
whole core. The ``ctrl_clk`` tree leads the ``clk`` tree by 60 ps at SS
(mean against mean). The register file's requests are launched on
``ctrl_clk`` and reach the feet in one core cycle, while
the paths from ``clk`` to ``ctrl_clk`` had 80 ps or more to spare on the
route of the retimed RTL, where the requests missed by up to 193.7 ps with
the trees balanced.

A latency is the mean of the early and late arrival at a register's clock
pin, measured from the clock pin's own arrival, at each corner and mode. The
595 ps limit is held on the late arrival with the 5% derate. A tile's clock
pin is taken at the first cell on its ``clk`` net, so that the top's and the
tile's shares add up to the total. The sinks are every register, both clock
pins of each SRAM and the reset synchronizers. The ``ctrl_clk`` figures
(its mean against the ``clk`` mean, and its farthest sink) are reported
without a limit of their own, since the flat timing of the crossing paths
covers them.

12. Size
========

12.1 Tap-group size
-------------------

The first synthesis gave the tile cell counts below for each allowed T
(run record "first synthesis"). T is set to 1, the size nearest the first
estimate of 27,000 placed cells per tile, since placement was then taken to
add 8 to 24% to the synthesized count.

.. table:: Table 12.1 Tile size by T

   =====  =================  ===================
   T      Synthesized cells  Cell area (um2)
   =====  =================  ===================
   1      22,440             2,677
   2      31,642             3,777
   3      41,696             4,974
   =====  =================  ===================

With T = 1 the block holds 16 taps, the rotator selects 24 samples at an
offset of 0 to 96, the sign history holds 24 signs, and the search has 24
slots in each cluster row.

The first estimates of 27,000 cells for a tile, 16,000 for the top's own
logic and about 450,000 for the block are replaced by the sizes as built,
given in 12.2 to 12.4. No limit changes with them.

12.2 Tile
---------

The tile at T = 1 is listed by unit in the following table. The synthesized
counts are those of the hierarchical synthesis report (``synth_stat.txt``)
of tile run 3 (run record "tile routed"), and they equal those of the first
synthesis. The final counts are read by instance name from the final
database of the same run, for which sign-off counts 20,884 logic cells and
23,517 placed cells. Every buffer that the flow inserts is counted in a row
of its own, wherever it stands in the hierarchy. Well taps, fillers and
decaps are left out.

.. table:: Table 12.2 Tile cells by unit, T = 1

   ===================================================  ===========  ==============
   Unit (module)                                        Synthesized  Final database
   ===================================================  ===========  ==============
   window (``ffe_tile_window``)                         2,256        2,176
   rotator (``ffe_tile_rotator``)                       3,946        3,552
   products (``ffe_tile_multiply``)                     7,842        7,322
   running-sum adder (``ffe_tile_adder``)               5,850        5,464
   sign history (``ffe_tile_history``)                  1,678        1,548
   agreement count (``ffe_tile_agreement``)             198          197
   tap accumulator (``ffe_tile_accumulator``)           423          391
   clock gates (``ffe_clock_gate``, 4)                  4            4
   pin registers and configuration (``ffe_tile``)       243          230
   logic                                                22,440       20,884
   port buffers                                         \-           1,094
   clock tree                                           \-           173
   hold buffers                                         \-           904
   repair buffers                                       \-           462
   total                                                22,440       23,517
   ===================================================  ===========  ==============

The units hold 1,556 cells fewer in the final database than in synthesis,
because placement removes the synthesis buffers and repair then inserts its
own. With the 2,633 cells that the flow adds, the final tile is 4.8% larger
than synthesized and 13% smaller than the first estimate.

12.3 Top
--------

The top's own logic is listed by unit in the following table. The
synthesized counts are those of the hierarchical synthesis report of the
rerouted top (run record "top rerouted"), which gives 28,168 cells, of
which 16 are tile instances and 9 are SRAM macros. The final counts are
read by instance name from the final database of the same run. That run
was made on the previous floorplan of the top, so the flow's rows will
change with the next one. Tie cells have a row of their own in both
columns, since the flow gives every tied pin a tie cell of its own.

.. table:: Table 12.3 Top cells by unit

   ======================================================  ===========  ==============
   Unit (module, instances)                                Synthesized  Final database
   ======================================================  ===========  ==============
   slicer and error logic (``ffe_slicer``)                 11,910       11,910
   search controller (``ffe_search``)                      7,527        7,527
   core-side registers (``ffe_core_regs``)                 3,046        3,043
   AXI4-Lite register file (``ffe_axi_regs``)              899          899
   column feet (``ffe_cluster_foot``, 4)                   2,696        2,696
   delay FIFOs (``ffe_fifo``, 3)                           1,518        1,518
   reset synchronizers (``ffe_reset_sync``, 2)             16           16
   sample register, FIFO pointers and reset registers      514          511
   (``ffe_top``)
   logic                                                   28,126       28,120
   tie cells                                               17           1,257
   port buffers                                            \-           461
   clock distribution                                      \-           1,177
   hold buffers                                            \-           1,815
   repair buffers                                          \-           3,231
   total                                                   28,143       36,061
   macros (``ffe_tile`` 16, ``fakeregfile_64x64`` 9)       25           25
   ======================================================  ===========  ==============

The top's own logic is 1.76 times the first estimate in synthesis and 2.25
times in the final database. The slicer and the search controller hold 69%
of it.

12.4 Block
----------

The block's totals are compared with the first estimates in the following
table. Macros are not counted as cells, and the top's final count is that
of the previous floorplan.

.. table:: Table 12.4 Block size

   ==================  =========  ==========  ===========  ==============
   Level               Instances  Estimate    Synthesized  Final database
   ==================  =========  ==========  ===========  ==============
   tile                16         27,000      22,440       23,517
   top's own logic     1          16,000      28,143       36,061
   block               \-         448,000     387,183      412,333
   ==================  =========  ==========  ===========  ==============

In its final databases the block holds 412,333 cells and nine SRAM macros,
8% fewer cells than the 448,000 of the first estimate. Its synthesized
netlists hold 387,183. The sign-off cell settings stay at 54,000 for the
tile and 32,000 for the top, and both synthesized counts lie within them.
