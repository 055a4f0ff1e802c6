Integration notes
=================

Krazen-DPD is delivered as one hardened top level, ``dpd_top``, that holds
four placed copies of the hardened partition ``dpd_path``. You integrate only
``dpd_top``. These notes say what the chip must provide at its boundary.

Release 3.1 is the current release. It is release 3.0 with two more status
flags in the readback, made in the metal layers on release 3.0's spare cells.
Release 3.0 gives every path three memory taps, so the design holds twelve
256x48 SRAMs, adds the coefficient burst to the configuration stream and runs
at 133 MHz (7.519 ns). Two releases with two taps stay available, release 2.1
as the 153.6 MHz grade (6.510 ns) and release 1.3 as the 133 MHz grade. All
four have the same ports, pin edges and pin order. Release 3.1 and Release
3.0, below, give what each changes at the chip's boundary and what you must
do with it. Speed grades compares the two-tap releases.

The sections after Release 3.0 hold for every release unless they name one.
The layout figures that they give are the two-tap releases', each named by
its run. Release 1.3 adds two status flags to the readback (Readback status
flags, below) by rewiring spare cells of release 1.2's layouts in metal.
Release 1.2 is release 1.1's design laid out again with spare cells at both
levels (Spare cells, below). The ports, pins, outline, grid and cells of
release 1.3 are release 1.2's, and its function is release 1.1's with the
flags; release 1.1 differs from release 1.0 only in the output clamp.
Figures named by run 026 are release 1.3's, and those named by run 023
release 1.2's. Figures named by run 018 were measured on release 1.0, whose
top layout release 1.1 reused unchanged, and hold for releases 1.0 and 1.1.
Releases 2.0 and 2.1 are release 1.3's design laid out again at 153.6 MHz,
and release 2.1 draws less power with the same behaviour at every port.

Release 3.1
-----------

Release 3.1 is release 3.0 with two more status flags, made as a metal-only
change on release 3.0's routed layouts of both levels. Both levels give
SIGNOFF PASS, and the flat timing closes in all four contexts at both corners
in both modes under release 3.0's second budget set. Nothing changes at the
ports, the pins, the outline, the supply straps or the port budgets, and
everything that you see in cycles is release 3.0's apart from the two flags.
No cell was added, removed, resized or moved, and the clock tree keeps its
cells and sinks, so you integrate release 3.1 as Release 3.0, below,
describes, with release 3.1's views. Release 3.1's figures in this section
come from run 047, in the working build.

Each path's overrange flag is returned in bit ``[13]`` of a threshold
readback, and the top's burst-complete flag in header bit ``[119]`` of the
next readback beat (Readback status flags, below, and *Krazen-DPD
interface*, Status flags). With the malformed-beat flag in ``[120]``, one
read after a coefficient burst tells you whether the whole burst landed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.0
   * - Top's setup slack at slow, hold at fast (sign-off)
     - +1.464 ns, +0.040 ns
     - +1.546 ns, +0.040 ns
   * - Partition's setup slack at slow, hold at fast (sign-off)
     - +0.445 ns, +0.087 ns
     - +0.370 ns, +0.087 ns
   * - Flat setup at slow, hold at fast, functional mode, four contexts
     - +0.502 ns, +0.040 ns
     - +0.498 ns, +0.040 ns
   * - Flat setup and hold, scan shift
     - +28.573 ns, +0.040 ns
     - +28.552 ns, +0.040 ns
   * - Partitions' mean clock arrival against the top's, slow
     - +73 to +89 ps
     - +72 to +88 ps
   * - Power on the workload, typical corner, partition and chip
     - 22.25 and 106.78 mW
     - 21.60 and 103.60 mW
   * - The same with the SRAMs' counted accesses
     - about 26.1 and 122.2 mW
     - about 25.5 and 119.0 mW
   * - Static drop, partition and top, worse rail
     - 0.053% and 0.464%
     - 0.052% and 0.456%

The partition's setup slack rose because release 3.0's worst path, from
``rst_n`` to the enable of the spares' clock gate, left when that enable
moved to a tie-high. The top's fell by 0.082 ns on a path inside the top
(``beat_data[96]`` to ``burst_running``), because a gate of the burst decode
now also drives the new flag's logic. Run 047 timed the outputs again at 10
and 100 fF with ``make r31-port-load``: the least setup slack is +1.891 ns
and the least hold slack +0.213 ns, against release 3.0's +1.890 and
+0.213 ns, so the output table under Release 3.0 holds for release 3.1.

The spare flops now clock in function. Release 3.1 keeps its two new flops
on the spares' gated branch of the clock tree and opens the gate (Spare
cells, below), so every spare flop of both levels takes every clock edge.
This costs 0.656 mW in each partition and about 0.55 mW at the top, 3.18 mW
in the chip, which makes up the rise in the table. As for release 3.0, size
the chip's supply for the figures with the SRAMs' counted accesses.

``make handoff-release-3.1``, which ``make handoff`` and ``make signoff``
both run, collects release 3.1's views in ``build/handoff``, with the same
files as release 3.0's (Hand-off views, below). Release 3.0's views are now
in ``build/handoff_release_3_0``. Keep the two apart, since the netlists,
parasitics and timing views of each folder belong to that release's layout.

Release 3.0
-----------

