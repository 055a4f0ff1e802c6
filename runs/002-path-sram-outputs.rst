002: SRAM output capacitance at the first placement of dpd_path
===============================================================

The first placement (``make path-place``) met setup with room, but
``report_check_types`` listed every SRAM data output over its capacitance
limit, and repair could not clear them:

.. code-block:: text

   [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met at
   96 driver(s), such as u_memory.g_tap\[0\].u_sram.u_macro/A_DOUT[24].
   u_memory.g_tap[1].u_sram.u_macro/A_DOUT[0]    0.00    0.09   -0.09 (VIOLATED)

Cause
-----

Two faults added up. The kit's SRAM Liberty gives the ``A_DOUT`` bus
``max_capacitance : "6.4e-14"`` in a file whose capacitance unit is the
picofarad, so the limit reads as zero and every wire breaks it. The intended
limit is 64 fF. Apart from that, the read-data registers were free to move
anywhere, and several ended up hundreds of micrometres from their pins, with up
to 90 fF on the net. Holding them in a strip below each SRAM did not help,
because the strip spans the whole SRAM width.

Fix
---

* The flow reads a run-time copy of the SRAM Liberty in ``build/dpd_path/views``
  whose ``A_DOUT`` limit is 0.064 pF. The SDC states the same limit on the SRAM
  outputs, and ``signoff/dpd_path.toml`` lists the pins under
  ``[[timing.macro_pin]]``, because sign-off reads the kit's own view.
* The placement script fixes each read-data register in the top rows right
  below its ``A_DOUT`` pin before global placement (96 registers in 2 rows).

Results
-------

Setup is at the slow corner and hold at the fast corner, with derates,
uncertainty, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Capacitance faults
     - Cell area with SRAMs (um\ :sup:`2`)
   * - Kit Liberty, registers free
     - +0.646
     - 0
     - -0.703
     - 96
     - 483,076
   * - Kit Liberty, registers in a strip
     - +0.492
     - 0
     - -0.657
     - 96
     - 486,086
   * - Flow Liberty, registers at the pins
     - +0.984
     - 0
     - -0.699
     - 0
     - 487,530

A later run of the floorplan check found the east SRAM 0.18 um inside its side
halo, because ``place_macro`` moved it by 0.42 um to line up its pins with the
tracks. The east SRAM now keeps one more site from the core edge. That run
gave the figures in ``runs.csv`` (row 002).

What is not checked yet: the hold misses are all at SRAM inputs (105 endpoints,
worst -0.697 ns, TNS -56.4 ns at the fast corner). They are left to hold repair
after clock tree synthesis. The SRAM model is the kit's Liberty with the limit
corrected, not a characterized view.
