// Receive classifier and frame buffer manager, top level.
module rxc_top
  import rxc_pkg::*;
#(
  parameter int MATCH_UNITS = 8
) (
  // CORE
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // 10G INGRESS
  input  logic                  rx10_clk,
  input  logic                  rx10_rst_n,
  input  logic [63:0]           rx10_rxd,
  input  logic [7:0]            rx10_rxc,

  // 1G INGRESS
  input  logic                  rxq_clk,
  input  logic                  rxq_rst_n,
  input  logic [31:0]           rxq_rxd,
  input  logic [3:0]            rxq_rxdv,
  input  logic [3:0]            rxq_rxer,

  // TIME REFERENCE
  input  logic                  ptp_clk,
  input  logic                  ptp_rst_n,

  // AXI4-STREAM EGRESS
  output logic [127:0]          m_axis_tdata,
  output logic [15:0]           m_axis_tkeep,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [TUSER_BITS-1:0] m_axis_tuser,
  output logic [2:0]            m_axis_tdest,

  // FLOW CONTROL
  output logic [PORTS-1:0]      pause_req,

  // AHB-LITE
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  ahb_hsel,
  input  logic [31:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic                  ahb_hmastlock,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  // TEST
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]           scan_in,      // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]           scan_out
);

  // The layout stitches the chains between these ports.
  assign scan_out = '0;

  // CLOCK ROOTS
  logic clk_core;
  logic clk_host;
  logic clk_rx10;
  logic clk_rxq;
  logic clk_ptp;

  rxc_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (clk_core)
  );

  rxc_clock_mux u_hclk_clock_mux (
    .func_clk  (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (clk_host)
  );

  rxc_clock_mux u_rx10_clock_mux (
    .func_clk  (rx10_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (clk_rx10)
  );

  rxc_clock_mux u_rxq_clock_mux (
    .func_clk  (rxq_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (clk_rxq)
  );

  rxc_clock_mux u_ptp_clock_mux (
    .func_clk  (ptp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (clk_ptp)
  );

  // RESET SYNCHRONIZERS
  logic rst_n_core;
  logic rst_n_host;
  logic rst_n_rx10;
  logic rst_n_rxq;
  logic rst_n_ptp;

  rxc_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n_core)
  );

  rxc_reset_sync u_hclk_reset_sync (
    .clk       (clk_host),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n     (rst_n_host)
  );

  rxc_reset_sync u_rx10_reset_sync (
    .clk       (clk_rx10),
    .rst_n_in  (rx10_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n_rx10)
  );

  rxc_reset_sync u_rxq_reset_sync (
    .clk       (clk_rxq),
    .rst_n_in  (rxq_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n_rxq)
  );

  rxc_reset_sync u_ptp_reset_sync (
    .clk       (clk_ptp),
    .rst_n_in  (ptp_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n_ptp)
  );

  // TIMER
  logic [31:0] time_gray;
  logic        ptp_in_reset;
  logic        snap_req_toggle;
  logic        snap_ack_toggle;
  logic [31:0] snap_value;

  rxc_ptp_timer u_ptp_timer (
    .ptp_clk         (clk_ptp),
    .ptp_rst_n       (rst_n_ptp),
    .time_gray       (time_gray),
    .ptp_in_reset    (ptp_in_reset),
    .snap_req_toggle (snap_req_toggle),
    .snap_ack_toggle (snap_ack_toggle),
    .snap_value      (snap_value)
  );

  // RECEIVE SIDE, PER PORT
  logic [PORTS-1:0] rx_word_valid;
  data_word_t       rx_word [PORTS];
  logic [PORTS-1:0] rx_key_valid;
  key_record_t      rx_key [PORTS];
  logic [PORTS-1:0] rx_overrun;
  logic [PORTS-1:0] rx_linked;
  logic [PORTS-1:0] rx_link_start;
  logic [3:0]       rx_credits_returned [PORTS];

  rxc_ingress_10g u_ingress_10g (
    .rx10_clk            (clk_rx10),
    .rx10_rst_n          (rst_n_rx10),
    .rx10_rxd            (rx10_rxd),
    .rx10_rxc            (rx10_rxc),
    .time_gray           (time_gray),
    .ptp_in_reset        (ptp_in_reset),
    .rx_linked           (rx_linked[0]),
    .rx_link_start       (rx_link_start[0]),
    .rx_credits_returned (rx_credits_returned[0]),
    .rx_word_valid       (rx_word_valid[0]),
    .rx_word             (rx_word[0]),
    .rx_key_valid        (rx_key_valid[0]),
    .rx_key              (rx_key[0]),
    .rx_overrun          (rx_overrun[0])
  );

  for (genvar i = 0; i < PORTS - 1; i++) begin : g_ingress_1g
    rxc_ingress_1g #(
      .PORT (i + 1)
    ) u_ingress_1g (
      .rxq_clk             (clk_rxq),
      .rxq_rst_n           (rst_n_rxq),
      .rxd                 (rxq_rxd[8*i +: 8]),
      .rxdv                (rxq_rxdv[i]),
      .rxer                (rxq_rxer[i]),
      .time_gray           (time_gray),
      .ptp_in_reset        (ptp_in_reset),
      .rx_linked           (rx_linked[i+1]),
      .rx_link_start       (rx_link_start[i+1]),
      .rx_credits_returned (rx_credits_returned[i+1]),
      .rx_word_valid       (rx_word_valid[i+1]),
      .rx_word             (rx_word[i+1]),
      .rx_key_valid        (rx_key_valid[i+1]),
      .rx_key              (rx_key[i+1]),
      .rx_overrun          (rx_overrun[i+1])
    );
  end

  // PORT CROSSINGS
  logic [PORTS-1:0] word_valid;
  data_word_t       word [PORTS];
  logic [PORTS-1:0] word_ready;
  logic [PORTS-1:0] key_valid;
  key_record_t      key_record [PORTS];
  logic [PORTS-1:0] key_ready;
  logic [PORTS-1:0] overrun_event;
  logic [PORTS-1:0] port_flush;
  logic [PORTS-1:0] records_empty;
  logic [PORTS-1:0] credit_return;
  logic             buffer_ready;
  logic [PORTS-1:0] port_linked;
  logic [PORTS-1:0] port_rx_clk;
  logic [PORTS-1:0] port_rx_rst_n;

  assign port_rx_clk = {{(PORTS - 1){clk_rxq}}, clk_rx10};
  assign port_rx_rst_n = {{(PORTS - 1){rst_n_rxq}}, rst_n_rx10};

  for (genvar p = 0; p < PORTS; p++) begin : g_port_fifo
    rxc_port_fifo #(
      .PORT (p)
    ) u_port_fifo (
      .rx_clk              (port_rx_clk[p]),
      .rx_rst_n            (port_rx_rst_n[p]),
      .core_clk            (clk_core),
      .core_rst_n          (rst_n_core),
      .rx_word_valid       (rx_word_valid[p]),
      .rx_word             (rx_word[p]),
      .rx_key_valid        (rx_key_valid[p]),
      .rx_key              (rx_key[p]),
      .rx_overrun          (rx_overrun[p]),
      .rx_linked           (rx_linked[p]),
      .rx_link_start       (rx_link_start[p]),
      .rx_credits_returned (rx_credits_returned[p]),
      .word_valid          (word_valid[p]),
      .word                (word[p]),
      .word_ready          (word_ready[p]),
      .key_valid           (key_valid[p]),
      .key_record          (key_record[p]),
      .key_ready           (key_ready[p]),
      .overrun_event       (overrun_event[p]),
      .port_flush          (port_flush[p]),
      .records_empty       (records_empty[p]),
      .credit_return       (credit_return[p]),
      .buffer_ready        (buffer_ready),
      .linked              (port_linked[p])
    );
  end

  // CONFIGURATION
  logic [PORTS-1:0] port_enable;
  action_t          default_action;
  logic [2:0]       default_prio;
  logic [63:0]      mcast_hash;
  logic [8:0]       queue_allot [QUEUES];
  logic [8:0]       queue_thresh [QUEUES];
  logic [8:0]       xoff [PORTS];
  logic [8:0]       xon [PORTS];

  // CLASSIFIER
  logic                 key_taken_valid;
  key_taken_t           key_taken;
  logic [2:0]           decision_valid;
  decision_t            decision [3];
  logic                 rule_request;
  logic                 rule_write;
  logic [8:0]           rule_number;
  logic                 rule_valid;
  logic [RULE_BITS-1:0] rule_wdata;
  logic                 rule_done;
  logic [RULE_BITS-1:0] rule_rdata;
  logic                 rule_rvalid;
  logic                 monitor_clear;
  logic [3:0]           backlog_max;
  logic [7:0]           latency_max;
  logic [15:0]          wait_max;
  logic [31:0]          walk_count;

  rxc_classifier #(
    .MATCH_UNITS (MATCH_UNITS)
  ) u_classifier (
    .clk             (clk_core),
    .rst_n           (rst_n_core),
    .key_valid       (key_valid),
    .key_record      (key_record),
    .key_ready       (key_ready),
    .key_taken_valid (key_taken_valid),
    .key_taken       (key_taken),
    .decision_valid  (decision_valid),
    .decision        (decision),
    .mcast_hash      (mcast_hash),
    .default_action  (default_action),
    .rule_request    (rule_request),
    .rule_write      (rule_write),
    .rule_number     (rule_number),
    .rule_valid      (rule_valid),
    .rule_wdata      (rule_wdata),
    .rule_done       (rule_done),
    .rule_rdata      (rule_rdata),
    .rule_rvalid     (rule_rvalid),
    .monitor_clear   (monitor_clear),
    .backlog_max     (backlog_max),
    .latency_max     (latency_max),
    .wait_max        (wait_max),
    .walk_count      (walk_count)
  );

  // FRAME BUFFER
  logic              completion_valid;
  completion_t       completion;
  logic              abort_valid;
  logic [2:0]        abort_port;
  logic              tx_frame;
  logic [8:0]        free_cells;

  rxc_frame_buffer u_frame_buffer (
    .clk              (clk_core),
    .rst_n            (rst_n_core),
    .word_valid       (word_valid),
    .word             (word),
    .word_ready       (word_ready),
    .key_taken_valid  (key_taken_valid),
    .key_taken        (key_taken),
    .decision_valid   (decision_valid),
    .decision         (decision),
    .port_flush       (port_flush),
    .records_empty    (records_empty),
    .credit_return    (credit_return),
    .buffer_ready     (buffer_ready),
    .port_enable      (port_enable),
    .default_prio     (default_prio),
    .queue_allot      (queue_allot),
    .queue_thresh     (queue_thresh),
    .xoff             (xoff),
    .xon              (xon),
    .completion_valid (completion_valid),
    .completion       (completion),
    .abort_valid      (abort_valid),
    .abort_port       (abort_port),
    .tx_frame         (tx_frame),
    .free_cells       (free_cells),
    .pause_req        (pause_req),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tdest     (m_axis_tdest)
  );

  // HOST INTERFACE
  logic        host_req_toggle;
  logic        host_write;
  logic [11:2] host_addr;
  logic [31:0] host_wdata;
  logic        host_rsp_toggle;
  logic [31:0] host_rdata;
  logic        host_error;
  logic        core_in_reset;

  rxc_ahb_slave u_ahb_slave (
    .hclk            (clk_host),
    .hclk_rst_n      (rst_n_host),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .host_req_toggle (host_req_toggle),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_rsp_toggle (host_rsp_toggle),
    .host_rdata      (host_rdata),
    .host_error      (host_error),
    .core_in_reset   (core_in_reset),
    .snap_req_toggle (snap_req_toggle),
    .snap_ack_toggle (snap_ack_toggle),
    .snap_value      (snap_value),
    .ptp_in_reset    (ptp_in_reset)
  );

  rxc_regs #(
    .MATCH_UNITS (MATCH_UNITS)
  ) u_regs (
    .core_clk         (clk_core),
    .core_rst_n       (rst_n_core),
    .scan_en          (scan_en),
    .host_req_toggle  (host_req_toggle),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_rsp_toggle  (host_rsp_toggle),
    .host_rdata       (host_rdata),
    .host_error       (host_error),
    .core_in_reset    (core_in_reset),
    .port_enable      (port_enable),
    .default_action   (default_action),
    .default_prio     (default_prio),
    .mcast_hash       (mcast_hash),
    .queue_allot      (queue_allot),
    .queue_thresh     (queue_thresh),
    .xoff             (xoff),
    .xon              (xon),
    .rule_request     (rule_request),
    .rule_write       (rule_write),
    .rule_number      (rule_number),
    .rule_valid       (rule_valid),
    .rule_wdata       (rule_wdata),
    .rule_done        (rule_done),
    .rule_rdata       (rule_rdata),
    .rule_rvalid      (rule_rvalid),
    .monitor_clear    (monitor_clear),
    .backlog_max      (backlog_max),
    .latency_max      (latency_max),
    .wait_max         (wait_max),
    .walk_count       (walk_count),
    .free_cells       (free_cells),
    .buffer_ready     (buffer_ready),
    .port_linked      (port_linked),
    .pause_req        (pause_req),
    .completion_valid (completion_valid),
    .completion       (completion),
    .abort_valid      (abort_valid),
    .abort_port       (abort_port),
    .overrun_event    (overrun_event),
    .tx_frame         (tx_frame)
  );

endmodule
