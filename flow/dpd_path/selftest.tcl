# dpd_path check self-test

source flow/dpd_path/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
open_stage 3_place slow
set block [ord::get_db_block]
set missed 0

# Expect a check to stop on a spoiled design
proc expect_failure {name script} {
    global missed
    if {[catch {uplevel 1 $script} message]} {
        puts "selftest: $name fails as it must: $message"
    } else {
        puts "selftest: $name passed a spoiled design"
        incr missed
    }
}

# Check the clean design first
check_supplies VDD VSS
check_macros R0
check_timing_setup

# Find a cell and an SRAM to spoil
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        set sram_inst $inst
    } elseif {![[$inst getMaster] isBlock]} {
        set cell $inst
    }
}

# Take a cell's supply pin off the grid
set supply [$cell findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
expect_failure "supplies" { check_supplies VDD VSS }
$supply connect $supply_net

# Turn an SRAM
set status [$sram_inst getPlacementStatus]
$sram_inst setPlacementStatus PLACED
$sram_inst setOrient MX
expect_failure "macros" { check_macros R0 }
$sram_inst setOrient R0
$sram_inst setPlacementStatus $status

# Leave the inputs without delays
unset_input_delay -clock clk [all_inputs]
expect_failure "timing set-up" { check_timing_setup }

if {$missed} {
    error "selftest: $missed checks passed a spoiled design"
}
puts "selftest: PASS"
