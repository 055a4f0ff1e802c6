# Failing endpoints by class

# Path classes, first match wins
# Each entry gives the class, a pattern for the startpoint and one for the
# endpoint, both on names without the partition instance. Flattened netlists
# join module names with a dot. A path that crosses a partition pin is
# classed by that pin first.
set path_classes {
    {reset tree}                {^(rst_n|axi_rst_n|u_(core|port|bus)_reset[./].*)$} {.*}
    {SRAM inputs}               {.*} {u_sram\.u_macro/A_}
    {SRAM outputs}              {u_sram\.u_macro/} {.*}
    {CORDIC}                    {.*} {^u_cordic[./]}
    {phase vector}              {.*} {^u_phase[./]}
    {quantizer}                 {.*} {^u_quantizer[./]}
    {tap delay}                 {.*} {^u_delay[./]}
    {coefficient memory}        {.*} {^u_memory[./]}
    {term multiply}             {.*} {^g_term\[\d+\]\.u_term[./](gain|offset|scaled|piece)_}
    {term rotation}             {.*} {^g_term\[\d+\]\.u_term[./]}
    {tap sum}                   {.*} {^u_sum[./]}
    {path input}                {.*} {^(u_input[./]|slot_valid)}
    {spare flops}               {.*} {^spare_}
    {top input stage}           {.*} {^u_input_stage[./]}
    {top configuration decoder} {.*} {^u_config_decoder[./]}
    {top segment exchange}      {.*} {^u_segment_exchange[./]}
    {top output alignment}      {.*} {^u_output_align[./]}
    {top bus slice west}        {.*} {^u_axi_slice_west[./]}
    {top bus slice east}        {.*} {^u_axi_slice_east[./]}
    {top input ports}           {^(cfr_|s_axi_|m_axi_)} {.*}
    {top output ports}          {.*} {^(dac_|s_axi_|m_axi_)}
    {partition output ports}    {.*} {^(out_|rb_|seg_out)}
    {partition input ports}     {^(smp_|thr_|cfg_|seg_in)} {.*}
}

# Partition pin groups for paths that cross one
set pin_classes {
    {segment exchange}          {^seg_(in|out)}
    {partition sample ports}    {^(smp_|out_)}
    {partition configuration ports} {^(thr_|cfg_|rb_)}
    {partition test ports}      {^(scan_|test_mode)}
}

# Strip the partition instance from a name
proc local_name {name} {
    regsub {^u_path_[ab][12]/} $name {} name
    return $name
}

# Find the first partition pin that a path crosses, or an empty string
proc crossed_pin {path} {
    set was ""
    foreach point [get_property $path points] {
        set name [get_full_name [$point pin]]
        set inside [regexp {^(u_path_[ab][12])/} $name -> instance]
        if {$was ne "" && $inside != [lindex $was 0]} {
            if {$inside} {
                return [list $instance [local_name $name]]
            }
            return [list [lindex $was 1] [local_name [lindex $was 2]]]
        }
        set was [list $inside [expr {$inside ? $instance : ""}] $name]
    }
    return ""
}

# Class one path
proc path_class {path} {
    global path_classes pin_classes
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set crossed [crossed_pin $path]
    if {$crossed ne "" && ![regexp {^(rst_n|clk)$} [lindex $crossed 1]]} {
        foreach {class pattern} $pin_classes {
            if {[regexp $pattern [lindex $crossed 1]]} {
                return $class
            }
        }
    }
    set start [local_name $start]
    set end [local_name $end]
    foreach {class start_pattern end_pattern} $path_classes {
        if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
            return $class
        }
    }
    return other
}

# Write the failing endpoints by class: $(report_classes folder side margin)
# Every endpoint with less slack than the margin is listed, one path each, with
# the context that it lies in; each class gets its five worst paths in full.
proc report_classes {out side margin} {
    set name [dict get {max setup min hold} $side]
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    set stream [open $out/${name}_endpoints.tsv w]
    puts $stream [join {class context slack startpoint endpoint} \t]
    set classes [dict create]
    foreach path $paths {
        set class [path_class $path]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set context -
        regexp {^(u_path_[ab][12])/} $end -> context
        set slack [get_property $path slack]
        puts $stream [join [list $class $context [format %.4f $slack] $start $end] \t]
        dict lappend classes $class [list $slack $start $end]
    }
    close $stream

    set stream [open $out/${name}_classes.tsv w]
    puts $stream [join {class endpoints failing worst_slack} \t]
    set report $out/${name}_classes.rpt
    set text [open $report w]
    puts $text "Worst $name paths by class, margin $margin ns"
    close $text
    foreach class [lsort [dict keys $classes]] {
        set rows [lsort -real -index 0 [dict get $classes $class]]
        set failing 0
        foreach row $rows {
            if {[lindex $row 0] < 0} {
                incr failing
            }
        }
        puts $stream [join [list $class [llength $rows] $failing [format %.4f [lindex $rows 0 0]]] \t]
        set text [open $report a]
        puts $text "\n== $class: [llength $rows] endpoints under $margin ns, $failing failing, worst [format %.4f [lindex $rows 0 0]] ns\n"
        close $text
        foreach row [lrange $rows 0 4] {
            lassign $row slack start end
            report_checks -from $start -to $end -path_delay $side -format full_clock_expanded -fields {fanout cap slew} \
                -digits 3 >> $report
        }
    }
    close $stream
    puts [format "path classes: %d %s endpoints under %.3f ns in %d classes, written to %s" \
        [llength $paths] $name $margin [dict size $classes] $out/${name}_classes.tsv]
}
