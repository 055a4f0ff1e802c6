# dpd_path floorplan with two SRAM rows

source flow/dpd_path/setup.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/dpd_path/outline.tcl
set_thread_count $threads

# Read the netlist
read_corner_libraries
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the cell area with every flop counted as its scan twin
lassign [netlist_area $scan_pairs] cell_area macro_area

# Derive the outline from the area at the target utilization
# The top is two partitions, the channel and the margins wide, and two
# partitions, the spine and the margins high. With the core area A, the core
# width w and the partition's edges around its core (dx on each side, one row
# at the bottom and the top), the die is at the aspect a when
#   2 (w + 2 dx) + channel + 2 margin = a (2 (A / w + 2 row) + spine + 2 margin)
# which gives w from 2 w^2 + b w - 2 a A = 0.
set core_x0 [expr {ceil($core_space / $site_width) * $site_width}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
if {$die_width eq ""} {
    set linear [expr {4 * $core_x0 + $top_channel + 2 * $top_margin \
        - $die_aspect * (4 * $row_height + $top_spine + 2 * $top_margin)}]
    set wanted [expr {(-$linear + sqrt($linear * $linear + 16 * $die_aspect * $core_area)) / 4}]
    set die_width [expr {ceil(($wanted + 2 * $core_x0) / $site_width) * $site_width}]
}
set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]
set core_y0 $row_height
if {$die_height eq ""} {
    set rows [expr {int(ceil($core_area / ($core_x1 - $core_x0) / $row_height))}]
    set die_height [expr {($rows + 2) * $row_height}]
}
set core_y1 [expr {$die_height - $row_height}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, outline %.2f x %.2f um, core %.2f x %.2f um" \
    $cell_area $macro_area $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
set top_width [expr {2 * $die_width + $top_channel + 2 * $top_margin}]
set top_height [expr {2 * $die_height + $top_spine + 2 * $top_margin}]
puts [format "floorplan: the top would be %.2f x %.2f um (%.3f:1)" $top_width $top_height [expr {$top_width / $top_height}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Lay the routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the SRAMs in tap order
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend srams [list [$inst getName] $inst]
    }
}
set srams [lmap item [lsort -index 0 $srams] { lindex $item 1 }]
if {[llength $srams] != [tcl::mathop::+ {*}$sram_rows]} {
    error "expected [tcl::mathop::+ {*}$sram_rows] $sram instances in rows of $sram_rows, found [llength $srams]"
}
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set west_x [expr {$core_x0 + ceil($sram_side_halo / $site_width) * $site_width}]
# place_macro may move a macro by up to one track to line up its pins, so the
# east SRAM keeps one site more from the core edge.
set east_x [expr {$core_x0 + (floor(($core_x1 - $core_x0 - $sram_side_halo - $sram_width) / $site_width) - 1) * $site_width}]

# Place an SRAM unrotated, pins facing down, and fix it
proc place_sram {inst x y} {
    global dbu
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] placed_x placed_y
    puts [format "floorplan: %s at (%.2f, %.2f) %s" [$inst getName] [expr {double($placed_x) / $dbu}] \
        [expr {double($placed_y) / $dbu}] [$inst getOrient]]
}

# Place the SRAMs of taps 0 and 1 side by side along the top edge
set top_y [expr {$core_y0 + floor(($core_y1 - $sram_top_halo - $sram_height - $core_y0) / $row_height) * $row_height}]
foreach inst [lrange $srams 0 1] x [list $west_x $east_x] {
    place_sram $inst $x $top_y
}

# Place the SRAM of tap 2 in the second row, at the west end
# The logic rows are those below the first row's pin halo, less the second
# row's band. The band between the rows takes term_band_share of their area,
# with the rows beside the tap-2 SRAM counted below the band.
set logic_top [expr {$top_y - $sram_pin_halo}]
set second_band [expr {$sram_pin_halo + $sram_height + $sram_top_halo}]
set second_width [expr {$west_x + $sram_width + $sram_side_halo - $core_x0}]
set core_width [expr {$core_x1 - $core_x0}]
set logic_height [expr {$logic_top - $core_y0 - $second_band}]
set band [expr {$term_band_share * ($logic_height + (1.0 - $second_width / $core_width) * $second_band)}]
set second_y [expr {$core_y0 + floor(($logic_top - $band - $sram_top_halo - $sram_height - $core_y0) / $row_height) * $row_height}]
place_sram [lindex $srams 2] $west_x $second_y
puts [format "floorplan: logic band %.2f um high between the SRAM rows, %.2f um below the second row" \
    [expr {$logic_top - $second_y - $sram_height - $sram_top_halo}] [expr {$second_y - $sram_pin_halo - $core_y0}]]

# Keep cells out of the first row's band and off its pins
# The rows of the band go too, so that no cell rail runs under an SRAM.
set keepouts [list [list $core_x0 $logic_top $core_x1 $core_y1]]

# Keep cells off the tap-2 SRAM with its halos and pins, out to the west edge
set second_x1 [expr {double([[[lindex $srams 2] getBBox] xMax]) / $dbu + $sram_side_halo}]
lappend keepouts [list $core_x0 [expr {$second_y - $sram_pin_halo}] $second_x1 [expr {$second_y + $sram_height + $sram_top_halo}]]
foreach box $keepouts {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Cut the rows back to the parts outside the keep-outs
set row_pitch [expr {round($row_height * $dbu)}]
set cut 0
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set step [$row getSpacing]
    set pieces [list [list $row_x [expr {$row_x + [$row getSiteCount] * $step}]]]
    set touched 0
    foreach box $keepouts {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
        if {$row_y + $row_pitch <= $y0 || $row_y >= $y1} {
            continue
        }
        set touched 1
        set left {}
        foreach piece $pieces {
            lassign $piece a b
            if {$a < $x0} {
                lappend left [list $a [expr {min($b, $row_x + ($x0 - $row_x) / $step * $step)}]]
            }
            if {$b > $x1} {
                lappend left [list [expr {max($a, $row_x + ($x1 - $row_x + $step - 1) / $step * $step)}] $b]
            }
        }
        set pieces $left
    }
    if {!$touched} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    incr cut
    set part 0
    foreach piece $pieces {
        lassign $piece a b
        if {$b > $a} {
            odb::dbRow_create $block ${name}_[incr part] $row_site $a $row_y $orient $direction [expr {($b - $a) / $step}] $step
        }
    }
}
puts "floorplan: $cut rows cut at the keep-outs, [llength [$block getRows]] rows left"

# Place the pins on the bottom edge, in data-flow order toward the east end
place_bottom_pins $pin_groups $pin_layers $pin_pitch $pin_east_space $die_width $site_width

# Swap the flops for scan flops
swap_scan_flops $scan_pairs $scan_enable

save_stage 1_floorplan
