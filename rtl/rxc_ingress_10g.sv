// 10G receive path of port 0: decode, admission, packing, FCS check and key parse.
module rxc_ingress_10g
  import rxc_pkg::*;
(
  input  logic        rx10_clk,
  input  logic        rx10_rst_n,
  input  logic [63:0] rx10_rxd,
  input  logic [7:0]  rx10_rxc,

  // TIME
  input  logic [31:0] time_gray,
  input  logic        ptp_in_reset,

  // PORT FIFO
  input  logic        rx_linked,
  input  logic        rx_link_start,
  input  logic [3:0]  rx_credits_returned,
  output logic        rx_word_valid,
  output data_word_t  rx_word,
  output logic        rx_key_valid,
  output key_record_t rx_key,
  output logic        rx_overrun
);

  localparam logic [3:0]  RECORDS = 4'd8;
  localparam logic [7:0]  CHAR_START = 8'hFB;
  localparam logic [7:0]  CHAR_TERMINATE = 8'hFD;
  localparam logic [7:0]  CHAR_SFD = 8'hD5;
  localparam logic [11:0] JABBER_BYTES = 12'd2048;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam int          QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    FRAME,
    DISCARD       // rest of a jabber
  } decode_state_t;

  // One decoded word: lanes of the admitted frame that runs into the word
  // (a) and of the admitted frame whose SFD lies in the word (b).
  typedef struct packed {
    logic [7:0] a_mask;
    logic       a_end;
    logic       a_empty;
    logic [2:0] a_grade;
    logic       a_code;
    logic       a_jabber;
    logic       b_valid;
    logic [3:0] b_align;      // lane of the first byte, 8 for the next word
    logic [7:0] b_mask;
    logic       b_end;
    logic       b_empty;
    logic [2:0] b_grade;
    logic       b_code;
    logic [2:0] b_tag;
  } decoded_t;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  nbytes;
    logic        first;
    logic        last;
    logic [2:0]  tag;
    logic [2:0]  grade;
    logic        code;
    logic        jabber;
    logic [31:0] stamp;
    logic        stamp_valid;
  } packed_word_t;

  // FUNCTIONS
  function automatic logic [2:0] grade_of(input logic [11:0] length);
    if (length < 12'd64) begin
      return 3'd0;
    end else if (length == 12'd64) begin
      return 3'd1;
    end else if (length < 12'd128) begin
      return 3'd2;
    end else if (length < 12'd256) begin
      return 3'd3;
    end else if (length < 12'd512) begin
      return 3'd4;
    end else if (length < 12'd1024) begin
      return 3'd5;
    end else if (length <= 12'd1522) begin
      return 3'd6;
    end
    return 3'd7;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] state;
    state = crc ^ {24'd0, data};
    for (int step = 0; step < 8; step++) begin
      state = state[0] ? (state >> 1) ^ 32'hEDB8_8320 : state >> 1;
    end
    return state;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] state;
    state = crc;
    for (int lane = 0; lane < 8; lane++) begin
      state = crc_byte(state, data[8*lane +: 8]);
    end
    return state;
  endfunction

  // The last word is zero-padded to 8 bytes, so a good frame leaves the
  // residue advanced by the padding bytes.
  function automatic logic [31:0] residue(input logic [3:0] nbytes);
    case (nbytes)
      4'd1: return 32'h9478_4E13;
      4'd2: return 32'h1C75_9789;
      4'd3: return 32'h19F6_EB51;
      4'd4: return 32'h9ADD_2096;
      4'd5: return 32'h6293_2081;
      4'd6: return 32'h4E3D_5E5C;
      4'd7: return 32'h39DD_08E2;
      default: return 32'hDEBB_20E3;
    endcase
  endfunction

  function automatic logic [63:0] align_bytes(input logic [63:0] low, input logic [63:0] high, input logic [2:0] align);
    logic [127:0] both;
    both = {high, low} >> {align, 3'b000};
    return both[63:0];
  endfunction

  function automatic logic [7:0] align_mask(input logic [7:0] low, input logic [7:0] high, input logic [2:0] align);
    logic [15:0] both;
    both = {high, low} >> align;
    return both[7:0];
  endfunction

  function automatic logic [63:0] byte_enables(input logic [7:0] mask);
    logic [63:0] enables;
    for (int lane = 0; lane < 8; lane++) begin
      enables[8*lane +: 8] = {8{mask[lane]}};
    end
    return enables;
  endfunction

  function automatic logic [3:0] count_bytes(input logic [7:0] mask);
    logic [3:0] count;
    count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      count = count + {3'd0, mask[lane]};
    end
    return count;
  endfunction

  logic          flush;
  logic [63:0]   rxd_q;
  logic [7:0]    rxc_q;
  logic [31:0]   time_now;
  logic          time_valid;

  // decode
  decode_state_t state;
  decode_state_t state_next;
  logic [11:0]   frame_length;
  logic [11:0]   length_next;
  logic          frame_code;
  logic          code_next;
  logic          frame_admitted;
  logic          sfd_found;
  logic [2:0]    sfd_lane;
  logic [7:0]    a_mask;
  logic          a_end;
  logic [11:0]   a_length;
  logic [3:0]    a_bytes;
  logic [3:0]    room;
  logic          a_code;
  logic          a_jabber;
  logic [7:0]    b_mask;
  logic          b_end;
  logic [3:0]    b_bytes;
  logic          b_running;
  logic          b_code;
  logic [3:0]    taken;
  logic [3:0]    in_use;
  logic          admit;
  logic          a_kept;

  // packer
  decoded_t      decoded;
  logic [63:0]   decoded_data;
  logic [31:0]   decoded_stamp;
  logic          decoded_stamp_valid;
  decoded_t      previous;
  logic [63:0]   previous_data;
  logic [31:0]   previous_stamp;
  logic          previous_stamp_valid;
  logic          current_valid;
  logic [2:0]    current_align;
  logic          current_first;
  logic [2:0]    current_tag;
  logic [31:0]   current_stamp;
  logic          current_stamp_valid;
  logic [7:0]    a_lookahead;
  logic [7:0]    a_window;
  logic          a_emit;
  packed_word_t  a_word;
  logic [7:0]    b_lookahead;
  logic [7:0]    b_window;
  logic [2:0]    b_align;
  logic          b_continues;
  logic          b_emit;
  packed_word_t  b_word;

  // queue
  packed_word_t  word_queue [QUEUE_DEPTH];
  logic [1:0]    queue_write;
  logic [1:0]    queue_read;
  logic [2:0]    queue_count;
  logic [1:0]    pushes;
  logic          pop;

  // check and parse
  logic          stage1_valid;
  packed_word_t  stage1;
  logic          stage2_valid;
  packed_word_t  stage2;
  logic [31:0]   stage2_term;
  logic          stage3_valid;
  packed_word_t  stage3;
  logic [31:0]   crc;
  logic [3:0]    word_index;
  logic [3:0]    current_index;
  logic [3:0][63:0] captured;
  logic [3:0][63:0] header_view;
  logic [7:0]    length_present;
  logic          key_done;
  logic          key_done_before;
  logic [7:0]    port_high;
  logic [6:0]    l4_offset;
  logic [6:0]    l4_low_offset;
  logic          l4_high_hit;
  logic          l4_low_hit;
  logic [15:0]   l4_value;
  logic          l4_eligible;
  key_t          key;
  logic          outer_tag;
  logic          key_fire;

  assign flush = !rx10_rst_n || !rx_linked;

  // INPUT REGISTERS
  always_ff @(posedge rx10_clk) begin
    rxd_q <= rx10_rxd;
    rxc_q <= rx10_rxc;
  end

  rxc_rx_time u_time (
    .clk          (rx10_clk),
    .rst_n        (rx10_rst_n),
    .time_gray    (time_gray),
    .ptp_in_reset (ptp_in_reset),
    .time_now     (time_now),
    .time_valid   (time_valid)
  );

  // DECODE
  // Lanes are walked in order.  At most one SFD is taken per word: a frame
  // of at most 2 bytes that ends in lanes 0 to 3, followed by a start on
  // lane 4 with at most 2 preamble bytes, loses the second frame.  Bytes are
  // counted within the word only, so that no length adder sits in the walk.
  assign room = frame_length >= JABBER_BYTES - 12'd8 ? 4'(JABBER_BYTES - frame_length) : 4'd8;

  always_comb begin : decode
    logic [7:0] lane_data;
    logic       lane_control;
    logic       lane_start;
    logic       lane_stop;
    logic       in_new_frame;
    logic       code;

    state_next = state;
    code = frame_code;
    in_new_frame = 1'b0;
    sfd_found = 1'b0;
    sfd_lane = 3'd0;
    a_mask = 8'd0;
    a_bytes = 4'd0;
    a_end = 1'b0;
    a_code = 1'b0;
    a_jabber = 1'b0;
    b_mask = 8'd0;
    b_bytes = 4'd0;
    b_end = 1'b0;
    b_code = 1'b0;

    for (int lane = 0; lane < 8; lane++) begin
      lane_data = rxd_q[8*lane +: 8];
      lane_control = rxc_q[lane];
      lane_start = lane_control && lane_data == CHAR_START;
      lane_stop = lane_control && (lane_data == CHAR_TERMINATE || lane_start);

      case (state_next)
        IDLE: begin
          if (lane_start && (lane == 0 || lane == 4)) begin
            state_next = PREAMBLE;
          end
        end

        PREAMBLE: begin
          if (lane_control || (lane_data == CHAR_SFD && sfd_found)) begin
            state_next = IDLE;
          end else if (lane_data == CHAR_SFD) begin
            state_next = FRAME;
            sfd_found = 1'b1;
            sfd_lane = 3'(lane);
            in_new_frame = 1'b1;
            code = 1'b0;
          end
        end

        FRAME: begin
          if (lane_stop && in_new_frame) begin
            state_next = IDLE;
            b_end = 1'b1;
            b_code = code || lane_start;
          end else if (lane_stop) begin
            state_next = IDLE;
            a_end = 1'b1;
            a_code = code || lane_start;
          end else if (in_new_frame) begin
            b_mask[lane] = 1'b1;
            b_bytes = b_bytes + 4'd1;
            code = code || lane_control;
          end else if (a_bytes == room) begin
            state_next = DISCARD;
            a_end = 1'b1;
            a_code = code;
            a_jabber = 1'b1;
          end else begin
            a_mask[lane] = 1'b1;
            a_bytes = a_bytes + 4'd1;
            code = code || lane_control;
          end
        end

        default: begin
          if (lane_stop) begin
            state_next = IDLE;
          end
        end
      endcase
    end

    code_next = code;
    b_running = in_new_frame && state_next == FRAME;
  end

  assign a_length = frame_length + {8'd0, a_bytes};
  assign length_next = b_running ? {8'd0, b_bytes} : a_length;

  // ADMISSION
  assign in_use = taken - rx_credits_returned;
  assign admit = sfd_found && rx_linked && in_use < RECORDS;
  assign a_kept = frame_admitted && rx_linked;

  always_ff @(posedge rx10_clk) begin
    if (rx_link_start) begin
      taken <= 4'd0;
    end else if (rx10_rst_n && admit) begin
      taken <= taken + 4'd1;
    end
  end

  always_ff @(posedge rx10_clk) begin
    if (!rx10_rst_n) begin
      state <= IDLE;
      frame_admitted <= 1'b0;
      rx_overrun <= 1'b0;
    end else begin
      state <= state_next;
      frame_admitted <= sfd_found ? admit : a_kept;
      rx_overrun <= sfd_found && rx_linked && !admit;
    end
  end

  always_ff @(posedge rx10_clk) begin
    frame_length <= length_next;
    frame_code <= code_next;
  end

  // DECODED WORD
  always_ff @(posedge rx10_clk) begin
    if (flush) begin
      decoded <= '0;
    end else begin
      decoded.a_mask <= a_kept ? a_mask : 8'd0;
      decoded.a_end <= a_kept && a_end;
      decoded.a_empty <= a_kept && a_end && a_length == 12'd0;
      decoded.a_grade <= grade_of(a_length);
      decoded.a_code <= a_code;
      decoded.a_jabber <= a_jabber;
      decoded.b_valid <= admit;
      decoded.b_align <= {1'b0, sfd_lane} + 4'd1;
      decoded.b_mask <= admit ? b_mask : 8'd0;
      decoded.b_end <= admit && b_end;
      decoded.b_empty <= admit && b_end && b_bytes == 4'd0;
      decoded.b_grade <= grade_of({8'd0, b_bytes});
      decoded.b_code <= b_code;
      decoded.b_tag <= taken[2:0];
    end
  end

  always_ff @(posedge rx10_clk) begin
    decoded_data <= rxd_q;
    decoded_stamp <= time_now;
    decoded_stamp_valid <= time_valid;
  end

  // PACKER
  // A frame's output word starts at its first-byte lane in each input word,
  // with the next decoded word as lookahead.  Two words leave in one cycle
  // when a frame ends and the next one starts in the same input word.
  always_ff @(posedge rx10_clk) begin
    if (flush) begin
      previous <= '0;
    end else begin
      previous <= decoded;
    end
  end

  always_ff @(posedge rx10_clk) begin
    previous_data <= decoded_data;
    previous_stamp <= decoded_stamp;
    previous_stamp_valid <= decoded_stamp_valid;
  end

  // frame running into the previous word
  assign a_lookahead = current_valid && !previous.a_end ? decoded.a_mask : 8'd0;
  assign a_window = align_mask(previous.a_mask, a_lookahead, current_align);
  assign a_emit = current_valid && (previous.a_mask[current_align] || previous.a_empty);

  always_comb begin
    a_word.data = align_bytes(previous_data, decoded_data, current_align) & byte_enables(a_window);
    a_word.nbytes = count_bytes(a_window);
    a_word.first = current_first;
    a_word.last = (a_lookahead >> current_align) == 8'd0;
    a_word.tag = current_tag;
    a_word.grade = 3'd0;
    a_word.code = 1'b0;
    a_word.jabber = 1'b0;
    if (a_word.last) begin
      a_word.grade = previous.a_end ? previous.a_grade : decoded.a_grade;
      a_word.code = previous.a_end ? previous.a_code : decoded.a_code;
      a_word.jabber = previous.a_end ? previous.a_jabber : decoded.a_jabber;
    end
    a_word.stamp = current_stamp;
    a_word.stamp_valid = current_stamp_valid;
  end

  // frame whose SFD lies in the previous word
  assign b_align = previous.b_align[2:0];
  assign b_continues = previous.b_valid && !previous.b_end;
  assign b_lookahead = b_continues ? decoded.a_mask : 8'd0;
  assign b_window = align_mask(previous.b_mask, b_lookahead, b_align);
  assign b_emit = previous.b_valid && ((!previous.b_align[3] && previous.b_mask[b_align]) || previous.b_empty);

  always_comb begin
    b_word.data = align_bytes(previous_data, decoded_data, b_align) & byte_enables(b_window);
    b_word.nbytes = count_bytes(b_window);
    b_word.first = 1'b1;
    b_word.last = (b_lookahead >> b_align) == 8'd0;
    b_word.tag = previous.b_tag;
    b_word.grade = 3'd0;
    b_word.code = 1'b0;
    b_word.jabber = 1'b0;
    if (b_word.last) begin
      b_word.grade = previous.b_end ? previous.b_grade : decoded.a_grade;
      b_word.code = previous.b_end ? previous.b_code : decoded.a_code;
      b_word.jabber = previous.b_end ? 1'b0 : decoded.a_jabber;
    end
    b_word.stamp = previous_stamp;
    b_word.stamp_valid = previous_stamp_valid;
  end

  always_ff @(posedge rx10_clk) begin
    if (flush) begin
      current_valid <= 1'b0;
    end else if (b_continues) begin
      current_valid <= 1'b1;
      current_first <= !b_emit;
    end else if (current_valid && previous.a_end) begin
      current_valid <= 1'b0;
    end else if (a_emit) begin
      current_first <= 1'b0;
    end
  end

  always_ff @(posedge rx10_clk) begin
    if (b_continues) begin
      current_align <= b_align;
      current_tag <= previous.b_tag;
      current_stamp <= previous_stamp;
      current_stamp_valid <= previous_stamp_valid;
    end
  end

  // QUEUE
  assign pushes = {1'b0, a_emit} + {1'b0, b_emit};
  assign pop = queue_count != 3'd0;

  always_ff @(posedge rx10_clk) begin
    if (flush) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + pushes;
      queue_read <= queue_read + {1'b0, pop};
      queue_count <= queue_count + {1'b0, pushes} - {2'd0, pop};
    end
  end

  always_ff @(posedge rx10_clk) begin
    if (a_emit) begin
      word_queue[queue_write] <= a_word;
    end
    if (b_emit) begin
      word_queue[queue_write + {1'b0, a_emit}] <= b_word;
    end
  end

  // STAGE 1: KEY PARSE AND CRC DATA TERM
  always_ff @(posedge rx10_clk) begin
    if (flush) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= pop;
    end
    stage1 <= word_queue[queue_read];
  end

  assign current_index = stage1.first ? 4'd0 : word_index;
  assign key_done_before = !stage1.first && key_done;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      header_view[index] = current_index == 4'(index) ? stage1.data : captured[index];
    end
  end

  assign length_present = stage1.last ? {current_index, 3'd0} + {4'd0, stage1.nbytes} : 8'd255;

  rxc_key_build #(.PORT(3'd0)) u_key_build (
    .header      (header_view),
    .length      (length_present),
    .l4_value    (l4_value),
    .l4_present  (l4_low_hit),
    .key         (key),
    .outer_tag   (outer_tag),
    .l4_eligible (l4_eligible),
    .l4_offset   (l4_offset)
  );

  assign l4_low_offset = l4_offset + 7'd1;
  assign l4_high_hit = current_index == l4_offset[6:3] && stage1.nbytes > {1'b0, l4_offset[2:0]};
  assign l4_low_hit = current_index == l4_low_offset[6:3] && stage1.nbytes > {1'b0, l4_low_offset[2:0]};
  assign l4_value[15:8] = l4_high_hit ? stage1.data[8*l4_offset[2:0] +: 8] : port_high;
  assign l4_value[7:0] = stage1.data[8*l4_low_offset[2:0] +: 8];

  // The port hit counts only from the fifth word on, where the L4 port of an
  // eligible frame always lies. Before that the header view still holds words
  // of the last frame (unknown after power-up), and the term keeps them away
  // from the key valid.
  assign key_fire = stage1_valid && !key_done_before
                    && ((l4_eligible && l4_low_hit && current_index[3:2] != 2'd0) || stage1.last);

  always_ff @(posedge rx10_clk) begin
    if (stage1_valid) begin
      word_index <= current_index == 4'd15 ? 4'd15 : current_index + 4'd1;
      key_done <= key_done_before || key_fire;
      if (current_index < 4'd4) begin
        captured[current_index[1:0]] <= stage1.data;
      end
      if (l4_high_hit) begin
        port_high <= l4_value[15:8];
      end
    end
  end

  assign rx_key_valid = key_fire;
  assign rx_key.key = key;
  assign rx_key.vlan_tagged = outer_tag;
  assign rx_key.tag = stage1.tag;
  assign rx_key.timestamp = stage1.stamp;
  assign rx_key.ts_valid = stage1.stamp_valid;

  // STAGE 2: CRC STATE
  always_ff @(posedge rx10_clk) begin
    if (flush) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    stage2 <= stage1;
    stage2_term <= crc_word(32'd0, stage1.data);
  end

  always_ff @(posedge rx10_clk) begin
    if (stage2_valid) begin
      if (stage2.nbytes != 4'd0) begin
        crc <= crc_word(stage2.first ? CRC_INIT : crc, 64'd0) ^ stage2_term;
      end else if (stage2.first) begin
        crc <= CRC_INIT;
      end
    end
  end

  // STAGE 3: FCS CHECK AND WRITE
  always_ff @(posedge rx10_clk) begin
    if (flush) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
    stage3 <= stage2;
  end

  assign rx_word_valid = stage3_valid;
  assign rx_word.first = stage3.first;
  assign rx_word.last = stage3.last;
  assign rx_word.tag = stage3.tag;
  assign rx_word.nbytes = stage3.nbytes;
  assign rx_word.grade = stage3.grade;
  assign rx_word.fcs_error = stage3.last && !stage3.jabber && crc != residue(stage3.nbytes);
  assign rx_word.code_error = stage3.code;
  assign rx_word.jabber = stage3.jabber;
  assign rx_word.data = stage3.data;

  // ASSERTIONS
  // Assertions are off while the reset is low or unknown, and until the cycle
  // after the first clock edge in reset, so that no random start state is
  // judged. The start values are for simulation, and synthesis drops both
  // registers.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge rx10_clk) begin
    if (!rx10_rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  a_queue_room: assert property (@(posedge rx10_clk) disable iff (rx10_rst_n !== 1'b1 || !checks_on)
    !(!flush && queue_count + {1'b0, pushes} - {2'd0, pop} > 3'(QUEUE_DEPTH)))
    else $error("10G packer queue overflow");

endmodule
