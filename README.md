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

Both levels are routed to GDS on the frozen outline, closed to the second
budget set, and give SIGNOFF PASS from the sign-off command in both modes
(func, shift) at the slow, typical and fast corners. Flat timing across both
levels closes at both corners in all four contexts under that set (run 015).
The layouts closed to the first set had passed too (run 013), and
`make signoff` rebuilds and signs off everything from an empty build folder,
with the flat timing, the project's own checks and the hand-off views, and
passes in about 20 minutes on the final flow (runs 016 and 017 in
`runs/runs.csv`, recorded in `runs/014-make-signoff.rst`, last at commit
c2070ec).

The RTL is frozen at commit 3d66081. The partition outline is fixed at
1,249.92 x 771.12 um, from the routed area of the frozen RTL at 53%
utilization (`doc/specification.rst`, Floorplan and RTL freeze). The budget
tables are `doc/budgets.rst` (first set) and `doc/budgets_second.rst`
(second set), each against the flat slack per port and context.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at slow with OCV, partition | 7.519 ns | +0.725 ns | 015, 2b998fb |
| Setup at slow with OCV, top | 7.519 ns | +1.640 ns | 015, 2b998fb |
| Hold at fast, partition / top | 0 | +0.096 / +0.037 ns | 015, 2b998fb |
| Flat setup at slow / hold at fast, four contexts, second set | 0 | +0.725 / +0.032 ns | 015, 2b998fb |
| Flat setup at slow / hold at fast, four contexts, first set | 0 | +0.586 / +0.038 ns | 013, eedee3f |
| Sample latency | at most 29 cycles | 26 | 015, 2b998fb |
| Path throughput | 100% | 100% | 015, 2b998fb |
| Coefficient load | under 1,200 cycles | 1,024 | 015, 2b998fb |
| Passing-bus latency, throughput | at most 3 cycles, 100% | 2, 100% | 015, 2b998fb |
| Die aspect ratio | near 1.3:1 | 2,600.64 x 1,999.62 um, 1.30:1 | 015, 2b998fb |
| Channels | at most 40 um | 39.84 um | 015, 2b998fb |
| Partition utilization | 53% | 52.9% routed | 015, 2b998fb |
| Partition orientations | R0, MX, MY, R180 | R0, MX, MY, R180 | 015, 2b998fb |
| Static IR drop, partition / top | 2% / 1% | 0.063% / 0.28% | 015, 2b998fb |
| Clock arrival, partitions against top | within 150 ps | -26 to +18 ps | 015, 2b998fb |
| DRC, LVS, antennas, router markers | none | none at either level | 015, 2b998fb |
| Cells | about 82,000 placed planned | 80,288 synthesized; 4 x 22,086 + 9,427 = 97,771 placed, with clock trees, repair buffers and 1,228 antenna diodes | 001, 006, 015 |

The figures of the whole sign-off runs are recorded in `runs/signoff.csv`;
`runs/` has the run table (`runs/runs.csv`) and a record of each run that
decided something.

Open:

- Four mutants survive the testbench because no input can show them; the
  reasons are in `tb/README.rst`.
- IR drop is judged with each supply fed over all of its top-layer pins, not
  at the chip's real feed points, and the DRC density rules were not run.
- The partition's `rb_valid` output is read by nothing at the top, which
  takes the readback timing from its own header line.

## Using it

The test command, which CI also runs, is:

    make test

It runs the reference model's tests and every testbench run in the
simulator, from reset and from ten random start states. `make signoff`
rebuilds both levels from a clean build folder to GDS, runs the sign-off
command on each, the flat timing and the project's own checks (scan shift,
four-state reset, targets). The stages of each level have their own targets
in `flow/dpd_path.mk` and `flow/dpd_top.mk`. `make path-eco` and
`make top-eco` repair a routed level in place as an ECO, which `make signoff`
does not use. `make eco-selftest` shows that stage at work on a spoiled copy
of the partition, and `flow/README.rst` describes it and how you sign off its
result. `make handoff` collects the views
of both levels, their resolved constraints for each mode, the flat timing
reports and both budget tables in `build/handoff`, as the integration notes
describe under Hand-off views.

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
- `doc/budgets.rst`: the partition port budgets against the flat slack
- `runs/`: the run table and a record of each run that decided something
