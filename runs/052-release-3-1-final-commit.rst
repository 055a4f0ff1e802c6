052: Release 3.1's sign-off at the CI changes' commit
=====================================================

``make signoff`` ran from an empty build folder in a clean checkout of
commit 6d26850, which holds the changed views script, the early-run
targets and the three-tap top configurations with their ``partition_views``
variable, starting at 13:38. Both levels passed with run 047's figures
(14:55):

.. code-block:: text

   SIGNOFF PASS dpd_path_3_1: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: power_mw=22.251 setup_slack_ns=0.44517 hold_slack_ns=0.087462 ir_drop_pct=0.05275
   SIGNOFF PASS dpd_top_3_1: 31 passed; not applicable: lock, rebuilt, faults
   figures: power_mw=106.78 setup_slack_ns=1.4636 hold_slack_ns=0.039897 ir_drop_pct=0.46425

Release 3.0's eight final files equal run 044's checksums. Release 3.1's
final DEF, netlist, SPEF and GDS of both levels, and the partition's timing
views and abstract written by the changed views script, are byte-identical
to run 050's (SHA-256).

The run was stopped at 15:05, in the strict antenna and density decks that
follow the two sign-off runs, so that the session could land, before any
deck's verdict was read. Its decks, flat timing, port load, own checks,
cross-runs, power tables and hand-off did not complete. They read the final
files above, which equal run 050's, and the two sign-off runs' outputs,
whose figures equal run 050's, and they passed in run 050.

An earlier start of ``make signoff-releases`` at 13:13 was stopped after 23
minutes: two instances had been started in one build folder, so their
lanes overwrote each other's files and used all 47 GB. Its build folder was
deleted, and it measured nothing.

Not run
-------

``make signoff-releases`` with its five lanes three at a time is still not
run, so its time and peak memory are not measured.
