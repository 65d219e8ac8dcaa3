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

    reg land_valid;
    reg [31:0] land_hash;
    reg [295:0] land_tuple;

    // the port reaches only the landing register and its valid flop; every load enable comes from flops
    wire accept = trig_valid & trig_ready;
    wire head_free = ~tq_valid | tq_take;
    wire land_free = ~land_valid | head_free;
    wire head_load = head_free & land_valid;
    wire head_next = ~head_free | land_valid;
    wire land_next = (land_valid & ~head_free) | accept;

    // occupancy and ready
    always @(posedge clk) begin
        if (!rst_n) begin
            tq_valid <= 1'b0;
            land_valid <= 1'b0;
            trig_ready <= 1'b0;
            trig_accepted <= 1'b0;
        end else begin
            tq_valid <= head_next;
            land_valid <= land_next;
            trig_ready <= ready_in & ~(head_next & land_next);
            trig_accepted <= accept;
        end
    end

    // landing entry, newest trigger
    always @(posedge clk) begin
        if (land_free) begin
            land_hash <= trig_hash;
            land_tuple <= trig_tuple;
        end
    end

    // head entry, oldest trigger
    always @(posedge clk) begin
        if (head_load) begin
            tq_hash <= land_hash;
            tq_tuple <= land_tuple;
        end
    end

endmodule
