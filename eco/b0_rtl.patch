--- a/rtl/chennai_gre.sv
+++ b/rtl/chennai_gre.sv
@@ -213,6 +213,7 @@
     .result_valid     (result_valid),
     .result_header    (result_header),
     .result_layers    (result_layers),
+    .saturation       (rsqrt_saturation),
     .result_ready     (result_ready),
     .fifo_almost_full (res_almost_full),
     .fifo_wr_en       (res_wr_en),
--- a/rtl/gre_capacity.sv
+++ b/rtl/gre_capacity.sv
@@ -33,6 +33,7 @@
   logic [13:0] norm_log_s1;
   logic [13:0] noise_log_s1;
   logic        nonzero_s1;
+  logic        below_noise;
   // Revision B0 gates this flop's input with a spare comparator, so it must survive synthesis.
   (* keep *) logic active_s1;
 
@@ -100,6 +101,9 @@
     .log_value (noise_log)
   );
 
+  // Drop a layer whose norm lies below the noise in the top four bits
+  assign below_noise = layer_norm[35:32] < noise_variance[35:32];
+
   always_ff @(posedge gated_clk) begin
     if (rst) begin
       valid_s1 <= 1'b0;
@@ -113,7 +117,7 @@
     norm_log_s1 <= norm_log;
     noise_log_s1 <= noise_log;
     nonzero_s1 <= |layer_norm;
-    active_s1 <= layer_active;
+    active_s1 <= layer_active & ~below_noise;
   end
 
   // Clamp the distance to the table
--- a/rtl/gre_result_writer.sv
+++ b/rtl/gre_result_writer.sv
@@ -5,6 +5,7 @@
   input  logic        result_valid,
   input  logic [63:0] result_header,
   input  logic [63:0] result_layers,
+  input  logic        saturation,
   output logic        result_ready,
   input  logic        fifo_almost_full,
   output logic        fifo_wr_en,
@@ -21,6 +22,7 @@
   logic [3:0]  slot_held;
   logic [7:0]  results_left;
   logic        take;
+  logic        sticky_saturation;
 
   // Take a result when two entries are free
   assign result_ready = ~second_pending & ~fifo_almost_full;
@@ -41,12 +43,19 @@
     end
   end
 
-  // Write the header, then the layers with tlast
-  // Bit 17 is driven by a constant at the FIFO input, so that its FIFO column and output flop stay in the netlist for
-  // the sticky saturation flag of revision B0.
+  // Hold any saturated root until the core reset
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sticky_saturation <= 1'b0;
+    end else if (saturation) begin
+      sticky_saturation <= 1'b1;
+    end
+  end
+
+  // Write the header with the sticky flag in bit 17, then the layers with tlast
   assign fifo_wr_en = take | second_pending;
   assign fifo_wr_data = second_pending ? {1'b1, layers_held}
-                                       : {1'b0, result_header[63:18], 1'b0, result_header[16:0]};
+                                       : {1'b0, result_header[63:18], sticky_saturation, result_header[16:0]};
 
   // Close the slot with the second beat
   assign slot_complete = second_pending;
