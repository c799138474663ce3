// Action-data read and result slot
//
// A final hit reads the action data at the entry's pointer, and a write op to
// the action memory takes the same port in the same cycle. In the next cycle
// the new slot is picked from the action data, the entry's own handle, the
// table's default action or the old slot, or it is left all zeros.

module emlu_stage_result (
    input         clk,
    input         rst,
    input         gclk_q5,
    input         hit,
    input         miss,
    input         final_pass,
    input         keep,
    input  [7:0]  pointer,
    input  [6:0]  action_id,
    input  [9:0]  own_handle,
    input         action_write,
    input  [7:0]  write_index,
    input  [63:0] write_data,
    input  [6:0]  default_id,
    input  [63:0] default_data,
    input  [71:0] old_slot,
    output [71:0] slot
);

    // Action memory
    wire        final_hit = hit & final_pass;
    wire        action_enable = (final_hit | action_write) & ~rst;
    wire [7:0]  action_address = action_write ? write_index : pointer;
    wire [63:0] action_data;

    emlu_sram_256x64 u_action (
        .clk        (clk),
        .enable     (action_enable),
        .write      (action_write),
        .address    (action_address),
        .write_data (write_data),
        .read_data  (action_data)
    );

    // Slot source
    reg       take_entry;
    reg       take_handle;
    reg       take_default;
    reg       take_old;
    reg [6:0] action_id_q5;
    reg [9:0] own_handle_q5;

    always @(posedge clk) begin
        take_entry <= final_hit;
        take_handle <= hit & ~final_pass;
        take_default <= miss;
        take_old <= keep;
    end

    always @(posedge gclk_q5) begin
        action_id_q5 <= action_id;
        own_handle_q5 <= own_handle;
    end

    // New slot
    assign slot[71] = take_entry | take_handle | (take_old & old_slot[71]);

    assign slot[70:64] = ({7{take_entry}} & action_id_q5)
                       | ({7{take_default}} & default_id)
                       | ({7{take_old}} & old_slot[70:64]);

    assign slot[63:0] = ({64{take_entry}} & action_data)
                      | ({64{take_handle}} & {54'd0, own_handle_q5})
                      | ({64{take_default}} & default_data)
                      | ({64{take_old}} & old_slot[63:0]);

endmodule
