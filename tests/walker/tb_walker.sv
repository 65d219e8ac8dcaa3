`timescale 1ps/1ps

module tb_walker;

typedef struct {
    logic [56:0]  position;
    logic [255:0] data;
} lane_write_t;

typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic         is_data;
    int           lane;
    logic [56:0]  position;
} word_t;

typedef struct {
    logic        valid;
    logic [2:0]  lane;
    logic [8:0]  addr;
    logic [47:0] lap;
} link_t;

localparam int WIRE_LEN = 1500;
localparam int STORED = 8 + WIRE_LEN;
localparam int CHAIN = 25;
localparam int ABORTED = 12;
localparam int LOOK_LATENCY = 4;
localparam int CREDITS = 8;

logic clk = 1'b0;
logic rst_n = 1'b0;

always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
end

// lanes and columns
logic [7:0]    wr_valid = '0;
logic [71:0]   wr_addr = '0;
logic [2047:0] wr_data = '0;
logic [7:0]    ring_phase;
logic [7:0]    phase_seen = '0;
logic [56:0]   lane_w [8];
logic [455:0]  wptr = '0;

logic [7:0]    rd_select;
logic [8:0]    rd_addr;
logic [7:0]    col_valid;
logic [2047:0] col_data;
logic          centre_valid;
logic [255:0]  centre_data;

logic [7:0]    rsp_valid = '0;
logic [255:0]  rsp_hash = '0;
logic [71:0]   rsp_addr = '0;
logic [383:0]  rsp_lap = '0;
logic [7:0]    rsp_bp_valid = '0;
logic [23:0]   rsp_bp_lane = '0;
logic [71:0]   rsp_bp_addr = '0;
logic [383:0]  rsp_bp_lap = '0;

logic [15:0]   open_valid;
logic [143:0]  open_addr;
logic [79:0]   open_hash;
logic [15:0]   open_bp_valid;
logic [127:0]  open_bp_hot;
logic [143:0]  open_bp_addr;
logic [767:0]  open_bp_lap;

logic          tq_valid = 1'b0;
logic [31:0]   tq_hash = '0;
logic [295:0]  tq_tuple = '0;
logic          tq_take;
logic          look_valid;
logic [31:0]   look_hash;
logic          look_done = 1'b0;
logic          look_hit = 1'b0;
logic [2:0]    look_lane = '0;
logic [8:0]    look_addr = '0;
logic [47:0]   look_lap = '0;

logic          wk_valid;
logic [255:0]  wk_data;
logic [31:0]   wk_keep;
logic          wk_last;
logic          wk_credit = 1'b0;
logic [15:0]   walk_limit = '0;
logic          walk_exported;

genvar g;
generate
    for (g = 0; g < 8; g = g + 1) begin : g_column
        cap_ring_column u_column (
            .clk        (clk),
            .rst_n      (rst_n),
            .wr_valid   (wr_valid[g]),
            .wr_addr    (wr_addr[9*g+8:9*g]),
            .wr_data    (wr_data[256*g+255:256*g]),
            .rd_valid   (rd_select[g]),
            .rd_addr    (rd_addr),
            .ring_phase (ring_phase[g]),
            .col_valid  (col_valid[g]),
            .col_data   (col_data[256*g+255:256*g])
        );
    end
endgenerate

cap_read_tree u_tree (
    .clk          (clk),
    .rst_n        (rst_n),
    .col_valid    (col_valid),
    .col_data     (col_data),
    .centre_valid (centre_valid),
    .centre_data  (centre_data)
);

cap_open_packets u_open (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_rsp_valid    (rsp_valid),
    .lane_rsp_hash     (rsp_hash),
    .lane_rsp_addr     (rsp_addr),
    .lane_rsp_lap      (rsp_lap),
    .lane_rsp_bp_valid (rsp_bp_valid),
    .lane_rsp_bp_lane  (rsp_bp_lane),
    .lane_rsp_bp_addr  (rsp_bp_addr),
    .lane_rsp_bp_lap   (rsp_bp_lap),
    .ring_wr_valid     (wr_valid),
    .ring_wr_addr      (wr_addr),
    .open_valid        (open_valid),
    .open_addr         (open_addr),
    .open_hash         (open_hash),
    .open_bp_valid     (open_bp_valid),
    .open_bp_hot       (open_bp_hot),
    .open_bp_addr      (open_bp_addr),
    .open_bp_lap       (open_bp_lap)
);

cap_walker u_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .tq_valid      (tq_valid),
    .tq_hash       (tq_hash),
    .tq_tuple      (tq_tuple),
    .tq_take       (tq_take),
    .look_valid    (look_valid),
    .look_hash     (look_hash),
    .look_done     (look_done),
    .look_hit      (look_hit),
    .look_lane     (look_lane),
    .look_addr     (look_addr),
    .look_lap      (look_lap),
    .wptr          (wptr),
    .open_valid    (open_valid),
    .open_addr     (open_addr),
    .open_hash     (open_hash),
    .open_bp_valid (open_bp_valid),
    .open_bp_hot   (open_bp_hot),
    .open_bp_addr  (open_bp_addr),
    .open_bp_lap   (open_bp_lap),
    .rd_select     (rd_select),
    .rd_addr       (rd_addr),
    .centre_valid  (centre_valid),
    .centre_data   (centre_data),
    .wk_valid      (wk_valid),
    .wk_data       (wk_data),
    .wk_keep       (wk_keep),
    .wk_last       (wk_last),
    .wk_credit     (wk_credit),
    .walk_limit    (walk_limit),
    .walk_exported (walk_exported)
);

// model state
logic [255:0] memory [8][512];
logic [56:0]  written [8][512];
lane_write_t  lane_queue [8][$];
logic [56:0]  next_position [8];
link_t        open_link [16];
link_t        open_bp [16];
logic [31:0]  open_flow [16];
word_t        expected [$];
int           errors = 0;
int           cycle = 0;
bit           bad_slot_done = 1'b0;

always @(posedge clk)
    cycle <= cycle + 1;

// lane side: the partition registers ring_phase once and presents a write for that bank in the next cycle
always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
        lane_write_t w;
        bit bad_slot;
        phase_seen[i] <= ring_phase[i];
        bad_slot = $test$plusargs("bad_slot") && !bad_slot_done && i == 2 && cycle > 100 && lane_queue[i].size() > 0 && lane_queue[i][0].position[0] != phase_seen[i];
        if (rst_n && lane_queue[i].size() > 0 && (lane_queue[i][0].position[0] == phase_seen[i] || bad_slot)) begin
            if (bad_slot)
                bad_slot_done = 1'b1;
            w = lane_queue[i].pop_front();
            wr_valid[i] <= 1'b1;
            wr_addr[9*i +: 9] <= w.position[8:0];
            wr_data[256*i +: 256] <= w.data;
            memory[i][w.position[8:0]] = w.data;
            written[i][w.position[8:0]] = w.position;
            if (w.position + 57'd1 > lane_w[i])
                lane_w[i] <= w.position + 57'd1;
        end else begin
            wr_valid[i] <= 1'b0;
        end
    end
end

// the top registers each lane's pointer once
always @(posedge clk)
    for (int i = 0; i < 8; i++)
        wptr[57*i +: 57] <= lane_w[i];

// credits, returned as the export queue returns them unless held: a word written at one edge leaves the
// queue in the next cycle and its credit is registered at the edge after
bit credit_hold = 1'b0;
int credit_delay = 0;
int owed = 0;
int delay_line [$];
logic word_queued = 1'b0;

always @(posedge clk)
    word_queued <= wk_valid;

always @(posedge clk) begin
    int total;
    total = owed + (word_queued ? 1 : 0);
    if (credit_delay > 0) begin
        delay_line.push_back(word_queued ? 1 : 0);
        total = owed;
        if (delay_line.size() > credit_delay)
            total = total + delay_line.pop_front();
    end
    if (!credit_hold && total > 0) begin
        wk_credit <= 1'b1;
        owed <= total - 1;
    end else begin
        wk_credit <= 1'b0;
        owed <= total;
    end
end

// flow table stub
logic [31:0] bucket_hash [$];
link_t       bucket_head [$];
bit          look_answered = 1'b0;
int          look_wait = 0;

always @(posedge clk) begin
    look_done <= 1'b0;
    if (!look_valid) begin
        look_answered <= 1'b0;
        look_wait <= 0;
    end else if (!look_answered) begin
        if (look_wait == LOOK_LATENCY) begin
            look_done <= 1'b1;
            look_hit <= 1'b0;
            foreach (bucket_hash[k])
                if (bucket_hash[k] == look_hash) begin
                    look_hit <= 1'b1;
                    look_lane <= bucket_head[k].lane;
                    look_addr <= bucket_head[k].addr;
                    look_lap <= bucket_head[k].lap;
                end
            look_answered <= 1'b1;
        end else begin
            look_wait <= look_wait + 1;
        end
    end
end

// open entries, two per lane (2i and 2i+1): a response loads the lane's first free entry at the next edge, and a
// descriptor write clears the entry of its address at the edge that samples it
int open_loads [16];

always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
        bit [1:0] held;
        int e;
        held = {open_link[2*i+1].valid, open_link[2*i].valid};
        for (int k = 0; k < 2; k++) begin
            e = 2 * i + k;
            if (wr_valid[i] && open_link[e].valid && wr_addr[9*i +: 9] == open_link[e].addr)
                open_link[e].valid = 1'b0;
        end
        if (rsp_valid[i]) begin
            if (held == 2'b11) begin
                $display("error: lane %0d response found no free open entry in the model", i);
                errors++;
            end else begin
                e = held[0] ? 2 * i + 1 : 2 * i;
                open_link[e] = link_at(i, {rsp_lap[48*i +: 48], rsp_addr[9*i +: 9]});
                open_bp[e] = '{valid: rsp_bp_valid[i], lane: rsp_bp_lane[3*i +: 3], addr: rsp_bp_addr[9*i +: 9], lap: rsp_bp_lap[48*i +: 48]};
                open_flow[e] = rsp_hash[32*i +: 32];
                open_loads[e]++;
            end
        end
    end
end

always @(negedge clk) begin
    if (rst_n) begin
        for (int e = 0; e < 16; e++) begin
            if (open_valid[e] !== open_link[e].valid) begin
                $display("error: open entry %0d valid %b, model %b", e, open_valid[e], open_link[e].valid);
                errors++;
            end else if (open_valid[e] && (open_addr[9*e +: 9] !== open_link[e].addr
                         || open_hash[5*e +: 5] !== open_flow[e][31:27] || open_bp_valid[e] !== open_bp[e].valid
                         || (open_bp[e].valid && (open_bp_hot[8*e +: 8] !== 8'd1 << open_bp[e].lane
                             || open_bp_addr[9*e +: 9] !== open_bp[e].addr || open_bp_lap[48*e +: 48] !== open_bp[e].lap)))) begin
                $display("error: open entry %0d fields differ from the model", e);
                errors++;
            end
        end
    end
end

// export checker
int walk_words = 0;
int walk_first = -1;
int walk_last_cycle = 0;
int exported_pulses = 0;
int keep_low_words = 0;
bit walk_done = 1'b0;

always @(posedge clk) begin
    if (walk_exported)
        exported_pulses++;
    if (wk_valid) begin
        word_t e;
        if (walk_first < 0)
            walk_first = cycle;
        walk_last_cycle = cycle;
        walk_words++;
        if (expected.size() == 0) begin
            $display("error: word %0d not expected: %h", walk_words, wk_data);
            errors++;
        end else begin
            e = expected.pop_front();
            if (e.is_data && wk_keep == 32'd0) begin
                keep_low_words++;
                if (lane_w[e.lane] - e.position <= 57'd512) begin
                    $display("error: data word at lane %0d position %0d left with keep low but is not lapped", e.lane, e.position);
                    errors++;
                end
            end else if (wk_data !== e.data || wk_keep !== e.keep) begin
                $display("error: word %0d got %h keep %h, expected %h keep %h", walk_words, wk_data, wk_keep, e.data, e.keep);
                errors++;
            end
            if (wk_last !== e.last) begin
                $display("error: word %0d last %b, expected %b", walk_words, wk_last, e.last);
                errors++;
            end
            if (expected.size() == 0)
                walk_done = 1'b1;
        end
    end
end

function automatic logic [56:0] position_of(link_t l);
    return {l.lap, l.addr};
endfunction

function automatic link_t link_at(int lane, logic [56:0] position);
    link_t l;
    l.valid = 1'b1;
    l.lane = lane[2:0];
    l.addr = position[8:0];
    l.lap = position[56:9];
    return l;
endfunction

function automatic logic [255:0] random_word();
    logic [255:0] w;
    for (int k = 0; k < 8; k++)
        w[32*k +: 32] = $urandom;
    return w;
endfunction

function automatic logic [255:0] descriptor(int state, link_t own, logic [31:0] hash, link_t bp, int stored);
    logic [255:0] d = '0;
    d[7:0] = 8'h02;
    d[9:8] = state[1:0];
    d[10] = 1'b1;
    d[13:11] = own.lane;
    d[22:14] = own.addr;
    d[70:23] = own.lap;
    d[102:71] = hash;
    d[103] = bp.valid;
    d[106:104] = bp.valid ? bp.lane : 3'd0;
    d[115:107] = bp.valid ? bp.addr : 9'd0;
    d[163:116] = bp.valid ? bp.lap : 48'd0;
    d[211:164] = {16'd0, $urandom};
    d[227:212] = 16'(stored - 8);
    d[241:228] = 14'(stored);
    return d;
endfunction

task automatic queue_write(int lane, logic [56:0] position, logic [255:0] data);
    lane_write_t w;
    w.position = position;
    w.data = data;
    lane_queue[lane].push_back(w);
endtask

// a stored packet: descriptor at its reserved word, data words after it
task automatic store_packet(int lane, int state, logic [31:0] hash, link_t bp, int stored, bit open, output link_t own);
    int words = (stored + 31) / 32;
    own = link_at(lane, next_position[lane]);
    if (open)
        lane_queue[lane].push_back('{position: next_position[lane], data: memory[lane][next_position[lane][8:0]]});
    else
        queue_write(lane, next_position[lane], descriptor(state, own, hash, bp, stored));
    for (int k = 1; k <= words; k++)
        queue_write(lane, next_position[lane] + 57'(k), random_word());
    next_position[lane] = next_position[lane] + 57'(words + 1);
endtask

task automatic wait_lanes_idle();
    bit busy;
    do begin
        @(posedge clk);
        busy = 1'b0;
        for (int i = 0; i < 8; i++)
            if (lane_queue[i].size() > 0)
                busy = 1'b1;
    end while (busy);
    repeat (4) @(posedge clk);
endtask

function automatic void push_record(logic [255:0] data, logic last);
    word_t e;
    e.data = data;
    e.keep = 32'hffffffff;
    e.last = last;
    e.is_data = 1'b0;
    e.lane = 0;
    e.position = '0;
    expected.push_back(e);
endfunction

function automatic void push_start(int number, logic [31:0] hash, logic [295:0] tuple);
    push_record({152'd0, tuple[295:256], hash, 8'd0, 16'(number), 8'h01}, 1'b0);
    push_record(tuple[255:0], 1'b1);
endfunction

function automatic void push_end(int number, int exported, int opened, int aborted, int reason);
    push_record({181'd0, 3'(reason), 16'(aborted), 16'(opened), 16'(exported), 16'(number), 8'h03}, 1'b1);
endfunction

function automatic void push_packet(link_t l);
    logic [255:0] d = memory[l.lane][l.addr];
    int stored = int'(d[241:228]);
    int words = (stored + 31) / 32;
    push_record(d, words == 0);
    for (int k = 1; k <= words; k++) begin
        word_t e;
        logic [56:0] p = position_of(l) + 57'(k);
        e.data = memory[l.lane][p[8:0]];
        e.keep = (k == words && stored % 32 != 0) ? ~(32'hffffffff << (stored % 32)) : 32'hffffffff;
        e.last = k == words;
        e.is_data = 1'b1;
        e.lane = int'(l.lane);
        e.position = p;
        expected.push_back(e);
    end
endfunction

function automatic int open_entry(link_t l);
    for (int k = 0; k < 2; k++) begin
        int e;
        e = 2 * int'(l.lane) + k;
        if (open_link[e].valid && open_link[e].addr == l.addr && open_link[e].lap == l.lap)
            return e;
    end
    return -1;
endfunction

// reference walk over the model state at trigger time
function automatic void model_walk(int number, logic [31:0] hash, logic [295:0] tuple, int limit);
    link_t l;
    int exported = 0;
    int opened = 0;
    int aborted = 0;
    int reason;
    bit hit = 1'b0;
    push_start(number, hash, tuple);
    foreach (bucket_hash[k])
        if (bucket_hash[k] == hash) begin
            hit = 1'b1;
            l = bucket_head[k];
        end
    if (!hit) begin
        push_end(number, 0, 0, 0, 4);
        return;
    end
    forever begin
        logic [255:0] d;
        if (lane_w[l.lane] - position_of(l) > 57'd512) begin
            reason = 1;
            break;
        end
        if (open_entry(l) >= 0) begin
            int e;
            e = open_entry(l);
            if (open_flow[e] != hash) begin
                reason = 2;
                break;
            end
            opened++;
            if (!open_bp[e].valid) begin
                reason = 0;
                break;
            end
            l = open_bp[e];
            continue;
        end
        d = memory[l.lane][l.addr];
        if (d[7:0] != 8'h02 || !(d[9:8] == 2'd1 || d[9:8] == 2'd2) || d[13:11] != l.lane || d[22:14] != l.addr || d[70:23] != l.lap || d[102:71] != hash) begin
            reason = 2;
            break;
        end
        if (d[9:8] == 2'd2) begin
            aborted++;
        end else begin
            push_packet(l);
            exported++;
        end
        if (!d[103]) begin
            reason = 0;
            break;
        end
        if (d[9:8] == 2'd1 && limit != 0 && exported >= limit) begin
            reason = 3;
            break;
        end
        l.lane = d[106:104];
        l.addr = d[115:107];
        l.lap = d[163:116];
    end
    push_end(number, exported, opened, aborted, reason);
    $display("walker: model of walk %0d: %0d exported, %0d open, %0d aborted, reason %0d", number, exported, opened, aborted, reason);
endfunction

int trigger_count = 0;

task automatic walk(logic [31:0] hash, logic [295:0] tuple, string name, output real rate);
    int pulses_before = exported_pulses;
    int exported_expected = 0;
    foreach (expected[k])
        if (!expected[k].is_data && expected[k].data[7:0] == 8'h02)
            exported_expected++;
    walk_done = 1'b0;
    walk_words = 0;
    walk_first = -1;
    @(negedge clk);
    tq_valid = 1'b1;
    tq_hash = hash;
    tq_tuple = tuple;
    do @(negedge clk); while (!tq_take);
    tq_valid = 1'b0;
    for (int t = 0; !walk_done; t++) begin
        if (t == 20000) begin
            $display("error: walk %s did not end, %0d words left", name, expected.size());
            errors++;
            break;
        end
        @(posedge clk);
    end
    repeat (8) @(posedge clk);
    rate = 100.0 * walk_words / (walk_last_cycle - walk_first + 1);
    if (exported_pulses - pulses_before != exported_expected) begin
        $display("error: walk %s pulsed walk_exported %0d times for %0d packets", name, exported_pulses - pulses_before, exported_expected);
        errors++;
    end
    $display("walker: walk %s: %0d words in %0d cycles, rate %0.2f%%", name, walk_words, walk_last_cycle - walk_first + 1, rate);
endtask

function automatic logic [295:0] random_tuple();
    logic [295:0] t;
    for (int k = 0; k < 10; k++)
        t[32*k +: 32] = $urandom;
    return t;
endfunction

initial begin
    link_t chain [CHAIN];
    link_t null_link;
    link_t open_first;
    link_t open_second;
    link_t open_third;
    link_t open_fourth;
    link_t newer;
    link_t older;
    logic [31:0] flow_one = 32'h6a09e667;
    logic [31:0] flow_two = 32'hbb67ae85;
    logic [31:0] flow_three = 32'h3c6ef372;
    logic [31:0] flow_none = 32'ha54ff53a;
    logic [295:0] tuple_one = random_tuple();
    real rate;
    bit corrupt = $test$plusargs("corrupt_word");

    if ($value$plusargs("credit_delay=%d", credit_delay))
        $display("walker: credits returned %0d cycles late", credit_delay);
    null_link = '{valid: 1'b0, lane: 3'd0, addr: 9'd0, lap: 48'd0};
    for (int i = 0; i < 8; i++) begin
        lane_w[i] = '0;
        next_position[i] = 57'd512;
        for (int a = 0; a < 512; a++)
            written[i][a] = '0;
    end
    for (int e = 0; e < 16; e++) begin
        open_link[e] = null_link;
        open_bp[e] = null_link;
        open_flow[e] = '0;
        open_loads[e] = 0;
    end

    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // lap 0 of every sub-ring holds stale words
    for (int i = 0; i < 8; i++)
        for (int a = 0; a < 512; a++)
            queue_write(i, 57'(a), random_word());
    wait_lanes_idle();

    // chain of flow one over all lanes, oldest first, one aborted packet in it
    for (int j = 0; j < CHAIN; j++)
        store_packet(j % 8, j == ABORTED ? 2 : 1, flow_one, j == 0 ? null_link : chain[j - 1], STORED, 1'b0, chain[j]);
    store_packet(6, 1, flow_one, chain[CHAIN - 1], STORED, 1'b1, open_fourth);
    store_packet(5, 1, flow_one, open_fourth, STORED, 1'b1, open_third);
    store_packet(6, 1, flow_one, open_third, STORED, 1'b1, open_second);
    store_packet(5, 1, flow_one, open_second, STORED, 1'b1, open_first);
    wait_lanes_idle();

    // the four newest packets are open, two on each of lanes 5 and 6: heads in the flow table, descriptors not
    // yet written; lane 5 loads its newer packet first and lane 6 its older one, so each entry side is named
    @(negedge clk);
    rsp_valid = 8'b0110_0000;
    rsp_hash[32*5 +: 32] = flow_one;
    rsp_addr[9*5 +: 9] = open_first.addr;
    rsp_lap[48*5 +: 48] = open_first.lap;
    rsp_bp_valid[5] = 1'b1;
    rsp_bp_lane[3*5 +: 3] = open_second.lane;
    rsp_bp_addr[9*5 +: 9] = open_second.addr;
    rsp_bp_lap[48*5 +: 48] = open_second.lap;
    rsp_hash[32*6 +: 32] = flow_one;
    rsp_addr[9*6 +: 9] = open_fourth.addr;
    rsp_lap[48*6 +: 48] = open_fourth.lap;
    rsp_bp_valid[6] = 1'b1;
    rsp_bp_lane[3*6 +: 3] = chain[CHAIN - 1].lane;
    rsp_bp_addr[9*6 +: 9] = chain[CHAIN - 1].addr;
    rsp_bp_lap[48*6 +: 48] = chain[CHAIN - 1].lap;
    @(negedge clk);
    rsp_addr[9*5 +: 9] = open_third.addr;
    rsp_lap[48*5 +: 48] = open_third.lap;
    rsp_bp_lane[3*5 +: 3] = open_fourth.lane;
    rsp_bp_addr[9*5 +: 9] = open_fourth.addr;
    rsp_bp_lap[48*5 +: 48] = open_fourth.lap;
    rsp_addr[9*6 +: 9] = open_second.addr;
    rsp_lap[48*6 +: 48] = open_second.lap;
    rsp_bp_lane[3*6 +: 3] = open_third.lane;
    rsp_bp_addr[9*6 +: 9] = open_third.addr;
    rsp_bp_lap[48*6 +: 48] = open_third.lap;
    @(negedge clk);
    rsp_valid = '0;
    if (open_valid !== 16'h3c00) begin
        $display("error: open entries %b after four responses", open_valid);
        errors++;
    end

    bucket_hash.push_back(flow_one);
    bucket_head.push_back(open_first);
    bucket_hash.push_back(flow_three);
    bucket_head.push_back(chain[20]);

    // walk one: four open packets passed, an aborted packet skipped, lanes writing at full rate meanwhile
    trigger_count++;
    model_walk(trigger_count, flow_one, tuple_one, 0);
    if (corrupt)
        expected[40].data[17] = ~expected[40].data[17];
    for (int i = 0; i < 8; i++)
        if (i != 5 && i != 6)
            for (int k = 0; k < 200; k++) begin
                queue_write(i, next_position[i], random_word());
                next_position[i]++;
            end
    walk(flow_one, tuple_one, "open and aborted", rate);
    if (rate < 97.0) begin
        $display("error: export rate %0.2f%% is below 97%%", rate);
        errors++;
    end
    wait_lanes_idle();

    // walk two: the first open packet's descriptor is written, so it is read and exported, and its back-pointer
    // names the second entry of lane 6
    queue_write(5, position_of(open_first), descriptor(1, open_first, flow_one, open_second, STORED));
    wait_lanes_idle();
    if (open_valid !== 16'h3800) begin
        $display("error: open entries %b after the descriptor write", open_valid);
        errors++;
    end
    trigger_count++;
    model_walk(trigger_count, flow_one, tuple_one, 0);
    walk(flow_one, tuple_one, "after descriptor write", rate);

    // walk two b: the bucket names the open packet in the second entry of lane 5
    bucket_hash.push_back(flow_one);
    bucket_head.push_back(open_third);
    trigger_count++;
    model_walk(trigger_count, flow_one, tuple_one, 0);
    walk(flow_one, tuple_one, "head in a second entry", rate);

    // walk two c: the third packet's descriptor is written, so the lookup reads it and its back-pointer names
    // the first entry of lane 6; a response of lane 5 then reuses the freed entry for a packet of another flow
    queue_write(5, position_of(open_third), descriptor(1, open_third, flow_one, open_fourth, STORED));
    wait_lanes_idle();
    if (open_valid !== 16'h3000) begin
        $display("error: open entries %b after the second descriptor write", open_valid);
        errors++;
    end
    trigger_count++;
    model_walk(trigger_count, flow_one, tuple_one, 0);
    walk(flow_one, tuple_one, "descriptor names a first entry", rate);
    store_packet(5, 1, flow_two, null_link, STORED, 1'b1, newer);
    wait_lanes_idle();
    @(negedge clk);
    rsp_valid = 8'b0010_0000;
    rsp_hash[32*5 +: 32] = flow_two;
    rsp_addr[9*5 +: 9] = newer.addr;
    rsp_lap[48*5 +: 48] = newer.lap;
    rsp_bp_valid[5] = 1'b0;
    @(negedge clk);
    rsp_valid = '0;
    if (open_valid !== 16'h3400) begin
        $display("error: open entries %b after a response into a freed entry", open_valid);
        errors++;
    end
    for (int e = 0; e < 16; e++)
        if (open_loads[e] != (e == 10 ? 2 : e == 11 || e == 12 || e == 13 ? 1 : 0)) begin
            $display("error: open entry %0d loaded %0d times", e, open_loads[e]);
            errors++;
        end

    // walk two d: a closed packet links to lane 6 one lap and eight laps before an open packet there, at the
    // open packet's address, so the link is lapped and must not pass as open
    begin
        link_t stale_bp;
        link_t closed_one;
        logic [31:0] flow_four = 32'h510e527f;
        for (int laps = 1; laps <= 8; laps += 7) begin
            stale_bp = open_fourth;
            stale_bp.lap = open_fourth.lap - 48'(laps);
            store_packet(4, 1, flow_four, stale_bp, STORED, 1'b0, closed_one);
            wait_lanes_idle();
            bucket_hash.push_back(flow_four);
            bucket_head.push_back(closed_one);
            trigger_count++;
            model_walk(trigger_count, flow_four, tuple_one, 0);
            walk(flow_four, tuple_one, $sformatf("link %0d laps behind an open packet", laps), rate);
        end
    end

    // walk two e: two open packets of lane 7 lie in the lap before its pointer's, linked from a closed packet of
    // lane 1 and from the bucket in turn
    begin
        link_t first_closed;
        link_t lap_first;
        link_t lap_second;
        link_t last_closed;
        logic [31:0] flow_five = 32'h9b05688c;
        store_packet(0, 1, flow_five, null_link, STORED, 1'b0, first_closed);
        while (next_position[7] < 57'd964) begin
            queue_write(7, next_position[7], random_word());
            next_position[7]++;
        end
        store_packet(7, 1, flow_five, first_closed, STORED, 1'b1, lap_first);
        store_packet(7, 1, flow_five, lap_first, STORED, 1'b1, lap_second);
        store_packet(1, 1, flow_five, lap_second, STORED, 1'b0, last_closed);
        wait_lanes_idle();
        for (int k = 0; k < 2; k++) begin
            link_t own;
            link_t bp;
            own = k == 0 ? lap_first : lap_second;
            bp = k == 0 ? first_closed : lap_first;
            @(negedge clk);
            rsp_valid = 8'b1000_0000;
            rsp_hash[32*7 +: 32] = flow_five;
            rsp_addr[9*7 +: 9] = own.addr;
            rsp_lap[48*7 +: 48] = own.lap;
            rsp_bp_valid[7] = 1'b1;
            rsp_bp_lane[3*7 +: 3] = bp.lane;
            rsp_bp_addr[9*7 +: 9] = bp.addr;
            rsp_bp_lap[48*7 +: 48] = bp.lap;
        end
        @(negedge clk);
        rsp_valid = '0;
        if (lane_w[7][56:9] != lap_first.lap + 48'd1 || lane_w[7][8:0] >= lap_first.addr) begin
            $display("error: lane 7 pointer %0d is not in the lap after its open packets", lane_w[7]);
            errors++;
        end
        bucket_hash.push_back(flow_five);
        bucket_head.push_back(last_closed);
        trigger_count++;
        model_walk(trigger_count, flow_five, tuple_one, 0);
        walk(flow_five, tuple_one, "descriptor names an open packet of the lap before", rate);
        bucket_hash.push_back(flow_five);
        bucket_head.push_back(lap_second);
        trigger_count++;
        model_walk(trigger_count, flow_five, tuple_one, 0);
        walk(flow_five, tuple_one, "bucket names an open packet of the lap before", rate);
    end

    // walk three: packet limit
    walk_limit = 16'd5;
    trigger_count++;
    model_walk(trigger_count, flow_one, tuple_one, 5);
    walk(flow_one, tuple_one, "limit", rate);
    walk_limit = 16'd0;

    // walk four: no bucket
    trigger_count++;
    model_walk(trigger_count, flow_none, tuple_one, 0);
    walk(flow_none, tuple_one, "no bucket", rate);

    // walk five: the bucket names a packet of another flow
    trigger_count++;
    model_walk(trigger_count, flow_three, tuple_one, 0);
    walk(flow_three, tuple_one, "mismatch", rate);

    // walk six: export held while lane 3 laps part of a packet and all of the packet it links to
    store_packet(3, 1, flow_two, null_link, STORED, 1'b0, older);
    store_packet(3, 1, flow_two, older, STORED, 1'b0, newer);
    wait_lanes_idle();
    bucket_hash.push_back(flow_two);
    bucket_head.push_back(newer);
    trigger_count++;
    push_start(trigger_count, flow_two, tuple_one);
    push_packet(newer);
    push_end(trigger_count, 1, 0, 0, 1);
    credit_hold = 1'b1;
    fork
        walk(flow_two, tuple_one, "lapped", rate);
        begin
            wait (walk_words == CREDITS);
            repeat (20) @(posedge clk);
            while (next_position[3] < position_of(newer) + 57'd542) begin
                queue_write(3, next_position[3], random_word());
                next_position[3]++;
            end
            wait_lanes_idle();
            credit_hold = 1'b0;
        end
    join
    if (keep_low_words == 0) begin
        $display("error: no lapped data word left with keep low");
        errors++;
    end
    $display("walker: %0d lapped data words left with keep low", keep_low_words);

    if (errors == 0)
        $display("walker: passed");
    else
        $display("walker: failed with %0d errors", errors);
    if (errors != 0)
        $fatal(1, "walker testbench failed");
    $finish;
end

endmodule
