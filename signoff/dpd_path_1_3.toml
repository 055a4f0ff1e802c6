include = ["signoff/dpd_path.limits.toml", "signoff/dpd_path.common.toml", "signoff/dpd_path.feed_two_taps.toml", "signoff/dpd_path.grade_133.toml"]
design = "build/release_1_3/designs/dpd_path.json"

# Release 1.3 rewires release 1.2's spare cells in metal
[files]
synth = "build/release_1_3/synth_path/dpd_path.v"
def = "build/release_1_3/dpd_path/6_final.def"
gds = "build/release_1_3/dpd_path/6_final.gds"

[[extra_bench]]
top = "dpd_path_tb"
files = ["build/release_1_3/tree/tb/dpd_ref_pkg.sv", "build/release_1_3/tree/tb/dpd_path_tb.sv"]
plusargs = ["+test=partition +seed=1"]

# The layers listed are held unchanged. The stage keeps the wires of the
# tapped nets, and the router keeps a net's wire only where the top layer
# covers it, so nets that already run on Metal4 and Metal5 take their new
# branches up to Metal5.
[frozen]
start = "build/release_1_2/dpd_path/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the clip flag is made of spare cells and wired in Metal1 to Metal5 alone; no cell is added, removed, resized or moved, and the top metals stay as they were"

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

# The stage touches 26 nets: the new nets, the nets that the new logic taps,
# and the spares' tie nets that lose loads. It routes no other net.
[[goal]]
figure = "nets_rerouted"
max = 26
