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

# Feed points written by scripts/feed_points.py ends build/dpd_top/6_final.def
[power]
sources.VDD = [
    ["TopMetal2", 30.24, 58.24],
    ["TopMetal2", 30.24, 133.84],
    ["TopMetal2", 30.24, 209.44],
    ["TopMetal2", 30.24, 285.04],
    ["TopMetal2", 30.24, 360.64],
    ["TopMetal2", 30.24, 436.24],
    ["TopMetal2", 30.24, 511.84],
    ["TopMetal2", 30.24, 587.44],
    ["TopMetal2", 30.24, 663.04],
    ["TopMetal2", 30.24, 738.64],
    ["TopMetal2", 30.24, 814.24],
    ["TopMetal2", 30.24, 889.84],
    ["TopMetal2", 30.24, 965.44],
    ["TopMetal2", 30.24, 1041.04],
    ["TopMetal2", 30.24, 1116.64],
    ["TopMetal2", 30.24, 1192.24],
    ["TopMetal2", 30.24, 1267.84],
    ["TopMetal2", 30.24, 1343.44],
    ["TopMetal2", 30.24, 1419.04],
    ["TopMetal2", 30.24, 1494.64],
    ["TopMetal2", 30.24, 1570.24],
    ["TopMetal2", 30.24, 1645.84],
    ["TopMetal2", 30.24, 1721.44],
    ["TopMetal2", 30.24, 1797.04],
    ["TopMetal2", 30.24, 1872.64],
    ["TopMetal2", 30.24, 1948.24],
    ["TopMetal2", 2570.4, 58.24],
    ["TopMetal2", 2570.4, 133.84],
    ["TopMetal2", 2570.4, 209.44],
    ["TopMetal2", 2570.4, 285.04],
    ["TopMetal2", 2570.4, 360.64],
    ["TopMetal2", 2570.4, 436.24],
    ["TopMetal2", 2570.4, 511.84],
    ["TopMetal2", 2570.4, 587.44],
    ["TopMetal2", 2570.4, 663.04],
    ["TopMetal2", 2570.4, 738.64],
    ["TopMetal2", 2570.4, 814.24],
    ["TopMetal2", 2570.4, 889.84],
    ["TopMetal2", 2570.4, 965.44],
    ["TopMetal2", 2570.4, 1041.04],
    ["TopMetal2", 2570.4, 1116.64],
    ["TopMetal2", 2570.4, 1192.24],
    ["TopMetal2", 2570.4, 1267.84],
    ["TopMetal2", 2570.4, 1343.44],
    ["TopMetal2", 2570.4, 1419.04],
    ["TopMetal2", 2570.4, 1494.64],
    ["TopMetal2", 2570.4, 1570.24],
    ["TopMetal2", 2570.4, 1645.84],
    ["TopMetal2", 2570.4, 1721.44],
    ["TopMetal2", 2570.4, 1797.04],
    ["TopMetal2", 2570.4, 1872.64],
    ["TopMetal2", 2570.4, 1948.24],
]
sources.VSS = [
    ["TopMetal2", 30.24, 50.24],
    ["TopMetal2", 30.24, 125.84],
    ["TopMetal2", 30.24, 201.44],
    ["TopMetal2", 30.24, 277.04],
    ["TopMetal2", 30.24, 352.64],
    ["TopMetal2", 30.24, 428.24],
    ["TopMetal2", 30.24, 503.84],
    ["TopMetal2", 30.24, 579.44],
    ["TopMetal2", 30.24, 655.04],
    ["TopMetal2", 30.24, 730.64],
    ["TopMetal2", 30.24, 806.24],
    ["TopMetal2", 30.24, 881.84],
    ["TopMetal2", 30.24, 957.44],
    ["TopMetal2", 30.24, 1033.04],
    ["TopMetal2", 30.24, 1108.64],
    ["TopMetal2", 30.24, 1184.24],
    ["TopMetal2", 30.24, 1259.84],
    ["TopMetal2", 30.24, 1335.44],
    ["TopMetal2", 30.24, 1411.04],
    ["TopMetal2", 30.24, 1486.64],
    ["TopMetal2", 30.24, 1562.24],
    ["TopMetal2", 30.24, 1637.84],
    ["TopMetal2", 30.24, 1713.44],
    ["TopMetal2", 30.24, 1789.04],
    ["TopMetal2", 30.24, 1864.64],
    ["TopMetal2", 30.24, 1940.24],
    ["TopMetal2", 2570.4, 50.24],
    ["TopMetal2", 2570.4, 125.84],
    ["TopMetal2", 2570.4, 201.44],
    ["TopMetal2", 2570.4, 277.04],
    ["TopMetal2", 2570.4, 352.64],
    ["TopMetal2", 2570.4, 428.24],
    ["TopMetal2", 2570.4, 503.84],
    ["TopMetal2", 2570.4, 579.44],
    ["TopMetal2", 2570.4, 655.04],
    ["TopMetal2", 2570.4, 730.64],
    ["TopMetal2", 2570.4, 806.24],
    ["TopMetal2", 2570.4, 881.84],
    ["TopMetal2", 2570.4, 957.44],
    ["TopMetal2", 2570.4, 1033.04],
    ["TopMetal2", 2570.4, 1108.64],
    ["TopMetal2", 2570.4, 1184.24],
    ["TopMetal2", 2570.4, 1259.84],
    ["TopMetal2", 2570.4, 1335.44],
    ["TopMetal2", 2570.4, 1411.04],
    ["TopMetal2", 2570.4, 1486.64],
    ["TopMetal2", 2570.4, 1562.24],
    ["TopMetal2", 2570.4, 1637.84],
    ["TopMetal2", 2570.4, 1713.44],
    ["TopMetal2", 2570.4, 1789.04],
    ["TopMetal2", 2570.4, 1864.64],
    ["TopMetal2", 2570.4, 1940.24],
]
