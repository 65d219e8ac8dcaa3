module cap_read_tree (
    input              clk,
    input              rst_n,

    input      [7:0]   col_valid,
    input      [2047:0] col_data,

    output reg         centre_valid,
    output reg [255:0] centre_data
);

// columns drive zero without a read, so the tree is an or of all eight
wire [255:0] west = col_data[255:0] | col_data[511:256] | col_data[767:512] | col_data[1023:768];
wire [255:0] east = col_data[1279:1024] | col_data[1535:1280] | col_data[1791:1536] | col_data[2047:1792];

always @(posedge clk) begin
    if (!rst_n)
        centre_valid <= 1'b0;
    else
        centre_valid <= |col_valid;
end

always @(posedge clk)
    centre_data <= west | east;

endmodule
