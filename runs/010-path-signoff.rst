010: First whole sign-off runs of dpd_path
==========================================

``signoff run signoff/dpd_path.toml`` judged the routed partition of run 009
in both modes (``func`` and ``shift``) at the slow, typical and fast corners.
A whole run took 6 to 7 minutes, most of it in DRC with the kit's extra rules.

First run
---------

The first run, on the routed layout before the hold and global-route changes
of run 009, failed on two items:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 17 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpd_path: run once with --record, and commit it
   SIGNOFF FAIL dpd_path (not signed off): 27 passed; failed: structure, record; not applicable: frozen, rebuilt, levels, goals, faults

``test_mode`` is a port of every partition but is read only in the top, where
it bypasses the reset synchronizers. The partition's reset arrives already
synchronized, so nothing inside the partition reads the port. It is now
listed under ``[[allow]]`` with that reason. The record check needs the
figures of a first run in ``runs/signoff.csv``.

The run also listed four mutants that the testbench let pass (notes of a
passing check, left to the testbench).

Later runs
----------

The second run, with ``--record``, judged the layout with the new global-route
cuts of run 009 and wrote ``runs/signoff.csv``. It passed, but timed the
tightest SRAM input, ``u_memory.g_tap[0].write_data[39]`` to ``A_DIN[39]``, at
+0.017 ns at the fast corner, which led to the SRAM hold change of run 009.
The third run, on the layout with that change, passed without options. The
RTL then changed (the readback and output clock gates also open during reset),
so the partition was laid out again with the same flow, and the fourth run
judged that layout against the record:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 13 s
           note: unread inputs that are listed: 1
   PASS  slack        42 of 42 items passed, 46 s
   PASS  drc          3 of 3 items passed, 296 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dpd_path: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Fourth run
   * - Setup slack, func, slow (ns)
     - +0.770
     - +0.814
     - +0.787
   * - Setup slack, func, typical and fast (ns)
     -
     - +1.970, +2.549
     - +1.860, +2.481
   * - Hold slack, func, fast (ns)
     - +0.021
     - +0.017
     - +0.110
   * - Hold slack at the SRAM inputs, fast (ns)
     -
     - +0.017
     - over +0.113 (none among the ten worst)
   * - Hold slack, func, slow (ns)
     -
     - +0.197
     - +0.335
   * - Setup slack, shift, slow (ns)
     -
     - +17.22
     - +17.03
   * - Clock latency at slow, skew, port skew (ns)
     -
     - 1.252, 0.154, 0.053
     - 1.320, 0.142, 0.038
   * - Placed cells, cell area (um\ :sup:`2`)
     -
     - 22,226, 360,813
     - 22,023, 360,920
   * - Utilization of the rows, cells and SRAMs (%)
     -
     - 71.2
     - 71.2
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - Static IR drop (%)
     -
     - 0.06
     - 0.07
   * - Power on the workload (mW)
     - 23.3
     - 23.3
     - 23.2

A fifth run, after the GDS stream stopped writing timestamps, judged the same
DEF with the same figures and passed. The utilization counts cells and SRAMs
over the rows, which end below the SRAM band. ``runs/signoff.csv`` holds the
second run's figures, within the record's tolerance of the last two runs.

Not judged by these runs: flat timing with the top, the top's use of the
views, and the density rules. The kit's SRAM is a black box at this level.
At the top level the same SRAM cells are read inside the partition's GDS,
and the top's DRC reports off-grid Metal1 pin shapes in them
(``RM_IHPSG13_1P_BLDRV`` and other cells of the SRAM layout).
