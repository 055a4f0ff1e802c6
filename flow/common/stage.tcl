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

# Route in detail, fill the rows and write the final views
# Both levels end alike: the router's and the antenna check's counts are
# printed, the rows are filled, and the netlist and parasitics are written
# from the routed database before any report.
proc route_and_fill {} {
    global results signal_layers fill_cells platform
    set bottom [lindex [split $signal_layers -] 0]
    set top [lindex [split $signal_layers -] 1]
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $results/5_2_route_drc.rpt -verbose 1

    # Count what the router and the antenna check leave
    set report [open $results/5_2_route_drc.rpt]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    puts "route: $markers router violations"
    puts "route: [check_antennas -report_file $results/5_2_route_antenna.rpt] antenna violations"

    # Fill the gaps in the rows
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_supplies VDD VSS

    # Write the final views before extraction
    save_stage 6_final
    write_verilog $results/6_final.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    write_spef $results/6_final.spef
}
