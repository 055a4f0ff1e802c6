# One level's timing by path class

proc fail {message} {
    puts "level timing: FAIL: $message"
    exit 1
}

# Read the settings
foreach name {LEVEL_NETLIST LEVEL_SPEF LEVEL_SDC LEVEL_LIBS LEVEL_OUT LEVEL_TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set side [expr {[info exists ::env(LEVEL_SIDE)] ? $::env(LEVEL_SIDE) : "max"}]
set margin [expr {[info exists ::env(LEVEL_MARGIN)] ? $::env(LEVEL_MARGIN) : 0.0}]
set out $::env(LEVEL_OUT)
file mkdir $out
foreach file [concat $::env(LEVEL_LIBS) $::env(LEVEL_NETLIST) $::env(LEVEL_SPEF) $::env(LEVEL_SDC)] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# Read the design and its parasitics
foreach lib $::env(LEVEL_LIBS) {
    read_liberty $lib
}
read_verilog $::env(LEVEL_NETLIST)
link_design $::env(LEVEL_TOP)
read_spef $::env(LEVEL_SPEF)

# Read the constraints of the mode
set ::clock_tree_built 1
foreach sdc $::env(LEVEL_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set ::sta_recovery_removal_checks_enabled 1
read_spef $::env(LEVEL_SPEF)

# Report the worst paths and the failing endpoints by class
set period [get_property [get_clocks clk] period]
puts [format "level timing: %s, mode %s, period %.3f ns, worst %s slack %.4f ns" \
    $::env(LEVEL_TOP) $mode $period [dict get {max setup min hold} $side] [worst_slack -$side]]
source flow/common/path_classes.tcl
report_classes $out $side $margin
