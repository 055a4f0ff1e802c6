Krazen-DPD specification
========================

Krazen-DPD is the predistortion actuator of a two-antenna, dual-band
public-safety transmitter, built in IHP SG13G2 for one 133 MHz sample clock
(7.519 ns). It has four band paths, one for each antenna and band. Each path
splits its I/Q sample into a magnitude and a unit phase vector, quantizes the
magnitude into a segment, looks up a complex gain and offset for every memory
tap at the address formed by its own segment and its sibling band's segment,
and sums the rotated tap terms into a saturated 16-bit output. The four paths
are one hardened partition, ``dpd_path``, placed four times under the top
level ``dpd_top``. Release 2.0 is a second speed grade of the same design at
153.6 MHz (6.510 ns), on the same outlines (Speed grade of 153.6 MHz, below).

What you see at the ports, the formats and the bit-exact arithmetic are in
the interface specification (``doc/interface.rst``). This document gives the
structure, the pipeline, the clocking, the floorplan and the margins, and
derives their sizes.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - ``dpd_path``
     - ``path_input``
     - Boundary registers of the sample lane and the request ports
   * -
     - ``cordic_vector``
     - Quadrant fold and 12 vectoring iterations, two a cycle
   * -
     - ``phase_vector``
     - Unit vector from the direction bits, then the unfold
   * -
     - ``segment_quantizer``
     - 15 threshold registers behind clock gates, 15 compares, 4-bit segment
   * -
     - ``tap_delay``
     - History of segments, magnitude, phase vector and valid bit for taps 1
       to ``TAPS`` - 1
   * -
     - ``coef_memory``
     - SRAM address and write multiplexer, SRAM wrapper, read-data register
   * -
     - ``tap_term``
     - Gain times magnitude, offset, rotation
   * -
     - ``tap_sum``
     - Sum of the taps, rounding, saturation, output register
   * - ``dpd_top``
     - ``input_stage``
     - Port register and lane split
   * -
     - ``config_decoder``
     - Header decode and the delay lines that put requests into their slots
   * -
     - ``segment_exchange``
     - One register for each of the four segment buses
   * -
     - ``output_align``
     - Path outputs and readback merged into one beat, port register
   * -
     - ``axi_write_slice``
     - Full register slice of AW, W and B, used twice
   * -
     - ``reset_sync``
     - Reset synchronizer with a test-mode bypass

The SRAM (``sram_256x48``, a wrapper of RM_IHPSG13_1P_256x48_c2_bm_bist with
its BIST pins tied off and A_DLY tied to 1), the clock gate (``clock_gate``,
a wrapper of sg13g2_slgcp_1 with its test enable on ``scan_en``) and the
reset synchronizer stand behind wrappers.

Memory taps
-----------

``TAPS`` = 2 is built. It gives the eight SRAMs and the 2,048-word
coefficient set of the requirements, which loads in 1,024 beats, inside the
1,200-cycle limit. ``TAPS`` = 3 would need 12 SRAMs, three of them side by
side in each partition (3 x 596.48 um plus halos, about 1,800 um against the
1,250 um planned width), and at least 1,536 beats to load 3,072 words, so it
misses both the outline and the load limit. The RTL keeps ``TAPS`` as a
parameter, and a coefficient pair of 1 addresses the third tap. Release 3.0
builds ``TAPS`` = 3 with a second SRAM row and a coefficient burst, which
answer both (Three-tap derivative, below).

Pipeline and latency
--------------------

Every register stage is one cycle. The sample path has 26 stages from
``cfr_data`` to ``dac_data``, against a limit of 29.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cycles
     - Partition cycle at its output
   * - Port register, lane split
     - top
     - 2
     - 0 (``smp_*``)
   * - Path input register
     - partition
     - 1
     - 1
   * - CORDIC fold, 12 iterations, gain and unfold
     - partition
     - 8
     - 9
   * - Quantizer, ``seg_out`` register
     - partition
     - 1
     - 10
   * - Segment exchange register
     - top
     - 1
     - 11 (``seg_in``)
   * - SRAM address register, SRAM read, read-data register
     - partition
     - 3
     - 14
   * - Gain times magnitude, offset add
     - partition
     - 3
     - 17
   * - Rotation
     - partition
     - 3
     - 20
   * - Tap sum, saturation, output register
     - partition
     - 2
     - 22 (``out_*``)
   * - Output alignment, port register
     - top
     - 2
     - 24 (``dac_*``)

The own segment is delayed by one register after ``seg_out`` so that it meets
the sibling's segment at the address register. A threshold request reaches
the partition in cycle 8 and a coefficient request in cycle 10, so that each
takes effect between the samples before and after its slot. Readback leaves
the partition in cycle 15 and the top delays it by 7 cycles to its slot.

The passing bus takes 2 cycles from pin to pin (one for each slice), inside
the limit of 3, at one transfer per cycle on every channel.

Clocking and resets
-------------------

One clock, ``clk``, enters at the west edge and runs along the spine to a
root near the die centre. The top's tree feeds the four partition clock pins,
which lie near the centre, and its balance allows for each partition's
insertion delay from the partition's timing view. The partition's own tree
starts at its clock pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Case analysis
   * - ``func``
     - 7.519 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with 5% on-chip variation, 0.22 ns of setup uncertainty and 50 ps of
hold uncertainty.

Across the hierarchy, the mean clock arrival at each partition's registers
must lie within 150 ps (2% of the period) of the mean arrival at the top's
registers, at both corners. That is the window that sign-off allows between
the registers of one port's paths, and it keeps one budget set valid for all
four instances. Insertion delay has no limit of its own and is reported.

