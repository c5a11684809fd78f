--- a/tb/merrick_sau_tb.sv
+++ b/tb/merrick_sau_tb.sv
@@ -227,6 +227,7 @@
 
   // reset tracking
   int core_low_run = 0;
+  longint core_fall_edge = -100000;
   longint core_release_edge = -100000;
   bit core_reset_seen = 1'b0;
   bit core_stop_noted = 1'b0;
@@ -311,6 +312,9 @@
   logic [255:0] prev_out_data = '0;
   logic [63:0] drained [WORDS];
   logic [3:0] core_low_history = 4'b1111;
+  int stale_presented = 0;
+  int stale_taken = 0;
+  longint stale_first_edge = -1;
 
   // planned image, one addition per word
   logic [63:0] plan_sum [WORDS];
@@ -668,7 +672,7 @@
   endfunction
 
   // Return CTRL to its reset value from edge 5, when the logic is in reset. An AXI write taken at
-  // edges 1 to 4 acts before that.
+  // edges 1 to 4 acts before that. A reset of two or three edges has rst_n high again by edge 5.
   function automatic void reset_core_model();
     for (int w = 0; w < WORDS; w++) image[w] = 64'h0;
     exp_err = 4'b0000;
@@ -682,13 +686,13 @@
     drain_done_known = 1'b1;
     drain_active = 1'b0;
     drain_entries.delete();
