Krazen-DPD releases
===================

Release 3.1
-----------

Release 3.1 is release 3.0 with two more status flags (*Krazen-DPD
interface*, Status flags). Each path's overrange flag is set by every valid
sample whose segment is 15 and returned in bit ``[13]`` of a threshold
readback, and the top's burst-complete flag is set by the beat that
completes a coefficient burst's last word and returned in bit ``[119]`` of
the next readback beat. With the malformed-beat flag in ``[120]``, one read
after a burst tells the host whether the whole burst landed. Ports, pins,
outline, latency and every other rule are release 3.0's. The RTL is release
3.0's with ``eco/rtl_3_1.patch``, and the change was made as a metal-only
ECO on release 3.0's routed layouts of both levels: no cell was added,
removed, resized or moved, and the base layers, placement, clock tree,
ports, pins and the top metals are held (the specification, Status flags of
release 3.1).

Both configurations give SIGNOFF PASS on the three-tap limits, with the
outline goals, the top's testbench goals and the frozen table's goals met,
and the flat timing closes in all four contexts at both corners in both
modes under release 3.0's second budget set.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or goal
     - Release 3.1
     - Release 3.0
   * - Setup at slow, partition and top (sign-off)
     - 0
     - +0.445 and +1.464 ns
     - +0.370 and +1.546 ns
   * - Hold at fast, partition and top (sign-off)
     - 0
     - +0.087 and +0.040 ns
     - +0.087 and +0.040 ns
   * - Flat setup at slow and hold at fast, four contexts
     - 0
     - +0.502 and +0.040 ns, second set
     - +0.498 and +0.040 ns
   * - Flat setup and hold in scan shift
     - 0
     - +28.573 and +0.040 ns
     - +28.552 and +0.040 ns
   * - Partitions' mean clock arrival against the top's, slow
     - 2% of the period
     - +73 to +89 ps
     - +72 to +88 ps
   * - Power on the workload, partition and chip
     - none
     - 22.25 and 106.78 mW; about 26.1 and 122.2 mW with the SRAMs'
       counted accesses
     - 21.60 and 103.60 mW; about 25.5 and 119.0 mW
   * - Clock and sequential groups of the partition
     - none
     - 3.32 and 9.57 mW
     - 2.94 and 9.29 mW
   * - Energy per sample on the workload, partition and chip, per path
     - none
     - 449.5 and 539.3 pJ
     - 436.3 and 523.2 pJ
   * - Static drop, partition and top
     - 2% and 1%
     - 0.053% and 0.464%
     - 0.052% and 0.456%
   * - Cells added, removed, resized and moved against release 3.0
     - 0
     - 0 at both levels
     - ..
   * - Nets rerouted against release 3.0, partition and top
     - the stage's own count
     - 24 and 17
     - ..
   * - Spares in use, partition and top
     - fewest clusters
     - 9 in cluster c10 and 5 in cluster c14, with the spares' clock gate
       opened on a spare tie-high
     - none
   * - Farthest register from a complete free cluster, partition and top
     - 300 um after a change
     - 184.3 and 281.6 um
     - 148.4 and 181.4 um
   * - DRC, LVS, router and antenna violations, strict antenna deck
     - none
     - none at either level, 0 markers
     - none at either level, 0 markers
   * - Sample latency, path throughput, coefficient load, bus
     - 29 cycles, 100%, 1,200 cycles, 3 cycles
     - 26 cycles, 100%, 1,162 cycles, 2 cycles
     - 26 cycles, 100%, 1,162 cycles, 2 cycles

The release is commit 67b09b8. The figures come from run 047 in the working
build, whose sign-off runs wrote the release's rows of ``runs/signoff.csv``,
and ``make signoff`` from an empty build folder in a clean checkout of
67b09b8 repeated them with byte-identical layouts and equal sign-off figures
in 67 minutes (run 048). Both configurations also pass the sign-off
command's release run (``--release``) on run 047's build. The partition's setup
slack rose because release 3.0's worst path, from ``rst_n`` to the spares'
gate enable, left with the enable's move to a tie-high. The top's fell by
0.082 ns because one of the flag's inputs adds a load to a gate of the
burst decode 263 um away, which now sets the top's worst path
(``beat_data[96]`` to ``burst_running``).

How the change was made
~~~~~~~~~~~~~~~~~~~~~~~

The patch script found the changed logic against release 3.0's routed
netlists and mapped it onto the spare mix, into one cluster a level.

- In the partition, ``u_memory.rb_data[13]`` takes the flag in a threshold
  read, and the new register ``u_memory.overrange_flag`` is set from the
  tap-2 history entry. Eight spare gates and one spare flop of cluster c10
  hold it.
- At the top, header bit 23 of a read fans out into the ten entries of the
  request ring. One spare multiplexer drives the existing root of that fan-out
  (with its repair buffer), and the old driver leaves it, so no ring register
  changes. The new register ``u_config_decoder.burst_done_flag`` and its
  three gates sit in the same cluster, c14.
