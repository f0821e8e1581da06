// Key queue: round robin over the port key FIFOs, multicast prefilter and eight waiting keys.
module rxc_key_queue
  import rxc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // port key FIFOs
  input  logic [PORTS-1:0]    key_valid,
  input  key_record_t         key_record [PORTS],
  output logic [PORTS-1:0]    key_ready,
  output logic                key_taken_valid,
  output key_taken_t          key_taken,

  // prefilter
  input  logic [63:0]         mcast_hash,
  output logic                reject_valid,
  output decision_t           reject,

  // walk control
  input  logic [15:0]         cycle_now,
  output logic [3:0]          key_count,       // keys waiting for a walk
  output key_t                head_key_a,
  output logic [TAG_BITS-1:0] head_tag_a,
  output logic [15:0]         head_stamp_a,    // cycle the oldest key was taken
  output key_t                head_key_b,
  output logic [TAG_BITS-1:0] head_tag_b,
  input  logic                walk_take        // the oldest two keys leave, or the only one
);

  localparam int DEPTH = 8;

  // CRC-32 OF THE DMAC
  // Ethernet polynomial, reflected, initial value all ones, no final inversion.
  function automatic logic [31:0] dmac_crc(input logic [47:0] dmac);
    logic [31:0] crc;
    logic [7:0]  octet;
    logic        feedback;
    crc = '1;
    for (int b = 0; b < 6; b++) begin
      octet = dmac[47 - 8*b -: 8];
      for (int k = 0; k < 8; k++) begin
        feedback = crc[0] ^ octet[k];
        crc      = {1'b0, crc[31:1]} ^ (feedback ? 32'hEDB8_8320 : 32'h0);
      end
    end
    return crc;
  endfunction

  // ROUND ROBIN
  logic [2:0]       last_port;
  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] candidates;
  logic [2:0]       take_port;
  logic             take_any;
  logic             space;
  logic             take;
  logic             s1_valid;
  logic             s2_valid;

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      after_last[p] = (p > last_port);
    masked     = key_valid & after_last;
    candidates = (masked != '0) ? masked : key_valid;

    take_port = '0;
    take_any  = 1'b0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (candidates[p]) begin
        take_port = p[2:0];
        take_any  = 1'b1;
      end
    end
  end

  // Keys in the hash stages hold a place, so a taken key always finds one.
  assign space = ({1'b0, key_count} + 5'(s1_valid) + 5'(s2_valid)) < 5'(DEPTH);
  assign take  = take_any && space;

  always_comb begin
    key_ready = '0;
    if (take)
      key_ready[take_port] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_port <= 3'(PORTS - 1);
    else if (take)
      last_port <= take_port;
  end

  // KEY TAKEN
  key_record_t taken_record;

  assign taken_record    = key_record[take_port];
  assign key_taken_valid = take;

  always_comb begin
    key_taken             = '0;
    key_taken.port        = taken_record.key.port;
    key_taken.tag         = taken_record.tag;
    key_taken.vlan_tagged = taken_record.vlan_tagged;
    key_taken.pcp         = taken_record.key.pcp;
    key_taken.timestamp   = taken_record.timestamp;
    key_taken.ts_valid    = taken_record.ts_valid;
  end

  // HASH STAGES
  key_t                s1_key;
  logic [TAG_BITS-1:0] s1_tag;
  logic [15:0]         s1_stamp;
  key_t                s2_key;
  logic [TAG_BITS-1:0] s2_tag;
  logic [15:0]         s2_stamp;
  logic [5:0]          s2_index;
  logic                s2_filter;
  logic [31:0]         s1_crc;
  logic                s2_pass;

  assign s1_crc = dmac_crc(s1_key.dmac);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= take;
      s2_valid <= s1_valid;
    end

    // data loads every cycle, qualified by the valid bits
    s1_key    <= taken_record.key;
    s1_tag    <= taken_record.tag;
    s1_stamp  <= cycle_now;
    s2_key    <= s1_key;
    s2_tag    <= s1_tag;
    s2_stamp  <= s1_stamp;
    s2_index  <= s1_crc[31:26];
    s2_filter <= s1_key.dmac[40] && (s1_key.dmac != '1);
  end

  assign s2_pass = !s2_filter || mcast_hash[s2_index];

  // PREFILTER DECISION
  logic [2:0]          reject_port;
  logic [TAG_BITS-1:0] reject_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reject_valid <= 1'b0;
    else
      reject_valid <= s2_valid && !s2_pass;
    reject_port <= s2_key.port;
    reject_tag  <= s2_tag;
  end

  always_comb begin
    reject             = '0;
    reject.port        = reject_port;
    reject.tag         = reject_tag;
    reject.prefilter   = 1'b1;
    reject.action.drop = 1'b1;
  end

  // WAITING KEYS
  key_t                entry_key   [DEPTH];
  logic [TAG_BITS-1:0] entry_tag   [DEPTH];
  logic [15:0]         entry_stamp [DEPTH];
  logic [2:0]          head;
  logic [2:0]          tail;
  logic                write;
  logic [1:0]          leaving;

  assign write   = s2_valid && s2_pass;
  assign leaving = !walk_take ? 2'd0 : (key_count >= 4'd2) ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      key_count <= '0;
    end else begin
      head      <= head + 3'(leaving);
      tail      <= tail + 3'(write);
      key_count <= key_count + 4'(write) - 4'(leaving);
    end

    if (write) begin
      entry_key[tail]   <= s2_key;
      entry_tag[tail]   <= s2_tag;
      entry_stamp[tail] <= s2_stamp;
    end
  end

  assign head_key_a   = entry_key[head];
  assign head_tag_a   = entry_tag[head];
  assign head_stamp_a = entry_stamp[head];
  assign head_key_b   = entry_key[head + 3'd1];
  assign head_tag_b   = entry_tag[head + 3'd1];

endmodule
