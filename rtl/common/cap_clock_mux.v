module cap_clock_mux (
    input  clk0,
    input  clk1,
    input  select,
    output clk
);

wire select_n;

// the kit has no mux cell, so an AO22 with an inverted select stands in; select is static, so the missing glitch protection does not matter
INVx1_ASAP7_75t_R u_invert (
    .A (select),
    .Y (select_n)
);

AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk)
);

endmodule
