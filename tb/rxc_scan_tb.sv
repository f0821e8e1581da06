// Scan shift of every chain of the layout netlist.
`timescale 1ns / 1ps

module rxc_scan_tb;

  localparam int      CHAINS = 24;
  localparam realtime PERIOD = 10.0;  // scan_clk, 100 MHz
  localparam int      MARGIN = 256;   // cycles shifted past the longest chain

  // PORTS
  logic          scan_clk = 1'b0;
  logic          scan_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [23:0]   scan_in = '0;
  wire  [23:0]   scan_out;
  wire  [127:0]  m_axis_tdata;
  wire  [15:0]   m_axis_tkeep;
  wire           m_axis_tlast;
  wire           m_axis_tvalid;
  wire  [81:0]   m_axis_tuser;
  wire  [2:0]    m_axis_tdest;
  wire  [4:0]    pause_req;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;

  // The functional clocks and resets stay low: scan_mode selects scan_clk
  // at every root and holds the synchronized resets released.
  rxc_top dut (
    .core_clk      (1'b0),
    .core_rst_n    (1'b0),
    .rx10_clk      (1'b0),
    .rx10_rst_n    (1'b0),
    .rx10_rxd      (64'd0),
    .rx10_rxc      (8'd0),
    .rxq_clk       (1'b0),
    .rxq_rst_n     (1'b0),
    .rxq_rxd       (32'd0),
    .rxq_rxdv      (4'd0),
    .rxq_rxer      (4'd0),
    .ptp_clk       (1'b0),
    .ptp_rst_n     (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .pause_req     (pause_req),
    .hclk          (1'b0),
    .hresetn       (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // EXPECTED CHAINS
  // The stitch report gives each chain's flops and lockup latches. Every
  // flop inverts (QN only), and a latch adds neither a cycle nor an inversion.
  int flops [CHAINS];
  int latches [CHAINS];

  task automatic read_chain_report(string path);
    int    file;
    string line;
    int    chain;
    int    count;
    int    lockups;
    int    found;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain report %s", path);
    end
    found = 0;
    while (!$feof(file)) begin
      void'($fgets(line, file));
      if ($sscanf(line, "%d %d %d", chain, count, lockups) == 3 && chain >= 0 && chain < CHAINS) begin
        flops[chain] = count;
        latches[chain] = lockups;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "the chain report %s lists %0d chains, not %0d", path, found, CHAINS);
    end
  endtask

  // SHIFT
  // Each chain gets its own pseudo-random stream. Data is applied and
  // scan_out is sampled at the falling edge, half a period from each side.
  int                cycles;
  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] seen [];

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  task automatic shift_streams();
    logic [30:0] lfsr [CHAINS];

    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 31'h1234_567 + 31'(c * 7919);
    end
    @(negedge scan_clk);
    for (int t = 0; t < cycles; t++) begin
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][29:0], lfsr[c][30] ^ lfsr[c][27]};
        applied[t][c] = lfsr[c][0];
      end
      scan_in = applied[t];
      @(negedge scan_clk);
    end
  endtask

  // CHECK
  // The delay of a chain is the one shift at which scan_out repeats scan_in,
  // inverted or not, over every cycle that follows. Before that, scan_out
  // shows the unknown start state, so it is not compared.
  int failures = 0;

  function automatic bit repeats(int c, int delay, logic polarity);
    for (int t = delay; t < cycles; t++) begin
      if (seen[t][c] !== (applied[t - delay][c] ^ polarity)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic check_chain(int c);
    int   delay;
    logic polarity;
    logic expected_polarity;

    expected_polarity = logic'(flops[c] % 2);
    delay = -1;
    for (int d = 1; d <= cycles - MARGIN / 2 && delay < 0; d++) begin
      if (repeats(c, d, 1'b0)) begin
        delay = d;
        polarity = 1'b0;
      end else if (repeats(c, d, 1'b1)) begin
        delay = d;
        polarity = 1'b1;
      end
    end

    if (delay < 0) begin
      $display("FAIL chain %0d: scan_in never reaches scan_out (%0d flops expected)", c, flops[c]);
      failures++;
    end else if (delay != flops[c]) begin
      $display("FAIL chain %0d: %0d cycles from scan_in to scan_out, %0d flops in the report", c, delay, flops[c]);
      failures++;
    end else if (polarity !== expected_polarity) begin
      $display("FAIL chain %0d: %0d cycles, but the data comes out %s", c, delay, polarity ? "inverted" : "true");
      failures++;
    end else begin
      $display("chain %2d  %4d cycles  %1d lockups  %s  ok", c, delay, latches[c], polarity ? "inverted" : "true    ");
    end
  endtask

  initial begin
    string report;
    int    longest;

    if (!$value$plusargs("chain_report=%s", report)) begin
      $fatal(1, "no +chain_report given");
    end
    read_chain_report(report);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = flops[c] > longest ? flops[c] : longest;
    end
    cycles = longest + MARGIN;
    applied = new[cycles];
    seen = new[cycles];

    shift_streams();
    for (int c = 0; c < CHAINS; c++) begin
      check_chain(c);
    end

    if (failures > 0) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan shift: %0d chains, %0d cycles, PASS", CHAINS, cycles);
    end
    $finish;
  end

endmodule
