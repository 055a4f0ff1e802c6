042: Release 3.0 on the second budget set, a trial on the fixed outline
=======================================================================

Run 038's trial layout on the second budget set stopped at the flow's SRAM
clock check on the first outline. This trial repeats it on the fixed
outline, in a scratch build folder and with no committed change, to see
whether closure to the second set needs more than the constraint file:
``make BUILD=<scratch> r30-layout r30-flat
R30_SDC=constraints/dpd_path_3_0_budget2.sdc`` at commit 77c8dd9, then
``signoff run --only slack,electrical`` on both levels with copies of the two
configurations that name the scratch layouts and the second set.

The tree step passed, with every SRAM clock ahead of its read-data
registers::

   clock tree: u_memory.g_tap\[0\].u_sram.u_macro fast: SRAM clock 0.659 ns, 48 read-data registers 0.677 to 0.683 ns
   clock tree: u_memory.g_tap\[2\].u_sram.u_macro slow: SRAM clock 1.409 ns, 48 read-data registers 1.537 to 1.542 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - First set (run 039)
     - Second set (this trial)
   * - Partition setup / hold, sign-off slack group
     - +0.343 / +0.099 ns
     - +0.370 / +0.087 ns
   * - Top setup / hold, sign-off slack group
     - +1.305 / +0.053 ns
     - +1.546 / +0.040 ns
   * - Flat func, slow setup / fast hold, four contexts
     - +0.378 / +0.053 ns
     - +0.498 / +0.040 ns
   * - Flat shift, slow setup / fast hold
     - +28.398 / +0.053 ns
     - +28.552 / +0.040 ns
   * - Clock arrival against the top, slow / fast
     - +35..+43 / 0..+8 ps
     - +72..+89 / +9..+24 ps

Both levels route with no router or antenna violation, and the electrical
checks pass. Across partition pins the least setup slack at slow is
+1.687 ns and the least hold at fast +0.203 ns. Closure to the second set
therefore looks to need the constraint file alone. Not run here: the whole
sign-off of either level, the own checks, the decks and the record; the
layouts of run 039 stay the signed-off ones.
