// SRAM access monitor

module sram_monitor #(
  parameter int TAPS = 2
) (
  input logic            clk,
  input logic            slot_valid,
  input logic [TAPS-1:0] tap_entry_valid,
  input logic            coef_valid,
  input logic            coef_write,
  input logic            coef_pair
);

  // Span 0 is the whole run, span 1 the window given by plusargs
  localparam int SPANS = 2;

  string span_names [SPANS] = '{"run", "window"};

  string scope;
  realtime window_start;
  realtime window_end;
  bit has_window;
  int cycles [SPANS];

  initial begin
    scope = $sformatf("%m");
    has_window = $value$plusargs("sram_window_start_ns=%f", window_start);
    has_window &= $value$plusargs("sram_window_end_ns=%f", window_end);
  end

  function automatic bit in_span(int span);
    if (span == 0) return 1'b1;
    return has_window && $realtime >= window_start && $realtime <= window_end;
  endfunction

  // Count the clock edges of each span
  always @(posedge clk) begin
    for (int span = 0; span < SPANS; span++) begin
      if (in_span(span)) cycles[span]++;
    end
  end

  // Carry the sample flag of the request cycle to the access cycle
  logic sample_cycle;

  always @(posedge clk) begin
    sample_cycle <= slot_valid;
  end

  for (genvar m = 0; m < TAPS; m++) begin : g_watch
    localparam bit PAIR = 1'(m / 2);

    logic enable;
    logic write_enable;
    logic read_enable;
    logic [7:0] address;
    logic sample_request;
    logic readback_request;
    logic sample_pending;
    logic readback_pending;
    logic [2:0] state;
    logic read;
    logic write;
    logic [7:0] last_address;
    bit last_known;
    bit last_was_previous_cycle;

    int state_count [SPANS][8];
    int unknown [SPANS];
    int sample_requests [SPANS];
    int readback_requests [SPANS];
    int sample_reads [SPANS];
    int readback_reads [SPANS];
    int other_reads [SPANS];
    int no_sample_reads [SPANS];
    int no_sample_readback_reads [SPANS];
    int repeats [SPANS];
    int repeats_next [SPANS];

    // Watch the macro pins through the wrapper
    assign enable = g_tap[m].u_sram.enable;
    assign write_enable = g_tap[m].u_sram.write_enable;
    assign read_enable = g_tap[m].u_sram.read_enable;
    assign address = g_tap[m].u_sram.address;

    // Take the requests one cycle before the access
    assign sample_request = slot_valid & tap_entry_valid[m];
    assign readback_request = coef_valid & !coef_write & (coef_pair == PAIR);

    always @(posedge clk) begin
      sample_pending <= sample_request;
      readback_pending <= readback_request;
    end

    assign state = {enable, write_enable, read_enable};
    assign read = enable & read_enable & !write_enable;
    assign write = enable & write_enable;

    // Count the pin states and the reads at each rising edge
    always @(posedge clk) begin
      for (int span = 0; span < SPANS; span++) begin
        if (in_span(span)) begin
          if (sample_request === 1'b1) sample_requests[span]++;
          if (readback_request === 1'b1) readback_requests[span]++;
          if ($isunknown(state) || (read === 1'b1 && $isunknown(address))) unknown[span]++;
          else state_count[span][state]++;
          if (read === 1'b1) begin
            if (sample_pending === 1'b1) sample_reads[span]++;
            if (readback_pending === 1'b1) readback_reads[span]++;
            if (sample_pending !== 1'b1 && readback_pending !== 1'b1) other_reads[span]++;
            if (sample_cycle !== 1'b1) begin
              no_sample_reads[span]++;
              if (readback_pending === 1'b1) no_sample_readback_reads[span]++;
            end
            if (last_known && address === last_address) begin
              repeats[span]++;
              if (last_was_previous_cycle) repeats_next[span]++;
            end
          end
        end
      end
    end

    // Keep the last read address until the next write to the macro
    always @(posedge clk) begin
      last_was_previous_cycle <= read === 1'b1;
      if (write !== 1'b0) begin
        last_known <= 1'b0;
      end else if (read === 1'b1) begin
        last_known <= !$isunknown(address);
        last_address <= address;
      end
    end

    // Report the tap in each span
    final begin
      for (int span = 0; span < SPANS; span++) begin
        if (span == 1 && !has_window) continue;
        $display("SRAM_MONITOR scope=%s tap=%0d span=%s cycles=%0d m0w0r0=%0d m0w0r1=%0d m0w1r0=%0d m0w1r1=%0d m1w0r0=%0d m1w0r1=%0d m1w1r0=%0d m1w1r1=%0d unknown=%0d sample_requests=%0d readback_requests=%0d sample_reads=%0d readback_reads=%0d other_reads=%0d no_sample_reads=%0d no_sample_readback_reads=%0d repeats=%0d repeats_next=%0d",
                 scope, m, span_names[span], cycles[span],
                 state_count[span][0], state_count[span][1], state_count[span][2], state_count[span][3],
                 state_count[span][4], state_count[span][5], state_count[span][6], state_count[span][7],
                 unknown[span], sample_requests[span], readback_requests[span], sample_reads[span],
                 readback_reads[span], other_reads[span], no_sample_reads[span], no_sample_readback_reads[span],
                 repeats[span], repeats_next[span]);
      end
    end
  end

endmodule
