# Flat timing across the hierarchy

# Stop the run with a message
proc fail {message} {
    puts "flat timing: FAIL: $message"
    exit 1
}

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Pick the corner and mode
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
if {$corner ni {slow fast}} {
    fail "FLAT_CORNER must be slow or fast, not '$corner'"
}
if {$mode ni {func shift}} {
    fail "FLAT_MODE must be func or shift, not '$mode'"
}
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set out [setting FLAT_OUT build/flat/${mode}_$corner]
file mkdir $out
puts "flat timing: corner $corner ($corner_name), mode $mode, reports in $out"

# Name the inputs
source flow/dpd_path/setup.tcl
set top dpd_top
set instances {u_path_a1 u_path_a2 u_path_b1 u_path_b2}
set path_netlist [setting FLAT_PATH_NETLIST build/signoff/dpd_path/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/dpd_top/layout/final.v]
set path_spef [setting FLAT_PATH_SPEF build/signoff/dpd_path/parasitics/$corner_name.spef]
set top_spef [setting FLAT_TOP_SPEF build/signoff/dpd_top/parasitics/$corner_name.spef]
set top_sdc constraints/dpd_top.sdc
set libraries [dict get $corner_libs $corner]

# Check that every input is there
# A level read without parasitics must be asked for by the word none, so that
# no missing file is taken for an intended run without wires.
set inputs [concat $libraries [list $path_netlist $top_netlist $top_sdc]]
foreach spef [list $path_spef $top_spef] {
    if {$spef ne "none"} {
        lappend inputs $spef
    }
}
set missing {}
foreach file $inputs {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    fail "missing input: [join $missing {, }]"
}

# Check that each parasitics file is of its level
set spef_dates [dict create $path_spef - $top_spef -]
foreach {spef level} [list $path_spef $design $top_spef $top] {
    if {$spef eq "none"} {
        continue
    }
    set stream [open $spef]
    set head [read $stream 2000]
    close $stream
    if {![regexp {\*DESIGN "([^"]*)"} $head -> name] || $name ne $level} {
        fail "$spef is no parasitics file of $level"
    }
    regexp {\*DATE "([^"]*)"} $head -> date
    dict set spef_dates $spef $date
}

# Warn loudly about figures without parasitics
set unextracted {}
if {$path_spef eq "none"} {
    lappend unextracted partition
}
if {$top_spef eq "none"} {
    lappend unextracted top
}
foreach level $unextracted {
    set banner [string repeat * 72]
    puts $banner
    puts "flat timing: WARNING: the $level level is timed WITHOUT PARASITICS."
    puts "flat timing: WARNING: its wires count as zero, so no figure of this run is a sign-off figure."
    puts $banner
}

# Read the libraries of one corner
foreach lib $libraries {
    puts "flat timing: reading $lib"
    read_liberty $lib
}

# Read both netlists and link the top flat
puts "flat timing: reading $path_netlist and $top_netlist"
read_verilog $path_netlist
read_verilog $top_netlist
# Cells that no library holds become empty boxes here and are counted below.
if {[info commands ::ord::get_db] ne ""} {
    link_design -hier $top
} else {
    link_design $top
}

# Check that every cell is linked to a library cell
set unlinked {}
set leaf_count 0
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    incr leaf_count
    if {[get_lib_cells -quiet */[get_property $instance ref_name]] eq ""} {
        lappend unlinked [get_full_name $instance]
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] cells have no library cell, such as [lrange $unlinked 0 4]"
}
if {$leaf_count == 0} {
    fail "the linked design has no cells"
}
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $design} {
        fail "$instance is no instance of $design"
    }
}
puts "flat timing: linked $top with $leaf_count leaf cells"

# Read the parasitics of each level
proc read_parasitics {} {
    global top_spef path_spef instances
    if {$top_spef ne "none"} {
        read_spef $top_spef
    }
    if {$path_spef ne "none"} {
        foreach instance $instances {
            read_spef -path $instance $path_spef
        }
    }
}
puts "flat timing: reading parasitics (top $top_spef, partition $path_spef)"
read_parasitics

