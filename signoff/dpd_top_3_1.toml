include = ["signoff/dpd_top_taps3.limits.toml", "signoff/dpd_top.common.toml", "signoff/dpd_top.feed_three_taps.toml", "signoff/dpd_top.grade_133.toml"]
design = "build/release_3_1/designs/dpd_top.json"

# Release 3.1 rewires release 3.0's spare cells in metal, in both levels: the burst-complete flag
[files]
synth = "build/release_3_1/synth_top/dpd_top.v"
def = "build/release_3_1/dpd_top/6_final.def"
gds = "build/release_3_1/dpd_top/6_final.gds"

# The partition's views; CI's early run takes those of release 3.0's placed
# partition, whose ports release 3.1 keeps (-D partition_views=...)
[vars]
partition_views = "build/release_3_1/dpd_path/views"

[[macro]]
name = "dpd_path"
lef = "$partition_views/dpd_path.lef"
gds = "build/release_3_1/dpd_path/6_final.gds"
lib = { slow = "$partition_views/dpd_path_slow.lib", typical = "$partition_views/dpd_path_typ.lib", fast = "$partition_views/dpd_path_fast.lib" }
report = "build/signoff/dpd_path_3_1/report.json"

# The layers listed are held unchanged, and the clock tree keeps its cells
# and sinks: the new flop stays on the spares' branch, whose gate is opened
# by its enable alone.
[frozen]
start = "build/release_3_0/dpd_top/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the burst-complete flag is made of spare cells and wired in Metal1 to Metal5 alone; no cell is added, removed, resized or moved, and the top metals stay as they were"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The stage touches 17 nets: the new nets, the nets that the new logic taps,
# the root net of header bit 23 that a spare now drives, the spares' tie nets
# that lose or gain loads, and the net that the clock gate's enable leaves.
# It routes no other net.
[[goal]]
figure = "nets_rerouted"
max = 17
