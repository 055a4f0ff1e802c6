# dpd_path clock tree

source flow/dpd_path/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
open_stage 3_place
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Build the tree through the clock gates
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew {*}[clock_tree_buffer_options]
report_cts -out_file $results/4_cts_tree.rpt

# Re-read the constraints, so that the port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Repair setup, then hold with more room at the SRAM inputs
repair_timing -setup
repair_hold $hold_margin $sram A_CLK $sram_hold_uncertainty

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros R0
global_connect
check_supplies VDD VSS

# Report the tree
estimate_parasitics -placement
puts "clock tree: skew and insertion delay"
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 3
    report_clock_latency -corner $corner -digits 3
}
report_sram_clocks $sram $results/4_cts_sram_clock.rpt

# Report timing at both corners
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $results/4_cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $results/4_cts_hold.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $results/4_cts_hold_slow.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_cts