-    if (core_low_run >= 5 && (ctrl_mode != ACCUMULATE || ctrl_cod || ctrl_format != 2'b00)) begin
+    if (core_reset_edge() >= 5 && (ctrl_mode != ACCUMULATE || ctrl_cod || ctrl_format != 2'b00)) begin
       ctrl_mode = ACCUMULATE;
       ctrl_cod = 1'b0;
       set_formats(2'b00);
       log_mode();
     end
-    if (core_low_run >= 5) close_port_tx = -1;
+    if (core_reset_edge() >= 5) close_port_tx = -1;
     lanes_ok = 1'b1;
     load_ok = 1'b0;
   endfunction
@@ -715,24 +719,33 @@
     return s_rst_n && (cycle < core_release_edge + FILL_CYCLES);
   endfunction
 
-  // Treat handshakes after the first low sample as lost to the reset
+  // Number the edges of the last core reset, the first that sampled rst_n low being edge 1
+  function automatic longint core_reset_edge();
+    return cycle - core_fall_edge + 1;
+  endfunction
+
+  // Treat handshakes after the first low sample as lost to the reset, up to edge 4 also when rst_n has
+  // risen again
   function automatic bit core_in_reset();
-    return !s_rst_n && core_low_before > 0;
+    return (!s_rst_n && core_low_before > 0) || (core_reset_edge() >= 2 && core_reset_edge() <= 4);
   endfunction
 
-  // Edges are counted from the first at which rst_n is sampled low
+  // Edges are counted from the first at which rst_n is sampled low. Every port stays closed from edge 5
+  // to the end of the fill, however short the reset.
   function automatic void check_core_outputs();
     bit stopped;
+    longint edge_number;
     stopped = lane_ready == 2'b00 && !s_in_ready && !s_out_valid;
+    edge_number = core_reset_edge();
     assert (!(core_reset_seen && $isunknown({lane_ready, sp_in_ready, sp_out_valid, sp_out_last})))
     else fail("core control output unknown after reset");
-    assert (!(core_low_run >= 5 && !stopped))
+    assert (!(edge_number >= 5 && (!s_rst_n || core_filling()) && !stopped))
     else fail($sformatf("port still open at edge %0d after rst_n fell (upd ready %b, sp_in_ready %b, sp_out_valid %b)",
-                        core_low_run, lane_ready, s_in_ready, s_out_valid));
-    if (core_low_run == 1) core_stop_noted = 1'b0;
-    if (core_low_run >= 1 && stopped && !core_stop_noted) begin
+                        edge_number, lane_ready, s_in_ready, s_out_valid));
+    if (edge_number == 1) core_stop_noted = 1'b0;
+    if (edge_number >= 1 && edge_number <= 5 && stopped && !core_stop_noted) begin
       core_stop_noted = 1'b1;
-      if (core_low_run > 1 && core_reset_seen) note($sformatf("  core reset: every core port closed from edge %0d after rst_n fell", core_low_run));
+      if (edge_number > 1 && core_reset_seen) note($sformatf("  core reset: every core port closed from edge %0d after rst_n fell", edge_number));
     end
   endfunction
 
@@ -829,6 +842,9 @@
     // pass start
     if (!drain_active) begin
       if (drain_entries.size() == 0) begin
+        stale_presented++;
+        if (s_out_ready) stale_taken++;
+        if (stale_first_edge < 0) stale_first_edge = cycle;
         if (s_out_ready) fail("sp_out delivered a beat outside any drain pass (stale beat)");
         else fail("sp_out presented a beat outside any drain pass (stale beat)");
         return;
@@ -1265,6 +1281,7 @@
     core_low_before = core_low_run;
     if (!s_rst_n) begin
       core_low_run++;
+      if (core_low_run == 1) core_fall_edge = cycle;
     end else begin
       if (core_low_run > 0) core_release_edge = cycle;
       core_low_run = 0;
@@ -1307,6 +1324,8 @@
     if (!s_rst_n) begin
       if (core_low_run == 1 && log_on) $display("LOG RESET %0d core", cycle);
       reset_core_model();
+    end else if (core_reset_edge() == 5) begin
+      reset_core_model();
     end
     core_low_history = {core_low_history[2:0], !s_rst_n};
 
@@ -2571,6 +2590,134 @@
     check_registers();
   endtask
 
+  task automatic poll_init_done();
+    logic [31:0] value;
+    longint start;
+    start = cycle;
+    do begin
+      tick(8);
+      reg_read(REG_STATUS, value);
+      if (cycle - start > 600) timeout("STATUS.INIT_DONE after the core reset");
+    end while (!value[5] && stall_reason == "");
+  endtask
+
+  // Cut a DRAIN pass with a core reset of exactly two or three edges, then check that the old pass
+  // stays dead and that the next LOAD, ACCUMULATE and DRAIN behave as after any other reset
+  task automatic short_reset_in_drain(int edges, bit stall);
+    logic [255:0] beat;
+    logic [31:0] value;
+    longint start;
+    int target;
+    int cut_beat;
+    int lead;
+    int ready_edge;
+    int wrong;
+    int first_wrong;
+    bit good;
+    string what;
+    what = $sformatf("%0d-edge core reset, sink %s", edges, stall ? string'("stalled") : string'("ready"));
+    wrong = 0;
+
+    // load 0x1000 + w, then drain to row 20 or later
+    for (int w = 0; w < WORDS; w++) plan_sum[w] = 64'h1000 + 64'(w);
+    load_plan();
+    target = rand_range(RS_TEST, 20, 200);
+    sink_mode = SINK_ALWAYS;
+    set_mode(DRAIN, 1'b0);
+    start = cycle;
+    while (!(drain_active && drain_delivered >= target) && stall_reason == "") begin
+      @(negedge clk);
+      if (cycle - start > 2000) timeout("drain progress");
+    end
+    cut_beat = drain_delivered;
+
+    // Drive rst_n low at exactly the given number of core edges. The stalled sink is not ready from a
+    // few edges before edge 1, takes beats at edges 3 and 4, where the port may still deliver, and is
+    // not ready again from edge 5 on, so that a later beat stays presented.
+    stale_presented = 0;
+    stale_taken = 0;
+    stale_first_edge = -1;
+    lead = stall ? rand_range(RS_TEST, 2, 20) : 0;
+    ready_edge = rand_range(RS_TEST, 8, 20);
+    if (stall) note($sformatf("  %s: rst_n low at edges 1 to %0d after %0d beats, sink not ready from %0d edges before edge 1, ready at edges 3 and 4, not ready at edges 5 to %0d",
+                              what, edges, cut_beat, lead, ready_edge - 1));
+    else note($sformatf("  %s: rst_n low at edges 1 to %0d after %0d beats", what, edges, cut_beat));
+    for (int upcoming = -lead; upcoming < ready_edge; upcoming++) begin
+      @(negedge clk);
+      if (stall && upcoming == -lead) sink_mode = SINK_STALL;
+      if (stall && upcoming == 2) sink_mode = SINK_ALWAYS;
+      if (stall && upcoming == 4) sink_mode = SINK_STALL;
+      if (upcoming == 1 || upcoming == edges + 1) begin
+        #(period_ns * 0.2);
+        rst_n = upcoming != 1;
+      end
+    end
+    sink_mode = SINK_ALWAYS;
+    if (core_release_edge - core_fall_edge != edges)
+      fail($sformatf("bench rule: rst_n sampled low at %0d core edges, expected %0d", core_release_edge - core_fall_edge, edges));
+    poll_init_done();
+    reg_read(REG_CTRL, value);
+    note($sformatf("  INIT_DONE read %0d cycles after the reset ended, CTRL %08h", cycle - core_release_edge, value));
+
+    // the next mode change must complete
+    set_mode(LOAD, 1'b0);
+    start = cycle;
+    do begin
+      tick(4);
+      reg_read(REG_STATUS, value);
+    end while ((value[4] || value[1:0] != LOAD) && cycle - start < 400);
+    good = !value[4] && value[1:0] == LOAD;
+    if (!good)
+      fail($sformatf("%s: mode change to LOAD not done %0d cycles after the write (STATUS %08h, sp_in_ready %b)", what,
+                     cycle - start, value, sp_in_ready));
+
+    // load 0x2000 + w, return to ACCUMULATE and drain every word
+    if (good) begin
+      for (int k = 0; k < BEATS; k++) begin
+        for (int b = 0; b < 4; b++) beat[64 * b +: 64] = 64'h2000 + 64'(4 * k + b);
+        load_queue.push_back(beat);
+      end
+      load_pct = 100;
+      start = cycle;
+      while (load_beat < BEATS && cycle - start < 4 * BEATS + 400) @(negedge clk);
+      good = load_beat == BEATS;
+      if (!good) fail($sformatf("%s: LOAD pass took %0d of 256 beats", what, load_beat));
+    end
+    if (good) begin
+      tick(8);
+      set_mode(ACCUMULATE, 1'b0);
+      drain_pass(1'b0, SINK_ALWAYS, 100, "0x2000 + w after the reset");
+      first_wrong = -1;
+      for (int w = 0; w < WORDS; w++) begin
+        if (drained[w] !== 64'h2000 + 64'(w)) begin
+          wrong++;
+          if (first_wrong < 0) first_wrong = w;
+        end
+      end
+      if (wrong > 0)
+        fail($sformatf("%s: %0d of 1,024 drained words differ from 0x2000 + w, word %0d reads %016h", what, wrong, first_wrong,
+                       drained[first_wrong]));
+      check_registers();
+    end
+
+    // no beat of the cut pass from edge 5 on
+    if (stale_presented > 0)
+      fail($sformatf("%s: sp_out_valid high at %0d edges from edge 5 to the next DRAIN pass, the first at edge %0d, %0d beats taken",
+                     what, stale_presented, stale_first_edge - core_fall_edge + 1, stale_taken));
+    else if (good && wrong == 0)
+      note($sformatf("  sp_out_valid low from edge 5 to the next DRAIN pass (%0d cycles), 1,024 words read back as loaded",
+                     drain_start_edge - core_fall_edge - 4));
+
+    // Take a reset of ten edges after a failure, so that the remaining cases start clean
+    if (!good) begin
+      assert_reset(1'b1);
+      tick(9);
+      release_reset(1'b1);
+      drop_load();
+      poll_init_done();
+    end
+  endtask
+
   task automatic test_resets();
     logic [31:0] value;
     int id;
@@ -2784,6 +2931,11 @@
       if (mismatches != mismatches_seen) fail($sformatf("%0d of 1,024 words not +0.0 after the fill that follows the core reset", mismatches - mismatches_seen));
       check_counts();
     end
+
+    // core resets of two and three edges, the shortest allowed
+    note("resets: core reset of exactly two and exactly three core edges in a DRAIN pass, sink ready and stalled");
+    for (int stall = 1; stall >= 0; stall--)
+      for (int edges = 2; edges <= 3; edges++) short_reset_in_drain(edges, 1'(stall));
     final_drain("resets");
   endtask
 
