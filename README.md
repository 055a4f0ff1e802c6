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

Release 1.0 (`doc/release.rst`), commit 3c064c7. Both levels are routed to
GDS on the frozen outline, closed to the second budget set, and give SIGNOFF
PASS from the sign-off command in both modes (func, shift) at the slow, typical and fast
corners, with the goals on the die area applicable and met. Flat timing
across both levels closes at both corners in all four contexts. The figures
below come from run 018, `make signoff` from an empty build folder in a clean
checkout of commit 763dc6a (`runs/018-closure.rst`). A clean checkout of the
release commit rebuilt byte-identical layouts, passed `make signoff` again in
41.5 minutes, and both levels pass `signoff run --release` on that build
(run 019, `runs/019-release.rst`).

The RTL is frozen at commit 3d66081. The partition outline is fixed at
1,249.92 x 771.12 um, from the routed area of the frozen RTL at 53%
utilization (`doc/specification.rst`, Floorplan and RTL freeze). The budget
tables are `doc/budgets.rst` (first set) and `doc/budgets_second.rst`
(second set), each against the flat slack per port and context.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at slow with OCV, partition | 7.519 ns | +0.644 ns | 018, 763dc6a |
| Setup at slow with OCV, top | 7.519 ns | +2.043 ns | 018, 763dc6a |
| Hold at fast, partition / top | 0 | +0.094 / +0.046 ns | 018, 763dc6a |
| Flat setup at slow / hold at fast, four contexts, second set | 0 | +0.643 / +0.043 ns | 018, 763dc6a |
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
| Constant nets | no repeater, at most 8 loads a tie | 0 repeaters, 554 and 536 ties of at most 8 loads | 018, 763dc6a |
| Cells | about 82,000 placed planned | 80,288 synthesized; 4 x 21,722 + 9,835 = 96,723 placed, with clock trees, repair buffers, 2,752 tie cells and 1,525 antenna diodes | 001, 006, 018 (763dc6a) |

The figures of the whole sign-off runs are recorded in `runs/signoff.csv`;
`runs/` has the run table (`runs/runs.csv`) and a record of each run that
decided something.

Closed in release 1.0: both levels signed off with the goals, flat timing,
constant nets without buffer trees, the strict antenna run across the
partition edges with a diode at each top input, the static drop judged at
the strap ends that the chip can reach, the metal density measured with no
window over a maximum, the hand-off set of both levels with the flat timing
reports, and a scripted ECO stage with its self-test.

Open, each with its reason:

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
and the hand-off views. The stages of each level have their own targets
in `flow/dpd_path.mk` and `flow/dpd_top.mk`. `make path-eco` and
`make top-eco` repair a routed level in place as an ECO, which `make signoff`
does not use. `make eco-selftest` shows that stage at work on a spoiled copy
of the partition, and `flow/README.rst` describes it and how you sign off its
result. `make handoff` collects the views of both levels, their resolved
constraints for each mode, the flat timing reports and both budget tables in
`build/handoff`, as the integration notes describe under Hand-off views.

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
- `doc/release.rst`: release 1.0, its deliverables and known limitations
- `flow/README.rst`: the layout stages and the ECO stage
- `runs/`: the run table and a record of each run that decided something
