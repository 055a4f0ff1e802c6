003: Port registers and scan chain ends next to the pins
========================================================

After run 002 the port registers of ``dpd_path`` were free to move, and the
placer spread them over the whole partition. Measured on the placed DEF from
each pin to its register, the distance was 543 um on average and up to 1,085 um
(``cfg_data[16]`` to ``u_input.coef_data[16]``). The scan outputs were worse,
up to 1,371 um, because each chain ended at the top of its strip. Such port
paths would spend part of the outside budget inside the partition, unlike the
plan's register next to every pin, and differently in each of the four
orientations.

Fix
---

* Before global placement, every register whose ``D`` is driven by an input
  port, or whose ``Q`` drives an output port, is fixed in the bottom rows under
  its pin (294 registers in 12 rows).
* Each scan chain now starts and ends at the flops nearest its own
  ``scan_in`` and ``scan_out`` pins, and runs up the west half and down the east
  half of its strip in between.

Results
-------

Setup is at the slow corner, hold at the fast corner, with ideal clocks and
placement parasitics. The layout mode leaves ``scan_en`` free, so its paths to
the scan enables are timed at 7.519 ns too. Mode func holds it at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Port to register, mean and worst (um)
     - 543, 1,371
     - 35, 214
   * - WNS, layout mode (ns)
     - +0.924
     - +0.750
   * - WNS, mode func (ns)
     -
     - +0.797
   * - TNS (ns)
     - 0
     - 0
   * - Hold WNS and TNS, fast corner (ns)
     - -0.697, -56.4
     - -0.695, -27.2
   * - ``scan_en`` tree
     - 551 cells, 13 levels
     - 585 cells, 15 levels
   * - Cell area with SRAMs (um\ :sup:`2`)
     - 487,466
     - 488,481

The worst paths in mode func are the CORDIC's two vectoring iterations a
cycle, for example ``u_cordic.g_pair[1].y_reg[19]`` to
``u_cordic.g_pair[2].x_reg[18]`` at +0.80 ns. In the layout mode the worst are
``scan_en`` to scan enables at +0.75 ns, a path that sign-off times only in
mode shift, at 40 ns. The remaining distances over 100 um are the
``seg_out`` bits, measured to the second register that the own segment feeds.

The 81 hold misses are all at SRAM inputs and are left to hold repair after
the clock tree.