# Read the top constraints for the mode
# The port budgets count from the mean clock arrival, which needs the tree.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again
# An arrival asked for by the constraints fixes each net's reduced model, which
# the later set_load lines would not reach.
read_parasitics

# Count the drivers without parasitics on each level
# A level read with parasitics must have every driver annotated, which also
# catches a parasitics file from another layout than the netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file $out/annotation.rpt
set stream [open $annotation_file w]
puts $stream $annotation
close $stream
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
        -> unannotated_count unannotated_list partial_count partial_list]} {
    fail "cannot read $annotation_file"
}
# An output on no net, such as a spare cell's, has no wire to extract, so it
# is counted apart, as is a driver whose net has no load left after a
# metal-only change.
set bare [dict create top 0 partition 0]
set open_outputs 0
set unloaded 0
foreach name [split [string trim $unannotated_list] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        fail "cannot find the driver $name of $annotation_file"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        incr open_outputs
        continue
    }
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            && ![llength [get_ports -quiet -of_objects $net]]} {
        incr unloaded
        continue
    }
    dict incr bare [expr {[regexp {^u_path_[ab][12]/} $name] ? "partition" : "top"}]
}
if {[llength [split [string trim $unannotated_list] \n]] != $unannotated_count && $unannotated_count > 0} {
    fail "$annotation_file lists another number of drivers than it counts"
}
set unannotated_count [expr {$unannotated_count - $open_outputs - $unloaded}]
puts "flat timing: drivers without parasitics: [dict get $bare top] in the top, [dict get $bare partition] in the partitions, $partial_count in part, $open_outputs outputs on no net and $unloaded drivers of nets with no load"
foreach {level spef} [list top $top_spef partition $path_spef] {
    if {$spef ne "none" && [dict get $bare $level] > 0} {
        fail "[dict get $bare $level] $level drivers have no parasitics from $spef (see $annotation_file)"
    }
}
if {![llength $unextracted] && $partial_count > 0} {
    fail "$partial_count drivers have parasitics only in part although both levels were read (see $annotation_file)"
}

# Report the worst paths overall
set period [get_property [get_clocks clk] period]
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
if {abs($setup_worst) > 1e6 || abs($hold_worst) > 1e6} {
    fail "no constrained path found (worst slack $setup_worst and $hold_worst)"
}
with_output_to_variable setup_text {report_tns -max -digits 4}
with_output_to_variable hold_text {report_tns -min -digits 4}
if {![regexp {tns \S+ (-?[\d.]+)} $setup_text -> setup_tns] || ![regexp {tns \S+ (-?[\d.]+)} $hold_text -> hold_tns]} {
    fail "cannot read the total negative slack in '$setup_text' and '$hold_text'"
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 4 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 4 > $out/hold.rpt
puts [format "flat timing: worst setup slack %.4f ns, worst hold slack %.4f ns" $setup_worst $hold_worst]

# Measure each level's mean clock arrival
# Like the budgets, it is midway between early and late at the rising-edge
# registers, with the SRAMs left out.
set arrivals [dict create]
set insertion_min ""
set insertion_max ""
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$insertion_min eq "" || $early < $insertion_min} {
        set insertion_min $early
    }
    if {$insertion_max eq "" || $late > $insertion_max} {
        set insertion_max $late
    }
    if {[get_property [$pin instance] ref_name] eq $sram} {
        continue
    }
    set level top
    regexp {^(u_path_[ab][12])/} [get_full_name $pin] -> level
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict lappend arrivals $level $time
}
set clock_mean [dict create]
foreach level [concat top $instances] {
    if {![dict exists $arrivals $level]} {
        fail "no register of $level is clocked"
    }
    set times [dict get $arrivals $level]
    dict set clock_mean $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "flat timing: %s mean clock arrival %.4f ns over %d registers" $level [dict get $clock_mean $level] [llength $times]]
}
if {$insertion_min eq ""} {
    fail "no register clock pin has an arrival"
}
puts [format "flat timing: clock insertion from clk to the registers %.4f to %.4f ns" $insertion_min $insertion_max]

