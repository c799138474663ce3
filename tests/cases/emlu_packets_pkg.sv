// Configuration packets, entry words and bank indices of the interface

`include "emlu_defs.vh"

package emlu_packets_pkg;

  localparam int SEG_W = `EMLU_SEG_W;
  localparam int KEY_W = `EMLU_KEY_W;
  localparam int META_W = `EMLU_META_W;
  localparam int VEC_W = `EMLU_VEC_W;

  localparam logic [3:0] OPCODE_ENTRY = 4'd1;
  localparam logic [3:0] OPCODE_ACTION = 4'd3;
  localparam logic [3:0] OPCODE_CONFIG = 4'd4;

  localparam logic [127:0] CONFIG_META = 128'd1 << 127;

  function automatic logic [SEG_W-1:0] segment_of(logic [KEY_W-1:0] key, int offset);
    logic [KEY_W+SEG_W-1:0] padded = {{SEG_W{1'b0}}, key};
    padded = padded >> (8 * offset);
    return padded[SEG_W-1:0];
  endfunction

  function automatic logic [7:0] bank_index(int bank, logic [1:0] pass, logic [9:0] handle,
                                            logic [SEG_W-1:0] segment);
    logic [7:0] polynomials [4] = '{8'h07, 8'h1D, 8'h31, 8'h9B};
    logic [SEG_W+11:0] message = {pass, handle, segment};
    logic [7:0] state = 8'd0;
    logic feedback;
    for (int position = SEG_W + 11; position >= 0; position--) begin
      feedback = state[7] ^ message[position];
      state = state << 1;
      if (feedback)
        state = state ^ polynomials[bank];
    end
    return state;
  endfunction

  function automatic logic [127:0] entry_word(logic [SEG_W-1:0] segment, logic [1:0] pass,
                                              logic [9:0] previous, logic [9:0] own,
                                              logic [6:0] action_id, logic [7:0] pointer);
    logic [127:0] word = '0;
    word[7:0] = pointer;
    word[14:8] = action_id;
    word[24:15] = own;
    word[34:25] = previous;
    word[36:35] = pass;
    word[37] = 1'b1;
    word[38 +: SEG_W] = segment;
    return word;
  endfunction

  function automatic logic [127:0] config_word(int segments, logic [5:0] offsets [4],
                                               logic [6:0] default_id, logic [63:0] default_data);
    logic [127:0] word = '0;
    word[1:0] = segments - 1;
    word[2] = 1'b1;
    for (int pass = 0; pass < 4; pass++)
      word[8 + 6 * pass +: 6] = offsets[pass];
    word[38:32] = default_id;
    word[127:64] = default_data;
    return word;
  endfunction

  // Key of a configuration packet
  function automatic logic [KEY_W-1:0] op_key(logic [3:0] opcode, int table_number, int bank,
                                              int index, logic [127:0] data);
    logic [KEY_W-1:0] key = '0;
    key[3:0] = opcode;
    key[6:4] = table_number;
    key[9:8] = bank;
    key[23:16] = index;
    key[255:128] = data;
    return key;
  endfunction

endpackage
