008: Better tests for the mutant survivors
==========================================

The seven survivors of run 007 were each worked through against the RTL and
the interface specification. Three could be shown at the partition's own
ports, and a partition-level testbench (``tb/dpd_path_tb.sv``, an extra bench
of ``signoff/dpd_path.toml``) now catches them. Four can't be shown by any
input that the specification allows, and ``tb/README.rst`` gives the reason
for each.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Now
   * - ``coef_memory.sv:223`` ``rb_valid`` never reset
     - caught by ``dpd_path_tb`` (reset swept over every stage of a read)
   * - ``coef_memory.sv:223`` ``rb_valid`` stuck at 1
     - caught by ``dpd_path_tb``
   * - ``path_input.sv:46`` ``sample_valid`` never reset
     - caught by ``dpd_path_tb`` (a sample offered in every reset cycle)
   * - ``coef_memory.sv:152`` one threshold line valid never reset
     - unreachable: the stages around it are cleared by the same reset,
       which holds across at least one edge
   * - ``config_decoder.sv:199`` one header valid bit never reset
     - unreachable, for the same reason
   * - ``tap_term.sv:98`` ``scaled_q[4]`` inverted
     - unreachable: only bit 7 and above of that product reach the rounded
       term
   * - ``cordic_vector.sv:74`` bit 19 of a vectoring sum stuck at 0
     - unreachable: the sum stays below 2\ :sup:`19` for every input

.. code-block:: text

   signoff run signoff/dpd_path.toml --only lock,design,bench,mutants --out build/signoff/mut_path
   PASS  mutants  (one survivor: cordic_vector.sv:74)
   signoff run signoff/dpd_top.toml --only lock,design,bench,mutants --out build/signoff/mut_top
   PASS  mutants  (survivors: coef_memory.sv:152, config_decoder.sv:199, tap_term.sv:98)
