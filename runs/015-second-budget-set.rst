015: Both levels closed to the second budget set
================================================

The second budget set (``constraints/dpd_path_budget2.sdc``) was derived once,
from the flat run of run 013 on the layouts closed to the first set: each
port's split moves so that its worst context's setup slack at the slow corner
is shared equally between the levels. Its functional-mode delays run from
3.305 to 4.921 ns on inputs and from 3.345 to 4.806 ns on outputs, against
3.760 ns everywhere in the first set. The partition's synthesis, layout,
timing views and sign-off now read it, and its port limits in
``signoff/dpd_path.toml`` follow it (the smallest delay of each direction and
mode). No instance has constraints of its own.

Both levels were built again from an empty build folder at commit 2b998fb,
signed off with ``--record`` (partition, then top), and timed flat:

.. code-block:: text

   SIGNOFF PASS dpd_path: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing: worst setup slack 0.7249 ns, worst hold slack 0.2521 ns    (func, slow)
   flat timing: worst setup slack 2.8530 ns, worst hold slack 0.0321 ns    (func, fast)
   own checks: all passed

.. list-table::
   :header-rows: 1

   * - Figure
     - First set (run 013)
     - Second set
   * - Partition setup, func, slow (ns)
     - +0.476
     - +0.725
   * - Partition hold, func, fast (ns)
     - +0.093
     - +0.096
   * - Top setup, func, slow (ns)
     - +2.029
     - +1.640
   * - Top hold, func, fast (ns)
     - +0.037
     - +0.037
   * - Flat setup, func, slow, four contexts (ns)
     - +0.586
     - +0.725
   * - Flat hold, func, fast, four contexts (ns)
     - +0.038
     - +0.032
   * - Partition clock arrival against the top's, slow (ps)
     - -93 to -89
     - -26 to +18
   * - Partition placed cells, utilization
     - 21,931, 52.8%
     - 22,086, 52.9%
   * - Static IR drop, partition / top
     - 0.055% / 0.18%
     - 0.063% / 0.28%

The worst path of the partition's own run is, in both sets, the recovery
check from the ``rst_n`` port to an SRAM word register of tap 0. The second
set gives ``rst_n`` an input delay of 3.305 ns in place of 3.760 ns, because
the reset reaches that pin early from the top, so the partition gains
0.25 ns. The worst flat setup path is the same recovery check, from the top's
edge-synchronous reset into ``u_path_b2``, and the worst flat hold path is
the matching removal check into the top's segment exchange.

``doc/budgets_second.rst`` gives the second set against the flat slack of
these layouts, per port and context; ``doc/budgets.rst`` keeps the first set
against the flat slack of run 013.

Flat hold at the fast corner is +0.032 ns after the 0.05 ns hold
uncertainty, which both levels' own runs also apply.
