// Configuration register of the stage's table

module emlu_stage_config (
    input              clk,
    input              rst,
    input              scan_en,
    input              write,
    input      [127:0] word,
    output reg [1:0]   last_pass,
    output reg         enable,
    output reg [23:0]  offsets,
    output reg [6:0]   default_id,
    output reg [63:0]  default_data
);

    wire gated_clk;

    // Reset opens the gate too, so that the register clears
    emlu_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | write),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (rst) begin
            last_pass <= 2'd0;
            enable <= 1'b0;
            offsets <= 24'd0;
            default_id <= 7'd0;
            default_data <= 64'd0;
        end
        else begin
            last_pass <= word[1:0];
            enable <= word[2];
            offsets <= word[31:8];
            default_id <= word[38:32];
            default_data <= word[127:64];
        end
    end

endmodule