Each reset pin gives two internal resets. The first is asserted at once and
released after two clock edges, and clears the top's port registers and the
passing-bus slices. The second is asserted and released only after clock
edges, through two flops without a clear, and resets the configuration
decoder and drives the partitions' ``rst_n``. The second reset keeps every
request on its way to a threshold register or an SRAM from changing inside a
setup window (case S2 of the design review). In ``test_mode`` both come
straight from the pin.

Scan and clock gating
---------------------

Every flip-flop is a mux-D scan flop. Each partition has 4 chains and the top
has 4 of its own, so the top has 20 chains, each on its own ``scan_in`` and
``scan_out`` port. Shift runs at 25 MHz with ``scan_en`` and ``test_mode``
high. Register groups sit behind clock gates enabled by their stage's valid
bit or write enable, with the gate's test enable on ``scan_en``.

Size
----

The requirements estimate 18,000 placed cells for the partition and 10,000
for the top, 82,000 in all. The first synthesis gave 18,937 cells for the
partition and 4,540 for the top's own logic, 80,288 in all (runs 001 and
006), so the plan stands without a change of ``TAPS``. The top is smaller
than estimated, because its delay lines sit behind clock gates rather than
enable multiplexers. The clock trees, scan, repair buffers and tie cells
then bring the routed partition to 21,722 placed cells and the whole design,
with the top's 1,525 antenna diodes, to 96,723 (run 018), 18% over the
estimate of 82,000. No logic was added or removed to meet a size.

Floorplan
---------

The die is a rectangle near 1.3:1 with the four partitions in a 2x2 array
around a horizontal spine that holds the top logic. Instance ``u_path_a1``
is placed north-west at R0, ``u_path_a2`` south-west at MX, ``u_path_b1``
north-east at MY and ``u_path_b2`` south-east at R180, so siblings face each
other across the spine.

In its own frame, the partition has both SRAMs side by side along its top
edge, unrotated, with their pin edge facing down toward the logic. The logic
fills the band between the SRAM pins and the bottom edge, and every pin is on
the bottom edge, toward the east end. In every orientation this puts the pins
on the spine edge near the die centre.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - SRAM
     - 596.48 x 118.78 um
     - RM_IHPSG13_1P_256x48_c2_bm_bist, 70,850 um\ :sup:`2`
   * - Partition width
     - 1,249.92 um
     - Two SRAMs (1,192.96 um) with 10 um side halos and a gap, a whole
       number of 0.48 um sites
   * - Partition height
     - 771.12 um
     - (360,920 + 141,700 um\ :sup:`2`) / 0.53 / 1,245.12 um of core width,
       rounded up to 202 rows of 3.78 um, plus one row of margin at each
       edge
   * - Die
     - 2,600.64 x 1,999.62 um
     - 2 x 1,249.92 + 39.84 + 2 x 30.24 wide, 1.30:1
   * - Spine height
     - 396.90 um
     - Die height less two partitions and the margins
   * - Channel width
     - 39.84 um
     - The requirements' limit of 40 um, on the site grid

The partition outline was fixed at RTL freeze from the routed layout of the
frozen RTL, whose cells and SRAMs need 53% of the core. The first outline,
sized from the synthesized area, was 1,250 x 721.98 um, and the routed
partition filled 56.5% of it, because the clock tree and the repair buffers
add about 10% to the synthesized cell area.

The upper channel carries only the 130 input-bus nets from the north pins to
the spine, and the lower channel only the 130 output-bus nets to the south
pins. At the vertical pitch of 0.48 um, Metal2 and Metal4 give 83 tracks each
across 40 um, 166 in all. The channels therefore hold no cells and no power
below TopMetal1, and get no routing-resource reduction (case R6 of the design
review). The north and south pins are spread along the die margin on Metal2
and Metal4. Clock, resets, passing bus and scan ports are at spine height on
the west and east edges.

Power
-----

Both levels route signals on Metal1 to Metal5. The partition's grid is
Metal1 rails along the cell rows, joined by via stacks to TopMetal1 straps,
which are its supply pins, and Metal5 straps over each SRAM that cross its
Metal4 supply pins. The top's grid is TopMetal2 over the whole die, joined to
the partitions' TopMetal1 pins, and TopMetal1 in the spine only. The static
IR-drop limit of 3% per rail is shared as 2% inside the partition and 1% in
the top, because the drops of the two levels add.

The workload power of each release, with its breakdown and energy per sample,
is given under Speed grade of 153.6 MHz and Power recovery of release 2.1.

Timing budgets
--------------

One constraint set serves all four partition instances. Every partition port
is registered next to its pin, so each boundary path has a register on both
sides. The first budget set gives each side 50% of the period: 3.76 ns of
input or output delay at every partition port. After the first flat timing
run across both levels, each port's split moves by its worst-context slack,
and both levels close to that second set (``constraints/dpd_path_budget2.sdc``).

The second set was derived once, from the flat run on the layouts closed to
the first set, with both netlists and both levels' extracted parasitics at
the slow corner. For each port, S is its worst setup slack over the four
contexts, A the arrival at the pin in that context counted from the
instance's mean clock arrival, T the period and U the setup uncertainty. The
new delays are

* input delay = A + (S + U) / 2
* output delay = T - A - (S + U) / 2

so that each level's own run, which applies the uncertainty once more, keeps
(S - U) / 2 of slack at the port. A port with no path keeps half the period,
and every minimum delay stays at zero. The functional-mode delays of the
second set run from 3.305 to 4.921 ns on inputs and from 3.345 to 4.806 ns on
outputs. ``doc/budgets.rst`` gives the first set and ``doc/budgets_second.rst``
the second, each against the flat slack per port and context.

