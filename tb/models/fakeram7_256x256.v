module fakeram7_256x256 (
    output reg [255:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [255:0] wd_in,
    input              clk,
    input              ce_in
);

reg [255:0] memory [0:255];

integer index;

// a write edge and an edge with ce_in low leave rd_out unknown, so a user that relies on rd_out holding will fail here
always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
        rd_out <= memory[addr_in];
    else
        rd_out <= {256{1'bx}};

    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
        memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (index = 0; index < 256; index = index + 1)
            memory[index] <= {256{1'bx}};
end

endmodule
