// Descriptor rings: eight rings of 32 descriptors in one 256x128 SRAM.
module rxc_desc_rings
  import rxc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // completion side
  input  logic              push_valid,
  input  logic [2:0]        push_queue,
  input  descriptor_t       push_descriptor,
  output logic [QUEUES-1:0] ring_full,

  // egress side
  output logic [QUEUES-1:0] ring_nonempty,
  input  logic              pop_valid,
  input  logic [2:0]        pop_queue,
  output logic              pop_ready,
  output logic              descriptor_valid,
  output descriptor_t       descriptor
);

  // slot counts, with a wrap bit above the 5-bit slot
  logic [5:0]   write_count [QUEUES];
  logic [5:0]   read_count [QUEUES];

  logic         ring_ce;
  logic         ring_we;
  logic [7:0]   ring_addr;
  logic [127:0] ring_wdata;
  logic [127:0] ring_rdata;
  logic         read_q;
  logic         read_q2;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      ring_full[q]     = (write_count[q] - read_count[q]) == 6'd32;
      ring_nonempty[q] = (write_count[q] != read_count[q]);
    end
  end

  // a push always wins the SRAM, so the completion side never waits
  assign pop_ready = !push_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ce <= 1'b0;
      ring_we <= 1'b0;
      read_q  <= 1'b0;
      read_q2 <= 1'b0;
      for (int q = 0; q < QUEUES; q++) begin
        write_count[q] <= '0;
        read_count[q]  <= '0;
      end
    end else begin
      ring_ce <= push_valid || pop_valid;
      ring_we <= push_valid;
      read_q  <= pop_valid && pop_ready;
      read_q2 <= read_q;
      if (push_valid) begin
        ring_addr               <= {push_queue, write_count[push_queue][4:0]};
        ring_wdata              <= push_descriptor;
        write_count[push_queue] <= write_count[push_queue] + 6'd1;
      end else if (pop_valid) begin
        ring_addr             <= {pop_queue, read_count[pop_queue][4:0]};
        read_count[pop_queue] <= read_count[pop_queue] + 6'd1;
      end
    end
  end

  rxc_sram_256x128 u_ring_sram (
    .clk   (clk),
    .ce    (ring_ce),
    .we    (ring_we),
    .addr  (ring_addr),
    .wdata (ring_wdata),
    .rdata (ring_rdata)
  );

  assign descriptor_valid = read_q2;
  assign descriptor       = ring_rdata;

  // ASSERTIONS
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

  a_push_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !push_valid || !ring_full[push_queue]);
  a_pop_filled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !pop_valid || ring_nonempty[pop_queue]);

endmodule
