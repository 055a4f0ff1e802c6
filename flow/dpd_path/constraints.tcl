# dpd_path constraint check

source flow/dpd_path/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
open_stage 3_place slow
check_timing_setup
