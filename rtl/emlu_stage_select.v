// Segment and handle of a lookup pass

`include "emlu_defs.vh"

module emlu_stage_select (
    input                            clk,
    input      [1:0]                 pass,
    input      [23:0]                offsets,
    input      [`EMLU_KEY_W-1:0]     key,
    input      [9:0]                 slot_handle,
    output reg [`EMLU_SEG_W-1:0]     segment,
    output reg [9:0]                 handle
);

    wire [5:0] offset = offsets[6 * pass +: 6];

    // Zeros shift in above key bit 383
    wire [`EMLU_KEY_W-1:0] shifted = key >> {offset, 3'b000};

    always @(posedge clk) begin
        segment <= shifted[`EMLU_SEG_W-1:0];
        handle <= (pass == 2'd0) ? 10'd0 : slot_handle;
    end

endmodule
