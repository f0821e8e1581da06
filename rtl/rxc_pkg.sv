// Shared sizes and record formats of the receive classifier.
package rxc_pkg;

  // SIZES
  localparam int PORTS = 5;
  localparam int QUEUES = 8;
  localparam int CELLS = 256;
  localparam int RULES_PER_UNIT = 64;
  localparam int KEY_BITS = 112;
  localparam int RULE_BITS = 256;
  localparam int TAG_BITS = 3;
  localparam int CREDIT_BITS = 4;
  localparam int TIME_BITS = 32;
  localparam int LENGTH_BITS = 14;
  localparam int TUSER_BITS = 82;
  localparam int WALK_CYCLES = 72;

  // pending records of port p
  function automatic int records_of(input int port);
    return (port == 0) ? 8 : 4;
  endfunction

  // KEY FIELDS
  typedef struct packed {
    logic [47:0] dmac;
    logic [2:0]  pcp;
    logic [11:0] vid;
    logic [15:0] ethertype;
    logic [7:0]  ip_proto;
    logic [5:0]  dscp;
    logic [15:0] l4_port;
    logic [2:0]  port;
  } key_t;

  // ACTION
  typedef struct packed {
    logic [15:0] flow_tag;
    logic [7:0]  reserved;
    logic [2:0]  prio;
    logic        prio_override;
    logic [2:0]  queue;
    logic        drop;
  } action_t;

  // FRAME DATA WORD, INGRESS TO CORE
  typedef struct packed {
    logic                first;
    logic                last;
    logic [TAG_BITS-1:0] tag;
    logic [3:0]          nbytes;      // 1 to 8; 0 only on a last word
    logic [2:0]          grade;       // valid on the last word
    logic                fcs_error;   // valid on the last word
    logic                code_error;  // valid on the last word
    logic                jabber;      // valid on the last word
    logic [63:0]         data;        // byte 0 in bits 7:0
  } data_word_t;

  // KEY RECORD, INGRESS TO CORE
  typedef struct packed {
    key_t                 key;
    logic                 vlan_tagged;           // outer VLAN tag present
    logic [TAG_BITS-1:0]  tag;
    logic [TIME_BITS-1:0] timestamp;
    logic                 ts_valid;
  } key_record_t;

  // KEY TAKEN, CLASSIFIER TO BUFFER
  typedef struct packed {
    logic [2:0]           port;
    logic [TAG_BITS-1:0]  tag;
    logic                 vlan_tagged;           // outer VLAN tag present
    logic [2:0]           pcp;
    logic [TIME_BITS-1:0] timestamp;
    logic                 ts_valid;
  } key_taken_t;

  // DECISION, CLASSIFIER TO BUFFER
  typedef struct packed {
    logic [2:0]          port;
    logic [TAG_BITS-1:0] tag;
    logic                prefilter;   // rejected by the multicast prefilter, no walk
    logic                hit;
    logic [8:0]          rule;
    action_t             action;
  } decision_t;

  // COMPLETION CAUSES, BUFFER TO COUNTERS
  typedef enum logic [3:0] {
    CAUSE_ENQUEUED  = 4'd0,
    CAUSE_DISABLED  = 4'd1,
    CAUSE_CODE      = 4'd2,
    CAUSE_FCS       = 4'd3,
    CAUSE_RUNT      = 4'd4,
    CAUSE_OVERSIZE  = 4'd5,
    CAUSE_NOCELL    = 4'd6,
    CAUSE_PREFILTER = 4'd7,
    CAUSE_RULE      = 4'd8,
    CAUSE_RING_FULL = 4'd9,
    CAUSE_ALLOT     = 4'd10,
    CAUSE_THRESHOLD = 4'd11
  } cause_t;

  typedef struct packed {
    logic [2:0]             port;
    logic [2:0]             queue;
    cause_t                 cause;
    logic [LENGTH_BITS-1:0] length;
  } completion_t;

  // DESCRIPTOR, ONE RING ENTRY
  typedef struct packed {
    logic [37:0]            spare;
    logic [15:0]            flow_tag;
    logic [2:0]             prio;
    logic [8:0]             rule;
    logic                   hit;
    logic [2:0]             grade;
    logic [2:0]             port;
    logic                   ts_valid;
    logic [TIME_BITS-1:0]   timestamp;
    logic [LENGTH_BITS-1:0] length;
    logic [7:0]             head;
  } descriptor_t;

endpackage
