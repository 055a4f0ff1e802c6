# dpd_top clock tree

source flow/dpd_top/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/dpd_top/clock_report.tcl
open_stage 3_place
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
if {![llength [get_lib_cells -quiet */$partition]]} {
    error "the partition has no timing view, so the tree cannot allow for its insertion delay"
}

# Build the tree from the west pin to the spine's centre
# The tree builder reads each partition's insertion delay from the
# clock_tree_path arcs of its timing view and clocks the partition pins that
# much earlier than the top's registers.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew {*}[clock_tree_buffer_options]
report_cts -out_file $results/4_cts_tree.rpt

# Delay each partition clock pin by one buffer or a short chain
# Where the partition's own tree is short, the builder's balance leaves the
# partitions' registers early against the top's, so each pin gets buffers of
# its own ahead of it, placed at the pin.
if {$partition_clock_buffer ne ""} {
    set units [$block getDefUnits]
    foreach instance [get_cells -filter "ref_name == $partition"] {
        set name [get_full_name $instance]
        lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
        set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins $name/clk] \
            -location $location -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        for {set stage 2} {$stage <= $partition_clock_stages} {incr stage} {
            insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins $name/clk] \
                -location $location -buffer_name ${name}_clock_delay_$stage -net_name ${name}_clock_delay_$stage
        }
    }
    puts "clock tree: $partition_clock_stages $partition_clock_buffer ahead of each partition clock pin"
}

# Re-read the constraints, so that the port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies VDD VSS

# Report the tree by sink group
estimate_parasitics -placement
set views [dict create slow $::env(TOP_PARTITION_LIB_SLOW) fast $::env(TOP_PARTITION_LIB_FAST)]
report_clock_groups $results/4_cts_clock.rpt $partition $views
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 3
    report_clock_latency -corner $corner -include_internal_latency -digits 3
}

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
