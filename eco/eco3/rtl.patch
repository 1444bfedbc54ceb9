--- a/rtl/rex_engine.sv
+++ b/rtl/rex_engine.sv
@@ -53,12 +53,10 @@
     .rst_out   (core_rst)
   );
 
-  rex_reset_sync u_hclk_reset_sync (
-    .clk       (hclk),
-    .rst_n_in  (hresetn),
-    .test_mode (test_mode),
-    .rst_out   (hclk_rst)
-  );
+  // The fabric releases hresetn on an hclk edge and a master may start a
+  // transfer in the next cycle, so the bus side takes it as a synchronous
+  // reset with no release delay of its own.
+  assign hclk_rst = ~hresetn;
 
   // Chains are stitched after synthesis
   assign scan_out = 8'h00;
