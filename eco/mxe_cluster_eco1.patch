diff -ruN a/rtl/cluster/mxe_regs.sv b/rtl/cluster/mxe_regs.sv
--- a/rtl/cluster/mxe_regs.sv
+++ b/rtl/cluster/mxe_regs.sv
@@ -37,6 +37,7 @@
   logic        write;
   logic [31:0] cmd_lo_q;
   logic        hold_q;
+  logic        stop_q;
   logic        error_q;
   logic [31:0] status;
 
@@ -50,12 +51,15 @@
     if (!rst_n) begin
       cmd_lo_q <= 32'd0;
       hold_q <= 1'b0;
+      stop_q <= 1'b0;
       error_q <= 1'b0;
     end else begin
       if (write && access_addr == REG_CMD_LO[7:2])
         cmd_lo_q <= access_wdata;
-      if (write && access_addr == REG_CTRL[7:2])
+      if (write && access_addr == REG_CTRL[7:2]) begin
         hold_q <= access_wdata[0];
+        stop_q <= access_wdata[1];
+      end
       if (queue_error)
         error_q <= 1'b1;
       else if (write && access_addr == REG_STATUS[7:2] && access_wdata[9])
@@ -76,11 +80,12 @@
       REG_BIST_CTRL[7:2]:   read_data = {29'd0, bist_pass, bist_done, bist_pending || bist_active};
       REG_BIST_FAIL[7:2]:   read_data = {8'd0, bist_fail};
       REG_BIST_CYCLES[7:2]: read_data = {18'd0, bist_cycles};
-      REG_CTRL[7:2]:        read_data = {31'd0, hold_q};
+      REG_CTRL[7:2]:        read_data = {30'd0, stop_q, hold_q};
       default:              read_data = 32'd0;
     endcase
   end
 
-  assign hold = hold_q;
+  // stop every start on a command error while the stop is on
+  assign hold = hold_q || (stop_q && error_q);
 
 endmodule
