# Krazen-DPD

Krazen-DPD is the predistortion actuator of a two-antenna, dual-band
public-safety transmitter, in IHP SG13G2 at 133 MHz. Four band paths, one for
each antenna and band, each take one 16-bit I/Q sample per cycle, split it
into a magnitude and a phase vector by CORDIC, quantize the magnitude into a
segment that is also sent to the sibling band, and sum two memory taps, each a
complex gain and offset read from a 256x48 SRAM at the address of the two
segments, rotated back by the sample's phase. The band path is one hardened
partition, `dpd_path`, placed four times around the spine of the top level
`dpd_top`, which also carries two register slices of a passing AXI4 write bus.

![Routed top level of release 1.3: the spares taken into use filled red, their new wires white, the free spare clusters framed in yellow](doc/images/dpd_top_eco.png)

## Status

Release 1.3 (`doc/release.rst`), commit 56e4f54. It adds two status flags
(`doc/interface.rst`, Status flags): a sticky clip flag in each path, read
in bit [12] of every threshold readback of the path and cleared by that
read, and a sticky malformed-beat flag at the top, read in header bit [120]
of the next readback beat and cleared by it. Both were made as a metal-only
ECO on release 1.2's routed layouts of both levels: 10 of release 1.2's
spare cells in the partition and 10 in the top are wired in, and no cell is
added, removed, resized or moved (`doc/specification.rst`, Metal-only ECO
of release 1.3; the spares in use in `doc/images/dpd_path_eco.png` and
`doc/images/dpd_top_eco.png`). Both release 1.3 configurations give SIGNOFF
PASS, with frozen tables on release 1.2's routed DEFs that hold the base
layers, placement, clock tree, ports, pins, pin order, outline and the two
top metals, 0 cells added, removed, resized or moved, and 26 and 22 nets
rerouted. The flat timing closes in all four contexts at both corners. The
figures come from run 026 (`runs/026-release-1-3.rst`), `make signoff` from
an empty build folder in a clean checkout of 56e4f54, which passed in
58.4 minutes; `make signoff-releases` passed beside it from another
clean checkout of the same commit (run 027), and CI passed on a third.
The commits after 56e4f54 change documents and records, and draw the
partition's release 1.3 picture again from run 026's layout.

Release 1.2 (commit 676e7da) lays out release 1.1's design again at both
levels with spare cells, so that a late fix can be made in the metal layers
alone: 24 clusters of 13 cells in the partition and 14 in the top's spine,
each with two NAND2, two NOR2, two inverters, an AOI21, an OAI21, an XOR2,
a 2:1 mux, a strong buffer and two scan flops with reset
(`doc/specification.rst`, Spare cells). Its figures come from run 023, and
run 027 rebuilt and signed it off again at 56e4f54 with `make
signoff-releases`, with the same sign-off figures.

Release 1.1 (the symmetric output clamp, an ECO on release 1.0's routed
partition) and release 1.0 stay as they are: `make signoff-releases`
rebuilds and signs off both, with all four of their configurations SIGNOFF
PASS. Release 1.1's sign-off stands at commit 312dfae, after the top's
configuration lost a frozen table that had been set up in error against a
layout with no ECO (run 022, `runs/022-release-1-1-top.rst`). Release 1.0
is commit 3c064c7 (runs 018 and 019).

The RTL in `rtl/` is frozen at commit 3d66081; releases 1.1 and 1.3
change it by the patches in `eco/`, which make applies to copies. The partition outline is fixed at
1,249.92 x 771.12 um, from the routed area of the frozen RTL at 53%
utilization (`doc/specification.rst`, Floorplan and RTL freeze). The budget
tables are `doc/budgets.rst` (first set) and `doc/budgets_second.rst`
(second set), each against the flat slack per port and context.

