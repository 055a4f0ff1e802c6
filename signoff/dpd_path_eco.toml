include = ["signoff/dpd_path.limits.toml", "signoff/dpd_path.common.toml"]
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
