// Configuration decoder.
// A configuration packet at the FIFO head is popped as soon as the op register
// is free and becomes one write op, or two for a move. The op register holds
// the op until the arbiter grants it. After the first half of a move it is
// reloaded with an all-zero word for the old place. Unknown opcodes are popped
// and dropped.

`include "emlu_defs.vh"

module emlu_top_decoder (
  input  wire                    clk,
  input  wire                    reset,
  input  wire                    scan_en,

  input  wire                    head_valid,
  input  wire                    head_config,
  // Only the operation fields of the key are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [`EMLU_KEY_W-1:0]  head_key,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire                    head_pop,

  input  wire                    op_take,
  output wire                    op_valid,
  output wire [2:0]              op_table,
  output wire [2:0]              op_target,
  output wire [7:0]              op_index,
  output wire [127:0]            op_data
);

  localparam OPCODE_ENTRY = 4'd1;
  localparam OPCODE_MOVE = 4'd2;
  localparam OPCODE_ACTION = 4'd3;
  localparam OPCODE_CONFIG = 4'd4;
  localparam TARGET_ACTION = 3'd4;
  localparam TARGET_CONFIG = 3'd5;

  reg         op_valid_q;
  reg         move_pending_q;
  reg [2:0]   op_table_q;
  reg [2:0]   op_target_q;
  reg [7:0]   op_index_q;
  reg [127:0] op_data_q;
  reg [1:0]   old_bank_q;
  reg [7:0]   old_index_q;

  // Packet fields
  wire [3:0] opcode = head_key[3:0];
  wire [2:0] table_number = head_key[6:4];
  wire [1:0] bank = head_key[9:8];
  wire [7:0] index = head_key[23:16];
  wire [1:0] old_bank = head_key[25:24];
  wire [7:0] old_index = head_key[39:32];
  wire       is_entry = (opcode == OPCODE_ENTRY);
  wire       is_move = (opcode == OPCODE_MOVE);
  wire       is_action = (opcode == OPCODE_ACTION);
  wire       is_config = (opcode == OPCODE_CONFIG);
  wire       known = is_entry | is_move | is_action | is_config;

  reg [2:0] target;

  always @(*) begin
    if (is_action)
      target = TARGET_ACTION;
    else if (is_config)
      target = TARGET_CONFIG;
    else
      target = {1'b0, bank};
  end

  // Load and second half
  wire free = ~op_valid_q | (op_take & ~move_pending_q);
  wire load = head_valid & head_config & free;
  wire second_half = op_take & move_pending_q;

  always @(posedge clk) begin
    if (reset) begin
      op_valid_q <= 1'b0;
      move_pending_q <= 1'b0;
    end else if (load) begin
      op_valid_q <= known;
      move_pending_q <= is_move;
    end else if (second_half) begin
      op_valid_q <= 1'b1;
      move_pending_q <= 1'b0;
    end else if (op_take) begin
      op_valid_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      op_table_q <= table_number;
      op_target_q <= target;
      op_index_q <= index;
      old_bank_q <= old_bank;
      old_index_q <= old_index;
    end else if (second_half) begin
      op_target_q <= {1'b0, old_bank_q};
      op_index_q <= old_index_q;
    end
  end

  // Op word, cleared for the second half of a move
  wire data_clk;

  emlu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load | second_half),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    op_data_q <= head_key[255:128] & {128{load}};
  end

  assign head_pop = load;
  assign op_valid = op_valid_q;
  assign op_table = op_table_q;
  assign op_target = op_target_q;
  assign op_index = op_index_q;
  assign op_data = op_data_q;

endmodule
