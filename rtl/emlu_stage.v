// Stage partition: one exact-match table of the lookup unit
//
// A lookup pass picks its key segment, hashes it with the handle left in slot
// 0 by the previous pass, probes the four cuckoo banks and, on a final hit,
// reads the action data. The new slot leaves in slot 7 while slots 1 to 7 move
// down by one, six cycles after the slot came in. A write op passes through
// unchanged and, in the stage that it names, loads a bank, the action memory
// or the configuration register.

`include "emlu_defs.vh"

module emlu_stage (
    input                        clk,
    input                        rst,
    input      [2:0]             stage_id,
    input                        in_valid,
    input                        in_write,
    input      [1:0]             in_pass,
    input      [1:0]             in_passes,
    input      [2:0]             in_table,
    input      [2:0]             in_target,
    input      [7:0]             in_index,
    input      [`EMLU_VEC_W-1:0] in_vector,
    output reg                   out_valid,
    output reg                   out_write,
    output reg [1:0]             out_pass,
    output reg [1:0]             out_passes,
    output reg [2:0]             out_table,
    output reg [2:0]             out_target,
    output reg [7:0]             out_index,
    output reg [`EMLU_VEC_W-1:0] out_vector,
    input                        scan_en,
    input      [7:0]             scan_in,
    output     [7:0]             scan_out
);

    localparam SLOT_BASE = `EMLU_KEY_W + `EMLU_META_W;
    localparam CONTROL_W = 19;

    // Chains are stitched in the layout
    assign scan_out = 8'd0;

    // Slot control word
    wire [CONTROL_W-1:0] in_control = {in_write, in_pass, in_passes, in_table, in_target, in_index};

    reg                   valid_q1;
    reg                   valid_q2;
    reg                   valid_q3;
    reg                   valid_q4;
    reg                   valid_q5;
    reg [CONTROL_W-1:0]   control_q1;
    reg [CONTROL_W-1:0]   control_q2;
    reg [CONTROL_W-1:0]   control_q3;
    reg [CONTROL_W-1:0]   control_q4;
    reg [CONTROL_W-1:0]   control_q5;
    reg [2:0]             stage_id_q;

    // Slot valid
    always @(posedge clk) begin
        if (rst) begin
            valid_q1 <= 1'b0;
            valid_q2 <= 1'b0;
            valid_q3 <= 1'b0;
            valid_q4 <= 1'b0;
            valid_q5 <= 1'b0;
            out_valid <= 1'b0;
        end
        else begin
            valid_q1 <= in_valid;
            valid_q2 <= valid_q1;
            valid_q3 <= valid_q2;
            valid_q4 <= valid_q3;
            valid_q5 <= valid_q4;
            out_valid <= valid_q5;
        end
    end

    // Slot control and table number
    always @(posedge clk) begin
        control_q1 <= in_control;
        control_q2 <= control_q1;
        control_q3 <= control_q2;
        control_q4 <= control_q3;
        control_q5 <= control_q4;
        {out_write, out_pass, out_passes, out_table, out_target, out_index} <= control_q5;
        stage_id_q <= stage_id;
    end

    wire       write_q1 = control_q1[18];
    wire [1:0] pass_q1 = control_q1[17:16];
    wire [2:0] table_q1 = control_q1[13:11];
    wire [2:0] target_q1 = control_q1[10:8];
    wire [1:0] pass_q2 = control_q2[17:16];
    wire [7:0] index_q2 = control_q2[7:0];
    wire [7:0] index_q4 = control_q4[7:0];
    wire       write_q5 = control_q5[18];

    // Clock gates of the data registers
    wire gclk_q1;
    wire gclk_q2;
    wire gclk_q3;
    wire gclk_q4;
    wire gclk_q5;
    wire gclk_q6;

    emlu_clock_gate u_gate_q1 (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (gclk_q1)
    );

    emlu_clock_gate u_gate_q2 (
        .clk         (clk),
        .enable      (valid_q1),
        .test_enable (scan_en),
        .gated_clk   (gclk_q2)
    );

    emlu_clock_gate u_gate_q3 (
        .clk         (clk),
        .enable      (valid_q2),
        .test_enable (scan_en),
        .gated_clk   (gclk_q3)
    );

    emlu_clock_gate u_gate_q4 (
        .clk         (clk),
        .enable      (valid_q3),
        .test_enable (scan_en),
        .gated_clk   (gclk_q4)
    );

    emlu_clock_gate u_gate_q5 (
        .clk         (clk),
        .enable      (valid_q4),
        .test_enable (scan_en),
        .gated_clk   (gclk_q5)
    );

    emlu_clock_gate u_gate_q6 (
        .clk         (clk),
        .enable      (valid_q5),
        .test_enable (scan_en),
        .gated_clk   (gclk_q6)
    );

    // Vector copy
    reg [`EMLU_VEC_W-1:0] vector_q1;
    reg [`EMLU_VEC_W-1:0] vector_q2;
    reg [`EMLU_VEC_W-1:0] vector_q3;
    reg [`EMLU_VEC_W-1:0] vector_q4;
    reg [`EMLU_VEC_W-1:0] vector_q5;

    always @(posedge gclk_q1) begin
        vector_q1 <= in_vector;
    end

    always @(posedge gclk_q2) begin
        vector_q2 <= vector_q1;
    end

    always @(posedge gclk_q3) begin
        vector_q3 <= vector_q2;
    end

    always @(posedge gclk_q4) begin
        vector_q4 <= vector_q3;
    end

    always @(posedge gclk_q5) begin
        vector_q5 <= vector_q4;
    end

    // Write op decode
    wire own_write = valid_q1 & write_q1 & (table_q1 == stage_id_q);
    wire config_write = own_write & (target_q1 == 3'd5);

    // Configuration register
    // A write changes the defaults under lookups that are already past the
    // select cycle. The top holds such a write until no lookup is in flight.
    wire [1:0]  config_last_pass;
    wire        config_enable;
    wire [23:0] config_offsets;
    wire [6:0]  config_default_id;
    wire [63:0] config_default_data;

    emlu_stage_config u_config (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .write        (config_write),
        .word         (vector_q1[127:0]),
        .last_pass    (config_last_pass),
        .enable       (config_enable),
        .offsets      (config_offsets),
        .default_id   (config_default_id),
        .default_data (config_default_data)
    );

    // Pass decode
    wire lookup = valid_q1 & ~write_q1;
    wire first_pass = (pass_q1 == 2'd0);
    wire slot_hit = vector_q1[SLOT_BASE + 71];
    wire probe = lookup & config_enable & (pass_q1 <= config_last_pass) & (first_pass | slot_hit);
    wire keep = lookup & ~first_pass & ~probe;
    wire final_pass = (pass_q1 == config_last_pass);

    // Decoded ops down to their cycles
    reg       probe_q2;
    reg [3:0] bank_write_q2;
    reg       action_write_q2;
    reg       action_write_q3;
    reg       action_write_q4;
    reg       final_q2;
    reg       final_q3;
    reg       final_q4;
    reg       keep_q2;
    reg       keep_q3;
    reg       keep_q4;

    always @(posedge clk) begin
        if (rst) begin
            probe_q2 <= 1'b0;
            bank_write_q2 <= 4'd0;
            action_write_q2 <= 1'b0;
            action_write_q3 <= 1'b0;
            action_write_q4 <= 1'b0;
        end
        else begin
            probe_q2 <= probe;
            bank_write_q2[0] <= own_write & (target_q1 == 3'd0);
            bank_write_q2[1] <= own_write & (target_q1 == 3'd1);
            bank_write_q2[2] <= own_write & (target_q1 == 3'd2);
            bank_write_q2[3] <= own_write & (target_q1 == 3'd3);
            action_write_q2 <= own_write & (target_q1 == 3'd4);
            action_write_q3 <= action_write_q2;
            action_write_q4 <= action_write_q3;
        end
    end

    always @(posedge clk) begin
        final_q2 <= final_pass;
        final_q3 <= final_q2;
        final_q4 <= final_q3;
        keep_q2 <= keep;
        keep_q3 <= keep_q2;
        keep_q4 <= keep_q3;
    end

    // Segment select
    wire [`EMLU_SEG_W-1:0] segment_q2;
    wire [9:0]             handle_q2;

    emlu_stage_select u_select (
        .clk         (gclk_q2),
        .pass        (pass_q1),
        .offsets     (config_offsets),
        .key         (vector_q1[`EMLU_KEY_W-1:0]),
        .slot_handle (vector_q1[SLOT_BASE +: 10]),
        .segment     (segment_q2),
        .handle      (handle_q2)
    );

    // Hash, bank probe and compare
    wire       hit_q4;
    wire       miss_q4;
    wire [7:0] pointer_q4;
    wire [6:0] action_id_q4;
    wire [9:0] own_handle_q4;

    emlu_stage_probe u_probe (
        .clk         (clk),
        .rst         (rst),
        .gclk_q3     (gclk_q3),
        .gclk_q4     (gclk_q4),
        .probe       (probe_q2),
        .bank_write  (bank_write_q2),
        .write_index (index_q2),
        .write_word  (vector_q2[127:0]),
        .pass        (pass_q2),
        .handle      (handle_q2),
        .segment     (segment_q2),
        .hit         (hit_q4),
        .miss        (miss_q4),
        .pointer     (pointer_q4),
        .action_id   (action_id_q4),
        .own_handle  (own_handle_q4)
    );

    // Action read and new slot
    wire [71:0] result_slot;

    emlu_stage_result u_result (
        .clk          (clk),
        .rst          (rst),
        .gclk_q5      (gclk_q5),
        .hit          (hit_q4),
        .miss         (miss_q4),
        .final_pass   (final_q4),
        .keep         (keep_q4),
        .pointer      (pointer_q4),
        .action_id    (action_id_q4),
        .own_handle   (own_handle_q4),
        .action_write (action_write_q4),
        .write_index  (index_q4),
        .write_data   (vector_q4[63:0]),
        .default_id   (config_default_id),
        .default_data (config_default_data),
        .old_slot     (vector_q5[SLOT_BASE +: 72]),
        .slot         (result_slot)
    );

    // Output register
    wire [`EMLU_VEC_W-1:0] lookup_vector = {result_slot, vector_q5[`EMLU_VEC_W-1:SLOT_BASE+72], vector_q5[SLOT_BASE-1:0]};

    always @(posedge gclk_q6) begin
        out_vector <= write_q5 ? vector_q5 : lookup_vector;
    end

endmodule
