include = ["signoff/dpd_path_taps3.limits.toml", "signoff/dpd_path.common.toml", "signoff/dpd_path.feed_three_taps.toml"]
design = "build/release_3_0/designs/dpd_path.json"

# Release 3.0: three memory taps and the coefficient burst, at 133 MHz, second budget set
[files]
synth = "build/release_3_0/synth_path/dpd_path.v"
def = "build/release_3_0/dpd_path/6_final.def"
gds = "build/release_3_0/dpd_path/6_final.gds"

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
files = ["build/release_3_0/tree/tb_taps3/dpd_ref_pkg.sv", "build/release_3_0/tree/tb_taps3/dpd_path_tb.sv"]
plusargs = ["+test=partition +seed=1", "+test=partition +seed=2"]
