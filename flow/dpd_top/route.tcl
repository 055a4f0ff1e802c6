# dpd_top detailed route

source flow/dpd_top/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/dpd_top/clock_report.tcl
set ::clock_tree_built 1
open_stage 5_1_grt
set_routing_layers -signal $signal_layers

# Route, fill and write the final views
route_and_fill

# Report timing and the tree on the extracted wires
set views [dict create slow $::env(TOP_PARTITION_LIB_SLOW) fast $::env(TOP_PARTITION_LIB_FAST)]
report_clock_groups $results/6_final_clock.rpt $partition $views
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $results/6_final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $results/6_final_hold.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $results/6_final_hold_slow.rpt
foreach corner {slow fast} {
    puts "route: worst slack at $corner, setup then hold"
    report_checks -corner $corner -path_delay max -format slack_only -digits 3
    report_checks -corner $corner -path_delay min -format slack_only -digits 3
}
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
