# dpd_path timing and abstract views

source flow/dpd_path/setup.tcl
set corner $::env(VIEW_CORNER)
set_thread_count $threads

# Read one corner's libraries and the routed block
foreach lib [dict get $view_libs $corner] {
    read_liberty $lib
}
read_db $results/6_final.odb

# Read the constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, and the top times its own drivers anyway.
set ::clock_tree_built 1
read_sdc $results/views/dpd_path_views.sdc
source $rc_script
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Write the timing model
write_timing_model -library_name dpd_path_$corner $results/views/dpd_path_$corner.lib
puts "views: wrote the $corner timing model"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/dpd_path.lef
    puts "views: wrote the abstract"
}
