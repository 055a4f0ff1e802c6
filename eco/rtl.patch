--- a/rtl/tap_sum.sv
+++ b/rtl/tap_sum.sv
@@ -63,6 +63,7 @@
   end
 
   // Scale and saturate
+  // The lower bound is -32767, so that a negated or conjugated sample stays in range.
   logic signed [SW-9:0] scaled_i;
   logic signed [SW-9:0] scaled_q;
   logic [15:0] limited_i;
@@ -74,8 +75,8 @@
   always_comb begin
     if (scaled_i > 23'sd32767) begin
       limited_i = 16'h7fff;
-    end else if (scaled_i < -23'sd32768) begin
-      limited_i = 16'h8000;
+    end else if (scaled_i < -23'sd32767) begin
+      limited_i = 16'h8001;
     end else begin
       limited_i = scaled_i[15:0];
     end
@@ -84,8 +85,8 @@
   always_comb begin
     if (scaled_q > 23'sd32767) begin
       limited_q = 16'h7fff;
-    end else if (scaled_q < -23'sd32768) begin
-      limited_q = 16'h8000;
+    end else if (scaled_q < -23'sd32767) begin
+      limited_q = 16'h8001;
     end else begin
       limited_q = scaled_q[15:0];
     end
