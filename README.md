# Krazen-DPD

Krazen-DPD is a four-path, dual-band predistortion actuator for a
two-antenna public-safety transmitter, in IHP SG13G2. Each band path takes
one 16-bit I/Q sample per cycle and is one hardened partition, `dpd_path`,
with an SRAM of 256x48 for each memory tap, placed four times in the
orientations R0, MX, MY and R180 around the spine of the top level
`dpd_top`, which also carries two register slices of a passing AXI4 write
bus. The current release, 3.1, is release 3.0 with two more status flags
(an overrange flag in each path and a burst-complete flag at the top), made
as a metal-only ECO on release 3.0's spare cells. Release 3.0 has three
memory taps in each path, twelve SRAMs and a coefficient burst, at 133 MHz.
The two-tap design comes in two speed grades, 153.6 MHz (releases 2.0 and
2.1) and 133 MHz (releases 1.0 to 1.3).

<img src="doc/images/dpd_top_3_1.png" width="360" alt="Routed top level of release 3.1 with the four partitions around the spine and the spares in use">

## Status

Release 3.1 is the current release. Each path's overrange flag returns in
bit 13 of a threshold readback the segment-15 samples that came ahead of the
read, and the top's burst-complete flag returns in bit 119 of the next
readback whether a coefficient burst ended normally (`doc/interface.rst`,
Status flags). The change rewires release 3.0's routed layouts of both
levels onto nine spares of one partition cluster and five of one top
cluster: no cell is added, removed, resized or moved, the clock tree keeps
its cells and sinks, and the spares' clock gate is opened on a spare
tie-high so that the new flops stay on its branch. Both levels give SIGNOFF
PASS on the three-tap limits with the frozen table's goals met, and the flat
timing closes in all four contexts at both corners in both modes under
release 3.0's second budget set. The figures come from run 047 in the
working build, and `make signoff` from an empty build folder in a clean
checkout of 67b09b8 repeated them with byte-identical layouts and equal
sign-off figures in 67 minutes (run 048), as it did again at 33b81ea (run
050). The commits after 33b81ea change CI and its early runs, the
three-tap bench script's compile level, the views script and the three-tap
top configurations, whose partition views now come from a variable with the
same default. At 6d26850 `make signoff` from a clean checkout gave SIGNOFF
PASS at both levels with byte-identical final files and views (run 052),
and was stopped in its decks; the decks and the checks after them read
those files and passed on them in run 050. Release 3.0 (commit b9257da, runs 043 and
044) stays as it was and rebuilds byte-identical as the ECO's start. `make
signoff-releases` now signs off release 3.0 beside releases 1.0 to 2.1;
its release 3.0 lane passed alone (run 049), and the whole target has not
been run with it yet. Release 2.1 (commit c6b246a, run 035) stays
the 153.6 MHz grade and release 1.3 (commit 56e4f54, run 026) the two-tap
133 MHz grade. `doc/release.rst` gives releases 1.0 to 3.1 with their
figures, deliverables and known limitations.

| Target | Limit | Release 3.1, ECO of release 3.0 | Release 3.0, three taps, 133 MHz | Release 2.1, 153.6 MHz |
|---|---|---|---|---|
| Clock period | 7.519 ns / 6.510 ns | 7.519 ns | 7.519 ns | 6.510 ns |
| Setup slack at slow with OCV, partition / top | 0 | +0.445 / +1.464 ns (047) | +0.370 / +1.546 ns (044) | +0.317 / +1.079 ns (035) |
| Hold slack at fast, partition / top | 0 | +0.087 / +0.040 ns (047) | +0.087 / +0.040 ns (044) | +0.085 / +0.039 ns (035) |
| Flat setup at slow / hold at fast, four contexts | 0 | +0.502 / +0.040 ns, second set (047) | +0.498 / +0.040 ns, second set (044) | +0.316 / +0.018 ns, third set (035) |
| Partitions' mean clock arrival against the top's, flat | 2% of the period | +73 to +89 ps slow, +9 to +24 ps fast, within 150 ps (047) | +72 to +88 ps slow, +9 to +24 ps fast, within 150 ps (044) | +12 to +51 ps slow, -48 to -14 ps fast, within 130 ps (035) |
| Power on the workload, typical corner, partition / chip | release 2.1: at most 24.77 / 119.48 mW, 10% below release 2.0's 27.52 / 132.75 mW (030) | 22.25 / 106.78 mW (047); about 26.1 / 122.2 mW with the SRAMs' counted accesses | 21.60 / 103.60 mW (044); about 25.5 / 119.0 mW with the SRAMs' counted accesses (043) | 24.00 / 112.71 mW (035); about 26.9 / 124.5 mW with the SRAMs' counted accesses (034) |
| Leakage at the typical corner, partition / top | none | 6.2 / 5.0 uW (047) | 6.2 / 5.0 uW (044) | 4.8 / 3.6 uW (035) |
| Energy per sample on the workload, chip, per path | none | 539.3 pJ (047) | 523.2 pJ (044) | 381.2 pJ (035) |
| Static IR drop at the feed points, partition / top | 2% / 1% | 0.053% / 0.464% (047) | 0.052% / 0.456% (044) | 0.064% / 0.452% (035) |
| Partition utilization | 53%, over 56% with a reason | 52.8%, release 3.0's outline (047) | 52.8%, outline fixed at RTL freeze (044) | 52.4% (035) |
| Die, aspect ratio, channels | 1.3:1, at most 40 um | 2,934.72 x 2,256.66 um, 1.300:1, 39.84 um (047) | 2,934.72 x 2,256.66 um, 1.300:1, 39.84 um (044) | 2,600.64 x 1,999.62 um, 39.84 um (035) |
| Path throughput | 100% | 100% (047) | 100% (044) | 100% (035) |
| Sample latency | at most 29 cycles | 26 cycles (047) | 26 cycles (044) | 26 cycles (035) |
| Coefficient load | under 1,200 cycles | 1,162 cycles for 3,072 words (047) | 1,162 cycles for 3,072 words (044) | 1,024 cycles (035) |
| Passing-bus latency | at most 3 cycles | 2 cycles (047) | 2 cycles (044) | 2 cycles (035) |
| DRC and LVS | none | none at either level; no cell added, removed, resized or moved (047) | none at either level (044) | none at either level (035) |
| Spare cells, share of placed cells, partition / top | about 1% to 2% | 312 (1.04%) / 247 (1.30%), 9 and 5 in use (047) | 312 (1.04%) / 247 (1.30%) (044) | 312 (1.35%) / 195 (1.51%) (035) |

Run 047 is release 3.1 in the working build, whose sign-off runs recorded
the release's rows of `runs/signoff.csv`; run 048, `make signoff` from an
empty build folder in clean checkouts of 67b09b8 and 33b81ea (run 050), repeated every figure. Runs 044 and 035
are `make signoff` from an empty build folder in clean checkouts of b9257da
and c6b246a. Energy per sample is the workload's energy over its samples,
8,192 (2,048 a path) in release 2.1 and 8,000 (2,000 a path) in releases
3.0 and 3.1. The counted SRAM estimates add to the sign-off's power the
difference between the SRAMs' counted accesses and its macro figure
(`runs/047-power-tables.rst`, `runs/043-power-tables.rst`,
`runs/034-power-tables.rst`). Release 1.3's figures are in
`doc/release.rst`.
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
builds release 3.0's layouts from an empty build folder, both levels from
synthesis to GDS, applies release 3.1's metal-only ECO to them, and runs the
sign-off command on each level of release 3.1, the strict antenna and
density decks, the flat timing, the outputs' timing at the chip's load, the
project's own checks with the spare check, the testbench cross-runs with
release 3.0, the power tables and the hand-off views, and fails if any of
them fails. `make signoff-releases` does the same for releases 1.0 to 3.0
and holds their final files to the checksums recorded at each release.
`make handoff` collects the hand-off views of releases 3.1, 3.0, 2.1, 2.0
and 1.3. Everything is built in `build/`, which git ignores. Run `make
signoff` and `make signoff-releases` in separate build folders and one after
the other. The stages of each level have their own targets in
`flow/dpd_path.mk` and `flow/dpd_top.mk`, and each release's in its
`flow/release_*.mk`. `flow/README.rst` describes the layout stages, the ECO
stages and the spare cells. `make r31-test` runs release 3.1's model tests
and testbenches, `make r31-bench-4state-all` every testbench run of release
3.1 in four-state simulation at three seeds, and `make r31-cross` release
3.1's testbench on release 3.0's final netlists and the reverse.

CI (`.ci/run`) runs the test command, then the sign-off's lock, design,
bench and coverage checks of each release's configurations, the mutant
checks of releases 3.0 and 3.1, and the flow through placement with its
checks. The mutant checks of the frozen releases 1.0 to 2.1 are left to
`make signoff-releases`, which signs each release off whole, so that CI
stays near 20 minutes. Releases 1.2 and 2.0 lay out the RTL of releases 1.1
and 1.3 again, and release 1.1's top has release 1.0's RTL, so for those
configurations CI runs the lock and design checks alone. It also runs the
sign-off's early run (`signoff run --early`) on each level that it places
or synthesizes, and fails when one fails: the placed partitions of releases
1.0 and 3.0, release 3.0's placed top, release 1.0's synthesized top, and
release 3.1's synthesized partition and top, since release 3.1 is a
metal-only ECO that CI does not route. The early runs of the tops of
releases 3.0 and 3.1 read timing views of release 3.0's placed partition
(`make r30-placed-views`), so that the top's unconstrained endpoints and
unclocked registers are judged too. After the model and testbench of
release 1.0, CI runs four lanes side by side, each logging to `build/ci`:
releases 1.0 to 2.0 with the lockstep comparison and release 3.1's
partition, releases 2.1 and 3.0 with the early runs of releases 3.0 and
3.1, release 3.1's testbench and top, and release 3.0's testbench with
release 1.0's flow checks. It took 1,088 s alone on a clean checkout of 62d2e43 with an
empty home folder (run 051).

## Open items

Each open item is a row of `tb/pending`, with its reason and figure. These are the main ones.

- `make signoff-releases` now holds release 3.0 as well, in a fifth lane, with the five lanes three at a time; that lane passed alone from a clean checkout (run 049, 64 minutes), but the whole target has not been run in that form, so its time and peak memory are not measured.
- The sign-off's power run reads the SRAMs' enables as independent, a fault of the tool that version 1.6d repeats: it counts 3.39 mW of SRAM power in a release 3.0 or 3.1 partition where the counted accesses give 7.25 mW (4.24 against 7.18 mW in release 2.1), so the sign-off's power figures of the table are low by about 3.9 mW a partition (runs 047, 043 and 034).
- Release 3.1 clocks every spare flop in function, since its ECO opened the spares' clock gate: 0.656 mW a partition and 3.18 mW in the chip, against an estimate of 0.2 mW a partition (run 047).
- Release 3.1's top keeps its farthest register 281.6 um from a complete free cluster, 18.4 um inside the rule for a further ECO (run 047).
- Release 1.0's early run of the top in CI has no Liberty view of the partition, so the sign-off leaves out the top's unconstrained endpoints and unclocked registers there; the early runs of releases 3.0 and 3.1's tops judge them.
- Neither level holds metal fill, so the chip's fill must add it inside the outline.
- `make signoff-releases` ended FAIL in run 045 on one check that the sign-off command could not start ("Text file busy" on its own mutant bench script, a fault of the tool under load); the check passed when run again, alone in run 047 too, and so did the whole target (run 046).
- `make signoff` and `make signoff-releases` cannot run side by side on a machine of 47 GB: the out-of-memory killer ended four sign-off processes when they did (run 044).
- The sign-off's `rtl` check of the three-tap partition rests 756 to 758 of about 9,800 compare points on random cycles, in the term's products, and passes; `equiv` proves the netlists (runs 043 and 047).
- Three mutants of release 3.1, two of release 3.0 and four of releases 1.0 to 2.1 survive because no input can show them (`tb/pending`, `tb_taps3/README.rst`, `tb/README.rst`).
- The sign-off runs twelve of release 3.1's bench runs; the second resets seed and the burst replay run in `make r31-test` and CI.
- Release 3.0's and 3.1's testbenches never move `rst_n` into a clock edge's setup window or have a write in flight at a partition reset, run four-state only at seeds 1 to 3, and reach about 200 of the 240 address pairs with distinct own and sibling segments at a seed; release 3.1's reaches segment 15 at full scale only in random traffic.
- The partition's `rb_valid` output is read by nothing at the top.
- Clock trees, repair buffers, ties, diodes and spares take the placed cells over the 82,000 planned for the two-tap design.
- Release 2.0's partition keeps +0.370 to +0.443 ns at 6.510 ns, so a faster grade needs RTL changes (run 029).
- The flat timing reads 0.114 ns less setup slack than sign-off at the top's bus outputs (releases 1.2 and 1.3).
- A bounded formal comparison of release 2.1's term pipeline with release 1.3's did not finish; the term bench and the lockstep benches stand in.
