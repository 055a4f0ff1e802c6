# Top sign-off settings of the 153.6 MHz grade
# The test ports keep a fifth of the functional period, as at 133 MHz.

[[mode]]
name = "func"
sdc = ["constraints/dpd_top.sdc"]
vars = { FUNC_PERIOD_NS = "6.510" }

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.sdc"]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.302]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.302]
