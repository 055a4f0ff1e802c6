include = ["signoff/dpd_path_fast.limits.toml", "signoff/dpd_path.common.toml", "signoff/dpd_path.feed_two_taps.toml", "signoff/dpd_path.grade_153.toml"]
design = "build/release_2_0/designs/dpd_path.json"

# Release 2.0 lays out release 1.3's design again at 153.6 MHz
[files]
synth = "build/release_2_0/synth_path/dpd_path.v"
def = "build/release_2_0/dpd_path/6_final.def"
gds = "build/release_2_0/dpd_path/6_final.gds"

[[extra_bench]]
top = "dpd_path_tb"
files = ["build/release_1_3/tree/tb/dpd_ref_pkg.sv", "build/release_1_3/tree/tb/dpd_path_tb.sv"]
plusargs = ["+test=partition +seed=1"]
