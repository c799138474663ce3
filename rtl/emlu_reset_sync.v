// Reset synchronizer: asynchronous assert, release on clk

module emlu_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst
);

  wire first_qn;

  // The kit flop has only a QN output. The first flop is set in reset and the
  // second is cleared, so the second one's QN is an active-high reset.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .SETN   (1'b1),
    .RESETN (rst_n),
    .QN     (rst)
  );

endmodule
