018: Closure for hand-off: constant nets, antennas across block edges, real feed points, density
================================================================================================

Both levels were rebuilt with ``make signoff`` from an empty build folder in
a clean checkout of commit 763dc6a, and signed off again. The run took
39 minutes and gave:

.. code-block:: text

   SIGNOFF PASS dpd_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 31 passed; not applicable: frozen, rebuilt, faults
   antenna-strict: PASS
   density: PASS
   flat timing: PASS
   own checks: all passed
   handoff: 58 files in build/handoff
   make signoff: PASS

The goals check now applies at both levels and passes: the partition's die
area is 963,838 um2 (goal 963,800 to 963,900) and the top's 5,200,292 um2
(goal 5,200,200 to 5,200,400). The layouts of this run are byte-identical to
those built stage by stage from the same scripts before it, whose sign-off
runs gave the figures that ``runs/signoff.csv`` now records.

Constant nets
-------------

Synthesis drives each constant from one tie cell. Design repair then built a
buffer tree for the fanout limit of eight on the tie-high net that holds the
reset pins of the flops with no reset in the RTL: 2,770 loads in the
partition and 3,097 at the top. The flow now removes the buffers behind the
tie cells before placement and gives every load a tie cell of its own, so
that the placer puts each tie beside its load. After the first placement the
ties are merged into groups of at most eight loads within 40 um bins, and
the constant nets are held out of repair. ``scripts/check_constant_nets.py``
counts the ties and follows the repeaters behind them in the routed
netlists, and the own checks fail on a repeater behind a tie or a tie over
eight loads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, run 017
     - Partition, run 018
     - Top, run 017
     - Top, run 018
   * - Tie cells
     - 318
     - 554
     - 1
     - 536
   * - Repeaters on constant nets
     - 472
     - 0
     - 526
     - 0
   * - Placed cells (sign-off)
     - 22,086
     - 21,722
     - 9,427
     - 9,835
   * - Cell area (sign-off)
     - 360,779 um2
     - 357,702 um2
     - 266,969 um2
     - 269,700 um2
   * - Leakage at the typical corner (sign-off)
     - 4.91 uW
     - 4.84 uW
     - 3.13 uW
     - 3.13 uW

The partition loses 364 cells and 3,077 um2. The top's own figures include
the 297 diodes of its input ports (1,616 um2, below), so the ties cost the
top 111 cells and about 1,110 um2 more than the buffer tree did: its
constant loads lie scattered along the spine and fill fewer than six pins a
tie. The top's leakage is unchanged to the figure given.

Antennas across block edges
---------------------------

The sign-off antenna check reads the partition only through its abstract,
and the kit's antenna deck credits a net with a diode that only a higher
metal joins. ``make antenna-strict`` runs a stricter copy of the kit's deck,
written into the build folder from the installed one at run time, which
credits only the diodes joined up to each layer, on both GDS, and fails on a
ratio over 220 (limit 200). ``make signoff`` now runs it after the top's
sign-off.

On the layouts of run 017 it found no net at 200 or more on either level. A
second run on the top with the Metal limit lowered to 100 showed the margin:
the top's input ports came to 194 to 196.2 on Metal5 at the gates of their
input buffers, the top's own nets to 199.5 and the partition's to 197.2, and
the partition inputs across the edge to 159.5 at most, because the top
already puts a diode at each partition input and at each gate that a
partition drives. The top's abstract states no antenna areas either, so the
chip's router could not protect the top's inputs. A diode now sits beside
each gate that a top input port drives (297 diodes). On the layouts of this
run:

.. code-block:: text

   antenna: 31 rules, 0 markers
   antenna dpd_path: PASS, 0 nets allowed between 200 and 220
   antenna: 31 rules, 0 markers
   antenna dpd_top: PASS, 0 nets allowed between 200 and 220

IR drop at the feed points
--------------------------

The chip has no layer above TopMetal2, and the top's abstract blocks every
layer over its outline, so the chip's grid can join the top's TopMetal2
straps only at their ends. Those ends stood 30.24 um inside the west and east
die edges, under the blockage. The straps now run out to both edges, and the
top is judged fed only at their 104 ends (``[power] sources`` in
``signoff/dpd_top.toml``, written by ``scripts/feed_points.py``). Each
partition is judged fed only at the 160 ``VDD`` and 170 ``VSS`` vias where the
top's TopMetal2 straps join its TopMetal1 pins. R0 and MY give the same
points, as do MX and R180, and MX (``u_path_a2``) was the worse pair on the
layouts of run 017 (0.768 against 0.766 mV on ``VDD``).

