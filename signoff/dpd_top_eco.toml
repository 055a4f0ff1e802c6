include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.common.toml"]
design = "build/release_1_1/designs/dpd_top.json"

[files]
synth = "build/dpd_top/synth/dpd_top.v"
def = "build/release_1_1/dpd_top/6_final.def"
gds = "build/release_1_1/dpd_top/6_final.gds"

[[macro]]
name = "dpd_path"
lef = "build/release_1_1/dpd_path/views/dpd_path.lef"
gds = "build/release_1_1/dpd_path/6_final.gds"
lib = { slow = "build/release_1_1/dpd_path/views/dpd_path_slow.lib", typical = "build/release_1_1/dpd_path/views/dpd_path_typ.lib", fast = "build/release_1_1/dpd_path/views/dpd_path_fast.lib" }
report = "build/signoff/dpd_path_eco/report.json"

# The top's own layout is release 1.0's, unchanged in every cell, pin and wire
[frozen]
start = "build/dpd_top/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 changes only the partition, whose views and GDS the top takes in place of release 1.0's"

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
max = 0
