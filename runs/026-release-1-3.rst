026 and 027: Release 1.3 from clean checkouts
=============================================

Both sign-off targets ran side by side from empty build folders, each in its
own clean checkout of commit 56e4f54, on the machine's 15 cores with the
layout steps at their pinned thread counts (8 for the partition, 4 for the
top and for the metal-only ECO stage). Run 026 is ``make signoff`` (release
1.3, with release 1.2's layouts rebuilt as its start), run 027 is ``make
signoff-releases`` (releases 1.0, 1.1 and 1.2). CI ran beside them in a
third clean checkout. The build folders of the earlier records (runs 023 to
025) did not survive, so the layouts are compared here with each other and
with the sign-off figures recorded in ``runs/signoff.csv``, and their
SHA-256 checksums are listed below so that later runs can be compared byte
for byte.

The checkouts had no lock folder beside them, so the sign-off command
reported its lock check as not applicable there. The lock check of all eight
configurations ran separately in the working checkout
(``signoff run ... --only lock``) and passed.

Run 026: release 1.3
--------------------

.. code-block:: text

   SIGNOFF PASS dpd_path_1_3: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_1_3: 31 passed; not applicable: lock, rebuilt, faults
   antenna-strict: PASS
   density: PASS
   flat timing: worst setup slack 0.7819 ns, worst hold slack 0.2012 ns     (func, slow)
   flat timing: worst setup slack 2.8963 ns, worst hold slack 0.0274 ns     (func, fast)
   flat timing: worst setup slack 28.7829 ns, worst hold slack 0.2012 ns    (shift, slow)
   flat timing: worst setup slack 30.7544 ns, worst hold slack 0.0274 ns    (shift, fast)
   own checks: all passed
   check_spares: PASS dpd_path: 24 complete clusters, 21 of them free, 312 spares (1.41%), 10 in use, farthest register 272.2 um from a complete free cluster
   check_spares: PASS dpd_top: 14 complete clusters, 12 of them free, 182 spares (1.87%), 10 in use, farthest register 294.4 um from a complete free cluster
   check_spares selftest: every bad input failed as expected
   spare_eco selftest: PASS, every spoiled patch fails the check
   r13-test: 41 model checks passed; testbench 111 passed, 0 failed
   r13-cross-new-bench: testbench FAILED in 7 of 11 runs, every mismatch a flag bit
   r13-cross-old-bench: testbench FAILED in 6 of 10 runs, every mismatch a flag bit, and 10 scan_out checks of a netlist
   r13-cross-judge selftest: the spoiled log failed as expected
   handoff: 58 files in build/handoff
   make signoff: PASS

It took 58.4 minutes, release 1.2's layouts included (about 3 minutes of
it). Release 1.2's final DEF, netlist, SPEF and GDS of both levels and the
partition's three timing views are byte-identical to those of run 027, built
from the other checkout. Release 1.3's sign-off figures equal those recorded
with ``--record`` at commit 3a14b47 in every digit of ``runs/signoff.csv``.

Excerpts of the sign-off reports:

.. code-block:: text

   dpd_path_1_3
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  electrical   19 of 19 items passed, 152 s
   PASS  slack        42 of 42 items passed, 152 s
   PASS  frozen       11 of 11 items passed, 219 s
   PASS  routing      6 of 6 items passed, 366 s
   PASS  gatesim      20 of 20 items passed, 368 s
   PASS  mutants      2 of 2 items passed, 368 s
   PASS  rtl          7 of 7 items passed, 410 s
   PASS  lvs          10 of 10 items passed, 465 s
   PASS  ir           2 of 2 items passed, 480 s
   PASS  drc          3 of 3 items passed, 725 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: setup_slack_ns=0.46371 hold_slack_ns=0.10611 cell_area_um2=3.6543e+05 power_mw=23.891 synth_cells=18962

   dpd_top_1_3
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  slack        45 of 45 items passed, 68 s
   PASS  frozen       11 of 11 items passed, 96 s
   PASS  gatesim      20 of 20 items passed, 229 s
   PASS  rtl          6 of 6 items passed, 271 s
   PASS  ir           2 of 2 items passed, 318 s
   PASS  mutants      2 of 2 items passed, 330 s
   PASS  lvs          10 of 10 items passed, 393 s
   PASS  drc          3 of 3 items passed, 1035 s
   PASS  goals        12 of 12 items passed, 0 s
   figures: setup_slack_ns=1.6999 hold_slack_ns=0.038428 cell_area_um2=2.7173e+05 power_mw=114.45 synth_cells=4531

