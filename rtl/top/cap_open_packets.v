module cap_open_packets (
    input               clk,
    input               rst_n,

    input      [7:0]    lane_rsp_valid,
    input      [255:0]  lane_rsp_hash,
    input      [71:0]   lane_rsp_addr,
    input      [383:0]  lane_rsp_lap,
    input      [7:0]    lane_rsp_bp_valid,
    input      [23:0]   lane_rsp_bp_lane,
    input      [71:0]   lane_rsp_bp_addr,
    input      [383:0]  lane_rsp_bp_lap,

    input      [7:0]    ring_wr_valid,
    input      [71:0]   ring_wr_addr,

    output reg [15:0]   open_valid,
    output reg [143:0]  open_addr,
    output reg [79:0]   open_hash,
    output reg [15:0]   open_bp_valid,
    output reg [127:0]  open_bp_hot,
    output reg [143:0]  open_bp_addr,
    output reg [767:0]  open_bp_lap
);

// Entries 2i and 2i+1 belong to lane i. An entry keeps no lap, which the walker takes from the lane's pointer,
// and only hash[31:27], because the bucket that linked the packet has already matched hash[26:0].
genvar i;
genvar k;

generate
    for (i = 0; i < 8; i = i + 1) begin : g_lane

        // a response takes entry 0 when it is free, else entry 1
        wire [1:0] load;

        assign load[0] = lane_rsp_valid[i] & ~open_valid[2*i];
        assign load[1] = lane_rsp_valid[i] & open_valid[2*i] & ~open_valid[2*i+1];

        for (k = 0; k < 2; k = k + 1) begin : g_entry
            localparam E = 2 * i + k;

            // the column samples the write at the pins at the next edge, so the entry clears at that edge
            wire written = ring_wr_valid[i] && ring_wr_addr[9*i+8:9*i] == open_addr[9*E+8:9*E];

            always @(posedge clk) begin
                if (!rst_n)
                    open_valid[E] <= 1'b0;
                else
                    open_valid[E] <= load[k] | (open_valid[E] & ~written);
            end

            // back-pointer lane one-hot for the walker's pass
            always @(posedge clk) begin
                if (load[k]) begin
                    open_addr[9*E+8:9*E] <= lane_rsp_addr[9*i+8:9*i];
                    open_hash[5*E+4:5*E] <= lane_rsp_hash[32*i+31:32*i+27];
                    open_bp_valid[E] <= lane_rsp_bp_valid[i];
                    open_bp_hot[8*E+7:8*E] <= 8'd1 << lane_rsp_bp_lane[3*i+2:3*i];
                    open_bp_addr[9*E+8:9*E] <= lane_rsp_bp_addr[9*i+8:9*i];
                    open_bp_lap[48*E+47:48*E] <= lane_rsp_bp_lap[48*i+47:48*i];
                end
            end
        end
    end
endgenerate

`ifndef SYNTHESIS
// a random power-up state is not judged before the first reset
reg reset_seen;

initial reset_seen = 1'b0;

always @(posedge clk)
    if (rst_n === 1'b0)
        reset_seen <= 1'b1;

// a lane has at most two packets between flow response and descriptor write
genvar checked;

generate
    for (checked = 0; checked < 8; checked = checked + 1) begin : g_checks
        entry_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) lane_rsp_valid[checked] |-> !(&open_valid[2*checked+1:2*checked]));
    end
endgenerate
`endif

endmodule
