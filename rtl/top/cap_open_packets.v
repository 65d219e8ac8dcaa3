module cap_open_packets (
    input              clk,
    input              rst_n,

    input      [7:0]   lane_rsp_valid,
    input      [255:0] lane_rsp_hash,
    input      [71:0]  lane_rsp_addr,
    input      [383:0] lane_rsp_lap,
    input      [7:0]   lane_rsp_bp_valid,
    input      [23:0]  lane_rsp_bp_lane,
    input      [71:0]  lane_rsp_bp_addr,
    input      [383:0] lane_rsp_bp_lap,

    input      [7:0]   ring_wr_valid,
    input      [71:0]  ring_wr_addr,

    output reg [7:0]   open_valid,
    output reg [71:0]  open_addr,
    output reg [383:0] open_lap,
    output reg [255:0] open_hash,
    output reg [7:0]   open_bp_valid,
    output reg [63:0]  open_bp_hot,
    output reg [71:0]  open_bp_addr,
    output reg [383:0] open_bp_lap
);

genvar i;

generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry

        // the column samples the write at the pins at the next edge, so the entry clears at that edge
        wire written = ring_wr_valid[i] && ring_wr_addr[9*i+8:9*i] == open_addr[9*i+8:9*i];

        always @(posedge clk) begin
            if (!rst_n)
                open_valid[i] <= 1'b0;
            else
                open_valid[i] <= lane_rsp_valid[i] | (open_valid[i] & ~written);
        end

        // back-pointer lane one-hot for the walker's pass
        always @(posedge clk) begin
            if (lane_rsp_valid[i]) begin
                open_addr[9*i+8:9*i] <= lane_rsp_addr[9*i+8:9*i];
                open_lap[48*i+47:48*i] <= lane_rsp_lap[48*i+47:48*i];
                open_hash[32*i+31:32*i] <= lane_rsp_hash[32*i+31:32*i];
                open_bp_valid[i] <= lane_rsp_bp_valid[i];
                open_bp_hot[8*i+7:8*i] <= 8'd1 << lane_rsp_bp_lane[3*i+2:3*i];
                open_bp_addr[9*i+8:9*i] <= lane_rsp_bp_addr[9*i+8:9*i];
                open_bp_lap[48*i+47:48*i] <= lane_rsp_bp_lap[48*i+47:48*i];
            end
        end

    end
endgenerate

endmodule
