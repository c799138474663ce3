// Bandicoot-EMLU unit top.
// Packets from the parser pass the pin register and the skid FIFO.
// Configuration packets become write ops in the decoder, and the arbiter
// issues one slot per cycle into u_stage0: a returning pass, a write op that
// the scoreboard lets go, or a first pass. Slots run down the eight stages and
// come back over the return path, and finished packets leave through the
// output register.

`include "emlu_defs.vh"

module emlu_top (
  input  wire                    clk,
  input  wire                    rst_n,

  input  wire                    parser_valid,
  output wire                    parser_ready,
  input  wire [`EMLU_KEY_W-1:0]  parser_key,
  input  wire [`EMLU_META_W-1:0] parser_meta,

  output wire                    result_valid,
  output wire [`EMLU_VEC_W-1:0]  result_vector,

  input  wire                    scan_clk,
  input  wire                    scan_mode,
  input  wire                    scan_en,
  input  wire [7:0]              scan_in,
  output wire [7:0]              scan_out
);

  // Clock and reset
  wire core_clk;
  wire reset_sync;

  emlu_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  emlu_reset_sync u_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .rst   (reset_sync)
  );

  // Assertion synchronizer
  // The synchronizer's output rises asynchronously, so it feeds one flop only,
  // and the second flop is the clean reset that everything else is taken
  // from. Loads that sampled the raw output could see the assertion in
  // different cycles or go metastable.
  reg reset_assert_q;
  reg reset_clean_q;

  always @(posedge core_clk) begin
    reset_assert_q <= reset_sync;
    reset_clean_q <= reset_assert_q;
  end

  // The front (pin register, FIFO and decoder) enters and leaves reset one
  // cycle after the rest of the top. The parser_ready register is held low
  // from one cycle before the front until one cycle after it, so no packet
  // crosses the link at an edge where the front is being reset.
  reg reset_core_q;
  reg reset_front_q;
  reg reset_ready_q;

  always @(posedge core_clk) begin
    reset_core_q <= reset_clean_q;
    reset_front_q <= reset_core_q;
    reset_ready_q <= reset_front_q;
  end

  wire ready_reset = reset_core_q | reset_ready_q;

  // Partition resets, one register beside each rst pin
  reg stage0_reset_q;
  reg stage1_reset_q;
  reg stage2_reset_q;
  reg stage3_reset_q;
  reg stage4_reset_q;
  reg stage5_reset_q;
  reg stage6_reset_q;
  reg stage7_reset_q;

  always @(posedge core_clk) begin
    stage0_reset_q <= reset_clean_q;
    stage1_reset_q <= reset_clean_q;
    stage2_reset_q <= reset_clean_q;
    stage3_reset_q <= reset_clean_q;
    stage4_reset_q <= reset_clean_q;
    stage5_reset_q <= reset_clean_q;
    stage6_reset_q <= reset_clean_q;
    stage7_reset_q <= reset_clean_q;
  end

  // Parser link and FIFO
  wire                    head_valid;
  wire [`EMLU_KEY_W-1:0]  head_key;
  wire [`EMLU_META_W-1:0] head_meta;
  wire                    first_pop;
  wire                    config_pop;

  emlu_top_input u_input (
    .clk          (core_clk),
    .reset        (reset_front_q),
    .reset_ready  (ready_reset),
    .scan_en      (scan_en),
    .parser_valid (parser_valid),
    .parser_ready (parser_ready),
    .parser_key   (parser_key),
    .parser_meta  (parser_meta),
    .head_pop     (first_pop | config_pop),
    .head_valid   (head_valid),
    .head_key     (head_key),
    .head_meta    (head_meta)
  );

  // Configuration decoder
  wire         op_valid;
  wire [2:0]   op_table;
  wire [2:0]   op_target;
  wire [7:0]   op_index;
  wire [127:0] op_data;
  wire         op_take;

  emlu_top_decoder u_decoder (
    .clk         (core_clk),
    .reset       (reset_front_q),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_config (head_meta[`EMLU_META_W-1]),
    .head_key    (head_key),
    .head_pop    (config_pop),
    .op_take     (op_take),
    .op_valid    (op_valid),
    .op_table    (op_table),
    .op_target   (op_target),
    .op_index    (op_index),
    .op_data     (op_data)
  );

  // Return path outputs
  wire                   south_return;
  wire                   south_finished;
  wire [1:0]             south_pass;
  wire                   landing_finished;
  wire [1:0]             landing_pass;
  wire [1:0]             landing_passes;
  wire [`EMLU_VEC_W-1:0] landing_vector;

  // Scoreboard
  wire       write_ok;
  wire [1:0] passes;
  wire       grant_first;
  wire       grant_return;
  wire       grant_write;

  emlu_top_scoreboard u_scoreboard (
    .clk              (core_clk),
    .reset            (reset_core_q),
    .op_valid         (op_valid),
    .op_table         (op_table),
    .op_target        (op_target),
    .op_word          (op_data[2:0]),
    .write_ok         (write_ok),
    .grant_first      (grant_first),
    .grant_return     (grant_return),
    .grant_write      (grant_write),
    .return_pass      (south_pass),
    .finished_landing (south_finished),
    .passes           (passes)
  );

  // Stage chain: chain<n> feeds u_stage<n>, chain8 leaves u_stage7
  wire                   chain0_valid;
  wire                   chain0_write;
  wire [1:0]             chain0_pass;
  wire [1:0]             chain0_passes;
  wire [2:0]             chain0_table;
  wire [2:0]             chain0_target;
  wire [7:0]             chain0_index;
  wire [`EMLU_VEC_W-1:0] chain0_vector;

  wire                   chain1_valid;
  wire                   chain1_write;
  wire [1:0]             chain1_pass;
  wire [1:0]             chain1_passes;
  wire [2:0]             chain1_table;
  wire [2:0]             chain1_target;
  wire [7:0]             chain1_index;
  wire [`EMLU_VEC_W-1:0] chain1_vector;
  wire [7:0]             chain1_scan;

  wire                   chain2_valid;
  wire                   chain2_write;
  wire [1:0]             chain2_pass;
  wire [1:0]             chain2_passes;
  wire [2:0]             chain2_table;
  wire [2:0]             chain2_target;
  wire [7:0]             chain2_index;
  wire [`EMLU_VEC_W-1:0] chain2_vector;
  wire [7:0]             chain2_scan;

  wire                   chain3_valid;
  wire                   chain3_write;
  wire [1:0]             chain3_pass;
  wire [1:0]             chain3_passes;
  wire [2:0]             chain3_table;
  wire [2:0]             chain3_target;
  wire [7:0]             chain3_index;
  wire [`EMLU_VEC_W-1:0] chain3_vector;
  wire [7:0]             chain3_scan;

  wire                   chain4_valid;
  wire                   chain4_write;
  wire [1:0]             chain4_pass;
  wire [1:0]             chain4_passes;
  wire [2:0]             chain4_table;
  wire [2:0]             chain4_target;
  wire [7:0]             chain4_index;
  wire [`EMLU_VEC_W-1:0] chain4_vector;
  wire [7:0]             chain4_scan;

  wire                   chain5_valid;
  wire                   chain5_write;
  wire [1:0]             chain5_pass;
  wire [1:0]             chain5_passes;
  wire [2:0]             chain5_table;
  wire [2:0]             chain5_target;
  wire [7:0]             chain5_index;
  wire [`EMLU_VEC_W-1:0] chain5_vector;
  wire [7:0]             chain5_scan;

  wire                   chain6_valid;
  wire                   chain6_write;
  wire [1:0]             chain6_pass;
  wire [1:0]             chain6_passes;
  wire [2:0]             chain6_table;
  wire [2:0]             chain6_target;
  wire [7:0]             chain6_index;
  wire [`EMLU_VEC_W-1:0] chain6_vector;
  wire [7:0]             chain6_scan;

  wire                   chain7_valid;
  wire                   chain7_write;
  wire [1:0]             chain7_pass;
  wire [1:0]             chain7_passes;
  wire [2:0]             chain7_table;
  wire [2:0]             chain7_target;
  wire [7:0]             chain7_index;
  wire [`EMLU_VEC_W-1:0] chain7_vector;
  wire [7:0]             chain7_scan;
  wire [7:0]             chain8_scan;

  wire                   chain8_valid;
  wire                   chain8_write;
  wire [1:0]             chain8_pass;
  wire [1:0]             chain8_passes;
  wire [`EMLU_VEC_W-1:0] chain8_vector;

  // Arbiter and slot register
  emlu_top_arbiter u_arbiter (
    .clk            (core_clk),
    .reset          (reset_core_q),
    .scan_en        (scan_en),
    .south_return   (south_return),
    .landing_pass   (landing_pass),
    .landing_passes (landing_passes),
    .landing_vector (landing_vector),
    .head_valid     (head_valid),
    .head_key       (head_key),
    .head_meta      (head_meta),
    .head_pop       (first_pop),
    .op_valid       (op_valid),
    .op_table       (op_table),
    .op_target      (op_target),
    .op_index       (op_index),
    .op_data        (op_data),
    .op_take        (op_take),
    .write_ok       (write_ok),
    .passes         (passes),
    .grant_first    (grant_first),
    .grant_return   (grant_return),
    .grant_write    (grant_write),
    .slot_valid     (chain0_valid),
    .slot_write     (chain0_write),
    .slot_pass      (chain0_pass),
    .slot_passes    (chain0_passes),
    .slot_table     (chain0_table),
    .slot_target    (chain0_target),
    .slot_index     (chain0_index),
    .slot_vector    (chain0_vector)
  );

  // Stage partitions, north to south

  emlu_stage u_stage0 (
    .clk        (core_clk),
    .rst        (stage0_reset_q),
    .stage_id   (3'd0),
    .in_valid   (chain0_valid),
    .in_write   (chain0_write),
    .in_pass    (chain0_pass),
    .in_passes  (chain0_passes),
    .in_table   (chain0_table),
    .in_target  (chain0_target),
    .in_index   (chain0_index),
    .in_vector  (chain0_vector),
    .out_valid  (chain1_valid),
    .out_write  (chain1_write),
    .out_pass   (chain1_pass),
    .out_passes (chain1_passes),
    .out_table  (chain1_table),
    .out_target (chain1_target),
    .out_index  (chain1_index),
    .out_vector (chain1_vector),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (chain1_scan)
  );

  emlu_stage u_stage1 (
    .clk        (core_clk),
    .rst        (stage1_reset_q),
    .stage_id   (3'd1),
    .in_valid   (chain1_valid),
    .in_write   (chain1_write),
    .in_pass    (chain1_pass),
    .in_passes  (chain1_passes),
    .in_table   (chain1_table),
    .in_target  (chain1_target),
    .in_index   (chain1_index),
    .in_vector  (chain1_vector),
    .out_valid  (chain2_valid),
    .out_write  (chain2_write),
    .out_pass   (chain2_pass),
    .out_passes (chain2_passes),
    .out_table  (chain2_table),
    .out_target (chain2_target),
    .out_index  (chain2_index),
    .out_vector (chain2_vector),
    .scan_en    (scan_en),
    .scan_in    (chain1_scan),
    .scan_out   (chain2_scan)
  );

  emlu_stage u_stage2 (
    .clk        (core_clk),
    .rst        (stage2_reset_q),
    .stage_id   (3'd2),
    .in_valid   (chain2_valid),
    .in_write   (chain2_write),
    .in_pass    (chain2_pass),
    .in_passes  (chain2_passes),
    .in_table   (chain2_table),
    .in_target  (chain2_target),
    .in_index   (chain2_index),
    .in_vector  (chain2_vector),
    .out_valid  (chain3_valid),
    .out_write  (chain3_write),
    .out_pass   (chain3_pass),
    .out_passes (chain3_passes),
    .out_table  (chain3_table),
    .out_target (chain3_target),
    .out_index  (chain3_index),
    .out_vector (chain3_vector),
    .scan_en    (scan_en),
    .scan_in    (chain2_scan),
    .scan_out   (chain3_scan)
  );

  emlu_stage u_stage3 (
    .clk        (core_clk),
    .rst        (stage3_reset_q),
    .stage_id   (3'd3),
    .in_valid   (chain3_valid),
    .in_write   (chain3_write),
    .in_pass    (chain3_pass),
    .in_passes  (chain3_passes),
    .in_table   (chain3_table),
    .in_target  (chain3_target),
    .in_index   (chain3_index),
    .in_vector  (chain3_vector),
    .out_valid  (chain4_valid),
    .out_write  (chain4_write),
    .out_pass   (chain4_pass),
    .out_passes (chain4_passes),
    .out_table  (chain4_table),
    .out_target (chain4_target),
    .out_index  (chain4_index),
    .out_vector (chain4_vector),
    .scan_en    (scan_en),
    .scan_in    (chain3_scan),
    .scan_out   (chain4_scan)
  );

  emlu_stage u_stage4 (
    .clk        (core_clk),
    .rst        (stage4_reset_q),
    .stage_id   (3'd4),
    .in_valid   (chain4_valid),
    .in_write   (chain4_write),
    .in_pass    (chain4_pass),
    .in_passes  (chain4_passes),
    .in_table   (chain4_table),
    .in_target  (chain4_target),
    .in_index   (chain4_index),
    .in_vector  (chain4_vector),
    .out_valid  (chain5_valid),
    .out_write  (chain5_write),
    .out_pass   (chain5_pass),
    .out_passes (chain5_passes),
    .out_table  (chain5_table),
    .out_target (chain5_target),
    .out_index  (chain5_index),
    .out_vector (chain5_vector),
    .scan_en    (scan_en),
    .scan_in    (chain4_scan),
    .scan_out   (chain5_scan)
  );

  emlu_stage u_stage5 (
    .clk        (core_clk),
    .rst        (stage5_reset_q),
    .stage_id   (3'd5),
    .in_valid   (chain5_valid),
    .in_write   (chain5_write),
    .in_pass    (chain5_pass),
    .in_passes  (chain5_passes),
    .in_table   (chain5_table),
    .in_target  (chain5_target),
    .in_index   (chain5_index),
    .in_vector  (chain5_vector),
    .out_valid  (chain6_valid),
    .out_write  (chain6_write),
    .out_pass   (chain6_pass),
    .out_passes (chain6_passes),
    .out_table  (chain6_table),
    .out_target (chain6_target),
    .out_index  (chain6_index),
    .out_vector (chain6_vector),
    .scan_en    (scan_en),
    .scan_in    (chain5_scan),
    .scan_out   (chain6_scan)
  );

  emlu_stage u_stage6 (
    .clk        (core_clk),
    .rst        (stage6_reset_q),
    .stage_id   (3'd6),
    .in_valid   (chain6_valid),
    .in_write   (chain6_write),
    .in_pass    (chain6_pass),
    .in_passes  (chain6_passes),
    .in_table   (chain6_table),
    .in_target  (chain6_target),
    .in_index   (chain6_index),
    .in_vector  (chain6_vector),
    .out_valid  (chain7_valid),
    .out_write  (chain7_write),
    .out_pass   (chain7_pass),
    .out_passes (chain7_passes),
    .out_table  (chain7_table),
    .out_target (chain7_target),
    .out_index  (chain7_index),
    .out_vector (chain7_vector),
    .scan_en    (scan_en),
    .scan_in    (chain6_scan),
    .scan_out   (chain7_scan)
  );

  emlu_stage u_stage7 (
    .clk        (core_clk),
    .rst        (stage7_reset_q),
    .stage_id   (3'd7),
    .in_valid   (chain7_valid),
    .in_write   (chain7_write),
    .in_pass    (chain7_pass),
    .in_passes  (chain7_passes),
    .in_table   (chain7_table),
    .in_target  (chain7_target),
    .in_index   (chain7_index),
    .in_vector  (chain7_vector),
    .out_valid  (chain8_valid),
    .out_write  (chain8_write),
    .out_pass   (chain8_pass),
    .out_passes (chain8_passes),
    // Write-op fields end at the last stage
    /* verilator lint_off PINCONNECTEMPTY */
    .out_table  (),
    .out_target (),
    .out_index  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_vector (chain8_vector),
    .scan_en    (scan_en),
    .scan_in    (chain7_scan),
    .scan_out   (chain8_scan)
  );

  // The last flop of each chain holds vector data with no reset, so the scan
  // outputs are held low outside test to keep them known in functional mode.
  assign scan_out = chain8_scan & {8{scan_mode}};

  // Return path
  emlu_top_return u_return (
    .clk              (core_clk),
    .reset_south      (stage7_reset_q),
    .reset_north      (reset_core_q),
    .scan_en          (scan_en),
    .stage_valid      (chain8_valid),
    .stage_write      (chain8_write),
    .stage_pass       (chain8_pass),
    .stage_passes     (chain8_passes),
    .stage_vector     (chain8_vector),
    .south_return     (south_return),
    .south_finished   (south_finished),
    .south_pass       (south_pass),
    .landing_finished (landing_finished),
    .landing_pass     (landing_pass),
    .landing_passes   (landing_passes),
    .landing_vector   (landing_vector)
  );

  // Result bus
  emlu_top_output u_output (
    .clk             (core_clk),
    .reset           (reset_core_q),
    .scan_en         (scan_en),
    .finished_valid  (landing_finished),
    .finished_vector (landing_vector),
    .result_valid    (result_valid),
    .result_vector   (result_vector)
  );

endmodule
