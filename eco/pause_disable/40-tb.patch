--- a/tb/rxc_tb.sv
+++ b/tb/rxc_tb.sv
@@ -1918,7 +1918,9 @@
 
   function automatic void pause_update(int free);
     for (int p = 0; p < 5; p++) begin
-      if (free < xoff[p])
+      if (!model.port_enable[p])
+        pause_model[p] = 0;
+      else if (free < xoff[p])
         pause_model[p] = 1;
       else if (free > xon[p])
         pause_model[p] = 0;
@@ -3372,6 +3374,331 @@
     wait_quiet();
   endtask
 
+  // PAUSE ON A DISABLED PORT
+  // A CTRL write moves pause_req at this core_clk edge after the hclk edge that samples its
+  // address phase, one core cycle before ahb_hreadyout rises.
+  localparam int PAUSE_EDGE = 7;
+
+  bit         pause_watch = 0;
+  bit [4:0]   pause_unwatched = 0;
+  int         free_low = 256;
+  int         free_high = 256;
+  logic [4:0] pause_last = '0;
+  longint     pause_moved [5] = '{default: 0};
+  bit         hready_last = 1;
+  longint     hready_rose = 0;
+
+  function automatic int cells_of(int length);
+    return (length + 63) / 64;
+  endfunction
+
+  // The free count is not seen at the ports, so each request is checked against the range
+  // the count can be in.  A step widens the range by the cells it sends or releases, and
+  // pause_settle narrows it again to FREE_CELLS.
+  function automatic void pause_cycle(int p, logic seen, logic last);
+    string why;
+    why = "";
+    if (!model.port_enable[p]) begin
+      if (seen !== 1'b0)
+        why = "is high with its port disabled";
+    end else if (free_high < xoff[p]) begin
+      if (seen !== 1'b1)
+        why = "is low with the free count below XOFF";
+    end else if (free_low > xon[p]) begin
+      if (seen !== 1'b0)
+        why = "is high with the free count above XON";
+    end else if (seen && !last && free_low >= xoff[p])
+      why = "rose with the free count at or above XOFF";
+    else if (!seen && last && free_high <= xon[p])
+      why = "fell with the free count at or below XON";
+    if (why != "")
+      fail($sformatf("pause_req[%0d] %s (free %0d to %0d, XOFF %0d, XON %0d)", p, why,
+                     free_low, free_high, xoff[p], xon[p]));
+  endfunction
+
+  always @(posedge core_clk) begin
+    for (int p = 0; p < 5; p++)
+      if (s_pause[p] !== pause_last[p])
+        pause_moved[p] = core_cycles;
+    if (s_hreadyout && !hready_last)
+      hready_rose = core_cycles;
+    if (pause_watch && s_core_rst_n)
+      for (int p = 0; p < 5; p++)
+        if (!pause_unwatched[p])
+          pause_cycle(p, s_pause[p], pause_last[p]);
+    pause_last = s_pause;
+    hready_last = s_hreadyout;
+  end
+
+  task automatic pause_enable_write(logic [4:0] enable);
+    logic [4:0] changed;
+    logic [4:0] was_high;
+    realtime    previous;
+    longint     address_edge;
+    longint     edge_due;
+    bit         moves;
+
+    changed = enable ^ model.port_enable;
+    pause_unwatched = changed;
+    was_high = s_pause;
+
+    // write and its address phase
+    previous = ahb_address_time;
+    fork
+      reg_write(REG_CTRL, 32'(enable));
+      begin
+        wait (ahb_address_time != previous);
+        @(posedge hclk);
+        #(DRIVE_DELAY);
+        address_edge = core_cycles;
+      end
+    join
+    repeat (2) @(posedge core_clk);
+
+    // answer and requests
+    edge_due = address_edge + PAUSE_EDGE;
+    if (hready_rose != edge_due + 1)
+      fail($sformatf("CTRL write answered at core_clk edge %0d after its address phase, expected %0d",
+                     hready_rose - address_edge, PAUSE_EDGE + 1));
+    model.port_enable = enable;
+    for (int p = 0; p < 5; p++) begin
+      if (!changed[p])
+        continue;
+      moves = enable[p] ? free_high < xoff[p] : was_high[p];
+      if (s_pause[p] !== (enable[p] && moves))
+        fail($sformatf("pause_req[%0d] is %0d after a CTRL write of 0x%02h", p, s_pause[p], enable));
+      if (moves && pause_moved[p] != edge_due)
+        fail($sformatf("pause_req[%0d] moved at core_clk edge %0d after the CTRL address phase, expected %0d",
+                       p, pause_moved[p] - address_edge, PAUSE_EDGE));
+      if (!moves && pause_moved[p] > address_edge)
+        fail($sformatf("pause_req[%0d] moved at core_clk edge %0d after the CTRL address phase, expected to hold",
+                       p, pause_moved[p] - address_edge));
+    end
+    pause_unwatched = 0;
+  endtask
+
+  task automatic pause_level_write(int port, int off_cells, int on_cells);
+    pause_unwatched[port] = 1;
+    reg_write(REG_PAUSE_LEVEL + 4 * port, (32'(on_cells) << 16) | 32'(off_cells));
+    xoff[port] = off_cells;
+    xon[port] = on_cells;
+    repeat (4) @(posedge core_clk);
+    pause_unwatched[port] = 0;
+  endtask
+
+  task automatic pause_send(frame_spec_t s);
+    free_low -= cells_of(s.length);
+    send_spec(s);
+  endtask
+
+  task automatic pause_settle(string step, logic [4:0] expected);
+    logic [31:0] value;
+    for (int p = 0; p < 5; p++)
+      wait_port_idle(p);
+    #600;
+    reg_read(REG_FREE_CELLS, value);
+    if (int'(value[8:0]) != model.free_cells)
+      fail($sformatf("%s: FREE_CELLS %0d, expected %0d", step, value[8:0], model.free_cells));
+    free_low = model.free_cells;
+    free_high = model.free_cells;
+    repeat (4) @(posedge core_clk);
+    if (s_pause !== expected)
+      fail($sformatf("%s: pause_req 0x%02h with %0d free cells, expected 0x%02h", step, s_pause, free_low, expected));
+    reg_expect(REG_STATUS, 32'(expected) << 16, 32'h001F_0000, $sformatf("STATUS PAUSE, %s", step));
+    reg_expect(REG_CTRL, 32'(model.port_enable), 32'h1F, $sformatf("CTRL, %s", step));
+  endtask
+
+  // Port 1 is the one disabled.  The levels of the others keep their requests fixed over
+  // every count the run reaches, high on ports 0 and 3 and low on ports 2 and 4, so that a
+  // change on any of them is an error.
+  task automatic test_pause_disable();
+    frame_spec_t s;
+    rxc_frame    f;
+    int          previous;
+
+    rule_write(rule_number(0), key_of(host(56), 0, 0, 0, 0, 0, 0, 0), key_of(ALL48, 0, 0, 0, 0, 0, 0, 0),
+               action_of(5, 0, 0, 0, 16'h5656), 1);
+    rule_write(rule_number(1), key_of(host(57), 0, 0, 0, 0, 0, 0, 0), key_of(ALL48, 0, 0, 0, 0, 0, 0, 0),
+               action_of(1, 0, 0, 0, 16'h5757), 1);
+    pause_must_be_low = 0;
+    model.exact = 1;
+    sink_mode = SINK_HOLD;
+
+    // levels
+    for (int p = 0; p < 5; p++) begin
+      xoff[p] = 32;
+      xon[p] = 64;
+    end
+    pause_watch = 1;
+    pause_level_write(0, 300, 400);
+    pause_level_write(1, 200, 230);
+    pause_level_write(2, 40, 250);
+    pause_level_write(3, 300, 400);
+    pause_level_write(3, 40, 300);
+    pause_level_write(4, 16, 55);
+    pause_settle("levels set", 5'b01001);
+
+    // fill below XOFF
+    repeat (3)
+      pause_send(plain_spec(0, host(56), 1518));
+    pause_settle("buffer filled", 5'b01011);
+
+    // disable in mid-traffic
+    s = plain_spec(0, host(56), 1518);
+    free_low -= cells_of(s.length);
+    f = build(s);
+    f.mark_at = 600;
+    previous = mark_count[0];
+    send(f);
+    pause_send(s);
+    for (int p = 3; p <= 4; p++)
+      repeat (2)
+        pause_send(plain_spec(p, host(57), 64));
+    wait (mark_count[0] != previous);
+    pause_enable_write(5'h1D);
+
+    // drops on the disabled port
+    repeat (2)
+      pause_send(plain_spec(1, host(57), 256));
+    pause_settle("port 1 disabled", 5'b01001);
+    if (model.free_cells >= xoff[1])
+      fail($sformatf("%0d free cells with port 1 disabled, expected fewer than XOFF", model.free_cells));
+    check_counters();
+
+    // release to between XOFF and XON
+    free_high += 3 * cells_of(1518);
+    sink_allowance = 3;
+    sink_mode = SINK_COUNT;
+    wait (sink_allowance == 0);
+    sink_mode = SINK_HOLD;
+    pause_settle("frames released", 5'b01001);
+    if (model.free_cells < xoff[1] || model.free_cells > xon[1])
+      fail($sformatf("%0d free cells before port 1 is enabled, expected between XOFF and XON", model.free_cells));
+
+    // enable between XOFF and XON
+    pause_enable_write(5'h1F);
+    pause_settle("port 1 enabled", 5'b01001);
+
+    // below XOFF again
+    pause_send(plain_spec(1, host(57), 400));
+    pause_settle("port 1 below XOFF", 5'b01011);
+
+    // core reset with ports disabled
+    pause_enable_write(5'h15);
+    pause_settle("ports 1 and 3 disabled", 5'b00001);
+    pause_watch = 0;
+    core_reset_begin();
+    core_reset_end();
+    for (int p = 0; p < 5; p++) begin
+      xoff[p] = 32;
+      xon[p] = 64;
+    end
+    free_low = 256;
+    free_high = 256;
+    pause_watch = 1;
+    #1000;
+    wait_ready(5'h1F, 3000.0);
+    pause_settle("after a core reset", 5'b00000);
+    reg_expect(REG_PAUSE_LEVEL + 4, 32'h0040_0020, 32'h01FF_01FF, "PAUSE_LEVEL[1] after a core reset");
+
+    // enabled after the reset
+    pause_level_write(1, 300, 400);
+    pause_settle("XOFF above the count after a core reset", 5'b00010);
+    pause_enable_write(5'h1D);
+    pause_settle("port 1 disabled after a core reset", 5'b00000);
+    pause_enable_write(5'h1F);
+    pause_settle("port 1 enabled after a core reset", 5'b00010);
+
+    // reset levels
+    pause_level_write(1, 32, 64);
+    pause_watch = 0;
+    pause_must_be_low = 1;
+    sink_mode = SINK_OPEN;
+    model.exact = 0;
+  endtask
+
+  // ID AFTER RESETS
+  // A read is swept from the first hclk edge after each release to the first transfer
+  // taken.  After core_rst_n the release falls on each core cycle of the hclk period.
+  task automatic id_after_core_reset();
+    logic [31:0] value;
+    int          status;
+    int          waits;
+    int          core_edges;
+
+    for (int phase = 0; phase < 4; phase++)
+      for (int sample = 1; ; sample++) begin
+        core_edges = 4 * sample - phase;
+        core_reset_begin();
+        repeat (6) @(posedge core_clk);
+        model.core_reset();
+        foreach (staged[i])
+          staged[i] = 0;
+        @(posedge hclk);
+        fork
+          begin
+            repeat (phase) @(posedge core_clk);
+            #(DRIVE_DELAY);
+            core_rst_n = 1;
+          end
+          begin
+            repeat (sample - 1) @(posedge hclk);
+            #(DRIVE_DELAY);
+            ahb_transfer(0, REG_ID, 0, 3'd2, 1, value, status, waits);
+          end
+        join
+        if (status == AHB_ERROR) begin
+          if (core_edges > 4)
+            fail($sformatf("ID read sampled %0d core_clk edges after a core reset refused", core_edges));
+          continue;
+        end
+        if (status != AHB_OKAY)
+          fail("ID read after a core reset got no answer");
+        if (core_edges <= 4)
+          fail($sformatf("ID read sampled %0d core_clk edges after a core reset not refused", core_edges));
+        check_waits(REG_ID, waits);
+        if (value != ID_VALUE)
+          fail($sformatf("first ID read taken after a core reset gave 0x%08h", value));
+        $display("core reset: ID read taken at core_clk edge %0d after the release", core_edges);
+        break;
+      end
+  endtask
+
+  task automatic id_after_hresetn();
+    logic [31:0] value;
+    int          status;
+    int          waits;
+
+    for (int sample = 1; sample <= 4; sample++) begin
+      hresetn = 0;
+      hresetn_hold(40.0);
+      repeat (sample - 1) @(posedge hclk);
+      if (sample > 1)
+        #(DRIVE_DELAY);
+      ahb_transfer(0, REG_ID, 0, 3'd2, 1, value, status, waits);
+      if (status != AHB_OKAY)
+        fail($sformatf("ID read at hclk edge %0d after hresetn not answered OKAY", sample));
+      if (sample < 4) begin
+        if (waits != 0 || value != 0)
+          fail($sformatf("ID read at hclk edge %0d after hresetn taken, 0x%08h after %0d wait states",
+                         sample, value, waits));
+        continue;
+      end
+      check_waits(REG_ID, waits);
+      if (value != ID_VALUE)
+        fail($sformatf("first ID read taken after hresetn gave 0x%08h", value));
+    end
+  endtask
+
+  task automatic test_id_after_reset();
+    reg_expect(REG_ID, ID_VALUE, '1, "ID");
+    id_after_hresetn();
+    id_after_core_reset();
+    #1000;
+    wait_ready(5'h1F, 3000.0);
+    reg_expect(REG_ID, ID_VALUE, '1, "ID after the resets");
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -3421,8 +3748,14 @@
         port_prio_registers();
         port_prio_frames();
       end
-      "reset_core":  port_prio_after_core_reset();
-      "reset_hclk":  port_prio_after_hresetn();
+      "reset_core": begin
+        port_prio_after_core_reset();
+        test_pause_disable();
+      end
+      "reset_hclk": begin
+        port_prio_after_hresetn();
+        test_id_after_reset();
+      end
       default: ;
     endcase
     finish_run();
