047: Release 3.1 as a metal-only ECO on release 3.0
===================================================

Release 3.1 adds the partition's overrange flag and the top's burst-complete
flag to release 3.0 by rewiring its routed layouts of both levels onto their
spare cells. The RTL patch (``eco/rtl_3_1.patch``) was synthesized on release
3.0's constraints (``make r31-synth``), the changed cones were found against
release 3.0's routed netlists and mapped onto the spare mix (``make
r31-patches``), and each level was routed in metal alone on release 3.0's
database (``make r31-layout``). No cell was added, removed, resized or moved,
and both levels signed off. This record covers the working build.

Spare mapping
-------------

The patch script takes three new options for this release, and release 1.3's
patches come out of it byte for byte as before.

* ``--root-targets``: the ten request-ring registers whose header bit 23 now
  carries the flag take one new next state, and their data pins hang on
  ``_06904_`` and on its repair buffer ``rebuffer5813``, which loads nothing
  else. The patch drives that root from one spare and takes the old driver
  ``_13552_`` off it (a ``disconnect`` record), so that no ring register is
  rewired and the repair buffer keeps its place.
* ``--open-gate gate_spare_clock``: the new flops stay on the spares' gated
  branch of the clock tree. The patch moves the gate's ``GATE`` pin from
  ``reset_for_spares`` to the nearest spare tie-high with a load to spare, and
  the patch check takes the gate for a buffer only where ``GATE`` ends on a
  tie-high. The tree keeps its cells and sinks.
* ``--cluster-mix``, ``--reach-limit 300``: the cone is mapped again and again
  with the spare types' areas weighted, and once split on each of its leaves,
  and each mapping is packed onto the mix, where a gate may stand on another
  spare type with inputs joined (a NOR2 with both inputs on the flag as an
  inverter, a MUX2 with its select on one input as an AND2). The kept mapping
  fits one cluster at each level. Each cluster is then judged by its wire to
  the nets that the logic joins and by the reach from every register to a
  complete free cluster after the change, before anything is routed.

A pin joins only a routed net with a load to spare under the kit's fanout
limit of 8 (``--max-fanout 8``). The first top layout, without it, hung the
read select on ``rebuffer8130/Y`` as its ninth load, which the stage's own
report showed (``fanout 1``); the patch now takes ``_13504_/Y``, which carries
the same value.

Partition (``build/release_3_1/spare_path/patch.log``): changed register
``u_memory.rb_data[13]``, new register ``u_memory.overrange_flag``; 8 new nets,
30 reconnected pins, 9 spares, all in cluster c10.

.. code-block:: text

   spare                                function                 nets joined (distance to the nearest pin, um)
   spare_c10_a21oi_0                    sg13g2_a21oi_1           A1 pin _44843_ Y 200.9, A2 pin spare_c10_sdfrbpq_1 Q 10.0, B1 eco31_n0 6.7, Y eco31_n1 1.4
   spare_c10_inv_1                      sg13g2_inv_1             A eco31_n1 1.4, Y eco31_n2 11.5
   spare_c10_mux2_0                     sg13g2_mux2_1            A0 pin u_delay.g_address_history\[2\].address_value\[4\]$_DFF_P_ Q 173.3, A1 ...address_value\[5\]$_DFF_P_ Q 179.5, S ...address_value\[4\]$_DFF_P_ Q 173.3, X eco31_n3 17.3
   spare_c10_nand2_0                    sg13g2_nand2_1           A ...address_value\[7\]$_DFF_P_ Q 183.7, B ...address_value\[6\]$_DFF_P_ Q 173.5, Y eco31_n4 3.8
   spare_c10_nand2_1                    sg13g2_nand2_1           A eco31_n3 17.3, B pin u_delay.g_address_history\[2\].entry_value$_DFF_PN0_ Q 371.2, Y eco31_n5 1.9
   spare_c10_nor2_0                     sg13g2_nor2_1            A eco31_n5 1.9, B eco31_n4 3.8, Y eco31_n0 6.7
   spare_c10_nor2_1                     sg13g2_nor2_1            A pin spare_c10_sdfrbpq_1 Q 14.8, B pin spare_c10_sdfrbpq_1 Q 14.8, Y eco31_n6 7.2
   spare_c10_o21ai_0                    sg13g2_o21ai_1           A1 pin _44843_ Y 198.5, A2 eco31_n6 7.2, B1 pin _44890_ Y 415.7, Y eco31_n7 437.3
   spare_c10_sdfrbpq_1                  register u_memory.overrange_flag$_DFF_PN0_ D eco31_n2 11.5, RESET_B pin rebuffer4779 X 60.8
   gate_spare_clock                     clock gate, opened       GATE pin spare_c07_tiehi_0 L_HI 43.4
   spare_eco: reach before the change: 24 complete free clusters, farthest register u_memory.g_tap[1].word[28]$_DFF_P_ at 148.4 um from cluster c23
   spare_eco: reach after the change: 23 complete free clusters, farthest register g_term[2].u_term.term_q[11]$_DFF_P_ at 184.3 um from cluster c16, limit 300 um  ok

