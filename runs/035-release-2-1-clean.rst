035: Release 2.1 from a clean checkout
======================================

``make signoff`` ran from an empty build folder in a clean checkout of
commit c6b246a, beside ``make signoff-releases`` (run 036), CI and a unit
bench in other checkouts, and passed in 74 minutes. Its final DEF, netlist,
SPEF and GDS of both levels are byte-identical to run 034's in the working
build, so every figure of run 034 stands.

.. code-block:: text

   SIGNOFF PASS dpd_path_2_1: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: power_mw=24.004 setup_slack_ns=0.31735 hold_slack_ns=0.085013
   SIGNOFF PASS dpd_top_2_1: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures: power_mw=112.71 setup_slack_ns=1.0792 hold_slack_ns=0.039334
   antenna-strict: PASS
   density: PASS
   flat timing: worst setup slack 0.3164 ns, worst hold slack 0.2007 ns     (func, slow)
   flat timing: worst setup slack 1.9137 ns, worst hold slack 0.0177 ns     (func, fast)
   flat timing: worst setup slack 28.7686 ns, worst hold slack 0.2007 ns    (shift, slow)
   flat timing: worst setup slack 30.6904 ns, worst hold slack 0.0177 ns    (shift, fast)
   check_scan: PASS            check_reset: PASS            constant nets: PASS      (each level)
   check_targets: 20 targets, 0 missed or missing
   check_spares: PASS dpd_path: 24 complete clusters, 312 spares (1.35%), farthest register 129.6 um from a cluster
   check_spares: PASS dpd_top: 15 complete clusters, 195 spares (1.51%), farthest register 198.9 um from a cluster
   check_spares selftest: every bad input failed as expected
   lockstep of release 2.1 against release 1.3: 40 passed, 0 failed
   lockstep selftest: the port check failed on a renamed output as it must
   lockstep selftest on release 2.1: 4 passed, 0 failed
   power-picture-selftest: 5 spoiled inputs failed as expected
   handoff: 58 files in build/handoff
   make signoff: PASS

The own targets held the partitions' mean clock arrival to +12 to +51 ps
from the top's at the slow corner and -48 to -14 ps at the fast corner,
against 130 ps. The lock check is not applicable in a clean checkout, which
has no lock folder beside it; ``signoff lock`` passed in the working
checkout. The sign-off's ``rtl`` check notes that 516 of 7,896 compare points
of the partition rest on 20,000 random cycles (440 of 8,445 in release 2.0),
all in the term's products, and passes. The power picture that this run
wrote predates the fix for inverter trees (57d4882), so its top clock network
table reads no root buffers; ``runs/034-power-tables.rst`` holds the fixed
one.

Layout checksums
----------------

``sha256sum`` of release 2.1's final files in run 035's build folder:

.. code-block:: text

   3d19152cfc2969db140606d401f4a21294b64d5921a4bab4068a0db5165e70a0  build/release_2_1/dpd_path/6_final.def
   09b9a70f2cb6beb2a28bae104f92e026204889be93d57feeddbcfc0a3d5c4ad0  build/release_2_1/dpd_path/6_final.v
   beff0209ec18f422e3701a84f3780545a58cb0acb4067af28c93afaffce48686  build/release_2_1/dpd_path/6_final.spef
   11695e763603c25c04b7ba5557f99662cb7f035cf2d8815bab56ddc76685cc10  build/release_2_1/dpd_path/6_final.gds
   566255c9217fe961c4d9856dc759ec0dc1e4b2fa7c4a7548b9686b808dac8535  build/release_2_1/dpd_top/6_final.def
   8809c4adc8603a4bba2e315b96eb970e97bb075861e7fc9998deb1643d3f349f  build/release_2_1/dpd_top/6_final.v
   8630dcdde42bebbbdf799a0f7727f871e21a6667e505e7761201dafd5a4c39be  build/release_2_1/dpd_top/6_final.spef
   842beab4a72580e683c01cf121f203bd423d890ed02b8d157788c34b3abcf687  build/release_2_1/dpd_top/6_final.gds
