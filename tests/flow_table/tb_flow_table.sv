module tb_flow_table;

    localparam int BUCKETS = 2048;
    localparam int REQUEST_SPACING = 30;
    localparam int RESPONSE_LIMIT = 25;
    localparam int LOOK_LIMIT = 40;
    localparam int TRAFFIC_CYCLES = 30000;
    localparam int QUIET_CYCLES = 12000;
    localparam int QUIET_LANE = 7;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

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
    logic [31:0] look_hash = '0;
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

    // bank ports
    logic [7:0] bank_ce;
    logic [7:0] bank_we;
    logic [7:0] bank_addr [8];
    logic [31:0] bank_wdata [8];

    for (genvar b = 0; b < 8; b++) begin : g_monitor
        assign bank_ce[b] = dut.g_bank[b].u_bank.ce;
        assign bank_we[b] = dut.g_bank[b].u_bank.we;
        assign bank_addr[b] = dut.g_bank[b].u_bank.addr;
        assign bank_wdata[b] = dut.g_bank[b].u_bank.wdata;
    end

    // bucket model
    bit model_valid [BUCKETS];
    bit [15:0] model_tag [BUCKETS];
    bit [2:0] model_lane [BUCKETS];
    bit [56:0] model_position [BUCKETS];
    bit [15:0] probe_tag [BUCKETS];

    // lanes
    bit [56:0] pointer [8];
    bit [56:0] last_link [8];
    int pointer_rate [8];
    bit pending [8];
    bit [31:0] pending_hash [8];
    bit [56:0] pending_link [8];
    longint pending_cycle [8];
    longint head_cycle [8];
    longint last_request_cycle [8];

    // walker
    bit look_active;
    bit look_release;
    longint look_cycle;
    bit look_scheduled;
    int look_delay;
    int look_offset;
    bit [31:0] look_next_hash;
    bit race_armed;
    int race_index;
    int races = 0;
    bit look_watch;
    int look_watch_offset;
    bit [10:0] look_watch_index;
    bit [56:0] look_watch_head;

    // run state
    typedef enum {MODE_RESET, MODE_SWEEP, MODE_SCAN, MODE_TRAFFIC} mode_t;
    mode_t mode = MODE_RESET;
    bit quiet = 1'b0;
    int scan_index;
    longint cycle = 0;
    longint edges_since_reset = 0;
    int errors = 0;

    // figures
    int responses = 0;
    int chained = 0;
    int lookups = 0;
    int look_hits = 0;
    int scrub_clears = 0;
    int quiet_clears = 0;
    int quiet_heads = 0;
    int max_latency = 0;
    longint max_distance = 0;
    int offset_before [8];
    int offset_after [8];

    function automatic bit [47:0] expand_lap(bit [2:0] short_lap, bit [47:0] pointer_lap);
        bit [47:0] lap;
        lap = {pointer_lap[47:3], short_lap};
        if (short_lap > pointer_lap[2:0])
            lap[47:3] = pointer_lap[47:3] - 45'd1;
        return lap;
    endfunction

    function automatic bit [56:0] expanded_position(int index);
        bit [56:0] link;
        link = model_position[index];
        return {expand_lap(link[11:9], pointer[model_lane[index]][56:9]), link[8:0]};
    endfunction

    // order of positions modulo 2^57
    function automatic bit earlier(bit [56:0] first, bit [56:0] second);
        bit [56:0] step;
        step = second - first;
        return step != 0 && !step[56];
    endfunction

    task automatic fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors >= 20)
            $fatal(1, "too many errors");
    endtask

    function automatic bit [31:0] pick_hash();
        bit [31:0] hash;
        hash = $urandom;
        if ($urandom_range(3) != 0) begin
            hash[2:0] = 3'($urandom_range(7));
            hash[10:3] = $urandom_range(1) ? 8'd3 : 8'd200;
            hash[26:11] = $urandom_range(2) != 0 ? 16'haaaa : 16'h5555;
        end
        return hash;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n)
            edges_since_reset <= 0;
        else
            edges_since_reset <= edges_since_reset + 1;
    end

    // sweep
    task automatic check_sweep();
        if (!rst_n)
            return;
        if (sweep_done != (edges_since_reset >= 256))
            fail($sformatf("sweep_done %0d after %0d cycles", sweep_done, edges_since_reset));
        if (edges_since_reset < 256) begin
            for (int b = 0; b < 8; b++) begin
                if (!bank_ce[b] || !bank_we[b] || bank_wdata[b] != 0 || bank_addr[b] != 8'(edges_since_reset))
                    fail($sformatf("bank %0d not clearing address %0d in the sweep", b, edges_since_reset));
            end
        end
    endtask

    // order of arrival: a lane is granted only when no lane request to the bank arrived before it, or in the same
    // cycle from a lower lane, and the walker only when no lane request waits for the bank
    int last_grant [8];
    int walker_grants = 0;
    int walker_grants_behind = 0;

    task automatic check_order(int bank, int granted);
        longint grant_cycle;
        grant_cycle = cycle - 3;
        for (int j = 0; j < 8; j++) begin
            bit waiting;
            if (j == granted)
                continue;
            waiting = pending[j] && pending_hash[j][2:0] == 3'(bank) && pending_cycle[j] < grant_cycle;
            if (!waiting)
                continue;
            if (granted == 8)
                fail($sformatf("bank %0d granted the walker while lane %0d waited", bank, j));
            else if (pending_cycle[j] < pending_cycle[granted] || (pending_cycle[j] == pending_cycle[granted] && j < granted))
                fail($sformatf("bank %0d granted lane %0d of cycle %0d before lane %0d of cycle %0d", bank, granted,
                    pending_cycle[granted], j, pending_cycle[j]));
        end
        if (granted == 8) begin
            walker_grants++;
            if (grant_cycle > look_cycle + 1)
                walker_grants_behind++;
        end
        last_grant[bank] = granted;
    endtask

    // lane responses against the model
    task automatic check_responses();
        for (int i = 0; i < 8; i++) begin
            if (pending[i] && cycle - pending_cycle[i] > RESPONSE_LIMIT)
                fail($sformatf("lane %0d has no response after %0d cycles", i, cycle - pending_cycle[i]));
            if (!lane_rsp_valid[i])
                continue;
            if (!pending[i]) begin
                fail($sformatf("lane %0d response without a request", i));
                continue;
            end
            begin
                int index;
                int latency;
                bit [31:0] hash;
                bit [56:0] link;
                bit expect_valid;
                hash = pending_hash[i];
                link = pending_link[i];
                index = int'(hash[10:0]);
                latency = int'(cycle - pending_cycle[i]);
                if (latency > max_latency)
                    max_latency = latency;
                pending[i] = 1'b0;
                check_order(int'(hash[2:0]), i);
                if (head_cycle[i] != cycle - 1)
                    fail($sformatf("lane %0d response without its head written in the cycle before", i));
                if (lane_rsp_hash[32*i +: 32] != hash || lane_rsp_addr[9*i +: 9] != link[8:0] || lane_rsp_lap[48*i +: 48] != link[56:9])
                    fail($sformatf("lane %0d response carries the wrong request link", i));
                expect_valid = model_valid[index] && model_tag[index] == hash[26:11];
                if (lane_rsp_bp_valid[i] != expect_valid)
                    fail($sformatf("lane %0d bucket %0d back-pointer valid %0d, model %0d", i, index, lane_rsp_bp_valid[i], expect_valid));
                else if (expect_valid) begin
                    bit [56:0] expected;
                    expected = expanded_position(index);
                    if (expected != model_position[index])
                        fail($sformatf("bucket %0d lap aliased", index));
                    if (lane_rsp_bp_lane[3*i +: 3] != model_lane[index] || lane_rsp_bp_addr[9*i +: 9] != expected[8:0] || lane_rsp_bp_lap[48*i +: 48] != expected[56:9])
                        fail($sformatf("lane %0d bucket %0d back-pointer %0d:%0h:%0h, model %0d:%0h:%0h", i, index,
                            lane_rsp_bp_lane[3*i +: 3], lane_rsp_bp_lap[48*i +: 48], lane_rsp_bp_addr[9*i +: 9],
                            model_lane[index], expected[56:9], expected[8:0]));
                    chained++;
                end
                model_valid[index] = 1'b1;
                model_tag[index] = hash[26:11];
                model_lane[index] = 3'(i);
                model_position[index] = link;
                responses++;
            end
        end
    endtask

    // bank writes: lane heads, presented in the cycle before the response, and scrubber clears
    task automatic check_writes();
        if (!sweep_done)
            return;
        for (int b = 0; b < 8; b++) begin
            int index;
            if (!bank_ce[b] || !bank_we[b])
                continue;
            index = int'({bank_addr[b], 3'(b)});
            if (bank_wdata[b] == 0) begin
                if (!model_valid[index])
                    fail($sformatf("scrubber cleared empty bucket %0d", index));
                else if (pointer[model_lane[index]] - expanded_position(index) < 512)
                    fail($sformatf("scrubber cleared live bucket %0d, %0d behind", index, pointer[model_lane[index]] - expanded_position(index)));
                if (model_lane[index] == QUIET_LANE && quiet)
                    quiet_clears++;
                model_valid[index] = 1'b0;
                scrub_clears++;
            end else begin
                bit found;
                found = 1'b0;
                for (int i = 0; i < 8; i++) begin
                    bit [31:0] head;
                    head = {1'b1, pending_hash[i][26:11], 3'(i), pending_link[i][8:0], pending_link[i][11:9]};
                    if (pending[i] && pending_hash[i][2:0] == 3'(b) && bank_addr[b] == pending_hash[i][10:3] && bank_wdata[b] == head) begin
                        found = 1'b1;
                        head_cycle[i] = cycle;
                    end
                end
                if (!found)
                    fail($sformatf("bank %0d writes %0h at %0d, no waiting lane has that head", b, bank_wdata[b], bank_addr[b]));
            end
        end
    endtask

    // reads of stale buckets, which the scrubber is likely to clear next
    task automatic watch_reads();
        race_armed = 1'b0;
        if (!sweep_done || mode != MODE_TRAFFIC)
            return;
        for (int b = 0; b < 8; b++) begin
            int index;
            index = int'({bank_addr[b], 3'(b)});
            if (bank_ce[b] && !bank_we[b] && model_valid[index] && pointer[model_lane[index]] - expanded_position(index) >= 512) begin
                race_armed = 1'b1;
                race_index = index;
            end
        end
    endtask

    // lookups against the model at the cycle of their result
    task automatic check_lookup();
        if (look_active && cycle - look_cycle > LOOK_LIMIT)
            fail("lookup without a result");
        if (!look_done)
            return;
        if (!look_active) begin
            fail("look_done without a lookup");
            return;
        end
        begin
            int index;
            bit expect_hit;
            index = int'(look_hash[10:0]);
            expect_hit = model_valid[index] && model_tag[index] == look_hash[26:11];
            if (look_hit != expect_hit)
                fail($sformatf("lookup of bucket %0d hit %0d, model %0d", index, look_hit, expect_hit));
            else if (expect_hit) begin
                bit [56:0] expected;
                expected = expanded_position(index);
                if (look_lane != model_lane[index] || look_addr != expected[8:0] || look_lap != expected[56:9])
                    fail($sformatf("lookup of bucket %0d gave %0d:%0h:%0h, model %0d:%0h:%0h", index, look_lane, look_lap, look_addr,
                        model_lane[index], expected[56:9], expected[8:0]));
                look_hits++;
            end
            if (look_watch) begin
                bit after;
                after = model_valid[index] && model_position[index] == look_watch_head;
                if (after)
                    offset_after[look_watch_offset]++;
                else
                    offset_before[look_watch_offset]++;
            end
            check_order(int'(look_hash[2:0]), 8);
            look_active = 1'b0;
            look_watch = 1'b0;
            look_release = 1'b1;
            lookups++;
        end
    endtask

    // no bucket may stay linked two laps behind its lane
    task automatic check_age();
        for (int index = 0; index < BUCKETS; index++) begin
            if (model_valid[index]) begin
                longint distance;
                distance = longint'(pointer[model_lane[index]] - model_position[index]);
                if (distance > max_distance)
                    max_distance = distance;
                if (distance >= 1024)
                    fail($sformatf("bucket %0d of lane %0d still linked %0d positions behind", index, model_lane[index], distance));
            end
        end
    endtask

    // lane stimulus
    task automatic drive_lanes();
        lane_req_valid = '0;
        for (int i = 0; i < 8; i++) begin
            int rate;
            rate = (quiet && i == QUIET_LANE) ? 4 : pointer_rate[i];
            if (rst_n && $urandom_range(rate - 1) == 0)
                pointer[i] = pointer[i] + 57'd1;
            wptr[57*i +: 57] = pointer[i];
        end
        if (!sweep_done || mode == MODE_RESET)
            return;
        for (int i = 0; i < 8; i++) begin
            bit [56:0] link;
            bit first;
            first = edges_since_reset == 256 && i == 0;
            if (pending[i] || cycle - last_request_cycle[i] < REQUEST_SPACING)
                continue;
            if (race_armed && !(quiet && i == QUIET_LANE)) begin
                race_armed = 1'b0;
                races++;
                pending_hash[i] = pick_hash();
                pending_hash[i][10:0] = 11'(race_index);
            end else if (!first && (mode != MODE_TRAFFIC || (quiet && i == QUIET_LANE) || $urandom_range(3) != 0)) begin
                continue;
            end else begin
                pending_hash[i] = pick_hash();
            end
            link = pointer[i] - 57'(1 + $urandom_range(7));
            if (!earlier(last_link[i], link))
                link = last_link[i] + 57'd1;
            if (!earlier(link, pointer[i]))
                continue;
            pending[i] = 1'b1;
            pending_link[i] = link;
            pending_cycle[i] = cycle;
            head_cycle[i] = -1;
            last_request_cycle[i] = cycle;
            last_link[i] = link;
            lane_req_valid[i] = 1'b1;
            lane_req_hash[32*i +: 32] = pending_hash[i];
            lane_req_addr[9*i +: 9] = link[8:0];
            lane_req_lap[48*i +: 48] = link[56:9];
            if (!look_active && !look_scheduled && $urandom_range(1) == 0) begin
                look_scheduled = 1'b1;
                look_offset = $urandom_range(7);
                look_delay = look_offset;
                look_next_hash = pending_hash[i];
                look_watch_index = pending_hash[i][10:0];
                look_watch_head = link;
            end
        end
    endtask

    // walker stimulus, holding each lookup through the cycle of its result as a registered walker does
    task automatic drive_walker();
        if (look_release) begin
            look_release = 1'b0;
            return;
        end
        if (look_active)
            return;
        look_valid = 1'b0;
        if (!sweep_done || mode == MODE_RESET)
            return;
        if (mode == MODE_SCAN) begin
            if (scan_index >= BUCKETS)
                return;
            look_hash = {5'($urandom), probe_tag[scan_index], 11'(scan_index)};
            scan_index++;
        end else if (look_scheduled) begin
            if (look_delay > 0) begin
                look_delay--;
                return;
            end
            look_scheduled = 1'b0;
            look_watch = 1'b1;
            look_watch_offset = look_offset;
            look_hash = look_next_hash;
        end else if ($urandom_range(3) == 0) begin
            look_hash = pick_hash();
        end else begin
            return;
        end
        look_valid = 1'b1;
        look_active = 1'b1;
        look_cycle = cycle;
    endtask

    always @(negedge clk) begin
        check_sweep();
        if (rst_n) begin
            check_responses();
            check_lookup();
            if (cycle % 8 == 0)
                check_age();
        end
        drive_lanes();
        drive_walker();
    end

    // the bank pins depend on look_valid, which this bench drives at the falling edge, so they are sampled at the
    // rising edge, where cycle still holds the value of the falling edge before it
    always @(posedge clk) begin
        if (rst_n) begin
            check_writes();
            watch_reads();
        end
    end

    // reset in mid-traffic with the lanes' pointers restarting at the given lap
    task automatic restart(bit [47:0] start_lap);
        @(negedge clk);
        rst_n = 1'b0;
        mode = MODE_RESET;
        quiet = 1'b0;
        for (int index = 0; index < BUCKETS; index++) begin
            probe_tag[index] = model_valid[index] ? model_tag[index] : 16'hffff;
            model_valid[index] = 1'b0;
        end
        for (int b = 0; b < 8; b++)
            last_grant[b] = 8;
        for (int i = 0; i < 8; i++) begin
            pointer[i] = {start_lap, 9'd0} + 57'd40;
            last_link[i] = pointer[i] - 57'd20;
            pointer_rate[i] = 8 << $urandom_range(2);
            pending[i] = 1'b0;
            last_request_cycle[i] = -1000;
        end
        look_active = 1'b0;
        look_release = 1'b0;
        look_scheduled = 1'b0;
        look_watch = 1'b0;
        look_valid = 1'b0;
        repeat ($urandom_range(3, 6)) @(negedge clk);
        rst_n = 1'b1;
        mode = MODE_SWEEP;
        wait (sweep_done);
        mode = MODE_SCAN;
        scan_index = 0;
        wait (scan_index >= BUCKETS && !look_active);
        mode = MODE_TRAFFIC;
    endtask

    task automatic traffic();
        repeat (TRAFFIC_CYCLES - QUIET_CYCLES) @(negedge clk);
        quiet = 1'b1;
        quiet_heads = 0;
        for (int index = 0; index < BUCKETS; index++)
            if (model_valid[index] && model_lane[index] == QUIET_LANE)
                quiet_heads++;
        repeat (QUIET_CYCLES) @(negedge clk);
        for (int index = 0; index < BUCKETS; index++)
            if (model_valid[index] && model_lane[index] == QUIET_LANE)
                fail($sformatf("bucket %0d of the quiet lane is still linked", index));
        $display("quiet lane: %0d heads linked at the start, %0d cleared by the scrubber", quiet_heads, quiet_clears);
        if (quiet_clears == 0)
            fail("the scrubber cleared nothing of the quiet lane");
        quiet_clears = 0;
    endtask

    initial begin
        restart(48'd0);
        traffic();
        restart(48'h7fff_ffff_fffe);
        traffic();
        restart(48'hffff_ffff_ffff);
        traffic();
        $display("responses %0d, chained %0d, longest wait %0d cycles", responses, chained, max_latency);
        $display("lookups %0d, hits %0d, scrubber clears %0d, oldest link %0d positions", lookups, look_hits, scrub_clears, max_distance);
        $display("lane requests sent to a bucket just read while stale: %0d", races);
        $display("walker grants %0d, %0d of them after waiting behind lanes", walker_grants, walker_grants_behind);
        for (int d = 0; d < 8; d++)
            $display("lookup %0d cycles after a lane request: %0d before its update, %0d after", d, offset_before[d], offset_after[d]);
        if (responses == 0 || chained == 0 || look_hits == 0 || scrub_clears == 0 || races == 0)
            fail("a part of the table was not exercised");
        if (errors != 0)
            $fatal(1, "FAIL %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule
