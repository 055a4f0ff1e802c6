# Constant nets

# List the tie cells of the block
proc tie_cells {} {
    set ties {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            lappend ties $inst
        }
    }
    return $ties
}

# Find the output of a tie cell
proc tie_output {tie} {
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "tie cell [$tie getName] has no output"
}

# Give every constant load a tie cell of its own
# Synthesis drives each constant from one tie cell through a buffer tree.
# The buffers go first, so that the placer sees each load with its own tie
# cell and puts the tie right beside it.
proc split_constant_nets {} {
    set buffers {}
    set nets [lmap tie [tie_cells] { [tie_output $tie] getNet }]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend buffers [$inst getName]
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    puts "ties: [llength [tie_cells]] tie cells drive [llength $buffers] buffers"
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    foreach master [lsort -unique [lmap tie [tie_cells] { [$tie getMaster] getName }]] {
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                repair_tie_fanout $master/[$mterm getName]
            }
        }
    }
    puts "ties: [llength [tie_cells]] tie cells after the split"
}

# Merge the placed tie cells into groups of nearby loads
# Loads are grouped by square bins and, within a bin, taken row by row, so
# each tie cell keeps at most max_fanout loads within one bin. The tie of a
# port stays on its own.
proc group_tie_cells {max_fanout bin_um} {
    set block [ord::get_db_block]
    set bin [expr {round($bin_um * [$block getDefUnits])}]

    # Collect each tie cell with its one load
    set groups [dict create]
    set before [llength [tie_cells]]
    foreach tie [tie_cells] {
        set net [[tie_output $tie] getNet]
        if {$net eq "NULL"} {
            error "tie cell [$tie getName] drives nothing"
        }
        if {[$tie getPlacementStatus] eq "FIRM"} {
            continue
        }
        set loads [lsearch -all -inline -not [$net getITerms] [tie_output $tie]]
        if {[llength [$net getBTerms]] || [llength $loads] != 1} {
            continue
        }
        set box [[lindex $loads 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set key [list [[$tie getMaster] getName] [expr {$x / $bin}] [expr {$y / $bin}]]
        dict lappend groups $key [list $tie [lindex $loads 0] $x $y]
    }

    # Keep the first tie cell of each group and move the other loads to it
    dict for {key members} $groups {
        set members [lsort -integer -index 2 [lsort -integer -index 3 $members]]
        for {set start 0} {$start < [llength $members]} {incr start $max_fanout} {
            set group [lrange $members $start [expr {$start + $max_fanout - 1}]]
            set keep [lindex $group 0 0]
            set net [[tie_output $keep] getNet]
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign $member tie load x y
                incr sum_x $x
                incr sum_y $y
                if {$tie eq $keep} {
                    continue
                }
                set old [$load getNet]
                $load disconnect
                $load connect $net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
            set width [[$keep getMaster] getWidth]
            $keep setLocation [expr {$sum_x / [llength $group] - $width / 2}] [expr {$sum_y / [llength $group]}]
            $keep setPlacementStatus PLACED
        }
    }
    puts "ties: $before tie cells grouped into [llength [tie_cells]], at most $max_fanout loads each within $bin_um um bins"
}

# Keep the constant nets out of repair
proc hold_constant_nets {} {
    set count 0
    foreach tie [tie_cells] {
        set net [[tie_output $tie] getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
            incr count
        }
    }
    puts "ties: $count constant nets held out of repair"
}