Release 3.0 is release 2.1's design with a third memory tap in each path and
the coefficient burst, at 133 MHz. Both levels give SIGNOFF PASS on its
second budget set, and the flat timing closes in all four contexts at both
corners in both modes (run 043). The ports, their budgets outside the design
(Port timing, below), the resets and the scan and test controls are those of
the two-tap releases, and the clock is that of the 133 MHz grade. Apart from
the burst and the third tap's coefficients, everything that you see in
cycles stays as before: the sample latency (26 cycles), the passing bus (2
cycles), the readback slots and both status flags. What changes at the
boundary is the outline and with it the pins' coordinates and the supply
straps, the configuration stream, the power and the views. Release 3.0's
figures in this section come from run 043.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Two-tap releases
   * - Die
     - 2,934.72 x 2,256.66 um (6,622,665 um\ :sup:`2`)
     - 2,600.64 x 1,999.62 um
   * - Partition
     - 1,416.96 x 903.42 um
     - 1,249.92 x 771.12 um
   * - Channels between the partitions
     - 39.84 um
     - 39.84 um
   * - Margin between the core and every die edge
     - 30.24 um
     - 30.24 um

The abstract again blocks every layer from Metal1 to TopMetal2 over the
whole outline, so Pins and outline, below, applies with the larger die.

The signal pins are the two-tap releases' pins on the same edges, in the
same order and on the same layers. The final DEF of release 3.0 and those of
release 2.1 (run 035) and release 1.3 (run 026) hold the same 589 signal
pins. Along every edge they follow in the same sequence, alternate between
the same two layers and keep the same pitch, 0.96 um on the north and south
edges and 0.84 um on the west and east edges. Only their coordinates differ,
because each row stays centred on the channel or on the spine, which the
larger die moves. Take the pin positions from the release's own abstract or
DEF. The table gives the span of pin centres along each edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, from the low end
     - Release 3.0
     - Two-tap releases (runs 026 and 035)
   * - north
     - 130, ``cfr_data[63:0]``, ``cfr_valid``, ``cfr_config``,
       ``cfr_data[127:64]``
     - x = 1,404.96 to 1,528.80 um
     - x = 1,238.40 to 1,362.24 um
   * - south
     - 130, ``dac_*`` in the same order
     - x = 1,404.96 to 1,528.80 um
     - x = 1,238.40 to 1,362.24 um
   * - west
     - 167, ``scan_in*``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``,
       ``axi_rst_n``, ``s_axi_b*``, ``s_axi_w*``, ``s_axi_aw*``
     - y = 1,058.82 to 1,198.26 um
     - y = 930.30 to 1,069.74 um
   * - east
     - 162, ``scan_out*``, ``m_axi_b*``, ``m_axi_w*``, ``m_axi_aw*``
     - y = 1,060.92 to 1,196.16 um
     - y = 932.40 to 1,067.64 um

Configuration stream
~~~~~~~~~~~~~~~~~~~~

The host that drives ``cfr_*`` writes and reads thresholds and coefficients
with operations 1 to 4 as before. A coefficient write or read with tap pair
1 (header bit ``[121]``) addresses the third tap, tap 2, with its word in
payload bits ``[47:0]``. Its bits ``[95:48]`` are ignored and read back as
0. A two-tap release drops such a beat as malformed. A configuration beat with
bit ``[127]`` set is now a payload beat of a burst, and is malformed only
outside one (*Krazen-DPD interface*, Configuration beats).

Operation 5, the coefficient burst, loads a run of words with one header
beat and then payload beats. It uses the existing ports and the input budget
of ``cfr_*``, and adds no port or handshake. *Krazen-DPD interface*,
Coefficient burst, gives the format, the packing and every case in which
requests meet. What the host must do:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Header beat
     - ``cfr_valid`` and ``cfr_config`` high, operation 5 in ``[127:124]``,
       the word count (1 to 3,072) in ``[119:108]``, the first word k in
       ``[107:96]``, word k in ``[47:0]`` and word k + 1 in ``[95:48]``
   * - Payload beats
     - ``cfr_valid`` and ``cfr_config`` high, bit ``[127]`` set, and in
       ``[126:0]`` the next 127 bits of the following words, packed back to
       back, each word least significant bit first
   * - Word numbering
     - Word k goes to SRAM k mod 12 at address k div 12, so the path (a1,
       a2, b1, b2) changes fastest and then the tap
   * - Full set
     - First word 0 and count 3,072, then 1,161 payload beats. The 1,162
       beats load in 1,162 cycles when they are sent with no gap, against
       the required 1,200
   * - Gaps
     - Cycles with ``cfr_valid`` low may come between the beats, and the
       burst goes on with the next payload beat
   * - Early end
     - A sample beat or a header of any operation (a read too) ends a
       running burst. The words that earlier beats completed stay written,
       the partial word and the rest of the burst are dropped, and the
       malformed-beat flag is set
   * - Effect
     - Each word takes effect between the beat that completes it and the
       next beat. The burst's beats give no output beat, so their output
       slots on ``dac_*`` are empty

Send a burst's beats with no sample beat and no other header between them,
and send samples only after its last payload beat. The first sample after a
complete burst uses every word of it. A header whose count is 0, or whose
first word plus count exceeds 3,072, is malformed and loads nothing.
``rst_n`` also ends a burst, and drops the words of the beats sampled at the
last 11 edges before the first edge that samples it low. To finish the load,
send a new header whose first word is at or before the first word that was
not written, and the burst's words from there (*Krazen-DPD interface*,
Resets).

Clock
~~~~~

The clock period is 7.519 ns, and the constraints keep the clock
uncertainty of the two-tap releases. Deliver ``clk`` as Clock and resets,
below, says. Release 3.0's clock tree is longer than release 1.3's. The
insertion delay is the flat timing's earliest and latest clock arrival at a
register or SRAM clock pin, with both levels extracted, and the means are
those of each level's rising-edge registers without the SRAMs. Balance the
chip's other registers on ``clk`` to the insertion range.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, ``clk`` to registers
     - Mean arrival, top's registers
     - Mean arrival, partitions' registers
   * - slow (1.08 V, 125 C)
     - 1.918 to 2.374 ns
     - 2.121 ns
     - 2.193 to 2.210 ns
   * - fast (1.32 V, -40 C)
     - 0.830 to 1.086 ns
     - 0.928 ns
     - 0.937 to 0.952 ns

