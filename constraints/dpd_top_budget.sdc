# dpd_top partition budgets for layout

# Time the partition pins by the partition's budget
# The layout flow reads this file after dpd_top.sdc while the partition has no
# timing view. The partition's own constraints give each of its ports half the
# period outside, so the top gets the other half at every pin. The clock and
# the static test pins are left out.
set outside [at_mean_arrival clk]
set budget [expr {0.5 * [get_property [get_clocks clk] period]}]
set partitions [get_cells -filter "ref_name == dpd_path"]
set partition_in {}
foreach pin [get_pins -of_objects $partitions -filter "direction == input"] {
    if {![regexp {/(clk|scan_en|test_mode)$} [get_full_name $pin]]} {
        lappend partition_in $pin
    }
}
set partition_out [get_pins -of_objects $partitions -filter "direction == output"]
set_output_delay {*}$outside -max $budget $partition_in
set_output_delay {*}$outside -min 0.0 $partition_in
set_input_delay {*}$outside -max $budget $partition_out
set_input_delay {*}$outside -min 0.0 $partition_out
