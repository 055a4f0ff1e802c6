# Partition sign-off settings of the 153.6 MHz grade, third budget set

[[mode]]
name = "func"
sdc = ["constraints/dpd_path_budget3.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_path_budget3.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.561]
output_ns = [0.0, 2.734]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 18.088]
output_ns = [0.0, 19.479]
driver = "sg13g2_buf_4"
load_ff = 10
