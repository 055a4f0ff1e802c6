039: Release 3.0, RTL freeze, fixed outline and sign-off of both levels
=======================================================================

The RTL of run 038 was frozen (``eco/rtl_3_0.patch`` of commit 5545c52),
and the partition's outline was fixed from its routed area at 53%: 455,244
um2 of routed cells and 212,550 um2 of SRAMs need 1,259,989 um2 of core, and
the width that brings the die to 1.3:1 is 1,416.96 um, so the partition is
1,416.96 x 903.42 um and the die 2,934.72 x 2,256.66 um (spine 389.34 um,
channels 39.84 um). On this outline the top's registers needed nine spare
columns within 170 um, one more than on the first outline. Both levels were
laid out again from the floorplan (``make r30-layout``), the supply feed
points written again, and both configurations signed off with ``--record``,
in the working build at commit 4ded435::

   floorplan: cells 412540 um2, SRAMs 212550 um2, outline 1416.96 x 903.42 um, core 1412.16 x 895.86 um
   floorplan: die 2934.72 x 2256.66 um, partition 1416.96 x 903.42 um
   SIGNOFF PASS dpd_path_3_0: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dpd_top_3_0: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels pass every check in both modes, on the first budget set, with
every goal of the top met (throughput 100%, latency 26 cycles, coefficient
load 1,162 cycles, bus latency 2 cycles, bus throughput 100%). The only
mutant survivors are the two that no input can show (``tb_taps3/README.rst``),
and the ``rtl`` check rests 759 of 9,797 compare points of the partition on
20,000 random cycles, in the term's products, as in release 2.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline (run 038)
     - Fixed outline (this run)
   * - Partition outline
     - 1,375.68 x 869.40 um
     - 1,416.96 x 903.42 um, 1,280,110 um2
   * - Die
     - 2,852.16 x 2,196.18 um
     - 2,934.72 x 2,256.66 um, 6,622,665 um2
   * - Partition utilization, routed
     - 56.5%
     - 52.9%
   * - Partition setup / hold, sign-off
     - +0.497 / +0.085 ns
     - +0.343 / +0.099 ns
   * - Top setup / hold, sign-off
     - +1.479 / +0.055 ns
     - +1.305 / +0.053 ns
   * - Flat setup at slow / hold at fast, func
     - +0.496 / +0.069 ns
     - +0.378 / +0.053 ns
   * - Flat setup / hold, shift
     - +28.621 / +0.069 ns
     - +28.398 / +0.053 ns
   * - Clock arrival against the top, slow / fast
     - +103..+117 / +22..+36 ps
     - +35..+43 / 0..+8 ps
   * - Workload power, partition / chip
     - 21.49 / 103.38 mW
     - 21.52 / 103.35 mW
   * - Static IR drop, partition / top
     - 0.048% / 0.449%
     - 0.064% / 0.516%
   * - Spares, partition / top
     - 312 (1.04%) / 221 (1.19%)
     - 312 (1.03%) / 247 (1.32%)
   * - Farthest register from a spare cluster, partition / top
     - 143.8 / 176.3 um
     - 149.1 / 186.9 um

Flat timing on the first budget set passes in all four contexts at both
corners and in both modes. Across partition pins the least setup slack at
slow is +1.667 ns (u_path_b1) to +2.223 ns (u_path_a2), and the least hold
at fast is +0.642 to +0.710 ns. The least setup of +0.378 ns lies inside the
partitions and the least hold of +0.053 ns inside the top. The partition's
clock tree (latency 1,333 to 1,551 ps) is shorter than on the first outline,
so the partitions' registers now sit 35 to 43 ps after the top's at slow.

The partition's drop rose to 0.064% (VSS, at the MX instance's feed points)
and the top's to 0.516%, against shares of 2% and 1%. Energy on the workload
is 869.6 nJ in the partition and 4,175.7 nJ in the chip over 40,405 ns with
2,000 samples a path: 434.8 pJ a sample in the partition and 522.0 pJ a path
sample in the chip. Leakage is 6.3 uW in a partition and 5.0 uW in the top's
own cells. ``runs/039-power-tables.rst`` breaks the power down by group, unit
and clock network part (``make power-tables``). The SRAMs' counted accesses
(1.26 reads and 0.14 writes a cycle over the three macros) give 7.25 mW a
partition where the sign-off's power run counts 3.39 mW, the tool item of
release 2.1, so the partition draws about 25.4 mW and the chip about
118.8 mW by that estimate.

