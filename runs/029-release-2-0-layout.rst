029: Release 2.0, both levels laid out at 6.510 ns
==================================================

Release 1.3's RTL was synthesized and laid out again at 6.510 ns, the
partition on the third budget set of run 028, in the working build folder
(``make r20-path``, ``make r20-top``, then both sign-off configurations with
``--record``, ``make r20-flat``, ``make r20-classes``, ``make r20-decks``,
``make r20-port-load``, ``make r20-own-checks``; commits a470c8e to 9153760).
Every stage ran at eight threads for the partition and four for the top,
and a second build of both levels from the same inputs gave byte-identical
DEF, netlist and SPEF.

Partition
---------

Synthesis at 6.510 ns gave 19,363 cells with 2,625 registers (release 1.3:
18,962), and estimated the clock met with 0.07 ns to spare. The stages:

.. code-block:: text

   3_place   worst slack max 0.274   min -0.702  (before the tree)   52% utilization
   4_cts     worst slack max 0.116   min  0.101                      54%
   5_1_grt   worst slack max 0.488   min  0.101   after repair
   6_final   route: 0 router violations, 0 antenna violations
             setup slack at slow 0.432 ns, hold slack at fast 0.085 ns

Sign-off (``signoff/dpd_path_2_0.toml``) then gave SIGNOFF PASS: setup
+0.370 ns at slow, hold +0.093 ns at fast, 27.52 mW on the workload at the
typical corner, static drop 0.080%. Without a row in ``runs/signoff.csv``
its first run failed only the record check, and the run with ``--record``
wrote the rows and passed.

Clock arrival across the levels
-------------------------------

The first top layout, on the partition's own release 2.0 views, left the
partitions' registers early against the top's at the slow corner:

.. code-block:: text

   clock tree: slow u_path_a1: pin 0.447 to 0.494 ns, registers 1.231 to 1.556 ns, mean -0.155 ns from the top's
   clock tree: slow u_path_b2: pin 0.458 to 0.506 ns, registers 1.242 to 1.568 ns, mean -0.144 ns from the top's

