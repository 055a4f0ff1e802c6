# dpd_top floorplan

source flow/dpd_top/setup.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
set_thread_count $threads

# Read the netlist
read_corner_libraries
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the partitions and their size
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 4} {
    error "expected 4 instances of $partition, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set part_width [expr {double([$master getWidth]) / $dbu}]
set part_height [expr {double([$master getHeight]) / $dbu}]

# Find the row height
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set row_height [expr {double([$found getHeight]) / $dbu}]
    }
}

# Derive the die
# Partition x positions sit on the Metal2 and Metal4 pitch, so that mirrored
# copies keep their pins on track. Rounding may narrow a channel, never widen it.
set west_x [expr {ceil($margin / $site_width) * $site_width}]
set east_x [expr {floor(($west_x + $part_width + $channel) / $site_width) * $site_width}]
set core_right [expr {$west_x + ceil(($east_x + $part_width - $west_x) / $site_width) * $site_width}]
set die_width [expr {$core_right + $west_x}]
set spine_bottom [expr {ceil(($margin + $part_height) / $row_height) * $row_height}]
set spine_rows [expr {round(($die_width / $aspect - 2 * $margin - 2 * $part_height) / $row_height)}]
set spine_top [expr {$spine_bottom + $spine_rows * $row_height}]
set south_y [expr {$spine_bottom - $part_height}]
set north_top [expr {$spine_top + $part_height}]
set die_height [expr {ceil(($north_top + $margin) / $row_height) * $row_height}]
puts [format "floorplan: die %.2f x %.2f um, partition %.2f x %.2f um" $die_width $die_height $part_width $part_height]
puts [format "floorplan: spine %.2f um (%d rows) from y %.2f, channel %.2f um" \
    [expr {$spine_top - $spine_bottom}] $spine_rows $spine_bottom [expr {$east_x - $west_x - $part_width}]]

# Make the die and rows
# Rows start from the die's corner, and the spine's edges are row edges. The
# core spans the partitions, which must lie inside it.
set core_bottom [expr {floor($south_y / $row_height) * $row_height}]
set core_top [expr {ceil($north_top / $row_height) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $west_x $core_bottom $core_right $core_top] \
    -site $site

# Keep rows in the spine only
# Top logic lives in the spine, and the channels must stay free of cells and
# Metal1 rails. One row next to each partition stays empty too, which keeps
# the partition pins reachable and the edge rails clear of the partitions, so
# that they get their vias up to the grid.
set row_low [expr {$spine_bottom + $partition_halo * $row_height}]
set row_high [expr {$spine_top - ($partition_halo + 1) * $row_height}]
foreach row [$block getRows] {
    set low [expr {double([[$row getBBox] yMin]) / $dbu}]
    if {$low < $row_low - 0.001 || $low > $row_high + 0.001} {
        odb::dbRow_destroy $row
    }
}
puts "floorplan: [llength [$block getRows]] rows in the spine"

# Lay the routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partitions
# Each copy turns its pin edge, the bottom edge in its own frame, toward the
# spine and its pin end toward the die centre: antenna A west, band 1 north.
foreach inst $partitions {
    set name [$inst getName]
    if {![regexp {_([ab])([12])$} $name -> antenna band]} {
        error "cannot tell the quadrant of $name"
    }
    set x [expr {$antenna eq "a" ? $west_x : $east_x}]
    set y [expr {$band eq "1" ? $spine_top : $south_y}]
    set orient [dict get {a1 R0 a2 MX b1 MY b2 R180} $antenna$band]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" $name $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Spread a row of pins around a centre on one edge
proc place_pin_row {names edge center step layers} {
    upvar #0 die_width width die_height height
    set grid [expr {0.5 * $step}]
    set first [expr {round(($center - 0.5 * ([llength $names] - 1) * $step) / $grid) * $grid}]
    set index 0
    foreach name $names {
        set position [expr {$first + $index * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north { set location [list $position $height] }
            south { set location [list $position 0] }
            west { set location [list 0 $position] }
            east { set location [list $width $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    return $index
}

# Collect existing ports by pattern
proc port_names {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach port [get_ports -quiet $pattern] {
            lappend found [get_full_name $port]
        }
        foreach port [lsort -dictionary $found] {
            if {$port ni $names} {
                lappend names $port
            }
        }
    }
    return $names
}

# Sample buses at the channels
# Each bus enters its channel from the margin on both vertical layers, lanes of
# antenna A west of the channel and lanes of antenna B east of it.
set channel_x [expr {0.5 * ($west_x + $part_width + $east_x)}]
set pins_per_edge {}
foreach {edge prefix} {north cfr south dac} {
    set names {}
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend names "${prefix}_data\[$bit\]"
    }
    lappend names ${prefix}_valid ${prefix}_config
    for {set bit 64} {$bit < 128} {incr bit} {
        lappend names "${prefix}_data\[$bit\]"
    }
    set names [port_names {*}$names]
    dict set pins_per_edge $edge [place_pin_row $names $edge $channel_x $bus_pin_step $bus_pin_layers]
}

# Clock, resets, test controls and passing bus at spine height
set spine_y [expr {0.5 * ($spine_bottom + $spine_top)}]
set west_names [port_names scan_in* scan_en test_mode rst_n clk axi_rst_n s_axi_b* s_axi_w* s_axi_aw*]
set east_names [port_names scan_out* m_axi_b* m_axi_w* m_axi_aw*]
dict set pins_per_edge west [place_pin_row $west_names west $spine_y $side_pin_step $side_pin_layers]
dict set pins_per_edge east [place_pin_row $east_names east $spine_y $side_pin_step $side_pin_layers]
puts "floorplan: pins per edge $pins_per_edge"

# Check that every port has a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the edge"
    }
}

# Swap the flops for scan flops
swap_scan_flops $scan_pairs $scan_enable

save_stage 1_floorplan
