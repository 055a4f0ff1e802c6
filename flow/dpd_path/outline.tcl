# Partition outline steps

# Sum the cell and macro area, with every flop counted as its scan twin
proc netlist_area {scan_pairs} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $scan_pairs [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $scan_pairs [$master getName]]]
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [list $cell_area $macro_area]
}

# Place the pins on the bottom edge in data-flow order, toward the east end
# Each pattern of groups names one port group, which must match a port, and
# the groups together must name every port exactly once.
proc place_bottom_pins {groups layers pitch east_space die_width site_width} {
    set block [ord::get_db_block]
    set ports [lmap bterm [$block getBTerms] { $bterm getName }]
    set ordered {}
    foreach pattern $groups {
        set group [lsearch -all -inline -glob $ports $pattern]
        set group [lsort -command {apply {{a b} {
            regexp {^(.*?)(?:\[(\d+)\])?$} $a -> name_a bit_a
            regexp {^(.*?)(?:\[(\d+)\])?$} $b -> name_b bit_b
            if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
            expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
        }}} $group]
        if {![llength $group]} {
            error "pin group $pattern matches no port"
        }
        lappend ordered {*}$group
    }
    if {[llength $ordered] != [llength $ports] || [llength [lsort -unique $ordered]] != [llength $ports]} {
        error "the pin groups name [llength [lsort -unique $ordered]] of [llength $ports] ports"
    }

    set pin_start [expr {floor(($die_width - $east_space - ([llength $ordered] - 1) * $pitch) / $site_width) * $site_width}]
    set index 0
    foreach port $ordered {
        set x [expr {$pin_start + $index * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $port -layer $layer -location [list $x 0] -pin_size {0.24 0.96} -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %d pins from x = %.2f to %.2f um on the bottom edge" [llength $ordered] $pin_start \
        [expr {$pin_start + ($index - 1) * $pitch}]]
}
