`timescale 1ns / 1ps

module count_restart_tb;

typedef byte unsigned bytes_t[$];

typedef struct {
    longint fall;
    longint rise;
} reset_t;

localparam logic [2:0] LANE = 3'd2;
localparam logic [7:0] LANE_STATUS = 8'h00;
localparam logic [7:0] PKT_STORED = 8'h04;
localparam logic [7:0] PKT_DISCARDED = 8'h08;
localparam logic [7:0] PKT_ABORTED = 8'h0C;
localparam logic [7:0] CFG_PACKETS = 8'h10;
localparam logic [7:0] LANE_SCRATCH = 8'h14;
localparam logic [7:0] WPTR_ADDR = 8'h18;
localparam logic [7:0] WPTR_LAP = 8'h1C;
localparam longint OPEN = 64'h7FFF_FFFF_FFFF_FFFF;

// FIFO_DEPTH is overridden only when the define is given, as in the count reset bench.
`ifdef FIFO_DEPTH
localparam int DEPTH = `FIFO_DEPTH;
`else
localparam int DEPTH = 6;
`endif

logic         core_clk = 1'b0;
logic         lane_fclk = 1'b0;
logic         lane_clock_on = 1'b1;
logic         core_rst_n = 1'b0;
logic         lane_rst_n = 1'b0;
logic [15:0]  lane_data = '0;
logic         lane_frame = 1'b0;
logic         ring_phase = 1'b0;
logic         flow_ready = 1'b0;
logic         reg_req_valid = 1'b0;
logic         reg_req_write = 1'b0;
logic [7:0]   reg_req_addr = '0;
logic [31:0]  reg_req_wdata = '0;

wire          ring_wr_valid;
wire [8:0]    ring_wr_addr;
wire [255:0]  ring_wr_data;
wire [56:0]   ring_wptr;
wire          flow_req_valid;
wire [31:0]   flow_req_hash;
wire [8:0]    flow_req_addr;
wire [47:0]   flow_req_lap;
wire          cfg_req_valid;
wire          cfg_req_write;
wire [15:0]   cfg_req_addr;
wire [31:0]   cfg_req_wdata;
wire [7:0]    cfg_req_tag;
wire          reg_rsp_valid;
wire [31:0]   reg_rsp_rdata;
wire [3:0]    scan_out;

int errors = 0;
int checks = 0;
int requests = 0;

// counts expected in the registers
longint discards = 0;
longint drops = 0;

// 941 ps core cycle
always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
end

// a stopped lane clock rests low, and its edges stay on the whole nanosecond
always #1.0 lane_fclk = lane_clock_on && !lane_fclk;

always @(posedge core_clk)
    ring_phase <= !ring_phase;

`ifdef FIFO_DEPTH
cap_lane #(
    .FIFO_DEPTH (`FIFO_DEPTH)
) dut (
`else
cap_lane dut (
`endif
    .core_clk          (core_clk),
    .lane_fclk         (lane_fclk),
    .scan_clk          (1'b0),
    .core_rst_n        (core_rst_n),
    .lane_rst_n        (lane_rst_n),
    .lane_id           (LANE),
    .lane_data         (lane_data),
    .lane_frame        (lane_frame),
    .ring_phase        (ring_phase),
    .ring_wr_valid     (ring_wr_valid),
    .ring_wr_addr      (ring_wr_addr),
    .ring_wr_data      (ring_wr_data),
    .ring_wptr         (ring_wptr),
    .flow_ready        (flow_ready),
    .flow_req_valid    (flow_req_valid),
    .flow_req_hash     (flow_req_hash),
    .flow_req_addr     (flow_req_addr),
    .flow_req_lap      (flow_req_lap),
    .flow_rsp_valid    (1'b0),
    .flow_rsp_bp_valid (1'b0),
    .flow_rsp_bp_lane  (3'd0),
    .flow_rsp_bp_addr  (9'd0),
    .flow_rsp_bp_lap   (48'd0),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_req_tag       (cfg_req_tag),
    .reg_req_valid     (reg_req_valid),
    .reg_req_write     (reg_req_write),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (reg_req_wdata),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
);

// no packet of this bench has a flow
always @(negedge core_clk)
    if (core_rst_n && flow_req_valid)
        requests++;

// ring writes at the pins
logic [255:0] ring [0:511];
bit           ring_written [0:511];

always @(negedge core_clk)
    if (core_rst_n && ring_wr_valid) begin
        ring[ring_wr_addr] = ring_wr_data;
        ring_written[ring_wr_addr] = 1'b1;
    end

// lane pin monitor
// Edges are numbered as the lane side takes its pins in. A packet start is recorded only while flow_ready
// is low, so every recorded start is a discard, and the rule of the lane reset decides whether it counts.
longint lane_edge = 0;
logic   fall_frame = 1'b0;
logic   pin_high = 1'b0;
longint starts[$];
reset_t resets[$];

always @(negedge lane_fclk)
    fall_frame = lane_frame;

always @(posedge lane_fclk) begin
    lane_edge++;
    if (!lane_rst_n && pin_high)
        resets.push_back('{lane_edge, OPEN});
    if (lane_rst_n && !pin_high && resets.size() > 0 && resets[$].rise == OPEN)
        resets[$].rise = lane_edge;
    pin_high = lane_rst_n;
    if (lane_frame && !fall_frame && !flow_ready)
        starts.push_back(lane_edge);
end

// results
function automatic bit expect_value(input string name, input longint got, input longint want);
    checks++;
    if (got == want) begin
        $display("%0t PASS %s read %0d", $time, name, got);
        return 1'b1;
    end
    errors++;
    $display("%0t FAIL %s read %0d, expected %0d", $time, name, got, want);
    return 1'b0;
endfunction

function automatic void expect_true(input string name, input bit condition);
    checks++;
    if (condition)
        $display("%0t PASS %s", $time, name);
    else begin
        errors++;
        $display("%0t FAIL %s", $time, name);
    end
endfunction

// register port, answer exactly two cycles after the request at the pins
task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value,
                      output bit answered);
    @(posedge core_clk);
    #0.1;
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr = address;
    reg_req_wdata = data;
    @(posedge core_clk);
    #0.1;
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    answered = !reg_rsp_valid;
    @(posedge core_clk);
    #0.1;
    answered = answered && reg_rsp_valid;
    value = reg_rsp_rdata;
endtask

task automatic read_register(input string name, input logic [7:0] address, output logic [31:0] value,
                             output bit answered);
    access(1'b0, address, 32'd0, value, answered);
    if (!answered)
        expect_true($sformatf("%s: answer to the read of %02h exactly two cycles after it", name, address), 1'b0);
endtask

task automatic write_register(input string name, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit answered;
    access(1'b1, address, data, value, answered);
    if (!answered)
        expect_true($sformatf("%s: answer to the write of %02h exactly two cycles after it", name, address), 1'b0);
endtask

task automatic expect_register(input string name, input logic [7:0] address, input longint want);
    logic [31:0] value;
    bit answered;
    read_register(name, address, value, answered);
    if (answered)
        void'(expect_value(name, value, want));
endtask

// A mismatch takes the read value as the new base, so a later failing line points at its own step.
task automatic check_counts(input string name);
    logic [31:0] value;
    bit answered;
    read_register(name, LANE_STATUS, value, answered);
    if (answered && !expect_value({name, ": LANE_STATUS[31:16]"}, value[31:16], drops % 65536))
        drops = value[31:16];
    read_register(name, PKT_DISCARDED, value, answered);
    if (answered && !expect_value({name, ": PKT_DISCARDED"}, value, discards % 64'h1_0000_0000))
        discards = value;
endtask

task automatic wait_lane_up(input string name);
    logic [31:0] value;
    bit answered;
    for (int i = 0; i < 200; i++) begin
        access(1'b0, LANE_STATUS, 32'd0, value, answered);
        if (answered && value[1:0] == 2'b11)
            return;
        repeat (4) @(posedge core_clk);
    end
    expect_true($sformatf("%s: lane up, LANE_STATUS %08h", name, value), 1'b0);
endtask

// rule of the lane reset
// With F the first edge that samples lane_rst_n low and R the first that samples it high again, a
// discarded packet counts unless its first half-word is sampled from F-1 to R.
task automatic account(input string name);
    int counted = 0;
    foreach (starts[i]) begin
        bit excluded = 1'b0;
        foreach (resets[j])
            if (starts[i] >= resets[j].fall - 1 && starts[i] <= resets[j].rise)
                excluded = 1'b1;
        if (!excluded)
            counted++;
    end
    if (starts.size() > 0 && starts.size() < 200)
        $display("%0t %s: %0d of %0d packets counted", $time, name, counted, starts.size());
    discards += counted;
    starts.delete();
endtask

function automatic longint last_fall();
    return resets.size() > 0 ? resets[$].fall : -1;
endfunction

// lane drivers
task automatic lane_point();
    @(negedge lane_fclk);
    #0.5;
endtask

task automatic idle(input int cycles);
    repeat (cycles) @(posedge lane_fclk);
endtask

// a 2-byte runt on one rising-edge half-word, then a whole lane cycle with lane_frame low
task automatic send_runt();
    lane_point();
    lane_data = 16'h5AA5;
    lane_frame = 1'b1;
    @(posedge lane_fclk);
    #0.5;
    lane_data = '0;
    lane_frame = 1'b0;
    @(negedge lane_fclk);
endtask

bit stream_on = 1'b0;

task automatic runt_stream();
    while (stream_on)
        send_runt();
endtask

task automatic wait_starts(input int count);
    do begin
        @(posedge lane_fclk);
        #0.1;
    end while (starts.size() < count);
endtask

task automatic send_packet(input bytes_t data);
    for (int i = 0; i < data.size(); i += 4) begin
        lane_point();
        lane_data = {data[i], data[i + 1]};
        lane_frame = 1'b1;
        @(posedge lane_fclk);
        #0.5;
        if (i + 2 < data.size())
            lane_data = {data[i + 2], data[i + 3]};
        else begin
            lane_data = '0;
            lane_frame = 1'b0;
        end
    end
    lane_point();
    lane_data = '0;
    lane_frame = 1'b0;
endtask

// 8-byte lane header and a frame without a flow (EtherType 0x1234)
function automatic bytes_t plain_packet(input logic [47:0] timestamp, input int wire_len);
    bytes_t data;
    for (int i = 5; i >= 0; i--)
        data.push_back(timestamp[8*i +: 8]);
    data.push_back(8'(wire_len >> 8));
    data.push_back(8'(wire_len));
    data = {data, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h12, 8'h34};
    while (data.size() < 8 + wire_len)
        data.push_back(8'(data.size() * 3));
    if (data.size() % 2)
        data.push_back(8'hA5);
    return data;
endfunction

task automatic set_flow_ready(input logic level);
    flow_ready = level;
    idle(10);
endtask

// Entries that a run of runts loses at the crossing FIFO, after the count reset bench: a request mark
// 24 lane cycles after each runt's start, its word in the lane cycle after the runt, and a slot free for
// the lane side again four lane cycles after its write.
function automatic int burst_drops(input int runts);
    int times[$];
    int busy[$];
    int kept[$];
    int dropped = 0;
    for (int i = 0; i < runts; i++) begin
        times.push_back(2 * i + 1);
        times.push_back(2 * i + 24);
    end
    times.sort();
    foreach (times[t]) begin
        kept = {};
        foreach (busy[b])
            if (busy[b] > times[t] - 4)
                kept.push_back(busy[b]);
        busy = kept;
        if (busy.size() < DEPTH)
            busy.push_back(times[t]);
        else
            dropped++;
    end
    return dropped;
endfunction

function automatic int runts_for_drops(input int target);
    for (int runts = 1; runts <= 100; runts++)
        if (burst_drops(runts) == target)
            return runts;
    return -1;
endfunction

task automatic drop_burst(input int runts);
    set_flow_ready(1'b1);
    for (int i = 0; i < runts; i++)
        send_runt();
    idle(60);
    drops += burst_drops(runts);
endtask

task automatic discard_run(input longint runts);
    set_flow_ready(1'b0);
    for (longint i = 0; i < runts; i++)
        send_runt();
    idle(20);
    account("discard run");
endtask

// resets
task automatic core_edge();
    @(posedge core_clk);
    #0.1;
endtask

// Keeps a pin change off a lane edge, where the bench's record of the edge and the lane side could differ.
task automatic clear_of_lane_edge();
    real fraction = $realtime - $floor($realtime);
    if (fraction < 0.03 || fraction > 0.97)
        #0.06;
endtask

task automatic full_reset(input string name);
    lane_clock_on = 1'b1;
    flow_ready = 1'b0;
    core_edge();
    core_rst_n = 1'b0;
    lane_point();
    lane_rst_n = 1'b0;
    idle(10);
    lane_point();
    lane_rst_n = 1'b1;
    repeat (5) core_edge();
    core_rst_n = 1'b1;
    starts.delete();
    resets.delete();
    discards = 0;
    drops = 0;
    wait_lane_up({name, ", after both resets"});
    check_counts({name, ", after both resets"});
endtask

task automatic core_reset(input int cycles);
    core_edge();
    core_rst_n = 1'b0;
    repeat (cycles) core_edge();
    core_rst_n = 1'b1;
endtask

// counts brought to the wrap of the lane side's counters (65,535 discards, 15 drops) or to small values,
// less the discards that the traffic around the reset adds before it
int wrap_runts = 0;

function automatic string counts_text(input bit wrap);
    return wrap ? string'("at the wrap") : string'("small counts");
endfunction

task automatic set_counts(input string name, input bit wrap, input int lead);
    drop_burst(wrap ? wrap_runts : 13);
    discard_run(wrap ? 65535 - lead : 2);
    check_counts({name, ", before the reset"});
endtask

task automatic traffic_after(input string name);
    wait_lane_up({name, ", after the reset"});
    account({name, ", after the reset"});
    check_counts({name, ", after the reset"});
    discard_run(3);
    drop_burst(13);
    check_counts({name, ", after traffic that follows the reset"});
endtask

// clock stopped after 'edges' rising edges that sample lane_rst_n low, 0 to 5
task automatic clock_stop_case(input int edges, input bit release_stopped, input bit wrap);
    string name = $sformatf("clock_stop: %0d edges low, then stopped, released %s, %s", edges,
                            release_stopped ? string'("while stopped") : string'("after 4 more edges"), counts_text(wrap));
    longint first;
    full_reset(name);
    set_counts(name, wrap, 0);
    first = lane_edge + 1;
    lane_point();
    lane_rst_n = 1'b0;
    if (edges > 0) begin
        repeat (edges) @(posedge lane_fclk);
        #0.5;
    end
    lane_clock_on = 1'b0;
    repeat (40) core_edge();
    void'(expect_value({name, ": edges that sampled lane_rst_n low before the stop"},
                       last_fall() >= first ? lane_edge - last_fall() + 1 : 0, edges));
    check_counts({name, ", clock stopped, lane_rst_n low"});
    if (release_stopped) begin
        clear_of_lane_edge();
        lane_rst_n = 1'b1;
        repeat (40) core_edge();
        check_counts({name, ", clock stopped, lane_rst_n released"});
        lane_clock_on = 1'b1;
    end else begin
        lane_clock_on = 1'b1;
        repeat (4) @(posedge lane_fclk);
        #0.5;
        lane_rst_n = 1'b1;
    end
    idle(20);
    traffic_after(name);
endtask

// clock stopped before the reset, run again for 'edges' rising edges with lane_rst_n still low
task automatic stop_before_case(input int edges, input bit wrap);
    string name = $sformatf("stop_before: clock stopped, then lane_rst_n low, %0d edges low after the restart, %s",
                            edges, counts_text(wrap));
    longint first;
    full_reset(name);
    set_counts(name, wrap, 0);
    lane_point();
    lane_clock_on = 1'b0;
    repeat (20) core_edge();
    clear_of_lane_edge();
    lane_rst_n = 1'b0;
    repeat (40) core_edge();
    check_counts({name, ", clock stopped, lane_rst_n low"});
    first = lane_edge + 1;
    lane_clock_on = 1'b1;
    repeat (edges) @(posedge lane_fclk);
    #0.5;
    lane_rst_n = 1'b1;
    @(posedge lane_fclk);
    #0.1;
    void'(expect_value({name, ": edges that sampled lane_rst_n low"},
                       resets.size() > 0 && resets[$].fall >= first ? resets[$].rise - resets[$].fall : 0, edges));
    idle(20);
    traffic_after(name);
endtask

// reset of exactly four edges in a stream of discarded runts
// The 'leading'-th runt of the stream is sampled at F-offset, so offset 2 puts runts at F-2, F, R and R+2,
// and offset 1 puts them at F-1, F+1, F+3 and R+1.
task automatic least_edges_case(input int offset, input bit wrap);
    string name = $sformatf("least_edges: runt at F-%0d, %s", offset, counts_text(wrap));
    int leading = 20;
    int mark;
    full_reset(name);
    set_counts(name, wrap, offset == 2 ? leading : leading - 1);
    set_flow_ready(1'b0);
    mark = starts.size();
    stream_on = 1'b1;
    fork
        runt_stream();
        begin
            wait_starts(mark + leading);
            #0.4;
            if (offset > 1) begin
                repeat (offset - 1) @(posedge lane_fclk);
                #0.5;
            end
            lane_rst_n = 1'b0;
            repeat (4) @(posedge lane_fclk);
            #0.5;
            lane_rst_n = 1'b1;
            idle(30);
            stream_on = 1'b0;
        end
    join
    idle(20);
    void'(expect_value({name, ": edges that sampled lane_rst_n low"}, resets[$].rise - resets[$].fall, 4));
    void'(expect_value({name, ": F less the edge of the last runt before it that counts"},
                       resets[$].fall - starts[mark + (offset == 2 ? leading : leading - 1) - 1], offset == 2 ? 2 : 3));
    traffic_after(name);
    lane_works(name);
endtask

// the lane after the reset: a well-formed packet and a runt stored, then a packet discarded
task automatic lane_works(input string name);
    bytes_t packet = plain_packet(48'h0102_0304_0506, 60);
    logic [31:0] address;
    logic [31:0] lap;
    logic [31:0] stored;
    logic [31:0] aborted;
    logic [255:0] word;
    longint position;
    bit answered;
    read_register(name, WPTR_ADDR, address, answered);
    read_register(name, WPTR_LAP, lap, answered);
    read_register(name, PKT_STORED, stored, answered);
    read_register(name, PKT_ABORTED, aborted, answered);
    position = {lap, address[8:0]};
    for (int i = 0; i < 512; i++)
        ring_written[i] = 1'b0;
    set_flow_ready(1'b1);
    send_packet(packet);
    idle(4);
    send_runt();
    idle(60);
    expect_register({name, ": PKT_STORED after a packet and a runt"}, PKT_STORED, stored + 2);
    expect_register({name, ": PKT_ABORTED after a packet and a runt"}, PKT_ABORTED, aborted + 1);
    expect_register({name, ": WPTR_ADDR after a packet and a runt"}, WPTR_ADDR, (position + 6) % 512);
    expect_true({name, ": descriptor of the packet written"}, ring_written[position % 512]);
    word = ring[position % 512];
    void'(expect_value({name, ": packet state (1 closed)"}, word[9:8], 1));
    void'(expect_value({name, ": packet flow"}, word[10], 0));
    void'(expect_value({name, ": packet lane"}, word[13:11], LANE));
    void'(expect_value({name, ": packet own address"}, word[22:14], position % 512));
    void'(expect_value({name, ": packet own lap"}, word[70:23], position / 512));
    void'(expect_value({name, ": packet timestamp"}, word[211:164], 48'h0102_0304_0506));
    void'(expect_value({name, ": packet wire_len"}, word[227:212], 60));
    void'(expect_value({name, ": packet stored_bytes"}, word[241:228], 68));
    for (int k = 0; k < 3; k++) begin
        int bad = 0;
        for (int j = 0; j < 32 && 32 * k + j < 68; j++)
            if (!ring_written[(position + 1 + k) % 512] || ring[(position + 1 + k) % 512][8*j +: 8] !== packet[32 * k + j])
                bad++;
        void'(expect_value($sformatf("%s: packet data word %0d, bytes that differ", name, k), bad, 0));
    end
    word = ring[(position + 4) % 512];
    expect_true({name, ": descriptor of the runt written"}, ring_written[(position + 4) % 512]);
    void'(expect_value({name, ": runt state (2 aborted)"}, word[9:8], 2));
    void'(expect_value({name, ": runt own address"}, word[22:14], (position + 4) % 512));
    void'(expect_value({name, ": runt stored_bytes"}, word[241:228], 2));
    expect_true({name, ": data word of the runt written"}, ring_written[(position + 5) % 512]);
    void'(expect_value({name, ": runt data bytes 0 and 1"}, ring[(position + 5) % 512][15:0], 16'hA55A));
    set_flow_ready(1'b0);
    send_packet(packet);
    idle(40);
    account({name, ", packet sent with flow_ready low"});
    check_counts({name, ", packet sent with flow_ready low"});
    expect_register({name, ": PKT_STORED after the discarded packet"}, PKT_STORED, stored + 2);
endtask

// a lane reset in each phase of the handshake that follows a first reset
// The phase is taken from the core side when lane_rst_n falls, which needs the design's own names.
bit phases_seen [string];

task automatic note_phase();
`ifndef PINS_ONLY
    string phase;
    case (dut.u_front.state)
        2'd0: phase = "idle";
        2'd1: phase = "request raised";
        2'd2: phase = dut.u_front.request_lane ? string'("acknowledge seen") : string'("release");
        default: phase = "run";
    endcase
    phases_seen[phase] = 1'b1;
    $display("%0t lane_rst_n falls in handshake phase %s", $time, phase);
`endif
endtask

task automatic check_phases(input string name, input bit idle_phase);
`ifndef PINS_ONLY
    string phases[4] = '{"request raised", "acknowledge seen", "release", "run"};
    foreach (phases[i])
        expect_true($sformatf("%s: a lane reset falls in phase %s", name, phases[i]), phases_seen.exists(phases[i]));
    if (idle_phase)
        expect_true($sformatf("%s: a lane reset falls in phase idle", name), phases_seen.exists("idle"));
`else
    $display("%0t NOTE %s: handshake phases not recorded in a build with PINS_ONLY", $time, name);
`endif
    phases_seen.delete();
endtask

// the second reset falls 'steps' times 50 ps after R of a first lane reset, and holds for four edges
task automatic handshake_lane_trial(input int steps);
    string name = $sformatf("handshake after a lane reset, second reset %0.2f ns after R", steps * 0.05);
    int mark = starts.size();
    stream_on = 1'b1;
    fork
        runt_stream();
        begin
            wait_starts(mark + 10);
            #0.4;
            @(posedge lane_fclk);
            #0.5;
            lane_rst_n = 1'b0;
            repeat (6) @(posedge lane_fclk);
            #0.5;
            lane_rst_n = 1'b1;
            @(posedge lane_fclk);
            repeat (steps) #0.05;
            note_phase();
            lane_rst_n = 1'b0;
            repeat (4) @(posedge lane_fclk);
            #0.5;
            lane_rst_n = 1'b1;
            idle(40);
            stream_on = 1'b0;
        end
    join
    idle(20);
    wait_lane_up(name);
    account(name);
    check_counts(name);
endtask

// the lane reset falls 'steps' times 50 ps after core_rst_n rises, with runts from the first lane edge after it
task automatic handshake_core_trial(input int steps);
    string name = $sformatf("handshake after a core reset, lane reset %0.2f ns after it", steps * 0.05);
    idle(10);
    account(name);
    core_reset(4);
    discards = 0;
    drops = 0;
    stream_on = 1'b1;
    fork
        runt_stream();
        begin
            repeat (steps) #0.05;
            clear_of_lane_edge();
            note_phase();
            lane_rst_n = 1'b0;
            repeat (4) @(posedge lane_fclk);
            #0.5;
            lane_rst_n = 1'b1;
            idle(40);
            stream_on = 1'b0;
        end
    join
    idle(20);
    wait_lane_up(name);
    account(name);
    check_counts(name);
endtask

// The lane side holds 65,535 discards and 15 drops at F of a lane reset that falls 'offset' edges after
// the first runt that follows a core reset.
task automatic handshake_wrap_trial(input int offset);
    string name = $sformatf("handshake after a core reset, lane reset at the wrap, F %0d edges after the first runt",
                            offset);
    int lead = offset < 2 ? 0 : (offset - 2) / 2 + 1;
    int mark;
    full_reset(name);
    drop_burst(wrap_runts);
    discard_run(65535 - lead);
    check_counts({name, ", before the core reset"});
    core_reset(4);
    discards = 0;
    drops = 0;
    mark = starts.size();
    stream_on = 1'b1;
    fork
        runt_stream();
        begin
            wait_starts(mark + 1);
            #0.4;
            if (offset > 1) begin
                repeat (offset - 1) @(posedge lane_fclk);
                #0.5;
            end
            note_phase();
            lane_rst_n = 1'b0;
            repeat (4) @(posedge lane_fclk);
            #0.5;
            lane_rst_n = 1'b1;
            idle(40);
            stream_on = 1'b0;
        end
    join
    idle(20);
    void'(expect_value({name, ": F less the first runt"}, resets[$].fall - starts[mark], offset));
    wait_lane_up(name);
    account(name);
    check_counts(name);
endtask

// accesses in the first core cycle after a reset
// The request and the reset's end meet the same core edge, and the answer must come two cycles later.
task automatic first_cycle_access(input string name, input bit core, input bit write, input logic [7:0] address,
                                  input logic [31:0] data, input longint want);
    bit early;
    string kind = write ? string'("write") : string'("read");
    core_edge();
    if (core)
        core_rst_n = 1'b0;
    else begin
        lane_point();
        lane_rst_n = 1'b0;
        idle(6);
        core_edge();
    end
    repeat (6) core_edge();
    while ($realtime - $floor($realtime) < 0.2 || $realtime - $floor($realtime) > 0.8)
        core_edge();
    if (core)
        core_rst_n = 1'b1;
    else
        lane_rst_n = 1'b1;
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr = address;
    reg_req_wdata = data;
    core_edge();
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    early = reg_rsp_valid;
    core_edge();
    expect_true($sformatf("%s: answer to the %s of %02h exactly two cycles after it", name, kind, address),
                !early && reg_rsp_valid);
    if (!write && reg_rsp_valid)
        void'(expect_value(name, reg_rsp_rdata, want));
    core_edge();
    expect_true($sformatf("%s: answer lasts one cycle", name), !reg_rsp_valid);
endtask

task automatic first_access_test();
    logic [7:0] addresses[8] = '{LANE_STATUS, PKT_STORED, PKT_DISCARDED, PKT_ABORTED, CFG_PACKETS, LANE_SCRATCH,
                                 WPTR_ADDR, WPTR_LAP};
    string names[8] = '{"LANE_STATUS", "PKT_STORED", "PKT_DISCARDED", "PKT_ABORTED", "CFG_PACKETS", "LANE_SCRATCH",
                        "WPTR_ADDR", "WPTR_LAP"};
    full_reset("first_access");
    foreach (addresses[i]) begin
        // registers away from their reset values first
        drop_burst(13);
        discard_run(2);
        write_register("first_access", LANE_SCRATCH, 32'hA5A5_5A5A);
        check_counts($sformatf("first_access, before the core reset for %s", names[i]));
        first_cycle_access($sformatf("first_access: %s read in the first cycle after a core reset", names[i]), 1'b1, 1'b0,
                           addresses[i], 32'd0, 0);
        discards = 0;
        drops = 0;
        wait_lane_up("first_access");
    end
    first_cycle_access("first_access: LANE_SCRATCH written in the first cycle after a core reset", 1'b1, 1'b1,
                       LANE_SCRATCH, 32'h1234_5678, 0);
    discards = 0;
    drops = 0;
    expect_register("first_access: LANE_SCRATCH after the write in the first cycle", LANE_SCRATCH, 32'h1234_5678);
    wait_lane_up("first_access");
    check_counts("first_access, after the core resets");

    // after a lane reset, with the lane side's counts at the wrap for the first one
    full_reset("first_access after lane resets");
    set_counts("first_access after lane resets", 1'b1, 0);
    first_cycle_access("first_access: PKT_DISCARDED read in the first cycle after a lane reset", 1'b0, 1'b0,
                       PKT_DISCARDED, 32'd0, discards);
    wait_lane_up("first_access after a lane reset");
    check_counts("first_access after a lane reset");
    first_cycle_access("first_access: LANE_STATUS read in the first cycle after a lane reset", 1'b0, 1'b0,
                       LANE_STATUS, 32'd0, drops << 16);
    wait_lane_up("first_access after a lane reset");
    first_cycle_access("first_access: LANE_SCRATCH written in the first cycle after a lane reset", 1'b0, 1'b1,
                       LANE_SCRATCH, 32'hC0DE_0042, 0);
    expect_register("first_access: LANE_SCRATCH after the write in the first cycle after a lane reset", LANE_SCRATCH,
                    32'hC0DE_0042);
    wait_lane_up("first_access after a lane reset");
    account("first_access after the lane resets");
    check_counts("first_access after the lane resets");
    discard_run(3);
    drop_burst(13);
    check_counts("first_access after traffic that follows the lane resets");
endtask

// lane and core resets that overlap
// Lane pin changes keep to lane points and core pin changes to core edges, and lane_rst_n is held for at
// least six lane edges.
task automatic overlap_case(input string order, input bit wrap);
    string name = $sformatf("overlap: %s, %s", order, counts_text(wrap));
    full_reset(name);
    set_counts(name, wrap, 0);
    case (order)
        "lane first": begin
            lane_point();
            lane_rst_n = 1'b0;
            idle(5);
            core_edge();
            core_rst_n = 1'b0;
            repeat (2) core_edge();
            lane_point();
            lane_rst_n = 1'b1;
            repeat (5) core_edge();
            core_rst_n = 1'b1;
        end
        "core inside lane": begin
            lane_point();
            lane_rst_n = 1'b0;
            idle(3);
            core_edge();
            core_rst_n = 1'b0;
            repeat (4) core_edge();
            core_rst_n = 1'b1;
            idle(6);
            lane_point();
            lane_rst_n = 1'b1;
        end
        "core falls one lane cycle before lane_rst_n rises": begin
            lane_point();
            lane_rst_n = 1'b0;
            idle(6);
            core_edge();
            core_rst_n = 1'b0;
            lane_point();
            lane_rst_n = 1'b1;
            repeat (5) core_edge();
            core_rst_n = 1'b1;
        end
        "core first": begin
            core_edge();
            core_rst_n = 1'b0;
            repeat (3) core_edge();
            lane_point();
            lane_rst_n = 1'b0;
            repeat (2) core_edge();
            core_rst_n = 1'b1;
            idle(6);
            lane_point();
            lane_rst_n = 1'b1;
        end
        "lane inside core": begin
            core_edge();
            core_rst_n = 1'b0;
            repeat (2) core_edge();
            lane_point();
            lane_rst_n = 1'b0;
            idle(6);
            lane_point();
            lane_rst_n = 1'b1;
            repeat (3) core_edge();
            core_rst_n = 1'b1;
        end
        "lane_rst_n falls one core cycle before core_rst_n rises": begin
            core_edge();
            core_rst_n = 1'b0;
            repeat (8) core_edge();
            lane_point();
            lane_rst_n = 1'b0;
            core_edge();
            core_rst_n = 1'b1;
            idle(6);
            lane_point();
            lane_rst_n = 1'b1;
        end
        default: expect_true($sformatf("an overlap named '%s'", order), 1'b0);
    endcase
    discards = 0;
    drops = 0;
    check_counts({name, ", right after both resets"});
    idle(20);
    traffic_after(name);
endtask

task automatic overlap_test();
    string orders[6] = '{"lane first", "core inside lane", "core falls one lane cycle before lane_rst_n rises",
                         "core first", "lane inside core", "lane_rst_n falls one core cycle before core_rst_n rises"};
    foreach (orders[i])
        for (int wrap = 1; wrap >= 0; wrap--)
            overlap_case(orders[i], wrap);
endtask

initial begin
    string test_name;
    wrap_runts = runts_for_drops(15);
    if (!$value$plusargs("test=%s", test_name))
        test_name = "";
    $display("test %s, FIFO_DEPTH %0d, %0d runts bring the drop count to 15", test_name, DEPTH, wrap_runts);
    if (wrap_runts < 0)
        expect_true($sformatf("FIFO_DEPTH %0d lets a burst of runts drop 15 entries", DEPTH), 1'b0);

    else case (test_name)
        "clock_stop": begin
            for (int edges = 0; edges <= 5; edges++)
                for (int stopped = 1; stopped >= 0; stopped--)
                    for (int wrap = 1; wrap >= 0; wrap--)
                        clock_stop_case(edges, stopped, wrap);
        end

        "stop_before": begin
            for (int edges = 1; edges <= 4; edges++)
                for (int wrap = 1; wrap >= 0; wrap--)
                    stop_before_case(edges, wrap);
        end

        "least_edges": begin
            for (int offset = 2; offset >= 1; offset--)
                for (int wrap = 1; wrap >= 0; wrap--)
                    least_edges_case(offset, wrap);
        end

        "handshake": begin
            full_reset("handshake after a lane reset");
            set_flow_ready(1'b0);
            for (int steps = 41; steps < 800; steps += 6)
                handshake_lane_trial(steps);
            check_phases("handshake after a lane reset", 1'b1);
            full_reset("handshake after a core reset");
            discard_run(5);
            set_flow_ready(1'b0);
            for (int steps = 1; steps < 800; steps += 6)
                handshake_core_trial(steps);
            check_phases("handshake after a core reset", 1'b1);
            for (int offset = 1; offset <= 16; offset++)
                handshake_wrap_trial(offset);
            check_phases("handshake after a core reset, at the wrap", 1'b0);
        end

        "first_access": first_access_test();

        "overlap": overlap_test();

        default: expect_true($sformatf("a test named '%s'", test_name), 1'b0);
    endcase

    void'(expect_value("flow requests", requests, 0));
    $display("%0d checks, %0d errors, %0.1f us simulated", checks, errors, $realtime / 1000.0);
    if (errors == 0 && checks > 1) begin
        $display("PASS: %s, %0d checks", test_name, checks);
        $finish;
    end else begin
        $display("FAIL: %s, %0d of %0d checks", test_name, errors, checks);
        $fatal(1, "count_restart_tb failed");
    end
end

initial begin
    #20ms;
    $display("FAIL: time-out");
    $fatal(1, "count_restart_tb time-out");
end

endmodule
