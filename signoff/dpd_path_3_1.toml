include = ["signoff/dpd_path_taps3.limits.toml", "signoff/dpd_path.common.toml", "signoff/dpd_path.feed_three_taps.toml"]
design = "build/release_3_1/designs/dpd_path.json"

# Release 3.1 rewires release 3.0's spare cells in metal: the overrange flag
[files]
synth = "build/release_3_1/synth_path/dpd_path.v"
def = "build/release_3_1/dpd_path/6_final.def"
gds = "build/release_3_1/dpd_path/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_path_3_0_budget2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_path_3_0_budget2.sdc"]

# The least input and output delay of the second budget set in each mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.985]
output_ns = [0.0, 3.204]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 17.921]
output_ns = [0.0, 19.444]
driver = "sg13g2_buf_4"
load_ff = 10

[[extra_bench]]
top = "dpd_path_tb"
files = ["build/release_3_1/tree/tb_taps3/dpd_ref_pkg.sv", "build/release_3_1/tree/tb_taps3/dpd_path_tb.sv"]
plusargs = ["+test=partition +seed=1", "+test=partition +seed=2"]

# The layers listed are held unchanged, and the clock tree keeps its cells
# and sinks: the new flop stays on the spares' branch, whose gate is opened
# by its enable alone.
[frozen]
start = "build/release_3_0/dpd_path/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the overrange flag is made of spare cells and wired in Metal1 to Metal5 alone; no cell is added, removed, resized or moved, and the top metals stay as they were"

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

# The stage touches 24 nets: the new nets, the nets that the new logic taps,
# the spares' tie nets that lose or gain loads, and the nets that the clock
# gate's enable and the old data driver leave. It routes no other net.
[[goal]]
figure = "nets_rerouted"
max = 24
