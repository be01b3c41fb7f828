.. ============================================================================
.. tile_release_bars.rst
.. The tile against the release bars
.. ============================================================================

======================================
Run: the tile against the release bars
======================================

``signoff run signoff/ffe_tile.toml --release`` (signoff 1.6d) was run on
the tile's final database of tile run 3 (commit 1e5501c; the tile's RTL
and flow have not changed since) with the sources of commit 45d82fe, with
two jobs beside a top route. The target is now ``make release-tile``,
which also builds the bench's vectors first; ``make release-top`` follows
it for the top.

First attempt
-------------

The first attempt called ``signoff run`` directly, without ``make
vectors``, and the build folder's vectors predated the reference model's
change for the minimum search dwell (commit 4211743). The bench run
``search_restart`` then failed against the stale expected decisions
(cycle 667, ``dec_data`` symbol 1, 0x9d expected and 0xa1 read), and with
it coverage, mutants and the gate-level runs, which repeat the bench:
SIGNOFF FAIL. The vectors were made again (13 scenarios in 4.0 s).

Second attempt
--------------

.. table:: Table 1 Release run of the tile

   ==========================  ==========================================
   Item                        Result
   ==========================  ==========================================
   Verdict                     SIGNOFF PASS, 28 checks passed
   Not applicable              frozen, macros, antenna, rebuilt, levels,
                               faults (the reason of each is in its line)
   Time                        26 minutes on two jobs (14:58 to 15:24)
   Figures                     setup +11.0 ps at SS, hold +11.3 ps at FF,
                               16.21 mW, 22,440 synthesized cells,
                               5,263.4 um2 die, the record check within
                               2% of runs/signoff.csv
   ==========================  ==========================================

The figures equal those of tile run 3 in the README.

What was not run
----------------

The top's release run (``make release-top``) was not run: the top has
open rows (signoff/pending), and the release bars admit none. The release
of the whole block, ``make signoff`` from an empty build folder with its
record in runs/release_1.0.rst, has not been made.
