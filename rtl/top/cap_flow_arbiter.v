module cap_flow_arbiter (
    input clk,
    input rst_n,
    input enable,
    input [7:0] lane_request,
    input [63:0] older,
    input walker_request,
    input scrub_request,
    output [9:0] grant
);

    // lanes in bits 7:0, walker in bit 8, scrubber in bit 9
    genvar i;

    // oldest waiting lane: row i of older marks the lanes whose requests came before lane i's
    wire [7:0] lane_pick;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_pick
            assign lane_pick[i] = lane_request[i] & ~(|(lane_request & older[8*i+7:8*i]));
        end
    endgenerate

    assign grant[7:0] = lane_pick & {8{enable}};

    // walker and scrubber share the cycles that no lane asks for, taking turns when both ask
    reg walker_turn;

    wire spare = enable & ~(|lane_request);
    wire walker_pick = walker_request & (walker_turn | ~scrub_request);

    assign grant[8] = spare & walker_pick;
    assign grant[9] = spare & scrub_request & ~walker_pick;

    always @(posedge clk) begin
        if (!rst_n)
            walker_turn <= 1'b1;
        else if (grant[8])
            walker_turn <= 1'b0;
        else if (grant[9])
            walker_turn <= 1'b1;
    end

endmodule
