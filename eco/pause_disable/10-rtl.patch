--- a/rtl/rxc_buffer_mgr.sv
+++ b/rtl/rxc_buffer_mgr.sv
@@ -1176,10 +1176,15 @@
   end
 
   // PAUSE
+  // A disabled port drops every frame it receives, so its request is held
+  // low: it falls on the first clock edge at which port_enable[p] is 0, and
+  // after the port is enabled again it starts from low and follows the
+  // XOFF/XON hysteresis. The enable acts in the register's next state, so
+  // the output stays a glitch-free register output.
 
   always_ff @(posedge clk) begin
     for (int p = 0; p < PORTS; p++) begin
-      if (!rst_n || !ready_q)          pause_req[p] <= 1'b0;
+      if (!rst_n || !ready_q || !port_enable[p]) pause_req[p] <= 1'b0;
       else if (free_count < xoff[p])   pause_req[p] <= 1'b1;
       else if (free_count > xon[p])    pause_req[p] <= 1'b0;
     end
--- a/rtl/rxc_regs.sv
+++ b/rtl/rxc_regs.sv
@@ -60,7 +60,7 @@
   input  logic                   tx_frame
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5258_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5258_4302;
   localparam int RULES = RULES_PER_UNIT * MATCH_UNITS;
 
   // Word addresses (byte address / 4)
