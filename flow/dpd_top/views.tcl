# dpd_top timing and abstract views

source flow/dpd_top/setup.tcl
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set_thread_count $threads

# Read one corner's libraries and the routed top
# Each partition instance is timed through its own view of the same corner.
set cell_lib [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
read_liberty $platform/lib/$cell_lib.lib
read_liberty $::env(VIEW_PARTITION_LIB)
read_db $results/6_final.odb

# Read the constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, and the chip times its own drivers anyway.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $rc_script
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Write the timing model
write_timing_model -library_name dpd_top_$corner $out/dpd_top_$corner.lib
puts "views: wrote the $corner timing model"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/dpd_top.lef
    puts "views: wrote the abstract"

    # Write each mode's constraints as the timer resolves them
    # The model is written by now, because the first mode read replaces the
    # constraints of the views.
    foreach mode {func shift} {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $sdc_file
        write_sdc -mode $mode -digits 4 $out/dpd_top_$mode.sdc
        puts "views: wrote the $mode constraints"
    }
}
