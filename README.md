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

![Placed top level](doc/images/dpd_top_placed.png)

## Status

Milestone 1 (full-size trial netlist through placement) has landed at both
levels; milestone 2 (routing, views and the first whole sign-off) is in
progress. Nothing is signed off yet: the sign-off command has so far run only
its function checks (lock, design, bench, coverage, mutants) and the early
constraint checks. Each figure below names the run that made it; `runs/`
holds the run table and records.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, slow corner with OCV, partition | 7.519 ns | placed, ideal clock: worst setup slack +0.797 ns | runs/003, feac104 |
| Clock, slow corner with OCV, top | 7.519 ns | placed, ideal clock, partitions at the first budget: +0.625 ns | runs/006, 85e5bb1 |
| Sample latency | at most 29 cycles | 26 | runs/007, 6fa1211 |
| Path throughput | 100% | 100% | runs/007, 6fa1211 |
| Coefficient load | under 1,200 cycles | 1,024 | runs/007, 6fa1211 |
| Passing-bus latency | at most 3 cycles | 2 | runs/007, 6fa1211 |
| Passing-bus throughput | 100% | 100% | runs/007, 6fa1211 |
| Channels | at most 40 um | 39.76 um, no global-route overflow | runs/005, 85e5bb1 |
| Die aspect ratio | near 1.3:1 | 2,600.64 x 1,999.62 um, 1.30:1 | runs/006, 85e5bb1 |
| Partition utilization | 53% | 53% sizes the outline (1,250 x 721.98 um); 54.9% placed | runs/001, runs/003 |
| Cells | 82,000 planned | 4 x 18,937 + 4,540 = 80,288 at first synthesis | runs/001, runs/006 |
| Static IR drop | 2% partition, 1% top | not run | |
| DRC, LVS, antennas | clean | not run | |

Open: clock trees, routing, the partition's timing views, flat timing across
both levels and the second budget set, and the first whole sign-off run of
each level. Seven mutants survive the testbench (runs/007) and wait for
better tests.

## Using it

The test command, which CI also runs, is:

    make test

It runs the reference model's tests and every testbench run in the
simulator. The layout flow runs with `make` targets per level (see
`flow/dpd_path.mk` and `flow/dpd_top.mk`).

The project needs the IHP SG13G2 PDK, OpenROAD, Verilator, Python 3.11 with
pytest, and the sign-off command `signoff`, which is the project's sign-off.
The synthesis, layout, simulation and equivalence tools, with their versions
and the step that each runs, are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: structure, pipeline, clocking, floorplan, margins
- `doc/interface.rst`: ports, formats, arithmetic and timing, enough to
  verify from
- `doc/design_review.rst`: the faults found in the plan and their cover
- `doc/integration.rst`: what the chip must provide
- `runs/`: the run table and a record of each run that decided something
