include = "signoff/dpd_path.limits.toml"
design = "designs/dpd_path.json"

[files]
synth = "build/synth_path/dpd_path.v"
def = "build/dpd_path/6_final.def"
gds = "build/dpd_path/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dpd_path_budget2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_path_budget2.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into four chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset arrives synchronized from the top, whose synchronizers alone are bypassed in test mode; the port keeps the test controls of all four instances alike"

[[timing.macro_pin]]
name = ["u_memory.g_tap*.u_sram.u_macro/A_DOUT*"]
reason = "the kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a file whose unit is the picofarad; the SDC states the intended 0.064 pF"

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

[[extra_bench]]
top = "dpd_path_tb"
files = ["tb/dpd_ref_pkg.sv", "tb/dpd_path_tb.sv"]
plusargs = ["+test=partition +seed=1"]
