module cap_trigger_port (
    input clk,
    input rst_n,
    input trig_valid,
    output reg trig_ready,
    input [31:0] trig_hash,
    input [295:0] trig_tuple,
    input ready_in,
    output reg tq_valid,
    output reg [31:0] tq_hash,
    output reg [295:0] tq_tuple,
    input tq_take,
    output reg trig_accepted
);

    reg skid_valid;
    reg [31:0] skid_hash;
    reg [295:0] skid_tuple;

    wire accept = trig_valid & trig_ready;
    wire head_free = ~tq_valid | tq_take;
    wire head_from_skid = head_free & skid_valid;
    wire head_from_port = head_free & ~skid_valid & accept;
    wire skid_load = accept & ~head_from_port;
    wire head_next = ~head_free | skid_valid | accept;
    wire skid_next = skid_load | (skid_valid & ~head_free);

    // occupancy and ready
    always @(posedge clk) begin
        if (!rst_n) begin
            tq_valid <= 1'b0;
            skid_valid <= 1'b0;
            trig_ready <= 1'b0;
            trig_accepted <= 1'b0;
        end else begin
            tq_valid <= head_next;
            skid_valid <= skid_next;
            trig_ready <= ready_in & ~(head_next & skid_next);
            trig_accepted <= accept;
        end
    end

    // head entry, oldest trigger
    always @(posedge clk) begin
        if (head_from_skid) begin
            tq_hash <= skid_hash;
            tq_tuple <= skid_tuple;
        end else if (head_from_port) begin
            tq_hash <= trig_hash;
            tq_tuple <= trig_tuple;
        end
    end

    // skid entry
    always @(posedge clk) begin
        if (skid_load) begin
            skid_hash <= trig_hash;
            skid_tuple <= trig_tuple;
        end
    end

endmodule
