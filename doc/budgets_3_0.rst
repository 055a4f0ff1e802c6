Partition budgets of release 3.0
================================

Release 3.0 places the three-tap partition ``dpd_path`` four times under
``dpd_top``, as the earlier releases place the two-tap one, and one
constraint set serves all four instances: ``constraints/dpd_path_3_0.sdc``.
This page gives its first budget set at 133 MHz (7.519 ns).

Every partition port is registered next to its pin. The layout fixes the port
registers in the bottom rows under their pins, so each path across a
partition pin runs from a register on one level to a register on the other,
and neither side holds more than a pin's own corner of its level. The first
set therefore gives each side half the period. Each delay counts from the
mean clock arrival at the partition's registers (``at_mean_arrival``), so the
budget holds in every orientation and for every clock tree that keeps its
port registers near that mean. Every minimum delay is zero.

While the partition has no timing view, the top times its side of each
partition pin with the other half of the period
(``constraints/dpd_top_budget.sdc``).

.. list-table:: First budget set, maximum delays
   :header-rows: 1

   * - Group
     - Ports
     - Direction
     - func (ns)
     - shift (ns)
   * - Sample in
     - ``smp_valid``, ``smp_i[15:0]``, ``smp_q[15:0]``
     - input
     - 3.7595
     - 20.0
   * - Threshold request
     - ``thr_valid``, ``thr_write``, ``thr_index[3:0]``, ``thr_data[11:0]``
     - input
     - 3.7595
     - 20.0
   * - Coefficient request
     - ``cfg_valid``, ``cfg_write``, ``cfg_tap_select[2:0]``,
       ``cfg_addr[7:0]``, ``cfg_data[95:0]``
     - input
     - 3.7595
     - 20.0
   * - Segment exchange in
     - ``seg_in[3:0]``
     - input
     - 3.7595
     - 20.0
   * - Reset and test
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - input
     - 3.7595
     - 20.0
   * - Sample out
     - ``out_valid``, ``out_i[15:0]``, ``out_q[15:0]``
     - output
     - 3.7595
     - 20.0
   * - Segment exchange out
     - ``seg_out[3:0]``
     - output
     - 3.7595
     - 20.0
   * - Readback out
     - ``rb_valid``, ``rb_data[95:0]``
     - output
     - 3.7595
     - 20.0
   * - Scan out
     - ``scan_out[3:0]``
     - output
     - 3.7595
     - 20.0

In the functional mode ``scan_en`` and ``test_mode`` are held at 0, and in
the shift mode at 1, so their delays apply only in the layout flow, where
both are free and the scan paths get hold repair at the functional period.
Each input is driven by an ``sg13g2_buf_4`` and each output carries 10 fF.

The constraint file collects the ports by these groups and applies the
budget to their union. A port that no group names has no delay, and the
flow's constraint check then stops on it.

The top's own ports keep the delays of the specification: 3.4 ns into the
sample input, 3.0 ns out of the sample output and 3.8 ns each way on the
passing bus, all in the functional mode, with a fifth of the period on the
scan chain ends. Release 3.0's top uses ``constraints/dpd_top.sdc``
unchanged, because its ports and clocking are those of release 2.1.

The second set follows the first flat timing run across both levels, in
which each port's split moves by its worst-context slack, as for the two-tap
design. You derive it with ``scripts/budget_table.py``, which reads this
set's half-period rule from the constraint file.