The set term of the flag reads the tap-2 history entry
(``u_delay.g_address_history[2]``), so the cluster lies next to it, and the
readback bit's new driver reaches ``u_memory.rb_data[13]`` over 437 um.

Top (``build/release_3_1/spare_top/patch.log``): the ten ring registers
``u_config_decoder.g_request_ring[0..9].entry_data[23]`` through the root
``_06904_``, new register ``u_config_decoder.burst_done_flag``; 3 new nets,
17 reconnected pins, one disconnected, 5 spares, all in cluster c14.

.. code-block:: text

   spare_eco: 10 registers take one new next state from the root _06904_, driven by _13552_ Y, through 1 buffers
   spare                                function                 nets joined (distance to the nearest pin, um)
   spare_c14_mux2_0                     sg13g2_mux2_1            A0 pin u_input_stage.beat_data\[23\]$_DFF_P_ Q 353.8, A1 pin spare_c14_sdfrbpq_1 Q 6.2, S pin _13504_ Y 41.5, X _06904_ 307.2
   spare_c14_nand2_0                    sg13g2_nand2_1           A pin spare_c14_sdfrbpq_1 Q 20.6, B pin spare_c14_sdfrbpq_1 Q 20.6, Y eco31_n0 13.0
   spare_c14_nand2_1                    sg13g2_nand2_1           A pin _07648_ Y 304.7, B pin _13863_ Y 262.9, Y eco31_n1 11.0
   spare_c14_o21ai_0                    sg13g2_o21ai_1           A1 pin _13857_ Y 189.4, A2 eco31_n0 13.0, B1 eco31_n1 11.0, Y eco31_n2 7.6
   spare_c14_sdfrbpq_1                  register u_config_decoder.burst_done_flag$_DFF_PP0_ D eco31_n2 7.6, RESET_B pin load_slew8874 X 82.0
   gate_spare_clock                     clock gate, opened       GATE pin spare_c18_tiehi_0 L_HI 178.0
   spare_eco: reach before the change: 19 complete free clusters, farthest register u_axi_slice_west.w_skid[58]$_DFF_P_ at 181.4 um from cluster c09
   spare_eco: reach after the change: 18 complete free clusters, farthest register u_config_decoder.g_path[2].held_select[2]$_DFF_P_ at 281.6 um from cluster c05, limit 300 um  ok

The multiplexer gives the root the flag in a read header and
``beat_data[23]`` otherwise. Of the clusters whose removal keeps the reach
within 300 um, c14 has the least wire to the nets joined (1,490 um against
1,605 um for c05). The reach after the change, 281.6 um, leaves 18 um of the
limit at the top.

