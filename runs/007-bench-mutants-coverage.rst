007: First testbench, mutant and coverage runs
==============================================

The testbench's eight runs were run by the sign-off command on the RTL at
commit 6fa1211, for both levels:

.. code-block:: text

   signoff run signoff/dpd_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top
   signoff run signoff/dpd_path.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_path
   signoff run signoff/dpd_top.toml --only coverage --out build/signoff/cov_top

Every group passed. The figures that the goals read came from the workload
run, and the bus figures from the bus runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``bench_path_throughput_pct``
     - at least 100
     - 100
   * - ``bench_sample_latency_cycles``
     - at most 29
     - 26
   * - ``bench_coef_load_cycles``
     - at most 1,199
     - 1,024
   * - ``bench_bus_latency_cycles``
     - at most 3
     - 2
   * - ``bench_bus_throughput_pct``
     - at least 100
     - 100

.. code-block:: text

   PASS  bench        11 of 11 items passed, 13 s
   PASS  mutants      2 of 2 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 15 s

The mutant check passed at both levels but left survivors, which need better
tests:

.. code-block:: text

   survivor 8 (all): rtl/coef_memory.sv:152: u_path_b1.u_memory.g_threshold_line[12].line_valid is never reset
   survivor 17 (all): rtl/config_decoder.sv:199: u_config_decoder.header_valid is never reset
   survivor 26 (all): rtl/tap_term.sv:98: u_path_a1.g_term[0].u_term.scaled_q[4] inverted
   survivor 3 (all): rtl/cordic_vector.sv:74: bit 19 of 'x_in + (y_in >>> FIRST)' stuck at 0
   survivor 21 (all): rtl/coef_memory.sv:223: u_memory.rb_valid is never reset
   survivor 97 (control): rtl/path_input.sv:46: u_input.sample_valid is never reset
   survivor 101 (control): rtl/coef_memory.sv:223: u_memory.rb_valid stuck at 1

The whole design counts 4 x 18,937 partition cells and 4,540 top cells at
first synthesis, 80,288 in all, against the 82,000 that the requirements
plan.
