--- a/constraints/rex_engine.sdc
+++ b/constraints/rex_engine.sdc
@@ -111,19 +111,23 @@
 }
 
 # ------------------------------------------------------------------------------
-# Asynchronous resets
+# Resets
 # ------------------------------------------------------------------------------
 
+# The fabric drives hresetn from an hclk flop, as it drives the bus, so the pin
+# takes the AHB budget and keeps its hold check. The hclk domain leaves reset
+# at the first edge that samples it high.
+set_port_budget hclk hresetn 1250
+
 set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
-set_input_delay {*}[at_mean_arrival hclk]     0 [get_ports hresetn]
 
-# Each reset pin is sampled by a two-flop synchronizer in its own domain, so
-# only the wire from the pin is bounded, by one core_clk cycle.
-set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}] \
-    -comment "reset pins reach two-flop synchronizers; the wire is bounded by one core_clk cycle"
+# core_rst_n is sampled by a two-flop synchronizer, so only the wire from the
+# pin is bounded, by one core_clk cycle.
+set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] \
+    -comment "core_rst_n reaches a two-flop synchronizer; the wire is bounded by one core_clk cycle"
 
-# In shift, test_mode bypasses the synchronizers, and the tester holds both
-# resets inactive while the chains shift. Left free, the pin would reach
+# In shift, test_mode bypasses the core synchronizer and the tester holds both
+# resets inactive while the chains shift. Left free, a pin would reach
 # job_ready and res_valid through the reset gating within the cycle bound
 # above (in run R06 the path to res_valid missed it, less the 625 ps output
 # budget, by 73 ps).
@@ -131,9 +135,9 @@
     set_case_analysis 1 [get_ports {core_rst_n hresetn}]
 }
 
-# The synchronizer, not this path, sets the reset's hold margin.
-set_false_path -hold -from [get_ports {core_rst_n hresetn}] \
-    -comment "the synchronizer sets the reset's hold margin"
+# The synchronizer, not this path, sets the core reset's hold margin.
+set_false_path -hold -from [get_ports core_rst_n] \
+    -comment "the synchronizer sets the core reset's hold margin"
 
 # ------------------------------------------------------------------------------
 # Clock crossings
