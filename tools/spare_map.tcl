# Spare cell mapping

# Read the arguments (key=value words, lists parted by colons)
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "spare_map.tcl: expected key=value, got '$word'"
    }
    set arg($key) $value
}
foreach key {file out liberty cells} {
    if {![info exists arg($key)]} {
        error "spare_map.tcl: missing $key="
    }
}

# Load the cut library and allow only the spare cell types
read_liberty $arg(liberty)
set_dont_use [get_lib_cells *]
unset_dont_use [split $arg(cells) :]

# Map the cone and write it
read_rtl -top eco_cone $arg(file)
link_design eco_cone
synthesize
write_netlist $arg(out)
report_cell_usage
