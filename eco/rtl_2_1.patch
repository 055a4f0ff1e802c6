diff -ru a/rtl/config_decoder.sv b/rtl/config_decoder.sv
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -51,22 +51,32 @@
   logic                 threshold_clk;
   logic                 coefficient_clk;
 
-  // Request line up to the coefficient port, with the decoded fields at DECODE-1
+  // Request valid lines, with the decoded fields at DECODE-1
   logic                   line_thr     [DECODE:CFG_PORT-1];
   logic                   line_cfg     [DECODE:CFG_PORT-1];
-  logic                   line_write   [DECODE-1:CFG_PORT-1];
-  logic [1:0]             line_path    [DECODE-1:CFG_PORT-1];
-  logic                   line_pair    [DECODE-1:CFG_PORT-1];
-  logic [ADDR_WIDTH-1:0]  line_addr    [DECODE-1:CFG_PORT-1];
-  logic [RB_WIDTH-1:0]    line_data    [DECODE-1:CFG_PORT-1];
+  logic                   decoded_write;
+  logic [1:0]             decoded_path;
+  logic                   decoded_pair;
+  logic [ADDR_WIDTH-1:0]  decoded_addr;
+  logic [RB_WIDTH-1:0]    decoded_data;
+
+  // Request fields at the threshold and coefficient ports
+  logic                   threshold_write;
+  logic [1:0]             threshold_path;
+  logic [3:0]             threshold_index;
+  logic [MAG_WIDTH-1:0]   threshold_data;
+  logic                   coefficient_write;
+  logic [1:0]             coefficient_path;
+  logic                   coefficient_pair;
+  logic [ADDR_WIDTH-1:0]  coefficient_addr;
+  logic [RB_WIDTH-1:0]    coefficient_data;
 
-  // Read header line from the coefficient port to the merge
+  // Read header valid line from the coefficient port to the merge
   logic                   header_valid [CFG_PORT:MERGE];
-  logic [31:0]            header_line  [CFG_PORT-1:MERGE];
 
-  // Readback data line from the partition to the merge
+  // Read header at the partition's readback, and readback data
+  logic [31:0]            header_taken;
   logic [RB_WIDTH-1:0]    rb_merged;
-  logic [RB_WIDTH-1:0]    rb_line      [RB_PORT:MERGE];
 
   // Split the header fields
   assign header = beat_data[127:96];
@@ -117,48 +127,141 @@
   // Decode request fields
   // A read has no payload, so its header rides in the low payload bits to the merge,
   // with the malformed-beat flag in place of header bit 24.
-  assign line_write[DECODE-1] = write_op;
-  assign line_path[DECODE-1] = header[27:26];
-  assign line_pair[DECODE-1] = header[25];
-  assign line_addr[DECODE-1] = header[7:0];
-  assign line_data[DECODE-1] = write_op ? payload : {payload[RB_WIDTH-1:32], header[31:25], malformed_flag, header[23:0]};
-
-  // Shift request fields behind a request
-  for (genvar s = DECODE; s < CFG_PORT; s++) begin : g_request_line
-    logic                   stage_load;
-    logic                   stage_clk;
-    logic                   stage_write;
-    logic [1:0]             stage_path;
-    logic                   stage_pair;
-    logic [ADDR_WIDTH-1:0]  stage_addr;
-    logic [RB_WIDTH-1:0]    stage_data;
-
-    if (s == DECODE) begin : g_decode
-      assign stage_load = beat_valid && beat_config;
-    end else begin : g_shift
-      assign stage_load = line_thr[s-1] || line_cfg[s-1];
+  assign decoded_write = write_op;
+  assign decoded_path = header[27:26];
+  assign decoded_pair = header[25];
+  assign decoded_addr = header[7:0];
+  assign decoded_data = write_op ? payload : {payload[RB_WIDTH-1:32], header[31:25], malformed_flag, header[23:0]};
+
+  // Request ring from DECODE to the coefficient port
+  // Each configuration beat writes one entry, and each port reads the entry written its
+  // delay before, ahead of a write in the same cycle. The one-hot pointer stops while no
+  // request is on its way, so that the taps hold still, and runs in reset so that it clears
+  // from power-up.
+  localparam int REQUEST_DEPTH = CFG_PORT - DECODE;
+  localparam int THR_DELAY = THR_PORT - DECODE;
+
+  logic                      request_load;
+  logic                      request_busy;
+  logic                      request_advance;
+  logic                      request_pointer_clk;
+  logic [REQUEST_DEPTH-1:0]  request_pointer;
+  logic [REQUEST_DEPTH-1:0]  threshold_select;
+  logic [REQUEST_DEPTH-1:0]  leaving_select;
+  logic                      request_write [REQUEST_DEPTH];
+  logic [1:0]                request_path  [REQUEST_DEPTH];
+  logic                      request_pair  [REQUEST_DEPTH];
+  logic [ADDR_WIDTH-1:0]     request_addr  [REQUEST_DEPTH];
+  logic [RB_WIDTH-1:0]       request_data  [REQUEST_DEPTH];
+
+  assign request_load = beat_valid && beat_config;
+
+  always_comb begin
+    request_busy = 1'b0;
+    for (int s = DECODE; s < CFG_PORT - 1; s++) begin
+      request_busy = request_busy || line_thr[s] || line_cfg[s];
     end
