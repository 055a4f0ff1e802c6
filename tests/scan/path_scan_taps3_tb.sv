// Scan shift test of the three-tap band path netlist

`timescale 1ns/1ps

module path_scan_taps3_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Hold the functional inputs unknown, so only the scan path can fill a chain
  dpd_path dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .test_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .smp_valid(1'bx),
    .smp_i    ('x),
    .smp_q    ('x),
    .thr_valid(1'bx),
    .thr_write(1'bx),
    .thr_index('x),
    .thr_data ('x),
    .cfg_valid(1'bx),
    .cfg_write(1'bx),
    .cfg_tap_select('x),
    .cfg_addr ('x),
    .cfg_data ('x),
    .seg_out  (),
    .seg_in   ('x),
    .out_valid(),
    .out_i    (),
    .out_q    (),
    .rb_valid (),
    .rb_data  ()
  );

  scan_flush #(.CHAINS(4)) u_flush (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