The project's own checks pass on the routed netlists and flat runs: the scan
shift through every chain of both levels (the partition's four with its
three-tap bench), the reset checks, the constant nets, the outline targets
(utilization 52.9%, die 1.300:1, channels 39.84 um, clock arrival within
150 ps), the spares and their selftest, the strict antenna deck and the
density deck on both GDS, and the outputs at the chip's load (least setup
+1.892 ns at 100 fF). The second budget set stays as derived in run 038.

Sign-off of the partition (``build/signoff/dpd_path_3_0``)::

   N/A  frozen       the configuration freezes nothing
   N/A  rebuilt      no [[rebuilt]] view is listed
   PASS lock         2 of 2 items passed, 0 s
   PASS design       14 of 14 items passed, 2 s
   PASS size         2 of 2 items passed, 6 s
   PASS structure    7 of 7 items passed, 26 s
   PASS antenna      1 of 1 items passed, 40 s
   PASS placement    3 of 3 items passed, 54 s
   PASS grid         7 of 7 items passed, 56 s
   PASS crossings    2 of 2 items passed, 70 s
   PASS equiv        6 of 6 items passed, 72 s
   PASS macros       7 of 7 items passed, 80 s
   PASS parasitics   3 of 3 items passed, 88 s
   PASS electrical   19 of 19 items passed, 90 s
   PASS corners      12 of 12 items passed, 90 s
   PASS slack        42 of 42 items passed, 91 s
   PASS coverage     3 of 3 items passed, 105 s
   PASS bench        15 of 15 items passed, 120 s
   PASS constrained  19 of 19 items passed, 146 s
   PASS clocks       10 of 10 items passed, 148 s
   PASS exceptions   3 of 3 items passed, 150 s
   PASS sdc          20 of 20 items passed, 154 s
   PASS routing      6 of 6 items passed, 203 s
   PASS gatesim      24 of 24 items passed, 226 s
   PASS mutants      2 of 2 items passed, 244 s
   PASS power        3 of 3 items passed, 266 s
   PASS rtl          7 of 7 items passed, 291 s
   PASS lvs          10 of 10 items passed, 316 s
   PASS ir           2 of 2 items passed, 332 s
   PASS drc          3 of 3 items passed, 789 s
   N/A  levels       no macro is a hardened block with a gds and no netlist
   N/A  goals        no [[goal]] has a bound
   N/A  faults       no [[fault]] is listed for this run
   N/A  record       19 figures were written to runs/signoff.csv, not compared

Sign-off of the top (``build/signoff/dpd_top_3_0``)::

   N/A  rebuilt      no [[rebuilt]] view is listed
   N/A  frozen       the configuration freezes nothing
   PASS lock         2 of 2 items passed, 0 s
   PASS design       14 of 14 items passed, 1 s
   PASS size         2 of 2 items passed, 3 s
   PASS structure    6 of 6 items passed, 10 s
   PASS placement    3 of 3 items passed, 21 s
   PASS antenna      1 of 1 items passed, 23 s
   PASS crossings    4 of 4 items passed, 66 s
   PASS grid         7 of 7 items passed, 68 s
   PASS equiv        6 of 6 items passed, 71 s
   PASS parasitics   3 of 3 items passed, 77 s
   PASS electrical   19 of 19 items passed, 79 s
   PASS slack        45 of 45 items passed, 79 s
   PASS corners      12 of 12 items passed, 89 s
   PASS bench        15 of 15 items passed, 89 s
   PASS coverage     3 of 3 items passed, 142 s
   PASS exceptions   3 of 3 items passed, 144 s
   PASS constrained  19 of 19 items passed, 144 s
   PASS clocks       10 of 10 items passed, 144 s
   PASS sdc          20 of 20 items passed, 149 s
   PASS macros       7 of 7 items passed, 154 s
   PASS power        3 of 3 items passed, 228 s
   PASS gatesim      24 of 24 items passed, 249 s
   PASS routing      6 of 6 items passed, 250 s
   PASS ir           2 of 2 items passed, 280 s
   PASS mutants      2 of 2 items passed, 291 s
   PASS rtl          6 of 6 items passed, 294 s
   PASS lvs          10 of 10 items passed, 379 s
   PASS drc          3 of 3 items passed, 1513 s
   PASS levels       1 of 1 items passed, 0 s
   PASS goals        5 of 5 items passed, 0 s
   N/A  faults       no [[fault]] is listed for this run
   N/A  record       20 figures were written to runs/signoff.csv, not compared

Not run here: layout on the second budget set, which is the next step.