The frozen check of each level, against release 1.2's routed DEF of that
level (``report.json``):

.. code-block:: text

   item              dpd_path_1_3   dpd_top_1_3
   base_layers       0 changes      0 changes
   placement         0 changes      0 changes
   clock_tree        0 changes      0 changes
   ports             0 changes      0 changes
   pins              0 changes      0 changes
   pin_order         0 changes      0 changes
   outline           0 changes      0 changes
   layer/TopVia1     0 changes      0 changes
   layer/TopMetal1   0 changes      0 changes
   layer/TopVia2     0 changes      0 changes
   layer/TopMetal2   0 changes      0 changes
   cells_added       0 (at most 0)  0 (at most 0)
   cells_removed     0 (at most 0)  0 (at most 0)
   cells_resized     0 (at most 0)  0 (at most 0)
   cells_moved       0 (at most 0)  0 (at most 0)
   nets_rerouted     26 (at most 26)  22 (at most 22)

Equivalence against the resynthesized patched RTL: in the partition 2,625
of 2,625 registers' next states, 134 outputs and 436 macro inputs proved; at
the top 3,436 registers, 272 outputs and 680 macro inputs (both with
``scan_en`` at 0 and the scan outputs left out).

Spare assignment
----------------

The patch script's tables (``build/release_1_3/spare_path/patch.log`` and
``spare_top/patch.log``). Each joined net is given with the distance from
the spare's pin to the nearest pin of that net; ``pin X Y`` is a net of the
routed design, named by its driver, and ``eco13_n*`` a new net.

Partition: changed register ``u_memory.rb_data[12]``, new register
``u_memory.clip_flag``; 9 new nets, 31 reconnected pins, 10 spares.

.. code-block:: text

   spare                                function                 nets joined (distance to the nearest pin, um)
   spare_c03_o21ai_0                    sg13g2_o21ai_1           A1 eco13_n0 196.3, A2 eco13_n1 203.5, B1 pin u_sum.sum_valid$_DFF_PN0_ Q 202.4, Y eco13_n2 155.0
   spare_c04_inv_0                      sg13g2_inv_1             A eco13_n3 359.5, Y eco13_n4 199.1
   spare_c04_inv_1                      sg13g2_inv_1             A eco13_n5 3.8, Y eco13_n1 203.5
   spare_c04_nand2_1                    sg13g2_nand2_1           A eco13_n6 3.8, B pin _29075_ Y 99.1, Y eco13_n0 196.3
   spare_c04_nor2_1                     sg13g2_nor2_1            A pin _16428_ Y 100.7, B pin _29078_ Y 51.4, Y eco13_n6 3.8
   spare_c04_o21ai_0                    sg13g2_o21ai_1           A1 pin _16420_ Y 87.7, A2 pin _16425_ X 118.5, B1 pin u_sum.sum_q\[30\]$_DFF_P_ Q 42.6, Y eco13_n5 3.8
   spare_c09_a21oi_0                    sg13g2_a21oi_1           A1 pin spare_c09_sdfrbpq_1 Q 10.0, A2 pin _32125_ Y 206.0, B1 pin _32157_ Y 226.0, Y eco13_n3 359.5
   spare_c09_inv_1                      sg13g2_inv_1             A pin spare_c09_sdfrbpq_1 Q 11.5, Y eco13_n7 3.8
   spare_c09_o21ai_0                    sg13g2_o21ai_1           A1 pin _32125_ Y 208.4, A2 eco13_n7 3.8, B1 eco13_n2 155.0, Y eco13_n8 7.6
   spare_c09_sdfrbpq_1                  register u_memory.clip_flag$_DFF_PN0_ D eco13_n8 7.6, RESET_B pin rebuffer2821 X 196.0

