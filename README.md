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

![Routed top level](doc/images/dpd_top_routed.png)

## Status

Release 1.1 (`doc/release.rst`), commit 7c2c6f7. It changes one
function of release 1.0: the tap sum of every band path clamps its outputs to
[-32767, 32767] in place of [-32768, 32767], so that no output value is
-32768. The change was made as an ECO on release 1.0's routed partition
(`eco/`, `make path-clamp-eco`): 30 cells added in front of two output
registers, 2 swept, none moved, 150 nets rerouted. The partition's release
1.1 configuration gives SIGNOFF PASS with its `[frozen]` table on release
1.0's routed DEF. The top's own layout is release 1.0's, signed off again
with the patched partition: every check passes, but the sign-off command
refuses to run `frozen` on a top that is byte-identical to its start, so that
check and the goals on its figures stand open as a fault of the command
(`signoff/pending`), and a byte comparison stands in. The top's release 1.1
configuration is therefore SIGNOFF OPEN, not signed off. Release 1.0's two
configurations still give SIGNOFF PASS. Flat timing of release 1.1 closes in
all four contexts at both corners. The figures of release 1.1 come from run
020 (`runs/020-clamp-eco.rst`). `make signoff` from an empty build folder in
a clean checkout of the release commit ran all of it in 77.7 minutes and
rebuilt byte-identical layouts of both releases; it ends in FAIL on the top's
open release 1.1 configuration alone (run 021, `runs/021-release-1-1.rst`).

Release 1.0, commit 3c064c7, stays as it is: `make` rebuilds its databases,
and `make signoff` signs it off before release 1.1. Both its levels give SIGNOFF PASS in both modes (func, shift)
at the slow, typical and fast corners, with the goals on the die area
applicable and met. Its figures below come from run 018 (`make signoff` from
an empty build folder in a clean checkout of commit 763dc6a,
`runs/018-closure.rst`) and run 019 (`runs/019-release.rst`). Where release
1.1 differs, the table gives both.

The RTL is frozen at commit 3d66081. The partition outline is fixed at
1,249.92 x 771.12 um, from the routed area of the frozen RTL at 53%
utilization (`doc/specification.rst`, Floorplan and RTL freeze). The budget
tables are `doc/budgets.rst` (first set) and `doc/budgets_second.rst`
(second set), each against the flat slack per port and context.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at slow with OCV, partition | 7.519 ns | +0.644 ns (1.1: +0.644 ns) | 018, 763dc6a; 020, 27e6c75 |
| Setup at slow with OCV, top | 7.519 ns | +2.043 ns | 018, 763dc6a |
| Hold at fast, partition / top | 0 | +0.094 / +0.046 ns (1.1: the same) | 018, 763dc6a; 020, 27e6c75 |
| Flat setup at slow / hold at fast, four contexts, second set | 0 | +0.643 / +0.043 ns (1.1: the same) | 018, 763dc6a; 020, 27e6c75 |
| Flat setup at slow / hold at fast, four contexts, first set | 0 | +0.586 / +0.038 ns | 013, eedee3f |
| Sample latency | at most 29 cycles | 26 | 018, 763dc6a |
| Path throughput | 100% | 100% | 018, 763dc6a |
| Coefficient load | under 1,200 cycles | 1,024 | 018, 763dc6a |
| Passing-bus latency, throughput | at most 3 cycles, 100% | 2, 100% | 018, 763dc6a |
| Die area, partition / top | 963,800 to 963,900 / 5,200,200 to 5,200,400 um2 | 963,838 / 5,200,292 um2 | 018, 763dc6a |
| Die aspect ratio | near 1.3:1 | 2,600.64 x 1,999.62 um, 1.30:1 | 018, 763dc6a |
| Channels | at most 40 um | 39.84 um | 018, 763dc6a |
| Partition utilization | 53% | 52.5% routed | 018, 763dc6a |
| Partition orientations | R0, MX, MY, R180 | R0, MX, MY, R180 | 018, 763dc6a |
| Static IR drop at the feed points, partition / top | 2% / 1% | 0.065% / 0.467% | 018, 763dc6a |
| Clock arrival, partitions against top | within 150 ps | -95 to -28 ps slow, -7 to 0 ps fast | 018, 763dc6a |
| DRC, LVS, antennas, router markers | none | none at either level | 018, 763dc6a |
| Antennas, strict deck across the partition edges | ratio 200, up to 220 allowed | none at 200 or over at either level | 018, 763dc6a |
| Metal density, top, 800 um windows | at most the kit's maximum | no window over a maximum; no fill, so every metal layer under its minimum | 018, 763dc6a |
| Output clamp | [-32767, 32767] from release 1.1 | no -32768 in 100 testbench runs with directed sums at -32769 to 32768 in every path | 020, 27e6c75; 021, 7c2c6f7 |
| ECO of release 1.1, partition | only cells in front of changed registers added or swept; none moved | 30 added (limit 60), 2 swept (4), 0 resized (0), 0 moved (0), 150 nets rerouted (300) | 020, 27e6c75; 021, 7c2c6f7 |
| ECO of release 1.1, top | layout untouched | byte-identical DEF, netlist and SPEF; the frozen check open as a fault of the sign-off command | 020, 27e6c75; 021, 7c2c6f7 |
| Constant nets | no repeater, at most 8 loads a tie | 0 repeaters, 554 and 536 ties of at most 8 loads | 018, 763dc6a |
| Cells | about 82,000 placed planned | 80,288 synthesized; 4 x 21,722 + 9,835 = 96,723 placed, with clock trees, repair buffers, 2,752 tie cells and 1,525 antenna diodes | 001, 006, 018 (763dc6a) |