The load and the transition at the ``clk`` pin were not measured on release
3.0. Those in Clock and resets are release 1.2's.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
   * - Top's setup slack at slow, hold at fast (sign-off)
     - +1.546 ns, +0.040 ns
   * - Partition's setup slack at slow, hold at fast (sign-off)
     - +0.370 ns, +0.087 ns
   * - Flat setup at slow, hold at fast, functional mode, four contexts
     - +0.498 ns, +0.040 ns
   * - Flat setup and hold, scan shift
     - +28.552 ns, +0.040 ns
   * - Least flat slack across the partition pins, setup at slow, hold at
       fast
     - +1.687 ns, +0.203 ns
   * - Partitions' mean clock arrival against the top's, slow and fast
     - +72 to +88 ps, +9 to +24 ps

The partition budget set in the hand-off constraints is release 3.0's second
set, ``constraints/dpd_path_3_0_budget2.sdc``. It was derived once from the
flat runs of the first pass on the first set (run 038), and both levels were
closed to it. ``doc/budgets_3_0_second.rst`` gives it against the flat slack
of run 043 per port and context, and ``doc/budgets_3_0_flat.rst`` gives the
first set against the flat slack of the first pass, with the second set
beside it. The hand-off holds the two tables as ``budgets_second.rst`` and
``budgets_first.rst``.

The outputs were timed at the chip's load as Drive and load, below,
describes (``make r30-port-load``), with every output loaded with 10 fF and
again with 100 fF. The
slowest transition is that of ``dac_data[69]``, against the library's limit
of 2.507 ns.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Setup slack, 10 fF
     - Setup slack, 100 fF
     - Hold slack, 10 fF
     - Hold slack, 100 fF
     - Transition, 100 fF
   * - ``dac_*``
     - 2.175 ns
     - 1.950 ns
     - 0.279 ns
     - 0.350 ns
     - 2.022 ns
   * - ``s_axi_*``
     - 2.436 ns
     - 2.016 ns
     - 0.246 ns
     - 0.377 ns
     - 0.981 ns
   * - ``m_axi_*``
     - 2.307 ns
     - 1.890 ns
     - 0.213 ns
     - 0.345 ns
     - 1.077 ns
   * - ``scan_out*``
     - 2.731 ns
     - 2.316 ns
     - 0.269 ns
     - 0.401 ns
     - 1.003 ns

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Power on the workload, typical corner
     - Partition
     - Chip
   * - Sign-off figure
     - 21.60 mW
     - 103.60 mW
   * - With the SRAMs' counted accesses
     - about 25.5 mW
     - about 119.0 mW

The sign-off's power run reads the SRAM enables as independent and counts
3.39 mW for the three macros of a partition, where the accesses counted on
the workload (1.26 reads and 0.14 writes a cycle) give 7.25 mW. Size the
chip's supply for the figures with the counted accesses.

The supply pins are 29 ``VDD`` and 29 ``VSS`` straps on TopMetal2, 4 um
wide, that run across the whole die from the west edge to the east edge, at
the pitch of the two-tap releases. Join every strap at both ends as Supply
connection, below, says.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres (y)
     - Strap ends (x)
   * - ``VDD``
     - 58.24 um, then every 75.6 um up to 2,175.04 um
     - 0 and 2,934.72 um
   * - ``VSS``
     - 50.24 um, then every 75.6 um up to 2,167.04 um
     - 0 and 2,934.72 um

The static drop was judged at the sign-off's power (103.6 mW, 1.2 V) with
the supplies only at the top's 116 TopMetal2 strap ends. The partition was
judged fed only at the 216 ``VDD`` and 228 ``VSS`` vias where the top's
straps join its TopMetal1 pins, at ``u_path_a2`` (MX), the worse pair. The
hand-off holds these points as ``dpd_top_feed_points.toml`` and
``dpd_path_feed_points.toml``. The top's worst drop lies at the middle of
the spine. The drop at the counted SRAM power was not judged.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Worst drop
     - Limit
   * - Top
     - ``VDD``
     - 5.47 mV (0.456%)
     - 1%
   * - Top
     - ``VSS``
     - 5.20 mV (0.433%)
     - 1%
   * - Partition
     - ``VDD``
     - 0.63 mV (0.052%)
     - 2%
   * - Partition
     - ``VSS``
     - 0.57 mV (0.047%)
     - 2%

Metal fill
~~~~~~~~~~

Neither level holds metal fill, so the chip's fill must add it inside the
outline, by the rules of Metal fill and density, below. The kit's density
deck, run on the top's GDS with its partitions, finds no window over a
maximum, and every metal layer and Activ under its global minimum. The
lowest window of every metal layer lies at the east edge, over the spine and
the partitions beside it (x from 2,134.72 um, y from 800 to 1,600 um). The
fill figures are what the outline of 6.62 mm\ :sup:`2` needs to reach the
kit's global minimums, which Metal fill and density gives.

.. list-table::
   :header-rows: 1

   * - Layer
     - Design now, global
     - Lowest 800 um window
     - Fill to add, at least
   * - Activ
     - 30.77%
     - 28.89%
     - 0.28 mm2
   * - Metal1
     - 23.72%
     - 19.62%
     - 0.75 mm2
   * - Metal2
     - 10.30%
     - 4.24%
     - 1.64 mm2
   * - Metal3
     - 12.63%
     - 6.88%
     - 1.48 mm2
   * - Metal4
     - 12.19%
     - 2.83%
     - 1.51 mm2
   * - Metal5
     - 10.73%
     - 7.29%
     - 1.61 mm2
   * - TopMetal1
     - 5.47%
     - no window rule
     - 1.29 mm2
   * - TopMetal2
     - 10.28%
     - no window rule
     - 0.97 mm2

The slack of the timing table above is the room that the fill's coupling may
take.

