// Pass scoreboard and shadow configuration.
// pending_q of a table counts the lookups in flight that still have a pass to
// come on it, from the first-pass grant to the grant of the table's last pass,
// and in_flight_q counts every lookup from its first grant until it lands
// finished. An entry or action-data write may go once its table's count is
// zero, a register write only once no lookup is in flight. The shadow segment
// counts and enables, and K - 1 from them, change at the register write's own
// grant edge, so a first pass granted at the next edge already sees them.
// K - 1 is worked out ahead from the waiting op alone, so the late grant
// only selects between the held and the loaded value.

module emlu_top_scoreboard (
  input  wire       clk,
  input  wire       reset,

  input  wire       op_valid,
  input  wire [2:0] op_table,
  input  wire [2:0] op_target,
  input  wire [2:0] op_word,
  output wire       write_ok,

  input  wire       grant_first,
  input  wire       grant_return,
  input  wire       grant_write,
  input  wire [1:0] return_pass,
  input  wire       finished_landing,

  output wire [1:0] passes
);

  localparam TABLES = 8;
  localparam TARGET_CONFIG = 3'd5;

  wire              register_write = (op_target == TARGET_CONFIG);
  wire              shadow_load = grant_write & register_write;
  wire [TABLES-1:0] pending_zero;
  wire [TABLES-1:0] enable_next;
  wire [2*TABLES-1:0] segments_next;
  wire [TABLES-1:0] enable_loaded;
  wire [2*TABLES-1:0] segments_loaded;

  // Per-table shadow and count
  genvar table_number;
  generate
    for (table_number = 0; table_number < TABLES; table_number = table_number + 1) begin : g_table
      reg [1:0] shadow_segments_q;
      reg       shadow_enable_q;
      reg [5:0] pending_q;

      wire selected = (op_table == table_number);
      wire folded = shadow_enable_q & (shadow_segments_q != 2'd0);
      wire count_up = grant_first & folded;
      wire count_down = grant_return & folded & (shadow_segments_q == return_pass);

      assign enable_loaded[table_number] = (register_write & selected) ? op_word[2] : shadow_enable_q;
      assign segments_loaded[2*table_number +: 2] = (register_write & selected) ? op_word[1:0] : shadow_segments_q;
      assign enable_next[table_number] = shadow_load ? enable_loaded[table_number] : shadow_enable_q;
      assign segments_next[2*table_number +: 2] = shadow_load ? segments_loaded[2*table_number +: 2] : shadow_segments_q;

      always @(posedge clk) begin
        if (reset) begin
          shadow_segments_q <= 2'd0;
          shadow_enable_q <= 1'b0;
        end else begin
          shadow_segments_q <= segments_next[2*table_number +: 2];
          shadow_enable_q <= enable_next[table_number];
        end
      end

      always @(posedge clk) begin
        if (reset)
          pending_q <= 6'd0;
        else if (count_up)
          pending_q <= pending_q + 6'd1;
        else if (count_down)
          pending_q <= pending_q - 6'd1;
      end

      assign pending_zero[table_number] = (pending_q == 6'd0);
    end
  endgenerate

  // Lookups in flight
  reg [5:0] in_flight_q;

  always @(posedge clk) begin
    if (reset)
      in_flight_q <= 6'd0;
    else
      in_flight_q <= in_flight_q + {5'd0, grant_first} - {5'd0, finished_landing};
  end

  // K - 1 if the waiting op is a granted register write
  reg [1:0] passes_q;
  reg [1:0] passes_loaded;
  integer   entry;

  always @(*) begin
    passes_loaded = 2'd0;
    for (entry = 0; entry < TABLES; entry = entry + 1)
      if (enable_loaded[entry] && (segments_loaded[2*entry +: 2] > passes_loaded))
        passes_loaded = segments_loaded[2*entry +: 2];
  end

  always @(posedge clk) begin
    if (reset)
      passes_q <= 2'd0;
    else if (shadow_load)
      passes_q <= passes_loaded;
  end

  // Hold rule
  wire table_clear = pending_zero[op_table];
  wire loop_empty = (in_flight_q == 6'd0);

  assign write_ok = op_valid & (register_write ? loop_empty : table_clear);
  assign passes = passes_q;

endmodule
