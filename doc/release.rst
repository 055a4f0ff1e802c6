Krazen-DPD releases
===================

Release 2.0
-----------

Release 2.0 is release 1.3's design at 153.6 MHz, a clock of 6.510 ns, for
153.6 MS/s per band. Ports, pins, outlines, orientations, latency,
throughput, configuration, readback and both status flags are release 1.3's,
so the chip's integration changes only in its clock and views (the
integration notes, Speed grades). The RTL is release 1.3's, from release
1.1's and 1.3's patches, with no change of its own: release 1.3's layouts
timed at 6.510 ns failed only in the partition's datapath, by at most
0.227 ns (run 028), which synthesis and layout at the new period closed.
Both levels are laid out again from synthesis at 6.510 ns, with the
partition on a third budget set, spares as in release 1.2 plus one cluster
where the top's spine holds no register, and a buffer at each partition
clock pin (the specification, Speed grade of 153.6 MHz).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
   * - Sign-off, partition and top (``signoff/dpd_path_2_0.toml``,
       ``signoff/dpd_top_2_0.toml``, on the 153.6 MHz limits)
     - SIGNOFF PASS at both levels, in func and shift at every corner
   * - Setup at slow, hold at fast, partition
     - +0.370 ns, +0.093 ns (release 1.3 at 7.519 ns: +0.464, +0.106 ns)
   * - Setup at slow, hold at fast, top
     - +0.879 ns, +0.062 ns (release 1.3: +1.700, +0.038 ns)
   * - Flat setup at slow, hold at fast, four contexts, third set
     - +0.378 ns, +0.073 ns (release 1.3: +0.782, +0.027 ns)
   * - Partition utilization, placed cells of partition and top
     - 53.8%, 22,852 and 10,053 (release 1.3: 53.3%, 22,127 and 9,750)
   * - Power on the workload, typical corner, partition and chip
     - 27.52 mW and 132.75 mW (release 1.3: 23.89 and 114.45 mW)
   * - Static drop, partition and top
     - 0.080% and 0.611% (limits 2% and 1%)
   * - Spares, partition and top
     - 312 (1.37%, 24 clusters) and 195 (1.94%, 15 clusters, one of them at
       2,145 um on the spine); every register within 128.9 and 167.0 um of
       a cluster
   * - Partitions' mean clock arrival against the top's, flat
     - -16 to +21 ps at slow, +4 to +36 ps at fast (within 130 ps)
   * - Testbench of release 1.3 on release 2.0's RTL and final netlists
     - Every run passes; sign-off's gate simulation runs the bench on the
       final netlists of both levels; coverage and mutants at release 1.3's
       bars
   * - Scan and reset benches on release 2.0's netlists
     - Pass at both levels (``make r20-own-checks``)

The figures come from run 029 in the working build, and ``make signoff``
from an empty build folder in a clean checkout repeated them (run 030).

