# ECO on the routed database

# Run a step and print its wall time
proc timed_step {name script} {
    set start [clock milliseconds]
    uplevel 1 $script
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "eco: %s took %.1f s" $name $seconds]
    lappend ::eco_times $name $seconds
}

# Find the net that a patch reference names: {new NET}, {pin CELL PIN} or {port PORT}
proc patch_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "the patch names port $name, which the layout lacks"
            }
            set net [$bterm getNet]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "the patch names pin $name/$pin, which the layout lacks"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        default {
            error "the patch names a net of unknown kind: $reference"
        }
    }
    if {$net eq "NULL"} {
        error "the patch names an unconnected net: $reference"
    }
    return $net
}

# Print the wall time of every step so far
proc report_step_times {label} {
    puts "$label: step times [join [lmap {step seconds} $::eco_times { format "%s %.1f s" $step $seconds }] {, }]"
}

# Give a cell's master, place and orientation
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Give the sorted pins of a net
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Record every cell's state and the pins of every signal and clock net
proc record_layout {} {
    set cells [dict create]
    set nets [dict create]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    return [dict create cells $cells nets $nets]
}

# Sort the cells by what changed since a record
# Returns each changed cell's name with its change: added, resized, moved or
# removed.
proc cell_changes {before} {
    set block [ord::get_db_block]
    set changes [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before cells $name]} {
            dict set changes $name added
        } elseif {[lindex [dict get $before cells $name] 0] ne [[$inst getMaster] getName]} {
            dict set changes $name resized
        } elseif {[dict get $before cells $name] ne [cell_state $inst]} {
            dict set changes $name moved
        }
    }
    foreach name [dict keys [dict get $before cells]] {
        if {[$block findInst $name] eq "NULL"} {
            dict set changes $name removed
        }
    }
    return $changes
}

# Count the violations over both corners
proc count_violations {} {
    return [dict create \
        setup [sta::endpoint_violation_count max] \
        hold [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
}

# Give the worst slack of one corner and side, in ns
proc corner_slack {corner side} {
    with_output_to_variable text { report_checks -corner $corner -path_delay $side -format slack_only -digits 3 }
    set slacks [lmap {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] { set slack }]
    if {![llength $slacks]} {
        error "no $side slack at the $corner corner"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# Join counts into one line
proc format_counts {counts} {
    return [join [lmap {kind count} $counts { string cat $kind " " $count }] {, }]
}

# Print each corner's worst slacks and the violation counts
proc report_violations {label} {
    foreach corner {slow fast} {
        puts [format "eco: %s, %s corner: setup slack %.3f ns, hold slack %.3f ns" $label $corner \
            [corner_slack $corner max] [corner_slack $corner min]]
    }
    set counts [count_violations]
    puts "eco: $label, violations: [format_counts $counts]"
    return $counts
}

# List the endpoints that fail hold at either corner
proc failing_hold_endpoints {} {
    set pins {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            lappend pins [get_full_name [get_property $path endpoint]]
        }
    }
    return [lsort -unique $pins]
}

# Tell whether a cell has one signal input and one signal output
proc single_stage {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Give the endpoints that a new cell serves
# The search goes on through other new cells and through buffers, inverters
# and delay cells, and stops at the first pin of any other cell.
proc served_endpoints {name added} {
    set endpoints {}
    set block [ord::get_db_block]
    set queue [list $name]
    set seen [dict create $name 1]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [[$block findInst $current] getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_inst [$load getInst]
                set load_name [$load_inst getName]
                if {[dict exists $added $load_name] || [single_stage $load_inst]} {
                    if {![dict exists $seen $load_name]} {
                        dict set seen $load_name 1
                        lappend queue $load_name
                    }
                } else {
                    lappend endpoints $load_name/[[$load getMTerm] getName]
                }
            }
            foreach bterm [[$iterm getNet] getBTerms] {
                lappend endpoints [$bterm getName]
            }
        }
    }
    return [lsort -unique $endpoints]
}

# Repair hold at the failing endpoints alone
# Every endpoint that meets hold is cut out of hold timing by a false path
# for the length of the repair, so that no endpoint gets padding that it does
# not need. An endpoint fails if it misses hold under the uncertainty in force,
# which a level's repair_hold raises at macro clock pins. Each added cell is
# listed with its master and the endpoints it serves in the report file.
# The arguments after the report are those of repair_timing -hold.
proc repair_hold_where_failing {report args} {
    set failing [failing_hold_endpoints]
    puts "eco: [llength $failing] endpoints fail hold"
    set channel [open $report w]
    puts $channel "# Hold repair: [llength $failing] failing endpoints"
    if {![llength $failing]} {
        close $channel
        return
    }
    set before [record_layout]
    set failing_set [dict create]
    foreach pin $failing {
        dict set failing_set $pin 1
    }
    set passing {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![dict exists $failing_set [get_full_name $pin]]} {
            lappend passing $pin
        }
    }
    set_false_path -hold -to $passing
    repair_timing -hold {*}$args
    unset_path_exceptions -hold -to $passing

    # List what the repair added
    set added [dict create]
    dict for {name change} [cell_changes $before] {
        if {$change eq "added"} {
            dict set added $name 1
        }
    }
    foreach name [lsort [dict keys $added]] {
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        puts $channel [string map {\\ ""} "$name $master [join [served_endpoints $name $added] { }]"]
    }
    close $channel
    puts "eco: hold repair added [dict size $added] cells for [llength $failing] failing endpoints, listed in $report"
}

# Legalize the new and changed cells around the unchanged ones
# The unchanged cells are locked for the legalizer alone, so that only new,
# resized and moved cells take new sites and the routed wires stay on pins.
proc place_changed_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before cells $name]
                && [dict get $before cells $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco: legalized around [llength $locked] unchanged cells"
}

