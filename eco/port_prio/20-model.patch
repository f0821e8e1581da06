--- a/model/rxc_model.sv
+++ b/model/rxc_model.sv
@@ -49,6 +49,7 @@
   localparam int REG_MCAST_HASH_LO   = 'h018;
   localparam int REG_MCAST_HASH_HI   = 'h01C;
   localparam int REG_RULE_CMD        = 'h020;
+  localparam int REG_PORT_PRIO       = 'h028;
   localparam int REG_RULE_DATA       = 'h040;
   localparam int REG_QUEUE_ALLOT     = 'h080;
   localparam int REG_QUEUE_THRESH    = 'h084;
@@ -87,6 +88,7 @@
   localparam int RING_SLOTS  = 32;
   localparam int JABBER_BYTES = 2048;
   localparam int ID_VALUE    = 'h5258_4301;
+  localparam logic [31:0] PORT_PRIO_BITS = 32'h1F07_7777;
 
   function automatic int port_counter(int port, int index);
     return REG_PORT_COUNTERS + 'h20 * port + 4 * index;
@@ -247,6 +249,8 @@
     int          rule;
     action_t     action;
     int          prio;
+    bit          prio_free;            // in flight across a PORT_PRIO write
+    int          prio_alternate;       // the priority under the other PORT_PRIO value
     outcome_t    outcome;
     outcome_t    alternate;            // second outcome allowed, for a frame under 4 bytes
     int          queue;
@@ -282,6 +286,8 @@
       rule = 0;
       action = '0;
       prio = 0;
+      prio_free = 0;
+      prio_alternate = 0;
       outcome = OUT_NONE;
       alternate = OUT_NONE;
       queue = 0;
@@ -334,6 +340,9 @@
     action_t     rule_action [512];
     action_t     default_action;
     logic [2:0]  default_prio;
+    logic [31:0] port_prio;
+    logic [31:0] port_prio_next;        // value of a PORT_PRIO write not yet answered
+    bit          port_prio_open;
     logic [63:0] mcast_hash;
     logic [4:0]  port_enable;
     int          allot [8];
@@ -372,6 +381,9 @@
         rule_valid[n] = 0;
       default_action = '0;
       default_prio = 0;
+      port_prio = '0;
+      port_prio_next = '0;
+      port_prio_open = 0;
       mcast_hash = '0;
       port_enable = 5'h1F;
       for (int q = 0; q < 8; q++) begin
@@ -482,15 +494,49 @@
       if (f.key.dmac[40] && f.key.dmac != 48'hFFFF_FFFF_FFFF)
         f.prefilter_reject = !mcast_hash[hash_index(f.key.dmac)];
 
-      if (f.action.prio_override)
-        f.prio = f.action.prio;
-      else if (f.vlan_tagged)
-        f.prio = f.key.pcp;
-      else
-        f.prio = default_prio;
+      f.prio = prio_of(f, port_prio);
+      if (port_prio_open && prio_of(f, port_prio_next) != f.prio) begin
+        f.prio_free = 1;
+        f.prio_alternate = prio_of(f, port_prio_next);
+      end
       f.queue = f.action.queue;
     endfunction
 
+    function int prio_of(rxc_frame f, logic [31:0] port_word);
+      if (f.action.prio_override)
+        return f.action.prio;
+      if (f.vlan_tagged)
+        return f.key.pcp;
+      if (port_word[24 + f.port])
+        return port_word[4 * f.port +: 3];
+      return default_prio;
+    endfunction
+
+    // PORT_PRIO WRITE
+    // The priority is taken at completion, so a frame between its SFD and its completion
+    // when the write is answered may take either value.  Frames that ended before settled
+    // count as complete.  Frames predicted while the write is open are marked as well.
+    function void port_prio_begin(logic [31:0] value, realtime settled);
+      rxc_frame f;
+      port_prio_next = value & PORT_PRIO_BITS;
+      port_prio_open = 1;
+      foreach (frames[i]) begin
+        f = frames[i];
+        if (f.delivered || (f.ended && f.end_time < settled) || prio_of(f, port_prio_next) == f.prio)
+          continue;
+        f.prio_alternate = prio_of(f, port_prio_next);
+        f.prio_free = 1;
+        if (thresh[f.queue] > 0 && (f.prio < 4) != (f.prio_alternate < 4))
+          stimulus_error = $sformatf("%s is in flight across a PORT_PRIO write that moves its threshold test",
+                                     f.describe());
+      end
+    endfunction
+
+    function void port_prio_end();
+      port_prio = port_prio_next;
+      port_prio_open = 0;
+    endfunction
+
     // OUTCOME
     // Called when the frame's SFD is driven.  Frames are predicted in the order in which
     // they start, which is the completion order within a port.
