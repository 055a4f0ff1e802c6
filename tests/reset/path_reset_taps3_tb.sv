// Reset test of the three-tap band path netlist from an unknown state

`timescale 1ns/1ps

module path_reset_taps3_tb;

  localparam int CHECK_CYCLES = 40;
  localparam int THRESHOLDS = 15;

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        thr_valid;
  logic [3:0]  thr_index;
  logic [11:0] thr_data;
  logic [3:0]  seg_out;
  logic        out_valid;
  logic        rb_valid;
  real         period_ns;
  int          unknown_cycles [string];
  int          errors;

  dpd_path dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (4'b0),
    .scan_out (),
    .smp_valid(smp_valid),
    .smp_i    (smp_i),
    .smp_q    (smp_q),
    .thr_valid(thr_valid),
    .thr_write(1'b1),
    .thr_index(thr_index),
    .thr_data (thr_data),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_tap_select('0),
    .cfg_addr (8'b0),
    .cfg_data (96'b0),
    .seg_out  (seg_out),
    .seg_in   (4'b0),
    .out_valid(out_valid),
    .out_i    (),
    .out_q    (),
    .rb_valid (rb_valid),
    .rb_data  ()
  );

  // Run the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.519;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2);
      clk = ~clk;
    end
  end

  // Note each cycle in which a control output is unknown
  task automatic sample(string name, logic value);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
    end
    if ($isunknown(value)) begin
      unknown_cycles[name]++;
      if (unknown_cycles[name] <= 2) begin
        $display("%s is unknown at %0.3f ns", name, $realtime);
      end
    end
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b1;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    thr_valid = 1'b0;
    thr_index = '0;
    thr_data = '0;

    // Hold the reset low for its minimum of two edges, changing it just after
    // an edge as the top's reset register does
    repeat (2) @(posedge clk);
    #(period_ns / 10);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(period_ns / 10);
    rst_n = 1'b1;
    $display("reset released at %0.3f ns", $realtime);

    // Check the valid outputs in every cycle after the release
    fork
      begin
        repeat (CHECK_CYCLES) begin
          @(negedge clk);
          sample("out_valid", out_valid);
          sample("rb_valid", rb_valid);
        end
      end
      begin
        // Load the thresholds, which power up unknown, then send one sample
        @(posedge clk);
        for (int k = 0; k < THRESHOLDS; k++) begin
          #(period_ns / 10);
          thr_valid = 1'b1;
          thr_index = 4'(k);
          thr_data = 12'(256 * (k + 1));
          @(posedge clk);
        end
        #(period_ns / 10);
        thr_valid = 1'b0;
        repeat (4) @(posedge clk);
        #(period_ns / 10);
        smp_valid = 1'b1;
        smp_i = 16'd12000;
        smp_q = -16'sd5000;
        @(posedge clk);
        #(period_ns / 10);
        smp_valid = 1'b0;

        // The sample's segment is on seg_out in its cycle 10
        repeat (9) @(posedge clk);
        @(negedge clk);
        sample("seg_out of a valid slot", ^seg_out);
      end
    join

    // Report each output
    foreach (unknown_cycles[name]) begin
      $display("%s: unknown in %0d cycles", name, unknown_cycles[name]);
      if (unknown_cycles[name] != 0) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $error("%0d control outputs were unknown after reset", errors);
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
