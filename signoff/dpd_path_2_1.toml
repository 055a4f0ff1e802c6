include = ["signoff/dpd_path_fast.limits.toml", "signoff/dpd_path.common.toml", "signoff/dpd_path.feed_two_taps.toml", "signoff/dpd_path.grade_153.toml"]
design = "build/release_2_1/designs/dpd_path.json"

# Release 2.1: release 2.0 with fewer register and clock edges on the workload
[files]
synth = "build/release_2_1/synth_path/dpd_path.v"
def = "build/release_2_1/dpd_path/6_final.def"
gds = "build/release_2_1/dpd_path/6_final.gds"

[[extra_bench]]
top = "dpd_path_tb"
files = ["build/release_2_1/tree/tb/dpd_ref_pkg.sv", "build/release_2_1/tree/tb/dpd_path_tb.sv"]
plusargs = ["+test=partition +seed=1"]

# Workload power at least 10% below release 2.0's 27.52 mW
[[goal]]
figure = "power_mw"
max = 24.77
