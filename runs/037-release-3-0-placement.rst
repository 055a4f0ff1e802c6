037: Release 3.0, both levels through placement
===============================================

Release 3.0's RTL (release 2.1 with ``TAPS`` = 3 and the coefficient burst,
``eco/rtl_3_0.patch``) was synthesized at 7.519 ns and placed at both levels
on the partition's first budget set, in the working build (``make
r30-ci-path r30-ci-top r30-path-classes r30-top-classes r30-pictures`` at
commit 5fa58c1). A trial on release 2.1's RTL with ``TAPS`` set to 3 came
first, while the burst was being written, to fix the floorplan early.

The partition's outline comes from the synthesized area at 53%, with the
width that brings the die, with the two-tap spine, channel and margins, to
1.3:1::

   floorplan: cells 412540 um2, SRAMs 212550 um2, outline 1375.68 x 869.40 um, core 1370.88 x 861.84 um
   floorplan: the top would be 2851.68 x 2196.18 um (1.298:1)
   floorplan: logic band 244.10 um high between the SRAM rows, 331.38 um below the second row

The first placement of the trial put the tap-2 read-data registers into the
row pieces east of the tap-2 SRAM, because the row search took every row
below an SRAM, cut or not, and clamped the registers into the wrong piece. A
cut row now takes a register only in the piece under its pin. A second trial
put the tap-2 SRAM at the east end of its row, over the pins: the tap sum
then missed by 1.066 ns (``g_term[0].term_q[18]`` to
``u_sum.limited_q_20[0]``, wires of 0.25 pF and slews of 0.8 to 1.1 ns),
since the terms of taps 0 and 1 reach the sum around the SRAM. The SRAM
stays at the west end, where the tap sum keeps 0.805 ns. The top's registers
needed eight spare columns within 170 um, where the two-tap top had seven.

The global route of the empty top floorplan with the partitions' abstracts
carries both sample buses without overflow:

.. list-table::
   :header-rows: 1

   * - Channel
     - Metal2 tracks used
     - Metal4 tracks used
     - Nets
     - Overflow
   * - Upper
     - 64 of 82
     - 66 of 82
     - 130
     - 0
   * - Lower
     - 64 of 82
     - 66 of 82
     - 130
     - 0

On the burst RTL as first written, the top's worst placed path ran from the
request ring's pointer through the ring's read multiplexer, the stream shift
and the per-path multiplexer into a path's data register, 22 stages over
registers spread from x = 589 to 2,229 um, with 0.139 ns left. The ring's
address and data are now registered one cycle before the coefficient port,
as its control fields already were (135 registers behind a gate that opens
only for a leaving request), and the path class keeps 0.985 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial (``TAPS`` = 3 on release 2.1)
     - Release 3.0, first burst RTL
     - Release 3.0, ring read registered
   * - Partition cells, synthesized
     - 25,704
     - 25,663
     - 25,663
   * - Top cells, synthesized
     - 6,612
     - 11,467
     - 11,157
   * - Partition WNS, placed, func, slow
     - +0.248 ns
     - +0.441 ns
     - +0.441 ns
   * - Top WNS, placed, func, slow
     - +1.153 ns
     - +0.139 ns
     - +0.909 ns

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
0.22 ns of uncertainty and no clock tree, by path class (worst slack in ns,
endpoints under 2 ns):

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Endpoints
     - Worst slack
   * - dpd_path
     - CORDIC
     - 125
     - +0.441
   * -
     - term rotation
     - 215
     - +0.621
   * -
     - phase vector
     - 66
     - +0.641
   * -
     - tap sum
     - 33
     - +0.805
   * -
     - term multiply
     - 62
     - +0.842
   * -
     - reset tree
     - 122
     - +0.870
   * -
     - quantizer
     - 4
     - +0.877
   * -
     - SRAM outputs
     - 144
     - +1.421
   * -
     - coefficient memory
     - 4
     - +1.453
   * - dpd_top
     - reset tree
     - 4
     - +0.909
   * -
     - top configuration decoder
     - 397
     - +0.985
   * -
     - partition test ports
     - 32
     - +1.229
   * -
     - partition configuration ports
     - 6
     - +1.821
   * -
     - partition sample ports
     - 2
     - +1.889

Both levels are within 5% of the period (-0.376 ns) with margin, so no RTL
change was needed for the partition. Hold before the clock tree reads
-0.704 ns at the partition's SRAM inputs, as in release 2.1, and +0.044 ns
at the top. The partition holds 28,638 cells and three SRAMs after
placement, at 55.1% of its core, and the top 14,990 cells of its own. The
partition's four scan chains hold 762 to 763 flops and the top's 1,119 to
1,120. A congestion probe (global route of the placed partition, outside the
flow) used 21.7% of the resources, with one Metal4 gcell over capacity at
(965, 216) um, against 19.3% and none for release 2.1.

The flow's checks pass on the placed partition: the constraints with no
unconstrained endpoint and no unmatched name, the layout checks' selftest,
the floorplan check and its selftest (which now also spoils the SRAM rows),
the SRAM input check, and the equivalence of the netlists of global
placement and of placement with the RTL. The top's floorplan check and its
selftest pass. Release 2.1's floorplan, placement and routed partition, and
its top's placement, were rebuilt from the changed shared scripts and came
out byte-identical.

Not run here: the early sign-off (run with CI), the clock trees, routing,
sign-off, flat timing and an equivalence check of the top.