Top: changed register ``u_config_decoder.g_request_line[2].stage_data[24]``
(the read header's bit 24, which becomes bit 120 of the readback beat), new
register ``u_config_decoder.malformed_flag``; 9 new nets, 30 reconnected
pins, 10 spares.

.. code-block:: text

   spare                                function                 nets joined (distance to the nearest pin, um)
   spare_c03_a21oi_0                    sg13g2_a21oi_1           A1 eco13_n0 201.4, A2 pin u_input_stage.beat_data\[24\]$_DFF_P_ Q 321.8, B1 pin spare_c10_sdfrbpq_0 Q 199.6, Y eco13_n1 192.8
   spare_c03_inv_1                      sg13g2_inv_1             A pin _02587_ Y 267.1, Y eco13_n0 200.0
   spare_c10_a21oi_0                    sg13g2_a21oi_1           A1 eco13_n2 2.9, A2 eco13_n0 194.2, B1 eco13_n1 192.8, Y eco13_n3 252.7
   spare_c10_inv_0                      sg13g2_inv_1             A pin u_input_stage.beat_data\[24\]$_DFF_P_ Q 131.9, Y eco13_n2 2.9
   spare_c10_inv_1                      sg13g2_inv_1             A pin _01702_ Y 80.7, Y eco13_n4 3.8
   spare_c10_nand2_0                    sg13g2_nand2_1           A eco13_n5 13.0, B eco13_n6 1.9, Y eco13_n7 3.8
   spare_c10_nand2_1                    sg13g2_nand2_1           A eco13_n0 201.4, B pin spare_c10_sdfrbpq_0 Q 5.7, Y eco13_n6 1.9
   spare_c10_nor2_1                     sg13g2_nor2_1            A pin _02689_ Y 52.4, B pin _02687_ Y 86.9, Y eco13_n8 7.2
   spare_c10_o21ai_0                    sg13g2_o21ai_1           A1 pin spare_c10_sdfrbpq_0 Q 16.7, A2 eco13_n4 3.8, B1 eco13_n8 7.2, Y eco13_n5 13.0
   spare_c10_sdfrbpq_0                  register u_config_decoder.malformed_flag$_DFF_PP0_ D eco13_n7 3.8, RESET_B pin rebuffer3347 X 147.1

Routing against release 1.2
---------------------------

``scripts/compare_routing.py`` compares every net of the final DEF with
release 1.2's, by layer (counts of wire and via segments):

.. code-block:: text

   compare: 22121 nets in build/release_1_2/dpd_path/6_final.def, 22130 in build/release_1_3/dpd_path/6_final.def, 26 touched
   layer      kind     start    final  removed    added
   Via1       via      76623    76632       22       31
   Via2       via      66876    66910        6       40
   Via3       via      11300    11315        3       18
   Via4       via       4475     4489        2       16
   Metal2     wire    105701   105727       24       50
   Metal3     wire     52915    52994       11       90
   Metal4     wire     11464    11491        4       31
   Metal5     wire      3841     3854        1       14
   compare: 26 nets rerouted: _00256_ _00261_ _00264_ _12911_ _12914_ _15961_ _15993_ eco13_n0 eco13_n1 eco13_n2 eco13_n3 eco13_n4 eco13_n5 eco13_n6 eco13_n7 eco13_n8 net2817 scan_2_149 spare_c03_lo_1 spare_c04_lo_0 spare_c04_lo_1 spare_c09_hi_0 spare_c09_lo_1 spare_c09_lo_2 u_sum.sum_q\[30\] u_sum.sum_valid
   compare: layers changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   compare: every other net and section is as in the start

   compare: 8916 nets in build/release_1_2/dpd_top/6_final.def, 8925 in build/release_1_3/dpd_top/6_final.def, 22 touched
   layer      kind     start    final  removed    added
   Via1       via      32868    32875       23       30
   Via2       via      33475    33500        9       34
   Via3       via      11460    11480        0       20
   Via4       via      10756    10765        0        9
   Metal2     wire     48436    48477       22       63
   Metal3     wire     31458    31485       11       38
   Metal4     wire     15491    15528        0       37
   Metal5     wire     10515    10521        2        8
   compare: 22 nets rerouted: _00643_ _01528_ _01589_ _01628_ _01630_ eco13_n0 eco13_n1 eco13_n2 eco13_n3 eco13_n4 eco13_n5 eco13_n6 eco13_n7 eco13_n8 net3343 scan_19_352 spare_c03_lo_1 spare_c10_hi_0 spare_c10_lo_0 spare_c10_lo_1 spare_c10_lo_2 u_input_stage.beat_data\[24\]
   compare: layers changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   compare: every other net and section is as in the start

Metal1 counts as changed through the landings of the added Via1 cuts on
the cells' pins; no Metal1 wire segment was added or removed. The stage routes up to Metal5 because the wires of the tapped
nets are kept, and three of them at each level (the flag's reset net among
them) already ran on Metal5.

Beside release 1.2
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 027)
     - Release 1.3 (run 026)
   * - Setup at slow, partition
     - +0.598 ns
     - +0.464 ns
   * - Hold at fast, partition
     - +0.106 ns
     - +0.106 ns
   * - Setup at slow, top
     - +1.820 ns
     - +1.700 ns
   * - Hold at fast, top
     - +0.038 ns
     - +0.038 ns
   * - Flat setup at slow, hold at fast, four contexts
     - +0.782 ns, +0.027 ns
     - +0.782 ns, +0.027 ns
   * - Power on the workload, typical, partition and top
     - 23.887 mW, 114.42 mW
     - 23.891 mW, 114.45 mW
   * - Wire length, partition and top
     - 971,502 um, 1,650,750 um
     - 973,459 um, 1,652,450 um
   * - Static drop, partition and top (worse rail)
     - 0.057%, 0.484%
     - 0.057%, 0.484%
   * - Timed endpoints, partition and top
     - 11,588, 16,479
     - 11,592, 16,483
   * - Spares free, partition and top
     - 312, 182
     - 302, 172
   * - Register to nearest complete (free) cluster
     - 127.7 um, 167.5 um
     - 272.2 um, 294.4 um

