// Walk control: walk timing, rule addresses, channel key copies, rule access and monitors.
module rxc_walk_ctrl
  import rxc_pkg::*;
#(
  parameter int MATCH_UNITS = 8,
  parameter int CHANNELS    = (MATCH_UNITS + 3) / 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // key queue
  input  logic [3:0]             key_count,
  input  key_t                   head_key_a,
  input  logic [TAG_BITS-1:0]    head_tag_a,
  input  logic [15:0]            head_stamp_a,
  input  key_t                   head_key_b,
  input  logic [TAG_BITS-1:0]    head_tag_b,
  output logic                   walk_take,
  output logic [15:0]            cycle_now,

  // channels
  output key_t                   channel_key_a [CHANNELS],
  output key_t                   channel_key_b [CHANNELS],
  output logic [RULE_BITS-1:0]   channel_wdata [CHANNELS],

  // match unit SRAM access, registered in each unit
  output logic [MATCH_UNITS-1:0] sram_ce_next,
  output logic [MATCH_UNITS-1:0] sram_we_next,
  output logic                   walk_read_next,
  output logic [5:0]             sram_addr_next,
  output logic                   rule_valid_bit,
  input  logic [RULE_BITS-1:0]   unit_rdata [MATCH_UNITS],
  input  logic [MATCH_UNITS-1:0] unit_rvalid,

  // walk record for the resolve
  output logic                   walk_b_valid,
  output logic [2:0]             walk_port_a,
  output logic [TAG_BITS-1:0]    walk_tag_a,
  output logic [2:0]             walk_port_b,
  output logic [TAG_BITS-1:0]    walk_tag_b,
  output logic [7:0]             walk_stamp,
  input  logic                   decision_done,
  input  logic [7:0]             decision_stamp,

  // rule access
  input  logic                   rule_request,
  input  logic                   rule_write,
  input  logic [8:0]             rule_number,
  input  logic                   rule_valid,
  input  logic [RULE_BITS-1:0]   rule_wdata,
  output logic                   rule_done,
  output logic [RULE_BITS-1:0]   rule_rdata,
  output logic                   rule_rvalid,

  // monitors
  input  logic                   monitor_clear,
  output logic [3:0]             backlog_max,
  output logic [7:0]             latency_max,
  output logic [15:0]            wait_max,
  output logic [31:0]            walk_count
);

  // WALK TIMING
  // walk_cycle holds e after edge e of the walk; edge 0 registers rule 0.
  localparam logic [6:0] LAST_RULE  = 7'(RULES_PER_UNIT - 1);
  localparam logic [6:0] LAST_CYCLE = 7'(WALK_CYCLES - 1);

  logic       running;
  logic [6:0] walk_cycle;
  logic       walk_end;
  logic       in_window;
  logic       walk_start;
  logic       cmd_pending;
  logic       cmd_issued;
  logic       cmd_waiting;
  logic       cmd_issue;

  assign walk_end    = running && (walk_cycle == LAST_CYCLE);
  assign in_window   = running && (walk_cycle >= LAST_RULE) && (walk_cycle < LAST_CYCLE);
  assign cmd_waiting = cmd_pending && !cmd_issued;

  // An idle rule access goes first; the walk then starts one cycle later.
  assign walk_start = (key_count != 4'd0) && ((!running && !cmd_waiting) || walk_end);
  assign cmd_issue  = cmd_waiting && (!running || in_window);
  assign walk_take  = walk_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      walk_cycle <= '0;
    end else if (walk_start) begin
      running    <= 1'b1;
      walk_cycle <= '0;
    end else if (walk_end) begin
      running    <= 1'b0;
    end else if (running) begin
      walk_cycle <= walk_cycle + 7'd1;
    end
  end

  // WALK RECORD AND KEY COPIES
  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_b_valid <= (key_count >= 4'd2);
      walk_port_a  <= head_key_a.port;
      walk_tag_a   <= head_tag_a;
      walk_port_b  <= head_key_b.port;
      walk_tag_b   <= head_tag_b;
      walk_stamp   <= cycle_now[7:0] + 8'd1;
      for (int c = 0; c < CHANNELS; c++) begin
        channel_key_a[c] <= head_key_a;
        channel_key_b[c] <= head_key_b;
      end
    end
  end

  // RULE COMMAND
  logic                   cmd_write;
  logic                   cmd_valid;
  logic [2:0]             cmd_unit;
  logic [5:0]             cmd_index;
  logic                   in_range;
  logic                   accept;
  logic                   issue_q1;
  logic                   issue_q2;
  logic [MATCH_UNITS-1:0] read_select;

  assign in_range = ({1'b0, rule_number[8:6]} < 4'(MATCH_UNITS));
  assign accept   = rule_request && !cmd_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pending <= 1'b0;
      cmd_issued  <= 1'b0;
      issue_q1    <= 1'b0;
      issue_q2    <= 1'b0;
      read_select <= '0;
    end else begin
      if (accept && in_range)
        cmd_pending <= 1'b1;
      else if (issue_q2)
        cmd_pending <= 1'b0;

      if (cmd_issue)
        cmd_issued <= 1'b1;
      else if (issue_q2)
        cmd_issued <= 1'b0;

      issue_q1 <= cmd_issue;
      issue_q2 <= issue_q1;

      for (int u = 0; u < MATCH_UNITS; u++)
        read_select[u] <= cmd_issue && !cmd_write && (cmd_unit == 3'(u));
    end

    if (accept && in_range) begin
      cmd_write <= rule_write;
      cmd_valid <= rule_valid;
      cmd_unit  <= rule_number[8:6];
      cmd_index <= rule_number[5:0];
    end

    // Only the channel that holds the rule loads the word.
    for (int c = 0; c < CHANNELS; c++)
      if (accept && in_range && rule_write && (int'(rule_number[8:6]) / 4 == c))
        channel_wdata[c] <= rule_wdata;
  end

  // SRAM ACCESS
  always_comb begin
    walk_read_next = walk_start || (running && (walk_cycle < LAST_RULE));

    if (cmd_issue)
      sram_addr_next = cmd_index;
    else if (walk_start)
      sram_addr_next = 6'd0;
    else
      sram_addr_next = walk_cycle[5:0] + 6'd1;

    for (int u = 0; u < MATCH_UNITS; u++) begin
      sram_ce_next[u] = walk_read_next || (cmd_issue && (cmd_unit == 3'(u)));
      sram_we_next[u] = cmd_issue && cmd_write && (cmd_unit == 3'(u));
    end
  end

  assign rule_valid_bit = cmd_valid;

  // RULE READ BACK
  // A write or an ignored command returns the staged word and VALID, so the
  // staging register reads back unchanged whatever the register side copies.
  logic [RULE_BITS-1:0]   read_word;
  logic                   read_valid;
  logic [MATCH_UNITS-1:0] read_select_q;
  logic                   read_q;

  assign read_q = |read_select_q;

  always_comb begin
    read_word  = '0;
    read_valid = 1'b0;
    for (int u = 0; u < MATCH_UNITS; u++) begin
      read_word  = read_word | (unit_rdata[u] & {RULE_BITS{read_select_q[u]}});
      read_valid = read_valid | (unit_rvalid[u] & read_select_q[u]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q <= '0;
      rule_done     <= 1'b0;
      rule_rvalid   <= 1'b0;
    end else begin
      read_select_q <= read_select;
      rule_done     <= (accept && !in_range) || issue_q2;
      if (issue_q2 && read_q)
        rule_rvalid <= read_valid;
      else if (issue_q2)
        rule_rvalid <= cmd_valid;
      else if (accept && !in_range)
        rule_rvalid <= rule_valid;
    end

    if (issue_q2 && read_q)
      rule_rdata <= read_word;
    else if (issue_q2 || (accept && !in_range))
      rule_rdata <= rule_wdata;
  end

  // MONITORS
  // A clear in the cycle of a new maximum wins.
  logic [15:0] wait_now;
  logic [7:0]  latency_now;

  assign wait_now    = cycle_now + 16'd1 - head_stamp_a;
  assign latency_now = cycle_now[7:0] - decision_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_now   <= '0;
      backlog_max <= '0;
      latency_max <= '0;
      wait_max    <= '0;
      walk_count  <= '0;
    end else begin
      cycle_now <= cycle_now + 16'd1;

      if (monitor_clear) begin
        backlog_max <= '0;
        latency_max <= '0;
        wait_max    <= '0;
        walk_count  <= '0;
      end else begin
        if (key_count > backlog_max)
          backlog_max <= key_count;
        if (decision_done && (latency_now > latency_max))
          latency_max <= latency_now;
        if (walk_start && (wait_now > wait_max))
          wait_max <= wait_now;
        if (walk_start)
          walk_count <= walk_count + 32'd1;
      end
    end
  end

endmodule
