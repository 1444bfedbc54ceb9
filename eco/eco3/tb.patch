--- a/design.json
+++ b/design.json
@@ -29,7 +29,7 @@
   ],
   "reset": {"port": "core_rst_n", "active": "low", "sync": false},
   "more_resets": [
-    {"port": "hresetn", "active": "low", "sync": false}
+    {"port": "hresetn", "active": "low", "sync": true}
   ],
   "bench": {
     "top": "rex_engine_tb",
--- a/tb/rex_engine_tb.sv
+++ b/tb/rex_engine_tb.sv
@@ -308,6 +308,7 @@
   int          core_fall_edges = 99;
   int          core_rise_edges = 99;
   int          core_release_cycle = 0;
+  realtime     core_release_time  = 0.0;
   bit          stall_prev      = 1'b0;
   logic [63:0] stall_data      = 64'h0;
   logic        stall_last      = 1'b0;
@@ -370,14 +371,28 @@
   string       op_what  [OPS];
   realtime     op_t_addr [OPS];
   realtime     op_t_resp [OPS];
+  int          op_waits  [OPS];
 
-  // The master leaves reset through its own two-flop synchronizer, like the
-  // slave, so its first transfer after hresetn meets a slave out of reset.
+  // hresetn comes from a flop of the fabric clocked by hclk, so it changes
+  // just after an edge. The bench sets the flop's input between edges.
+  logic        fabric_rst_n = 1'b0;
+  realtime     h_rise_time  = 0.0;
+
+  // By default the master leaves reset through its own two-flop
+  // synchronizer, two edges after hresetn rises. master_release picks one
+  // edge (1), none (2), or the fabric's reset request (3). The request leads
+  // hresetn by one edge, so in mode 3 the master's bus is idle exactly while
+  // hresetn is low and its first address phase falls in the first cycle of
+  // hresetn high.
   logic        m_sync1 = 1'b0;
   logic        m_rst_n = 1'b0;
   int          master_release = 0;
   int          h_fall_edges = 99;
 
+  // core_clk stops when ahb_hreadyout next rises, with the acknowledge of
+  // the access just completed still high
+  bit          stop_at_response = 1'b0;
+
   // The master works on its own copies of the phase state and hands them to
   // the hready mux through nonblocking copies, so the slave never sees a
   // change in the edge at which it samples.
@@ -932,6 +947,7 @@
       op_done[id]  = 1'b0;
       op_abort[id] = 1'b0;
       op_taken[id] = 1'b0;
+      op_waits[id] = 0;
       op_err[id]   = 1'b0;
       op_write[id] = write;
       op_addr[id]  = addr;
@@ -1023,12 +1039,12 @@
     endtask
 
     static task power_on();
-      core_rst_n = 1'b0;
-      hresetn    = 1'b0;
+      core_rst_n   = 1'b0;
+      fabric_rst_n = 1'b0;
       core_fall_edges = 0;
       core_cycles(12);
       #(0.3);
-      hresetn = 1'b1;
+      fabric_rst_n = 1'b1;
       core_cycles(3);
       #(0.41);
       core_rst_n = 1'b1;
@@ -2333,6 +2349,73 @@
       if (value !== 32'h0) fail($sformatf("CTRL reads %h after a core reset", value));
     endtask
 
+    // hresetn and core_rst_n fall together just after edge A0, hresetn is
+    // low for the ten edges A to A + 9, and core_rst_n rises core_lag hclk
+    // cycles after hresetn (before it when negative). The access of the
+    // first cycle after hresetn rises reads or writes STEP_LIMIT. An access
+    // whose address phase comes before the core domain leaves reset must get
+    // ERROR, and one three hclk cycles after it, once the hclk side has seen
+    // the release, must be served.
+    static task both_reset_step(int cut, bit cut_read, bit first_read, int core_lag, string what);
+      int          cut_id;
+      int          first_id;
+      int          id;
+      logic [31:0] cut_value;
+      logic [31:0] first_value;
+      logic [31:0] expected;
+      realtime     served_from;
+
+      cut_value   = 32'h0000_5a00 | 32'(cut);
+      first_value = 32'h0000_a500 | 32'(cut);
+      wr(A_STEP_LIMIT, 32'h0000_3c00);
+      ahb_sync();
+
+      // Reset requests
+      if (cut > 0) cut_access(cut, cut_read, cut_value, what, cut_id);
+      else @(negedge hclk);
+      fabric_rst_n = 1'b0;
+      @(posedge hclk);
+      core_reset_fall();
+      if (first_read) first_id = ahb_push(1'b0, A_STEP_LIMIT, 3'd2, 32'h0, CHK_NONE, 32'h0, what);
+      else first_id = ahb_push(1'b1, A_STEP_LIMIT, 3'd2, first_value, CHK_NONE, 32'h0, what);
+      for (int edge_count = 1; edge_count <= 10 || edge_count <= 10 + core_lag; edge_count++) begin
+        @(posedge hclk);
+        if (edge_count == 10 + core_lag) core_reset_rise();
+        if (edge_count == 9) begin
+          @(negedge hclk);
+          fabric_rst_n = 1'b1;
+        end
+      end
+      core_cycles(3);
+      served_from = core_release_time + 3 * hclk_period;
+
+      // Access of the first cycle
+      ahb_wait(first_id);
+      check_first_cycle(first_id, what);
+      if (!op_err[first_id] && op_t_addr[first_id] < core_release_time)
+        fail({what, ": the access of the first cycle answered OKAY while the core domain was in reset"});
+      if (op_err[first_id] && op_t_addr[first_id] > served_from)
+        fail({what, ": the access of the first cycle answered ERROR after the core domain left reset"});
+      if (first_read && !op_err[first_id] && op_rdata[first_id] !== STEP_LIMIT_RESET)
+        fail($sformatf("%s: STEP_LIMIT read in the first cycle gave %h, expected its reset value", what, op_rdata[first_id]));
+
+      // First access with the core out of reset, repeated while ERROR. The
+      // register holds its reset value unless the write of the first cycle
+      // was answered OKAY, so neither that write nor a cut one lands late.
+      expected = (!first_read && !op_err[first_id]) ? first_value : STEP_LIMIT_RESET;
+      do begin
+        id = ahb_push(1'b0, A_STEP_LIMIT, 3'd2, 32'h0, CHK_NONE, 32'h0, what);
+        ahb_wait(id);
+        if (op_err[id] && op_t_addr[id] > served_from)
+          fail({what, ": a read answered ERROR after the core domain left reset"});
+      end while (op_err[id] && !failed);
+      if (op_rdata[id] !== expected)
+        fail($sformatf("%s: STEP_LIMIT reads %h once the core is out of reset, expected %h", what, op_rdata[id], expected));
+      hclk_cycles(24);
+      rd_expect(A_STEP_LIMIT, expected, {what, ": STEP_LIMIT later"});
+      ahb_sync();
+    endtask
+
     static task run_reset_core();
       int          cut_job;
       int          num;
@@ -2500,6 +2583,27 @@
         wr(class_word, class_old);
         ahb_sync();
       end
+
+      // Both resets over the same cycles, the master on the fabric's request
+      master_release = 3;
+      for (int step = 0; step < 24; step++) begin
+        int cut;
+        bit cut_read;
+        bit first_read;
+        int core_lag;
+        cut        = step / 2;
+        cut_read   = step % 2 == 1;
+        first_read = ((step >> 1) ^ step) % 2 == 1;
+        core_lag   = (step % 3 == 0) ? 4 : (step % 3 == 1) ? 0 : -6;
+        both_reset_step(cut, cut_read, first_read, core_lag,
+                        $sformatf("core reset with the hclk reset, core_rst_n rising %0d cycles after hresetn, %s first, %s",
+                                  core_lag, first_read ? string'("read") : string'("write"),
+                                  cut == 0 ? string'("bus idle") :
+                                  $sformatf("%s cut %0d edges after its address phase",
+                                            cut_read ? string'("read") : string'("write"), cut)));
+      end
+      master_release = 0;
+      wr(A_STEP_LIMIT, STEP_LIMIT_RESET);
       check_after_core_reset("after the handshake resets");
 
       // The core resets cleared the staging register
@@ -2671,12 +2775,10 @@
     endtask
 
     // An hclk reset alone leaves the core counting, so the first reads after
-    // it lie within the records taken around them. The master leaves reset
-    // one edge after the slave's synchronizer releases the hclk domain
-    // (leave 0), at that edge (1), or on hresetn itself (2), which puts
-    // the read on the bus in the first hclk cycle after hresetn rises. The
-    // last response before the reset is CONFIG, so a read answered from the
-    // old read data shows.
+    // it lie within the records taken around them. leave sets the master's
+    // release as master_release does, and 3 puts the read on the bus in the
+    // first hclk cycle after hresetn rises. The last response before the
+    // reset is CONFIG, so a read answered from the old read data shows.
     static task hclk_reset_during_errors(int leave, string what);
       int err_id;
       int job_id;
@@ -2691,13 +2793,13 @@
 
       @(posedge hclk);
       #(hclk_period * 0.4);
-      hresetn = 1'b0;
+      fabric_rst_n = 1'b0;
       hclk_cycles(6);
       master_release = leave;
       err_id = ahb_push(1'b0, A_ERR_COUNT, 3'd2, 32'h0, CHK_NONE, 32'h0, what);
       job_id = ahb_push(1'b0, A_JOB_COUNT, 3'd2, 32'h0, CHK_NONE, 32'h0, what);
       #(hclk_period * 0.4);
-      hresetn = 1'b1;
+      fabric_rst_n = 1'b1;
       ahb_wait(job_id);
       master_release = 0;
       if (op_abort[err_id] || op_abort[job_id]) fail({what, ": read aborted"});
@@ -2866,9 +2968,121 @@
       fed = 1'b1;
     endtask
 
+    // Common checks of an access queued during an hclk reset for the first
+    // cycle after hresetn rises. A slave that ignores that address phase
+    // leaves ahb_hreadyout high, and the master ends the transfer at once
+    // with OKAY and the old read data.
+    static function void check_first_cycle(int id, string what);
+      string access;
+      access = $sformatf("%s of %h", op_write[id] ? string'("write") : string'("read"), op_addr[id]);
+      if (!op_done[id] || op_abort[id])
+        fail({what, ": ", access, " in the first hclk cycle after hresetn rose was aborted or never ended"});
+      else if (op_t_addr[id] != h_rise_time)
+        fail({what, ": the bench put the ", access, " outside the first hclk cycle after hresetn rose"});
+      else if (!op_err[id] && op_waits[id] == 0)
+        fail($sformatf("%s: %s in the first hclk cycle after hresetn rose answered OKAY with no wait state (read data %h), so its address phase was ignored",
+                       what, access, op_rdata[id]));
+      $display("FIRST CYCLE %s: %s %s, %0d wait states", what, access, op_err[id] ? string'("ERROR") : string'("OKAY"),
+               op_waits[id]);
+    endfunction
+
+    // Access to STEP_LIMIT cut by a reset. With cut at 1 the reset request
+    // comes with its address phase, so edge A ends its first data cycle, and
+    // with cut above 1 edge A lies cut edges after the address phase. The
+    // request is set at a falling edge, so no race with the master remains.
+    static task cut_access(int cut, bit read, logic [31:0] wdata, string what, output int id);
+      id = ahb_push(!read, A_STEP_LIMIT, 3'd2, wdata, CHK_NONE, 32'h0, what);
+      if (cut == 1) begin
+        while (!(ap.kind == K_XFER && ap.id == id) && !failed) @(negedge hclk);
+      end else begin
+        while (!op_taken[id] && !failed) @(negedge hclk);
+        repeat (cut - 2) @(negedge hclk);
+      end
+    endtask
+
+    // One hclk reset in mid-traffic, hresetn low for the four edges A to
+    // A + 3. cut picks the access to STEP_LIMIT that the reset cuts, none at
+    // 0. With hold_ack, core_clk stops as a read of STEP_LIMIT completes,
+    // so its acknowledge is still high through the reset, and the cut access
+    // waits in its data phase behind it. The access of the first cycle after
+    // hresetn rises reads or writes AGE_LIMIT, and the read of STEP_LIMIT
+    // before the reset leaves a value on ahb_hrdata that AGE_LIMIT never has.
+    static task hclk_reset_step(int cut, bit cut_read, bit first_read, bit hold_ack, logic [31:0] old_step,
+                                logic [31:0] new_step, inout logic [31:0] age, input string what);
+      int          lead_id;
+      int          cut_id;
+      int          first_id;
+      logic [31:0] age_new;
+      logic [31:0] value;
+
+      cut_id = -1;
+      wr(A_STEP_LIMIT, old_step);
+      rd_expect(A_STEP_LIMIT, old_step, {what, ": STEP_LIMIT before the reset"});
+      ahb_sync();
+
+      // Reset request, with jobs in the engine
+      if (hold_ack) begin
+        lead_id = ahb_push(1'b0, A_STEP_LIMIT, 3'd2, 32'h0, CHK_OKAY, old_step, {what, ": read before the reset"});
+        while (!op_taken[lead_id] && !failed) @(negedge hclk);
+        stop_at_response = 1'b1;
+        cut_access(2, cut_read, new_step, what, cut_id);
+        if (core_clk_run) fail({what, ": core_clk did not stop as the read before the reset completed"});
+      end else if (cut > 0) begin
+        cut_access(cut, cut_read, new_step, what, cut_id);
+      end else begin
+        @(negedge hclk);
+      end
+      fabric_rst_n = 1'b0;
+      if (sb_inflight == 0) fail({what, ": no job was in the engine as the reset came"});
+
+      // First access, queued while the master is in reset
+      @(posedge hclk);
+      age_new = age ^ 32'h5;
+      if (first_read) first_id = ahb_push(1'b0, A_AGE_LIMIT, 3'd2, 32'h0, CHK_NONE, 32'h0, what);
+      else first_id = ahb_push(1'b1, A_AGE_LIMIT, 3'd2, age_new, CHK_NONE, 32'h0, what);
+      hclk_cycles(3);
+      @(negedge hclk);
+      fabric_rst_n = 1'b1;
+
+      // Wait states while core_clk stays stopped six cycles after edge R
+      if (hold_ack) begin
+        hclk_cycles(8);
+        if (op_done[first_id]) begin
+          check_first_cycle(first_id, what);
+          fail({what, ": the access of the first cycle ended while core_clk was stopped, so on the acknowledge of the access before the reset"});
+        end
+        @(negedge hclk);
+        core_clk_run = 1'b1;
+      end
+
+      // Served normally
+      ahb_wait(first_id);
+      check_first_cycle(first_id, what);
+      if (op_err[first_id]) fail({what, ": the access of the first cycle answered ERROR"});
+      else if (first_read && op_rdata[first_id] !== age)
+        fail($sformatf("%s: AGE_LIMIT read in the first cycle gave %h, expected %h", what, op_rdata[first_id], age));
+      if (!first_read) age = age_new;
+      rd_expect(A_AGE_LIMIT, age, {what, ": AGE_LIMIT after the access of the first cycle"});
+
+      // A cut write all or nothing, dropped if its request never rose, and
+      // a cut read changes nothing
+      hclk_cycles(24);
+      reg_read(A_STEP_LIMIT, value);
+      if (cut_id < 0 || cut_read) begin
+        if (value !== old_step) fail($sformatf("%s: STEP_LIMIT reads %h, expected %h", what, value, old_step));
+      end else if ((cut == 1 || hold_ack) && value !== old_step) begin
+        fail($sformatf("%s: STEP_LIMIT reads %h, so the cut write was performed though its request never rose", what, value));
+      end else if (value !== old_step && value !== new_step) begin
+        fail($sformatf("%s: STEP_LIMIT reads %h after a cut write of %h over %h", what, value, new_step, old_step));
+      end
+      rd_expect(A_CTRL, 32'h1, {what, ": CTRL after the reset"});
+      ahb_sync();
+    endtask
+
     static task run_reset_hclk();
       logic [31:0] value_a;
       logic [31:0] value_b;
+      logic [31:0] age;
 
       start_case("ahb_tables");
       for (int j = 0; j < n_case_jobs; j++) if (cj_status[j] != ST_STEP_LIMIT) feed_jobs.push_back(j);
@@ -2885,51 +3099,35 @@
         feed_engine();
       join_none
 
+      age = cfg_age_limit;
+      master_release = 3;
+
+      // Bus idle as the reset comes
+      hclk_reset_step(0, 1'b0, 1'b1, 1'b0, value_a, value_b, age, "hclk reset in mid-traffic, read first");
+      hclk_reset_step(0, 1'b0, 1'b0, 1'b0, value_b, value_a, age, "hclk reset in mid-traffic, write first");
+
+      // Reset at each cycle of a read or write and after it
       for (int step = 0; step < 24; step++) begin
-        int          offset;
-        bit          is_read;
-        int          id;
-        int          first_id;
-        logic [31:0] old_value;
-        logic [31:0] new_value;
-        offset  = step / 2;
-        is_read = (step % 2) == 1;
-        old_value = (offset % 2 == 0) ? value_a : value_b;
-        new_value = (offset % 2 == 0) ? value_b : value_a;
-        wr(A_STEP_LIMIT, old_value);
-        if (is_read) id = ahb_push(1'b0, A_STEP_LIMIT, 3'd2, 32'h0, CHK_NONE, 32'h0, "read cut by an hclk reset");
-        else id = ahb_push(1'b1, A_STEP_LIMIT, 3'd2, new_value, CHK_NONE, 32'h0, "write cut by an hclk reset");
-        while (!op_taken[id] && !failed) @(posedge hclk);
-        hclk_cycles(offset);
-        #(hclk_period * 0.4);
-        hresetn = 1'b0;
-        hclk_cycles(5);
-        #(hclk_period * 0.4);
-        hresetn = 1'b1;
-
-        // The first access after the reset returns its own data
-        if (is_read) first_id = ahb_push(1'b0, A_AGE_LIMIT, 3'd2, 32'h0, CHK_OKAY, cfg_age_limit,
-                                         $sformatf("first read after an hclk reset at offset %0d of a read", offset));
-        else first_id = ahb_push(1'b0, A_CONFIG, 3'd2, 32'h0, CHK_OKAY, 32'(lanes),
-                                 $sformatf("first read after an hclk reset at offset %0d of a write", offset));
-        ahb_wait(first_id);
-
-        // All or nothing of the write, and nothing else
-        hclk_cycles(24);
-        begin
-          logic [31:0] value;
-          reg_read(A_STEP_LIMIT, value);
-          if (!is_read && value !== old_value && value !== new_value)
-            fail($sformatf("STEP_LIMIT reads %h after an hclk reset at offset %0d of a write of %h over %h",
-                           value, offset, new_value, old_value));
-          if (is_read && value !== old_value)
-            fail($sformatf("STEP_LIMIT reads %h after an hclk reset during a read", value));
-        end
-        rd_expect(A_AGE_LIMIT, cfg_age_limit, "AGE_LIMIT after an hclk reset");
-        rd_expect(A_CTRL, 32'h1, "CTRL after an hclk reset");
-        ahb_sync();
-      end
+        int  cut;
+        bit  cut_read;
+        bit  first_read;
+        cut        = step / 2 + 1;
+        cut_read   = step % 2 == 1;
+        first_read = ((step >> 1) ^ step) % 2 == 1;
+        hclk_reset_step(cut, cut_read, first_read, 1'b0, (cut % 2 == 0) ? value_a : value_b,
+                        (cut % 2 == 0) ? value_b : value_a, age,
+                        $sformatf("hclk reset %0d edges after the address phase of a %s, %s first", cut,
+                                  cut_read ? string'("read") : string'("write"),
+                                  first_read ? string'("read") : string'("write")));
+      end
+
+      // Acknowledge still high through the reset
+      hclk_reset_step(2, 1'b0, 1'b1, 1'b1, value_a, value_b, age, "hclk reset with the core acknowledge high, read first");
+      hclk_reset_step(2, 1'b0, 1'b0, 1'b1, value_b, value_a, age, "hclk reset with the core acknowledge high, write first");
 
+      master_release = 0;
+      wr(A_AGE_LIMIT, cfg_age_limit);
+      ahb_sync();
       feeding = 1'b0;
       while (!fed && !failed) @(posedge core_clk);
       end_checks(1'b0, "reset_hclk");
@@ -3044,7 +3242,10 @@
   always @(posedge core_clk) begin
     if (!core_rst_n) core_fall_edges++;
     else core_rise_edges++;
-    if (core_rst_n && core_rise_edges == 2) core_release_cycle = cycle;
+    if (core_rst_n && core_rise_edges == 2) begin
+      core_release_cycle = cycle;
+      core_release_time  = $realtime;
+    end
 
     if (judging || bench::core_in_reset_window()) begin
       if ($isunknown({job_ready, res_valid})) bench::fail("job_ready or res_valid unknown");
@@ -3137,20 +3338,34 @@
   // AHB-Lite master
   // --------------------------------------------------------------------------
 
+  // Fabric reset flop
+  always @(posedge hclk) hresetn <= fabric_rst_n;
+
   always @(posedge hclk) begin
     m_sync1 <= hresetn;
     m_rst_n <= m_sync1;
     if (!hresetn) h_fall_edges <= h_fall_edges + 1;
     else h_fall_edges <= 0;
+    if (hresetn && h_fall_edges > 0) h_rise_time = $realtime;
+  end
+
+  always @(posedge ahb_hreadyout) begin
+    if (stop_at_response) begin
+      core_clk_run = 1'b0;
+      stop_at_response = 1'b0;
+    end
   end
 
+  // A master on the fabric's request also judges the slave from the second
+  // edge at which hresetn is low, because the slave resets at the first.
   always @(posedge hclk) begin
-    if (master_release == 2 ? !hresetn : master_release == 1 ? !m_sync1 : !m_rst_n) begin
+    if (master_release == 3 ? !fabric_rst_n : master_release == 2 ? !hresetn :
+        master_release == 1 ? !m_sync1 : !m_rst_n) begin
       bench::ahb_abort_all();
       ahb_hsel   <= 1'b0;
       ahb_htrans <= 2'b00;
       ahb_hwrite <= 1'b0;
-      if (!hresetn && h_fall_edges >= 3 && judging) begin
+      if (!hresetn && h_fall_edges >= (master_release == 3 ? 1 : 3) && judging) begin
         if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
           bench::fail("ahb_hreadyout low or ahb_hresp high while the hclk domain is in reset");
       end
@@ -3163,6 +3378,7 @@
         if (dp_kind == K_XFER) begin
           if (!ahb_hreadyout) begin
             ahb_wait_cnt++;
+            op_waits[dp_id]++;
             if (ahb_wait_cnt > AHB_WAIT_MAX)
               bench::fail($sformatf("AHB transfer to %h waited over %0d hclk cycles", op_addr[dp_id], AHB_WAIT_MAX));
             if (ahb_err_first) bench::fail("ERROR response longer than two cycles");
@@ -3237,6 +3453,7 @@
       op_done[i]  = 1'b0;
       op_abort[i] = 1'b0;
       op_taken[i] = 1'b0;
+      op_waits[i] = 0;
       op_write[i] = 1'b0;
       op_addr[i]  = 16'h0;
       op_chk[i]   = CHK_NONE;
@@ -3266,7 +3483,7 @@
       // read from the old read data (make eco1-hclk-first)
       "hclk_first_cycle": begin
         bench::run_malformed();
-        bench::hclk_reset_during_errors(2, "ERR_COUNT after an hclk reset, first access in the first hclk cycle after hresetn rises");
+        bench::hclk_reset_during_errors(3, "ERR_COUNT after an hclk reset, first access in the first hclk cycle after hresetn rises");
       end
       // The backtracking case rides on the capture run, because the sign-off
       // takes twelve bench runs at most.