The partition's worst setup path runs from ``rst_n`` through the reset
buffer chain to ``u_memory.g_tap[0].read_enable``. The clip flag's
``RESET_B`` is joined to the chain at ``rebuffer2821``, the nearest net that
carries the reset, 196 um away, and that net's load rose to 96.7 fF; the
path lost 0.134 ns. The top's worst setup path ends at ``u_path_a1/rst_n``,
whose setup time in the partition's slow view rose from 2.073 to 2.193 ns
(first table entry) for the same reason, and the top lost 0.120 ns. The
flat timing, which sees the reset's real arrival in place of the budget,
kept its worst setup and hold slacks (within 0.2 ps).

Tests
-----

Release 1.3's testbench passed 111 runs on the patched RTL (``make
r13-test``), and sign-off's gate simulation ran it on the final netlists of
both levels (20 of 20 items at each). Coverage of the patched RTL: partition
238 of 238 lines and 73 of 74 branches, top 400 of 400 lines and 116 of 118
branches; the branches left are release 1.2's. The mutant draws caught 29 of
30 (partition) and 27 of 30 (top), plus 20 of 20 control mutants at each;
the survivors are the known ones listed in the testbench's README, at
release 1.3's line numbers.

Cross-runs (``build/release_1_3_tests``): release 1.3's bench on release
1.2's final netlists failed in 7 of 11 runs, with 69 mismatches in readback
bit 12, 29 in bit 120 and nothing else; release 1.2's bench on release 1.3's
final netlists failed in 6 of 10 runs, with 42 mismatches in bit 12, 19 in
bit 120, and 10 of its partition bench's ``scan_out`` checks, which it makes
on a stitched netlist too.

