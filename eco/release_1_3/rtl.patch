--- a/rtl/rcp_registers.sv
+++ b/rtl/rcp_registers.sv
@@ -81,6 +81,9 @@
   logic        shift_legal;
   logic        frame_err;
   logic        frame_err_clear;
+  logic        cfg_err;
+  logic        cfg_err_set;
+  logic        cfg_err_clear;
   logic [31:0] read_value;
   logic        rdata_load;
   logic        rdata_clk;
@@ -245,6 +248,22 @@
     end
   end
 
+  // sticky configuration error
+  // The settings clock's gate is open in every write-strobe cycle and in reset, so the flag has an edge for
+  // its own set and clear.
+  assign cfg_err_set   = write_strobe
+                      && (((command_addr == ADDR_CODE_LEN) && !code_len_legal)
+                       || ((command_addr == ADDR_SHIFT) && !shift_legal));
+  assign cfg_err_clear = write_strobe && (command_addr == ADDR_STATUS) && command_wdata[5];
+
+  always_ff @(posedge settings_clk) begin
+    if (rst) begin
+      cfg_err <= 1'b0;
+    end else begin
+      cfg_err <= cfg_err_set || (cfg_err && !cfg_err_clear);
+    end
+  end
+
   // read multiplexer
   always_comb begin
     read_value = 32'd0;
@@ -260,6 +279,7 @@
         read_value[2] = status_swap_pending;
         read_value[3] = status_bank;
         read_value[4] = status_start_pending;
+        read_value[5] = cfg_err;
       end
 
       ADDR_CODE_LEN: begin
