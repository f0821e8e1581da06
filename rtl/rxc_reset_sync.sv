// Reset synchronizer of one clock domain.
module rxc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] sample;
  logic       rst_n_q;

  always_ff @(posedge clk) begin
    sample <= {sample[0], rst_n_in};
    rst_n_q <= sample[1];
  end

  // Force the release after the last flop, so that whatever the chains shift
  // through these three flops never resets the domain in scan mode.
  assign rst_n = rst_n_q | scan_mode;

endmodule
