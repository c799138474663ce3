// Return path from u_stage7 to the north strip.
// The south register sits beside u_stage7 and the landing register in the
// north strip, so a pass lands two cycles after it leaves the last stage.
// Write ops end at the south register. A lookup is flagged there as returning
// or finished and gets its pass number raised by one. The south flags and
// pass number go ahead to the arbiter and the scoreboard, one cycle before the
// slot lands.

`include "emlu_defs.vh"

module emlu_top_return (
  input  wire                   clk,
  input  wire                   reset_south,
  input  wire                   reset_north,
  input  wire                   scan_en,

  input  wire                   stage_valid,
  input  wire                   stage_write,
  input  wire [1:0]             stage_pass,
  input  wire [1:0]             stage_passes,
  input  wire [`EMLU_VEC_W-1:0] stage_vector,

  output wire                   south_return,
  output wire                   south_finished,
  output wire [1:0]             south_pass,

  output wire                   landing_finished,
  output wire [1:0]             landing_pass,
  output wire [1:0]             landing_passes,
  output wire [`EMLU_VEC_W-1:0] landing_vector
);

  wire lookup = stage_valid & ~stage_write;
  wire last_pass = (stage_pass == stage_passes);

  // South register
  reg                   south_return_q;
  reg                   south_finished_q;
  reg [1:0]             south_pass_q;
  reg [1:0]             south_passes_q;
  reg [`EMLU_VEC_W-1:0] south_vector_q;
  wire                  south_clk;

  always @(posedge clk) begin
    if (reset_south) begin
      south_return_q <= 1'b0;
      south_finished_q <= 1'b0;
    end else begin
      south_return_q <= lookup & ~last_pass;
      south_finished_q <= lookup & last_pass;
    end
  end

  emlu_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  always @(posedge south_clk) begin
    south_pass_q <= stage_pass + 2'd1;
    south_passes_q <= stage_passes;
    south_vector_q <= stage_vector;
  end

  // Landing register
  reg                   landing_finished_q;
  reg [1:0]             landing_pass_q;
  reg [1:0]             landing_passes_q;
  reg [`EMLU_VEC_W-1:0] landing_vector_q;
  wire                  landing_clk;

  always @(posedge clk) begin
    if (reset_north)
      landing_finished_q <= 1'b0;
    else
      landing_finished_q <= south_finished_q;
  end

  emlu_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (south_return_q | south_finished_q),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always @(posedge landing_clk) begin
    landing_pass_q <= south_pass_q;
    landing_passes_q <= south_passes_q;
    landing_vector_q <= south_vector_q;
  end

  assign south_return = south_return_q;
  assign south_finished = south_finished_q;
  assign south_pass = south_pass_q;
  assign landing_finished = landing_finished_q;
  assign landing_pass = landing_pass_q;
  assign landing_passes = landing_passes_q;
  assign landing_vector = landing_vector_q;

endmodule
