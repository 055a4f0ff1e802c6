# Stage loading and saving

# Read the Liberty views of every corner, or of the one named
proc read_corner_libraries {{only ""}} {
    global corner_libs
    if {$only ne ""} {
        foreach lib [dict get $corner_libs $only] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Open a saved stage with its constraints and wire values
proc open_stage {name {only ""}} {
    global results sdc_file rc_script dont_use threads
    set_thread_count $threads
    read_corner_libraries $only
    read_db $results/$name.odb
    read_sdc $sdc_file
    source $rc_script
    set_dont_use $dont_use
}

# Save a stage as database and DEF
proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
    puts "saved $results/$name.odb"
}

# Repair hold with a larger uncertainty at the clock pins of one macro
# The pin uncertainty stands only for the repair, so later reports time the
# SDC's own.
proc repair_hold {margin macro clock_pin uncertainty} {
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "name == $clock_pin"]
    if {![llength $pins]} {
        error "no $macro has a pin $clock_pin"
    }
    set_clock_uncertainty -hold $uncertainty $pins
    repair_timing -hold -hold_margin $margin
    unset_clock_uncertainty -hold $pins
}
