# dpd_path detailed route

source flow/dpd_path/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
open_stage 5_1_grt
set_routing_layers -signal $signal_layers

# Route on the tracks
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $results/5_2_route_drc.rpt -verbose 1

# Count what the router and the antenna check leave
set report [open $results/5_2_route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "route: $markers router violations"
puts "route: [check_antennas -report_file $results/5_2_route_antenna.rpt] antenna violations"

# Fill the gaps in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies VDD VSS

# Write the final views before extraction
save_stage 6_final
write_verilog $results/6_final.v

# Report timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $results/6_final.spef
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
