include = ["signoff/dpd_path.limits.toml", "signoff/dpd_path.common.toml", "signoff/dpd_path.feed_two_taps.toml", "signoff/dpd_path.grade_133.toml"]
design = "designs/dpd_path.json"

[files]
synth = "build/synth_path/dpd_path.v"
def = "build/dpd_path/6_final.def"
gds = "build/dpd_path/6_final.gds"

[[extra_bench]]
top = "dpd_path_tb"
files = ["tb/dpd_ref_pkg.sv", "tb/dpd_path_tb.sv"]
plusargs = ["+test=partition +seed=1"]