The top's own ports carry the requirements' delays: 3.4 ns on the sample
input, 3.0 ns on the sample output, and 3.8 ns in and out on the passing bus.

The SRAM read path binds inside the partition. The SRAM's clock-to-output is
5.3 ns at the slow corner, so the read-data register takes ``A_DOUT``
directly, with no logic before it.

Spare cells
-----------

From release 1.2 on, both levels carry spare cells, so that a late fix can be
made in the metal layers alone. Their content is not known in advance, so a
cluster holds the cells that a gate-level fix usually needs rather than the
cells of one change.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - Any two-input function, with the inverters
   * - ``sg13g2_inv_1``
     - 2
     - Polarity, and XNOR from XOR
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - Gating or forcing a signal in one level of logic
   * - ``sg13g2_xor2_1``
     - 1
     - Inverting a bit under control, a parity or compare term
   * - ``sg13g2_mux2_1``
     - 1
     - Selecting between two values, or an enable in front of a spare flop
   * - ``sg13g2_buf_4``
     - 1
     - Driving a long or heavily loaded net after a fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - A new register, with scan and reset like every register of the design

A cluster thus holds 13 cells, 35.5 um by two rows, and four tie cells that
drive its inputs: three tie-low cells and one tie-high cell, each with at
most 8 loads, as every constant net of the design. Every combinational
input and each flop's ``D`` are tied low, and each flop's ``RESET_B`` is tied
high. The flops' clock, scan input and scan enable are connected as below.
Combinational outputs are left open. The cells are named
``spare_cNN_KIND_N`` and the ties ``spare_cNN_tieLEVEL_N`` (for example ``spare_c07_nand2_1`` and
``spare_c07_tielo_0``), so that a later change and its frozen table can name
them.

The spare flops join the scan chains. A flop that a fix takes into use then
stays scannable without new chain wiring, and the spare flops themselves are
tested. The chains grow by 12 flops each in the partition (four chains, 48
flops) and by 7 each at the top (chains 16 to 19, 28 flops). In releases 1.2
to 2.0 their clock pins hang on the ungated root clock net, because a fix
that uses a flop needs a clock whatever the function, and the enable of a
gated branch belongs to the registers of that branch. A fix adds its own
enable through a spare mux. From release 2.1 on they hang behind their own
gate, ``gate_spare_clock``, which opens in reset and scan shift, and a fix
that takes a spare flop opens it in function by moving its enable to a spare
tie-high, as release 3.1 does.
The scan check of both levels shifts a pattern through every chain and fails
on any scan flop that is on no chain, so it covers the spare flops too.

Clusters are created after the first global placement and fixed, in two
adjacent rows, at the free span nearest their planned point. In the
partition they stand on a grid of six columns and four lines over the rows
below the SRAMs. At the top the registers lie in the two bus slices at the
spine's ends and in the logic at its middle, over the spine's whole height,
so the top's seven columns are set by the registers' positions after the
first placement: each register lies within 170 um of a cluster in a straight
line, given the two lines, and any column left over goes into the widest
gap. The release 1.2 layout needed all seven. No cluster lies over an SRAM
or in a channel, since only the rows take them.

.. list-table::
   :header-rows: 1

   * - Target
     - Partition
     - Top
   * - Clusters
     - 24 (6 x 4)
     - 14 (7 x 2)
   * - Spare cells, and share of the placed cells (1% to 2%)
     - 312, 1.41% of 22,127
     - 182, 1.87% of 9,750
   * - Tie cells of the spares
     - 96
     - 56
   * - Greatest distance from a register to a complete cluster (200 um)
     - 127.7 um
     - 167.5 um

The figures are those of the release 1.2 layouts, measured by
``scripts/check_spares.py`` (``make r12-spares``), which counts each spare
type and complete cluster, the share of the placed cells without fill, and
the greatest straight-line distance from a register's centre to the centre
of the nearest complete cluster. It also fails on a spare outside the rows or
over a block, on an input that no tie cell drives, on an output that drives a
net, and on a tie net with more than 8 loads. The spares and their ties add
6,270 um\ :sup:`2` of cells to the partition, whose utilization goes from
52.6% in release 1.1 to 53.3% in release 1.2 (target 53%, 3 points either
way).

Metal-only ECO of release 1.3
-----------------------------

Release 1.3 adds the clip flag of each path and the top's malformed-beat
flag (see the interface document, Status flags) by rewiring release 1.2's
routed layouts. No cell is added, removed, resized or moved at either level:
spare cells are connected, and only the nets that they touch are routed.

The patch of each level is found from netlists. ``scripts/spare_eco.py``
synthesizes nothing itself. It simulates the synthesized netlist of the
patched RTL against release 1.2's routed netlist on 8,192 patterns from the
same register and port values, and finds the registers whose next state
differs (``u_memory.rb_data[12]`` in the partition, the read header's bit 24
of the decoder's first stage at the top) and the new registers (the two
flags). Half the patterns give each bus a value near a power of two, since
random values almost never meet a compare's edge. The new logic is then
written over nets that the routed design already has. Each cofactor of a
target on the new flag is looked for as a function of at most three routed
nets, and where none is found the new netlist's gates are copied, taken
apart into the terms of their functions, down to terms that a routed net
carries. The result is mapped by synthesis onto the spare types alone
(``tools/spare_map.tcl``), each gate takes the nearest free spare of its
type, and each new register takes a spare flop, whose ``RESET_B`` moves from
its tie to the nearest net that carries the registers' reset. Its clock,
scan input and scan enable stay. The script applies the patch to the routed
netlist and simulates it against the new one again, and stops on any
difference. Sign-off's equivalence check against the resynthesized RTL is
the proof.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Spares taken into use
     - 10: 1 NAND2, 1 NOR2, 3 INV, 1 AOI21, 3 OAI21, 1 flop
     - 10: 2 NAND2, 1 NOR2, 3 INV, 2 AOI21, 1 OAI21, 1 flop
   * - Clusters drawn on
     - c03, c04, c09
     - c03, c10
   * - New nets, pins reconnected
     - 9, 31
     - 9, 30
   * - Nets rerouted (new, tapped, and tie nets that lost loads)
     - 26
     - 22
   * - Layers changed
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4
   * - Spares still free, complete free clusters
     - 302, 21 of 24
     - 172, 12 of 14
   * - Greatest distance from a register to a complete free cluster (300 um)
     - 272.2 um
     - 294.4 um

