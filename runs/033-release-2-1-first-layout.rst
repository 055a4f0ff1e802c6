033: Release 2.1, clock-tree trials and the first layout
========================================================

The fixes of run 032 were tried first where they act. The clock-tree
settings were judged on release 2.0's own placement, at the tree stage, and
the RTL fixes and the spare gate went into one layout of both levels. All of
it ran in the working build with 3 to 6 threads, and its settings landed in
1e0edb4.

Clock-tree trials
-----------------

Each trial built the partition's tree on release 2.0's placement
(``3_place.odb``), repaired setup and hold as the flow's tree stage does, and
was priced by the router's own power estimate with the workload's partition
ports replayed (a dump of ``u_path_a2``'s ports over 2,048 cycles of the
workload, half coefficient load and half samples). The estimate is at the
slow corner, so only its differences count. The trial sessions and the port dump were scratch
scripts outside the repository, and the settings that they chose are in
``flow/release_2_1.mk``.

.. code-block:: text

   trial                                           leaves   setup    clock mW   total mW
   f0  release 2.0's tree                          435      +0.114   4.047      21.41
   f1  sg13g2_buf_2 leaves, buf_2 to buf_8 tree    595      +0.344   3.257      20.60
   f2  f1 and power recovery on spare slack        595      +0.137   3.257      20.54
   f3  release 2.0's tree, power recovery at 50%   435      +0.125   4.047      21.35
   g1  f1 and the spare flops behind one gate      604      +0.470   3.105      20.33

Small leaf buffers gained 0.79 mW of clock at the slow corner with more
setup slack, since the leaves drive at most 8 clock pins and sg13g2_buf_8
leaves had been picked for most of them. A wider cluster (200 um), a leaf
slew aim of 0.18 or 0.22 ns and sg13g2_buf_4 leaves gave no more (3.21 to
3.78 mW of clock). The power recovery of the repair gained 0.06 mW for
0.21 ns of setup slack and was left out. The router's gate copies
(``-clone_clock_gates``) made no copy on this placement. Taking the spare
flops off the root clock removed 48 register sinks and 52 root buffers.

At the top, the same leaf settings gave 1,000 and 980 leaves against 938,
longer clock wires and no less clock power (1.731 and 2.163 mW against 1.725
mW at the slow corner, on the top's ports over the same window), so the top
keeps release 2.0's tree.

First layout
------------

Both levels were laid out with the rings, the gated output alignment, the
partition's small leaves and the spare gate, its enable tied low and its test
enable on ``scan_en``, and signed off.

.. code-block:: text

   SIGNOFF FAIL dpd_path_2_1 (not signed off): 27 passed; failed: constrained, goals, record
   constrained  endpoints/func  32 endpoints are unconstrained: g_term[0].u_term.gain_i_low[8]$_DFF_P_/SCD, ...
   goals        power_mw 25.368 (at most 24.77)
   figures: power_mw=25.368 setup_slack_ns=0.1938 hold_slack_ns=0.10015

The partition drew 25.37 mW, 2.15 mW below release 2.0, of which 1.33 mW in
the clock group and 0.92 mW in the registers. The top's own cells drew
16.69 mW against 22.68 mW, so the top would have met its goal with these
partitions.

Two faults decided the next layout. The spare flops' gate was closed in
every mode that the sign-off times, since its enable was tied low and
``scan_en`` is held at 0 for the endpoint check, so the registers after a
spare flop in each chain saw unclocked data at their scan inputs. The gate's
enable became the inverted reset, which keeps the spare flops clocked for
timing and clocks them only while reset is low or in scan shift: the check
passed on the next layout (``--only constrained,clocks,slack``, 19 of 19).
The partition's goal needed about 0.6 mW more, and the term's multiply and
rotation, at 9.78 mW the largest unit, was scheduled again (run 034).
