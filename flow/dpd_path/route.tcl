# dpd_path detailed route

source flow/dpd_path/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
open_stage 5_1_grt
set_routing_layers -signal $signal_layers

# Route, fill and write the final views
route_and_fill

# Report timing on the extracted wires
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $results/6_final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $results/6_final_hold.rpt
foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
        with_output_to_variable text { report_checks -corner $corner -path_delay $side -format slack_only -digits 3 }
        set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
        set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
        puts "route: $check slack at $corner $worst ns"
    }
}
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