The figures are those of run 026, from the patch script's tables, the
stage's routing comparison and ``scripts/check_spares.py`` (``make
r13-spares``); the run's record lists the tables.

The layout stage (``flow/common/metal_eco.tcl``) routes the touched nets
alone, with every other net held as special wiring, and keeps the existing
wires of the nets that the patch taps. The router keeps a net's wire only
where the top routing layer covers it, and three of the tapped nets of each
level, the flag's reset net among them, already run on Metal5, so the stage
routes up to Metal5. TopMetal1, TopMetal2 and their vias are held unchanged, as are the
base layers, the placement, the clock tree, the ports, pins and outline. Each
cluster drawn on leaves a gap in the spare grid, so after a change the
reach to the complete free clusters is held to 300 um instead of the 200 um
of the layout as built.

Speed grade of 153.6 MHz
------------------------

Release 2.0 runs release 1.3's design at 153.6 MHz, a clock of 6.510 ns, for
153.6 MS/s per band. The RTL, the pipeline, the latencies, both outlines, the
pins, the orientations, the power grid and the scan architecture are those of
release 1.3, so every port keeps its cycle behaviour and the chip's
integration changes only in its clock. The 133 MHz releases 1.0 to 1.3 stay
as they are. Both levels are laid out again from synthesis at 6.510 ns.

Before the first layout, release 1.3's routed layouts were timed at 6.510 ns,
each level alone and flat in the four contexts (run 028). Only the
partition's datapath failed, by at most 0.227 ns: the CORDIC pairs, the phase
vector, the quantizer, the term's multiply and rotation and the tap sum, all
chains of small cells mapped for 7.519 ns. The reset tree failed only in the
partition alone, under the first set's half period at ``rst_n``, and kept
0.616 ns of flat slack. Every partition pin kept at least that much flat
slack, the segment exchange over 3.4 ns in every context, and the top met
6.510 ns alone by 0.690 ns. Each class was taken where it arose:

.. list-table::
   :header-rows: 1

   * - Class
     - Fixed in
     - How
   * - Partition datapath (CORDIC to tap sum)
     - Layout
     - Synthesis and repair at 6.510 ns; no RTL change was needed (run 029)
   * - Reset tree, partition ports
     - Budgets
     - The third budget set, below
   * - Clock arrival of the partitions against the top
     - Layout
     - A buffer at each partition clock pin, below
   * - Top
     - Nothing
     - Laid out again for the new views and spares only

At 6.510 ns the first set is the half period, 3.255 ns at every partition
port, and ``doc/budgets_third_derivation.rst`` gives it against the flat
slack of release 1.3's layouts. The third set (``constraints/dpd_path_budget3.sdc``)
is the grade's one rebudget, derived from those flat runs by the second
set's rule with T = 6.510 ns (``make r20-budget-derive``): input delay =
A + (S + U) / 2 and output delay = T - A - (S + U) / 2, with S the worst
context's flat slack and A its arrival at the pin. Its functional input
delays run from 2.561 to 4.555 ns and its output delays from 2.734 to
4.396 ns. ``rst_n`` gets 2.620 ns (A = 2.201 ns, S = 0.616 ns in
``u_path_a1``), and the segment exchange 2.639 ns in and 2.744 ns out. The
top keeps the requirements' port delays, and its test ports a fifth of the
period (1.302 ns). ``doc/budgets_third.rst`` gives the third set against
release 2.0's flat slack per port and context.

The partition's own tree came out one level shorter at 6.510 ns, and the
top's tree, which balances the partition pins by the insertion delay in the
partition's views, left the partitions' registers 0.155 ns early against the
top's at the slow corner (run 029), over the 2% of the period (130 ps) that
the port budgets allow. A ``sg13g2_buf_8`` placed at each partition's clock
pin after the tree corrects it. The flat runs read the partitions' mean
arrival -16 to +21 ps from the top's at the slow corner and +4 to +36 ps at
the fast corner.

The top's spare clusters follow release 1.2's seven columns by register
position, and one more cluster, at mid-height, stands at 2,145 um in the
stretch of spine from 1,775 to 2,515 um, which holds no register. It serves a
fix on the nets that cross that stretch, the passing bus between the slices
and the lanes to the output alignment. Nine full columns there put 2.35% of
the top's cells in spares (run 029), over the 2% of the spare rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 7.519 ns
     - Release 2.0, 6.510 ns
   * - Partition utilization, cells and SRAMs over the core
     - 53.3%
     - 53.8%
   * - Placed cells, partition and top, fill excluded
     - 22,127 and 9,750
     - 22,852 and 10,053
   * - Partition wire length
     - 973,459 um
     - 970,761 um
   * - Power on the workload, typical corner, partition and chip
     - 23.89 and 114.45 mW
     - 27.52 and 132.75 mW
   * - Static drop, partition and top
     - 0.057% and 0.484%
     - 0.080% and 0.611%
   * - Clock insertion, flat, slow and fast corner
     - 1.484 to 2.048 ns, 0.682 to 0.916 ns
     - 1.703 to 2.240 ns, 0.768 to 0.992 ns
   * - Setup at slow, hold at fast, partition and top (sign-off)
     - +0.464 and +1.700 ns, +0.106 and +0.038 ns
     - +0.370 and +0.879 ns, +0.093 and +0.062 ns

