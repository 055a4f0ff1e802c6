include = "signoff/dpd_top.limits.toml"
design = "designs/dpd_top.json"

[files]
synth = "build/dpd_top/synth/dpd_top.v"
def = "build/dpd_top/6_final.def"
gds = "build/dpd_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "dpd_path"
lef = "build/dpd_path/views/dpd_path.lef"
gds = "build/dpd_path/6_final.gds"
lib = { slow = "build/dpd_path/views/dpd_path_slow.lib", typical = "build/dpd_path/views/dpd_path_typ.lib", fast = "build/dpd_path/views/dpd_path_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dpd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched into chains 16 to 19 after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and released through two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the resets directly during shift"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.504]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.504]

[[timing.port]]
name = "cfr_*"
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]
