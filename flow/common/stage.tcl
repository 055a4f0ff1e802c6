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

# Give the clock tree the leaf and tree buffers that the release names, if any
proc clock_tree_buffer_options {} {
    global cts_leaf_buffer cts_buffers
    set options {}
    if {$cts_leaf_buffer ne ""} {
        lappend options -sink_clustering_buffer $cts_leaf_buffer
    }
    if {$cts_buffers ne ""} {
        lappend options -buf_list $cts_buffers
    }
    return $options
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
# SDC's own. The ECO stage gives its own repair command.
proc repair_hold {margin macro clock_pin uncertainty {repair {repair_timing -hold}}} {
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "name == $clock_pin"]
    if {![llength $pins]} {
        error "no $macro has a pin $clock_pin"
    }
    set_clock_uncertainty -hold $uncertainty $pins
    {*}$repair -hold_margin $margin
    unset_clock_uncertainty -hold $pins
}

# Route in detail and count what the router and the antenna check leave
# Returns the two counts, and prints them under the given prefix.
proc route_in_detail {name prefix} {
    global results signal_layers
    set bottom [lindex [split $signal_layers -] 0]
    set top [lindex [split $signal_layers -] 1]
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $results/${name}_drc.rpt -verbose 1
    set report [open $results/${name}_drc.rpt]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    puts "$prefix: $markers router violations"
    set antennas [check_antennas -report_file $results/${name}_antenna.rpt]
    puts "$prefix: $antennas antenna violations"
    return [list $markers $antennas]
}

# Fill the gaps in the rows
proc fill_rows {} {
    global fill_cells
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_supplies VDD VSS
}

# Write a routed stage's database, DEF, netlist and extracted parasitics
# The views are written before extraction, which drops the router's patches.
proc save_routed {name} {
    global results platform
    save_stage $name
    write_verilog $results/$name.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    write_spef $results/$name.spef
}

# Route in detail, fill the rows and write the final views
# Both levels end alike: the router's and the antenna check's counts are
# printed, the rows are filled, and the netlist and parasitics are written
# from the routed database before any report.
proc route_and_fill {} {
    route_in_detail 5_2_route route
    fill_rows
    save_routed 6_final
}