The patch check simulated each patched netlist against the new one on 8,192
patterns, and ``make r31-patch-selftest`` saw it fail on an input moved to
another net, on the readback register's data pin left on its old net, on the
old root driver left in place (two drivers on ``_06904_``) and on the spares'
gate left on its reset enable at both levels, and saw the cluster choice fail
on a reach limit of 150 um (best 184.3 um).

Routing
-------

The stage routed the touched nets on Metal2 to Metal5 with no router,
antenna or open fault, and left every other net and section as in release
3.0 (``scripts/compare_routing.py`` in ``build/release_3_1/r31_layout.log``):

.. code-block:: text

   compare: 24 nets rerouted: _22274_ _22321_ _22322_ eco31_n0 ... eco31_n7 net4775 reset_for_spares scan_2_589 spare_c07_hi_0 spare_c10_hi_0 spare_c10_lo_0 spare_c10_lo_1 spare_c10_lo_2 u_delay.g_address_history\[2\].address_value\[4\] ... \[7\] u_delay.g_address_history\[2\].entry_value
   compare: 17 nets rerouted: _01000_ _06856_ _06904_ _07209_ _07215_ eco31_n0 eco31_n1 eco31_n2 net8794 reset_for_spares scan_18_733 spare_c14_hi_0 spare_c14_lo_0 spare_c14_lo_1 spare_c14_lo_2 spare_c18_hi_0 u_input_stage.beat_data\[23\]
   compare: every other net and section is as in the start

.. list-table:: Wire and via segments against release 3.0 (removed / added)
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - Via1, Via2, Via3, Via4
     - 25/30, 13/31, 2/20, 2/9
     - 15/17, 12/18, 0/18, 0/26
   * - Metal2, Metal3, Metal4, Metal5
     - 27/54, 14/44, 5/27, 4/10
     - 15/26, 16/33, 1/41, 0/21

Metal1 counts as changed through the landings of new Via1 cuts on cell pins.
Each stage took about 15 s on four threads. The configurations hold the
rerouted nets to these counts (24 and 17).

Sign-off
--------

Both configurations' lock check passed. While release 3.1's testbench patch
was still missing, the groups that need no testbench ran on the final
layouts, one level at a time with ``-j 8``. They all passed but power and
drop, where the workload ran release 3.0's testbench on the new design and
failed on the burst-complete flag, as it must:

.. code-block:: text

   BENCH FAIL cycle 3262 (24533000): output: got valid 1 config 1 data 40800000ffb006fa2072ff20010417ff,
   expected valid 1 config 1 data 40000000ffb006fa2072ff20010417ff ... read header 40000000

Once the testbench patch was in the tree, the first whole run of the
partition failed the design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/runs: 15 runs (at most 12)

The design files had taken release 3.0's twelve runs and added the flags
run at seeds 1 and 2 and the replay of the flags case. They now hold twelve:
release 3.0's list without the second ``resets`` seed and the replay of
``burst``, whose full set the flags run loads and reads back too, and with
``+test=flags +seed=1`` and the replay of ``flags``. ``make r31-test`` still
runs every run. Both levels then signed off with ``--record``, which wrote
their rows to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dpd_path_3_1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top_3_1: 31 passed; not applicable: rebuilt, faults, record

The partition took 12 minutes and the top 18, of which DRC took 1,076 s.
The frozen check found no change in base layers, placement, clock tree,
ports, pins, pin order, outline or the top metals at either level, with
cells added, removed, resized and moved all 0 and 24 and 17 nets rerouted.
Equivalence with the resynthesized patched RTL proved every item at both
levels, the opened clock gate included, and gate simulation passed every
run on both final netlists from three random starts and from all ones.