The figures of release 1.3 come from run 026 and those of release 2.0 from
run 029, which ``make signoff`` repeated from a clean checkout (run 030).
The next grade is limited by the rotation's partial products, the reset's
synchronous clear of the SRAM enables under its budget and the quantizer,
at +0.377, +0.370 and +0.443 ns, and below about 6.0 ns by the SRAM read
path (run 029, What limits the next grade).

Power recovery of release 2.1
-----------------------------

Release 2.1 draws less power than release 2.0 on the same grade, 6.510 ns,
with the same outlines, pins, orientations, power grid, scan architecture
and limits. Every port shows release 1.3's values in every cycle, so
nothing changes at the ports or in the configuration registers. The
workload is the testbench's, unchanged: a threshold and full coefficient
load, 2,048 samples back to back, and a readback of every pair and
threshold, 4,256 cycles in all.

Release 2.0's power was broken down first (run 032). Registers drew 12.3 of
the partition's 23.3 mW outside the SRAMs, and the clock network 4.5 mW.
Each register that is clocked costs about 35 fJ at its clock pin, and the
datapath's registers were already clocked only for valid slots, so the
recovery takes out register bits that a slot clocks without need, and clock
buffers that serve no function.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - What it removes
   * - Rings in place of shift lines
     - Configuration decoder, tap delay
     - A request's 108 bits, a read's 128 bits and a slot's magnitude and
       phase are written once into a ring entry and read at each stage's
       tap, in place of a register at every stage. A ring's pointer is
       one-hot, moves only while an item is on its way and clears in reset.
   * - Gated output alignment
     - Output alignment
     - Its 260 registers load only for a valid beat, and the zero once after
       it, in place of every cycle.
   * - Term pipeline scheduled again
     - Term multiply and rotation, tap sum
     - The low gain products keep the bits that reach the piece, the offset
       joins the sum one stage earlier, the rotation's halves join in one
       stage, and the pure delays sit where the pipeline is narrowest. The
       results are the same, bit for bit.
   * - Spare flops behind one gate
     - Both levels
     - The spare flops leave the root clock. Their gate opens while reset is
       low and in scan shift, so they load their tied inputs in reset and
       shift in the chains.
   * - Small leaf buffers
     - Partition clock tree
     - The leaves, which drive at most 8 clock pins, take
       ``sg13g2_buf_2``, and the tree is built of ``sg13g2_buf_2`` to
       ``sg13g2_buf_8``. The top keeps release 2.0's tree, since the same
       settings gave it longer wires and no gain.

An SRAM read skipped where the address repeats was left out. A tap's address
repeats in 1.0 to 1.4% of its reads on the workload, about 0.06 mW a
partition, against the hazards of a held word. The SRAMs are read only for a
valid slot or a readback, as before.

