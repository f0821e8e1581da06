--- a/rtl/rxc_buffer_mgr.sv
+++ b/rtl/rxc_buffer_mgr.sv
@@ -25,6 +25,8 @@
   // configuration
   input  logic [PORTS-1:0]       port_enable,
   input  logic [2:0]             default_prio,
+  input  logic [2:0]             port_prio_level [PORTS],
+  input  logic [PORTS-1:0]       port_prio_enable,
   input  logic [8:0]             queue_allot [QUEUES],
   input  logic [8:0]             queue_thresh [QUEUES],
   input  logic [8:0]             xoff [PORTS],
@@ -1001,6 +1003,8 @@
   logic [8:0] port_cells;
   logic       enabled;
   cause_t     early_cause;
+  logic [2:0] port_prio;
+  logic       port_prio_on;
   logic [2:0] frame_prio;
 
   always_comb begin
@@ -1021,14 +1025,17 @@
     port_head  = '0;
     port_tail  = '0;
     port_cells = '0;
+    port_prio  = '0;
     for (int p = 0; p < PORTS; p++) begin
       if (select_port_onehot[p]) begin
         port_head  = port_head | frame_head[p];
         port_tail  = port_tail | frame_current[p];
         port_cells = port_cells | (in_frame[p] ? frame_cells[p] : 9'd0);
+        port_prio  = port_prio | port_prio_level[p];
       end
     end
     enabled = |(port_enable & select_port_onehot);
+    port_prio_on = |(port_prio_enable & select_port_onehot);
 
     if (!enabled)                                          early_cause = CAUSE_DISABLED;
     else if (fetch_end.code_error)                         early_cause = CAUSE_CODE;
@@ -1042,6 +1049,7 @@
 
     if (fetch_verdict.prio_override)    frame_prio = fetch_verdict.prio;
     else if (fetch_arrival.vlan_tagged) frame_prio = fetch_arrival.pcp;
+    else if (port_prio_on)              frame_prio = port_prio;
     else                                frame_prio = default_prio;
   end
 
--- a/rtl/rxc_frame_buffer.sv
+++ b/rtl/rxc_frame_buffer.sv
@@ -25,6 +25,8 @@
   // configuration
   input  logic [PORTS-1:0]      port_enable,
   input  logic [2:0]            default_prio,
+  input  logic [2:0]            port_prio_level [PORTS],
+  input  logic [PORTS-1:0]      port_prio_enable,
   input  logic [8:0]            queue_allot [QUEUES],
   input  logic [8:0]            queue_thresh [QUEUES],
   input  logic [8:0]            xoff [PORTS],
@@ -96,6 +98,8 @@
     .buffer_ready       (buffer_ready),
     .port_enable        (port_enable),
     .default_prio       (default_prio),
+    .port_prio_level    (port_prio_level),
+    .port_prio_enable   (port_prio_enable),
     .queue_allot        (queue_allot),
     .queue_thresh       (queue_thresh),
     .xoff               (xoff),
--- a/rtl/rxc_regs.sv
+++ b/rtl/rxc_regs.sv
@@ -22,6 +22,8 @@
   output logic [PORTS-1:0]       port_enable,
   output action_t                default_action,
   output logic [2:0]             default_prio,
+  output logic [2:0]             port_prio_level [PORTS],
+  output logic [PORTS-1:0]       port_prio_enable,
   output logic [63:0]            mcast_hash,
   output logic [8:0]             queue_allot [QUEUES],
   output logic [8:0]             queue_thresh [QUEUES],
@@ -70,6 +72,7 @@
   localparam int ADDR_MCAST_HASH_LO = 'h018 / 4;
   localparam int ADDR_MCAST_HASH_HI = 'h01C / 4;
   localparam int ADDR_RULE_CMD = 'h020 / 4;
+  localparam int ADDR_PORT_PRIO = 'h028 / 4;
   localparam int ADDR_RULE_DATA = 'h040 / 4;
   localparam int ADDR_QUEUE = 'h080 / 4;
   localparam int ADDR_PAUSE_LEVEL = 'h0C0 / 4;
@@ -162,6 +165,7 @@
       port_enable <= '1;
       default_action <= '0;
       default_prio <= '0;
+      port_prio_enable <= '0;
       mcast_hash <= '0;
       for (int q = 0; q < QUEUES; q++) begin
         queue_allot[q] <= 9'd256;
@@ -170,6 +174,7 @@
       for (int p = 0; p < PORTS; p++) begin
         xoff[p] <= 9'h020;
         xon[p] <= 9'h040;
+        port_prio_level[p] <= '0;
       end
     end else begin
       if (write_to(ADDR_CTRL)) begin
@@ -187,6 +192,12 @@
       if (write_to(ADDR_MCAST_HASH_HI)) begin
         mcast_hash[63:32] <= access_wdata;
       end
+      if (write_to(ADDR_PORT_PRIO)) begin
+        for (int p = 0; p < PORTS; p++) begin
+          port_prio_level[p] <= access_wdata[4 * p +: 3];
+        end
+        port_prio_enable <= access_wdata[24 +: PORTS];
+      end
       for (int q = 0; q < QUEUES; q++) begin
         if (write_to(ADDR_QUEUE + 2 * q)) begin
           queue_allot[q] <= access_wdata[8:0];
@@ -395,6 +406,10 @@
     read_words[ADDR_MCAST_HASH_LO] = mcast_hash[31:0];
     read_words[ADDR_MCAST_HASH_HI] = mcast_hash[63:32];
     read_words[ADDR_RULE_CMD] = {rule_busy, 17'd0, rule_valid, rule_write, 3'd0, rule_number};
+    for (int p = 0; p < PORTS; p++) begin
+      read_words[ADDR_PORT_PRIO][4 * p +: 3] = port_prio_level[p];
+    end
+    read_words[ADDR_PORT_PRIO][24 +: PORTS] = port_prio_enable;
     for (int i = 0; i < RULE_BITS / 32; i++) begin
       read_words[ADDR_RULE_DATA + i] = rule_data[i];
     end
--- a/rtl/rxc_top.sv
+++ b/rtl/rxc_top.sv
@@ -271,6 +271,8 @@
   logic [PORTS-1:0] port_enable;
   action_t          default_action;
   logic [2:0]       default_prio;
+  logic [2:0]       port_prio_level [PORTS];
+  logic [PORTS-1:0] port_prio_enable;
   logic [63:0]      mcast_hash;
   logic [8:0]       queue_allot [QUEUES];
   logic [8:0]       queue_thresh [QUEUES];
@@ -349,6 +351,8 @@
     .buffer_ready     (buffer_ready),
     .port_enable      (port_enable),
     .default_prio     (default_prio),
+    .port_prio_level  (port_prio_level),
+    .port_prio_enable (port_prio_enable),
     .queue_allot      (queue_allot),
     .queue_thresh     (queue_thresh),
     .xoff             (xoff),
@@ -426,6 +430,8 @@
     .port_enable      (port_enable),
     .default_action   (default_action),
     .default_prio     (default_prio),
+    .port_prio_level  (port_prio_level),
+    .port_prio_enable (port_prio_enable),
     .mcast_hash       (mcast_hash),
     .queue_allot      (queue_allot),
     .queue_thresh     (queue_thresh),
