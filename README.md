# Krazen-DPD

Krazen-DPD is a four-path, dual-band predistortion actuator for a
two-antenna public-safety transmitter, in IHP SG13G2. Each band path takes
one 16-bit I/Q sample per cycle and is one hardened partition, `dpd_path`,
with an SRAM of 256x48 for each memory tap, placed four times in the
orientations R0, MX, MY and R180 around the spine of the top level
`dpd_top`, which also carries two register slices of a passing AXI4 write
bus. The current release, 3.0, has three memory taps in each path, twelve
SRAMs and a coefficient burst, at 133 MHz. The two-tap design comes in two
speed grades, 153.6 MHz (releases 2.0 and 2.1) and 133 MHz (releases 1.0 to
1.3).

<img src="doc/images/dpd_top_3_0.png" width="360" alt="Routed top level of release 3.0 with the four partitions around the spine">

## Status

Release 3.0, commit b9257da, is the current release: three memory
taps, twelve SRAMs and a coefficient burst (operation 5) that loads the
3,072 words in 1,162 cycles, at 133 MHz. Both levels give SIGNOFF PASS on
the three-tap limits, on the outline fixed at RTL freeze (partition
1,416.96 x 903.42 um, die 2,934.72 x 2,256.66 um), with the top's testbench
goals met, and the flat timing closes in all four contexts at both corners
in both modes under the second budget set. The figures come from run 044,
`make signoff` from an empty build folder in a clean checkout of
b9257da, whose layouts are byte-identical to run 043's in the working
build. The commits after b9257da hold records, documents and a fix of the
hand-off selftest, which `make signoff` does not run. `make
signoff-releases` from a second clean checkout of b9257da (run 045) held
all 44 final files of releases 1.0 to 2.1 to their recorded checksums and
gave SIGNOFF PASS in eleven of twelve configurations, but ended FAIL
because the sign-off command could not start one of its own mutant bench
scripts for release 1.0's top ("Text file busy"); that sign-off passed when
run again on the same build. Run again alone from a third clean checkout of
b9257da, `make signoff-releases` passed with all twelve configurations
SIGNOFF PASS and every checksum equal (run 046, 86 minutes). Release 2.1 (commit c6b246a, run 035) stays the
153.6 MHz grade and release 1.3 (commit 56e4f54, run 026) the two-tap
133 MHz grade.
`doc/release.rst` gives releases 1.0 to 3.0 with their figures,
deliverables and known limitations.

| Target | Limit | Release 3.0, three taps, 133 MHz | Release 2.1, 153.6 MHz | Release 1.3, 133 MHz |
|---|---|---|---|---|
| Clock period | 7.519 ns / 6.510 ns | 7.519 ns | 6.510 ns | 7.519 ns |
| Setup slack at slow with OCV, partition / top | 0 | +0.370 / +1.546 ns (044) | +0.317 / +1.079 ns (035) | +0.464 / +1.700 ns (026) |
| Hold slack at fast, partition / top | 0 | +0.087 / +0.040 ns (044) | +0.085 / +0.039 ns (035) | +0.106 / +0.038 ns (026) |
| Flat setup at slow / hold at fast, four contexts | 0 | +0.498 / +0.040 ns, second set (044) | +0.316 / +0.018 ns, third set (035) | +0.782 / +0.027 ns, second set (026) |
| Partitions' mean clock arrival against the top's, flat | 2% of the period | +72 to +88 ps slow, +9 to +24 ps fast, within 150 ps (044) | +12 to +51 ps slow, -48 to -14 ps fast, within 130 ps (035) | -70 to -64 ps slow, -19 to -13 ps fast, within 150 ps (026) |
| Power on the workload, typical corner, partition / chip | release 2.1: at most 24.77 / 119.48 mW, 10% below release 2.0's 27.52 / 132.75 mW (030) | 21.60 / 103.60 mW (044); about 25.5 / 119.0 mW with the SRAMs' counted accesses (043) | 24.00 / 112.71 mW (035); about 26.9 / 124.5 mW with the SRAMs' counted accesses (034) | 23.89 / 114.45 mW (026) |
| Leakage at the typical corner, partition / top | none | 6.2 / 5.0 uW (044) | 4.8 / 3.6 uW (035) | 4.95 / 3.16 uW (026 layouts) |
| Energy per sample on the workload, chip, per path | none | 523.2 pJ (044) | 381.2 pJ (035) | 447.1 pJ (026 layouts) |
| Static IR drop at the feed points, partition / top | 2% / 1% | 0.052% / 0.456% (044) | 0.064% / 0.452% (035) | 0.057% / 0.484% (026) |
| Partition utilization | 53%, over 56% with a reason | 52.8%, outline fixed at RTL freeze (044) | 52.4% (035) | 53.3% (026) |
| Die, aspect ratio, channels | 1.3:1, at most 40 um | 2,934.72 x 2,256.66 um, 1.300:1, 39.84 um (044) | 2,600.64 x 1,999.62 um, 39.84 um (035) | 2,600.64 x 1,999.62 um, 39.84 um (026) |
| Path throughput | 100% | 100% (044) | 100% (035) | 100% (026) |
| Sample latency | at most 29 cycles | 26 cycles (044) | 26 cycles (035) | 26 cycles (026) |
| Coefficient load | under 1,200 cycles | 1,162 cycles for 3,072 words (044) | 1,024 cycles (035) | 1,024 cycles (026) |
| Passing-bus latency | at most 3 cycles | 2 cycles (044) | 2 cycles (035) | 2 cycles (026) |
| DRC and LVS | none | none at either level (044) | none at either level (035) | none at either level (026) |
| Spare cells, share of placed cells, partition / top | about 1% to 2% | 312 (1.04%) / 247 (1.30%) (044) | 312 (1.35%) / 195 (1.51%) (035) | 312 (1.41%) / 182 (1.87%), 302 and 172 free after the ECO (026) |

