# Placed timing by path class

# Open the placed stage of the level at the slow corner alone
# SIGNOFF_MODE, set by the make target, picks the mode in the constraints.
source flow/$::env(CLASS_LEVEL)/setup.tcl
source flow/common/stage.tcl
source flow/common/path_classes.tcl
open_stage 3_place slow

# Time the partition pins by their budget while the partition has no view
if {[info exists budget_sdc] && ![llength [get_lib_cells -quiet */$partition]]} {
    read_sdc $budget_sdc
}
estimate_parasitics -placement

# Write the endpoints under the margin by class
set out $results/3_place_classes
file mkdir $out
set margin $::env(CLASS_MARGIN)
puts [format "placed timing: %s, mode %s, slow corner, worst setup slack %.3f ns, total %.3f ns" \
    $design $::env(SIGNOFF_MODE) [worst_slack -max] [total_negative_slack -max]]
report_classes $out max $margin
set stream [open $out/setup_classes.tsv]
gets $stream
while {[gets $stream line] >= 0} {
    puts "placed timing: [join [split $line \t] {, }]"
}
close $stream
