031: Releases 1.0 to 1.3 from a clean checkout
==============================================

``make signoff-releases``, which from release 2.0 on also rebuilds and signs
off release 1.3, ran from an empty build folder in a clean checkout of
commit 9153760, beside run 030, and passed in 106.2 minutes. It was started
once before, at a470c8e, and stopped by hand when the top's spare step
changed (9153760); nothing of that attempt is used.

.. code-block:: text

   SIGNOFF PASS dpd_path: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS dpd_path_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS dpd_path_1_2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_1_2: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS dpd_path_1_3: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_1_3: 31 passed; not applicable: lock, rebuilt, faults
   antenna-strict: PASS, density: PASS            (each release)
   flat timing, func: +0.643 / +0.043 ns (1.0, 1.1), +0.782 / +0.027 ns (1.2, 1.3)
   own checks: all passed                         (each release)
   r11-top-unchanged: PASS, the top's DEF, netlist and parasitics are release 1.0's
   r13-cross-new-bench: testbench FAILED in 7 of 11 runs, every mismatch a flag bit
   r13-cross-old-bench: testbench FAILED in 6 of 10 runs, every mismatch a flag bit, and 10 scan_out checks of a netlist
   make signoff-releases: PASS

The cross-runs fail as they must (run 026). The final DEF, netlist, SPEF and
GDS of every release, 28 files in all, have the SHA-256 checksums recorded
in run 026 (``sha256sum -c`` on the checksums listed there, all 28 OK). The
hand-off views of the four releases are in ``build/handoff_release_1_0`` to
``build/handoff_release_1_2`` and ``build/handoff_release_1_3_133mhz``.

The commits after 9153760 change only release 2.0's make targets, records
and documents, and share one loop of the spare step
(``split_widest_gap``); release 1.2's layouts of both levels rebuilt from
that change byte-identical to run 026's checksums. The lock check is not
applicable in a clean checkout; it passed for all ten configurations in the
working checkout.
