# Spare cells

# One cluster: the gates that a late gate-level fix usually needs, a strong
# buffer, and two of the design's scan flops with reset
set spare_mix {
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_inv_1 2
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_xor2_1 1
    sg13g2_mux2_1 1
    sg13g2_buf_4 1
    sg13g2_sdfrbpq_1 2
}
set spare_flop sg13g2_sdfrbpq_1

# Find the rows' bounding box and the heights of evenly spread lines in it
proc spare_rows {lines} {
    set rows [[ord::get_db_block] getRows]
    set x0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
    set ys {}
    for {set line 0} {$line < $lines} {incr line} {
        lappend ys [expr {round($y0 + ($line + 0.5) * ($y1 - $y0) / $lines)}]
    }
    return [list $x0 $y0 $x1 $y1 $ys]
}

# Spread cluster centres evenly over the rows' bounding box
proc spare_points {columns lines} {
    lassign [spare_rows $lines] x0 y0 x1 y1 ys
    set points {}
    foreach y $ys {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}] $y]
        }
    }
    return $points
}

# Put a column in the middle of the widest gap of a sorted list of columns,
# and return its position and the gap's width
proc split_widest_gap {centres_name} {
    upvar 1 $centres_name centres
    set widest 0
    for {set index 1} {$index < [llength $centres]} {incr index} {
        set gap [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]
        if {$gap > $widest} {
            set widest $gap
            set at $index
        }
    }
    set x [expr {[lindex $centres [expr {$at - 1}]] + $widest / 2}]
    set centres [linsert $centres $at $x]
    return [list $x $widest]
}

# Put cluster columns where the registers are, lines evenly over the rows
# Columns cover the registers' x positions greedily, so that every register
# lies within reach_um of a cluster in a straight line, given the lines'
# vertical spacing. Columns left over go into the widest gaps between them.
# Each of gap_columns more columns then takes the widest gap left with one
# cluster at mid-height, which serves a later fix there without a line's
# worth of spares where no register stands.
proc spare_points_by_registers {columns lines reach_um {gap_columns 0}} {
    set block [ord::get_db_block]
    lassign [spare_rows $lines] x0 y0 x1 y1 ys
    set reach [expr {$reach_um * [$block getDefUnits]}]
    set rise [expr {($y1 - $y0) / (2.0 * $lines)}]
    if {$rise >= $reach} {
        error "spares: $lines lines leave registers farther than $reach_um um from any line"
    }
    set half_width [expr {sqrt($reach * $reach - $rise * $rise)}]

    # Collect the registers' x positions
    set xs {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        error "spares: no register to place the clusters by"
    }

    # Cover them greedily from the west
    set centres {}
    foreach x [lsort -integer $xs] {
        if {![llength $centres] || $x > [lindex $centres end] + $half_width} {
            lappend centres [expr {round(min($x + $half_width, $x1))}]
        }
    }
    if {[llength $centres] > $columns} {
        error "spares: the registers need [llength $centres] columns within $reach_um um, more than $columns"
    }

    # Split the widest gaps with the columns left over
    while {[llength $centres] < $columns} {
        split_widest_gap centres
    }

    set points {}
    foreach y $ys {
        foreach x $centres {
            lappend points [list $x $y]
        }
    }
    puts "spares: [llength $centres] columns at [lmap x $centres {format %.0f [expr {$x / double([$block getDefUnits])}]}] um"

    # Split the widest gaps left with single clusters at mid-height
    set middle [expr {round(($y0 + $y1) / 2.0)}]
    for {set column 0} {$column < $gap_columns} {incr column} {
        lassign [split_widest_gap centres] x widest
        lappend points [list $x $middle]
        puts "spares: one cluster at [format %.0f [expr {$x / double([$block getDefUnits])}]] um, mid-height, in a gap of [format %.0f [expr {$widest / double([$block getDefUnits])}]] um"
    }
    return $points
}

# List the boxes that a cluster must not overlap
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Find two adjacent rows with a free span of the given width nearest a point
# Rows are tried by distance from the point, and in each pair of rows the
# span moves out from the point one site at a time, up to reach_um either way.
proc free_span {x y width obstacles reach_um} {
    set block [ord::get_db_block]
    set rows [lsort -integer -index 1 [lmap row [$block getRows] {
        list $row [[$row getBBox] yMin]
    }]]
    set order {}
    for {set index 0} {$index < [llength $rows] - 1} {incr index} {
        set bottom [lindex $rows $index 0]
        set top [lindex $rows [expr {$index + 1}] 0]
        set middle [[$bottom getBBox] yMax]
        lappend order [list $bottom $top [expr {abs($middle - $y)}]]
    }
    set reach [expr {round($reach_um * [$block getDefUnits])}]
    foreach pair [lsort -integer -index 2 $order] {
        lassign $pair bottom top
        set bottom_box [$bottom getBBox]
        set top_box [$top getBBox]
        if {[$top_box yMin] != [$bottom_box yMax]} {
            continue
        }
        set site [$bottom getSpacing]
        set origin [$bottom_box xMin]
        set west [expr {max([$bottom_box xMin], [$top_box xMin])}]
        set east [expr {min([$bottom_box xMax], [$top_box xMax])}]
        set start [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                set box [list $candidate [$bottom_box yMin] [expr {$candidate + $width}] [$top_box yMax]]
                if {[lindex $box 0] < $west || [lindex $box 2] > $east} {
                    continue
                }
                set clear 1
                foreach obstacle $obstacles {
                    if {[lindex $obstacle 0] < [lindex $box 2] && [lindex $obstacle 2] > [lindex $box 0]
                        && [lindex $obstacle 1] < [lindex $box 3] && [lindex $obstacle 3] > [lindex $box 1]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    return [list $bottom $top $candidate]
                }
            }
        }
    }
    error "spares: no free span of [expr {$width / double([$block getDefUnits])}] um within $reach_um um of ($x $y)"
}