Scan and spares
~~~~~~~~~~~~~~~

The scan ports, the shift clock and the order of the chains are unchanged,
but the chains are longer. A full load of the longest chain takes 1,121
shift cycles, 44.8 us at 25 MHz. Each partition holds 312 spare cells and
the top 247, tied as Spare cells, below, describes, with the spare flops
clocked through ``gate_spare_clock`` as from release 2.1 on.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Length
   * - 0 to 15
     - The partitions, four each, in the order a1, a2, b1, b2
     - 762 or 763 flops
   * - 16 to 19
     - The top's own registers
     - 1,120 or 1,121 flops

Views
~~~~~

``make handoff-release-3.0``, which ``make handoff`` and ``make
signoff-releases`` both run, collects release 3.0's views in
``build/handoff_release_3_0`` (Hand-off views, below). Until release 3.1 it
collected them in ``build/handoff``. Besides the views, the folder holds the
routed DEF of both levels and the supply feed points at which their drop was
judged.

Clock and resets
----------------

``clk`` is the sample clock, at 133 MHz in releases 1.3, 3.0 and 3.1 and at
153.6 MHz in releases 2.0 and 2.1. It is shared with the crest-factor
reducer that drives ``cfr_*``, the DAC interface that takes ``dac_*`` and
the observation-capture engine on the passing bus. Every port is timed to
it. The design has no other clock and no clock output.

The design's clock tree runs from the ``clk`` pin to every register and SRAM,
through both levels. It was built and timed with ``clk`` driven by a
``sg13g2_buf_4``, so you must deliver the clock at the pin with a transition
no slower than that buffer gives into the pin's load. The insertion delay
below is the flat timing's earliest and latest clock arrival at a register or
SRAM clock pin, both levels extracted, on release 1.2's layout, which
release 1.3 keeps (run 023). Balance the chip's other registers on ``clk`` to
this range. Speed grades gives the insertion delay of releases 2.0 and 2.1,
and Release 3.0 that of release 3.0, whose clock tree release 3.1 keeps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, clk to registers
     - Load at the pin
     - Transition at the pin
   * - slow (1.08 V, 125 C)
     - 1.484 to 2.048 ns
     - 59 fF
     - 0.115 ns
   * - typical (1.20 V, 25 C)
     - not timed flat
     - 56 fF
     - 0.072 ns
   * - fast (1.32 V, -40 C)
     - 0.682 to 0.916 ns
     - 54 fF
     - 0.046 ns

The load is the extracted net from the pin to the first inverter of the
tree, as sign-off reads it. The timing views give the pin itself 56 to
58 fF. The clock uncertainty of the constraints is 0.22 ns for setup and
0.05 ns for hold.

``rst_n`` and ``axi_rst_n`` may be asserted at any time, asynchronously, and
must stay low for at least 2 clock cycles. They are released inside the
design through two-stage synchronizers, so the release need not be timed.
Reset the bus's master and slave together with ``axi_rst_n``, because
transfers held in the slices are dropped. Thresholds and coefficients are kept
through both resets.

Speed grades
------------

This section compares the two-tap releases. Releases 2.0 and 2.1 are
release 1.3's design laid out again at both levels for a clock of 6.510 ns,
and release 2.1 draws less power with the same behaviour at every port.
Everything that you see in cycles is the same in all three: the sample
latency (26 cycles), the passing bus (2 cycles), the coefficient load (1,024
beats), the readback slots and both flags. The top's
port delays are the same in nanoseconds, so they take a larger share of the
shorter period. Choose the views of the release that you run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1, 153.6 MHz
     - Release 2.0, 153.6 MHz
     - Release 1.3, 133 MHz
   * - Clock period
     - 6.510 ns
     - 6.510 ns
     - 7.519 ns
   * - Clock insertion, ``clk`` to registers, flat, slow corner
     - 1.970 to 2.407 ns
     - 1.703 to 2.240 ns
     - 1.484 to 2.048 ns
   * - Clock insertion, fast corner
     - 0.831 to 1.079 ns
     - 0.768 to 0.992 ns
     - 0.682 to 0.916 ns
   * - Port delays outside the design (sample in, sample out, passing bus)
     - 3.4, 3.0, 3.8 ns
     - 3.4, 3.0, 3.8 ns
     - 3.4, 3.0, 3.8 ns
   * - Scan ports, delay outside the design
     - 1.302 ns (a fifth of the period)
     - 1.302 ns
     - 1.504 ns
   * - Top's setup slack at slow, hold at fast (sign-off)
     - +1.079 ns, +0.039 ns
     - +0.879 ns, +0.062 ns
     - +1.700 ns, +0.038 ns
   * - Power on the workload, typical corner, chip
     - 112.71 mW
     - 132.75 mW
     - 114.45 mW
   * - Static drop, top and partition
     - 0.452% and 0.064%
     - 0.611% and 0.080%
     - 0.484% and 0.057%
   * - Hand-off folder (``make handoff``)
     - ``build/handoff_release_2_1``
     - ``build/handoff_release_2_0``
     - ``build/handoff_release_1_3_133mhz``
   * - Partition budget set in the hand-off constraints
     - third (``constraints/dpd_path_budget3.sdc``)
     - third
     - second (``constraints/dpd_path_budget2.sdc``)

The figures of release 2.1 come from run 034 and again from run 035, a
rebuild from a clean checkout, those of release 2.0 from runs 029 and
030, and those of release 1.3 from run 026. The views of one release must
not be mixed with the netlist of another: the timing views, SPEF and
resolved constraints of each folder belong to that release's layout.

