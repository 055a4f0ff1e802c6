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

![Routed top level of release 1.2, spare clusters framed in yellow](doc/images/dpd_top_spares.png)

## Status

Release 1.2 (`doc/release.rst`), commit 676e7da. It lays out release
1.1's design again at both levels with spare cells, so that a late fix can be
made in the metal layers alone: 24 clusters of 13 cells in the partition and
14 in the top's spine, each with two NAND2, two NOR2, two inverters, an
AOI21, an OAI21, an XOR2, a 2:1 mux, a strong buffer and two scan flops with
reset (`doc/specification.rst`, Spare cells; the frames in
`doc/images/dpd_path_spares.png` and `doc/images/dpd_top_spares.png`). The
function, ports, floorplan, outline, pins, grid, second budget set and scan
architecture are release 1.1's. Both release 1.2 configurations give SIGNOFF
PASS in func and shift at every corner, the flat timing closes in all four
contexts at both corners, and the spare check passes at its targets. The
figures come from run 023 (`runs/023-release-1-2.rst`). `make signoff` from
an empty build folder in a clean checkout of 676e7da rebuilt byte-identical
layouts and passed in 50.4 minutes (run 025), and both release 1.2
configurations also pass the sign-off command's release run; `make
signoff-releases` passed beside it from another clean checkout of the same
commit, with byte-identical layouts of releases 1.0 and 1.1 (run 024,
`runs/024-release-1-2-clean.rst`). The commits after 676e7da change
documents and records, and one (9e4d545) shares code inside the spare step;
release 1.2's layouts rebuilt from it byte-identical, and release 1.0's
placement too.

Release 1.1 (the symmetric output clamp, an ECO on release 1.0's routed
partition) and release 1.0 stay as they are: `make signoff-releases`
rebuilds and signs off both, with all four of their configurations SIGNOFF
PASS. Release 1.1's sign-off stands at commit 312dfae, after the top's
configuration lost a frozen table that had been set up in error against a
layout with no ECO (run 022, `runs/022-release-1-1-top.rst`). Release 1.0
is commit 3c064c7 (runs 018 and 019).

The RTL is frozen at commit 3d66081. The partition outline is fixed at
1,249.92 x 771.12 um, from the routed area of the frozen RTL at 53%
utilization (`doc/specification.rst`, Floorplan and RTL freeze). The budget
tables are `doc/budgets.rst` (first set) and `doc/budgets_second.rst`
(second set), each against the flat slack per port and context.

Figures of release 1.2 come from run 023 (commits 4bfcbd9 to 676e7da);
where release 1.1 differs, its figure follows in parentheses (run 020).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at slow with OCV, partition | 7.519 ns | +0.598 ns (1.1: +0.644 ns) | 023, 676e7da |
| Setup at slow with OCV, top | 7.519 ns | +1.820 ns (1.1: +2.043 ns) | 023, 676e7da |
| Hold at fast, partition / top | 0 | +0.106 / +0.038 ns (1.1: +0.094 / +0.046 ns) | 023, 676e7da |
| Flat setup at slow / hold at fast, four contexts, second set | 0 | +0.782 / +0.027 ns (1.1: +0.643 / +0.043 ns) | 023, 676e7da |
| Flat setup at slow / hold at fast, four contexts, first set | 0 | +0.586 / +0.038 ns (release 1.0) | 013, eedee3f |
| Sample latency | at most 29 cycles | 26 | 023, 676e7da |
| Path throughput | 100% | 100% | 023, 676e7da |
| Coefficient load | under 1,200 cycles | 1,024 | 023, 676e7da |
| Passing-bus latency, throughput | at most 3 cycles, 100% | 2, 100% | 023, 676e7da |
| Die area, partition / top | 963,800 to 963,900 / 5,200,200 to 5,200,400 um2 | 963,838 / 5,200,292 um2 | 023, 676e7da |
| Die aspect ratio | near 1.3:1 | 2,600.64 x 1,999.62 um, 1.30:1 | 023, 676e7da |
| Channels | at most 40 um | 39.84 um | 023, 676e7da |
| Partition utilization | 53% | 53.3% routed, with the spares (1.1: 52.6%) | 023, 676e7da |
| Partition orientations | R0, MX, MY, R180 | R0, MX, MY, R180 | 023, 676e7da |
| Static IR drop at the feed points, partition / top | 2% / 1% | 0.057% / 0.484% (1.1: 0.065% / 0.467%) | 023, 676e7da |
| Clock arrival, partitions against top | within 150 ps | -70 to -64 ps slow, -18 to -13 ps fast | 023, 676e7da |
| DRC, LVS, antennas, router markers | none | none at either level | 023, 676e7da |
| Antennas, strict deck across the partition edges | ratio 200, up to 220 allowed | none at 200 or over at either level | 023, 676e7da |
| Metal density, top, 800 um windows | at most the kit's maximum | no window over a maximum; no fill, so every metal layer under its minimum | 023, 676e7da |
| Spare cells, share of placed cells, partition / top | about 1% to 2% | 312 of 22,127 (1.41%) / 182 of 9,750 (1.87%) | 023, 676e7da |
| Spare clusters, partition / top | spread over the cells' area; at the top along the spine, at both slices and the output alignment | 24 (6 x 4 grid) / 14 (7 columns by register position, 2 lines), each complete | 023, 676e7da |
| Register to nearest complete cluster, partition / top | about 200 um | at most 127.7 / 167.5 um | 023, 676e7da |
| Output clamp | [-32767, 32767] from release 1.1 | no -32768 in 100 testbench runs with directed sums at -32769 to 32768 in every path | 020, 27e6c75; 022, 312dfae |
| ECO of release 1.1, partition | only cells in front of changed registers added or swept; none moved | 30 added (limit 60), 2 swept (4), 0 resized (0), 0 moved (0), 150 nets rerouted (300) | 020, 27e6c75; 022, 312dfae |
| ECO of release 1.1, top | layout untouched | byte-identical DEF, netlist and SPEF; no frozen check, as the top has no ECO | 020, 27e6c75; 022, 312dfae |
| Constant nets | no repeater, at most 8 loads a tie | 0 repeaters, 646 and 592 ties of at most 8 loads | 023, 676e7da |
| Cells | about 82,000 placed planned | 79,992 synthesized (4 x 18,864 + 4,536); 4 x 22,127 + 9,750 = 98,258 placed, with clock trees, repair buffers, 3,176 tie cells, 1,549 antenna diodes and 1,430 spare cells | 023, 676e7da |

The figures of the whole sign-off runs are recorded in `runs/signoff.csv`;
`runs/` has the run table (`runs/runs.csv`) and a record of each run that
decided something.

Closed in release 1.2: spare-cell clusters in both levels, placed after the
first global placement, tied, fixed and kept through repair and the clock
tree, with the spare flops in the scan chains on the free clock; a spare
check that counts each type and measures the distance from every register
to a complete cluster, with its self-test in CI; both levels' sign-off, flat
timing, decks, own checks and hand-off views of release 1.2; `make signoff`
for release 1.2 and `make signoff-releases` for releases 1.0 and 1.1.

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

- No test exercises the spare cells' function, since nothing reads them;
  the scan check shifts through the spare flops, and the spare check holds
  their ties and open outputs. Their resets are tied high.
- The top's spine from 1,780 to 2,510 um holds no register and no spare
  cluster; a fix there takes a cluster up to about 370 um away.
- The patch script finds the changed registers by random simulation; the
  proof that nothing else changed is sign-off's equivalence check of the
  ECO result against the new synthesis, which passes.
- The flat timing runs in the router's timer, which read 0.114 ns less
  setup slack than sign-off at the top's bus outputs (it takes the output
  budget's reference pin at its early clock arrival). Its worst setup path
  lies inside the partitions. Its worst hold path in release 1.2 is a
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
rebuilds release 1.2 from a clean build folder to GDS at both levels, runs
the sign-off command on each, the strict antenna and density decks, the flat
timing, the outputs' timing at the chip's load, the project's own checks
(scan shift, four-state reset, constant nets, targets, spare cells) and the
hand-off views in `build/handoff`. `make signoff-releases` does the same for
release 1.0 and then release 1.1, whose ECO, testbench cross-runs and
hand-off views (`build/handoff_release_1_0`, `build/handoff_release_1_1`)
it runs after release 1.0's. Run the two in separate build folders if you
run them side by side. The stages of each level have their own targets in
`flow/dpd_path.mk` and `flow/dpd_top.mk`, and release 1.2's in
`flow/release_1_2.mk` (`make r12-path`, `make r12-top`, `make r12-spares`,
`make r12-pictures`). `make path-eco` and `make top-eco` repair a routed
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
- `doc/release.rst`: releases 1.2, 1.1 and 1.0, their deliverables and known limitations
- `flow/README.rst`: the layout stages, the ECO stages and the spare cells
- `eco/`: the RTL and test patches of release 1.1
- `runs/`: the run table and a record of each run that decided something
