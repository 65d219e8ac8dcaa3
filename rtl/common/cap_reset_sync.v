module cap_reset_sync (
    input  clk,
    input  rst_n_in,
    output rst_n
);

reg stage1;
reg stage2;

always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
end

assign rst_n = stage2;

endmodule
