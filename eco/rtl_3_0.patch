diff -ruN a/rtl/burst_unpack.sv b/rtl/burst_unpack.sv
--- /dev/null
+++ b/rtl/burst_unpack.sv
@@ -0,0 +1,91 @@
+// Burst word unpacking
+
+module burst_unpack
+  import dpd_pkg::*;
+(
+  input  logic                              clk,
+  input  logic                              scan_en,
+
+  // Burst beat leaving the request ring
+  input  logic                              beat_load,
+  input  logic [BURST_BITS-1:0]             beat_data,
+  input  logic [$clog2(WORD_WIDTH)-1:0]     beat_offset,
+  input  logic [$clog2(SRAMS)-1:0]          beat_index,
+  input  logic [1:0]                        beat_words,
+
+  // Word for each path
+  output logic [PATHS-1:0]                  word_valid,
+  output logic [PATHS-1:0][TAPS-1:0]        word_tap,
+  output logic [PATHS-1:0]                  word_next_row,
+  output logic [PATHS-1:0][WORD_WIDTH-1:0]  word_data
+);
+
+  localparam int CARRY_WIDTH = WORD_WIDTH - 1;
+  localparam int STREAM_WIDTH = BURST_BITS + CARRY_WIDTH;
+  localparam int THREE_WORDS = 3 * WORD_WIDTH - BURST_BITS;
+
+  logic [CARRY_WIDTH-1:0]       carry;
+  logic [CARRY_WIDTH-1:0]       carry_used;
+  logic [CARRY_WIDTH-1:0]       rest;
+  logic [STREAM_WIDTH-1:0]      stream;
+  logic [2:0][WORD_WIDTH-1:0]   words;
+  logic                         carry_clk;
+
+  // Take the carried bits only behind an offset
+  // A header starts at offset 0 and must not see the last burst's leftover bits. Within a
+  // burst the carry holds exactly the offset's bits, zero above them.
+  assign carry_used = (beat_offset != '0) ? carry : '0;
+
+  // Place the beat after the carried bits
+  assign stream = (STREAM_WIDTH'(beat_data) << beat_offset) | STREAM_WIDTH'(carry_used);
+
+  // Cut the stream into words
+  for (genvar e = 0; e < 3; e++) begin : g_word
+    assign words[e] = stream[WORD_WIDTH*e +: WORD_WIDTH];
+  end
+
+  // Keep the start of the next word
+  assign rest = (int'(beat_offset) >= THREE_WORDS) ? CARRY_WIDTH'(stream[STREAM_WIDTH-1:3*WORD_WIDTH]) :
+                                               stream[2*WORD_WIDTH +: CARRY_WIDTH];
+
+  clock_gate u_carry_gate (
+    .clk      (clk),
+    .enable   (beat_load),
+    .scan_en  (scan_en),
+    .gated_clk(carry_clk)
+  );
+
+  always_ff @(posedge carry_clk) begin
+    carry <= rest;
+  end
+
+  // Give each path the word of the beat that lies on it
+  // Words run through the SRAMs path first, so the beat's words fall on different paths.
+  for (genvar p = 0; p < PATHS; p++) begin : g_path
+    logic [1:0] place;
+    logic [4:0] sram;
+    logic       wrap;
+    logic [3:0] slot;
+
+    assign place = 2'(p - int'(beat_index));
+    assign sram = 5'(beat_index) + 5'(place);
+    assign wrap = sram >= 5'(SRAMS);
+    assign slot = wrap ? 4'(sram - 5'(SRAMS)) : 4'(sram);
+
+    assign word_valid[p] = place < beat_words;
+    assign word_next_row[p] = wrap;
+
+    for (genvar m = 0; m < TAPS; m++) begin : g_tap
+      assign word_tap[p][m] = (int'(slot) / PATHS) == m;
+    end
+
+    always_comb begin
+      case (place)
+        2'd0:    word_data[p] = words[0];
+        2'd1:    word_data[p] = words[1];
+        default: word_data[p] = words[2];
+      endcase
+    end
+  end
+
+endmodule
diff -ruN a/rtl/coef_memory.sv b/rtl/coef_memory.sv
--- a/rtl/coef_memory.sv
+++ b/rtl/coef_memory.sv
@@ -10,7 +10,7 @@
   // Coefficient request, cycle 11
   input  logic                  coef_valid,
   input  logic                  coef_write,
-  input  logic                  coef_pair,
+  input  logic [TAPS-1:0]       coef_tap_select,
   input  logic [7:0]            coef_address,
   input  logic [95:0]           coef_data,
 
@@ -36,7 +36,6 @@
 );
 
   for (genvar m = 0; m < TAPS; m++) begin : g_tap
-    localparam bit PAIR = 1'(m / 2);
     localparam int HALF = m % 2;
 
     logic select;
@@ -58,7 +57,7 @@
     logic word_clk;
 
     // Pick the accesses of this tap
-    assign select = coef_valid & (coef_pair == PAIR);
+    assign select = coef_valid & coef_tap_select[m];
     assign term_read = slot_valid & tap_entry_valid[m];
     assign access = select | term_read;
 
@@ -176,15 +175,15 @@
   end
 
   // Carry coefficient reads to the readback stage
-  logic coef_line_valid [11:14];
-  logic coef_line_pair  [11:14];
+  logic            coef_line_valid  [11:14];
+  logic [TAPS-1:0] coef_line_select [11:14];
 
   assign coef_line_valid[11] = coef_valid & !coef_write;
-  assign coef_line_pair[11] = coef_pair;
+  assign coef_line_select[11] = coef_tap_select;
 
   for (genvar c = 12; c <= 14; c++) begin : g_coef_line
     logic line_valid;
-    logic line_pair;
+    logic [TAPS-1:0] line_select;
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -195,11 +194,11 @@
     end
 
     always_ff @(posedge clk) begin
-      line_pair <= coef_line_pair[c - 1];
+      line_select <= coef_line_select[c - 1];
     end
 
     assign coef_line_valid[c] = line_valid;
-    assign coef_line_pair[c] = line_pair;
+    assign coef_line_select[c] = line_select;
   end
 
   // Output clip flag
@@ -218,7 +217,8 @@
     end
   end
 
-  // Merge the pair or the threshold and the clip flag, zero otherwise
+  // Merge the selected words or the threshold and the clip flag, zero otherwise
+  // Taps 0 and 2 share the low lane, tap 1 has the high lane.
   logic [95:0] readback;
   logic readback_load;
   logic readback_clk;
@@ -227,8 +227,8 @@
     readback = '0;
     if (coef_line_valid[14]) begin
       for (int m = 0; m < TAPS; m++) begin
-        if (1'(m / 2) == coef_line_pair[14]) begin
-          readback[48*(m%2) +: 48] = tap_word[m];
+        if (coef_line_select[14][m]) begin
+          readback[48*(m%2) +: 48] = readback[48*(m%2) +: 48] | tap_word[m];
         end
       end
     end else if (threshold_line_valid[14]) begin
diff -ruN a/rtl/config_decoder.sv b/rtl/config_decoder.sv
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -17,10 +17,10 @@
   output logic [MAG_WIDTH-1:0]              thr_data,
 
   output logic [PATHS-1:0]                  cfg_valid,
-  output logic                              cfg_write,
-  output logic                              cfg_pair,
-  output logic [ADDR_WIDTH-1:0]             cfg_addr,
-  output logic [RB_WIDTH-1:0]               cfg_data,
+  output logic [PATHS-1:0]                  cfg_write,
+  output logic [PATHS-1:0][TAPS-1:0]        cfg_tap_select,
+  output logic [PATHS-1:0][ADDR_WIDTH-1:0]  cfg_addr,
+  output logic [PATHS-1:0][RB_WIDTH-1:0]    cfg_data,
 
   input  logic [PATHS-1:0][RB_WIDTH-1:0]    rb_data,
 
@@ -35,79 +35,201 @@
   localparam int RB_PORT = DECODE + RB_CYCLE;
   localparam int MERGE = DECODE + OUT_CYCLE;
 
+  // Burst fields
+  localparam int COUNT_WIDTH = 12;
+  localparam int INDEX_WIDTH = $clog2(SRAMS);
+  localparam int OFFSET_WIDTH = $clog2(WORD_WIDTH);
+  localparam int THREE_WORDS = 3 * WORD_WIDTH - BURST_BITS;
+
   logic [31:0]          header;
   logic [RB_WIDTH-1:0]  payload;
   logic [3:0]           operation;
+  logic                 config_beat;
+  logic                 header_beat;
+  logic                 payload_beat;
   logic                 threshold_op;
   logic                 coefficient_op;
   logic                 write_op;
+  logic                 read_op;
+  logic                 burst_op;
   logic                 index_ok;
   logic                 pair_ok;
+  logic                 burst_ok;
   logic                 request_ok;
   logic                 malformed;
   logic                 read_arriving;
   logic                 malformed_flag;
+  logic                 flag_seen;
   logic                 read_leaving;
   logic                 threshold_clk;
-  logic                 coefficient_clk;
+
+  // Burst decode and position
+  logic [COUNT_WIDTH-1:0]   burst_count;
+  logic [COUNT_WIDTH-1:0]   burst_first;
+  logic                     burst_running;
+  logic                     burst_cut;
+  logic                     burst_start;
+  logic                     burst_taken;
+  logic                     burst_step;
+  logic                     burst_clk;
+  logic [COUNT_WIDTH-1:0]   burst_left;
+  logic [INDEX_WIDTH-1:0]   burst_index;
+  logic [ADDR_WIDTH-1:0]    burst_row;
+  logic [OFFSET_WIDTH-1:0]  burst_offset;
+
+  // Words of the beat, and the state after it
+  logic [1:0]               payload_words;
+  logic [1:0]               beat_words;
+  logic [COUNT_WIDTH-1:0]   beat_left;
+  logic [INDEX_WIDTH-1:0]   beat_index;
+  logic [ADDR_WIDTH-1:0]    beat_row;
+  logic [OFFSET_WIDTH-1:0]  beat_offset;
+  logic [INDEX_WIDTH:0]     index_sum;
+  logic                     index_wrap;
+  logic [COUNT_WIDTH-1:0]   next_left;
+  logic [INDEX_WIDTH-1:0]   next_index;
+  logic [ADDR_WIDTH-1:0]    next_row;
+  logic [OFFSET_WIDTH-1:0]  next_offset;
 
   // Request valid lines, with the decoded fields at DECODE-1
-  logic                   line_thr     [DECODE:CFG_PORT-1];
-  logic                   line_cfg     [DECODE:CFG_PORT-1];
-  logic                   decoded_write;
-  logic [1:0]             decoded_path;
-  logic                   decoded_pair;
-  logic [ADDR_WIDTH-1:0]  decoded_addr;
-  logic [RB_WIDTH-1:0]    decoded_data;
+  logic                     line_thr     [DECODE:CFG_PORT-1];
+  logic                     line_cfg     [DECODE:CFG_PORT-1];
+  logic                     decoded_write;
+  logic [1:0]               decoded_path;
+  logic                     decoded_pair;
+  logic [ADDR_WIDTH-1:0]    decoded_addr;
+  logic [BURST_BITS-1:0]    decoded_data;
+  logic [1:0]               decoded_words;
+  logic [INDEX_WIDTH-1:0]   decoded_index;
+  logic [OFFSET_WIDTH-1:0]  decoded_offset;
 
   // Request fields at the threshold and coefficient ports
-  logic                   threshold_write;
-  logic [1:0]             threshold_path;
-  logic [3:0]             threshold_index;
-  logic [MAG_WIDTH-1:0]   threshold_data;
-  logic                   coefficient_write;
-  logic [1:0]             coefficient_path;
-  logic                   coefficient_pair;
-  logic [ADDR_WIDTH-1:0]  coefficient_addr;
-  logic [RB_WIDTH-1:0]    coefficient_data;
+  logic                     threshold_write;
+  logic [1:0]               threshold_path;
+  logic [3:0]               threshold_index;
+  logic [MAG_WIDTH-1:0]     threshold_data;
+  logic [ADDR_WIDTH-1:0]    coefficient_addr;
+  logic [BURST_BITS-1:0]    coefficient_data;
 
   // Read header valid line from the coefficient port to the merge
-  logic                   header_valid [CFG_PORT:MERGE];
+  logic                     header_valid [CFG_PORT:MERGE];
 
   // Read header at the partition's readback, and readback data
-  logic [31:0]            header_taken;
-  logic [RB_WIDTH-1:0]    rb_merged;
+  logic [31:0]              header_taken;
+  logic [RB_WIDTH-1:0]      rb_merged;
 
   // Split the header fields
   assign header = beat_data[127:96];
   assign payload = beat_data[RB_WIDTH-1:0];
   assign operation = header[31:28];
+  assign burst_count = header[23:12];
+  assign burst_first = header[11:0];
+
+  // Tell headers from burst payload beats by bit 127
+  assign config_beat = beat_valid && beat_config;
+  assign header_beat = config_beat && !beat_data[127];
+  assign payload_beat = config_beat && beat_data[127];
 
   // Classify the operation
   assign threshold_op = (operation == OP_THR_WRITE) || (operation == OP_THR_READ);
   assign coefficient_op = (operation == OP_COEF_WRITE) || (operation == OP_COEF_READ);
   assign write_op = (operation == OP_THR_WRITE) || (operation == OP_COEF_WRITE);
+  assign read_op = (operation == OP_THR_READ) || (operation == OP_COEF_READ);
+  assign burst_op = operation == OP_COEF_BURST;
 
   // Reject index 15 and a pair that does not exist
   assign index_ok = header[3:0] != 4'd15;
   assign pair_ok = !header[25] || (TAPS > 2);
 
-  // A configuration beat that is no request is malformed
-  assign request_ok = (threshold_op && index_ok) || (coefficient_op && pair_ok);
-  assign malformed = beat_valid && beat_config && !request_ok;
-  assign read_arriving = beat_valid && beat_config && request_ok && !write_op;
+  // Reject an empty burst and one that runs past the last word
+  assign burst_ok = burst_op && (burst_count != '0) &&
+                    ((13'(burst_first) + 13'(burst_count)) <= 13'(COEF_WORDS));
+
+  // A header that is no request, or a payload beat outside a burst, is malformed
+  assign request_ok = (threshold_op && index_ok) || (coefficient_op && pair_ok) || burst_ok;
+  assign malformed = (header_beat && !request_ok) || (payload_beat && !burst_running);
+  assign read_arriving = header_beat && request_ok && read_op;
+
+  // End a running burst at a header or a sample
+  assign burst_cut = burst_running && beat_valid && !payload_beat;
 
   // Malformed-beat flag
   // Set by a dropped beat and cleared by the next read, which carries it in header bit 24.
+  // A burst's early end counts as a malformed beat just ahead of the beat that ends it, so a
+  // read that ends a burst returns the flag set.
+  assign flag_seen = malformed_flag || burst_cut;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       malformed_flag <= 1'b0;
     end else begin
-      malformed_flag <= malformed || (malformed_flag && !read_arriving);
+      malformed_flag <= malformed || (flag_seen && !read_arriving);
+    end
+  end
+
+  // Count the words that a burst beat completes
+  // The header holds words k and k+1. A payload beat completes two words, or three when 17
+  // or more bits of a word were carried into it, and never more than the count leaves.
+  assign burst_start = header_beat && burst_ok;
+  assign burst_taken = payload_beat && burst_running;
+  assign burst_step = burst_start || burst_taken;
+  assign payload_words = (burst_offset >= OFFSET_WIDTH'(THREE_WORDS)) ? 2'd3 : 2'd2;
+
+  always_comb begin
+    if (burst_start) begin
+      beat_words = (burst_count == COUNT_WIDTH'(1)) ? 2'd1 : 2'd2;
+      beat_left = burst_count;
+      beat_index = INDEX_WIDTH'(burst_first % SRAMS);
+      beat_row = ADDR_WIDTH'(burst_first / SRAMS);
+      beat_offset = '0;
+    end else begin
+      beat_words = (burst_left < COUNT_WIDTH'(payload_words)) ? 2'(burst_left) : payload_words;
+      beat_left = burst_left;
+      beat_index = burst_index;
+      beat_row = burst_row;
+      beat_offset = burst_offset;
     end
   end
 
+  // Step past the beat's words
+  // The header ends on a word boundary. A payload beat adds 127 bits to the carried part
+  // and uses the words that it completes.
+  assign index_sum = (INDEX_WIDTH + 1)'(beat_index) + (INDEX_WIDTH + 1)'(beat_words);
+  assign index_wrap = index_sum >= (INDEX_WIDTH + 1)'(SRAMS);
+  assign next_index = index_wrap ? INDEX_WIDTH'(index_sum - (INDEX_WIDTH + 1)'(SRAMS)) : INDEX_WIDTH'(index_sum);
+  assign next_row = beat_row + ADDR_WIDTH'(index_wrap);
+  assign next_left = beat_left - COUNT_WIDTH'(beat_words);
+  assign next_offset = burst_start ? '0 :
+                       OFFSET_WIDTH'(8'(burst_offset) + 8'(BURST_BITS) - 8'(WORD_WIDTH) * 8'(payload_words));
+
+  // Run a burst until its last word, an early end or a reset
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      burst_running <= 1'b0;
+    end else if (burst_step) begin
+      burst_running <= next_left != '0;
+    end else if (burst_cut) begin
+      burst_running <= 1'b0;
+    end
+  end
+
+  // Hold the burst position
+  clock_gate u_burst_gate (
+    .clk      (clk),
+    .enable   (burst_step),
+    .scan_en  (scan_en),
+    .gated_clk(burst_clk)
+  );
+
+  always_ff @(posedge burst_clk) begin
+    burst_left <= next_left;
+    burst_index <= next_index;
+    burst_row <= next_row;
+    burst_offset <= next_offset;
+  end
+
   // Decode and shift request valid bits
+  // A burst beat rides the coefficient line as a write.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int s = DECODE; s < CFG_PORT; s++) begin
@@ -115,8 +237,8 @@
         line_cfg[s] <= 1'b0;
       end
     end else begin
-      line_thr[DECODE] <= beat_valid && beat_config && threshold_op && index_ok;
-      line_cfg[DECODE] <= beat_valid && beat_config && coefficient_op && pair_ok;
+      line_thr[DECODE] <= header_beat && threshold_op && index_ok;
+      line_cfg[DECODE] <= (header_beat && coefficient_op && pair_ok) || burst_step;
       for (int s = DECODE + 1; s < CFG_PORT; s++) begin
         line_thr[s] <= line_thr[s-1];
         line_cfg[s] <= line_cfg[s-1];
@@ -126,12 +248,26 @@
 
   // Decode request fields
   // A read has no payload, so its header rides in the low payload bits to the merge,
-  // with the malformed-beat flag in place of header bit 24.
-  assign decoded_write = write_op;
+  // with the malformed-beat flag in place of header bit 24. A burst beat keeps its stream
+  // bits and names the SRAM and row of its first word, its offset in the stream and how
+  // many words it completes.
+  assign decoded_write = write_op || burst_step;
   assign decoded_path = header[27:26];
   assign decoded_pair = header[25];
-  assign decoded_addr = header[7:0];
-  assign decoded_data = write_op ? payload : {payload[RB_WIDTH-1:32], header[31:25], malformed_flag, header[23:0]};
+  assign decoded_addr = burst_step ? beat_row : header[7:0];
+  assign decoded_words = burst_step ? beat_words : 2'd0;
+  assign decoded_index = beat_index;
+  assign decoded_offset = beat_offset;
+
+  always_comb begin
+    if (payload_beat) begin
+      decoded_data = beat_data[BURST_BITS-1:0];
+    end else if (read_op) begin
+      decoded_data = BURST_BITS'({payload[RB_WIDTH-1:32], header[31:25], flag_seen, header[23:0]});
+    end else begin
+      decoded_data = BURST_BITS'(payload);
+    end
+  end
 
   // Request ring from DECODE to the coefficient port
   // Each configuration beat writes one entry, and each port reads the entry written its
@@ -148,13 +284,16 @@
   logic [REQUEST_DEPTH-1:0]  request_pointer;
   logic [REQUEST_DEPTH-1:0]  threshold_select;
   logic [REQUEST_DEPTH-1:0]  leaving_select;
-  logic                      request_write [REQUEST_DEPTH];
-  logic [1:0]                request_path  [REQUEST_DEPTH];
-  logic                      request_pair  [REQUEST_DEPTH];
-  logic [ADDR_WIDTH-1:0]     request_addr  [REQUEST_DEPTH];
-  logic [RB_WIDTH-1:0]       request_data  [REQUEST_DEPTH];
+  logic                      request_write  [REQUEST_DEPTH];
+  logic [1:0]                request_path   [REQUEST_DEPTH];
+  logic                      request_pair   [REQUEST_DEPTH];
+  logic [ADDR_WIDTH-1:0]     request_addr   [REQUEST_DEPTH];
+  logic [BURST_BITS-1:0]     request_data   [REQUEST_DEPTH];
+  logic [1:0]                request_words  [REQUEST_DEPTH];
+  logic [INDEX_WIDTH-1:0]    request_index  [REQUEST_DEPTH];
+  logic [OFFSET_WIDTH-1:0]   request_offset [REQUEST_DEPTH];
 
-  assign request_load = beat_valid && beat_config;
+  assign request_load = config_beat;
 
   always_comb begin
     request_busy = 1'b0;
@@ -180,7 +319,7 @@
     end
   end
 
-  // Point the threshold tap and the write-bit tap back by their delays
+  // Point the threshold tap and the leaving tap back by their delays
   for (genvar k = 0; k < REQUEST_DEPTH; k++) begin : g_request_select
     assign threshold_select[k] = request_pointer[(k + THR_DELAY) % REQUEST_DEPTH];
     assign leaving_select[k] = request_pointer[(k + REQUEST_DEPTH - 1) % REQUEST_DEPTH];
@@ -188,12 +327,15 @@
 
   // Write a configuration beat into the entry at the pointer
   for (genvar k = 0; k < REQUEST_DEPTH; k++) begin : g_request_ring
-    logic                   entry_clk;
-    logic                   entry_write;
-    logic [1:0]             entry_path;
-    logic                   entry_pair;
-    logic [ADDR_WIDTH-1:0]  entry_addr;
-    logic [RB_WIDTH-1:0]    entry_data;
+    logic                     entry_clk;
+    logic                     entry_write;
+    logic [1:0]               entry_path;
+    logic                     entry_pair;
+    logic [ADDR_WIDTH-1:0]    entry_addr;
+    logic [BURST_BITS-1:0]    entry_data;
+    logic [1:0]               entry_words;
+    logic [INDEX_WIDTH-1:0]   entry_index;
+    logic [OFFSET_WIDTH-1:0]  entry_offset;
 
     clock_gate u_gate (
       .clk      (clk),
@@ -208,6 +350,9 @@
       entry_pair <= decoded_pair;
       entry_addr <= decoded_addr;
       entry_data <= decoded_data;
+      entry_words <= decoded_words;
+      entry_index <= decoded_index;
+      entry_offset <= decoded_offset;
     end
 
     assign request_write[k] = entry_write;
@@ -215,6 +360,9 @@
     assign request_pair[k] = entry_pair;
     assign request_addr[k] = entry_addr;
     assign request_data[k] = entry_data;
+    assign request_words[k] = entry_words;
+    assign request_index[k] = entry_index;
+    assign request_offset[k] = entry_offset;
   end
 
   // Read the threshold fields THR_DELAY cycles after the write
@@ -231,39 +379,77 @@
     end
   end
 
-  // Register the write bit of the request about to reach CFG_PORT-1
-  // This keeps the read mux off the enables of the header ring's gates, whose clock comes
-  // early. The pointer's clock runs whenever a request is at CFG_PORT-2.
-  logic leaving_tap;
-  logic leaving_write;
+  // Register the control fields of the request about to reach CFG_PORT-1
+  // This keeps the read mux off the enables of the request and header gates, whose clock
+  // comes early, and off the stream shift. The pointer's clock runs whenever a request is at
+  // CFG_PORT-2.
+  logic                     leaving_write_tap;
+  logic [1:0]               leaving_path_tap;
+  logic                     leaving_pair_tap;
+  logic [1:0]               leaving_words_tap;
+  logic [INDEX_WIDTH-1:0]   leaving_index_tap;
+  logic [OFFSET_WIDTH-1:0]  leaving_offset_tap;
+  logic                     leaving_write;
+  logic [1:0]               leaving_path;
+  logic                     leaving_pair;
+  logic [1:0]               leaving_words;
+  logic [INDEX_WIDTH-1:0]   leaving_index;
+  logic [OFFSET_WIDTH-1:0]  leaving_offset;
 
   always_comb begin
-    leaving_tap = 1'b0;
+    leaving_write_tap = 1'b0;
+    leaving_path_tap = '0;
+    leaving_pair_tap = 1'b0;
+    leaving_words_tap = '0;
+    leaving_index_tap = '0;
+    leaving_offset_tap = '0;
     for (int k = 0; k < REQUEST_DEPTH; k++) begin
-      leaving_tap = leaving_tap | (request_write[k] & leaving_select[k]);
+      leaving_write_tap = leaving_write_tap | (request_write[k] & leaving_select[k]);
+      leaving_path_tap = leaving_path_tap | (request_path[k] & {2{leaving_select[k]}});
+      leaving_pair_tap = leaving_pair_tap | (request_pair[k] & leaving_select[k]);
+      leaving_words_tap = leaving_words_tap | (request_words[k] & {2{leaving_select[k]}});
+      leaving_index_tap = leaving_index_tap | (request_index[k] & {INDEX_WIDTH{leaving_select[k]}});
+      leaving_offset_tap = leaving_offset_tap | (request_offset[k] & {OFFSET_WIDTH{leaving_select[k]}});
     end
   end
 
   always_ff @(posedge request_pointer_clk) begin
-    leaving_write <= leaving_tap;
+    leaving_write <= leaving_write_tap;
+    leaving_path <= leaving_path_tap;
+    leaving_pair <= leaving_pair_tap;
+    leaving_words <= leaving_words_tap;
+    leaving_index <= leaving_index_tap;
+    leaving_offset <= leaving_offset_tap;
   end
 
-  // Read the coefficient fields REQUEST_DEPTH cycles after the write
+  // Register the address and data of the request about to reach CFG_PORT-1
+  // The ring's read mux would otherwise lie ahead of the stream shift and the per-path mux
+  // on one path across the spine.
+  logic [ADDR_WIDTH-1:0]  leaving_addr_tap;
+  logic [BURST_BITS-1:0]  leaving_data_tap;
+  logic                   leaving_data_clk;
+
   always_comb begin
-    coefficient_write = 1'b0;
-    coefficient_path = '0;
-    coefficient_pair = 1'b0;
-    coefficient_addr = '0;
-    coefficient_data = '0;
+    leaving_addr_tap = '0;
+    leaving_data_tap = '0;
     for (int k = 0; k < REQUEST_DEPTH; k++) begin
-      coefficient_write = coefficient_write | (request_write[k] & request_pointer[k]);
-      coefficient_path = coefficient_path | (request_path[k] & {2{request_pointer[k]}});
-      coefficient_pair = coefficient_pair | (request_pair[k] & request_pointer[k]);
-      coefficient_addr = coefficient_addr | (request_addr[k] & {ADDR_WIDTH{request_pointer[k]}});
-      coefficient_data = coefficient_data | (request_data[k] & {RB_WIDTH{request_pointer[k]}});
+      leaving_addr_tap = leaving_addr_tap | (request_addr[k] & {ADDR_WIDTH{leaving_select[k]}});
+      leaving_data_tap = leaving_data_tap | (request_data[k] & {BURST_BITS{leaving_select[k]}});
     end
   end
 
+  clock_gate u_leaving_data_gate (
+    .clk      (clk),
+    .enable   (line_thr[CFG_PORT-2] || line_cfg[CFG_PORT-2]),
+    .scan_en  (scan_en),
+    .gated_clk(leaving_data_clk)
+  );
+
+  always_ff @(posedge leaving_data_clk) begin
+    coefficient_addr <= leaving_addr_tap;
+    coefficient_data <= leaving_data_tap;
+  end
+
   // Fan threshold requests out to the paths
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -289,30 +475,126 @@
     thr_data <= threshold_data;
   end
 
+  // Unpack the words of a leaving burst beat
+  logic                               leaving_burst;
+  logic [PATHS-1:0]                   word_valid;
+  logic [PATHS-1:0][TAPS-1:0]         word_tap;
+  logic [PATHS-1:0]                   word_next_row;
+  logic [PATHS-1:0][WORD_WIDTH-1:0]   word_data;
+
+  assign leaving_burst = leaving_words != 2'd0;
+
+  burst_unpack u_unpack (
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .beat_load    (line_cfg[CFG_PORT-1] && leaving_burst),
+    .beat_data    (coefficient_data),
+    .beat_offset  (leaving_offset),
+    .beat_index   (leaving_index),
+    .beat_words   (leaving_words),
+    .word_valid   (word_valid),
+    .word_tap     (word_tap),
+    .word_next_row(word_next_row),
+    .word_data    (word_data)
+  );
+
+  // Form each path's coefficient request
+  // A pair request goes to the path in its header, with taps 2 x pair and 2 x pair + 1. A
+  // burst beat sends every path the word that lies on it, if any.
+  logic [TAPS-1:0]                    pair_select;
+  logic [PATHS-1:0]                   path_request;
+  logic [PATHS-1:0]                   path_write;
+  logic [PATHS-1:0][TAPS-1:0]         path_select;
+  logic [PATHS-1:0][ADDR_WIDTH-1:0]   path_addr;
+  logic [PATHS-1:0][RB_WIDTH-1:0]     path_data;
+
+  for (genvar m = 0; m < TAPS; m++) begin : g_pair_select
+    assign pair_select[m] = (m / 2) == int'(leaving_pair);
+  end
+
+  always_comb begin
+    for (int p = 0; p < PATHS; p++) begin
+      if (leaving_burst) begin
+        path_request[p] = word_valid[p];
+        path_write[p] = 1'b1;
+        path_select[p] = word_tap[p];
+        path_addr[p] = coefficient_addr + ADDR_WIDTH'(word_next_row[p]);
+        path_data[p] = {word_data[p], word_data[p]};
+      end else begin
+        path_request[p] = leaving_path == 2'(p);
+        path_write[p] = leaving_write;
+        path_select[p] = pair_select;
+        path_addr[p] = coefficient_addr;
+        path_data[p] = coefficient_data[RB_WIDTH-1:0];
+      end
+    end
+  end
+
   // Fan coefficient requests out to the paths
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_valid <= '0;
     end else begin
       for (int p = 0; p < PATHS; p++) begin
-        cfg_valid[p] <= line_cfg[CFG_PORT-1] && (coefficient_path == 2'(p));
+        cfg_valid[p] <= line_cfg[CFG_PORT-1] && path_request[p];
       end
     end
   end
 
-  // Hold coefficient request fields
-  clock_gate u_coefficient_gate (
-    .clk      (clk),
-    .enable   (line_cfg[CFG_PORT-1]),
-    .scan_en  (scan_en),
-    .gated_clk(coefficient_clk)
-  );
+  // Hold each path's request fields
+  // Taps 0 and 2 take the low half of the data and tap 1 the high half, and each half loads
+  // only for a write of its taps.
+  for (genvar p = 0; p < PATHS; p++) begin : g_path
+    logic                   request_take;
+    logic                   request_clk;
+    logic                   held_write;
+    logic [TAPS-1:0]        held_select;
+    logic [ADDR_WIDTH-1:0]  held_addr;
+
+    assign request_take = line_cfg[CFG_PORT-1] && path_request[p];
+
+    clock_gate u_request_gate (
+      .clk      (clk),
+      .enable   (request_take),
+      .scan_en  (scan_en),
+      .gated_clk(request_clk)
+    );
 
-  always_ff @(posedge coefficient_clk) begin
-    cfg_write <= coefficient_write;
-    cfg_pair <= coefficient_pair;
-    cfg_addr <= coefficient_addr;
-    cfg_data <= coefficient_data;
+    always_ff @(posedge request_clk) begin
+      held_write <= path_write[p];
+      held_select <= path_select[p];
+      held_addr <= path_addr[p];
+    end
+
+    assign cfg_write[p] = held_write;
+    assign cfg_tap_select[p] = held_select;
+    assign cfg_addr[p] = held_addr;
+
+    for (genvar h = 0; h < 2; h++) begin : g_half
+      logic                   half_taps;
+      logic                   half_clk;
+      logic [WORD_WIDTH-1:0]  half_data;
+
+      always_comb begin
+        half_taps = 1'b0;
+        for (int m = h; m < TAPS; m += 2) begin
+          half_taps = half_taps || path_select[p][m];
+        end
+      end
+
+      clock_gate u_gate (
+        .clk      (clk),
+        .enable   (request_take && path_write[p] && half_taps),
+        .scan_en  (scan_en),
+        .gated_clk(half_clk)
+      );
+
+      always_ff @(posedge half_clk) begin
+        half_data <= path_data[p][WORD_WIDTH*h +: WORD_WIDTH];
+      end
+
+      assign cfg_data[p][WORD_WIDTH*h +: WORD_WIDTH] = half_data;
+    end
   end
 
   // Take reads off the request ring
diff -ruN a/rtl/dpd_path.sv b/rtl/dpd_path.sv
--- a/rtl/dpd_path.sv
+++ b/rtl/dpd_path.sv
@@ -24,7 +24,7 @@
   // Coefficient request
   input  logic        cfg_valid,
   input  logic        cfg_write,
-  input  logic        cfg_pair,
+  input  logic [2:0]  cfg_tap_select,
   input  logic [7:0]  cfg_addr,
   input  logic [95:0] cfg_data,
 
@@ -55,7 +55,7 @@
   logic [11:0] threshold_data;
   logic        coef_valid;
   logic        coef_write;
-  logic        coef_pair;
+  logic [2:0]  coef_tap_select;
   logic [7:0]  coef_address;
   logic [95:0] coef_data;
 
@@ -72,7 +72,7 @@
     .thr_data       (thr_data),
     .cfg_valid      (cfg_valid),
     .cfg_write      (cfg_write),
-    .cfg_pair       (cfg_pair),
+    .cfg_tap_select (cfg_tap_select),
     .cfg_addr       (cfg_addr),
     .cfg_data       (cfg_data),
     .sample_valid   (sample_valid),
@@ -84,7 +84,7 @@
     .threshold_data (threshold_data),
     .coef_valid     (coef_valid),
     .coef_write     (coef_write),
-    .coef_pair      (coef_pair),
+    .coef_tap_select(coef_tap_select),
     .coef_address   (coef_address),
     .coef_data      (coef_data)
   );
@@ -188,7 +188,7 @@
     .scan_en             (scan_en),
     .coef_valid          (coef_valid),
     .coef_write          (coef_write),
-    .coef_pair           (coef_pair),
+    .coef_tap_select     (coef_tap_select[TAPS-1:0]),
     .coef_address        (coef_address),
     .coef_data           (coef_data),
     .slot_valid          (slot_valid[11]),
diff -ruN a/rtl/dpd_pkg.sv b/rtl/dpd_pkg.sv
--- a/rtl/dpd_pkg.sv
+++ b/rtl/dpd_pkg.sv
@@ -3,7 +3,7 @@
 package dpd_pkg;
 
   // Memory taps per path
-  localparam int TAPS = 2;
+  localparam int TAPS = 3;
 
   // Sample and arithmetic widths
   localparam int SAMPLE_WIDTH = 16;
@@ -21,6 +21,7 @@
   localparam logic [3:0] OP_THR_READ = 4'd2;
   localparam logic [3:0] OP_COEF_WRITE = 4'd3;
   localparam logic [3:0] OP_COEF_READ = 4'd4;
+  localparam logic [3:0] OP_COEF_BURST = 4'd5;
 
   // CORDIC constants
   localparam int CORDIC_STEPS = 12;
@@ -37,4 +38,10 @@
   // Band paths under the top
   localparam int PATHS = 4;
 
+  // Coefficient burst
+  // Payload beats carry the stream below their mark bit
+  localparam int SRAMS = PATHS * TAPS;
+  localparam int COEF_WORDS = SRAMS * (2 ** ADDR_WIDTH);
+  localparam int BURST_BITS = 127;
+
 endpackage
diff -ruN a/rtl/dpd_top.sv b/rtl/dpd_top.sv
--- a/rtl/dpd_top.sv
+++ b/rtl/dpd_top.sv
@@ -84,10 +84,10 @@
   logic [MAG_WIDTH-1:0]                thr_data;
 
   logic [PATHS-1:0]                    cfg_valid;
-  logic                                cfg_write;
-  logic                                cfg_pair;
-  logic [ADDR_WIDTH-1:0]               cfg_addr;
-  logic [RB_WIDTH-1:0]                 cfg_data;
+  logic [PATHS-1:0]                    cfg_write;
+  logic [PATHS-1:0][TAPS-1:0]          cfg_tap_select;
+  logic [PATHS-1:0][ADDR_WIDTH-1:0]    cfg_addr;
+  logic [PATHS-1:0][RB_WIDTH-1:0]      cfg_data;
 
   logic [PATHS-1:0][SEG_WIDTH-1:0]     seg_out;
   logic [PATHS-1:0][SEG_WIDTH-1:0]     seg_in;
@@ -176,7 +176,7 @@
     .thr_data       (thr_data),
     .cfg_valid      (cfg_valid),
     .cfg_write      (cfg_write),
-    .cfg_pair       (cfg_pair),
+    .cfg_tap_select (cfg_tap_select),
     .cfg_addr       (cfg_addr),
     .cfg_data       (cfg_data),
     .rb_data        (rb_data),
@@ -186,118 +186,118 @@
 
   // Connect band path a1
   dpd_path u_path_a1 (
-    .clk       (clk),
-    .rst_n     (core_rst_n),
-    .scan_en   (scan_en),
-    .test_mode (test_mode),
-    .scan_in   (scan_in[3:0]),
-    .scan_out  (scan_out[3:0]),
-    .smp_valid (smp_valid),
-    .smp_i     (smp_i[0]),
-    .smp_q     (smp_q[0]),
-    .thr_valid (thr_valid[0]),
-    .thr_write (thr_write),
-    .thr_index (thr_index),
-    .thr_data  (thr_data),
-    .cfg_valid (cfg_valid[0]),
-    .cfg_write (cfg_write),
-    .cfg_pair  (cfg_pair),
-    .cfg_addr  (cfg_addr),
-    .cfg_data  (cfg_data),
-    .seg_out   (seg_out[0]),
-    .seg_in    (seg_in[0]),
-    .rb_valid  (),
-    .rb_data   (rb_data[0]),
-    .out_valid (out_valid[0]),
-    .out_i     (out_i[0]),
-    .out_q     (out_q[0])
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
+    .test_mode      (test_mode),
+    .scan_in        (scan_in[3:0]),
+    .scan_out       (scan_out[3:0]),
+    .smp_valid      (smp_valid),
+    .smp_i          (smp_i[0]),
+    .smp_q          (smp_q[0]),
+    .thr_valid      (thr_valid[0]),
+    .thr_write      (thr_write),
+    .thr_index      (thr_index),
+    .thr_data       (thr_data),
+    .cfg_valid      (cfg_valid[0]),
+    .cfg_write      (cfg_write[0]),
+    .cfg_tap_select (cfg_tap_select[0]),
+    .cfg_addr       (cfg_addr[0]),
+    .cfg_data       (cfg_data[0]),
+    .seg_out        (seg_out[0]),
+    .seg_in         (seg_in[0]),
+    .rb_valid       (),
+    .rb_data        (rb_data[0]),
+    .out_valid      (out_valid[0]),
+    .out_i          (out_i[0]),
+    .out_q          (out_q[0])
   );
 
   // Connect band path a2
   dpd_path u_path_a2 (
-    .clk       (clk),
-    .rst_n     (core_rst_n),
-    .scan_en   (scan_en),
-    .test_mode (test_mode),
-    .scan_in   (scan_in[7:4]),
-    .scan_out  (scan_out[7:4]),
-    .smp_valid (smp_valid),
-    .smp_i     (smp_i[1]),
-    .smp_q     (smp_q[1]),
-    .thr_valid (thr_valid[1]),
-    .thr_write (thr_write),
-    .thr_index (thr_index),
-    .thr_data  (thr_data),
-    .cfg_valid (cfg_valid[1]),
-    .cfg_write (cfg_write),
-    .cfg_pair  (cfg_pair),
-    .cfg_addr  (cfg_addr),
-    .cfg_data  (cfg_data),
-    .seg_out   (seg_out[1]),
-    .seg_in    (seg_in[1]),
-    .rb_valid  (),
-    .rb_data   (rb_data[1]),
-    .out_valid (out_valid[1]),
-    .out_i     (out_i[1]),
-    .out_q     (out_q[1])
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
+    .test_mode      (test_mode),
+    .scan_in        (scan_in[7:4]),
+    .scan_out       (scan_out[7:4]),
+    .smp_valid      (smp_valid),
+    .smp_i          (smp_i[1]),
+    .smp_q          (smp_q[1]),
+    .thr_valid      (thr_valid[1]),
+    .thr_write      (thr_write),
+    .thr_index      (thr_index),
+    .thr_data       (thr_data),
+    .cfg_valid      (cfg_valid[1]),
+    .cfg_write      (cfg_write[1]),
+    .cfg_tap_select (cfg_tap_select[1]),
+    .cfg_addr       (cfg_addr[1]),
+    .cfg_data       (cfg_data[1]),
+    .seg_out        (seg_out[1]),
+    .seg_in         (seg_in[1]),
+    .rb_valid       (),
+    .rb_data        (rb_data[1]),
+    .out_valid      (out_valid[1]),
+    .out_i          (out_i[1]),
+    .out_q          (out_q[1])
   );
 
   // Connect band path b1
   dpd_path u_path_b1 (
-    .clk       (clk),
-    .rst_n     (core_rst_n),
-    .scan_en   (scan_en),
-    .test_mode (test_mode),
-    .scan_in   (scan_in[11:8]),
-    .scan_out  (scan_out[11:8]),
-    .smp_valid (smp_valid),
-    .smp_i     (smp_i[2]),
-    .smp_q     (smp_q[2]),
-    .thr_valid (thr_valid[2]),
-    .thr_write (thr_write),
-    .thr_index (thr_index),
-    .thr_data  (thr_data),
-    .cfg_valid (cfg_valid[2]),
-    .cfg_write (cfg_write),
-    .cfg_pair  (cfg_pair),
-    .cfg_addr  (cfg_addr),
-    .cfg_data  (cfg_data),
-    .seg_out   (seg_out[2]),
-    .seg_in    (seg_in[2]),
-    .rb_valid  (),
-    .rb_data   (rb_data[2]),
-    .out_valid (out_valid[2]),
-    .out_i     (out_i[2]),
-    .out_q     (out_q[2])
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
+    .test_mode      (test_mode),
+    .scan_in        (scan_in[11:8]),
+    .scan_out       (scan_out[11:8]),
+    .smp_valid      (smp_valid),
+    .smp_i          (smp_i[2]),
+    .smp_q          (smp_q[2]),
+    .thr_valid      (thr_valid[2]),
+    .thr_write      (thr_write),
+    .thr_index      (thr_index),
+    .thr_data       (thr_data),
+    .cfg_valid      (cfg_valid[2]),
+    .cfg_write      (cfg_write[2]),
+    .cfg_tap_select (cfg_tap_select[2]),
+    .cfg_addr       (cfg_addr[2]),
+    .cfg_data       (cfg_data[2]),
+    .seg_out        (seg_out[2]),
+    .seg_in         (seg_in[2]),
+    .rb_valid       (),
+    .rb_data        (rb_data[2]),
+    .out_valid      (out_valid[2]),
+    .out_i          (out_i[2]),
+    .out_q          (out_q[2])
   );
 
   // Connect band path b2
   dpd_path u_path_b2 (
-    .clk       (clk),
-    .rst_n     (core_rst_n),
-    .scan_en   (scan_en),
-    .test_mode (test_mode),
-    .scan_in   (scan_in[15:12]),
-    .scan_out  (scan_out[15:12]),
-    .smp_valid (smp_valid),
-    .smp_i     (smp_i[3]),
-    .smp_q     (smp_q[3]),
-    .thr_valid (thr_valid[3]),
-    .thr_write (thr_write),
-    .thr_index (thr_index),
-    .thr_data  (thr_data),
-    .cfg_valid (cfg_valid[3]),
-    .cfg_write (cfg_write),
-    .cfg_pair  (cfg_pair),
-    .cfg_addr  (cfg_addr),
-    .cfg_data  (cfg_data),
-    .seg_out   (seg_out[3]),
-    .seg_in    (seg_in[3]),
-    .rb_valid  (),
-    .rb_data   (rb_data[3]),
-    .out_valid (out_valid[3]),
-    .out_i     (out_i[3]),
-    .out_q     (out_q[3])
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
+    .test_mode      (test_mode),
+    .scan_in        (scan_in[15:12]),
+    .scan_out       (scan_out[15:12]),
+    .smp_valid      (smp_valid),
+    .smp_i          (smp_i[3]),
+    .smp_q          (smp_q[3]),
+    .thr_valid      (thr_valid[3]),
+    .thr_write      (thr_write),
+    .thr_index      (thr_index),
+    .thr_data       (thr_data),
+    .cfg_valid      (cfg_valid[3]),
+    .cfg_write      (cfg_write[3]),
+    .cfg_tap_select (cfg_tap_select[3]),
+    .cfg_addr       (cfg_addr[3]),
+    .cfg_data       (cfg_data[3]),
+    .seg_out        (seg_out[3]),
+    .seg_in         (seg_in[3]),
+    .rb_valid       (),
+    .rb_data        (rb_data[3]),
+    .out_valid      (out_valid[3]),
+    .out_i          (out_i[3]),
+    .out_q          (out_q[3])
   );
 
   // Tie off the top's chains until scan insertion
diff -ruN a/rtl/path_input.sv b/rtl/path_input.sv
--- a/rtl/path_input.sv
+++ b/rtl/path_input.sv
@@ -15,7 +15,7 @@
   input  logic [11:0] thr_data,
   input  logic        cfg_valid,
   input  logic        cfg_write,
-  input  logic        cfg_pair,
+  input  logic [2:0]  cfg_tap_select,
   input  logic [7:0]  cfg_addr,
   input  logic [95:0] cfg_data,
 
@@ -33,7 +33,7 @@
   // Coefficient request, cycle 11
   output logic        coef_valid,
   output logic        coef_write,
-  output logic        coef_pair,
+  output logic [2:0]  coef_tap_select,
   output logic [7:0]  coef_address,
   output logic [95:0] coef_data
 );
@@ -98,7 +98,7 @@
 
   always_ff @(posedge coef_clk) begin
     coef_write <= cfg_write;
-    coef_pair <= cfg_pair;
+    coef_tap_select <= cfg_tap_select;
     coef_address <= cfg_addr;
     coef_data <= cfg_data;
   end