# Take the wires off each net whose pins changed or moved
proc unroute_changed_nets {before} {
    set block [ord::get_db_block]

    # Sort the cells by what changed
    set changed_cells [dict create]
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    dict for {name change} [cell_changes $before] {
        dict incr counts $change
        if {$change ne "removed"} {
            dict set changed_cells $name 1
        }
    }
    puts "eco: cells [format_counts $counts]"

    # Unroute the nets that changed or touch a changed cell
    set unrouted 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} {
            continue
        }
        set changed [expr {![dict exists $before nets [$net getName]] || [dict get $before nets [$net getName]] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set changed 1
            }
        }
        if {$changed} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    puts "eco: took the wires off $unrouted more changed nets"
}

# Repair antennas and route the changed nets in detail
# Returns the counts of router and antenna violations that are left.
proc route_changed_nets {name} {
    global antenna_cell antenna_margin
    timed_step "antenna repair" {
        repair_antennas $antenna_cell -ratio_margin $antenna_margin
    }
    timed_step "detailed route" {
        set counts [route_in_detail $name eco]
    }
    return $counts
}

# Write a routed result's reports, and stop on any violation that is left
proc finish_eco {name counts markers antennas} {
    global results
    report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $results/${name}_setup.rpt
    report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $results/${name}_hold.rpt
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_step_times "eco"
    if {[tcl::mathfunc::max {*}[dict values $counts]] || $markers || $antennas} {
        error "$name is left with [format_counts $counts], $markers router and $antennas antenna violations"
    }
    puts "eco: $name is clean at both corners"
}

# Repair the routed database of a level and write it as 6_1_eco
# hold_repair is the level's hold repair command, run at global scope. It
# repairs through repair_hold_where_failing, with the report file in
# ::eco_hold_report.
proc eco_stage {hold_repair} {
    global results eco_setup_margin
    set ::eco_times {}
    timed_step "open" {
        open_stage 6_final
        read_spef $results/6_final.spef
    }

    # Find the violations on the extracted wires
    # Where nothing fails, 6_final is copied with the current time, so that
    # make takes the copy as newer than the stage scripts.
    set before_counts [report_violations "6_final"]
    if {![tcl::mathfunc::max {*}[dict values $before_counts]]} {
        foreach extension {odb def v spef} {
            file copy -force $results/6_final.$extension $results/6_1_eco.$extension
            file mtime $results/6_1_eco.$extension [clock seconds]
        }
        puts "eco: nothing to repair, so 6_1_eco is an unchanged copy of 6_final"
        return
    }

    # Repair on the routed database
    # The setup repair swaps no pins and removes no buffers, so that the
    # logic stays as it was and only sizes and new buffers differ.
    timed_step "fill removal" {
        remove_fillers
    }
    set before [record_layout]
    timed_step "repair" {
        global_route -start_incremental
        repair_design
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
        set ::eco_hold_report $results/6_1_eco_hold_cells.rpt
        uplevel #0 $hold_repair
    }
    timed_step "legalization" {
        place_changed_cells $before
    }
    timed_step "incremental global route" {
        unroute_changed_nets $before
        global_route -end_incremental -congestion_report_file $results/6_1_eco_congestion.rpt
    }
    lassign [route_changed_nets 6_1_eco] markers antennas
    timed_step "fill" {
        fill_rows
    }

    # Write the views and time them on the new extraction
    timed_step "write and extract" {
        save_routed 6_1_eco
    }
    set after_counts [report_violations "6_1_eco"]
    finish_eco 6_1_eco $after_counts $markers $antennas
}