# Create the tie cells of one cluster, each with at most max_fanout loads
proc spare_ties {prefix master level loads max_fanout} {
    set block [ord::get_db_block]
    set ties {}
    set count 0
    for {set start 0} {$start < [llength $loads]} {incr start $max_fanout} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_tie${level}_$count]
        set net [odb::dbNet_create $block ${prefix}_${level}_$count]
        [tie_output $tie] connect $net
        foreach load [lrange $loads $start [expr {$start + $max_fanout - 1}]] {
            $load connect $net
        }
        lappend ties $tie
        incr count
    }
    return $ties
}

# Create the spare clusters, tie their inputs and fix them in place
# Combinational spares are dont_touch, so that repair and the clock tree leave
# them alone. The flops are not, since the tree builder stops on a dont_touch
# sink; they stay because they are fixed and their outputs feed the scan
# chains. Their clocks hang on the root clock net, ungated, and their scan
# enables on the scan enable net; the chains are stitched after this.
proc insert_spare_clusters {points clock_port enable_port tie_max_fanout reach_um} {
    global spare_mix spare_flop
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock [[$block findBTerm $clock_port] getNet]
    set enable [[$block findBTerm $enable_port] getNet]
    set obstacles [spare_obstacles]
    set cells 0
    set tie_count 0

    set index 0
    foreach point $points {
        set prefix [format spare_c%02d $index]

        # Create the cluster's cells and sort their inputs
        set lower {}
        set upper {}
        set low {}
        set high {}
        foreach {master count} $spare_mix {
            regsub {^sg13g2_(.*)_[0-9]+$} $master {\1} kind
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$copy]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    switch -- [expr {$master eq $spare_flop ? [$mterm getName] : "input"}] {
                        CLK { $iterm connect $clock }
                        SCE { $iterm connect $enable }
                        SCD { }
                        RESET_B { lappend high $iterm }
                        default { lappend low $iterm }
                    }
                }
                if {$master eq $spare_flop} {
                    lappend lower $inst
                } else {
                    lappend upper $inst
                }
                incr cells
            }
        }
        set ties [concat [spare_ties $prefix sg13g2_tielo lo $low $tie_max_fanout] \
            [spare_ties $prefix sg13g2_tiehi hi $high $tie_max_fanout]]
        incr tie_count [llength $ties]
        foreach inst $upper {
            $inst setDoNotTouch 1
        }

        # Lay the flops in the lower row and the rest in the upper one
        set upper [concat $upper $ties]
        set widths {}
        foreach group [list $lower $upper] {
            set sum 0
            foreach inst $group {
                incr sum [[$inst getMaster] getWidth]
            }
            lappend widths $sum
        }
        set width [tcl::mathfunc::max {*}$widths]
        lassign $point x y
        lassign [free_span $x $y $width $obstacles $reach_um] bottom top start
        foreach group [list $lower $upper] row [list $bottom $top] {
            set position $start
            foreach inst $group {
                $inst setOrient [$row getOrient]
                $inst setLocation $position [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                incr position [[$inst getMaster] getWidth]
            }
        }
        lappend obstacles [list $start [[$bottom getBBox] yMin] [expr {$start + $width}] [[$top getBBox] yMax]]
        set centre_x [expr {($start + $width / 2) / double([$block getDefUnits])}]
        set centre_y [expr {[[$top getBBox] yMin] / double([$block getDefUnits])}]
        puts [format "spares: cluster %s at (%.1f, %.1f) um, %d cells and %d ties" $prefix $centre_x $centre_y \
            [expr {[llength $lower] + [llength $upper] - [llength $ties]}] [llength $ties]]
        incr index
    }
    puts "spares: $index clusters, $cells spare cells and $tie_count tie cells"
}

# Move the spare flops' clocks behind one gate that opens in reset and scan shift
# The flops serve only an ECO and the chains, so after reset, where they load
# their tied inputs, they need no clock edge until scan shift. The gate's
# enable is the inverted reset, which keeps the flops clocked for timing, and
# its test enable is the scan enable. An ECO that takes a spare flop moves
# its clock pin to a functional clock net. Gate and inverter are dont_touch,
# so that no repair folds them away, and their names keep clear of the
# clusters' spare_ prefix.
proc gate_spare_clocks {clock_port enable_port reset_net gate_master inverter_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock [[$block findBTerm $clock_port] getNet]
    set enable [[$block findBTerm $enable_port] getNet]

    # Find the spare flops on the clock net
    set pins {}
    foreach iterm [$clock getITerms] {
        if {[string match spare_c* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        error "spares: no spare flop on the clock net [$clock getName]"
    }

    # Create the gate and its enable at the flops' mean position
    set gate [odb::dbInst_create $block [$db findMaster $gate_master] gate_spare_clock]
    set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] invert_spare_reset]
    set gated [odb::dbNet_create $block gated_spare_clock]
    set in_reset [odb::dbNet_create $block reset_for_spares]
    $gated setSigType CLOCK
    foreach iterm [$inverter getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $in_reset
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $reset_net
        }
    }
    foreach iterm [$gate getITerms] {
        switch -- [[$iterm getMTerm] getName] {
            CLK { $iterm connect $clock }
            GATE { $iterm connect $in_reset }
            SCE { $iterm connect $enable }
            GCLK { $iterm connect $gated }
        }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm connect $gated
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    foreach inst [list $gate $inverter] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    puts [format "spares: %d spare flop clocks behind %s at (%.1f, %.1f) um, open in reset on %s" [llength $pins] \
        [$gate getName] [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}] [$reset_net getName]]
}
