// Cuckoo bank probe and match register
//
// In the hash cycle the pass, previous handle and segment are hashed into one
// index per bank, and the four banks sample their addresses. A write op to a
// bank uses that bank's port in the same cycle instead. In the next cycle the
// four words are compared with the probe, and the lowest matching bank loads
// the match register.

`include "emlu_defs.vh"

module emlu_stage_probe (
    input                        clk,
    input                        rst,
    input                        gclk_q3,
    input                        gclk_q4,
    input                        probe,
    input      [3:0]             bank_write,
    input      [7:0]             write_index,
    input      [127:0]           write_word,
    input      [1:0]             pass,
    input      [9:0]             handle,
    input      [`EMLU_SEG_W-1:0] segment,
    output reg                   hit,
    output reg                   miss,
    output reg [7:0]             pointer,
    output reg [6:0]             action_id,
    output reg [9:0]             own_handle
);

    // Hash and bank addresses
    wire [7:0] index0;
    wire [7:0] index1;
    wire [7:0] index2;
    wire [7:0] index3;

    emlu_stage_hash u_hash (
        .pass    (pass),
        .handle  (handle),
        .segment (segment),
        .index0  (index0),
        .index1  (index1),
        .index2  (index2),
        .index3  (index3)
    );

    wire [3:0] bank_enable = ({4{probe}} | bank_write) & ~{4{rst}};

    wire [7:0] address0 = bank_write[0] ? write_index : index0;
    wire [7:0] address1 = bank_write[1] ? write_index : index1;
    wire [7:0] address2 = bank_write[2] ? write_index : index2;
    wire [7:0] address3 = bank_write[3] ? write_index : index3;

    // Banks
    wire [127:0] word0;
    wire [127:0] word1;
    wire [127:0] word2;
    wire [127:0] word3;

    emlu_sram_256x128 u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (address0),
        .write_data (write_word),
        .read_data  (word0)
    );

    emlu_sram_256x128 u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (address1),
        .write_data (write_word),
        .read_data  (word1)
    );

    emlu_sram_256x128 u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (address2),
        .write_data (write_word),
        .read_data  (word2)
    );

    emlu_sram_256x128 u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (address3),
        .write_data (write_word),
        .read_data  (word3)
    );

    // Probe held for the compare
    reg                   probe_q3;
    reg [1:0]             pass_q3;
    reg [9:0]             handle_q3;
    reg [`EMLU_SEG_W-1:0] segment_q3;

    always @(posedge clk) begin
        if (rst) begin
            probe_q3 <= 1'b0;
        end
        else begin
            probe_q3 <= probe;
        end
    end

    always @(posedge gclk_q3) begin
        pass_q3 <= pass;
        handle_q3 <= handle;
        segment_q3 <= segment;
    end

    // Compare
    wire [3:0] match;

    assign match[0] = probe_q3 & word0[37] & (word0[36:35] == pass_q3) & (word0[34:25] == handle_q3) & (word0[38 +: `EMLU_SEG_W] == segment_q3);
    assign match[1] = probe_q3 & word1[37] & (word1[36:35] == pass_q3) & (word1[34:25] == handle_q3) & (word1[38 +: `EMLU_SEG_W] == segment_q3);
    assign match[2] = probe_q3 & word2[37] & (word2[36:35] == pass_q3) & (word2[34:25] == handle_q3) & (word2[38 +: `EMLU_SEG_W] == segment_q3);
    assign match[3] = probe_q3 & word3[37] & (word3[36:35] == pass_q3) & (word3[34:25] == handle_q3) & (word3[38 +: `EMLU_SEG_W] == segment_q3);

    // Lowest matching bank
    wire [3:0] winner;

    assign winner[0] = match[0];
    assign winner[1] = match[1] & ~match[0];
    assign winner[2] = match[2] & ~match[1] & ~match[0];
    assign winner[3] = match[3] & ~match[2] & ~match[1] & ~match[0];

    wire [24:0] entry = ({25{winner[0]}} & word0[24:0])
                      | ({25{winner[1]}} & word1[24:0])
                      | ({25{winner[2]}} & word2[24:0])
                      | ({25{winner[3]}} & word3[24:0]);

    // Match register
    always @(posedge clk) begin
        if (rst) begin
            hit <= 1'b0;
            miss <= 1'b0;
        end
        else begin
            hit <= |match;
            miss <= probe_q3 & ~|match;
        end
    end

    always @(posedge gclk_q4) begin
        own_handle <= entry[24:15];
        action_id <= entry[14:8];
        pointer <= entry[7:0];
    end

endmodule