From release 2.1 on, the spare flops of both levels are clocked through one
gate of their own, ``gate_spare_clock``, which opens while ``rst_n`` is low
and in scan shift. Release 3.1 keeps the flops that it takes into use behind
that gate and holds the gate open in function (Spare cells, below).

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside the design
   * - ``cfr_valid``, ``cfr_config``, ``cfr_data``
     - north
     - 3.4 ns input delay
   * - ``dac_valid``, ``dac_config``, ``dac_data``
     - south
     - 3.0 ns output delay
   * - ``s_axi_*``
     - west
     - 3.8 ns input and output delay
   * - ``m_axi_*``
     - east
     - 3.8 ns input and output delay
   * - ``clk``, ``rst_n``, ``axi_rst_n``, scan ports
     - west and east, at spine height
     -

Every release has these ports and budgets. Every data port is registered
next to its pin, with no logic between the pin and the register beyond
buffering.

In a sample beat, every 16-bit I and Q value on ``dac_data`` is clamped to
[-32767, 32767], so it never carries -32768 and you can negate or conjugate
the sample without a check. Release 1.0 clamped to [-32768, 32767].

Readback status flags
~~~~~~~~~~~~~~~~~~~~~

From release 1.3 on, two bits of a readback beat on ``dac_data`` carry
status flags, and release 3.1 adds two more (*Krazen-DPD interface*, Status
flags). Bit ``[12]`` of a threshold readback is the path's clip flag: some
valid output sample of that path was limited to [-32767, 32767] since the
path's previous threshold read. Header bit ``[120]`` of every readback beat
is the malformed-beat flag: the configuration decoder dropped a malformed
beat since the previous readback. In release 3.1, bit ``[13]`` of a
threshold readback is the path's overrange flag: some valid sample of that
path lay in segment 15, at or above its highest threshold, since the path's
previous threshold read. Header bit ``[119]`` of every readback beat is the
burst-complete flag: a coefficient burst ended normally since the previous
readback. Each read clears the flags that it returns.

Release 1.2 and earlier returned 0 in bit ``[12]`` and the received bit
``[120]`` of the read beat, and releases before 3.1 return 0 in bit ``[13]``
and the received bit ``[119]`` (bit 23 of the read's header). Software that
set either header bit of a read to tag it must not rely on it from the
release that took the bit. Apart from these flags and release 3.0's third
tap and coefficient burst (Release 3.0, above), nothing at the ports differs
between the releases.

Drive and load
~~~~~~~~~~~~~~

The design was timed and signed off with every input driven by a
``sg13g2_buf_4`` and every output loaded with 10 fF. Drive each input with a
transition at the pin no slower than that buffer gives, because the input
paths were timed with no weaker driver.

Your receivers and wires will load the outputs more than 10 fF. The table
gives each output group's worst slack in the functional mode with every output
loaded with 10 fF and again with 100 fF, with the budgets above. Setup is
timed at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V,
-40 C), with the top's extracted wires and the partition's timing views. The
transition is the slowest one at an output pin or at the buffer that drives
it, at the slow corner and 100 fF, and the library's limit there is
2.507 ns.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Ports
     - Setup slack, 10 fF
     - Setup slack, 100 fF
     - Hold slack, 10 fF
     - Hold slack, 100 fF
     - Transition, 100 fF
   * - ``dac_*``
     - 130
     - 2.295 ns
     - 1.864 ns
     - 0.246 ns
     - 0.321 ns
     - 2.086 ns
   * - ``s_axi_*``
     - 9
     - 2.320 ns
     - 1.903 ns
     - 0.235 ns
     - 0.345 ns
     - 0.959 ns
   * - ``m_axi_*``
     - 133
     - 2.250 ns
     - 1.835 ns
     - 0.208 ns
     - 0.314 ns
     - 1.088 ns
   * - ``scan_out*``
     - 20
     - 3.054 ns
     - 2.642 ns
     - 0.284 ns
     - 0.414 ns
     - 1.047 ns

Between the two loads the setup slack falls by 4.6 to 4.8 ps per fF in every
group, and the hold slack grows. The ``scan_out*`` figures are those of the
functional mode, in which the scan outputs keep a fifth of the period outside.
The slowest transition is that of ``dac_data[9]``.

The figures come from the release 1.2 layout (run 023): the top's netlist
and parasitics from its sign-off run and the partition's views from the same
build. Release 1.3 (run 026) is within 0.4 ps of every figure. Release 1.1
(run 020) gave 0.27 ns more setup slack at ``dac_*`` and up to 0.15 ns more
at the other groups, from its other placement of the output alignment and
the slices. Release 3.0's figures are given in Release 3.0. You can time
another layout in the same way with ``make port-load``, which writes
``build/port_load/port_load.tsv`` and prints it. ``PORT_LOAD_NETLIST``,
``PORT_LOAD_SPEF_DIR`` and ``PORT_LOAD_PATH_VIEWS`` name the top's netlist,
its parasitics folder and the folder of the partition's views, and
``PORT_LOAD_LOADS_FF`` the loads.

Pins and outline
----------------

The two-tap releases' outline is 2,600.64 x 1,999.62 um, and release 3.0's
is given in Release 3.0. The core lies 30.24 um inside every die edge, and
the margin holds only the wires from the pins and the supply straps. Signal
pins sit on the routing tracks, at the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - north, south
     - ``cfr_*``, ``dac_*``
     - Metal2 and Metal4, alternately
   * - west, east
     - ``s_axi_*``, ``m_axi_*``, ``clk``, resets, scan and test ports
     - Metal3 and Metal5, alternately
   * - west, east
     - ``VDD``, ``VSS`` strap ends
     - TopMetal2

The abstract blocks every layer from Metal1 to TopMetal2 over the whole
outline, so your router reaches each pin from outside the outline on the
pin's own layer. No keep-out is needed beyond the outline itself. Keep your
own shapes at least the kit's spacing of each layer away from the die edge,
except for the wires that join a pin or a strap end.

