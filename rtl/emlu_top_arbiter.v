// Re-entry arbiter and slot register.
// Each cycle the grant for the next slot is decided from registers: a pass
// flagged by the south register of the return path always wins, then a write
// op that the scoreboard lets go, then the first pass of the lookup at the
// FIFO head while no write waits. A granted write or first pass is popped into
// new_q at the grant edge, so the 1,088-bit select into the slot register is
// two-way and comes straight from the one-hot grant registers.

`include "emlu_defs.vh"

module emlu_top_arbiter (
  input  wire                    clk,
  input  wire                    reset,
  input  wire                    scan_en,

  input  wire                    south_return,
  input  wire [1:0]              landing_pass,
  input  wire [1:0]              landing_passes,
  input  wire [`EMLU_VEC_W-1:0]  landing_vector,

  input  wire                    head_valid,
  input  wire [`EMLU_KEY_W-1:0]  head_key,
  input  wire [`EMLU_META_W-1:0] head_meta,
  output wire                    head_pop,

  input  wire                    op_valid,
  input  wire [2:0]              op_table,
  input  wire [2:0]              op_target,
  input  wire [7:0]              op_index,
  input  wire [127:0]            op_data,
  output wire                    op_take,

  input  wire                    write_ok,
  input  wire [1:0]              passes,
  output wire                    grant_first,
  output wire                    grant_return,
  output wire                    grant_write,

  output wire                    slot_valid,
  output wire                    slot_write,
  output wire [1:0]              slot_pass,
  output wire [1:0]              slot_passes,
  output wire [2:0]              slot_table,
  output wire [2:0]              slot_target,
  output wire [7:0]              slot_index,
  output wire [`EMLU_VEC_W-1:0]  slot_vector
);

  localparam NEW_W = `EMLU_KEY_W + `EMLU_META_W;

  // Grant for the next slot
  wire first_ok = head_valid & ~head_meta[`EMLU_META_W-1] & ~op_valid;

  assign grant_return = south_return;
  assign grant_write = ~south_return & write_ok;
  assign grant_first = ~south_return & first_ok;

  wire grant_new = grant_write | grant_first;

  reg grant_return_q;
  reg grant_new_q;

  always @(posedge clk) begin
    if (reset) begin
      grant_return_q <= 1'b0;
      grant_new_q <= 1'b0;
    end else begin
      grant_return_q <= grant_return;
      grant_new_q <= grant_new;
    end
  end

  assign head_pop = grant_first;
  assign op_take = grant_write;

  // New slot: write op or first pass
  reg              new_write_q;
  reg [1:0]        new_passes_q;
  reg [2:0]        new_table_q;
  reg [2:0]        new_target_q;
  reg [7:0]        new_index_q;
  reg [NEW_W-1:0]  new_vector_q;
  wire             new_clk;
  wire [NEW_W-1:0] head_packet = {head_meta, head_key};

  emlu_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (grant_new),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  // A waiting op blocks first passes, so op_valid alone tells which source
  // a new grant took.
  always @(posedge new_clk) begin
    new_write_q <= op_valid;
    new_passes_q <= passes;
    new_table_q <= op_table;
    new_target_q <= op_target;
    new_index_q <= op_index;
    new_vector_q[NEW_W-1:128] <= head_packet[NEW_W-1:128];
    new_vector_q[127:0] <= op_valid ? op_data : head_packet[127:0];
  end

  // Slot register on u_stage0
  reg                   arb_valid_q;
  reg                   arb_write_q;
  reg [1:0]             arb_pass_q;
  reg [1:0]             arb_passes_q;
  reg [2:0]             arb_table_q;
  reg [2:0]             arb_target_q;
  reg [7:0]             arb_index_q;
  reg [`EMLU_VEC_W-1:0] arb_vector_q;
  wire                  arb_clk;

  always @(posedge clk) begin
    if (reset)
      arb_valid_q <= 1'b0;
    else
      arb_valid_q <= grant_return_q | grant_new_q;
  end

  emlu_clock_gate u_arb_gate (
    .clk         (clk),
    .enable      (grant_return_q | grant_new_q),
    .test_enable (scan_en),
    .gated_clk   (arb_clk)
  );

  always @(posedge arb_clk) begin
    arb_write_q <= grant_new_q & new_write_q;
    arb_pass_q <= landing_pass & {2{grant_return_q}};
    arb_passes_q <= (landing_passes & {2{grant_return_q}}) | (new_passes_q & {2{grant_new_q}});
    arb_table_q <= new_table_q;
    arb_target_q <= new_target_q;
    arb_index_q <= new_index_q;
    arb_vector_q[`EMLU_VEC_W-1:NEW_W] <= landing_vector[`EMLU_VEC_W-1:NEW_W] & {(`EMLU_VEC_W-NEW_W){grant_return_q}};
    arb_vector_q[NEW_W-1:0] <= (landing_vector[NEW_W-1:0] & {NEW_W{grant_return_q}}) | (new_vector_q & {NEW_W{grant_new_q}});
  end

  assign slot_valid = arb_valid_q;
  assign slot_write = arb_write_q;
  assign slot_pass = arb_pass_q;
  assign slot_passes = arb_passes_q;
  assign slot_table = arb_table_q;
  assign slot_target = arb_target_q;
  assign slot_index = arb_index_q;
  assign slot_vector = arb_vector_q;

endmodule
