# Output ports at the chip's load

# Stop the run with a message
proc fail {message} {
    puts "port load: FAIL: $message"
    exit 1
}

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Pick the corner
set corner [setting PORT_LOAD_CORNER slow]
if {$corner ni {slow fast}} {
    fail "PORT_LOAD_CORNER must be slow or fast, not '$corner'"
}
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set mode func
set out [setting PORT_LOAD_OUT build/port_load]
file mkdir $out
puts "port load: corner $corner ($corner_name), mode $mode, $check slack, reports in $out"

# Name the inputs
set top dpd_top
set partition dpd_path
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views [setting PORT_LOAD_PATH_VIEWS build/dpd_path/views]
set netlist [setting PORT_LOAD_NETLIST build/signoff/dpd_top/layout/final.v]
set spef [setting PORT_LOAD_SPEF build/signoff/dpd_top/parasitics/$corner_name.spef]
set cell_lib [setting PORT_LOAD_CELL_LIB $platform/lib/sg13g2_stdcell_$corner_name.lib]
set sram_lib [setting PORT_LOAD_SRAM_LIB $views/${sram}_$sram_corner.lib]
set path_lib [setting PORT_LOAD_PATH_LIB $views/${partition}_$corner.lib]
set path_lef [setting PORT_LOAD_PATH_LEF $views/$partition.lef]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $path_lef]
set sdc constraints/dpd_top.sdc
set driver [setting PORT_LOAD_DRIVER sg13g2_buf_4]
set loads [setting PORT_LOAD_LOADS_FF {10 100}]
set patterns [setting PORT_LOAD_GROUPS {dac_* s_axi_* m_axi_* scan_out*}]

# Check the settings and that every input is there
foreach load $loads {
    if {![string is double -strict $load] || $load <= 0} {
        fail "PORT_LOAD_LOADS_FF must list loads in fF above zero, not '$loads'"
    }
}
if {![llength $loads] || ![llength $patterns]} {
    fail "no load or no port group is given"
}
set missing {}
foreach file [concat $lefs [list $cell_lib $sram_lib $path_lib $netlist $spef $sdc]] {
    if {![file readable $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    fail "missing input: [join $missing {, }]"
}
set stream [open $spef]
set head [read $stream 2000]
close $stream
if {![regexp {\*DESIGN "([^"]*)"} $head -> spef_design] || $spef_design ne $top} {
    fail "$spef is no parasitics file of $top"
}

# Read the libraries and the abstracts
# The partition's abstract makes its instances blocks, which the port budgets
# leave out of the mean clock arrival as sign-off does.
foreach lib [list $cell_lib $sram_lib $path_lib] {
    puts "port load: reading $lib"
    read_liberty $lib
}
foreach lef $lefs {
    read_lef $lef
}

# Link the routed netlist
puts "port load: reading $netlist"
read_verilog $netlist
link_design $top
set leaf_count 0
set unlinked {}
foreach instance [get_cells *] {
    incr leaf_count
    if {[get_lib_cells -quiet */[get_property $instance ref_name]] eq ""} {
        lappend unlinked [get_full_name $instance]
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] cells have no library cell, such as [lrange $unlinked 0 4]"
}
set partitions [get_cells -quiet -filter "ref_name == $partition" *]
if {![llength $partitions]} {
    fail "$top holds no instance of $partition"
}
puts "port load: linked $top with $leaf_count cells, [llength $partitions] of them $partition"

# Read the parasitics and check that every driver got them
proc read_parasitics {} {
    global spef out
    read_spef $spef
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set report $out/annotation.rpt
    set stream [open $report w]
    puts $stream $annotation
    close $stream
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation \
            -> bare_count bare_list partial]} {
        fail "cannot read $report"
    }
    # Skip the drivers whose net has no load, such as an unused partition
    # output, because the extraction writes no wire for them.
    set bare 0
    set unloaded 0
    foreach name [split [string trim $bare_list] \n] {
        set pin [get_pins -quiet [string trim $name]]
        if {$pin eq ""} {
            fail "$report names a driver that is not in the netlist: $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            incr unloaded
        } else {
            incr bare
        }
    }
    if {$bare + $unloaded != $bare_count} {
        fail "$report lists another number of drivers than it counts"
    }
    if {$bare > 0 || $partial > 0} {
        fail "$bare drivers have no parasitics and $partial have them in part from $spef (see $report)"
    }
    return $unloaded
}
puts "port load: reading $spef"
puts "port load: unloaded drivers without parasitics: [read_parasitics]"

