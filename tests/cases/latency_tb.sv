// Fixed latencies of emlu_top, measured on slots tagged by their key

`timescale 1ns/1ps

module latency_tb;
  import emlu_packets_pkg::*;

  localparam real PERIOD_NS = 0.943;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam int PACKETS = 6;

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

  // Slot views: the ports of each stage, and the arbiter's slot output and
  // return input
  typedef struct packed {
    logic valid;
    logic write;
    logic [1:0] pass;
    logic [1:0] passes;
    logic [KEY_W-1:0] key;
  } slot_t;

  slot_t stage_in [8];
  slot_t stage_out [8];
  slot_t issued;
  slot_t landing;

`define STAGE_PORTS(n) \
  assign stage_in[n] = '{dut.u_stage``n.in_valid, dut.u_stage``n.in_write, dut.u_stage``n.in_pass, \
                         dut.u_stage``n.in_passes, dut.u_stage``n.in_vector[KEY_W-1:0]}; \
  assign stage_out[n] = '{dut.u_stage``n.out_valid, dut.u_stage``n.out_write, dut.u_stage``n.out_pass, \
                          dut.u_stage``n.out_passes, dut.u_stage``n.out_vector[KEY_W-1:0]};

  `STAGE_PORTS(0)
  `STAGE_PORTS(1)
  `STAGE_PORTS(2)
  `STAGE_PORTS(3)
  `STAGE_PORTS(4)
  `STAGE_PORTS(5)
  `STAGE_PORTS(6)
  `STAGE_PORTS(7)

  assign issued = '{dut.u_arbiter.slot_valid, dut.u_arbiter.slot_write, dut.u_arbiter.slot_pass,
                    dut.u_arbiter.slot_passes, dut.u_arbiter.slot_vector[KEY_W-1:0]};
  assign landing = '{1'b1, 1'b0, dut.u_arbiter.landing_pass, dut.u_arbiter.landing_passes,
                     dut.u_arbiter.landing_vector[KEY_W-1:0]};

  // Measurements
  // A slot is named by its packet number (key bits [7:0]) and its pass. The
  // cycle in which it first shows at a point is kept, and a figure is the
  // difference between two points for the same slot.
  int cycle;
  int entered_at [8][PACKETS][4];
  int left_at [8][PACKETS][4];
  int issued_at [PACKETS][4];
  int landed_at [PACKETS][4];

  typedef struct {
    int samples;
    int low;
    int high;
  } figure_t;

  figure_t stage_figure [8];
  figure_t pass_figure;
  figure_t return_figure;

  function automatic void add(ref figure_t figure, input int cycles);
    if (figure.samples == 0 || cycles < figure.low)
      figure.low = cycles;
    if (figure.samples == 0 || cycles > figure.high)
      figure.high = cycles;
    figure.samples++;
  endfunction

  function automatic bit ours(slot_t slot);
    return slot.valid === 1'b1 && slot.write === 1'b0 && slot.key[KEY_W-1:8] == '1
           && slot.key[7:0] < PACKETS;
  endfunction

  slot_t slot_in;
  slot_t slot_out;

  always @(negedge clk) begin
    cycle++;

    for (int stage = 0; stage < 8; stage++) begin
      slot_in = stage_in[stage];
      slot_out = stage_out[stage];
      if (ours(slot_in) && entered_at[stage][slot_in.key[7:0]][slot_in.pass] < 0)
        entered_at[stage][slot_in.key[7:0]][slot_in.pass] = cycle;
      if (ours(slot_out) && left_at[stage][slot_out.key[7:0]][slot_out.pass] < 0
          && entered_at[stage][slot_out.key[7:0]][slot_out.pass] >= 0) begin
        left_at[stage][slot_out.key[7:0]][slot_out.pass] = cycle;
        add(stage_figure[stage], cycle - entered_at[stage][slot_out.key[7:0]][slot_out.pass]);
      end
    end

    if (ours(issued) && issued_at[issued.key[7:0]][issued.pass] < 0) begin
      issued_at[issued.key[7:0]][issued.pass] = cycle;
      if (issued.pass > 0 && issued_at[issued.key[7:0]][issued.pass - 1] >= 0)
        add(pass_figure, cycle - issued_at[issued.key[7:0]][issued.pass - 1]);
    end

    // The landing register also holds finished packets, whose pass number
    // has run past the last one.
    if (ours(landing) && landing.pass > 0 && landing.pass <= landing.passes
        && landed_at[landing.key[7:0]][landing.pass] < 0
        && left_at[7][landing.key[7:0]][landing.pass - 1] >= 0) begin
      landed_at[landing.key[7:0]][landing.pass] = cycle;
      add(return_figure, cycle - left_at[7][landing.key[7:0]][landing.pass - 1]);
    end

    if (cycle > TIMEOUT_CYCLES) begin
      $display("LATENCY timeout after %0d cycles", cycle);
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
  endtask

  int results;

  always @(negedge clk)
    if (result_valid === 1'b1)
      results++;

  // Stimulus
  // Table 0 gets four segments, so each packet takes four passes and comes
  // round the loop three times. Packets go one at a time and back to back.
  logic [5:0] offsets [4] = '{6'd0, 6'd8, 6'd16, 6'd24};

  initial begin
    foreach (entered_at[stage, packet, pass]) begin
      entered_at[stage][packet][pass] = -1;
      left_at[stage][packet][pass] = -1;
    end
    foreach (issued_at[packet, pass]) begin
      issued_at[packet][pass] = -1;
      landed_at[packet][pass] = -1;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    offer(op_key(OPCODE_CONFIG, 0, 0, 0, config_word(4, offsets, 7'h00, 64'h0)), CONFIG_META);
    repeat (10) @(negedge clk);

    offer({{(KEY_W - 8){1'b1}}, 8'd0}, 128'h0);
    repeat (30) @(negedge clk);
    for (int packet = 1; packet < PACKETS; packet++)
      offer({{(KEY_W - 8){1'b1}}, 8'(packet)}, 128'h0);

    while (results < PACKETS)
      @(negedge clk);

    for (int stage = 0; stage < 8; stage++)
      $display("LATENCY stage %0d samples %0d min %0d max %0d", stage, stage_figure[stage].samples,
               stage_figure[stage].low, stage_figure[stage].high);
    $display("LATENCY pass samples %0d min %0d max %0d", pass_figure.samples, pass_figure.low,
             pass_figure.high);
    $display("LATENCY return samples %0d min %0d max %0d", return_figure.samples,
             return_figure.low, return_figure.high);
    $finish;
  end

endmodule
