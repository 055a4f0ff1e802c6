044: Release 3.0 from a clean checkout
======================================

``make signoff`` ran from an empty build folder in a clean checkout of the
release commit b9257da and passed in 69 minutes (14:43 to 15:52), alone on
the machine until ``make signoff-releases`` (run 045) started beside it for
its last 18 minutes, during the density deck. Its synthesized netlist, final
DEF, netlist, SPEF, GDS, abstract and timing views of both levels are
byte-identical to run 043's in the working build (SHA-256), and every figure
of both sign-off reports equals run 043's but the simulator's run time, so
every figure of run 043 stands for the release.

.. code-block:: text

   SIGNOFF PASS dpd_path_3_0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: power_mw=21.595 setup_slack_ns=0.37035 hold_slack_ns=0.086927 ir_drop_pct=0.0524
   SIGNOFF PASS dpd_top_3_0: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures: power_mw=103.6 setup_slack_ns=1.5456 hold_slack_ns=0.039912 ir_drop_pct=0.4559
   antenna-strict: PASS
   density: PASS
   flat timing: worst setup slack 0.4975 ns, worst hold slack 0.2372 ns     (func, slow)
   flat timing: worst setup slack 2.8635 ns, worst hold slack 0.0402 ns     (func, fast)
   flat timing: worst setup slack 28.5524 ns, worst hold slack 0.2372 ns    (shift, slow)
   flat timing: worst setup slack 30.6590 ns, worst hold slack 0.0402 ns    (shift, fast)
   port load: PASS
   check_scan: PASS            check_reset: PASS            constant nets: PASS      (each level)
   check_targets: 20 targets, 0 missed or missing
   check_spares: PASS dpd_path: 24 complete clusters, 312 spares (1.04%), farthest register 148.4 um from a cluster
   check_spares: PASS dpd_top: 19 complete clusters, 247 spares (1.30%), farthest register 181.4 um from a cluster
   check_spares selftest: every bad input failed as expected
   power-picture-selftest: 5 spoiled inputs failed as expected
   handoff: 62 files in build/handoff
   make signoff: PASS

Both configurations include the top's testbench goals and the locked
die-area goals, which pass, and the top's ``levels`` check read the
partition's PASS from the same run. The lock check is not applicable in a
clean checkout, which has no lock folder beside it; ``signoff lock`` passed
in the working checkout. The hand-off's constraint check passed on all four
resolved constraint files.

A first attempt, at 14:16, ran ``make signoff`` and ``make
signoff-releases`` side by side from the same commit. With release 2.1 in
``make signoff-releases``, five lanes ran their sign-off at once, and the
kernel's out-of-memory killer ended four of the sign-off command's
processes (2.4 to 2.9 GB resident each, on 47 GB with no swap) between 14:21
and 14:27: those of ``dpd_path_1_2``, ``dpd_path_2_0`` and ``dpd_path_3_0``
and one more. Their reports were never written, so the tops of releases 1.2
and 2.0 failed ``levels`` and the checks that read the partition's report.
Both runs were stopped at 14:42 and run again from empty build folders, this
one first and then run 045. Nothing in the design or flow was changed for it.

Release commands run outside ``make signoff`` on the working build of run
043, each into a folder of its own (``--release``):

.. code-block:: text

   SIGNOFF PASS dpd_path_3_0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_3_0: 31 passed; not applicable: frozen, rebuilt, faults

At a release, the mutant check counts the design's own bench alone, so the
partition's four mutants that only the partition testbench shows (the clip
constant in ``tap_sum``, ``rb_valid`` never reset or stuck at 1 and
``sample_valid`` never reset, ``tb_taps3/README.rst``) are listed there as
survivors beside the CORDIC bit, and the check passes. The kit's extra DRC
rules are left out at a release of over 10,000 cells; the runs above include
them and pass.

CI (``.ci/run``) passed on a clean checkout of b9257da with an empty home
folder and no other load in 595 s, three lanes included, with release 3.0's
36 four-state testbench runs taking 5 s.
