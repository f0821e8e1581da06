// Asynchronous FIFO with Gray pointers that only the link handshake clears.
module rxc_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDR_BITS + 1;
  localparam logic [POINTER_BITS-1:0] FULL_DIFFERENCE = POINTER_BITS'(3) << (POINTER_BITS - 2);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] wr_binary;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_binary;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] wr_gray_at_rd;
  logic [POINTER_BITS-1:0] rd_gray_at_wr;
  logic [POINTER_BITS-1:0] wr_binary_next;
  logic [POINTER_BITS-1:0] rd_binary_next;
  logic                    wr_accept;
  logic                    rd_accept;

  // POINTER SYNCHRONIZERS
  rxc_sync #(.WIDTH(POINTER_BITS)) u_wr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  rxc_sync #(.WIDTH(POINTER_BITS)) u_rd_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  // WRITE SIDE
  assign wr_full = (wr_gray ^ rd_gray_at_wr) == FULL_DIFFERENCE;
  assign wr_accept = wr_en && !wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  // No domain reset on the pointers: a reset could move a Gray pointer by
  // more than one step while the other side samples it.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_binary <= wr_binary_next;
      wr_gray <= to_gray(wr_binary_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // READ SIDE
  assign rd_empty = rd_gray == wr_gray_at_rd;
  assign rd_accept = rd_en && !rd_empty;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data = storage[rd_binary[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_accept) begin
      rd_binary <= rd_binary_next;
      rd_gray <= to_gray(rd_binary_next);
    end
  end

endmodule
