# Krazen-DPD

Krazen-DPD is a four-path, dual-band predistortion actuator for a
two-antenna public-safety transmitter, in IHP SG13G2. Each band path takes
one 16-bit I/Q sample per cycle and is one hardened partition, `dpd_path`,
with two 256x48 SRAMs for its memory taps, placed four times in the
orientations R0, MX, MY and R180 around the spine of the top level
`dpd_top`, which also carries two register slices of a passing AXI4 write
bus. The design comes in two speed grades, 153.6 MHz (releases 2.0 and 2.1)
and 133 MHz (releases 1.0 to 1.3). Release 3.0, in progress, is a
derivative with three memory taps, twelve SRAMs and a coefficient burst at
133 MHz.

<img src="doc/images/dpd_top_2_1.png" width="360" alt="Routed top level of release 2.1 with the four partitions around the spine">

## Status

Release 2.1, commit c6b246a, is the current release. It is release 2.0 at
153.6 MHz, a clock of 6.510 ns, with at least 10% less power on the workload
at both levels, and with release 2.0's outlines, limits and cycle behaviour
at every port. Both levels give SIGNOFF PASS on the 153.6 MHz limits and on
their power goals, with 24.00 mW in each partition and 112.71 mW in the
chip, 12.8% and 15.1% below release 2.0. The figures come from run 035,
`make signoff` from an empty build folder in a clean checkout of c6b246a.
The commits after it hold records, documents and the term unit bench.
Release 1.3 (commit 56e4f54, run 026) stays the 133 MHz grade.
`doc/release.rst` gives releases 1.0 to 2.1 with their figures,
deliverables and known limitations.

Release 3.0 is in progress. It has three memory taps, twelve SRAMs and a
coefficient burst (operation 5) that loads the 3,072 words in 1,162 cycles,
at 133 MHz. Its specification, interface, reference model, RTL patch
(`eco/rtl_3_0.patch`, frozen at commit 5545c52), testbenches (`tb_taps3/`)
and both budget sets have landed. Both levels give SIGNOFF PASS on the first
budget set, on the outline fixed at RTL freeze (partition 1,416.96 x
903.42 um, die 2,934.72 x 2,256.66 um), and flat timing passes in all four
contexts (run 039, working build at commit 4ded435). Closure of both levels
and of flat timing to the second budget set, derived in run 038, is open, so
release 3.0 is not signed off. `make signoff` still builds release 2.1;
release 3.0 has its own `r30-` targets in `flow/release_3_0.mk`, and the
column below gives its figures on the first set.

| Target | Limit | Release 2.1, 153.6 MHz | Release 1.3, 133 MHz | Release 3.0 in progress, 133 MHz |
|---|---|---|---|---|
| Clock period | 6.510 ns / 7.519 ns | 6.510 ns | 7.519 ns | 7.519 ns |
| Setup slack at slow with OCV, partition / top | 0 | +0.317 / +1.079 ns (035) | +0.464 / +1.700 ns (026) | +0.343 / +1.305 ns, first set (039) |
| Hold slack at fast, partition / top | 0 | +0.085 / +0.039 ns (035) | +0.106 / +0.038 ns (026) | +0.099 / +0.053 ns (039) |
| Flat setup at slow / hold at fast, four contexts | 0 | +0.316 / +0.018 ns, third set (035) | +0.782 / +0.027 ns, second set (026) | +0.378 / +0.053 ns, first set; second set open (039) |
| Partitions' mean clock arrival against the top's, flat | 2% of the period | +12 to +51 ps slow, -48 to -14 ps fast, within 130 ps (035) | -70 to -64 ps slow, -19 to -13 ps fast, within 150 ps (026) | +35 to +43 ps slow, 0 to +8 ps fast, within 150 ps (039) |
| Power on the workload, typical corner, partition / chip | at most 24.77 / 119.48 mW in release 2.1, 10% below release 2.0's 27.52 / 132.75 mW (030) | 24.00 / 112.71 mW (035); about 26.9 / 124.5 mW with the SRAMs' counted accesses (034) | 23.89 / 114.45 mW (026) | 21.52 / 103.35 mW (039); about 25.4 / 118.8 mW with the SRAMs' counted accesses |
| Leakage at the typical corner, partition / top | none | 4.8 / 3.6 uW (035) | 4.95 / 3.16 uW (026 layouts) | 6.3 / 5.0 uW (039) |
| Energy per sample on the workload, chip, per path | none | 381.2 pJ (035) | 447.1 pJ (026 layouts) | 522.0 pJ (039) |
| Static IR drop at the feed points, partition / top | 2% / 1% | 0.064% / 0.452% (035) | 0.057% / 0.484% (026) | 0.064% / 0.516% (039) |
| Partition utilization | 53%, over 56% with a reason | 52.4% (035) | 53.3% (026) | 52.9%, outline fixed at RTL freeze (039) |
| Path throughput | 100% | 100% (035) | 100% (026) | 100% (039) |
| Sample latency | at most 29 cycles | 26 cycles (035) | 26 cycles (026) | 26 cycles (039) |
| Coefficient load | under 1,200 cycles | 1,024 cycles (035) | 1,024 cycles (026) | 1,162 cycles for 3,072 words (039) |
| Passing-bus latency | at most 3 cycles | 2 cycles (035) | 2 cycles (026) | 2 cycles (039) |
| DRC and LVS | none | none at either level (035) | none at either level (026) | none at either level (039) |
| Spare cells, share of placed cells, partition / top | about 1% to 2% | 312 (1.35%) / 195 (1.51%) (035) | 312 (1.41%) / 182 (1.87%), 302 and 172 free after the ECO (026) | 312 (1.03%) / 247 (1.32%) (039) |

