# dpd_top placement

source flow/dpd_top/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/ties.tcl
source flow/common/spares.tcl
open_stage 2_pdn
if {![llength [get_lib_cells -quiet */$partition]]} {
    read_sdc $budget_sdc
}
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Stitch the top's own scan flops into chains by location
# The spine is long and low, so each chain takes a horizontal band of it and
# runs west to east, column by column, turning at each column. Chains then
# start near their scan_in pins on the west edge and end near their scan_out
# pins on the east edge.
proc stitch_top_chains {first chains column_um avoid_end} {
    set block [ord::get_db_block]
    set column [expr {int($column_um * [$block getDefUnits])}]

    # Collect the scan flops with their centres
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        # Order the band by column, turning at each column
        set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set keyed {}
        foreach flop $band {
            lassign $flop inst x y
            set slot [expr {$x / $column}]
            lappend keyed [list $inst [expr {$slot % 2 ? -$y : $y}] $slot]
        }
        set order [lmap item [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] { lindex $item 0 }]

        # Keep the chain's end off the flops named in avoid_end
        set last [lindex $order end]
        foreach pattern $avoid_end {
            if {[string match $pattern [$last getName]]} {
                set order [linsert [lrange $order 0 end-1] end-1 $last]
                break
            }
        }

        # Wire scan in, flop to flop, and scan out
        set index [expr {$first + $chain}]
        set port [$block findBTerm "scan_in\[$index\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $port connect $previous
        }
        set link 0
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [pin_net [$inst findITerm Q] "scan_${index}_[incr link]"]
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        if {$old ne "NULL"} {
            remove_dead_drivers [list $old]
        }
        puts "scan: chain $index has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}

# Keep each passing-bus slice near its own end of the spine
# A slice's registers are found through the bus ports that they read or drive.
set rows [$block getRows]
set spine_low [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set spine_high [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set spine_west [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
set spine_east [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
set reach [expr {round($slice_reach * $dbu)}]
foreach {side x0 x1} [list s_axi $spine_west [expr {$spine_west + $reach}] m_axi [expr {$spine_east - $reach}] $spine_east] {
    set prefixes {}
    foreach bterm [$block getBTerms] {
        if {![string match ${side}_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[regexp {^([^.]+)\.} [[$iterm getInst] getName] -> prefix]} {
                dict incr prefixes $prefix
            }
        }
    }
    set slice [lindex [lsort -stride 2 -index 1 -integer -decreasing $prefixes] 0]
    set region [odb::dbRegion_create $block "${side}_slice"]
    odb::dbBox_create $region $x0 $spine_low $x1 $spine_high
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "$slice.*" [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    puts "floorplan: $members cells of $slice held within [format %.0f $slice_reach] um of the $side end"
}

# Give each constant load its own tie cell
split_constant_nets

# Place roughly to learn where the flops and loads of the ties lie
global_placement -density $place_density

# Place the spare clusters, so that the chains take their flops
if {$spare_cells} {
    insert_spare_clusters [spare_points_by_registers $spare_columns $spare_lines $spare_register_reach $spare_gap_columns] \
        clk $scan_enable $tie_max_fanout $spare_reach
    if {$spare_clock_gate} {
        gate_spare_clocks clk $scan_enable [[[$block findInst u_path_a1] findITerm rst_n] getNet] sg13g2_slgcp_1 sg13g2_inv_1
    }
}
stitch_top_chains $scan_first_chain $scan_chains $scan_band $scan_avoid_end
group_tie_cells $tie_max_fanout $tie_bin

# Place again, timing-driven, with the chains
global_placement -density $place_density -timing_driven
check_timing_setup
save_stage 3_1_global
write_verilog $results/3_1_global.v

# Buffer the ports, then repair slew, capacitance and fanout
estimate_parasitics -placement
hold_constant_nets
buffer_ports
repair_design
puts "scan: $scan_enable drives [llength [[$block findNet $scan_enable] getITerms]] pins after repair"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells' supplies
global_connect
check_supplies VDD VSS

# Report timing at both corners
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $results/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $results/3_place_hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 3_place
write_verilog $results/3_place.v
