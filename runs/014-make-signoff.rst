014: First runs of make signoff
===============================

``make signoff`` rebuilds both levels from an empty build folder to GDS, signs
off the partition and then the top, runs the flat timing and the project's
own checks, and (from the second run on) builds the hand-off views. It was run
twice, each time in a fresh clone of the repository.

The first run, at commit 59986b9, built and judged everything, and every
check passed, but the target itself failed:

.. code-block:: text

   make signoff: FAIL
   dpd_path: SIGNOFF PASS dpd_path: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   dpd_top: SIGNOFF PASS dpd_top: 31 passed; not applicable: frozen, rebuilt, faults

The recipe matched the whole verdict line against ``SIGNOFF PASS``, and the
line goes on with the design's name and counts. It now matches the leading
words (commit f0931e3).

The second run, at commit f0931e3, passed in 19 minutes 29 seconds:

.. code-block:: text

   SIGNOFF PASS dpd_path: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS dpd_top: 31 passed; not applicable: frozen, rebuilt, faults
   flat timing: worst setup slack 0.5858 ns, worst hold slack 0.1058 ns
   own checks: all passed
   handoff: 12 files in build/handoff
   make signoff: PASS

Its figures equal those of run 013, within the record check's tolerance
(``record`` passed at both levels against ``runs/signoff.csv``).

A third run, at commit b6cd0b2, with both levels closed to the second budget
set, passed in 18 minutes 2 seconds, with the record check passing at both
levels against the figures of run 015:

.. code-block:: text

   SIGNOFF PASS dpd_path: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS dpd_top: 31 passed; not applicable: frozen, rebuilt, faults
   flat timing: worst setup slack 0.7249 ns, worst hold slack 0.2521 ns
   flat timing: worst setup slack 2.8530 ns, worst hold slack 0.0321 ns
   own checks: all passed
   handoff: 12 files in build/handoff
   make signoff: PASS

A fourth run, at commit c2070ec, after the detailed-route sequence was shared
between the levels and the top's GDS lost its timestamps, passed in
19 minutes 53 seconds with the same figures (the final DEF, netlists and
parasitics of both levels are byte-identical to the third run's):

.. code-block:: text

   SIGNOFF PASS dpd_path: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS dpd_top: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: all passed
   handoff: 12 files in build/handoff
   make signoff: PASS
