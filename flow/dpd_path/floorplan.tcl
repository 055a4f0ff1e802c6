# dpd_path floorplan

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
set core_x0 [expr {ceil($core_space / $site_width) * $site_width}]
set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]
set core_y0 $row_height
if {$die_height eq ""} {
    set core_height [expr {($cell_area + $macro_area) / $utilization / ($core_x1 - $core_x0)}]
    set rows [expr {int(ceil($core_height / $row_height))}]
    set die_height [expr {($rows + 2) * $row_height}]
}
set core_y1 [expr {$die_height - $row_height}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, outline %.2f x %.2f um, core %.2f x %.2f um" \
    $cell_area $macro_area $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Lay the routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the SRAMs side by side along the top edge, pins facing down
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend srams [list [$inst getName] $inst]
    }
}
set srams [lmap item [lsort -index 0 $srams] { lindex $item 1 }]
if {[llength $srams] != 2} {
    error "expected two $sram instances, found [llength $srams]"
}
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set sram_y [expr {$core_y0 + floor(($core_y1 - $sram_top_halo - $sram_height - $core_y0) / $row_height) * $row_height}]
# place_macro may move a macro by up to one track to line up its pins, so the
# east SRAM keeps one site more from the core edge.
set sram_x [list \
    [expr {$core_x0 + ceil($sram_side_halo / $site_width) * $site_width}] \
    [expr {$core_x0 + (floor(($core_x1 - $core_x0 - $sram_side_halo - $sram_width) / $site_width) - 1) * $site_width}]]
foreach inst $srams x $sram_x {
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] placed_x placed_y
    puts [format "floorplan: %s at (%.2f, %.2f) %s" [$inst getName] [expr {double($placed_x) / $dbu}] \
        [expr {double($placed_y) / $dbu}] [$inst getOrient]]
}

# Keep cells out of the SRAM band and off the SRAM pins
# The rows of the band go too, so that no cell rail runs under an SRAM.
set band_y0 [expr {$sram_y - $sram_pin_halo}]
odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] + [expr {round($row_height * $dbu)}] > round($band_y0 * $dbu)} {
        odb::dbRow_destroy $row
    }
}
puts [format "floorplan: logic band %.2f um high below the SRAM band" [expr {$band_y0 - $core_y0}]]

# Place the pins on the bottom edge, in data-flow order toward the east end
place_bottom_pins $pin_groups $pin_layers $pin_pitch $pin_east_space $die_width $site_width

# Swap the flops for scan flops
swap_scan_flops $scan_pairs $scan_enable

save_stage 1_floorplan
