# dpd_top constraints

# Pick the mode
# Sign-off names the mode. The layout flow names none and leaves scan_en and
# test_mode free, so that shift paths get hold repair together with func.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}

# Clock
# The speed grade sets FUNC_PERIOD_NS; without it the clock runs at 133 MHz.
if {$mode eq "shift"} {
  set period 40.0
} elseif {[info exists ::env(FUNC_PERIOD_NS)]} {
  set period $::env(FUNC_PERIOD_NS)
} else {
  set period 7.519
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode eq "func"} {
  # Hold scan shift off in the functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Keep the reset synchronizers in the path in the functional mode
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Hold scan shift on in the shift mode
  set_case_analysis 1 [get_ports scan_en]
  # Take the resets straight from the pins in the shift mode
  set_case_analysis 1 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample input from the crest-factor reducer
set sample_in [get_ports {cfr_valid cfr_config cfr_data[*]}]
set_input_delay {*}$outside -max 3.4 $sample_in
set_input_delay {*}$outside -min 0.0 $sample_in

# Sample output to the DAC interface
set sample_out [get_ports {dac_valid dac_config dac_data[*]}]
set_output_delay {*}$outside -max 3.0 $sample_out
set_output_delay {*}$outside -min 0.0 $sample_out

# Passing bus, both sides
set bus_in [get_ports -filter "direction == input" {s_axi_* m_axi_*}]
set_input_delay {*}$outside -max 3.8 $bus_in
set_input_delay {*}$outside -min 0.0 $bus_in
set bus_out [get_ports -filter "direction == output" {s_axi_* m_axi_*}]
set_output_delay {*}$outside -max 3.8 $bus_out
set_output_delay {*}$outside -min 0.0 $bus_out

# Scan chain ends
# The partitions' chains pass straight through the top, and each partition
# keeps half the period at its own scan pins, so the top's test ports get a
# fifth of the period to leave room for the spine's wires.
set test_budget [expr {0.2 * $period}]
set_input_delay {*}$outside -max $test_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Scan enable in the layout flow
if {$mode eq "layout"} {
    set_input_delay {*}$outside -max $test_budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}

# Asynchronous and static inputs
# In the layout flow test_mode is free and is bounded like the resets, because
# it is static while the chip runs and only selects the reset bypass.
set static_inputs [get_ports {rst_n axi_rst_n}]
if {$mode eq "layout"} {
    set static_inputs [get_ports {rst_n axi_rst_n test_mode}]
}
set_input_delay -clock clk 0.0 $static_inputs
# Bound these pins to one period, because the resets are asserted
# asynchronously and released through the synchronizers.
set_max_delay -ignore_clock_latency -from $static_inputs $period
# Leave hold unchecked from these pins, because their timing against the
# clock is not defined outside the chip.
set_false_path -hold -from $static_inputs
