// Scan shift through the chains of the stage partition, its clk pin carrying the shift clock

`timescale 1ns/1ps

module scan_shift_stage_tb;

  wire shift_clk;
  wire [7:0] scan_in;
  wire [7:0] scan_out;

  scan_shift_checker u_checker (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  emlu_stage dut (
    .clk        (shift_clk),
    .rst        (1'b0),
    .stage_id   (3'd0),
    .in_valid   (1'b0),
    .in_write   (1'b0),
    .in_pass    (2'd0),
    .in_passes  (2'd0),
    .in_table   (3'd0),
    .in_target  (3'd0),
    .in_index   (8'd0),
    .in_vector  ('0),
    .out_valid  (),
    .out_write  (),
    .out_pass   (),
    .out_passes (),
    .out_table  (),
    .out_target (),
    .out_index  (),
    .out_vector (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