The partition's tree is one level shorter than release 1.3's (six against
seven; SRAM clock 1.07 ns against 1.24 ns at the tree stage), and the tree
builder, which balances the partition pins by the views' insertion delay,
left them early by more than the 2% of the period (130 ps) that the budgets
allow. A ``sg13g2_buf_2`` ahead of each partition clock pin, placed by the
tool, added 0.33 ns with a slew of 0.26 ns at the pin (+0.164 to +0.187 ns
from the top's). A ``sg13g2_buf_8`` placed at the pin itself gave -0.037 to
-0.015 ns, and was kept (``TOP_PARTITION_CLOCK_BUFFER``). The flat runs of
the final layout read the partitions' mean arrival -16 to +21 ps from the
top's at the slow corner and +4 to +36 ps at the fast corner.

Spares at the top
-----------------

Nine full columns, to put clusters along the whole spine, gave 18 clusters
and 234 spare cells, 2.35% of the top's placed cells, and the spare check
failed on the 2% of the spare rule. The columns follow release 1.2's seven
by register position, and one more cluster at mid-height takes the widest
gap left (``SPARE_GAP_COLUMNS``):

.. code-block:: text

   spares: 7 columns at 178 465 936 1215 1495 1775 2515 um
   spares: one cluster at 2145 um, mid-height, in a gap of 741 um
   check_spares: PASS dpd_top: 15 complete clusters, 195 spares (1.94%), farthest register 167.0 um from a cluster
   check_spares: PASS dpd_path: 24 complete clusters, 312 spares (1.37%), farthest register 128.9 um from a cluster

The top was laid out again with it and signed off with ``--record``: SIGNOFF
PASS, setup +0.879 ns, hold +0.062 ns, 132.75 mW, static drop 0.611%.

Before and after
----------------

Worst setup slack by class at the slow corner, in ns: release 1.3 timed at
6.510 ns (run 028, partition alone under the first set) against release
2.0 (partition alone under the third set, ``make r20-classes``), and flat.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.3 alone
     - 2.0 alone
     - 1.3 flat
     - 2.0 flat
   * - CORDIC
     - -0.192
     - +0.528
     - -0.192
     - +0.528
   * - Phase vector
     - -0.227
     - +0.500
     - -0.227
     - +0.500
   * - Quantizer
     - -0.201
     - +0.443
     - -0.201
     - +0.443
   * - Term multiply
     - -0.161
     - +0.538
     - -0.161
     - +0.538
   * - Term rotation
     - -0.227
     - +0.377
     - -0.227
     - +0.378
   * - Tap sum
     - -0.167
     - +0.604
     - -0.167
     - +0.604
   * - Reset tree
     - -0.496
     - +0.370
     - +0.616
     - +1.068
   * - SRAM outputs
     - +0.494
     - +0.532
     - +0.494
     - +0.533
   * - Top, every class (the reset first in 1.3 alone, the west bus slice
       in 2.0)
     - +0.690
     - +0.878
     - +0.980
     - +0.877
   * - Hold at fast, worst of all classes
     - +0.101, +0.039
     - +0.093, +0.062
     - +0.027
     - +0.073

Partition pins, flat, worst setup slack per group and context at the slow
corner (ns; hold at the fast corner at least 0.231 ns on every pin):

.. code-block:: text

   group              a1 (R0)  a2 (MX)  b1 (MY)  b2 (R180)
   segment exchange     3.338    3.339    3.114    3.434
   reset                1.879    1.941    1.068    1.203
   samples in           3.556    3.564    4.421    4.429
   samples out          3.740    4.518    3.693    3.987
   thresholds           2.362    2.385    2.314    2.338
   coefficients         2.519    2.545    2.822    2.841
   readback             4.050    4.072    4.048    4.139

Beside release 1.3
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 026, 7.519 ns)
     - Release 2.0 (6.510 ns)
   * - Partition utilization, cells and SRAMs over the core
     - 53.3%
     - 53.8%
   * - Partition placed cells, fill excluded
     - 22,127
     - 22,852
   * - Partition cell area, wire length
     - 365,431 um2, 973,459 um
     - 369,432 um2, 970,761 um
   * - Power on the workload, typical corner, partition and chip
     - 23.89 mW, 114.45 mW
     - 27.52 mW, 132.75 mW
   * - Static drop, partition and top
     - 0.057%, 0.484%
     - 0.080%, 0.611%
   * - Top placed cells, spare share
     - 9,750, 1.87%
     - 10,053, 1.94%
   * - Clock insertion, flat, slow and fast corner
     - 1.484 to 2.048 ns, 0.682 to 0.916 ns
     - 1.703 to 2.240 ns, 0.768 to 0.992 ns
   * - Partitions' mean clock arrival against the top's, flat, slow
     - -70 to -64 ps
     - -16 to +21 ps
   * - Setup at slow, hold at fast, partition (sign-off)
     - +0.464, +0.106 ns
     - +0.370, +0.093 ns
   * - Setup at slow, hold at fast, top (sign-off)
     - +1.700, +0.038 ns
     - +0.879, +0.062 ns
   * - Flat func setup at slow, hold at fast, four contexts
     - +0.782, +0.027 ns
     - +0.378, +0.073 ns

Power rises by 15%, the ratio of the clocks, and the drop with it. The
partition's 53.8% lies inside the plan's 53% and 3 points.

What limits the next grade
--------------------------

The partition's worst paths at 6.510 ns are the rotation's partial products,
from the tap delay's phase register to ``g_term[1].u_term.q_cosine_low[22]``
(+0.377 ns), the reset's synchronous clear of
``u_memory.g_tap[0].read_enable`` under its 2.620 ns budget (+0.370 ns), the
quantizer's compare tree (+0.443 ns) and the CORDIC pairs and phase vector
(+0.50 to +0.53 ns). A grade near 6.1 ns would need the rotation's 12 x 7
partial products split over two registers, a local register stage for the
SRAM enables' clear, and one CORDIC iteration a cycle where two share one
now, each of which changes no port's cycle behaviour only if the stage that
it adds is taken from an existing register. The SRAM read path keeps
+0.532 ns and would bind below about 6.0 ns.

The strict antenna and density decks (``make r20-decks``) ran on these
layouts afterwards and passed at both levels, as in run 030.
