# dpd_path layout settings

# Design and files
set design dpd_path
set results [expr {[info exists ::env(PATH_RESULTS)] ? $::env(PATH_RESULTS) : "build/dpd_path"}]
set netlist [expr {[info exists ::env(PATH_NETLIST)] ? $::env(PATH_NETLIST) : "build/synth_path/dpd_path.v"}]
set sdc_file [expr {[info exists ::env(PATH_SDC)] ? $::env(PATH_SDC) : "constraints/dpd_path_budget2.sdc"}]
set threads 8

# Kit views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef]
# The SRAM views are the flow's copies with a readable capacitance limit.
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $results/views/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $results/views/${sram}_fast_1p32V_m55C.lib]]
set rc_script $platform/setRC.tcl
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Floorplan
# Two SRAMs of 596.48 um side by side, each with 10 um of halo at the sides,
# give 1,212.96 um. The remaining width forms the gap between them. The width
# is a whole number of 0.48 um sites, so that the pins of the mirrored
# instances stay on the top's routing tracks.
set die_width 1249.92
set core_space 2.4
set sram_side_halo 10.0
set sram_top_halo 2.52
set sram_pin_halo 20.16
set utilization 0.53
# The outline is fixed at RTL freeze from the routed layout of the frozen RTL:
# 360,920 um2 of cells and 141,700 um2 of SRAMs at 53% need 948,340 um2 of
# core, 761.7 um over the 1,245.12 um core width, so 202 rows of 3.78 um and
# one row of margin at the top and the bottom. An empty value derives the
# height from the synthesized area instead.
set die_height 771.12
set site CoreSite
set row_height 3.78
set site_width 0.48

# Pins on the bottom edge, in data-flow order from west to east
set pin_layers {Metal2 Metal4}
set pin_pitch 1.44
set pin_east_space 20.16
set pin_groups {
    smp_valid smp_i* smp_q*
    thr_valid thr_write thr_index* thr_data*
    cfg_valid cfg_write cfg_pair cfg_addr* cfg_data*
    seg_out* seg_in*
    clk rst_n
    out_valid out_i* out_q*
    rb_valid rb_data*
    scan_en test_mode scan_in* scan_out*
}

# Scan
set scan_pairs {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains 4
set scan_enable scan_en

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 12.0
set sram_strap_offset 2.0

# Placement
set signal_layers Metal2-Metal5
set place_density 0.62
# One tie cell serves at most the kit's fanout limit of loads in a 40 um bin.
set tie_max_fanout 8
set tie_bin 40.0

# Spare cells, placed from release 1.2 on
# Six columns and four lines of clusters over the rows below the SRAMs keep
# every register within about 130 um of a cluster.
set spare_cells [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)}]
set spare_columns 6
set spare_lines 4
set spare_reach 40.0
# From release 2.1 on, the spare flops are clocked in reset and scan shift alone
set spare_clock_gate [expr {[info exists ::env(SPARE_CLOCK_GATE)] && $::env(SPARE_CLOCK_GATE)}]

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster may
# be larger. The skew bound keeps the port registers near the mean arrival.
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_max_skew 0.15
# From release 2.1 on, small buffers drive the leaves, since a leaf drives at
# most 8 clock pins, and the tree is built of the buffers listed.
set cts_leaf_buffer [expr {[info exists ::env(CTS_LEAF_BUFFER)] ? $::env(CTS_LEAF_BUFFER) : ""}]
set cts_buffers [expr {[info exists ::env(CTS_BUFFERS)] ? $::env(CTS_BUFFERS) : ""}]
set hold_margin 0.1
# The SRAM inputs lose about 80 ps of hold between the global-route estimate
# and the extracted fast corner, so hold repair counts 0.1 ns more uncertainty
# at the SRAM clock pins than the SDC's 0.05 ns.
set sram_hold_uncertainty 0.15

# Routing
# Metal2 and Metal3 carry most of the pin access, so their capacity is cut
# most. A cut of 0.65 on Metal2 left gcell edges over the reduced capacity.
set route_adjustments {Metal2 0.45 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# Decap cells break the kit's rule M1.b, so the rows take plain fill cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Views for the top level, one corner a session
set view_libs [dict merge $corner_libs [dict create \
    typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $results/views/${sram}_typ_1p20V_25C.lib]]]

# Settings of a release that differs from these, such as three taps
if {[info exists ::env(PATH_SETTINGS)] && $::env(PATH_SETTINGS) ne ""} {
    source $::env(PATH_SETTINGS)
}
