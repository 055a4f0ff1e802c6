Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who read only the requirements and the plan. Each row below is a fault
that was shown with a failing case, with its fix and the test or run that
covers it. A second reading of the plan added the case S1. The case S2 was
found while the interface specification was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A coefficient write to a1 in slot n and a threshold write to a1 in
       slot n+2 both fall on a1's one request port in the same cycle, because
       the SRAM stage lies two stages after the quantizer. Writing a pair's
       second word one cycle after the first collides the same way with the
       next beat.
     - high
     - Separate threshold port (``thr_*``, cycle 8) and coefficient port
       (``cfg_*``, cycle 10). Both words of a pair are written at one edge,
       the slot's tap-0 access.
     - Testbench runs ``+test=config_mix`` (writes at spacings 0 to 4) and
       ``+test=workload`` (full load in address order, readback of every
       word), passing in runs/007
   * - R2
     - A pair read at beat j leaves over two cycles and collides with the
       read at beat j+1 on a 48-bit readback port. A threshold read a few
       beats after a coefficient read collides the same way.
     - high
     - ``rb_data`` is 96 bits, a pair is read in one cycle, and threshold
       reads are carried to the same stage (partition cycle 15).
     - Testbench run ``+test=config_mix`` (back-to-back reads in every
       order, read after write to one address), passing in runs/007
   * - R3
     - ``rst_n`` falls just before an edge at which the SRAM enables are high.
       A cleared enable register changes inside the SRAM's setup window, and
       half of a pair can be lost. Timing analysis and the behavioural SRAM
       model don't show it.
     - high
     - SRAM address, data and enable registers have no asynchronous clear,
       the enables are cleared synchronously, and a pair is written at one
       edge.
     - Testbench run ``+test=load_reset`` (``rst_n`` in each cycle of a
       coefficient and a threshold load, whole pairs on readback), passing in
       runs/007, and in every gate-level run of sign-off (runs/013).
       ``make check-sram-inputs`` on the placed partition, in CI
   * - R4
     - Slot 99 is a full-scale sample and slot 100 a read. The path's result
       for slot 100 is the tap-1 tail of sample 99, while the readback beat
       must take slot 100.
     - medium
     - ``out_valid`` is the slot's own valid bit, so memory tails before an
       empty slot are dropped. The model does the same.
     - Testbench run ``+test=config_mix`` (full-scale sample, then a read
       beat, then an idle slot), passing in runs/007
   * - R5
     - ``rst_n`` rises before edge k. The input valid flop is still in reset
       at edges k and k+1, so a beat at edge k is lost although the plan only
       promised loss while ``rst_n`` is low.
     - medium
     - The interface specification gives the first edge at which a beat or a
       handshake is taken after each reset (k+2 and k+3) and the minimum
       reset length (2 cycles).
     - Testbench runs ``+test=reset_traffic`` and ``+test=resets`` (beats
       and handshakes at each of the first edges after release, each reset
       at 2 cycles alone and together), passing in runs/007
   * - R6
     - The 40 um channels need 132 nets over 790 um. Metal2 and Metal4 give
       166 raw tracks, and 99 to 133 with the usual routing-resource
       reduction, so global routing overflows. 132 north pins also exceed one
       layer's 83 slots.
     - medium to high
     - Each channel holds only the 130 bus nets on Metal2 and Metal4, with no
       cells, no power below TopMetal1 and no resource reduction. Pins are
       spread along the die margin on two layers. Clock and resets enter at
       the west edge.
     - ``make top-channels``: global route of the empty top floorplan with
       the partition abstract, no overflow in either channel (runs/005, in
       CI). The routed top passes sign-off's routing, DRC and LVS checks
       with both buses in the channels (runs/013)
   * - R7
     - Three SRAMs side by side need 1,789 um against 1,250 um, and 3,072
       words need 1,536 beats against 1,200 cycles.
     - medium
     - ``TAPS`` = 2 is built. The specification states what ``TAPS`` = 3
       would need. The planned size is corrected, not the taps.
     - First synthesis cell count (runs/001), testbench figure
       ``coef_load_cycles`` of 1,024 (runs/007)
   * - S1
     - The plan says that coefficients survive ``rst_n`` but not whether the
       thresholds do. If they are cleared, every magnitude falls into one end
       segment after a reset, and the output is wrongly predistorted with no
       error shown. A test that reloads everything after each reset passes
       either way.
     - high
     - Thresholds keep their values through both resets, like the
       coefficients, and are undefined only after power-up.
     - Testbench runs ``+test=reset_traffic`` and ``+test=resets``
       (samples after ``rst_n`` with no reload, against the configuration
       loaded before it), passing in runs/007
   * - S2
     - A request on its way to the SRAMs is cleared asynchronously by
       ``rst_n`` in the cycle before it reaches the enable registers. The
       enable registers' inputs then change at an arbitrary time, and the two
       SRAMs of a pair can see different values, which is the fault of R3 one
       stage earlier.
     - high
     - The top derives a second reset that is asserted and released on clock
       edges. It resets the configuration decoder and the partitions, so no
       request changes inside a setup window.
     - Testbench run ``+test=load_reset`` (as R3), passing in runs/007