The abstract states no antenna areas for the pins. Each gate that an input
pin drives inside the design has an antenna diode beside it, so your wires
to the inputs need no protection of their own (297 diodes in release 1.2,
run 023). The outputs are driven by buffers next to their pins, whose
diffusion protects your wires. The kit's antenna deck and a stricter copy of
it that credits only diodes find nothing on either level, in release 1.2
(run 023), in release 3.0 (run 043) and in release 3.1 (run 047).

Test
----

Hold ``scan_en`` and ``test_mode`` low in functional operation. For scan
shift, raise both and clock at up to 25 MHz. ``test_mode`` also bypasses
the reset synchronizers, so the reset pins act directly on the registers
during shift. The chains below are those of releases 1.2 and 1.3, and
Release 3.0 gives its own, which release 3.1 keeps.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Length
   * - 0 to 15
     - The partitions, four each, in the order a1, a2, b1, b2
     - 668 flops each, 12 of them spares
   * - 16 to 19
     - The top's own registers
     - 865, 866, 866 and 866 flops, 7 of them spares

A full load of the longest chain takes 866 shift cycles, 34.6 us at 25 MHz.
In releases 1.0 and 1.1, which have no spares, the chains hold 656 flops in
the partitions and 858 or 859 in the top.

The SRAMs' own test ports (the built-in self-test inputs and the delay
setting) are tied off inside the design, so memory test is not part of this
design and the chip can't reach it. The scan chains cover the registers
around the SRAMs, not the arrays.

Supply connection
-----------------

The design takes one supply, ``VDD`` and ``VSS``. In the two-tap releases
its supply pins are 26 ``VDD`` and 26 ``VSS`` straps on TopMetal2, 4 um
wide, which run east to west across the whole die, from the west edge to the
east edge, and join the partitions' TopMetal1 pins below them. Each net's
straps repeat at a pitch of 75.6 um, and every ``VSS`` strap lies 8 um below
a ``VDD`` strap.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres (y)
     - Strap ends (x)
   * - ``VDD``
     - 58.24 um, then every 75.6 um up to 1,948.24 um
     - 0 and 2,600.64 um
   * - ``VSS``
     - 50.24 um, then every 75.6 um up to 1,940.24 um
     - 0 and 2,600.64 um

TopMetal2 is the kit's top metal, and the abstract blocks every layer from
Metal1 to TopMetal2 over the whole outline. Your grid therefore cannot cross
the design or reach a strap from above. You must join every strap at both of
its ends, on the west and on the east die edge, with TopMetal2 of the same
net at least 4 um wide that continues the strap. The design has no ring, and
no strap reaches the north or south edge. A ring of your own beside the west
and east edges, joined to each strap end, serves as well.

Releases 3.0 and 3.1 have 29 straps of each net (Release 3.0, above), which
you join in the same way.

The static drop of release 1.2 was judged with each net fed only at these
104 strap ends, at the design's power on the workload (114.4 mW, typical
corner, 1.2 V). Each partition was judged fed only at the vias where the
top's TopMetal2 straps join its TopMetal1 pins (160 for ``VDD`` and 170 for
``VSS``). Its mirrored instances see the same points in pairs (R0 with MY,
MX with R180), and the partition is judged on the points of ``u_path_a2``
(MX), the worse pair. The drops of the two levels add, so the limit of 3%
per rail is shared as 1% in the top and 2% in each partition. Your own
grid's drop up to the strap ends comes on top and is not counted here. Each
hand-off folder holds the points at which its release's drop was judged,
``dpd_top_feed_points.toml`` and ``dpd_path_feed_points.toml``, in microns
in each level's own coordinates.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Worst drop
     - Limit
   * - Top
     - ``VDD``
     - 5.23 mV (0.436%)
     - 1%
   * - Top
     - ``VSS``
     - 5.81 mV (0.484%)
     - 1%
   * - Partition
     - ``VDD``
     - 0.68 mV (0.057%)
     - 2%
   * - Partition
     - ``VSS``
     - 0.67 mV (0.056%)
     - 2%

The figures are release 1.2's (run 023). The top's worst drop is at the
middle of the spine (x near 1,300 um), the point farthest from both strap
ends.

Metal fill and density
----------------------

Neither level holds metal fill, in any release. The figures below are
release 1.2's, and Release 3.0 gives its own. The kit's density deck, run on
the top's GDS with its partitions (run 023), finds no window and no layer
over a maximum, and every metal layer and Activ under its minimum. Your fill
must bring the design up to the kit's minimums, and it may and must fill
inside the outline: the abstract's blockages are for routing, and the GDS
holds no fill-exclusion layer. Keep the kit's fill rules for spacing to the
design's own shapes, which lie both in the top cell and in the partition
cell.

.. list-table::
   :header-rows: 1

   * - Layer
     - Design now, global
     - Lowest 800 um window
     - Kit's minimum, global / window
     - Fill to add, at least
   * - Activ
     - 30.90%
     - 30.43%
     - 35% / 25%
     - 0.21 mm2
   * - Metal1
     - 23.25%
     - 18.67%
     - 35% / 25%
     - 0.61 mm2
   * - Metal2
     - 9.11%
     - 3.77%
     - 35% / 25%
     - 1.35 mm2
   * - Metal3
     - 10.88%
     - 6.29%
     - 35% / 25%
     - 1.25 mm2
   * - Metal4
     - 11.18%
     - 3.17%
     - 35% / 25%
     - 1.24 mm2
   * - Metal5
     - 8.79%
     - 6.28%
     - 35% / 25%
     - 1.36 mm2
   * - TopMetal1
     - 5.48%
     - no window rule
     - 25%
     - 1.02 mm2
   * - TopMetal2
     - 10.40%
     - no window rule
     - 25%
     - 0.76 mm2

