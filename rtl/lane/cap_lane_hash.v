module cap_lane_hash #(
    parameter BYTES = 37
) (
    input                    clk,
    input                    rst_n,
    input                    in_valid,
    input                    in_flag,
    input  [8*BYTES-1:0]     in_data,
    output reg               out_valid,
    output reg               out_flag,
    output reg [31:0]        out_hash
);

localparam WIDTH = 8 * BYTES;
localparam GROUPS = 4;
localparam [31:0] POLY = 32'h82F63B78;

// one zero bit through the reflected register
function [31:0] step_zero;
    input [31:0] value;
    begin
        step_zero = (value >> 1) ^ (value[0] ? POLY : 32'd0);
    end
endfunction

// input bits that reach output bit k; the first byte is the most significant and each byte goes in lsb first
function [WIDTH-1:0] column_mask;
    input [4:0] k;
    integer q;
    reg [31:0] effect;
    begin
        column_mask = {WIDTH{1'b0}};
        effect = POLY;
        for (q = WIDTH - 1; q >= 0; q = q - 1) begin
            column_mask[8 * (BYTES - 1 - q / 8) + q % 8] = effect[k];
            effect = step_zero(effect);
        end
    end
endfunction

// initial value carried through every bit, then the final xor
function [31:0] constant_part;
    input integer length;
    integer q;
    reg [31:0] value;
    begin
        value = 32'hFFFFFFFF;
        for (q = 0; q < length; q = q + 1)
            value = step_zero(value);
        constant_part = ~value;
    end
endfunction

localparam [31:0] CONSTANT = constant_part(WIDTH);

reg  [32*GROUPS-1:0] partial;
reg                  stage_valid;
reg                  stage_flag;
wire [32*GROUPS-1:0] partial_next;
wire [31:0]          combined;

// stage 1: one xor tree per output bit and group
genvar g;
genvar k;
generate
    for (k = 0; k < 32; k = k + 1) begin : column
        localparam [WIDTH-1:0] MASK = column_mask(k);
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            localparam LOW = g * WIDTH / GROUPS;
            localparam HIGH = (g + 1) * WIDTH / GROUPS;
            assign partial_next[32*g + k] = ^(in_data[HIGH-1:LOW] & MASK[HIGH-1:LOW]);
        end
    end
endgenerate

always @(posedge clk) begin
    partial <= partial_next;
end

// stage 2: groups and constant
assign combined = partial[31:0] ^ partial[63:32] ^ partial[95:64] ^ partial[127:96] ^ CONSTANT;

always @(posedge clk) begin
    out_hash <= combined;
end

// valid and flag beside the data
always @(posedge clk) begin
    if (!rst_n) begin
        stage_valid <= 1'b0;
        out_valid <= 1'b0;
    end else begin
        stage_valid <= in_valid;
        out_valid <= stage_valid;
    end
end

always @(posedge clk) begin
    stage_flag <= in_flag;
    out_flag <= stage_flag;
end

endmodule
