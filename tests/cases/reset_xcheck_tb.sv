// Unknown values on the control outputs of emlu_top from an unknown start

`timescale 1ns/1ps

module reset_xcheck_tb;
  import emlu_packets_pkg::*;

  localparam real PERIOD_NS = 0.943;
  localparam int TIMEOUT_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic parser_valid = 1'b0;
  logic [KEY_W-1:0] parser_key = '0;
  logic [META_W-1:0] parser_meta = '0;
  wire parser_ready;
  wire result_valid;
  wire [VEC_W-1:0] result_vector;
  wire [7:0] scan_out;

  emlu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .parser_valid  (parser_valid),
    .parser_ready  (parser_ready),
    .parser_key    (parser_key),
    .parser_meta   (parser_meta),
    .result_valid  (result_valid),
    .result_vector (result_vector),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Control outputs, once a cycle
  bit checking;
  int cycle;
  int samples;
  int unknown;
  int results;
  int unknown_vectors;
  int lookups;

  function automatic void summary();
    $display("XCHECK samples %0d unknown %0d results %0d expected %0d unknown_vectors %0d",
             samples, unknown, results, lookups, unknown_vectors);
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      samples++;
      if ($isunknown({parser_ready, result_valid, scan_out})) begin
        unknown++;
        if (unknown <= 10)
          $display("XCHECK unknown at cycle %0d: parser_ready %b result_valid %b scan_out %b",
                   cycle, parser_ready, result_valid, scan_out);
      end
      if (result_valid === 1'b1) begin
        results++;
        if ($isunknown(result_vector)) begin
          unknown_vectors++;
          if (unknown_vectors <= 10)
            $display("XCHECK unknown result_vector bits at cycle %0d", cycle);
        end
      end
    end
    if (cycle > TIMEOUT_CYCLES) begin
      $display("XCHECK timeout after %0d cycles", cycle);
      summary();
      $fatal(1, "time-out");
    end
  end

  // Parser link, called just after a falling edge

  task automatic offer(logic [KEY_W-1:0] key, logic [META_W-1:0] meta);
    parser_valid = 1'b1;
    parser_key = key;
    parser_meta = meta;
    while (parser_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    parser_valid = 1'b0;
    if (!meta[META_W-1])
      lookups++;
  endtask

  task automatic idle(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    while (results < lookups)
      @(negedge clk);
    idle(10);
  endtask

  task automatic pulse_reset(int count);
    #(PERIOD_NS / 4);
    rst_n = 1'b0;
    repeat (count) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Tables and entries
  // Table 0 has two segments, so every lookup takes two passes. Every bank
  // word that a lookup reads is written first, as a zero word where no entry
  // lies.
  localparam int FOLDED = 0;
  localparam int SINGLE = 5;
  localparam logic [9:0] HANDLE = 10'd37;

  logic [127:0] bank_words [int];
  logic [5:0] folded_offsets [4] = '{6'd0, 6'd16, 6'd0, 6'd0};
  logic [5:0] single_offsets [4] = '{6'd8, 6'd0, 6'd0, 6'd0};

  function automatic int place(int table_number, int bank, int index);
    return table_number * 1024 + bank * 256 + index;
  endfunction

  function automatic void probe(int table_number, logic [1:0] pass, logic [9:0] handle,
                                logic [SEG_W-1:0] segment);
    for (int bank = 0; bank < 4; bank++) begin
      int key = place(table_number, bank, bank_index(bank, pass, handle, segment));
      if (!bank_words.exists(key))
        bank_words[key] = '0;
    end
  endfunction

  function automatic void add_entry(int table_number, int bank, logic [1:0] pass,
                                    logic [9:0] previous, logic [9:0] own,
                                    logic [SEG_W-1:0] segment, logic [6:0] action_id,
                                    logic [7:0] pointer);
    probe(table_number, pass, previous, segment);
    bank_words[place(table_number, bank, bank_index(bank, pass, previous, segment))] =
      entry_word(segment, pass, previous, own, action_id, pointer);
  endfunction

  task automatic configure();
    offer(op_key(OPCODE_CONFIG, FOLDED, 0, 0, config_word(2, folded_offsets, 7'h05, 64'h0505)),
          CONFIG_META);
    offer(op_key(OPCODE_CONFIG, SINGLE, 0, 0, config_word(1, single_offsets, 7'h33, 64'h3333)),
          CONFIG_META);
  endtask

  logic [KEY_W-1:0] hit_key;
  logic [KEY_W-1:0] miss_key;
  logic [KEY_W-1:0] half_key;

  initial begin
    for (int word = 0; word < KEY_W / 32; word++) begin
      hit_key[32 * word +: 32] = 32'h9E3779B9 * (word + 1);
      miss_key[32 * word +: 32] = 32'h7F4A7C15 * (word + 3);
      half_key[32 * word +: 32] = 32'h85EBCA6B * (word + 5);
    end

    // The half key matches on pass 0 of the folded table and misses on pass 1
    half_key[SEG_W-1:0] = hit_key[SEG_W-1:0];

    add_entry(FOLDED, 2, 2'd0, 10'd0, HANDLE, segment_of(hit_key, 0), 7'h00, 8'd0);
    add_entry(FOLDED, 1, 2'd1, HANDLE, 10'd0, segment_of(hit_key, 16), 7'h11, 8'd4);
    add_entry(SINGLE, 0, 2'd0, 10'd0, 10'd0, segment_of(hit_key, 8), 7'h2A, 8'd200);
    probe(FOLDED, 2'd0, 10'd0, segment_of(miss_key, 0));
    probe(FOLDED, 2'd1, HANDLE, segment_of(half_key, 16));
    probe(SINGLE, 2'd0, 10'd0, segment_of(miss_key, 8));
    probe(SINGLE, 2'd0, 10'd0, segment_of(half_key, 8));
  end

  // Stimulus
  initial begin
    // Unknown start: a few cycles with the reset released. The ports are
    // defined from the fourth rising edge after rst_n falls, so they are
    // checked from the falling edge after it.
    idle(3);
    #(PERIOD_NS / 4);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    checking = 1'b1;
    rst_n = 1'b1;
    idle(20);

    // Entries, action data and configuration
    foreach (bank_words[key])
      offer(op_key(OPCODE_ENTRY, key / 1024, (key / 256) % 4, key % 256, bank_words[key]),
            CONFIG_META);
    offer(op_key(OPCODE_ACTION, FOLDED, 0, 4, {64'd0, 64'h0123_4567_89AB_CDEF}), CONFIG_META);
    offer(op_key(OPCODE_ACTION, SINGLE, 0, 200, {64'd0, 64'hFEDC_BA98_7654_3210}), CONFIG_META);
    configure();
    idle(10);

    // Lookups, single and back to back, with writes between them
    offer(hit_key, 128'h1);
    idle(5);
    offer(miss_key, 128'h2);
    offer(half_key, 128'h3);
    offer(hit_key, 128'h4);
    offer(op_key(OPCODE_ACTION, FOLDED, 0, 4, {64'd0, 64'h1111_2222_3333_4444}), CONFIG_META);
    offer(hit_key, 128'h5);
    offer(op_key(OPCODE_CONFIG, SINGLE, 0, 0, config_word(1, single_offsets, 7'h34, 64'h3434)),
          CONFIG_META);
    offer(miss_key, 128'h6);
    drain();

    // Reset with lookups in flight, which give no result
    offer(hit_key, 128'h7);
    offer(miss_key, 128'h8);
    idle(3);
    pulse_reset(3);
    lookups -= 2;
    idle(20);

    // The tables are disabled again until the registers are rewritten
    configure();
    offer(hit_key, 128'h9);
    offer(half_key, 128'hA);
    drain();
    summary();
    $finish;
  end

endmodule
