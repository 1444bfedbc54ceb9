--- a/rtl/rex_cfg.sv
+++ b/rtl/rex_cfg.sv
@@ -29,6 +29,7 @@
   input  logic        result_idle,
   input  logic [LANES-1:0] lane_step,
   input  logic        record_sent,
+  input  logic        error_sent,
 
   output logic        class_map_write,
   output logic [4:0]  class_map_index,
@@ -59,6 +60,7 @@
   localparam logic [5:0] REG_JOB_COUNT  = 6'h04;
   localparam logic [5:0] REG_SCAN_STEPS = 6'h05;
   localparam logic [5:0] REG_CONFIG     = 6'h06;
+  localparam logic [5:0] REG_ERR_COUNT  = 6'h07;
 
   logic       in_registers;
   logic       in_rules;
@@ -88,7 +90,8 @@
                    | (in_registers & (register_offset == REG_STATUS))
                    | (in_registers & (register_offset == REG_JOB_COUNT))
                    | (in_registers & (register_offset == REG_SCAN_STEPS))
-                   | (in_registers & (register_offset == REG_CONFIG));
+                   | (in_registers & (register_offset == REG_CONFIG))
+                   | (in_registers & (register_offset == REG_ERR_COUNT));
 
   assign stopped = ~run & idle;
 
@@ -118,6 +121,7 @@
   // ==========================================================================
 
   logic [31:0] job_count;
+  logic [31:0] err_count;
   logic [31:0] scan_steps;
   logic [2:0]  lane_steps;
   logic [2:0]  lane_steps_q;
@@ -142,12 +146,16 @@
       lane_steps_q <= 3'd0;
       scan_steps   <= 32'd0;
       job_count    <= 32'd0;
+      err_count    <= 32'd0;
     end else begin
       lane_steps_q <= lane_steps;
       scan_steps   <= scan_steps + 32'(lane_steps_q);
       if (record_sent) begin
         job_count <= job_count + 32'd1;
       end
+      if (error_sent) begin
+        err_count <= err_count + 32'd1;
+      end
     end
   end
 
@@ -161,6 +169,7 @@
       REG_JOB_COUNT:  register_value = job_count;
       REG_SCAN_STEPS: register_value = scan_steps;
       REG_CONFIG:     register_value = 32'(LANES);
+      REG_ERR_COUNT:  register_value = err_count;
       default:        register_value = 32'd0;
     endcase
   end
--- a/rtl/rex_engine.sv
+++ b/rtl/rex_engine.sv
@@ -91,6 +91,7 @@
   logic        result_idle;
   logic [LANES-1:0] lane_step;
   logic        record_sent;
+  logic        error_sent;
 
   // Table port
   logic        tbl_write;
@@ -285,6 +286,7 @@
     .result_idle     (result_idle),
     .lane_step       (lane_step),
     .record_sent     (record_sent),
+    .error_sent      (error_sent),
     .class_map_write (class_map_write),
     .class_map_index (class_map_index),
     .class_map_wdata (class_map_wdata),
@@ -578,6 +580,7 @@
     .res_data     (res_data),
     .res_last     (res_last),
     .record_sent  (record_sent),
+    .error_sent   (error_sent),
     .idle         (result_idle)
   );
 
--- a/rtl/rex_result.sv
+++ b/rtl/rex_result.sv
@@ -39,6 +39,7 @@
   output logic [63:0] res_data,
   output logic        res_last,
   output logic        record_sent,
+  output logic        error_sent,
   output logic        idle
 );
 
@@ -219,6 +220,19 @@
   assign more_beats  = res_valid && res_ready && !res_last;
   assign record_done = res_valid && res_ready && res_last;
 
+  // The status is taken from the first beat, which holds it for as long as
+  // the record is offered.
+  logic [3:0] first_status;
+  logic       record_error;
+
+  assign first_status = res_data[57:54];
+
+  always_ff @(posedge clk) begin
+    if (res_valid && res_data[63]) begin
+      record_error <= first_status >= ST_BAD_LENGTH && first_status <= ST_STEP_LIMIT;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       res_valid <= 1'b0;
@@ -262,12 +276,14 @@
       cap_release <= '0;
       bt_release  <= 1'b0;
       record_sent <= 1'b0;
+      error_sent  <= 1'b0;
     end else begin
       free_valid     <= record_done && !record_bad;
       cap_release[0] <= record_done && !record_bad && record_source == SRC_CAPTURE0;
       cap_release[1] <= record_done && !record_bad && record_source == SRC_CAPTURE1;
       bt_release     <= record_done && !record_bad && record_source == SRC_BACKTRACK;
       record_sent    <= record_done;
+      error_sent     <= record_done && record_error;
     end
   end
 
