// Four-state check that no control output is unknown after reset.
`timescale 1ns / 1ps

module rxc_xcheck_tb;

  localparam realtime CORE_HALF   = 0.444;   // core_clk at 888 ps, whole picoseconds
  localparam realtime RX10_PERIOD = 6.4;
  localparam realtime RXQ_PERIOD  = 8.0;
  localparam realtime PTP_PERIOD  = 4.0;
  localparam realtime RESET_TIME  = 200.0;   // 25 cycles of the slowest clock
  localparam realtime DRIVE_DELAY = 0.05;    // inputs change this long after an edge
  localparam int      CHECK_CYCLES = 4000;   // core cycles checked after reset

  // PORTS
  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rx10_clk = 1'b0;
  logic         rxq_clk = 1'b0;
  logic         ptp_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         rx10_rst_n = 1'b0;
  logic         rxq_rst_n = 1'b0;
  logic         ptp_rst_n = 1'b0;

  logic [63:0]  rx10_rxd = {8{8'h07}};
  logic [7:0]   rx10_rxc = 8'hFF;
  logic [31:0]  rxq_rxd = '0;
  logic [3:0]   rxq_rxdv = '0;
  logic [3:0]   rxq_rxer = '0;

  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire  [81:0]  m_axis_tuser;
  wire  [2:0]   m_axis_tdest;
  wire  [4:0]   pause_req;

  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  wire  [23:0]  scan_out;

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
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // hclk is core_clk divided by four with rising edges aligned. The
  // asynchronous clocks start at offsets of their own.
  initial begin
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #(CORE_HALF);
    forever begin
      hclk = 1'b1;
      #(4 * CORE_HALF);
      hclk = 1'b0;
      #(4 * CORE_HALF);
    end
  end

  initial begin
    #1.3;
    forever #(RX10_PERIOD / 2) rx10_clk = ~rx10_clk;
  end

  initial begin
    #2.3;
    forever #(RXQ_PERIOD / 2) rxq_clk = ~rxq_clk;
  end

  initial begin
    #0.7;
    forever #(PTP_PERIOD / 2) ptp_clk = ~ptp_clk;
  end

  // FRAMES
  // A frame is addressed to a unicast MAC, so that the default action (queue
  // 0) takes it, and ends with a good FCS.
  function automatic logic [31:0] fcs_of(byte unsigned bytes[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc ^= 32'(bytes[i]);
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic void make_frame(int length, int seed, ref byte unsigned bytes[$]);
    logic [31:0] fcs;
    bytes = {8'h02, 8'h00, 8'h5E, 8'h10, 8'h00, 8'(seed), 8'h02, 8'hAA, 8'h00, 8'h00, 8'h00, 8'h01, 8'h88, 8'hB5};
    while (bytes.size() < length - 4) begin
      bytes.push_back(8'(seed * 31 + bytes.size()));
    end
    fcs = fcs_of(bytes);
    for (int i = 0; i < 4; i++) begin
      bytes.push_back(fcs[8 * i +: 8]);
    end
  endfunction

  // Start on lane 0, preamble and SFD, then the bytes, then terminate.
  task automatic send_10g(int length, int seed);
    byte unsigned bytes[$];
    byte unsigned lanes[$];
    bit           control[$];

    make_frame(length, seed, bytes);
    lanes = {8'hFB, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    control = {1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    foreach (bytes[i]) begin
      lanes.push_back(bytes[i]);
      control.push_back(1'b0);
    end
    lanes.push_back(8'hFD);
    control.push_back(1'b1);
    while (lanes.size() % 8 != 0) begin
      lanes.push_back(8'h07);
      control.push_back(1'b1);
    end
    for (int word = 0; word < lanes.size() / 8; word++) begin
      @(posedge rx10_clk);
      #(DRIVE_DELAY);
      for (int lane = 0; lane < 8; lane++) begin
        rx10_rxd[8 * lane +: 8] = lanes[8 * word + lane];
        rx10_rxc[lane] = control[8 * word + lane];
      end
    end
    @(posedge rx10_clk);
    #(DRIVE_DELAY);
    rx10_rxd = {8{8'h07}};
    rx10_rxc = 8'hFF;
  endtask

  task automatic send_1g(int port, int length, int seed);
    byte unsigned bytes[$];

    make_frame(length, seed, bytes);
    bytes = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5, bytes};
    foreach (bytes[i]) begin
      @(posedge rxq_clk);
      #(DRIVE_DELAY);
      rxq_rxd[8 * (port - 1) +: 8] = bytes[i];
      rxq_rxdv[port - 1] = 1'b1;
    end
    @(posedge rxq_clk);
    #(DRIVE_DELAY);
    rxq_rxd[8 * (port - 1) +: 8] = 8'h00;
    rxq_rxdv[port - 1] = 1'b0;
  endtask

  // HOST
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 32'(address);
    ahb_hwrite = write;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
  endtask

  // SINK
  // The sink stalls one cycle in four, so that the skid buffer is used.
  int ready_count = 0;
  always @(posedge core_clk) begin
    ready_count <= ready_count + 1;
    m_axis_tready <= #(DRIVE_DELAY) (ready_count % 4 != 3);
  end

  // CHECK
  // From the release of the resets, every control output is sampled before
  // each rising edge of core_clk, which also covers hclk.
  logic checking = 1'b0;
  int   unknown_cycles [string];
  realtime first_unknown [string];
  int   frames_out = 0;
  int   cycles_checked = 0;

  function automatic void look_at(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_cycles[name]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      cycles_checked++;
      look_at("m_axis_tvalid", 16'(m_axis_tvalid));
      look_at("m_axis_tlast", 16'(m_axis_tlast));
      look_at("m_axis_tkeep", m_axis_tkeep);
      look_at("m_axis_tdest", 16'(m_axis_tdest));
      look_at("pause_req", 16'(pause_req));
      look_at("ahb_hreadyout", 16'(ahb_hreadyout));
      look_at("ahb_hresp", 16'(ahb_hresp));
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) begin
        frames_out++;
      end
    end
  end

  // A bus access that never ends would hold the sequence for ever.
  initial begin
    #(20000.0);
    $fatal(1, "four-state check: no end after 20 us");
  end

  // SEQUENCE
  localparam int FRAMES = 4;

  // The design's assertions are disabled by its reset nets, which are
  // unknown until the synchronizers have filled, so they start with the check.
  initial begin
    $assertoff;
    #(RESET_TIME);
    $asserton;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    rx10_rst_n = 1'b1;
    rxq_rst_n = 1'b1;
    ptp_rst_n = 1'b1;
    checking = 1'b1;

    // Idle while the free list is built and the ports link, then a little
    // traffic and some register accesses.
    repeat (1200) @(posedge core_clk);
    fork
      begin
        send_10g(64, 1);
        repeat (4) @(posedge rx10_clk);
        send_10g(100, 2);
      end
      begin
        send_1g(1, 64, 3);
        send_1g(3, 72, 4);
      end
      begin
        ahb_access(1'b0, 12'h000, 32'd0);
        ahb_access(1'b1, 12'h010, 32'd3);
        ahb_access(1'b0, 12'h008, 32'd0);
        ahb_access(1'b0, 12'h800, 32'd0);
      end
    join

    wait (cycles_checked >= CHECK_CYCLES);
    checking = 1'b0;

    if (unknown_cycles.size() > 0) begin
      foreach (unknown_cycles[name]) begin
        $display("FAIL %s: unknown in %0d core cycles, first at %0.3f ns", name, unknown_cycles[name], first_unknown[name]);
      end
      $error("four-state check: %0d control outputs unknown after reset", unknown_cycles.size());
    end else if (frames_out < FRAMES) begin
      $display("FAIL traffic: %0d of %0d frames left on the stream", frames_out, FRAMES);
      $error("four-state check: the traffic never reached the outputs");
    end else begin
      $display("xcheck: %0d core cycles after reset, %0d frames out, no control output unknown, PASS", cycles_checked, frames_out);
    end
    $finish;
  end

endmodule
