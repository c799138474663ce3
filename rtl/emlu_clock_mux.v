// Core clock select: scan_clk in test, clk otherwise

module emlu_clock_mux (
  input  wire clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk_out
);

  wire functional_mode;

  // The kit has no 2:1 mux cell, so the select is an AO22 with an inverted
  // mode input. Its output pin is where the constraints define both clocks.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
