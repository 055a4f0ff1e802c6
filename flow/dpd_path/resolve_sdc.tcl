# dpd_path constraints as the timer resolves them

source flow/dpd_path/setup.tcl
set mode $::env(RESOLVE_MODE)
set out $::env(RESOLVE_OUT)

# Read the slow corner's libraries and the routed block
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_db $results/6_final.odb

# Extract the wires before the constraints, as sign-off reads them
source $rc_script
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Read the constraints in one mode
# The set takes its mode from the environment alone. Its port delays find the
# register nearest the mean clock arrival through the sign-off command's SDC
# procedures, which the written file no longer needs.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file

# Write them with that register's clock pin as the reference pin
write_sdc -digits 4 $out
puts "resolve sdc: wrote the $mode constraints to $out"
