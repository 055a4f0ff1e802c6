# dpd_path clock tree check self-test

source flow/dpd_path/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
open_stage 4_cts
estimate_parasitics -placement

# Check the built tree first
report_sram_clocks $sram $results/selftest_sram_clock.rpt

# Delay one SRAM clock pin behind a chain of delay cells
set macro [get_full_name [lindex [get_cells -hierarchical -filter "ref_name == $sram"] 0]]
for {set index 0} {$index < 3} {incr index} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $macro/A_CLK] -buffer_name late_clock -net_name late_clock
}
estimate_parasitics -placement

# Expect the check to stop
if {![catch {report_sram_clocks $sram $results/selftest_sram_clock_late.rpt} message]} {
    error "selftest: the SRAM clock check passed a late SRAM clock"
}
puts "selftest: the SRAM clock check fails as it must: $message"
puts "selftest: PASS"
