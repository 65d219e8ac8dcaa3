module cap_flow_arbiter (
    input clk,
    input rst_n,
    input enable,
    input [9:0] request,
    output [9:0] grant
);

    // lanes in bits 7:0, walker in bit 8, scrubber in bit 9
    reg [8:0] priority_mask;

    wire [8:0] shared_request = request[8:0];
    wire [8:0] masked_request = shared_request & priority_mask;
    wire [8:0] masked_pick = masked_request & (~masked_request + 9'd1);
    wire [8:0] lowest_pick = shared_request & (~shared_request + 9'd1);
    wire [8:0] pick = (|masked_request) ? masked_pick : lowest_pick;

    assign grant[8:0] = pick & {9{enable}};

    // the scrubber only takes cycles that no lane or walker asks for
    assign grant[9] = enable & request[9] & ~(|shared_request);

    // round robin: priority starts above the last grant
    always @(posedge clk) begin
        if (!rst_n)
            priority_mask <= 9'h1ff;
        else if (|grant[8:0])
            priority_mask <= ~(grant[8:0] | (grant[8:0] - 9'd1));
    end

endmodule
