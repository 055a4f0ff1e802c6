# dpd_path release 1.1 output clamp ECO

source flow/dpd_path/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
set threads 4
set start_results $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set eco_setup_margin 0.1
set hold_repair {repair_hold $hold_margin $sram A_CLK $sram_hold_uncertainty [list repair_hold_where_failing $::eco_hold_report]}
set fill_prefix ECO11_FILL_
set ::eco_times {}

# Record every fill cell with its master and place
proc record_fill {} {
    set fills {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $fills
}

# Put back each recorded fill cell that no new or changed cell covers
# The fill of a round is removed whole so that repair and legalization see
# free sites, and then comes back under its own name wherever it still fits.
# Only the fill cells that the new cells need are lost.
proc restore_fill {fills before} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set taken [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before cells $name] && [dict get $before cells $name] eq [cell_state $inst]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach fill $fills {
        lassign $fill name master_name x y orient
        set master [$db findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    puts "eco: restored $restored of [llength $fills] fill cells"
}

# Give the mean place of the placed cells and ports on an instance's nets
proc mean_neighbour {inst places} {
    set count 0
    set x 0.0
    set y 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {$name eq [$inst getName]} {
                continue
            }
            if {[dict exists $places $name]} {
                lassign [dict get $places $name] other_x other_y
            } elseif {[[$other getInst] isPlaced]} {
                set box [[$other getInst] getBBox]
                set other_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set other_y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                continue
            }
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Place new cells near their loads and drivers
# New cells that touch only new cells take their place from the others, in
# a few rounds of averaging. The legalizer then moves each to free sites.
proc place_new_cells {names} {
    set block [ord::get_db_block]
    set places [dict create]
    for {set round 0} {$round < 8} {incr round} {
        foreach name $names {
            set place [mean_neighbour [$block findInst $name] $places]
            if {$place ne ""} {
                dict set places $name $place
            }
        }
    }
    foreach name $names {
        if {![dict exists $places $name]} {
            error "$name has no placed neighbour"
        }
        set inst [$block findInst $name]
        lassign [dict get $places $name] x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# Tell whether a cell may be swept
# Ties, antenna diodes, fill and clock cells stay whatever they drive.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}} {
        return 0
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs > 0}]
}

# Tell whether nothing reads a cell's outputs
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

# Sweep the cells of the old cones that drive nothing, until none is left
proc sweep_dead_cells {candidates} {
    set block [ord::get_db_block]
    set swept {}
    set found 1
    while {$found} {
        set found 0
        foreach name $candidates {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![sweepable $inst] || ![drives_nothing $inst]} {
                continue
            }
            set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
            odb::dbInst_destroy $inst
            foreach net [lsort -unique $nets] {
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            lappend swept $name
            set found 1
        }
    }
    return $swept
}

# Apply the patch: new cells, nets and connections, and the register data pins
proc apply_patch {path} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set channel [open $path]
    set records [split [read $channel] \n]
    close $channel
    set added {}
    set candidates {}
    set reconnected 0
    foreach record $records {
        if {$record eq "" || [string match #* $record]} {
            continue
        }
        switch [lindex $record 0] {
            cell {
                lassign $record kind name master_name
                set master [$db findMaster $master_name]
                if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
                    error "cannot add $name of $master_name"
                }
                odb::dbInst_create $block $master $name
                lappend added $name
            }
            net {
                if {[$block findNet [lindex $record 1]] ne "NULL"} {
                    error "net [lindex $record 1] is already in the layout"
                }
                odb::dbNet_create $block [lindex $record 1]
            }
            connect {
                lassign $record kind name pin reference
                [[$block findInst $name] findITerm $pin] connect [patch_net $reference]
            }
            reconnect {
                lassign $record kind name pin reference
                set iterm [[$block findInst $name] findITerm $pin]
                set net [patch_net $reference]
                $iterm disconnect
                $iterm connect $net
                incr reconnected
            }
            sweep {
                lappend candidates [lindex $record 1]
            }
            default {
                error "unknown patch record: $record"
            }
        }
    }
    return [list $added $candidates $reconnected]
}

# Print the setup and hold slack at register pins
proc report_pin_slacks {label pins} {
    foreach pin $pins {
        set object [get_pins -quiet $pin]
        if {![llength $object]} {
            error "no pin $pin to time"
        }
        set slacks {}
        foreach {corner side} {slow max fast min} {
            set paths [find_timing_paths -to $object -path_delay $side -corner $corner]
            lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        puts "eco: $label, [string map {\\ ""} $pin]: setup slack [lindex $slacks 0] ns at slow, hold slack [lindex $slacks 1] ns at fast"
    }
}

# Count the cells that differ from a record, fill apart
proc count_changes {before} {
    set block [ord::get_db_block]
    set counts [dict create added 0 removed 0 resized 0 moved 0 "fill added" 0 "fill removed" 0]
    dict for {name change} [cell_changes $before] {
        if {$change eq "removed"} {
            set fill [string match sg13g2_fill_* [lindex [dict get $before cells $name] 0]]
        } else {
            set fill [expr {[[[$block findInst $name] getMaster] getType] eq "CORE_SPACER"}]
        }
        dict incr counts [expr {$fill && $change in {added removed} ? "fill $change" : $change}]
    }
    return $counts
}

# Run one round of edits on the routed database and write release 1.1
# The edit script runs inside an incremental global route with the fill
# removed. New fill cells take a prefix of their own, so that no name of the
# start is reused.
proc eco_round {edit} {
    global results fill_cells fill_prefix
    set fills [record_fill]
    timed_step "fill removal" {
        remove_fillers
    }
    set before [record_layout]
    global_route -start_incremental
    uplevel 1 $edit
    timed_step "legalization" {
        place_changed_cells $before
    }
    timed_step "incremental global route" {
        unroute_changed_nets $before
        global_route -end_incremental -congestion_report_file $results/6_final_congestion.rpt
    }
    set counts [route_changed_nets 6_final]
    timed_step "fill" {
        restore_fill $fills $before
        filler_placement -prefix $fill_prefix $fill_cells
        global_connect
        check_placement -verbose
        check_supplies VDD VSS
    }
    timed_step "write and extract" {
        save_routed 6_final
    }
    return $counts
}

# Open release 1.0 with its extracted wires
timed_step "open" {
    set_thread_count $threads
    read_corner_libraries
    read_db $start_results/6_final.odb
    read_sdc $sdc_file
    source $rc_script
    set_dont_use $dont_use
    read_spef $start_results/6_final.spef
}
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
report_violations "release 1.0"

# Time the register pins that the patch reconnects
set channel [open $patch_file]
set patch_pins {}
foreach record [split [read $channel] \n] {
    if {[lindex $record 0] eq "reconnect"} {
        lappend patch_pins [lindex $record 1]/[lindex $record 2]
    }
}
close $channel
report_pin_slacks "release 1.0" $patch_pins
set start [record_layout]

# Patch the cones, sweep the old logic and place the new cells
lassign [eco_round {
    timed_step "patch" {
        lassign [apply_patch $patch_file] added candidates reconnected
        set swept [sweep_dead_cells $candidates]
        place_new_cells $added
    }
    puts "eco: patch added [llength $added] cells and reconnected $reconnected data pins"
    puts "eco: swept [llength $swept] of [llength $candidates] old cone cells: [join $swept { }]"
}] markers antennas
set counts [report_violations "release 1.1"]

# Repair the timing that fails, at most twice
for {set round 1} {$round <= 2 && [tcl::mathfunc::max {*}[dict values $counts]]} {incr round} {
    lassign [eco_round {
        timed_step "repair $round" {
            if {[dict get $counts slew] || [dict get $counts capacitance] || [dict get $counts fanout]} {
                repair_design
            }
            if {[dict get $counts setup]} {
                repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
            }
            if {[dict get $counts hold]} {
                set ::eco_hold_report $results/6_final_hold_cells.rpt
                uplevel #0 $hold_repair
            }
        }
    }] markers antennas
    set counts [report_violations "release 1.1 after repair $round"]
}

# Report against release 1.0
report_pin_slacks "release 1.1" $patch_pins
puts "eco: against release 1.0, cells [format_counts [count_changes $start]]"
finish_eco 6_final $counts $markers $antennas
