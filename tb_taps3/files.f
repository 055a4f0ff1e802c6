+define+FUNCTIONAL
$R30_RTL/dpd_pkg.sv
$R30_RTL/clock_gate.sv
$R30_RTL/sram_256x48.sv
$R30_RTL/path_input.sv
$R30_RTL/cordic_vector.sv
$R30_RTL/phase_vector.sv
$R30_RTL/segment_quantizer.sv
$R30_RTL/tap_delay.sv
$R30_RTL/coef_memory.sv
$R30_RTL/tap_term.sv
$R30_RTL/tap_sum.sv
$R30_RTL/dpd_path.sv
$R30_RTL/reset_sync.sv
$R30_RTL/input_stage.sv
$R30_RTL/burst_unpack.sv
$R30_RTL/config_decoder.sv
$R30_RTL/segment_exchange.sv
$R30_RTL/output_align.sv
$R30_RTL/axi_write_slice.sv
$R30_RTL/dpd_top.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
build/bench/models/sg13g2_slgcp_1.v
tb_taps3/dpd_ref_pkg.sv
tb/axi_channel_check.sv
tb_taps3/dpd_top_tb.sv
