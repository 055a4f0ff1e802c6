# dpd_path ECO on the routed database

source flow/dpd_path/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
set threads 4

# Margins
# Sign-off times the slow corner at 1.12 times the capacitance that the flow
# extracts, and on a path repaired in the self-test it read 65 ps less slack
# than the flow, so setup repair aims 0.1 ns over. Hold repair is that of
# global route, with the same margins.
set eco_setup_margin 0.1

# Repair and route again
eco_stage {repair_hold $hold_margin $sram A_CLK $sram_hold_uncertainty [list repair_hold_where_failing $::eco_hold_report]}
