module cap_lane_fifo #(
    parameter DEPTH = 4,
    parameter WIDTH = 266
) (
    input              write_clk,
    input              write_rst_n,
    input              write_enable,
    input  [WIDTH-1:0] write_data,
    output             write_full,
    input              scan_en,
    input              read_clk,
    input              read_rst_n,
    input              read_enable,
    output [WIDTH-1:0] read_data,
    output             read_valid
);

localparam LENGTH = 2 * DEPTH;
localparam PW = (LENGTH > 8) ? 4 : 3;
localparam OFFSET = ((1 << PW) - LENGTH) / 2;

// the pointer codes are the middle LENGTH codes of the reflected Gray code, which differ in one bit at every step and at the wrap
function [PW-1:0] cyclic_gray;
    input [PW-1:0] index;
    reg   [PW-1:0] shifted;
    begin
        shifted = index + OFFSET[PW-1:0];
        cyclic_gray = shifted ^ (shifted >> 1);
    end
endfunction

function [PW-1:0] advance;
    input [PW-1:0] index;
    begin
        advance = (index == LENGTH[PW-1:0] - 1'b1) ? {PW{1'b0}} : index + 1'b1;
    end
endfunction

function [PW-1:0] entry_of;
    input [PW-1:0] index;
    begin
        entry_of = (index >= DEPTH[PW-1:0]) ? index - DEPTH[PW-1:0] : index;
    end
endfunction

reg  [PW-1:0] write_index;
reg  [PW-1:0] write_gray;
wire [PW-1:0] read_gray_sync;
reg  [PW-1:0] read_index;
reg  [PW-1:0] read_gray;
wire [PW-1:0] write_gray_sync;

wire [PW-1:0] write_entry = entry_of(write_index);
wire [PW-1:0] full_index = (write_index >= DEPTH[PW-1:0]) ? write_entry : write_index + DEPTH[PW-1:0];
wire          write_step = write_enable && !write_full;
wire [PW-1:0] read_entry = entry_of(read_index);
wire          read_step = read_enable && read_valid;

wire [DEPTH*WIDTH-1:0] storage;

// write side
assign write_full = read_gray_sync == cyclic_gray(full_index);

always @(posedge write_clk) begin
    if (!write_rst_n) begin
        write_index <= {PW{1'b0}};
        write_gray <= cyclic_gray({PW{1'b0}});
    end else if (write_step) begin
        write_index <= advance(write_index);
        write_gray <= cyclic_gray(advance(write_index));
    end
end

genvar e;
generate
    for (e = 0; e < DEPTH; e = e + 1) begin : entry
        wire            clock;
        reg [WIDTH-1:0] word;

        cap_clock_gate u_gate (
            .clk         (write_clk),
            .enable      (write_step && write_entry == e),
            .test_enable (scan_en),
            .gclk        (clock)
        );

        always @(posedge clock)
            word <= write_data;

        assign storage[e*WIDTH +: WIDTH] = word;
    end
endgenerate

cap_sync #(.WIDTH(PW)) u_read_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
);

// read side
assign read_valid = read_rst_n && read_gray != write_gray_sync;
assign read_data = storage[read_entry*WIDTH +: WIDTH];

always @(posedge read_clk) begin
    if (!read_rst_n) begin
        read_index <= {PW{1'b0}};
        read_gray <= cyclic_gray({PW{1'b0}});
    end else if (read_step) begin
        read_index <= advance(read_index);
        read_gray <= cyclic_gray(advance(read_index));
    end
end

cap_sync #(.WIDTH(PW)) u_write_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
);

endmodule
