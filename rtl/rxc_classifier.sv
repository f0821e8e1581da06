// Classifier: key queue, walk control, match units and resolve.
module rxc_classifier
  import rxc_pkg::*;
#(
  parameter int MATCH_UNITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // port key FIFOs
  input  logic [PORTS-1:0]     key_valid,
  input  key_record_t          key_record [PORTS],
  output logic [PORTS-1:0]     key_ready,

  // buffer manager
  output logic                 key_taken_valid,
  output key_taken_t           key_taken,
  output logic [2:0]           decision_valid,   // A, B, prefilter
  output decision_t            decision [3],

  // configuration
  input  logic [63:0]          mcast_hash,
  input  action_t              default_action,

  // rule access
  input  logic                 rule_request,
  input  logic                 rule_write,
  input  logic [8:0]           rule_number,
  input  logic                 rule_valid,
  input  logic [RULE_BITS-1:0] rule_wdata,
  output logic                 rule_done,
  output logic [RULE_BITS-1:0] rule_rdata,
  output logic                 rule_rvalid,

  // monitors
  input  logic                 monitor_clear,
  output logic [3:0]           backlog_max,
  output logic [7:0]           latency_max,
  output logic [15:0]          wait_max,
  output logic [31:0]          walk_count
);

  localparam int CHANNELS = (MATCH_UNITS + 3) / 4;

  // KEY QUEUE
  logic [3:0]          key_count;
  key_t                head_key_a;
  logic [TAG_BITS-1:0] head_tag_a;
  logic [15:0]         head_stamp_a;
  key_t                head_key_b;
  logic [TAG_BITS-1:0] head_tag_b;
  logic                walk_take;
  logic [15:0]         cycle_now;
  logic                reject_valid;
  decision_t           reject;

  rxc_key_queue u_key_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .key_valid       (key_valid),
    .key_record      (key_record),
    .key_ready       (key_ready),
    .key_taken_valid (key_taken_valid),
    .key_taken       (key_taken),
    .mcast_hash      (mcast_hash),
    .reject_valid    (reject_valid),
    .reject          (reject),
    .cycle_now       (cycle_now),
    .key_count       (key_count),
    .head_key_a      (head_key_a),
    .head_tag_a      (head_tag_a),
    .head_stamp_a    (head_stamp_a),
    .head_key_b      (head_key_b),
    .head_tag_b      (head_tag_b),
    .walk_take       (walk_take)
  );

  // WALK CONTROL
  key_t                   channel_key_a [CHANNELS];
  key_t                   channel_key_b [CHANNELS];
  logic [RULE_BITS-1:0]   channel_wdata [CHANNELS];
  logic [MATCH_UNITS-1:0] sram_ce_next;
  logic [MATCH_UNITS-1:0] sram_we_next;
  logic                   walk_read_next;
  logic [5:0]             sram_addr_next;
  logic                   rule_valid_bit;
  logic [RULE_BITS-1:0]   unit_rdata [MATCH_UNITS];
  logic [MATCH_UNITS-1:0] unit_rvalid;
  logic                   walk_b_valid;
  logic [2:0]             walk_port_a;
  logic [TAG_BITS-1:0]    walk_tag_a;
  logic [2:0]             walk_port_b;
  logic [TAG_BITS-1:0]    walk_tag_b;
  logic [7:0]             walk_stamp;
  logic [1:0]             walk_decision_valid;
  decision_t              walk_decision [2];
  logic [7:0]             decision_stamp;

  rxc_walk_ctrl #(
    .MATCH_UNITS (MATCH_UNITS)
  ) u_walk_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .key_count      (key_count),
    .head_key_a     (head_key_a),
    .head_tag_a     (head_tag_a),
    .head_stamp_a   (head_stamp_a),
    .head_key_b     (head_key_b),
    .head_tag_b     (head_tag_b),
    .walk_take      (walk_take),
    .cycle_now      (cycle_now),
    .channel_key_a  (channel_key_a),
    .channel_key_b  (channel_key_b),
    .channel_wdata  (channel_wdata),
    .sram_ce_next   (sram_ce_next),
    .sram_we_next   (sram_we_next),
    .walk_read_next (walk_read_next),
    .sram_addr_next (sram_addr_next),
    .rule_valid_bit (rule_valid_bit),
    .unit_rdata     (unit_rdata),
    .unit_rvalid    (unit_rvalid),
    .walk_b_valid   (walk_b_valid),
    .walk_port_a    (walk_port_a),
    .walk_tag_a     (walk_tag_a),
    .walk_port_b    (walk_port_b),
    .walk_tag_b     (walk_tag_b),
    .walk_stamp     (walk_stamp),
    .decision_done  (walk_decision_valid[0]),
    .decision_stamp (decision_stamp),
    .rule_request   (rule_request),
    .rule_write     (rule_write),
    .rule_number    (rule_number),
    .rule_valid     (rule_valid),
    .rule_wdata     (rule_wdata),
    .rule_done      (rule_done),
    .rule_rdata     (rule_rdata),
    .rule_rvalid    (rule_rvalid),
    .monitor_clear  (monitor_clear),
    .backlog_max    (backlog_max),
    .latency_max    (latency_max),
    .wait_max       (wait_max),
    .walk_count     (walk_count)
  );

  // MATCH UNITS
  logic [MATCH_UNITS-1:0] result_valid;
  logic [MATCH_UNITS-1:0] result_hit_a;
  logic [5:0]             result_index_a  [MATCH_UNITS];
  action_t                result_action_a [MATCH_UNITS];
  logic [MATCH_UNITS-1:0] result_hit_b;
  logic [5:0]             result_index_b  [MATCH_UNITS];
  action_t                result_action_b [MATCH_UNITS];

  for (genvar u = 0; u < MATCH_UNITS; u++) begin : g_match
    rxc_match_unit u_match_unit (
      .clk             (clk),
      .rst_n           (rst_n),
      .sram_ce_next    (sram_ce_next[u]),
      .sram_we_next    (sram_we_next[u]),
      .walk_read_next  (walk_read_next),
      .sram_addr_next  (sram_addr_next),
      .sram_wdata      (channel_wdata[u / 4]),
      .rule_valid_bit  (rule_valid_bit),
      .key_a           (channel_key_a[u / 4]),
      .key_b           (channel_key_b[u / 4]),
      .rule_rdata      (unit_rdata[u]),
      .rule_rvalid     (unit_rvalid[u]),
      .result_valid    (result_valid[u]),
      .result_hit_a    (result_hit_a[u]),
      .result_index_a  (result_index_a[u]),
      .result_action_a (result_action_a[u]),
      .result_hit_b    (result_hit_b[u]),
      .result_index_b  (result_index_b[u]),
      .result_action_b (result_action_b[u])
    );
  end

  // RESOLVE
  rxc_resolve #(
    .MATCH_UNITS (MATCH_UNITS)
  ) u_resolve (
    .clk            (clk),
    .rst_n          (rst_n),
    .result_valid   (result_valid[0]),
    .unit_hit_a     (result_hit_a),
    .unit_index_a   (result_index_a),
    .unit_action_a  (result_action_a),
    .unit_hit_b     (result_hit_b),
    .unit_index_b   (result_index_b),
    .unit_action_b  (result_action_b),
    .walk_b_valid   (walk_b_valid),
    .walk_port_a    (walk_port_a),
    .walk_tag_a     (walk_tag_a),
    .walk_port_b    (walk_port_b),
    .walk_tag_b     (walk_tag_b),
    .walk_stamp     (walk_stamp),
    .default_action (default_action),
    .decision_valid (walk_decision_valid),
    .decision       (walk_decision),
    .decision_stamp (decision_stamp)
  );

  // DECISIONS
  assign decision_valid = {reject_valid, walk_decision_valid};
  assign decision[0]    = walk_decision[0];
  assign decision[1]    = walk_decision[1];
  assign decision[2]    = reject;

endmodule
