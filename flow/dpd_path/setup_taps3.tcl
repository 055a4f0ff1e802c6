# dpd_path settings of three taps

# Floorplan
# Three SRAMs side by side would make the die about 2:1 at 53%, so the SRAMs
# of taps 0 and 1 keep the top edge and the SRAM of tap 2 takes a second row
# below them, at the west end, away from the pins. Its pins face the bottom
# edge like the others. At the east end, over the pins, it would leave the
# terms of taps 0 and 1 to reach the tap sum around it.
# The outline is fixed at RTL freeze from the routed layout of the frozen
# RTL: 455,244 um2 of cells and 212,550 um2 of SRAMs at 53% need
# 1,259,989 um2 of core. The width that brings the die, with the spine,
# channel and margins of the two-tap top, to 1.3:1 is 1,416.96 um on the site
# grid, so 237 rows of 3.78 um and one row of margin at the top and the
# bottom. Empty values derive the outline from the synthesized area instead.
set die_width 1416.96
set die_height 903.42
set die_aspect 1.3
set top_spine 396.90
set top_channel 39.84
set top_margin 30.24
set sram_rows {2 1}
# The band between the rows holds the term logic of taps 0 and 1, which takes
# 37% of the cell area: 2 x 75,775 um2 (one tap_term synthesized alone, with
# scan flops) of 412,540 um2. It gets that share of the logic area, counting
# the rows beside the tap-2 SRAM with the rows below the band.
set term_band_share 0.37

# Pins on the bottom edge, in data-flow order from west to east
set pin_groups {
    smp_valid smp_i* smp_q*
    thr_valid thr_write thr_index* thr_data*
    cfg_valid cfg_write cfg_tap_select* cfg_addr* cfg_data*
    seg_out* seg_in*
    clk rst_n
    out_valid out_i* out_q*
    rb_valid rb_data*
    scan_en test_mode scan_in* scan_out*
}
