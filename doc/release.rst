Krazen-DPD release 1.0
======================

Release 1.0 is the first hand-off of Krazen-DPD to chip integration: the
top level ``dpd_top`` with its four placed copies of the partition
``dpd_path``, signed off at both levels, with the views and notes that you
need to place it on the chip. The release is commit 3c064c7. Its figures
come from run 018 at commit 763dc6a, and ``make signoff`` from a clean
checkout of the release commit rebuilt byte-identical layouts and passed
again, with both levels passing the sign-off command's release run
(run 019).

Deliverables
------------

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
-----------------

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
