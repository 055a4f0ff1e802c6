# dpd_top ECO on the routed database

source flow/dpd_top/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1

# Margins
# Setup repair aims 0.1 ns over, as in the partition, and hold repair is
# that of global route.
set eco_setup_margin 0.1

# Repair and route again
eco_stage {repair_hold_where_failing $::eco_hold_report -hold_margin $hold_margin}
