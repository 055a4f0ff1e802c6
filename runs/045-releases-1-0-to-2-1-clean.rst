045: Releases 1.0 to 2.1 from a clean checkout
==============================================

``make signoff-releases`` ran from an empty build folder in a second clean
checkout of the release commit b9257da, from 15:34 to 17:12 (98 minutes), in
four lanes (releases 1.0 and 1.1, releases 1.2 and 1.3, release 2.0,
release 2.1), beside the last 18 minutes of run 044. It ended with ``make
signoff-releases: FAIL``, on one check that did not run:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 230 s
           error run: the bench did not start: prlimit: failed to execute
           .../signoff/dpd_top/mutants/bench0/test=resets,seed=1.sh: Text file busy
   SIGNOFF FAIL dpd_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

The sign-off command writes a script for each bench run of a mutant and
starts it, and the kernel refused to start one because the file was still
open for writing (``ETXTBSY``), while the four lanes ran their sign-off runs
at once. The design and the bench played no part in it: CI's mutant check
of the same configuration passed at the same commit, and the same sign-off
run again on this build at 16:46, into a folder of its own, passed in
14.5 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 184 s
   SIGNOFF PASS dpd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every other part passed. The other eleven configurations give SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS dpd_path: 29 passed          SIGNOFF PASS dpd_path_eco: 30 passed
   SIGNOFF PASS dpd_top_eco: 30 passed       SIGNOFF PASS dpd_path_1_2: 29 passed
   SIGNOFF PASS dpd_top_1_2: 30 passed       SIGNOFF PASS dpd_path_1_3: 30 passed
   SIGNOFF PASS dpd_top_1_3: 31 passed       SIGNOFF PASS dpd_path_2_0: 29 passed
   SIGNOFF PASS dpd_top_2_0: 30 passed       SIGNOFF PASS dpd_path_2_1: 29 passed
   SIGNOFF PASS dpd_top_2_1: 30 passed

All 44 final files of releases 1.0 to 2.1 (DEF, netlist, SPEF and GDS of
both levels) pass ``sha256sum -c flow/release_checksums.sha256``, so the
flow changes of release 3.0 left every earlier layout byte-identical. The
strict antenna and density decks pass on all six releases' GDS, flat timing
passes in four contexts at both corners in both modes for each, the own
checks pass (20 targets each, scan, reset, constant nets, spares with their
selftests), the lockstep of release 2.1 against release 1.3 passes 40 of 40
runs with its selftests, the testbench cross-runs of releases 1.1 and 1.3
fail exactly as their judges require, and the six hand-off folders hold 62
files each.

The machine has 47 GB and no swap. With four lanes alone the used memory
peaked at 39.7 GB (15:42, the four partitions' sign-off runs at once), so
this target and ``make signoff`` must not run side by side on it (run 044).
A second run of the target from another clean checkout of b9257da, alone,
passed (run 046).
