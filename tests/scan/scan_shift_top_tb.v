`timescale 1ns/10ps

module scan_shift_top_tb;

parameter CHAINS = 36;
parameter LONGEST = 0;
parameter SEED = 1;

localparam PERIOD = 10;
localparam RANDOM = 128;
localparam STEPS = LONGEST + RANDOM + 8;

reg               scan_clk = 1'b0;
reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
wire [CHAINS-1:0] scan_out;
reg               pattern [0:CHAINS-1][0:STEPS-1];
integer           length [0:CHAINS-1];
reg               falling [0:CHAINS-1];
integer           checked [0:CHAINS-1];
integer           wrong [0:CHAINS-1];
integer           errors = 0;
integer           seed = SEED;
integer           step;
integer           chain;
integer           run;
integer           rows;
integer           file;
integer           index;
integer           size;
integer           edge_fall;
integer           shortest;
reg               level;
reg [8*512-1:0]   table_name;

// shift mode: core_clk stays low, so the flops see scan_clk only if the core clock mux selects it
dojran_cap dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b0),
    .lane_fclk  (8'd0),
    .lane_data  (128'd0),
    .lane_frame (8'd0),
    .lane_rst_n (8'd0),
    .trig_valid (1'b0),
    .trig_ready (),
    .trig_hash  (32'd0),
    .trig_tuple (296'd0),
    .exp_tdata  (),
    .exp_tkeep  (),
    .exp_tlast  (),
    .exp_tvalid (),
    .exp_tready (1'b0),
    .scan_clk   (scan_clk),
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
                wrong[chain] = wrong[chain] + 1;
                if (errors <= 10)
                    $display("chain %0d step %0d: scan_out %b, expected %b", chain, step, scan_out[chain], expected);
            end
        end
    end
endtask

initial begin
    // chain table
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length[chain] = 0;
        falling[chain] = 1'b0;
        checked[chain] = 0;
        wrong[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", table_name)) begin
        $display("scan shift FAIL: no chain table given");
        $finish;
    end
    file = $fopen(table_name, "r");
    if (file == 0) begin
        $display("scan shift FAIL: chain table %0s cannot be read", table_name);
        $finish;
    end
    rows = 0;
    while ($fscanf(file, "%d %d %d\n", index, size, edge_fall) == 3) begin
        if (index >= 0 && index < CHAINS) begin
            length[index] = size;
            falling[index] = edge_fall;
        end
        rows = rows + 1;
    end
    $fclose(file);
    if (rows != CHAINS) begin
        $display("scan shift FAIL: %0d rows in the chain table, not %0d", rows, CHAINS);
        $finish;
    end

    // The first RANDOM bits change level after runs of 1 to 32 bits, and the level then holds. Each
    // flop passes on its neighbour's inverse, so a chain stands still except at the run edges, and
    // the functional logic behind the flops sees only a few toggles a step, which keeps the
    // zero-delay simulation quick. STEPS exceeds the longest chain by more than RANDOM, so all
    // the random bits reach scan_out and are compared.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        level = $random(seed);
        run = 0;
        for (step = 0; step < STEPS; step = step + 1) begin
            if (step < RANDOM) begin
                if (run == 0) begin
                    level = !level;
                    run = 1 + ($random(seed) & 31);
                end
                run = run - 1;
            end
            pattern[chain][step] = level;
        end
    end

    // rising-edge chains shift first, then the falling-edge chains in the same cycle
    for (step = 0; step < STEPS; step = step + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (!falling[chain])
                scan_in[chain] = pattern[chain][step];
        #(PERIOD / 2 - 1) scan_clk = 1'b1;
        #1;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (!falling[chain])
                check(chain, step);
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (falling[chain])
                scan_in[chain] = pattern[chain][step];
        #(PERIOD / 2 - 1) scan_clk = 1'b0;
        #1;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (falling[chain])
                check(chain, step);
    end

    // summary
    shortest = STEPS;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] < 1 || length[chain] > LONGEST || checked[chain] <= RANDOM) begin
            errors = errors + 1;
            $display("chain %0d: length %0d, %0d bits checked", chain, length[chain], checked[chain]);
        end
        if (wrong[chain] > 0)
            $display("chain %0d: %0d of %0d bits wrong", chain, wrong[chain], checked[chain]);
        if (length[chain] < shortest)
            shortest = length[chain];
    end
    if (errors == 0)
        $display("scan shift PASS: %0d chains of %0d to %0d flops, %0d steps, seed %0d", CHAINS, shortest, LONGEST, STEPS, SEED);
    else
        $display("scan shift FAIL: %0d mismatches", errors);
    $finish;
end

endmodule
