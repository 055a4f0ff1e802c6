# Resolved constraints in a plain timing session

proc fail {message} {
    puts "check sdc: FAIL: $message"
    exit 1
}

set sdc $::env(CHECK_SDC)
set hidden $::env(CHECK_HIDDEN)
puts "check sdc: $sdc on $::env(CHECK_TOP)"

# Check that the sign-off command's SDC procedures are out of reach
if {[file exists $hidden/sdc.tcl]} {
    fail "$hidden/sdc.tcl can be read in this session"
}

# Read the libraries, the netlist and the constraints, keeping every message
sta::redirect_string_begin
set failed [catch {
    foreach lib $::env(CHECK_LIBERTY) {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_TOP)
    read_sdc $sdc
} message]
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
    puts $messages
}
if {$failed} {
    fail $message
}
set warnings [regexp -all -line {^(Warning|Error)} $messages]
if {$warnings} {
    fail "$warnings warnings or errors while reading"
}

# Check that they define the clock and the port delays
set clocks [all_clocks]
if {![llength $clocks]} {
    fail "$sdc defines no clock"
}
set stream [open $sdc]
set delays [regexp -all -line {^set_(input|output)_delay } [read $stream]]
close $stream
if {$delays == 0} {
    fail "$sdc sets no port delay"
}
foreach clock $clocks {
    puts [format "check sdc: clock %s, period %.4f ns" [get_name $clock] [get_property $clock period]]
}
puts "check sdc: $delays port delays"
puts "check sdc: PASS"
