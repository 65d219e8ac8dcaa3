module cap_lane_config (
    input              clk,
    input              rst_n,
    input              run,
    input              item_valid,
    input              item_sop,
    input      [1:0]   item_index,
    input      [5:0]   item_bytes,
    input      [255:0] item_data,
    input              item_config,
    input      [2:0]   item_vlan,
    input              end_valid,
    input              end_good,
    output             cfg_valid,
    output             cfg_write,
    output     [15:0]  cfg_addr,
    output     [31:0]  cfg_wdata,
    output     [7:0]   cfg_tag,
    output             packet_event
);

localparam [7:0] OP_WRITE = 8'h01;
localparam [7:0] OP_READ = 8'h02;

wire lane_rst_n = rst_n && run;
wire first_word = item_valid && item_sop;
wire second_word = item_valid && item_index == 2'd1 && item_bytes != 6'd0;

reg        config_packet;
reg [63:0] body;

integer i;
integer v;

always @(posedge clk) begin
    if (!lane_rst_n)
        config_packet <= 1'b0;
    else if (first_word)
        config_packet <= item_config;
end

// the eight bytes after the ethertype, at lane byte 22, 26 or 30
always @(posedge clk) begin
    for (v = 0; v < 3; v = v + 1) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (22 + 4*v + i < 32) begin
                if (first_word && item_vlan[v])
                    body[63-8*i -: 8] <= item_data[8*(22+4*v+i) +: 8];
            end else begin
                if (second_word && item_vlan[v])
                    body[63-8*i -: 8] <= item_data[8*(22+4*v+i-32) +: 8];
            end
        end
    end
end

wire [7:0] operation = body[63:56];
wire       accepted = end_valid && end_good && config_packet;

assign packet_event = accepted;
assign cfg_valid = accepted && (operation == OP_WRITE || operation == OP_READ);
assign cfg_write = operation == OP_WRITE;
assign cfg_tag = body[55:48];
assign cfg_addr = body[47:32];
assign cfg_wdata = body[31:0];

endmodule
