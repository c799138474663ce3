// Scan shift through the chains of emlu_top, in test mode on scan_clk

`timescale 1ns/1ps

module scan_shift_top_tb;

  wire shift_clk;
  wire [7:0] scan_in;
  wire [7:0] scan_out;

  scan_shift_checker u_checker (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  emlu_top dut (
    .clk           (1'b0),
    .rst_n         (1'b1),
    .parser_valid  (1'b0),
    .parser_ready  (),
    .parser_key    ('0),
    .parser_meta   ('0),
    .result_valid  (),
    .result_vector (),
    .scan_clk      (shift_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
