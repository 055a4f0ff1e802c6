034: Release 2.1, layouts and sign-off in the working build
============================================================

The second layout of both levels added the term's new schedule to run 033's
fixes, with the spare gate's enable taken from the inverted reset. The
partition signed off at once. Three more layouts followed, each for a cause
found on the one before, and the last of each level is the release's, at
commit c6b246a.

- The spares' gate and inverter were named ``spare_clock_gate`` and
  ``spare_clock_reset``, under the clusters' ``spare_`` prefix, so the spare
  check failed on both levels ("names no cluster"). They were renamed and
  both levels laid out again. The layouts differ only in those names, and
  the partition's figures repeated exactly.
- Flat timing then read the partitions' mean clock arrival 86 to 123 ps early
  against the top's at the slow corner and 86 to 118 ps early at the fast
  corner, inside the 130 ps window but far from release 2.0's -16 to +36 ps,
  and a flat hold slack of -0.031 ns on the bus inputs into the east slice,
  whose budgets count from the whole chip's mean arrival. The partition's
  tree is 0.31 ns longer with the small leaves (1.518 against 1.206 ns of
  mean latency), and the top's tree is deeper behind the rings' gates. A
  second ``sg13g2_buf_8`` at each partition clock pin brought the partitions
  to +12 to +51 ps at the slow corner and -48 to -14 ps at the fast corner,
  and the flat hold to +0.018 ns.

Sign-off of the final layouts, with ``--record`` for the new configurations:

.. code-block:: text

   SIGNOFF PASS dpd_path_2_1: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: power_mw=24.004 period_ns=6.51 setup_slack_ns=0.31735 hold_slack_ns=0.085013
   SIGNOFF PASS dpd_top_2_1: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: power_mw=112.71 setup_slack_ns=1.0792 hold_slack_ns=0.0393
   flat timing: worst setup slack 0.3164 ns, worst hold slack 0.2007 ns     (func, slow)
   flat timing: worst setup slack 1.9137 ns, worst hold slack 0.0177 ns     (func, fast)
   antenna-strict: PASS           density: PASS           own checks: all passed
   check_spares: PASS dpd_path: 24 complete clusters, 312 spares (1.35%), farthest register 129.6 um from a cluster
   check_spares: PASS dpd_top: 15 complete clusters, 195 spares (1.51%), farthest register 198.9 um from a cluster
   lockstep of release 2.1 against release 1.3: 40 passed, 0 failed

The partition's worst setup path is now the term's join of the rotated
halves (+0.354 ns at the router's last report), where release 2.0's was the
rotation's partial products. The top's spare share fell to 1.51% because
the rings' read selects add 2,900 cells, and its farthest register stands
198.9 um from a cluster, against 167.0 um in release 2.0, inside the rule's
200 um.

Power before and after
----------------------

The tables of both releases come from ``make power-picture`` on run 030 and
``make r21-power-picture`` on this run (``runs/032-power-tables.rst``,
``runs/034-power-tables.rst``). Power is in mW at the typical corner.

.. code-block:: text

   group             partition 2.0   2.1     top 2.0   2.1
   total             27.517          24.004  132.751   112.705
   less macros       23.280          19.767   22.683    16.688
   clock              4.505           2.937    5.781     3.265
   sequential        12.339          10.241   14.423    10.298
   combinational      6.436           6.590    2.480     3.125
   macro              4.237           4.237  110.068    96.017
   leakage (uW)       5.0             4.8      3.3       3.6
   energy (nJ)      762.4           665.1   3678.1    3122.7

Each change's saving by unit, with its cost in cells, registers and slack:

.. code-block:: text

   change                       unit                        mW 2.0 -> 2.1     cells          registers
   term schedule                term multiply and rotation   9.783 -> 8.533   12290 -> 11964  1036 -> 790
                                tap sum                      0.638 -> 0.755     646 -> 738      80 -> 101
   rings                        tap delay                    1.683 -> 1.182     397 -> 719     301 -> 344
                                input stage and decoder     11.384 -> 8.396    3584 -> 5257   2592 -> 2616
   gated output alignment       output alignment             3.370 -> 3.200     601 -> 1424    260 -> 260
   small leaves, spare gate     partition clock tree         4.246 -> 2.680     646 -> 730
                                partition spare cells        0.337 -> 0.020
   rings' gates, spare gate     top clock tree               5.644 -> 3.135     952 -> 1225
                                top spare cells              0.204 -> 0.001

The partition's setup slack went from +0.370 to +0.317 ns at sign-off and
its hold from +0.093 to +0.085 ns; the top's setup from +0.879 to +1.079 ns
and its hold from +0.062 to +0.039 ns. The partition's cell area fell from
369,432 to 356,686 um2, and the top's cells rose from 10,053 to 12,950.

What was not run here: the metal-only ECO on release 2.1 (only a trial
patch, ``scripts/spare_eco.py`` on a register added for the purpose, which
mapped onto 7 spares), and the top's clock network table was written by the
power picture after its fix for inverter trees (57d4882).