The fill figures are what the outline of 5.20 mm2 needs to reach the global
minimum. The rows of both levels are full of filler cells, so Activ can be
added only in the channels, the spine's margins and the 30.24 um margin at
the die edge. Most of the lowest windows lie in the east half of the die,
over the spine and the partitions beside it. The timing views and parasitics
hold no fill: the slack of run 026 (setup +0.46 ns in the partitions and
+1.70 ns in the top, hold +0.03 ns flat) is the room that the fill's
coupling may take.

Spare cells
-----------

From release 1.2 on, both levels hold clusters of spare cells for a fix in
the metal layers alone. In releases 1.2 and 1.3 there are 24 clusters in
each partition and 14 in the top's spine, 13 cells each (two NAND2, two
NOR2, two inverters, an AOI21, an OAI21, an XOR2, a 2:1 mux, a
``sg13g2_buf_4`` and two scan flops with reset). Their names begin with
``spare_`` (for example ``u_path_a1/spare_c07_nand2_1`` in the flat
netlist), their inputs are tied through tie cells named
``spare_cNN_tielo_N`` and ``spare_cNN_tiehi_N``, and the combinational
outputs are open. The spare flops are clocked by the free clock and sit in
the scan chains, so the chains hold 668 flops in each partition and 865 or
866 in the top. Your LVS and timing see them as ordinary cells. *Krazen-DPD
specification*, Spare cells, gives the placement and the figures.

Release 1.3 took 10 spares of each partition and 10 of the top into use for
its status flags (*Krazen-DPD specification*, Metal-only ECO of release
1.3): in the partition from clusters ``spare_c03``, ``spare_c04`` and
``spare_c09``, with ``spare_c09_sdfrbpq_1`` as the clip flag's register, and
at the top from ``spare_c03`` and ``spare_c10``, with
``spare_c10_sdfrbpq_0`` as the malformed-beat flag's register. Those two
flops keep their names, clock and scan connections; their ``RESET_B`` now
takes the design's reset in place of a tie. The cells left free (302 in each
partition, 172 at the top) are still tied as before.

Release 3.1 took 9 spares of each partition and 5 of the top into use for
its two flags (*Krazen-DPD specification*, Status flags of release 3.1),
each level's from one cluster. The partition's come from ``spare_c10``, with
``spare_c10_sdfrbpq_1`` as the overrange flag's register, and the top's from
``spare_c14``, with ``spare_c14_sdfrbpq_1`` as the burst-complete flag's
register. At the top, ``spare_c14_mux2_0`` drives the net that feeds bit 23
of the ten request-ring entries (``_06904_``), and its old driver
(``_13552_``) was taken off it. The two flops keep their clock on the
spares' gated branch and their scan connections, and their ``RESET_B`` takes
a branch of the design's reset. The enable of ``gate_spare_clock`` moved from
the inverted reset to a spare tie-high at each level (``spare_c07_tiehi_0``
in the partition, ``spare_c18_tiehi_0`` at the top), so the gate is open in
function and every spare flop takes every clock edge. The cells left free
(303 in each partition, 242 at the top) are still tied as before.

After release 3.1 the farthest register lies 184.3 um from a complete free
cluster in the partition and 281.6 um at the top (run 047), against the
specification's 300 um after a change, so a further change at the top must
draw on clusters that keep it within that rule.

Hand-off views
--------------

``make handoff`` collects the views of release 3.1 in ``build/handoff``,
those of release 3.0 in ``build/handoff_release_3_0``, those of release 2.1
in ``build/handoff_release_2_1``, those of release 2.0 in
``build/handoff_release_2_0`` and those of release 1.3 at 133 MHz in
``build/handoff_release_1_3_133mhz``. Each folder holds the views of
``dpd_top`` that you integrate, the views of ``dpd_path``, the routed DEF of
both levels, the supply feed points and the flat timing reports. ``make
handoff-release-3.1``, ``make handoff-release-3.0``, ``make
handoff-release-2.1``, ``make handoff-release-2.0`` and ``make
handoff-release-1.3`` collect one release each. ``make
handoff-release-1.2``, ``make handoff-release-1.1`` and ``make
handoff-release-1.0`` collect the same sets of the older releases in
``build/handoff_release_1_2``, ``build/handoff_release_1_1`` and
``build/handoff_release_1_0``. Each README.txt names its release in its
title line.

