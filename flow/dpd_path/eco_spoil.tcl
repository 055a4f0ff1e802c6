# dpd_path spoiled copy for the ECO self-test

source flow/dpd_path/setup.tcl
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
set threads 4
open_stage 6_final
read_spef $results/6_final.spef
report_violations "before the spoil"
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the hold buffers in front of the first SRAM's inputs
set sram_cell [lindex [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    $inst getName
}]] 0]
set hold_buffers {}
foreach iterm [[$block findInst $sram_cell] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
        lappend hold_buffers [[$driver getInst] getName]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
}
puts "spoil: [llength $hold_buffers] hold buffers in front of $sram_cell"

# Find the four repair buffers whose removal leaves the most loads on one driver
set candidates {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[$input getSigType] ne "SIGNAL" || [$input getFirstOutput] eq "NULL"} {
        continue
    }
    lappend candidates [list [$inst getName] [expr {[llength [$input getITerms]] + [llength [$output getITerms]] - 3}]]
}
set repair_buffers [lmap candidate [lrange [lsort -integer -decreasing -index 1 $candidates] 0 3] { lindex $candidate 0 }]
puts "spoil: repair buffers $repair_buffers"

# Find the four worst setup endpoints at the slow corner
set late_pins [lmap path [find_timing_paths -path_delay max -corner slow -path_group clk -group_path_count 4 \
        -endpoint_path_count 1 -sort_by_slack] {
    get_full_name [get_property $path endpoint]
}]
puts "spoil: late endpoints $late_pins"

# Remove the buffers and put two delay cells in front of each late endpoint
remove_fillers
set before [record_layout]
global_route -start_incremental
remove_buffers {*}$hold_buffers {*}$repair_buffers
foreach pin $late_pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    set location [lmap coordinate [$inst getLocation] { expr {double($coordinate) / $dbu} }]
    foreach stage {1 2} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] -location $location \
            -buffer_name spoil_delay -net_name spoil_delay
    }
}

# Route the changed nets and write the spoiled copy over 6_final
place_changed_cells $before
unroute_changed_nets $before
global_route -end_incremental
lassign [route_changed_nets 6_final] markers antennas
if {$markers || $antennas} {
    error "the spoiled copy has $markers router and $antennas antenna violations"
}
save_routed 6_final
report_violations "spoiled"
report_check_types -max_slew -max_capacitance -max_fanout -violators
