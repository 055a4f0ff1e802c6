# dpd_path metal-only ECO

source flow/dpd_path/setup.tcl
source flow/common/stage.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
set threads 4
source flow/common/metal_eco.tcl