Runs 044, 035 and 026 are `make signoff` from an empty build folder in clean
checkouts of b9257da, c6b246a and 56e4f54. Release 1.3's leakage and workload energy come from the sign-off
reports on the working build's release 1.3 layouts, whose SHA-256 checksums
equal run 026's. Energy per sample is the workload's energy over its
samples, 8,192 (2,048 a path) in releases 1.3 and 2.1 and 8,000 (2,000 a
path) in release 3.0. The counted SRAM estimates add to the sign-off's power
the difference between the SRAMs' counted accesses and its macro figure
(`runs/043-power-tables.rst`, `runs/034-power-tables.rst`).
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
builds release 3.0 from an empty build folder, both levels from synthesis
to GDS, and runs the sign-off command on each level, the strict antenna and
density decks, the flat timing, the outputs' timing at the chip's load, the
project's own checks, the power tables and the hand-off views, and fails if
any of them fails. `make signoff-releases` does the same for releases 1.0
to 2.1 and holds their final files to the checksums recorded at each
release. `make handoff` collects the hand-off views of releases 3.0, 2.1,
2.0 and 1.3. Everything is built in `build/`, which git ignores.
Run `make signoff` and `make signoff-releases` in separate build folders if
you run them side by side. The stages of each level have their own targets
in `flow/dpd_path.mk` and `flow/dpd_top.mk`, and each release's in its
`flow/release_*.mk`. `flow/README.rst` describes the layout stages, the ECO
stages and the spare cells. `make r30-test` runs release 3.0's model tests
and testbenches, and `make r30-bench-4state-all` every testbench run of
release 3.0 in four-state simulation at three seeds.

CI (`.ci/run`) runs the test command, then the sign-off's lock, design,
bench and mutant checks of each release's configurations, with coverage for
releases 1.0 to 3.0, and the flow through placement with its checks. It
runs all of them for releases 3.0 and 2.1, and for older releases only what
differs: releases 1.2 and 2.0 lay out the RTL of releases 1.1 and 1.3 again,
and release 1.1's top has release 1.0's RTL, so for those configurations it
runs the lock and design checks alone. After the model and testbench of
release 1.0, CI runs three lanes side by side, each logging to `build/ci`:
releases 1.0 to 2.0, releases 2.1 and 3.0, and release 3.0's testbenches
with their four-state runs and release 1.0's flow checks. It took 595 s on a
clean checkout of the release commit b9257da with an empty home folder and
no other load.

## Open items

Each open item is a row of `tb/pending`, with its reason and figure. These are the main ones.

- The sign-off's power run reads the SRAMs' enables as independent, a fault of the tool that version 1.6d repeats: it counts 3.39 mW of SRAM power in a release 3.0 partition where the counted accesses give 7.25 mW (4.24 against 7.18 mW in release 2.1), so the sign-off's power figures of the table are low by about 3.9 mW a partition (runs 043 and 034).
- Neither level holds metal fill, so the chip's fill must add it inside the outline.
- `make signoff-releases` ended FAIL in run 045 on one check that the sign-off command could not start ("Text file busy" on its own mutant bench script, a fault of the tool under load); the check passed when run again, and so did the whole target (run 046).
- `make signoff` and `make signoff-releases` cannot run side by side on a machine of 47 GB: the out-of-memory killer ended four sign-off processes when they did (run 044).
- The sign-off's `rtl` check of release 3.0's partition rests 758 of 9,797 compare points on random cycles, in the term's products, and passes; `equiv` proves the netlists (run 043).
- Two mutants of release 3.0 and four of releases 1.0 to 2.1 survive because no input can show them (`tb_taps3/README.rst`, `tb/README.rst`).
- Release 3.0's testbenches never move `rst_n` into a clock edge's setup window or have a write in flight at a partition reset, run four-state only at seeds 1 to 3, and reach about 200 of the 240 address pairs with distinct own and sibling segments at a seed.
- The partition's `rb_valid` output is read by nothing at the top.
- Clock trees, repair buffers, ties, diodes and spares take the placed cells over the 82,000 planned for the two-tap design.
- From release 2.1 on, an ECO that takes a spare flop moves its clock pin off the spares' gate; no metal-only ECO has been routed on release 2.1 or 3.0 yet.
- Release 2.0's partition keeps +0.370 to +0.443 ns at 6.510 ns, so a faster grade needs RTL changes (run 029).
- The flat timing reads 0.114 ns less setup slack than sign-off at the top's bus outputs (releases 1.2 and 1.3).
- A bounded formal comparison of release 2.1's term pipeline with release 1.3's did not finish; the term bench and the lockstep benches stand in.
