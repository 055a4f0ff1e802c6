# Layout checks that stop the flow

# Fail on any supply pin off the supply nets
proc check_supplies {power ground} {
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $power : $ground}]
            if {$net eq "NULL" || [$net getName] ni $wanted} {
                lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] supply pins are off the grid, such as [lrange $missing 0 4]"
    }
    foreach net [concat $power $ground] {
        check_power_grid -net $net
    }
    puts "supplies: every supply pin is on [concat $power $ground]"
}

# Fail on a macro off the grid, outside the core, turned or overlapping
proc check_macros {orientation} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getOrient] ne $orientation} {
            error "macro $name is [$inst getOrient], not $orientation"
        }
        if {![$inst isFixed]} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $corners
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally at $orientation"
}

# Fail on unconstrained endpoints and other timing set-up faults
proc check_timing_setup {} {
    with_output_to_variable report { check_setup -verbose }
    if {[string trim $report] ne ""} {
        puts $report
        error "check_setup found faults"
    }
    puts "constraints: check_setup is clean"
}

# Report each SRAM clock pin against the registers that its outputs feed
# The SRAM must not be clocked later than its read-data registers, whose
# setup holds only what is left of the period after the read.
proc report_sram_clocks {master file} {
    set out [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set clock_pin [get_pins [$inst getName]/A_CLK]
        set registers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
            [get_pins [$inst getName]/A_DOUT*]] -filter "direction == input"]]
        foreach corner {slow fast} {
            set sram_arrival [sram_clock_arrival $clock_pin $corner]
            set earliest ""
            set latest ""
            foreach register $registers {
                set arrival [sram_clock_arrival [get_pins [get_full_name $register]/CLK] $corner]
                set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
                set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
            }
            set line [format "%s %s: SRAM clock %.3f ns, %d read-data registers %.3f to %.3f ns" \
                [$inst getName] $corner $sram_arrival [llength $registers] $earliest $latest]
            puts $out $line
            puts "clock tree: $line"
            if {$sram_arrival > $earliest} {
                close $out
                error "the clock of [$inst getName] arrives after its read-data registers at $corner"
            }
        }
    }
    close $out
}

# Give the late rising clock arrival at a pin, in ns
proc sram_clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return $late
}
