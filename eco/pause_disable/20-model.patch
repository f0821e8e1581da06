--- a/model/rxc_model.sv
+++ b/model/rxc_model.sv
@@ -87,7 +87,7 @@
   localparam int CELLS       = 256;
   localparam int RING_SLOTS  = 32;
   localparam int JABBER_BYTES = 2048;
-  localparam int ID_VALUE    = 'h5258_4301;
+  localparam int ID_VALUE    = 'h5258_4302;
   localparam logic [31:0] PORT_PRIO_BITS = 32'h1F07_7777;
 
   function automatic int port_counter(int port, int index);
