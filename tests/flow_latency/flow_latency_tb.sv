module flow_latency_tb;

    localparam int BANK = 5;
    localparam int BINS = 64;
    localparam int TIMEOUT = 200;
    localparam int PERIODIC_CYCLES = 1100;
    localparam int CLOSED_CYCLES = 400;

    typedef enum int {CLOSED, PERIODIC} pattern_t;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    logic [7:0] lane_req_valid = '0;
    logic [255:0] lane_req_hash = '0;
    logic [71:0] lane_req_addr = '0;
    logic [383:0] lane_req_lap = '0;
    logic [7:0] lane_rsp_valid;
    logic [7:0] lane_rsp_bp_valid;
    logic [23:0] lane_rsp_bp_lane;
    logic [71:0] lane_rsp_bp_addr;
    logic [383:0] lane_rsp_bp_lap;
    logic [255:0] lane_rsp_hash;
    logic [71:0] lane_rsp_addr;
    logic [383:0] lane_rsp_lap;
    logic look_valid = 1'b0;
    logic [31:0] look_hash = BANK;
    logic look_done;
    logic look_hit;
    logic [2:0] look_lane;
    logic [8:0] look_addr;
    logic [47:0] look_lap;
    logic [455:0] wptr = '0;
    logic [359:0] wptr_below;

    // the top registers each lane's lap less one beside its pointer
    always_comb
        for (int lane = 0; lane < 8; lane++)
            wptr_below[45*lane +: 45] = wptr[57*lane+12 +: 45] - 45'd1;
    logic sweep_done;

    cap_flow_table dut (.*);

    longint edge_number = 0;

    always @(posedge clk)
        edge_number <= edge_number + 1;

    // stimulus settings, changed only between falling edges
    pattern_t pattern = CLOSED;
    int spacing = 27;
    bit sending = 1'b0;
    bit recording = 1'b0;
    bit filling = 1'b0;
    int fill_count = 0;
    longint next_edge [8];
    longint pending [8][$];
    bit walker_on = 1'b0;
    longint walker_start = 0;
    bit [31:0] random_state = 32'h2545f491;
    string run_name = "";

    // results of one group
    int closed_hist [8][BINS];
    int periodic_hist [2][BINS];
    int periodic_total [2];
    int periodic_late [2];
    int periodic_near [2];
    int periodic_max [2];
    int closed_max = 0;
    int staggered_max = 0;
    int closed_responses = 0;
    string closed_max_run = "";
    string periodic_max_run [2];
    int runs = 0;
    int overall_max = 0;
    int lookups = 0;
    int clear_reads = 0;

    function automatic bit [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic bit [31:0] bank_hash(input bit [7:0] address);
        bit [31:0] value = next_random();
        return {4'd0, value[16:0], address, 3'(BANK)};
    endfunction

    function automatic void record(input int lane, input int delay);
        int index;
        if (!recording)
            return;
        if (delay >= BINS)
            $fatal(1, "lane %0d answered after %0d edges in run %s", lane, delay, run_name);
        if (pattern == CLOSED) begin
            closed_hist[lane][delay]++;
            closed_responses++;
            if (run_name.substr(0, 13) != "closed aligned" && delay > staggered_max)
                staggered_max = delay;
            if (delay > closed_max) begin
                closed_max = delay;
                closed_max_run = run_name;
            end
        end else begin
            index = spacing - 27;
            periodic_hist[index][delay]++;
            periodic_total[index]++;
            if (delay >= spacing)
                periodic_late[index]++;
            else if (delay == spacing - 1)
                periodic_near[index]++;
            if (delay > periodic_max[index]) begin
                periodic_max[index] = delay;
                periodic_max_run[index] = run_name;
            end
        end
    endfunction

    // lanes, each with its flow_req and flow_rsp registers
    always @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            if (lane_rsp_valid[i]) begin
                if (pending[i].size() == 0)
                    $fatal(1, "lane %0d answered with no request outstanding in run %s", i, run_name);
                record(i, int'(edge_number - pending[i].pop_front()));
                if (pattern == CLOSED)
                    next_edge[i] = edge_number + 1;
            end

            // a request loaded while the last one still waits would be merged into it
            if (lane_req_valid[i] && dut.request_valid[i] && !dut.lane_granted[i])
                $fatal(1, "lane %0d request merged into a waiting one in run %s", i, run_name);

            if (sending && edge_number == next_edge[i] && !(filling && fill_count >= 256)) begin
                lane_req_valid[i] <= 1'b1;
                lane_req_hash[32*i +: 32] <= bank_hash(filling ? 8'(fill_count) : 8'(next_random()));
                pending[i].push_back(edge_number);
                if (filling)
                    fill_count++;
                if (pattern == PERIODIC)
                    next_edge[i] += spacing;
            end else begin
                lane_req_valid[i] <= 1'b0;
            end

            if (pending[i].size() != 0 && edge_number - pending[i][0] > TIMEOUT)
                $fatal(1, "lane %0d unanswered for %0d edges in run %s", i, TIMEOUT, run_name);
        end
    end

    // walker, a new lookup one cycle after each result
    always @(posedge clk) begin
        if (look_done) begin
            look_valid <= 1'b0;
        end else if (walker_on && !look_valid && edge_number >= walker_start) begin
            look_valid <= 1'b1;
            look_hash <= bank_hash(8'(next_random()));
            if (recording)
                lookups++;
        end
    end

    always @(posedge clk)
        if (recording && dut.g_bank[BANK].grant[9] && dut.g_bank[BANK].scrub_clear)
            clear_reads++;

    task automatic drain();
        int waited = 0;
        sending = 1'b0;
        walker_on = 1'b0;
        while (look_valid || pending[0].size() || pending[1].size() || pending[2].size() || pending[3].size()
               || pending[4].size() || pending[5].size() || pending[6].size() || pending[7].size()) begin
            @(negedge clk);
            waited++;
            if (waited > 1000)
                $fatal(1, "no drain after run %s", run_name);
        end
        repeat (4) @(negedge clk);
    endtask

    // every link is written at lap 0, address 0, so with the pointers at lap 1 the scrubber finds each one stale
    task automatic start_table(input bit stale, input int prime_lane);
        @(negedge clk);
        rst_n = 1'b0;
        wptr = '0;
        if (stale)
            for (int i = 0; i < 8; i++)
                wptr[57*i+9] = 1'b1;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        while (!sweep_done)
            @(negedge clk);
        @(negedge clk);

        // fill the bank
        if (stale) begin
            pattern = CLOSED;
            filling = 1'b1;
            fill_count = 0;
            for (int i = 0; i < 8; i++)
                next_edge[i] = edge_number + i;
            sending = 1'b1;
            while (fill_count < 256)
                @(negedge clk);
            drain();
            filling = 1'b0;
        end

        // one request alone, so that this lane is last in the round robin
        pattern = CLOSED;
        for (int i = 0; i < 8; i++)
            next_edge[i] = -1;
        next_edge[prime_lane] = edge_number;
        sending = 1'b1;
        @(negedge clk);
        sending = 1'b0;
        drain();
    endtask

    task automatic run_once(input string name, input bit stale, input bit walker, input pattern_t kind,
                            input int period, input int offsets [8], input int prime_lane, input int idle,
                            input int walker_offset);
        start_table(stale, prime_lane);
        repeat (idle) @(negedge clk);
        run_name = name;
        pattern = kind;
        spacing = period;
        for (int i = 0; i < 8; i++)
            next_edge[i] = edge_number + offsets[i];
        walker_start = edge_number + walker_offset;
        walker_on = walker;
        recording = 1'b1;
        sending = 1'b1;
        repeat (kind == CLOSED ? CLOSED_CYCLES : PERIODIC_CYCLES) @(negedge clk);
        drain();
        recording = 1'b0;
        runs++;
    endtask

    function automatic string histogram(input int counts [BINS]);
        string text = "";
        for (int d = 0; d < BINS; d++)
            if (counts[d] != 0)
                text = {text, $sformatf(" %0d:%0d", d, counts[d])};
        return text;
    endfunction

    task automatic run_group(input string group, input bit stale, input bit walker);
        int offsets [8];
        int idle_last = stale ? 15 : 0;
        int walker_last = walker ? 3 : 0;
        int group_max;

        foreach (closed_hist[i, d])
            closed_hist[i][d] = 0;
        foreach (periodic_hist[k, d])
            periodic_hist[k][d] = 0;
        for (int k = 0; k < 2; k++) begin
            periodic_total[k] = 0;
            periodic_late[k] = 0;
            periodic_near[k] = 0;
            periodic_max[k] = 0;
            periodic_max_run[k] = "";
        end
        closed_max = 0;
        staggered_max = 0;
        closed_responses = 0;
        closed_max_run = "";
        runs = 0;
        lookups = 0;
        clear_reads = 0;

        // closed loop, all lanes at once
        for (int prime_lane = 0; prime_lane < 8; prime_lane++)
            for (int idle = 0; idle <= idle_last; idle++)
                for (int walker_offset = 0; walker_offset <= walker_last; walker_offset++) begin
                    offsets = '{default: 0};
                    run_once($sformatf("closed aligned, lane %0d last, idle %0d, walker at %0d", prime_lane, idle,
                             walker_offset), stale, walker, CLOSED, 0, offsets, prime_lane, idle, walker_offset);
                end

        // closed loop, staggered
        for (int step = 1; step <= 9; step++)
            for (int reverse = 0; reverse < 2; reverse++) begin
                for (int i = 0; i < 8; i++)
                    offsets[i] = step * (reverse ? 7 - i : i);
                run_once($sformatf("closed staggered by %0d%s", step, reverse ? " from lane 7" : ""), stale, walker,
                         CLOSED, 0, offsets, 7, 0, 0);
            end
        for (int seed = 0; seed < 8; seed++) begin
            for (int i = 0; i < 8; i++)
                offsets[i] = next_random() % 41;
            run_once($sformatf("closed random start %0d", seed), stale, walker, CLOSED, 0, offsets, seed, seed, seed % 4);
        end

        // every 27 or 28 cycles
        for (int period = 27; period <= 28; period++) begin
            for (int prime_lane = 0; prime_lane < 8; prime_lane++)
                for (int idle = 0; idle <= idle_last; idle += 5) begin
                    offsets = '{default: 0};
                    run_once($sformatf("every %0d, aligned, lane %0d last, idle %0d", period, prime_lane, idle), stale,
                             walker, PERIODIC, period, offsets, prime_lane, idle, prime_lane % 4);
                end
            for (int step = 1; step <= 8; step++) begin
                for (int i = 0; i < 8; i++)
                    offsets[i] = step * i;
                run_once($sformatf("every %0d, staggered by %0d", period, step), stale, walker, PERIODIC, period,
                         offsets, 7, step, step % 4);
            end
            for (int seed = 0; seed < 8; seed++) begin
                for (int i = 0; i < 8; i++)
                    offsets[i] = next_random() % period;
                run_once($sformatf("every %0d, random phases %0d", period, seed), stale, walker, PERIODIC, period,
                         offsets, seed, seed, seed % 4);
            end
        end

        group_max = closed_max;
        for (int k = 0; k < 2; k++)
            if (periodic_max[k] > group_max)
                group_max = periodic_max[k];

        $display("group %s: %0d runs, %0d walker lookups, %0d scrubber clear writes", group, runs, lookups, clear_reads);
        $display("  closed loop: %0d responses, max %0d edges (%s), %0d with staggered or random starts", closed_responses,
                 closed_max, closed_max_run, staggered_max);
        for (int i = 0; i < 8; i++)
            $display("    lane %0d:%s", i, histogram(closed_hist[i]));
        for (int k = 0; k < 2; k++) begin
            $display("  every %0d cycles: %0d responses, max %0d edges (%s), %0d at or after the next request, %0d one edge before it",
                     27 + k, periodic_total[k], periodic_max[k], periodic_max_run[k], periodic_late[k], periodic_near[k]);
            $display("    all lanes:%s", histogram(periodic_hist[k]));
        end
        if (closed_responses == 0 || periodic_total[0] == 0 || periodic_total[1] == 0)
            $fatal(1, "group %s recorded no responses", group);
        if (group_max > overall_max)
            overall_max = group_max;
        $display("FLOW_LATENCY group %s max %0d late27 %0d late28 %0d", group, group_max, periodic_late[0],
                 periodic_late[1]);
    endtask

    initial begin
        run_group("lanes", 1'b0, 1'b0);
        run_group("walker", 1'b0, 1'b1);
        run_group("scrubber", 1'b1, 1'b0);
        run_group("both", 1'b1, 1'b1);
        $display("FLOW_LATENCY max %0d", overall_max);
        $finish;
    end

endmodule
