# Channel netlist of dpd_top

# Write a netlist with the ports of dpd_top in which every sample-bus bit
# joins its pin straight to the partition pin of its lane. It carries the
# channel load of the real top without its logic, so the channels can be
# routed before anything is placed.
set ports {
    input clk 1 input rst_n 1 input axi_rst_n 1
    input cfr_valid 1 input cfr_config 1 input cfr_data 128
    output dac_valid 1 output dac_config 1 output dac_data 128
    input scan_en 1 input test_mode 1 input scan_in 20 output scan_out 20
}

# Add the passing bus, slave side on s_axi and master side on m_axi
set bus {
    awid 4 awaddr 32 awlen 8 awsize 3 awburst 2 awlock 1 awcache 4 awprot 3 awvalid 1 awready 1
    wdata 64 wstrb 8 wlast 1 wvalid 1 wready 1 bid 4 bresp 2 bvalid 1 bready 1
}
foreach {side turned} {s_axi 0 m_axi 1} {
    foreach {field width} $bus {
        set toward [expr {[string match *ready $field] != [string match b* $field]}]
        set direction [expr {$toward != $turned ? "output" : "input"}]
        lappend ports $direction ${side}_$field $width
    }
}

set file [open [lindex $argv 0] w]
puts $file "module dpd_top ([join [lmap {direction name width} $ports {set name}] {, }]);"
foreach {direction name width} $ports {
    if {$width == 1} {
        puts $file "  $direction $name;"
    } else {
        puts $file "  $direction \[[expr {$width - 1}]:0\] $name;"
    }
}

# Connect each lane to its partition
set lane 0
foreach path {a1 a2 b1 b2} {
    set low [expr {32 * $lane}]
    set pins [list \
        ".smp_i(cfr_data\[[expr {$low + 15}]:$low\])" \
        ".smp_q(cfr_data\[[expr {$low + 31}]:[expr {$low + 16}]\])" \
        ".out_i(dac_data\[[expr {$low + 15}]:$low\])" \
        ".out_q(dac_data\[[expr {$low + 31}]:[expr {$low + 16}]\])"]
    if {$path eq "a1"} {
        lappend pins ".smp_valid(cfr_valid)" ".out_valid(dac_valid)"
    }
    if {$path eq "b1"} {
        lappend pins ".thr_valid(cfr_config)" ".rb_valid(dac_config)"
    }
    puts $file "  dpd_path u_path_$path ([join $pins {, }]);"
    incr lane
}
puts $file "endmodule"
close $file
puts "channel netlist: [lindex $argv 0], [expr {[llength $ports] / 3}] ports"
