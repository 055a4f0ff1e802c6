# Flat timing by path class

# Time the chip flat, then list its failing endpoints by class
source flow/flat_timing.tcl
source flow/common/path_classes.tcl
set side [expr {$corner eq "slow" ? "max" : "min"}]
report_classes $out $side [setting FLAT_CLASS_MARGIN 0.0]
