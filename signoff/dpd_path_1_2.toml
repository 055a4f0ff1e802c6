include = ["signoff/dpd_path.limits.toml", "signoff/dpd_path.common.toml", "signoff/dpd_path.feed_two_taps.toml", "signoff/dpd_path.grade_133.toml"]
design = "build/release_1_1/designs/dpd_path.json"

# Release 1.2 lays out release 1.1's design again, with spare cells
[files]
synth = "build/release_1_2/synth_path/dpd_path.v"
def = "build/release_1_2/dpd_path/6_final.def"
gds = "build/release_1_2/dpd_path/6_final.gds"

[[extra_bench]]
top = "dpd_path_tb"
files = ["build/release_1_1/tree/tb/dpd_ref_pkg.sv", "build/release_1_1/tree/tb/dpd_path_tb.sv"]
plusargs = ["+test=partition +seed=1"]
