043: Release 3.0 closed on the second budget set
=================================================

Release 3.0 was signed off on its first budget set in run 039, and the trial
of run 042 showed the second set passing the tree step, the slack groups and
flat timing on the fixed outline with no other change. The second set
(``constraints/dpd_path_3_0_budget2.sdc``, derived in run 038) was therefore
made the release's partition constraints in the committed files: the flow's
``R30_SDC``, both modes of ``signoff/dpd_path_3_0.toml`` and the hand-off.
The configuration's port budgets became the least delays of the set in each
mode (2.985 and 3.204 ns in ``func``, 17.921 and 19.444 ns in ``shift``).
The constraints enter at synthesis, so both levels were laid out again from
there (``make r30-layout``, working build, commit dc83435), and both
configurations signed off with ``--record`` against the outline goals that
the limits now lock:

.. code-block:: text

   SIGNOFF PASS dpd_path_3_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top_3_0: 30 passed; not applicable: frozen, rebuilt, faults, record

Nothing failed on the way, in any class. Synthesis, placement, the tree,
routing and the GDS of both levels came out byte-identical to the scratch
build of run 042 (SHA-256 of the synthesized netlist, both final DEF and GDS
and the partition's fast view), which confirms that the change of
constraints is all that differs. The partition's goal (die area 1,280,110
um2) and the top's seven (die area 6,622,665 um2 and the testbench figures)
are met, and the top's ``levels`` check read the partition's PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - First set (run 039)
     - Second set (this run)
   * - Partition setup / hold, sign-off
     - +0.343 / +0.099 ns
     - +0.370 / +0.087 ns
   * - Top setup / hold, sign-off
     - +1.305 / +0.053 ns
     - +1.546 / +0.040 ns
   * - Flat setup at slow / hold at fast, func
     - +0.378 / +0.053 ns
     - +0.498 / +0.040 ns
   * - Flat setup / hold, shift
     - +28.398 / +0.053 ns
     - +28.552 / +0.040 ns
   * - Least flat slack across partition pins, setup slow / hold fast
     - +1.667 / +0.642 ns
     - +1.687 / +0.203 ns
   * - Clock arrival against the top, slow / fast
     - +35..+43 / 0..+8 ps
     - +72..+88 / +9..+24 ps
   * - Partition utilization, routed
     - 52.9%
     - 52.8%
   * - Placed cells, partition / top
     - 30,161 / not recorded
     - 30,057 / 18,944
   * - Workload power, partition / chip
     - 21.52 / 103.35 mW
     - 21.60 / 103.60 mW
   * - Static IR drop, partition / top
     - 0.064% / 0.516%
     - 0.052% / 0.456%
   * - Spares, partition / top
     - 312 (1.03%) / 247 (1.32%)
     - 312 (1.04%) / 247 (1.30%)
   * - Farthest register from a spare cluster, partition / top
     - 149.1 / 186.9 um
     - 148.4 / 181.4 um

The least flat setup of +0.498 ns lies inside the partitions, and the least
hold of +0.040 ns inside the top; across the partition pins every context
keeps at least +1.687 ns of setup at slow (``u_path_b1``) and +0.203 ns of
hold at fast. The partitions' mean clock arrival sits 72 to 88 ps after
the top's at slow and 9 to 24 ps at fast, against 35 to 43 and 0 to 8 ps on
the first set, within 2% of the period (150 ps).
``doc/budgets_3_0_second.rst`` gives the second set against these flat runs,
per port and context (``make r30-budget-table``).

Energy on the workload is 872.5 nJ in the partition and 4,186.0 nJ in the
chip over 40,405 ns with 2,000 samples a path: 436.3 pJ a sample in the
partition and 523.2 pJ a path sample in the chip. Leakage is 6.2 uW in a
partition and 5.0 uW in the top's own cells. ``runs/043-power-tables.rst``
breaks the power down (``make power-tables``). The sign-off's power run was
tried again with version 1.6d of the command for the SRAM item: it still
counts 1.13 mW a macro, 3.39 mW for the three, where the counted accesses
(1.26 reads and 0.14 writes a cycle) give 7.25 mW, so the partition draws
about 25.5 mW and the chip about 119.0 mW by that estimate.

The project's own checks pass on the routed netlists and flat runs
(``make r30-own-checks``, ``make r30-decks``, ``make r30-port-load``): scan
shift through every chain of both levels, the reset checks, the constant
nets, the outline targets (20 of 20, utilization 52.8%, die 1.300:1,
channels 39.84 um, clock arrival within 150 ps), the spares with their
selftest, the strict antenna deck (0 markers at either level) and the
density deck on both GDS (the decks took 29 minutes), and the outputs at the
chip's load (least setup +1.890 ns and hold +0.213 ns at 10 to 100 fF).
``make handoff-release-3.0`` wrote 62 files, and its constraint check
passed on all four resolved files.

The partition testbench was changed after the sign-off runs above (commit
6eb8c02), to drive distinct sibling segments. Its bench, coverage, mutant
and netlist checks were run again on the same layouts with the new bench
(``--only bench,gatesim,coverage,mutants``, own folder) and pass; the one
partition survivor is the CORDIC bit that no input reaches, as before.

The ``rtl`` check of the partition again notes that 758 of its 9,797
compare points rest on 20,000 random cycles, all in the term's products,
and passes; ``equiv`` proves the netlists.

Sign-off of the partition (``build/signoff/dpd_path_3_0``), in the order of
the report::

   PASS lock         2 of 2 items passed, 0 s
   PASS design       14 of 14 items passed, 1 s
   PASS equiv        6 of 6 items passed, 44 s
   PASS electrical   19 of 19 items passed, 58 s
   PASS slack        42 of 42 items passed, 59 s
   PASS bench        15 of 15 items passed, 91 s
   PASS coverage     3 of 3 items passed, 92 s
   PASS sdc          20 of 20 items passed, 102 s
   PASS gatesim      24 of 24 items passed, 181 s
   PASS mutants      2 of 2 items passed, 201 s
   PASS power        3 of 3 items passed, 204 s
   PASS lvs          10 of 10 items passed, 239 s
   PASS ir           2 of 2 items passed, 266 s
   PASS rtl          7 of 7 items passed, 299 s
   PASS drc          3 of 3 items passed, 686 s
   PASS goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dpd_path_3_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off of the top (``build/signoff/dpd_top_3_0``)::

   PASS slack        45 of 45 items passed, 69 s
   PASS clocks       10 of 10 items passed, 134 s
   PASS sdc          20 of 20 items passed, 136 s
   PASS routing      6 of 6 items passed, 176 s
   PASS power        3 of 3 items passed, 238 s
   PASS ir           2 of 2 items passed, 268 s
   PASS mutants      2 of 2 items passed, 285 s
   PASS lvs          10 of 10 items passed, 355 s
   PASS drc          3 of 3 items passed, 1304 s
   PASS levels       1 of 1 items passed, 0 s
   PASS goals        7 of 7 items passed, 0 s
   SIGNOFF PASS dpd_top_3_0: 30 passed; not applicable: frozen, rebuilt, faults, record

Not run here: a rebuild from a clean checkout, which ``make signoff`` does
for release 3.0 from the release commit.
