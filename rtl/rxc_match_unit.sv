// One match unit: 64 rules in a 64x256 SRAM, tested against both walk keys.
module rxc_match_unit
  import rxc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // SRAM access from the walk control, registered here
  input  logic                 sram_ce_next,
  input  logic                 sram_we_next,
  input  logic                 walk_read_next,   // a walk read, not a rule access
  input  logic [5:0]           sram_addr_next,
  input  logic [RULE_BITS-1:0] sram_wdata,       // channel write-data register
  input  logic                 rule_valid_bit,   // VALID of the rule being written

  // channel key copies
  input  key_t                 key_a,
  input  key_t                 key_b,

  // rule read back, the cycle after the SRAM read
  output logic [RULE_BITS-1:0] rule_rdata,
  output logic                 rule_rvalid,

  // first hit of each key, one cycle after rule 63 is folded in
  output logic                 result_valid,
  output logic                 result_hit_a,
  output logic [5:0]           result_index_a,
  output action_t              result_action_a,
  output logic                 result_hit_b,
  output logic [5:0]           result_index_b,
  output action_t              result_action_b
);

  // SRAM INPUTS
  logic                 sram_ce;
  logic                 sram_we;
  logic                 sram_walk;
  logic [5:0]           sram_addr;
  logic [RULE_BITS-1:0] sram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce   <= 1'b0;
      sram_we   <= 1'b0;
      sram_walk <= 1'b0;
      sram_addr <= '0;
    end else begin
      sram_ce   <= sram_ce_next;
      sram_we   <= sram_we_next;
      sram_walk <= walk_read_next;
      sram_addr <= sram_addr_next;
    end
  end

  rxc_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // RULE VALID FLOPS
  // The valid flop changes at the same edge as the SRAM word, so a compare of
  // the same rule still in flight sees the old rule and its old valid bit.
  logic [RULES_PER_UNIT-1:0] rule_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rule_valid_q <= '0;
    else if (sram_ce && sram_we)
      rule_valid_q[sram_addr] <= rule_valid_bit;
  end

  // READ STAGE
  logic       read_walk;
  logic       read_first;
  logic       read_last;
  logic [5:0] read_index;
  logic       read_valid_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_walk <= 1'b0;
    end else begin
      read_walk <= sram_ce && !sram_we && sram_walk;
    end
    read_first     <= (sram_addr == 6'd0);
    read_last      <= (sram_addr == 6'd63);
    read_index     <= sram_addr;
    read_valid_bit <= rule_valid_q[sram_addr];
  end

  assign rule_rdata  = sram_rdata;
  assign rule_rvalid = read_valid_bit;

  // COMPARE STAGE
  // Flat on purpose: synthesis builds the 112-input tree from the SRAM pins.
  logic [KEY_BITS-1:0] rule_key;
  logic [KEY_BITS-1:0] rule_mask;
  action_t             rule_action;
  logic                match_a;
  logic                match_b;

  assign rule_key    = sram_rdata[KEY_BITS-1:0];
  assign rule_mask   = sram_rdata[2*KEY_BITS-1:KEY_BITS];
  assign rule_action = sram_rdata[RULE_BITS-1:2*KEY_BITS];

  assign match_a = ~|((key_a ^ rule_key) & rule_mask);
  assign match_b = ~|((key_b ^ rule_key) & rule_mask);

  logic       cmp_walk;
  logic       cmp_first;
  logic       cmp_last;
  logic [5:0] cmp_index;
  logic       cmp_hit_a;
  logic       cmp_hit_b;
  action_t    cmp_action;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmp_walk <= 1'b0;
    else
      cmp_walk <= read_walk;
    cmp_first  <= read_first;
    cmp_last   <= read_last;
    cmp_index  <= read_index;
    cmp_hit_a  <= read_valid_bit && match_a;
    cmp_hit_b  <= read_valid_bit && match_b;
    cmp_action <= rule_action;
  end

  // FIRST HIT
  // Rule 0 restarts the state, so no clear is needed between walks.
  logic       first_hit_a;
  logic [5:0] first_index_a;
  action_t    first_action_a;
  logic       first_hit_b;
  logic [5:0] first_index_b;
  action_t    first_action_b;
  logic       first_last;
  logic       open_a;
  logic       open_b;

  assign open_a = cmp_walk && (cmp_first || !first_hit_a);
  assign open_b = cmp_walk && (cmp_first || !first_hit_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_hit_a <= 1'b0;
      first_hit_b <= 1'b0;
      first_last  <= 1'b0;
    end else begin
      if (open_a)
        first_hit_a <= cmp_hit_a;
      if (open_b)
        first_hit_b <= cmp_hit_b;
      first_last <= cmp_walk && cmp_last;
    end

    if (open_a && cmp_hit_a) begin
      first_index_a  <= cmp_index;
      first_action_a <= cmp_action;
    end
    if (open_b && cmp_hit_b) begin
      first_index_b  <= cmp_index;
      first_action_b <= cmp_action;
    end
  end

  // UNIT RESULT
  // The first-hit state holds from edge 66 until rule 0 of the next walk
  // (edge 75 at the earliest), so a plain copy is taken at edge 67.
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= first_last;
    result_hit_a    <= first_hit_a;
    result_index_a  <= first_index_a;
    result_action_a <= first_action_a;
    result_hit_b    <= first_hit_b;
    result_index_b  <= first_index_b;
    result_action_b <= first_action_b;
  end

endmodule
