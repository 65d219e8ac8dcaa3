module cap_lane_capture (
    input             lane_fclk,
    input             scan_clk,
    input             scan_mode,
    input      [15:0] lane_data,
    input             lane_frame,
    output            lane_clk,
    output reg [15:0] first_data,
    output reg        first_frame,
    output reg [15:0] second_data,
    output reg        second_frame
);

reg [15:0] rise_data;
reg        rise_frame;
reg [15:0] fall_data;
reg        fall_frame;

cap_clock_mux u_clock_mux (
    .clk0   (lane_fclk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (lane_clk)
);

// pin flops
always @(posedge lane_clk) begin
    rise_data <= lane_data;
    rise_frame <= lane_frame;
end

always @(negedge lane_clk) begin
    fall_data <= lane_data;
    fall_frame <= lane_frame;
end

// one lane cycle on the rising edge
always @(posedge lane_clk) begin
    first_data <= rise_data;
    first_frame <= rise_frame;
    second_data <= fall_data;
    second_frame <= fall_frame;
end

endmodule
