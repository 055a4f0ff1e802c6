include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.common.toml", "signoff/dpd_top.feed_two_taps.toml", "signoff/dpd_top.grade_133.toml"]
design = "build/release_1_3/designs/dpd_top.json"

# Release 1.3 rewires release 1.2's spare cells in metal, in both levels
[files]
synth = "build/release_1_3/synth_top/dpd_top.v"
def = "build/release_1_3/dpd_top/6_final.def"
gds = "build/release_1_3/dpd_top/6_final.gds"

[[macro]]
name = "dpd_path"
lef = "build/release_1_3/dpd_path/views/dpd_path.lef"
gds = "build/release_1_3/dpd_path/6_final.gds"
lib = { slow = "build/release_1_3/dpd_path/views/dpd_path_slow.lib", typical = "build/release_1_3/dpd_path/views/dpd_path_typ.lib", fast = "build/release_1_3/dpd_path/views/dpd_path_fast.lib" }
report = "build/signoff/dpd_path_1_3/report.json"

# The layers listed are held unchanged. The stage keeps the wires of the
# tapped nets, and the router keeps a net's wire only where the top layer
# covers it, so nets that already run on Metal4 and Metal5 take their new
# branches up to Metal5.
[frozen]
start = "build/release_1_2/dpd_top/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the malformed-beat flag is made of spare cells and wired in Metal1 to Metal5 alone; no cell is added, removed, resized or moved, and the top metals stay as they were"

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

# The stage touches 22 nets: the new nets, the nets that the new logic taps,
# and the spares' tie nets that lose loads. It routes no other net.
[[goal]]
figure = "nets_rerouted"
max = 22
