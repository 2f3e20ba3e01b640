Revision B0's reset-crossing hunk for release 1.1's rtl/gre_reset.sv, kept outside the build.
rtl/gre_reset.sv carries this change itself now, so eco/b0_rtl.patch no longer holds it; see README.md in this folder.

--- a/rtl/gre_reset.sv
+++ b/rtl/gre_reset.sv
@@ -32,11 +32,13 @@
   );
 
   // Carry each reset into the other domain
-  // The core side takes the combined scheduler reset, so the core halves of the crossings always clear after, and
-  // leave reset after, the scheduler halves that read them.
+  // rst_core_n enters the clk_sched synchronizer from its pin, and that synchronizer's output also resets the clk_sched
+  // logic without the distribution register, so that rb_req_ready and the output valids fall within 3 clk_sched periods
+  // of the pin's fall. The core side takes the combined scheduler reset, so the core halves of the crossings always
+  // clear after, and leave reset after, the scheduler halves that read them.
   gre_reset_sync u_sched_from_core (
     .clk       (clk_sched),
-    .reset_in  (core_pin_sync),
+    .reset_in  (~rst_core_n),
     .reset_out (sched_from_core)
   );
 
@@ -59,6 +61,6 @@
   // Bypass the synchronizers in test mode
   assign core_rst = test_mode ? ~rst_core_n : core_rst_q;
   assign core_cross_rst = test_mode ? ~rst_core_n : core_cross_rst_q;
-  assign sched_rst = test_mode ? ~rst_sched_n : sched_rst_q;
+  assign sched_rst = test_mode ? ~rst_sched_n : sched_rst_q | sched_from_core;
 
 endmodule
