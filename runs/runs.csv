run,date,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,2026-12-23,dpd_path,synthesis,feac104,,,,,,432332,18937 cells with 2624 flops and 2 SRAMs; outline 1250 x 721.98 um at 53%
002,2026-12-23,dpd_path,placement,feac104,0.924,0.000,-0.697,,,487466,SRAM outputs held to 64 fF with read-data registers at the pins; ideal clocks; not routed
003,2026-12-23,dpd_path,placement,feac104,0.750,0.000,-0.695,,,488481,port registers and scan chain ends at the pins; mode func WNS 0.797; hold misses all at SRAM inputs before CTS
004,2026-12-23,dpd_path,global placement (CI leg),feac104,0.750,0.000,-0.695,,,488481,make ci-path in 37 s; every check seen to fail on a spoiled input
005,2026-12-23,dpd_top,global route (empty floorplan),85e5bb1,,,,0,,,R6: 130 nets in each 39.76 um channel on 82 + 82 tracks; no overflow; tightest gcell 113% of detailed-routing fill
006,2026-12-23,dpd_top,placement,85e5bb1,0.625,0.000,0.045,0,,247185,top in the spine with partitions as abstracts; partition pins timed by the 50% budget; ideal clocks; mode func WNS 0.962
007,2026-12-23,both,testbench,6fa1211,,,,,,,8 runs pass; throughput 100%, latency 26, load 1024, bus latency 2, bus throughput 100%; mutants and coverage pass with 7 survivors
008,2026-12-23,both,mutants,9fb43ad,,,,,,,partition testbench catches 3 survivors; 4 unreachable survivors listed with reasons
009,2026-12-23,dpd_path,route (flow),3d66081,0.866,0.000,0.094,0,0,502620,tree through 72 clock gates with 590 buffers; SRAM clocks ahead of their read-data registers; 4 gcell edges 1 track over the cut capacity with free tracks; 0 antenna violations; flow extraction at nominal RC
010,2026-12-23,dpd_path,sign-off,3d66081,0.787,0.000,0.110,,0,502620,SIGNOFF PASS in both modes at three corners; 22023 placed cells; rows 71.2% full with SRAMs; SRAM input hold over 0.113 at fast; first run failed on an unlisted unread test_mode
011,2026-12-24,dpd_top,route (flow),3d66081,2.042,0.000,0.059,0,0,266263,tree of 920 cells from the west pin to a root near the die centre; partition registers 0.08 ns ahead of the top's mean at slow; 0 overflow with no layer cut; 1228 pin diodes; 0 antenna violations; flow extraction at nominal RC
012,2026-12-24,dpd_top,sign-off,3d66081,2.029,0.000,0.037,,0,268865,SIGNOFF PASS in both modes at three corners on the frozen partition outline; power 112.5 mW; IR drop 0.18%; earlier runs failed on gate-level readback (fixed in the RTL) and on a partition GDS with no run of its own
013,2026-12-24,both,sign-off (frozen outline),eedee3f,0.476,0.000,0.037,0,0,,SIGNOFF PASS at both levels; flat func slow setup +0.586 and fast hold +0.038 in all four contexts; own checks pass; utilization 52.8%
014,2026-12-24,both,make signoff (clean build),f0931e3,0.476,0.000,0.037,0,0,,make signoff PASS in 19.5 min: both levels SIGNOFF PASS with record; flat timing, own checks and hand-off views pass
015,2026-12-24,both,sign-off (second budget set),2b998fb,0.725,0.000,0.032,0,0,,both levels SIGNOFF PASS closed to the second budget set; flat func slow setup +0.725 and fast hold +0.032 in all four contexts; own checks pass
016,2026-12-24,both,make signoff (second budget set),b6cd0b2,0.725,0.000,0.032,0,0,,make signoff PASS in 18 min from an empty build folder; both levels SIGNOFF PASS with record; flat timing, own checks and hand-off views pass
017,2026-12-24,both,make signoff (shared route sequence),c2070ec,0.725,0.000,0.032,0,0,,make signoff PASS in 19.9 min; layouts byte-identical to run 016; top GDS now without timestamps
018,2026-12-24,both,make signoff (closure for hand-off),763dc6a,0.643,0.000,0.043,0,0,,make signoff PASS in 39 min from an empty build folder; both levels SIGNOFF PASS with goals; strict antenna 0 markers; density no window over a maximum; IR at feed points 0.065% / 0.467%; constant nets without repeaters; flat func slow setup +0.643 and fast hold +0.043
019,2026-12-24,both,release 1.0 (make signoff from a clean checkout),3c064c7,0.643,0.000,0.043,0,0,,make signoff PASS in 41.5 min; layouts byte-identical to run 018; signoff --release PASS at both levels; CI passed in 391 s
020,2026-12-24,both,release 1.1 ECO on the release 1.0 databases,27e6c75,0.643,0.000,0.043,0,0,357974,partition ECO 30 cells added 2 swept 0 moved 150 nets rerouted; dpd_path_eco SIGNOFF PASS; dpd_top_eco all checks pass but frozen and its goals (open: sign-off refuses a byte-identical start); flat func slow setup +0.643 and fast hold +0.043; strict antenna 0 markers; density no window over a maximum
021,2026-12-24,both,release 1.1 (make signoff from a clean checkout),7c2c6f7,0.643,0.000,0.043,0,0,357974,make signoff in 77.7 min; all four configurations run: three SIGNOFF PASS and dpd_top_eco OPEN on frozen and its goals (tool); layouts of release 1.0 byte-identical to run 019 and of release 1.1 to run 020; CI passed in 435 s
022,2026-12-24,both,release 1.1 with the top's configuration corrected (make signoff from a clean checkout),312dfae,0.643,0.000,0.043,0,0,357974,make signoff PASS in 89.8 min; all four configurations SIGNOFF PASS; dpd_top_eco without a frozen table as the top has no ECO; layouts of both releases byte-identical to run 021
023,2026-12-24,both,release 1.2 with spare cells (first build),676e7da,0.782,0.000,0.027,0,0,365431,dpd_path_1_2 and dpd_top_1_2 SIGNOFF PASS (--record); spares 312 (1.41%) and 182 (1.87%); register to cluster at most 127.7 and 167.5 um; partition setup +0.598 hold +0.106; top setup +1.820 hold +0.038; utilization 53.3%; strict antenna and density pass
024,2026-12-24,both,releases 1.0 and 1.1 (make signoff-releases from a clean checkout),676e7da,0.643,0.000,0.043,0,0,357974,make signoff-releases PASS in 93.3 min beside run 025; dpd_path dpd_top dpd_path_eco dpd_top_eco SIGNOFF PASS; layouts of both releases byte-identical to run 022
025,2026-12-24,both,release 1.2 (make signoff from a clean checkout),676e7da,0.782,0.000,0.027,0,0,365431,make signoff PASS in 50.4 min; dpd_path_1_2 and dpd_top_1_2 SIGNOFF PASS; spare check PASS 1.41% / 1.87% at 127.7 / 167.5 um; layouts byte-identical to run 023; both configurations also PASS with --release; CI passed in 955 s
026,2026-12-24,both,release 1.3 status flags as a metal-only ECO (make signoff from a clean checkout),56e4f54,0.782,0.000,0.027,0,0,365431,make signoff PASS in 58.4 min; dpd_path_1_3 and dpd_top_1_3 SIGNOFF PASS with frozen 0 cells added/removed/resized/moved and 26/22 nets rerouted; partition setup +0.464 hold +0.106; top setup +1.700 hold +0.038; 10 spares in use at each level; free-cluster reach 272.2/294.4 um; release 1.2 layouts byte-identical to run 027's; CI passed in 1405 s
027,2026-12-24,both,releases 1.0 1.1 and 1.2 (make signoff-releases from a clean checkout),56e4f54,0.643,0.000,0.043,0,0,357974,make signoff-releases PASS in 100.6 min beside run 026; dpd_path dpd_top dpd_path_eco dpd_top_eco dpd_path_1_2 dpd_top_1_2 SIGNOFF PASS; sign-off figures equal their recorded rows except dpd_top's stale rows (recorded again); earlier builds gone so no byte comparison with runs 022 to 025
028,2026-12-25,both,release 1.3 timed at 6.510 ns by path class (make r20-picture),61e24cc,-0.227,,0.027,,,365431,flat: only the partition datapath fails (CORDIC -0.192 phase vector -0.227 quantizer -0.201 term multiply -0.161 term rotation -0.227 tap sum -0.167); reset -0.496 alone under the half-period budget and +0.616 flat; top alone +0.690; third budget set derived from these runs
029,2026-12-25,both,release 2.0 layouts at 6.510 ns and sign-off with --record (working build),9153760,0.370,0.000,0.062,0,0,369432,dpd_path_2_0 and dpd_top_2_0 SIGNOFF PASS; partition setup +0.370 hold +0.093; top setup +0.879 hold +0.062; flat +0.378 / +0.073; partitions' clock 0.155 ns early mended by a buf_8 at each clock pin; nine spare columns 2.35% mended by one gap cluster (1.94%); utilization 53.8%; 27.52 / 132.75 mW
030,2026-12-25,both,release 2.0 (make signoff from a clean checkout),baa706d,0.370,0.000,0.062,0,0,369432,make signoff PASS in 54.3 min; dpd_path_2_0 and dpd_top_2_0 SIGNOFF PASS with record checks; flat func +0.378 / +0.073 in four contexts; decks own checks spares and hand-off PASS; layouts byte-identical to run 029
031,2026-12-25,both,releases 1.0 to 1.3 (make signoff-releases from a clean checkout),9153760,0.643,0.000,0.043,0,0,357974,make signoff-releases PASS in 106.2 min beside run 030; all eight configurations SIGNOFF PASS; 28 final files of releases 1.0 to 1.3 equal to run 026's SHA-256 checksums
032,2026-12-25,both,release 2.0's workload power by group unit clock network and SRAM access (make power-picture on run 030),57d4882,0.370,0.000,0.062,,,369432,partition 27.52 mW: registers 12.34 clock 4.51 logic 6.44 SRAMs 4.24; top's own cells 22.68 mW; decoder shift lines 10 x 108 and 7 x 128 bits; SRAM address repeats 1.0 to 1.4% of reads; counted SRAM accesses about 7.2 mW against the sign-off's 4.24
033,2026-12-25,both,release 2.1 clock-tree trials on release 2.0's placement and first layout (working build),1e0edb4,0.194,0.000,0.100,0,0,371330,buf_2 leaves -0.79 mW of clock at slow with more slack; top keeps release 2.0's tree; first layout 25.37 mW FAIL goals and constrained (spare gate's enable tied low left 32 scan inputs unclocked); top's own cells 16.69 mW
034,2026-12-25,both,release 2.1 layouts and sign-off with --record (working build),c6b246a,0.317,0.000,0.039,0,0,356686,dpd_path_2_1 and dpd_top_2_1 SIGNOFF PASS; 24.00 / 112.71 mW (goals 24.77 / 119.48); spares' gate renamed out of the spare_ prefix; two buffers at each partition clock pin for arrival +12 to +51 ps slow and -48 to -14 ps fast; flat +0.316 / +0.018; lockstep 40 of 40
035,2026-12-25,both,release 2.1 (make signoff from a clean checkout),c6b246a,0.317,0.000,0.039,0,0,356686,make signoff PASS in 74 min beside run 036 and CI; dpd_path_2_1 and dpd_top_2_1 SIGNOFF PASS; 24.00 / 112.71 mW; flat +0.316 / +0.018 in four contexts; decks own checks spares lockstep power picture and hand-off PASS; layouts byte-identical to run 034
036,2026-12-25,both,releases 1.0 to 2.0 (make signoff-releases from a clean checkout),c6b246a,0.370,0.000,0.043,0,0,369432,make signoff-releases PASS in 108 min beside run 035; all ten configurations SIGNOFF PASS; the 36 final files of releases 1.0 to 2.0 equal the checksums of runs 026 and 030
037,2026-12-25,both,release 3.0 synthesis and placement (working build),5fa58c1,0.441,0.000,-0.704,0,,650506,partition 25663 synthesized and 28638 placed cells and 3 SRAMs at 55.1%; outline 1375.68 x 869.40 and die 2852.16 x 2196.18 (1.30:1); top WNS +0.909 after the ring read was registered (+0.139 before); empty top floorplan routes both channels without overflow; tap-2 SRAM at the east end missed by 1.066 ns
038,2026-12-25,both,release 3.0 first pass to GDS and sign-off on the first outline (working build),d23d15b,0.497,0.000,0.055,0,0,455240,dpd_path_3_0 28 checks PASS and record FAIL; dpd_top_3_0 29 PASS with record and levels FAIL; flat +0.496 / +0.069 in four contexts on the first set; arrival +103 to +117 ps slow; 21.49 / 103.38 mW; IR 0.044% / 0.449%; utilization 56.5% over the target; second budget set derived
039,2026-12-25,both,release 3.0 RTL freeze and fixed outline with sign-off --record (working build),4ded435,0.343,0.000,0.053,0,0,456316,dpd_path_3_0 and dpd_top_3_0 SIGNOFF PASS on the first budget set; partition 1416.96 x 903.42 (1280110 um2) at 52.9% and die 2934.72 x 2256.66 (6622665 um2); flat +0.378 / +0.053 in four contexts; arrival +35 to +43 ps slow; 21.52 / 103.35 mW; IR 0.064% / 0.516%; own checks decks and port load PASS
040,2026-12-25,both,release 3.0 layouts from a clean checkout (make r30-layout),af03600,0.343,0.000,0.053,0,0,456316,synthesis placement routing GDS and views of both levels byte-identical to run 039's working build
041,2026-12-25,both,releases 1.0 to 2.1 layouts from a clean checkout (no sign-off),63bd18d,,,,,,,all 36 final files of releases 1.0 to 2.0 equal flow/release_checksums.sha256 and the eight of release 2.1 equal run 035's after release 3.0's changes to the shared flow scripts
042,2026-12-25,both,release 3.0 on the second budget set at the fixed outline (trial in a scratch build),77c8dd9,0.370,0.000,0.040,0,0,,tree step passes with every SRAM clock ahead of its read-data registers; sign-off slack and electrical groups PASS at both levels; flat +0.498 / +0.040 in four contexts; arrival +72 to +89 ps slow; whole sign-off not run
043,2026-12-25,both,release 3.0 closed on the second budget set with sign-off --record (working build),dc83435,0.370,0.000,0.040,0,0,455240,dpd_path_3_0 and dpd_top_3_0 SIGNOFF PASS with the locked die-area goals; layouts byte-identical to run 042; flat +0.498 / +0.040 in four contexts; arrival +72 to +88 ps slow; 21.60 / 103.60 mW (about 25.5 / 119.0 with counted SRAM accesses); IR 0.052% / 0.456%; own checks decks port load and hand-off PASS
044,2026-12-25,both,release 3.0 (make signoff from a clean checkout),b9257da,0.370,0.000,0.040,0,0,455240,make signoff PASS in 69 min; dpd_path_3_0 and dpd_top_3_0 SIGNOFF PASS; layouts and every sign-off figure equal to run 043; flat +0.498 / +0.040 in four contexts; decks own checks port load power picture and hand-off PASS; a first attempt beside make signoff-releases lost four sign-off processes to the out-of-memory killer
045,2026-12-25,both,releases 1.0 to 2.1 (make signoff-releases from a clean checkout),b9257da,,,,,,,make signoff-releases FAIL in 98 min on one check: the mutant check of release 1.0's top could not start a bench script (Text file busy) and passed when run again on that build; the eleven other configurations SIGNOFF PASS; all 44 final files equal flow/release_checksums.sha256
046,2026-12-25,both,releases 1.0 to 2.1 (make signoff-releases from a clean checkout again),b9257da,,,,,,,make signoff-releases PASS in 86 min alone; all twelve configurations SIGNOFF PASS; all 44 final files equal flow/release_checksums.sha256
047,2026-12-25,both,release 3.1 as a metal-only ECO on release 3.0 with sign-off --record (working build),041a973,0.445,0.000,0.040,0,0,455240,dpd_path_3_1 and dpd_top_3_1 SIGNOFF PASS; frozen: no cell added removed resized or moved and 24 / 17 nets rerouted; one spare cluster a level; flat +0.502 / +0.040 in four contexts; arrival +73 to +89 ps slow; 22.25 / 106.78 mW with the spares' clock gate opened; decks own checks spare check in use port load r31-test four-state runs and cross-runs PASS
048,2026-12-25,both,release 3.1 (make signoff from a clean checkout),67b09b8,0.445,0.000,0.040,0,0,455240,make signoff PASS in 67 min; dpd_path_3_1 and dpd_top_3_1 SIGNOFF PASS; release 3.0 final files equal run 044 checksums; release 3.1 patches layouts views and every sign-off figure equal to run 047; flat +0.502 / +0.040 in four contexts; decks own checks spare check in use port load cross-runs power tables and hand-off PASS; CI beside it passed in 1058 s
049,2026-12-25,both,release 3.0 lane of make signoff-releases alone (make signoff-release-3.0 from a clean checkout),0194095,0.370,0.000,0.040,0,0,455240,PASS in 64 min; dpd_path_3_0 and dpd_top_3_0 SIGNOFF PASS with run 043 figures; eight final files equal run 044 checksums; decks flat port load own checks power picture and hand-off in build/handoff_release_3_0 PASS; the whole make signoff-releases not run
050,2026-12-26,both,release 3.1 (make signoff from a clean checkout beside CI runs),33b81ea,0.445,0.000,0.040,0,0,455240,make signoff PASS in 154 min with CI runs and trials beside it; dpd_path_3_1 and dpd_top_3_1 SIGNOFF PASS with run 047 figures; release 3.0 final files equal run 044 checksums; flat +0.502 / +0.040; SRAM power 3.394 mW as before
051,2026-12-26,both,CI with early runs of the three-tap tops and release 3.1 (clean checkouts alone),62d2e43,,,,,,,CI PASS in 1088 s alone; early runs of dpd_top_3_0 dpd_path_3_1 dpd_top_3_1 pass every check (SIGNOFF PARTIAL); 1676 s before bench models at -O1 four lanes and leaving releases 1.0 to 2.1 mutant checks to make signoff-releases
052,2026-12-26,both,release 3.1 (make signoff from a clean checkout; stopped in its decks at landing),6d26850,0.445,0.000,0.040,0,0,455240,dpd_path_3_1 and dpd_top_3_1 SIGNOFF PASS with run 047 figures; release 3.1 final files and views byte-identical to run 050 and release 3.0 final files equal run 044 checksums; decks flat port load own checks cross-runs power tables and hand-off not completed (passed on the same files in run 050)
