// Clock root multiplexer, scan clock in scan mode.
module rxc_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic func_select;

  // The kit has no multiplexer cell. An AO22 with its own select inverter is
  // instantiated so that the root stays one known pin (u_cell/Y) for the
  // constraints and the tree builder, and synthesis cannot fold the clock
  // into other logic. scan_mode is static, so no glitch-free switch is needed.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk)
  );

endmodule
