028: Release 1.3 timed at 6.510 ns, the starting picture of release 2.0
======================================================================

Before any layout of the 153.6 MHz grade, release 1.3's routed layouts were
timed at 6.510 ns with ``make r20-picture`` (commit 61e24cc), on the
netlists and parasitics of run 026's sign-off of both levels. Each level was
timed alone, the partition under the first budget set at the new period
(half of 6.510 ns at every pin) and the top with the partition's release 1.3
views, and the whole chip was timed flat in its four contexts. Setup is at
the slow corner with OCV and hold at the fast corner, in the functional
mode; the shift mode, still at 40 ns, was timed too. ``flow/level_timing.tcl``
and ``flow/flat_classes.tcl`` list every endpoint under a margin (1.5 ns for
setup, 0.3 ns for hold) with its class and report the five worst paths of
each class in full (``build/release_2_0/picture``).

Failing endpoints by class
--------------------------

Setup at the slow corner, functional mode. Counts are endpoints with
negative slack; the flat counts hold all four contexts.

.. list-table::
   :header-rows: 1

   * - Class
     - Partition alone
     - Worst (ns)
     - Flat
     - Worst (ns)
   * - CORDIC (two iterations a cycle)
     - 38
     - -0.192
     - 152
     - -0.192
   * - Phase vector (last CORDIC pair into the unit vector)
     - 13
     - -0.227
     - 54
     - -0.227
   * - Quantizer (magnitude into the segment)
     - 2
     - -0.201
     - 8
     - -0.201
   * - Term multiply (gain times magnitude)
     - 3
     - -0.161
     - 12
     - -0.161
   * - Term rotation (piece times the phase vector)
     - 35
     - -0.227
     - 140
     - -0.227
   * - Tap sum
     - 3
     - -0.167
     - 12
     - -0.167
   * - Reset tree (``rst_n`` to the SRAM enables and valid bits)
     - 10
     - -0.496
     - 0
     - +0.616
   * - SRAM outputs (read-data registers)
     - 0
     - +0.494
     - 0
     - +0.494
   * - SRAM inputs
     - 0
     - over 1.5
     - 0
     - over 1.5
   * - Top: input stage, configuration decoder, bus slices, ports
     - 0
     - +0.690 (reset), +0.980 (others)
     - 0
     - +0.980
   * - Hold at the fast corner, every class
     - 0
     - +0.101 partition, +0.039 top
     - 0
     - +0.027

The five worst of each failing class, flat (each appears once in every
context; the other three are the same path in ``u_path_a1`` to ``u_path_b2``):

.. code-block:: text

   CORDIC         -0.192  u_cordic.g_pair[0].y_reg[19] -> u_cordic.g_pair[1].y_reg[18]
                  -0.164  u_cordic.g_pair[2].y_reg[19] -> u_cordic.g_pair[3].y_reg[19]
                  -0.152  u_cordic.y_fold[1] -> u_cordic.g_pair[0].x_reg[18]
                  -0.148  u_cordic.g_pair[2].y_reg[19] -> u_cordic.g_pair[3].x_reg[18]
                  -0.141  u_cordic.g_pair[0].y_reg[19] -> u_cordic.g_pair[1].y_reg[19]
   phase vector   -0.227  u_cordic.g_pair[2].y_reg[19] -> u_phase.g_pair[3].u_reg[13]
                  -0.185  u_cordic.g_pair[2].y_reg[19] -> u_phase.g_pair[3].v_reg[13]
                  -0.164  u_cordic.g_pair[3].y_reg[19] -> u_phase.g_pair[4].u_reg[13]
                  -0.151  u_cordic.g_pair[4].y_reg[19] -> u_phase.g_pair[5].v_reg[13]
                  -0.149  u_cordic.g_pair[1].y_reg[19] -> u_phase.g_pair[2].u_reg[13]
   quantizer      -0.201  u_cordic.magnitude[6] -> u_quantizer.seg_out[3]
                  -0.165  u_cordic.magnitude[6] -> u_quantizer.seg_out[2]
   term multiply  -0.161  u_memory.g_tap[1].word[13] -> g_term[1].u_term.gain_q_high[17]
                  -0.114  u_memory.g_tap[1].word[13] -> g_term[1].u_term.gain_q_high[16]
                  -0.007  u_delay.g_history[1].magnitude_value[8] -> g_term[1].u_term.gain_i_high[17]
   term rotation  -0.227  u_delay.g_line[17].phase_value[2] -> g_term[0].u_term.q_cosine_low[22]
                  -0.213  u_delay.g_history[1].phase_value[13] -> g_term[1].u_term.q_sine_low[22]
                  -0.205  u_delay.g_line[17].phase_value[19] -> g_term[0].u_term.i_sine_high[21]
                  -0.198  u_delay.g_history[1].phase_value[19] -> g_term[1].u_term.i_sine_high[21]
                  -0.186  u_delay.g_history[1].phase_value[2] -> g_term[1].u_term.q_cosine_low[22]
   tap sum        -0.167  g_term[1].u_term.valid[20] -> u_sum.sum_q[29]
                  -0.122  g_term[0].u_term.valid[20] -> u_sum.sum_i[29]
                  -0.004  g_term[1].u_term.valid[20] -> u_sum.sum_q[30]
   reset (alone)  -0.496  rst_n -> u_memory.g_tap[0].read_enable
                  -0.175  rst_n -> u_memory.g_tap[0].term_word (RESET_B)
                  -0.175  rst_n -> g_term[0].u_term.valid[15] (RESET_B)
                  -0.175  rst_n -> g_term[0].u_term.valid[16] (RESET_B)
                  -0.154  rst_n -> u_memory.g_tap[0].term_output (RESET_B)

