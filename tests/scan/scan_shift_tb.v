`timescale 1ns/10ps

module scan_shift_tb;

parameter LENGTH0 = 0;
parameter LENGTH1 = 0;
parameter LENGTH2 = 0;
parameter LENGTH3 = 0;
parameter SEED = 1;

localparam PERIOD = 10;
localparam LONGEST = (LENGTH0 > LENGTH2 ? (LENGTH0 > LENGTH3 ? LENGTH0 : LENGTH3) : (LENGTH2 > LENGTH3 ? LENGTH2 : LENGTH3));
localparam STEPS = LONGEST + 64;

reg        scan_clk = 1'b0;
reg  [3:0] scan_in = 4'd0;
wire [3:0] scan_out;
reg        pattern [0:3][0:STEPS-1];
integer    length [0:3];
integer    checked [0:3];
integer    errors = 0;
integer    seed = SEED;
integer    step;
integer    chain;
integer    run;
reg        level;

// shift mode: scan_mode selects scan_clk for the lane clock, and the top delivers scan_clk on core_clk
cap_lane dut (
    .core_clk   (scan_clk),
    .lane_fclk  (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b0),
    .lane_rst_n (1'b0),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
);

// After active edge k of its chain, scan_out shows the bit shifted in at edge k - length + 1,
// inverted once for every flop, since each scan flop drives its successor from QN.
task check;
    input integer chain;
    input integer step;
    reg expected;
    begin
        if (step >= length[chain] - 1) begin
            expected = pattern[chain][step - length[chain] + 1] ^ length[chain][0];
            checked[chain] = checked[chain] + 1;
            if (scan_out[chain] !== expected) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("chain %0d step %0d: scan_out %b, expected %b", chain, step, scan_out[chain], expected);
            end
        end
    end
endtask

initial begin
    length[0] = LENGTH0;
    length[1] = LENGTH1;
    length[2] = LENGTH2;
    length[3] = LENGTH3;
    // The pattern changes level after runs of 1 to 32 bits. Each flop passes on its neighbour's
    // inverse, so within a run the chain stands still, and the functional logic behind the flops
    // toggles only at the run edges, which keeps the zero-delay simulation quick.
    for (chain = 0; chain < 4; chain = chain + 1) begin
        checked[chain] = 0;
        level = $random(seed);
        run = 0;
        for (step = 0; step < STEPS; step = step + 1) begin
            if (run == 0) begin
                level = !level;
                run = 1 + ($random(seed) & 31);
            end
            pattern[chain][step] = level;
            run = run - 1;
        end
    end

    // chains 0, 2 and 3 shift on the rising edge and chain 1 on the falling edge
    for (step = 0; step < STEPS; step = step + 1) begin
        scan_in[0] = pattern[0][step];
        scan_in[2] = pattern[2][step];
        scan_in[3] = pattern[3][step];
        #(PERIOD / 2 - 1) scan_clk = 1'b1;
        #1;
        check(0, step);
        check(2, step);
        check(3, step);
        scan_in[1] = pattern[1][step];
        #(PERIOD / 2 - 1) scan_clk = 1'b0;
        #1;
        check(1, step);
    end

    for (chain = 0; chain < 4; chain = chain + 1) begin
        if (length[chain] < 1 || checked[chain] < 64) begin
            errors = errors + 1;
            $display("chain %0d: length %0d, %0d bits checked", chain, length[chain], checked[chain]);
        end
    end
    if (errors == 0)
        $display("scan shift PASS: chains of %0d, %0d, %0d and %0d flops, %0d steps", LENGTH0, LENGTH1, LENGTH2, LENGTH3, STEPS);
    else
        $display("scan shift FAIL: %0d mismatches", errors);
    $finish;
end

endmodule
