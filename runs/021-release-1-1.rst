021: Release 1.1 from a clean checkout
======================================

Release 1.1 was built from a clean checkout of commit 7c2c6f7 into an empty
build folder with ``make signoff``, which ran release 1.0 and then release
1.1 in 77.7 minutes:

.. code-block:: text

   SIGNOFF PASS dpd_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 31 passed; not applicable: frozen, rebuilt, faults
   antenna-strict: PASS           (release 1.0, then release 1.1)
   density: PASS                  (release 1.0, then release 1.1)
   own checks: all passed         (release 1.0, then release 1.1)
   SIGNOFF PASS dpd_path_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN dpd_top_eco (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults
   r11-top-unchanged: PASS, the top's DEF, netlist and parasitics are release 1.0's
   r11-cross-new-bench: testbench FAILED in 67 of 100 runs, every mismatch a lane with 8000 where 8001 is expected
   r11-cross-old-bench: testbench FAILED in 56 of 89 runs, every mismatch a lane with 8001 where 8000 is expected
   handoff: 58 files in build/handoff
   handoff: 58 files in build/handoff_release_1_0
   make signoff: FAIL
   dpd_top_eco: SIGNOFF OPEN dpd_top_eco (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults

The target fails on the top's release 1.1 configuration alone, whose frozen
check and goals on its figures stand in ``signoff/pending`` as a fault of the
sign-off command (run 020). Every other step passed: the flat timing of both
releases in all four runs (release 1.1: func setup at slow +0.643 ns, func
hold at fast +0.043 ns), the outputs' timing at 10 and 100 fF, the release
1.1 testbench (27 model checks, 100 runs) and both cross-runs.

Release 1.0's final DEF, GDS, netlist and SPEF of both levels are
byte-identical to run 019's, so the flow's changes since then (the shared
hold repair hook among them) left release 1.0 as it was. Release 1.0's
hand-off set equals run 019's file for file but for the README's title and
the extraction times that the flat summaries and the second budget table
print. Release 1.1's partition database, GDS, abstract and three timing
views are byte-identical to run 020's.

On this build the partition's release 1.1 configuration also passes the
sign-off command's release run (``--release``, into a folder of its own):

.. code-block:: text

   SIGNOFF PASS dpd_path_eco: 31 passed; not applicable: rebuilt, levels, faults

The top's cannot, since a release run allows nothing open. ``make top-eco``
and ``make path-eco`` still find nothing to repair on release 1.0 and copy
it unchanged.

CI (``.ci/run``) passed on a clean clone of the same commit in 435 s with an
empty home folder, with release 1.1's testbench and its lock, bench,
coverage and mutant checks.

Three commits after the release (4287269, 1c693f3 and the fix of the design
rebase's progress line) share code between the ECO stages and the top's GDS
streams. They were checked on run 020's build, not from a clean checkout:
release 1.1's partition DEF, netlist, SPEF and GDS, both releases' top GDS
and the ECO self-test's figures came out unchanged.