# Read the top constraints in the functional mode
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Drive the inputs as sign-off does
# The constraints name the same driver. Giving it here again keeps the figures
# tied to the driver that the integration notes state.
set_driving_cell -lib_cell $driver -pin X [all_inputs]

# Group the outputs by name
set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
if {![llength $outputs]} {
    fail "$top has no output port"
}
set members [dict create]
foreach pattern $patterns {
    dict set members $pattern {}
}
dict set members other {}
foreach port $outputs {
    set group other
    foreach pattern $patterns {
        if {[string match $pattern $port]} {
            set group $pattern
            break
        }
    }
    dict lappend members $group $port
}
foreach pattern $patterns {
    if {![llength [dict get $members $pattern]]} {
        fail "no output port matches $pattern"
    }
}
if {![llength [dict get $members other]]} {
    dict unset members other
}
dict for {group ports} $members {
    puts "port load: group $group has [llength $ports] outputs"
}

# Find the worst transition of a group and its limit
# Each port's net is read at the port and at its driver, where the timer
# applies the library's max_transition.
proc worst_transition {ports} {
    set worst ""
    foreach port $ports {
        set net [get_nets -quiet $port]
        if {$net eq ""} {
            fail "no net is named after the port $port"
        }
        foreach pin [concat [get_ports $port] [get_pins -of_objects $net -filter "direction == output"]] {
            set slew [get_property $pin slew_max]
            if {$worst eq "" || $slew > [lindex $worst 0]} {
                set worst [list $slew $port [get_full_name $pin] $net]
            }
        }
    }
    lassign $worst slew port pin net
    with_output_to_variable text [list report_check_types -max_slew -net $net -verbose -digits 4]
    if {![regexp {Pin (\S+) \S+\s+max slew\s+([-\d.]+)\s+slew\s+([-\d.]+)} $text -> checked limit checked_slew]} {
        fail "no max_transition applies on the net [get_full_name $net]"
    }
    set on_net [lmap object [concat [get_pins -of_objects $net] [get_ports -quiet [get_full_name $net]]] {get_full_name $object}]
    if {$checked ni $on_net} {
        fail "the slew limit of the net [get_full_name $net] was reported at $checked"
    }
    return [list $slew $port $pin $limit]
}

# Time each group at each load
set table $out/$corner.tsv
set stream [open $table w]
puts $stream [join {group ports corner check load_ff worst_slack_ns slack_port worst_transition_ns transition_port max_transition_ns} \t]
foreach load $loads {
    # Load every output and read the parasitics again
    # The timer keeps each net's reduced model from the first arrival that the
    # constraints asked for, and a later set_load would not reach it.
    set_load [expr {$load / 1000.0}] [all_outputs]
    read_parasitics
    puts "port load: every output loaded with $load fF"

    set report $out/${corner}_${load}fF.rpt
    file delete $report
    dict for {group ports} $members {
        set worst [dict create]
        foreach end [find_timing_paths -to [get_ports $ports] -path_delay $side \
                -group_path_count [llength $ports] -endpoint_path_count 1 -sort_by_slack] {
            set port [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $worst $port] || $slack < [dict get $worst $port]} {
                dict set worst $port $slack
            }
        }
        set untimed {}
        foreach port $ports {
            if {![dict exists $worst $port]} {
                lappend untimed $port
            }
        }
        if {[llength $untimed]} {
            fail "[llength $untimed] ports of $group have no $check path, such as [lrange $untimed 0 4]"
        }
        lassign [lsort -real -index 1 -stride 2 $worst] slack_port slack
        lassign [worst_transition $ports] slew slew_port slew_pin limit
        puts $stream [join [list $group [llength $ports] $corner $check $load [format %.4f $slack] $slack_port \
            [format %.4f $slew] $slew_port [format %.4f $limit]] \t]
        report_checks -to [get_ports $slack_port] -path_delay $side -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4 >> $report
        puts [format "port load: %s at %s fF, worst %s slack %.4f ns (%s), worst transition %.4f ns of %.4f ns (%s at %s)" \
            $group $load $check $slack $slack_port $slew $limit $slew_port $slew_pin]
    }
}
close $stream
puts "port load: wrote $table"
puts "port load: PASS"