Figures of release 1.3 come from run 026 (commit 56e4f54); where release
1.2 differs, its figure follows in parentheses (run 023, and again run 027).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at slow with OCV, partition | 7.519 ns | +0.464 ns (1.2: +0.598 ns) | 026, 56e4f54 |
| Setup at slow with OCV, top | 7.519 ns | +1.700 ns (1.2: +1.820 ns) | 026, 56e4f54 |
| Hold at fast, partition / top | 0 | +0.106 / +0.038 ns | 026, 56e4f54 |
| Flat setup at slow / hold at fast, four contexts, second set | 0 | +0.782 / +0.027 ns | 026, 56e4f54 |
| Flat setup at slow / hold at fast, four contexts, first set | 0 | +0.586 / +0.038 ns (release 1.0) | 013, eedee3f |
| Sample latency | at most 29 cycles | 26 | 026, 56e4f54 |
| Path throughput | 100% | 100% | 026, 56e4f54 |
| Coefficient load | under 1,200 cycles | 1,024 | 026, 56e4f54 |
| Passing-bus latency, throughput | at most 3 cycles, 100% | 2, 100% | 026, 56e4f54 |
| Die area, partition / top | 963,800 to 963,900 / 5,200,200 to 5,200,400 um2 | 963,838 / 5,200,292 um2 | 026, 56e4f54 |
| Die aspect ratio | near 1.3:1 | 2,600.64 x 1,999.62 um, 1.30:1 | 026, 56e4f54 |
| Channels | at most 40 um | 39.84 um | 026, 56e4f54 |
| Partition utilization | 53% | 53.3% routed, with the spares | 026, 56e4f54 |
| Partition orientations | R0, MX, MY, R180 | R0, MX, MY, R180 | 026, 56e4f54 |
| Static IR drop at the feed points, partition / top | 2% / 1% | 0.057% / 0.484% | 026, 56e4f54 |
| Clock arrival, partitions against top | within 150 ps | -70 to -64 ps slow, -19 to -13 ps fast | 026, 56e4f54 |
| DRC, LVS, antennas, router markers | none | none at either level | 026, 56e4f54 |
| Antennas, strict deck across the partition edges | ratio 200, up to 220 allowed | none at 200 or over at either level | 026, 56e4f54 |
| Metal density, top, 800 um windows | at most the kit's maximum | no window over a maximum; no fill, so every metal layer under its minimum | 026, 56e4f54 |
| Status flags | clip flag per path in threshold readback bit [12], malformed-beat flag in readback header bit [120], each cleared by its read | 111 testbench runs and 41 model checks pass on the RTL, and the bench on both levels' final netlists; the cross-runs fail only on the flag bits | 026, 56e4f54 |
| ECO of release 1.3, both levels | metal only: no cell added, removed, resized or moved; base layers held | 0 / 0 / 0 / 0 at both levels; base layers, placement, clock tree, pins, outline and TopMetal1 to TopMetal2 unchanged; 26 and 22 nets rerouted (goals 26 and 22) | 026, 56e4f54 |
| Spares taken into use, partition / top | from the spare mix only, nearest first | 10 (1 NAND2, 1 NOR2, 3 INV, 1 AOI21, 3 OAI21, 1 flop) / 10 (2 NAND2, 1 NOR2, 3 INV, 2 AOI21, 1 OAI21, 1 flop) | 026, 56e4f54 |
| Spare cells, share of placed cells, partition / top | about 1% to 2% | 312 of 22,127 (1.41%) / 182 of 9,750 (1.87%); 302 and 172 free after release 1.3 | 026, 56e4f54 |
| Spare clusters, partition / top | spread over the cells' area; at the top along the spine, at both slices and the output alignment | 24 (6 x 4 grid) / 14 (7 columns by register position, 2 lines); 21 and 12 complete and free after release 1.3 | 026, 56e4f54 |
| Register to nearest complete free cluster, partition / top | about 200 um as built, 300 um after a change | 272.2 / 294.4 um (1.2, as built: 127.7 / 167.5 um) | 026, 56e4f54 |
| Output clamp | [-32767, 32767] from release 1.1 | no -32768 in 100 testbench runs with directed sums at -32769 to 32768 in every path | 020, 27e6c75; 022, 312dfae |
| ECO of release 1.1, partition | only cells in front of changed registers added or swept; none moved | 30 added (limit 60), 2 swept (4), 0 resized (0), 0 moved (0), 150 nets rerouted (300) | 020, 27e6c75; 022, 312dfae |
| ECO of release 1.1, top | layout untouched | byte-identical DEF, netlist and SPEF; no frozen check, as the top has no ECO | 020, 27e6c75; 022, 312dfae |
| Constant nets | no repeater, at most 8 loads a tie | 0 repeaters, 646 and 592 ties of at most 8 loads | 026, 56e4f54 |
| Cells | about 82,000 placed planned | 79,992 synthesized in release 1.2 (4 x 18,864 + 4,536); 4 x 22,127 + 9,750 = 98,258 placed, with clock trees, repair buffers, 3,176 tie cells, 1,549 antenna diodes and 1,430 spare cells, unchanged in release 1.3 | 023, 676e7da; 026, 56e4f54 |

