# Top sign-off settings of the 133 MHz grade

[[mode]]
name = "func"
sdc = ["constraints/dpd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.sdc"]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.504]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.504]
