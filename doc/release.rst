Krazen-DPD releases
===================

Release 1.1
-----------

Release 1.1 changes one function of release 1.0: the tap sum of every band
path clamps ``out_i`` and ``out_q`` to [-32767, 32767] in place of
[-32768, 32767], so no output value is -32768. Latency, throughput, ports,
registers, configuration and readback are those of release 1.0.

The change was made as an ECO on release 1.0's routed partition, whose RTL
and scripts stay as they are, so that ``make`` still rebuilds release 1.0
and ``make signoff`` still signs it off. The RTL change is ``eco/rtl.patch``,
and every test change (reference model, vector cases, both testbenches) is
``eco/tests.patch``. ``make`` applies them to copies of the sources in
``build/release_1_1``. The ECO stage (``make path-clamp-eco``, described in
``flow/README.rst``) synthesizes the patched RTL, finds the two output
registers whose next state changed (``u_sum.out_i[0]`` and
``u_sum.out_q[0]``), copies their data cones from the new netlist into the
routed database as 30 cells, sweeps the 2 gates left dead, legalizes only the
new cells, reroutes the touched nets, fills, and writes the partition's views.
The top's layout is not touched; it is signed off again with the patched
partition's views and GDS.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - Sign-off, partition (``signoff/dpd_path_eco.toml``)
     - SIGNOFF PASS, with ``[frozen]`` on release 1.0's routed DEF: 30 cells
       added, 2 removed, none resized or moved, 150 nets rerouted
   * - Sign-off, top (``signoff/dpd_top_eco.toml``)
     - SIGNOFF OPEN: every check passes but ``frozen`` and the goals on its
       figures, which the sign-off command cannot measure on a top that is
       byte-identical to its start (``signoff/pending``); the byte comparison
       of ``make r11-top-unchanged`` stands in
   * - Sign-off of release 1.0 (``signoff/dpd_path.toml``,
       ``signoff/dpd_top.toml``)
     - SIGNOFF PASS, unchanged
   * - Setup at slow, hold at fast, partition
     - +0.644 ns, +0.094 ns (release 1.0: the same)
   * - Flat setup at slow, hold at fast, four contexts
     - +0.643 ns, +0.043 ns (release 1.0: the same)
   * - Placed cells of the partition
     - 21,750 (release 1.0: 21,722)
   * - Testbench of release 1.1 on the release 1.1 RTL
     - 27 model checks and 100 runs pass
   * - Testbench of release 1.1 on the release 1.0 RTL
     - fails in 67 of 100 runs, every mismatch a value of -32768 where
       -32767 is expected, and in the new clamp run at exactly its 8 lines
       with a sum under -32767
   * - Testbench of release 1.0 on the release 1.1 RTL
     - fails in 56 of 89 runs, because its cases expect -32768 in 2,035
       output values; every mismatch is -32767 where -32768 is expected

The release is commit 7c2c6f7. The figures come from run 020
(``runs/020-clamp-eco.rst``). ``make signoff`` from a clean checkout of the
release commit ran both releases in 77.7 minutes, rebuilt byte-identical
layouts of both, and ended in FAIL on the top's open release 1.1
configuration alone (run 021, ``runs/021-release-1-1.rst``).

Deliverables of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 has the deliverables of release 1.0, with these changes.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where it is
     - How it is built
   * - RTL and test patches of release 1.1
     - ``eco/``
     - ``make r11-trees`` applies them in ``build/release_1_1``
   * - ECO stage and its patch script
     - ``flow/dpd_path/clamp_eco.tcl``, ``scripts/eco_cones.py``
     - ``make path-clamp-eco``
   * - Sign-off configurations of release 1.1
     - ``signoff/dpd_path_eco.toml``, ``signoff/dpd_top_eco.toml``
     - ``make signoff`` runs them after release 1.0's
   * - Hand-off views of release 1.1
     - ``build/handoff``
     - ``make handoff``, also run by ``make signoff``
   * - Hand-off views of release 1.0
     - ``build/handoff_release_1_0``
     - ``make handoff-release-1.0``, also run by ``make signoff``

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.0 below hold for release 1.1 too, and these are added.

- The top's frozen check is open as a fault of the sign-off command, which
  refuses a start that is byte-identical to the final layout. A byte
  comparison of the top's DEF, netlist and parasitics with release 1.0's
  stands in.
- The patch script finds the changed registers by random simulation of both
  netlists (8,192 patterns). A register whose change it missed would fail
  sign-off's equivalence check against the new synthesis, which passes.
- The ECO stage's timing repair was not needed on this change, so its repair
  rounds have been shown only in a trial with a raised hold uncertainty.

Release 1.0
-----------

Release 1.0 is the first hand-off of Krazen-DPD to chip integration: the
top level ``dpd_top`` with its four placed copies of the partition
``dpd_path``, signed off at both levels, with the views and notes that you
need to place it on the chip. The release is commit 3c064c7. Its figures
come from run 018 at commit 763dc6a, and ``make signoff`` from a clean
checkout of the release commit rebuilt byte-identical layouts and passed
again, with both levels passing the sign-off command's release run
(run 019).

Deliverables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where it is
     - How it is built
   * - RTL of both levels
     - ``rtl/``
     - Hand-written, frozen at commit 3d66081
   * - Interface specification, specification, design review
     - ``doc/interface.rst``, ``doc/specification.rst``,
       ``doc/design_review.rst``
     -
   * - Reference model and vector cases
     - ``model/``, ``tests/cases/``
     - ``make model``, ``make cases``
   * - Testbench
     - ``tb/``
     - ``make test``
   * - Constraints by mode, both budget sets
     - ``constraints/``
     - Read by synthesis, layout, sign-off and the flat timing
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing and ECO scripts
     - ``tools/``, ``flow/``
     - ``make path-route``, ``make top-gds``, ``make path-eco``,
       ``make top-eco``
   * - Sign-off configurations and locked limits
     - ``signoff/``
     - ``make signoff`` runs the sign-off command on both levels
   * - GDS, LEF, Liberty (slow, typical, fast), netlists, SPEF and resolved
       constraints of both levels, flat timing reports, budget tables
     - ``build/handoff``, listed in its ``MANIFEST``
     - ``make handoff``, also run by ``make signoff``
   * - Budget tables of both sets against the flat slack
     - ``doc/budgets.rst``, ``doc/budgets_second.rst``
     - ``make budget-table``, ``make budget-table-second``
   * - Integration notes
     - ``doc/integration.rst``
     -
   * - Run records
     - ``runs/``
     -

Known limitations
~~~~~~~~~~~~~~~~~

- Four mutants survive the testbench, because no input at either level can
  show them. ``tb/README.rst`` gives the reason for each.
- The partition's ``rb_valid`` output is read by nothing at the top, which
  takes the readback timing from its own copy of the header.
- The placed design has 96,723 cells against the 82,000 planned. The
  synthesized netlists hold 80,288. Clock trees, repair buffers, tie cells
  and antenna diodes make the rest.
- Neither level holds metal fill. Every metal layer and Activ lies under
  its density minimum, and the chip's fill must add the shortfall inside the
  outline, as the integration notes say. The timing views and SPEF files do
  not include the coupling of that fill.
- The partition's equivalence check with the RTL rests 433 of 8,442 compare
  points on random simulation rather than a full proof.
- The ECO stage (``make path-eco``, ``make top-eco``) was shown on a
  spoiled copy of the partition only. Both levels close at detailed routing
  with no violation left, so the released layouts never went through it.
