.. ============================================================================
.. bench_taps.rst
.. The bench at tap group sizes 2 and 3
.. ============================================================================

=========================================
Run: the bench at tap group sizes 2 and 3
=========================================

``make bench-taps`` (``scripts/bench_taps.sh 2 3``) and ``signoff run
signoff/ffe_top.toml --only faults`` (signoff 1.6d) ran inside ``make ci``,
through ``.ci/run`` on a clean clone of commit ec1af83 with an empty HOME
(CI PASS in 1,302 s). Each size is a copy of the RTL with its own
``ffe_params.vh``, vectors from the reference model for that size and a
Verilator build of the bench on the copy.

Bench at each size
------------------

Fifteen of the sixteen cases pass at T = 2 and at T = 3. ``search_dwell``
is not run at either size: its vector generation fails there (row
``bench_taps`` of ``signoff/pending``). Excerpt of the size-3 lines of the
CI log; the size-2 lines read the same::

   T = 3  access_rules         BENCH PASS
   ...
   T = 3  search_mute          BENCH PASS
   T = 3  search_residue       BENCH PASS
   T = 3  search_restart       BENCH PASS
   T = 3  search_written_tap   BENCH PASS
   T = 3  valid_gap            BENCH PASS
   T = 3  workload             BENCH PASS
   T = 3  search_dwell         not run: its vector generation fails at T = 2 and 3 (an expectation of its first phase; README, open items)
   BENCH TAPS PASS

Planted fault
-------------

``tests/faults/search_slot_width.patch`` gives the search controller's slot
two bits at eight slots (T = 3), so a tile's slot wraps at four. Sign-off's
``faults`` check passed 3 of 3 items; the output of
``scripts/bench_taps.sh 3`` on the patched copy::

   T = 3  search_mute          BENCH FAIL test search_mute stopped after 12 mismatches
   T = 3  search_residue       BENCH FAIL test search_residue stopped after 8 mismatches
   T = 3  search_restart       BENCH FAIL test search_restart stopped after 15 mismatches
   BENCH TAPS FAIL
