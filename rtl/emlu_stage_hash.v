// Bank indices of a probe, one CRC-8 per bank

`include "emlu_defs.vh"

module emlu_stage_hash (
    input  [1:0]             pass,
    input  [9:0]             handle,
    input  [`EMLU_SEG_W-1:0] segment,
    output [7:0]             index0,
    output [7:0]             index1,
    output [7:0]             index2,
    output [7:0]             index3
);

    localparam MESSAGE_W = `EMLU_SEG_W + 12;

    // We run the CRC loop on masks instead of bits, so that each index bit
    // becomes the parity of the message bits under one constant mask. Run on
    // bits, the unrolled loop leaves a chain of about 30 XOR gates, which is
    // far too slow for the hash cycle.
    function [8*MESSAGE_W-1:0] crc8_masks;
        input [7:0]           polynomial;
        integer               position;
        integer               bit_index;
        reg   [MESSAGE_W-1:0] feedback;
        begin
            crc8_masks = {8*MESSAGE_W{1'b0}};
            for (position = MESSAGE_W - 1; position >= 0; position = position - 1) begin
                feedback = crc8_masks[7*MESSAGE_W +: MESSAGE_W];
                feedback[position] = ~feedback[position];
                for (bit_index = 7; bit_index > 0; bit_index = bit_index - 1) begin
                    crc8_masks[bit_index*MESSAGE_W +: MESSAGE_W] = crc8_masks[(bit_index-1)*MESSAGE_W +: MESSAGE_W] ^ ({MESSAGE_W{polynomial[bit_index]}} & feedback);
                end
                crc8_masks[0 +: MESSAGE_W] = {MESSAGE_W{polynomial[0]}} & feedback;
            end
        end
    endfunction

    localparam [8*MESSAGE_W-1:0] MASKS0 = crc8_masks(8'h07);
    localparam [8*MESSAGE_W-1:0] MASKS1 = crc8_masks(8'h1D);
    localparam [8*MESSAGE_W-1:0] MASKS2 = crc8_masks(8'h31);
    localparam [8*MESSAGE_W-1:0] MASKS3 = crc8_masks(8'h9B);

    wire [MESSAGE_W-1:0] message = {pass, handle, segment};

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : parity
            assign index0[bit_index] = ^(message & MASKS0[bit_index*MESSAGE_W +: MESSAGE_W]);
            assign index1[bit_index] = ^(message & MASKS1[bit_index*MESSAGE_W +: MESSAGE_W]);
            assign index2[bit_index] = ^(message & MASKS2[bit_index*MESSAGE_W +: MESSAGE_W]);
            assign index3[bit_index] = ^(message & MASKS3[bit_index*MESSAGE_W +: MESSAGE_W]);
        end
    endgenerate

endmodule