The figures of the whole sign-off runs are recorded in `runs/signoff.csv`;
`runs/` has the run table (`runs/runs.csv`) and a record of each run that
decided something.

Closed in release 1.3: the clip flag of each path and the top's
malformed-beat flag in the RTL, the interface document, the model, the
vector cases and both testbenches, as patches on release 1.1's sources; a
patch script that finds the changed and new registers, writes their logic
over the routed design's nets, maps it onto the spare types alone and gives
each gate the nearest free spare of its type, with its table and a
self-test; the metal-only ECO stage at both levels, which routes the touched
nets alone with every other net held, and compares every net by layer with
the start; both levels' sign-off with frozen tables on release 1.2's
layouts; the spare check of the spares in use and the reach of the free
clusters, with its self-test; the bench on the final netlists and both
cross-runs; flat timing, decks, own checks and hand-off views of release
1.3; `make signoff` for release 1.3 and `make signoff-releases` for
releases 1.0, 1.1 and 1.2.

Closed in release 1.2: spare-cell clusters in both levels, placed after the
first global placement, tied, fixed and kept through repair and the clock
tree, with the spare flops in the scan chains on the free clock; a spare
check that counts each type and measures the distance from every register
to a complete cluster, with its self-test in CI; both levels' sign-off, flat
timing, decks, own checks and hand-off views of release 1.2.

Closed in release 1.1: the symmetric clamp in the RTL, the model, the vector
cases and both testbenches, as patches that make applies to a copy of the
sources; the functional ECO stage on the routed partition, with a patch
script that finds the changed registers and copies their cones; hold repair
in the ECO stages at failing endpoints only (86 hold cells in the self-test
where 454 were added before); the partition's release 1.1 sign-off with its
frozen table and goals; the top's sign-off with the patched partition, with
no frozen table since the top has no ECO; flat
timing, decks, own checks and hand-off views of release 1.1; the cross-runs
of both testbenches; the outputs' slack at 10 and 100 fF in the integration
notes.

Closed in release 1.0: both levels signed off with the goals, flat timing,
constant nets without buffer trees, the strict antenna run across the
partition edges with a diode at each top input, the static drop judged at
the strap ends that the chip can reach, the metal density measured with no
window over a maximum, the hand-off set of both levels with the flat timing
reports, and a scripted ECO stage with its self-test.

Open, each with its reason:

- The ECO's wires of release 1.3 run up to Metal5 at both levels. The
  stage keeps the wires of the nets that the patch taps, the router keeps a
  net's wire only where the top routing layer covers it, and three tapped
  nets of each level already run on Metal5; only TopMetal1, TopMetal2 and
  their vias are held.
- The sign-off configurations of release 1.3 list the held layers under
  `[frozen] layers` (TopVia1, TopMetal1, TopVia2, TopMetal2), because the
  sign-off command compares the layers listed there with the start and
  fails on any change to them. The layers that the ECO changed (Metal1 to
  Metal5, Via1 to Via4) come from the stage's own comparison of every net
  with the start, in run 026's record.
- Release 1.3 took spares up to 360 um from the nets that they join, and
  joined the flags' `RESET_B` to the nearest reset net, 196 um away in the
  partition, whose added load cost the partition 0.134 ns of setup slack.
  From a register to a complete free cluster is now up to 294.4 um, against
  a reach of 300 um held after a change (200 um as built).
- 1,380 of the chip's 1,430 spare cells stay unused (302 in each
  partition, 172 at the top); the scan check shifts through the spare
  flops, and the spare check holds their ties and open outputs. The
  unused spare flops' resets stay tied high.
- The top's spine from 1,780 to 2,510 um holds no register and no spare
  cluster; a fix there takes a cluster up to about 370 um away.
- The patch scripts of releases 1.1 and 1.3 find the changed registers by
  simulation (8,192 patterns; in release 1.3 half of them with bus values
  near powers of two); the proof that nothing else changed is sign-off's
  equivalence check of each ECO result against the new synthesis, which
  passes.
