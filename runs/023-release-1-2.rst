023: Release 1.2, spare cells in both levels
============================================

Release 1.2 lays out release 1.1's design again, on the same floorplan,
outline, pins, orientations, grid, second budget set and scan architecture,
with spare-cell clusters placed after the first global placement
(``flow/common/spares.tcl``; the mix and its reasons are in the
specification, Spare cells). The build ran in the working build folder with
``make r12-path``, ``make r12-top``, both sign-off configurations with
``--record``, ``make r12-decks``, ``make r12-flat``, ``make r12-port-load``,
``make r12-own-checks`` and ``make handoff``, on commits 4bfcbd9 to 676e7da.

What was placed
---------------

.. code-block:: text

   spares: 24 clusters, 312 spare cells and 96 tie cells                 (partition)
   spares: 7 columns at 178 469 942 1221 1500 1779 2514 um
   spares: 14 clusters, 182 spare cells and 56 tie cells                 (top)
   check_spares: PASS dpd_path: 24 complete clusters, 312 spares (1.41%), farthest register 127.7 um from a cluster
   check_spares: PASS dpd_top: 14 complete clusters, 182 spares (1.87%), farthest register 167.5 um from a cluster

The partition's clusters stand on a grid of six columns and four lines over
the rows below the SRAMs. The top's columns follow its registers: the two
bus slices at the spine's ends and the logic in its middle. Two stray
registers near x = 420 um placed the second column, so the spine from 1,780
to 2,510 um, which holds no register, has no cluster. Each level's chains
took the spare flops: the partition's four chains grew from 656 to 668 flops
and the top's from 858 or 859 to 865 or 866, and the scan check shifted
through all of them. ``doc/images/dpd_path_spares.png`` and
``doc/images/dpd_top_spares.png`` frame each cluster on the routed layout.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 020)
     - Release 1.2
   * - Partition setup at slow, hold at fast (sign-off)
     - +0.644, +0.094 ns
     - +0.598, +0.106 ns
   * - Top setup at slow, hold at fast (sign-off)
     - +2.043, +0.046 ns
     - +1.820, +0.038 ns
   * - Flat func setup at slow, hold at fast, four contexts
     - +0.643, +0.043 ns
     - +0.782, +0.027 ns
   * - Placed cells, partition and top (fill excluded)
     - 21,752 and 9,839
     - 22,127 and 9,750
   * - Partition utilization (target 53%, 3 points either way)
     - 52.6%
     - 53.3%
   * - Partition cell area, wire length, power
     - 357,974 um2, 961,179 um, 23.20 mW
     - 365,431 um2, 971,502 um, 23.89 mW
   * - Static IR drop, partition VDD and VSS (limit 2%)
     - 0.065%, 0.059%
     - 0.057%, 0.056%
   * - Static IR drop, top VDD and VSS (limit 1%)
     - 0.467%, 0.450%
     - 0.436%, 0.484%
   * - Output setup slack at slow, 10 and 100 fF: dac, s_axi, m_axi
     - 2.569/2.146, 2.327/1.905, 2.302/1.886 ns
     - 2.295/1.864, 2.320/1.903, 2.250/1.835 ns

The partition's worst setup path is now the synchronous clear of tap 0's
SRAM read enable, from ``rst_n`` to ``u_memory.g_tap[0].read_enable``
(+0.598 ns). The new placement put the ``a21oi`` that forms the register's
next state 390 um east of the register, among its other inputs, and that
gate drives the 51 fF wire with a 0.68 ns transition. In release 1.1 the
worst path was a tap term (+0.644 ns), and this endpoint was not among the
worst. The top's worst setup path is the same reset, from the top's core
reset synchronizer into ``u_path_a1/rst_n`` (+1.820 ns against +2.064 ns in
release 1.1 at ``u_path_b1``): the partition's new views give ``rst_n`` a
setup time of 2.090 ns against 1.982, because of the path above, and the
partition's clock pin is reached 75 ps earlier. The flat hold minimum is an
input of the west bus slice (``s_axi_awaddr[8]`` to ``aw_skid[29]``), whose
register is clocked 12 ps later against the top's reference register than
the worst one of release 1.1, with 5 ps less wire. The top placed 325 fewer
timing buffers than release 1.1's layout, which more than makes up for its
238 spare and tie cells. The partition's power rises by 0.69 mW, mostly the
clock of its 48 spare flops, which run on the free clock; the top's by
2.77 mW, four partitions and its own 28 flops.

What failed on the way
----------------------

- The first placement stopped at ODB-0369: a ``dont_touch`` cell's pins
  cannot be connected, so the spares are now tied first and marked after.
- Two staggered lines of seven clusters along the whole spine left 25 of
  the top's 3,435 registers over 200 um from a cluster (236 um at worst, in
  the west slice), since the registers fill the spine's whole 389 um height
  at its ends. The columns are now set by the registers' positions.
- The flat timing failed on 1,210 drivers without parasitics: the spares'
  open outputs, which have no net. A driver on no net is now counted apart.
- The constant-net check took the 72 and 42 tied spare buffers and
  inverters for repeaters on constant nets. It now fails only on one whose
  output drives a net.
- Both configurations ended in FAIL on ``record`` until they had been run
  once with ``--record``.
- OpenROAD's highlight commands do not work without a display, so the
  pictures are drawn from the die area and each cluster's frame is painted
  on afterwards (``flow/common/mark_spares.py``).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dpd_path_1_2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top_1_2: 30 passed; not applicable: frozen, rebuilt, faults, record
   antenna-strict: PASS           density: PASS
   flat timing: worst setup slack 0.7819 ns, worst hold slack 0.2010 ns   (func, slow)
   flat timing: worst setup slack 2.8964 ns, worst hold slack 0.0274 ns   (func, fast)
   own checks: all passed (scan, reset, ties, targets, spares, spare self-test)

Equivalence and the RTL check compare each level with release 1.1's RTL.
Neither reported the spares. Both passed with their usual notes (``scan_en``
held at 0, the scan outputs not compared), and the partition's RTL check
rests 432 of 8,442 points on random simulation, as in release 1.1.
No exception or allowance was added for them.

Not checked: the spare cells' function, which no test exercises because
nothing reads them; the spare flops are exercised only by the scan shift.
