012: First whole sign-off runs of dpd_top
=========================================

``signoff run signoff/dpd_top.toml`` judged the routed top of run 011 in both
modes (``func`` and ``shift``) at the slow, typical and fast corners, with the
partition timed by its own views and checked through its own sign-off run.
Four whole runs were made. A run took 13 to 15 minutes when the partition
was a black box and 53 minutes when it was not, most of it in DRC with the
kit's extra rules.

First run
---------

The first run, on the RTL before commit 3d66081, failed on two checks:

.. code-block:: text

   FAIL  gatesim      10 of 16 items passed, 74 s
           fail synth/test=config_mix: fails from seed3: BENCH FAIL cycle 1398 (10516000): replay line 1398:
           got valid 1 config 1 data 24644ea7c9a9a43dabd2152ec5ea9dff,
           expected valid 1 config 1 data 24644ea70000000000000000000005df
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpd_top: run once with --record, and commit it

The gate-level runs from the third random start state returned a threshold
read with a coefficient pair ORed into its payload, on the synthesized and on
the routed netlist alike, in ``test=workload``, ``test=config_mix`` and
``test=resets,seed=2``. The RTL passed from the same start state, so the
layout was not the cause. Commit 3d66081 opens the readback and output clock
gates during reset, so that reset clears those registers, and the gate-level
runs have passed since.

Second run
----------

The second run, with ``--record``, judged a top whose partition GDS had been
rebuilt after the partition's passing run. With no partition run on that GDS,
the partition was no black box, and three checks failed on it alone:

.. code-block:: text

   ERROR lvs          10 of 11 items passed, 205 s
           error inside/dpd_path: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  drc          3 of 4 items passed, 3177 s
           fail rule/metal1_pin_Offgrid: 6144 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)'
   FAIL  levels       0 of 1 items passed, 0 s
           fail dpd_path: no run of its own has judged this GDS; see 'signoff help levels'

The 6,144 DRC markers fall 1,536 in each partition instance, on Metal1 pins
inside the kit's SRAM cells (``RM_IHPSG13_1P_BLDRV``), which the deck reads
only when the partition is checked from the top.

Third run
---------

The third run, with ``--record``, judged the top rebuilt on the RTL of commit
3d66081 and on the partition GDS of a passing partition run. Every check of
the design passed. The verdict was still FAIL, because the pending rows
written after the second run now named items that passed:

.. code-block:: text

   FAIL  gatesim      16 of 19 items passed, 93 s
           fail pending/*/test=workload: nothing fails under the pending row dpd_top:gatesim:*/test=workload: remove the row
   FAIL  drc          3 of 4 items passed, 779 s
           fail pending/rule/metal1_pin_Offgrid: nothing fails under the pending row dpd_top:drc:rule/metal1_pin_Offgrid: remove the row
   SIGNOFF FAIL dpd_top (not signed off): 26 passed; failed: gatesim, drc, lvs, levels; not applicable: frozen, rebuilt, faults, record

Those rows were removed, so the top has no pending row.

Fourth run
----------

The fourth run, with ``--record``, judged the top built afresh on the frozen
partition outline (1,249.92 x 771.12 um, which leaves a spine of 396.90 um in
105 rows) and on a partition GDS with a passing run of its own. The top's
flow needed no change for the new outline. Global route again ended with no
overflow, and the router and antenna checks read 0.

.. code-block:: text

   SIGNOFF PASS dpd_top

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +2.029
     - +0.172
   * - func, typical
     - +2.587
     - +0.092
   * - func, fast
     - +2.909
     - +0.037
   * - shift, slow
     - +28.803
     - +0.172
   * - shift, typical
     - +30.043
     - +0.092
   * - shift, fast
     - +30.725
     - +0.037

TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (old outline)
     - Fourth run (frozen outline)
   * - Setup WNS, worst (ns)
     - +2.023
     - +2.029
   * - Hold WNS, worst (ns)
     - +0.061
     - +0.037
   * - Clock latency, top registers (ns)
     - 1.738
     - 1.987
   * - Clock skew, top registers (ns)
     - 0.198
     - 0.177
   * - Port skew (ns)
     - 0.102
     - 0.091
   * - Clock slew at typical (ps)
     - 77
     - 62
   * - Router violations
     - 0
     - 0
   * - Signal wire (um), vias
     - 1,716,311, 89,463
     - 1,676,887, 91,544
   * - Placed cells, cell area (um\ :sup:`2`)
     - 9,465, 266,263
     - 9,491, 268,865
   * - Power with the four partitions (mW)
     - 111.5
     - 112.5
   * - Static IR drop
     - 0.22% (2.6 mV)
     - 0.18% (2.2 mV)

The static IR drop stays well inside the top's share of 1%. On the frozen
outline the flow's own report puts the partitions' registers 0.166 ns ahead
of the top's mean arrival at the slow corner and 0.036 ns at the fast corner.
The clock skew counts only the top's own registers, and the timing reads the
partition through its views, not flat. The fast-corner hold slack of 0.037 ns
is the smallest margin of the run.

Not checked
-----------

Density was not checked by the DRC run. Flat timing across both levels and
the second budget set are outside these runs.
