# dpd_path timing and abstract views

source flow/dpd_path/setup.tcl
set corner $::env(VIEW_CORNER)
set_thread_count $threads

# Take the routed block, or the placed one for early runs of a top
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set view_folder [expr {[info exists ::env(VIEW_FOLDER)] ? $::env(VIEW_FOLDER) : "$results/views"}]

# Read one corner's libraries and the block
foreach lib [dict get $view_libs $corner] {
    read_liberty $lib
}
read_db $results/$stage.odb

# Read the constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, and the top times its own drivers anyway.
set ::clock_tree_built [expr {$stage eq "6_final"}]
read_sdc $results/views/dpd_path_views.sdc
source $rc_script

# Extract the routed wires, or estimate the placed ones
# A placed block has no clock tree yet, so its model has ideal clocks.
if {$stage eq "6_final"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# Write the timing model
write_timing_model -library_name dpd_path_$corner $view_folder/dpd_path_$corner.lib
puts "views: wrote the $corner timing model of $stage"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_folder/dpd_path.lef
    puts "views: wrote the abstract"
}