Layout checksums
----------------

``sha256sum`` of the final files of release 1.2 and 1.3 in run 026's build
folder:

.. code-block:: text

   b22e8b84898b3800d8d69e336a402b21759ebb278c27ea728bc2d422cda31e85  build/release_1_2/dpd_path/6_final.def
   24e81fce5af8edc45739c2f41565ae5f1820ccd236b939a61dc57efc662ebe55  build/release_1_2/dpd_path/6_final.v
   e87dfb025a261f485c5477cafa0dcdc2b3603b3dc6b062251bd720862dd6fe38  build/release_1_2/dpd_path/6_final.spef
   f638b8c7356291d01ab2644306c94fbbfc843e6b35b816f84b18d79735569653  build/release_1_2/dpd_path/6_final.gds
   18381576e18c87c73f8c25897023dd8e1e71196c213bbfd9aebb9e6b04271556  build/release_1_2/dpd_top/6_final.def
   e51a00e0e276466e3abc2c18f2d23ec96808e9f876d04b2dbc2a79149c3c7581  build/release_1_2/dpd_top/6_final.v
   d7f2aed461be93ec66aeaf59e5971dff77f427c8548e626e71830d412f77aa4c  build/release_1_2/dpd_top/6_final.spef
   95d31aa5a502df762cdf0814c94511247337c4270fff0509822957b06479699d  build/release_1_2/dpd_top/6_final.gds
   5769d26e390ed83e4bb07ab76dfda9a5092b5690284c1b07f24106453c180c0e  build/release_1_3/dpd_path/6_final.def
   af0f2dfea8c7b3ea20cae799cc1cff905594051e110df6df8f85b61a3521d5a0  build/release_1_3/dpd_path/6_final.v
   485fc898c06c2afc074a4bfa36c752b992241cf701f75166b3ae9bc473ded63f  build/release_1_3/dpd_path/6_final.spef
   b65b6a859197100b670b3cb6cbb97cb4a8d3acd0e57b6eff1b6c713218ae36b9  build/release_1_3/dpd_path/6_final.gds
   3b6036aff694d01138b3384ff509450276e06b9e587fd46aa54ccb20f62a1414  build/release_1_3/dpd_top/6_final.def
   a769c8367e36751eb6fcccc7a58ac29f597643654fe9b809db2d45b32d68d793  build/release_1_3/dpd_top/6_final.v
   278db175f8498ffbc7e2bcdd2562750327c3a77cc06c8c521aad019395cdf626  build/release_1_3/dpd_top/6_final.spef
   e42b86f8b25e71a7de0f125a9170c0e0e333902321b2a6a025956bb0a506bb32  build/release_1_3/dpd_top/6_final.gds

Run 027: releases 1.0, 1.1 and 1.2
----------------------------------

.. code-block:: text

   SIGNOFF PASS dpd_path: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   antenna-strict: PASS           density: PASS           own checks: all passed
   SIGNOFF PASS dpd_path_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco: 30 passed; not applicable: lock, frozen, rebuilt, faults
   antenna-strict: PASS           density: PASS           own checks: all passed
   r11-top-unchanged: PASS, the top's DEF, netlist and parasitics are release 1.0's
   r11-cross-new-bench: testbench FAILED in 67 of 100 runs, every mismatch a lane with 8000 where 8001 is expected
   r11-cross-old-bench: testbench FAILED in 56 of 89 runs, every mismatch a lane with 8001 where 8000 is expected
   SIGNOFF PASS dpd_path_1_2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_1_2: 30 passed; not applicable: lock, frozen, rebuilt, faults
   antenna-strict: PASS           density: PASS           own checks: all passed
   check_spares: PASS dpd_path: 24 complete clusters, 312 spares (1.41%), farthest register 127.7 um from a cluster
   check_spares: PASS dpd_top: 14 complete clusters, 182 spares (1.87%), farthest register 167.5 um from a cluster
   handoff: 58 files in build/handoff_release_1_2
   handoff: 58 files in build/handoff_release_1_1
   handoff: 58 files in build/handoff_release_1_0
   make signoff-releases: PASS

