# dpd_top global route

source flow/dpd_top/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
open_stage 4_cts
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Put a diode on a net at a place, for the legalizer to settle
proc add_diode {master net x y {prefix partition_diode}} {
    set inst [odb::dbInst_create [ord::get_db_block] $master "${prefix}_[incr ::diode_count]"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Keep the diodes inside the spine's rows
set rows [$block getRows]
set row_low [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set row_high [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMin}]]

# Protect the partition pins
# The partition's abstract holds no diffusion behind its outputs and only its
# own side of each input, so a long top wire on a partition pin can break the
# antenna rule in the GDS while the check passes. Each partition input gets a
# diode beside its pin, and each gate that a partition output drives gets one
# beside that gate.
set diode [[ord::get_db] findMaster $antenna_cell]
set diode_count 0
set pin_diodes 0
set load_diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set y [expr {min(max([$box yMin], $row_low), $row_high)}]
            add_diode $diode $net [expr {([$box xMin] + [$box xMax]) / 2}] $y
            incr pin_diodes
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
                lassign [[$load getInst] getLocation] x y
                add_diode $diode $net $x $y
                incr load_diodes
            }
        }
    }
}
puts "antenna: $pin_diodes diodes at partition inputs, $load_diodes at gates that partitions drive"

# Protect the top's input ports
# The top's abstract states no antenna areas either, so the chip's router
# can't protect the wires that it brings to them. Each gate that an input
# port drives gets a diode beside it.
set port_diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
            lassign [[$load getInst] getLocation] x y
            add_diode $diode $net $x $y port_diode
            incr port_diodes
        }
    }
}
puts "antenna: $port_diodes diodes at gates that top input ports drive"
detailed_placement
check_placement -verbose
global_connect

# Cut the capacity of the horizontal layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route on the gcell grid, stopping at any overflow
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: timing before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the global routes and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_repair.rpt

# Protect the remaining long nets
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_supplies VDD VSS
puts "global route: [check_antennas -report_file $results/5_1_antenna.rpt] antenna violations"

# Report timing at both corners
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $results/5_1_grt_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $results/5_1_grt_hold.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $results/5_1_grt_hold_slow.rpt
puts "global route: timing after repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_1_grt
