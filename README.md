# Krazen-DPD

Krazen-DPD is the predistortion actuator of a two-antenna, dual-band
public-safety transmitter, in IHP SG13G2, in two speed grades: 153.6 MHz
(release 2.0) and 133 MHz (releases 1.0 to 1.3). Four band paths, one for
each antenna and band, each take one 16-bit I/Q sample per cycle, split it
into a magnitude and a phase vector by CORDIC, quantize the magnitude into a
segment that is also sent to the sibling band, and sum two memory taps, each a
complex gain and offset read from a 256x48 SRAM at the address of the two
segments, rotated back by the sample's phase. The band path is one hardened
partition, `dpd_path`, placed four times around the spine of the top level
`dpd_top`, which also carries two register slices of a passing AXI4 write bus.

![Routed top level of release 2.0: the four partitions around the spine, the spare clusters framed in yellow, one of them at mid-height in the spine's east stretch](doc/images/dpd_top_2_0.png)

## Status

Release 2.0 (`doc/release.rst`), commit baa706d: release 1.3's design at
153.6 MHz, a clock of 6.510 ns, on the same outlines, pins and orientations,
with every port's cycle behaviour unchanged. Both release 2.0
configurations give SIGNOFF PASS on the 153.6 MHz limits, and the flat
timing closes in all four contexts at both corners in both modes under the
third budget set. The RTL is release 1.3's: timed at 6.510 ns, release
1.3's layouts failed only in the partition's datapath, by at most 0.227 ns
(run 028), which synthesis and layout at 6.510 ns closed with no RTL change.
The reset tree and the partition ports went to the third budget set, the
partitions' clock arrival to a buffer at each partition clock pin, and the
top's spine got a spare cluster where it holds no register
(`doc/specification.rst`, Speed grade of 153.6 MHz). The figures come from
run 030 (`make signoff` from an empty build folder in a clean checkout of
baa706d), which repeated run 029's layouts. The commits after baa706d change
records and documents, and share one loop of the spare step, after which
release 2.0's top and release 1.2's layouts rebuilt byte-identical. CI
passed on a clean checkout of 86c25a4 in 927 s with an empty home folder. The locked testbench is
byte-equal, and release 1.3's bench passes on release 2.0's RTL and final
netlists.

Release 1.3 (commit 56e4f54, run 026) stays the 133 MHz grade, with its
hand-off views in `build/handoff_release_1_3_133mhz`. It adds two status
flags (`doc/interface.rst`, Status flags) as a metal-only ECO on release
1.2's spare cells. Releases 1.2 (spare cells, commit 676e7da), 1.1 (the
symmetric output clamp, sign-off at 312dfae) and 1.0 (commit 3c064c7) stay
as they are. `make signoff-releases` rebuilds and signs off releases 1.0 to
1.3 (run 031, from a clean checkout of 9153760).

The RTL in `rtl/` is frozen at commit 3d66081; releases 1.1 and 1.3
change it by the patches in `eco/`, which make applies to copies. The partition outline is fixed at
1,249.92 x 771.12 um, from the routed area of the frozen RTL at 53%
utilization (`doc/specification.rst`, Floorplan and RTL freeze). The budget
tables are `doc/budgets.rst` (first set) and `doc/budgets_second.rst`
(second set) at 133 MHz, and `doc/budgets_third_derivation.rst` (half
period at 6.510 ns) and `doc/budgets_third.rst` (third set) at 153.6 MHz,
each against the flat slack per port and context.

