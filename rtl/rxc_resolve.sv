// Resolve: the lowest unit with a hit wins, the default action on a miss, decision records.
module rxc_resolve
  import rxc_pkg::*;
#(
  parameter int MATCH_UNITS = 8,
  parameter int GROUPS      = (MATCH_UNITS + 3) / 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // unit results
  input  logic                   result_valid,
  input  logic [MATCH_UNITS-1:0] unit_hit_a,
  input  logic [5:0]             unit_index_a  [MATCH_UNITS],
  input  action_t                unit_action_a [MATCH_UNITS],
  input  logic [MATCH_UNITS-1:0] unit_hit_b,
  input  logic [5:0]             unit_index_b  [MATCH_UNITS],
  input  action_t                unit_action_b [MATCH_UNITS],

  // walk record
  input  logic                   walk_b_valid,
  input  logic [2:0]             walk_port_a,
  input  logic [TAG_BITS-1:0]    walk_tag_a,
  input  logic [2:0]             walk_port_b,
  input  logic [TAG_BITS-1:0]    walk_tag_b,
  input  logic [7:0]             walk_stamp,

  input  action_t                default_action,

  // decisions A and B
  output logic [1:0]             decision_valid,
  output decision_t              decision [2],
  output logic [7:0]             decision_stamp
);

  // FIRST STAGE, LOWEST UNIT IN EACH GROUP
  logic [GROUPS-1:0]    group_hit_a;
  logic [8:0]           group_rule_a   [GROUPS];
  action_t              group_action_a [GROUPS];
  logic [GROUPS-1:0]    group_hit_b;
  logic [8:0]           group_rule_b   [GROUPS];
  action_t              group_action_b [GROUPS];
  logic                 s1_valid;
  logic [GROUPS-1:0]    s1_hit_a;
  logic [8:0]           s1_rule_a      [GROUPS];
  action_t              s1_action_a    [GROUPS];
  logic [GROUPS-1:0]    s1_hit_b;
  logic [8:0]           s1_rule_b      [GROUPS];
  action_t              s1_action_b    [GROUPS];
  logic                 s1_b_valid;
  logic [2:0]           s1_port_a;
  logic [TAG_BITS-1:0]  s1_tag_a;
  logic [2:0]           s1_port_b;
  logic [TAG_BITS-1:0]  s1_tag_b;
  logic [7:0]           s1_stamp;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_hit_a[g]    = 1'b0;
      group_rule_a[g]   = '0;
      group_action_a[g] = '0;
      group_hit_b[g]    = 1'b0;
      group_rule_b[g]   = '0;
      group_action_b[g] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (4*g + k < MATCH_UNITS) begin
          if (unit_hit_a[4*g + k]) begin
            group_hit_a[g]    = 1'b1;
            group_rule_a[g]   = {3'(4*g + k), unit_index_a[4*g + k]};
            group_action_a[g] = unit_action_a[4*g + k];
          end
          if (unit_hit_b[4*g + k]) begin
            group_hit_b[g]    = 1'b1;
            group_rule_b[g]   = {3'(4*g + k), unit_index_b[4*g + k]};
            group_action_b[g] = unit_action_b[4*g + k];
          end
        end
      end
    end
  end

  // Stage data loads every cycle and only the valid bits pass down. Unit
  // results and the walk record hold from edge 67 until the next walk starts.
  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= result_valid;

    s1_hit_a    <= group_hit_a;
    s1_rule_a   <= group_rule_a;
    s1_action_a <= group_action_a;
    s1_hit_b    <= group_hit_b & {GROUPS{walk_b_valid}};
    s1_rule_b   <= group_rule_b;
    s1_action_b <= group_action_b;
    s1_b_valid  <= walk_b_valid;
    s1_port_a   <= walk_port_a;
    s1_tag_a    <= walk_tag_a;
    s1_port_b   <= walk_port_b;
    s1_tag_b    <= walk_tag_b;
    s1_stamp    <= walk_stamp;
  end

  // SECOND STAGE, LOWEST GROUP AND DEFAULT ACTION
  logic                 final_hit_a;
  logic [8:0]           final_rule_a;
  action_t              final_action_a;
  logic                 final_hit_b;
  logic [8:0]           final_rule_b;
  action_t              final_action_b;
  logic                 s2_valid;
  logic                 s2_hit_a;
  logic [8:0]           s2_rule_a;
  action_t              s2_action_a;
  logic                 s2_hit_b;
  logic [8:0]           s2_rule_b;
  action_t              s2_action_b;
  logic                 s2_b_valid;
  logic [2:0]           s2_port_a;
  logic [TAG_BITS-1:0]  s2_tag_a;
  logic [2:0]           s2_port_b;
  logic [TAG_BITS-1:0]  s2_tag_b;
  logic [7:0]           s2_stamp;

  always_comb begin
    final_hit_a    = 1'b0;
    final_rule_a   = '0;
    final_action_a = default_action;
    final_hit_b    = 1'b0;
    final_rule_b   = '0;
    final_action_b = default_action;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (s1_hit_a[g]) begin
        final_hit_a    = 1'b1;
        final_rule_a   = s1_rule_a[g];
        final_action_a = s1_action_a[g];
      end
      if (s1_hit_b[g]) begin
        final_hit_b    = 1'b1;
        final_rule_b   = s1_rule_b[g];
        final_action_b = s1_action_b[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;

    s2_hit_a    <= final_hit_a;
    s2_rule_a   <= final_rule_a;
    s2_action_a <= final_action_a;
    s2_hit_b    <= final_hit_b;
    s2_rule_b   <= final_rule_b;
    s2_action_b <= final_action_b;
    s2_b_valid  <= s1_b_valid;
    s2_port_a   <= s1_port_a;
    s2_tag_a    <= s1_tag_a;
    s2_port_b   <= s1_port_b;
    s2_tag_b    <= s1_tag_b;
    s2_stamp    <= s1_stamp;
  end

  // DECISION RECORDS
  always_ff @(posedge clk) begin
    if (!rst_n)
      decision_valid <= '0;
    else
      decision_valid <= {s2_valid && s2_b_valid, s2_valid};

    decision[0].port      <= s2_port_a;
    decision[0].tag       <= s2_tag_a;
    decision[0].prefilter <= 1'b0;
    decision[0].hit       <= s2_hit_a;
    decision[0].rule      <= s2_rule_a;
    decision[0].action    <= s2_action_a;
    decision[1].port      <= s2_port_b;
    decision[1].tag       <= s2_tag_b;
    decision[1].prefilter <= 1'b0;
    decision[1].hit       <= s2_hit_b;
    decision[1].rule      <= s2_rule_b;
    decision[1].action    <= s2_action_b;
    decision_stamp        <= s2_stamp;
  end

endmodule
