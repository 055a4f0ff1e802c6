048: Release 3.1 from a clean checkout
======================================

``make signoff`` ran from an empty build folder in a clean checkout of
commit 67b09b8 and passed in 67 minutes (22:34 to 23:41). It built release
3.0's layouts of both levels, applied release 3.1's patches and metal-only
ECO to them, and signed off release 3.1 with the decks, flat timing, port
load, own checks, cross-runs, power tables and hand-off views. Release 3.0's
eight final files equal run 044's checksums (``flow/release_checksums.sha256``),
and release 3.1's synthesized netlists, spare patches, final DEF, netlist,
SPEF, GDS, abstract and timing views of both levels are byte-identical to run
047's in the working build (SHA-256). Every figure of both sign-off reports
equals run 047's but the simulator's run time, so every figure of run 047
stands for the release. CI ran beside it in a second clean checkout of the
same commit and passed in 1,058 s.

.. code-block:: text

   SIGNOFF PASS dpd_path_3_1: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: power_mw=22.251 setup_slack_ns=0.44517 hold_slack_ns=0.087462 ir_drop_pct=0.05275
   SIGNOFF PASS dpd_top_3_1: 31 passed; not applicable: lock, rebuilt, faults
   figures: power_mw=106.78 setup_slack_ns=1.4636 hold_slack_ns=0.039897
   antenna-strict: PASS
   density: PASS
   flat timing: worst setup slack 0.5022 ns, worst hold slack 0.2374 ns     (func, slow)
   flat timing: worst setup slack 2.8631 ns, worst hold slack 0.0401 ns     (func, fast)
   flat timing: worst setup slack 28.5733 ns, worst hold slack 0.2374 ns    (shift, slow)
   flat timing: worst setup slack 30.6460 ns, worst hold slack 0.0401 ns    (shift, fast)
   port load: PASS
   own checks: all passed
   check_spares: PASS dpd_path: 24 complete clusters, 23 of them free, 312 spares (1.04%), 9 in use, farthest register 184.3 um from a complete free cluster
   check_spares: PASS dpd_top: 19 complete clusters, 18 of them free, 247 spares (1.30%), 5 in use, farthest register 281.6 um from a complete free cluster
   spare_eco selftest: PASS, every spoiled patch fails the check     (each level)
   r31-cross-new-bench: testbench FAILED in 17 of 19 runs, every mismatch a flag bit
   r31-cross-old-bench: testbench FAILED in 14 of 16 runs, every mismatch a flag bit
   power-picture-selftest: 5 spoiled inputs failed as expected
   handoff: 62 files in build/handoff
   make signoff: PASS

Both cross-runs must fail, and only in the flag bits, and their judge
passed on each. The power tables that the run wrote
(``build/power_picture/release_3_1.rst``) equal ``runs/047-power-tables.rst``
but for the command named in their title line.

The lock check is not applicable in a clean checkout, which has no lock
folder beside it; ``signoff lock`` and both configurations' lock checks
passed in the working checkout. In the working build, both configurations
also pass the sign-off command's release run (``--release``): 31 passed in
the partition and 32 at the top, the lock and record checks included.

The layout steps of release 3.0 took a few minutes, since the layout tool
reuses its results for inputs that it has seen, and most of the run is the
two sign-off runs and the decks.

Two earlier starts were stopped. The first, at commit 51c9c5e, had design
files that listed fifteen bench runs where the sign-off takes twelve (fixed
in 041a973); the second, at 041a973, was stopped before its sign-off, since
the release's rows were not yet in ``runs/signoff.csv`` (added in 67b09b8)
and the record check would have failed. Their build folders were deleted.

Not run
-------

``make signoff-releases`` with release 3.0's new lane was not run in this
session, so the five lanes three at a time and their memory are a plan, not
a measurement.
