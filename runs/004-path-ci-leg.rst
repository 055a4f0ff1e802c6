004: The partition's CI leg and the faults its checks catch
===========================================================

``make ci-path`` runs synthesis, floorplan, power grid and placement of
``dpd_path``, then its checks. From an empty build folder it took 37 s on
8 threads, well inside the CI budget.

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - Result
   * - Synthesis through detailed placement
     - ``path-place``
     - WNS +0.750 ns (+0.797 ns in mode func), TNS 0, hold WNS -0.695 ns
       (SRAM inputs only)
   * - Unconstrained endpoints, with no unmatched name allowed
     - ``path-constraints``
     - clean
   * - Layout checks on spoiled copies of the design
     - ``path-checks-selftest``
     - each check stops
   * - Floorplan and scan targets
     - ``check-floorplan``
     - utilization 54.9%, SRAMs at R0, 308 pins on the bottom edge, four
       chains of 656 flops
   * - The same on spoiled DEF copies
     - ``check-floorplan-selftest``
     - each copy fails
   * - Netlist of global placement against the RTL
     - ``path-equiv``
     - equivalent, with ``scan_en`` held at 0 and both SRAMs compared at
       their pins
   * - Early sign-off on the placed DEF
     - ``path-early``
     - lock, sdc, constrained and exceptions pass (partial verdict)

Each check that the project wrote was seen to fail once on a bad input:

* The supply check stopped on a cell whose ``VDD`` pin was disconnected, the
  macro check on an SRAM turned to MX, and the set-up check on inputs whose
  delays were removed (``path-checks-selftest``).
* The strict constraint session stopped on an added
  ``set_false_path -from [get_ports no_such_port]``:

  .. code-block:: text

     [ERROR STA-0366] port 'no_such_port' not found.

* The floorplan check failed on a DEF with an SRAM at S, with ``smp_valid``
  moved to the top edge, and with one ``SCD`` connection removed (chain 0
  then held 69 flops and 587 flops were on no chain).
* The equivalence proof gave NOT-EQUIVALENT on a netlist in which one NAND
  gate was replaced by a NOR gate.

Not checked here: routing, clock tree, hold repair, IR drop and the whole
sign-off run. The ``[[timing.macro_pin]]`` entry of the sign-off configuration
is read only by a whole run, so its pattern is not yet seen to match.