The top's tree puts two ``sg13g2_buf_8`` ahead of each partition clock pin,
where release 2.0 had one, because the partition's own tree is 0.31 ns longer
with the small leaves and the top's tree is deeper with the rings' gates. The
flat runs read the partitions' mean arrival +12 to +51 ps from the top's at
the slow corner and -48 to -14 ps at the fast corner (run 034). The
ports keep the third budget set, which release 2.1's flat runs meet in every
context (``doc/budgets_third_2_1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Power on the workload, typical corner, partition and chip
     - 27.52 and 132.75 mW
     - 24.00 and 112.71 mW
   * - Of which the top's own cells
     - 22.68 mW
     - 16.69 mW
   * - Partition groups: clock, sequential, combinational, SRAMs
     - 4.51, 12.34, 6.44 and 4.24 mW
     - 2.94, 10.24, 6.59 and 4.24 mW
   * - Leakage, partition and top
     - 5.0 and 3.3 uW
     - 4.8 and 3.6 uW
   * - Energy on the workload, partition and chip
     - 762.4 and 3,678.1 nJ
     - 665.1 and 3,122.7 nJ
   * - Energy per sample on the workload, per path
     - 372.3 pJ
     - 324.7 pJ
   * - Energy per sample on the workload, chip, per path
     - 449.0 pJ
     - 381.2 pJ
   * - Placed cells, partition and top, fill excluded
     - 22,852 and 10,053
     - 23,060 and 12,950
   * - Partition utilization, cells and SRAMs over the core
     - 53.8%
     - 52.4%
   * - Setup at slow, hold at fast, partition and top (sign-off)
     - +0.370 and +0.879 ns, +0.093 and +0.062 ns
     - +0.317 and +1.079 ns, +0.085 and +0.039 ns

Energy per sample is the workload's energy over its samples: 2,048 a path,
8,192 for the chip. It takes in the load and the readback too, since the
workload holds them. The figures of release 2.0 come from run 030 and those
of release 2.1 from run 034. The sign-off's power tool takes the
SRAMs' enables as independent, so its macro figure of 4.24 mW is below the
7.2 mW that the counted accesses give. Both releases read the SRAMs alike,
so the recovery is the same either way (run 032).

Three-tap derivative (release 3.0)
----------------------------------

Release 3.0 gives every path three memory taps, so the design holds twelve
SRAMs, at 133 MHz (7.519 ns). Its RTL is release 2.1's, power recovery
included, with ``TAPS`` = 3 and the coefficient burst (operation 5 in the
interface specification), as the patch ``eco/rtl_3_0.patch`` on release
2.1's tree, which make applies to a copy in ``build/release_3_0/rtl_tree``.
The frozen ``rtl/`` and releases 1.0 to 2.1 are not changed. Everything that
this section does not name is as described above.

Units at three taps
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``tap_delay``
     - Holds the history of taps 1 and 2: segments, magnitude, phase vector
       and valid bit of slots n - 1 and n - 2 (already written for
       ``TAPS``).
   * - ``coef_memory``
     - Three SRAMs with their read-data registers. Each tap is selected by
       its own bit of ``cfg_tap_select``. Taps 0 and 2 take the low half of
       ``cfg_data`` and tap 1 the high half, and a read returns each
       selected word in its half of ``rb_data``.
   * - ``tap_term``
     - Built three times.
   * - ``tap_sum``
     - Adds three 29-bit terms into 31 bits before the rounding and the
       saturation, in the same stage as two.
   * - ``path_input``
     - Registers ``cfg_tap_select[2:0]`` in place of ``cfg_pair``.
   * - ``config_decoder``
     - Tells payload beats from headers by bit 127, checks burst headers,
       keeps the burst's position and counts each beat's words at its
       input. Carries a burst beat's 127 bits through the request ring, and
       unpacks them into words at the ring's end (``burst_unpack``). Sends
       each path its own coefficient request.
   * - ``burst_unpack``
     - New: a 47-bit carry register for the part of a word that a beat
       leaves, the shift that places the next beat after it, and the choice
       of each path's word, tap and row.

An SRAM is still read only for a valid history entry of a valid slot, and
each SRAM of a path is accessed at the edge that ends partition cycle 12 of a
slot. A configuration slot's own output is empty, so none of the three SRAMs
of any path is read in that cycle, and every coefficient request of the slot,
pair or burst word, takes it.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The stages and the latency of 26 cycles are those of release 2.1. The third
term joins the sum in its existing stage: synthesized alone, the three-term
sum with rounding and saturation takes about 3.2 ns at the slow corner,
against 2.7 ns with two terms, and the placed partition's tap-sum paths keep
0.805 ns of slack (run 037). The limit of 29 cycles is not approached.

Coefficient burst
~~~~~~~~~~~~~~~~~

The decoder takes a burst's beats in stream order at its input, where it
takes every other beat. A header of operation 5 is checked there (count 0,
or first word plus count over 3,072, is malformed), and a valid one starts
the burst's position: the words left, the SRAM index of the next word (0 to
11), its row (the SRAM address) and the bit offset of the next word in the
stream (0 to 47). The position sits behind one clock gate, and only the
running bit is reset. A header carries one or two words, and a payload beat
completes two words, or three when 17 or more bits of a word were carried
into it, never more than are left. A sample beat or a header ends a running
burst, and the malformed-beat flag takes the early end ahead of the beat that
causes it.

Each burst beat rides the coefficient line of the request ring as a write,
with its 127 stream bits, the SRAM index and row of its first word, its bit
offset and its word count, so a ring entry holds 127 data bits where release
2.1's held 96. One cycle before the coefficient port, the leaving entry's
control fields, address and data are registered, so the ring's read
multiplexer is not on the same path as the unpacking. At the port stage,
``burst_unpack`` places the beat after the carried bits, cuts up to three
words, and gives each path the word whose SRAM lies on it, with its tap and
the next row where the SRAM index passes 11. Consecutive words belong to
different paths, so each path takes at most one word in a slot.

Each path has its own coefficient request registers at the top (write bit,
tap select, address and 96 data bits), since one burst beat sends different
words to up to three paths. The two data halves of a path load only for a
write of their taps. A word therefore lands in its SRAM 14 edges after the
beat that completes it was sampled, as a pair write does, and the window of
writes that ``rst_n`` drops is that of release 2.1: the words of beats
sampled from edge *f* - 11 on, where *f* is the first edge that samples
``rst_n`` low.

The full set loads in one burst of 1,162 beats, 1,162 cycles when sent with
no gap, against the limit of 1,199.

Floorplan
~~~~~~~~~

Three SRAMs side by side need about 1,810 um of width with their halos, so
with the two-tap spine and channels the die would be about 2:1 at 53%. The
SRAMs therefore go in two rows. In the partition's own frame, the SRAMs of
taps 0 and 1 lie side by side along the top edge, as in the two-tap design,
and the SRAM of tap 2 lies in a second row at the west end, unrotated, all
three with their pins facing down toward the spine. A logic band between the
rows holds the term logic of taps 0 and 1 under their read-data registers,
and the logic of tap 2 and the rest of the path lie below. No signal crosses
an SRAM, whose Metal1 to Metal4 are blocked. The pins stay on the bottom
edge toward the east end, so in every orientation they face the spine near
the die centre. With the tap-2 SRAM at the east end, over the pins, the terms
of taps 0 and 1 reached the tap sum only around it, and the placed partition
missed by 1.066 ns (run 037).