| Target | Limit | Release 2.0, 153.6 MHz | Release 1.3, 133 MHz |
|---|---|---|---|
| Clock | 6.510 ns / 7.519 ns | 6.510 ns | 7.519 ns |
| Setup at slow with OCV, partition | 0 | +0.370 ns (030, baa706d) | +0.464 ns (026, 56e4f54) |
| Setup at slow with OCV, top | 0 | +0.879 ns (030) | +1.700 ns (026) |
| Hold at fast, partition / top | 0 | +0.093 / +0.062 ns (030) | +0.106 / +0.038 ns (026) |
| Flat setup at slow / hold at fast, four contexts | 0 | +0.378 / +0.073 ns, third set (030) | +0.782 / +0.027 ns, second set (026) |
| Flat, first set of each grade | 0 | -0.227 ns: release 1.3's layouts at 6.510 ns, before release 2.0 (028) | +0.586 / +0.038 ns (release 1.0, 013, eedee3f) |
| Sample latency | at most 29 cycles | 26 (030) | 26 (026) |
| Path throughput | 100% | 100% (030) | 100% (026) |
| Coefficient load | under 1,200 cycles | 1,024 (030) | 1,024 (026) |
| Passing-bus latency, throughput | at most 3 cycles, 100% | 2, 100% (030) | 2, 100% (026) |
| Die area, partition / top | 963,800 to 963,900 / 5,200,200 to 5,200,400 um2 | 963,838 / 5,200,292 um2 (030) | the same (026) |
| Die aspect ratio | near 1.3:1 | 2,600.64 x 1,999.62 um, 1.30:1 (030) | the same (026) |
| Channels | at most 40 um | 39.84 um (030) | 39.84 um (026) |
| Partition utilization | 53%, over 56% with a reason | 53.8% (030) | 53.3% (026) |
| Partition orientations | R0, MX, MY, R180 | R0, MX, MY, R180 (030) | the same (026) |
| Power on the workload, typical corner, partition / chip | none | 27.52 / 132.75 mW (030) | 23.89 / 114.45 mW (026) |
| Static IR drop at the feed points, partition / top | 2% / 1% | 0.080% / 0.611% (030) | 0.057% / 0.484% (026) |
| Clock arrival, partitions against top (flat) | 2% of the period | -16 to +21 ps slow, +4 to +36 ps fast, within 130 ps (030) | -70 to -64 ps slow, -19 to -13 ps fast, within 150 ps (026) |
| Clock insertion, flat, slow / fast | none | 1.703 to 2.240 / 0.768 to 0.992 ns (030) | 1.484 to 2.048 / 0.682 to 0.916 ns (026) |
| DRC, LVS, antennas, router markers | none | none at either level (030) | none at either level (026) |
| Antennas, strict deck across the partition edges | ratio 200, up to 220 allowed | none at 200 or over at either level (030) | the same (026) |
| Metal density, top, 800 um windows | at most the kit's maximum | no window over a maximum; no fill (030) | the same (026) |
| Spare cells, share of placed cells, partition / top | about 1% to 2% | 312 of 22,852 (1.37%) / 195 of 10,053 (1.94%), all free (030) | 312 (1.41%) / 182 (1.87%), 302 and 172 free after the ECO (026) |
| Spare clusters, partition / top | spread over the cells; at the top along the whole spine | 24 (6 x 4 grid) / 15 (7 columns by register position, 2 lines, one more at 2,145 um) (030) | 24 / 14, none from 1,780 to 2,510 um (026) |
| Register to nearest complete cluster, partition / top | about 200 um as built, 300 um after a change | 128.9 / 167.0 um (030) | 272.2 / 294.4 um after the ECO (026) |
| Status flags, output clamp | as release 1.3 | release 1.3's bench passes on the RTL and both levels' final netlists (030) | 111 runs and 41 model checks; cross-runs fail only on the flag bits (026) |
| Scan and reset benches on the final netlists | pass | pass at both levels (030) | pass (026) |
| Constant nets | no repeater, at most 8 loads a tie | 0 repeaters, 642 and 619 ties (030) | 0 repeaters, 646 and 592 ties (026) |
| Cells | about 82,000 placed planned | 81,975 synthesized (4 x 19,361 + 4,531); 4 x 22,852 + 10,053 = 101,461 placed (030) | 98,258 placed (026) |

Figures marked 030 come from run 030 at commit baa706d, equal to run 029's
in the working build; 026 from run 026 at commit 56e4f54. Releases 1.1 and
1.2 have their own rows in `runs/` and `doc/release.rst`: the clamp ECO of
release 1.1 (runs 020 and 022) and the spares of release 1.2 (runs 023 and
027).

The figures of the whole sign-off runs are recorded in `runs/signoff.csv`;
`runs/` has the run table (`runs/runs.csv`) and a record of each run that
decided something.

