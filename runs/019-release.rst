019: Release 1.0 from a clean checkout
======================================

Release 1.0 was built from a clean checkout of commit 3c064c7 into an empty
build folder with ``make signoff``, which passed in 41.5 minutes:

.. code-block:: text

   SIGNOFF PASS dpd_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 31 passed; not applicable: frozen, rebuilt, faults
   antenna-strict: PASS
   density: PASS
   flat timing: PASS                (four runs; func slow setup +0.643 ns, func fast hold +0.043 ns)
   own checks: all passed
   handoff: 58 files in build/handoff
   make signoff: PASS
   real    41m29.787s

The final DEF and GDS files of both levels are byte-identical to those of
run 018 (commit 763dc6a), so every figure of run 018 holds for the release.
The commits between the two changed documents, the constant-net check's
report and the ECO stage, which ``make signoff`` does not run. The top's GDS
in the hand-off has the SHA-256 checksum ``32f44638b8e66b63...`` and the
partition's ``aebd267bb448b30a...``; ``build/handoff/MANIFEST`` lists every
file in full.

Both levels were then signed off with ``--release`` on this build, each into
a folder of its own:

.. code-block:: text

   SIGNOFF PASS dpd_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 31 passed; not applicable: frozen, rebuilt, faults

At a release of over 10,000 cells the command leaves out the kit's extra DRC
rules, which the normal runs of ``make signoff`` above include and pass.
Nothing is pending at either level.

CI (``.ci/run``) passed on a clean clone of the same commit in 391 s with an
empty home folder.
