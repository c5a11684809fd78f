--- a/tb/merrick_sau_tb.sv
+++ b/tb/merrick_sau_tb.sv
@@ -930,13 +930,14 @@ module merrick_sau_tb;
       set_bits |= ERR_BAD_ADDRESS;
       return;
     end
-    if (offset == 1) begin
+    // A reserved mode in byte lane 0 drops the whole write. Without strobe 0 the mode bits are not written.
+    if (offset == 1 && strb[0] && data[1:0] == 2'd3) begin
+      set_bits |= ERR_BAD_MODE;
+    end else if (offset == 1) begin
       if (strb[1] && final_rev) set_formats(data[9:8]);
       if (strb[0]) begin
         ctrl_cod = data[4];
-        if (data[1:0] == 2'd3) begin
-          set_bits |= ERR_BAD_MODE;
-        end else if (data[1:0] != ctrl_mode) begin
+        if (data[1:0] != ctrl_mode) begin
           old_mode = ctrl_mode;
           ctrl_mode = data[1:0];
           leave_mode(old_mode);
@@ -1583,10 +1584,13 @@ module merrick_sau_tb;
     logic [31:0] id;
     reg_read(REG_ID, id);
     if (id[31:16] != 16'h5341) fail($sformatf("ID[31:16] %04h, expected 5341", id[31:16]));
-    if (id[15:8] != 8'h01 && id[15:8] != 8'h02) fail($sformatf("ID revision %02h is neither 01 nor 02", id[15:8]));
+    if (id[15:8] != 8'h11 && id[15:8] != 8'h12) fail($sformatf("ID revision %02h is neither 11 nor 12 (ECO 1, base or final)", id[15:8]));
+`ifdef SAU_REV_FINAL
+    if (id[11:8] != 4'h2) fail($sformatf("ID revision %02h in a final revision build, expected 12", id[15:8]));
+`endif
     if (id[7:0] < 2 || id[7:0] > 6) fail($sformatf("ID buffer entries %0d outside 2 to 6", id[7:0]));
-    final_rev = id[15:8] == 8'h02;
-    note($sformatf("  ID %08h: revision %0d, %0d buffer entries per bank", id, id[15:8], id[7:0]));
+    final_rev = id[11:8] == 4'h2;
+    note($sformatf("  ID %08h: ECO level %0d, revision %0d, %0d buffer entries per bank", id, id[15:12], id[11:8], id[7:0]));
   endtask
 
   task automatic do_power_on(bit late_phase);
@@ -3338,7 +3342,7 @@ module merrick_sau_tb;
     tick(10);
     check_registers();
 
-    note("axi: MODE = 3 sets BAD_MODE, keeps MODE and writes the other fields");
+    note("axi: MODE = 3 sets BAD_MODE and leaves every CTRL field as it was");
     run_accesses('{
       {1'b1, REG_CTRL, 32'h0000_0013, 4'hF},
       {1'b0, REG_CTRL, 32'h0, 4'h0}});
@@ -4057,6 +4061,314 @@ module merrick_sau_tb;
     final_drain("formats");
   endtask
 
+  // reserved mode
+
+  // Write CTRL with MODE = 3 and the other bits of toggle flipped, then compare CTRL and BAD_MODE with
+  // values worked out here. With strobe 0 set the write is reserved and changes no field. Without it only
+  // byte lane 1 is written, and only in the final revision.
+  task automatic mode3_write(logic [31:0] toggle, logic [3:0] strb, string what);
+    logic [31:0] previous;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [31:0] value;
+    int id;
+    previous = {22'h0, ctrl_format, 3'b000, ctrl_cod, 2'b00, ctrl_mode};
+    clear_errors();
+    data = {previous[31:2] ^ toggle[31:2], 2'd3};
+    expected = previous;
+    if (!strb[0] && strb[1] && final_rev) expected[9:8] = data[9:8];
+    id = tx_new(1'b1, REG_CTRL, data, strb);
+    tx_wait(id);
+    reg_read(REG_ERROR, value);
+    if (value[2] != strb[0])
+      fail($sformatf("%s: BAD_MODE %0d after a write of %08h with strobes %04b, expected %0d", what, value[2], data, strb, strb[0]));
+    reg_read(REG_CTRL, value);
+    if (value != expected) begin
+      fail($sformatf("%s: CTRL reads %08h after a write of %08h with strobes %04b over %08h, expected %08h", what, value, data, strb, previous, expected));
+
+      // Write the expected value, so that the next case starts in step with the model
+      reg_write(REG_CTRL, expected);
+    end
+  endtask
+
+  // Each lane has two banks of its own, so that both lanes can take an update in every cycle
+  function automatic logic [9:0] trial_word(int first_row, int lane, int i);
+    return 10'(4 * (first_row + i / 2) + 2 * lane + i % 2);
+  endfunction
+
+  function automatic int drained_format(logic [9:0] word);
+    if (drained[word] === TWO) return 0;
+    if (drained[word] === ONE_PLUS_ONE_PACKED) return 1;
+    return -1;
+  endfunction
+
+  // Stream one update per cycle on both lanes while MODE = 3 is written with the format bits and
+  // CLEAR_ON_DRAIN flipped. With follow set, a good CTRL write that flips them is offered right behind
+  // it, and only updates after the good write's edge take the new formats. Every word holds 1.0 and takes
+  // one update of 1.0, so its drained sum shows the format of that update.
+  task automatic reserved_edge_trial(logic [1:0] formats, bit follow, int first_row, output longint gap);
+    int tags [2][24];
+    int bad_id;
+    int good_id;
+    int wrong;
+    int first_wrong;
+    int first_wanted;
+    int between;
+    int got;
+    int wanted;
+    bit at_edge;
+    longint bad_edge;
+    longint good_edge;
+    longint offset;
+    longint start;
+    logic [9:0] word;
+    logic [31:0] value;
+    string text;
+    lanes_quiet();
+    write_formats(formats);
+    lanes_queue(100, 100);
+
+    // preset the words to 1.0, which +0.0 plus 1.0 gives in both formats
+    for (int l = 0; l < 2; l++)
+      for (int i = 0; i < 24; i++) push_update(l, trial_word(first_row, l, i), ONE, 0, 0);
+    wait_lanes_idle();
+
+    // write once both lanes stream
+    for (int l = 0; l < 2; l++) begin
+      for (int i = 0; i < 24; i++) begin
+        tags[l][i] = new_tag();
+        push_update(l, trial_word(first_row, l, i), ONE, tags[l][i], 0);
+      end
+    end
+    start = cycle;
+    while ((tag_edge[tags[0][5]] < 0 || tag_edge[tags[1][5]] < 0) && stall_reason == "") begin
+      @(negedge clk);
+      if (cycle - start > 400) timeout("the start of an update burst");
+    end
+    axi_write_pipeline = follow;
+    bad_id = tx_new(1'b1, REG_CTRL, {22'h0, ~formats, 3'b000, !ctrl_cod, 2'b00, 2'd3}, 4'hF);
+    if (follow) good_id = tx_new(1'b1, REG_CTRL, {22'h0, ~formats, 3'b000, !ctrl_cod, 2'b00, ACCUMULATE}, 4'hF);
+    tx_wait(bad_id);
+    if (follow) tx_wait(good_id);
+    axi_write_pipeline = 1'b0;
+    bad_edge = tx_accept_edge[bad_id];
+    good_edge = follow ? tx_accept_edge[good_id] : FOREVER;
+    gap = follow ? good_edge - bad_edge : 0;
+    if (follow && tx_issue_edge[good_id] != bad_edge) fail("the good CTRL write was not offered in the AXI cycle after the reserved write");
+
+    // read CTRL back, compared with the model
+    reg_read(REG_CTRL, value);
+    wait_lanes_idle();
+    drain_pass(1'b1, SINK_ALWAYS, 100, $sformatf("after the trial with formats %02b", formats));
+
+    // read each update's format from its drained sum
+    if (follow) note($sformatf("  formats %02b: reserved write at edge %0d, good write offered from the next AXI edge and taken %0d cycles later",
+                               formats, bad_edge, good_edge - bad_edge));
+    else note($sformatf("  formats %02b: reserved write at edge %0d", formats, bad_edge));
+    for (int l = 0; l < 2; l++) begin
+      wrong = 0;
+      first_wrong = 0;
+      between = 0;
+      at_edge = 1'b0;
+      text = "";
+      for (int i = 0; i < 24; i++) begin
+        word = trial_word(first_row, l, i);
+        offset = tag_edge[tags[l][i]] - bad_edge;
+        got = drained_format(word);
+        wanted = final_rev ? int'(formats[l]) : 0;
+        if (final_rev && tag_edge[tags[l][i]] > good_edge) wanted = !formats[l];
+        if (offset == 0) at_edge = 1'b1;
+        if (offset > 0 && tag_edge[tags[l][i]] <= good_edge) between++;
+        if (offset >= -1 && offset <= gap + 3) text = {text, $sformatf(" %s%0d %s", offset > 0 ? string'("+") : string'(""), offset, format_name(got))};
+        if (got != wanted && wrong == 0) begin
+          first_wrong = i;
+          first_wanted = wanted;
+        end
+        if (got != wanted) wrong++;
+      end
+      note($sformatf("    lane %0d:%s", l, text));
+      if (wrong > 0)
+        fail($sformatf("formats %02b, lane %0d: %0d of 24 updates took the wrong format, the first at edge offset %0d (word %0d, %016h, expected %s)",
+                       formats, l, wrong, tag_edge[tags[l][first_wrong]] - bad_edge, trial_word(first_row, l, first_wrong),
+                       drained[trial_word(first_row, l, first_wrong)], format_name(first_wanted)));
+      if (!at_edge) fail($sformatf("formats %02b, lane %0d: no update accepted at the edge of the reserved write", formats, l));
+      if (follow && between == 0) fail($sformatf("formats %02b, lane %0d: no update accepted between the reserved and the good write", formats, l));
+    end
+  endtask
+
+  // Offer two good CTRL writes back to back, for the spacing that the unit gives any pair
+  task automatic good_pair_gap(output longint gap);
+    int first_id;
+    int second_id;
+    axi_write_pipeline = 1'b1;
+    first_id = tx_new(1'b1, REG_CTRL, {22'h0, ctrl_format, 3'b000, ctrl_cod, 2'b00, ctrl_mode}, 4'hF);
+    second_id = tx_new(1'b1, REG_CTRL, {22'h0, ctrl_format, 3'b000, ctrl_cod, 2'b00, ctrl_mode}, 4'hF);
+    tx_wait(first_id);
+    tx_wait(second_id);
+    axi_write_pipeline = 1'b0;
+    gap = tx_accept_edge[second_id] - tx_accept_edge[first_id];
+  endtask
+
+  // Offer a write of DRAIN with CLEAR_ON_DRAIN right behind a reserved write that clears CLEAR_ON_DRAIN.
+  // The pass must clear the words that it delivers.
+  task automatic reserved_then_drain();
+    int bad_id;
+    int good_id;
+    int full;
+    longint start;
+    set_mode(ACCUMULATE, 1'b1);
+    lanes_random(IDX_UNIFORM, VAL_MIXED, 80, 80);
+    tick(200);
+    lanes_quiet();
+    wait_lanes_idle();
+    full = drain_passes_full;
+    sink_mode = SINK_ALWAYS;
+    axi_write_pipeline = 1'b1;
+    bad_id = tx_new(1'b1, REG_CTRL, {22'h0, ~ctrl_format, 3'b000, 1'b0, 2'b00, 2'd3}, 4'hF);
+    good_id = tx_new(1'b1, REG_CTRL, {22'h0, ctrl_format, 3'b000, 1'b1, 2'b00, DRAIN}, 4'hF);
+    tx_wait(bad_id);
+    tx_wait(good_id);
+    axi_write_pipeline = 1'b0;
+    start = cycle;
+    while (drain_passes_full == full && stall_reason == "") begin
+      @(negedge clk);
+      if (cycle - start > 2000) timeout("the drain pass after the reserved write");
+    end
+    note($sformatf("  DRAIN with clear taken %0d cycles after the reserved write, 256 beats", tx_accept_edge[good_id] - tx_accept_edge[bad_id]));
+    tick(4);
+    check_status();
+    set_mode(ACCUMULATE, 1'b0);
+    drain_pass(1'b0, SINK_RANDOM, 80, "every word cleared by the pass");
+  endtask
+
+  // Write MODE = 3 over a CTRL value away from its reset value, then take one reset alone before the
+  // next access. The core reset clears the error flags, and the AXI reset keeps them.
+  task automatic reserved_reset_trial(bit core, logic [31:0] start_value, int delay);
+    logic [31:0] value;
+    longint start;
+    int id;
+    string what;
+    what = core ? "core reset" : "AXI reset";
+    reg_write(REG_CTRL, start_value);
+    clear_errors();
+    id = tx_new(1'b1, REG_CTRL, {~start_value[31:2], 2'd3}, 4'hF);
+    tx_wait(id);
+    tick(delay);
+    assert_reset(core);
+    tick(rand_range(RS_TEST, 6, 20));
+    release_reset(core);
+
+    // CTRL and ERROR are the first accesses after the release
+    reg_read(REG_CTRL, value);
+    if (value != 32'h0) fail($sformatf("%s after a reserved write over %08h: CTRL reads %08h, expected 0", what, start_value, value));
+    reg_read(REG_ERROR, value);
+    if (value[2] != !core)
+      fail($sformatf("%s after a reserved write: BAD_MODE %0d, expected %0d", what, value[2], !core));
+    note($sformatf("  %s %0d cycles after a reserved write over %08h: CTRL 00000000, ERROR %04b", what, delay, start_value, value[3:0]));
+
+    // wait for the fill, then run updates in the reset formats
+    if (core) begin
+      start = cycle;
+      do begin
+        tick(8);
+        reg_read(REG_STATUS, value);
+        if (cycle - start > 600) timeout("STATUS.INIT_DONE after the core reset");
+      end while (!value[5] && stall_reason == "");
+    end
+    lanes_random(IDX_UNIFORM, VAL_MIXED, 80, 80);
+    tick(100);
+    lanes_quiet();
+    wait_lanes_idle();
+    check_registers();
+    clear_errors();
+  endtask
+
+  // Run random traffic, lane 0 packed and lane 1 binary64 at first, with CTRL writes of MODE = 3 in
+  // between. Every third write leaves out strobe 0, so it writes the format bits in the final revision.
+  task automatic reserved_live_round();
+    logic [31:0] data;
+    logic [3:0] strb;
+    int id;
+    int reserved;
+    int ordinary;
+    lanes_quiet();
+    write_formats(2'b01);
+    lanes_random(IDX_UNIFORM, VAL_MIXED, 90, 90);
+    reserved = 0;
+    ordinary = 0;
+    for (int i = 0; i < 12; i++) begin
+      lane_val_kind[0] = ctrl_format[0] ? VAL_PACKED : VAL_MIXED;
+      lane_val_kind[1] = ctrl_format[1] ? VAL_PACKED : VAL_MIXED;
+      tick(rand_range(RS_TEST, 40, 160));
+      data = {30'(rand64(RS_TEST)), 2'd3};
+      if (i % 3 == 2) begin
+        strb = 4'(rand64(RS_TEST)) & 4'hE | 4'h2;
+        ordinary++;
+      end else begin
+        strb = 4'(rand64(RS_TEST)) | 4'h1;
+        reserved++;
+      end
+      id = tx_new(1'b1, REG_CTRL, data, strb);
+      tx_wait(id);
+    end
+    lanes_quiet();
+    note($sformatf("  %0d reserved writes and %0d writes without strobe 0, formats now %02b, %0d updates", reserved, ordinary, ctrl_format,
+                   exp_count[0] + exp_count[1]));
+    reg_read(REG_CTRL, data);
+    wait_lanes_idle();
+    check_registers();
+    clear_errors();
+  endtask
+
+  task automatic test_reserved();
+    logic [31:0] start_values [7];
+    logic [3:0] strobes [9];
+    longint pair_gap;
+    longint gap;
+    power_on(1'b0);
+    note($sformatf("reserved: %s revision", final_rev ? string'("final") : string'("base")));
+
+    note("reserved: MODE = 3 with CLEAR_ON_DRAIN and both format bits set, over the reset value");
+    mode3_write(32'h0000_0310, 4'hF, "0x313 over reset");
+    mode3_write(32'h0000_0310, 4'h3, "0x313 over reset, byte lanes 0 and 1");
+
+    note("reserved: MODE = 3 with each kind of strobe, every other bit flipped, from each mode");
+    start_values = '{32'h0000_0000, 32'h0000_0310, 32'h0000_0100, 32'h0000_0210, 32'h0000_0111, 32'h0000_0202, 32'h0000_0312};
+    strobes = '{4'hF, 4'h1, 4'h3, 4'h5, 4'h9, 4'hD, 4'h2, 4'hE, 4'h0};
+    foreach (start_values[s]) begin
+      reg_write(REG_CTRL, start_values[s]);
+      foreach (strobes[k]) mode3_write(32'hFFFF_FFFC, strobes[k], $sformatf("%s, CTRL %08h", mode_name(start_values[s][1:0]), start_values[s]));
+    end
+    set_mode(ACCUMULATE, 1'b0);
+    note($sformatf("  %0d writes checked", 2 + $size(start_values) * $size(strobes)));
+    check_registers();
+    clear_errors();
+
+    note("reserved: a reserved write at the edge of an update, both lanes streaming, one lane packed");
+    reserved_edge_trial(2'b01, 1'b0, 0, gap);
+    reserved_edge_trial(2'b10, 1'b0, 12, gap);
+    reserved_edge_trial(2'b11, 1'b0, 24, gap);
+    reserved_edge_trial(2'b00, 1'b0, 36, gap);
+
+    note("reserved: a good CTRL write offered in the next AXI cycle after a reserved write");
+    good_pair_gap(pair_gap);
+    note($sformatf("  two good writes offered back to back are taken %0d cycles apart", pair_gap));
+    for (int t = 0; t < 2; t++) begin
+      reserved_edge_trial(t == 0 ? 2'b01 : 2'b10, 1'b1, 48 + 12 * t, gap);
+      if (gap > pair_gap) fail($sformatf("good write taken %0d cycles after a reserved write, %0d after a good one", gap, pair_gap));
+    end
+    reserved_then_drain();
+
+    note("reserved: core reset alone between a reserved write and the next access");
+    for (int k = 0; k < 4; k++) reserved_reset_trial(1'b1, k % 2 == 0 ? 32'h0000_0310 : 32'h0000_0311, k);
+    note("reserved: AXI reset alone between a reserved write and the next access");
+    for (int k = 0; k < 4; k++) reserved_reset_trial(1'b0, k % 2 == 0 ? 32'h0000_0310 : 32'h0000_0311, k);
+
+    note("reserved: random traffic with CTRL writes of MODE = 3");
+    reserved_live_round();
+    final_drain("reserved");
+  endtask
+
   task automatic random_accumulate();
     int ended;
     int length;
@@ -4237,7 +4549,7 @@ module merrick_sau_tb;
       "workload", "peak": watchdog_cycles = 30000;
       default: watchdog_cycles = 300000;
     endcase
-    test_known = test_name inside {"workload", "peak", "drain", "order", "hotword", "modes", "resets", "fp", "axi", "random", "formats"};
+    test_known = test_name inside {"workload", "peak", "drain", "order", "hotword", "modes", "resets", "fp", "axi", "random", "formats", "reserved"};
     note($sformatf("run %s, seed %0d, clock period %.3f ns", test_name, seed, period_ns));
   end
 
@@ -4330,6 +4642,14 @@ module merrick_sau_tb;
     end
   end
 
+  initial begin
+    @(negedge clk);
+    if (test_name == "reserved") begin
+      test_reserved();
+      test_done = 1'b1;
+    end
+  end
+
   // End the run: test finished, hang, watchdog or unknown test
   initial begin
     @(negedge clk);
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -10,3 +10,4 @@
 +test=random +seed=10
 +test=random +seed=11
 +test=formats +seed=12
++test=reserved +seed=13
--- a/tb/unit/merrick_sau_smoke_tb.sv
+++ b/tb/unit/merrick_sau_smoke_tb.sv
@@ -311,7 +311,7 @@ module merrick_sau_smoke_tb;
 
     // identify and wait for the fill
     read_register(12'h000, value);
-    check(value == {sau_pkg::ID_CODE, sau_pkg::REVISION, 8'(sau_pkg::CB_ENTRIES)}, $sformatf("ID reads %h", value));
+    check(value == {sau_pkg::ID_CODE, (sau_pkg::REV_FINAL ? 8'h12 : 8'h11), 8'(sau_pkg::CB_ENTRIES)}, $sformatf("ID reads %h", value));
     do read_register(12'h008, value); while (!value[5]);
     $display("cycle %0d: init done, status %h", cycle, value);
     check(value[1:0] == 2'd0 && !value[4], "port mode after init is not ACCUMULATE");
@@ -415,7 +415,7 @@ module merrick_sau_smoke_tb;
     axi_write(12'h004, 32'h0000_0013, 4'h1, response);
     check(response == 2'b00, "reserved mode write answered an error");
     read_register(12'h004, value);
-    check(value == 32'h0000_0012, $sformatf("CTRL after reserved mode reads %h", value));
+    check(value == 32'h0000_0002, $sformatf("CTRL after reserved mode reads %h", value));
     axi_read(12'h100, value, response);
     check(response == 2'b10 && value == 32'd0, "read above the map");
     axi_write(12'h200, 32'hFFFF_FFFF, 4'hF, response);