The first outline is derived from the synthesized area at 53%, with the
width chosen so that the die, with the two-tap design's spine, channel and
margins, comes to 1.3:1. The band's height gives it the 37% of the logic
area that the term logic of taps 0 and 1 takes (two term units of
75,775 um\ :sup:`2` each, synthesized alone with scan flops, of
412,540 um\ :sup:`2`).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - Cells and SRAMs
     - 412,540 + 212,550 um\ :sup:`2`
     - Synthesized cells with every flop counted as its scan twin; three
       SRAMs of 70,850 um\ :sup:`2`
   * - Core
     - 1,370.88 x 861.84 um
     - 1,179,415 um\ :sup:`2` at 53%, 228 rows of 3.78 um
   * - Partition
     - 1,375.68 x 869.40 um
     - Core width w from 2 w\ :sup:`2` + b w - 2 a A = 0 (aspect a = 1.3,
       core area A, and b from the spine, channel and margins), on the site
       grid, with one row of margin at the top and the bottom
   * - SRAM rows
     - Taps 0 and 1 at y = 740.88 um; tap 2 at (12.90, 355.32) um
     - Top row under the top edge; a band of 244.10 um between the rows and
       331.38 um of rows below the second
   * - Die
     - 2,852.16 x 2,196.18 um, 1.30:1
     - 2 x 1,375.68 + 39.84 + 2 x 30.24 wide; 2 x 869.40 + 396.90 +
       2 x 30.24 high
   * - Channels
     - 39.84 x 898.64 um
     - The two-tap design's, longer by the partition's height; 130 bus nets
       each, no overflow in the global route of the empty floorplan
       (run 037)

The architecture's first estimate, about 1,446 x 922 um, scaled release
2.1's routed cell area by the taps. The synthesized area gives a smaller
first outline. The table gives that first outline (runs 037 and 038); the
outline fixed at RTL freeze follows below.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Placed
   * - Partition
     - 26,000 synthesized, 31,000 placed
     - 25,663 cells, 3,003 of them registers
     - 28,638 and 3 SRAMs
   * - Top, own cells
     - 7,000 synthesized
     - 11,157 cells, 4,444 of them registers
     - 14,990 (run 037)

The partition meets its estimate. The top's own logic comes out 60% above
it, so the estimate is corrected to about 11,200 synthesized cells. The
burst makes the difference: the request ring grows from 1,080 to 1,510
registers, each path's request registers (432) replace the shared 106, the
ring's leaving fields take 150 registers and the carry and position 78, with
their multiplexers. No logic was added or removed for a size. Both are
within the locked cell limits of 52,000 and 20,000.

Power, clock and scan
~~~~~~~~~~~~~~~~~~~~~

The power grid, its layers and the IR-drop split (2% in the partition, 1% in
the top) are the two-tap design's, with a macro grid over each of the three
SRAMs. The first routed layout measured 0.048% in the partition and 0.449%
at the top (run 038). Scan and clock gating are as in release 2.1: every flop
is a scan flop, the partition's four chains of 762 to 763 flops take the
third tap's registers, the top's four chains hold its own 4,478 flops, and
the spare flops sit behind their own gate. The partition's tree has
``sg13g2_buf_2`` leaves and the top puts two ``sg13g2_buf_8`` ahead of each
partition clock pin, so that flat the partitions' mean clock arrival lies
+103 to +117 ps after the top's at slow and +22 to +36 ps at fast, within 2%
of the period (150 ps, run 038).

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's RTL is frozen at commit 5545c52: ``eco/rtl_3_0.patch``
(SHA-256 a0255343...f3e0b6) on release 2.1's tree, with the files of
``designs/dpd_top_3_0.json``. The first full pass (run 038) called for no
change to it. A later change of the patch needs a reason from a report, a
review or a failing test, named in its commit message.

The outline is fixed from the routed layout of the frozen RTL on the first
outline, whose cells grew 10.4% from synthesis through the clock tree and
repair and filled 56.5% of the core:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - Core area
     - 1,259,989 um\ :sup:`2`
     - 455,244 um\ :sup:`2` of routed cells and 212,550 um\ :sup:`2` of
       SRAMs at 53%
   * - Partition
     - 1,416.96 x 903.42 um
     - Core width 1,412.16 um, from the same equation as the first
       outline, on the site grid; 237 rows of 3.78 um and one row of margin
       at the top and the bottom
   * - SRAM rows
     - Taps 0 and 1 at y = 774.90 um; tap 2 at (12.90, 378.00) um
     - A band of 255.44 um between the rows and 354.06 um of rows below the
       second
   * - Die
     - 2,934.72 x 2,256.66 um, 1.30:1
     - 2 x 1,416.96 + 39.84 + 2 x 30.24 wide at 1.3:1, on the row grid
   * - Spine height
     - 389.34 um
     - Die height less two partitions and the margins
   * - Channels
     - 39.84 um
     - x = 1,447.20 to 1,487.04 um
   * - Spare columns at the top
     - 9
     - Every top register within 170 um of a cluster after the first
       placement

The partition routes at 53% of this outline (run 039). Its die area,
1,280,110 um\ :sup:`2`, and the top's, 6,622,665 um\ :sup:`2`, are the
figures that the sign-off reports as ``die_area_um2`` for the two levels,
and the limits hold both as goals within 50 and 100 um\ :sup:`2`.

Budgets
~~~~~~~

The first budget set (``constraints/dpd_path_3_0.sdc``) gives every port
half the period, 3.760 ns in the functional mode and 20 ns in scan shift.
The second set (``constraints/dpd_path_3_0_budget2.sdc``) was derived once,
from the flat runs of the first full pass (run 038), by the rule of the
two-tap design: each port's split moves so that its worst context's setup
slack at slow is shared equally between the levels. Its functional delays
run from 2.985 to 4.767 ns on inputs and from 3.204 to 4.806 ns on outputs.
Release 3.0 is closed to the second set, with no instance given its own
constraints. ``doc/budgets_3_0_flat.rst`` gives the first set against the
flat slack of run 038 with the second set beside it, and
``doc/budgets_3_0_second.rst`` the second set against the flat slack of the
layouts closed to it (run 043). The first page holds only for run 038's
layouts on the first outline, which the committed flow no longer builds,
since the outline was fixed after them.

