--- a/tb/rxc_tb.sv
+++ b/tb/rxc_tb.sv
@@ -24,6 +24,8 @@
       return 1;
     if (address >= REG_MCAST_HASH_LO && address <= REG_RULE_CMD)
       return 1;
+    if (address == REG_PORT_PRIO)
+      return 1;
     if (address >= REG_RULE_DATA && address < REG_RULE_DATA + 32)
       return 1;
     if (address >= REG_QUEUE_ALLOT && address < REG_QUEUE_ALLOT + 64)
@@ -825,6 +827,7 @@
   int           core_quiet_cycles = 0;
   int           frames_out = 0;
   int           out_queues [$];
+  int           prio_alternates = 0;  // frames free across a PORT_PRIO write that took the new value
 
   function automatic void check_frame(logic [81:0] tuser, logic [2:0] tdest);
     rxc_frame     f;
@@ -843,6 +846,11 @@
     f.out_time = $realtime;
     out_queues.push_back(int'(tdest));
 
+    // a frame in flight across a PORT_PRIO write may show either value
+    if (f.prio_free && int'(tuser[65:63]) == f.prio_alternate) begin
+      f.prio = f.prio_alternate;
+      prio_alternates++;
+    end
     if (int'(tuser[46:33]) != f.length)
       fail($sformatf("%s: length %0d in tuser", f.describe(), tuser[46:33]));
     if (int'(tuser[52:50]) != f.grade)
@@ -3015,6 +3023,355 @@
       fail("no frame had its SFD during a timer reset");
   endtask
 
+  // PER-PORT DEFAULT PRIORITY
+  // PORT_PRIO words are written as {EN[4:0], PRIO[4] .. PRIO[0]}, one PRIO to a nibble.
+  // A frame completes within three walks and a decision of its end, about 300 ns, so one
+  // that ended 600 ns before a write is taken as complete.
+  localparam realtime PRIO_SETTLE = 600.0;
+
+  function automatic string access_name(int write);
+    if (write)
+      return "write";
+    return "read";
+  endfunction
+
+  task automatic port_prio_write(logic [31:0] value);
+    model.port_prio_begin(value, $realtime - PRIO_SETTLE);
+    if (model.stimulus_error != "")
+      fail(model.stimulus_error);
+    reg_write(REG_PORT_PRIO, value);
+    model.port_prio_end();
+  endtask
+
+  task automatic port_prio_registers();
+    logic [31:0] value;
+    logic [31:0] pattern;
+    logic [31:0] unused;
+    int          status;
+    int          waits;
+    int          neighbours [$] = '{'h024, 'h02C, 'h030, 'h034, 'h038};
+
+    // reset value, all ones, then each bit alone
+    reg_expect(REG_PORT_PRIO, 0, '1, "PORT_PRIO");
+    port_prio_write(32'hFFFF_FFFF);
+    reg_expect(REG_PORT_PRIO, PORT_PRIO_BITS, '1, "PORT_PRIO after all ones");
+    for (int b = 0; b < 32; b++) begin
+      port_prio_write(32'd1 << b);
+      reg_expect(REG_PORT_PRIO, (32'd1 << b) & PORT_PRIO_BITS, '1, $sformatf("PORT_PRIO with bit %0d written", b));
+    end
+    for (int i = 0; i < 4; i++) begin
+      pattern = random.next();
+      port_prio_write(pattern);
+      reg_expect(REG_PORT_PRIO, pattern & PORT_PRIO_BITS, '1, "PORT_PRIO");
+      port_prio_write(~pattern);
+      reg_expect(REG_PORT_PRIO, ~pattern & PORT_PRIO_BITS, '1, "PORT_PRIO");
+    end
+
+    // neighbours stay unmapped, and DEFAULT_PRIO and PORT_PRIO are apart
+    port_prio_write(32'h1504_1635);
+    foreach (neighbours[i]) begin
+      reg_write(neighbours[i], 32'hFFFF_FFFF);
+      reg_expect(neighbours[i], 0, '1, $sformatf("unmapped 0x%03h", neighbours[i]));
+    end
+    reg_expect(REG_PORT_PRIO, 32'h1504_1635, '1, "PORT_PRIO after writes around it");
+    reg_expect(32'h0000_1028, 32'h1504_1635, '1, "PORT_PRIO at 0x1028");
+    set_default_action(model.default_action, 7);
+    reg_expect(REG_PORT_PRIO, 32'h1504_1635, '1, "PORT_PRIO after a DEFAULT_PRIO write");
+    port_prio_write(32'h0A03_6142);
+    reg_expect(REG_DEFAULT_PRIO, 7, 32'h7, "DEFAULT_PRIO after a PORT_PRIO write");
+
+    // byte and halfword writes are refused
+    for (int size = 0; size < 2; size++) begin
+      ahb_transfer(1, REG_PORT_PRIO, 32'h1F07_7777, 3'(size), 0, unused, status, waits);
+      if (status != AHB_ERROR)
+        fail($sformatf("write of size %0d to PORT_PRIO not refused", size));
+      ahb_transfer(0, REG_PORT_PRIO, 0, 3'(size), 0, value, status, waits);
+      if (status != AHB_ERROR)
+        fail($sformatf("read of size %0d from PORT_PRIO not refused", size));
+    end
+    reg_expect(REG_PORT_PRIO, 32'h0A03_6142, '1, "PORT_PRIO after refused writes");
+  endtask
+
+  // Per port: an untagged miss, an untagged hit without override, tagged frames with PCP
+  // 0 and 6 and an S-tag, and hits with override to 1 and to 0.
+  task automatic send_prio_frames(int port, bit all_kinds);
+    frame_spec_t s;
+    send_spec(plain_spec(port, host(75), 64));
+    if (!all_kinds)
+      return;
+    send_spec(plain_spec(port, host(70), 70));
+    s = plain_spec(port, host(75), 72);
+    s.tags = 1;
+    s.vid = 12'd300;
+    send_spec(s);
+    s.pcp = 6;
+    send_spec(s);
+    s.outer_tpid = 16'h88A8;
+    s.pcp = 2;
+    send_spec(s);
+    send_spec(plain_spec(port, host(71), 66));
+    send_spec(plain_spec(port, host(72), 68));
+  endtask
+
+  task automatic prio_round(logic [31:0] word, int default_prio, bit all_kinds);
+    port_prio_write(word);
+    set_default_action(action_of(6, 0, 0, 0, 16'hD6D6), default_prio);
+    for (int p = 0; p < 5; p++)
+      send_prio_frames(p, all_kinds);
+    wait_quiet();
+  endtask
+
+  // Every PRIO bit of every port is seen at 0 and at 1, each EN alone, and DEFAULT_PRIO
+  // differs from every PRIO in force.
+  task automatic port_prio_frames();
+    rule_write(64 * units - 24, key_of(host(70), 0, 0, 0, 0, 0, 0, 0), key_of(ALL48, 0, 0, 0, 0, 0, 0, 0),
+               action_of(2, 0, 0, 7, 16'h7070), 1);
+    rule_write(64 * units - 23, key_of(host(71), 0, 0, 0, 0, 0, 0, 0), key_of(ALL48, 0, 0, 0, 0, 0, 0, 0),
+               action_of(5, 0, 1, 1, 16'h7171), 1);
+    rule_write(64 * units - 22, key_of(host(72), 0, 0, 0, 0, 0, 0, 0), key_of(ALL48, 0, 0, 0, 0, 0, 0, 0),
+               action_of(4, 0, 1, 0, 16'h7272), 1);
+    prio_round(32'h1F04_1635, 0, 1);
+    prio_round(32'h1F03_6142, 7, 1);
+    for (int p = 0; p < 5; p++)
+      prio_round((32'h0100_0000 << p) | 32'h0004_1635, 7, 0);
+    prio_round(32'h0007_7777, 2, 0);
+    prio_round(32'h0000_0000, 4, 0);
+  endtask
+
+  // Queue 6 is brought inside its threshold by tagged frames of PCP 5, and then the same
+  // untagged frame goes out on each port in turn, one at a time so that the counts stay
+  // exact.  PORT_PRIO keeps it or leaves it to the threshold test.
+  task automatic port_prio_threshold();
+    frame_spec_t s;
+    longint      drops_start;
+    longint      drops_end;
+
+    drain(20000.0);
+    check_idle_buffer();
+    rule_write(64 * units - 24, key_of(host(80), 0, 0, 0, 0, 0, 0, 0), key_of(ALL48, 0, 0, 0, 0, 0, 0, 0),
+               action_of(6, 0, 0, 0, 16'h8080), 1);
+    reg_write(REG_QUEUE_ALLOT + 8 * 6, 40);
+    reg_write(REG_QUEUE_THRESH + 8 * 6, 30);
+    model.allot[6] = 40;
+    model.thresh[6] = 30;
+    model.exact = 1;
+    sink_mode = SINK_HOLD;
+    read_counter(drop_counter(DROP_THRESHOLD), drops_start);
+
+    s = plain_spec(0, host(80), 256);
+    s.tags = 1;
+    s.pcp = 5;
+    repeat (3) begin
+      send_spec(s);
+      wait_port_idle(0);
+      #400;
+    end
+    check_buffer("queue 6 inside its threshold");
+
+    // kept on ports 0, 2 and 4, then on ports 1 and 3
+    port_prio_write(32'h1D05_3764);
+    set_default_action(action_of(0, 0, 0, 0, 16'h0000), 2);
+    for (int p = 0; p < 5; p++) begin
+      send_spec(plain_spec(p, host(80), 64));
+      wait_port_idle(p);
+      #400;
+    end
+    check_buffer("threshold, first PORT_PRIO");
+    #(PRIO_SETTLE);
+    port_prio_write(32'h0E05_6047);
+    set_default_action(action_of(0, 0, 0, 0, 16'h0000), 3);
+    for (int p = 0; p < 5; p++) begin
+      send_spec(plain_spec(p, host(80), 64));
+      wait_port_idle(p);
+      #400;
+    end
+    check_buffer("threshold, second PORT_PRIO");
+
+    read_counter(drop_counter(DROP_THRESHOLD), drops_end);
+    if (drops_end - drops_start != 5)
+      fail($sformatf("THRESHOLD_DROPS rose by %0d over the PORT_PRIO steps, expected 5", drops_end - drops_start));
+    sink_mode = SINK_OPEN;
+    wait_quiet();
+    model.exact = 0;
+    reg_write(REG_QUEUE_ALLOT + 8 * 6, 256);
+    reg_write(REG_QUEUE_THRESH + 8 * 6, 0);
+    model.allot[6] = 256;
+    model.thresh[6] = 0;
+  endtask
+
+  // Two writes while every port runs, with thresholds at 0.  Frames in flight across a
+  // write may show either value, and every other frame must match.  After each write an
+  // untagged frame goes first on every line, so that each value is seen on each port.
+  task automatic port_prio_traffic();
+    logic [31:0] words [3] = '{32'h1F04_1635, 32'h1F03_6142, 32'h1A07_7077};
+    realtime     written [3];
+    int          epoch;
+    int          exact_frames [3][5];
+    int          free_frames;
+    rxc_frame    f;
+    frame_queue  waiting;
+
+    set_default_action(action_of(3, 0, 0, 0, 16'hD3D3), 1);
+    prio_alternates = 0;
+    fork
+      feed_all(PROFILE_PLAIN, 9000.0, 10);
+      for (int e = 0; e < 3; e++) begin
+        port_prio_write(words[e]);
+        written[e] = $realtime;
+        for (int p = 0; p < 5; p++) begin
+          waiting = tx_queue[p];
+          waiting.items.push_front(build(plain_spec(p, host(75), 64)));
+        end
+        #3000;
+      end
+    join
+    drain(20000.0);
+
+    foreach (exact_frames[e, p])
+      exact_frames[e][p] = 0;
+    free_frames = 0;
+    foreach (model.frames[i]) begin
+      f = model.frames[i];
+      if (f.prio_free) begin
+        free_frames++;
+        continue;
+      end
+      if (!f.delivered || f.vlan_tagged || f.action.prio_override || f.sfd_time < written[0])
+        continue;
+      epoch = (f.sfd_time < written[1]) ? 0 : (f.sfd_time < written[2]) ? 1 : 2;
+      exact_frames[epoch][f.port]++;
+    end
+    $display("PORT_PRIO in traffic: %0d frames free across a write, %0d of them took the new value",
+             free_frames, prio_alternates);
+    foreach (exact_frames[e, p])
+      if (exact_frames[e][p] == 0)
+        fail($sformatf("no untagged frame of port %0d between PORT_PRIO writes %0d and %0d", p, e, e + 1));
+    if (free_frames == 0)
+      fail("no frame was in flight across a PORT_PRIO write");
+  endtask
+
+  // The release of core_rst_n falls on each core cycle of the hclk period, and a read,
+  // then a write, of PORT_PRIO is sampled at each hclk edge from the first after the
+  // release, one reset for each, up to the first access taken.  An address phase sampled
+  // at the fourth core_clk edge after the release or earlier gets ERROR.
+  task automatic port_prio_after_core_reset();
+    logic [31:0] value;
+    int          status;
+    int          waits;
+    int          core_edges;
+
+    for (int phase = 0; phase < 4; phase++)
+      for (int write = 0; write < 2; write++)
+        for (int sample = 1; ; sample++) begin
+          core_edges = 4 * sample - phase;
+          port_prio_write(32'h1F05_3764);
+          core_reset_begin();
+          repeat (6) @(posedge core_clk);
+          model.core_reset();
+          foreach (staged[i])
+            staged[i] = 0;
+          @(posedge hclk);
+          fork
+            begin
+              repeat (phase) @(posedge core_clk);
+              #(DRIVE_DELAY);
+              core_rst_n = 1;
+            end
+            begin
+              repeat (sample - 1) @(posedge hclk);
+              #(DRIVE_DELAY);
+              ahb_transfer(write, REG_PORT_PRIO, 32'h1A03_2561, 3'd2, 1, value, status, waits);
+            end
+          join
+          if (status == AHB_ERROR) begin
+            if (core_edges > 4)
+              fail($sformatf("PORT_PRIO %s sampled %0d core_clk edges after a core reset refused",
+                             access_name(write), core_edges));
+            reg_expect(REG_PORT_PRIO, 0, '1, "PORT_PRIO after a core reset and a refused access");
+            continue;
+          end
+          if (status != AHB_OKAY)
+            fail("PORT_PRIO access after a core reset got no answer");
+          if (core_edges <= 4)
+            fail($sformatf("PORT_PRIO %s sampled %0d core_clk edges after a core reset not refused",
+                           access_name(write), core_edges));
+          check_waits(REG_PORT_PRIO, waits);
+          if (!write && value != 0)
+            fail($sformatf("PORT_PRIO reads 0x%08h in the first read after a core reset", value));
+          if (write) begin
+            model.port_prio_begin(32'h1A03_2561, $realtime);
+            model.port_prio_end();
+          end
+          reg_expect(REG_PORT_PRIO, write ? 32'h1A03_2561 : 0, '1, "PORT_PRIO after a core reset");
+          $display("core reset: PORT_PRIO %s taken at core_clk edge %0d after the release", access_name(write), core_edges);
+          break;
+        end
+
+    // frames take DEFAULT_PRIO after a core reset, and PRIO fields of 0 once EN is set
+    port_prio_write(32'h1F05_3764);
+    core_reset_begin();
+    core_reset_end();
+    #1000;
+    wait_ready(5'h1F, 3000.0);
+    set_default_action(action_of(1, 0, 0, 0, 16'hD1D1), 5);
+    for (int p = 0; p < 5; p++)
+      send_spec(plain_spec(p, host(75), 64));
+    wait_quiet();
+    port_prio_write(32'h1F00_0000);
+    for (int p = 0; p < 5; p++)
+      send_spec(plain_spec(p, host(75), 64));
+    wait_quiet();
+  endtask
+
+  // The core keeps PORT_PRIO through hresetn.  A read, then a write, is sampled at each
+  // hclk edge from the release on.  The first three are not taken and complete at once, a
+  // read with 0 and a write changing nothing, and the fourth is taken.
+  task automatic port_prio_after_hresetn();
+    logic [31:0] value;
+    int          status;
+    int          waits;
+    logic [31:0] kept;
+    logic [31:0] other;
+
+    kept = 32'h1B02_4716;
+    other = 32'h0405_3061;
+    wait_quiet();
+    port_prio_write(kept);
+    for (int write = 0; write < 2; write++)
+      for (int sample = 1; sample <= 4; sample++) begin
+        hresetn = 0;
+        hresetn_hold(40.0);
+        repeat (sample - 1) @(posedge hclk);
+        if (sample > 1)
+          #(DRIVE_DELAY);
+        ahb_transfer(write, REG_PORT_PRIO, other, 3'd2, 1, value, status, waits);
+        if (status != AHB_OKAY)
+          fail($sformatf("PORT_PRIO %s at hclk edge %0d after hresetn not answered OKAY", access_name(write), sample));
+        if (sample < 4) begin
+          if (waits != 0)
+            fail($sformatf("PORT_PRIO %s at hclk edge %0d after hresetn taken", access_name(write), sample));
+          if (!write && value != 0)
+            fail($sformatf("read not taken after hresetn returned 0x%08h", value));
+          reg_expect(REG_PORT_PRIO, kept, '1, "PORT_PRIO after hresetn and an access not taken");
+          continue;
+        end
+        check_waits(REG_PORT_PRIO, waits);
+        if (!write && value != kept)
+          fail($sformatf("first PORT_PRIO read taken after hresetn gave 0x%08h, kept 0x%08h", value, kept));
+        if (write) begin
+          model.port_prio_begin(other, $realtime);
+          model.port_prio_end();
+          reg_expect(REG_PORT_PRIO, other, '1, "PORT_PRIO after a write taken after hresetn");
+          port_prio_write(kept);
+        end
+      end
+
+    // frames still take the kept value
+    for (int p = 0; p < 5; p++)
+      send_spec(plain_spec(p, host(75), 64));
+    wait_quiet();
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -3057,6 +3414,17 @@
       "reset_short": test_reset_short();
       default:       fail($sformatf("no test named %s", test_name));
     endcase
+    case (test_name)
+      "mixed":       port_prio_traffic();
+      "limits":      port_prio_threshold();
+      "ahb": begin
+        port_prio_registers();
+        port_prio_frames();
+      end
+      "reset_core":  port_prio_after_core_reset();
+      "reset_hclk":  port_prio_after_hresetn();
+      default: ;
+    endcase
     finish_run();
   end
 