.. list-table::
   :header-rows: 1

   * - Level, net
     - All top-layer pins, run 017
     - Strap ends 30.24 um inside, run 017 layout
     - Feed points, run 018
     - Limit
   * - Top ``VDD``
     - 0.282% (3.38 mV)
     - 0.554% (6.65 mV)
     - 0.467% (5.60 mV)
     - 1%
   * - Top ``VSS``
     - 0.164% (1.96 mV)
     - 0.429% (5.14 mV)
     - 0.450% (5.40 mV)
     - 1%
   * - Partition ``VDD``
     - 0.063% (0.759 mV)
     - 0.064% (0.768 mV)
     - 0.065% (0.784 mV)
     - 2%
   * - Partition ``VSS``
     - 0.056% (0.668 mV)
     - 0.057% (0.683 mV)
     - 0.059% (0.707 mV)
     - 2%

Both levels stay well inside their limits, so the grid is unchanged apart
from the strap extension. The top's worst drop is at the middle of the spine,
farthest from both strap ends.

Metal density
-------------

``make density`` runs the kit's density deck on each GDS with every window
listed (both window minimums set to 100% in a run-time copy of the rule
file, the maximums left as the kit's) and tables each layer. It fails on any
density over a maximum and lists those under a minimum. ``make signoff`` now
runs it. It took 82 s on the partition and 11 minutes on the top, on two
threads:

.. code-block:: text

   layer      windows   min %  mean %   max % under  over window min/max % global % global min/max %
   Activ           24   30.29   32.00   34.51     0     0     25.00  65.00    30.80     35.00  55.00 under
   GatPoly          -       -       -       -     -     -   no window rule    23.11     15.00      -
   Metal1          24   18.56   23.67   27.40    16     0     25.00  75.00    23.06     35.00  60.00 under
   Metal2          24    3.90    8.37   12.39    24     0     25.00  75.00     9.17     35.00  60.00 under
   Metal3          24    6.24   10.15   13.82    24     0     25.00  75.00    10.85     35.00  60.00 under
   Metal4          24    2.99   10.21   16.20    24     0     25.00  75.00    11.01     35.00  60.00 under
   Metal5          24    6.57    8.48   11.87    24     0     25.00  75.00     8.74     35.00  60.00 under
   TopMetal1        -       -       -       -     -     -   no window rule     5.48     25.00  70.00 under
   TopMetal2        -       -       -       -     -     -   no window rule    10.40     25.00  70.00 under
   density dpd_top: PASS, 0 findings over a maximum or not measured

No window and no layer is over a maximum: the densest 800 um window holds
27.4% of Metal1, and the supply straps give 5.5% on TopMetal1 and 10.4% on
TopMetal2. So nothing needs fixing in the layout. Every metal layer is under
its global minimum, Metal2 to Metal5 are under 25% in every window (the
lowest, Metal4 at 2.99%, in the east part of the spine and the partitions
beside it), and Activ is under its global minimum too. The partition's
outline is 771.12 um tall, so the deck measures no window in it alone; its
global densities are 26.00% (Metal1), 10.96%, 12.67%, 12.67% and 8.42%
(Metal2 to Metal5), 5.76% (TopMetal1) and 33.28% (Activ).

Neither GDS holds fill, and the abstract blocks every layer over the outline
for the router, not for fill. The integration notes therefore give what the
chip's fill must add inside the outline, layer by layer: 0.62 mm2 of
Metal1, 1.34 of Metal2, 1.26 of Metal3, 1.25 of Metal4, 1.37 of Metal5,
1.02 of TopMetal1 and 0.76 of TopMetal2 to reach the global minimums over
the 5.20 mm2 outline, with at least 25% of Metal1 to Metal5 in every 800 um
window. A trial of KLayout's own fill in memory on the layouts of run 017
(3.5 to 4 um squares 1 um apart, 0.42 um from existing metal, 3 um on the
top metals) brought every layer of both levels to 36.5% or more, so the
room is there.

Timing closure
--------------

The five worst endpoints of each level's own sign-off run, setup in the
functional mode at the slow corner and hold at the fast corner, as
``scripts/worst_endpoints.py`` lists them from the sign-off reports. The
capture clock figure is the capture register's clock arrival less the launch
register's.

.. code-block:: text

   dpd_path, setup, func, slow
     +0.644  datapath stage     u_delay.g_history[1].phase_value[15]$_DFF_P_ -> g_term[1].u_term.i_sine_low[22]$_DFF_P_
             setup, data 6.222 ns over 29 cells, 2 repeaters, capture clock -0.123 ns against launch
     +0.663  datapath stage     u_delay.g_history[1].phase_value[9]$_DFF_P_ -> g_term[1].u_term.i_cosine_high[21]$_DFF_P_
             setup, data 6.220 ns over 29 cells, 1 repeaters, capture clock -0.113 ns against launch
     +0.663  datapath stage     u_delay.g_history[1].phase_value[3]$_DFF_P_ -> g_term[1].u_term.q_cosine_low[22]$_DFF_P_
             setup, data 6.194 ns over 28 cells, 1 repeaters, capture clock -0.130 ns against launch
     +0.682  datapath stage     u_delay.g_line[17].phase_value[13]$_DFF_P_ -> g_term[0].u_term.q_sine_low[22]$_DFF_P_
             setup, data 6.200 ns over 30 cells, 2 repeaters, capture clock -0.114 ns against launch
     +0.715  datapath stage     u_delay.g_history[1].phase_value[9]$_DFF_P_ -> g_term[1].u_term.q_cosine_high[21]$_DFF_P_
             setup, data 6.168 ns over 25 cells, 1 repeaters, capture clock -0.114 ns against launch

   dpd_path, hold, func, fast
     +0.094  boundary register  thr_data[3] -> u_input.threshold_data[3]$_DFF_P_
             hold, data 0.092 ns over 2 cells, 0 repeaters, capture clock +0.049 ns against launch
     +0.094  boundary register  thr_data[0] -> u_input.threshold_data[0]$_DFF_P_
             hold, data 0.093 ns over 2 cells, 0 repeaters, capture clock +0.050 ns against launch
     +0.095  boundary register  thr_data[10] -> u_input.threshold_data[10]$_DFF_P_
             hold, data 0.093 ns over 2 cells, 0 repeaters, capture clock +0.049 ns against launch
     +0.096  boundary register  thr_data[2] -> u_input.threshold_data[2]$_DFF_P_
             hold, data 0.094 ns over 2 cells, 0 repeaters, capture clock +0.050 ns against launch
     +0.100  boundary register  thr_data[5] -> u_input.threshold_data[5]$_DFF_P_
             hold, data 0.096 ns over 2 cells, 0 repeaters, capture clock +0.048 ns against launch

   dpd_top, setup, func, slow
     +2.043  boundary register  m_axi_awready -> u_axi_slice_east.u_aw_skid_gate.u_cell
             setup, data 4.398 ns over 4 cells, 1 repeaters
     +2.065  boundary register  u_core_reset.stages[1]$_DFF_P_ -> u_path_b1
             setup, data 1.984 ns over 9 cells, 7 repeaters
     +2.068  boundary register  s_axi_awvalid -> u_axi_slice_west.u_aw_out_gate.u_cell
             setup, data 4.314 ns over 4 cells, 1 repeaters
     +2.071  boundary register  s_axi_wvalid -> u_axi_slice_west.u_w_out_gate.u_cell
             setup, data 4.308 ns over 4 cells, 1 repeaters
     +2.088  boundary register  s_axi_wdata[34] -> u_axi_slice_west.w_out[43]$_DFF_P_
             setup, data 4.628 ns over 4 cells, 2 repeaters, capture clock -0.193 ns against launch

   dpd_top, hold, func, fast
     +0.046  boundary register  s_axi_awburst[1] -> u_axi_slice_west.aw_skid[9]$_DFF_P_
             hold, data 0.086 ns over 2 cells, 1 repeaters, capture clock +0.087 ns against launch
     +0.047  boundary register  s_axi_awaddr[12] -> u_axi_slice_west.aw_skid[33]$_DFF_P_
             hold, data 0.094 ns over 2 cells, 1 repeaters, capture clock +0.095 ns against launch
     +0.048  boundary register  s_axi_wdata[47] -> u_axi_slice_west.w_skid[56]$_DFF_P_
             hold, data 0.094 ns over 2 cells, 1 repeaters, capture clock +0.095 ns against launch
     +0.050  boundary register  s_axi_wdata[45] -> u_axi_slice_west.w_skid[54]$_DFF_P_
             hold, data 0.092 ns over 2 cells, 1 repeaters, capture clock +0.091 ns against launch
     +0.050  boundary register  s_axi_awcache[0] -> u_axi_slice_west.aw_skid[3]$_DFF_P_
             hold, data 0.091 ns over 2 cells, 1 repeaters, capture clock +0.088 ns against launch

The partition's setup is bounded by the tap rotation: from the phase
history registers of ``tap_delay`` through the sine and cosine products of
``tap_term``, 25 to 30 cells deep with at most two repeaters, and a capture
clock about 0.12 ns early. Its hold is bounded by the threshold write port:
``thr_data`` reaches its input register through one buffer at the input
budget's zero minimum delay, with the capture clock 0.05 ns late. The top's
setup is bounded by the bus ports into the slices' clock-gate enables and
registers, under their 3.8 ns input budget, and by the core reset into
``u_path_b1``. The top's hold is bounded by the ``s_axi`` input registers,
whose capture clock arrives 0.09 ns after the port's.

Flat timing, five worst endpoints of each context that start or end in it,
from the per-context reports of the flat runs (setup in the functional mode
at the slow corner, hold at the fast corner):

.. code-block:: text

   u_path_a1, setup, func, slow
     +0.643  datapath stage     u_path_a1/u_delay.g_history[1].phase_value[15]$_DFF_P_ -> u_path_a1/g_term[1].u_term.i_sine_low[22]$_DFF_P_
             setup, data 6.222 ns over 29 cells, 2 repeaters, capture clock -0.179 ns against launch
     +0.662  datapath stage     u_path_a1/u_delay.g_history[1].phase_value[9]$_DFF_P_ -> u_path_a1/g_term[1].u_term.i_cosine_high[21]$_DFF_P_
             setup, data 6.221 ns over 29 cells, 1 repeaters, capture clock -0.169 ns against launch
     +0.662  datapath stage     u_path_a1/u_delay.g_history[1].phase_value[3]$_DFF_P_ -> u_path_a1/g_term[1].u_term.q_cosine_low[22]$_DFF_P_
             setup, data 6.195 ns over 28 cells, 1 repeaters, capture clock -0.187 ns against launch
     +0.681  datapath stage     u_path_a1/u_delay.g_line[17].phase_value[13]$_DFF_P_ -> u_path_a1/g_term[0].u_term.q_sine_low[22]$_DFF_P_
             setup, data 6.201 ns over 30 cells, 2 repeaters, capture clock -0.170 ns against launch
     +0.714  datapath stage     u_path_a1/u_delay.g_history[1].phase_value[9]$_DFF_P_ -> u_path_a1/g_term[1].u_term.q_cosine_high[21]$_DFF_P_
             setup, data 6.169 ns over 25 cells, 1 repeaters, capture clock -0.171 ns against launch

   u_path_a1, hold, func, fast
     +0.111  SRAM input hold    u_path_a1/u_memory.g_tap[1].address[1]$_DFF_P_ -> u_path_a1/u_memory.g_tap[1].u_sram.u_macro
             hold, data 0.423 ns over 3 cells, 1 repeaters, capture clock -0.024 ns against launch
     +0.115  datapath stage     u_path_a1/u_memory.g_tap[0].word_load$_DFF_PN0_ -> u_path_a1/u_memory.g_tap[0].word[24]$_DFF_P_
             hold, data 0.132 ns over 1 cells, 0 repeaters, capture clock +0.113 ns against launch
     +0.123  datapath stage     u_path_a1/g_term[1].u_term.scaled_q[19]$_DFF_P_ -> u_path_a1/g_term[1].u_term.piece_q[8]$_DFF_P_
             hold, data 0.138 ns over 1 cells, 0 repeaters, capture clock +0.101 ns against launch
     +0.126  datapath stage     u_path_a1/g_term[1].u_term.scaled_q[15]$_DFF_P_ -> u_path_a1/g_term[1].u_term.piece_q[7]$_DFF_P_
             hold, data 0.140 ns over 1 cells, 0 repeaters, capture clock +0.101 ns against launch
     +0.126  datapath stage     u_path_a1/g_term[1].u_term.offset_i_16[2]$_DFF_P_ -> u_path_a1/g_term[1].u_term.piece_i[4]$_DFF_P_
             hold, data 0.137 ns over 1 cells, 0 repeaters, capture clock +0.097 ns against launch

   whole chip, hold, func, fast
     +0.043  boundary register  s_axi_awburst[1] -> u_axi_slice_west.aw_skid[9]$_DFF_P_
             hold, data 0.086 ns over 2 cells, 1 repeaters, capture clock +0.090 ns against launch
     +0.044  boundary register  s_axi_awaddr[12] -> u_axi_slice_west.aw_skid[33]$_DFF_P_
             hold, data 0.094 ns over 2 cells, 1 repeaters, capture clock +0.098 ns against launch
     +0.045  boundary register  s_axi_wdata[47] -> u_axi_slice_west.w_skid[56]$_DFF_P_
             hold, data 0.094 ns over 2 cells, 1 repeaters, capture clock +0.098 ns against launch
     +0.047  boundary register  s_axi_wdata[45] -> u_axi_slice_west.w_skid[54]$_DFF_P_
             hold, data 0.092 ns over 2 cells, 1 repeaters, capture clock +0.094 ns against launch
     +0.047  boundary register  s_axi_awcache[0] -> u_axi_slice_west.aw_skid[3]$_DFF_P_
             hold, data 0.091 ns over 2 cells, 1 repeaters, capture clock +0.091 ns against launch

The five worst endpoints that start or end in ``u_path_a2``, ``u_path_b1``
and ``u_path_b2`` are the same paths with the same slacks to the picosecond
(their capture clock figures differ by up to 0.01 ns), because they are the
partition's own paths. The flat slack is the partition's own to within
1 ps for setup. Flat hold inside the partitions is bounded by the address
register into the second SRAM (+0.111 ns). The worst hold of the whole
chip, +0.043 ns, is the top's ``s_axi`` input registers, as in the top's own
run (+0.046 ns).

The paths that cross each context's pins, the ones that the budgets split,
are the 20 worst of the second group in each report:

.. list-table::
   :header-rows: 1

   * - Context
     - Setup across the pins, func, slow (ns)
     - Hold across the pins, func, fast (ns)
   * - ``u_path_a1``
     - +2.189
     - +0.253
   * - ``u_path_a2``
     - +2.972
     - +0.246
   * - ``u_path_b1``
     - +2.061
     - +0.244
   * - ``u_path_b2``
     - +2.488
     - +0.211

The mean clock arrival of each partition against the top's is -57, -28, -93
and -95 ps at the slow corner (a1, a2, b1, b2) and -7 to +0 ps at the fast
corner, inside the 150 ps window. The clock insertion from the ``clk`` pin to
any register or SRAM is 1.449 to 2.020 ns at the slow corner and 0.657 to
0.873 ns at the fast corner.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017 (c2070ec)
     - Run 018
   * - Partition setup, func, slow / hold, fast (ns)
     - +0.725 / +0.096
     - +0.644 / +0.094
   * - Top setup, func, slow / hold, fast (ns)
     - +1.640 / +0.037
     - +2.043 / +0.046
   * - Flat setup, slow / hold, fast, four contexts (ns)
     - +0.725 / +0.032
     - +0.643 / +0.043
   * - Clock arrival, partitions against top, slow (ps)
     - -26 to +18
     - -95 to -28
   * - Placed cells, partition / top / design
     - 22,086 / 9,427 / 97,771
     - 21,722 / 9,835 / 96,723
   * - Partition utilization
     - 52.9%
     - 52.5%
   * - Static IR drop, partition / top
     - 0.063% / 0.28%, all pins
     - 0.065% / 0.467%, feed points
   * - Power, partition / top (mW)
     - 23.51 / 112.72
     - 23.19 / 111.61

The partition's setup lost 0.08 ns. In run 017 its worst path was a CORDIC
iteration (+0.726 ns) and the reset recovery from ``rst_n`` came next
(+0.746 ns). The ties moved the placement, and the worst path is now the tap
rotation (+0.644 ns), with the reset recovery at +0.878 ns. It stays 8.6% of
the period clear.

Unchecked
---------

The density deck measures no window inside the partition alone, since its
outline is 771.12 um tall and the deck keeps only windows wholly inside the
outline; the top's windows cover the four placements. Neither level has
metal fill, so no check was made on a filled layout. The ECO stage is not
part of this run, since no violation was left.