The mutant draws follow the RTL's text, so release 3.1 draws anew. The
partition caught 29 of 30 and 20 of 20 control mutants, the top 29 of 30
and 19 of 20. The top's survivors are ``u_config_decoder.header_valid`` and
``u_path_a1.u_delay.g_address_history[1].entry_value``, each with its reset
removed; the second is new to this draw and is a control mutant.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 043)
     - Release 3.1
   * - Partition power on the workload
     - 21.595 mW
     - 22.251 mW
   * - of which the 48 spare flops, their clock branch, the gate and its inverter
     - 0.012, 0.001, 0.002 mW
     - 0.287, 0.374, 0.005 mW
   * - Top power on the workload (four partitions included)
     - 103.600 mW
     - 106.778 mW
   * - of the top's own cells: the 38 spare flops, their clock branch, the gate and its inverter
     - 0.002, 0.000, 0.002 mW
     - 0.217, 0.329, 0.006 mW
   * - Static drop, partition and top (worse rail)
     - 0.052%, 0.456%
     - 0.053%, 0.464%
   * - Timed endpoints, partition and top
     - 13,284, 20,641
     - 13,286, 20,644
   * - Wire length, partition and top
     - 1,386,373 um, 2,419,813 um
     - 1,387,750 um, 2,421,516 um
   * - Spares free, partition and top
     - 312, 247
     - 303, 242
   * - Register to nearest complete (free) cluster, partition and top
     - 148.4 um, 181.4 um
     - 184.3 um, 281.6 um

Clocking the spare flops in every cycle costs 0.66 mW a partition and 0.55
mW at the top, 3.2 mW for the chip with its four partitions, about three
times the estimate of the plan, because the spares' clock branch, which
toggled only in reset and scan shift, now toggles with the clock as well.
The sign-off's instance power (``power/instances.tsv`` in each sign-off
folder) gives these shares.

Timing
------

Read from the sign-off runs' netlists, parasitics and constraints with
``report_checks`` (slow corner for setup, fast for hold, mode ``func``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Partition setup / hold, sign-off
     - +0.370 / +0.087 ns
     - +0.445 / +0.087 ns
   * - Top setup / hold, sign-off
     - +1.546 / +0.040 ns
     - +1.464 / +0.040 ns
   * - Overrange flag: D setup / hold
     - spare, not in use
     - +4.90 / +0.28 ns
   * - Overrange flag: from Q, setup / hold
     - spare, not in use
     - +5.05 / +0.20 ns
   * - ``u_memory.rb_data[13]`` D, setup / hold
     - +3.00 / +0.76 ns
     - +2.22 / +0.44 ns
   * - Burst-complete flag: D setup / hold
     - spare, not in use
     - +1.51 / +0.28 ns
   * - Ring registers' bit 23 through ``_06904_``, setup / hold
     - +2.80 / +0.34 ns
     - +3.21 / +0.46 ns
   * - Scan neighbour's hold (next flop's SCD), partition / top
     - +0.17 / +0.23 ns
     - +0.20 / +0.27 ns
   * - Worst path through the tapped reset net, partition / top
     - +0.82 / +3.48 ns
     - +0.80 / +3.47 ns

Release 3.0's worst partition path was the spares' gate enable
(``rst_n`` to ``gate_spare_clock/GATE``, +0.370 ns), which the tie-high
removes; the partition's worst path is now the pointer gate's enable, +0.445
ns, 17 ps less than in release 3.0 through the reset tap. The reset tap
cost 0.02 ns in the partition and 0.01 ns at the top, against 0.134 ns in
release 1.3. At the top, ``_13863_`` (``sg13g2_nor3_1``) now also drives the
flag's NAND2 263 um away, with a slew of 1.39 ns at the slow corner, which
makes the top's worst path ``beat_data[96]`` to ``burst_running`` (+1.464
ns). It is within the slew limits (the electrical group passed), and was
left as it is.

Clock arrival at the slow corner, from the spares' branch and the register
tree: the overrange flag 1.573 ns against 1.592 at ``rb_data[13]``, 1.495 and
1.509 at the history registers that set it; the burst-complete flag 2.327 ns
against 2.347 at the ring registers and 2.263 at ``beat_data[23]``.

Flat timing and own checks
--------------------------