- The new flops stay on the spares' gated branch of the clock tree. The
  patch moves the enable of the spares' clock gate from the inverted reset
  to a spare tie-high, so every spare flop now clocks in function, and the
  tree gains no sink. Each flop's reset pin moved to a branch of the reset
  that resets its neighbours, 60.8 and 82.0 um away, at a cost of 0.02 and
  0.01 ns (release 1.3: 0.134 ns).
- The cluster of each level was chosen, before routing, by its wire to the
  nets that it joins among the clusters whose use keeps every register
  within 300 um of a complete free cluster.

Opening the spares' gate costs 0.656 mW in each partition (the spare flops
0.275 mW, their clock branch 0.373 mW) and about 0.55 mW at the top, 3.18 mW
in the chip, against the plan's estimate of about 0.2 mW a partition.

Deliverables of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 has the deliverables of release 3.0, with these changes.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where it is
     - How it is built
   * - RTL, model and testbench patches, and the vector cases
     - ``eco/rtl_3_1.patch``, ``eco/model_3_1.patch``,
       ``eco/bench_3_1.patch``, ``tests/cases/taps3_1/``
     - ``make r31-tree``, ``make r31-test``, ``make r31-bench-4state-all``
   * - Spare patches of both levels, and their self-test
     - ``scripts/spare_eco.py``, ``flow/release_3_1.mk``
     - ``make r31-patches``, ``make r31-patch-selftest``
   * - Metal-only ECO of both levels and the partition's views
     - ``flow/release_3_1.mk``, ``flow/metal_eco.mk``,
       ``flow/common/metal_eco.tcl``
     - ``make r31-layout``
   * - Sign-off configurations
     - ``signoff/dpd_path_3_1.toml``, ``signoff/dpd_top_3_1.toml``
     - ``make signoff``
   * - Flat timing, decks, port load, own checks and the spare check in use
     - ``flow/release_3_1.mk``
     - ``make r31-flat``, ``make r31-decks``, ``make r31-port-load``,
       ``make r31-own-checks``, ``make r31-spares``
   * - Testbench cross-runs with release 3.0
     - ``flow/release_3_1_tests.mk``, ``scripts/flag_cross.py``
     - ``make r31-cross``
   * - Workload power tables
     - ``runs/047-power-tables.rst``
     - ``make power-tables``
   * - Hand-off views of release 3.1
     - ``build/handoff``
     - ``make handoff-release-3.1``, also run by ``make signoff``
   * - Routed pictures with the spares in use
     - ``doc/images/dpd_path_3_1.png``, ``doc/images/dpd_top_3_1.png``
     - ``make r31-pictures``

``make signoff`` builds release 3.0's layouts from an empty build folder,
applies the ECO and signs off release 3.1. ``make handoff`` collects release
3.1 in ``build/handoff`` and release 3.0 in ``build/handoff_release_3_0``,
beside releases 2.1, 2.0 and 1.3. ``make signoff-releases`` now rebuilds
and signs off release 3.0 too, in a lane of its own, and holds its eight
final files to run 044's checksums, with the five lanes three at a time.
That lane passed alone from a clean checkout in 64 minutes, with release
3.0's final files at their checksums (run 049); the whole target has not
been run with it.

Known limitations of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 3.0 below hold for release 3.1 too, and these are added.

- Every spare flop now clocks in function, at 0.656 mW a partition.
- The top's farthest register stands 281.6 um from a complete free cluster,
  18.4 um inside the rule, so a further ECO at the top must draw on clusters
  that keep it within the rule.
- The sign-off runs twelve bench runs, so the second resets seed and the
  burst replay run only in ``make r31-test`` and CI.