Run 026 is `make signoff` from an empty build folder in a clean checkout of
56e4f54. Release 1.3's leakage and workload energy come from the sign-off
reports on the working build's release 1.3 layouts, whose SHA-256 checksums
equal run 026's. Energy per sample is the workload's energy over its 8,192
samples (2,048 a path).
`runs/signoff.csv` holds the figures of each whole sign-off run, and
`runs/runs.csv` the run table beside a record of each run that decided
something.

## Using it

The project needs the IHP SG13G2 PDK, OpenROAD with its flow scripts'
platform files, OpenSTA, KLayout, Verilator, GNU patch, Python 3.11 with
pytest, and the sign-off command `signoff`, which is the project's sign-off.
The hand-off's constraint check also needs `unshare` with user namespaces
enabled. The synthesis, layout, simulation and equivalence tools, with their
versions and the step that each runs, are listed in `tools/README.rst`.

The test command, which CI also runs, is:

    make test

It runs the reference model's tests and every testbench run in the
simulator, from reset and from ten random start states. `make signoff`
builds release 2.1 from an empty build folder, both levels from synthesis
to GDS, and runs the sign-off command on each level, the strict antenna and
density decks, the flat timing, the outputs' timing at the chip's load, the
project's own checks and the hand-off views. `make signoff-releases` does
the same for releases 1.0 to 2.0. `make handoff` collects the hand-off views
of both speed grades. Everything is built in `build/`, which git ignores.
Run `make signoff` and `make signoff-releases` in separate build folders if
you run them side by side. The stages of each level have their own targets
in `flow/dpd_path.mk` and `flow/dpd_top.mk`, and each release's in its
`flow/release_*.mk`. `flow/README.rst` describes the layout stages, the ECO
stages and the spare cells. `make r30-test` runs release 3.0's model tests
and testbenches.

CI (`.ci/run`) runs the test command, then the sign-off's lock, design,
bench and mutant checks of each release's configurations, with coverage for
releases 1.0 to 3.0, and the flow through placement with its checks. It
runs all of them for releases 3.0 and 2.1, and for older releases only what
differs: releases 1.2 and 2.0 lay out the RTL of releases 1.1 and 1.3 again,
and release 1.1's top has release 1.0's RTL, so for those configurations it
runs the lock and design checks alone. After the model and testbench of
release 1.0, CI runs three lanes side by side, each logging to `build/ci`:
releases 1.0 to 2.0, releases 2.1 and 3.0, and release 3.0's testbenches
with release 1.0's flow checks. It took 662 s on a clean checkout of 245dc9c
with an empty home folder and no other load (1,550 s in one lane at
953c8ce).

## Open items

Each open item is a row of `tb/pending`, with its reason and figure. These are the main ones.

- Release 2.0's partition keeps +0.370 to +0.443 ns at 6.510 ns, so a faster grade needs RTL changes (run 029).
- Neither level holds metal fill, so the chip's fill must add it inside the outline.
- The flat timing reads 0.114 ns less setup slack than sign-off at the top's bus outputs.
- Four mutants survive the testbench because no input can show them (`tb/README.rst`).
- The partition's `rb_valid` output is read by nothing at the top.
- Clock trees, repair buffers, ties, diodes and spares take the placed cells over the 82,000 planned.
- The sign-off's power run reads the SRAMs' enables as independent, a fault of the tool: it counts 4.24 mW of SRAM power a partition where the counted accesses give 7.18 mW, so the power figures of the table are low by about 2.9 mW a partition (run 034, `runs/032-power-picture.rst`).
- Release 3.0 is signed off on its first budget set only; closure to the second set is open (run 039). A trial on the second set passes the tree step, both levels' slack groups and flat timing, but its whole sign-off has not been run (run 042). Its top holds 11,157 synthesized cells of its own (run 037), above the plan's estimate of 7,000, which the specification corrects.
- From release 2.1 on, an ECO that takes a spare flop moves its clock pin off the spares' gate; no metal-only ECO has been routed on release 2.1 yet.
- A bounded formal comparison of release 2.1's term pipeline with release 1.3's did not finish; the term bench and the lockstep benches stand in.