+  end
+
+  assign request_advance = request_load || request_busy || !rst_n;
+
+  clock_gate u_request_pointer_gate (
+    .clk      (clk),
+    .enable   (request_advance),
+    .scan_en  (scan_en),
+    .gated_clk(request_pointer_clk)
+  );
+
+  always_ff @(posedge request_pointer_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_pointer <= REQUEST_DEPTH'(1);
+    end else begin
+      request_pointer <= {request_pointer[REQUEST_DEPTH-2:0], request_pointer[REQUEST_DEPTH-1]};
+    end
+  end
+
+  // Point the threshold tap and the write-bit tap back by their delays
+  for (genvar k = 0; k < REQUEST_DEPTH; k++) begin : g_request_select
+    assign threshold_select[k] = request_pointer[(k + THR_DELAY) % REQUEST_DEPTH];
+    assign leaving_select[k] = request_pointer[(k + REQUEST_DEPTH - 1) % REQUEST_DEPTH];
+  end
+
+  // Write a configuration beat into the entry at the pointer
+  for (genvar k = 0; k < REQUEST_DEPTH; k++) begin : g_request_ring
+    logic                   entry_clk;
+    logic                   entry_write;
+    logic [1:0]             entry_path;
+    logic                   entry_pair;
+    logic [ADDR_WIDTH-1:0]  entry_addr;
+    logic [RB_WIDTH-1:0]    entry_data;
 
     clock_gate u_gate (
       .clk      (clk),
-      .enable   (stage_load),
+      .enable   (request_load && request_pointer[k]),
       .scan_en  (scan_en),
-      .gated_clk(stage_clk)
+      .gated_clk(entry_clk)
     );
 
-    always_ff @(posedge stage_clk) begin
-      stage_write <= line_write[s-1];
-      stage_path <= line_path[s-1];
-      stage_pair <= line_pair[s-1];
-      stage_addr <= line_addr[s-1];
-      stage_data <= line_data[s-1];
+    always_ff @(posedge entry_clk) begin
+      entry_write <= decoded_write;
+      entry_path <= decoded_path;
+      entry_pair <= decoded_pair;
+      entry_addr <= decoded_addr;
+      entry_data <= decoded_data;
     end
 
-    assign line_write[s] = stage_write;
-    assign line_path[s] = stage_path;
-    assign line_pair[s] = stage_pair;
-    assign line_addr[s] = stage_addr;
-    assign line_data[s] = stage_data;
+    assign request_write[k] = entry_write;
+    assign request_path[k] = entry_path;
+    assign request_pair[k] = entry_pair;
+    assign request_addr[k] = entry_addr;
+    assign request_data[k] = entry_data;
+  end
+
+  // Read the threshold fields THR_DELAY cycles after the write
+  always_comb begin
+    threshold_write = 1'b0;
+    threshold_path = '0;
+    threshold_index = '0;
+    threshold_data = '0;
+    for (int k = 0; k < REQUEST_DEPTH; k++) begin
+      threshold_write = threshold_write | (request_write[k] & threshold_select[k]);
+      threshold_path = threshold_path | (request_path[k] & {2{threshold_select[k]}});
+      threshold_index = threshold_index | (request_addr[k][3:0] & {4{threshold_select[k]}});
+      threshold_data = threshold_data | (request_data[k][MAG_WIDTH-1:0] & {MAG_WIDTH{threshold_select[k]}});
+    end
+  end
+
+  // Register the write bit of the request about to reach CFG_PORT-1
+  // This keeps the read mux off the enables of the header ring's gates, whose clock comes
+  // early. The pointer's clock runs whenever a request is at CFG_PORT-2.
+  logic leaving_tap;
+  logic leaving_write;
+
+  always_comb begin
+    leaving_tap = 1'b0;
+    for (int k = 0; k < REQUEST_DEPTH; k++) begin
+      leaving_tap = leaving_tap | (request_write[k] & leaving_select[k]);
+    end
+  end
+
+  always_ff @(posedge request_pointer_clk) begin
+    leaving_write <= leaving_tap;
+  end
+
+  // Read the coefficient fields REQUEST_DEPTH cycles after the write
+  always_comb begin
+    coefficient_write = 1'b0;
+    coefficient_path = '0;
+    coefficient_pair = 1'b0;
+    coefficient_addr = '0;
+    coefficient_data = '0;
+    for (int k = 0; k < REQUEST_DEPTH; k++) begin
+      coefficient_write = coefficient_write | (request_write[k] & request_pointer[k]);
+      coefficient_path = coefficient_path | (request_path[k] & {2{request_pointer[k]}});
+      coefficient_pair = coefficient_pair | (request_pair[k] & request_pointer[k]);
+      coefficient_addr = coefficient_addr | (request_addr[k] & {ADDR_WIDTH{request_pointer[k]}});
+      coefficient_data = coefficient_data | (request_data[k] & {RB_WIDTH{request_pointer[k]}});
+    end
   end
 
   // Fan threshold requests out to the paths
@@ -167,7 +270,7 @@
       thr_valid <= '0;
     end else begin
       for (int p = 0; p < PATHS; p++) begin
-        thr_valid[p] <= line_thr[THR_PORT-1] && (line_path[THR_PORT-1] == 2'(p));
+        thr_valid[p] <= line_thr[THR_PORT-1] && (threshold_path == 2'(p));
       end
     end
   end
@@ -181,9 +284,9 @@
   );
 
   always_ff @(posedge threshold_clk) begin
-    thr_write <= line_write[THR_PORT-1];
-    thr_index <= line_addr[THR_PORT-1][3:0];
-    thr_data <= line_data[THR_PORT-1][MAG_WIDTH-1:0];
+    thr_write <= threshold_write;
+    thr_index <= threshold_index;
+    thr_data <= threshold_data;
   end
 
   // Fan coefficient requests out to the paths
@@ -192,7 +295,7 @@
       cfg_valid <= '0;
     end else begin
       for (int p = 0; p < PATHS; p++) begin
-        cfg_valid[p] <= line_cfg[CFG_PORT-1] && (line_path[CFG_PORT-1] == 2'(p));
+        cfg_valid[p] <= line_cfg[CFG_PORT-1] && (coefficient_path == 2'(p));
       end
     end
   end
@@ -206,14 +309,14 @@
   );
 
   always_ff @(posedge coefficient_clk) begin
-    cfg_write <= line_write[CFG_PORT-1];
-    cfg_pair <= line_pair[CFG_PORT-1];
-    cfg_addr <= line_addr[CFG_PORT-1];
-    cfg_data <= line_data[CFG_PORT-1];
+    cfg_write <= coefficient_write;
+    cfg_pair <= coefficient_pair;
+    cfg_addr <= coefficient_addr;
+    cfg_data <= coefficient_data;
   end
 
-  // Take reads off the request line
-  assign read_leaving = (line_thr[CFG_PORT-1] || line_cfg[CFG_PORT-1]) && !line_write[CFG_PORT-1];
+  // Take reads off the request ring
+  assign read_leaving = (line_thr[CFG_PORT-1] || line_cfg[CFG_PORT-1]) && !leaving_write;
 
   // Delay read valid bits
   always_ff @(posedge clk or negedge rst_n) begin
@@ -238,49 +341,146 @@
     end
   end
 
-  assign rb_line[RB_PORT] = rb_merged;
+  // Header ring from the coefficient port to the partition's readback
+  // The header and merge rings keep the request ring's rules for writes, taps and pointer.
+  localparam int HEADER_DEPTH = RB_PORT + 1 - CFG_PORT;
+
+  logic                     header_busy;
+  logic                     header_advance;
+  logic                     header_pointer_clk;
+  logic [HEADER_DEPTH-1:0]  header_pointer;
+  logic [31:0]              header_ring [HEADER_DEPTH];
+
+  always_comb begin
+    header_busy = 1'b0;
+    for (int s = CFG_PORT; s < RB_PORT; s++) begin
+      header_busy = header_busy || header_valid[s];
+    end
+  end
+
+  assign header_advance = read_leaving || header_busy || !rst_n;
 
-  // Delay read headers and readback data to the merge
-  assign header_line[CFG_PORT-1] = line_data[CFG_PORT-1][31:0];
+  clock_gate u_header_pointer_gate (
+    .clk      (clk),
+    .enable   (header_advance),
+    .scan_en  (scan_en),
+    .gated_clk(header_pointer_clk)
+  );
 
-  for (genvar s = CFG_PORT; s <= MERGE; s++) begin : g_read_line
-    logic         stage_load;
-    logic         stage_clk;
-    logic [31:0]  stage_header;
-
-    if (s == CFG_PORT) begin : g_take
-      assign stage_load = read_leaving;
-    end else begin : g_shift
-      assign stage_load = header_valid[s-1];
+  always_ff @(posedge header_pointer_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      header_pointer <= HEADER_DEPTH'(1);
+    end else begin
+      header_pointer <= {header_pointer[HEADER_DEPTH-2:0], header_pointer[HEADER_DEPTH-1]};
     end
+  end
+
+  // Write a leaving read's header into the entry at the pointer
+  for (genvar k = 0; k < HEADER_DEPTH; k++) begin : g_header_ring
+    logic         entry_clk;
+    logic [31:0]  entry_header;
 
     clock_gate u_gate (
       .clk      (clk),
-      .enable   (stage_load),
+      .enable   (read_leaving && header_pointer[k]),
       .scan_en  (scan_en),
-      .gated_clk(stage_clk)
+      .gated_clk(entry_clk)
     );
 
-    always_ff @(posedge stage_clk) begin
-      stage_header <= header_line[s-1];
+    always_ff @(posedge entry_clk) begin
+      entry_header <= coefficient_data[31:0];
+    end
+
+    assign header_ring[k] = entry_header;
+  end
+
+  // Read the header HEADER_DEPTH cycles after the write
+  always_comb begin
+    header_taken = '0;
+    for (int k = 0; k < HEADER_DEPTH; k++) begin
+      header_taken = header_taken | (header_ring[k] & {32{header_pointer[k]}});
     end
+  end
 
-    assign header_line[s] = stage_header;
+  // Merge ring from the partition's readback to the merge
+  localparam int MERGE_DEPTH = MERGE - RB_PORT;
 
-    // Carry readback data under its header's gate
-    if (s > RB_PORT) begin : g_readback
-      logic [RB_WIDTH-1:0] stage_readback;
+  logic                    merge_load;
+  logic                    merge_busy;
+  logic                    merge_advance;
+  logic                    merge_pointer_clk;
+  logic [MERGE_DEPTH-1:0]  merge_pointer;
+  logic [MERGE_DEPTH-1:0]  merge_select;
+  logic [31:0]             merge_header   [MERGE_DEPTH];
+  logic [RB_WIDTH-1:0]     merge_readback [MERGE_DEPTH];
+  logic [31:0]             header_out;
+  logic [RB_WIDTH-1:0]     readback_out;
 
-      always_ff @(posedge stage_clk) begin
-        stage_readback <= rb_line[s-1];
-      end
+  assign merge_load = header_valid[RB_PORT];
 
-      assign rb_line[s] = stage_readback;
+  always_comb begin
+    merge_busy = 1'b0;
+    for (int s = RB_PORT + 1; s < MERGE; s++) begin
+      merge_busy = merge_busy || header_valid[s];
     end
   end
 
-  // Form the readback beat
+  assign merge_advance = merge_load || merge_busy || !rst_n;
+
+  clock_gate u_merge_pointer_gate (
+    .clk      (clk),
+    .enable   (merge_advance),
+    .scan_en  (scan_en),
+    .gated_clk(merge_pointer_clk)
+  );
+
+  always_ff @(posedge merge_pointer_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      merge_pointer <= MERGE_DEPTH'(1);
+    end else begin
+      merge_pointer <= {merge_pointer[MERGE_DEPTH-2:0], merge_pointer[MERGE_DEPTH-1]};
+    end
+  end
+
+  // Write the header and its readback data into the entry at the pointer
+  for (genvar k = 0; k < MERGE_DEPTH; k++) begin : g_merge_ring
+    logic                 entry_clk;
+    logic [31:0]          entry_header;
+    logic [RB_WIDTH-1:0]  entry_readback;
+
+    clock_gate u_gate (
+      .clk      (clk),
+      .enable   (merge_load && merge_pointer[k]),
+      .scan_en  (scan_en),
+      .gated_clk(entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry_header <= header_taken;
+      entry_readback <= rb_merged;
+    end
+
+    assign merge_header[k] = entry_header;
+    assign merge_readback[k] = entry_readback;
+  end
+
+  // Read the header and data MERGE_DEPTH cycles after the write, zero while invalid
   assign readback_valid = header_valid[MERGE];
-  assign readback_data = readback_valid ? {header_line[MERGE], rb_line[MERGE]} : '0;
+
+  for (genvar k = 0; k < MERGE_DEPTH; k++) begin : g_merge_select
+    assign merge_select[k] = merge_pointer[k] && readback_valid;
+  end
+
+  always_comb begin
+    header_out = '0;
+    readback_out = '0;
+    for (int k = 0; k < MERGE_DEPTH; k++) begin
+      header_out = header_out | (merge_header[k] & {32{merge_select[k]}});
+      readback_out = readback_out | (merge_readback[k] & {RB_WIDTH{merge_select[k]}});
+    end
+  end
+
+  // Form the readback beat
+  assign readback_data = {header_out, readback_out};
 
 endmodule
diff -ru a/rtl/dpd_top.sv b/rtl/dpd_top.sv
--- a/rtl/dpd_top.sv
+++ b/rtl/dpd_top.sv
@@ -315,6 +315,7 @@
   output_align u_output_align (
     .clk            (clk),
     .rst_n          (port_rst_n),
+    .scan_en        (scan_en),
     .out_valid      (out_valid),
     .out_i          (out_i),
     .out_q          (out_q),
diff -ru a/rtl/output_align.sv b/rtl/output_align.sv
--- a/rtl/output_align.sv
+++ b/rtl/output_align.sv
@@ -5,6 +5,7 @@
 (
   input  logic                                 clk,
   input  logic                                 rst_n,
+  input  logic                                 scan_en,
 
   input  logic [PATHS-1:0]                     out_valid,
   input  logic [PATHS-1:0][SAMPLE_WIDTH-1:0]   out_i,
@@ -30,16 +31,41 @@
     end
   end
 
+  // Load the data registers while a beat is valid, then zero once after it
+  // Both sources hold their data at 0 while invalid, so a held register equals one loaded
+  // every cycle. The gates stay open in reset, so that a reset low from power-up with no
+  // falling edge still clears the registers at a clock edge.
+  logic align_load;
+  logic align_clk;
+  logic dac_load;
+  logic dac_clk;
+
+  assign align_load = (|out_valid) || readback_valid || align_valid || !rst_n;
+  assign dac_load = align_valid || dac_valid || !rst_n;
+
   // Merge samples and readback
-  // Both sources hold their data at 0 while invalid, and a readback slot carries no samples.
+  // A readback slot carries no samples.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       align_valid <= 1'b0;
       align_config <= 1'b0;
-      align_data <= '0;
     end else begin
       align_valid <= (|out_valid) || readback_valid;
       align_config <= readback_valid;
+    end
+  end
+
+  clock_gate u_align_gate (
+    .clk      (clk),
+    .enable   (align_load),
+    .scan_en  (scan_en),
+    .gated_clk(align_clk)
+  );
+
+  always_ff @(posedge align_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      align_data <= '0;
+    end else begin
       align_data <= lanes | readback_data;
     end
   end
@@ -49,10 +75,23 @@
     if (!rst_n) begin
       dac_valid <= 1'b0;
       dac_config <= 1'b0;
-      dac_data <= '0;
     end else begin
       dac_valid <= align_valid;
       dac_config <= align_config;
+    end
+  end
+
+  clock_gate u_dac_gate (
+    .clk      (clk),
+    .enable   (dac_load),
+    .scan_en  (scan_en),
+    .gated_clk(dac_clk)
+  );
+
+  always_ff @(posedge dac_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dac_data <= '0;
+    end else begin
       dac_data <= align_data;
     end
   end
diff -ru a/rtl/tap_delay.sv b/rtl/tap_delay.sv
--- a/rtl/tap_delay.sv
+++ b/rtl/tap_delay.sv
@@ -42,47 +42,116 @@
     own_delayed <= own_segment;
   end
 
-  // Align magnitude and phase with their stages
-  logic [11:0] magnitude_line [9:14];
-  logic [23:0] phase_line     [9:17];
-
-  assign magnitude_line[9] = magnitude;
-  assign phase_line[9] = {sine, cosine};
-
-  for (genvar c = 10; c <= 17; c++) begin : g_line
-    logic line_clk;
-    logic [23:0] phase_value;
+  // Slot ring from stage 10 to stage 16
+  // Each valid slot at stage 9 writes one entry, and each tap reads the entry written its
+  // delay before, ahead of a write in the same cycle. The one-hot pointer stops while no slot
+  // is on its way, so that the taps hold still, and runs in reset so that it clears from
+  // power-up.
+  // This relies on stage_valid being a plain shift, one stage a cycle.
+  localparam int RING_DEPTH = 7;
+  localparam int MAGNITUDE_DELAY = 4;
+
+  logic                   ring_busy;
+  logic                   ring_advance;
+  logic                   pointer_clk;
+  logic [RING_DEPTH-1:0]  pointer;
+  logic [RING_DEPTH-1:0]  magnitude_select;
+  logic [11:0]            ring_magnitude [RING_DEPTH];
+  logic [23:0]            ring_phase     [RING_DEPTH];
+  logic [11:0]            magnitude_tap;
+  logic [23:0]            phase_tap;
+
+  assign ring_busy = |stage_valid[15:10];
+  assign ring_advance = stage_valid[9] || ring_busy || !rst_n;
+
+  clock_gate u_pointer_gate (
+    .clk      (clk),
+    .enable   (ring_advance),
+    .scan_en  (scan_en),
+    .gated_clk(pointer_clk)
+  );
+
+  always_ff @(posedge pointer_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pointer <= RING_DEPTH'(1);
+    end else begin
+      pointer <= {pointer[RING_DEPTH-2:0], pointer[RING_DEPTH-1]};
+    end
+  end
+
+  // Point the magnitude tap back by its delay
+  for (genvar k = 0; k < RING_DEPTH; k++) begin : g_select
+    assign magnitude_select[k] = pointer[(k + MAGNITUDE_DELAY) % RING_DEPTH];
+  end
+
+  // Write a valid slot into the entry at the pointer
+  for (genvar k = 0; k < RING_DEPTH; k++) begin : g_ring
+    logic entry_clk;
+    logic [11:0] entry_magnitude;
+    logic [23:0] entry_phase;
 
     clock_gate u_gate (
       .clk      (clk),
-      .enable   (stage_valid[c - 1]),
+      .enable   (stage_valid[9] && pointer[k]),
       .scan_en  (scan_en),
-      .gated_clk(line_clk)
+      .gated_clk(entry_clk)
     );
 
-    always_ff @(posedge line_clk) begin
-      phase_value <= phase_line[c - 1];
+    always_ff @(posedge entry_clk) begin
+      entry_magnitude <= magnitude;
+      entry_phase <= {sine, cosine};
+    end
+
+    assign ring_magnitude[k] = entry_magnitude;
+    assign ring_phase[k] = entry_phase;
+  end
+
+  // Read the magnitude at stage 13 and the phase at stage 16
+  always_comb begin
+    magnitude_tap = '0;
+    phase_tap = '0;
+    for (int k = 0; k < RING_DEPTH; k++) begin
+      magnitude_tap = magnitude_tap | (ring_magnitude[k] & {12{magnitude_select[k]}});
+      phase_tap = phase_tap | (ring_phase[k] & {24{pointer[k]}});
     end
+  end
 
-    assign phase_line[c] = phase_value;
+  // Register the magnitude at stage 14 and the phase at stage 17
+  // The read mux would otherwise lie at the start of the gain and rotation products, the
+  // slowest paths of the partition. Each register also holds the last slot's value, as before.
+  logic magnitude_out_clk;
+  logic phase_out_clk;
+  logic [11:0] magnitude_out;
+  logic [23:0] phase_out;
+
+  clock_gate u_magnitude_out_gate (
+    .clk      (clk),
+    .enable   (stage_valid[13]),
+    .scan_en  (scan_en),
+    .gated_clk(magnitude_out_clk)
+  );
 
-    if (c <= 14) begin : g_magnitude
-      logic [11:0] magnitude_value;
+  always_ff @(posedge magnitude_out_clk) begin
+    magnitude_out <= magnitude_tap;
+  end
 
-      always_ff @(posedge line_clk) begin
-        magnitude_value <= magnitude_line[c - 1];
-      end
+  clock_gate u_phase_out_gate (
+    .clk      (clk),
+    .enable   (stage_valid[16]),
+    .scan_en  (scan_en),
+    .gated_clk(phase_out_clk)
+  );
 
-      assign magnitude_line[c] = magnitude_value;
-    end
+  always_ff @(posedge phase_out_clk) begin
+    phase_out <= phase_tap;
   end
 
   // Tap 0 is the slot itself
   assign tap_address[0] = {own_delayed, sibling_segment};
   assign tap_entry_valid[0] = stage_valid[11];
-  assign tap_magnitude[0] = magnitude_line[14];
-  assign tap_cosine[0] = phase_line[17][11:0];
-  assign tap_sine[0] = phase_line[17][23:12];
+  assign tap_magnitude[0] = magnitude_out;
+  assign tap_cosine[0] = phase_out[11:0];
+  assign tap_sine[0] = phase_out[23:12];
 
   // Segment history with its valid bits
   for (genvar m = 1; m < TAPS; m++) begin : g_address_history
--- a/rtl/tap_term.sv
+++ b/rtl/tap_term.sv
@@ -14,31 +14,31 @@
   input  logic signed [11:0] cosine,
   input  logic signed [11:0] sine,
 
-  // Rotated term, cycle 20
+  // Rotated term, cycle 19
   output logic               term_valid,
   output logic signed [28:0] term_i,
   output logic signed [28:0] term_q
 );
 
-  // Stage valids, cycles 14 to 20
-  logic [20:14] valid;
+  // Stage valids, cycles 14 to 19
+  logic [19:14] valid;
 
   assign valid[14] = read_valid;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      valid[20:15] <= '0;
+      valid[19:15] <= '0;
     end else begin
-      valid[20:15] <= valid[19:14];
+      valid[19:15] <= valid[18:14];
     end
   end
 
-  assign term_valid = valid[20];
+  assign term_valid = valid[19];
 
   // One gate a stage
-  logic [19:14] stage_clk;
+  logic [18:14] stage_clk;
 
-  for (genvar c = 14; c <= 19; c++) begin : g_gate
+  for (genvar c = 14; c <= 18; c++) begin : g_gate
     clock_gate u_gate (
       .clk      (clk),
       .enable   (valid[c]),
@@ -73,47 +73,48 @@
   assign product_q_low = gain_q * magnitude_low;
   assign product_q_high = gain_q * magnitude_high;
 
-  logic signed [17:0] gain_i_low;
+  // Keep bits 17 to 6 of the low products
+  // Bits 5 to 0 never reach the piece, because every other addend of the rounded sum is a
+  // multiple of 64.
+  logic signed [11:0] gain_i_low;
   logic signed [17:0] gain_i_high;
-  logic signed [17:0] gain_q_low;
+  logic signed [11:0] gain_q_low;
   logic signed [17:0] gain_q_high;
   logic signed [11:0] offset_i_15;
   logic signed [11:0] offset_q_15;
 
   always_ff @(posedge stage_clk[14]) begin
-    gain_i_low <= product_i_low;
+    gain_i_low <= product_i_low[17:6];
     gain_i_high <= product_i_high;
-    gain_q_low <= product_q_low;
+    gain_q_low <= product_q_low[17:6];
     gain_q_high <= product_q_high;
     offset_i_15 <= offset_i;
     offset_q_15 <= offset_q;
   end
 
-  // Join the halves
-  logic signed [23:0] scaled_i;
-  logic signed [23:0] scaled_q;
-  logic signed [11:0] offset_i_16;
-  logic signed [11:0] offset_q_16;
+  // Join the halves, add the offset and round to the term scale
+  // The sum is gain x magnitude + offset x 1024 + 128 divided by 64 and rounded down, so bits
+  // 18 to 2 give the same piece as bits 24 to 8 of the whole sum.
+  logic signed [18:0] sum_i;
+  logic signed [18:0] sum_q;
+  logic signed [16:0] piece_i_16;
+  logic signed [16:0] piece_q_16;
+
+  assign sum_i = 19'(gain_i_high) + 19'(gain_i_low) + (19'(offset_i_15) <<< 4) + 19'sd2;
+  assign sum_q = 19'(gain_q_high) + 19'(gain_q_low) + (19'(offset_q_15) <<< 4) + 19'sd2;
 
   always_ff @(posedge stage_clk[15]) begin
-    scaled_i <= (24'(gain_i_high) <<< 6) + 24'(gain_i_low);
-    scaled_q <= (24'(gain_q_high) <<< 6) + 24'(gain_q_low);
-    offset_i_16 <= offset_i_15;
-    offset_q_16 <= offset_q_15;
+    piece_i_16 <= sum_i[18:2];
+    piece_q_16 <= sum_q[18:2];
   end
 
-  // Add the offset and round to the term scale
-  logic signed [24:0] sum_i;
-  logic signed [24:0] sum_q;
+  // Hold the piece for the phase vector
   logic signed [16:0] piece_i;
   logic signed [16:0] piece_q;
 
-  assign sum_i = 25'(scaled_i) + (25'(offset_i_16) <<< 10) + 25'sd128;
-  assign sum_q = 25'(scaled_q) + (25'(offset_q_16) <<< 10) + 25'sd128;
-
   always_ff @(posedge stage_clk[16]) begin
-    piece_i <= sum_i[24:8];
-    piece_q <= sum_q[24:8];
+    piece_i <= piece_i_16;
+    piece_q <= piece_q_16;
   end
 
   // Multiply by each half of the phase vector
@@ -127,14 +128,16 @@
   assign sine_low = {1'b0, sine[5:0]};
   assign sine_high = sine[11:6];
 
+  // The high products take 22 bits. The piece lies within -40,952 and 40,932 for every word
+  // and magnitude, and the high half of the phase within -32 and 31.
   logic signed [22:0] product_i_cosine_low;
-  logic signed [22:0] product_i_cosine_high;
+  logic signed [21:0] product_i_cosine_high;
   logic signed [22:0] product_q_sine_low;
-  logic signed [22:0] product_q_sine_high;
+  logic signed [21:0] product_q_sine_high;
   logic signed [22:0] product_i_sine_low;
-  logic signed [22:0] product_i_sine_high;
+  logic signed [21:0] product_i_sine_high;
   logic signed [22:0] product_q_cosine_low;
-  logic signed [22:0] product_q_cosine_high;
+  logic signed [21:0] product_q_cosine_high;
 
   assign product_i_cosine_low = piece_i * cosine_low;
   assign product_i_cosine_high = piece_i * cosine_high;
@@ -146,13 +149,13 @@
   assign product_q_cosine_high = piece_q * cosine_high;
 
   logic signed [22:0] i_cosine_low;
-  logic signed [22:0] i_cosine_high;
+  logic signed [21:0] i_cosine_high;
   logic signed [22:0] q_sine_low;
-  logic signed [22:0] q_sine_high;
+  logic signed [21:0] q_sine_high;
   logic signed [22:0] i_sine_low;
-  logic signed [22:0] i_sine_high;
+  logic signed [21:0] i_sine_high;
   logic signed [22:0] q_cosine_low;
-  logic signed [22:0] q_cosine_high;
+  logic signed [21:0] q_cosine_high;
 
   always_ff @(posedge stage_clk[17]) begin
     i_cosine_low <= product_i_cosine_low;
@@ -165,23 +168,10 @@
     q_cosine_high <= product_q_cosine_high;
   end
 
-  // Rotate each half
-  logic signed [23:0] rotated_i_low;
-  logic signed [23:0] rotated_i_high;
-  logic signed [23:0] rotated_q_low;
-  logic signed [23:0] rotated_q_high;
-
+  // Rotate and join the halves
   always_ff @(posedge stage_clk[18]) begin
-    rotated_i_low <= 24'(i_cosine_low) - 24'(q_sine_low);
-    rotated_i_high <= 24'(i_cosine_high) - 24'(q_sine_high);
-    rotated_q_low <= 24'(i_sine_low) + 24'(q_cosine_low);
-    rotated_q_high <= 24'(i_sine_high) + 24'(q_cosine_high);
-  end
-
-  // Join the halves
-  always_ff @(posedge stage_clk[19]) begin
-    term_i <= (29'(rotated_i_high) <<< 6) + 29'(rotated_i_low);
-    term_q <= (29'(rotated_q_high) <<< 6) + 29'(rotated_q_low);
+    term_i <= (29'(i_cosine_high) <<< 6) + 29'(i_cosine_low) - (29'(q_sine_high) <<< 6) - 29'(q_sine_low);
+    term_q <= (29'(i_sine_high) <<< 6) + 29'(i_sine_low) + (29'(q_cosine_high) <<< 6) + 29'(q_cosine_low);
   end
 
 endmodule
--- a/rtl/tap_sum.sv
+++ b/rtl/tap_sum.sv
@@ -7,7 +7,7 @@
   input  logic                         rst_n,
   input  logic                         scan_en,
 
-  // Slot and tap terms, cycle 20
+  // Slot and tap terms, cycle 19
   input  logic                         slot_valid,
   input  logic [TAPS-1:0]              term_valid,
   input  logic signed [TAPS-1:0][28:0] term_i,
@@ -40,40 +40,16 @@
     end
   end
 
-  logic sum_valid;
-  logic signed [SW-1:0] sum_i;
-  logic signed [SW-1:0] sum_q;
-  logic sum_clk;
-
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      sum_valid <= 1'b0;
-    end else begin
-      sum_valid <= slot_valid;
-    end
-  end
-
-  clock_gate u_sum_gate (
-    .clk      (clk),
-    .enable   (slot_valid),
-    .scan_en  (scan_en),
-    .gated_clk(sum_clk)
-  );
-
-  always_ff @(posedge sum_clk) begin
-    sum_i <= total_i;
-    sum_q <= total_q;
-  end
-
   // Scale and saturate
   // The lower bound is -32767, so that a negated or conjugated sample stays in range.
   logic signed [SW-9:0] scaled_i;
   logic signed [SW-9:0] scaled_q;
   logic [15:0] limited_i;
   logic [15:0] limited_q;
+  logic clipped;
 
-  assign scaled_i = sum_i[SW-1:8];
-  assign scaled_q = sum_q[SW-1:8];
+  assign scaled_i = total_i[SW-1:8];
+  assign scaled_q = total_q[SW-1:8];
 
   always_comb begin
     if (scaled_i > 23'sd32767) begin
@@ -95,9 +71,67 @@
     end
   end
 
-  // A valid sample clips when its I or Q part lies outside [-32767, 32767]
-  assign clip = sum_valid & ((scaled_i > 23'sd32767) | (scaled_i < -23'sd32767) |
-                             (scaled_q > 23'sd32767) | (scaled_q < -23'sd32767));
+  // A sample clips when its I or Q part lies outside [-32767, 32767]
+  assign clipped = (scaled_i > 23'sd32767) | (scaled_i < -23'sd32767) |
+                   (scaled_q > 23'sd32767) | (scaled_q < -23'sd32767);
+
+  // Register the limited sample, cycle 20
+  logic limited_valid;
+  logic limited_clk;
+  logic [15:0] limited_i_20;
+  logic [15:0] limited_q_20;
+  logic clipped_20;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      limited_valid <= 1'b0;
+    end else begin
+      limited_valid <= slot_valid;
+    end
+  end
+
+  clock_gate u_limit_gate (
+    .clk      (clk),
+    .enable   (slot_valid),
+    .scan_en  (scan_en),
+    .gated_clk(limited_clk)
+  );
+
+  always_ff @(posedge limited_clk) begin
+    limited_i_20 <= limited_i;
+    limited_q_20 <= limited_q;
+    clipped_20 <= clipped;
+  end
+
+  // Hold it a cycle, cycle 21
+  logic sum_valid;
+  logic sum_clk;
+  logic [15:0] limited_i_21;
+  logic [15:0] limited_q_21;
+  logic clipped_21;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sum_valid <= 1'b0;
+    end else begin
+      sum_valid <= limited_valid;
+    end
+  end
+
+  clock_gate u_sum_gate (
+    .clk      (clk),
+    .enable   (limited_valid),
+    .scan_en  (scan_en),
+    .gated_clk(sum_clk)
+  );
+
+  always_ff @(posedge sum_clk) begin
+    limited_i_21 <= limited_i_20;
+    limited_q_21 <= limited_q_20;
+    clipped_21 <= clipped_20;
+  end
+
+  assign clip = sum_valid & clipped_21;
 
   // Load a sample, then load zero once after it
   logic output_load;
@@ -127,8 +161,8 @@
       out_i <= '0;
       out_q <= '0;
     end else if (sum_valid) begin
-      out_i <= limited_i;
-      out_q <= limited_q;
+      out_i <= limited_i_21;
+      out_q <= limited_q_21;
     end else begin
       out_i <= '0;
       out_q <= '0;
--- a/rtl/dpd_path.sv
+++ b/rtl/dpd_path.sv
@@ -90,15 +90,15 @@
   );
 
   // Slot valid by cycle
-  logic [20:1] slot_valid;
+  logic [19:1] slot_valid;
 
   assign slot_valid[1] = sample_valid;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      slot_valid[20:2] <= '0;
+      slot_valid[19:2] <= '0;
     end else begin
-      slot_valid[20:2] <= slot_valid[19:1];
+      slot_valid[19:2] <= slot_valid[18:1];
     end
   end
 
@@ -231,7 +231,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
-    .slot_valid(slot_valid[20]),
+    .slot_valid(slot_valid[19]),
     .term_valid(term_valid),
     .term_i    (term_i),
     .term_q    (term_q),
