024 and 025: Releases from clean checkouts at release 1.2
=========================================================

Both sign-off targets ran side by side from empty build folders, each in its
own clean checkout of commit 676e7da, on the machine's 15 cores with the
layout steps at their pinned thread counts (8 for the partition, 4 for the
top). Run 024 is ``make signoff-releases`` (releases 1.0 and 1.1), run 025
is ``make signoff`` (release 1.2).

Run 025: release 1.2
--------------------

.. code-block:: text

   SIGNOFF PASS dpd_path_1_2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_1_2: 31 passed; not applicable: frozen, rebuilt, faults
   antenna-strict: PASS
   density: PASS
   flat timing: worst setup slack 0.7819 ns, worst hold slack 0.2010 ns     (func, slow)
   flat timing: worst setup slack 2.8964 ns, worst hold slack 0.0274 ns     (func, fast)
   flat timing: worst setup slack 28.7831 ns, worst hold slack 0.2010 ns    (shift, slow)
   flat timing: worst setup slack 30.7344 ns, worst hold slack 0.0274 ns    (shift, fast)
   own checks: all passed
   check_spares: PASS dpd_path: 24 complete clusters, 312 spares (1.41%), farthest register 127.7 um from a cluster
   check_spares: PASS dpd_top: 14 complete clusters, 182 spares (1.87%), farthest register 167.5 um from a cluster
   check_spares selftest: every bad input failed as expected
   handoff: 58 files in build/handoff
   make signoff: PASS

It took 50.4 minutes. The final DEF, netlist, SPEF and GDS of both levels,
the partition's timing views, the flat summaries and the port-load table are
byte-identical to run 023's, so run 023's figures are those of this build.

Excerpts of the sign-off reports:

.. code-block:: text

   dpd_path_1_2
   PASS  equiv        6 of 6 items passed, 30 s
   PASS  electrical   19 of 19 items passed, 59 s
   PASS  slack        42 of 42 items passed, 63 s
   PASS  routing      6 of 6 items passed, 162 s
   PASS  rtl          7 of 7 items passed, 269 s
   PASS  lvs          10 of 10 items passed, 320 s
   PASS  ir           2 of 2 items passed, 324 s
           note: static, with ideal supplies: VDD at the 160 points of power.sources; VSS at the 170 points of power.sources
   PASS  drc          3 of 3 items passed, 603 s
   figures: setup_slack_ns=0.59808 hold_slack_ns=0.10608 cell_area_um2=3.6543e+05 power_mw=23.887

   dpd_top_1_2
   PASS  equiv        6 of 6 items passed, 32 s
   PASS  slack        45 of 45 items passed, 80 s
           note: timed by the project's Liberty views as given, not flat: dpd_path
   PASS  rtl          6 of 6 items passed, 260 s
   PASS  ir           2 of 2 items passed, 321 s
   PASS  lvs          10 of 10 items passed, 399 s
   PASS  drc          3 of 3 items passed, 1076 s
   figures: setup_slack_ns=1.8201 hold_slack_ns=0.038321 cell_area_um2=2.7173e+05 power_mw=114.42

On run 023's build, both release 1.2 configurations also pass the sign-off
command's release run (``--release``, each into a folder of its own):

.. code-block:: text

   SIGNOFF PASS dpd_path_1_2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_1_2: 31 passed; not applicable: frozen, rebuilt, faults

Run 024: releases 1.0 and 1.1
-----------------------------

.. code-block:: text

   SIGNOFF PASS dpd_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 31 passed; not applicable: frozen, rebuilt, faults
   antenna-strict: PASS           density: PASS           own checks: all passed
   SIGNOFF PASS dpd_path_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco: 31 passed; not applicable: frozen, rebuilt, faults
   antenna-strict: PASS           density: PASS           own checks: all passed
   r11-top-unchanged: PASS, the top's DEF, netlist and parasitics are release 1.0's
   r11-cross-new-bench: testbench FAILED in 67 of 100 runs, every mismatch a lane with 8000 where 8001 is expected
   r11-cross-old-bench: testbench FAILED in 56 of 89 runs, every mismatch a lane with 8001 where 8000 is expected
   handoff: 58 files in build/handoff_release_1_1
   handoff: 58 files in build/handoff_release_1_0
   make signoff-releases: PASS

It took 93.3 minutes beside run 025. The final DEF, netlist, SPEF and GDS of
both levels of releases 1.0 and 1.1 are byte-identical to run 022's, and the
GDS, LEF, Liberty, netlists and SPEF of release 1.1's hand-off set equal
those that run 022 collected in ``build/handoff``. The spare step, the
release 1.2 rules and the two mended own checks (open outputs in the flat
timing and the constant-net check) therefore left releases 1.0 and 1.1 as
they were. The cross-runs fail as designed, in the same runs as before.

CI (``.ci/run``) passed on a clean clone of 676e7da in 955 s with an empty
home folder, beside these runs, with the release 1.2 configurations' lock,
design, bench, coverage and mutant checks and the spare check's self-test.

Commit 9e4d545, after these runs, shares the rows' bounding box between the
spare step's two point procedures and drops the unused stagger option. A
build of both release 1.2 levels from a clean checkout of it (``make
r12-layout``) gave final DEF, netlist, SPEF and GDS byte-identical to run
023's, and release 1.0's partition placement stayed byte-identical too. The
sign-off runs were not repeated on it.