``make r31-flat`` timed the chip flat in four contexts from the sign-off
runs' netlists and parasitics (``build/release_3_1/flat``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release 3.0 (run 043)
     - Release 3.1
   * - func, slow: setup / hold
     - +0.4975 / +0.2372 ns
     - +0.5022 / +0.2374 ns
   * - func, fast: setup / hold
     - +2.8635 / +0.0402 ns
     - +2.8631 / +0.0401 ns
   * - shift, slow: setup / hold
     - +28.5524 / +0.2372 ns
     - +28.5733 / +0.2374 ns
   * - shift, fast: setup / hold
     - +30.6590 / +0.0402 ns
     - +30.6460 / +0.0401 ns
   * - Partitions' mean clock arrival against the top's, slow
     - +72 to +88 ps
     - +73 to +89 ps

``make r31-own-checks`` passed: scan shift through every chain and the reset
simulation of both final netlists, the constant nets, the targets on the
flat runs, the spare check in its in-use mode against release 3.0's DEFs,
and the self-tests of the spare check and of the patch script:

.. code-block:: text

   check_spares: PASS dpd_path: 24 complete clusters, 23 of them free, 312 spares (1.04%), 9 in use, farthest register 184.3 um from a complete free cluster
   check_spares: PASS dpd_top: 19 complete clusters, 18 of them free, 247 spares (1.30%), 5 in use, farthest register 281.6 um from a complete free cluster

``make r31-port-load`` timed the outputs at 10 and 100 fF
(``build/release_3_1/port_load``).

Tests
-----

``make r31-test`` ran the model checks in the release tree (150 passed) and
every run of the testbench on the patched RTL at eleven seeds (209 passed, 0
failed, 5.6 minutes). ``make r31-bench-4state-all`` ran each run in four
states at seeds 1 to 3: 42 passed, 0 failed
(``build/release_3_1/bench_4state/all.log``).

Cross-runs
----------

``make r31-cross`` ran each release's testbench on the other's final
netlists, every run of the bench script once at its listed seed, four at a
time, in 20 s. Release 3.1's bench fails on release 3.0's netlists only in
bits 13 and 119, and release 3.0's bench on release 3.1's only there too
(``build/release_3_1_tests``):

.. list-table::
   :header-rows: 1

   * - Cross-run
     - Runs failed
     - Lines in bit 13 only, bit 119 only, both
     - Other bits
   * - Release 3.1's bench on release 3.0's netlists, error limit lifted
     - 17 of 19
     - 258, 981, 166
     - 0
   * - Release 3.0's bench on release 3.1's netlists
     - 14 of 16
     - 55, 114, 15
     - 0

The replayed cases fail on exactly the lines that release 3.0's model
predicts (burst 14, flags 289, workload 5, burst_reset 0). Of release 3.0's
bench's bit-13 lines, 17 are unknown values in threshold reads of thresholds
never written (the ``bus`` runs), and five follow-on checks tie back to a
bit-119 line. The judge's self-test saw both spoiled logs fail. As controls,
release 3.1's bench passed 19 of 19 runs on release 3.1's netlists and
release 3.0's bench 16 of 16 on release 3.0's.

Open rows tried again
---------------------

The sign-off's power run of release 3.0's partition, run again with version
1.6d (``build/signoff/retry_power_3_0``), counts the same 3.39 mW for the
three SRAMs, and release 3.1's partition counts the same. The mutant check of
release 1.0's top, which could not start one bench script in run 045, passed
run alone in 224 s (``build/signoff/retry_mutants_top``). Both rows stay in
``tb/pending``.

Not run
-------

The top's control mutant on the reset of
``g_address_history[1].entry_value`` survives, and no input within the
specification can show it: the valid bit loads the reset slot valid of 0 at
the first clock edge of any legal reset, and nothing reads it before that
edge (``tb/pending``). The timing figures of the new flops and their
neighbours were read with the layout tool's timer from the sign-off runs'
files, not by the sign-off command, which judges them only among all paths.
``make signoff-releases`` with release 3.0's new lane was not run.
