--- a/rtl/amo_ahb.sv
+++ b/rtl/amo_ahb.sv
@@ -40,8 +40,8 @@
   localparam logic [11:0] ADDR_COUNT_FIRST = 12'h100;
   localparam logic [11:0] ADDR_COUNT_LAST  = 12'h120;
 
-  localparam logic [31:0] ID_VALUE   = 32'h414D_4F01;
-  localparam logic [1:0]  CTRL_RESET = 2'b11;
+  localparam logic [31:0] ID_VALUE   = 32'h414D_4F02;
+  localparam logic [1:0]  CTRL_RESET = 2'b01;
   localparam logic [2:0]  SIZE_WORD  = 3'b010;
 
   // core-domain operations carried by the handshake
@@ -78,6 +78,9 @@
   logic [1:0]  request_data;
   logic        acknowledge_hclk;
   logic        handshake_busy;
+  logic        status_read;
+  logic        error_start;
+  logic        error_seen;
 
   // core side
   logic        request_core;
@@ -114,7 +117,7 @@
       local_read_data = {30'b0, ctrl};
     end else if (ahb_haddr == ADDR_STATUS) begin
       decode_error = ahb_hwrite;
-      local_read_data = {30'b0, handshake_busy, core_busy_hclk};
+      local_read_data = {29'b0, error_seen, handshake_busy, core_busy_hclk};
     end else if (ahb_haddr == ADDR_CTRL_CORE) begin
       decode_error = ahb_hwrite;
       decode_core = !ahb_hwrite;
@@ -187,6 +190,23 @@
     end
   end
 
+  // flag the start of an ERROR response
+  // Any transfer to STATUS clears the flag. A write or a wrong size starts an
+  // ERROR response at the same edge, and setting the flag wins.
+  assign status_read = access && ahb_haddr == ADDR_STATUS;
+  assign error_start = (access && decode_error) ||
+                       ((state == STATE_START || state == STATE_WAIT) && core_reset_hclk);
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      error_seen <= 1'b0;
+    end else if (error_start) begin
+      error_seen <= 1'b1;
+    end else if (status_read) begin
+      error_seen <= 1'b0;
+    end
+  end
+
   // hold the decoded access
   always_ff @(posedge hclk) begin
     if (access && decode_core) begin
