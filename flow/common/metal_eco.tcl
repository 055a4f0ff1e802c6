# Metal-only ECO on a routed level

set start_results $::env(METAL_ECO_START)
set patch_file $::env(METAL_ECO_PATCH)
set eco_step $::env(METAL_ECO_STEP)
set wire_file $results/metal_eco_wires.txt
set touched_file $results/metal_eco_touched.txt
set ::eco_times {}

# Layers of the touched nets
# The cells' pins are on Metal1 and their access on Metal2 and Metal3, so a
# short connection to a spare needs no other layer. A higher layer is opened
# only where the router leaves violations below it.
set eco_bottom_layer Metal2
set eco_top_layer Metal3

# Take the router's options from the tool layer where it gives them
if {![info exists ::metal_eco_route_options]} {
    set ::metal_eco_route_options {}
}

# Name the net of a patch reference
# A reference is a net by its name, or one that patch_net resolves: a new
# net, a port, or the net on an instance pin as the pin stands at that record.
proc metal_patch_net {reference} {
    if {[lindex $reference 0] ne "net"} {
        return [patch_net $reference]
    }
    set net [[ord::get_db_block] findNet [lindex $reference 1]]
    if {$net eq "NULL"} {
        error "the patch names net [lindex $reference 1], which the layout lacks"
    }
    return $net
}

# Apply the patch and return the names of the nets it touches
# A touched net is new, or gained or lost a pin. dont_touch on the cell and
# on both nets is lifted for the reconnection alone and then put back, so
# that the spares stay out of later repairs. A disconnect takes a pin off its
# net and leaves it on none, as the old driver of a root that a spare takes.
proc apply_metal_patch {path} {
    set block [ord::get_db_block]
    set channel [open $path]
    set records [split [read $channel] \n]
    close $channel
    set touched [dict create]
    set created {}
    set reconnected 0
    set disconnected 0
    foreach record $records {
        if {[string trim $record] eq "" || [string match #* [string trim $record]]} {
            continue
        }
        switch [lindex $record 0] {
            spare { }
            net {
                set name [lindex $record 1]
                if {[$block findNet $name] ne "NULL"} {
                    error "net $name is already in the layout"
                }
                odb::dbNet_create $block $name
                dict set touched $name 1
                lappend created $name
            }
            reconnect {
                lassign $record kind inst_name pin reference
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                    error "the patch reconnects $inst_name/$pin, which the layout lacks"
                }
                set iterm [$inst findITerm $pin]
                if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
                    error "the patch reconnects $inst_name/$pin, a [$iterm getSigType] pin"
                }
                if {[lindex $reference 0] eq "new" && [lindex $reference 1] ni $created} {
                    error "the patch uses new net [lindex $reference 1] before creating it"
                }
                set new [metal_patch_net $reference]
                if {[$new getSigType] ni {SIGNAL CLOCK}} {
                    error "the patch names [$new getName], a [$new getSigType] net"
                }
                set old [$iterm getNet]
                set held [list $inst [$inst isDoNotTouch] $new [$new isDoNotTouch]]
                if {$old ne "NULL"} {
                    lappend held $old [$old isDoNotTouch]
                    dict set touched [$old getName] 1
                }
                foreach {object flag} $held {
                    $object setDoNotTouch 0
                }
                $iterm disconnect
                $iterm connect $new
                foreach {flag object} [lreverse $held] {
                    $object setDoNotTouch $flag
                }
                dict set touched [$new getName] 1
                incr reconnected
            }
            disconnect {
                lassign $record kind inst_name pin
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                    error "the patch disconnects $inst_name/$pin, which the layout lacks"
                }
                set iterm [$inst findITerm $pin]
                set old [$iterm getNet]
                if {$old eq "NULL"} {
                    error "the patch disconnects $inst_name/$pin, which is on no net"
                }
                set held [list $inst [$inst isDoNotTouch] $old [$old isDoNotTouch]]
                foreach {object flag} $held {
                    $object setDoNotTouch 0
                }
                $iterm disconnect
                foreach {flag object} [lreverse $held] {
                    $object setDoNotTouch $flag
                }
                dict set touched [$old getName] 1
                incr disconnected
            }
            default {
                error "unknown patch record: $record"
            }
        }
    }
    set names [lsort [dict keys $touched]]
    puts "metal eco: the patch creates [llength $created] nets and reconnects $reconnected pins"
    if {$disconnected} {
        puts "metal eco: the patch disconnects $disconnected pins"
    }
    puts "metal eco: [llength $names] touched nets: [join [lmap name $names { string map {\\ ""} $name }] { }]"
    return $names
}