The figures of the whole sign-off runs are recorded in `runs/signoff.csv`;
`runs/` has the run table (`runs/runs.csv`) and a record of each run that
decided something.

Closed in release 1.1: the symmetric clamp in the RTL, the model, the vector
cases and both testbenches, as patches that make applies to a copy of the
sources; the functional ECO stage on the routed partition, with a patch
script that finds the changed registers and copies their cones; hold repair
in the ECO stages at failing endpoints only (86 hold cells in the self-test
where 454 were added before); the partition's release 1.1 sign-off with its
frozen table and goals; the top's sign-off with the patched partition; flat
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

- The top's frozen check of release 1.1, and its goals on the frozen
  figures, stand in `signoff/pending`: the sign-off command stops with
  "frozen.start is the final layout itself" because the top is unchanged.
  `make r11-top-unchanged` compares its files with release 1.0's instead.
- The patch script finds the changed registers by random simulation; the
  proof that nothing else changed is sign-off's equivalence check of the
  ECO result against the new synthesis, which passes.
- The flat timing runs in the router's timer, which read 0.114 ns less
  setup slack than sign-off at the top's bus outputs (it takes the output
  budget's reference pin at its early clock arrival). Its worst paths lie
  inside the partitions, so its figures are not affected.
- Four mutants survive the testbench because no input can show them; the
  reasons are in `tb/README.rst`.
- The partition's `rb_valid` output is read by nothing at the top, which
  takes the readback timing from its own header line. The RTL is frozen.
- Neither level holds metal fill, so every metal layer and Activ is under
  its density minimum. The chip's fill must add it inside the outline, as
  the integration notes say.
- The placed design has 96,723 cells against the 82,000 planned; the clock
  trees, repair buffers, ties and diodes make the difference.

## Using it

The test command, which CI also runs, is:

    make test

It runs the reference model's tests and every testbench run in the
simulator, from reset and from ten random start states. `make signoff`
rebuilds both levels from a clean build folder to GDS, runs the sign-off
command on each, the strict antenna and density decks, the flat timing, the
project's own checks (scan shift, four-state reset, constant nets, targets)
and the hand-off views, first for release 1.0 and then for release 1.1,
whose ECO, sign-off configurations, decks, flat timing, own checks,
testbench cross-runs and hand-off views it runs after release 1.0's. The
stages of each level have their own targets
in `flow/dpd_path.mk` and `flow/dpd_top.mk`. `make path-eco` and
`make top-eco` repair a routed level in place as an ECO, which `make signoff`
does not use. `make eco-selftest` shows that stage at work on a spoiled copy
of the partition, and `flow/README.rst` describes it and how you sign off its
result. `make path-clamp-eco` builds release 1.1's partition from release
1.0's, and `make r11-tests` runs release 1.1's testbench and both
cross-runs. `make handoff` collects the views of both levels of release 1.1,
their resolved constraints for each mode, the flat timing reports and both
budget tables in `build/handoff`, as the integration notes describe under
Hand-off views; `make handoff-release-1.0` does the same for release 1.0 in
`build/handoff_release_1_0`.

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
- `doc/release.rst`: releases 1.1 and 1.0, their deliverables and known limitations
- `flow/README.rst`: the layout stages and the ECO stages
- `eco/`: the RTL and test patches of release 1.1
- `runs/`: the run table and a record of each run that decided something
