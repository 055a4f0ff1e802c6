030: Release 2.0 from a clean checkout
======================================

``make signoff`` ran from an empty build folder in a clean checkout of
commit baa706d, beside ``make signoff-releases`` (run 031) and CI in other
checkouts, and passed in 54.3 minutes. A first attempt at 4ba58d5 stopped
at the partition's sign-off, because nothing made release 2.0's design
files before it (``there is no file build/release_2_0/designs/dpd_path.json``);
baa706d makes them ahead of the partition's layout.

.. code-block:: text

   SIGNOFF PASS dpd_path_2_0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_2_0: 30 passed; not applicable: lock, frozen, rebuilt, faults
   antenna-strict: PASS
   density: PASS
   flat timing: worst setup slack 0.3775 ns, worst hold slack 0.2603 ns     (func, slow)
   flat timing: worst setup slack 1.8152 ns, worst hold slack 0.0733 ns     (func, fast)
   flat timing: worst setup slack 28.8091 ns, worst hold slack 0.2603 ns    (shift, slow)
   flat timing: worst setup slack 30.7265 ns, worst hold slack 0.0733 ns    (shift, fast)
   own checks: all passed
   check_spares: PASS dpd_path: 24 complete clusters, 312 spares (1.37%), farthest register 128.9 um from a cluster
   check_spares: PASS dpd_top: 15 complete clusters, 195 spares (1.94%), farthest register 167.0 um from a cluster
   check_spares selftest: every bad input failed as expected
   handoff: 58 files in build/handoff
   make signoff: PASS

The sign-off record checks compared every figure with the rows that run
029 wrote with ``--record`` and passed (21 and 22 items). The final DEF,
netlist, SPEF and GDS of both levels are byte-identical to run 029's in the
working build:

.. code-block:: text

   c86d6fd88223f0f555c9221df0e050b5cd026a8c4a71f36c520791ce71cc90f2  build/release_2_0/dpd_path/6_final.def
   e8ff094159524d541e1e39844e876571ceb4c29f7c56579871f0812a97d9fe48  build/release_2_0/dpd_path/6_final.v
   86601df1a61ac8e2cf02853fe2a0692e10d1de3cdf48654360e9c8a5903f0081  build/release_2_0/dpd_path/6_final.spef
   7fd0af34d53762ffaef491b1a76ef9ee98ab946bdecd4b4bddc43449eb0b1cb3  build/release_2_0/dpd_path/6_final.gds
   5847aef4ceff45584b1c6ec9ade1c174bb88028d26da3b6dad69c3d7688fefb8  build/release_2_0/dpd_top/6_final.def
   11f63b858d3986bec7439a84e0dfa04cec2ecddc0f7e5e0378aa80dfb78199d0  build/release_2_0/dpd_top/6_final.v
   13f0bb57be4602cfad67199166cb45dd927f6951cc402d4e13dd59bf4ec08e8d  build/release_2_0/dpd_top/6_final.spef
   2828e63bc4e2fdd7ff3c87b8802a0c422a8269dcfb3e67e65557eedde63b3c19  build/release_2_0/dpd_top/6_final.gds

Excerpts of the sign-off reports:

.. code-block:: text

   dpd_path_2_0
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  bench        13 of 13 items passed, 59 s
   PASS  slack        42 of 42 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 132 s
           note: survivor 3 (all): cordic_vector.sv:74: bit 19 of 'x_in + (y_in >>> FIRST)' stuck at 0 ...
   PASS  gatesim      20 of 20 items passed, 248 s
   PASS  ir           2 of 2 items passed, 354 s
   PASS  lvs          10 of 10 items passed, 367 s
   PASS  drc          3 of 3 items passed, 622 s
   PASS  record       21 of 21 items passed, 0 s
   figures: setup_slack_ns=0.37045 hold_slack_ns=0.093164 power_mw=27.517 period_ns=6.51 cell_area_um2=3.6943e+05

   dpd_top_2_0
   PASS  slack        45 of 45 items passed, 62 s
   PASS  gatesim      20 of 20 items passed, 159 s
   PASS  mutants      2 of 2 items passed, 251 s
           note: survivor 17, 24 and 27: header_valid and line_valid never reset, scaled_q[4] inverted
   PASS  drc          3 of 3 items passed, 1216 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: setup_slack_ns=0.87935 hold_slack_ns=0.061865 power_mw=132.75 period_ns=6.51

The mutant survivors are the ones that no input can show (``tb/README.rst``,
Mutants that no test can show), the same as release 1.3's.

The outputs at the chip's load (``make r20-port-load``), worst slack of
each group in ns:

.. code-block:: text

   group      setup at slow, 10 fF / 100 fF     hold at fast, 10 fF / 100 fF
   dac_*      1.269 / 0.843                     0.272 / 0.321
   s_axi_*    1.273 / 0.855                     0.247 / 0.379
   m_axi_*    1.243 / 0.823                     0.181 / 0.313
   scan_out*  2.217 / 1.803                     0.260 / 0.390

The own targets held the partition's utilization at 53.8% and the
partitions' mean clock arrival at -16 to +21 ps from the top's at the slow
corner and +4 to +36 ps at the fast corner, against 130 ps. The lock check
is not applicable in a clean checkout, which has no lock folder beside it;
``signoff run ... --only lock`` of all ten configurations passed in the
working checkout.
