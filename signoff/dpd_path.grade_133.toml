# Partition sign-off settings of the 133 MHz grade, second budget set

[[mode]]
name = "func"
sdc = ["constraints/dpd_path_budget2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_path_budget2.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.305]
output_ns = [0.0, 3.345]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 18.581]
output_ns = [0.0, 19.585]
driver = "sg13g2_buf_4"
load_ff = 10