- The testbench checks that ``rst_n`` clears the flags, not the edge at
  which it acts, and full-scale samples reach segment 15 only in its random
  traffic (``tb_taps3/README.rst`` in the release's tree).

Release 3.0
-----------

Release 3.0 is the three-tap derivative at 133 MHz. Each path has three
memory taps, so the chip holds twelve 256x48 SRAMs, and the configuration
stream takes a fifth operation, the coefficient burst, which loads the full
set of 3,072 words in 1,162 cycles (*Krazen-DPD interface*, Coefficient
burst). Operations 1 to 4, the sample streams, the passing bus, the clock,
the top's port budgets and the scan and clock-gating scheme are release
2.1's. The RTL is release 2.1's with one more patch, ``eco/rtl_3_0.patch``,
frozen at commit 5545c52: a third tap in each path and the burst's unpacking
ahead of the configuration decoder (the specification, Three-tap derivative
(release 3.0)). The partition is 1,416.96 x 903.42 um with its SRAMs in two
rows, and the die 2,934.72 x 2,256.66 um, both fixed at RTL freeze and held
as goals by the limits.

Both configurations give SIGNOFF PASS on the three-tap limits, with the
outline goals and the top's testbench goals met, and the flat timing closes
in all four contexts at both corners in both modes under the second budget
set, which both levels were closed to.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or goal
     - Release 3.0
     - Release 2.1, 153.6 MHz
   * - Clock period
     - 7.519 ns (133 MHz)
     - 7.519 ns
     - 6.510 ns
   * - Setup at slow, partition and top (sign-off)
     - 0
     - +0.370 and +1.546 ns
     - +0.317 and +1.079 ns
   * - Hold at fast, partition and top (sign-off)
     - 0
     - +0.087 and +0.040 ns
     - +0.085 and +0.039 ns
   * - Flat setup at slow and hold at fast, four contexts
     - 0
     - +0.498 and +0.040 ns, second set
     - +0.316 and +0.018 ns, third set
   * - Flat setup and hold in scan shift
     - 0
     - +28.552 and +0.040 ns
     - +28.769 and +0.018 ns
   * - Partitions' mean clock arrival against the top's, slow and fast
     - 2% of the period
     - +72 to +88 ps, +9 to +24 ps
     - +12 to +51 ps, -48 to -14 ps
   * - Power on the workload, partition and chip
     - none
     - 21.60 and 103.60 mW; about 25.5 and 119.0 mW with the SRAMs' counted
       accesses
     - 24.00 and 112.71 mW; about 26.9 and 124.5 mW
   * - Clock, sequential, combinational and SRAM groups of the partition
     - none
     - 2.94, 9.29, 5.97 and 3.39 mW
     - 2.94, 10.24, 6.59 and 4.24 mW
   * - Leakage, partition and top
     - none
     - 6.2 and 5.0 uW
     - 4.8 and 3.6 uW
   * - Energy per sample on the workload, partition and chip, per path
     - none
     - 436.3 and 523.2 pJ
     - 324.7 and 381.2 pJ
   * - Static drop, partition and top
     - 2% and 1%
     - 0.052% and 0.456%
     - 0.064% and 0.452%
   * - Partition and die
     - 53% utilization; 1.3:1; channels at most 40 um
     - 52.8%; 2,934.72 x 2,256.66 um, 1.300:1; 39.84 um
     - 52.4%; 2,600.64 x 1,999.62 um; 39.84 um
   * - Path throughput and sample latency
     - 100%; at most 29 cycles
     - 100%; 26 cycles
     - 100%; 26 cycles
   * - Coefficient load
     - under 1,200 cycles
     - 1,162 cycles for 3,072 words
     - 1,024 cycles for 2,048 words
   * - Passing-bus latency and throughput
     - at most 3 cycles; 100%
     - 2 cycles; 100%
     - 2 cycles; 100%
   * - Synthesized cells, partition and top
     - at most 52,000 and 22,400 (release 2.1: 36,000 and 20,000)
     - 25,660 and 11,153
     - 19,480 and 6,599
   * - Placed cells, partition and top
     - none
     - 30,057 and 18,944
     - 23,060 and 12,950
   * - DRC, LVS, router and antenna violations
     - none
     - none at either level
     - none at either level
   * - Spares, share and farthest register
     - 1% to 2%, 200 um
     - 312 (1.04%), 148.4 um and 247 (1.30%), 181.4 um
     - 312 (1.35%), 129.6 um and 195 (1.51%), 198.9 um

The release is commit b9257da. Release 3.0's figures come from run 043 in
the working build, and ``make signoff`` from an empty build folder in a
clean checkout of b9257da repeated them with byte-identical layouts and
equal sign-off figures (run 044, 69 minutes). Both configurations also pass
the sign-off command's release run (``--release``) on run 043's build.
``make signoff-releases`` from a second clean checkout of b9257da (run 045)
held all 44 final files of releases 1.0 to 2.1 to their recorded checksums
and gave SIGNOFF PASS in eleven of its twelve configurations. In the twelfth,
release 1.0's top, the sign-off command could not start one of its own
mutant bench scripts (``Text file busy``), so the target ended FAIL; that
sign-off passed when run again on the same build, and the whole target run
again from a third clean checkout passed with all twelve configurations
SIGNOFF PASS (run 046). Release 2.1's figures
come from run 035, apart from its counted SRAM estimate (run 034). The first
pass (run 038) derived the second budget set from the first, run 039 froze
the RTL and fixed the outline on the first set, and run 043 closed both
levels to the second set with no failure in any class.

Deliverables of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 has the deliverables of release 2.1, with these changes.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where it is
     - How it is built
   * - RTL patch and the burst's new module
     - ``eco/rtl_3_0.patch``, ``flow/release_3_0.mk``
     - ``make r30-rtl-tree``
   * - Reference model of three taps and the burst, with its cases
     - ``eco/model_3_0.patch``, ``tests/cases/taps3/``
     - ``make r30-test``
   * - Testbenches of both levels, and their four-state runs
     - ``tb_taps3/``, ``flow/release_3_0_tests.mk``
     - ``make r30-test``, ``make r30-bench-4state-all``
   * - Constraints, first and second budget sets
     - ``constraints/dpd_path_3_0.sdc``, ``constraints/dpd_path_3_0_budget2.sdc``
     - ``make r30-budget-derive``
   * - Budget tables of both sets against flat slack
     - ``doc/budgets_3_0_flat.rst`` (first set, run 038),
       ``doc/budgets_3_0_second.rst`` (second set, run 043)
     - ``make r30-budget-table-first``, ``make r30-budget-table``
   * - Layout of both levels, floorplan of two SRAM rows
     - ``flow/release_3_0.mk``, ``flow/dpd_path/floorplan_rows.tcl``,
       ``flow/dpd_path/setup_taps3.tcl``, ``flow/dpd_top/setup_taps3.tcl``
     - ``make r30-layout``
   * - Sign-off configurations and supply feed points
     - ``signoff/dpd_path_3_0.toml``, ``signoff/dpd_top_3_0.toml``,
       ``signoff/*.feed_three_taps.toml``
     - ``make signoff``
   * - Flat timing, decks, port load, own checks and spare check
     - ``flow/release_3_0.mk``, ``tests/scan/path_scan_taps3_tb.sv``,
       ``tests/reset/path_reset_taps3_tb.sv``
     - ``make r30-flat``, ``make r30-decks``, ``make r30-port-load``,
       ``make r30-own-checks``
   * - Workload power tables
     - ``runs/043-power-tables.rst``
     - ``make power-tables``
   * - Hand-off views of release 3.0, with both levels' DEF and feed points
     - ``build/handoff_release_3_0`` (``build/handoff`` until release 3.1)
     - ``make handoff-release-3.0``, also run by ``make signoff-releases``
   * - Placed and routed pictures of both levels
     - ``doc/images/dpd_path_3_0_placed.png``, ``doc/images/dpd_top_3_0_placed.png``,
       ``doc/images/dpd_path_3_0.png``, ``doc/images/dpd_top_3_0.png``
     - ``make r30-pictures``

Until release 3.1, ``make handoff`` collected release 3.0 in
``build/handoff``, ``make signoff`` built release 3.0, and ``make
signoff-releases`` rebuilt and signed off releases 1.0 to 2.1 and held their
44 final files to the checksums recorded in runs 026, 030 and 035
(``flow/release_checksums.sha256``).

Known limitations of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 2.1 below hold for release 3.0 too, except the figures that
the table above replaces, and these are added.

- The sign-off's power run takes the SRAMs' enables as independent and
  counts 3.39 mW for the three macros of a partition, where the counted
  accesses on the workload (1.26 reads and 0.14 writes a cycle) give
  7.25 mW. The partition then draws about 25.5 mW and the chip about
  119.0 mW. Version 1.6d of the sign-off command counts the same (run 043).
- The sign-off's ``rtl`` check passes but is not a full proof. Its note
  reads "758 of 9797 compare points rest on 20000 random cycles", all in
  the high bits of the term's products (``g_term[0].u_term.gain_i_high``
  and the like). The ``equiv`` check
  proves the netlists equal to the synthesized one.
- Two mutants survive because no input within the specification can show
  them: bit 19 of a CORDIC sum that stays below 2\ :sup:`19`, and a
  never-reset stage of the decoder's read valid line that loads 0 at the
  first edge of any legal reset (``tb_taps3/README.rst``).
- The testbenches never move ``rst_n`` into the setup window of a clock
  edge and never have a threshold or coefficient write in flight at a
  partition reset. Their four-state runs start from X at seeds 1 to 3 only.
  The partition testbench reaches about 200 of the 240 address pairs with
  distinct own and sibling segments at a seed, and its minimum of 120 is a
  chosen figure.
- Neither level holds metal fill, so the chip's fill must add it inside the
  outline.
- ``make signoff-releases`` ended FAIL in run 045 because the sign-off
  command could not start one of its own mutant bench scripts while four
  lanes ran at once. The check passed when run again. Its four lanes use up
  to 40 GB, so it must not run beside ``make signoff`` on a machine of
  47 GB.
- The SRAM of tap 2 stands alone at the west end of the partition's second
  row. Three SRAMs side by side would have made the die about 2:1, and with
  tap 2 at the east end, over the pins, the terms of taps 0 and 1 reached
  the tap sum only around it and the placed partition missed by 1.066 ns
  (run 037).

Release 2.1
-----------

Release 2.1 is release 2.0 at 153.6 MHz with less power on the testbench's
workload: 24.00 mW in each partition and 112.71 mW in the chip, against
27.52 and 132.75 mW, 12.8% and 15.1% below. Outlines, pins, orientations,
power grid, scan architecture, limits and the ports' behaviour in every cycle
are release 2.0's, which are release 1.3's, so the chip's integration changes
only in its views. The RTL is release 1.3's with one more patch,
``eco/rtl_2_1.patch``: rings in place of the shift lines of the
configuration decoder and the tap delay, gated registers in the output
alignment, and the term's pipeline scheduled again with its delays where it
is narrowest. The layout clocks the spare flops through one gate that opens
in reset and scan shift, builds the partition's clock tree with small leaf
buffers, and puts two buffers ahead of each partition clock pin at the top
(the specification, Power recovery of release 2.1).

The release is commit c6b246a. Both configurations give SIGNOFF PASS on the
153.6 MHz limits and on their power goals, the flat timing closes in all four
contexts at both corners in both modes under the third budget set, and the
lockstep benches show both levels' ports equal to release 1.3's in every
cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or goal
     - Release 2.1
     - Release 2.0
   * - Power on the workload, partition and chip
     - at most 24.77 and 119.48 mW
     - 24.00 and 112.71 mW
     - 27.52 and 132.75 mW
   * - Clock, sequential, combinational and SRAM groups of the partition
     - none
     - 2.94, 10.24, 6.59 and 4.24 mW
     - 4.51, 12.34, 6.44 and 4.24 mW
   * - The top's own cells
     - none
     - 16.69 mW
     - 22.68 mW
   * - Leakage, partition and top
     - none
     - 4.8 and 3.6 uW
     - 5.0 and 3.3 uW
   * - Energy per sample on the workload, partition and chip, per path
     - none
     - 324.7 and 381.2 pJ
     - 372.3 and 449.0 pJ
   * - Setup at slow, partition and top (sign-off)
     - 0
     - +0.317 and +1.079 ns
     - +0.370 and +0.879 ns
   * - Hold at fast, partition and top (sign-off)
     - 0
     - +0.085 and +0.039 ns
     - +0.093 and +0.062 ns
   * - Flat setup at slow and hold at fast, four contexts, third set
     - 0
     - +0.316 and +0.018 ns
     - +0.378 and +0.073 ns
   * - Partitions' mean clock arrival against the top's, slow and fast
     - 130 ps
     - +12 to +51 ps, -48 to -14 ps
     - -16 to +21 ps, +4 to +36 ps
   * - Static drop, partition and top
     - 2% and 1%
     - 0.064% and 0.452%
     - 0.080% and 0.611%
   * - Partition utilization
     - 53%, over 56% with a reason
     - 52.4%
     - 53.8%
   * - Placed cells, partition and top
     - none
     - 23,060 and 12,950
     - 22,852 and 10,053
   * - Spares, share and farthest register
     - 1% to 2%, 200 um
     - 312 (1.35%), 129.6 um and 195 (1.51%), 198.9 um
     - 312 (1.37%), 128.9 um and 195 (1.94%), 167.0 um

Release 2.1's figures come from run 034 in the working build, and ``make
signoff`` from an empty build folder in a clean checkout of c6b246a repeated
them (run 035). ``make signoff-releases`` rebuilt releases 1.0 to 2.0 from the
same checkout with every final file equal to its recorded checksum (run
036). Release 2.0's figures come from run 030. Release 2.0's breakdown is
run 032, and the clock-tree trials and the first layout are run 033.

Release 2.1 closed the starting picture of release 2.0's power by group, unit,
clock network part and SRAM access, and the fixes that it supports. It laid
out and signed off both levels with goals on power, ran the flat timing in
four contexts at both corners in both modes, the decks, the port load, the
own checks with the spare check, the lockstep benches against release 1.3,
the power picture of release 2.1 and the hand-off views. The changes have
their design review, and the open items stand in ``tb/pending``.

Deliverables of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 has the deliverables of release 2.0, with these changes.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where it is
     - How it is built
   * - Power picture of a release by group, unit, clock network part and
       SRAM access
     - ``scripts/power_picture.py``, ``scripts/sram_stats.py``, ``power/``,
       ``flow/power.mk``, runs 032 and 034
     - ``make power-picture``, ``make r21-power-picture``
   * - RTL patch of release 2.1
     - ``eco/rtl_2_1.patch``, ``flow/release_2_1.mk``
     - ``make build/release_2_1/rtl_tree/applied``
   * - Lockstep benches against release 1.3, and the term's unit bench
     - ``lockstep/``, ``flow/lockstep.mk``, ``flow/term_check.mk``
     - ``make lockstep``, ``make lockstep-selftest``, ``make term-check``
   * - Layout of both levels
     - ``flow/release_2_1.mk``
     - ``make r21-path``, ``make r21-top``
   * - Sign-off configurations of release 2.1
     - ``signoff/dpd_path_2_1.toml``, ``signoff/dpd_top_2_1.toml``
     - ``make signoff``
   * - Third budget set against release 2.1's flat runs
     - ``doc/budgets_third_2_1.rst``
     - ``make r21-budget-table``
   * - Flat timing, decks, port load, own checks and spare check
     - ``flow/release_2_1.mk``
     - ``make r21-flat``, ``make r21-decks``, ``make r21-port-load``,
       ``make r21-own-checks``, ``make r21-spares``
   * - Hand-off views of release 2.1
     - ``build/handoff_release_2_1``
     - ``make handoff-release-2.1``, also run by ``make signoff-releases``
   * - Placed and routed pictures of both levels
     - ``doc/images/dpd_path_2_1_placed.png``, ``doc/images/dpd_top_2_1_placed.png``,
       ``doc/images/dpd_path_2_1.png``, ``doc/images/dpd_top_2_1.png``
     - ``make r21-pictures``

Until release 3.0, ``make signoff`` built release 2.1 and collected its
hand-off views in ``build/handoff``, and ``make signoff-releases`` rebuilt
and signed off releases 1.0 to 2.0 and held their 36 final files to the
checksums recorded in runs 026 and 030. Release 2.1 now runs in ``make
signoff-releases`` beside them, with the same checks and its lockstep
comparison, and its eight final files are held to run 035's checksums.

Known limitations of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 2.0 below hold for release 2.1 too, and these are added.

- The sign-off's power takes the SRAMs' enables as independent, so its
  macro figure of 4.24 mW a partition is below the 7.2 mW that the counted
  accesses give. Both releases read the SRAMs alike (run 032).
- An ECO that takes a spare flop moves its clock pin from the spares' gate
  to its new clock's net. A trial patch on release 2.1's partition does so,
  and no metal-only ECO has been routed on release 2.1.
- The top's spare share fell to 1.51% and its farthest register stands
  198.9 um from a cluster, inside the rule, against 1.94% and 167.0 um in
  release 2.0.
- The partitions' clock arrival rests on two buffers at each partition
  clock pin, fitted to this layout; the own check holds every build to 2% of
  the period.

Release 2.0
-----------

Release 2.0 is release 1.3's design at 153.6 MHz, a clock of 6.510 ns, for
153.6 MS/s per band. Ports, pins, outlines, orientations, latency,
throughput, configuration, readback and both status flags are release 1.3's,
so the chip's integration changes only in its clock and views (the
integration notes, Speed grades). The RTL is release 1.3's, from release
1.1's and 1.3's patches, with no change of its own. Release 1.3's layouts
timed at 6.510 ns failed only in the partition's datapath, by at most
0.227 ns (run 028), and synthesis and layout at the new period closed that
with no RTL change. Both levels are laid out again from synthesis at
6.510 ns. The reset tree and the partition ports went to a third budget set,
the partitions' clock arrival to a buffer at each partition clock pin, and
the spares are those of release 1.2 plus one cluster where the top's spine
holds no register (the specification, Speed grade of 153.6 MHz).

The release is commit baa706d. Both configurations give SIGNOFF PASS on the
153.6 MHz limits, and the flat timing closes in all four contexts at both
corners in both modes under the third budget set. The locked testbench is
byte-equal, and release 1.3's bench passes on release 2.0's RTL and final
netlists.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Release 2.0, 153.6 MHz
     - Release 1.3, 133 MHz
   * - Sign-off, partition and top (``signoff/dpd_path_2_0.toml``,
       ``signoff/dpd_top_2_0.toml``)
     - SIGNOFF PASS on the limits of the grade
     - SIGNOFF PASS at both levels on the 153.6 MHz limits, in func and
       shift at every corner
     - SIGNOFF PASS at both levels on the 133 MHz limits
   * - Clock
     - 6.510 ns and 7.519 ns
     - 6.510 ns
     - 7.519 ns
   * - Setup at slow with OCV, partition
     - 0
     - +0.370 ns
     - +0.464 ns
   * - Setup at slow with OCV, top
     - 0
     - +0.879 ns
     - +1.700 ns
   * - Hold at fast, partition and top
     - 0
     - +0.093 ns and +0.062 ns
     - +0.106 ns and +0.038 ns
   * - Flat setup at slow, hold at fast, four contexts
     - 0
     - +0.378 ns and +0.073 ns, third set
     - +0.782 ns and +0.027 ns, second set
   * - Flat, first set of each grade
     - 0
     - -0.227 ns, release 1.3's layouts at 6.510 ns before release 2.0
       (run 028)
     - +0.586 ns and +0.038 ns (release 1.0, run 013 at commit eedee3f)
   * - Sample latency
     - At most 29 cycles
     - 26 cycles
     - 26 cycles
   * - Path throughput
     - 100%
     - 100%
     - 100%
   * - Coefficient load
     - Under 1,200 cycles
     - 1,024 cycles
     - 1,024 cycles
   * - Passing-bus latency and throughput
     - At most 3 cycles, 100%
     - 2 cycles, 100%
     - 2 cycles, 100%
   * - Die area, partition and top
     - 963,800 to 963,900 um2 and 5,200,200 to 5,200,400 um2
     - 963,838 um2 and 5,200,292 um2
     - The same
   * - Die aspect ratio
     - Near 1.3:1
     - 2,600.64 x 1,999.62 um, 1.30:1
     - The same
   * - Channels
     - At most 40 um
     - 39.84 um
     - 39.84 um
   * - Partition utilization
     - 53%, over 56% with a reason
     - 53.8%
     - 53.3%
   * - Partition orientations
     - R0, MX, MY, R180
     - R0, MX, MY, R180
     - The same
   * - Cells
     - About 82,000 placed planned
     - 81,975 synthesized (4 x 19,361 + 4,531), 101,461 placed
       (4 x 22,852 + 10,053)
     - 98,258 placed (4 x 22,127 + 9,750)
   * - Power on the workload, typical corner, partition and chip
     - None
     - 27.52 mW and 132.75 mW
     - 23.89 mW and 114.45 mW
   * - Static IR drop at the feed points, partition and top
     - 2% and 1%
     - 0.080% and 0.611%
     - 0.057% and 0.484%
   * - Partitions' mean clock arrival against the top's, flat
     - 2% of the period
     - -16 to +21 ps at slow, +4 to +36 ps at fast (within 130 ps)
     - -70 to -64 ps at slow, -19 to -13 ps at fast (within 150 ps)
   * - Clock insertion, flat, slow and fast
     - None
     - 1.703 to 2.240 ns and 0.768 to 0.992 ns
     - 1.484 to 2.048 ns and 0.682 to 0.916 ns
   * - DRC, LVS, antennas, router markers
     - None
     - None at either level
     - None at either level
   * - Antennas, strict deck across the partition edges
     - Ratio 200, up to 220 allowed
     - None at 200 or over at either level
     - The same
   * - Metal density, top, 800 um windows
     - At most the kit's maximum
     - No window over a maximum, and no fill
     - The same
   * - Spare cells, share of placed cells, partition and top
     - About 1% to 2%
     - 312 of 22,852 (1.37%) and 195 of 10,053 (1.94%), all free
     - 312 (1.41%) and 182 (1.87%), 302 and 172 free after the ECO
   * - Spare clusters, partition and top
     - Spread over the cells, and at the top along the whole spine
     - 24 in a 6 x 4 grid, and 15 at the top in 7 columns by register
       position on 2 lines, with one more at 2,145 um on the spine
     - 24 and 14, with none at the top from 1,780 to 2,510 um
   * - Register to nearest complete cluster, partition and top
     - About 200 um as built, 300 um after a change
     - 128.9 um and 167.0 um
     - 272.2 um and 294.4 um after the ECO
   * - Status flags and output clamp
     - As release 1.3
     - Release 1.3's bench passes on the RTL and on both levels' final
       netlists, which sign-off's gate simulation runs, with coverage and
       mutants at release 1.3's bars
     - 41 model checks and 111 runs pass, and the cross-runs fail only on
       the flag bits
   * - Scan and reset benches on the final netlists
     - Pass
     - Pass at both levels (``make r20-own-checks``)
     - Pass
   * - Constant nets
     - No repeater, at most 8 loads a tie
     - 0 repeaters, 642 and 619 ties
     - 0 repeaters, 646 and 592 ties

Release 2.0's figures come from run 029 in the working build, and ``make
signoff`` from an empty build folder in a clean checkout of baa706d repeated
them and run 029's layouts (run 030). Release 1.3's come from run 026 at
commit 56e4f54. The commits after baa706d change records and documents, and
share one loop of the spare step, after which release 2.0's top and release
1.2's layouts rebuilt byte-identical. CI passed on a clean checkout of
86c25a4 in 927 s with an empty home folder. ``make signoff-releases``
rebuilt and signed off releases 1.0 to 1.3 from a clean checkout of 9153760
(run 031).

Release 2.0 closed the starting picture of release 1.3 at 6.510 ns by path
class, each level alone and flat, and the third budget set derived from it
with its tables. It laid out both levels at 6.510 ns with scan, clock gating
and spares, the top's spares along the whole spine and a buffer at each
partition clock pin. It signed off both levels on the 153.6 MHz limits and
ran the flat timing in four contexts at both corners in both modes, the
decks, the port load, the own checks with the spare check and the hand-off
views at 6.510 ns. The grade has its design review, and the open items
stand in ``tb/pending``.

Until release 2.1, ``make signoff`` built release 2.0 from a clean build
folder. It ran both levels from synthesis at 6.510 ns to GDS, the sign-off
command on each, the strict antenna and density decks, the flat timing, the
outputs' timing at the chip's load, the project's own checks (scan shift,
four-state reset, constant nets, targets with the clock arrival and
utilization, spare cells) and the hand-off views in ``build/handoff``.
``make signoff-releases`` did the same for the 133 MHz releases. It ran
release 1.0, then release 1.1, whose ECO, testbench cross-runs and hand-off
views (``build/handoff_release_1_0``, ``build/handoff_release_1_1``) it ran
after release 1.0's, and beside them release 1.2
(``build/handoff_release_1_2``) and release 1.3 with its testbench
cross-runs (``build/handoff_release_1_3_133mhz``).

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
     - ``make r20-picture``, ``make r20-classes``
   * - Half period at 6.510 ns and third budget set, with their tables
       against the flat slack per port and context
     - ``constraints/dpd_path_budget3.sdc``,
       ``doc/budgets_third_derivation.rst``, ``doc/budgets_third.rst``
     - ``make r20-budget-derive``, ``make r20-budget-table``
   * - Layout of both levels at 6.510 ns
     - ``flow/release_2_0.mk``
     - ``make r20-path``, ``make r20-top``
   * - Sign-off configurations of release 2.0
     - ``signoff/dpd_path_2_0.toml``, ``signoff/dpd_top_2_0.toml``, with
       ``signoff/*.grade_153.toml`` and the 153.6 MHz limits
     - ``make signoff`` (until release 2.1)
   * - Flat timing, decks, port load, own checks and spare check
     - ``flow/release_2_0.mk``
     - ``make r20-flat``, ``make r20-decks``, ``make r20-port-load``,
       ``make r20-own-checks``, ``make r20-spares``
   * - Hand-off views of release 2.0
     - ``build/handoff`` until release 2.1, ``build/handoff_release_2_0``
       since
     - ``make handoff-release-2.0``, also run by ``make signoff-releases``
       since release 2.1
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
  each partition, 195 at the top). Neither sign-off target needed ``make
  path-eco`` or ``make top-eco`` for it.
- The partition's worst paths keep +0.370 to +0.443 ns at 6.510 ns (the
  rotation's partial products, the synchronous clear of the SRAM enables
  under its budget, the quantizer), so a faster grade needs RTL changes.
  Below about 6.0 ns the SRAM read path binds (run 029, What limits the
  next grade).
- The partitions' clock arrival against the top's rests on one buffer at
  each partition clock pin, fitted to this layout; the own check holds every
  build to 2% of the period.
- The placed design has 101,461 cells against the 82,000 planned. The clock
  trees, repair buffers, ties, diodes and spare cells make the difference.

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
     - 41 model checks and all 111 runs pass; sign-off's gate simulation
       runs the bench on the final netlists of both levels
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
commit (run 027). Release 1.3 stays the 133 MHz grade beside release 2.0.

Release 1.3 closed the clip flag of each path and the top's malformed-beat
flag in the RTL, the interface document, the model, the vector cases and
both testbenches, as patches on release 1.1's sources. Its patch script
finds the changed and new registers, writes their logic over the routed
design's nets, maps it onto the spare types alone and gives each gate the
nearest free spare of its type, with its table and a self-test. Its
metal-only ECO stage routes the touched nets alone with every other net
held, and compares every net by layer with the start. Both levels were
signed off with frozen tables on release 1.2's layouts. The spare check
covers the spares in use and the reach of the free clusters, with its
self-test. The bench ran on the final netlists with both cross-runs, and
the flat timing, decks, own checks and hand-off views of release 1.3 were
built, with ``make signoff`` for release 1.3 and ``make signoff-releases``
for releases 1.0, 1.1 and 1.2.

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
  compares the layers listed there with the start and fails on any change
  to them. The layers that the ECO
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

Release 1.2 closed the spare-cell clusters in both levels. They are placed
after the first global placement, tied, fixed and kept through repair and
the clock tree, with the spare flops in the scan chains on the free clock.
The spare check counts each type and measures the distance from every
register to a complete cluster, and its self-test runs in CI. Both levels'
sign-off, flat timing, decks, own checks and hand-off views of release 1.2
were built.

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
- The flat timing runs in the router's timer, which reads 0.114 ns less
  setup slack than sign-off at the top's bus outputs, since it takes the
  output budget's reference pin at its early clock arrival. Its worst hold
  path in releases 1.2 and 1.3 is a passing-bus input of the west slice, at
  +0.027 ns where the top's sign-off reads +0.038 ns for the same path.
- The placed design has 98,258 cells in releases 1.2 and 1.3 against the
  82,000 planned. The clock trees, repair buffers, ties, diodes and spare
  cells make the difference.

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

Release 1.1 closed the symmetric clamp in the RTL, the model, the vector
cases and both testbenches, as patches that make applies to a copy of the
sources, and the functional ECO stage on the routed partition with a patch
script that finds the changed registers and copies their cones. The ECO
stages repair hold at failing endpoints only, which took 86 hold cells in
the self-test where 454 were added before. The partition's sign-off has its
frozen table and goals, and the top's sign-off with the patched partition
has no frozen table, since the top has no ECO. The flat timing, decks, own
checks and hand-off views of release 1.1, the cross-runs of both
testbenches, and the outputs' slack at 10 and 100 fF in the integration
notes were built.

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
     - ``make path-clamp-eco`` builds release 1.1's partition from release
       1.0's
   * - Testbench runs and cross-runs of release 1.1
     - ``eco/``
     - ``make r11-tests`` runs release 1.1's testbench and both cross-runs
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

The RTL in ``rtl/`` is frozen at commit 3d66081, and releases 1.1 and 1.3
change it by the patches in ``eco/``, which make applies to copies. The
partition outline is fixed at 1,249.92 x 771.12 um, from the routed area of
the frozen RTL at 53% utilization (the specification, Floorplan and RTL
freeze). Release 1.0 closed both levels signed off with the goals, flat
timing, constant nets without buffer trees, and the strict antenna run
across the partition edges with a diode at each top input. The static drop
is judged at the strap ends that the chip can reach, and the metal density
is measured with no window over a maximum. The hand-off set of both levels
holds the flat timing reports, and the ECO stage is scripted with its
self-test.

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
  spoiled copy of the partition only (``make eco-selftest``). Both levels
  close at detailed routing with no violation left, so the released layouts
  never went through it.
- The locked limits give the cell counts as 36,000 for the partition and
  20,000 for the top, twice the specification's estimates (18,000 and
  10,000). Nothing fails on it.
