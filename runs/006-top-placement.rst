006: Top-level placement in the spine
=====================================

First placement of the top's own logic at 7.519 ns, with the four partitions
as fixed abstracts and no timing view of the partition yet.

Set-up
------

``make top-place`` synthesizes ``dpd_top`` with ``dpd_path`` as a black box
(4,540 cells, 3,435 of them registers, 179,424 um\ :sup:`2`), builds the
floorplan of run 005, swaps every flop for its mux-D scan twin, places
roughly, stitches the top's four chains (``scan_in[19:16]`` to
``scan_out[19:16]``, 858 to 859 flops each, west to east along a band of the
spine), then places again, timing-driven, buffers the ports, repairs
electrical rules and legalizes. Each passing-bus slice is held within 200 um
of its own end of the spine.

What was timed: every path inside the top and from and to its ports, at the
slow corner for setup and the fast corner for hold, with ideal clocks,
placement parasitics, 5% derates and the specification's uncertainty. The
partition pins were timed by the partition's first budget
(``constraints/dpd_top_budget.sdc``: half the period on the top's side of every
pin but the clock and the static test pins). What was not timed: paths inside
the partitions, the clock tree, and the partition pins against the partition's
real timing, which needs its timing view.

Results
-------

Three placements were made in turn. In the first, the slices were free and
``test_mode`` had an input delay of a fifth of the period in the layout mode.
The second held the slices at the ends. The third also bounds ``test_mode``
like the resets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slices free
     - Slices held
     - Slices held, ``test_mode`` bounded
   * - WNS, layout mode (ns)
     - +0.329
     - -0.467
     - +0.625
   * - TNS, layout mode (ns)
     - 0
     - -1.633
     - 0
   * - WNS, mode func (ns)
     -
     -
     - +0.962
   * - WNS, mode shift (ns)
     -
     -
     - +10.706
   * - Hold WNS, fast corner (ns)
     - +0.045
     - +0.045
     - +0.045
   * - Mean x of the east slice (um)
     - 1,139
     - 2,370 to 2,570
     - 2,370 to 2,570
   * - Cell area of the top (um\ :sup:`2`)
     -
     -
     - 247,185

Worst slack by kind of path in the third placement, layout mode:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup (ns)
     - Hold (ns)
   * - Register to register
     - +3.539
     - +0.347
   * - ``cfr_*`` to registers
     - +2.545
     - +0.244
   * - Registers to ``dac_*``
     - +2.414
     - +0.384
   * - Passing bus in
     - +2.103
     - +0.145
   * - Passing bus out
     - +2.456
     - +0.236
   * - To partition pins
     - +0.625
     - +0.067
   * - From partition pins
     - +1.269
     - +0.045
   * - ``scan_in`` to partition pins
     - +0.962
     - +0.207

The worst path in mode func is ``scan_in[5]`` to ``u_path_a2/scan_in[1]``, a
chain that passes straight through the top. In the layout mode it is
``test_mode`` to ``u_path_b2/rst_n`` under its one-period bound.

Before the regions the placer pulled both slices toward the middle of the
spine, with the east slice west of the die centre. That left the passing bus
1.4 mm of wire to ``m_axi_*`` and did not follow the plan of one slice near
each end.

In the second placement the path from ``test_mode`` through the reset bypass
to the partitions' ``rst_n`` missed by 0.467 ns, because the bypass sits at the
die centre, the pin is on the west edge and the partition pin keeps half the
period. ``test_mode`` is static
while the chip runs and is held by case analysis in both sign-off modes, so
the layout mode now bounds it like the resets.

``make check-top-floorplan`` follows each chain through the placed DEF and
finds all 3,435 scan flops on chains 16 to 19, each chain running from its
``scan_in`` pin to its ``scan_out`` pin with no inversion. The check was seen
to fail on a copy of the DEF with one scan input cut off its chain.

``scan_en`` drives 3,477 pins through a tree of 653 buffers, 17 levels deep,
with no fanout above 8. ``check_setup`` is clean and no slew, capacitance or
fanout rule is broken. The early sign-off run on the synthesized netlist
(``make top-early``) gives SIGNOFF PARTIAL with lock, sdc, constrained and
exceptions passed.

Not run: clock tree, routing, hold repair, timing against the partition's
timing view, and flat timing.
