# dpd_top layout settings

# Design and files
set design dpd_top
set results [expr {[info exists ::env(TOP_RESULTS)] ? $::env(TOP_RESULTS) : "build/dpd_top"}]
set netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/dpd_top/synth/dpd_top.v"}]
set sdc_file constraints/dpd_top.sdc
set budget_sdc constraints/dpd_top_budget.sdc
set threads 4

# Kit views and the partition's abstract
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $::env(TOP_PARTITION_LEF)]
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach corner {slow fast} {
    set variable TOP_PARTITION_LIB_[string toupper $corner]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        dict lappend corner_libs $corner $::env($variable)
    }
}
set rc_script $platform/setRC.tcl
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set partition dpd_path

# Floorplan
# The die is two partitions and a channel wide, plus margins, at 1.3:1. The
# spine takes the height that the partitions and margins leave.
set margin 30.0
set channel 40.0
set aspect 1.3
set site CoreSite
set partition_halo 1
set site_width 0.48

# Pins
# Each sample bus spreads around its channel on both vertical layers, two
# tracks apart, so each layer carries a pin every fourth track.
set bus_pin_step 0.96
set bus_pin_layers {Metal2 Metal4}
set side_pin_step 0.84
set side_pin_layers {Metal3 Metal5}

# Power grid
set rail_width 0.44
set strap_pitch 75.6
set tm1_width 2.2
set tm1_spacing 4.0
set tm2_width 4.0
set tm2_spacing 4.0
set tm2_offset 20.0

# Scan
set scan_pairs {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable scan_en
set scan_first_chain 16
set scan_chains 4
set scan_band 20.0
set scan_avoid_end {u_*_reset.stages\[0\]*}

# Placement
set signal_layers Metal2-Metal5
set place_density 0.55
# One tie cell serves at most the kit's fanout limit of loads in a 40 um bin.
set tie_max_fanout 8
set tie_bin 40.0
set slice_reach 200.0

# Spare cells, placed from release 1.2 on
# The top's registers lie in the two bus slices at the spine's ends and in
# the logic at its middle, over the spine's whole 389 um height. Two lines of
# seven columns, the columns set by where the registers are, keep each within
# 170 um of a cluster after the first placement.
set spare_cells [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)}]
set spare_columns 7
# A grade may add single mid-height clusters in the widest gaps, such as the
# spine from about 1,780 to 2,510 um, which holds no register.
set spare_gap_columns [expr {[info exists ::env(SPARE_GAP_COLUMNS)] ? $::env(SPARE_GAP_COLUMNS) : 0}]
set spare_lines 2
set spare_register_reach 170.0
set spare_reach 40.0
# From release 2.1 on, the spare flops are clocked in reset and scan shift alone
set spare_clock_gate [expr {[info exists ::env(SPARE_CLOCK_GATE)] && $::env(SPARE_CLOCK_GATE)}]

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster may
# be larger. The skew bound keeps the port registers near the mean arrival
# that the port budgets count from.
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_max_skew 0.15
# A release may name the leaves' buffer and the buffers that the tree is built of
set cts_leaf_buffer [expr {[info exists ::env(CTS_LEAF_BUFFER)] ? $::env(CTS_LEAF_BUFFER) : ""}]
set cts_buffers [expr {[info exists ::env(CTS_BUFFERS)] ? $::env(CTS_BUFFERS) : ""}]
set hold_margin 0.05
# A buffer ahead of each partition clock pin, for a grade whose partition
# tree is shorter than the view-based balance allows for
set partition_clock_buffer [expr {[info exists ::env(TOP_PARTITION_CLOCK_BUFFER)] ? $::env(TOP_PARTITION_CLOCK_BUFFER) : ""}]
set partition_clock_stages [expr {[info exists ::env(TOP_PARTITION_CLOCK_STAGES)] ? $::env(TOP_PARTITION_CLOCK_STAGES) : 1}]

# Routing
# The vertical layers keep their whole capacity, because the channels need
# every Metal2 and Metal4 track for the sample buses.
set route_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# Decap cells break the kit's rule M1.b, so the rows take plain fill cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Settings of a release that differs from these, such as three taps
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} {
    source $::env(TOP_SETTINGS)
}
