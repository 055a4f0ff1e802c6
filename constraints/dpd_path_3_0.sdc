# dpd_path constraints of release 3.0, first budget set

# Pick the mode
# The layout flow runs with the test inputs free (mode "layout"), so that scan
# paths get hold repair at the functional period. Sign-off names its own mode.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Define the clock clk
set period 7.519
if {$mode eq "shift"} {
    set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test inputs in each mode
if {$mode eq "func"} {
    # Functional operation runs with scan shift and test mode off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Scan shift runs with both test inputs high.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Collect the ports by interface
set sample_in [get_ports {smp_valid smp_i[*] smp_q[*]}]
set threshold_in [get_ports {thr_*}]
set coefficient_in [get_ports {cfg_*}]
set segment_in [get_ports {seg_in[*]}]
set control_in [get_ports {rst_n scan_en test_mode scan_in[*]}]
set sample_out [get_ports {out_valid out_i[*] out_q[*]}]
set segment_out [get_ports {seg_out[*]}]
set readback_out [get_ports {rb_valid rb_data[*]}]
set control_out [get_ports {scan_out[*]}]
set inputs [concat $sample_in $threshold_in $coefficient_in $segment_in $control_in]
set outputs [concat $sample_out $segment_out $readback_out $control_out]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.010 $outputs

# Limit the load on the SRAM outputs
# The kit's Liberty states this limit in the wrong unit, so the SDC gives it.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"] -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs

# Budget every port at half the period
# Each partition port is registered next to its pin, so each side of a
# boundary path gets half the period. The delays count from the mean clock
# arrival at the partition registers, so one budget serves all four instances
# and every clock tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
