// Core registers: configuration, rule staging, statistics counters and monitors.
module rxc_regs
  import rxc_pkg::*;
#(
  parameter int MATCH_UNITS = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // HOST REQUESTS
  input  logic                   host_req_toggle,
  input  logic                   host_write,
  input  logic [11:2]            host_addr,
  input  logic [31:0]            host_wdata,
  output logic                   host_rsp_toggle,
  output logic [31:0]            host_rdata,
  output logic                   host_error,
  output logic                   core_in_reset,

  // CONFIGURATION
  output logic [PORTS-1:0]       port_enable,
  output action_t                default_action,
  output logic [2:0]             default_prio,
  output logic [63:0]            mcast_hash,
  output logic [8:0]             queue_allot [QUEUES],
  output logic [8:0]             queue_thresh [QUEUES],
  output logic [8:0]             xoff [PORTS],
  output logic [8:0]             xon [PORTS],

  // RULE ACCESS
  output logic                   rule_request,
  output logic                   rule_write,
  output logic [8:0]             rule_number,
  output logic                   rule_valid,
  output logic [RULE_BITS-1:0]   rule_wdata,
  input  logic                   rule_done,
  input  logic [RULE_BITS-1:0]   rule_rdata,
  input  logic                   rule_rvalid,

  // MONITORS AND STATUS
  output logic                   monitor_clear,
  input  logic [3:0]             backlog_max,
  input  logic [7:0]             latency_max,
  input  logic [15:0]            wait_max,
  input  logic [31:0]            walk_count,
  input  logic [8:0]             free_cells,
  input  logic                   buffer_ready,
  input  logic [PORTS-1:0]       port_linked,
  input  logic [PORTS-1:0]       pause_req,

  // COUNTER EVENTS
  input  logic                   completion_valid,
  input  completion_t            completion,
  input  logic                   abort_valid,
  input  logic [2:0]             abort_port,
  input  logic [PORTS-1:0]       overrun_event,
  input  logic                   tx_frame
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4301;
  localparam int RULES = RULES_PER_UNIT * MATCH_UNITS;

  // Word addresses (byte address / 4)
  localparam int ADDR_ID = 'h000 / 4;
  localparam int ADDR_CTRL = 'h004 / 4;
  localparam int ADDR_STATUS = 'h008 / 4;
  localparam int ADDR_DEFAULT_ACTION = 'h00C / 4;
  localparam int ADDR_DEFAULT_PRIO = 'h010 / 4;
  localparam int ADDR_MCAST_HASH_LO = 'h018 / 4;
  localparam int ADDR_MCAST_HASH_HI = 'h01C / 4;
  localparam int ADDR_RULE_CMD = 'h020 / 4;
  localparam int ADDR_RULE_DATA = 'h040 / 4;
  localparam int ADDR_QUEUE = 'h080 / 4;
  localparam int ADDR_PAUSE_LEVEL = 'h0C0 / 4;
  localparam int ADDR_MON_CTRL = 'h0E0 / 4;
  localparam int ADDR_KEY_BACKLOG_MAX = 'h0E4 / 4;
  localparam int ADDR_DECISION_LATENCY_MAX = 'h0E8 / 4;
  localparam int ADDR_KEY_WAIT_MAX = 'h0EC / 4;
  localparam int ADDR_FREE_CELLS = 'h0F0 / 4;
  localparam int ADDR_WALK_COUNT = 'h0F4 / 4;
  localparam int ADDR_PORT_COUNTERS = 'h100 / 4;
  localparam int ADDR_DROP_COUNTERS = 'h1C0 / 4;
  localparam int ADDR_ENQUEUED = 'h200 / 4;

  // Counter numbers. Port p's counters are 8p to 8p + 7 in address order,
  // then the drop counters and the queue counters.
  localparam int RX_FRAMES = 0;
  localparam int RX_BYTES = 1;
  localparam int FCS_ERRORS = 2;
  localparam int CODE_ERRORS = 3;
  localparam int RUNTS = 4;
  localparam int OVERSIZE = 5;
  localparam int OVERRUNS = 6;
  localparam int ABORTS = 7;
  localparam int DROP_BASE = 8 * PORTS;
  localparam int PREFILTER_DROPS = DROP_BASE + 0;
  localparam int RULE_DROPS = DROP_BASE + 1;
  localparam int THRESHOLD_DROPS = DROP_BASE + 2;
  localparam int ALLOT_DROPS = DROP_BASE + 3;
  localparam int NOCELL_DROPS = DROP_BASE + 4;
  localparam int RING_FULL_DROPS = DROP_BASE + 5;
  localparam int DISABLED_DROPS = DROP_BASE + 6;
  localparam int TX_FRAMES = DROP_BASE + 7;
  localparam int ENQUEUED_BASE = DROP_BASE + 8;
  localparam int COUNTERS = ENQUEUED_BASE + QUEUES;

  // The read multiplexer takes two stages: a group of 32 words, then the group.
  localparam int READ_GROUPS = 5;
  localparam int READ_WORDS = 32 * READ_GROUPS;

  // HOST REQUEST DETECTION
  logic        request_seen;
  logic        access_valid;
  logic        access_toggle;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge core_clk) begin
    core_in_reset <= !core_rst_n;

    // The edge register follows the request during reset, so that nothing
    // written before or during the reset is taken afterwards.
    request_seen <= host_req_toggle;

    if (!core_rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= host_req_toggle != request_seen;
    end

    if (host_req_toggle != request_seen) begin
      access_toggle <= host_req_toggle;
      access_write <= host_write;
      access_addr <= host_addr;
      access_wdata <= host_wdata;
    end
  end

  // ACCESS DECODE
  logic        write_access;
  logic        rule_busy;
  logic        rule_cmd_addressed;
  logic        rule_data_addressed;
  logic        write_refused;
  logic        write_enable;

  assign write_access = access_valid && access_write;
  assign rule_cmd_addressed = access_addr == 10'(ADDR_RULE_CMD);
  assign rule_data_addressed = access_addr[11:5] == 7'(ADDR_RULE_DATA / 8);
  assign write_refused = rule_busy && (rule_cmd_addressed || rule_data_addressed);
  assign write_enable = write_access && !write_refused;

  function automatic logic write_to(input int address);
    return write_enable && 32'(access_addr) == address;
  endfunction

  // CONFIGURATION REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_enable <= '1;
      default_action <= '0;
      default_prio <= '0;
      mcast_hash <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        queue_allot[q] <= 9'd256;
        queue_thresh[q] <= '0;
      end
      for (int p = 0; p < PORTS; p++) begin
        xoff[p] <= 9'h020;
        xon[p] <= 9'h040;
      end
    end else begin
      if (write_to(ADDR_CTRL)) begin
        port_enable <= access_wdata[PORTS-1:0];
      end
      if (write_to(ADDR_DEFAULT_ACTION)) begin
        default_action <= access_wdata;
      end
      if (write_to(ADDR_DEFAULT_PRIO)) begin
        default_prio <= access_wdata[2:0];
      end
      if (write_to(ADDR_MCAST_HASH_LO)) begin
        mcast_hash[31:0] <= access_wdata;
      end
      if (write_to(ADDR_MCAST_HASH_HI)) begin
        mcast_hash[63:32] <= access_wdata;
      end
      for (int q = 0; q < QUEUES; q++) begin
        if (write_to(ADDR_QUEUE + 2 * q)) begin
          queue_allot[q] <= access_wdata[8:0];
        end
        if (write_to(ADDR_QUEUE + 2 * q + 1)) begin
          queue_thresh[q] <= access_wdata[8:0];
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (write_to(ADDR_PAUSE_LEVEL + p)) begin
          xoff[p] <= access_wdata[8:0];
          xon[p] <= access_wdata[24:16];
        end
      end
    end
  end

  // RULE COMMAND
  logic rule_read_done;

  assign rule_read_done = rule_done && rule_busy && !rule_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rule_busy <= 1'b0;
      rule_request <= 1'b0;
      rule_write <= 1'b0;
      rule_valid <= 1'b0;
      rule_number <= '0;
    end else begin
      rule_request <= 1'b0;

      // A rule number beyond the last unit is stored but never sent.
      if (write_to(ADDR_RULE_CMD)) begin
        rule_number <= access_wdata[8:0];
        rule_write <= access_wdata[12];
        rule_valid <= access_wdata[13];
        if (32'(access_wdata[8:0]) < RULES) begin
          rule_busy <= 1'b1;
          rule_request <= 1'b1;
        end
      end else if (rule_done) begin
        rule_busy <= 1'b0;
        if (rule_read_done) begin
          rule_valid <= rule_rvalid;
        end
      end
    end
  end

  // RULE STAGING
  // The 256 staging flops load only on a host write or a rule read, so each
  // word sits behind its own clock gate. The gate is also opened in reset,
  // since the reset is synchronous.
  logic [31:0] rule_data [RULE_BITS / 32];

  for (genvar i = 0; i < RULE_BITS / 32; i++) begin : g_rule_word
    logic        word_load;
    logic        word_clk;
    logic [31:0] word;

    assign word_load = write_to(ADDR_RULE_DATA + i) || rule_read_done || !core_rst_n;

    rxc_clock_gate u_clock_gate (
      .clk     (core_clk),
      .enable  (word_load),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!core_rst_n) begin
        word <= '0;
      end else if (rule_read_done) begin
        word <= rule_rdata[32*i +: 32];
      end else begin
        word <= access_wdata;
      end
    end

    assign rule_data[i] = word;
    assign rule_wdata[32*i +: 32] = word;
  end

  // MONITORS
  logic [8:0] free_cells_min;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      monitor_clear <= 1'b0;
      free_cells_min <= 9'd256;
    end else begin
      monitor_clear <= write_to(ADDR_MON_CTRL) && access_wdata[0];
      if (monitor_clear) begin
        free_cells_min <= 9'd256;
      end else if (buffer_ready && free_cells < free_cells_min) begin
        free_cells_min <= free_cells;
      end
    end
  end

  // COUNTER EVENTS
  // Events are decoded and registered first, so that the adders start from
  // a flop.
  logic [COUNTERS-1:0]    event_enable;
  logic [COUNTERS-1:0]    count_enable;
  logic [LENGTH_BITS-1:0] byte_length;

  always_comb begin
    event_enable = '0;

    if (completion_valid && 32'(completion.port) < PORTS) begin
      event_enable[8 * completion.port + RX_FRAMES] = 1'b1;
      event_enable[8 * completion.port + RX_BYTES] = 1'b1;
      case (completion.cause)
        CAUSE_ENQUEUED:  event_enable[ENQUEUED_BASE + 32'(completion.queue)] = 1'b1;
        CAUSE_DISABLED:  event_enable[DISABLED_DROPS] = 1'b1;
        CAUSE_CODE:      event_enable[8 * completion.port + CODE_ERRORS] = 1'b1;
        CAUSE_FCS:       event_enable[8 * completion.port + FCS_ERRORS] = 1'b1;
        CAUSE_RUNT:      event_enable[8 * completion.port + RUNTS] = 1'b1;
        CAUSE_OVERSIZE:  event_enable[8 * completion.port + OVERSIZE] = 1'b1;
        CAUSE_NOCELL:    event_enable[NOCELL_DROPS] = 1'b1;
        CAUSE_PREFILTER: event_enable[PREFILTER_DROPS] = 1'b1;
        CAUSE_RULE:      event_enable[RULE_DROPS] = 1'b1;
        CAUSE_RING_FULL: event_enable[RING_FULL_DROPS] = 1'b1;
        CAUSE_ALLOT:     event_enable[ALLOT_DROPS] = 1'b1;
        CAUSE_THRESHOLD: event_enable[THRESHOLD_DROPS] = 1'b1;
        default:         ;
      endcase
    end

    if (abort_valid && 32'(abort_port) < PORTS) begin
      event_enable[8 * abort_port + ABORTS] = 1'b1;
    end

    for (int p = 0; p < PORTS; p++) begin
      if (overrun_event[p]) begin
        event_enable[8 * p + OVERRUNS] = 1'b1;
      end
    end

    if (tx_frame) begin
      event_enable[TX_FRAMES] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_enable <= '0;
      byte_length <= '0;
    end else begin
      count_enable <= event_enable;
      if (completion_valid) begin
        byte_length <= completion.length;
      end
    end
  end

  // COUNTERS
  // Each counter has its own clock gate, because a counter loads in only a
  // few percent of cycles even at line rate.
  logic [31:0] counters [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] step;
    logic        counter_clk;
    logic [31:0] count;

    if (i < DROP_BASE && i % 8 == RX_BYTES) begin : g_bytes
      assign step = 32'(byte_length);
    end else begin : g_frames
      assign step = 32'd1;
    end

    rxc_clock_gate u_clock_gate (
      .clk     (core_clk),
      .enable  (count_enable[i] || !core_rst_n),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n) begin
        count <= '0;
      end else begin
        count <= count + step;
      end
    end

    assign counters[i] = count;
  end

  // READ WORDS
  logic [31:0] read_words [READ_WORDS];

  always_comb begin
    for (int w = 0; w < READ_WORDS; w++) begin
      read_words[w] = '0;
    end

    read_words[ADDR_ID] = ID_VALUE;
    read_words[ADDR_CTRL] = 32'(port_enable);
    read_words[ADDR_STATUS] = {11'd0, pause_req, 7'd0, port_linked, 3'd0, buffer_ready};
    read_words[ADDR_DEFAULT_ACTION] = default_action;
    read_words[ADDR_DEFAULT_PRIO] = 32'(default_prio);
    read_words[ADDR_MCAST_HASH_LO] = mcast_hash[31:0];
    read_words[ADDR_MCAST_HASH_HI] = mcast_hash[63:32];
    read_words[ADDR_RULE_CMD] = {rule_busy, 17'd0, rule_valid, rule_write, 3'd0, rule_number};
    for (int i = 0; i < RULE_BITS / 32; i++) begin
      read_words[ADDR_RULE_DATA + i] = rule_data[i];
    end
    for (int q = 0; q < QUEUES; q++) begin
      read_words[ADDR_QUEUE + 2 * q] = 32'(queue_allot[q]);
      read_words[ADDR_QUEUE + 2 * q + 1] = 32'(queue_thresh[q]);
      read_words[ADDR_ENQUEUED + q] = counters[ENQUEUED_BASE + q];
    end
    for (int p = 0; p < PORTS; p++) begin
      read_words[ADDR_PAUSE_LEVEL + p] = {7'd0, xon[p], 7'd0, xoff[p]};
    end
    read_words[ADDR_KEY_BACKLOG_MAX] = 32'(backlog_max);
    read_words[ADDR_DECISION_LATENCY_MAX] = 32'(latency_max);
    read_words[ADDR_KEY_WAIT_MAX] = 32'(wait_max);
    read_words[ADDR_FREE_CELLS] = {7'd0, free_cells_min, 7'd0, free_cells};
    read_words[ADDR_WALK_COUNT] = walk_count;
    for (int i = 0; i < DROP_BASE; i++) begin
      read_words[ADDR_PORT_COUNTERS + i] = counters[i];
    end
    for (int i = 0; i < 8; i++) begin
      read_words[ADDR_DROP_COUNTERS + i] = counters[DROP_BASE + i];
    end
  end

  // READ AND RESPONSE PIPELINE
  logic        stage_valid;
  logic        stage_toggle;
  logic        stage_write;
  logic        stage_error;
  logic [4:0]  stage_group;
  logic [31:0] stage_words [READ_GROUPS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= access_valid;
    end

    if (access_valid) begin
      stage_toggle <= access_toggle;
      stage_write <= access_write;
      stage_error <= write_access && write_refused;
      stage_group <= access_addr[11:7];
      for (int g = 0; g < READ_GROUPS; g++) begin
        stage_words[g] <= access_write ? 32'd0 : read_words[32 * g + 32'(access_addr[6:2])];
      end
    end
  end

  // The response toggle follows the request in reset and the error flag is
  // set, so that a transfer cut off by a core reset ends with ERROR even if
  // the host missed the reset itself.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      host_rsp_toggle <= host_req_toggle;
      host_error <= 1'b1;
      host_rdata <= '0;
    end else if (stage_valid) begin
      host_rsp_toggle <= stage_toggle;
      host_error <= stage_error;
      host_rdata <= '0;
      for (int g = 0; g < READ_GROUPS; g++) begin
        if (32'(stage_group) == g && !stage_write) begin
          host_rdata <= stage_words[g];
        end
      end
    end
  end

endmodule
