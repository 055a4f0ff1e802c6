# dpd_top metal-only ECO

source flow/dpd_top/setup.tcl
source flow/common/stage.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
set threads 4
source flow/common/metal_eco.tcl
