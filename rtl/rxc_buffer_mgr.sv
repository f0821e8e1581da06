// Cell buffer: free list, bank writes, chain table, pending records, completion and PAUSE.
module rxc_buffer_mgr
  import rxc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // port data words
  input  logic [PORTS-1:0]       word_valid,
  input  data_word_t             word [PORTS],
  output logic [PORTS-1:0]       word_ready,

  // classifier
  input  logic                   key_taken_valid,
  input  key_taken_t             key_taken,
  input  logic [2:0]             decision_valid,
  input  decision_t              decision [3],

  // port control
  input  logic [PORTS-1:0]       port_flush,
  output logic [PORTS-1:0]       records_empty,
  output logic [PORTS-1:0]       credit_return,
  output logic                   buffer_ready,

  // configuration
  input  logic [PORTS-1:0]       port_enable,
  input  logic [2:0]             default_prio,
  input  logic [8:0]             queue_allot [QUEUES],
  input  logic [8:0]             queue_thresh [QUEUES],
  input  logic [8:0]             xoff [PORTS],
  input  logic [8:0]             xon [PORTS],

  // events and status
  output logic                   completion_valid,
  output completion_t            completion,
  output logic                   abort_valid,
  output logic [2:0]             abort_port,
  output logic [8:0]             free_cells,
  output logic [PORTS-1:0]       pause_req,

  // descriptor rings
  output logic                   push_valid,
  output logic [2:0]             push_queue,
  output descriptor_t            push_descriptor,
  input  logic [QUEUES-1:0]      ring_full,

  // egress bank reads
  input  logic                   egress_read_valid,
  input  logic [1:0]             egress_read_bank,
  input  logic [7:0]             egress_read_cell,
  output logic                   egress_read_grant,
  output logic                   egress_data_valid,
  output logic [127:0]           egress_data,

  // egress chain reads
  input  logic                   egress_chain_valid,
  input  logic [7:0]             egress_chain_cell,
  output logic                   egress_chain_grant,
  output logic                   egress_next_valid,
  output logic [7:0]             egress_next_cell,

  // egress, frame sent
  input  logic                   release_valid,
  input  logic [2:0]             release_queue,
  input  logic [7:0]             release_head,
  input  logic [7:0]             release_tail,
  input  logic [8:0]             release_cells,
  output logic                   release_ready
);

  localparam int RECORDS  = 24;
  localparam int PREFETCH = 4;
  localparam int BANKS    = 4;

  // RECORD FIELDS
  typedef struct packed {
    logic [TIME_BITS-1:0] timestamp;
    logic                 ts_valid;
    logic                 vlan_tagged;
    logic [2:0]           pcp;
  } arrival_t;

  typedef struct packed {
    logic        prefilter;
    logic        hit;
    logic [8:0]  rule;
    logic        drop;
    logic [2:0]  ring;
    logic        prio_override;
    logic [2:0]  prio;
    logic [15:0] flow_tag;
  } verdict_t;

  typedef struct packed {
    logic [7:0]             head;
    logic [7:0]             tail;
    logic [8:0]             cells;
    logic [LENGTH_BITS-1:0] length;
    logic [2:0]             grade;
    logic                   fcs_error;
    logic                   code_error;
    logic                   jabber;
    logic                   nocell;
  } frame_end_t;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,     // waiting for the port's store path to go quiet
    FLUSH_ACTIVE
  } flush_state_t;

  function automatic logic [4:0] record_of(input logic [2:0] port, input logic [TAG_BITS-1:0] tag);
    logic [4:0] index;
    if (port == 3'd0) index = {2'b00, tag};
    else              index = {port, 2'b00} + 5'd4 + {3'b000, tag[1:0]};
    return index;
  endfunction

  // lowest request at or above first, else the lowest request
  function automatic logic [PORTS-1:0] pick_round_robin(input logic [PORTS-1:0] requests, input logic [2:0] first);
    logic [PORTS-1:0] upper;
    logic [PORTS-1:0] pool;
    upper = requests & ~((PORTS'(1) << first) - PORTS'(1));
    pool  = (upper != '0) ? upper : requests;
    return pool & (~pool + PORTS'(1));
  endfunction

  function automatic logic [2:0] index_of(input logic [PORTS-1:0] grant);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (grant[i]) index = 3'(i);
    end
    return index;
  endfunction

  function automatic logic [2:0] after(input logic [2:0] index);
    return (index == 3'(PORTS - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // STATE DECLARATIONS

  // free list
  logic [7:0]             free_head;
  logic [7:0]             free_tail;
  logic [8:0]             list_count;
  logic [7:0]             head_next;
  logic                   head_next_valid;
  logic                   read_ahead_pending;
  logic [7:0]             prefetch [PREFETCH];
  logic [2:0]             prefetch_count;
  logic [8:0]             free_count;
  logic [7:0]             init_cell;
  logic                   ready_q;

  // per port store path
  logic [PORTS-1:0]       in_valid;
  data_word_t             in_word [PORTS];          // data masked to nbytes
  logic [PORTS-1:0]       in_orphan;                // word outside a frame
  logic [PORTS-1:0]       in_need_cell;
  logic [PORTS-1:0]       in_new_link;
  logic [PORTS-1:0]       in_store;
  logic [PORTS-1:0]       in_odd;
  logic [1:0]             in_bank [PORTS];
  logic [1:0]             in_age [PORTS];           // cycles held, up to 3
  logic [PORTS-1:0]       in_frame;
  logic [TAG_BITS-1:0]    frame_tag [PORTS];
  logic [8:0]             frame_position [PORTS];
  logic [8:0]             frame_cells [PORTS];
  logic [7:0]             frame_head [PORTS];
  logic [7:0]             frame_current [PORTS];
  logic [LENGTH_BITS-1:0] frame_bytes [PORTS];
  logic [PORTS-1:0]       frame_nocell;
  logic [63:0]            half_word [PORTS];
  logic [PORTS-1:0]       spare_valid;            // cell allocated for the word in hand
  logic [7:0]             spare_cell [PORTS];
  logic [PORTS-1:0]       link_valid;             // chain write, next of the previous cell
  logic [7:0]             link_cell [PORTS];
  logic [7:0]             link_next [PORTS];
  logic [PORTS-1:0]       tail_valid;             // chain write, end of the last cell
  logic [7:0]             tail_cell [PORTS];
  logic [6:0]             tail_bytes [PORTS];
  logic [PORTS-1:0]       close_valid;            // frame end waiting for its chain writes
  logic [TAG_BITS-1:0]    close_tag [PORTS];
  logic [PORTS-1:0]       close_wait_link;

  // per port store decisions
  logic [PORTS-1:0]       store_consume;
  logic [PORTS-1:0]       store_request;
  logic [PORTS-1:0]       store_free;             // nothing to write to a bank
  logic [1:0]             store_bank [PORTS];
  logic [127:0]           store_word [PORTS];
  logic [PORTS-1:0]       alloc_request;
  logic [PORTS-1:0]       start_valid;
  logic [PORTS-1:0]       finish_valid;
  logic [PORTS-1:0]       end_write;
  logic [TAG_BITS-1:0]    end_tag [PORTS];
  frame_end_t             end_value [PORTS];

  // flush
  flush_state_t           flush_state [PORTS];
  logic [PORTS-1:0]       flush_seen;
  logic [PORTS-1:0]       port_quiet;
  logic [PORTS-1:0]       port_active;

  // records
  logic [RECORDS-1:0]     rec_started;
  logic [RECORDS-1:0]     rec_key;
  logic [RECORDS-1:0]     rec_decided;
  logic [RECORDS-1:0]     rec_ended;
  arrival_t               rec_arrival [RECORDS];
  verdict_t               rec_verdict [RECORDS];
  frame_end_t             rec_end [RECORDS];
  logic [TAG_BITS-1:0]    next_tag [PORTS];

  // classifier inputs, registered
  logic                   key_q_valid;
  key_taken_t             key_q;
  logic [2:0]             decision_q_valid;
  decision_t              decision_q [3];

  // completion pipeline
  logic                   completion_busy;
  logic [2:0]             completion_pointer;
  logic                   select_valid;
  logic [2:0]             select_port;
  logic [PORTS-1:0]       select_port_onehot;
  logic [RECORDS-1:0]     select_record;
  logic                   select_abort;
  logic                   test_valid;
  logic [2:0]             test_port;
  logic [PORTS-1:0]       test_port_onehot;
  logic [RECORDS-1:0]     test_record;
  logic                   test_abort;
  logic                   test_in_progress;
  cause_t                 test_cause;
  logic [2:0]             test_prio;
  logic [2:0]             test_queue;
  logic                   test_ring_full;
  logic [8:0]             test_queue_cells;
  logic [8:0]             test_allot;
  logic [8:0]             test_thresh;
  logic [7:0]             test_head;
  logic [7:0]             test_tail;
  logic [8:0]             test_cells;
  logic [TIME_BITS-1:0]   test_timestamp;
  logic                   test_ts_valid;
  logic                   test_hit;
  logic [8:0]             test_rule;
  logic [15:0]            test_flow_tag;
  logic [LENGTH_BITS-1:0] test_length;
  logic [2:0]             test_grade;
  logic                   drop_free_valid;
  logic [7:0]             drop_free_head;
  logic [7:0]             drop_free_tail;
  logic [8:0]             drop_free_cells;
  logic [8:0]             queue_cells [QUEUES];

  // ASSERTION ENABLE
  // Assertions are off while the reset is low or unknown, and until the cycle
  // after the first clock edge in reset, so that no random start state is
  // judged. The start values are for simulation, and synthesis drops both
  // registers.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  // PORT STORE PATH

  logic free_empty;
  assign free_empty = (free_count == 9'd0);

  logic [PORTS-1:0] bank_port_grant;
  logic [PORTS-1:0] alloc_grant;
  logic [PORTS-1:0] link_grant;
  logic [PORTS-1:0] tail_grant;
  logic [PORTS-1:0] abort_in_progress;
  logic [PORTS-1:0] flush_done;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                   load;
    logic                   load_first;
    logic                   load_orphan;
    logic [2:0]             load_position;      // word within the cell
    logic                   load_nocell;
    logic                   load_data;
    logic                   load_need;
    logic [63:0]            load_mask;
    logic                   first;
    logic [8:0]             position;
    logic [8:0]             cells;
    logic [LENGTH_BITS-1:0] bytes;
    logic                   starved;
    logic                   take_cell;
    logic                   store;
    logic                   new_link;
    logic                   resources;
    logic [8:0]             cells_after;
    logic [7:0]             head_after;
    logic [7:0]             current_after;
    logic [LENGTH_BITS-1:0] bytes_after;
    logic                   nocell_after;

    // A word is loaded only after the one before it has been stored, so the frame state it
    // meets here is the state it will be stored against, and its decisions are made now.
    always_comb begin
      load          = word_valid[p] && word_ready[p];
      load_first    = word[p].first;
      load_orphan   = !load_first && !in_frame[p];
      load_position = load_first ? 3'd0 : frame_position[p][2:0];
      load_nocell   = load_first ? 1'b0 : frame_nocell[p];
      load_data     = (word[p].nbytes != 4'd0);
      load_need     = !load_orphan && !load_nocell && load_data && (load_position[2:0] == 3'd0);
      if (word[p].nbytes >= 4'd8) load_mask = '1;
      else                        load_mask = (64'd1 << {word[p].nbytes[2:0], 3'b000}) - 64'd1;
    end

    always_comb begin
      first     = in_word[p].first;
      position  = first ? 9'd0 : frame_position[p];
      cells     = first ? 9'd0 : frame_cells[p];
      bytes     = first ? '0 : frame_bytes[p];
      starved   = in_need_cell[p] && !spare_valid[p] && free_empty;
      take_cell = in_need_cell[p] && spare_valid[p];
      store     = in_store[p] && !starved;
      new_link  = in_new_link[p] && spare_valid[p];

      cells_after   = cells + {8'd0, take_cell};
      head_after    = (take_cell && cells == 9'd0) ? spare_cell[p] : frame_head[p];
      current_after = take_cell ? spare_cell[p] : frame_current[p];
      bytes_after   = bytes + LENGTH_BITS'(in_word[p].nbytes);
      nocell_after  = (!first && frame_nocell[p]) || starved;

      // every resource but the bank must be in hand before the bank is asked for
      resources = in_valid[p]
                  && (!in_need_cell[p] || spare_valid[p] || free_empty)
                  && (!in_new_link[p] || !link_valid[p])
                  && (!in_word[p].last || in_orphan[p] || (!tail_valid[p] && !close_valid[p]));

      store_request[p] = resources && store;
      store_free[p]    = resources && !store;
      store_bank[p]    = in_bank[p];
      store_word[p]    = in_odd[p] ? {in_word[p].data, half_word[p]} : {64'd0, in_word[p].data};
      alloc_request[p] = in_valid[p] && in_need_cell[p] && !spare_valid[p] && !free_empty;
      finish_valid[p]  = close_valid[p] && !tail_valid[p] && !close_wait_link[p];

      // the end of the frame goes into its record while the last word waits, and stays there
      // once the word is stored, because the close slot is then taken
      end_write[p] = in_valid[p] && in_word[p].last && !in_orphan[p] && !close_valid[p];
      end_tag[p]   = first ? in_word[p].tag : frame_tag[p];
      end_value[p] = '{head:       head_after,
                       tail:       current_after,
                       cells:      cells_after,
                       length:     bytes_after,
                       grade:      in_word[p].grade,
                       fcs_error:  in_word[p].fcs_error,
                       code_error: in_word[p].code_error,
                       jabber:     in_word[p].jabber,
                       nocell:     nocell_after};
      port_quiet[p]    = !in_valid[p] && !close_valid[p] && !link_valid[p] && !tail_valid[p] && !spare_valid[p];
    end

    assign store_consume[p] = store_free[p] || bank_port_grant[p];
    assign start_valid[p]   = store_consume[p] && in_word[p].first;
    assign word_ready[p]    = ready_q && !in_valid[p] && (flush_state[p] == FLUSH_IDLE);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid[p]        <= 1'b0;
        in_frame[p]        <= 1'b0;
        frame_nocell[p]    <= 1'b0;
        spare_valid[p]     <= 1'b0;
        link_valid[p]      <= 1'b0;
        tail_valid[p]      <= 1'b0;
        close_valid[p]     <= 1'b0;
        close_wait_link[p] <= 1'b0;
      end else begin
        if (load) begin
          in_age[p]        <= '0;
          in_valid[p]      <= 1'b1;
          in_word[p]       <= word[p];
          in_word[p].data  <= word[p].data & load_mask;
          in_orphan[p]     <= load_orphan;
          in_need_cell[p]  <= load_need;
          in_new_link[p]   <= load_need && !load_first && (frame_cells[p] != 9'd0);
          in_store[p]      <= !load_orphan && !load_nocell && (load_position[0] || (word[p].last && load_data));
          in_odd[p]        <= load_position[0];
          in_bank[p]       <= load_position[2:1];
        end else if (store_consume[p]) begin
          in_valid[p] <= 1'b0;
        end else if (in_age[p] != 2'd3) begin
          in_age[p] <= in_age[p] + 2'd1;
        end

        if (alloc_grant[p]) begin
          spare_valid[p] <= 1'b1;
          spare_cell[p]  <= prefetch[0];
        end

        if (link_grant[p]) begin
          link_valid[p]      <= 1'b0;
          close_wait_link[p] <= 1'b0;
        end
        if (tail_grant[p]) begin
          tail_valid[p] <= 1'b0;
        end
        if (finish_valid[p]) begin
          close_valid[p] <= 1'b0;
        end

        if (store_consume[p] && !in_orphan[p]) begin
          frame_position[p] <= position + 9'd1;
          frame_bytes[p]    <= bytes_after;
          frame_nocell[p]   <= nocell_after;
          frame_cells[p]    <= cells_after;
          frame_head[p]     <= head_after;
          frame_current[p]  <= current_after;
          if (first) begin
            in_frame[p]  <= 1'b1;
            frame_tag[p] <= in_word[p].tag;
          end
          if (take_cell) begin
            spare_valid[p] <= 1'b0;
          end
          if (new_link) begin
            link_valid[p] <= 1'b1;
          end
          if (in_word[p].last) begin
            in_frame[p]        <= 1'b0;
            close_valid[p]     <= 1'b1;
            close_wait_link[p] <= new_link || (link_valid[p] && !link_grant[p]);
            if (cells_after != 9'd0) begin
              tail_valid[p] <= 1'b1;
            end
          end
        end

        if (abort_in_progress[p] || flush_done[p]) begin
          in_frame[p] <= 1'b0;
        end
      end
    end

    // The data of the half word and of the slots follows the word in hand while the slot is
    // free, so that only the valid flags wait for the bank grant.
    always_ff @(posedge clk) begin
      if (in_valid[p] && !in_odd[p]) begin
        half_word[p] <= in_word[p].data;
      end
      if (in_valid[p] && !link_valid[p]) begin
        link_cell[p] <= frame_current[p];
        link_next[p] <= spare_cell[p];
      end
      if (end_write[p]) begin
        close_tag[p] <= end_tag[p];
      end
      if (in_valid[p] && in_word[p].last && !tail_valid[p]) begin
        tail_cell[p]  <= current_after;
        tail_bytes[p] <= {1'b0, bytes_after[5:0]};   // 64 bytes is written as 0
      end
    end

    // ASSERTIONS
    logic       held_last;
    logic [3:0] held_bytes;
    logic       held_tag_high;

    assign held_last     = in_word[p].last;
    assign held_bytes    = in_word[p].nbytes;
    assign held_tag_high = in_word[p].tag[2];

    a_full_words: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      !in_valid[p] || held_last || held_bytes == 4'd8);
    a_first_between_frames: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      !(store_consume[p] && first) || !in_frame[p]);
    a_tag_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      !in_valid[p] || p == 0 || !held_tag_high);
  end

  // FREE LIST

  logic [2:0]  alloc_pointer;
  logic        alloc_pop;
  logic        append_now;
  logic        append_write;
  logic [7:0]  append_head;
  logic [7:0]  append_tail;
  logic [8:0]  append_cells;
  logic        refill;
  logic        refill_read;                 // next of the new head, issued with the refill
  logic        head_known;
  logic [7:0]  head_value;
  logic        ahead_return;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] chain_rdata;               // byte count of the last cell is not read back
  /* verilator lint_on UNUSEDSIGNAL */
  logic        chain_ce;
  logic        chain_we;
  logic [7:0]  chain_addr;
  logic [31:0] chain_wdata;
  logic [2:0]  chain_pointer;
  logic [PORTS-1:0] chain_port_request;
  logic [PORTS-1:0] chain_port_grant;
  logic        chain_ahead_grant;
  logic [1:0]  chain_read_owner;    // 1 read-ahead, 2 egress
  logic [1:0]  chain_read_owner_q;

  always_comb begin
    alloc_grant = (prefetch_count != 3'd0) ? pick_round_robin(alloc_request, alloc_pointer) : '0;
    alloc_pop   = |alloc_grant;

    append_now        = drop_free_valid || (release_valid && ready_q);
    append_head       = drop_free_valid ? drop_free_head  : release_head;
    append_tail       = drop_free_valid ? drop_free_tail  : release_tail;
    append_cells      = drop_free_valid ? drop_free_cells : release_cells;
    append_write      = append_now && (list_count != 9'd0);
    release_ready = ready_q && !drop_free_valid;

    // the read-ahead data is used in the cycle it returns, so a list step takes two cycles
    head_known  = head_next_valid || ahead_return;
    head_value  = ahead_return ? chain_rdata[7:0] : head_next;
    refill      = ready_q && !append_now && (list_count != 9'd0)
                  && ((list_count == 9'd1) || head_known)
                  && ((prefetch_count != 3'(PREFETCH)) || alloc_pop);
    refill_read = refill && (list_count >= 9'd3) && (chain_port_request == '0);
  end

  always_ff @(posedge clk) begin
    // The table is built with next = c + 1, so the first cells go straight into the
    // prefetch queue and the list starts at cell 4.
    if (!rst_n) begin
      for (int i = 0; i < PREFETCH; i++) begin
        prefetch[i] <= 8'(i);
      end
      prefetch_count     <= 3'(PREFETCH);
      free_head          <= 8'(PREFETCH);
      free_tail          <= 8'd255;
      list_count         <= 9'(CELLS - PREFETCH);
      head_next          <= 8'(PREFETCH + 1);
      head_next_valid    <= 1'b1;
      read_ahead_pending <= 1'b0;
      free_count         <= 9'(CELLS);
      alloc_pointer      <= '0;
    end else begin
      if (alloc_pop) begin
        alloc_pointer <= after(index_of(alloc_grant));
      end

      // prefetch queue, shifted on allocation
      for (int i = 0; i < PREFETCH; i++) begin
        if (alloc_pop && i < PREFETCH - 1) prefetch[i] <= prefetch[i + 1];
      end
      if (refill) begin
        prefetch[2'(prefetch_count - 3'(alloc_pop))] <= free_head;
      end
      prefetch_count <= prefetch_count - 3'(alloc_pop) + 3'(refill);

      free_count <= free_count - 9'(alloc_pop) + (append_now ? append_cells : 9'd0);

      if (ahead_return) begin
        head_next       <= chain_rdata[7:0];
        head_next_valid <= 1'b1;
      end

      // a whole chain joins the list with one write to the old tail
      if (append_now) begin
        free_tail  <= append_tail;
        list_count <= list_count + append_cells;
        if (list_count == 9'd0) begin
          free_head          <= append_head;
          head_next_valid    <= 1'b0;
          read_ahead_pending <= (append_cells >= 9'd2);
        end else if (list_count == 9'd1) begin
          head_next       <= append_head;
          head_next_valid <= 1'b1;
        end
      end else if (refill) begin
        list_count <= list_count - 9'd1;
        if (list_count >= 9'd2) begin
          free_head       <= head_value;
          head_next_valid <= 1'b0;
        end
        if (list_count >= 9'd3 && !refill_read) begin
          read_ahead_pending <= 1'b1;
        end
      end

      if (chain_ahead_grant) begin
        read_ahead_pending <= 1'b0;
      end
    end
  end

  assign free_cells = free_count;

  a_free_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    free_count == list_count + 9'(prefetch_count));
  a_ahead_head_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !ahead_return || !append_now || list_count >= 9'd2);

  // CHAIN TABLE

  assign chain_port_request = link_valid | tail_valid;

  always_comb begin
    chain_port_grant   = '0;
    chain_ahead_grant  = 1'b0;
    egress_chain_grant = 1'b0;
    if (ready_q && !append_write && !refill_read) begin
      if (|chain_port_request)      chain_port_grant   = pick_round_robin(chain_port_request, chain_pointer);
      else if (read_ahead_pending)  chain_ahead_grant  = 1'b1;
      else if (egress_chain_valid)  egress_chain_grant = 1'b1;
    end
    link_grant = chain_port_grant & link_valid;
    tail_grant = chain_port_grant & ~link_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_ce           <= 1'b0;
      chain_we           <= 1'b0;
      chain_pointer      <= '0;
      chain_read_owner   <= '0;
      chain_read_owner_q <= '0;
      init_cell          <= '0;
      ready_q            <= 1'b0;
    end else begin
      chain_ce         <= 1'b0;
      chain_we         <= 1'b0;
      chain_read_owner <= '0;
      if (!ready_q) begin
        chain_ce    <= 1'b1;
        chain_we    <= 1'b1;
        chain_addr  <= init_cell;
        chain_wdata <= {24'd0, init_cell + 8'd1};
        init_cell   <= init_cell + 8'd1;
        if (init_cell == 8'd255) ready_q <= 1'b1;
      end else if (append_write) begin
        chain_ce    <= 1'b1;
        chain_we    <= 1'b1;
        chain_addr  <= free_tail;
        chain_wdata <= {24'd0, append_head};
      end else if (refill_read) begin
        chain_ce         <= 1'b1;
        chain_addr       <= head_value;
        chain_read_owner <= 2'd1;
      end else if (|chain_port_grant) begin
        chain_ce      <= 1'b1;
        chain_we      <= 1'b1;
        chain_pointer <= after(index_of(chain_port_grant));
        for (int p = 0; p < PORTS; p++) begin
          if (link_grant[p]) begin
            chain_addr  <= link_cell[p];
            chain_wdata <= {24'd0, link_next[p]};
          end
          if (tail_grant[p]) begin
            chain_addr  <= tail_cell[p];
            chain_wdata <= {16'd0, tail_bytes[p], 1'b1, 8'd0};
          end
        end
      end else if (chain_ahead_grant) begin
        chain_ce         <= 1'b1;
        chain_addr       <= free_head;
        chain_read_owner <= 2'd1;
      end else if (egress_chain_grant) begin
        chain_ce         <= 1'b1;
        chain_addr       <= egress_chain_cell;
        chain_read_owner <= 2'd2;
      end
      chain_read_owner_q <= chain_read_owner;
    end
  end

  rxc_sram_256x32 u_chain (
    .clk   (clk),
    .ce    (chain_ce),
    .we    (chain_we),
    .addr  (chain_addr),
    .wdata (chain_wdata),
    .rdata (chain_rdata)
  );

  assign ahead_return      = (chain_read_owner_q == 2'd1);
  assign egress_next_valid = (chain_read_owner_q == 2'd2);
  assign egress_next_cell  = chain_rdata[7:0];
  assign buffer_ready      = ready_q;

  // the egress asks only for cells that are not the last of their frame
  a_walk_before_end: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !egress_next_valid || !chain_rdata[8]);

  // BANKS

  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0]       bank_addr  [BANKS];
  logic [127:0]     bank_wdata [BANKS];
  logic [127:0]     bank_rdata [BANKS];
  logic [2:0]       bank_pointer [BANKS];
  logic [PORTS-1:0] bank_grant [BANKS];
  logic [PORTS-1:0] bank_pick [BANKS];      // port granted in the cycle before
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_egress;
  logic             egress_read_q;
  logic [1:0]       egress_bank_q;
  logic             egress_read_q2;
  logic [1:0]       egress_bank_q2;

  // A word that has already waited three cycles for other resources goes ahead of the
  // round robin, so that the waits for a chain write and for a bank do not add up.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      logic [PORTS-1:0] requests;
      logic [PORTS-1:0] urgent;
      for (int p = 0; p < PORTS; p++) begin
        requests[p] = store_request[p] && (store_bank[p] == 2'(k));
        urgent[p]   = requests[p] && (in_age[p] == 2'd3);
      end
      if (urgent != '0) bank_grant[k] = pick_round_robin(urgent, bank_pointer[k]);
      else              bank_grant[k] = pick_round_robin(requests, bank_pointer[k]);
      bank_egress[k] = egress_read_valid && (egress_read_bank == 2'(k)) && (requests == '0) && !bank_write[k];
    end
    bank_port_grant = '0;
    for (int k = 0; k < BANKS; k++) begin
      bank_port_grant = bank_port_grant | bank_grant[k];
    end
    egress_read_grant = |bank_egress;
  end

  // The grant is registered and the write data is taken from the port a cycle later, when the
  // word is still held and the frame state already points at the granted cell. This keeps the
  // 128-bit select off the grant path.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [7:0]   write_cell;
    logic [127:0] write_word;

    always_comb begin
      write_cell = '0;
      write_word = '0;
      for (int p = 0; p < PORTS; p++) begin
        write_cell = write_cell | ({8{bank_pick[k][p]}} & frame_current[p]);
        write_word = write_word | ({128{bank_pick[k][p]}} & store_word[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_write[k]   <= 1'b0;
        bank_ce[k]      <= 1'b0;
        bank_we[k]      <= 1'b0;
        bank_pointer[k] <= '0;
      end else begin
        bank_write[k] <= |bank_grant[k];
        bank_ce[k]    <= bank_write[k] || bank_egress[k];
        bank_we[k]    <= bank_write[k];
        if (|bank_grant[k]) begin
          bank_pointer[k] <= after(index_of(bank_grant[k]));
        end
        if (bank_write[k]) begin
          bank_addr[k]  <= write_cell;
          bank_wdata[k] <= write_word;
        end else if (bank_egress[k]) begin
          bank_addr[k] <= egress_read_cell;
        end
      end
      bank_pick[k] <= bank_grant[k];
    end

    rxc_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_we[k]),
      .addr  (bank_addr[k]),
      .wdata (bank_wdata[k]),
      .rdata (bank_rdata[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_read_q  <= 1'b0;
      egress_read_q2 <= 1'b0;
    end else begin
      egress_read_q  <= egress_read_grant;
      egress_bank_q  <= egress_read_bank;
      egress_read_q2 <= egress_read_q;
      egress_bank_q2 <= egress_bank_q;
    end
  end

  assign egress_data_valid = egress_read_q2;
  assign egress_data       = bank_rdata[egress_bank_q2];

  // PENDING RECORDS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_q_valid      <= 1'b0;
      decision_q_valid <= '0;
    end else begin
      key_q_valid      <= key_taken_valid;
      key_q            <= key_taken;
      decision_q_valid <= decision_valid;
      decision_q       <= decision;
    end
  end

  logic [RECORDS-1:0] clear_record;
  assign clear_record = test_valid ? test_record : '0;

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    localparam int RPORT = (r < 8) ? 0 : (r - 8) / 4 + 1;
    localparam int RTAG  = (r < 8) ? r : (r - 8) % 4;

    logic       key_hit;
    logic [2:0] decision_hit;
    logic       start_hit;
    logic       finish_hit;
    logic       end_hit;

    always_comb begin
      key_hit = key_q_valid && (record_of(key_q.port, key_q.tag) == 5'(r));
      for (int j = 0; j < 3; j++) begin
        decision_hit[j] = decision_q_valid[j] && (record_of(decision_q[j].port, decision_q[j].tag) == 5'(r));
      end
      start_hit  = start_valid[RPORT] && (in_word[RPORT].tag == TAG_BITS'(RTAG));
      finish_hit = finish_valid[RPORT] && (close_tag[RPORT] == TAG_BITS'(RTAG));
      end_hit    = end_write[RPORT] && (end_tag[RPORT] == TAG_BITS'(RTAG));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rec_started[r] <= 1'b0;
        rec_key[r]     <= 1'b0;
        rec_decided[r] <= 1'b0;
        rec_ended[r]   <= 1'b0;
      end else if (clear_record[r]) begin
        rec_started[r] <= 1'b0;
        rec_key[r]     <= 1'b0;
        rec_decided[r] <= 1'b0;
        rec_ended[r]   <= 1'b0;
      end else begin
        if (start_hit)     rec_started[r] <= 1'b1;
        if (key_hit)       rec_key[r]     <= 1'b1;
        if (|decision_hit) rec_decided[r] <= 1'b1;
        if (finish_hit)    rec_ended[r]   <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (key_hit) begin
        rec_arrival[r] <= '{timestamp:   key_q.timestamp,
                            ts_valid:    key_q.ts_valid,
                            vlan_tagged: key_q.vlan_tagged,
                            pcp:         key_q.pcp};
      end
      for (int j = 0; j < 3; j++) begin
        if (decision_hit[j]) begin
          rec_verdict[r] <= '{prefilter:     decision_q[j].prefilter,
                              hit:           decision_q[j].hit,
                              rule:          decision_q[j].rule,
                              drop:          decision_q[j].action.drop,
                              ring:          decision_q[j].action.queue,
                              prio_override: decision_q[j].action.prio_override,
                              prio:          decision_q[j].action.prio,
                              flow_tag:      decision_q[j].action.flow_tag};
        end
      end
      if (end_hit) begin
        rec_end[r] <= end_value[RPORT];
      end
    end

    a_decision_after_key: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      decision_hit == 3'd0 || rec_key[r] || key_hit);
    a_one_decision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      (decision_hit & (decision_hit - 3'd1)) == 3'd0);
    a_clear_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      !clear_record[r] || !(start_hit || key_hit || decision_hit != 3'd0 || finish_hit || end_hit));
  end

  // HEAD RECORD OF EACH PORT

  logic [PORTS-1:0]   head_active;
  logic [PORTS-1:0]   head_key;
  logic [PORTS-1:0]   head_decided;
  logic [PORTS-1:0]   head_ended;
  logic [RECORDS-1:0] head_record [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_head
    localparam int BASE  = (p == 0) ? 0 : 4 * p + 4;
    localparam int COUNT = (p == 0) ? 8 : 4;
    localparam int WIDTH = (p == 0) ? 3 : 2;

    logic [COUNT-1:0] active;
    logic [WIDTH-1:0] index;

    always_comb begin
      active         = rec_started[BASE +: COUNT] | rec_key[BASE +: COUNT] | rec_decided[BASE +: COUNT];
      index          = next_tag[p][WIDTH-1:0];
      port_active[p] = |active;
      head_active[p] = active[index];
      head_key[p]    = rec_key[BASE + int'(index)];
      head_decided[p] = rec_decided[BASE + int'(index)];
      head_ended[p]  = rec_ended[BASE + int'(index)];
      head_record[p] = RECORDS'(1) << (BASE + int'(index));
    end
  end

  // PORT FLUSH

  for (genvar p = 0; p < PORTS; p++) begin : g_flush
    assign flush_done[p] = (flush_state[p] == FLUSH_ACTIVE) && !port_active[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flush_state[p]   <= FLUSH_IDLE;
        flush_seen[p]    <= 1'b0;
        next_tag[p]      <= '0;
        records_empty[p] <= 1'b0;
      end else begin
        flush_seen[p] <= port_flush[p];
        case (flush_state[p])
          FLUSH_IDLE:   if (port_flush[p] && !flush_seen[p]) flush_state[p] <= FLUSH_WAIT;
          FLUSH_WAIT:   if (port_quiet[p]) flush_state[p] <= FLUSH_ACTIVE;
          FLUSH_ACTIVE: if (!port_active[p]) flush_state[p] <= FLUSH_IDLE;
          default:      flush_state[p] <= FLUSH_IDLE;
        endcase

        // the ingress numbers its frames from tag 0 again once linked
        if (flush_done[p]) begin
          next_tag[p] <= '0;
        end else if (test_valid && test_port_onehot[p]) begin
          next_tag[p] <= (p == 0) ? next_tag[p] + 3'd1 : {1'b0, next_tag[p][1:0] + 2'd1};
        end

        records_empty[p] <= (flush_state[p] == FLUSH_IDLE) && !port_active[p];
      end
    end
  end

  // COMPLETION

  // select: the head record of each port, one port in round robin
  logic [PORTS-1:0]   head_ready;
  logic [PORTS-1:0]   head_abort;
  logic [PORTS-1:0]   select_grant;
  logic [RECORDS-1:0] select_record_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (flush_state[p] == FLUSH_ACTIVE) begin
        head_ready[p] = head_active[p] && (!head_key[p] || head_decided[p]);
        head_abort[p] = !head_key[p] || !head_ended[p];
      end else begin
        head_ready[p] = head_ended[p] && head_key[p] && head_decided[p];
        head_abort[p] = 1'b0;
      end
    end
    select_grant       = completion_busy ? '0 : pick_round_robin(head_ready, completion_pointer);
    select_record_next = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (select_grant[p]) select_record_next = select_record_next | head_record[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_busy    <= 1'b0;
      completion_pointer <= '0;
      select_valid       <= 1'b0;
    end else begin
      select_valid <= |select_grant;
      if (|select_grant) begin
        completion_busy    <= 1'b1;
        completion_pointer <= after(index_of(select_grant));
      end else if (test_valid) begin
        completion_busy <= 1'b0;
      end
    end
    select_port        <= index_of(select_grant);
    select_port_onehot <= select_grant;
    select_record      <= select_record_next;
    select_abort       <= |(select_grant & head_abort);
  end

  // fetch the selected record and make the tests that need no queue state
  arrival_t   fetch_arrival;
  verdict_t   fetch_verdict;
  frame_end_t fetch_end;
  logic       fetch_started;
  logic       fetch_ended;
  logic [7:0] port_head;
  logic [7:0] port_tail;
  logic [8:0] port_cells;
  logic       enabled;
  cause_t     early_cause;
  logic [2:0] frame_prio;

  always_comb begin
    fetch_arrival = '0;
    fetch_verdict = '0;
    fetch_end     = '0;
    fetch_started = 1'b0;
    fetch_ended   = 1'b0;
    for (int r = 0; r < RECORDS; r++) begin
      if (select_record[r]) begin
        fetch_arrival = fetch_arrival | rec_arrival[r];
        fetch_verdict = fetch_verdict | rec_verdict[r];
        fetch_end     = fetch_end | rec_end[r];
        fetch_started = fetch_started | rec_started[r];
        fetch_ended   = fetch_ended | rec_ended[r];
      end
    end
    port_head  = '0;
    port_tail  = '0;
    port_cells = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (select_port_onehot[p]) begin
        port_head  = port_head | frame_head[p];
        port_tail  = port_tail | frame_current[p];
        port_cells = port_cells | (in_frame[p] ? frame_cells[p] : 9'd0);
      end
    end
    enabled = |(port_enable & select_port_onehot);

    if (!enabled)                                          early_cause = CAUSE_DISABLED;
    else if (fetch_end.code_error)                         early_cause = CAUSE_CODE;
    else if (fetch_end.fcs_error)                          early_cause = CAUSE_FCS;
    else if (fetch_end.grade == 3'd0)                      early_cause = CAUSE_RUNT;
    else if (fetch_end.grade == 3'd7 || fetch_end.jabber)  early_cause = CAUSE_OVERSIZE;
    else if (fetch_end.nocell)                             early_cause = CAUSE_NOCELL;
    else if (fetch_verdict.prefilter)                      early_cause = CAUSE_PREFILTER;
    else if (fetch_verdict.drop)                           early_cause = CAUSE_RULE;
    else                                                   early_cause = CAUSE_ENQUEUED;

    if (fetch_verdict.prio_override)    frame_prio = fetch_verdict.prio;
    else if (fetch_arrival.vlan_tagged) frame_prio = fetch_arrival.pcp;
    else                                frame_prio = default_prio;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= select_valid;
    end
    test_port        <= select_port;
    test_port_onehot <= select_port_onehot;
    test_record      <= select_record;
    test_abort       <= select_abort;
    test_in_progress <= select_abort && fetch_started && !fetch_ended;
    test_cause       <= early_cause;
    test_prio        <= frame_prio;
    test_queue       <= fetch_verdict.ring;
    test_ring_full   <= ring_full[fetch_verdict.ring];
    test_queue_cells <= queue_cells[fetch_verdict.ring];
    test_allot       <= queue_allot[fetch_verdict.ring];
    test_thresh      <= queue_thresh[fetch_verdict.ring];
    test_timestamp   <= fetch_arrival.timestamp;
    test_ts_valid    <= fetch_arrival.ts_valid;
    test_hit         <= fetch_verdict.hit;
    test_rule        <= fetch_verdict.hit ? fetch_verdict.rule : 9'd0;
    test_flow_tag    <= fetch_verdict.flow_tag;
    test_length      <= fetch_end.length;
    test_grade       <= fetch_end.grade;

    // an aborted frame without an end holds the cells of its port's write state
    if (select_abort && fetch_started && !fetch_ended) begin
      test_head  <= port_head;
      test_tail  <= port_tail;
      test_cells <= port_cells;
    end else if (!fetch_ended) begin
      test_head  <= '0;
      test_tail  <= '0;
      test_cells <= '0;
    end else begin
      test_head  <= fetch_end.head;
      test_tail  <= fetch_end.tail;
      test_cells <= fetch_end.cells;
    end
  end

  // queue tests and outcome
  cause_t cause;
  logic   enqueue;

  always_comb begin
    if (test_cause != CAUSE_ENQUEUED)                                            cause = test_cause;
    else if (test_ring_full)                                                     cause = CAUSE_RING_FULL;
    else if ({1'b0, test_queue_cells} + {1'b0, test_cells} > {1'b0, test_allot}) cause = CAUSE_ALLOT;
    else if (test_prio < 3'd4 && (test_allot - test_queue_cells) < test_thresh)  cause = CAUSE_THRESHOLD;
    else                                                                         cause = CAUSE_ENQUEUED;
    enqueue = test_valid && !test_abort && (cause == CAUSE_ENQUEUED);
  end

  // the ring SRAM input registers take the descriptor straight from the test stage
  assign push_valid      = enqueue;
  assign push_queue      = test_queue;
  assign push_descriptor = '{spare:     '0,
                             flow_tag:  test_flow_tag,
                             prio:      test_prio,
                             rule:      test_rule,
                             hit:       test_hit,
                             grade:     test_grade,
                             port:      test_port,
                             ts_valid:  test_ts_valid,
                             timestamp: test_timestamp,
                             length:    test_length,
                             head:      test_head};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
      abort_valid      <= 1'b0;
      credit_return    <= '0;
      drop_free_valid  <= 1'b0;
    end else begin
      completion_valid <= test_valid && !test_abort;
      abort_valid      <= test_valid && test_abort;
      credit_return    <= test_valid ? test_port_onehot : '0;
      drop_free_valid  <= test_valid && !enqueue && (test_cells != 9'd0);
    end
    completion      <= '{port:   test_port,
                         queue:  test_queue,
                         cause:  cause,
                         length: test_length};
    abort_port      <= test_port;
    drop_free_head  <= test_head;
    drop_free_tail  <= test_tail;
    drop_free_cells <= test_cells;
  end

  assign abort_in_progress = (test_valid && test_in_progress) ? test_port_onehot : '0;

  // Queue cells, from enqueue to the last beat. The enqueue is counted a cycle late, which the
  // next completion cannot see, because its tests come two cycles after this one ends.
  logic       count_valid;
  logic [2:0] count_queue;
  logic [8:0] count_cells;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= enqueue;
    end
    count_queue <= test_queue;
    count_cells <= test_cells;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (!rst_n) begin
        queue_cells[q] <= '0;
      end else begin
        queue_cells[q] <= queue_cells[q]
                          + ((count_valid && count_queue == 3'(q)) ? count_cells : 9'd0)
                          - ((release_valid && release_ready && release_queue == 3'(q)) ? release_cells : 9'd0);
      end
    end
  end

  // PAUSE

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n || !ready_q)          pause_req[p] <= 1'b0;
      else if (free_count < xoff[p])   pause_req[p] <= 1'b1;
      else if (free_count > xon[p])    pause_req[p] <= 1'b0;
    end
  end

endmodule