Deliverables of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 has the deliverables of release 1.3, with these changes.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where it is
     - How it is built
   * - Starting picture: release 1.3 at 6.510 ns by path class
     - ``flow/level_timing.tcl``, ``flow/flat_classes.tcl``,
       ``flow/common/path_classes.tcl``, run 028
     - ``make r20-picture``
   * - Third budget set and its tables
     - ``constraints/dpd_path_budget3.sdc``,
       ``doc/budgets_third_derivation.rst``, ``doc/budgets_third.rst``
     - ``make r20-budget-derive``, ``make r20-budget-table``
   * - Layout of both levels at 6.510 ns
     - ``flow/release_2_0.mk``
     - ``make r20-path``, ``make r20-top``
   * - Sign-off configurations of release 2.0
     - ``signoff/dpd_path_2_0.toml``, ``signoff/dpd_top_2_0.toml``, with
       ``signoff/*.grade_153.toml`` and the 153.6 MHz limits
     - ``make signoff``
   * - Flat timing, decks, port load, own checks and spare check
     - ``flow/release_2_0.mk``
     - ``make r20-flat``, ``make r20-decks``, ``make r20-port-load``,
       ``make r20-own-checks``
   * - Hand-off views of release 2.0
     - ``build/handoff``
     - ``make handoff-release-2.0``, also run by ``make signoff``
   * - Hand-off views of release 1.3 at 133 MHz
     - ``build/handoff_release_1_3_133mhz``
     - ``make handoff-release-1.3``, also run by ``make signoff-releases``
   * - Placed and routed pictures of both levels
     - ``doc/images/dpd_path_2_0_placed.png``, ``doc/images/dpd_top_2_0_placed.png``,
       ``doc/images/dpd_path_2_0.png``, ``doc/images/dpd_top_2_0.png``
     - ``make r20-pictures``

``make handoff`` collects both grades. Releases 1.0 to 1.3 still build from
the same files: ``make signoff-releases`` rebuilds and signs off all four.

Known limitations of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.3 below hold for release 2.0 too, except the ones that
belong to release 1.3's ECO, and these are added.

- Release 2.0 holds no metal-only change: every spare cell is free (312 in
  each partition, 195 at the top).
- The partition's worst paths keep +0.370 to +0.443 ns at 6.510 ns (the
  rotation's partial products, the synchronous clear of the SRAM enables,
  the quantizer), so a faster grade needs RTL changes (run 029, What limits
  the next grade).
- The partitions' clock arrival against the top's rests on one buffer at
  each partition clock pin, fitted to this layout; the own check holds every
  build to 2% of the period.

Release 1.3
-----------

Release 1.3 adds two status flags to release 1.2 (the interface document,
Status flags): a sticky clip flag in each path, returned in bit ``[12]`` of
every threshold readback of the path and cleared by that read, and a sticky
malformed-beat flag at the top, returned in header bit ``[120]`` of the next
readback beat in place of the received bit and cleared by it. Ports,
latency, throughput, configuration and every other readback bit are
release 1.2's.

The change is a metal-only ECO on release 1.2's routed layouts of both
levels: spare cells of release 1.2 are wired in, and no cell is added,
removed, resized or moved. The RTL change is ``eco/rtl_1_3.patch`` and every
test change (reference model, vector cases, both testbenches) is
``eco/tests_1_3.patch``; ``make`` applies them after release 1.1's patches to
copies of the sources in ``build/release_1_3``. The specification (Metal-only
ECO of release 1.3) describes how the patch is found and routed, and
``flow/README.rst`` (Metal-only ECO) the layout stage.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
   * - Sign-off, partition and top (``signoff/dpd_path_1_3.toml``,
       ``signoff/dpd_top_1_3.toml``)
     - SIGNOFF PASS at both levels, in func and shift at every corner, each
       with ``[frozen]`` on release 1.2's routed DEF of its level
   * - Frozen figures, partition
     - 0 cells added, removed, resized or moved; base layers, placement,
       clock tree, ports, pins, pin order, outline, TopMetal1, TopMetal2 and
       their vias unchanged; 26 nets rerouted (goal at most 26)
   * - Frozen figures, top
     - The same, with 22 nets rerouted (goal at most 22)
   * - Spares taken into use, partition
     - 10 of 312: 1 NAND2, 1 NOR2, 3 inverters, 1 AOI21, 3 OAI21 and 1 flop,
       from clusters c03, c04 and c09; 302 free, 21 of 24 clusters complete
   * - Spares taken into use, top
     - 10 of 182: 2 NAND2, 1 NOR2, 3 inverters, 2 AOI21, 1 OAI21 and 1 flop,
       from clusters c03 and c10; 172 free, 12 of 14 clusters complete
   * - Register to nearest complete free cluster, partition and top
     - 272.2 um and 294.4 um (at most 300 um after a change; release 1.2:
       127.7 and 167.5 um to any cluster)
   * - Layers changed, both levels
     - Metal1 to Metal5 and Via1 to Via4
   * - Setup at slow, hold at fast, partition
     - +0.464 ns, +0.106 ns (release 1.2: +0.598, +0.106 ns)
   * - Setup at slow, hold at fast, top
     - +1.700 ns, +0.038 ns (release 1.2: +1.820, +0.038 ns)
   * - Flat setup at slow, hold at fast, four contexts
     - +0.782 ns, +0.027 ns (release 1.2: the same)
   * - Power on the workload, typical corner, partition and top
     - 23.89 mW and 114.45 mW (release 1.2: 23.89 and 114.42 mW)
   * - Testbench of release 1.3 on release 1.3's RTL and final netlists
     - 41 model checks and every run pass; sign-off's gate simulation runs
       the bench on the final netlists of both levels
   * - Testbench of release 1.3 on release 1.2's netlists
     - fails in 7 of 11 runs: 69 mismatches in readback bit ``[12]`` and
       29 in bit ``[120]``, and nothing else
   * - Testbench of release 1.2 on release 1.3's netlists
     - fails in 6 of 10 runs: 42 mismatches in bit ``[12]``, 19 in bit
       ``[120]``, and 10 of the partition bench's ``scan_out`` check, which
       release 1.2's bench makes on the stitched netlist too

The figures come from run 026 (``runs/026-release-1-3.rst``): ``make
signoff`` from an empty build folder in a clean checkout of commit
56e4f54. Release 1.3's sign-off stands at that commit. ``make
signoff-releases`` passed beside it from another clean checkout of the same
commit (run 027).

The partition lost 0.134 ns of setup slack on its worst path, from ``rst_n``
through the reset buffer chain to ``u_memory.g_tap[0].read_enable``: the
clip flag's ``RESET_B`` is joined to the chain's net at ``rebuffer2821``, the
nearest net that carries the reset, 196 um away, and that net's load rose to
96.7 fF. The top's worst path ends at a partition's ``rst_n``, whose setup
time in the partition's slow timing view rose by 0.120 ns for the same
reason, and the top lost those 0.120 ns.

Deliverables of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 has the deliverables of release 1.2, with these changes.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where it is
     - How it is built
   * - RTL and test patches of release 1.3
     - ``eco/rtl_1_3.patch``, ``eco/tests_1_3.patch``
     - ``make r13-trees`` applies them in ``build/release_1_3``
   * - Spare patch script, its mapping onto the spare types and its
       self-test
     - ``scripts/spare_eco.py``, ``tools/spare_map.tcl``
     - ``make r13-patches``, ``make r13-patch-selftest``
   * - Metal-only ECO stage and its routing comparison
     - ``flow/common/metal_eco.tcl``, ``flow/metal_eco.mk``,
       ``scripts/compare_routing.py``
     - ``make r13-path``, ``make r13-top``
   * - Spare check of the spares in use and its self-test
     - ``scripts/check_spares.py``, ``flow/spares.mk``
     - ``make r13-spares``, ``make r13-spares-selftest``
   * - Sign-off configurations of release 1.3
     - ``signoff/dpd_path_1_3.toml``, ``signoff/dpd_top_1_3.toml``
     - ``make signoff-releases`` (``make signoff`` until release 2.0)
   * - Testbench runs and cross-runs
     - ``flow/release_1_3_tests.mk``, ``scripts/flag_cross.py``
     - ``make r13-tests``
   * - Hand-off views of release 1.3
     - ``build/handoff_release_1_3_133mhz`` (``build/handoff`` until
       release 2.0)
     - ``make handoff-release-1.3``, also run by ``make signoff-releases``
   * - Hand-off views of release 1.2
     - ``build/handoff_release_1_2``
     - ``make handoff-release-1.2``, also run by ``make signoff-releases``
   * - Pictures with the spares in use and their new wires
     - ``doc/images/dpd_path_eco.png``, ``doc/images/dpd_top_eco.png``
     - ``make r13-pictures``

Releases 1.0, 1.1 and 1.2 still build from the same files: ``make
signoff-releases`` rebuilds and signs off all three.

Known limitations of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of releases 1.2, 1.1 and 1.0 below hold for release 1.3 too, and these
are added.

- The ECO's wires run up to Metal5 at both levels, not only in the lower
  metals. The stage keeps the wires of the nets that the patch taps, and the
  router keeps a net's wire only where the top routing layer covers it;
  three tapped nets of each level, the flag's reset net among them, already
  run on Metal5. Only TopMetal1, TopMetal2 and their vias could be held.
- The sign-off configurations name the held layers in ``[frozen] layers``
  (TopVia1, TopMetal1, TopVia2, TopMetal2), since the sign-off command
  compares the layers listed there with the start. The layers that the ECO
  changes are listed in the specification and in run 026's routing
  comparison.
- Spares were taken up to 360 um from the nets that they join, so a few new
  wires are long. The reach from a register to a complete free cluster is
  now up to 294.4 um; a second fix in the top's spine or the partition's
  corners would draw on clusters further away.
- The patch script finds changed and new registers by simulating both
  netlists on 8,192 patterns, half of them with bus values near powers of
  two. The proof that nothing else changed is sign-off's equivalence check
  against the resynthesized patched RTL, which passes at both levels.
- Release 1.2's partition bench, run on release 1.3's stitched netlists,
  fails its ``scan_out`` check, which release 1.3's bench leaves out on
  netlists; the release 1.2 bench was written for the RTL.

Release 1.2
-----------

Release 1.2 is release 1.1's design laid out again at both levels with spare
cells, so that a late fix can be made in the metal layers alone. The RTL is
release 1.1's (release 1.0's frozen RTL with ``eco/rtl.patch``), and
function, ports, latency, floorplan, outline, pins, orientations, power grid,
second budget set and scan architecture are unchanged. The spare mix,
cluster counts and placement are in the specification under Spare cells, and
the flow step in ``flow/README.rst``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
   * - Sign-off, partition and top (``signoff/dpd_path_1_2.toml``,
       ``signoff/dpd_top_1_2.toml``)
     - SIGNOFF PASS at both levels, in func and shift at every corner
   * - Spare cells, partition
     - 24 clusters of 13 cells: 312 spares (1.41% of 22,127 placed cells)
       and 96 ties; every register within 127.7 um of a cluster
   * - Spare cells, top
     - 14 clusters: 182 spares (1.87% of 9,750) and 56 ties; every register
       within 167.5 um of a cluster
   * - Setup at slow, hold at fast, partition
     - +0.598 ns, +0.106 ns (release 1.1: +0.644, +0.094 ns)
   * - Setup at slow, hold at fast, top
     - +1.820 ns, +0.038 ns (release 1.1: +2.043, +0.046 ns)
   * - Flat setup at slow, hold at fast, four contexts
     - +0.782 ns, +0.027 ns (release 1.1: +0.643, +0.043 ns)
   * - Partition utilization
     - 53.3% (release 1.1: 52.6%)
   * - Static IR drop, partition and top
     - 0.057% and 0.484% (release 1.1: 0.065% and 0.467%)

The figures come from run 023 (``runs/023-release-1-2.rst``), which also
explains each loss from its paths. The release is commit 676e7da. ``make
signoff`` from an empty build folder in a clean checkout of it rebuilt
byte-identical layouts and passed in 50.4 minutes, and both configurations
pass the sign-off command's release run (``--release``). ``make
signoff-releases`` passed from another clean checkout of the same commit,
with byte-identical layouts of releases 1.0 and 1.1 (runs 024 and 025,
``runs/024-release-1-2-clean.rst``).

Deliverables of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 has the deliverables of release 1.1, with these changes.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where it is
     - How it is built
   * - Spare-cell step and its settings
     - ``flow/common/spares.tcl``, the levels' ``setup.tcl`` and
       ``place.tcl``
     - ``make r12-path``, ``make r12-top``, with ``SPARE_CELLS=1``
   * - Spare check and its self-test
     - ``scripts/check_spares.py``, ``flow/spares.mk``
     - ``make r12-spares``, ``make r12-spares-selftest``,
       ``make spares-selftest``
   * - Sign-off configurations of release 1.2
     - ``signoff/dpd_path_1_2.toml``, ``signoff/dpd_top_1_2.toml``
     - ``make signoff-releases`` (``make signoff`` until release 1.3)
   * - Hand-off views of release 1.2
     - ``build/handoff_release_1_2`` (``build/handoff`` until release 1.3)
     - ``make handoff-release-1.2``, also run by ``make signoff-releases``
   * - Pictures with the spare clusters framed
     - ``doc/images/dpd_path_spares.png``, ``doc/images/dpd_top_spares.png``
     - ``make r12-pictures``

Releases 1.0 and 1.1 still build from the same files: ``make
signoff-releases`` rebuilds and signs off both, as ``make signoff`` did
before release 1.2.

Known limitations of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of releases 1.1 and 1.0 below hold for release 1.2 too, and these are
added.

- No test exercises the spare cells' function, since nothing reads them.
  The spare flops are shifted by the scan check, and the spare check holds
  their ties and open outputs.
- The top's spine from 1,780 to 2,510 um holds no register and no cluster.
  A fix there takes a cluster up to about 370 um away.
- The chip's 220 spare flops (48 in each partition, 28 at the top) run on
  the free clock, which costs about 0.7 mW in each partition.
- The spare flops' resets are tied high. A flop that a fix takes into use
  and that must reset needs its ``RESET_B`` rewired to a reset net.

Release 1.1
-----------

Release 1.1 changes one function of release 1.0: the tap sum of every band
path clamps ``out_i`` and ``out_q`` to [-32767, 32767] in place of
[-32768, 32767], so no output value is -32768. Latency, throughput, ports,
registers, configuration and readback are those of release 1.0.

The change was made as an ECO on release 1.0's routed partition, whose RTL
and scripts stay as they are, so that ``make`` still rebuilds release 1.0
and ``make signoff-releases`` still signs it off. The RTL change is
``eco/rtl.patch``, and every test change (reference model, vector cases, both testbenches) is
``eco/tests.patch``. ``make`` applies them to copies of the sources in
``build/release_1_1``. The ECO stage (``make path-clamp-eco``, described in
``flow/README.rst``) synthesizes the patched RTL, finds the two output
registers whose next state changed (``u_sum.out_i[0]`` and
``u_sum.out_q[0]``), copies their data cones from the new netlist into the
routed database as 30 cells, sweeps the 2 gates left dead, legalizes only the
new cells, reroutes the touched nets, fills, and writes the partition's views.
The top's layout is not touched; it is signed off again with the patched
partition's views and GDS. Its configuration has no ``[frozen]`` table,
because the top has no ECO of its own and so no start to compare with.
``make r11-top-unchanged`` records that its DEF, netlist and parasitics are
release 1.0's, byte for byte.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - Sign-off, partition (``signoff/dpd_path_eco.toml``)
     - SIGNOFF PASS, with ``[frozen]`` on release 1.0's routed DEF: 30 cells
       added, 2 removed, none resized or moved, 150 nets rerouted
   * - Sign-off, top (``signoff/dpd_top_eco.toml``)
     - SIGNOFF PASS, on release 1.0's top layout, unchanged, with the
       patched partition's views and GDS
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

The release was declared at commit 7c2c6f7. The figures come from run 020
(``runs/020-clamp-eco.rst``). ``make signoff`` from a clean checkout of that
commit ran both releases in 77.7 minutes, rebuilt byte-identical layouts of
both, and ended in FAIL on the top's configuration alone, whose frozen table
had been set up in error against a layout with no ECO (run 021,
``runs/021-release-1-1.rst``). With that table taken out (commit 312dfae),
``make signoff`` from a clean checkout passed with all four configurations
SIGNOFF PASS (run 022, ``runs/022-release-1-1-top.rst``). Release 1.1's
sign-off stands at commit 312dfae. The same run is now ``make
signoff-releases``.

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
     - ``make signoff-releases`` runs them after release 1.0's
   * - Hand-off views of release 1.1
     - ``build/handoff_release_1_1``
     - ``make handoff-release-1.1``, also run by ``make signoff-releases``
   * - Hand-off views of release 1.0
     - ``build/handoff_release_1_0``
     - ``make handoff-release-1.0``, also run by ``make signoff-releases``

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.0 below hold for release 1.1 too, and these are added.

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
     - ``make signoff-releases`` runs the sign-off command on both levels
       (``make signoff`` at the release commit)
   * - GDS, LEF, Liberty (slow, typical, fast), netlists, SPEF and resolved
       constraints of both levels, flat timing reports, budget tables
     - ``build/handoff_release_1_0``, listed in its ``MANIFEST``
     - ``make handoff-release-1.0``, also run by ``make signoff-releases``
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