- Release 1.2's partition bench, run on release 1.3's stitched netlists,
  also fails its `scan_out` check (10 of its mismatches), since the scan
  chains' ends show on `scan_out` there; release 1.3's bench leaves that
  check out on netlists.
- The flat timing runs in the router's timer, which read 0.114 ns less
  setup slack than sign-off at the top's bus outputs (it takes the output
  budget's reference pin at its early clock arrival). Its worst setup path
  lies inside the partitions. Its worst hold path in releases 1.2 and 1.3 is a
  passing-bus input of the west slice, at +0.027 ns where the top's sign-off
  reads +0.038 ns for the same path, so the flat hold figure is the more
  pessimistic of the two.
- Four mutants survive the testbench because no input can show them; the
  reasons are in `tb/README.rst`.
- The partition's `rb_valid` output is read by nothing at the top, which
  takes the readback timing from its own header line. The RTL is frozen.
- Neither level holds metal fill, so every metal layer and Activ is under
  its density minimum. The chip's fill must add it inside the outline, as
  the integration notes say.
- The placed design has 98,258 cells against the 82,000 planned; the clock
  trees, repair buffers, ties, diodes and 1,430 spare cells make the
  difference.
- The locked limits give the cell counts as 36,000 for the partition and
  20,000 for the top, twice the specification's estimates (18,000 and
  10,000). Nothing fails on it.

## Using it

The test command, which CI also runs, is:

    make test

It runs the reference model's tests and every testbench run in the
simulator, from reset and from ten random start states. `make signoff`
rebuilds release 1.2's layouts from a clean build folder, makes release
1.3 from them by the metal-only ECO at both levels, runs the sign-off
command on each, the strict antenna and density decks, the flat
timing, the outputs' timing at the chip's load, the project's own checks
(scan shift, four-state reset, constant nets, targets, spare cells) and the
hand-off views in `build/handoff`, and runs release 1.3's testbench, on
the final netlists too, and both cross-runs. `make signoff-releases` does
the same for release 1.0, then release 1.1, whose ECO, testbench cross-runs
and hand-off views (`build/handoff_release_1_0`, `build/handoff_release_1_1`)
it runs after release 1.0's, and beside them release 1.2
(`build/handoff_release_1_2`). Run the two in separate build folders if you
run them side by side. The stages of each level have their own targets in
`flow/dpd_path.mk` and `flow/dpd_top.mk`, and release 1.2's in
`flow/release_1_2.mk` (`make r12-path`, `make r12-top`, `make r12-spares`,
`make r12-pictures`) and release 1.3's in `flow/release_1_3.mk` and
`flow/release_1_3_tests.mk` (`make r13-path`, `make r13-top`, `make
r13-spares`, `make r13-tests`, `make r13-pictures`). `make path-eco` and `make top-eco` repair a routed
level in place as an ECO, which neither sign-off target uses. `make
eco-selftest` shows that stage at work on a spoiled copy of the partition,
and `flow/README.rst` describes it, how you sign off its result, and the
spare-cell step. `make path-clamp-eco` builds release 1.1's partition from
release 1.0's, and `make r11-tests` runs release 1.1's testbench and both
cross-runs.

The project needs the IHP SG13G2 PDK, OpenROAD with its flow scripts'
platform files, OpenSTA, KLayout, Verilator, Python 3.11 with pytest, and the
sign-off command `signoff`, which is the project's sign-off. The hand-off's
constraint check also needs `unshare` with user namespaces enabled. The synthesis,
layout, simulation and equivalence tools, with their versions and the step
that each runs, are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: structure, pipeline, clocking, floorplan, margins
- `doc/interface.rst`: ports, formats, arithmetic and timing, enough to
  verify from
- `doc/design_review.rst`: the faults found in the plan and their cover
- `doc/integration.rst`: what the chip must provide
- `doc/budgets.rst`, `doc/budgets_second.rst`: the partition port budgets
  of both sets against the flat slack
- `doc/release.rst`: releases 1.3, 1.2, 1.1 and 1.0, their deliverables and known limitations
- `flow/README.rst`: the layout stages, the ECO stages and the spare cells
- `eco/`: the RTL and test patches of releases 1.1 and 1.3
- `runs/`: the run table and a record of each run that decided something
