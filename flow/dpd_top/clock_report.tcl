# Clock arrival by sink group

# Give the early and late rising clock arrival at a pin, in ns
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Read a clock tree delay table of the partition's timing view at a slew
# The view states the partition's own tree as min_clock_tree_path and
# max_clock_tree_path arcs on its clock pin, by the slew at that pin.
proc view_insertion {lib_file kind slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
        error "no $kind table in $lib_file"
    }
    # The writer numbers its templates by first use, so the table names its own
    if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
        error "no slew index for the clock tree tables in $lib_file"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    set share [expr {($slew - $low) / ($high - $low)}]
    expr {[lindex $delays [expr {$i - 1}]] + $share * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}
}

# Report the tree's arrivals at the top's registers, clock gates and partitions
# Each partition's arrival is given at its pin and again with its own tree
# from its timing view, so that it reads against the top's registers.
proc report_clock_groups {file partition views} {
    set out [open $file w]
    foreach corner {slow fast} {
        set groups [dict create registers {} gates {}]
        foreach pin [all_registers -clock_pins -edge_triggered] {
            if {[get_property [get_cells -of_objects $pin] ref_name] ne $partition} {
                dict lappend groups registers $pin
            }
        }
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*"] -filter "lib_pin_name == CLK"] {
            dict lappend groups gates $pin
        }

        # Report the top's own sinks
        set top_mean 0.0
        dict for {group pins} $groups {
            set earliest ""
            set latest ""
            set sum 0.0
            foreach pin $pins {
                lassign [clock_arrival $pin $corner] early late
                set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
                set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
                set sum [expr {$sum + 0.5 * ($early + $late)}]
            }
            set mean [expr {$sum / [llength $pins]}]
            if {$group eq "registers"} {
                set top_mean $mean
            }
            set line [format "%s %s: %d pins, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
                $corner $group [llength $pins] $earliest $latest $mean [expr {$latest - $earliest}]]
            puts $out $line
            puts "clock tree: $line"
        }

        # Report each partition at its pin and at its own registers
        foreach cell [get_cells -filter "ref_name == $partition"] {
            set pin [get_pins [get_full_name $cell]/clk]
            lassign [clock_arrival $pin $corner] early late
            set slew [get_property $pin slew_max]
            set inner_early [expr {$early + [view_insertion [dict get $views $corner] min_clock_tree_path $slew]}]
            set inner_late [expr {$late + [view_insertion [dict get $views $corner] max_clock_tree_path $slew]}]
            set inner_mean [expr {0.5 * ($inner_early + $inner_late)}]
            set line [format "%s %s: pin %.3f to %.3f ns, slew %.3f ns, registers %.3f to %.3f ns, mean %+.3f ns from the top's" \
                $corner [get_full_name $cell] $early $late $slew $inner_early $inner_late [expr {$inner_mean - $top_mean}]]
            puts $out $line
            puts "clock tree: $line"
        }
    }
    close $out
}
