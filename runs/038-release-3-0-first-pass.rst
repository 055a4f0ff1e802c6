038: Release 3.0, first full pass to GDS and sign-off
=====================================================

Release 3.0 was taken from placement to GDS at both levels on the first
budget set, on the first outline (1,375.68 x 869.40 um, derived from the
synthesized area), and both levels were signed off, in the working build
(``make r30-layout``, then ``signoff run`` of both configurations,
``make r30-flat r30-budget-derive r30-own-checks r30-decks r30-port-load
r30-power-picture``, on the RTL of commit 5545c52). The clock settings are
release 2.1's: at the partition ``sg13g2_buf_2`` leaves, a tree of
``sg13g2_buf_2`` to ``sg13g2_buf_8`` and the spare flops behind their gate;
at the top release 2.0's tree with two ``sg13g2_buf_8`` ahead of each
partition clock pin.

The top's tree step stopped first: the three-tap partition's timing view
numbers its clock tables ``template_4``, where the step looked for
``template_5``. The step now reads the template that the table names, and
release 2.1's top rebuilt byte-identical with it. The power picture's SRAM
count needed the three-tap bench and a monitor bound to the tap select;
release 2.1's tables come out unchanged (``make power-tables``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition cells, utilization, setup / hold (ns)
     - Top cells, setup / hold (ns)
   * - Placed
     - 28,641, 55%, +0.441 / -0.704 before the tree
     - 15,140, +0.937 / +0.148
   * - Clock tree
     - 29,684, 56%, +0.207 / +0.095
     - 16,393, +1.991 / +0.049
   * - Global route
     - 29,933, 57%, +0.628 / +0.100
     - 18,568, +1.904 / +0.051
   * - Routed
     - 29,933, 56.5%, +0.541 / +0.076
     - +1.836 / +0.092

Cell counts include the SRAMs and, at the top, the four partitions. The
partition's tree has 3,054 sinks and 857 buffers (latency 1,553 to
1,669 ps, skew 117 ps), the top's 4,482 sinks and 1,625 buffers. Both levels
route with no router or antenna violation, and the strict antenna deck and
the density deck pass on both GDS.

Sign-off: ``dpd_path_3_0`` passed 28 checks and failed ``record`` alone (a
new configuration has no row until a ``--record`` run), in 13.5 min, with
setup +0.497 ns and hold +0.085 ns. ``dpd_top_3_0`` passed 29 checks and
failed ``record`` and ``levels``, which reads the partition's FAIL, in
22.9 min, with setup +1.479 ns and hold +0.055 ns and every goal met
(throughput 100%, latency 26 cycles, coefficient load 1,162 cycles, bus
latency 2 cycles, bus throughput 100%).

Flat timing, first budget set, four contexts:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup / hold (ns)
     - Fast setup / hold (ns)
   * - func
     - +0.496 / +0.250
     - +2.864 / +0.069
   * - shift
     - +28.621 / +0.250
     - +30.663 / +0.069

No flat path class fails. The least fast hold, +0.069 ns, lies inside the
top (the bus reset to the east slice's removal check). Across partition pins
each context keeps +2.605 to +2.637 ns of setup and +0.234 to +0.254 ns of
hold. The partitions' mean clock arrival lies +103 to +117 ps after the
top's at slow and +22 to +36 ps at fast, inside the 150 ps (2% of the
period), with 33 ps to spare at slow::

   flat timing: top mean clock arrival 2.1945 ns over 4478 registers
   flat timing: u_path_b1 mean clock arrival 2.3116 ns over 3051 registers

The second budget set was derived once from this run, by the rule of the
earlier releases (input delay = A + (S + U) / 2 from each port's
worst-context slack): ``constraints/dpd_path_3_0_budget2.sdc``, 309 ports in
both modes, with the table per port and context in
``doc/budgets_3_0_flat.rst``. In func its inputs run from 2.985 ns
(``seg_in``) to 4.767 ns (``thr_data``), its outputs from 3.204 ns
(``seg_out``) to 4.806 ns (``scan_out``), and ``rst_n`` gets 3.214 ns. A
trial layout on it placed with +0.508 ns and then stopped at the flow's SRAM
clock check, with one SRAM's clock 1 to 24 ps after its read-data registers
at the three tree settings tried; closure to the second set takes that up.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 035)
     - Release 3.0 (this run)
   * - Setup / hold, partition sign-off
     - +0.317 / +0.085 ns
     - +0.497 / +0.085 ns
   * - Setup / hold, top sign-off
     - +1.079 / +0.039 ns
     - +1.479 / +0.055 ns
   * - Flat setup at slow / hold at fast
     - +0.316 / +0.018 ns
     - +0.496 / +0.069 ns
   * - Clock arrival against the top, slow / fast
     - +12..+51 / -48..-14 ps
     - +103..+117 / +22..+36 ps
   * - Workload power, partition / chip
     - 24.00 / 112.71 mW at 6.510 ns
     - 21.49 / 103.38 mW at 7.519 ns
   * - Static IR drop, partition / top (VDD)
     - 0.064% / 0.452%
     - 0.044% / 0.449%
   * - Partition utilization
     - 52.4%
     - 56.5%
   * - Spares, partition / top
     - 1.35% / 1.51%
     - 1.04% / 1.19%

Energy on the workload is 868.2 nJ in the partition and 4,177.0 nJ in the
chip over 40,405 ns, with 2,000 samples a path: 434.1 pJ a sample in the
partition and 522.1 pJ a path sample in the chip. The SRAMs' counted
accesses give 7.25 mW of macro power a partition against the sign-off's
3.39 mW, the tool item of release 2.1. The partition's drop is 0.0435% (VDD)
and 0.0484% (VSS) with the feed points of the MX instance, which gives a
larger drop than R0, and the top's 0.449% and 0.447%.

The own checks pass on both levels with the three-tap scan and reset
benches (four chains of 762 to 763 flops), except the outline target: the
partition routed at 56.5%, over 53% plus 3 points, because the cells grew
10.4% from synthesis through the tree and repair. Spares: 312 in the
partition (1.04%, farthest register 143.8 um) and 221 at the top (1.19%,
176.3 um). The outputs at the chip's load keep +1.876 ns of setup and
+0.201 ns of hold.

What followed: the RTL was frozen and the outline fitted to the routed area
at 53% (run 039).
