`timescale 1ps/1fs

module review_eco2_tb;

parameter FIFO_DEPTH = 3;

// lane and core periods share a phase pattern every 1,882 ns
localparam int PATTERN = 1882000;
localparam int SETTLE = 40;
localparam [7:0] LANE_STATUS = 8'h00;
localparam [7:0] PKT_DISCARDED = 8'h08;
localparam [7:0] LANE_SCRATCH = 8'h14;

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
reg          reg_req_write = 1'b0;
reg  [31:0]  reg_req_wdata = 32'd0;
reg          scan_clk = 1'b0;
reg          scan_mode = 1'b0;
reg          scan_en = 1'b0;
wire         reg_rsp_valid;
wire [31:0]  reg_rsp_rdata;
wire         flow_req_valid;

// clock periods
// The lane clock is offset by half a picosecond, so a pin that the bench moves on a core clock edge never
// changes at the instant of a lane edge.
realtime core_high = 470.0;
realtime core_low = 471.0;
realtime core_period = 941.0;
realtime lane_half = 1000.0;
bit      nominal_clocks = 1'b1;

always begin
    #(core_high) core_clk = 1'b1;
    #(core_low) core_clk = 1'b0;
end

// a stopped lane clock rests low
initial begin
    #0.5;
    forever begin
        #(lane_half);
        if (lane_run || lane_fclk)
            lane_fclk = !lane_fclk;
    end
end

// the top hands the partition scan_clk as its core clock in scan mode
wire core_clock = scan_mode ? scan_clk : core_clk;

always @(posedge core_clk) begin
    ring_phase <= !ring_phase;
    flow_pipe <= {flow_pipe[2:0], flow_req_valid};
end

cap_lane #(
    .FIFO_DEPTH (FIFO_DEPTH)
) dut (
    .core_clk          (core_clock),
    .lane_fclk         (lane_fclk),
    .scan_clk          (scan_clk),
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
    .reg_req_write     (reg_req_write),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (reg_req_wdata),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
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
    $display("FAIL %s: %s at %0d ps", case_name, message, $time);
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
    if (!nominal_clocks) begin
        fail("phase alignment needs the nominal clocks");
        return;
    end
    @(lane_rise);
    while (($time % PATTERN) != phase)
        @(lane_rise);
endtask

// register port monitor
// An access sampled with core_rst_n high is answered exactly two cycles later, and no answer comes without one.
bit port_watch = 1'b0;
bit request_one = 1'b0;
bit request_two = 1'b0;
bit reset_one = 1'b0;
bit reset_two = 1'b0;
int reset_answered = 0;
int reset_unanswered = 0;

always @(posedge core_clock) begin
    if (port_watch && !scan_mode) begin
        if (request_two) begin
            checks = checks + 1;
            case_checks = case_checks + 1;
        end
        if (reg_rsp_valid && !request_two)
            fail("port: answer without an access two cycles before");
        else if (!reg_rsp_valid && request_two && reset_two)
            fail("port: no answer to the access sampled two cycles before");
        else if (request_two && !reset_two) begin
            if (reg_rsp_valid)
                reset_answered = reset_answered + 1;
            else
                reset_unanswered = reset_unanswered + 1;
        end
    end
    request_two <= request_one;
    request_one <= reg_req_valid;
    reset_two <= reset_one;
    reset_one <= core_rst_n;
end

// count model
// While flow_ready is low every packet is discarded. One whose first half-word is sampled at lane edge e counts
// unless the pin is sampled low at e-1, e or e+1, and the lane side steps its count at edge e+3. Drops are
// taken from the lane side's own drop flag at the edge that counts them. A step reaches the registers within
// eight core cycles, and one close to the end of a core reset may or may not be counted.
bit       model_on = 1'b1;
bit       discards_modelled = 1'b1;
bit       rise_frame_seen = 1'b0;
bit       fall_frame_seen = 1'b0;
bit       drop_pending = 1'b0;
bit [7:0] low_history = 8'd0;
bit [7:0] start_history = 8'd0;
realtime  discard_steps [$];
realtime  drop_steps [$];
longint   discards_settled = 0;
longint   discards_unsure = 0;
longint   drops_settled = 0;
longint   drops_unsure = 0;
realtime  core_release = 0.0;

always @(negedge lane_fclk) begin
    fall_frame_seen = lane_frame;
    drop_pending = model_on && !scan_mode && dut.u_front.lane_reset_n && dut.u_front.drop;
end

always @(posedge lane_fclk) begin
    low_history = {low_history[6:0], !lane_rst_n};
    start_history = {start_history[6:0], lane_frame && !rise_frame_seen && !fall_frame_seen};
    rise_frame_seen = lane_frame;
    if (model_on && !scan_mode && !flow_ready && start_history[3] && low_history[4:2] == 3'b000)
        discard_steps.push_back($realtime);
    if (drop_pending)
        drop_steps.push_back($realtime);
end

function automatic bit near_release(input realtime moment);
    return moment >= core_release - 7 * core_period && moment <= core_release + 2 * core_period;
endfunction

always @(posedge core_rst_n) begin
    core_release = $realtime;
    discards_settled = 0;
    discards_unsure = 0;
    drops_settled = 0;
    drops_unsure = 0;
    while (discard_steps.size() != 0 && discard_steps[0] < core_release - 7 * core_period)
        void'(discard_steps.pop_front());
    while (drop_steps.size() != 0 && drop_steps[0] < core_release - 7 * core_period)
        void'(drop_steps.pop_front());
end

task automatic model_clear();
    discard_steps.delete();
    drop_steps.delete();
    discards_settled = 0;
    discards_unsure = 0;
    drops_settled = 0;
    drops_unsure = 0;
    discards_modelled = 1'b1;
endtask

task automatic steps_range(ref realtime steps [$], ref longint settled, ref longint unsure, output longint low,
                           output longint high);
    realtime moment;
    while (steps.size() != 0 && steps[0] < $realtime - 12 * core_period) begin
        moment = steps.pop_front();
        if (near_release(moment))
            unsure = unsure + 1;
        else
            settled = settled + 1;
    end
    low = settled;
    high = settled + unsure;
    foreach (steps[i]) begin
        high = high + 1;
        if (!near_release(steps[i]) && steps[i] < $realtime - 8 * core_period)
            low = low + 1;
    end
endtask

// both counts against the model
task automatic check_model(input string tag);
    logic [31:0] discarded;
    logic [31:0] status;
    longint low;
    longint high;
    bit answered;
    read_register(PKT_DISCARDED, tag, discarded, answered);
    steps_range(discard_steps, discards_settled, discards_unsure, low, high);
    if (answered && discards_modelled)
        check_within({tag, " PKT_DISCARDED"}, discarded, low, high);
    read_register(LANE_STATUS, tag, status, answered);
    steps_range(drop_steps, drops_settled, drops_unsure, low, high);
    if (answered)
        check_within({tag, " LANE_STATUS[31:16]"}, status[31:16], low, high);
endtask

// background packets
bit traffic = 1'b0;
int traffic_gap = 1;

always @(lane_rise) begin
    if (traffic && lane_queue.size() < 2) begin
        lane_queue.push_back(2'b11);
        repeat (traffic_gap)
            lane_queue.push_back(2'b00);
    end
end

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

// accesses on consecutive core cycles from the next edge, each answer taken two cycles after its access
task automatic access_run(input int count, input bit writes [32], input bit [7:0] addresses [32],
                          input bit [31:0] values [32], output bit [31:0] answers [32], output bit answered [32]);
    #1;
    for (int i = 0; i <= count; i++) begin
        if (i < count) begin
            reg_req_valid = 1'b1;
            reg_req_write = writes[i];
            reg_req_addr = addresses[i];
            reg_req_wdata = values[i];
        end else begin
            reg_req_valid = 1'b0;
            reg_req_write = 1'b0;
        end
        @(posedge core_clk);
        #100;
        if (i > 0) begin
            answered[i - 1] = reg_rsp_valid;
            answers[i - 1] = reg_rsp_rdata;
        end
    end
endtask

task automatic write_register(input [7:0] address, input [31:0] value);
    bit          writes [32];
    bit [7:0]    addresses [32];
    bit [31:0]   values [32];
    bit [31:0]   answers [32];
    bit          answered [32];
    writes[0] = 1'b1;
    addresses[0] = address;
    values[0] = value;
    access_run(1, writes, addresses, values, answers, answered);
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
    if (level)
        discards_modelled = 1'b0;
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
        if (tries == 96) begin
            fail($sformatf("drop count not brought to %0d", target));
            expected_dropped = answered ? status[31:16] : expected_dropped;
            return;
        end
        // Long bursts are sent far from the target and bursts of about one drop near it, since a burst of one
        // fixed length can step the count past the target every time round.
        tries = tries + 1;
        repeat (((target - (status[31:16] - drop_restart)) & 15) > 3 ? 15 : 13) begin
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
    model_clear();
    port_watch = 1'b1;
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

// both resets, then the lane side's counts brought to the given values
task automatic prepare(input int discard_value, input int drop_value);
    traffic = 1'b0;
    clean();
    if (drop_value != 0) begin
        set_flow_ready(1'b1);
        drops_to(drop_value);
        set_flow_ready(1'b0);
        discards_modelled = 1'b1;
    end
    discards_to(discard_value);
    check_model("prepared");
endtask

task automatic start_traffic(input int gap, input bit runts);
    if (runts)
        set_flow_ready(1'b1);
    traffic_gap = gap == 0 ? 1 : gap;
    traffic = gap != 0 || runts;
endtask

task automatic finish_trial(input string tag);
    traffic = 1'b0;
    drain();
    check_model({tag, " later"});
    check_running({tag, " later"});
    push_packets(3);
    drain();
    check_model({tag, " three packets later"});
endtask

function automatic string values_tag(input int discard_value, input int drop_value, input int gap, input bit runts);
    return $sformatf("discard %0d drop %0d %s", discard_value, drop_value,
                     runts ? "runts" : gap == 0 ? "quiet" : $sformatf("gap %0d", gap));
endfunction

// A lane reset of six edges and a core reset of 'length' cycles whose pin falls at the first core edge after
// 'offset' ps from the lane reset's fall (before it when negative).
task automatic overlap_trial(input int discard_value, input int drop_value, input int gap, input int length,
                             input int offset);
    string tag;
    tag = $sformatf("%s length %0d offset %0d", values_tag(discard_value, drop_value, gap, 1'b0), length, offset);
    prepare(discard_value, drop_value);
    start_traffic(gap, 1'b0);
    lane_wait(3);
    @(lane_rise);
    #300;
    fork
        begin
            if (offset < 0)
                #(-offset);
            lane_rst_n = 1'b0;
            lane_wait(6);
            #300;
            lane_rst_n = 1'b1;
        end
        begin
            if (offset > 0)
                #(offset);
            @(posedge core_clk);
            #100;
            core_rst_n = 1'b0;
            core_wait(length);
            #100;
            core_rst_n = 1'b1;
            check_model({tag, " first cycle after the core reset"});
        end
    join
    finish_trial(tag);
endtask

task automatic overlap_sweep(input bit reduced);
    int lengths [$] = '{4, 20};
    int discard_set [$] = '{65535, 2, 0};
    int drop_set [$] = '{15, 1, 0};
    begin_case(reduced ? "overlap reduced" : "overlap");
    for (int offset = -24000; offset <= 24000; offset += reduced ? 3000 : 1500) begin
        foreach (lengths[i]) foreach (discard_set[v]) begin
            if (reduced && (i != 0 || v != 0))
                continue;
            overlap_trial(discard_set[v], drop_set[v], v == 2 ? 1 + (offset + 24000) / 1500 % 2 : 0, lengths[i],
                          offset);
        end
    end
    end_case();
endtask

// The lane clock stops just after the 'stop'-th rising edge that samples the lane reset low, or before the pin
// falls when 'stop' is zero. The pin rises during the stop when 'after' is zero, else 'after' edges after the
// clock runs again.
task automatic stop_trial(input int discard_value, input int drop_value, input int gap, input bit runts,
                          input int stop, input int after);
    string tag;
    tag = $sformatf("%s stop %0d after %0d", values_tag(discard_value, drop_value, gap, runts), stop, after);
    prepare(discard_value, drop_value);
    start_traffic(gap, runts);
    lane_wait(3 + stop % 2);
    @(lane_rise);
    #300;
    if (stop == 0) begin
        lane_run = 1'b0;
        core_wait(10);
        #100;
        lane_rst_n = 1'b0;
    end else begin
        lane_rst_n = 1'b0;
        lane_wait(stop);
        #1;
        lane_run = 1'b0;
    end
    core_wait(30);
    check_model({tag, " during, clock stopped"});
    if (after == 0) begin
        lane_rst_n = 1'b1;
        check_model({tag, " first cycle after the pin rises, clock stopped"});
        core_wait(30);
        #100;
        lane_run = 1'b1;
        check_model({tag, " first cycle after the clock runs again"});
    end else begin
        lane_run = 1'b1;
        lane_wait(after);
        #300;
        lane_rst_n = 1'b1;
        check_model({tag, " first cycle after the pin rises"});
    end
    finish_trial(tag);
endtask

task automatic stop_sweep(input bit reduced);
    int afters [$] = '{0, 1, 4};
    int discard_set [$] = '{65535, 65534, 1, 0, 0, 0};
    int drop_set [$] = '{15, 14, 1, 0, 0, 12};
    int gap_set [$] = '{0, 2, 0, 1, 2, 0};
    begin_case(reduced ? "stop_edges reduced" : "stop_edges");
    for (int stop = 0; stop <= 6; stop++) begin
        foreach (afters[i]) foreach (discard_set[v]) begin
            if (reduced && v > 1)
                continue;
            stop_trial(discard_set[v], drop_set[v], gap_set[v], v == 5, stop, afters[i]);
        end
    end
    end_case();
endtask

// handshake phase of the core side when the second reset's pin falls
int phase_hits [2][5];

function automatic int handshake_phase();
    if (dut.u_front.state == 2'd0)
        return dut.u_front.acknowledge_core ? 0 : 1;
    return dut.u_front.state + 1;
endfunction

// A first reset, then a lane reset whose pin falls 'phase' ps after the core edge 'delay' cycles after the
// first reset ends.
task automatic handshake_phase_trial(input bit after_core_reset, input int discard_value, input int drop_value,
                                     input int gap, input int delay, input int phase);
    string tag;
    int hit;
    tag = $sformatf("%s %s delay %0d phase %0d", after_core_reset ? "after core reset" : "after lane reset",
                    values_tag(discard_value, drop_value, gap, 1'b0), delay, phase);
    prepare(discard_value, drop_value);
    start_traffic(gap, 1'b0);
    lane_wait(3);
    if (after_core_reset) begin
        core_reset_pulse(4);
    end else begin
        @(lane_rise);
        #300;
        lane_rst_n = 1'b0;
        lane_wait(6);
        #300;
        lane_rst_n = 1'b1;
    end
    core_wait(delay + 1);
    #(phase);
    hit = handshake_phase();
    phase_hits[after_core_reset][hit] = phase_hits[after_core_reset][hit] + 1;
    $display("INFO %s %s: second reset falls in phase %0d", case_name, tag, hit);
    lane_rst_n = 1'b0;
    lane_wait(6);
    #300;
    lane_rst_n = 1'b1;
    check_model({tag, " first cycle after the second reset"});
    finish_trial(tag);
endtask

task automatic handshake_phase_sweep(input bit reduced);
    string names [5] = '{"idle with the acknowledge high", "idle", "request", "release", "run"};
    begin_case(reduced ? "handshake_phase reduced" : "handshake_phase");
    foreach (phase_hits[first, hit])
        phase_hits[first][hit] = 0;
    for (int delay = 0; delay <= 44; delay += reduced ? 2 : 1) begin
        for (int phase = 100; phase <= 600; phase += 500) begin
            for (int v = 0; v < 4; v++) begin
                if (reduced && (phase > 100 || v > 1))
                    continue;
                handshake_phase_trial(v % 2, v == 1 ? 65535 : 0, v == 1 ? 15 : 0, v == 1 ? 0 : v == 2 ? 2 : 1, delay,
                                      phase);
            end
        end
    end
    for (int first = 0; first < 2; first++) begin
        for (int hit = 0; hit < 5; hit++) begin
            $display("INFO %s: after %s reset, %0d trials fall in %s", case_name, first ? "a core" : "a lane",
                     phase_hits[first][hit], names[hit]);
            if (hit >= 2 || (first == 0 && hit == 0)) begin
                checks = checks + 1;
                case_checks = case_checks + 1;
                if (phase_hits[first][hit] == 0)
                    fail($sformatf("no trial after %s reset falls in %s", first ? "a core" : "a lane", names[hit]));
            end
        end
    end
    end_case();
endtask

// The lane reset pin is sampled low by exactly 'edges' rising edges. It falls 'fall' ps after a rising edge and
// rises 'rise' ps after the last edge that samples it low, or 'rise' ps after it fell when 'edges' is zero.
task automatic short_trial(input int discard_value, input int drop_value, input int gap, input bit runts,
                           input int edges, input int fall, input int rise);
    string tag;
    tag = $sformatf("%s edges %0d fall %0d rise %0d", values_tag(discard_value, drop_value, gap, runts), edges, fall,
                    rise);
    prepare(discard_value, drop_value);
    start_traffic(gap, runts);
    lane_wait(3 + (fall + rise) / 100 % 2);
    @(lane_rise);
    #(fall);
    lane_rst_n = 1'b0;
    if (edges != 0)
        lane_wait(edges);
    #(rise);
    lane_rst_n = 1'b1;
    check_model({tag, " first cycle after"});
    finish_trial(tag);
endtask

// two short lane resets 'space' edges apart
task automatic short_pair_trial(input int gap, input int first, input int space, input int second);
    string tag;
    tag = $sformatf("%s pair %0d space %0d then %0d", values_tag(2, 1, gap, 1'b0), first, space, second);
    prepare(2, 1);
    start_traffic(gap, 1'b0);
    lane_wait(3);
    @(lane_rise);
    #300;
    lane_rst_n = 1'b0;
    lane_wait(first);
    #300;
    lane_rst_n = 1'b1;
    lane_wait(space);
    #300;
    lane_rst_n = 1'b0;
    lane_wait(second);
    #300;
    lane_rst_n = 1'b1;
    check_model({tag, " first cycle after"});
    finish_trial(tag);
endtask

task automatic short_sweep(input bit reduced);
    int falls [$] = '{300, 1500};
    int discard_set [$] = '{65535, 65534, 2, 0, 0};
    int drop_set [$] = '{15, 0, 1, 0, 14};
    int gap_set [$] = '{0, 2, 0, 1, 0};
    begin_case(reduced ? "short_reset reduced" : "short_reset");
    for (int edges = 0; edges <= 4; edges++) begin
        foreach (falls[i]) foreach (falls[j]) begin
            int rise;
            if (reduced && (i != 0 || j != 0))
                continue;
            rise = edges == 0 ? (i == 0 ? (j == 0 ? 400 : 1200) : 400) : falls[j];
            foreach (discard_set[v]) begin
                if (reduced && v > 1)
                    continue;
                short_trial(discard_set[v], drop_set[v], gap_set[v], v == 4, edges, falls[i], rise);
            end
        end
    end
    for (int space = 1; space <= 6; space++) begin
        for (int v = 0; v < 3; v++) begin
            if (reduced)
                continue;
            short_pair_trial(v == 1 ? 2 : 1, v == 1 ? 2 : 1, space, v == 2 ? 3 : 1);
        end
    end
    end_case();
endtask

// first accesses after a core reset
// Every lane register is away from its reset value before the reset.
task automatic first_access_core(input int length);
    bit          writes [32];
    bit [7:0]    addresses [32];
    bit [31:0]   values [32];
    bit [31:0]   answers [32];
    bit          answered [32];
    bit [31:0]   pattern;
    bit [31:0]   inverse;
    begin_case($sformatf("first_access core reset length %0d", length));
    for (int slot = 0; slot < 8; slot++) begin
        prepare(3, 2);
        pattern = 32'h5a5a_0000 | (length << 8) | slot;
        write_register(LANE_SCRATCH, pattern);
        core_reset_pulse(length);
        writes = '{default: 1'b0};
        addresses[0] = 8'(slot * 4);
        addresses[1] = LANE_SCRATCH;
        addresses[2] = LANE_SCRATCH;
        writes[1] = 1'b1;
        inverse = ~pattern;
        values[1] = inverse;
        access_run(3, writes, addresses, values, answers, answered);
        if (answered[0])
            check_equal($sformatf("first cycle read of 0x%02h", slot * 4), answers[0], 0);
        if (answered[2])
            check_equal("read after a write in the second cycle", answers[2], inverse);
    end

    // a write in the first cycle
    prepare(0, 0);
    write_register(LANE_SCRATCH, 32'h1234_5678);
    core_reset_pulse(length);
    writes = '{default: 1'b0};
    writes[0] = 1'b1;
    addresses[0] = LANE_SCRATCH;
    values[0] = 32'h0bad_cafe | length;
    addresses[1] = LANE_SCRATCH;
    access_run(2, writes, addresses, values, answers, answered);
    if (answered[1])
        check_equal("read after a write in the first cycle", answers[1], 32'h0bad_cafe | length);

    // an access every cycle across the reset, three cycles before it to six after
    prepare(3, 2);
    writes = '{default: 1'b0};
    for (int i = 0; i < 32; i++)
        addresses[i] = i % 2 ? LANE_STATUS : PKT_DISCARDED;
    fork
        access_run(length + 9, writes, addresses, values, answers, answered);
        begin
            core_wait(3);
            #100;
            core_rst_n = 1'b0;
            core_wait(length);
            #100;
            core_rst_n = 1'b1;
        end
    join
    for (int i = 0; i < length + 9; i++) begin
        if (i >= 3 && i < 3 + length)
            continue;
        if (!answered[i])
            continue;
        if (i % 2)
            check_equal($sformatf("access %0d LANE_STATUS[31:16]", i), answers[i][31:16], i < 3 ? expected_dropped : 0);
        else
            check_equal($sformatf("access %0d PKT_DISCARDED", i), answers[i], i < 3 ? 3 : 0);
    end
    end_case();
endtask

// first accesses after a lane reset, 'delay' core cycles after the pin rises
task automatic first_access_lane(input int delay, input bit stopped);
    bit          writes [32];
    bit [7:0]    addresses [32];
    bit [31:0]   values [32];
    bit [31:0]   answers [32];
    bit          answered [32];
    longint      low;
    longint      high;
    string clock;
    clock = stopped ? " clock stopped" : "";
    begin_case($sformatf("first_access lane reset delay %0d%s", delay, clock));
    prepare(3, 2);
    write_register(LANE_SCRATCH, 32'h600d_0000 | delay);
    push_packets(2);
    if (stopped) begin
        lane_wait(1);
        #1;
        lane_run = 1'b0;
        core_wait(10);
        #100;
        lane_rst_n = 1'b0;
        core_wait(20);
        #100;
    end else begin
        @(lane_rise);
        #300;
        lane_rst_n = 1'b0;
        lane_wait(6);
        #300;
    end
    lane_rst_n = 1'b1;
    if (delay != 0)
        core_wait(delay);
    writes = '{default: 1'b0};
    addresses[0] = LANE_SCRATCH;
    addresses[1] = PKT_DISCARDED;
    addresses[2] = LANE_STATUS;
    addresses[3] = LANE_SCRATCH;
    addresses[4] = LANE_SCRATCH;
    writes[3] = 1'b1;
    values[3] = 32'hfeed_0000 | delay;
    access_run(5, writes, addresses, values, answers, answered);
    if (answered[0])
        check_equal("LANE_SCRATCH kept", answers[0], 32'h600d_0000 | delay);
    steps_range(discard_steps, discards_settled, discards_unsure, low, high);
    if (answered[1])
        check_within("PKT_DISCARDED", answers[1], low, high);
    steps_range(drop_steps, drops_settled, drops_unsure, low, high);
    if (answered[2])
        check_within("LANE_STATUS[31:16]", answers[2][31:16], low, high);
    if (answered[4])
        check_equal("LANE_SCRATCH written", answers[4], 32'hfeed_0000 | delay);
    lane_run = 1'b1;
    finish_trial("after");
    end_case();
endtask

// both resets released at one core edge
task automatic first_access_both();
    bit          writes [32];
    bit [7:0]    addresses [32];
    bit [31:0]   values [32];
    bit [31:0]   answers [32];
    bit          answered [32];
    begin_case("first_access both resets");
    prepare(3, 2);
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    lane_wait(6);
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    writes = '{default: 1'b0};
    for (int i = 0; i < 8; i++)
        addresses[i] = 8'(i * 4);
    access_run(8, writes, addresses, values, answers, answered);
    for (int i = 0; i < 8; i++)
        if (answered[i] && i != 0)
            check_equal($sformatf("read of 0x%02h", i * 4), answers[i], 0);
    if (answered[0])
        check_equal("read of LANE_STATUS", answers[0], 0);
    finish_trial("after");
    end_case();
endtask

// Scan mode is entered with the lane clock at 'level', and scan_clk clocks both sides with random lane pins.
task automatic scan_trial(input bit level, input int pulses);
    begin_case($sformatf("scan level %0d pulses %0d", level, pulses));
    prepare(3, 2);
    wait (lane_fclk == level);
    #1;
    port_watch = 1'b0;
    model_on = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (pulses) begin
        lane_queue.push_back(2'($urandom));
        #5000;
        scan_clk = 1'b1;
        #5000;
        scan_clk = 1'b0;
    end
    scan_en = 1'b0;
    wait (lane_fclk == level);
    #1;
    scan_mode = 1'b0;
    model_on = 1'b1;
    clean();
    check_model("after scan and both resets");
    finish_trial("after scan");
    set_flow_ready(1'b1);
    repeat (13) push_packets(1);
    drain();
    check_model("runts after scan");
    end_case();
endtask

// power-up from random flop states
// The lane clock runs from the start or starts only after the core reset ends. With 'released' the lane pin
// rises before the lane clock has ever run, so the lane side has taken no reset.
task automatic power_up(input bit running, input bit released, input string name);
    logic [31:0] data;
    bit answered;
    begin_case(name);
    if (running) begin
        lane_wait(12);
        #300;
        lane_rst_n = 1'b1;
        lane_wait(12);
    end else if (released) begin
        core_wait(10);
        #100;
        lane_rst_n = 1'b1;
    end
    core_wait(20);
    #100;
    core_rst_n = 1'b1;
    port_watch = 1'b1;
    for (int i = 1; i < 8; i++) begin
        read_register(8'(i * 4), "first reads", data, answered);
        if (answered)
            check_equal($sformatf("first reads 0x%02h", i * 4), data, 0);
    end
    read_register(LANE_STATUS, "first reads", data, answered);
    if (answered)
        check_equal("first reads LANE_STATUS[31:16]", data[31:16], 0);
    core_wait(100);
    check_model("a hundred cycles later");
    if (!running) begin
        lane_run = 1'b1;
        fork
            begin
                if (!released) begin
                    lane_until(lane_edges + 6);
                    #300;
                    lane_rst_n = 1'b1;
                end
            end
            begin
                repeat (12)
                    check_model("while the lane clock starts");
            end
        join
    end
    lane_wait(SETTLE);
    check_model("settled");
    check_running("settled");
    push_packets(3);
    drain();
    check_model("three packets later");
    set_flow_ready(1'b1);
    repeat (13) push_packets(1);
    drain();
    check_model("runts");
    end_case();
endtask

// A power-up state that random starts seldom give: the lane side's reset synchronizer high, a discard about to be
// counted and the discard count's binary and gray forms agreeing.
task automatic choose_power_up_state();
    dut.u_front.u_lane_reset.stage1 = 1'b1;
    dut.u_front.u_lane_reset.stage2 = 1'b1;
    dut.u_front.u_gearbox.discard = 1'b1;
    dut.u_front.discard_binary = 16'd5;
    dut.u_front.discard_gray = 16'd7;
    dut.u_front.u_discard_sync.stage1 = 16'd7;
    dut.u_front.u_discard_sync.stage2 = 16'd7;
endtask

// group runs with the lane clock away from nominal, or the core clock slowed
task automatic set_clocks(input realtime core, input realtime lane);
    core_high = core / 2;
    core_low = core - core / 2;
    core_period = core;
    lane_half = lane / 2;
    nominal_clocks = core == 941.0 && lane == 2000.0;
    $display("INFO clocks: core %.2f ps, lane %.2f ps", core, lane);
    lane_wait(4);
endtask

// the count groups at one clock setting
task automatic count_groups(input string which, input bit reduced);
    if (reduced || which == "" || which == "overlap")
        overlap_sweep(reduced);
    if (reduced || which == "" || which == "stop_edges")
        stop_sweep(reduced);
    if (reduced || which == "" || which == "handshake_phase")
        handshake_phase_sweep(reduced);
    if (reduced || which == "" || which == "short_reset")
        short_sweep(reduced);
endtask

string only;

initial begin
    if (!$value$plusargs("case=%s", only))
        only = "";
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;

    // power-up cases start from the flops' random states
    if (only == "power_up_running" || only == "power_up_stopped" || only == "power_up_released"
            || only == "power_up_chosen") begin
        lane_run = only == "power_up_running";
        if (only == "power_up_chosen")
            choose_power_up_state();
        power_up(lane_run, only == "power_up_released", only);
        $display("RESULT %s (%0d checks, %0d failed)", failures == 0 ? "pass" : "fail", checks, failures);
        $finish;
    end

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

    if (only == "" || only == "first_access") begin
        int lengths [$] = '{1, 2, 3, 4, 20};
        foreach (lengths[i])
            first_access_core(lengths[i]);
        for (int trial = 0; trial < 12; trial++)
            first_access_lane(trial / 2, trial % 2);
        first_access_both();
    end
    if (only == "" || only == "scan") begin
        for (int trial = 0; trial < 4; trial++)
            scan_trial(trial % 2, trial / 2 * 40);
    end
    // nominal clocks, the lane clock at the ends of its range, and a core clock slower than the Interface's
    begin
        realtime core_periods [$];
        realtime lane_periods [$];
        if (only == "" || only == "overlap" || only == "stop_edges" || only == "handshake_phase"
                || only == "short_reset") begin
            core_periods.push_back(941.0);
            lane_periods.push_back(2000.0);
        end
        if (only == "" || only == "clock_ratio") begin
            core_periods.push_back(941.0);
            lane_periods.push_back(1999.38);
            core_periods.push_back(941.0);
            lane_periods.push_back(2000.5);
        end
        if (only == "core_slow") begin
            core_periods.push_back(2500.0);
            lane_periods.push_back(2000.0);
            core_periods.push_back(4000.0);
            lane_periods.push_back(2000.0);
        end
        foreach (core_periods[i]) begin
            set_clocks(core_periods[i], lane_periods[i]);
            count_groups(only == "clock_ratio" ? "" : only, core_periods[i] != 941.0 || lane_periods[i] != 2000.0);
        end
    end

    $display("INFO accesses sampled with core_rst_n low: %0d answered, %0d not answered", reset_answered,
             reset_unanswered);
    $display("RESULT %s (%0d checks, %0d failed)", failures == 0 ? "pass" : "fail", checks, failures);
    $finish;
end

endmodule

