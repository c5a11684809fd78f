--- a/rtl/merrick_sau.sv
+++ b/rtl/merrick_sau.sv
@@ -287,6 +287,7 @@
     .stream_clock        (stream_clock),
     .rst                 (rst),
     .rst_next            (rst_next),
+    .bank_rst            (bank_rst),
     .test_mode           (test_mode),
     .load_open           (load_open),
     .drain_open          (drain_open),
--- a/rtl/sau_regs.sv
+++ b/rtl/sau_regs.sv
@@ -96,6 +96,7 @@
 
   // core domain
   logic [3:0]  bank_init_seen;
+  logic [3:0]  bank_status_mask;
   logic [3:0]  bank_invalid_seen;
   logic [3:0]  bank_overflow_seen;
   logic [2:0]  init_settle;
@@ -225,12 +226,17 @@
     end
   end
 
-  // register bank status
+  // Register bank status, held clear until the bank reset has ended, since the banks show their
+  // values from before the core reset for two cycles after it reaches the top. The status is
+  // masked rather than reset, so that synthesis keeps the registers of release 1.0, which an
+  // ECO on a routed 1.0 top matches by name.
+  assign bank_status_mask = {4{~(rst | bank_rst)}};
+
   always_ff @(posedge clk) begin
-    bank_init_seen <= bank_init_done;
-    bank_busy_seen <= bank_busy;
-    bank_invalid_seen <= bank_err_invalid;
-    bank_overflow_seen <= bank_err_overflow;
+    bank_init_seen <= bank_init_done & bank_status_mask;
+    bank_busy_seen <= bank_busy & bank_status_mask;
+    bank_invalid_seen <= bank_err_invalid & bank_status_mask;
+    bank_overflow_seen <= bank_err_overflow & bank_status_mask;
   end
 
   // Wait a few cycles after the bank reset before trusting init_done, because
--- a/rtl/sau_stream_port.sv
+++ b/rtl/sau_stream_port.sv
@@ -5,6 +5,7 @@
   input  logic         stream_clock,
   input  logic         rst,
   input  logic         rst_next,
+  input  logic         bank_rst,
   input  logic         test_mode,
 
   // mode control
@@ -72,6 +73,7 @@
   logic [COUNT_BITS-1:0]       fifo_count;
   logic [COUNT_BITS-1:0]       fifo_count_next;
   logic                        returned;
+  logic                        drain_reset;
   logic                        sp_out_valid_next;
 
   // take load beats
@@ -153,22 +155,30 @@
   assign returned = &drain_data_valid;
   assign fifo_count_next = fifo_count + COUNT_BITS'(returned) - COUNT_BITS'(drain_delivered);
 
+  // A bank takes the core reset two cycles after this port and returns the rows that it read
+  // before until then. Such rows are neither counted, stored nor presented while either reset
+  // is asserted.
+  assign drain_reset = rst | bank_rst;
+
   // track occupancy and rotate the one-hot entry selects
   always_ff @(posedge clk) begin
     if (rst) begin
       reserved <= '0;
-      fifo_count <= '0;
-      fifo_write_select <= DEPTH'(1);
       fifo_read_select <= DEPTH'(1);
     end else begin
       reserved <= reserved_next;
+      if (drain_delivered) begin
+        fifo_read_select <= {fifo_read_select[DEPTH-2:0], fifo_read_select[DEPTH-1]};
+      end
+    end
+    if (drain_reset) begin
+      fifo_count <= '0;
+      fifo_write_select <= DEPTH'(1);
+    end else begin
       fifo_count <= fifo_count_next;
       if (returned) begin
         fifo_write_select <= {fifo_write_select[DEPTH-2:0], fifo_write_select[DEPTH-1]};
       end
-      if (drain_delivered) begin
-        fifo_read_select <= {fifo_read_select[DEPTH-2:0], fifo_read_select[DEPTH-1]};
-      end
     end
   end
 
@@ -179,7 +189,7 @@
 
     sau_clock_gate u_entry_gate (
       .clk         (stream_clock),
-      .enable      (returned & fifo_write_select[k]),
+      .enable      (returned & fifo_write_select[k] & ~drain_reset),
       .test_enable (test_mode),
       .gated_clock (entry_clock)
     );
@@ -194,7 +204,7 @@
   // Present a beat only once it is known whether it is the last of the pass: either
   // the reads have stopped or a later row has been read. A presented beat and its
   // last flag then stay unchanged until the sink takes them.
-  assign sp_out_valid_next = ~rst_next & (fifo_count_next != '0) & (drain_stopped_next | (reserved_next > COUNT_BITS'(1)));
+  assign sp_out_valid_next = ~rst_next & ~drain_reset & (fifo_count_next != '0) & (drain_stopped_next | (reserved_next > COUNT_BITS'(1)));
 
   always_ff @(posedge clk) begin
     sp_out_valid <= sp_out_valid_next;
--- a/rtl/sau_xbar.sv
+++ b/rtl/sau_xbar.sv
@@ -124,7 +124,7 @@
   // Hold the counters full until every bank has finished its fill, so that a credit
   // return left over from before the reset is never counted.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | bank_rst) begin
       returned <= 4'b0000;
     end else begin
       returned <= credit_return;
