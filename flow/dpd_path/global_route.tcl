# dpd_path global route

source flow/dpd_path/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
open_stage 4_cts
set_routing_layers -signal $signal_layers

# Cut the capacity of each layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route on the gcell grid, stopping at any overflow
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: timing before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the global routes and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $hold_margin $sram A_CLK $sram_hold_uncertainty
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_repair.rpt

# Protect the long nets with diodes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_supplies VDD VSS
check_antennas

# Report timing at both corners
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $results/5_1_grt_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $results/5_1_grt_hold.rpt
puts "global route: timing after repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_1_grt
