# Scan flops and chains by odb

# Swap every plain flop for its mux-D scan twin
proc swap_scan_flops {pairs enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $pairs $master_name]} {
            continue
        }
        set scan_master [$db findMaster [dict get $pairs $master_name]]

        # Note the connections, then rebuild the instance under its own name
        set links {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend links [[$iterm getMTerm] getName] $net
            }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $links {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable
        incr count
    }
    puts "scan: swapped $count flops for scan flops"
    return $count
}

# Give a pin a net, making one if it has none
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove cells that now drive nothing, such as the ties of the scan outputs
proc remove_dead_drivers {nets} {
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[llength [$net getBTerms]]} {
                continue
            }
            set loads 0
            foreach iterm [$net getITerms] {
                incr loads [$iterm isInputSignal]
            }
            if {$loads} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $net
        }
        set nets [lsort -unique $next]
    }
}

# Take the flop nearest a port out of the list
proc take_nearest {flops_name port} {
    upvar 1 $flops_name flops
    set box [$port getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
        lassign $flop inst x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set inst [lindex $flops $best 0]
    set flops [lreplace $flops $best $best]
    return $inst
}

# Order flops band by band, turning at each band
proc serpentine {flops band upward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$upward ? $y / $band : -($y / $band)}]
        lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    lmap item [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] { lindex $item 0 }
}

# Stitch the scan flops into chains by location
# Each chain starts and ends at the flops nearest its scan ports, so the port
# paths stay short. In between it takes a vertical strip of the core, up its
# west half and down its east half, band by band. A chain never ends on a flop
# that avoid_end names.
proc stitch_scan_chains {chains scan_in scan_out {band_um 20.0} {avoid_end {}}} {
    set block [ord::get_db_block]
    set band [expr {int($band_um * [$block getDefUnits])}]

    # Collect the scan flops with their centres
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Take the flops next to the scan ports first
    for {set chain 0} {$chain < $chains} {incr chain} {
        set head($chain) [take_nearest flops [$block findBTerm "$scan_in\[$chain\]"]]
        set tail($chain) [take_nearest flops [$block findBTerm "$scan_out\[$chain\]"]]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        # Run up the west half of the strip and down the east half
        set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order [concat [list $head($chain)] \
            [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
            [serpentine [lrange $strip $half end] $band 0] \
            [list $tail($chain)]]

        # Keep the chain's end off the flops named in avoid_end
        set last [lindex $order end]
        foreach pattern $avoid_end {
            if {[string match $pattern [$last getName]]} {
                set order [linsert [lrange $order 0 end-1] end-1 $last]
                break
            }
        }

        # Wire scan in, flop to flop, and scan out
        set port [$block findBTerm "$scan_in\[$chain\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "$scan_in\[$chain\]"]
            $port connect $previous
        }
        set link 0
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [pin_net [$inst findITerm Q] "scan_${chain}_[incr link]"]
        }
        set port [$block findBTerm "$scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        if {$old ne "NULL"} {
            remove_dead_drivers [list $old]
        }
        puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}

# Report the buffer tree behind the scan enable port
proc report_enable_tree {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set cells 0
    set widest 0
    set depth 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
                    incr cells
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set nets $next
        incr depth
    }
    puts "scan: $port drives a tree of $cells buffers and inverters, [expr {$depth - 1}] levels deep, at most $widest loads a net"
}