# Find the worst path through one partition pin
# The pin's arrival is read at the partition's own cell next to it, so the
# wire across the pin counts on the top's side.
proc pin_path {pin instance direction side} {
    set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set arrival ""
    set was_inside ""
    # Read the points through their own methods, because the property lookup
    # on path points fails now and then in a long session.
    foreach point [get_property $end points] {
        set inside [string match $instance/* [get_full_name [$point pin]]]
        set time [sta::time_sta_ui [$point arrival]]
        if {$direction eq "input" && $inside && $was_inside eq "0"} {
            set arrival $time
            break
        }
        if {$direction eq "output" && !$inside && $was_inside eq "1"} {
            set arrival $previous
            break
        }
        set was_inside $inside
        set previous $time
    }
    if {$arrival eq ""} {
        fail "the worst $side path through [get_full_name $pin] does not cross it"
    }
    return [list [get_property $end slack] $arrival \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Tell why a pin carries no path
proc no_path_reason {pin instance port direction} {
    if {$direction eq "input"} {
        set far [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]]
    } else {
        set far {}
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {![string match $instance/* [get_full_name $other]]} {
                lappend far $other
            }
        }
    }
    if {![llength $far]} {
        return unloaded
    }
    if {[llength [find_timing_paths -through $pin -unconstrained -group_path_count 1]]} {
        return unconstrained
    }
    return constant
}

# Time every partition pin in each context
set table $out/ports.tsv
set stream [open $table w]
puts $stream [join {instance port direction setup_slack setup_arrival hold_slack hold_arrival clock_mean \
    setup_startpoint setup_endpoint hold_startpoint hold_endpoint note} \t]
set port_count 0
foreach instance $instances {
    set mean [dict get $clock_mean $instance]
    set worst [dict create max "" min ""]
    foreach pin [lsort -dictionary [lmap object [get_pins $instance/*] {get_full_name $object}]] {
        set port [string range $pin [string length $instance/] end]
        if {$port eq "clk"} {
            continue
        }
        set direction [get_property [get_pins $pin] direction]
        set row [list $instance $port $direction]
        set ends {}
        set notes {}
        foreach side {max min} {
            set found [pin_path [get_pins $pin] $instance $direction $side]
            if {[llength $found]} {
                lassign $found slack arrival start end
                lappend row [format %.4f $slack] [format %.4f [expr {$arrival - $mean}]]
                lappend ends $start $end
                if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
                    dict set worst $side $slack
                }
            } else {
                lappend row none none
                lappend ends - -
                lappend notes "no $side path: [no_path_reason [get_pins $pin] $instance $port $direction]"
            }
        }
        lappend row [format %.4f $mean] {*}$ends [expr {[llength $notes] ? [join $notes {; }] : "-"}]
        puts $stream [join $row \t]
        incr port_count
    }
    set figures [lmap side {max min} {
        if {[dict get $worst $side] eq ""} {
            string cat none
        } else {
            format %.4f [dict get $worst $side]
        }
    }]
    puts "flat timing: $instance pins, worst setup [lindex $figures 0] ns, worst hold [lindex $figures 1] ns"
}
close $stream

# Write the run's summary
set summary $out/summary.tsv
set stream [open $summary w]
puts $stream "key\tvalue"
foreach {key value} [list corner $corner corner_name $corner_name mode $mode period [format %.4f $period] \
        path_netlist $path_netlist top_netlist $top_netlist path_spef $path_spef top_spef $top_spef \
        path_netlist_time [clock format [file mtime $path_netlist] -format {%Y-%m-%d %H:%M} -gmt 1] \
        top_netlist_time [clock format [file mtime $top_netlist] -format {%Y-%m-%d %H:%M} -gmt 1] \
        path_spef_date [dict get $spef_dates $path_spef] top_spef_date [dict get $spef_dates $top_spef] \
        unextracted [expr {[llength $unextracted] ? [join $unextracted ,] : "-"}] \
        leaf_cells $leaf_count unannotated_drivers $unannotated_count partial_drivers $partial_count \
        setup_worst [format %.4f $setup_worst] hold_worst [format %.4f $hold_worst] \
        setup_tns $setup_tns hold_tns $hold_tns ports $port_count \
        clock_insertion_min [format %.4f $insertion_min] clock_insertion_max [format %.4f $insertion_max]] {
    puts $stream "$key\t$value"
}
foreach level [concat top $instances] {
    puts $stream "clock_mean_$level\t[format %.4f [dict get $clock_mean $level]]"
}
close $stream

# Find the worst paths of a set of queries, one per endpoint
proc worst_paths {queries side count} {
    set worst [dict create]
    foreach query $queries {
        foreach end [find_timing_paths {*}$query -path_delay $side -group_path_count $count -sort_by_slack] {
            set endpoint [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
                dict set worst $endpoint [list $slack [get_property $end startpoint] [get_property $end endpoint]]
            }
        }
    }
    return [lrange [lsort -real -index 0 [dict values $worst]] 0 [expr {$count - 1}]]
}

# Collect each instance's leaf cells and pins
set context_cells [dict create]
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [regexp {^(u_path_[ab][12])/} [get_full_name $cell] -> instance]} {
        dict lappend context_cells $instance $cell
    }
}
set context_pins [dict create]
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        if {[get_full_name $pin] ne "$instance/clk"} {
            dict lappend context_pins $instance $pin
        }
    }
}

# Report the worst paths of each context in full
# The paths that start or end in an instance are mostly its own and alike in
# all four contexts, so each report also gives the worst paths across the
# instance's pins, which change with its place in the top. Each path is
# reported again from its startpoint to its endpoint, which gives the same
# path, so that the reports read like setup.rpt.
set context_count [setting FLAT_CONTEXT_PATHS 20]
if {![string is integer -strict $context_count] || $context_count < 1} {
    fail "FLAT_CONTEXT_PATHS must be a whole number from 1, not '$context_count'"
}
foreach instance $instances {
    set cells [dict get $context_cells $instance]
    set pins [dict get $context_pins $instance]
    set sections [list "that start or end in $instance" [list [list -to $cells] [list -from $cells]] \
        "across the pins of $instance" [list [list -through $pins]]]
    foreach {side name} {max setup min hold} {
        set report $out/${instance}_$name.rpt
        set stream [open $report w]
        puts $stream "Worst $name paths of $instance, mode $mode, corner $corner ($corner_name)"
        close $stream
        set total 0
        foreach {title queries} $sections {
            set paths [worst_paths $queries $side $context_count]
            if {![llength $paths]} {
                fail "found no $name paths $title"
            }
            set stream [open $report a]
            puts $stream "\n[llength $paths] worst $name paths $title, one per endpoint\n"
            close $stream
            foreach path $paths {
                lassign $path slack start end
                report_checks -from $start -to $end -path_delay $side -format full_clock_expanded -digits 4 >> $report
            }
            incr total [llength $paths]
            puts [format "flat timing: %d %s paths %s, worst slack %.4f ns" [llength $paths] $name $title [lindex $paths 0 0]]
        }
        set stream [open $report]
        set reported [regexp -all {slack \((MET|VIOLATED)\)} [read $stream]]
        close $stream
        if {$reported != $total} {
            fail "$report holds $reported paths, not $total"
        }
    }
}

# Check that every section was written
foreach report {setup.rpt hold.rpt} {
    set stream [open $out/$report]
    set text [read $stream]
    close $stream
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        fail "$out/$report has no path"
    }
}
set stream [open $table]
set rows [lrange [split [string trim [read $stream]] \n] 1 end]
close $stream
foreach instance $instances {
    set count [llength [lsearch -all -regexp $rows "^$instance\t"]]
    set pins [expr {[llength [get_pins $instance/*]] - 1}]
    if {$count != $pins} {
        fail "$table has $count rows for $instance, not $pins"
    }
}
puts "flat timing: wrote $table ($port_count pins) and $summary"
puts "flat timing: PASS"
