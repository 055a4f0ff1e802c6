include = ["signoff/dpd_path.limits.toml", "signoff/dpd_path.common.toml"]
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

[frozen]
start = "build/release_1_2/dpd_path/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]
reason = "the clip flag is made of spare cells joined by new wires on the lower layers; no cell is added, removed, resized or moved"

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

[[goal]]
figure = "nets_rerouted"
max = 60
