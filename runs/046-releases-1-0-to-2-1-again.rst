046: Releases 1.0 to 2.1 from a clean checkout, again
=====================================================

``make signoff-releases`` ran a second time from an empty build folder in a
third clean checkout of the release commit b9257da, alone on the machine,
from 17:21 to 18:47 (86 minutes), after run 045 had ended FAIL on a mutant
bench script that the sign-off command could not start. It passed:

.. code-block:: text

   SIGNOFF PASS dpd_path: 29 passed          SIGNOFF PASS dpd_top: 30 passed
   SIGNOFF PASS dpd_path_eco: 30 passed      SIGNOFF PASS dpd_top_eco: 30 passed
   SIGNOFF PASS dpd_path_1_2: 29 passed      SIGNOFF PASS dpd_top_1_2: 30 passed
   SIGNOFF PASS dpd_path_1_3: 30 passed      SIGNOFF PASS dpd_top_1_3: 31 passed
   SIGNOFF PASS dpd_path_2_0: 29 passed      SIGNOFF PASS dpd_top_2_0: 30 passed
   SIGNOFF PASS dpd_path_2_1: 29 passed      SIGNOFF PASS dpd_top_2_1: 30 passed
   make signoff-releases: PASS

All 44 final files of releases 1.0 to 2.1 again pass ``sha256sum -c
flow/release_checksums.sha256``, and the decks, flat timing, own checks,
port load, lockstep, cross-runs and six hand-off folders pass as in run
045. The lock check is not applicable in a clean checkout.
