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

Both levels are routed to GDS on the frozen outline and give SIGNOFF PASS
from the sign-off command in both modes (func, shift) at the slow, typical
and fast corners (run 013, commit eedee3f). `make signoff` repeats that from
an empty build folder, with the flat timing, the project's own checks and the
hand-off views, and passes in 19.5 minutes (run 014, commit f0931e3). Flat timing across both levels
closes at both corners in all four contexts under the first budget set. The
design is not yet closed to the second budget set, which is derived and
committed (`constraints/dpd_path_budget2.sdc`, `doc/budgets.rst`) and is the
next step.

The RTL is frozen at commit 3d66081. The partition outline is fixed at
1,249.92 x 771.12 um, from the routed area of the frozen RTL at 53%
utilization (`doc/specification.rst`, Floorplan and RTL freeze).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at slow with OCV, partition | 7.519 ns | +0.476 ns | 013, eedee3f |
| Setup at slow with OCV, top | 7.519 ns | +2.029 ns | 013, eedee3f |
| Hold at fast, partition / top | 0 | +0.093 / +0.037 ns | 013, eedee3f |
| Flat setup at slow / hold at fast, four contexts | 0 | +0.586 / +0.038 ns | 013, eedee3f |
| Sample latency | at most 29 cycles | 26 | 013, eedee3f |
| Path throughput | 100% | 100% | 013, eedee3f |
| Coefficient load | under 1,200 cycles | 1,024 | 013, eedee3f |
| Passing-bus latency, throughput | at most 3 cycles, 100% | 2, 100% | 013, eedee3f |
| Die aspect ratio | near 1.3:1 | 2,600.64 x 1,999.62 um, 1.30:1 | 013, eedee3f |
| Channels | at most 40 um | 39.84 um | 013, eedee3f |
| Partition utilization | 53% | 52.8% routed | 013, eedee3f |
| Partition orientations | R0, MX, MY, R180 | R0, MX, MY, R180 | 013, eedee3f |
| Static IR drop, partition / top | 2% / 1% | 0.055% / 0.18% | 013, eedee3f |
| Clock arrival, partitions against top | within 150 ps | -93 to +5 ps | 013, eedee3f |
| DRC, LVS, antennas, router markers | none | none at either level | 013, eedee3f |
| Cells | 82,000 planned | 4 x 21,931 + 9,491 placed | 013, eedee3f |

The figures of the whole sign-off runs are recorded in `runs/signoff.csv`;
`runs/` has the run table (`runs/runs.csv`) and a record of each run that
decided something.

Open:

- Closing both levels to the second budget set, with the partition's port
  limits in `signoff/dpd_path.toml` following it, and the flat run repeated
  against it.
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
in `flow/dpd_path.mk` and `flow/dpd_top.mk`.

The project needs the IHP SG13G2 PDK, OpenROAD with its flow scripts'
platform files, KLayout, Verilator, Python 3.11 with pytest, and the
sign-off command `signoff`, which is the project's sign-off. The synthesis,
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
