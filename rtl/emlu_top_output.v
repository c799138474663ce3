// Result bus register

`include "emlu_defs.vh"

module emlu_top_output (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   scan_en,

  input  wire                   finished_valid,
  input  wire [`EMLU_VEC_W-1:0] finished_vector,

  output wire                   result_valid,
  output wire [`EMLU_VEC_W-1:0] result_vector
);

  reg                   result_valid_q;
  reg [`EMLU_VEC_W-1:0] result_vector_q;
  wire                  vector_clk;

  always @(posedge clk) begin
    if (reset)
      result_valid_q <= 1'b0;
    else
      result_valid_q <= finished_valid;
  end

  emlu_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (finished_valid),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always @(posedge vector_clk) begin
    result_vector_q <= finished_vector;
  end

  assign result_valid = result_valid_q;
  assign result_vector = result_vector_q;

endmodule
