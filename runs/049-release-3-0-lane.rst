049: Release 3.0's lane of make signoff-releases
================================================

``make signoff-release-3.0``, the lane that ``make signoff-releases`` now
adds for release 3.0, ran alone from an empty build folder in a clean
checkout of commit 0194095 and passed in 64 minutes (23:45 to 00:49). It is
the lane's recipe that release 3.0's ``make signoff`` ran until release 3.1
(run 044), with its hand-off views now in ``build/handoff_release_3_0``.

.. code-block:: text

   SIGNOFF PASS dpd_path_3_0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_3_0: 30 passed; not applicable: lock, frozen, rebuilt, faults
   antenna-strict: PASS
   density: PASS
   flat timing: worst setup slack 0.4975 ns, worst hold slack 0.2372 ns     (func, slow)
   flat timing: worst setup slack 2.8635 ns, worst hold slack 0.0402 ns     (func, fast)
   port load: PASS
   own checks: all passed
   check_spares: PASS dpd_path: 24 complete clusters, 312 spares (1.04%), farthest register 148.4 um from a cluster
   check_spares: PASS dpd_top: 19 complete clusters, 247 spares (1.30%), farthest register 181.4 um from a cluster
   power-picture-selftest: 5 spoiled inputs failed as expected
   handoff: 62 files in build/handoff_release_3_0
   build/signoff_failed: none
   release 3.0's eight final files: OK against flow/release_checksums.sha256

Release 3.0's final files equal run 044's checksums, and both sign-off
reports give run 043's figures (which run 044 repeated) but the simulator's
run time.

Not run
-------

The whole ``make signoff-releases``, with its five lanes three at a time,
was not run, so its time and peak memory are not measured.
