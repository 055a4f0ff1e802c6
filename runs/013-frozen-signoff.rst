013: Sign-off of both levels on the frozen outline
==================================================

After RTL freeze the partition outline was fixed at 1,249.92 x 771.12 um
(commit b0a1785), and both levels were laid out again and signed off at
commit eedee3f: the partition with ``signoff run signoff/dpd_path.toml
--record``, then the top with ``signoff run signoff/dpd_top.toml --record``,
which reads the partition through its own passing run.

The first top run on the new layout failed one check:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 18 s
           fail nets: 1 nets break an antenna rule: net1133 on Metal4 at u_path_a1/cfg_data[69]
           (ratio 512.74, at most 200.00)

The flow's own check had passed the net. The partition abstract states each
input's gate area behind a Metal5 layer qualifier, and the flow's check then
counts no gate behind a Metal4 wire, while sign-off's check counts the gate on
every layer. A check of the same DEF with the qualifier removed from a copy of
the abstract found exactly that net. The top's layout now reads such a copy
(commit eedee3f), and its antenna repair after global routing treats the net.
The flow's check then found 0 violations, and the second run passed:

.. code-block:: text

   SIGNOFF PASS dpd_path: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 709 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - dpd_path
     - dpd_top
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.476 / +1.675 / +2.371
     - +2.029 / +2.587 / +2.909
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.300 / +0.163 / +0.093
     - +0.171 / +0.092 / +0.037
   * - Clock latency, skew, port skew (ns)
     - 1.390, 0.140, 0.047
     - 1.987, 0.177, 0.091
   * - Placed cells
     - 21,931
     - 9,491
   * - Power on the workload (mW)
     - 23.4
     - 112.5 (four partitions included)
   * - Static IR drop (limit)
     - 0.055% (2%)
     - 0.18% (1%)
   * - DRC, LVS, router markers
     - 0, 0, 0
     - 0, 0, 0

The partition's setup slack fell from +0.787 ns on the old outline to
+0.476 ns, because the taller logic band lengthens the wires from the pins to
the SRAM inputs.

Flat timing on these layouts (``make flat-timing``, both netlists, the top's
parasitics and the partition's read once for each instance):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.586
     - +0.106
   * - func, fast
     - +2.907
     - +0.038
   * - shift, slow
     - +28.932
     - +0.106
   * - shift, fast
     - +30.744
     - +0.038

The project's own checks (``make own-checks OWN_STAGE=6_final``) passed: the
scan shift through all 20 chains of the top and the 4 of the partition, the
four-state reset of both levels, and 20 targets, among them partition
utilization 52.8% (53% +- 3 points), channels 39.84 um, die 1.301:1, and
the partitions' mean clock arrival 89 to 93 ps ahead of the top's at slow and
0 to 5 ps behind at fast, inside the 150 ps window.

Not checked: DRC density (the sign-off command leaves it out), and IR drop
with real feed points; both runs fed each supply over all of its top-layer
pin shapes.
