051: CI with the early runs of the three-tap tops and of release 3.1
====================================================================

CI gained the sign-off's early run of release 3.0's placed top (``make
r30-early-top``) and of release 3.1's synthesized partition and top (``make
r31-early-path``, ``make r31-early-top``). Without a Liberty view of the
partition, the early run of a top leaves out the top's unconstrained
endpoints, unclocked registers and generated clocks (12 constrained items
instead of 19), so the tops' runs read views of release 3.0's placed
partition, written by ``make r30-placed-views``. Every early check passes:

.. code-block:: text

   dpd_top_3_0 (3_place.def):  lock 2/2, exceptions 3/3, constrained 19/19, sdc 20/20; SIGNOFF PARTIAL
   dpd_path_3_1 (synthesis):   lock 2/2, constrained 19/19, exceptions 3/3, sdc 20/20; SIGNOFF PARTIAL
   dpd_top_3_1 (synthesis):    lock 2/2, exceptions 3/3, constrained 19/19, sdc 20/20; SIGNOFF PARTIAL
   figures (dpd_top_3_0): timed_endpoints=20633 exceptions=6 excepted_endpoints=768

SIGNOFF PARTIAL is the best verdict of an early run. The partition's run
notes that its design file names the first budget set as the flow's
constraints (``design-flow-sdc-3-0`` in ``tb/pending``).

CI time
-------

With the new runs, CI took 1,676 s alone, over its aim of 20 minutes. Its
lanes were CPU-bound (a mean load of 14 on 15 cores), and two of them ended
last: release 3.0 and 3.1's testbench scripts in one lane, each of which
compiles four bench models, and release 3.0's placement with the early
runs in another. The top bench model took 335 s to compile at the
simulator's default -Os and 191 s at -O1, with the same run times, so the
script now compiles at -O1. Release 3.1's model, testbench and sign-off
groups then took a fourth lane, and the lanes were evened out. That left
every lane ending between 1,160 and 1,276 s, so the CPU time had to fall:
CI now leaves the mutant checks of the frozen releases 1.0 to 2.1 to ``make
signoff-releases``, which signs each release off whole.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - CI time
     - Lanes ended at
   * - 33b81ea
     - before the early runs, beside run 050
     - 2,234 s
     - not comparable
   * - 59ff81e
     - early runs added, beside run 050's decks
     - 1,807 s
     - not comparable
   * - 59ff81e
     - the same, alone
     - 1,676 s
     - 962, 1,670 and 1,670 s (three lanes)
   * - 9a162e7
     - bench models at -O1, fourth lane for release 3.1
     - 1,316 s
     - about 950, 960, 1,300 and 1,310 s
   * - 1196b8e
     - lanes evened out
     - 1,276 s
     - 1,160 to 1,276 s
   * - 62d2e43
     - mutant checks of releases 1.0 to 2.1 left to make signoff-releases
     - 1,088 s
     - 834, 901, 907 and 1,088 s

Each run started from a clean checkout with an empty home folder and passed.
The release 1.0 top's mutant check, a ``tool:`` row since run 045, passed in
each of the five runs that still held it.

Not run
-------

CI was not run on the commits after 62d2e43, which change documents and
records only.
