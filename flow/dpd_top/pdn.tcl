# dpd_top power grid

source flow/dpd_top/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
open_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the partitions and the channel centre between them
set partitions {}
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend partitions $inst
        lappend edges [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]
    }
}
set edges [lsort -real -unique $edges]
set channel_x [expr {0.5 * ([lindex $edges 1] + [lindex $edges 2])}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# Top grid
# TopMetal1 pairs repeat along the spine, and one pair runs up the middle of
# each channel. TopMetal2 runs over the whole die and out to its west and
# east edges, where the chip's grid joins the straps.
set tm1_offset [expr {fmod($channel_x - $tm1_width - 0.5 * $tm1_spacing - $core_x, $strap_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
    -pitch $strap_pitch -offset $tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
    -pitch $strap_pitch -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partition supply pins
# TopMetal2 crosses each partition's TopMetal1 pins and joins them directly.
define_pdn_grid -name partitions -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Keep the top's TopMetal1 off the partitions
# Each partition has a TopMetal1 grid of its own. A blockage over every
# partition while the grid is built cuts the top's TopMetal1 back to the spine
# and the channels.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set blockages {}
foreach inst $partitions {
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $tm1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# Check the supplies
check_supplies VDD VSS

save_stage 2_pdn
