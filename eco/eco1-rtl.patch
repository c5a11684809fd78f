--- a/rtl/sau_regs.sv
+++ b/rtl/sau_regs.sv
@@ -73,6 +73,9 @@
   localparam logic [2:0] REG_LOAD_COUNT = 3'd6;
   localparam logic [2:0] REG_DRAIN_COUNT = 3'd7;
 
+  // ECO 1 reads 1 in the high half of the revision field
+  localparam logic [7:0] ID_REVISION = {4'd1, REVISION[3:0]};
+
   // AXI domain
   logic        axi_blocked;
   logic        write_ready;
@@ -84,6 +87,7 @@
   logic [2:0]  write_register;
   logic [2:0]  read_register;
   logic        ctrl_write;
+  logic        reserved_mode_write;
   logic [1:0]  ctrl_mode;
   logic [3:0]  error_clear_request;
   logic        bad_mode_request;
@@ -124,6 +128,7 @@
   assign write_register = s_axi_awaddr[4:2];
   assign read_register = s_axi_araddr[4:2];
   assign ctrl_write = write_fire & write_mapped & (write_register == REG_CTRL);
+  assign reserved_mode_write = ctrl_write & s_axi_wstrb[0] & (s_axi_wdata[1:0] == 2'd3);
 
   // Raise the write ready for one cycle once address and data are both present,
   // so that both channels hand over on the same edge.
@@ -152,11 +157,11 @@
       clear_on_drain <= 1'b0;
       format0 <= 1'b0;
       format1 <= 1'b0;
-    end else if (ctrl_write) begin
+    end else if (ctrl_write & ~reserved_mode_write) begin
+      // A write with the reserved mode changes no field, so that it cannot flip a lane's
+      // format under traffic while the mode stays.
       if (s_axi_wstrb[0]) begin
-        if (s_axi_wdata[1:0] != 2'd3) begin
-          ctrl_mode <= s_axi_wdata[1:0];
-        end
+        ctrl_mode <= s_axi_wdata[1:0];
         clear_on_drain <= s_axi_wdata[4];
       end
       if (s_axi_wstrb[1] & REV_FINAL) begin
@@ -174,7 +179,7 @@
       bad_address_request <= 1'b0;
     end else begin
       error_clear_request <= (write_fire & write_mapped & (write_register == REG_ERROR) & s_axi_wstrb[0]) ? s_axi_wdata[3:0] : 4'b0000;
-      bad_mode_request <= ctrl_write & s_axi_wstrb[0] & (s_axi_wdata[1:0] == 2'd3);
+      bad_mode_request <= reserved_mode_write;
       bad_address_request <= (write_fire & ~write_mapped) | (read_fire & ~read_mapped);
     end
   end
@@ -182,7 +187,7 @@
   // select read data
   always_comb begin
     case (read_register)
-      REG_ID:          read_value = {ID_CODE, REVISION, 8'(CB_ENTRIES)};
+      REG_ID:          read_value = {ID_CODE, ID_REVISION, 8'(CB_ENTRIES)};
       REG_CTRL:        read_value = {22'd0, format1, format0, 3'd0, clear_on_drain, 2'd0, ctrl_mode};
       REG_STATUS:      read_value = {24'd0, drain_done, load_done, init_complete, changing, 2'd0, port_mode};
       REG_ERROR:       read_value = {28'd0, errors};
