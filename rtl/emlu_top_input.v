// Parser link: pin register, skid FIFO and registered ready.
// A packet is captured straight off the pins and pushed into a three-entry
// FIFO at the next edge. The parser sees parser_ready one cycle late, so ready
// is cleared unless the entries left after this edge, the packet that may
// cross at this edge and one more all fit. Three entries are the fewest that
// keep ready high while the arbiter pops a packet every cycle. The head is
// read through a one-hot pointer.

`include "emlu_defs.vh"

module emlu_top_input (
  input  wire                    clk,
  input  wire                    reset,
  input  wire                    reset_ready,
  input  wire                    scan_en,

  input  wire                    parser_valid,
  output wire                    parser_ready,
  input  wire [`EMLU_KEY_W-1:0]  parser_key,
  input  wire [`EMLU_META_W-1:0] parser_meta,

  input  wire                    head_pop,
  output wire                    head_valid,
  output wire [`EMLU_KEY_W-1:0]  head_key,
  output wire [`EMLU_META_W-1:0] head_meta
);

  localparam DEPTH = 3;
  localparam PACKET_W = `EMLU_META_W + `EMLU_KEY_W;

  // Pin registers
  reg                 captured_valid_q;
  reg                 ready_at_capture_q;
  reg                 parser_ready_q;
  reg  [PACKET_W-1:0] captured_q;
  wire                capture_clk;

  // parser_valid goes into its flop with no reset gate in front. A push also
  // needs ready_at_capture_q, which is reset.
  always @(posedge clk) begin
    captured_valid_q <= parser_valid;
  end

  always @(posedge clk) begin
    if (reset)
      ready_at_capture_q <= 1'b0;
    else
      ready_at_capture_q <= parser_ready_q;
  end

  // Capture on every offer, push only what crossed
  emlu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (parser_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    captured_q <= {parser_meta, parser_key};
  end

  wire push = captured_valid_q & ready_at_capture_q;

  // FIFO pointers and occupancy
  reg  [DEPTH-1:0] write_select_q;
  reg  [DEPTH-1:0] read_select_q;
  reg  [DEPTH-1:0] full_q;

  wire [DEPTH-1:0] set_full = write_select_q & {DEPTH{push}};
  wire [DEPTH-1:0] clear_full = read_select_q & {DEPTH{head_pop}};
  wire [DEPTH-1:0] full_next = (full_q & ~clear_full) | set_full;

  always @(posedge clk) begin
    if (reset) begin
      write_select_q <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_select_q <= {{(DEPTH-1){1'b0}}, 1'b1};
      full_q <= {DEPTH{1'b0}};
    end else begin
      if (push)
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      if (head_pop)
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      full_q <= full_next;
    end
  end

  // Ready for the next edge
  reg [2:0] committed;
  integer   i;

  always @(*) begin
    committed = {2'b00, parser_ready_q};
    for (i = 0; i < DEPTH; i = i + 1)
      committed = committed + {2'b00, full_next[i]};
  end

  always @(posedge clk) begin
    if (reset_ready)
      parser_ready_q <= 1'b0;
    else
      parser_ready_q <= (committed < DEPTH);
  end

  assign parser_ready = parser_ready_q;

  // Entries and head read
  wire [DEPTH*PACKET_W-1:0] head_terms;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      reg  [PACKET_W-1:0] packet_q;
      wire                entry_clk;

      emlu_clock_gate u_gate (
        .clk         (clk),
        .enable      (set_full[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        packet_q <= captured_q;
      end

      assign head_terms[entry*PACKET_W +: PACKET_W] = packet_q & {PACKET_W{read_select_q[entry]}};
    end
  endgenerate

  reg [PACKET_W-1:0] head_packet;
  integer term;

  always @(*) begin
    head_packet = {PACKET_W{1'b0}};
    for (term = 0; term < DEPTH; term = term + 1)
      head_packet = head_packet | head_terms[term*PACKET_W +: PACKET_W];
  end

  assign head_valid = |(full_q & read_select_q);
  assign head_key = head_packet[`EMLU_KEY_W-1:0];
  assign head_meta = head_packet[PACKET_W-1:`EMLU_KEY_W];

endmodule
