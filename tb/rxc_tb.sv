`timescale 1ns/1ps

package rxc_tb_pkg;

  import rxc_model_pkg::*;
  import rxc_frames_pkg::*;

  // Functions kept out of line stand here and not in the module.  Verilator makes such a
  // function of the module a member of the root class, and the sign-off build cannot then
  // move a long process of the module into a file of its own.

  // RESULT
  function automatic void fail(string reason);
    /*verilator no_inline_task*/
    $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  // REGISTER MAP
  function automatic bit core_mapped(int address);
    /*verilator no_inline_task*/
    if (address <= REG_DEFAULT_PRIO)
      return 1;
    if (address >= REG_MCAST_HASH_LO && address <= REG_RULE_CMD)
      return 1;
    if (address >= REG_RULE_DATA && address < REG_RULE_DATA + 32)
      return 1;
    if (address >= REG_QUEUE_ALLOT && address < REG_QUEUE_ALLOT + 64)
      return 1;
    if (address >= REG_PAUSE_LEVEL && address < REG_PAUSE_LEVEL + 20)
      return 1;
    if (address >= REG_MON_CTRL && address <= REG_WALK_COUNT)
      return 1;
    if (address >= REG_PORT_COUNTERS && address < REG_ENQUEUED + 32)
      return 1;
    return 0;
  endfunction

  function automatic void check_waits(int address, int waits);
    /*verilator no_inline_task*/
    address = address & 'hFFF;
    if (address < 'h800 && core_mapped(address) && waits != 2)
      fail($sformatf("core register 0x%03h answered after %0d wait states", address, waits));
    if ((address == REG_TIME_SNAP_CTRL || address == REG_TIME_SNAP_VALUE) && waits != 0)
      fail($sformatf("host register 0x%03h answered after %0d wait states", address, waits));
  endfunction

  // RULE SET
  function automatic logic [111:0] key_of(logic [47:0] dmac, logic [2:0] pcp, logic [11:0] vid,
                                          logic [15:0] ethertype, logic [7:0] proto, logic [5:0] dscp,
                                          logic [15:0] l4_port, logic [2:0] port);
    key_t key;
    key.dmac = dmac;
    key.pcp = pcp;
    key.vid = vid;
    key.ethertype = ethertype;
    key.ip_proto = proto;
    key.dscp = dscp;
    key.l4_port = l4_port;
    key.port = port;
    return key;
  endfunction

  function automatic action_t action_of(int queue, bit drop, bit override, int prio, logic [15:0] flow_tag);
    action_t action;
    action = '0;
    action.queue = 3'(queue);
    action.drop = drop;
    action.prio_override = override;
    action.prio = 3'(prio);
    action.flow_tag = flow_tag;
    return action;
  endfunction

  // Rule set shared by the runs: spread over the units, with overlaps between units so
  // that the lowest number is what decides.
  function automatic void rule_content(int k, output logic [111:0] key, output logic [111:0] mask,
                                       output action_t action);
    /*verilator no_inline_task*/
    if (k < 24) begin
      key = key_of(host(k), 0, 0, 0, 0, 0, 0, 0);
      mask = key_of(ALL48, 0, 0, 0, 0, 0, 0, 0);
      action = action_of(k % 8, k == 5 || k == 13 || k == 21, (k % 3) == 0, (k / 3) % 8, 16'h1000 + 16'(k));
      action.reserved = 8'(k);
    end else if (k < 32) begin
      key = key_of(0, 0, 0, 0, 17, 0, 16'(5000 + k - 24), 0);
      mask = key_of(0, 0, 0, 0, 8'hFF, 0, 16'hFFFF, 0);
      action = action_of((k - 24) % 8, 0, 0, 0, 16'h5000 + 16'(k - 24));
    end else begin
      case (k)
        32: begin
          key = key_of(0, 0, 0, 0, 0, 46, 0, 0);
          mask = key_of(0, 0, 0, 0, 0, 6'h3F, 0, 0);
          action = action_of(7, 0, 1, 7, 16'hEF00);
        end
        33: begin
          key = key_of(0, 0, 100, 0, 0, 0, 0, 0);
          mask = key_of(0, 0, 12'hFFF, 0, 0, 0, 0, 0);
          action = action_of(5, 0, 0, 0, 16'h0100);
        end
        34: begin
          key = key_of(0, 0, 0, 16'h88F7, 0, 0, 0, 3);
          mask = key_of(0, 0, 0, 16'hFFFF, 0, 0, 0, 3'h7);
          action = action_of(4, 0, 1, 5, 16'h88F7);
        end
        35: begin
          key = key_of(BROADCAST, 0, 0, 0, 0, 0, 0, 0);
          mask = key_of(ALL48, 0, 0, 0, 0, 0, 0, 0);
          action = action_of(1, 0, 0, 0, 16'hBBBB);
        end
        36: begin
          key = key_of(group(0), 0, 0, 0, 0, 0, 0, 0);
          mask = key_of(ALL48 & ~48'h7, 0, 0, 0, 0, 0, 0, 0);
          action = action_of(3, 0, 0, 0, 16'h3300);
        end
        37: begin
          key = key_of(0, 0, 0, 16'h86DD, 6, 0, 0, 0);
          mask = key_of(0, 0, 0, 16'hFFFF, 8'hFF, 0, 0, 0);
          action = action_of(2, 0, 0, 0, 16'h6060);
        end
        38: begin
          key = key_of(0, 0, 0, 16'h0806, 0, 0, 0, 2);
          mask = key_of(0, 0, 0, 16'hFFFF, 0, 0, 0, 3'h7);
          action = action_of(0, 1, 0, 0, 16'h0806);
        end
        39: begin
          key = key_of(0, 7, 0, 0, 0, 0, 0, 0);
          mask = key_of(0, 3'h7, 0, 0, 0, 0, 0, 0);
          action = action_of(6, 0, 1, 2, 16'h0707);
        end
        40: begin
          key = key_of(0, 0, 0, 0, 6, 0, 80, 0);
          mask = key_of(0, 0, 0, 0, 8'hFF, 0, 16'hFFFF, 0);
          action = action_of(0, 0, 1, 1, 16'h0080);
        end
        41: begin
          key = key_of(0, 0, 0, 16'h0800, 1, 0, 0, 0);
          mask = key_of(0, 0, 0, 16'hFFFF, 8'hFF, 0, 0, 0);
          action = action_of(2, 0, 0, 0, 16'h0001);
        end
        42: begin
          key = key_of(0, 0, 0, 0, 0, 10, 0, 0);
          mask = key_of(0, 0, 0, 0, 0, 6'h3F, 0, 0);
          action = action_of(4, 0, 1, 3, 16'h000A);
        end
        43: begin
          key = key_of(0, 0, 200, 0, 0, 0, 0, 4);
          mask = key_of(0, 0, 12'hFFF, 0, 0, 0, 0, 3'h7);
          action = action_of(6, 0, 0, 0, 16'h0200);
        end
        44: begin
          key = key_of(host(30), 0, 0, 0, 0, 0, 0, 0);
          mask = key_of(ALL48 & ~48'h1, 0, 0, 0, 0, 0, 0, 0);
          action = action_of(7, 0, 0, 0, 16'h3030);
        end
        45: begin
          key = key_of(0, 0, 0, 16'h88B5, 0, 0, 0, 0);
          mask = key_of(0, 0, 0, 16'hFFFF, 0, 0, 0, 3'h7);
          action = action_of(3, 0, 0, 0, 16'h88B5);
        end
        46: begin
          key = key_of(0, 0, 0, 16'h86DD, 58, 0, 0, 0);
          mask = key_of(0, 0, 0, 16'hFFFF, 8'hFF, 0, 0, 0);
          action = action_of(2, 1, 0, 0, 16'h003A);
        end
        default: begin
          key = key_of(host(35), 0, 0, 0, 0, 0, 0, 0);
          mask = key_of(ALL48, 0, 0, 0, 0, 0, 0, 0);
          action = action_of(5, 0, 0, 0, 16'hFFFF);
        end
      endcase
    end
  endfunction

endpackage

module rxc_tb;

  import rxc_model_pkg::*;
  import rxc_frames_pkg::*;
  import rxc_tb_pkg::*;

  // CLOCK PLAN
  // First rising edges are offset so that the receive clocks and the time reference
  // never rise together, which keeps the expected timestamps exact.
  localparam realtime RX10_PERIOD = 6.4;
  localparam realtime RXQ_PERIOD  = 8.0;
  localparam realtime PTP_PERIOD  = 4.0;
  localparam realtime RX10_OFFSET = 1.3;
  localparam realtime RXQ_OFFSET  = 2.3;
  localparam realtime PTP_OFFSET  = 0.7;

  // Timestamp lag behind the bench's tick count at the SFD sampling edge, in ticks.  The
  // timer's own count starts 1 to 4 ticks after the bench's, and then the uplink lags
  // 5 to 6 ticks and a 1G port 7.
  localparam int TS_LAG_MIN = 5;
  localparam int TS_LAG_MAX = 12;

  // inputs change this long after a rising edge, outputs are read 10 ps before one
  localparam realtime DRIVE_DELAY = 0.05;

  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;

  localparam int SINK_OPEN   = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD   = 2;
  localparam int SINK_COUNT  = 3;    // whole frames, sink_allowance of them
  localparam int SINK_BEATS  = 4;    // sink_allowance beats

  // SIGNALS
  logic         core_clk = 0;
  logic         hclk = 0;
  logic         rx10_clk = 0;
  logic         rxq_clk = 0;
  logic         ptp_clk = 0;
  logic         scan_clk = 0;
  logic         core_rst_n = 0;
  logic         rx10_rst_n = 0;
  logic         rxq_rst_n = 0;
  logic         hresetn = 0;
  logic         ptp_rst_n = 0;

  logic [63:0]  rx10_rxd = {8{8'h07}};
  logic [7:0]   rx10_rxc = 8'hFF;
  logic [31:0]  rxq_rxd = '0;
  logic [3:0]   rxq_rxdv = '0;
  logic [3:0]   rxq_rxer = '0;

  wire [127:0]  m_axis_tdata;
  wire [15:0]   m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1;
  wire [81:0]   m_axis_tuser;
  wire [2:0]    m_axis_tdest;
  wire [4:0]    pause_req;

  logic         ahb_hsel = 0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic         ahb_hmastlock = 0;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [23:0]  scan_in = '0;
  wire  [23:0]  scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  rxc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx10_clk      (rx10_clk),
    .rx10_rst_n    (rx10_rst_n),
    .rx10_rxd      (rx10_rxd),
    .rx10_rxc      (rx10_rxc),
    .rxq_clk       (rxq_clk),
    .rxq_rst_n     (rxq_rst_n),
    .rxq_rxd       (rxq_rxd),
    .rxq_rxdv      (rxq_rxdv),
    .rxq_rxer      (rxq_rxer),
    .ptp_clk       (ptp_clk),
    .ptp_rst_n     (ptp_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .pause_req     (pause_req),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  string        test_name = "workload";
  int           seed = 1;
  rxc_random    random;
  rxc_model     model;
  int           units = 8;
  bit           units_given = 0;
  longint       core_cycles = 0;
  longint       rx10_cycles = 0;
  realtime      watchdog_ns = 300000.0;

  // OUTPUTS SAMPLED AHEAD OF EACH CORE EDGE
  // The bench reads these copies, taken 10 ps before the rising edge, so that what it
  // sees never depends on the order in which processes wake at the edge.
  logic [127:0] s_tdata;
  logic [15:0]  s_tkeep;
  logic         s_tlast;
  logic         s_tvalid;
  logic         s_tready;
  logic [81:0]  s_tuser;
  logic [2:0]   s_tdest;
  logic [4:0]   s_pause;
  logic         s_hreadyout;
  logic [31:0]  s_hrdata;
  logic         s_hresp;
  logic         s_core_rst_n = 0;

  // CLOCKS
  real core_half = 0.44445;
  int  core_phase = 0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half = period_ns / 2.0;
    forever begin
      #(core_half - 0.01);
      s_tdata = m_axis_tdata;
      s_tkeep = m_axis_tkeep;
      s_tlast = m_axis_tlast;
      s_tvalid = m_axis_tvalid;
      s_tready = m_axis_tready;
      s_tuser = m_axis_tuser;
      s_tdest = m_axis_tdest;
      s_pause = pause_req;
      s_hreadyout = ahb_hreadyout;
      s_hrdata = ahb_hrdata;
      s_hresp = ahb_hresp;
      s_core_rst_n = core_rst_n;
      #0.01;
      core_clk = 1;
      core_phase = (core_phase + 1) % 4;
      if (core_phase == 0)
        hclk = 1;
      else if (core_phase == 2)
        hclk = 0;
      #(core_half);
      core_clk = 0;
    end
  end

  initial begin
    #(RX10_OFFSET);
    forever begin
      rx10_clk = 1;
      #(RX10_PERIOD / 2);
      rx10_clk = 0;
      #(RX10_PERIOD / 2);
    end
  end

  initial begin
    #(RXQ_OFFSET);
    forever begin
      rxq_clk = 1;
      #(RXQ_PERIOD / 2);
      rxq_clk = 0;
      #(RXQ_PERIOD / 2);
    end
  end

  initial begin
    #(PTP_OFFSET);
    forever begin
      ptp_clk = 1;
      #(PTP_PERIOD / 2);
      ptp_clk = 0;
      #(PTP_PERIOD / 2);
    end
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  always @(posedge rx10_clk)
    rx10_cycles <= rx10_cycles + 1;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    end
  end

  // TIME REFERENCE
  // Bench view of the count: rising edges of ptp_clk since the last release.
  realtime ptp_low_times [$];
  realtime ptp_high_times [$];
  time_list rx_low_times [2];      // receive resets, 10G and 1G
  time_list rx_high_times [2];
  int       lag_low [int];         // by port and epoch, 1000 * epoch + port
  int       lag_high [int];
  int       invalid_timestamps = 0;

  function automatic longint ptp_edges(realtime from_time, realtime to_time);
    longint first;
    longint last;
    first = longint'($floor((from_time - PTP_OFFSET) / PTP_PERIOD)) + 1;
    last = longint'($floor((to_time - PTP_OFFSET) / PTP_PERIOD));
    return (last >= first) ? last - first + 1 : 0;
  endfunction

  // count in force at time t, from the release before it (or the one before that, with back = 1)
  function automatic longint ptp_count_at(realtime t, int back);
    int index;
    index = -1;
    foreach (ptp_high_times[i])
      if (ptp_high_times[i] <= t)
        index = i;
    index -= back;
    if (index < 0)
      return -1000;
    return ptp_edges(ptp_high_times[index], t);
  endfunction

  function automatic int ptp_epoch_at(realtime t);
    int index;
    index = 0;
    foreach (ptp_high_times[i])
      if (ptp_high_times[i] <= t)
        index = i;
    return index;
  endfunction

  // Invalid timestamps are allowed from an assertion until the release has crossed and
  // 8 receive cycles more, and required well inside that span.
  function automatic void check_timestamp(rxc_frame f, logic [31:0] value, logic valid);
    realtime t;
    realtime rx;
    realtime assert_time;
    realtime release_time;
    bit      may_invalid;
    bit      must_invalid;
    longint  lag;
    longint  lag_before;
    int      epoch;
    int      uplink;
    time_list lows;
    time_list highs;

    t = f.sfd_time;
    rx = (f.port == 0) ? RX10_PERIOD : RXQ_PERIOD;
    may_invalid = 0;
    must_invalid = 0;
    foreach (ptp_low_times[i]) begin
      assert_time = ptp_low_times[i];
      release_time = (i < ptp_high_times.size()) ? ptp_high_times[i] : 1.0e12;
      if (t >= assert_time && t <= release_time + 3 * PTP_PERIOD + 14 * rx)
        may_invalid = 1;
      if (t >= assert_time + 3 * PTP_PERIOD + 6 * rx && t <= release_time + 8 * rx)
        must_invalid = 1;
    end

    lows = rx_low_times[f.port > 0];
    highs = rx_high_times[f.port > 0];
    for (int i = 0; i < lows.items.size(); i++) begin
      assert_time = lows.items[i];
      release_time = (i < highs.items.size()) ? highs.items[i] : 1.0e12;
      if (t >= assert_time && t <= release_time + 12 * rx)
        may_invalid = 1;
    end

    if (!valid) begin
      invalid_timestamps++;
      if (!may_invalid)
        fail($sformatf("%s: timestamp marked invalid away from any timer reset", f.describe()));
      return;
    end
    if (must_invalid)
      fail($sformatf("%s: timestamp marked valid during a timer reset", f.describe()));

    lag = ptp_count_at(t, 0) - longint'(value);
    if (lag >= TS_LAG_MIN && lag <= TS_LAG_MAX) begin
      if (!may_invalid) begin
        epoch = 1000 * ptp_epoch_at(t) + f.port;
        if (!lag_low.exists(epoch) || lag < lag_low[epoch])
          lag_low[epoch] = int'(lag);
        if (!lag_high.exists(epoch) || lag > lag_high[epoch])
          lag_high[epoch] = int'(lag);
        if (lag_high[epoch] - lag_low[epoch] > ((f.port == 0) ? 1 : 0))
          fail($sformatf("%s: timestamp lag varies from %0d to %0d ticks on one port",
                         f.describe(), lag_low[epoch], lag_high[epoch]));
        // a 1G timestamp lags one or two ticks more than an uplink one
        uplink = epoch - f.port;
        for (int p = 1; p <= 4; p++)
          if (lag_low.exists(uplink) && lag_low.exists(uplink + p) &&
              (lag_low[uplink + p] - lag_high[uplink] < 1 || lag_high[uplink + p] - lag_low[uplink] > 2))
            fail($sformatf("%s: port %0d lags %0d ticks, the uplink %0d to %0d", f.describe(), p,
                           lag_low[uplink + p], lag_low[uplink], lag_high[uplink]));
      end
      return;
    end
    lag_before = ptp_count_at(t, 1) - longint'(value);
    if (may_invalid && lag_before >= TS_LAG_MIN && lag_before <= TS_LAG_MAX)
      return;
    fail($sformatf("%s: timestamp 0x%08h is %0d ticks behind the count at its SFD", f.describe(), value, lag));
  endfunction

  // FRAME CRAFTING
  // One builder and one generator for each port and for the sink, so that the order in
  // which processes wake at a time step never changes what they draw.
  rxc_frame_maker makers [5];
  rxc_random      port_random [5];
  rxc_random      sink_random;

  function automatic frame_spec_t plain_spec(int port, logic [47:0] dmac, int length);
    rxc_frame_maker maker;
    maker = makers[port];
    return maker.plain_spec(port, dmac, length);
  endfunction

  function automatic rxc_frame build(frame_spec_t s);
    rxc_frame_maker maker;
    maker = makers[s.port];
    return maker.build(s);
  endfunction

  function automatic frame_spec_t random_spec(int port, int profile);
    rxc_frame_maker maker;
    maker = makers[port];
    return maker.random_spec(port, profile);
  endfunction

  // GENERATOR STATE
  frame_queue tx_queue [5];
  bit       hold [5] = '{default: 0};
  bit       port_uncertain [5] = '{default: 1};
  bit       overrun_window [5] = '{default: 0};
  bit       full_window = 0;
  int       mark_count [5] = '{default: 0};
  bit       uplink_busy = 0;
  bit       quad_busy [4] = '{default: 0};

  function automatic void frame_started(rxc_frame f, realtime t);
    f.started = 1;
    f.sfd_time = t;
    if (port_uncertain[f.port])
      f.optional = 1;
    if (overrun_window[f.port]) begin
      f.overrun_may = 1;
      f.optional = 1;
    end
    if (full_window) begin
      f.full_may = 1;
      f.optional = 1;
    end
    model.predict(f);
    if (model.stimulus_error != "")
      fail(model.stimulus_error);
  endfunction

  function automatic void frame_ended(rxc_frame f, realtime t);
    f.ended = 1;
    f.end_time = t;
    if (f.abort_certain && t - f.reset_time >= 4 * ((f.port == 0) ? RX10_PERIOD : RXQ_PERIOD)) begin
      f.abort = ABORT_MUST;
      model.withdraw(f);
    end
  endfunction

  // 10G GENERATOR
  // Symbols: [7:0] byte, [8] control, [9] SFD, [10] frame end, [11] mark.
  localparam int SYMBOL_IDLE = 'h107;
  localparam int SYMBOL_SFD  = 'h200;
  localparam int SYMBOL_END  = 'h400;
  localparam int SYMBOL_MARK = 'h800;

  int       symbols10 [$];
  rxc_frame frames10 [$];
  longint   pushed10 = 0;

  function automatic void push10(int symbol);
    symbols10.push_back(symbol);
    pushed10++;
  endfunction

  function automatic void push_frame_10g(rxc_frame f);
    int lane;
    int offset;
    lane = int'(pushed10 % 8);
    while (!((f.lane < 0 && (lane == 0 || lane == 4)) || lane == f.lane)) begin
      push10(SYMBOL_IDLE);
      lane = (lane + 1) % 8;
    end
    // a start inside the frame goes to lane 0 or 4, as a PCS would put it
    if (f.start_inside) begin
      offset = lane + 2 + f.preamble;
      while (((offset + f.error_at) % 8) != 0 && ((offset + f.error_at) % 8) != 4)
        f.error_at++;
    end
    frames10.push_back(f);
    push10('h1FB);
    for (int i = 0; i < f.preamble; i++)
      push10((i == f.preamble_error_at) ? 'h1FE : 'h055);
    push10((f.preamble_error_at >= 0) ? 'h0D5 : 'h0D5 | SYMBOL_SFD);
    for (int i = 0; i < f.data.size(); i++) begin
      if (i == f.error_at && f.start_inside) begin
        push10('h1FB | SYMBOL_END);
        repeat (6) push10('h055);
        push10('h0D5);
        for (int k = i; k < f.data.size(); k++)
          push10(int'(f.data[k]));
        push10('h1FD);
        break;
      end
      if (i == f.error_at)
        push10('h1FE | ((i == f.mark_at) ? SYMBOL_MARK : 0));
      else
        push10(int'(f.data[i]) | ((i == f.mark_at) ? SYMBOL_MARK : 0));
    end
    if (!f.start_inside)
      push10('h1FD | SYMBOL_END);
    repeat (f.gap) push10(SYMBOL_IDLE);
  endfunction

  always @(posedge rx10_clk) begin
    logic [63:0] data;
    logic [7:0]  control;
    int          symbol;
    rxc_frame    next_frame;
    frame_queue  waiting;
    waiting = tx_queue[0];
    if (symbols10.size() < 8 && !hold[0] && waiting.items.size() > 0) begin
      next_frame = waiting.items.pop_front();
      push_frame_10g(next_frame);
    end
    while (symbols10.size() < 8)
      push10(SYMBOL_IDLE);
    for (int lane = 0; lane < 8; lane++) begin
      symbol = symbols10.pop_front();
      data[8 * lane +: 8] = symbol[7:0];
      control[lane] = symbol[8];
      if (symbol & SYMBOL_SFD)
        frame_started(frames10[0], $realtime + RX10_PERIOD);
      if (symbol & SYMBOL_MARK)
        mark_count[0]++;
      if (symbol & SYMBOL_END) begin
        frame_ended(frames10[0], $realtime + RX10_PERIOD);
        void'(frames10.pop_front());
      end
    end
    uplink_busy <= frames10.size() > 0 || symbols10.size() > 0;
    rx10_rxd <= data;
    rx10_rxc <= control;
  end

  // 1G GENERATORS
  // Symbols: [7:0] byte, [8] rxdv, [9] rxer, [10] SFD, [11] frame end, [12] mark.
  localparam int Q_DV   = 'h100;
  localparam int Q_ER   = 'h200;
  localparam int Q_SFD  = 'h400;
  localparam int Q_END  = 'h800;
  localparam int Q_MARK = 'h1000;

  symbol_queue symbols1 [4];
  frame_queue  frames1 [4];

  function automatic void push_frame_1g(int port, rxc_frame f);
    symbol_queue line;
    frame_queue  on_line;
    line = symbols1[port - 1];
    on_line = frames1[port - 1];
    on_line.items.push_back(f);
    for (int i = 0; i < f.preamble; i++)
      line.items.push_back(Q_DV | 'h55 | ((i == f.preamble_error_at) ? Q_ER : 0) |
                           ((f.no_sfd && i == f.preamble - 1) ? Q_END : 0));
    if (!f.no_sfd) begin
      line.items.push_back(Q_DV | 'hD5 | Q_SFD);
      for (int i = 0; i < f.data.size(); i++)
        line.items.push_back(Q_DV | int'(f.data[i]) | ((i == f.error_at) ? Q_ER : 0) |
                             ((i == f.mark_at) ? Q_MARK : 0) |
                             ((i == f.data.size() - 1) ? Q_END : 0));
    end
    repeat (f.gap) line.items.push_back(0);
  endfunction

  always @(posedge rxq_clk) begin
    logic [31:0] data;
    logic [3:0]  valid;
    logic [3:0]  error;
    int          symbol;
    rxc_frame    next_frame;
    frame_queue  waiting;
    frame_queue  on_line;
    symbol_queue line;
    for (int index = 0; index < 4; index++) begin
      waiting = tx_queue[index + 1];
      line = symbols1[index];
      on_line = frames1[index];
      if (line.items.size() == 0 && !hold[index + 1] && waiting.items.size() > 0) begin
        next_frame = waiting.items.pop_front();
        push_frame_1g(index + 1, next_frame);
      end
      symbol = (line.items.size() > 0) ? line.items.pop_front() : 0;
      data[8 * index +: 8] = symbol[7:0];
      valid[index] = symbol[8];
      error[index] = symbol[9];
      if (symbol & Q_SFD)
        frame_started(on_line.items[0], $realtime + RXQ_PERIOD);
      if (symbol & Q_MARK)
        mark_count[index + 1]++;
      if (symbol & Q_END) begin
        frame_ended(on_line.items[0], $realtime + RXQ_PERIOD);
        void'(on_line.items.pop_front());
      end
      quad_busy[index] <= on_line.items.size() > 0 || line.items.size() > 0;
    end
    rxq_rxd <= data;
    rxq_rxdv <= valid;
    rxq_rxer <= error;
  end

  function automatic void record_time(time_list times);
    times.items.push_back($realtime);
  endfunction

  function automatic int waiting_frames(int port);
    frame_queue waiting;
    waiting = tx_queue[port];
    return waiting.items.size();
  endfunction

  function automatic bit port_busy(int port);
    return waiting_frames(port) > 0 || ((port == 0) ? uplink_busy : quad_busy[port - 1]);
  endfunction

  function automatic bit lines_idle();
    for (int p = 0; p < 5; p++)
      if (port_busy(p))
        return 0;
    return 1;
  endfunction

  task automatic send(rxc_frame f);
    frame_queue waiting;
    waiting = tx_queue[f.port];
    waiting.items.push_back(f);
  endtask

  // keep a port's line busy with profile frames until a time
  task automatic feed(int port, int profile, realtime deadline, int percent_gap);
    rxc_frame  f;
    rxc_random random;
    random = port_random[port];
    while ($realtime < deadline) begin
      if (waiting_frames(port) < 2) begin
        f = build(random_spec(port, profile));
        if (profile == PROFILE_MIN)
          f.lane = -1;
        else if (port == 0) begin
          f.preamble = random.range(1, 6);
          f.lane = random.chance(50) ? 0 : 4;
          f.gap = random.range(11, 40);
        end else
          f.preamble = random.range(1, 7);
        if (percent_gap > 0 && random.chance(percent_gap))
          f.gap += (port == 0) ? random.range(8, 200) : random.range(8, 60);
        send(f);
      end
      if (port == 0)
        @(posedge rx10_clk);
      else
        @(posedge rxq_clk);
    end
  endtask

  task automatic feed_all(int profile, realtime duration, int percent_gap);
    realtime deadline;
    deadline = $realtime + duration;
    fork
      feed(0, profile, deadline, percent_gap);
      feed(1, profile, deadline, percent_gap);
      feed(2, profile, deadline, percent_gap);
      feed(3, profile, deadline, percent_gap);
      feed(4, profile, deadline, percent_gap);
    join
  endtask

  task automatic wait_lines_idle();
    do
      @(posedge rxq_clk);
    while (!lines_idle());
  endtask

  // EGRESS SINK
  int           sink_mode = SINK_OPEN;
  int           sink_percent = 100;
  int           sink_allowance = 0;
  bit           sink_frame_open = 0;
  byte unsigned sink_bytes [$];
  logic [81:0]  sink_tuser = '0;
  logic [2:0]   sink_tdest = '0;
  bit           sink_waiting = 0;
  logic [276:0] sink_held = '0;
  bit           sink_idle_known = 0;
  logic [144:0] sink_idle_payload = '0;
  int           core_reset_cycles = 0;
  int           core_quiet_cycles = 0;
  int           frames_out = 0;
  int           out_queues [$];

  function automatic void check_frame(logic [81:0] tuser, logic [2:0] tdest);
    rxc_frame     f;
    string        error;
    byte unsigned data [];
    int           port;

    data = new[sink_bytes.size()];
    foreach (sink_bytes[i])
      data[i] = sink_bytes[i];
    port = int'(tuser[49:47]);
    error = model.deliver(port, int'(tdest), data, f);
    if (error != "")
      fail(error);
    frames_out++;
    f.out_time = $realtime;
    out_queues.push_back(int'(tdest));

    if (int'(tuser[46:33]) != f.length)
      fail($sformatf("%s: length %0d in tuser", f.describe(), tuser[46:33]));
    if (int'(tuser[52:50]) != f.grade)
      fail($sformatf("%s: grade %0d in tuser, expected %0d", f.describe(), tuser[52:50], f.grade));
    if (tuser[53] != f.hit || int'(tuser[62:54]) != (f.hit ? f.rule : 0))
      fail($sformatf("%s: rule hit %0d number %0d in tuser, expected hit %0d number %0d",
                     f.describe(), tuser[53], tuser[62:54], f.hit, f.rule));
    if (int'(tuser[65:63]) != f.prio)
      fail($sformatf("%s: priority %0d in tuser, expected %0d", f.describe(), tuser[65:63], f.prio));
    if (tuser[81:66] != f.action.flow_tag)
      fail($sformatf("%s: FLOW_TAG 0x%04h in tuser, expected 0x%04h", f.describe(), tuser[81:66], f.action.flow_tag));
    check_timestamp(f, tuser[31:0], tuser[32]);
  endfunction

  function automatic void take_beat();
    int count;
    if (!sink_frame_open) begin
      sink_frame_open = 1;
      sink_tuser = s_tuser;
      sink_tdest = s_tdest;
    end else if (s_tuser != sink_tuser || s_tdest != sink_tdest)
      fail("m_axis_tuser or m_axis_tdest changed within a frame");
    if (!s_tlast && s_tkeep != 16'hFFFF)
      fail($sformatf("m_axis_tkeep 0x%04h on a beat that is not the last", s_tkeep));
    if (s_tlast && (s_tkeep == 0 || ((s_tkeep + 17'd1) & s_tkeep) != 0))
      fail($sformatf("m_axis_tkeep 0x%04h on a last beat", s_tkeep));
    count = $countones(s_tkeep);
    for (int i = 0; i < count; i++)
      sink_bytes.push_back(s_tdata[8 * i +: 8]);
    if (sink_bytes.size() > 2100)
      fail("frame at the egress longer than any frame sent");
    if (sink_mode == SINK_BEATS && sink_allowance > 0)
      sink_allowance--;
    if (s_tlast) begin
      check_frame(sink_tuser, sink_tdest);
      sink_frame_open = 0;
      sink_bytes.delete();
      if (sink_mode == SINK_COUNT && sink_allowance > 0)
        sink_allowance--;
    end
  endfunction

  // The core's reset acts and ends a few cycles after core_rst_n, so beats are ignored
  // from the assertion until 6 cycles after the release.
  always @(posedge core_clk) begin
    logic next_ready;
    if (!s_core_rst_n)
      core_quiet_cycles = 6;
    if (core_quiet_cycles > 0) begin
      core_quiet_cycles--;
      sink_frame_open = 0;
      sink_bytes.delete();
      sink_waiting = 0;
      sink_idle_known = 0;
    end
    if (!s_core_rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles > 4 && (s_tvalid !== 1'b0 || s_pause !== 5'b0))
        fail("m_axis_tvalid or pause_req high during a core reset");
    end else if (core_quiet_cycles == 0) begin
      core_reset_cycles = 0;
      if (sink_waiting) begin
        if (!s_tvalid)
          fail("m_axis_tvalid fell without a handshake");
        if ({s_tdata, s_tkeep, s_tlast, s_tuser, s_tdest} != sink_held)
          fail("m_axis payload changed while m_axis_tready was low");
      end
      // The egress changes its data only with a new beat, so an idle stream holds the last one.
      if (!s_tvalid && sink_idle_known && {s_tdata, s_tkeep, s_tlast} != sink_idle_payload)
        fail("m_axis_tdata, m_axis_tkeep or m_axis_tlast changed with m_axis_tvalid low");
      sink_idle_payload = {s_tdata, s_tkeep, s_tlast};
      sink_idle_known = 1;
      if (s_tvalid && s_tready)
        take_beat();
      sink_waiting = s_tvalid && !s_tready;
      sink_held = {s_tdata, s_tkeep, s_tlast, s_tuser, s_tdest};
    end
    case (sink_mode)
      SINK_RANDOM: next_ready = sink_random.chance(sink_percent);
      SINK_HOLD:   next_ready = 0;
      SINK_COUNT:  next_ready = sink_allowance > 0;
      SINK_BEATS:  next_ready = sink_allowance > 0;
      default:     next_ready = 1;
    endcase
    m_axis_tready <= next_ready;
  end

  // PAUSE outside the limits run
  bit pause_must_be_low = 1;

  always @(posedge core_clk)
    if (pause_must_be_low && s_core_rst_n && s_pause != 5'b0)
      fail($sformatf("pause_req 0x%02h with the buffer nearly empty", s_pause));

  // AHB-LITE MASTER
  // One process runs every transfer.  Callers post a request and wait for its answer,
  // which keeps each call site small once the simulator has inlined it.
  bit          ahb_busy = 0;
  bit          ahb_request_write = 0;
  int          ahb_request_address = 0;
  logic [31:0] ahb_request_data = '0;
  logic [2:0]  ahb_request_size = 3'd2;
  bit          ahb_request_now = 0;
  logic [31:0] ahb_answer_data = '0;
  int          ahb_answer_status = 0;
  int          ahb_answer_waits = 0;
  int          ahb_requests = 0;
  int          ahb_answers = 0;
  realtime     ahb_address_time = 0.0;

  // With now set, the address phase is driven at the current hclk edge.
  task automatic ahb_transfer(input bit write, input int address, input logic [31:0] wdata,
                              input logic [2:0] size, input bit now,
                              output logic [31:0] rdata, output int status, output int waits);
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1;
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = wdata;
    ahb_request_size = size;
    ahb_request_now = now;
    ahb_requests++;
    wait (ahb_answers == ahb_requests);
    rdata = ahb_answer_data;
    status = ahb_answer_status;
    waits = ahb_answer_waits;
    ahb_busy = 0;
  endtask

  initial begin
    int  status;
    int  waits;
    bit  error_first;
    forever begin
      wait (ahb_answers != ahb_requests);
      if (!ahb_request_now) begin
        @(posedge hclk);
        #(DRIVE_DELAY);
      end
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = ahb_request_address;
      ahb_hwrite = ahb_request_write;
      ahb_hsize = ahb_request_size;
      ahb_hburst = 3'b000;
      ahb_address_time = $realtime;
      status = AHB_OKAY;
      waits = 0;
      error_first = 0;
      ahb_answer_data = '0;

      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          status = AHB_ABORTED;
          break;
        end
        if (s_hreadyout)
          break;
        if (++waits > 1000)
          fail("AHB address phase held for 1000 cycles");
      end
      #(DRIVE_DELAY);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;

      if (status != AHB_ABORTED) begin
        ahb_hwdata = ahb_request_data;
        waits = 0;
        forever begin
          @(posedge hclk);
          if (!hresetn) begin
            status = AHB_ABORTED;
            break;
          end
          if (s_hreadyout) begin
            ahb_answer_data = s_hrdata;
            status = s_hresp ? AHB_ERROR : AHB_OKAY;
            break;
          end
          error_first = s_hresp;
          if (++waits > 1000)
            fail($sformatf("AHB transfer to 0x%03h took 1000 wait states", ahb_request_address));
        end
        if (status == AHB_ERROR && !error_first)
          fail($sformatf("ERROR response to 0x%03h without its first cycle", ahb_request_address));
      end
      ahb_answer_status = status;
      ahb_answer_waits = waits;
      ahb_answers++;
    end
  end

  task automatic reg_write(int address, logic [31:0] value);
    logic [31:0] unused;
    int          status;
    int          waits;
    ahb_transfer(1, address, value, 3'd2, 0, unused, status, waits);
    if (status != AHB_OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h got %s", value, address, status == AHB_ERROR ? "ERROR" : "no answer"));
    check_waits(address, waits);
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    int status;
    int waits;
    ahb_transfer(0, address, 0, 3'd2, 0, value, status, waits);
    if (status != AHB_OKAY)
      fail($sformatf("read of 0x%03h got %s", address, status == AHB_ERROR ? "ERROR" : "no answer"));
    check_waits(address, waits);
  endtask

  task automatic reg_expect(int address, logic [31:0] value, logic [31:0] mask, string name);
    logic [31:0] seen;
    reg_read(address, seen);
    if ((seen & mask) != (value & mask))
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, seen & mask, value & mask));
  endtask

  // STATUS AND LINKS
  task automatic wait_ready(bit [4:0] ports, realtime limit);
    logic [31:0] status;
    realtime     deadline;
    deadline = $realtime + limit;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0] && (status[8:4] & ports) == ports)
        break;
      if ($realtime > deadline)
        fail($sformatf("STATUS 0x%08h: buffer or ports not ready after %0.0f ns", status, limit));
      repeat (8) @(posedge hclk);
    end
    for (int p = 0; p < 5; p++)
      if (ports[p])
        port_uncertain[p] = 0;
  endtask

  // RULES
  logic [31:0] staged [8];

  task automatic rule_wait();
    logic [31:0] command;
    longint      start;
    start = core_cycles;
    forever begin
      reg_read(REG_RULE_CMD, command);
      if (!command[31])
        break;
      if (core_cycles - start > 400)
        fail("RULE_CMD BUSY still set after 400 core cycles");
    end
    if (core_cycles - start > 110)
      fail($sformatf("RULE_CMD BUSY fell only after %0d core cycles", core_cycles - start));
  endtask

  task automatic rule_write(int number, logic [111:0] key, logic [111:0] mask, action_t action, bit valid);
    logic [255:0] word;
    word = {action, mask, key};
    for (int i = 0; i < 8; i++)
      if (staged[i] !== word[32 * i +: 32]) begin
        reg_write(REG_RULE_DATA + 4 * i, word[32 * i +: 32]);
        staged[i] = word[32 * i +: 32];
      end
    reg_write(REG_RULE_CMD, 32'(number) | (32'(valid) << 13) | (32'd1 << 12));
    rule_wait();
    model.set_rule(number, key, mask, action, valid);
  endtask

  task automatic rule_read(int number, output logic [255:0] word, output bit valid);
    logic [31:0] value;
    reg_write(REG_RULE_CMD, 32'(number));
    rule_wait();
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_RULE_DATA + 4 * i, value);
      word[32 * i +: 32] = value;
      staged[i] = value;
    end
    reg_read(REG_RULE_CMD, value);
    valid = value[13];
  endtask

  task automatic rule_check(int number);
    logic [255:0] word;
    bit           valid;
    rule_read(number, word, valid);
    if (number >= 64 * units)
      return;
    if (valid != model.rule_valid[number] || (model.rule_known[number] &&
        word != {model.rule_action[number], model.rule_mask[number], model.rule_key[number]}))
      fail($sformatf("rule %0d reads back valid %0d 0x%064h", number, valid, word));
  endtask

  // MATCH_UNITS may be 6 to 8 and is not visible at the ports.  Rules beyond 64 x
  // MATCH_UNITS are ignored, so an unbuilt unit reads back the staging word and a built
  // one what was written to it.  With +units=N the count is checked instead.
  task automatic probe_units();
    logic [255:0] word;
    bit           valid;
    int           found;
    found = 6;
    for (int u = 7; u >= 6; u--) begin
      rule_write(64 * u, 112'h5A5A, 112'hFFFF, 32'h0000_A501, 0);
      reg_write(REG_RULE_DATA, 32'h1234_0000);
      staged[0] = 32'h1234_0000;
      rule_read(64 * u, word, valid);
      if (word[31:0] == 32'h0000_5A5A) begin
        found = u + 1;
        break;
      end
    end
    if (units_given && found != units)
      fail($sformatf("rules read back as if MATCH_UNITS were %0d, not %0d", found, units));
    units = found;
    model.units = units;
    $display("match units: %0d", units);
  endtask

  function automatic int rule_number(int k);
    return (k % units) * 64 + (k / units) * 5 + 1;
  endfunction

  task automatic load_rules(int count);
    logic [111:0] key;
    logic [111:0] mask;
    action_t      action;

    // an invalid rule that would hit every key
    rule_write(0, '0, '0, action_of(7, 1, 0, 0, 16'hDEAD), 0);
    for (int k = 0; k < count; k++) begin
      rule_content(k, key, mask, action);
      rule_write((k == 47) ? 64 * units - 1 : rule_number(k), key, mask, action, 1);
    end
  endtask

  task automatic set_default_action(action_t action, int prio);
    reg_write(REG_DEFAULT_ACTION, action);
    reg_write(REG_DEFAULT_PRIO, prio);
    model.default_action = action;
    model.default_prio = 3'(prio);
  endtask

  // accept groups 0 to 3 and 8 to 9, and whatever shares their bits
  task automatic set_hash_table();
    logic [63:0] table_bits;
    table_bits = '0;
    for (int i = 0; i < 10; i++)
      if (i < 4 || i >= 8)
        table_bits[hash_index(group(i))] = 1;
    reg_write(REG_MCAST_HASH_LO, table_bits[31:0]);
    reg_write(REG_MCAST_HASH_HI, table_bits[63:32]);
    model.mcast_hash = table_bits;
  endtask

  task automatic standard_setup(int rule_count);
    load_rules(rule_count);
    set_default_action(action_of(0, 0, 0, 0, 16'hD0D0), 2);
    set_hash_table();
  endtask

  // COUNTERS
  task automatic check_counters();
    longint      low [int];
    longint      high [int];
    logic [31:0] value;
    model.counter_ranges(low, high);
    foreach (low[address]) begin
      reg_read(address, value);
      if (longint'(value) < low[address] || longint'(value) > high[address])
        fail($sformatf("counter 0x%03h reads %0d, expected %0d to %0d", address, value, low[address], high[address]));
    end
  endtask

  task automatic read_counter(int address, output longint value);
    logic [31:0] word;
    reg_read(address, word);
    value = word;
  endtask

  // RESETS
  task automatic start_up();
    core_rst_n = 0;
    rx10_rst_n = 0;
    rxq_rst_n = 0;
    hresetn = 0;
    ptp_rst_n = 0;
    ptp_low_times.push_back(0.0);
    #60;
    @(negedge ptp_clk);
    ptp_rst_n = 1;
    ptp_high_times.push_back($realtime);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1;
    @(posedge rx10_clk);
    #(DRIVE_DELAY);
    rx10_rst_n = 1;
    @(posedge rxq_clk);
    #(DRIVE_DELAY);
    rxq_rst_n = 1;
    repeat (4) @(posedge hclk);
    wait_ready(5'h1F, 2000.0);
    probe_units();
  endtask

  // A frame still on the line at an ingress reset may be aborted, and must be if it
  // ends well after the reset has acted and was admitted for certain.  A frame that
  // ended just before the reset may go either way.
  function automatic void ingress_reset_seen(int first_port, int last_port, realtime t);
    rxc_frame f;
    realtime  rx;
    foreach (model.frames[i]) begin
      f = model.frames[i];
      if (f.port < first_port || f.port > last_port || f.delivered || f.abort == ABORT_MUST)
        continue;
      rx = (f.port == 0) ? RX10_PERIOD : RXQ_PERIOD;
      if (!f.ended) begin
        f.reset_time = t;
        f.abort_certain = !f.optional && t - f.sfd_time >= 8 * rx;
        f.abort = ABORT_MAY;
        f.optional = 1;
      end else if (t - f.end_time < 8 * rx) begin
        f.abort = ABORT_MAY;
        f.optional = 1;
      end
    end
    for (int p = first_port; p <= last_port; p++)
      port_uncertain[p] = 1;
  endfunction

  // With start_at_release the first symbols of a frame are driven at the releasing edge,
  // so that the ingress samples them in its first cycle out of reset.
  task automatic reset_rx10(realtime duration, bit start_at_release);
    rxc_frame f;
    rx10_rst_n = 0;
    record_time(rx_low_times[0]);
    ingress_reset_seen(0, 0, $realtime);
    #(duration);
    if (start_at_release) begin
      @(negedge rx10_clk);
      f = build(plain_spec(0, host(2), 64));
      f.lane = 0;
      push_frame_10g(f);
    end
    @(posedge rx10_clk);
    #(DRIVE_DELAY);
    rx10_rst_n = 1;
    record_time(rx_high_times[0]);
  endtask

  // The 1G lines keep running through the reset.  A frame starts at the release on
  // each port given in start_ports, whose line must then be idle.
  task automatic reset_rxq(realtime duration, bit [4:0] start_ports);
    rxq_rst_n = 0;
    record_time(rx_low_times[1]);
    ingress_reset_seen(1, 4, $realtime);
    #(duration);
    @(negedge rxq_clk);
    for (int p = 1; p <= 4; p++)
      if (start_ports[p])
        push_frame_1g(p, build(plain_spec(p, host(3 + p), 64)));
    @(posedge rxq_clk);
    #(DRIVE_DELAY);
    rxq_rst_n = 1;
    record_time(rx_high_times[1]);
  endtask

  // RUN END
  task automatic drain(realtime limit);
    realtime deadline;
    wait_lines_idle();
    sink_mode = SINK_OPEN;
    deadline = $realtime + limit;
    while (model.required_left() > 0) begin
      if ($realtime > deadline)
        fail($sformatf("%0d frames never left, first %s", model.required_left(), model.first_required_left()));
      repeat (50) @(posedge core_clk);
    end
    #1500;
    model.drop_optional();
  endtask

  task automatic check_idle_buffer();
    logic [31:0] value;
    realtime     deadline;
    deadline = $realtime + 3000.0;
    forever begin
      reg_read(REG_FREE_CELLS, value);
      if (value[8:0] == 9'd256)
        break;
      if ($realtime > deadline)
        fail($sformatf("FREE_CELLS reads %0d with the block idle", value[8:0]));
      #200;
    end
  endtask

  function automatic void summary();
    int started;
    int dropped;
    int optional;
    int aborted;
    started = 0;
    dropped = 0;
    optional = 0;
    aborted = 0;
    foreach (model.frames[i]) begin
      started++;
      if (model.frames[i].outcome != OUT_ENQUEUED)
        dropped++;
      if (model.frames[i].optional && !model.frames[i].delivered)
        optional++;
      if (model.frames[i].abort == ABORT_MUST)
        aborted++;
    end
    $display("since the last core reset: %0d frames started, %0d predicted dropped, %0d aborted, %0d optional and not seen; in the run %0d frames out in %0.1f us, %0d with invalid timestamps",
             started, dropped, aborted, optional, frames_out, $realtime / 1000.0, invalid_timestamps);
  endfunction

  task automatic finish_run();
    drain(30000.0);
    check_idle_buffer();
    if (pause_req != 0)
      fail($sformatf("pause_req 0x%02h with the buffer empty", pause_req));
    check_counters();
    summary();
    $display("FIGURE cycles %0d", core_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // HELPERS FOR THE RUNS
  function automatic int rejected_group(int start);
    int candidate;
    for (int i = 0; i < 64; i++) begin
      candidate = (start + i) % 64;
      if (!model.mcast_hash[hash_index(group(candidate))])
        return candidate;
    end
    return 4;
  endfunction

  task automatic wait_port_idle(int port);
    do
      if (port == 0)
        @(posedge rx10_clk);
      else
        @(posedge rxq_clk);
    while (port_busy(port));
  endtask

  // no frame on the lines or due at the egress, and drops settled
  task automatic wait_quiet();
    realtime deadline;
    wait_lines_idle();
    deadline = $realtime + 20000.0;
    while (model.required_left() > 0) begin
      if ($realtime > deadline)
        fail($sformatf("%0d frames never left, first %s", model.required_left(), model.first_required_left()));
      repeat (50) @(posedge core_clk);
    end
    #800;
  endtask

  task automatic send_spec(frame_spec_t s);
    send(build(s));
  endtask

  // TIME SNAPSHOT
  task automatic snap_request(input bit now, output int status, output realtime at);
    logic [31:0] unused;
    int          waits;
    ahb_transfer(1, REG_TIME_SNAP_CTRL, 32'h1, 3'd2, now, unused, status, waits);
    at = $realtime;
    if ((status == AHB_OKAY && waits != 0) || (status == AHB_ERROR && waits != 1))
      fail($sformatf("TIME_SNAP_CTRL answered %s after %0d wait states", (status == AHB_ERROR) ? "ERROR" : "OKAY", waits));
  endtask

  task automatic snap_wait(output logic [31:0] control);
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_TIME_SNAP_CTRL, control);
      if (!control[0])
        return;
    end
    fail("TIME_SNAP_CTRL BUSY never fell");
  endtask

  task automatic snap_check(realtime at, int back);
    logic [31:0] value;
    longint      difference;
    reg_read(REG_TIME_SNAP_VALUE, value);
    difference = longint'(value) - ptp_count_at(at, back);
    if (difference < -6 || difference > 8)
      fail($sformatf("TIME_SNAP_VALUE %0d is %0d ticks from the count at the request", value, difference));
  endtask

  // request, expecting it to be taken and to end VALID
  task automatic snap_good();
    int          status;
    realtime     at;
    logic [31:0] control;
    snap_request(0, status, at);
    if (status != AHB_OKAY)
      fail("snapshot request refused with the timer running");
    snap_wait(control);
    if (control[2:0] != 3'b010)
      fail($sformatf("snapshot ended with TIME_SNAP_CTRL 0x%0h", control[2:0]));
    snap_check(at, 0);
  endtask

  // retry while the two sides realign after a timer reset
  task automatic snap_retry();
    int          status;
    realtime     at;
    logic [31:0] control;
    for (int i = 0; i < 60; i++) begin
      snap_request(0, status, at);
      if (status == AHB_OKAY) begin
        snap_wait(control);
        if (control[2:0] != 3'b010)
          fail($sformatf("snapshot after a timer reset ended with TIME_SNAP_CTRL 0x%0h", control[2:0]));
        snap_check(at, 0);
        return;
      end
      #40;
    end
    fail("snapshot requests still refused 3 us after a timer reset");
  endtask

  // WORKLOAD
  // The uplink puts a rejected multicast right behind unicast frames that still walk.
  task automatic feed_uplink_workload(realtime deadline);
    rxc_frame    f;
    frame_spec_t s;
    int          step;
    rxc_random   random;
    random = port_random[0];
    step = 0;
    while ($realtime < deadline) begin
      if (waiting_frames(0) < 2) begin
        if (step % 3 == 2) begin
          s = plain_spec(0, group(rejected_group(random.range(0, 63))), 64);
          if (random.chance(50)) begin
            s.kind = KIND_RAW;
            s.ethertype = 16'h88B5;
          end
        end else if (step % 3 == 1 && random.chance(50)) begin
          s = plain_spec(0, host(random.range(0, 39)), 64);
          s.kind = KIND_RAW;
          s.ethertype = 16'h88B6;
        end else
          s = random_spec(0, PROFILE_MIN);
        f = build(s);
        f.lane = -1;
        send(f);
        step++;
      end
      @(posedge rx10_clk);
    end
  endtask

  // Classified frames are those offered in the window that left the classifier with a
  // decision: seen at the egress, or dropped by a rule or the prefilter.  The drops are
  // confirmed by the counter check at the end of the run.
  task automatic test_workload();
    realtime     window_start;
    realtime     window_end;
    realtime     deadline;
    realtime     window_us;
    int          offered;
    int          classified;
    int          walked;
    logic [31:0] backlog;
    logic [31:0] latency;
    logic [31:0] key_wait;
    logic [31:0] walks;
    rxc_frame    f;

    standard_setup(48);
    sink_mode = SINK_RANDOM;
    sink_percent = 90;

    // Line rate on every port is 84 bytes a frame, so 672 ns holds 10 uplink frames and
    // one on each 1G port, and a window of whole 672 ns periods counts them exactly.
    deadline = $realtime + 2000.0 + 15 * 672.0 + 200.0;
    fork
      feed_uplink_workload(deadline);
      feed(1, PROFILE_MIN, deadline, 0);
      feed(2, PROFILE_MIN, deadline, 0);
      feed(3, PROFILE_MIN, deadline, 0);
      feed(4, PROFILE_MIN, deadline, 0);
      begin
        #2000;
        reg_write(REG_MON_CTRL, 32'h1);
        window_start = $realtime;
        $display("FIGURE window_start_ns %0.0f", window_start);
        #(15 * 672.0);
        window_end = $realtime;
        $display("FIGURE window_end_ns %0.0f", window_end);
      end
    join
    drain(20000.0);

    reg_read(REG_KEY_BACKLOG_MAX, backlog);
    reg_read(REG_DECISION_LATENCY_MAX, latency);
    reg_read(REG_KEY_WAIT_MAX, key_wait);
    reg_read(REG_WALK_COUNT, walks);

    offered = 0;
    classified = 0;
    walked = 0;
    foreach (model.frames[i]) begin
      f = model.frames[i];
      if (f.outcome != OUT_PREFILTER)
        walked++;
      if (f.sfd_time >= window_start && f.sfd_time < window_end) begin
        offered++;
        if (f.delivered || f.outcome == OUT_PREFILTER || f.outcome == OUT_RULE)
          classified++;
      end
    end
    window_us = (window_end - window_start) / 1000.0;
    $display("FIGURE offered_mpps %0.3f", offered / window_us);
    $display("FIGURE classified_mpps %0.3f", classified / window_us);
    $display("FIGURE key_backlog_max %0d", backlog);
    $display("FIGURE decision_latency_max %0d", latency);
    $display("FIGURE key_wait_max %0d", key_wait);
    $display("walks %0d for %0d keys", walks, walked);

    if (offered / window_us < 20.8)
      fail($sformatf("offered %0.3f Mpps, below 20.8", offered / window_us));
    if (classified / window_us < 20.8)
      fail($sformatf("classified %0.3f Mpps, below 20.8", classified / window_us));
    if (backlog > 5)
      fail($sformatf("KEY_BACKLOG_MAX %0d, above 5", backlog));
    if (latency > 76 || latency < 64)
      fail($sformatf("DECISION_LATENCY_MAX %0d, outside 64 to 76", latency));
    // the pending depths rest on a key waiting at most three walks (DR-9)
    if (key_wait > 216)
      fail($sformatf("KEY_WAIT_MAX %0d, above three walks", key_wait));
    if (walks < (walked + 1) / 2 || walks > walked)
      fail($sformatf("WALK_COUNT %0d for %0d keys", walks, walked));
  endtask

  // MIXED TRAFFIC
  task automatic test_mixed();
    frame_spec_t s;
    int          queues_seen [8];
    int          prefilter;
    int          groups_in;
    int          fragments;
    int          overrides;

    standard_setup(48);
    sink_mode = SINK_RANDOM;
    sink_percent = 60;

    // maximum frames, one of them on a 1G port under the whole burst
    s = plain_spec(4, host(9), 1522);
    s.tags = 1;
    s.pcp = 5;
    s.vid = 12'd77;
    send_spec(s);
    send_spec(plain_spec(0, host(1), 1518));
    s = plain_spec(0, host(17), 1522);
    s.tags = 1;
    s.pcp = 6;
    s.vid = 12'd100;
    send_spec(s);
    s = plain_spec(0, BROADCAST, 1522);
    s.kind = KIND_RAW;
    s.ethertype = 16'h0806;
    send_spec(s);

    fork
      feed(0, PROFILE_MIXED, $realtime + 14000.0, 10);
      feed(1, PROFILE_MIXED, $realtime + 14000.0, 10);
      feed(2, PROFILE_MIXED, $realtime + 14000.0, 10);
      feed(3, PROFILE_MIXED, $realtime + 14000.0, 10);
    join

    // multicast through the prefilter, accepted and rejected
    send_spec(plain_spec(0, group(1), 70));
    send_spec(plain_spec(0, group(8), 70));
    send_spec(plain_spec(0, group(rejected_group(0)), 70));

    // headers at the edges of the key rules
    s = plain_spec(0, host(2), 80);
    s.ihl = 3;
    send_spec(s);
    s = plain_spec(0, host(3), 64);
    s.ihl = 15;
    send_spec(s);
    s = plain_spec(0, host(4), 90);
    s.version = 6;
    send_spec(s);
    s = plain_spec(0, host(6), 90);
    s.tags = 2;
    s.inner_tpid = 16'h88A8;
    s.kind = KIND_RAW;
    s.ethertype = 16'h8100;
    send_spec(s);
    s = plain_spec(0, host(7), 100);
    s.tags = 1;
    s.outer_tpid = 16'h88A8;
    s.pcp = 7;
    s.vid = 12'd100;
    send_spec(s);
    s = plain_spec(0, host(8), 64);
    s.tags = 2;
    s.kind = KIND_IPV6;
    send_spec(s);
    s = plain_spec(0, host(9), 120);
    s.kind = KIND_IPV6;
    s.proto = 44;
    send_spec(s);
    s = plain_spec(0, host(10), 64);
    s.fragment = 0;
    s.more_fragments = 1;
    s.l4_port = 16'd5003;
    send_spec(s);
    s.fragment = 185;
    s.more_fragments = 0;
    send_spec(s);

    // new default action and DEFAULT_PRIO, then a default action that drops
    wait_quiet();
    set_default_action(action_of(6, 0, 0, 0, 16'hD1D1), 5);
    feed_all(PROFILE_MIXED, 4000.0, 10);
    wait_quiet();
    set_default_action(action_of(4, 1, 0, 0, 16'hD2D2), 5);
    feed_all(PROFILE_MIXED, 1500.0, 10);
    drain(20000.0);

    // the stimulus must have reached every case it is meant to
    foreach (queues_seen[q])
      queues_seen[q] = 0;
    foreach (out_queues[i])
      queues_seen[out_queues[i]]++;
    foreach (queues_seen[q])
      if (queues_seen[q] == 0)
        fail($sformatf("no frame reached queue %0d", q));
    prefilter = 0;
    groups_in = 0;
    fragments = 0;
    overrides = 0;
    foreach (model.frames[i]) begin
      if (model.frames[i].outcome == OUT_PREFILTER)
        prefilter++;
      if (model.frames[i].key.dmac[40] && model.frames[i].key.dmac != BROADCAST && model.frames[i].delivered)
        groups_in++;
      if (model.frames[i].key.ethertype == 16'h0800 && model.frames[i].key.l4_port == 0 &&
          (model.frames[i].key.ip_proto == 6 || model.frames[i].key.ip_proto == 17))
        fragments++;
      if (model.frames[i].action.prio_override && model.frames[i].delivered)
        overrides++;
    end
    $display("mixed: %0d frames, %0d prefilter drops, %0d multicast in, %0d later fragments, %0d overrides",
             model.frames.size(), prefilter, groups_in, fragments, overrides);
    if (prefilter == 0 || groups_in == 0 || fragments == 0 || overrides == 0)
      fail("mixed traffic missed a case");
  endtask

  // ERRORS AND THE DR-3 OVERRUN
  task automatic test_errors();
    frame_spec_t s;
    rxc_frame    f;
    longint      frames;
    longint      overruns;
    int          started;
    longint      walks;
    realtime     cleared;
    real         cycles;

    standard_setup(16);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;

    // uplink line errors
    send_spec(plain_spec(0, host(1), 64));
    send_spec(plain_spec(0, host(2), 60));
    send_spec(plain_spec(0, host(3), 63));
    s = plain_spec(0, host(4), 40);
    s.bad_fcs = 1;
    send_spec(s);
    s = plain_spec(0, host(6), 64);
    s.bad_fcs = 1;
    send_spec(s);
    s = plain_spec(0, host(7), 700);
    s.bad_fcs = 1;
    send_spec(s);
    f = build(plain_spec(0, host(8), 100));
    f.error_at = 30;
    send(f);
    f = build(plain_spec(0, host(9), 40));
    f.error_at = 5;
    send(f);
    s = plain_spec(0, host(10), 200);
    s.bad_fcs = 1;
    f = build(s);
    f.error_at = 150;
    send(f);
    f = build(plain_spec(0, host(11), 200));
    f.error_at = 80;
    f.start_inside = 1;
    send(f);
    send_spec(plain_spec(0, host(12), 100));
    send_spec(plain_spec(0, host(14), 1523));
    s = plain_spec(0, host(15), 1600);
    s.bad_fcs = 1;
    send_spec(s);
    send_spec(plain_spec(0, host(16), 2200));
    send_spec(plain_spec(0, host(17), 1522));
    send_spec(plain_spec(0, host(18), 1518));
    // runts that end inside the IPv4 or the IPv6 header, two of them cut right after its
    // first byte, where the FCS would be
    for (int i = 0; i < 4; i++) begin
      s = plain_spec(0, host(19 + i), (i % 2 == 0) ? 19 : 20);
      if (i >= 2)
        s.kind = KIND_IPV6;
      f = build(s);
      if (i % 2 == 0)
        f.data = new[15](f.data);
      send(f);
    end
    for (int i = 0; i < 15; i++) begin
      f = build(plain_spec(0, host(i), 64 + i));
      f.preamble = (i < 12) ? 1 + i % 6 : 7 * (i - 12);
      f.lane = (i < 6 || i >= 12) ? 0 : 4;
      send(f);
    end
    f = build(plain_spec(0, host(23), 80));
    f.preamble_error_at = 3;
    send(f);
    send_spec(plain_spec(0, host(24), 80));

    // 1G line errors
    for (int p = 1; p <= 4; p++) begin
      send_spec(plain_spec(p, host(p), 60));
      s = plain_spec(p, host(p), 30);
      s.bad_fcs = 1;
      send_spec(s);
      s = plain_spec(p, host(p + 4), 64);
      s.bad_fcs = 1;
      send_spec(s);
      f = build(plain_spec(p, host(p + 8), 80));
      f.error_at = 20;
      send(f);
      f = build(plain_spec(p, host(p + 8), 80));
      f.no_sfd = 1;
      f.preamble = 8;
      send(f);
      f = build(plain_spec(p, host(p + 12), 66));
      f.error_at = 0;
      send(f);
      f = build(plain_spec(p, host(p + 14), 70));
      f.preamble_error_at = 2;
      send(f);
      for (int i = 1; i <= 7; i++) begin
        f = build(plain_spec(p, host(p + i), 64 + 8 * i));
        f.preamble = i;
        send(f);
      end
    end
    send_spec(plain_spec(3, host(25), 1600));
    send_spec(plain_spec(4, host(26), 2100));
    wait_quiet();

    // A 1G port holds four frames, so a burst of four runts at the smallest gap must all
    // get in.  The single runt after each burst starts the next one at another tag.
    for (int round = 0; round < 4; round++) begin
      for (int p = 1; p <= 4; p++)
        repeat (4) send(tight_runt(p));
      wait_quiet();
      for (int p = 1; p <= 4; p++)
        send(tight_runt(p));
      wait_quiet();
    end

    // DR-3: 1-byte runts back to back on the uplink, one every two words
    overrun_window[0] = 1;
    for (int i = 0; i < 200; i++) begin
      f = build(plain_spec(0, host(0), 1));
      f.lane = 0;
      f.gap = 6;
      send(f);
    end
    fork
      wait_port_idle(0);
      feed(1, PROFILE_PLAIN, $realtime + 2500.0, 0);
      feed(2, PROFILE_PLAIN, $realtime + 2500.0, 0);
      feed(3, PROFILE_PLAIN, $realtime + 2500.0, 0);
      feed(4, PROFILE_PLAIN, $realtime + 2500.0, 0);
    join
    #1000;

    // the same on port 1, while uplink runts keep the walks full
    overrun_window[1] = 1;
    for (int i = 0; i < 100; i++) begin
      f = build(plain_spec(0, host(0), 1));
      f.lane = 0;
      f.gap = 6;
      send(f);
    end
    repeat (50) send(tight_runt(1));
    wait_port_idle(0);
    wait_port_idle(1);
    #1000;

    // with keys always waiting, a walk starts every 72 cycles
    for (int i = 0; i < 1200; i++) begin
      f = build(plain_spec(0, host(0), 1));
      f.lane = 0;
      f.gap = 6;
      send(f);
    end
    #1500;
    reg_write(REG_MON_CTRL, 32'h1);
    cleared = $realtime;
    #12000;
    read_counter(REG_WALK_COUNT, walks);
    cycles = ($realtime - cleared) / (2 * core_half);
    $display("%0d walks in %0.0f cycles of waiting keys", walks, cycles);
    if (walks < cycles / 72 - 1 || walks > cycles / 72 + 1)
      fail($sformatf("WALK_COUNT %0d over %0.0f cycles of waiting keys, expected one walk every 72", walks, cycles));
    wait_port_idle(0);
    #1000;
    overrun_window[0] = 0;
    overrun_window[1] = 0;

    // normal traffic afterwards, every frame required
    feed_all(PROFILE_PLAIN, 3000.0, 10);
    drain(20000.0);

    for (int p = 0; p <= 1; p++) begin
      read_counter(port_counter(p, CNT_RX_FRAMES), frames);
      read_counter(port_counter(p, CNT_OVERRUNS), overruns);
      started = 0;
      foreach (model.frames[i])
        if (model.frames[i].port == p)
          started++;
      $display("port %0d: %0d frames started, %0d completed, %0d overruns", p, started, frames, overruns);
      if (overruns == 0)
        fail($sformatf("runts at the smallest gap caused no overrun on port %0d", p));
      if (frames + overruns != started)
        fail($sformatf("port %0d RX_FRAMES %0d plus OVERRUNS %0d, but %0d frames started", p, frames, overruns, started));
    end
  endtask

  function automatic rxc_frame tight_runt(int port);
    rxc_frame f;
    f = build(plain_spec(port, host(0), 1));
    f.preamble = 1;
    f.gap = 1;
    return f;
  endfunction

  // BUFFER LIMITS AND PAUSE
  int       xoff [5] = '{159, 136, 112, 63, 16};
  int       xon [5] = '{207, 183, 135, 87, 55};
  bit [4:0] pause_model = 0;

  function automatic void pause_update(int free);
    for (int p = 0; p < 5; p++) begin
      if (free < xoff[p])
        pause_model[p] = 1;
      else if (free > xon[p])
        pause_model[p] = 0;
    end
  endfunction

  task automatic check_buffer(string step);
    logic [31:0] value;
    reg_read(REG_FREE_CELLS, value);
    if (int'(value[8:0]) != model.free_cells)
      fail($sformatf("%s: FREE_CELLS %0d, expected %0d", step, value[8:0], model.free_cells));
    pause_update(model.free_cells);
    if (pause_req != pause_model)
      fail($sformatf("%s: pause_req 0x%02h with %0d free cells, expected 0x%02h", step, pause_req, model.free_cells, pause_model));
    reg_read(REG_STATUS, value);
    if (value[20:16] != pause_model)
      fail($sformatf("%s: STATUS PAUSE 0x%02h, expected 0x%02h", step, value[20:16], pause_model));
  endtask

  // hosts 50 to 54: the queue 7 frame that holds the egress, the ring, the allotment
  // queue without and with a priority override, and the fill
  task automatic test_limits();
    frame_spec_t s;
    logic [31:0] value;
    int          order [$];
    int          targets [5] = '{7, 2, 3, 3, 1};

    pause_must_be_low = 0;
    for (int i = 0; i < 5; i++)
      rule_write(rule_number(i), key_of(host(50 + i), 0, 0, 0, 0, 0, 0, 0), key_of(ALL48, 0, 0, 0, 0, 0, 0, 0),
                 action_of(targets[i], 0, i == 3, 6, 16'h1000 * targets[i] + 16'(i)), 1);
    set_default_action(action_of(0, 0, 0, 0, 16'h0000), 1);
    reg_write(REG_QUEUE_ALLOT + 8 * 3, 40);
    reg_write(REG_QUEUE_THRESH + 8 * 3, 10);
    model.allot[3] = 40;
    model.thresh[3] = 10;
    for (int p = 0; p < 5; p++)
      reg_write(REG_PAUSE_LEVEL + 4 * p, (32'(xon[p]) << 16) | 32'(xoff[p]));

    model.exact = 1;
    sink_mode = SINK_HOLD;
    check_buffer("start");

    // a queue 7 frame holds the egress, then 33 frames to queue 2 fill its ring
    send_spec(plain_spec(0, host(50), 64));
    wait_port_idle(0);
    #500;
    repeat (33)
      send_spec(plain_spec(0, host(51), 64));
    wait_port_idle(0);
    #600;
    check_buffer("ring full");

    // queue 3: allotment 40 cells, threshold 10, frames of 4 cells
    repeat (8)
      send_spec(plain_spec(0, host(52), 256));
    s = plain_spec(0, host(52), 256);
    s.tags = 1;
    s.pcp = 3;
    send_spec(s);
    s.pcp = 4;
    send_spec(s);
    send_spec(plain_spec(0, host(53), 256));
    send_spec(plain_spec(0, host(53), 256));
    send_spec(plain_spec(0, host(52), 64));
    wait_port_idle(0);
    #600;
    check_buffer("allotment");

    // fill queue 1 with maximum frames until one finds no free cell
    for (int i = 0; i < 8; i++) begin
      send_spec(plain_spec(0, host(54), 1518));
      wait_port_idle(0);
      #400;
      if (i == 7)
        pause_update(0);
      check_buffer($sformatf("fill %0d", i));
    end
    reg_read(REG_FREE_CELLS, value);
    if (value[24:16] != 0)
      fail($sformatf("FREE_CELLS least %0d after a frame found no free cell", value[24:16]));
    send_spec(plain_spec(0, host(54), 64));
    wait_port_idle(0);
    #400;
    check_buffer("last cell");
    reg_write(REG_MON_CTRL, 32'h1);
    reg_read(REG_FREE_CELLS, value);
    if (value[24:16] != value[8:0])
      fail($sformatf("FREE_CELLS least %0d after a clear, now %0d", value[24:16], value[8:0]));

    // release one frame at a time: ring 7, then 3, 2 and 1 by strict priority
    out_queues.delete();
    for (int i = 0; i < 51; i++) begin
      sink_allowance = 1;
      sink_mode = SINK_COUNT;
      for (int t = 0; t < 3000 && sink_allowance > 0; t++)
        @(posedge core_clk);
      if (sink_allowance > 0)
        fail($sformatf("drain step %0d: no frame came", i));
      #100;
      check_buffer($sformatf("drain %0d", i));
    end
    order.push_back(7);
    repeat (10) order.push_back(3);
    repeat (32) order.push_back(2);
    repeat (8) order.push_back(1);
    foreach (order[i])
      if (i >= out_queues.size() || out_queues[i] != order[i])
        fail($sformatf("egress frame %0d came from queue %0d, expected %0d", i,
                       (i < out_queues.size()) ? out_queues[i] : -1, order[i]));
    reg_read(REG_FREE_CELLS, value);
    if (value[24:16] != 14)
      fail($sformatf("FREE_CELLS least %0d after the drain, expected 14", value[24:16]));

    // m_axis_tready low at a last beat while ring 7 fills: the frame ends first, and
    // ring 7 goes next
    sink_mode = SINK_HOLD;
    repeat (2)
      send_spec(plain_spec(0, host(54), 1518));
    wait_port_idle(0);
    #400;
    out_queues.delete();
    sink_allowance = 94;
    sink_mode = SINK_BEATS;
    for (int t = 0; t < 3000 && sink_allowance > 0; t++)
      @(posedge core_clk);
    send_spec(plain_spec(0, host(50), 64));
    wait_port_idle(0);
    #400;
    if (out_queues.size() != 0)
      fail("a frame ended before its last beat was let through");
    sink_mode = SINK_OPEN;
    wait_quiet();
    if (out_queues.size() != 3 || out_queues[0] != 1 || out_queues[1] != 7 || out_queues[2] != 1)
      fail($sformatf("after a stalled last beat the egress sent queues %p, expected 1, 7, 1", out_queues));
    model.exact = 0;
    check_counters();

    // the drop counters that only this run moves must clear at a core reset as well
    core_reset_begin();
    core_reset_end();
    #1000;
    wait_ready(5'h1F, 3000.0);
    check_counters();
    last_cells();

    // Every port at line rate into a buffer that the sink drains slowly.  Large frames fill
    // the cells before any ring fills.  A frame may then find no free cell, but every frame
    // that leaves must be whole.
    standard_setup(24);
    sink_mode = SINK_RANDOM;
    sink_percent = 5;
    full_window = 1;
    feed_all(PROFILE_LARGE, 20000.0, 0);
    wait_lines_idle();
    full_window = 0;
  endtask

  // LAST FREE CELLS
  // Six cells stay free, two on the list behind the four of the prefetch queue.  In each step
  // a new frame takes a cell while the frame held at the sink returns its own, and the return
  // is swept over the cycles around the allocation, which comes about 60 core cycles after
  // the first address byte.  Five rx10 cycles are 36 core cycles, so each offset is tried from
  // each rx10 edge of five, to meet the allocation at five phases.  A cell handed out twice
  // shows as a damaged frame.
  localparam int RETURN_FIRST = 55;
  localparam int RETURN_SPAN  = 10;

  task automatic last_cells();
    rxc_frame    f;
    logic [31:0] value;
    int          previous;

    rule_write(rule_number(0), key_of(host(50), 0, 0, 0, 0, 0, 0, 0), key_of(ALL48, 0, 0, 0, 0, 0, 0, 0),
               action_of(7, 0, 0, 0, 16'h7000), 1);
    model.exact = 1;
    sink_mode = SINK_HOLD;
    repeat (10)
      send_spec(plain_spec(0, host(50), 64));
    repeat (10)
      send_spec(plain_spec(0, host(55), 1518));
    wait_port_idle(0);
    #600;
    reg_read(REG_FREE_CELLS, value);
    if (value[8:0] != 9'd6 || model.free_cells != 6)
      fail($sformatf("FREE_CELLS %0d before the last-cell steps, expected 6", value[8:0]));

    for (int step = 0; step < 5 * RETURN_SPAN; step++) begin
      // all but the last beat of the frame at the sink
      sink_allowance = 3;
      sink_mode = SINK_BEATS;
      wait (sink_allowance == 0);

      do
        @(posedge rx10_clk);
      while (rx10_cycles % 5 != step % 5);
      #(DRIVE_DELAY);
      f = build(plain_spec(0, host(50), 64));
      f.lane = 0;
      f.mark_at = 0;
      previous = mark_count[0];
      send(f);
      wait (mark_count[0] != previous);
      repeat (RETURN_FIRST + step / 5) @(posedge core_clk);
      #(DRIVE_DELAY);
      sink_allowance = 1;
      wait_port_idle(0);
      #100;
    end
    reg_read(REG_FREE_CELLS, value);
    if (value[8:0] != 9'd6)
      fail($sformatf("FREE_CELLS %0d after the last-cell steps, expected 6", value[8:0]));

    sink_mode = SINK_OPEN;
    wait_quiet();
    model.exact = 0;
  endtask

  // HOST INTERFACE
  task automatic ahb_burst_read(int first, int count, output logic [31:0] values [8]);
    for (int i = 0; i <= count; i++) begin
      if (i == 0) begin
        while (ahb_busy)
          @(posedge hclk);
        ahb_busy = 1;
        @(posedge hclk);
      end
      #(DRIVE_DELAY);
      if (i < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = (i == 0) ? 2'b10 : 2'b11;
        ahb_haddr = first + 4 * i;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hburst = 3'b011;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      for (int w = 0; ; w++) begin
        @(posedge hclk);
        if (s_hreadyout)
          break;
        if (w > 1000)
          fail("AHB burst stalled");
      end
      if (i > 0) begin
        if (s_hresp)
          fail($sformatf("ERROR in an INCR4 burst at 0x%03h", first + 4 * (i - 1)));
        values[i - 1] = s_hrdata;
      end
    end
    ahb_hburst = 3'b000;
    ahb_busy = 0;
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] values [8];
    logic [31:0] unused;
    int          status;
    int          waits;
    int          spare;
    int          probe;
    bit          data_error;
    bit          command_error;
    logic [255:0] word;
    logic [255:0] word_before;
    bit           valid;
    realtime     at;
    frame_spec_t s;
    int          unmapped [$] = '{'h014, 'h024, 'h03C, 'h060, 'h07C, 'h0D4, 'h0F8, 'h0FC, 'h0240, 'h400, 'h7FC, 'h808, 'hFFC};

    // reset values
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_CTRL, 32'h1F, 32'h1F, "CTRL");
    reg_expect(REG_STATUS, 32'h0000_01F1, 32'h001F_01F1, "STATUS");
    reg_expect(REG_DEFAULT_ACTION, 0, '1, "DEFAULT_ACTION");
    reg_expect(REG_DEFAULT_PRIO, 0, 32'h7, "DEFAULT_PRIO");
    reg_expect(REG_MCAST_HASH_LO, 0, '1, "MCAST_HASH_LO");
    reg_expect(REG_MCAST_HASH_HI, 0, '1, "MCAST_HASH_HI");
    for (int q = 0; q < 8; q++) begin
      reg_expect(REG_QUEUE_ALLOT + 8 * q, 256, 32'h1FF, "QUEUE_ALLOT");
      reg_expect(REG_QUEUE_THRESH + 8 * q, 0, 32'h1FF, "QUEUE_THRESH");
    end
    for (int p = 0; p < 5; p++)
      reg_expect(REG_PAUSE_LEVEL + 4 * p, 32'h0040_0020, 32'h01FF_01FF, "PAUSE_LEVEL");
    reg_expect(REG_KEY_BACKLOG_MAX, 0, '1, "KEY_BACKLOG_MAX");
    reg_expect(REG_DECISION_LATENCY_MAX, 0, '1, "DECISION_LATENCY_MAX");
    reg_expect(REG_KEY_WAIT_MAX, 0, '1, "KEY_WAIT_MAX");
    reg_expect(REG_WALK_COUNT, 0, '1, "WALK_COUNT");
    reg_expect(REG_FREE_CELLS, 256, 32'h1FF, "FREE_CELLS");
    reg_expect(REG_TIME_SNAP_CTRL, 0, 32'h7, "TIME_SNAP_CTRL");
    reg_expect(REG_TIME_SNAP_VALUE, 0, '1, "TIME_SNAP_VALUE");
    check_counters();

    // every field written and read back, then restored
    reg_write(REG_CTRL, 32'hFFFF_FFF5);
    reg_expect(REG_CTRL, 32'h15, 32'h1F, "CTRL");
    reg_write(REG_CTRL, 32'h1F);
    pattern = random.next();
    reg_write(REG_DEFAULT_ACTION, pattern);
    reg_expect(REG_DEFAULT_ACTION, pattern, '1, "DEFAULT_ACTION");
    reg_write(REG_DEFAULT_ACTION, 0);
    reg_write(REG_DEFAULT_PRIO, 32'hFFFF_FFFD);
    reg_expect(REG_DEFAULT_PRIO, 5, 32'h7, "DEFAULT_PRIO");
    reg_write(REG_DEFAULT_PRIO, 0);
    pattern = random.next();
    reg_write(REG_MCAST_HASH_LO, pattern);
    reg_write(REG_MCAST_HASH_HI, ~pattern);
    reg_expect(REG_MCAST_HASH_LO, pattern, '1, "MCAST_HASH_LO");
    reg_expect(REG_MCAST_HASH_HI, ~pattern, '1, "MCAST_HASH_HI");
    reg_write(REG_MCAST_HASH_LO, 0);
    reg_write(REG_MCAST_HASH_HI, 0);
    for (int q = 0; q < 8; q++) begin
      pattern = random.next();
      reg_write(REG_QUEUE_ALLOT + 8 * q, pattern);
      reg_write(REG_QUEUE_THRESH + 8 * q, ~pattern);
      reg_expect(REG_QUEUE_ALLOT + 8 * q, pattern, 32'h1FF, "QUEUE_ALLOT");
      reg_expect(REG_QUEUE_THRESH + 8 * q, ~pattern, 32'h1FF, "QUEUE_THRESH");
      reg_write(REG_QUEUE_ALLOT + 8 * q, 256);
      reg_write(REG_QUEUE_THRESH + 8 * q, 0);
    end
    // a random XOFF may well exceed the free count, so PAUSE may rise meanwhile
    pause_must_be_low = 0;
    for (int p = 0; p < 5; p++) begin
      pattern = random.next();
      reg_write(REG_PAUSE_LEVEL + 4 * p, pattern);
      reg_expect(REG_PAUSE_LEVEL + 4 * p, pattern, 32'h01FF_01FF, "PAUSE_LEVEL");
      reg_write(REG_PAUSE_LEVEL + 4 * p, 32'h0040_0020);
    end
    #20;
    pause_must_be_low = 1;
    for (int i = 0; i < 8; i++) begin
      staged[i] = random.next();
      reg_write(REG_RULE_DATA + 4 * i, staged[i]);
    end
    for (int i = 0; i < 8; i++)
      reg_expect(REG_RULE_DATA + 4 * i, staged[i], '1, "RULE_DATA");

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, '1, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    reg_expect(REG_CTRL, 32'h1F, 32'h1F, "CTRL");
    reg_expect(REG_DEFAULT_ACTION, 0, '1, "DEFAULT_ACTION");
    reg_expect(REG_MCAST_HASH_LO, 0, '1, "MCAST_HASH_LO");
    reg_expect(REG_QUEUE_THRESH + 8 * 7, 0, 32'h1FF, "QUEUE_THRESH[7]");
    reg_expect(REG_TIME_SNAP_CTRL, 0, 32'h7, "TIME_SNAP_CTRL");

    // only ahb_haddr[11:0] is decoded
    reg_expect(32'h0000_1000, ID_VALUE, '1, "ID at 0x1000");
    reg_expect(32'hFFFF_F000, ID_VALUE, '1, "ID at 0xFFFFF000");

    // byte and halfword accesses are refused and change nothing
    for (int size = 0; size < 2; size++) begin
      ahb_transfer(1, REG_CTRL, 32'h0, 3'(size), 0, unused, status, waits);
      if (status != AHB_ERROR)
        fail($sformatf("write of size %0d to CTRL not refused", size));
      ahb_transfer(0, REG_CTRL, 32'h0, 3'(size), 0, unused, status, waits);
      if (status != AHB_ERROR)
        fail($sformatf("read of size %0d from CTRL not refused", size));
      ahb_transfer(1, REG_TIME_SNAP_CTRL, 32'h1, 3'(size), 0, unused, status, waits);
      if (status != AHB_ERROR)
        fail($sformatf("write of size %0d to TIME_SNAP_CTRL not refused", size));
    end
    ahb_transfer(1, REG_DEFAULT_PRIO, 32'h7, 3'd3, 0, unused, status, waits);
    if (status != AHB_ERROR)
      fail("doubleword write not refused");
    reg_expect(REG_CTRL, 32'h1F, 32'h1F, "CTRL");
    reg_expect(REG_DEFAULT_PRIO, 0, 32'h7, "DEFAULT_PRIO");
    reg_expect(REG_TIME_SNAP_CTRL, 0, 32'h7, "TIME_SNAP_CTRL");

    // bursts are taken beat by beat
    ahb_burst_read(REG_RULE_DATA, 4, values);
    for (int i = 0; i < 4; i++)
      if (values[i] != staged[i])
        fail($sformatf("INCR4 read of RULE_DATA[%0d] gave 0x%08h", i, values[i]));

    // time snapshot, and a second request while the first is open
    snap_good();
    snap_request(0, status, at);
    snap_request(0, status, at);
    if (status != AHB_OKAY)
      fail("request while BUSY refused");
    snap_wait(value);
    if (value[2:0] != 3'b010)
      fail($sformatf("double snapshot request ended with TIME_SNAP_CTRL 0x%0h", value[2:0]));

    // rules written and read while walks run
    standard_setup(24);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    spare = 64 * units - 2;
    fork
      feed_all(PROFILE_PLAIN, 6000.0, 10);
      begin
        #300;
        for (int i = 0; i < 6; i++) begin
          probe = ((i * 61) + 7) % (64 * units - 2);
          if (probe == 0)
            probe = 3;
          rule_write(probe, key_of(48'h0A_00_00_00_00_00 | 48'(i), 0, 0, 0, 0, 0, 0, 0),
                     key_of(ALL48, 0, 0, 0, 0, 0, 0, 0), action_of(i, 0, 0, 0, 16'hA000 + 16'(i)), i != 3);
          rule_check(probe);
        end
        rule_check(rule_number(1));
        rule_check(rule_number(23));
        rule_check(rule_number(30));
        rule_check(0);
        rule_check(64 * units - 1);

        // writes to RULE_CMD and RULE_DATA while BUSY are refused
        data_error = 0;
        command_error = 0;
        for (int t = 0; t < 24 && !(data_error && command_error); t++) begin
          pattern = 32'hBAD0_0000 | 32'(t);
          reg_write(REG_RULE_CMD, 32'(rule_number(1)));
          ahb_transfer(1, REG_RULE_DATA, pattern, 3'd2, 0, unused, status, waits);
          rule_wait();
          reg_read(REG_RULE_DATA, value);
          if (status == AHB_ERROR) begin
            data_error = 1;
            if (value != model.rule_key[rule_number(1)][31:0])
              fail($sformatf("refused RULE_DATA write changed it to 0x%08h", value));
          end else if (value != pattern)
            fail($sformatf("RULE_DATA reads 0x%08h after an accepted write of 0x%08h", value, pattern));
          staged[0] = value;
          for (int i = 1; i < 8; i++)
            staged[i] = {model.rule_action[rule_number(1)], model.rule_mask[rule_number(1)],
                         model.rule_key[rule_number(1)]} >> (32 * i);

          // a write command for the spare rule; its data then copies rule 2
          reg_write(REG_RULE_CMD, 32'(rule_number(2)));
          ahb_transfer(1, REG_RULE_CMD, 32'(spare) | (32'd1 << 13) | (32'd1 << 12), 3'd2, 0, unused, status, waits);
          rule_wait();
          if (status == AHB_ERROR)
            command_error = 1;
          else
            model.set_rule(spare, model.rule_key[rule_number(2)], model.rule_mask[rule_number(2)],
                           model.rule_action[rule_number(2)], 1);
          for (int i = 0; i < 8; i++)
            staged[i] = {model.rule_action[rule_number(2)], model.rule_mask[rule_number(2)],
                         model.rule_key[rule_number(2)]} >> (32 * i);
          rule_check(spare);
        end
        if (!data_error || !command_error)
          fail("no write met RULE_CMD BUSY in 24 tries");

        // a rule number beyond the units is ignored, and a read of it leaves the staging
        if (units < 8) begin
          rule_write(511, '0, '0, action_of(7, 1, 0, 0, 16'hDEAD), 1);
          for (int i = 0; i < 8; i++)
            word_before[32 * i +: 32] = staged[i];
          rule_read(511, word, valid);
          if (word != word_before)
            fail($sformatf("a read of rule 511 beyond the units changed RULE_DATA to 0x%064h", word));
        end
      end
    join

    // a new rule takes effect for later frames
    wait_quiet();
    rule_write(rule_number(5), key_of(host(60), 0, 0, 0, 0, 0, 0, 0), key_of(ALL48, 0, 0, 0, 0, 0, 0, 0),
               action_of(6, 0, 1, 4, 16'h6060), 1);
    for (int p = 0; p < 5; p++)
      send_spec(plain_spec(p, host(60), 64 + 10 * p));
    wait_quiet();

    // and a rule written invalid no longer hits
    rule_write(rule_number(5), key_of(host(60), 0, 0, 0, 0, 0, 0, 0), key_of(ALL48, 0, 0, 0, 0, 0, 0, 0),
               action_of(6, 0, 1, 4, 16'h6060), 0);
    rule_check(rule_number(5));
    for (int p = 0; p < 5; p++)
      send_spec(plain_spec(p, host(60), 70 + 10 * p));
    wait_quiet();

    // monitors, then MON_CTRL clears them
    reg_read(REG_KEY_BACKLOG_MAX, value);
    if (value == 0 || value > 8)
      fail($sformatf("KEY_BACKLOG_MAX %0d after traffic", value));
    reg_read(REG_DECISION_LATENCY_MAX, value);
    if (value < 64 || value > 76)
      fail($sformatf("DECISION_LATENCY_MAX %0d after traffic", value));
    reg_read(REG_FREE_CELLS, value);
    if (value[24:16] >= 256 || value[8:0] != 256)
      fail($sformatf("FREE_CELLS 0x%08h after traffic", value));
    reg_read(REG_WALK_COUNT, value);
    if (value == 0)
      fail("WALK_COUNT 0 after traffic");
    reg_write(REG_MON_CTRL, 32'h1);
    reg_expect(REG_KEY_BACKLOG_MAX, 0, '1, "KEY_BACKLOG_MAX after a clear");
    reg_expect(REG_DECISION_LATENCY_MAX, 0, '1, "DECISION_LATENCY_MAX after a clear");
    reg_expect(REG_KEY_WAIT_MAX, 0, '1, "KEY_WAIT_MAX after a clear");
    reg_expect(REG_FREE_CELLS, 32'h0100_0100, 32'h01FF_01FF, "FREE_CELLS after a clear");

    // a disabled port drops at completion, whatever else the frame has
    reg_write(REG_CTRL, 32'h17);
    model.port_enable = 5'h17;
    send_spec(plain_spec(3, host(3), 64));
    send_spec(plain_spec(3, group(0), 80));
    s = plain_spec(3, host(4), 90);
    s.bad_fcs = 1;
    send_spec(s);
    send_spec(plain_spec(1, host(3), 64));
    wait_quiet();
    reg_write(REG_CTRL, 32'h1F);
    model.port_enable = 5'h1F;
    send_spec(plain_spec(3, host(3), 64));
    send_spec(plain_spec(3, host(4), 72));
    wait_quiet();
    reg_expect(REG_STATUS, 32'h0000_01F1, 32'h001F_01F1, "STATUS");
  endtask

  // CORE RESET (DR-5)
  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] unused;
    int          status;
    int          waits;
    realtime     previous;
    int          after_reset;

    standard_setup(24);
    set_default_action(action_of(5, 0, 1, 6, 16'h5A5A), 3);
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    fork
      feed_all(PROFILE_PLAIN, 8000.0, 20);
      begin
        #2500;
        // a core register read in its wait states when the reset arrives
        previous = ahb_address_time;
        fork
          ahb_transfer(0, REG_WALK_COUNT, 0, 3'd2, 0, value, status, waits);
          begin
            wait (ahb_address_time != previous);
            repeat (6) @(posedge core_clk);
            core_reset_begin();
          end
        join
        if (status != AHB_ERROR)
          fail("core register read in flight at a core reset not answered with ERROR");

        // while in reset, core registers answer ERROR and host registers work
        ahb_transfer(0, REG_ID, 0, 3'd2, 0, value, status, waits);
        if (status != AHB_ERROR)
          fail("ID read during a core reset not answered with ERROR");
        ahb_transfer(1, REG_CTRL, 32'h0, 3'd2, 0, unused, status, waits);
        if (status != AHB_ERROR)
          fail("CTRL write during a core reset not answered with ERROR");
        ahb_transfer(0, 'h014, 0, 3'd2, 0, value, status, waits);
        if (status != AHB_ERROR)
          fail("read of an unmapped core address during a core reset not answered with ERROR");
        reg_expect(REG_TIME_SNAP_VALUE, 0, 0, "TIME_SNAP_VALUE");
        sink_mode = SINK_OPEN;
        #100;
        core_reset_end();
        #1000;
        wait_ready(5'h1F, 3000.0);
        reg_expect(REG_CTRL, 32'h1F, 32'h1F, "CTRL after a core reset");
        reg_expect(REG_DEFAULT_ACTION, 0, '1, "DEFAULT_ACTION after a core reset");
        sink_mode = SINK_RANDOM;
      end
    join
    drain(20000.0);

    // with no rule rewritten, every frame takes the default action
    after_reset = 0;
    foreach (model.frames[i])
      if (model.frames[i].delivered) begin
        after_reset++;
        if (model.frames[i].hit)
          fail("model predicted a rule hit after a core reset");
      end
    if (after_reset < 20)
      fail($sformatf("only %0d frames delivered after the core reset", after_reset));
  endtask

  task automatic core_reset_begin();
    core_rst_n = 0;
    for (int p = 0; p < 5; p++)
      port_uncertain[p] = 1;
    model.all_optional();
  endtask

  // at least 6 core cycles after core_reset_begin, when the reset has acted
  task automatic core_reset_end();
    repeat (6) @(posedge core_clk);
    model.core_reset();
    foreach (staged[i])
      staged[i] = 0;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1;
  endtask

  // 10G INGRESS RESET (R2-1, R2-2, DR-4)
  task automatic test_reset_rx10();
    frame_spec_t s;
    rxc_frame    f;
    int          previous;
    longint      aborts;
    realtime     deadline;
    realtime     reset_time;
    int          survivors;

    standard_setup(24);
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    // the 1G ports at line rate keep the walks busy, so that uplink keys wait for them
    deadline = $realtime + 9000.0;
    fork
      feed(1, PROFILE_MIN, deadline, 0);
      feed(2, PROFILE_MIN, deadline, 0);
      feed(3, PROFILE_MIN, deadline, 0);
      feed(4, PROFILE_MIN, deadline, 0);
      begin
        feed(0, PROFILE_PLAIN, $realtime + 1000.0, 10);
        wait_port_idle(0);

        // R2-1: a 1500-byte IPv4 frame whose key has been taken, reset at byte 700
        s = plain_spec(0, host(1), 1500);
        s.l4_port = 16'd5001;
        f = build(s);
        f.mark_at = 700;
        f.lane = 0;
        previous = mark_count[0];
        send(f);
        wait (mark_count[0] != previous);
        #1;
        reset_rx10(200.0, 0);
        wait_port_idle(0);
        #1000;
        wait_ready(5'h01, 3000.0);
        read_counter(port_counter(0, CNT_ABORTS), aborts);
        if (aborts != 1)
          fail($sformatf("ABORTS[0] %0d after a reset in the middle of a frame", aborts));
        feed(0, PROFILE_PLAIN, $realtime + 1200.0, 10);

        // DR-4 and R2-2: minimum frames at line rate, reset as the last one ends; the
        // frames before it hold keys and credits through the reset
        wait_port_idle(0);
        hold[0] = 1;
        for (int i = 0; i < 16; i++) begin
          s = plain_spec(0, host(i), 64);
          if (i % 2 == 1 || i >= 12) begin
            s.kind = KIND_RAW;
            s.ethertype = 16'h88B5;
          end
          f = build(s);
          f.lane = -1;
          if (i == 15)
            f.mark_at = 63;
          send(f);
        end
        previous = mark_count[0];
        hold[0] = 0;
        wait (mark_count[0] != previous);
        hold[0] = 1;
        @(posedge rx10_clk);
        #1;
        reset_time = $realtime;
        reset_rx10(100.0, 1);
        hold[0] = 0;
        #1000;
        wait_ready(5'h01, 3000.0);
        feed(0, PROFILE_MIN, $realtime + 1500.0, 0);
      end
    join
    drain(20000.0);
    survivors = 0;
    foreach (model.frames[i])
      if (model.frames[i].port == 0 && model.frames[i].delivered && model.frames[i].end_time < reset_time &&
          model.frames[i].out_time > reset_time)
        survivors++;
    $display("uplink frames that ended before the reset and left after it: %0d", survivors);
    if (survivors == 0)
      fail("no uplink frame was pending across the reset");
  endtask

  // 1G INGRESS RESET (DR-4)
  // Payload that looks like a preamble, an SFD and a frame, for a port that comes out of
  // reset in the middle of a frame.
  function automatic rxc_frame with_false_start(rxc_frame f, int from);
    logic [31:0] fcs;
    int          size;
    size = f.data.size();
    for (int i = from; i + 80 <= size - 4; i += 80) begin
      for (int k = 0; k < 7; k++)
        f.data[i + k] = 8'h55;
      f.data[i + 7] = 8'hD5;
      for (int k = 0; k < 6; k++)
        f.data[i + 8 + k] = host(6) >> (8 * (5 - k));
    end
    fcs = frame_fcs(f.data, size - 4);
    for (int i = 0; i < 4; i++)
      f.data[size - 4 + i] = fcs[8 * i +: 8];
    return f;
  endfunction

  task automatic test_reset_rxq();
    rxc_frame    f;
    frame_spec_t s;
    int          previous;
    realtime     deadline;

    standard_setup(24);
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    deadline = $realtime + 10000.0;
    fork
      feed(0, PROFILE_PLAIN, deadline, 30);
      begin
        fork
          feed(1, PROFILE_PLAIN, $realtime + 1200.0, 0);
          feed(2, PROFILE_PLAIN, $realtime + 1200.0, 0);
          feed(3, PROFILE_PLAIN, $realtime + 1200.0, 0);
          feed(4, PROFILE_PLAIN, $realtime + 1200.0, 0);
        join

        // in mid-frame on every port, released before the frames end: what is left of
        // them, false SFDs included, must be ignored
        for (int p = 1; p <= 4; p++)
          wait_port_idle(p);
        for (int p = 1; p <= 4; p++) begin
          f = with_false_start(build(plain_spec(p, host(20 + p), 400)), 150);
          if (p == 1)
            f.mark_at = 120;
          send(f);
        end
        previous = mark_count[1];
        wait (mark_count[1] != previous);
        reset_rxq(150.0, 5'b00000);
        for (int p = 1; p <= 4; p++)
          wait_port_idle(p);
        #1000;
        wait_ready(5'h1E, 3000.0);
        fork
          feed(1, PROFILE_PLAIN, $realtime + 1500.0, 0);
          feed(2, PROFILE_PLAIN, $realtime + 1500.0, 0);
          feed(3, PROFILE_PLAIN, $realtime + 1500.0, 0);
          feed(4, PROFILE_PLAIN, $realtime + 1500.0, 0);
        join

        // DR-4: reset as a port 2 frame ends, with the other ports in mid-frame; a
        // frame starts on port 2 at the release
        for (int p = 1; p <= 4; p++)
          wait_port_idle(p);
        for (int p = 1; p <= 4; p++) begin
          s = plain_spec(p, host(10 + p), (p == 2) ? 64 : 200);
          if (p == 2) begin
            s.kind = KIND_RAW;
            s.ethertype = 16'h88B5;
          end
          f = build(s);
          if (p == 2)
            f.mark_at = 63;
          send(f);
        end
        previous = mark_count[2];
        wait (mark_count[2] != previous);
        #1;
        reset_rxq(120.0, 5'b00100);
        for (int p = 1; p <= 4; p++)
          wait_port_idle(p);
        #1000;
        wait_ready(5'h1E, 3000.0);
        fork
          feed(1, PROFILE_PLAIN, $realtime + 1500.0, 0);
          feed(2, PROFILE_PLAIN, $realtime + 1500.0, 0);
          feed(3, PROFILE_PLAIN, $realtime + 1500.0, 0);
          feed(4, PROFILE_PLAIN, $realtime + 1500.0, 0);
        join
      end
    join
  endtask

  // HOST RESET (R2-3, DR-7)
  // First access after a release: a read taken by the core waits 2 to 4 states and
  // returns ID; one the reset kept out completes at once.
  task automatic first_read_after_hresetn();
    logic [31:0] value;
    int          status;
    int          waits;
    ahb_transfer(0, REG_ID, 0, 3'd2, 1, value, status, waits);
    if (status != AHB_OKAY)
      fail("first read after hresetn not answered OKAY");
    if (waits != 0 && (waits < 2 || waits > 4 || value != ID_VALUE))
      fail($sformatf("first read after hresetn: ID 0x%08h after %0d wait states", value, waits));
  endtask

  task automatic hresetn_hold(realtime duration);
    #(duration);
    if (!ahb_hreadyout)
      fail("ahb_hreadyout low during hresetn");
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1;
  endtask

  task automatic test_reset_hclk();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] control;
    int          address;
    int          offset;
    int          status;
    int          waits;
    realtime     previous;
    realtime     at;
    int          kept_new;
    int          kept_old;
    int          status_read;

    kept_new = 0;
    kept_old = 0;
    standard_setup(16);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    fork
      feed_all(PROFILE_PLAIN, 7000.0, 20);
      begin
        #500;
        // R2-3: hresetn from 3 core cycles before the address is sampled to 8 after, first
        // around a write, then around a read
        for (int k = 0; k < 12; k++) begin
          address = REG_RULE_DATA + 4 * (k % 8);
          old_value = random.next();
          new_value = ~old_value;
          reg_write(address, old_value);
          staged[k % 8] = old_value;
          offset = k - 3;
          previous = ahb_address_time;
          fork
            ahb_transfer(1, address, new_value, 3'd2, 0, unused, status, waits);
            begin
              wait (ahb_address_time != previous);
              repeat (4 + offset) @(posedge core_clk);
              #0.1;
              hresetn = 0;
            end
          join
          hresetn_hold(40.0);
          first_read_after_hresetn();

          // a read cut the same way must leave no answer behind for the next access
          previous = ahb_address_time;
          fork
            ahb_transfer(0, REG_DEFAULT_ACTION, 0, 3'd2, 0, value, status_read, waits);
            begin
              wait (ahb_address_time != previous);
              repeat (4 + offset) @(posedge core_clk);
              #0.1;
              hresetn = 0;
            end
          join
          hresetn_hold(40.0);
          first_read_after_hresetn();
          reg_read(address, value);
          if (value != old_value && value != new_value)
            fail($sformatf("RULE_DATA[%0d] reads 0x%08h after hresetn, written 0x%08h then 0x%08h",
                           k % 8, value, old_value, new_value));
          if (status == AHB_OKAY && value != new_value)
            fail($sformatf("RULE_DATA[%0d] lost a write completed before hresetn", k % 8));
          if (value == new_value)
            kept_new++;
          else
            kept_old++;
          staged[k % 8] = value;
          for (int i = 0; i < 8; i++)
            reg_expect(REG_RULE_DATA + 4 * i, staged[i], '1, "RULE_DATA after hresetn");
          reg_expect(REG_DEFAULT_ACTION, model.default_action, '1, "DEFAULT_ACTION after hresetn");
          reg_expect(REG_CTRL, 32'h1F, 32'h1F, "CTRL after hresetn");
        end

        $display("hresetn around a write: %0d kept the new value, %0d the old", kept_new, kept_old);

        // DR-7, host half: hresetn right after a snapshot request
        snap_request(0, status, at);
        #0.1;
        hresetn = 0;
        hresetn_hold(200.0);
        // The slave may still be held by its reset synchronizer in the first cycle, and
        // then takes nothing.  A request it takes must end VALID with a fresh count.
        snap_request(1, status, at);
        if (status != AHB_OKAY)
          fail("snapshot request at the hresetn release not answered OKAY");
        snap_wait(control);
        if (control[2:0] != 3'b000 && control[2:0] != 3'b010)
          fail($sformatf("snapshot at the hresetn release ended with TIME_SNAP_CTRL 0x%0h", control[2:0]));
        if (control[1])
          snap_check(at, 0);
        for (int i = 0; i < 6; i++) begin
          reg_read(REG_TIME_SNAP_CTRL, value);
          if (value[2:0] != control[2:0])
            fail($sformatf("TIME_SNAP_CTRL went from 0x%0h to 0x%0h with no request", control[2:0], value[2:0]));
        end
        snap_good();

        // hresetn with the bus idle in mid-traffic
        #300;
        hresetn = 0;
        hresetn_hold(100.0);
        first_read_after_hresetn();
        snap_good();
      end
    join
  endtask

  // SHORT RESET PULSES
  // Each pulse spans two edges of its clock, or three of core_clk, which the reset
  // synchronizer must take.  A core pulse is shorter than a receive cycle, so the
  // receive sides must learn of it from the core, not from the reset level.
  task automatic core_pulse();
    core_reset_begin();
    repeat (3) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1;
    repeat (6) @(posedge core_clk);
    model.core_reset();
    foreach (staged[i])
      staged[i] = 0;
  endtask

  task automatic test_reset_short();
    standard_setup(24);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    fork
      feed_all(PROFILE_PLAIN, 12000.0, 10);
      begin
        #1500;
        core_pulse();
        #1000;
        wait_ready(5'h1F, 3000.0);
        reg_expect(REG_DEFAULT_ACTION, 0, '1, "DEFAULT_ACTION after a short core reset");

        #1500;
        reset_rx10(2 * RX10_PERIOD, 0);
        #1000;
        wait_ready(5'h01, 3000.0);

        #1500;
        reset_rxq(2 * RXQ_PERIOD, 5'b00000);
        #1000;
        wait_ready(5'h1E, 3000.0);

        #1000;
        ptp_reset_begin();
        #(2 * PTP_PERIOD);
        ptp_reset_end();
        #200;
        snap_retry();

        #500;
        hresetn = 0;
        hresetn_hold(16 * core_half);
        first_read_after_hresetn();
        // The pulse clears the request toggle that the last snapshot left high.  The timer
        // side answers that change after the release, and the answer must not be taken.
        for (int i = 0; i < 8; i++) begin
          reg_expect(REG_TIME_SNAP_VALUE, 0, '1, "TIME_SNAP_VALUE after a short hresetn");
          reg_expect(REG_TIME_SNAP_CTRL, 0, 32'h7, "TIME_SNAP_CTRL after a short hresetn");
        end
        #100;
        snap_good();
      end
    join
    scan_capture();
  endtask

  // SCAN MODE
  // scan_mode is static in use.  It is raised here once, with the lines idle and the bus
  // quiet, to see that every root then takes scan_clk and that every reset is held off.
  // It rises and falls while ptp_clk is low, so that the timer root gets no extra edge.
  task automatic scan_pulse();
    #5;
    scan_clk = 1;
    #5;
    scan_clk = 0;
  endtask

  task automatic scan_capture();
    realtime     entered;
    realtime     left;
    realtime     at;
    int          status;
    logic [31:0] control;
    logic [31:0] value;
    longint      difference;

    wait_quiet();
    @(negedge ptp_clk);
    #0.5;
    scan_mode = 1;
    entered = $realtime;
    core_rst_n = 0;
    rx10_rst_n = 0;
    rxq_rst_n = 0;
    hresetn = 0;
    ptp_rst_n = 0;
    repeat (4) scan_pulse();
    core_rst_n = 1;
    rx10_rst_n = 1;
    rxq_rst_n = 1;
    hresetn = 1;
    ptp_rst_n = 1;
    repeat (4) scan_pulse();
    #200;
    @(negedge ptp_clk);
    #0.5;
    scan_mode = 0;
    left = $realtime;

    // no domain was reset: the links stand, and the timer counted the eight pulses alone
    reg_expect(REG_STATUS, 32'h0000_01F1, 32'h0000_01F1, "STATUS after scan mode");
    snap_request(0, status, at);
    if (status != AHB_OKAY)
      fail("snapshot request after scan mode refused");
    snap_wait(control);
    reg_read(REG_TIME_SNAP_VALUE, value);
    difference = longint'(value) - (ptp_count_at(at, 0) - ptp_edges(entered, left) + 8);
    if (control[2:0] != 3'b010 || difference < -6 || difference > 8)
      fail($sformatf("TIME_SNAP_CTRL 0x%0h and TIME_SNAP_VALUE %0d ticks off after scan mode", control[2:0], difference));
  endtask

  // TIMER RESET (DR-6, DR-7, R2-5)
  task automatic ptp_reset_begin();
    ptp_rst_n = 0;
    ptp_low_times.push_back($realtime);
  endtask

  task automatic ptp_reset_end();
    @(negedge ptp_clk);
    ptp_rst_n = 1;
    ptp_high_times.push_back($realtime);
  endtask

  task automatic test_reset_ptp();
    logic [31:0] control;
    logic [31:0] value;
    int          status;
    realtime     at;
    realtime     requested;

    standard_setup(16);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    fork
      feed_all(PROFILE_PLAIN, 8000.0, 20);
      begin
        #800;
        snap_good();

        // DR-7, timer half: a timer reset right after a request
        snap_request(0, status, requested);
        if (status != AHB_OKAY)
          fail("snapshot request refused with the timer running");
        #0.1;
        ptp_reset_begin();
        snap_wait(control);
        if (control[1])
          snap_check(requested, 0);
        else if (!control[2])
          fail($sformatf("request open at a timer reset ended with TIME_SNAP_CTRL 0x%0h", control[2:0]));

        // R2-5: a request during the reset is refused and sets ERROR
        #100;
        snap_request(0, status, at);
        if (status != AHB_ERROR)
          fail("snapshot request during a timer reset not answered with ERROR");
        reg_expect(REG_TIME_SNAP_CTRL, 32'h4, 32'h5, "TIME_SNAP_CTRL after a refused request");
        #150;

        // first request at the release, while the sides realign
        ptp_reset_end();
        @(posedge hclk);
        #(DRIVE_DELAY);
        snap_request(1, status, at);
        if (status != AHB_ERROR)
          fail("snapshot request at the timer release not answered with ERROR");
        for (int i = 0; i < 8; i++)
          reg_expect(REG_TIME_SNAP_CTRL, 32'h4, 32'h5, "TIME_SNAP_CTRL while the sides realign");
        snap_retry();

        // a short timer reset in mid-traffic
        #1500;
        ptp_reset_begin();
        #40;
        ptp_reset_end();
        #1000;
        snap_retry();
      end
    join
    drain(20000.0);
    if (invalid_timestamps == 0)
      fail("no frame had its SFD during a timer reset");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    units_given = $value$plusargs("units=%d", units);
    random = new(seed);
    sink_random = new(seed + 100);
    for (int p = 0; p < 5; p++) begin
      port_random[p] = new(seed + 10 * (p + 1));
      makers[p] = new(port_random[p], p);
    end
    foreach (tx_queue[p])
      tx_queue[p] = new();
    foreach (symbols1[i]) begin
      symbols1[i] = new();
      frames1[i] = new();
    end
    foreach (rx_low_times[i]) begin
      rx_low_times[i] = new();
      rx_high_times[i] = new();
    end
    model = new();
    model.units = units;
    foreach (staged[i])
      staged[i] = 0;
    if (hash_index(48'h01_00_5E_00_00_FB) != 33 || hash_index(48'h33_33_00_00_00_01) != 23)
      fail("model hash index disagrees with the documented examples");
    start_up();
    case (test_name)
      "workload":    test_workload();
      "mixed":       test_mixed();
      "errors":      test_errors();
      "limits":      test_limits();
      "ahb":         test_ahb();
      "reset_core":  test_reset_core();
      "reset_rx10":  test_reset_rx10();
      "reset_rxq":   test_reset_rxq();
      "reset_hclk":  test_reset_hclk();
      "reset_ptp":   test_reset_ptp();
      "reset_short": test_reset_short();
      default:       fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