# List the shapes of a wire, each as its via (tech or generated, or "" for a
# wire segment), its layer ("" for a via) and its box
proc wire_boxes {wire} {
    set boxes {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        set via ""
        set layer ""
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
        } else {
            set layer [$shape getTechLayer]
        }
        lappend boxes $via $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
    return $boxes
}

# Hold every untouched net as special wiring
# Each wire shape becomes a special box of the same net, so the router keeps
# off the net and can move none of its wires. The touched nets stay the only
# ordinary nets, with the wires that they had.
proc hold_other_nets {touched} {
    set block [ord::get_db_block]
    set skip [dict create]
    foreach name $touched {
        dict set skip $name 1
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
            foreach {via layer x0 y0 x1 y1} [wire_boxes $wire] {
                if {$via ne ""} {
                    set box [$via getBBox]
                    odb::dbSBox_create $special $via [expr {$x0 - [$box xMin]}] [expr {$y0 - [$box yMin]}] NONE
                } else {
                    odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        lappend held $net
    }
    puts "metal eco: held [llength $held] nets as special wiring"
}

# List the shapes of a net's wire, each with its layers and box
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    foreach {via layer x0 y0 x1 y1} [wire_boxes $wire] {
        if {$via ne ""} {
            set layers [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
        } else {
            set layers [$layer getName]
        }
        lappend shapes [list [lsort -unique $layers] $x0 $y0 $x1 $y1]
    }
    return $shapes
}

# Follow a shape to the first shape of its piece
proc piece_root {parent node} {
    while {[lindex $parent $node] != $node} {
        set node [lindex $parent $node]
    }
    return $node
}

# Count the pieces that a net's pins and wire form
# Shapes join where they share a layer and touch, and a via joins its
# layers. Returns the number of pieces that hold pins and the number of
# pieces of wire that reach no pin.
proc wire_pieces {net} {
    set nodes {}
    set pins {}
    foreach iterm [$net getITerms] {
        set first [llength $nodes]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend nodes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend pins [list $first [llength $nodes]]
    }
    foreach bterm [$net getBTerms] {
        set first [llength $nodes]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend nodes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list $first [llength $nodes]]
    }
    set wire_first [llength $nodes]
    lappend nodes {*}[wire_shapes $net]

    # Join touching shapes, and the shapes of one pin
    set parent {}
    for {set node 0} {$node < [llength $nodes]} {incr node} {
        lappend parent $node
    }
    foreach pin $pins {
        lassign $pin first end
        for {set node [expr {$first + 1}]} {$node < $end} {incr node} {
            lset parent [piece_root $parent $node] [piece_root $parent $first]
        }
    }
    for {set i 0} {$i < [llength $nodes]} {incr i} {
        lassign [lindex $nodes $i] layers x0 y0 x1 y1
        for {set j [expr {$i + 1}]} {$j < [llength $nodes]} {incr j} {
            lassign [lindex $nodes $j] other_layers u0 v0 u1 v1
            if {$x0 > $u1 || $u0 > $x1 || $y0 > $v1 || $v0 > $y1} {
                continue
            }
            foreach layer $layers {
                if {$layer in $other_layers} {
                    lset parent [piece_root $parent $i] [piece_root $parent $j]
                    break
                }
            }
        }
    }

    # Count the pieces
    set pin_roots [lsort -unique [lmap pin $pins { piece_root $parent [lindex $pin 0] }]]
    set loose {}
    for {set node $wire_first} {$node < [llength $nodes]} {incr node} {
        set root [piece_root $parent $node]
        if {$root ni $pin_roots} {
            lappend loose $root
        }
    }
    return [list [llength $pin_roots] [llength [lsort -unique $loose]]]
}

# Give the decoded wire of a net as a list of operations
proc wire_operations {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set operations {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_PATH {
                set rule [$decoder getRule]
                set rule_name [expr {$rule eq "NULL" ? "" : [[$rule getNonDefaultRule] getName]}]
                lappend operations [list path [[$decoder getLayer] getName] [$decoder getWireType] $rule_name]
            } $odb::dbWireDecoder_JUNCTION {
                set rule [$decoder getRule]
                set rule_name [expr {$rule eq "NULL" ? "" : [[$rule getNonDefaultRule] getName]}]
                lappend operations [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType] $rule_name]
            } $odb::dbWireDecoder_POINT {
                lappend operations [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend operations [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_VIA {
                lappend operations [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_RECT {
                lappend operations [list rect {*}[$decoder getRect]]
            } $odb::dbWireDecoder_RULE {
            } $odb::dbWireDecoder_ITERM {
            } $odb::dbWireDecoder_BTERM {
            } default {
                error "net [$net getName] has wire operation $op, which the stage cannot copy"
            }
    }
    return $operations
}

# Build a net's wire anew from decoded operations
# Junctions refer to the decoder's point ids, which map to the ids that the
# encoder gives back.
proc build_wire {net operations} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength $operations]} {
        return
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids [dict create]
    foreach operation $operations {
        set arguments [lassign $operation kind]
        switch $kind {
            path - junction {
                if {$kind eq "path"} {
                    lassign $arguments layer_name type rule_name
                    set start [$tech findLayer $layer_name]
                } else {
                    lassign $arguments junction layer_name type rule_name
                    set start [dict get $ids $junction]
                }
                set layer [$tech findLayer $layer_name]
                if {$rule_name eq ""} {
                    $encoder newPath $start $type
                } else {
                    $encoder newPath $start $type [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
                }
            }
            point {
                lassign $arguments x y id
                dict set ids $id [$encoder addPoint $x $y]
            }
            tech_via {
                lassign $arguments name id
                set via [$tech findVia $name]
                dict set ids $id [$encoder addTechVia $via]
            }
            via {
                lassign $arguments name id
                set via [$block findVia $name]
                dict set ids $id [$encoder addVia $via]
            }
            rect {
                $encoder addRect {*}$arguments
            }
        }
    }
    $encoder end
}

# Count the markers in a router report
proc count_markers {report} {
    set channel [open $report]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
    return $markers
}

# Give every cell's master, place and orientation
proc cell_list {} {
    return [lsort [lmap inst [[ord::get_db_block] getInsts] { list [$inst getName] {*}[cell_state $inst] }]]
}

# Route session
# The session reads the start DEF, since special wiring made in a session
# opened from the database is known to crash the router. Only the wires of
# the touched nets leave it.
if {$eco_step eq "route"} {
    timed_step "read" {
        set_thread_count $threads
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        read_def $start_results/6_final.def
    }
    set cells [cell_list]

    # Patch the netlist and hold the other nets
    timed_step "patch" {
        set touched [apply_metal_patch $patch_file]
        hold_other_nets $touched
    }

    # Unroute the touched nets that are left with one pin
    # The router passes over such a net, so its old wire would stay and shut
    # in the pins that it used to reach, as on a tie net whose loads all left.
    foreach name $touched {
        set net [[ord::get_db_block] findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "metal eco: [string map {\\ ""} $name] is left with one pin and loses its wire"
        }
    }

    # Route the touched nets on as few layers as they allow
    # The router takes a net anew where its wire lies above the top layer, so
    # the first top layer is also the highest that a touched net uses already.
    # Global routing gives guides to the nets that have no wire yet. The
    # detailed router keeps the existing wires of the other touched nets,
    # takes off what leads to a lost pin and routes the new branches. Antenna
    # violations that it leaves are bridged in metal, and each round that
    # leaves a violation opens the next layer.
    set shapes_before [dict create]
    set routing_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend routing_layers [$layer getName]
        }
    }
    set first [lsearch $routing_layers $eco_top_layer]
    foreach name $touched {
        set shapes [wire_shapes [[ord::get_db_block] findNet $name]]
        dict set shapes_before $name $shapes
        foreach shape $shapes {
            foreach layer [lindex $shape 0] {
                set first [expr {max($first, [lsearch $routing_layers $layer])}]
            }
        }
    }
    set last [lsearch $routing_layers [lindex [split $signal_layers -] 1]]
    foreach top [lrange $routing_layers $first $last] {
        set_routing_layers -signal $eco_bottom_layer-$top
        timed_step "route to $top" {
            global_route -congestion_report_file $results/metal_eco_congestion.rpt
            detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $top \
                {*}$::metal_eco_route_options -output_drc $results/metal_eco_drc.rpt -verbose 1
        }
        set markers [count_markers $results/metal_eco_drc.rpt]
        set antennas [check_antennas -report_file $results/metal_eco_antenna.rpt]
        if {$antennas} {
            puts "metal eco: bridging $antennas antenna violations in metal up to $top"
            timed_step "antenna repair to $top" {
                repair_antennas $antenna_cell -jumper_only
                detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $top \
                    {*}$::metal_eco_route_options -output_drc $results/metal_eco_drc.rpt -verbose 1
            }
            set markers [count_markers $results/metal_eco_drc.rpt]
            set antennas [check_antennas -report_file $results/metal_eco_antenna.rpt]
        }
        puts "metal eco: touched nets routed up to $top leave $markers router and $antennas antenna violations"
        if {!$markers && !$antennas} {
            break
        }
    }
    if {[cell_list] ne $cells} {
        error "routing changed the cells"
    }
    if {$markers || $antennas} {
        error "the touched nets are left with $markers router and $antennas antenna violations"
    }

    # Print the layers of each net's new wires and vias
    set used {}
    foreach name $touched {
        set before [dict get $shapes_before $name]
        set layers {}
        foreach shape [wire_shapes [[ord::get_db_block] findNet $name]] {
            if {$shape ni $before} {
                lappend layers {*}[lindex $shape 0]
            }
        }
        set layers [lsort -unique $layers]
        lappend used {*}$layers
        puts "metal eco: [string map {\\ ""} $name] gets [expr {[llength $layers] ? [join $layers { }] : "no new shapes"}]"
    }
    set used [lsort -unique $used]

    # Write the routed wires of the touched nets
    set channel [open $wire_file w]
    foreach name $touched {
        puts $channel [list $name [wire_operations [[ord::get_db_block] findNet $name]]]
    }
    close $channel
    set channel [open $touched_file w]
    puts $channel [join $touched \n]
    close $channel
    puts "metal eco: wrote the wires of [llength $touched] nets, new on [join $used { }], to $wire_file"
    report_step_times "metal eco"
    return
}

# Final session
# The start database keeps every attribute that a DEF loses, such as the
# spares' dont_touch, so the patch is applied to it once more and the touched
# nets get the routed wires.
timed_step "open" {
    set_thread_count $threads
    read_corner_libraries
    read_db $start_results/6_final.odb
    read_sdc $sdc_file
    source $rc_script
    set_dont_use $dont_use
}
set before [record_layout]

# Patch the netlist and copy the routed wires of the touched nets
timed_step "patch" {
    set touched [apply_metal_patch $patch_file]
    set channel [open $wire_file]
    set records [lmap line [split [string trim [read $channel]] \n] { set line }]
    close $channel
    if {[lmap record $records { lindex $record 0 }] ne $touched} {
        error "$wire_file holds other nets than the patch touches"
    }
    foreach record $records {
        lassign $record name operations
        build_wire [[ord::get_db_block] findNet $name] $operations
    }
}

# See that no cell changed
set changes [cell_changes $before]
if {[dict size $changes]} {
    error "the patch changed [dict size $changes] cells, such as [lrange $changes 0 9]"
}

# Count the opens of the touched nets
set opens 0
foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    lassign [wire_pieces $net] pieces loose
    if {$pieces > 1 || $loose} {
        puts "metal eco: [string map {\\ ""} $name] is open: its pins lie in $pieces pieces, and $loose pieces of wire reach none"
        incr opens
    }
}
puts "metal eco: $opens touched nets are open"

# Count the violations on the whole level
timed_step "check" {
    set antennas [check_antennas -report_file $results/6_final_antenna.rpt]
    drt::check_drc -output_file $results/6_final_drc.rpt
    set markers [count_markers $results/6_final_drc.rpt]
}
puts "metal eco: $markers router violations"
puts "metal eco: $antennas antenna violations"

# Write the final views
timed_step "write and extract" {
    save_routed 6_final
}
report_violations "metal eco"
report_step_times "metal eco"
if {$markers || $antennas || $opens} {
    error "the level is left with $markers router and $antennas antenna violations and $opens open nets"
}
