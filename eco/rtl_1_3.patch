diff -ru a/rtl/coef_memory.sv b/rtl/coef_memory.sv
--- a/rtl/coef_memory.sv
+++ b/rtl/coef_memory.sv
@@ -27,6 +27,9 @@
   output logic [TAPS-1:0]       tap_read_valid,
   output logic [TAPS-1:0][47:0] tap_word,
 
+  // Saturation of a valid output sample, cycle 21
+  input  logic                  clip,
+
   // Readback port registers, cycle 15
   output logic                  rb_valid,
   output logic [95:0]           rb_data
@@ -199,7 +202,23 @@
     assign coef_line_pair[c] = line_pair;
   end
 
-  // Merge the pair or the threshold, zero otherwise
+  // Output clip flag
+  // Set by a clipped output sample and cleared by the threshold read that returns it.
+  // A clip in the cycle of that read wins, so the next read reports it.
+  logic clip_flag;
+  logic threshold_take;
+
+  assign threshold_take = threshold_line_valid[14] & !coef_line_valid[14];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_flag <= 1'b0;
+    end else begin
+      clip_flag <= clip | (clip_flag & !threshold_take);
+    end
+  end
+
+  // Merge the pair or the threshold and the clip flag, zero otherwise
   logic [95:0] readback;
   logic readback_load;
   logic readback_clk;
@@ -214,6 +233,7 @@
       end
     end else if (threshold_line_valid[14]) begin
       readback[11:0] = threshold_line[14];
+      readback[12] = clip_flag;
     end
   end
 
diff -ru a/rtl/config_decoder.sv b/rtl/config_decoder.sv
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -43,6 +43,10 @@
   logic                 write_op;
   logic                 index_ok;
   logic                 pair_ok;
+  logic                 request_ok;
+  logic                 malformed;
+  logic                 read_arriving;
+  logic                 malformed_flag;
   logic                 read_leaving;
   logic                 threshold_clk;
   logic                 coefficient_clk;
@@ -78,6 +82,21 @@
   assign index_ok = header[3:0] != 4'd15;
   assign pair_ok = !header[25] || (TAPS > 2);
 
+  // A configuration beat that is no request is malformed
+  assign request_ok = (threshold_op && index_ok) || (coefficient_op && pair_ok);
+  assign malformed = beat_valid && beat_config && !request_ok;
+  assign read_arriving = beat_valid && beat_config && request_ok && !write_op;
+
+  // Malformed-beat flag
+  // Set by a dropped beat and cleared by the next read, which carries it in header bit 24.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      malformed_flag <= 1'b0;
+    end else begin
+      malformed_flag <= malformed || (malformed_flag && !read_arriving);
+    end
+  end
+
   // Decode and shift request valid bits
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -96,12 +115,13 @@
   end
 
   // Decode request fields
-  // A read has no payload, so its header rides in the low payload bits to the merge.
+  // A read has no payload, so its header rides in the low payload bits to the merge,
+  // with the malformed-beat flag in place of header bit 24.
   assign line_write[DECODE-1] = write_op;
   assign line_path[DECODE-1] = header[27:26];
   assign line_pair[DECODE-1] = header[25];
   assign line_addr[DECODE-1] = header[7:0];
-  assign line_data[DECODE-1] = write_op ? payload : {payload[RB_WIDTH-1:32], header};
+  assign line_data[DECODE-1] = write_op ? payload : {payload[RB_WIDTH-1:32], header[31:25], malformed_flag, header[23:0]};
 
   // Shift request fields behind a request
   for (genvar s = DECODE; s < CFG_PORT; s++) begin : g_request_line
diff -ru a/rtl/dpd_path.sv b/rtl/dpd_path.sv
--- a/rtl/dpd_path.sv
+++ b/rtl/dpd_path.sv
@@ -176,6 +176,7 @@
   );
 
   // Coefficient memories
+  logic                  output_clip;
   logic [TAPS-1:0]       tap_read_valid;
   logic [TAPS-1:0][47:0] tap_word;
 
@@ -195,6 +196,7 @@
     .tap_address         (tap_address),
     .threshold_read_valid(threshold_read_valid),
     .threshold_read_data (threshold_read_data),
+    .clip                (output_clip),
     .tap_read_valid      (tap_read_valid),
     .tap_word            (tap_word),
     .rb_valid            (rb_valid),
@@ -235,7 +237,8 @@
     .term_q    (term_q),
     .out_valid (out_valid),
     .out_i     (out_i),
-    .out_q     (out_q)
+    .out_q     (out_q),
+    .clip      (output_clip)
   );
 
 endmodule
diff -ru a/rtl/tap_sum.sv b/rtl/tap_sum.sv
--- a/rtl/tap_sum.sv
+++ b/rtl/tap_sum.sv
@@ -16,7 +16,10 @@
   // Output port registers, cycle 22
   output logic                         out_valid,
   output logic [15:0]                  out_i,
-  output logic [15:0]                  out_q
+  output logic [15:0]                  out_q,
+
+  // Saturation of a valid sample, cycle 21
+  output logic                         clip
 );
 
   // Three taps of 29 bits need 31
@@ -92,6 +95,10 @@
     end
   end
 
+  // A valid sample clips when its I or Q part lies outside [-32767, 32767]
+  assign clip = sum_valid & ((scaled_i > 23'sd32767) | (scaled_i < -23'sd32767) |
+                             (scaled_q > 23'sd32767) | (scaled_q < -23'sd32767));
+
   // Load a sample, then load zero once after it
   logic output_load;
   logic output_clk;
