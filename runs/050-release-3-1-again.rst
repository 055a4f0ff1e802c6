050: Release 3.1 from a clean checkout, again
=============================================

``make signoff`` ran from an empty build folder in a clean checkout of
commit 33b81ea (documents only since run 048) and passed in 154 minutes
(09:35 to 12:09). Two CI runs, three layout and early-run trials and a
compile trial shared the machine with it for most of that time, so its time
is not comparable with run 048's 67 minutes. Release 3.0's eight final
files equal run 044's checksums (``flow/release_checksums.sha256``), and
both sign-off reports give run 047's figures.

.. code-block:: text

   SIGNOFF PASS dpd_path_3_1: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: power_mw=22.251 setup_slack_ns=0.44517 hold_slack_ns=0.087462 ir_drop_pct=0.05275
   SIGNOFF PASS dpd_top_3_1: 31 passed; not applicable: lock, rebuilt, faults
   figures: power_mw=106.78 setup_slack_ns=1.4636 hold_slack_ns=0.039897 ir_drop_pct=0.46425
   antenna-strict: PASS
   density: PASS
   flat timing: worst setup slack 0.5022 ns, worst hold slack 0.2374 ns     (func, slow)
   flat timing: worst setup slack 2.8631 ns, worst hold slack 0.0401 ns     (func, fast)
   flat timing: worst setup slack 28.5733 ns, worst hold slack 0.2374 ns    (shift, slow)
   flat timing: worst setup slack 30.6460 ns, worst hold slack 0.0401 ns    (shift, fast)
   port load: PASS
   own checks: all passed
   check_spares: PASS dpd_path: 24 complete clusters, 23 of them free, 312 spares (1.04%), 9 in use, farthest register 184.3 um from a complete free cluster
   check_spares: PASS dpd_top: 19 complete clusters, 18 of them free, 247 spares (1.30%), 5 in use, farthest register 281.6 um from a complete free cluster
   handoff: 62 files in build/handoff
   make signoff: PASS

The sign-off's power run of the partition counts 3.394 mW for the three
SRAMs (1.13 mW each), the figure of runs 043 and 047, so the row
``sram-power-duties`` stays open with the counted estimate beside it.

Not run
-------

The commits after 33b81ea change CI, the early-run targets, the three-tap
bench script's compile level, the views script (which writes the routed
partition's views byte-identical to this run's, checked on release 3.0's
partition at every corner) and the top configurations of releases 3.0 and
3.1, whose partition paths now come from a variable with the same default.
``make signoff`` was not run again after them, nor ``make
signoff-releases``.