The worst datapath path, from ``u_cordic.g_pair[2].y_reg[19]`` to
``u_phase.g_pair[3].u_reg[13]``, runs through 30 cells, nearly all of drive
strength 1, behind two repair buffers, and ends on a scan flop whose setup
time is 0.353 ns:

.. code-block:: text

   2.208 ^ u_path_b1/u_cordic.g_pair[2].y_reg[19]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   2.624 ^ u_path_b1/rebuffer5244/X (sg13g2_buf_4)
   ...    (27 cells: xnor2_1, o21ai_1, nand3_1, a21o_1, a22oi_1, ...)
   7.970 v u_path_b1/u_phase.g_pair[3].u_reg[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   7.743   data required time
  -0.227   slack (VIOLATED)

Partition pins, flat, worst slack of each group per context (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - a1 (R0)
     - a2 (MX)
     - b1 (MY)
     - b2 (R180)
     - Hold, worst
   * - Segment exchange (``seg_out``, ``seg_in``)
     - 3.484
     - 3.517
     - 3.495
     - 3.583
     - 0.321
   * - Reset (``rst_n``)
     - 0.616
     - 0.923
     - 1.223
     - 1.033
     - 0.616
   * - Samples in, samples out
     - 4.289, 3.612
     - 4.278, 3.679
     - 3.422, 3.605
     - 3.423, 4.561
     - 0.241
   * - Thresholds, coefficients
     - 3.069, 1.813
     - 3.051, 1.830
     - 1.982, 2.408
     - 1.998, 2.425
     - 0.279
   * - Readback
     - 4.278
     - 4.033
     - 4.267
     - 4.182
     - 0.242

Diagnosis and plan
------------------

Only the partition's datapath fails, by at most 0.227 ns, 3.5% of the
period. The worst paths are long chains of drive-strength-1 cells mapped for
7.519 ns, and synthesis at 6.510 ns had not yet been tried on them, so the
datapath classes go to the layout: synthesis and repair at the new period
first, and a change to the RTL only if a path still fails after that. No
class calls for an RTL change from this picture.

The reset tree fails only in the partition alone, because the first set
gives ``rst_n`` half the period at the pin, while the top delivers it 2.2 ns
after the clock and leaves 0.616 ns of flat slack in the worst context
(``u_path_a1``). That class, and every partition port, goes to the budgets:
the third set, derived from these flat runs (``make r20-budget-derive``,
``constraints/dpd_path_budget3.sdc``, ``doc/budgets_third_derivation.rst``),
gives ``rst_n`` an input delay of 2.620 ns, so that each level keeps
(0.616 - 0.22) / 2 = 0.198 ns at the pin. The segment exchange keeps over
3.4 ns of flat slack in every context and needs no move of a partition or a
pin. The top meets 6.510 ns alone with 0.690 ns to spare and is laid out
again only for the new partition views, the spare columns and the clock.
Hold has at least 0.027 ns everywhere, the top's west bus slice input being
the worst, as at 133 MHz.

Not checked here: the shift mode at 40 ns, which keeps over 28 ns of setup
slack, was timed only flat.
