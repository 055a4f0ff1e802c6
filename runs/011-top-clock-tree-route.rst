011: Top-level clock tree, routing and GDS
==========================================

This run takes ``dpd_top`` from placement to GDS against the partition's
routed views, on the RTL of commit 3d66081. ``make top-gds`` rebuilds the floorplan and placement of run
006, builds the clock tree, routes globally and in detail, fills the rows and
streams the GDS with the partition's own GDS as the child cell of all four
instances. The whole chain from the floorplan took 19 s on four threads, of which the
detailed route took 3 s.

Set-up
------

The partition is read through its routed abstract (the same outline and pins
as the floorplan abstract of run 006, now with antenna figures on its pins)
and its slow and fast timing views. The budget SDC of run 006 is no longer
read, because the views time the partition pins. Timing in the flow is the
layout mode (``scan_en`` and ``test_mode`` free), at the slow corner for setup
and at both corners for hold, with 5% derates. The figures after routing come
from the flow's own extraction. The partition outline was 1,250 x 721.98 um,
as before the RTL freeze. The build on the frozen outline is in run 012.

Clock tree
----------

The tree builder reads each partition's insertion delay from the
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of its timing view
(0.85 to 1.13 ns at the slow corner) and clocks the partition pins that much
ahead of the top's registers. ``clk`` enters at the west edge, runs along the
spine through two inverters (at x = 235 and 643 um) and reaches the root
(``sg13g2_inv_16``) at (1,235, 983) um, 67 um west of the die centre. Leaf
inverters next to the four partition pins hang directly off the root's net. The tree has 920 buffers and
inverters on 13 levels and drives no more than 8 pins from any of them. The
tree builder gives its own skew as 133 ps, with 67 ps more to come from the
routing.

Arrival of the rising edge after routing, with early and late derates
(``build/dpd_top/6_final_clock.rpt``). Each partition is given at its pin
and, with its own tree from the view added, at its registers:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow corner (ns)
     - Fast corner (ns)
   * - 3,435 top registers
     - 1.436 to 1.791, mean 1.595
     - 0.645 to 0.786, mean 0.706
   * - 38 clock gates
     - 0.862 to 1.259
     - 0.389 to 0.576
   * - ``u_path_a1`` pin, registers
     - 0.447 to 0.494, 1.354 to 1.668
     - 0.214 to 0.237, 0.622 to 0.756
   * - ``u_path_a2`` pin, registers
     - 0.449 to 0.496, 1.357 to 1.671
     - 0.215 to 0.238, 0.624 to 0.758
   * - ``u_path_b1`` pin, registers
     - 0.452 to 0.500, 1.360 to 1.674
     - 0.219 to 0.242, 0.628 to 0.762
   * - ``u_path_b2`` pin, registers
     - 0.452 to 0.499, 1.360 to 1.673
     - 0.219 to 0.242, 0.628 to 0.762

The partitions' registers sit 0.078 to 0.084 ns ahead of the top's mean at
the slow corner and 0.011 to 0.017 ns at the fast corner. The spread of the
top's registers holds the 5% derates on a latency of about 1.6 ns (0.16 ns)
as well as the tree's own skew.

Global route
------------

The first global route cut Metal3 and Metal5 by 0.3, as the kit's usual
adjustment, and kept Metal2 and Metal4 whole for the channels. It ended with
overflow on the adjusted capacity::

    [INFO GRT-9010] 49 gcell edges exceed the adjusted capacity by 52 tracks; all have free tracks.

The edges lay along the boundaries of the two passing-bus slice regions (x of
about 226 and 2,365 um), where the slices' cells are packed, and beside the
pins of ``u_path_a1``. With no layer cut the route ends with no overflow::

    Total          1878222        253767           13.51%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1252.8, 1209.6) (1281.6, 1238.4) um: 117% of what detailed routing can fill; 1.4% of the die is above 100%.

The tightest gcell is the row beside the pins of ``u_path_a1``, where the
pin diodes stand. The detailed router took 3 s for 8,759 nets, so the cut buys
no time here.

Antennas
--------

Before global routing, a ``sg13g2_antennanp`` is placed beside each of the
680 partition inputs and beside each of the 548 gates that a partition
output drives. Antenna repair on the global routes added 118 diodes. The
check on the global routes still named 21 nets, all of them top-level inputs
whose pins sit at the die edge and whose first gate is an input buffer in the
spine (nine ``cfr_data`` bits down the upper channel, eleven ``s_axi_w*``
bits from the west edge, and ``test_mode``), with Metal4 ratios up to about
900 against 200. The detailed router cured them with 151 jumpers on 133 nets
and the final check reads 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Hold, slow (ns)
     - Overflow
     - Router violations
   * - Placement (run 006, budget SDC)
     - +0.625
     - +0.045
     -
     -
     -
   * - Placement (partition views)
     - +1.283
     - +0.110
     -
     -
     -
   * - Clock tree, repaired
     - +2.021
     - +0.048
     - +0.226
     -
     -
   * - Global route, repaired
     - +1.874
     - +0.071
     - +0.295
     - 0
     -
   * - Detailed route, extracted
     - +2.042
     - +0.059
     - +0.269
     - 0
     - 0

TNS is 0 at every stage. Hold was repaired with a margin of 0.05 ns (30
buffers after the tree, 102 on the global routes). The routed top has
1,716,310 um of signal wire (Metal2 233,465, Metal3 390,291, Metal4 467,438,
Metal5 625,115) and 89,463 vias, with no wire on Metal1, TopMetal1 or
TopMetal2. Metal1 serves only pin access. The rows hold 72,608 fill cells and
no decap cells.
``scripts/check_top_floorplan.py`` passes on the routed DEF (no rows, cells
or low supply metal in the channels, all 3,435 scan flops on chains 16 to
19).

The GDS holds the partition's GDS as the cell ``dpd_path``, with the kit's
cells that the partition already carries taken from there. Vias of one
definition at both levels appear twice, once renamed, and the stream stops on
any other renamed or empty cell.

Not checked in the flow
-----------------------

Timing in the two sign-off modes, parasitics at the corners' RC, IR drop,
DRC and LVS are left to the sign-off run (run 012). Flat timing across both
levels is not part of this run.