Status flags of release 3.1
---------------------------

Release 3.1 adds two sticky flags to release 3.0: the overrange flag of each
path, which a threshold readback returns in bit 13, and the top's
burst-complete flag, which every readback beat returns in bit 119 (see the
interface document, Status flags). Its RTL is release 3.0's with the patch
``eco/rtl_3_1.patch``, which make applies after release 3.0's patches. The
ports of both levels, the pipeline, the latency of 26 cycles and every other
rule of release 3.0 stay as they are, and the change is made on release
3.0's routed layouts as a metal-only ECO.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``coef_memory``
     - One register for the overrange flag, set by a valid tap-2 history
       entry whose own segment is 15 and cleared by the threshold read that
       takes it in cycle 14, where a set in the same cycle wins. The
       threshold readback carries it in bit 13, beside the clip flag.
   * - ``config_decoder``
     - One register for the burst-complete flag, set at the decoder's input
       by the burst beat that leaves no word of its burst, and cleared by
       every read that the decoder accepts. A read's header carries it in
       place of bit 23, beside the malformed-beat flag in bit 24, before the
       header enters the request ring.

The overrange flag is not set from the quantizer's ``seg_out`` register,
because that register (partition cycle 10) lies four stages ahead of the
readback stage (cycle 14) where a read takes the flag. A read would then
report segment-15 samples of up to three beats after it, and would take them
from the read that follows. The tap-2 history entry at the address stage
holds a slot's own segment and valid bit two slots later, in the sample's
cycle 13, one cycle ahead of the take. A threshold read therefore reports
exactly the segment-15 samples of the beats ahead of it, and a sample in the
beat right behind it sets the flag at the edge of the take and goes to the
next read. The entry is there in every path at three taps, and an empty slot
or a configuration slot leaves it invalid.

The burst-complete flag is decided where the decoder takes every beat in
stream order, from the same count of words left that ends the burst. An
early end, a malformed header and a payload beat outside a burst leave the
count as it is and never set the flag, and no read can share a beat with a
burst's last beat, since a read ends a running burst. The flag joins the
header before the ring, so no ring register changes.

Both flags are reset by the second internal reset of ``rst_n``, the
overrange flag with the partition and the burst-complete flag with the
configuration decoder, as the clip and malformed-beat flags are.

Metal-only ECO of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patches are found and routed as those of release 1.3 (Metal-only ECO of
release 1.3), with three differences that release 3.0's layouts call for.

* Each level's logic goes into one cluster. Release 3.0's partition spreads
  its 24 clusters over a larger outline than release 1.2's, and release
  1.3's draw of each gate from the nearest spare of its type spread the
  partition's logic over three clusters, so the reach could pass 300 um.
  The logic is mapped onto the spare mix into as few clusters as the mix
  allows, and the cluster is chosen before routing by its wire to the nets
  that the logic joins, among the clusters whose use keeps every register
  within 300 um of a complete free cluster.
* At the top, the ten request-ring registers of a read's header bit 23 hang
  on one net (``_06904_``) and its repair buffer, which load nothing else. A
  spare multiplexer drives that net with the flag in a read header and
  ``beat_data[23]`` otherwise, and the net's old driver (``_13552_``) is
  taken off it, so no ring register is rewired.
* The new flops stay on the spares' gated branch of the clock tree, which
  release 3.0 built and signed off, since a leaf of the register tree near a
  cluster is usually at the clock fanout limit already. The patch moves the
  enable of ``gate_spare_clock`` from the inverted reset to a spare
  tie-high, so the tree gains no sink and every spare flop clocks in
  function, the free ones with constant data.

Each new flop's ``RESET_B`` moves from its tie to the nearest branch of the
reset that resets the flag's neighbours, as in release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Spares taken into use
     - 9 of cluster c10: 8 gates and 1 flop
     - 5 of cluster c14: 4 gates and 1 flop
   * - New nets, pins reconnected
     - 8, 30
     - 3, 17, and 1 pin disconnected
   * - Nets rerouted
     - 24
     - 17
   * - Tie-high of the opened gate, distance
     - ``spare_c07_tiehi_0``, 43.4 um
     - ``spare_c18_tiehi_0``, 178.0 um
   * - New flop's reset branch, distance, slack lost on the reset's worst
       path
     - 60.8 um, 0.02 ns
     - 82.0 um, 0.01 ns
   * - Spares still free, complete free clusters
     - 303, 23 of 24
     - 242, 18 of 19
   * - Greatest distance from a register to a complete free cluster (300 um)
     - 184.3 um, 148.4 um before
     - 281.6 um, 181.4 um before

The figures are those of run 047, from the patch script's tables, the
stage's routing comparison, the sign-off runs and ``scripts/check_spares.py``
(``make r31-spares``). Release 1.3's reset tap cost 0.134 ns. Clocking the
spare flops in every cycle costs 0.656 mW in each partition on the workload
(the spare flops 0.275 mW, their clock branch 0.373 mW) and about 0.55 mW at
the top, 3.18 mW in the chip. That is about three times the estimate of
0.2 mW a partition, because the spares' clock branch, which toggled only in
reset and scan shift, now toggles with the clock as well. The top keeps
18.4 um of the reach rule, so a further change there must draw on clusters
that keep every register within it.

RTL freeze
----------

The RTL is frozen at commit 3d66081. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit
message.