Speed grade of 153.6 MHz
------------------------

The plan of release 2.0 (the specification, Speed grade of 153.6 MHz, with
its sign-off limits) was reviewed the same way, by a reviewer who had no
part in it and who read only the requirements, the plan and the grade's
plan. The rows below are its findings and what became of each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The partitions' registers came out 0.155 ns early against the top's at
       the slow corner, over 2% of the period (130 ps), and the buffer that
       corrects it is fitted to one build and one corner.
     - medium
     - The top's tree did read release 2.0's own partition views; the builder
       balanced them coarsely. The buffer stays, and every build is held to
       the 2% window at both corners and in both modes.
     - ``make r20-own-checks`` (clock arrival from the flat runs, -16 to
       +36 ps in run 029), in ``make signoff``
   * - G2
     - The requirements ask for one rebudget and closure under the second
       set, while release 2.0 closes to a third set, and the half-period set
       at 6.510 ns has no table against flat slack.
     - medium
     - The 133 MHz releases keep both of their sets. At 6.510 ns the half
       period is the grade's first set and the third set its one rebudget,
       and each has its table against flat slack per port and context.
     - ``doc/budgets_third_derivation.rst`` (first set at 6.510 ns, release
       1.3's layouts, run 028) and ``doc/budgets_third.rst`` (third set,
       release 2.0's layouts)
   * - G3
     - ``rst_n`` moved by its 0.616 ns of slack from 3.255 ns gives 2.639 ns,
       not the 2.620 ns of the set.
     - none
     - No fault: the rule is input delay = A + (S + U) / 2, not a move by S.
       For ``rst_n``, A = 2.201 ns and S = 0.616 ns give 2.620 ns. The
       specification now names the rule.
     - ``make r20-budget-derive`` writes the set again from run 028's runs
   * - G4
     - A reset that reaches one tap's enable register before a write edge
       and the other's after it writes half a pair, more often at a shorter
       period.
     - none
     - No fault: the partitions' reset comes from the top's second
       synchronizer, asserted on clock edges (S2), so both enables clear at
       one edge on a timed path.
     - Sign-off timing of ``rst_n`` to the enables (+0.370 ns setup in the
       partition, run 029); testbench run ``+test=load_reset``
   * - G5
     - The cluster at 2,145 um is 370 um from the nearest register and
       serves none under the 200 um rule.
     - low
     - Kept on purpose: it serves a fix on the nets that cross that stretch
       of spine (the passing bus between the slices and the lanes to the
       output alignment), as the grade's plan asks for clusters along the
       whole spine. The register rule is met without it (167.0 um).
     - ``make r20-spares``
   * - G6
     - Several figures of the grade's plan named no run, and release 2.0 had
       no power or drop figure of its own.
     - low
     - Each figure now names its run, and release 2.0's power and drop come
       from its own sign-off runs.
     - Runs 028 to 030

Power recovery of release 2.1
-----------------------------

The changes of release 2.1 (the specification, Power recovery of release 2.1)
were reviewed by a reviewer who had no part in them, against the RTL patch,
the layout scripts and the checks. The rows below are its findings and what
became of each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The spare flops' clocks hang behind their own gate, and the spare ECO
       script required the spare flops' clock to equal the new register's,
       so every ECO that adds a register stopped.
     - medium
     - The script now moves a taken spare flop's clock pin to the nearest
       routed net of the new register's clock.
     - A trial ECO that adds a register on release 2.1's routed partition
       maps onto 7 spares, its clock from a leaf 52 um away, and release
       1.3's patch comes out byte-identical (``make r13-patch-selftest``)
   * - H2
     - The spares' gate and inverter were named under the clusters'
       ``spare_`` prefix, so the spare check failed on both layouts.
     - medium
     - Both take names outside the prefix, and both levels were laid out
       again.
     - ``make r21-spares``, in ``make signoff``
   * - H3
     - The term unit bench checked its own copy of the term patch, not the
       release's patch, so a change to the release patch alone would pass it.
     - low
     - The bench takes its candidate from release 2.1's patched tree.
     - ``make term-check``

The review also worked these through and found no fault. Each ring pointer
advances in every cycle from an item's write to its last read, and a reset
clears the pointers with the valid lines, so no stale entry is read. A
comparison of release 1.3's and 2.1's decoder and tap delay units over
1.6 million cycles, with malformed beats, gaps of 0 to 12 cycles and 5,271
asynchronous resets at every 1 ns phase, matched at every output. The term's
rescheduled arithmetic is exact: the dropped low product bits never reach the
piece, the piece stays within -40,952 and 40,932, and the narrower high
rotation products stay within 22 bits for every phase. The spare gate cannot
glitch, since ``rst_n`` reaches it from a synchronizer asserted on clock
edges or from the pin in test mode, and every new gate has ``scan_en`` on its
test enable. With ``scan_en`` pulsed in function mode the rings lose
requests in flight, which the specification rules out by holding
``scan_en`` at 0 there.

Three-tap derivative (release 3.0)
----------------------------------

The plan of release 3.0 (the specification, Three-tap derivative, with the
interface's Coefficient burst) was reviewed before any work on it, by a
reviewer who had no part in it and who read the requirements, the two-tap
plan and the derivative's plan. Rows D1 to D3 are its findings, each fixed
in the plan before the RTL was written. Rows D4 and D5 were found on the way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Nothing told a burst's payload beat from a header. A coefficient read
       sent as beat 401 of a full-set burst was taken as payload, wrote its
       header into word 1,070 (b1, tap 0, address 89) and gave no readback.
       After an early end, the rest of the payload was decoded as headers.
     - high
     - Bit 127 marks a payload beat, and operations 1 to 5 keep it clear, so
       a payload beat carries 127 bits and the full set takes 1,162 beats. A
       payload beat outside a burst is malformed and dropped.
     - Testbench run ``+test=early_ends`` (bursts ended by a sample beat, by
       each header type and by ``rst_n``, the rest of the payload sent after
       them, random words in every pattern of bits 127 to 124, readback of
       all 3,072 words); the model's tests of the payload mark
   * - D2
     - ``rst_n`` in mid-burst could not keep the words completed before it,
       since a beat's words land about 14 edges after it; the plan also set
       the malformed flag, which the reset clears.
     - high
     - ``rst_n`` ends the burst and drops every word not yet in its SRAM:
       the words of beats sampled from edge *f* - 11 on. Both flags clear.
       The interface gives the window in edges.
     - Testbench run ``+test=reset_window`` (``rst_n`` in each cycle of a
       16-cycle window of a burst, at the minimum length, then readback of
       every word and of bit ``[120]``); the model's window tests
   * - D3
     - A burst past word 3,071 wrapped its 8-bit address to 0 and overwrote
       address 0 of eight SRAMs; a first word of 3,072 or more, and a count
       of 0, were not rejected.
     - medium
     - A header with a count of 0, or with first word plus count over
       3,072, is malformed, decided at the header, and writes nothing.
     - Testbench run ``+test=header_checks`` (k + count of 3,072 and 3,073,
       k = 3,072 with count 0, then readback of address 0 in all twelve
       SRAMs); the model's header tests
   * - D4
     - The top's worst placed path ran from the request ring's pointer
       through the ring's read multiplexer, the burst's stream shift and
       the per-path multiplexer into a path's data register, 22 stages over
       registers 1,640 um apart, with 0.139 ns left.
     - medium
     - The ring's address and data are registered one cycle before the
       coefficient port, as its control fields are, behind a gate that
       opens only for a leaving request.
     - Run 037: the decoder's class keeps 0.985 ns at placement
   * - D5
     - The first floorplan of two SRAM rows placed tap 2's read-data
       registers in the row pieces east of its SRAM, since a row that a
       keep-out cut was searched as if whole.
     - low
     - A cut row takes a register only in the piece under its pin.
     - The floorplan check (SRAM rows, utilization) on the placed
       partition, in CI; run 037

The reviewer also worked through the packing (at most three words a beat,
on different paths, at every start offset), the load time, the SRAMs' free
tap-0 cycle for tap 2 and for words split across beats, the segment
exchange, the three-term sum's width (31 bits) and latency, the floorplan
arithmetic, the channels' tracks, the passing bus's span and the write paths
at 7.519 ns, the top's IR drop and the cell limits, and found no fault.

Metal-only ECO of release 3.1
-----------------------------

The plan of release 3.1 (the specification, Status flags of release 3.1)
was reviewed before the patch was written. Rows E1 to E4 are its findings,
each settled in the plan before any layout work, and what became of each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A spare flop hung on a leaf of the register tree breaks the leaf.
       The leaves are built to the kit's fanout limit of 8, so the leaf
       nearest a cluster is usually full, and a branch of about 150 um takes
       its slew near the 150 ps limit; mending it with a spare buffer adds a
       cell to the frozen clock tree.
     - high
     - The new flops stay on the spares' gated branch, and the patch opens
       the spares' gate in function by moving its enable to a spare
       tie-high. The tree gains no sink. The power of clocking every spare
       flop is measured.
     - The frozen check keeps the clock tree whole at both levels; 0.656 mW
       a partition (run 047); gate-level simulation of the final netlists
       through reset and scan shift in the sign-off
   * - E2
     - From release 2.1 on, a read's header bit is written into all ten
       entries of the request ring, so a patch that changes each entry's
       bit-23 register hangs ten data pins on one spare output or copies the
       gate into up to ten clusters.
     - medium
     - The flag joins the header ahead of the ring's fan-out: one spare
       multiplexer drives the existing root net of that bit and its repair
       buffer, and the old driver leaves it. No ring register changes.
     - The patch table and 17 rerouted nets (run 047); the sign-off's
       equivalence with the patched RTL; the top's directed flag cases on the
       final netlist
   * - E3
     - Set from the quantizer's ``seg_out`` (partition cycle 10), which lies
       four stages ahead of the read's take (cycle 14), the overrange flag
       reports segment-15 samples of up to three beats after a read, and a
       read that clears it before such a run loses them.
     - medium
     - The flag is set from the tap-2 history entry, which holds a sample in
       its cycle 13, so a read reports exactly the samples of earlier beats.
       The interface gives the window in beats.
     - Testbench run ``+test=flags`` (samples one to four beats after a
       read, at the window's boundary, two reads in a row); a hand mutant
       that sets the flag from ``seg_out`` fails nine runs
   * - E4
     - Giving each gate the nearest spare of its type spreads a small cone
       over two or three clusters, and on release 3.0's grid three clusters
       taken as in release 1.3 would leave a register more than 300 um from
       a complete free cluster.
     - medium
     - Each flag's logic is fitted onto as few clusters as the mix allows,
       and the cluster is chosen by wire among those that keep the reach
       within 300 um, judged before routing.
     - One cluster a level; the spare check in its in-use mode, 184.3 and
       281.6 um (run 047); the patch self-test fails on a reach limit of
       150 um

