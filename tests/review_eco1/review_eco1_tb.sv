`timescale 1ps/1ps

module review_eco1_tb;

parameter FIFO_DEPTH = 3;

// lane and core periods share a phase pattern every 1,882 ns
localparam int PATTERN = 1882000;
localparam int SETTLE = 40;
localparam [7:0] LANE_STATUS = 8'h00;
localparam [7:0] PKT_DISCARDED = 8'h08;

reg          core_clk = 1'b0;
reg          lane_fclk = 1'b0;
reg          lane_run = 1'b1;
reg          core_rst_n = 1'b0;
reg          lane_rst_n = 1'b0;
reg          lane_frame = 1'b0;
reg          ring_phase = 1'b0;
reg          flow_ready = 1'b0;
reg  [3:0]   flow_pipe = 4'd0;
reg          reg_req_valid = 1'b0;
reg  [7:0]   reg_req_addr = 8'd0;
wire         reg_rsp_valid;
wire [31:0]  reg_rsp_rdata;
wire         flow_req_valid;

always begin
    #470 core_clk = 1'b1;
    #471 core_clk = 1'b0;
end

// a stopped lane clock rests low
always begin
    #1000;
    if (lane_run || lane_fclk)
        lane_fclk = !lane_fclk;
end

always @(posedge core_clk) begin
    ring_phase <= !ring_phase;
    flow_pipe <= {flow_pipe[2:0], flow_req_valid};
end

cap_lane #(
    .FIFO_DEPTH (FIFO_DEPTH)
) dut (
    .core_clk          (core_clk),
    .lane_fclk         (lane_fclk),
    .scan_clk          (1'b0),
    .core_rst_n        (core_rst_n),
    .lane_rst_n        (lane_rst_n),
    .lane_id           (3'd2),
    .lane_data         (16'd0),
    .lane_frame        (lane_frame),
    .ring_phase        (ring_phase),
    .ring_wr_valid     (),
    .ring_wr_addr      (),
    .ring_wr_data      (),
    .ring_wptr         (),
    .flow_ready        (flow_ready),
    .flow_req_valid    (flow_req_valid),
    .flow_req_hash     (),
    .flow_req_addr     (),
    .flow_req_lap      (),
    .flow_rsp_valid    (flow_pipe[3]),
    .flow_rsp_bp_valid (1'b0),
    .flow_rsp_bp_lane  (3'd0),
    .flow_rsp_bp_addr  (9'd0),
    .flow_rsp_bp_lap   (48'd0),
    .cfg_req_valid     (),
    .cfg_req_write     (),
    .cfg_req_addr      (),
    .cfg_req_wdata     (),
    .cfg_req_tag       (),
    .reg_req_valid     (reg_req_valid),
    .reg_req_write     (1'b0),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (32'd0),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          ()
);

// lane pins
// Each queue entry is one lane cycle, {rising half-word frame, falling half-word frame}. An entry is put on
// the pins half a cycle before the rising edge that samples it, so a stopped clock holds it there.
reg [1:0] lane_queue [$];
reg [1:0] lane_entry = 2'b00;
int       lane_edges = 0;
event     lane_rise;

always @(negedge lane_fclk) begin
    #500;
    lane_entry = lane_queue.size() != 0 ? lane_queue.pop_front() : 2'b00;
    lane_frame = lane_entry[1];
end

always @(posedge lane_fclk) begin
    lane_edges = lane_edges + 1;
    -> lane_rise;
    #500;
    lane_frame = lane_entry[0];
end

// expected state
string   case_name = "";
int      failures = 0;
int      checks = 0;
int      case_failures = 0;
int      case_checks = 0;
longint  expected_discarded = 0;
int      lane_discards = 0;
int      expected_dropped = 0;
int      drop_restart = 0;

task automatic begin_case(input string name);
    case_name = name;
    case_failures = 0;
    case_checks = 0;
endtask

task automatic end_case();
    $display("CASE %s %s (%0d checks, %0d failed)", case_name, case_failures == 0 ? "PASS" : "FAIL", case_checks, case_failures);
endtask

task automatic fail(input string message);
    failures = failures + 1;
    case_failures = case_failures + 1;
    $display("FAIL %s: %s at %0t ps", case_name, message, $time);
endtask

task automatic check_equal(input string tag, input longint got, input longint expected);
    checks = checks + 1;
    case_checks = case_checks + 1;
    if (got != expected)
        fail($sformatf("%s read %0d, expected %0d", tag, got, expected));
endtask

task automatic check_within(input string tag, input longint got, input longint low, input longint high);
    checks = checks + 1;
    case_checks = case_checks + 1;
    if (got < low || got > high)
        fail($sformatf("%s read %0d, expected %0d to %0d", tag, got, low, high));
endtask

// timing
task automatic lane_wait(input int count);
    int target;
    target = lane_edges + count;
    while (lane_edges < target)
        @(lane_rise);
endtask

task automatic lane_until(input int edge_number);
    while (lane_edges < edge_number)
        @(lane_rise);
endtask

task automatic core_wait(input int count);
    repeat (count) @(posedge core_clk);
endtask

task automatic drain();
    wait (lane_queue.size() == 0);
    lane_wait(SETTLE);
endtask

// lane edge at a given phase of the pattern
task automatic align(input longint phase);
    @(lane_rise);
    while (($time % PATTERN) != phase)
        @(lane_rise);
endtask

// register reads
// A read is presented on the pins from the current time and is sampled at the next core rising edge.
task automatic read_register(input [7:0] address, input string tag, output logic [31:0] data, output bit answered);
    #1;
    reg_req_addr = address;
    reg_req_valid = 1'b1;
    @(posedge core_clk);
    #100;
    reg_req_valid = 1'b0;
    @(posedge core_clk);
    #100;
    answered = reg_rsp_valid;
    data = reg_rsp_valid ? reg_rsp_rdata : 32'hxxxxxxxx;
    checks = checks + 1;
    case_checks = case_checks + 1;
    if (!reg_rsp_valid)
        fail($sformatf("%s: no response to the read of 0x%02h two cycles after it", tag, address));
endtask

// reads in two consecutive core cycles
task automatic read_pair(input [7:0] first, input [7:0] second, input string tag, output logic [31:0] first_data,
                         output logic [31:0] second_data);
    bit first_answered;
    bit second_answered;
    #1;
    reg_req_addr = first;
    reg_req_valid = 1'b1;
    @(posedge core_clk);
    #100;
    reg_req_addr = second;
    @(posedge core_clk);
    #100;
    reg_req_valid = 1'b0;
    first_answered = reg_rsp_valid;
    first_data = reg_rsp_valid ? reg_rsp_rdata : 32'hxxxxxxxx;
    @(posedge core_clk);
    #100;
    second_answered = reg_rsp_valid;
    second_data = reg_rsp_valid ? reg_rsp_rdata : 32'hxxxxxxxx;
    checks = checks + 2;
    case_checks = case_checks + 2;
    if (!first_answered)
        fail($sformatf("%s: no response to the read of 0x%02h two cycles after it", tag, first));
    if (!second_answered)
        fail($sformatf("%s: no response to the read of 0x%02h two cycles after it", tag, second));
endtask

// both counts, in either order
task automatic check_counts(input string tag, input bit status_first);
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] discarded;
    logic [31:0] status;
    if (status_first) begin
        read_pair(LANE_STATUS, PKT_DISCARDED, tag, first_data, second_data);
        status = first_data;
        discarded = second_data;
    end else begin
        read_pair(PKT_DISCARDED, LANE_STATUS, tag, first_data, second_data);
        discarded = first_data;
        status = second_data;
    end
    if (!$isunknown(discarded))
        check_equal({tag, " PKT_DISCARDED"}, discarded, expected_discarded);
    if (!$isunknown(status))
        check_equal({tag, " LANE_STATUS[31:16]"}, status[31:16], expected_dropped);
endtask

task automatic check_running(input string tag);
    logic [31:0] status;
    bit answered;
    read_register(LANE_STATUS, tag, status, answered);
    if (answered)
        check_equal({tag, " LANE_STATUS[1:0]"}, status[1:0], 3);
endtask

function automatic longint read_value(input logic [31:0] data);
    return $isunknown(data) ? -1 : data;
endfunction

// stimulus
task automatic push_packets(input int count);
    repeat (count) begin
        lane_queue.push_back(2'b11);
        lane_queue.push_back(2'b00);
    end
endtask

task automatic set_flow_ready(input bit level);
    flow_ready = level;
    core_wait(4);
    lane_wait(8);
endtask

// discard count by whole packets
task automatic discards_to(input int target);
    int count;
    count = (target - lane_discards) & 16'hffff;
    push_packets(count);
    expected_discarded = expected_discarded + count;
    lane_discards = target;
    drain();
endtask

// drop count by bursts of back-to-back runts
task automatic drops_to(input int target);
    logic [31:0] status;
    bit answered;
    int tries;
    tries = 0;
    forever begin
        read_register(LANE_STATUS, "drop count", status, answered);
        if (answered && ((status[31:16] - drop_restart) & 15) == target) begin
            expected_dropped = status[31:16];
            return;
        end
        if (tries == 64) begin
            fail($sformatf("drop count not brought to %0d", target));
            expected_dropped = answered ? status[31:16] : expected_dropped;
            return;
        end
        tries = tries + 1;
        repeat (13) begin
            lane_queue.push_back(2'b11);
            lane_queue.push_back(2'b00);
        end
        drain();
    end
endtask

task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
endtask

// both resets, counts at zero
task automatic clean();
    lane_run = 1'b1;
    lane_queue.delete();
    flow_ready = 1'b0;
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    lane_wait(12);
    lane_rst_n = 1'b1;
    lane_wait(12);
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
    lane_wait(SETTLE);
    expected_discarded = 0;
    lane_discards = 0;
    expected_dropped = 0;
    drop_restart = 0;
endtask

// lane reset with reads during, in the first core cycle after and later
task automatic lane_reset_checked(input int cycles, input string tag, input bit status_first);
    logic [31:0] status;
    bit answered;
    lane_rst_n = 1'b0;
    lane_wait(3);
    read_register(LANE_STATUS, {tag, " during"}, status, answered);
    if (answered) begin
        check_equal({tag, " during LANE_STATUS[1:0]"}, status[1:0], 0);
        check_equal({tag, " during LANE_STATUS[31:16]"}, status[31:16], expected_dropped);
    end
    check_counts({tag, " during"}, status_first);
    lane_until(lane_edges + (cycles > 3 ? cycles - 3 : 0));
    #300;
    lane_rst_n = 1'b1;
    check_counts({tag, " first cycle after"}, status_first);
    lane_wait(SETTLE);
    check_counts({tag, " later"}, !status_first);
    check_running({tag, " later"});
    lane_discards = 0;
    drop_restart = expected_dropped;
endtask

// The pin falls 'phase' ps after the rising edge 'offset' lane cycles past the one that samples the packet's
// first half-word.
task automatic boundary_trial(input int offset, input int phase, input int hold, output longint increase);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status;
    bit answered;
    int base;
    base = lane_edges + 12;
    fork
        begin
            lane_until(base - 1);
            #100;
            lane_queue.push_back(2'b11);
            lane_queue.push_back(2'b00);
        end
        begin
            lane_until(base + offset - 1);
            #(phase);
            lane_rst_n = 1'b0;
            lane_wait(hold);
            #300;
            lane_rst_n = 1'b1;
        end
        begin
            read_register(PKT_DISCARDED, "before", count_before, answered);
        end
    join
    drain();
    read_register(PKT_DISCARDED, "after", count_after, answered);
    read_register(LANE_STATUS, "after", status, answered);
    if (answered)
        check_equal($sformatf("offset %0d phase %0d LANE_STATUS[31:16]", offset, phase), status[31:16], expected_dropped);
    increase = read_value(count_after) - read_value(count_before);
    lane_discards = 0;
endtask

task automatic discard_values();
    int values [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 255, 256, 4095, 4096,
                       21845, 26214, 32767, 32768, 43690, 52428, 65534, 65535};
    begin_case("discard_values");
    clean();
    foreach (values[i]) begin
        discards_to(values[i]);
        check_counts($sformatf("count %0d before", values[i]), i % 2);
        lane_reset_checked(6, $sformatf("count %0d", values[i]), i % 2);
    end
    discards_to(3);
    check_counts("three after the last reset", 0);
    discards_to(65535);
    discards_to(2);
    check_counts("through the wrap", 0);
    end_case();
endtask

task automatic drop_values();
    begin_case("drop_values");
    clean();
    set_flow_ready(1'b1);
    for (int value = 0; value < 16; value++) begin
        drops_to(value);
        lane_reset_checked(value % 3 == 0 ? 4 : 6, $sformatf("drop count %0d", value), value % 2);
    end
    end_case();
endtask

// discard step against a lane reset, compared with the same trial far from the wrap
task automatic discard_boundary(input int high_base, input int low_base, input int offsets [$], input int phases [$]);
    longint phase_mark;
    longint high_increase;
    longint low_increase;
    begin_case($sformatf("discard_boundary %0d", high_base));
    clean();
    @(lane_rise);
    phase_mark = $time % PATTERN;
    foreach (offsets[i]) foreach (phases[j]) begin
        discards_to(low_base);
        align(phase_mark);
        boundary_trial(offsets[i], phases[j], 6, low_increase);
        discards_to(high_base);
        align(phase_mark);
        boundary_trial(offsets[i], phases[j], 6, high_increase);
        $display("INFO %s offset %0d phase %0d: increase %0d at count %0d, %0d at count %0d", case_name, offsets[i],
                 phases[j], high_increase, high_base, low_increase, low_base);
        if (offsets[i] >= 4) begin
            check_equal($sformatf("offset %0d phase %0d increase at count %0d", offsets[i], phases[j], high_base),
                        high_increase, 1);
            check_equal($sformatf("offset %0d phase %0d increase at count %0d", offsets[i], phases[j], low_base),
                        low_increase, 1);
        end else begin
            check_within($sformatf("offset %0d phase %0d increase at count %0d", offsets[i], phases[j], high_base),
                         high_increase, 0, 1);
            check_within($sformatf("offset %0d phase %0d increase at count %0d", offsets[i], phases[j], low_base),
                         low_increase, 0, 1);
        end
        check_equal($sformatf("offset %0d phase %0d increase at count %0d against count %0d", offsets[i], phases[j],
                              high_base, low_base), high_increase, low_increase);
        expected_discarded = expected_discarded + high_increase + low_increase;
    end
    end_case();
endtask

// drop step against a lane reset, compared with the same trial far from the wrap
task automatic drop_boundary(input int high_count, input int low_count);
    logic [31:0] count_before;
    logic [31:0] count_after;
    bit answered;
    longint phase_mark;
    longint increase [2];
    int base;
    begin_case($sformatf("drop_boundary %0d", high_count));
    clean();
    set_flow_ready(1'b1);
    @(lane_rise);
    phase_mark = $time % PATTERN;
    for (int offset = -4; offset <= 12; offset++) foreach (increase[k]) begin
        // A core reset leaves the lane's count alone and puts the fifo and the writer in one state, so both
        // trials see the same drops.
        drops_to(k == 0 ? low_count : high_count);
        align(phase_mark);
        core_reset_pulse(4);
        expected_discarded = 0;
        expected_dropped = 0;
        drop_restart = -(k == 0 ? low_count : high_count);
        lane_wait(SETTLE);
        read_register(LANE_STATUS, "before", count_before, answered);
        base = lane_edges + 4;
        fork
            begin
                lane_until(base - 1);
                #100;
                repeat (13) begin
                    lane_queue.push_back(2'b11);
                    lane_queue.push_back(2'b00);
                end
            end
            begin
                lane_until(base + 24 + offset - 1);
                #700;
                lane_rst_n = 1'b0;
                lane_wait(6);
                #300;
                lane_rst_n = 1'b1;
            end
        join
        drain();
        read_register(LANE_STATUS, "after", count_after, answered);
        increase[k] = read_value(count_after[31:16]) - read_value(count_before[31:16]);
        drop_restart = count_after[31:16];
        expected_dropped = count_after[31:16];
        if (k == 1) begin
            $display("INFO %s offset %0d: increase %0d from count %0d, %0d from count %0d", case_name, offset,
                     increase[1], high_count, increase[0], low_count);
            check_equal($sformatf("offset %0d increase from count %0d against count %0d", offset, high_count, low_count),
                        increase[1], increase[0]);
        end
    end
    end_case();
endtask

// first reset of a handshake trial
task automatic first_reset(input bit after_core_reset, output int released);
    @(lane_rise);
    #300;
    if (after_core_reset) begin
        @(posedge core_clk);
        #100;
        core_rst_n = 1'b0;
        core_wait(3);
        #100;
        core_rst_n = 1'b1;
    end else begin
        lane_rst_n = 1'b0;
        lane_wait(6);
        #300;
        lane_rst_n = 1'b1;
    end
    released = lane_edges + 1;
endtask

// A packet starts 'start' lane cycles after a first reset, while the acknowledge of its handshake may still
// be up. A second lane reset falls 'phase' ps after the fourth rising edge from the packet's start, one lane
// cycle after the lane side has stepped its count, or is left out for the reference.
task automatic handshake_trial(input bit after_core_reset, input int start, input int phase, input bit second,
                               output longint increase);
    logic [31:0] count_before;
    logic [31:0] count_after;
    bit answered;
    int released;
    int base;
    read_register(PKT_DISCARDED, "before", count_before, answered);
    first_reset(after_core_reset, released);
    if (after_core_reset)
        count_before = 0;
    base = released + start;
    fork
        begin
            lane_until(base - 1);
            #100;
            lane_queue.push_back(2'b11);
            lane_queue.push_back(2'b00);
        end
        begin
            if (second) begin
                lane_until(base + 3);
                #(phase);
                lane_rst_n = 1'b0;
                lane_wait(6);
                #300;
                lane_rst_n = 1'b1;
            end
        end
    join
    drain();
    read_register(PKT_DISCARDED, "after", count_after, answered);
    increase = read_value(count_after) - read_value(count_before);
    lane_wait(SETTLE);
endtask

// The Interface gives no figure for how soon after a reset a packet is seen, so a packet within six lane
// cycles of the first reset may or may not count. The reference trial without the second reset settles
// that, and a second reset that falls after the count step must not take the count away.
task automatic handshake_sweep(input bit after_core_reset);
    longint reference;
    longint increase;
    begin_case(after_core_reset ? "handshake_after_core_reset" : "handshake_after_lane_reset");
    clean();
    for (int start = 2; start <= 16; start++) begin
        handshake_trial(after_core_reset, start, 0, 1'b0, reference);
        for (int phase = 100; phase < 2000; phase += 300) begin
            handshake_trial(after_core_reset, start, phase, 1'b1, increase);
            $display("INFO %s start %0d phase %0d: increase %0d, %0d without the second reset", case_name, start, phase,
                     increase, reference);
            if (start >= 6)
                check_equal($sformatf("start %0d phase %0d increase", start, phase), increase, 1);
            else
                check_within($sformatf("start %0d phase %0d increase", start, phase), increase, 0, 1);
            check_equal($sformatf("start %0d phase %0d increase against the trial without the second reset", start,
                                  phase), increase, reference);
        end
    end
    end_case();
endtask

// core reset alone
task automatic core_reset_alone(input int discard_value, input int drop_value, input int cycles);
    begin_case($sformatf("core_reset_alone discard %0d drop %0d length %0d", discard_value, drop_value, cycles));
    clean();
    if (drop_value != 0) begin
        set_flow_ready(1'b1);
        drops_to(drop_value);
        set_flow_ready(1'b0);
    end
    discards_to(discard_value);
    check_counts("before", 0);
    core_reset_pulse(cycles);
    expected_discarded = 0;
    expected_dropped = 0;
    drop_restart = -drop_value;
    check_counts("first cycle after", 0);
    lane_wait(SETTLE);
    check_counts("later", 1);
    core_wait(300);
    check_counts("after the sweep time", 0);
    discards_to((discard_value + 3) & 16'hffff);
    check_counts("three packets later", 1);
    end_case();
endtask

// core and lane resets overlapping or back to back
task automatic core_lane_overlap(input int discard_value, input string order, input int gap);
    begin_case($sformatf("core_lane_overlap %s gap %0d count %0d", order, gap, discard_value));
    clean();
    discards_to(discard_value);
    check_counts("before", 0);
    @(posedge core_clk);
    #100;
    case (order)
        "core_inside_lane": begin
            lane_rst_n = 1'b0;
            core_wait(4);
            #100;
            core_rst_n = 1'b0;
            core_wait(4);
            #100;
            core_rst_n = 1'b1;
            lane_wait(4);
            lane_rst_n = 1'b1;
        end
        "lane_inside_core": begin
            core_rst_n = 1'b0;
            core_wait(4);
            #100;
            lane_rst_n = 1'b0;
            lane_wait(5);
            lane_rst_n = 1'b1;
            core_wait(4);
            #100;
            core_rst_n = 1'b1;
        end
        "core_first": begin
            core_rst_n = 1'b0;
            core_wait(gap);
            #100;
            lane_rst_n = 1'b0;
            core_wait(2);
            #100;
            core_rst_n = 1'b1;
            lane_wait(5);
            lane_rst_n = 1'b1;
        end
        "lane_first": begin
            lane_rst_n = 1'b0;
            lane_wait(5);
            @(posedge core_clk);
            #100;
            core_rst_n = 1'b0;
            #(gap * 941);
            lane_rst_n = 1'b1;
            core_wait(3);
            #100;
            core_rst_n = 1'b1;
        end
        "lane_after_core": begin
            core_rst_n = 1'b0;
            core_wait(3);
            #100;
            core_rst_n = 1'b1;
            core_wait(gap);
            #100;
            lane_rst_n = 1'b0;
            lane_wait(5);
            lane_rst_n = 1'b1;
        end
        "core_after_lane": begin
            lane_rst_n = 1'b0;
            lane_wait(5);
            lane_rst_n = 1'b1;
            core_wait(gap);
            #100;
            core_rst_n = 1'b0;
            core_wait(3);
            #100;
            core_rst_n = 1'b1;
        end
    endcase
    expected_discarded = 0;
    expected_dropped = 0;
    check_counts("first cycle after", 1);
    lane_wait(SETTLE);
    check_counts("later", 0);
    check_running("later");
    lane_discards = 0;
    discards_to(2);
    check_counts("two packets later", 1);
    end_case();
endtask

// clock stopped before the reset, restarted during it
task automatic stop_then_restart_during(input int discard_value, input int drop_value, input int running);
    begin_case($sformatf("clock_stopped_restarted_during discard %0d drop %0d running %0d", discard_value, drop_value,
                         running));
    clean();
    if (drop_value != 0) begin
        set_flow_ready(1'b1);
        drops_to(drop_value);
        set_flow_ready(1'b0);
    end
    discards_to(discard_value);
    check_counts("before", 0);
    lane_run = 1'b0;
    core_wait(20);
    lane_rst_n = 1'b0;
    core_wait(40);
    check_counts("during, clock stopped", 1);
    lane_run = 1'b1;
    lane_wait(running);
    #300;
    lane_rst_n = 1'b1;
    check_counts("first cycle after", 0);
    lane_wait(SETTLE);
    check_counts("later", 1);
    check_running("later");
    lane_discards = 0;
    discards_to(2);
    check_counts("two packets later", 0);
    end_case();
endtask

// clock stopped during the reset, restarted after it
task automatic stop_during_restart_after(input int discard_value, input int drop_value, input int running);
    begin_case($sformatf("clock_stopped_during discard %0d drop %0d running %0d", discard_value, drop_value, running));
    clean();
    if (drop_value != 0) begin
        set_flow_ready(1'b1);
        drops_to(drop_value);
        set_flow_ready(1'b0);
    end
    discards_to(discard_value);
    check_counts("before", 0);
    @(lane_rise);
    #300;
    lane_rst_n = 1'b0;
    if (running == 0) begin
        lane_run = 1'b0;
    end else begin
        lane_wait(running);
        #1;
        lane_run = 1'b0;
    end
    core_wait(40);
    lane_rst_n = 1'b1;
    check_counts("first cycle after, clock stopped", 1);
    core_wait(40);
    lane_run = 1'b1;
    lane_wait(SETTLE);
    check_counts("later", 0);
    check_running("later");
    // whether the lane side took the reset is not defined here, so the next packets start from a known count
    // only through a further reset
    lane_rst_n = 1'b0;
    lane_wait(6);
    lane_rst_n = 1'b1;
    lane_wait(SETTLE);
    lane_discards = 0;
    drop_restart = expected_dropped;
    check_counts("after a further reset", 1);
    discards_to(2);
    check_counts("two packets later", 0);
    end_case();
endtask

// clock stopped through the whole reset
task automatic stop_through(input int discard_value, input int drop_value);
    begin_case($sformatf("clock_stopped_through discard %0d drop %0d", discard_value, drop_value));
    clean();
    if (drop_value != 0) begin
        set_flow_ready(1'b1);
        drops_to(drop_value);
        set_flow_ready(1'b0);
    end
    discards_to(discard_value);
    check_counts("before", 0);
    lane_run = 1'b0;
    core_wait(20);
    lane_rst_n = 1'b0;
    core_wait(40);
    check_counts("during, clock stopped", 1);
    lane_rst_n = 1'b1;
    check_counts("first cycle after, clock stopped", 0);
    core_wait(40);
    lane_run = 1'b1;
    lane_wait(SETTLE);
    check_counts("later", 1);
    check_running("later");
    discards_to((discard_value + 2) & 16'hffff);
    check_counts("two packets later", 0);
    end_case();
endtask

// A packet is discarded while the acknowledge of a reset handshake may be up, and the clock stops after the
// lane side has decided the discard and before it steps its count. A second lane reset comes and goes
// during the stop, or is still low when the clock runs again, or is left out for the reference.
task automatic frozen_trial(input bit after_core_reset, input bit restart_during, input int start, input bit second,
                            output longint increase);
    logic [31:0] count_before;
    logic [31:0] count_after;
    bit answered;
    int released;
    read_register(PKT_DISCARDED, "before", count_before, answered);
    first_reset(after_core_reset, released);
    if (after_core_reset)
        count_before = 0;
    lane_until(released + start - 1);
    #100;
    lane_queue.push_back(2'b11);
    lane_queue.push_back(2'b00);
    lane_until(released + start + 2);
    #1;
    lane_run = 1'b0;
    core_wait(20);
    lane_rst_n = !second;
    core_wait(40);
    if (restart_during) begin
        lane_run = 1'b1;
        lane_wait(6);
        #300;
        lane_rst_n = 1'b1;
    end else begin
        lane_rst_n = 1'b1;
        core_wait(40);
        lane_run = 1'b1;
    end
    drain();
    read_register(PKT_DISCARDED, "after", count_after, answered);
    increase = read_value(count_after) - read_value(count_before);
    lane_rst_n = 1'b0;
    lane_wait(6);
    lane_rst_n = 1'b1;
    lane_wait(SETTLE);
endtask

// The packet started before the stop, and a reset during the stop reaches the core side alone, so the
// count must be the reference's. A reset still low at the restart is taken by the lane side within four
// lane cycles of the count step and is only compared against the Interface's range.
task automatic frozen_acknowledge(input bit after_core_reset, input bit restart_during);
    longint reference;
    longint increase;
    begin_case($sformatf("clock_stopped_in_handshake %s%s", after_core_reset ? "after_core_reset" : "after_lane_reset",
                         restart_during ? " restarted_during" : ""));
    clean();
    for (int start = 2; start <= 16; start++) begin
        frozen_trial(after_core_reset, restart_during, start, 1'b0, reference);
        frozen_trial(after_core_reset, restart_during, start, 1'b1, increase);
        $display("INFO %s start %0d: increase %0d, %0d without the second reset", case_name, start, increase, reference);
        if (start >= 6 && !restart_during)
            check_equal($sformatf("start %0d increase", start), increase, 1);
        else
            check_within($sformatf("start %0d increase", start), increase, 0, 1);
        if (!restart_during)
            check_equal($sformatf("start %0d increase against the trial without the second reset", start), increase,
                        reference);
    end
    end_case();
endtask

string only;

initial begin
    if (!$value$plusargs("case=%s", only))
        only = "";
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    lane_wait(4);

    if (only == "" || only == "discard_values")
        discard_values();
    if (only == "" || only == "drop_values")
        drop_values();
    if (only == "" || only == "discard_boundary") begin
        discard_boundary(65534, 4, '{0, 1, 2, 3, 4}, '{100, 500, 900, 1300, 1700});
        discard_boundary(65535, 5, '{0, 1, 2, 3, 4}, '{100, 500, 900, 1300, 1700});
        discard_boundary(14, 4, '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6}, '{100, 400, 700, 1000, 1300, 1600, 1900});
    end
    if (only == "" || only == "drop_boundary") begin
        drop_boundary(14, 2);
        drop_boundary(15, 3);
    end
    if (only == "" || only == "handshake") begin
        handshake_sweep(1'b0);
        handshake_sweep(1'b1);
    end
    if (only == "" || only == "core_reset") begin
        core_reset_alone(0, 0, 4);
        core_reset_alone(1, 0, 4);
        core_reset_alone(0, 1, 4);
        core_reset_alone(1, 1, 1);
        core_reset_alone(2, 15, 20);
        core_reset_alone(65535, 2, 4);
        for (int pass = 0; pass < 2; pass++) begin
            int value;
            value = pass == 0 ? 1 : 65535;
            core_lane_overlap(value, "core_inside_lane", 0);
            core_lane_overlap(value, "lane_inside_core", 0);
            for (int gap = 1; gap <= 7; gap += 3) begin
                core_lane_overlap(value, "core_first", gap);
                core_lane_overlap(value, "lane_first", gap);
            end
            for (int gap = 0; gap <= 16; gap = gap == 0 ? 2 : gap * 2) begin
                core_lane_overlap(value, "lane_after_core", gap);
                core_lane_overlap(value, "core_after_lane", gap);
            end
        end
    end
    if (only == "" || only == "clock_stop") begin
        for (int running = 1; running <= 6; running++) begin
            stop_then_restart_during(65535, 0, running);
            stop_then_restart_during(0, 15, running);
        end
        for (int running = 0; running <= 5; running++) begin
            stop_during_restart_after(65535, 0, running);
            stop_during_restart_after(0, 15, running);
        end
        stop_through(65535, 0);
        stop_through(0, 15);
        frozen_acknowledge(1'b0, 1'b0);
        frozen_acknowledge(1'b0, 1'b1);
        frozen_acknowledge(1'b1, 1'b0);
    end

    $display("RESULT %s (%0d checks, %0d failed)", failures == 0 ? "pass" : "fail", checks, failures);
    $finish;
end

endmodule

