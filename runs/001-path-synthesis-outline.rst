001: First synthesis of dpd_path and the partition outline
==========================================================

The partition RTL (``TAPS`` = 2) was synthesized with the slow Liberty, the
technology LEF and the SRAM's Liberty, with every register kept as written.
Command: ``make path-synth``. It took under 3 s on 8 threads.

.. code-block:: text

   Note: [FLOW-040] 18937 cells, 2624 of them registers, area 432331.6; the clock
   of 7.52 ns is met with 0.17 ns to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Synthesized
   * - Cells
     - 18,000
     - 18,937 (2,624 flops, 72 clock gates, 2 SRAMs)
   * - Standard-cell area
     - about 360,000 um\ :sup:`2`
     - 290,632 um\ :sup:`2`
   * - Scan flops in place of plain flops
     -
     - + 38,155 um\ :sup:`2` (328,786 um\ :sup:`2` in all)
   * - Partition height at 53%
     - 760 um
     - 721.98 um

The floorplan script derives the outline from the netlist. The cell area, with
every flop counted as its scan twin, and the two SRAMs (141,700 um\ :sup:`2`)
are divided by 0.53 and by the core width of 1,245.12 um. That gives 712.9 um,
rounded up to 189 rows of 3.78 um (714.42 um), plus one row of space at the top
and bottom. The outline is therefore 1,250 x 721.98 um. The width stays at
1,250 um: two SRAMs of 596.48 um with 10 um side halos and a gap of about
33 um between them.

The cell count is within 5% of the planned 18,000, so the planned chip size of
82,000 cells needs no correction from this partition. The height will move with
the RTL until the outline is frozen.
