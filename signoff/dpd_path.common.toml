# Partition sign-off settings of every release

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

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
