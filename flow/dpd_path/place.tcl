# dpd_path placement

source flow/dpd_path/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/ties.tcl
source flow/common/rows.tcl
source flow/common/spares.tcl
open_stage 2_pdn
set_routing_layers -signal $signal_layers

# Find the rows
set block [ord::get_db_block]
set row_ys [lsort -integer -unique [lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]

# Fix each SRAM's read-data registers right below its DOUT pins
# The DOUT pins may drive at most 64 fF, so the registers go into the rows
# right below them. SRAMs at one height share those rows.
set read_data {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    set sram_y [lindex [$inst getLocation] 1]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                dict lappend read_data $sram_y [list [$load getInst] [shape_centre [$iterm getBBox]]]
            }
        }
    }
}
set fixed 0
set used 0
dict for {sram_y registers} $read_data {
    set below {}
    foreach y $row_ys {
        if {$y < $sram_y} {
            lappend below $y
        }
    }
    incr used [fix_in_rows $registers [lreverse $below]]
    incr fixed [llength $registers]
}
puts "floorplan: $fixed read-data registers fixed below the SRAM pins in $used rows"

# Fix the port registers in the bottom rows, under their pins
# One budget serves every instance only if each port path stays inside the
# pin's own corner of the partition.
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set centre [shape_centre [$bterm getBBox]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {![[$inst getMaster] isSequential] || [$inst getPlacementStatus] eq "FIRM"} {
            continue
        }
        if {([$bterm getIoType] eq "INPUT" && $pin eq "D") || ([$bterm getIoType] eq "OUTPUT" && $pin eq "Q")} {
            lappend port_registers [list $inst $centre]
        }
    }
}
set used [fix_in_rows $port_registers $row_ys]
puts "floorplan: [llength $port_registers] port registers fixed under their pins in $used rows"

# Give each constant load its own tie cell
split_constant_nets

# Place roughly to learn where the flops and loads of the ties lie
global_placement -density $place_density

# Place the spare clusters, so that the chains take their flops
if {$spare_cells} {
    insert_spare_clusters [spare_points $spare_columns $spare_lines] clk $scan_enable $tie_max_fanout $spare_reach
    if {$spare_clock_gate} {
        gate_spare_clocks clk $scan_enable [[$block findBTerm rst_n] getNet] sg13g2_slgcp_1 sg13g2_inv_1
    }
}
stitch_scan_chains $scan_chains scan_in scan_out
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
report_enable_tree $scan_enable

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros R0

# Connect the new cells' supplies
global_connect
check_supplies VDD VSS

# Report timing at both corners
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $results/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $results/3_place_hold.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format end > $results/3_place_setup_end.rpt
report_checks -corner fast -path_delay min -group_path_count 200 -sort_by_slack -format end > $results/3_place_hold_end.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the functional mode alone, as sign-off times it
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format end > $results/3_place_func_setup_end.rpt
puts "timing: functional mode"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
save_stage 3_place
write_verilog $results/3_place.v
