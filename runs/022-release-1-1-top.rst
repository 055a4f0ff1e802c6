022: Release 1.1 with the top's configuration corrected
=======================================================

Run 021 ended in FAIL on the top's release 1.1 configuration alone, which
had a ``[frozen]`` table on release 1.0's routed top DEF and five goals on
its figures. The sign-off command stops that check with "frozen.start is the
final layout itself", because the top's release 1.1 DEF is release 1.0's,
byte for byte. Run 021 listed the check and the goals in ``signoff/pending``
as a fault of the command. They were not one: the frozen check compares the
final layout of a fix or an ECO with its start, and release 1.1 makes no ECO
at the top, so there is nothing to compare. The table and the goals were set
up in error.

Commit 312dfae takes the ``[frozen]`` table and the goals out of
``signoff/dpd_top_eco.toml``, with a comment that the top is release 1.0's
layout reused unchanged, and empties ``signoff/pending``. The configuration
still includes the top's locked limits, with the die-area and testbench
goals, and takes release 1.1's partition views and GDS. ``make
r11-top-unchanged`` stays as the flow's record that the top's DEF, netlist
and parasitics are release 1.0's. No design, flow or layout file changed.

On run 020's build the corrected configuration gave:

.. code-block:: text

   SIGNOFF PASS dpd_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` then ran from an empty build folder in a clean checkout of
commit 312dfae (the target is now ``make signoff-releases``):

.. code-block:: text

   SIGNOFF PASS dpd_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dpd_path_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco: 31 passed; not applicable: frozen, rebuilt, faults
   r11-top-unchanged: PASS, the top's DEF, netlist and parasitics are release 1.0's
   r11-cross-new-bench: testbench FAILED in 67 of 100 runs, every mismatch a lane with 8000 where 8001 is expected
   r11-cross-old-bench: testbench FAILED in 56 of 89 runs, every mismatch a lane with 8001 where 8000 is expected
   handoff: 58 files in build/handoff
   handoff: 58 files in build/handoff_release_1_0
   make signoff: PASS

It took 89.8 minutes, beside other runs on the same machine. All four
configurations gave SIGNOFF PASS, and the strict antenna and density decks,
the flat timing in all four runs, the outputs' timing at 10 and 100 fF, the
own checks and both testbench cross-runs passed for both releases, as in run
021 (release 1.1: func setup at slow +0.643 ns, hold at fast +0.043 ns). The
final DEF, netlist, SPEF and GDS of both levels of both releases are
byte-identical to run 021's.

Release 1.1's sign-off therefore stands at commit 312dfae.

The corrected configuration was also run once more with ``--record`` on run
020's build (SIGNOFF PASS, 30 passed, ``record`` not applicable). Its rows in
``runs/signoff.csv`` came out unchanged, since its figures are those of the
earlier record.
