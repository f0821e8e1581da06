package rxc_model_pkg;

  // FIELD LAYOUTS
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

  typedef struct packed {
    logic [15:0] flow_tag;
    logic [7:0]  reserved;
    logic [2:0]  prio;
    logic        prio_override;
    logic [2:0]  queue;
    logic        drop;
  } action_t;

  // completion outcomes, in the order of the completion tests
  typedef enum int {
    OUT_DISABLED,
    OUT_CODE,
    OUT_FCS,
    OUT_RUNT,
    OUT_OVERSIZE,
    OUT_NOCELL,
    OUT_PREFILTER,
    OUT_RULE,
    OUT_RING_FULL,
    OUT_ALLOT,
    OUT_THRESHOLD,
    OUT_ENQUEUED,
    OUT_NONE
  } outcome_t;

  typedef enum int {ABORT_NONE, ABORT_MAY, ABORT_MUST} abort_t;

  // REGISTER MAP
  localparam int REG_ID              = 'h000;
  localparam int REG_CTRL            = 'h004;
  localparam int REG_STATUS          = 'h008;
  localparam int REG_DEFAULT_ACTION  = 'h00C;
  localparam int REG_DEFAULT_PRIO    = 'h010;
  localparam int REG_MCAST_HASH_LO   = 'h018;
  localparam int REG_MCAST_HASH_HI   = 'h01C;
  localparam int REG_RULE_CMD        = 'h020;
  localparam int REG_RULE_DATA       = 'h040;
  localparam int REG_QUEUE_ALLOT     = 'h080;
  localparam int REG_QUEUE_THRESH    = 'h084;
  localparam int REG_PAUSE_LEVEL     = 'h0C0;
  localparam int REG_MON_CTRL        = 'h0E0;
  localparam int REG_KEY_BACKLOG_MAX = 'h0E4;
  localparam int REG_DECISION_LATENCY_MAX = 'h0E8;
  localparam int REG_KEY_WAIT_MAX    = 'h0EC;
  localparam int REG_FREE_CELLS      = 'h0F0;
  localparam int REG_WALK_COUNT      = 'h0F4;
  localparam int REG_PORT_COUNTERS   = 'h100;
  localparam int REG_DROP_COUNTERS   = 'h1C0;
  localparam int REG_ENQUEUED        = 'h200;
  localparam int REG_TIME_SNAP_CTRL  = 'h800;
  localparam int REG_TIME_SNAP_VALUE = 'h804;

  localparam int CNT_RX_FRAMES = 0;
  localparam int CNT_RX_BYTES  = 1;
  localparam int CNT_FCS       = 2;
  localparam int CNT_CODE      = 3;
  localparam int CNT_RUNTS     = 4;
  localparam int CNT_OVERSIZE  = 5;
  localparam int CNT_OVERRUNS  = 6;
  localparam int CNT_ABORTS    = 7;

  localparam int DROP_PREFILTER = 0;
  localparam int DROP_RULE      = 1;
  localparam int DROP_THRESHOLD = 2;
  localparam int DROP_ALLOT     = 3;
  localparam int DROP_NOCELL    = 4;
  localparam int DROP_RING_FULL = 5;
  localparam int DROP_DISABLED  = 6;
  localparam int DROP_TX_FRAMES = 7;

  localparam int CELLS       = 256;
  localparam int RING_SLOTS  = 32;
  localparam int JABBER_BYTES = 2048;
  localparam int ID_VALUE    = 'h5258_4301;

  function automatic int port_counter(int port, int index);
    return REG_PORT_COUNTERS + 'h20 * port + 4 * index;
  endfunction

  function automatic int drop_counter(int index);
    return REG_DROP_COUNTERS + 4 * index;
  endfunction

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      OUT_DISABLED:  return "disabled";
      OUT_CODE:      return "code error";
      OUT_FCS:       return "FCS error";
      OUT_RUNT:      return "runt";
      OUT_OVERSIZE:  return "oversize";
      OUT_NOCELL:    return "no free cell";
      OUT_PREFILTER: return "prefilter";
      OUT_RULE:      return "rule drop";
      OUT_RING_FULL: return "ring full";
      OUT_ALLOT:     return "allotment";
      OUT_THRESHOLD: return "threshold";
      OUT_ENQUEUED:  return "enqueued";
      default:       return "none";
    endcase
  endfunction

  // counter address of a drop outcome, -1 for none
  function automatic int outcome_counter(outcome_t outcome, int port);
    case (outcome)
      OUT_DISABLED:  return drop_counter(DROP_DISABLED);
      OUT_CODE:      return port_counter(port, CNT_CODE);
      OUT_FCS:       return port_counter(port, CNT_FCS);
      OUT_RUNT:      return port_counter(port, CNT_RUNTS);
      OUT_OVERSIZE:  return port_counter(port, CNT_OVERSIZE);
      OUT_NOCELL:    return drop_counter(DROP_NOCELL);
      OUT_PREFILTER: return drop_counter(DROP_PREFILTER);
      OUT_RULE:      return drop_counter(DROP_RULE);
      OUT_RING_FULL: return drop_counter(DROP_RING_FULL);
      OUT_ALLOT:     return drop_counter(DROP_ALLOT);
      OUT_THRESHOLD: return drop_counter(DROP_THRESHOLD);
      default:       return -1;
    endcase
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // Own generator, so that a run repeats whatever seeds the simulator's own.
  class rxc_random;
    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 40);
      repeat (8) void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // CRC-32
  function automatic logic [31:0] crc32_update(logic [31:0] crc, byte unsigned value);
    logic [31:0] next;
    next = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
    return next;
  endfunction

  // FCS of the first count bytes, in the order sent (least significant byte first)
  function automatic logic [31:0] frame_fcs(input byte unsigned data[], input int count);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < count; i++)
      crc = crc32_update(crc, data[i]);
    return ~crc;
  endfunction

  // Hash index of a DMAC: bits 31:26 of the reflected CRC register after the sixth byte,
  // byte 0 first, no final inversion
  function automatic int hash_index(logic [47:0] dmac);
    logic [31:0] crc;
    crc = '1;
    for (int b = 0; b < 6; b++)
      crc = crc32_update(crc, dmac[47 - 8 * b -: 8]);
    return int'(crc[31:26]);
  endfunction

  function automatic int grade_of(int length);
    if (length < 64)    return 0;
    if (length == 64)   return 1;
    if (length <= 127)  return 2;
    if (length <= 255)  return 3;
    if (length <= 511)  return 4;
    if (length <= 1023) return 5;
    if (length <= 1522) return 6;
    return 7;
  endfunction

  function automatic bit same_bytes(input byte unsigned a[], input byte unsigned b[]);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  function automatic bit is_tpid(logic [15:0] value);
    return value == 16'h8100 || value == 16'h88A8;
  endfunction

  // FRAME
  class rxc_frame;
    int          id;
    int          port;
    byte unsigned data[];              // destination address to the last FCS byte

    // line coding
    int          preamble = 6;         // 0x55 bytes before the SFD
    int          gap = 11;             // idle bytes (10G) or cycles (1G) after the frame
    int          lane = -1;            // 10G start lane, -1 for the next of 0 and 4
    int          error_at = -1;        // byte replaced by an error character or marked by rxq_rxer
    bit          start_inside;         // 10G: a start character replaces byte error_at
    int          preamble_error_at = -1;  // error character (10G) or rxq_rxer (1G) on a preamble byte
    bit          no_sfd;               // 1G: preamble only, never a frame
    int          mark_at = -1;         // byte whose drive raises the port's mark event

    // seen by the generators
    bit          started;
    bit          ended;
    realtime     sfd_time;             // edge that samples the SFD
    realtime     end_time;             // edge that samples the last byte

    // prediction
    key_t        key;
    bit          vlan_tagged;
    int          length;
    int          grade;
    int          cells;
    bit          fcs_error;
    bit          jabber;
    bit          prefilter_reject;
    bit          hit;
    int          rule;
    action_t     action;
    int          prio;
    outcome_t    outcome;
    outcome_t    alternate;            // second outcome allowed, for a frame under 4 bytes
    int          queue;
    bit          optional;             // may be discarded before admission
    bit          overrun_may;
    bit          full_may;             // may find no free cell, a full ring or a spent allotment
    abort_t      abort;
    realtime     reset_time;           // ingress reset met on the line
    bit          abort_certain;
    bit          delivered;
    realtime     out_time;
    int          bytes_low;
    int          bytes_high;

    function new(int id, int port);
      this.id = id;
      this.port = port;
      start_inside = 0;
      no_sfd = 0;
      started = 0;
      ended = 0;
      sfd_time = 0.0;
      end_time = 0.0;
      key = '0;
      vlan_tagged = 0;
      length = 0;
      grade = 0;
      cells = 0;
      fcs_error = 0;
      jabber = 0;
      prefilter_reject = 0;
      hit = 0;
      rule = 0;
      action = '0;
      prio = 0;
      outcome = OUT_NONE;
      alternate = OUT_NONE;
      queue = 0;
      optional = 0;
      overrun_may = 0;
      full_may = 0;
      abort = ABORT_NONE;
      reset_time = 0.0;
      abort_certain = 0;
      delivered = 0;
      out_time = 0.0;
      bytes_low = 0;
      bytes_high = 0;
    endfunction

    function byte unsigned at(int index);
      return (index >= 0 && index < data.size()) ? data[index] : 8'h00;
    endfunction

    function string describe();
      return $sformatf("frame %0d port %0d length %0d", id, port, data.size());
    endfunction
  endclass

  // QUEUES IN OBJECTS
  // Queues that are selected by a variable index live in objects and are reached
  // through a handle, because Verilator mishandles queue methods on an element of an
  // unpacked array of queues.
  class frame_queue;
    rxc_frame items [$];
  endclass

  class symbol_queue;
    int items [$];
  endclass

  class time_list;
    realtime items [$];
  endclass

  // MODEL
  class rxc_model;
    int          units = 8;

    // rules and configuration
    bit          rule_valid [512];
    bit          rule_known [512];      // SRAM word written since start; a core reset keeps it
    logic [111:0] rule_key  [512];
    logic [111:0] rule_mask [512];
    action_t     rule_action [512];
    action_t     default_action;
    logic [2:0]  default_prio;
    logic [63:0] mcast_hash;
    logic [4:0]  port_enable;
    int          allot [8];
    int          thresh [8];

    // Buffer accounting.  In exact mode the stimulus makes completion follow the order
    // of prediction and keeps the egress stalled or idle, so the figures are exact.
    // Otherwise they are an estimate and must stay far from every limit.
    bit          exact;
    int          queue_cells [8];
    int          ring_count [8];
    int          free_cells;

    // frames since the last core reset, and frames due at the egress
    rxc_frame    frames [$];
    frame_queue  expected [5][8];
    int          tx_frames;
    string       stimulus_error;

    function new();
      foreach (expected[p, q])
        expected[p][q] = new();
      foreach (rule_valid[n]) begin
        rule_known[n] = 0;
        rule_key[n] = '0;
        rule_mask[n] = '0;
        rule_action[n] = '0;
      end
      exact = 0;
      core_reset();
    endfunction

    function void core_reset();
      frame_queue due;
      foreach (rule_valid[n])
        rule_valid[n] = 0;
      default_action = '0;
      default_prio = 0;
      mcast_hash = '0;
      port_enable = 5'h1F;
      for (int q = 0; q < 8; q++) begin
        allot[q] = 256;
        thresh[q] = 0;
        queue_cells[q] = 0;
        ring_count[q] = 0;
        for (int p = 0; p < 5; p++) begin
          due = expected[p][q];
          due.items.delete();
        end
      end
      free_cells = CELLS;
      frames.delete();
      tx_frames = 0;
    endfunction

    function void set_rule(int number, logic [111:0] key, logic [111:0] mask, action_t action, bit valid);
      if (number >= 64 * units)
        return;
      rule_key[number] = key;
      rule_mask[number] = mask;
      rule_action[number] = action;
      rule_valid[number] = valid;
      rule_known[number] = 1;
    endfunction

    // KEY EXTRACTION
    // A field that does not lie wholly inside the frame reads 0.
    function logic [15:0] field(rxc_frame f, int offset, int count);
      logic [15:0] value;
      if (offset + count > f.data.size())
        return 0;
      value = 0;
      for (int i = 0; i < count; i++)
        value = (value << 8) | f.data[offset + i];
      return value;
    endfunction

    function void extract_key(rxc_frame f);
      logic [15:0] type_field;
      logic [15:0] tag;
      logic [15:0] word;
      int          offset;
      int          l3;
      int          ihl;
      key_t        key;

      key = '0;
      if (f.data.size() >= 6)
        key.dmac = {f.data[0], f.data[1], f.data[2], f.data[3], f.data[4], f.data[5]};
      key.port = 3'(f.port);
      f.vlan_tagged = 0;

      offset = 12;
      type_field = field(f, 12, 2);
      if (is_tpid(type_field)) begin
        f.vlan_tagged = 1;
        tag = field(f, 14, 2);
        key.pcp = tag[15:13];
        key.vid = tag[11:0];
        offset = 16;
        type_field = field(f, 16, 2);
        if (is_tpid(type_field)) begin
          offset = 20;
          type_field = field(f, 20, 2);
        end
      end
      key.ethertype = type_field;
      l3 = offset + 2;

      word = field(f, l3, 1);
      if (type_field == 16'h0800 && word[7:4] == 4) begin
        ihl = word[3:0];
        word = field(f, l3 + 1, 1);
        key.dscp = word[7:2];
        key.ip_proto = field(f, l3 + 9, 1);
        word = field(f, l3 + 6, 2);
        if ((key.ip_proto == 6 || key.ip_proto == 17) && ihl >= 5 && l3 + 8 <= f.data.size() && word[12:0] == 0)
          key.l4_port = field(f, l3 + 4 * ihl + 2, 2);
      end else if (type_field == 16'h86DD) begin
        word = field(f, l3, 2);
        key.dscp = word[11:6];
        key.ip_proto = field(f, l3 + 6, 1);
        if (key.ip_proto == 6 || key.ip_proto == 17)
          key.l4_port = field(f, l3 + 42, 2);
      end
      f.key = key;
    endfunction

    // CLASSIFICATION
    function void classify(rxc_frame f);
      logic [111:0] key;
      key = f.key;
      f.hit = 0;
      f.rule = 0;
      f.action = default_action;
      for (int n = 0; n < 64 * units; n++) begin
        if (rule_valid[n] && ((key ^ rule_key[n]) & rule_mask[n]) == '0) begin
          f.hit = 1;
          f.rule = n;
          f.action = rule_action[n];
          break;
        end
      end

      f.prefilter_reject = 0;
      if (f.key.dmac[40] && f.key.dmac != 48'hFFFF_FFFF_FFFF)
        f.prefilter_reject = !mcast_hash[hash_index(f.key.dmac)];

      if (f.action.prio_override)
        f.prio = f.action.prio;
      else if (f.vlan_tagged)
        f.prio = f.key.pcp;
      else
        f.prio = default_prio;
      f.queue = f.action.queue;
    endfunction

    // OUTCOME
    // Called when the frame's SFD is driven.  Frames are predicted in the order in which
    // they start, which is the completion order within a port.
    function void predict(rxc_frame f);
      int         size;
      int         q;
      frame_queue due;

      size = f.data.size();
      f.length = size;
      f.bytes_low = size;
      f.bytes_high = size;
      f.jabber = size > JABBER_BYTES;
      if (f.start_inside) begin
        f.length = f.error_at;
        f.bytes_low = f.error_at;
        f.bytes_high = f.error_at + 1;
      end else if (f.jabber) begin
        f.length = JABBER_BYTES;
        f.bytes_low = JABBER_BYTES;
        f.bytes_high = size;
      end
      f.grade = f.jabber ? 7 : grade_of(f.length);
      f.cells = (f.length + 63) / 64;
      f.fcs_error = size < 4 || frame_fcs(f.data, size - 4) !=
                    {f.data[size - 1], f.data[size - 2], f.data[size - 3], f.data[size - 4]};

      extract_key(f);
      classify(f);
      q = f.queue;

      f.alternate = OUT_NONE;
      if (!port_enable[f.port])
        f.outcome = OUT_DISABLED;
      else if (f.error_at >= 0 || f.preamble_error_at >= 0)
        f.outcome = OUT_CODE;
      else if (f.jabber)
        f.outcome = OUT_OVERSIZE;
      else if (f.fcs_error) begin
        f.outcome = OUT_FCS;
        if (size < 4)
          f.alternate = OUT_RUNT;
      end else if (f.length < 64)
        f.outcome = OUT_RUNT;
      else if (f.grade == 7)
        f.outcome = OUT_OVERSIZE;
      else if (exact && free_cells < f.cells)
        f.outcome = OUT_NOCELL;
      else if (f.prefilter_reject)
        f.outcome = OUT_PREFILTER;
      else if (f.action.drop)
        f.outcome = OUT_RULE;
      else if (f.full_may)
        f.outcome = OUT_ENQUEUED;
      else if (ring_count[q] >= RING_SLOTS)
        f.outcome = OUT_RING_FULL;
      else if (queue_cells[q] + f.cells > allot[q])
        f.outcome = OUT_ALLOT;
      else if (f.prio < 4 && allot[q] - queue_cells[q] < thresh[q])
        f.outcome = OUT_THRESHOLD;
      else
        f.outcome = OUT_ENQUEUED;

      if (!exact && !f.full_may && f.outcome == OUT_ENQUEUED) begin
        if (free_cells - f.cells < 64 || ring_count[q] >= RING_SLOTS - 8 ||
            queue_cells[q] + f.cells + 32 > allot[q] ||
            (f.prio < 4 && allot[q] - queue_cells[q] - 32 < thresh[q]))
          stimulus_error = $sformatf("%s comes near a buffer limit outside exact mode", f.describe());
      end

      if (f.outcome == OUT_ENQUEUED) begin
        queue_cells[q] += f.cells;
        ring_count[q]++;
        free_cells -= f.cells;
        due = expected[f.port][q];
        due.items.push_back(f);
      end
      frames.push_back(f);
    endfunction

    function void release_cells(rxc_frame f);
      queue_cells[f.queue] -= f.cells;
      ring_count[f.queue]--;
      free_cells += f.cells;
    endfunction

    // the frame will never reach the egress
    function void withdraw(rxc_frame f);
      frame_queue due;
      due = expected[f.port][f.queue];
      for (int i = 0; i < due.items.size(); i++) begin
        if (due.items[i] == f) begin
          due.items.delete(i);
          release_cells(f);
          return;
        end
      end
    endfunction

    // EGRESS MATCHING
    // Order within a port and queue is fixed, so the frame must be the oldest one due
    // there, after optional frames that were never admitted.
    function string deliver(int port, int queue, input byte unsigned data[], output rxc_frame found);
      rxc_frame   head;
      frame_queue due;
      found = null;
      if (port > 4)
        return $sformatf("frame of %0d bytes carries port %0d", data.size(), port);
      due = expected[port][queue];
      while (due.items.size() > 0) begin
        head = due.items[0];
        if (same_bytes(head.data, data)) begin
          due.items.delete(0);
          release_cells(head);
          head.delivered = 1;
          tx_frames++;
          found = head;
          return "";
        end
        if (!head.optional)
          return $sformatf("queue %0d port %0d: %0d bytes arrived where %s was due%s", queue, port, data.size(),
                           head.describe(), locate(data));
        due.items.delete(0);
        release_cells(head);
      end
      return $sformatf("queue %0d port %0d: unexpected frame of %0d bytes%s", queue, port, data.size(), locate(data));
    endfunction

    function string locate(input byte unsigned data[]);
      foreach (frames[i])
        if (same_bytes(frames[i].data, data))
          return $sformatf(", which is %s predicted for queue %0d as %s", frames[i].describe(),
                           frames[i].queue, outcome_name(frames[i].outcome));
      return "";
    endfunction

    function int required_left();
      int         count;
      frame_queue due;
      count = 0;
      foreach (expected[p, q]) begin
        due = expected[p][q];
        foreach (due.items[i])
          if (!due.items[i].optional)
            count++;
      end
      return count;
    endfunction

    function string first_required_left();
      frame_queue due;
      foreach (expected[p, q]) begin
        due = expected[p][q];
        foreach (due.items[i])
          if (!due.items[i].optional)
            return $sformatf("%s due on queue %0d", due.items[i].describe(), q);
      end
      return "";
    endfunction

    // every frame now due may also never arrive
    function void all_optional();
      frame_queue due;
      foreach (expected[p, q]) begin
        due = expected[p][q];
        foreach (due.items[i])
          due.items[i].optional = 1;
      end
    endfunction

    // forget optional frames that can no longer arrive
    function void drop_optional();
      frame_queue due;
      foreach (expected[p, q]) begin
        due = expected[p][q];
        for (int i = due.items.size() - 1; i >= 0; i--)
          if (due.items[i].optional) begin
            release_cells(due.items[i]);
            due.items.delete(i);
          end
      end
    endfunction

    // COUNTERS
    // Ranges, because optional frames may or may not have been admitted.
    function void add(ref longint low[int], ref longint high[int], input int address, input longint amount, input bit certain);
      if (address < 0)
        return;
      if (certain)
        low[address] += amount;
      high[address] += amount;
    endfunction

    function void counter_ranges(output longint low[int], output longint high[int]);
      rxc_frame f;
      bit       certain;
      int       address;
      for (int p = 0; p < 5; p++)
        for (int i = 0; i < 8; i++) begin
          low[port_counter(p, i)] = 0;
          high[port_counter(p, i)] = 0;
        end
      for (int i = 0; i < 8; i++) begin
        low[drop_counter(i)] = 0;
        high[drop_counter(i)] = 0;
        low[REG_ENQUEUED + 4 * i] = 0;
        high[REG_ENQUEUED + 4 * i] = 0;
      end
      low[drop_counter(DROP_TX_FRAMES)] = tx_frames;
      high[drop_counter(DROP_TX_FRAMES)] = tx_frames;

      foreach (frames[i]) begin
        f = frames[i];
        if (f.abort == ABORT_MUST) begin
          add(low, high, port_counter(f.port, CNT_ABORTS), 1, 1);
          continue;
        end
        certain = f.delivered || (!f.optional && !f.overrun_may && f.abort == ABORT_NONE);
        if (f.abort == ABORT_MAY || (f.optional && !f.delivered))
          add(low, high, port_counter(f.port, CNT_ABORTS), 1, 0);
        if (f.overrun_may && !f.delivered)
          add(low, high, port_counter(f.port, CNT_OVERRUNS), 1, 0);
        if (f.full_may && !f.delivered) begin
          add(low, high, drop_counter(DROP_NOCELL), 1, 0);
          add(low, high, drop_counter(DROP_RING_FULL), 1, 0);
          add(low, high, drop_counter(DROP_ALLOT), 1, 0);
          add(low, high, drop_counter(DROP_THRESHOLD), 1, 0);
        end
        add(low, high, port_counter(f.port, CNT_RX_FRAMES), 1, certain);
        address = port_counter(f.port, CNT_RX_BYTES);
        if (certain)
          low[address] += f.bytes_low;
        high[address] += f.bytes_high;
        if (f.outcome == OUT_ENQUEUED)
          add(low, high, REG_ENQUEUED + 4 * f.queue, 1, certain);
        else begin
          add(low, high, outcome_counter(f.outcome, f.port), 1, certain && f.alternate == OUT_NONE);
          if (f.alternate != OUT_NONE)
            add(low, high, outcome_counter(f.alternate, f.port), 1, 0);
        end
      end
    endfunction
  endclass

endpackage
