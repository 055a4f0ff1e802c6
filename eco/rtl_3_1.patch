diff -ru a/rtl/coef_memory.sv b/rtl/coef_memory.sv
--- a/rtl/coef_memory.sv
+++ b/rtl/coef_memory.sv
@@ -217,7 +217,28 @@
     end
   end
 
-  // Merge the selected words or the threshold and the clip flag, zero otherwise
+  // Overrange flag
+  // Set by each valid sample of segment 15 and cleared by the threshold read that returns it.
+  // The flag is set from the tap-2 history entry, which holds a sample in its cycle 13, so a
+  // read, which takes the flag in its cycle 14, reports exactly the samples of earlier beats.
+  // A set in the cycle of that read wins, so the next read reports it. Configuration beats
+  // never enter the history.
+  localparam int OVERRANGE_TAP = 2;
+
+  logic overrange_flag;
+  logic overrange_set;
+
+  assign overrange_set = tap_entry_valid[OVERRANGE_TAP] & (tap_address[OVERRANGE_TAP][7:4] == 4'd15);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrange_flag <= 1'b0;
+    end else begin
+      overrange_flag <= overrange_set | (overrange_flag & !threshold_take);
+    end
+  end
+
+  // Merge the selected words or the threshold and both flags, zero otherwise
   // Taps 0 and 2 share the low lane, tap 1 has the high lane.
   logic [95:0] readback;
   logic readback_load;
@@ -234,6 +255,7 @@
     end else if (threshold_line_valid[14]) begin
       readback[11:0] = threshold_line[14];
       readback[12] = clip_flag;
+      readback[13] = overrange_flag;
     end
   end
 
diff -ru a/rtl/config_decoder.sv b/rtl/config_decoder.sv
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -60,6 +60,8 @@
   logic                 read_arriving;
   logic                 malformed_flag;
   logic                 flag_seen;
+  logic                 burst_done;
+  logic                 burst_done_flag;
   logic                 read_leaving;
   logic                 threshold_clk;
 
@@ -213,6 +215,20 @@
     end
   end
 
+  // Burst-complete flag
+  // Set in the slot of the beat that completes a burst's last word, and cleared by the next
+  // read, which carries it in header bit 23. An early end, a malformed header and a payload
+  // beat outside a burst never set it. A set and a read never fall in one beat.
+  assign burst_done = burst_step && (next_left == '0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      burst_done_flag <= 1'b0;
+    end else begin
+      burst_done_flag <= burst_done || (burst_done_flag && !read_arriving);
+    end
+  end
+
   // Hold the burst position
   clock_gate u_burst_gate (
     .clk      (clk),
@@ -248,9 +264,9 @@
 
   // Decode request fields
   // A read has no payload, so its header rides in the low payload bits to the merge,
-  // with the malformed-beat flag in place of header bit 24. A burst beat keeps its stream
-  // bits and names the SRAM and row of its first word, its offset in the stream and how
-  // many words it completes.
+  // with the malformed-beat flag in place of header bit 24 and the burst-complete flag in
+  // place of header bit 23. A burst beat keeps its stream bits and names the SRAM and row
+  // of its first word, its offset in the stream and how many words it completes.
   assign decoded_write = write_op || burst_step;
   assign decoded_path = header[27:26];
   assign decoded_pair = header[25];
@@ -263,7 +279,7 @@
     if (payload_beat) begin
       decoded_data = beat_data[BURST_BITS-1:0];
     end else if (read_op) begin
-      decoded_data = BURST_BITS'({payload[RB_WIDTH-1:32], header[31:25], flag_seen, header[23:0]});
+      decoded_data = BURST_BITS'({payload[RB_WIDTH-1:32], header[31:25], flag_seen, burst_done_flag, header[22:0]});
     end else begin
       decoded_data = BURST_BITS'(payload);
     end
