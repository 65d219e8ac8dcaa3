`timescale 1ns/1ps

module tb_export;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    logic         wk_valid = 1'b0;
    logic [255:0] wk_data = '0;
    logic [31:0]  wk_keep = '0;
    logic         wk_last = 1'b0;
    wire          wk_credit;

    wire          rsp_valid;
    wire  [255:0] rsp_data;
    wire          rsp_take;
    wire          rsp_sent;

    wire  [255:0] exp_tdata;
    wire  [31:0]  exp_tkeep;
    wire          exp_tlast;
    wire          exp_tvalid;
    logic         exp_tready = 1'b0;

    logic [7:0]   cfg_req_valid = '0;
    logic [7:0]   cfg_req_write = '0;
    logic [127:0] cfg_req_addr = '0;
    logic [255:0] cfg_req_wdata = '0;
    logic [63:0]  cfg_req_tag = '0;

    wire  [7:0]   reg_req_valid;
    wire  [7:0]   reg_req_write;
    wire  [63:0]  reg_req_addr;
    wire  [255:0] reg_req_wdata;
    logic [7:0]   reg_rsp_valid = '0;
    logic [255:0] reg_rsp_rdata = '0;

    logic         sweep_done = 1'b0;
    logic         trig_accepted = 1'b0;
    logic         walk_exported = 1'b0;
    wire  [15:0]  walk_limit;

    cap_export u_export (
        .clk        (clk),
        .rst_n      (rst_n),
        .wk_valid   (wk_valid),
        .wk_data    (wk_data),
        .wk_keep    (wk_keep),
        .wk_last    (wk_last),
        .wk_credit  (wk_credit),
        .rsp_valid  (rsp_valid),
        .rsp_data   (rsp_data),
        .rsp_take   (rsp_take),
        .rsp_sent   (rsp_sent),
        .exp_tdata  (exp_tdata),
        .exp_tkeep  (exp_tkeep),
        .exp_tlast  (exp_tlast),
        .exp_tvalid (exp_tvalid),
        .exp_tready (exp_tready)
    );

    cap_config u_config (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_req_valid (cfg_req_valid),
        .cfg_req_write (cfg_req_write),
        .cfg_req_addr  (cfg_req_addr),
        .cfg_req_wdata (cfg_req_wdata),
        .cfg_req_tag   (cfg_req_tag),
        .reg_req_valid (reg_req_valid),
        .reg_req_write (reg_req_write),
        .reg_req_addr  (reg_req_addr),
        .reg_req_wdata (reg_req_wdata),
        .reg_rsp_valid (reg_rsp_valid),
        .reg_rsp_rdata (reg_rsp_rdata),
        .sweep_done    (sweep_done),
        .trig_accepted (trig_accepted),
        .walk_exported (walk_exported),
        .walk_limit    (walk_limit),
        .rsp_valid     (rsp_valid),
        .rsp_data      (rsp_data),
        .rsp_take      (rsp_take),
        .rsp_sent      (rsp_sent)
    );

    // results
    string test_name = "reset";
    string test_names [$];
    int    test_errors [string];
    int    total_errors = 0;

    task automatic fail(string message);
        $display("FAIL %s: %s (cycle %0d)", test_name, message, cycle);
        test_errors[test_name] = test_errors[test_name] + 1;
        total_errors++;
    endtask

    task automatic begin_test(string name);
        test_name = name;
        test_names.push_back(name);
        test_errors[name] = 0;
        $display("test %s", name);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    // lane register model
    // each lane registers the access at its pins and answers from a second
    // register, two cycles after reg_req_valid, with noise on rdata otherwise
    logic [7:0]  lane_in_valid = '0;
    logic [7:0]  lane_in_write = '0;
    logic [7:0]  lane_in_addr [8];
    logic [31:0] lane_in_wdata [8];
    logic [31:0] lane_scratch [8];
    int          lane_accesses [8];

    function automatic logic [31:0] lane_value(int lane, logic [7:0] offset);
        return {4'hA, 4'(lane), 16'h5C3E, offset};
    endfunction

    initial
        for (int l = 0; l < 8; l++) begin
            lane_scratch[l] = '0;
            lane_accesses[l] = 0;
        end

    always @(posedge clk)
        for (int l = 0; l < 8; l++) begin
            lane_in_valid[l] <= reg_req_valid[l];
            lane_in_write[l] <= reg_req_write[l];
            lane_in_addr[l] <= reg_req_addr[8*l +: 8];
            lane_in_wdata[l] <= reg_req_wdata[32*l +: 32];
            reg_rsp_valid[l] <= lane_in_valid[l];
            if (lane_in_valid[l] && rst_n) begin
                lane_accesses[l]++;
                if (lane_in_addr[l][7:5] != 3'd0 || lane_in_addr[l][1:0] != 2'd0)
                    fail($sformatf("lane %0d got access to offset %h", l, lane_in_addr[l]));
                if (lane_in_addr[l] == 8'h14)
                    reg_rsp_rdata[32*l +: 32] <= lane_scratch[l];
                else
                    reg_rsp_rdata[32*l +: 32] <= lane_value(l, lane_in_addr[l]);
                if (lane_in_write[l] && lane_in_addr[l] == 8'h14)
                    lane_scratch[l] <= lane_in_wdata[l];
            end else begin
                reg_rsp_rdata[32*l +: 32] <= $urandom();
            end
        end

    // register model of the whole map
    logic [15:0] model_walk_limit = 16'd1024;
    logic [31:0] model_top_scratch = '0;
    logic [31:0] model_lane_scratch [8];
    int          model_trig_count = 0;
    int          model_export_packets = 0;
    int          model_drops = 0;

    initial
        for (int l = 0; l < 8; l++)
            model_lane_scratch[l] = '0;

    function automatic bit model_read(logic [15:0] addr, output logic [31:0] data);
        data = '0;
        if (addr[15:11] == 5'd0 && addr[7:5] == 3'd0 && addr[1:0] == 2'd0) begin
            if (addr[7:0] == 8'h14)
                data = model_lane_scratch[addr[10:8]];
            else
                data = lane_value(int'(addr[10:8]), addr[7:0]);
            return 1'b0;
        end
        case (addr)
            16'h0800: data = 32'h44434150;
            16'h0804: data = {16'd0, model_walk_limit};
            16'h0808: data = {31'd0, sweep_done};
            16'h080C: data = model_trig_count;
            16'h0810: data = model_export_packets;
            16'h0814: data = model_drops;
            16'h0818: data = model_top_scratch;
            default: return 1'b1;
        endcase
        return 1'b0;
    endfunction

    task automatic model_write(logic [15:0] addr, logic [31:0] data);
        if (addr[15:11] == 5'd0 && addr[7:0] == 8'h14)
            model_lane_scratch[addr[10:8]] = data;
        else if (addr == 16'h0804)
            model_walk_limit = data[15:0];
        else if (addr == 16'h0818)
            model_top_scratch = data;
    endtask

    // configuration requests
    typedef struct {
        logic [7:0]  tag;
        logic [15:0] addr;
        logic [31:0] data;
        bit          missing;
    } response_t;

    response_t expected_responses [8][$];
    int        lane_next [8];
    logic [7:0] next_tag = 8'd0;
    int        reads_open = 0;

    initial
        for (int l = 0; l < 8; l++)
            lane_next[l] = 0;

    // a lane sends at most one access every 30 cycles
    task automatic request(int lane, bit write, logic [15:0] addr, logic [31:0] wdata, bit dropped = 1'b0);
        response_t expected;
        @(posedge clk);
        while (cycle < lane_next[lane])
            @(posedge clk);
        expected.tag = next_tag;
        expected.addr = addr;
        next_tag = next_tag + 8'd1;
        cfg_req_valid[lane] <= 1'b1;
        cfg_req_write[lane] <= write;
        cfg_req_addr[16*lane +: 16] <= addr;
        cfg_req_wdata[32*lane +: 32] <= wdata;
        cfg_req_tag[8*lane +: 8] <= expected.tag;
        if (write) begin
            model_write(addr, wdata);
        end else if (dropped) begin
            model_drops++;
        end else begin
            expected.missing = model_read(addr, expected.data);
            expected_responses[lane].push_back(expected);
            reads_open++;
        end
        lane_next[lane] = cycle + 30;
        @(posedge clk);
        cfg_req_valid[lane] <= 1'b0;
    endtask

    task automatic wait_lanes_free();
        for (int l = 0; l < 8; l++)
            while (lane_next[l] > cycle)
                @(posedge clk);
    endtask

    function automatic int responses_waiting();
        int count = 0;
        for (int l = 0; l < 8; l++)
            count += expected_responses[l].size();
        return count;
    endfunction

    // walker model
    logic [288:0] walker_pending [$];
    logic [288:0] expected_walk [$];
    int           walker_rate = 100;
    localparam int WALKER_CREDITS = 8;

    int           credits = WALKER_CREDITS;
    int           credits_seen;

    always @(posedge clk)
        if (!rst_n) begin
            credits <= WALKER_CREDITS;
            wk_valid <= 1'b0;
        end else begin
            credits_seen = credits - int'(wk_valid) + int'(wk_credit);
            if (credits_seen > WALKER_CREDITS || credits_seen < 0)
                fail($sformatf("walker credits at %0d", credits_seen));
            if (credits_seen > 0 && walker_pending.size() > 0 && $urandom_range(99) < walker_rate) begin
                {wk_last, wk_keep, wk_data} <= walker_pending.pop_front();
                wk_valid <= 1'b1;
            end else begin
                wk_valid <= 1'b0;
                wk_data <= {8{$urandom()}};
            end
            credits <= credits_seen;
        end

    function automatic logic [255:0] random_word();
        logic [255:0] word;
        for (int w = 0; w < 8; w++)
            word[32*w +: 32] = $urandom();
        return word;
    endfunction

    task automatic queue_walk_word(logic [255:0] data, logic [31:0] keep, bit last);
        walker_pending.push_back({last, keep, data});
        expected_walk.push_back({last, keep, data});
    endtask

    // records open with type 1, 2 or 3, never 4
    task automatic queue_record(int data_words);
        logic [255:0] word;
        int kind = $urandom_range(3, 1);
        word = random_word();
        word[7:0] = 8'(kind);
        if (kind == 1) begin
            queue_walk_word(word, '1, 1'b0);
            queue_walk_word(random_word(), '1, 1'b1);
        end else if (kind == 3) begin
            queue_walk_word(word, '1, 1'b1);
        end else begin
            queue_walk_word(word, '1, 1'b0);
            for (int w = 1; w <= data_words; w++)
                queue_walk_word(random_word(), (w == data_words) ? 32'($urandom()) : '1, w == data_words);
        end
    endtask

    // export pattern
    int ready_mode = 0;
    int ready_percent = 50;
    int burst_left = 0;
    bit burst_state = 1'b0;

    always @(posedge clk)
        case (ready_mode)
            0: exp_tready <= 1'b1;
            1: exp_tready <= $urandom_range(99) < ready_percent;
            2: begin
                if (burst_left == 0) begin
                    burst_state = ~burst_state;
                    burst_left = $urandom_range(40, 1);
                end
                burst_left--;
                exp_tready <= burst_state;
            end
            default: exp_tready <= 1'b0;
        endcase

    // output checker
    bit           at_boundary = 1'b1;
    bit           stalled = 1'b0;
    logic [288:0] stalled_word;
    int           last_drops_field = 0;
    int           responses_seen = 0;
    int           walk_words_seen = 0;
    logic [288:0] expected_word;
    response_t    expected_response;
    int           response_lane;

    always @(posedge clk)
        if (!rst_n) begin
            if (cycle >= 2 && exp_tvalid !== 1'b0)
                fail("exp_tvalid not low in reset");
            at_boundary = 1'b1;
            stalled = 1'b0;
        end else begin
            if (stalled && (exp_tvalid !== 1'b1 || {exp_tlast, exp_tkeep, exp_tdata} !== stalled_word))
                fail("word changed while exp_tready was low");
            stalled = exp_tvalid && !exp_tready;
            stalled_word = {exp_tlast, exp_tkeep, exp_tdata};
            if (exp_tvalid && exp_tready) begin
                if (at_boundary && exp_tdata[7:0] == 8'h04) begin
                    responses_seen++;
                    response_lane = int'(exp_tdata[10:8]);
                    if (exp_tkeep !== '1 || exp_tlast !== 1'b1)
                        fail("response not a single full word");
                    if (exp_tdata[255:96] !== '0 || exp_tdata[15:12] !== '0 || exp_tdata[31:24] !== '0)
                        fail("response has non-zero reserved bits");
                    if (int'(exp_tdata[95:80]) < last_drops_field || int'(exp_tdata[95:80]) > model_drops)
                        fail($sformatf("response drop count %0d out of order", exp_tdata[95:80]));
                    last_drops_field = int'(exp_tdata[95:80]);
                    if (expected_responses[response_lane].size() == 0) begin
                        fail($sformatf("unexpected response for lane %0d", response_lane));
                    end else begin
                        expected_response = expected_responses[response_lane].pop_front();
                        reads_open--;
                        if (exp_tdata[23:16] !== expected_response.tag || exp_tdata[47:32] !== expected_response.addr
                            || exp_tdata[79:48] !== expected_response.data || exp_tdata[11] !== expected_response.missing)
                            fail($sformatf("response lane %0d tag %h addr %h data %h missing %b, expected tag %h addr %h data %h missing %b",
                                           response_lane, exp_tdata[23:16], exp_tdata[47:32], exp_tdata[79:48], exp_tdata[11],
                                           expected_response.tag, expected_response.addr, expected_response.data,
                                           expected_response.missing));
                    end
                end else begin
                    walk_words_seen++;
                    if (expected_walk.size() == 0) begin
                        fail($sformatf("unexpected word %h", exp_tdata[31:0]));
                    end else begin
                        expected_word = expected_walk.pop_front();
                        if ({exp_tlast, exp_tkeep, exp_tdata} !== expected_word)
                            fail($sformatf("walk word %h keep %h last %b, expected %h keep %h last %b",
                                           exp_tdata[31:0], exp_tkeep, exp_tlast,
                                           expected_word[31:0], expected_word[287:256], expected_word[288]));
                    end
                end
                at_boundary = exp_tlast;
            end
        end

    // coverage of the cases under test
    int cover_wait_in_record = 0;
    int cover_wait_empty_queue = 0;
    int cover_answer_while_queued = 0;
    int cover_held_full = 0;
    int cover_skid_used = 0;

    always @(posedge clk)
        if (rst_n) begin
            if (rsp_valid && u_export.in_record)
                cover_wait_in_record++;
            if (rsp_valid && u_export.in_record && u_export.queue_count == 0)
                cover_wait_empty_queue++;
            if (reg_rsp_valid != 8'd0 && u_config.pending_valid != 8'd0)
                cover_answer_while_queued++;
            if (u_config.held_count == 4'd8)
                cover_held_full++;
            if (u_export.skid_valid)
                cover_skid_used++;
        end

    task automatic wait_idle(int limit);
        int waited = 0;
        while ((expected_walk.size() != 0 || responses_waiting() != 0 || walker_pending.size() != 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("not idle after %0d cycles: %0d walk words, %0d responses outstanding",
                           limit, expected_walk.size(), responses_waiting()));
        wait_cycles(10);
    endtask

    task automatic random_reads(int count);
        int lane;
        int pick;
        int free_lanes [$];
        logic [15:0] addr;
        for (int n = 0; n < count; n++) begin
            free_lanes = {};
            while (reads_open >= 8 || free_lanes.size() == 0) begin
                @(posedge clk);
                free_lanes = {};
                for (int l = 0; l < 8; l++)
                    if (lane_next[l] <= cycle)
                        free_lanes.push_back(l);
            end
            lane = free_lanes[$urandom_range(free_lanes.size() - 1)];
            pick = $urandom_range(5);
            case (pick)
                0: addr = 16'h0800;
                1: addr = 16'h0818;
                2: addr = {5'd0, 3'($urandom()), 3'd0, 3'($urandom()), 2'd0};
                3: addr = 16'h0804;
                4: addr = 16'h0900 + 16'($urandom_range(255));
                default: addr = {5'd0, 3'($urandom()), 3'd0, 3'd5, 2'd0};
            endcase
            request(lane, 1'b0, addr, '0);
            wait_cycles($urandom_range(12));
        end
    endtask

    initial begin
        int queued;

        // reset
        begin_test("reset");
        ready_mode = 0;
        wait_cycles(8);
        if (reg_req_valid !== 8'd0 || rsp_valid !== 1'b0)
            fail("control outputs not reset");
        rst_n <= 1'b1;
        @(posedge clk);
        if (walk_limit !== 16'd1024)
            fail("WALK_LIMIT reset value");
        wait_cycles(4);

        // top registers and the decode
        begin_test("registers");
        repeat (3) begin
            trig_accepted <= 1'b1;
            walk_exported <= 1'b1;
            @(posedge clk);
            trig_accepted <= 1'b0;
            walk_exported <= 1'b0;
            model_trig_count++;
            model_export_packets++;
            @(posedge clk);
        end
        sweep_done <= 1'b1;
        wait_cycles(2);
        fork
            request(0, 1'b0, 16'h0800, '0);
            request(1, 1'b0, 16'h0804, '0);
            request(2, 1'b0, 16'h0808, '0);
            request(3, 1'b0, 16'h080C, '0);
            request(4, 1'b0, 16'h0810, '0);
            request(5, 1'b0, 16'h0814, '0);
            request(6, 1'b0, 16'h0818, '0);
            request(7, 1'b0, 16'h081C, '0);
        join
        wait_idle(200);
        fork
            request(0, 1'b1, 16'h0804, 32'hBEEF_0020);
            request(1, 1'b1, 16'h0818, 32'h1234_5678);
            request(2, 1'b1, 16'h0800, 32'h0000_0000);
            request(3, 1'b1, 16'h081C, 32'hFFFF_FFFF);
            request(4, 1'b1, 16'h0514, 32'hCAFE_0005);
            request(5, 1'b1, 16'h0534, 32'hDEAD_0005);
        join
        wait_cycles(40);
        if (walk_limit !== 16'h0020)
            fail($sformatf("walk_limit %h after write", walk_limit));
        fork
            request(0, 1'b0, 16'h0804, '0);
            request(1, 1'b0, 16'h0818, '0);
            request(2, 1'b0, 16'h0800, '0);
            request(3, 1'b0, 16'h0514, '0);
            request(4, 1'b0, 16'h0534, '0);
            request(5, 1'b0, 16'h0801, '0);
            request(6, 1'b0, 16'h0020, '0);
            request(7, 1'b0, 16'h0900, '0);
        join
        fork
            request(0, 1'b0, 16'hF800, '0);
            request(1, 1'b0, 16'h07FC, '0);
            request(2, 1'b0, 16'h0014, '0);
            request(3, 1'b0, 16'h001C, '0);
        join
        wait_idle(300);
        if (lane_scratch[5] !== 32'hCAFE_0005)
            fail("lane 5 scratch not written");

        // a lane read answers while other lanes queue
        begin_test("lane_read_queue");
        wait_lanes_free();
        fork
            request(3, 1'b0, 16'h0504, '0);
            request(0, 1'b0, 16'h0800, '0);
            request(1, 1'b1, 16'h0214, 32'h0000_2222);
            request(2, 1'b0, 16'h0710, '0);
            request(4, 1'b0, 16'h0818, '0);
            request(5, 1'b0, 16'h0118, '0);
            request(6, 1'b1, 16'h0614, 32'h0000_6666);
            request(7, 1'b0, 16'h0F00, '0);
        join
        wait_cycles(40);
        fork
            request(3, 1'b0, 16'h0214, '0);
            request(5, 1'b0, 16'h0614, '0);
            request(6, 1'b0, 16'h031C, '0);
        join
        wait_idle(300);
        if (cover_answer_while_queued == 0)
            fail("no lane answer arrived while requests were pending");

        // back-pressure with walks and reads
        begin_test("back_pressure");
        for (int pattern = 0; pattern < 6; pattern++) begin
            case (pattern)
                0: begin ready_mode = 0; walker_rate = 100; end
                1: begin ready_mode = 1; ready_percent = 50; walker_rate = 100; end
                2: begin ready_mode = 1; ready_percent = 90; walker_rate = 70; end
                3: begin ready_mode = 1; ready_percent = 15; walker_rate = 100; end
                4: begin ready_mode = 2; walker_rate = 100; end
                default: begin ready_mode = 1; ready_percent = 60; walker_rate = 30; end
            endcase
            for (int r = 0; r < 40; r++)
                queue_record($urandom_range(14, 1));
            random_reads(24);
            wait_idle(20000);
        end
        if (cover_skid_used == 0)
            fail("skid register never used");

        // responses wait for record ends
        begin_test("between_records");
        ready_mode = 1;
        ready_percent = 80;
        walker_rate = 20;
        for (int r = 0; r < 20; r++)
            queue_record(14);
        random_reads(40);
        wait_idle(20000);
        if (cover_wait_in_record == 0 || cover_wait_empty_queue == 0)
            fail($sformatf("response never waited inside a record (%0d, %0d cycles)",
                           cover_wait_in_record, cover_wait_empty_queue));

        // more than eight reads outstanding
        begin_test("read_drops");
        ready_mode = 3;
        wait_lanes_free();
        fork
            request(0, 1'b0, 16'h0800, '0);
            request(1, 1'b0, 16'h0104, '0);
            request(2, 1'b0, 16'h0818, '0);
            request(3, 1'b0, 16'h0300, '0);
            request(4, 1'b0, 16'h0AAA, '0);
            request(5, 1'b0, 16'h0814, '0);
            request(6, 1'b0, 16'h0608, '0);
            request(7, 1'b0, 16'h071C, '0);
        join
        wait_cycles(20);
        fork
            request(0, 1'b0, 16'h0800, '0, 1'b1);
            request(1, 1'b0, 16'h0204, '0, 1'b1);
            request(2, 1'b0, 16'h0818, '0, 1'b1);
            request(3, 1'b0, 16'h0900, '0, 1'b1);
            request(4, 1'b1, 16'h0818, 32'h0BAD_F00D);
        join
        wait_cycles(20);
        queued = responses_waiting();
        if (queued != 8)
            fail($sformatf("%0d responses expected before release", queued));
        if (cover_held_full == 0)
            fail("eight responses never held");
        ready_mode = 1;
        ready_percent = 50;
        wait_idle(500);
        request(5, 1'b0, 16'h0814, '0);
        request(6, 1'b0, 16'h0818, '0);
        wait_idle(200);
        if (last_drops_field != 4)
            fail($sformatf("drop count field %0d, expected 4", last_drops_field));

        // credits returned
        begin_test("credits");
        wait_cycles(20);
        if (credits != WALKER_CREDITS || wk_valid)
            fail($sformatf("walker holds %0d credits when idle", credits));
        if (u_config.held_count != 0)
            fail("responses still counted as held");

        $display("responses %0d, walk words %0d, waits in record %0d (empty queue %0d), skid cycles %0d",
                 responses_seen, walk_words_seen, cover_wait_in_record, cover_wait_empty_queue, cover_skid_used);
        begin
            automatic int passed = 0;
            automatic int failed = 0;
            foreach (test_names[t])
                if (test_errors[test_names[t]] == 0)
                    passed++;
                else
                    failed++;
            $display("export: %0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "export unit test failed");
        end
        $finish;
    end

    initial begin
        #500000;
        fail("time-out");
        $fatal(1, "export unit test timed out");
    end

endmodule