The target takes both levels as they are routed and never starts their
layout, so you must route the top, write the partition's views and run the
flat timing first. For release 3.1 that is ``make r31-layout``, the sign-off
runs and ``make r31-flat``, or ``make signoff``, which builds release 3.0's
layouts, applies the ECO, signs off release 3.1 and also collects its views.
For releases 3.0, 2.1, 2.0 and 1.3 it is the same with ``r30``, ``r21``,
``r20`` and ``r13``, or ``make signoff-releases``. A routed file or flat
report that is missing or empty stops it with the file's name. The target
then writes the top's abstract, timing views and resolved constraints,
resolves the partition's constraints, copies the rest, and reads each
resolved constraint file in a plain timing session. Last, it prints a
manifest with each file's size and SHA-256 checksum, which it also writes to
``MANIFEST`` in the folder. It fails if any file is missing or empty.
``README.txt`` repeats which constraint files to use.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dpd_top.gds``
     - Routed top, with the four partition instances placed as one child cell,
       ``dpd_path``
   * - ``dpd_top.lef``
     - Abstract with the signal pins, the TopMetal2 straps as ``VDD`` and
       ``VSS`` pins, and every layer from Metal1 to TopMetal2 blocked over
       the outline
   * - ``dpd_top_slow.lib``, ``dpd_top_typ.lib``, ``dpd_top_fast.lib``
     - Timing views at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C)
   * - ``dpd_path.gds``
     - Routed partition, the same layout as the child cell in ``dpd_top.gds``
   * - ``dpd_path.lef``
     - Abstract of the partition
   * - ``dpd_path_slow.lib``, ``dpd_path_typ.lib``, ``dpd_path_fast.lib``
     - Timing views of the partition at the same three corners
   * - ``dpd_top.def``, ``dpd_path.def``
     - Routed top, with ``dpd_path`` as its child cell, and routed partition
   * - ``dpd_top.v``, ``dpd_path.v``
     - Final netlists of the top and the partition
   * - ``dpd_top.spef``, ``dpd_path.spef``
     - Parasitics of each level
   * - ``dpd_top_func.sdc``, ``dpd_top_shift.sdc``
     - Constraints of the top, one mode each, as the timer resolved them
   * - ``dpd_path_func.sdc``, ``dpd_path_shift.sdc``
     - Constraints of the partition, one mode each, as the timer resolved
       them, with release 3.0's second budget set in releases 3.0 and 3.1,
       the third set of releases 2.0 and 2.1 or the second set of release
       1.3
   * - ``dpd_top.sdc``
     - Source of the top's constraints, for both modes, as sign-off reads it
   * - ``dpd_top_feed_points.toml``
     - Supply feed points of the top at the ends of its TopMetal2 straps, at
       which its static drop was judged
   * - ``dpd_path_feed_points.toml``
     - Supply feed points of the partition, where the top's TopMetal2 straps
       join its TopMetal1 pins, at which its static drop was judged
   * - ``flat/MODE_CORNER/summary.tsv``
     - Summary of each flat timing run (``func`` and ``shift``, ``slow`` and
       ``fast``)
   * - ``flat/MODE_CORNER/INSTANCE_setup.rpt``, ``INSTANCE_hold.rpt``
     - Worst setup and hold paths of each of the four contexts in that run
   * - ``budgets_first.rst`` and ``budgets_second.rst`` in releases 1.3,
       3.0 and 3.1, ``budgets_derivation.rst`` and ``budgets_third.rst`` in
       releases 2.0 and 2.1
     - Each budget set against the flat slack, per port and context
   * - ``README.txt``, ``MANIFEST``
     - Which constraint files to use, and every file with its size and
       checksum

Each timing view is written in a session of its own, with only that corner's
libraries loaded, from the routed top with its wires extracted. Each partition
instance is timed through the partition's own view of the same corner, so the
paths that run from the top's ports into a partition, such as the scan chains,
carry the partition's timing. The views are written without port drivers and
with ``scan_en`` and ``test_mode`` free, as the layout flow times the design,
so they hold the arcs of functional and shift operation. The kit gives the SRAM
a fast view at -55 C only, and the partition's fast view uses it.

``dpd_path.v`` defines the module that ``dpd_top.v`` instantiates four times.
Both SPEF files come from the flow's own extraction of each level with the
kit's extraction rules. These rules hold one RC model, which is not tied to a
delay corner, so the same parasitics serve the slow, typical and fast views.
``dpd_top.spef`` holds the top's nets up to the partition pins. To time the
chip flat, read ``dpd_path.spef`` once for each of ``u_path_a1``,
``u_path_a2``, ``u_path_b1`` and ``u_path_b2`` (``read_spef -path``). Note
that the kit's SRAM Liberty gives the ``A_DOUT`` capacitance limit as 6.4e-14
in a file whose unit is the picofarad. The flow and sign-off hold those pins to
0.064 pF instead.

Constraints
~~~~~~~~~~~

Use the resolved files in the chip's own timing, one for each level and mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Functional mode
     - Scan shift mode
   * - ``dpd_top``
     - ``dpd_top_func.sdc``
     - ``dpd_top_shift.sdc``
   * - ``dpd_path``
     - ``dpd_path_func.sdc``
     - ``dpd_path_shift.sdc``

The sources, ``constraints/dpd_top.sdc`` and the partition's budget set of
the release (``constraints/dpd_path_3_0_budget2.sdc`` in releases 3.0 and
3.1), take their mode from ``SIGNOFF_MODE``, as a Tcl or environment
variable (the partition's from the environment only). ``func`` holds
``scan_en`` and ``test_mode`` low, ``shift`` holds them high at the 25 MHz
shift clock, and with neither set both stay free, as the layout flow needs.
Their port budgets count from the register nearest the mean clock arrival of
the level's tree, which they find through the sign-off command's SDC
procedures, so they read only where those are installed. The resolved files
hold each mode's constraints as the timer read them on the routed level at
the slow corner, with the flow's extracted wires, and name that register's
clock pin as the reference pin. They need only the netlist and the Liberty
views. ``make handoff`` reads each of them with its level's netlist and slow
views in a plain OpenSTA session that cannot see the sign-off command's
installation, and fails on any warning or error. ``make handoff-selftest``
shows that check failing on the partition's source constraints and on a
resolved file that names a pin the netlist lacks, and the manifest failing
on a folder with a missing and an empty file.

Flat timing reports
~~~~~~~~~~~~~~~~~~~

``make flat-timing`` times the whole chip with both netlists linked and the
parasitics of both levels read (``make r31-flat`` for release 3.1,
``r30-flat`` for release 3.0, and ``r21-flat``, ``r20-flat`` or ``r13-flat``
for the two-tap releases), in each mode at the slow and fast corners. Each
context report gives in full the 20 worst paths that start or end in that
instance and then the 20 worst paths across its pins, one path per endpoint,
for setup and for hold. The first group is mostly the partition's own paths,
which time alike in all four contexts. The second shows what changes with
the instance's place in the top. The table of the release's own budget set,
``budgets_second.rst`` or ``budgets_third.rst``, is written from the same
runs at hand-off. The other table is the one from which that set was
derived. In release 1.3 ``budgets_first.rst`` gives the first set on the
layouts closed to it, and in releases 3.0 and 3.1 it gives the first set
against the flat slack of release 3.0's first-pass layouts (run 038), with
the second set beside it. In releases 2.0 and 2.1 ``budgets_derivation.rst``
gives release 1.3's layouts timed at 6.510 ns against the first set's split.