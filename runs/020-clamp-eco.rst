020: Release 1.1, the symmetric clamp as an ECO
===============================================

Release 1.1 moves the tap sum's lower clamp from -32768 to -32767. The run
built it from the routed databases of release 1.0 (run 019, commit 3c064c7)
in the same build folder, with the flow at commit 27e6c75, and signed off
both releases' configurations.

What the ECO stage did
----------------------

Synthesis of the patched RTL gave 18,866 cells, against 18,929 for release
1.0, with every gate and net renumbered. The patch script compared the next
state of all 2,624 registers of both netlists on 8,192 random patterns and
found two that changed:

.. code-block:: text

   eco_cones: 2 registers changed
   eco_cones: register                              new cone  old cone
   eco_cones: u_sum.out_i[0]$_DFF_PN0_                     14        11
   eco_cones: u_sum.out_q[0]$_DFF_PN0_                     17        12
   eco_cones: patch adds 30 cells (30 gates, 0 ties) and reconnects 2 data pins
   eco_cones: 22 gates in the old cones, 2 of them left dead: _29613_ _16522_

Only bit 0 of each lane changes, since -32768 and -32767 differ there
alone, and the script found exactly that. The layout stage put the 30 cells
next to their loads and drivers, legalized them with every other cell
locked, swept the 2 dead gates, took the wires off the 51 nets that touch a
changed pin, and routed them again with no router or antenna violation. It
removed 36 fill cells and added 35. Every step took under a second. No
timing repair was needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 019)
     - Release 1.1
   * - Partition setup at slow / hold at fast, sign-off
     - +0.6436 / +0.0937 ns
     - +0.6435 / +0.0937 ns
   * - Setup / hold slack at ``u_sum.out_i[0]/D``, flow
     - +5.067 / +0.293 ns
     - +5.214 / +0.256 ns
   * - Setup / hold slack at ``u_sum.out_q[0]/D``, flow
     - +5.282 / +0.255 ns
     - +5.175 / +0.258 ns
   * - Placed cells, partition
     - 21,722
     - 21,750
   * - Cell area, partition
     - 357,702 um2
     - 357,974 um2
   * - Wire length, partition
     - 960,335 um
     - 961,179 um
   * - Power, partition
     - 23.19 mW
     - 23.20 mW
   * - Static drop, partition
     - 0.065%
     - 0.065%
   * - Top setup at slow / hold at fast, sign-off
     - +2.043 / +0.046 ns
     - +2.043 / +0.046 ns
   * - Flat setup at slow / hold at fast, four contexts
     - +0.643 / +0.043 ns
     - +0.643 / +0.043 ns
   * - Clock insertion, slow / fast
     - 1.449 to 2.020 / 0.657 to 0.873 ns
     - the same

Sign-off
--------

The partition's release 1.1 configuration compares the layout with release
1.0's routed DEF and the netlist with the new synthesis:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 2 changes
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS dpd_path_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen figures were cells_added 30, cells_removed 2, cells_resized 0,
cells_moved 0 and nets_rerouted 150, against goals of 60, 4, 0, 0 and 300
(twice the estimates). The router changed about 100 neighbouring nets
beyond the 51 that the stage unrouted. Fill cells count in none of the
figures.

At the top, every check passed but two:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   OPEN  goals        7 of 12 items passed
           error cells_added: this run measured no figure cells_added

The top's release 1.1 DEF is a copy of release 1.0's, as the change asks, and
the sign-off command refuses a start that is byte-identical to the final
layout, so it measures none of the frozen figures. Both stand in
``signoff/pending`` as a fault of the command. ``make r11-top-unchanged``
compares the top's DEF, netlist and parasitics with release 1.0's byte for
byte, passed, and was seen to fail on a copy with one partition moved by
270 um. The top's ``levels`` check read the partition's passing release 1.1
run. Both release 1.1 configurations were run once with ``--record``.

Release 1.1's strict antenna deck found no marker at either level, its
density deck no window over a maximum, and its own checks (scan shift,
four-state reset, constant nets, targets) passed on the patched partition.
``make handoff`` collected 58 files of release 1.1, and
``make handoff-release-1.0`` rebuilt release 1.0's set, identical to run
019's file for file but for the README's title.

Testbench cross-runs
--------------------

.. list-table::
   :header-rows: 1

   * - Testbench on RTL
     - Result
   * - Release 1.1 on release 1.1
     - 27 model checks and 100 runs pass
   * - Release 1.1 on release 1.0
     - 67 of 100 runs fail, each mismatch a lane of 8000 where 8001 is
       expected; the clamp run fails at exactly its 8 lines whose sums scale
       to -32769 or -32768, and the partition bench at its directed cases
   * - Release 1.0 on release 1.1
     - 56 of 89 runs fail, each mismatch a lane of 8001 where 8000 is
       expected

The release 1.0 cases expect -32768 in 2,035 output values (873 in
workload, 443 in config_mix, 719 in reset_traffic), so its testbench did
reach the lower clamp. Only load_reset and the bus runs, which send no
samples that saturate, pass both ways.

What failed on the way
----------------------

- The first frozen run had no ``except`` and failed on the two swept gates
  alone. They are now listed with their reason.
- Sign-off's bench first read release 1.0's vector cases, because it runs
  from the project's root and the testbench opens ``tests/cases``. The
  design files of release 1.1 now give every run ``+cases=`` with the
  patched tree's cases; the clamp run, whose files exist only there, showed
  the fault.
- In the ECO stage's self-test, hold repair on the failing endpoints under
  the SDC's own uncertainty left three SRAM inputs at +0.001 ns in the flow,
  which sign-off read as -0.027 ns. Failing endpoints are now judged with the
  0.1 ns larger uncertainty that the level's repair uses at the SRAM clock
  pins. The self-test now adds 86 hold cells for 39 failing endpoints, where
  the earlier stage padded every endpoint under its margin with 454.
- With fill left in place, that hold repair found no free site and added
  nothing, so the stage removes the fill and puts it back after.

Not run: DRC and LVS of the ECO stage's self-test result, and the stage's
timing repair rounds on the clamp change, which needed none.
