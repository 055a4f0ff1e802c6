# Block synthesis

# Read the arguments (key=value words, lists parted by colons)
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set arg($key) $value
}
foreach key {top files liberty lef sdc out} {
    if {![info exists arg($key)]} {
        error "synth.tcl: missing $key="
    }
}
foreach {key default} {macro_liberty {} blackbox {} dont_use {} sdc_dir {} threads 1 keep_cells {} reset {}} {
    if {![info exists arg($key)]} {
        set arg($key) $default
    }
}
set_thread_count $arg(threads)

# Load the libraries, macros last
foreach lib [concat [split $arg(liberty) :] [split $arg(macro_liberty) :]] {
    read_liberty $lib
}
foreach lef [split $arg(lef) :] {
    read_lef $lef
}
if {$arg(dont_use) ne ""} {
    set_dont_use [split $arg(dont_use) :]
}

# Name the reset and keep every register of the source
if {$arg(reset) ne ""} {
    set_reset_inputs $arg(reset)
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set rtl_options [list -top $arg(top)]
foreach box [split $arg(blackbox) :] {
    if {$box ne ""} {
        lappend rtl_options -blackbox $box
    }
}
set sources {}
set list_file [open $arg(files)]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $list_file
read_rtl {*}$rtl_options $sources
link_design $arg(top)

# Keep the instantiated cells, clock gates included
foreach cell [split $arg(keep_cells) :] {
    if {$cell ne ""} {
        set_dont_touch [get_cells -hierarchical -filter "ref_name == $cell"]
    }
}

# Read the constraints
if {$arg(sdc_dir) ne ""} {
    read_sdc -read_dir $arg(sdc_dir) $arg(sdc)
} else {
    read_sdc $arg(sdc)
}

# Build the netlist
file mkdir $arg(out)
synthesize -stages $arg(out)/stages

# Write the netlist and reports
write_netlist $arg(out)/$arg(top).v
report_results > $arg(out)/results.rpt
report_cell_usage > $arg(out)/cells.rpt
report_design_area > $arg(out)/area.rpt
report_checks -path_count 20 > $arg(out)/timing.rpt
report_memories > $arg(out)/memories.rpt