It took 100.6 minutes beside run 026. The flat timing gave +0.643 ns setup
and +0.043 ns hold for releases 1.0 and 1.1 and +0.782 and +0.027 ns for
release 1.2, as in runs 022 to 025, and the cross-runs of release 1.1 fail
in the same runs as before.

Every sign-off figure of the six configurations equals its row in
``runs/signoff.csv`` to the six digits recorded, with one exception: the
``dpd_top`` rows were recorded at commit 2b998fb, before the top's last
layout changes of release 1.0, and differ in cell area (269,700 against
266,969 um2), power (111.61 against 112.72 mW), wire length (1,649,080
against 1,665,110 um) and timed endpoints (16,423 against 16,421). The
layout measured here is the one that release 1.1 reuses unchanged, whose
``dpd_top_eco`` rows (269,700 um2, 1,649,080 um) it matches; the record
check of the sign-off command passed on it within its margins. The
``dpd_top`` rows were recorded again on this build (``--record``).

The build folders of runs 022 to 025 are gone, so these layouts could not be
compared with them byte for byte; release 1.2's, built by both runs, are
byte-identical to each other. ``sha256sum`` of the final files of releases
1.0 and 1.1 in run 027's build folder (release 1.1's top is release 1.0's,
as ``r11-top-unchanged`` shows):

.. code-block:: text

   478c5d39f9e1cb8235f150b7051a32e73ff487a8c6dca85064f2245fb588f88a  build/dpd_path/6_final.def
   afaa877890512bf5b2e2ea33632577d656321b774d0f207032d0041afbdc7df8  build/dpd_path/6_final.v
   6c0e14c8e6aab899e48e55c3f6b3cbd67a305303171c870806ec2daa743a4980  build/dpd_path/6_final.spef
   aebd267bb448b30a83e0382f353224e70fb815281cf0f24209acbcbd44e19398  build/dpd_path/6_final.gds
   dd6949d2a0e8ef39795c24a051d5c644fba0013da50066a2cb959cbcbf4fe561  build/dpd_top/6_final.def
   dbd02a4693f24869e71968bec0f9fb8c05a9d303e57b0cea5e0204ccffc09233  build/dpd_top/6_final.v
   16597be049017496006ded30d3436945c5573d34c39f8d7aea9de5aa9b8cbf41  build/dpd_top/6_final.spef
   32f44638b8e66b63642cec8cdcefb357def9149895926476301184ddb0bb5f39  build/dpd_top/6_final.gds
   a3f640563b89eff801c7f81f05ed30fbbb8d55468282315205e55b926deaabed  build/release_1_1/dpd_path/6_final.def
   447015103e9d18eb136c0de88fe2327b55bce6c978805251f868eeeda005129d  build/release_1_1/dpd_path/6_final.v
   5b7fa1f4d87d62b69048884393d7d1c9bc831ee2ba3c3a521bd37cdf0aeac3fa  build/release_1_1/dpd_path/6_final.spef
   837b42d00b9bd6c7935fa7a6c5e79d20769bd7cd741fb9aa27fa3fb25a2f1e95  build/release_1_1/dpd_path/6_final.gds

CI
--

``.ci/run`` passed on a third clean checkout of 56e4f54 with an empty home
folder in 1,405 s, beside both runs, with the release 1.3 configurations'
lock, design, bench, coverage and mutant checks (the lock check not
applicable there, as above) and the spare check's self-test.