Closed in release 2.0: the starting picture of release 1.3 at 6.510 ns by
path class, each level alone and flat (`make r20-picture`); the third
budget set derived from it, with its tables; both levels synthesized and
laid out at 6.510 ns with scan, clock gating and spares, the top's spares
along the whole spine and a buffer at each partition clock pin; both
levels' sign-off on the 153.6 MHz limits; flat timing in four contexts at
both corners in both modes, decks, port load, own checks with the spare
check, and hand-off views at 6.510 ns; the grade's design review; `make
signoff` for release 2.0, `make signoff-releases` for releases 1.0 to 1.3,
`make handoff` for both grades; the open items moved to `tb/pending`.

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

Open, each with its reason and figure, also listed in `tb/pending`:

- Release 2.0's partition keeps +0.370 to +0.443 ns on its worst paths
  (the rotation's partial products, the synchronous clear of the SRAM
  enables under its budget, the quantizer), so a faster grade needs RTL
  changes; below about 6.0 ns the SRAM read path binds (run 029, What
  limits the next grade).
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
- In releases 1.2 and 1.3 the top's spine from 1,780 to 2,510 um holds no
  register and no spare cluster; a fix there takes a cluster up to about
  370 um away. Release 2.0 places one there.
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
  budget's reference pin at its early clock arrival). Its worst hold path
  in releases 1.2 and 1.3 is a passing-bus input of the west slice, at
  +0.027 ns where the top's sign-off reads +0.038 ns for the same path.
- Four mutants survive the testbench because no input can show them; the
  reasons are in `tb/README.rst`.
- The partition's `rb_valid` output is read by nothing at the top, which
  takes the readback timing from its own header line. The RTL is frozen.
- Neither level holds metal fill, so every metal layer and Activ is under
  its density minimum. The chip's fill must add it inside the outline, as
  the integration notes say.
- The placed design has 101,461 cells in release 2.0 and 98,258 in
  releases 1.2 and 1.3, against the 82,000 planned; the clock trees, repair
  buffers, ties, diodes and spare cells make the difference.
- The locked limits give the cell counts as 36,000 for the partition and
  20,000 for the top, twice the specification's estimates (18,000 and
  10,000). Nothing fails on it.

## Using it

The test command, which CI also runs, is:

    make test

It runs the reference model's tests and every testbench run in the
simulator, from reset and from ten random start states. `make signoff`
builds release 2.0 from a clean build folder: both levels from synthesis at
6.510 ns to GDS, the sign-off command on each, the strict antenna and
density decks, the flat timing, the outputs' timing at the chip's load, the
project's own checks (scan shift, four-state reset, constant nets, targets
with the clock arrival and utilization, spare cells) and the hand-off views
in `build/handoff`. `make signoff-releases` does the same for the 133 MHz
releases: release 1.0, then release 1.1, whose ECO, testbench cross-runs and
hand-off views (`build/handoff_release_1_0`, `build/handoff_release_1_1`) it
runs after release 1.0's, and beside them release 1.2
(`build/handoff_release_1_2`) and release 1.3 with its testbench cross-runs
(`build/handoff_release_1_3_133mhz`). Run the two in separate build folders
if you run them side by side. `make handoff` collects both grades' views.
The stages of each level have their own targets in `flow/dpd_path.mk` and
`flow/dpd_top.mk`; release 2.0's are in `flow/release_2_0.mk` (`make
r20-picture`, `make r20-budget-derive`, `make r20-path`, `make r20-top`,
`make r20-classes`, `make r20-spares`, `make r20-pictures`), release 1.2's
in `flow/release_1_2.mk` and release 1.3's in `flow/release_1_3.mk` and
`flow/release_1_3_tests.mk`. `make path-eco` and `make top-eco` repair a
routed level in place as an ECO, which neither sign-off target needed for
release 2.0. `make eco-selftest` shows that stage at work on a spoiled copy
of the partition, and `flow/README.rst` describes it, how you sign off its
result, and the spare-cell step. `make path-clamp-eco` builds release 1.1's
partition from release 1.0's, and `make r11-tests` runs release 1.1's
testbench and both cross-runs.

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
  of both 133 MHz sets against the flat slack
- `doc/budgets_third_derivation.rst`, `doc/budgets_third.rst`: the half
  period and the third set at 6.510 ns against the flat slack
- `doc/release.rst`: releases 2.0, 1.3, 1.2, 1.1 and 1.0, their deliverables and known limitations
- `flow/README.rst`: the layout stages, the ECO stages and the spare cells
- `eco/`: the RTL and test patches of releases 1.1 and 1.3
- `runs/`: the run table and a record of each run that decided something
