036: Releases 1.0 to 2.0 from a clean checkout
==============================================

``make signoff-releases`` ran from an empty build folder in a clean checkout
of commit c6b246a, beside ``make signoff`` of release 2.1 (run 035) and CI,
and passed in 108 minutes. Release 2.0 now runs beside releases 1.0 to 1.1
and 1.2 to 1.3, and the target ends by holding the 36 final files of the
five releases to the checksums recorded in runs 026 and 030
(``flow/release_checksums.sha256``).

.. code-block:: text

   SIGNOFF PASS dpd_path: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS dpd_path_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS dpd_path_1_2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_1_2: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS dpd_path_1_3: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_1_3: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS dpd_path_2_0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_2_0: 30 passed; not applicable: lock, frozen, rebuilt, faults
   handoff: 58 files in build/handoff_release_1_0, _1_1, _1_2, _1_3_133mhz and _2_0
   build/release_2_0/dpd_top/6_final.gds: OK      (36 of 36 files OK)
   make signoff-releases: PASS

The flat timing of every release, the decks, the port loads, the own checks
with the spare check and the testbench cross-runs of releases 1.1 and 1.3
ran as in runs 026, 027 and 031 and passed. The lock check is not applicable
in a clean checkout; ``signoff lock`` passed in the working checkout. The
layout steps that release 2.1 added (the spares' gate, the clock-tree buffer
settings, the chain at the partition clock pins) are off for these releases,
and the checksums show that they leave every earlier layout as it was.
