include = ["signoff/dpd_path.limits.toml", "signoff/dpd_path.common.toml", "signoff/dpd_path.feed_two_taps.toml", "signoff/dpd_path.grade_133.toml"]
design = "build/release_1_1/designs/dpd_path.json"

[files]
synth = "build/release_1_1/synth_path/dpd_path.v"
def = "build/release_1_1/dpd_path/6_final.def"
gds = "build/release_1_1/dpd_path/6_final.gds"

[[extra_bench]]
top = "dpd_path_tb"
files = ["build/release_1_1/tree/tb/dpd_ref_pkg.sv", "build/release_1_1/tree/tb/dpd_path_tb.sv"]
plusargs = ["+test=partition +seed=1"]

# Release 1.1 changes only the logic in front of the output registers
[frozen]
start = "build/dpd_path/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_16522_", "_29613_"]
reason = "the ECO sweeps the two gates that the new cones of u_sum.out_i[0] and u_sum.out_q[0] leave without a load; every other cell keeps its place"

# The new cones of out_i[0] and out_q[0] hold 14 and 17 gates, one of them
# shared, and no repair was expected: an estimate of 30 added cells, 2 swept
# and none resized or moved. The stage unroutes the 51 nets that touch them,
# and the router reroutes neighbours too: an estimate of 150 nets.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
