`timescale 1ns / 1ps

module count_reset_tb;

localparam real CORE_HALF = 0.4705;
localparam logic [2:0] LANE = 3'd2;
localparam int RESET_CYCLES = 10;

// FIFO_DEPTH is overridden only when the define is given, because the sign-off bench must run the design as released.
`ifdef FIFO_DEPTH
localparam int DEPTH = `FIFO_DEPTH;
`else
localparam int DEPTH = 6;
`endif

logic         core_clk = 1'b0;
logic         lane_fclk = 1'b0;
logic         scan_clk = 1'b0;
logic         scan_mode = 1'b0;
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
longint lane_edge = 0;

// counts kept by the bench
longint discards = 0;
int drops = 0;

always #CORE_HALF core_clk = !core_clk;
always #1.0 lane_fclk = lane_clock_on && !lane_fclk;
always #5.0 scan_clk = !scan_clk;

always @(posedge core_clk)
    ring_phase <= !ring_phase;

always @(posedge lane_fclk)
    lane_edge <= lane_edge + 1;

`ifdef FIFO_DEPTH
cap_lane #(
    .FIFO_DEPTH (`FIFO_DEPTH)
) dut (
`else
cap_lane dut (
`endif
    .core_clk          (core_clk),
    .lane_fclk         (lane_fclk),
    .scan_clk          (scan_clk),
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
    .scan_mode         (scan_mode),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
);

// a runt has no flow, so no request may leave
always @(negedge core_clk)
    if (core_rst_n && flow_req_valid)
        requests++;

task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
endtask

task automatic expect_count(input string name, input longint got, input longint want);
    checks++;
    if (got == want)
        $display("%0t ok %s: %0d", $time, name, got);
    else begin
        errors++;
        $display("%0t ERROR %s: %0d, expected %0d", $time, name, got, want);
    end
endtask

// register port, answer exactly two cycles after the request at the pins
task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(posedge core_clk);
    #0.1;
    reg_req_valid = 1'b1;
    reg_req_write = 1'b0;
    reg_req_addr = address;
    @(posedge core_clk);
    #0.1;
    reg_req_valid = 1'b0;
    if (reg_rsp_valid)
        fail("register answer after one cycle");
    @(posedge core_clk);
    #0.1;
    if (!reg_rsp_valid)
        fail($sformatf("no register answer two cycles after the read of %02h", address));
    value = reg_rsp_rdata;
endtask

task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    @(posedge core_clk);
    #0.1;
    reg_req_valid = 1'b1;
    reg_req_write = 1'b1;
    reg_req_addr = address;
    reg_req_wdata = value;
    @(posedge core_clk);
    #0.1;
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    reg_req_wdata = '0;
    @(posedge core_clk);
    #0.1;
    if (!reg_rsp_valid)
        fail($sformatf("no register answer two cycles after the write of %02h", address));
endtask

task automatic check_scratch(input string when, input logic [31:0] want);
    logic [31:0] value;
    read_register(8'h14, value);
    expect_count({when, ": LANE_SCRATCH"}, value, want);
endtask

task automatic check_counts(input string when);
    logic [31:0] value;
    read_register(8'h00, value);
    expect_count({when, ": LANE_STATUS[31:16]"}, value[31:16], drops % 65536);
    read_register(8'h08, value);
    expect_count({when, ": PKT_DISCARDED"}, value, discards % 64'h1_0000_0000);
endtask

// LANE_STATUS bits 0 and 1: the core side and the lane clock side are out of reset
task automatic wait_lane_up(input string when);
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
        read_register(8'h00, value);
        if (value[1:0] == 2'b11)
            return;
        repeat (4) @(posedge core_clk);
    end
    fail($sformatf("%s: lane not up, LANE_STATUS %08h", when, value));
endtask

// lane driver: a 2-byte runt on one rising-edge half-word, then a whole lane cycle with lane_frame low
task automatic send_runt(output longint edge_number);
    @(negedge lane_fclk);
    #0.5;
    lane_data = 16'h5AA5;
    lane_frame = 1'b1;
    @(posedge lane_fclk);
    #0.5;
    edge_number = lane_edge;
    lane_data = '0;
    lane_frame = 1'b0;
    @(negedge lane_fclk);
endtask

task automatic idle(input int cycles);
    repeat (cycles) @(posedge lane_fclk);
endtask

task automatic set_flow_ready(input logic level);
    flow_ready = level;
    idle(10);
endtask

// Entries that a run of runts loses at the crossing FIFO, after the Specification's derivation: a request
// mark 24 lane cycles after each runt's start, and a slot free for the lane side again 8 ns (four lane
// cycles) after its write. The Specification leaves open when a runt's own word enters, so it is taken
// as the lane cycle after the runt, which interleaves the words with the marks one entry a lane cycle.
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

// accepted runts back to back, then time for the last request marks to cross
task automatic drop_burst(input int runts);
    longint edge_number;
    set_flow_ready(1'b1);
    for (int i = 0; i < runts; i++)
        send_runt(edge_number);
    idle(60);
    drops += burst_drops(runts);
endtask

// runts that the lane discards at their start while flow_ready is low
task automatic discard_run(input longint runts);
    longint edge_number;
    set_flow_ready(1'b0);
    for (longint i = 0; i < runts; i++)
        send_runt(edge_number);
    idle(20);
    discards += runts;
endtask

// both resets, as at power-up, so every count of the lane starts from zero
task automatic full_reset(input string name);
    flow_ready = 1'b0;
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    idle(RESET_CYCLES);
    lane_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    drops = 0;
    discards = 0;
    wait_lane_up({name, " after the core reset"});
    check_counts({name, " after the core reset"});
endtask

task automatic lane_reset(input string name);
    @(negedge lane_fclk);
    #0.5;
    lane_rst_n = 1'b0;
    idle(RESET_CYCLES);
    @(negedge lane_fclk);
    #0.5;
    lane_rst_n = 1'b1;
    wait_lane_up({name, " after the lane reset"});
endtask

// The lane clock stops low and scan_mode moves only while scan_clk is low, because the lane side's clock
// mux has no glitch protection.
task automatic scan_mode_on();
    lane_clock_on = 1'b0;
    wait (!lane_fclk);
    @(negedge scan_clk);
    #1.0;
    scan_mode = 1'b1;
endtask

task automatic scan_mode_off();
    @(negedge scan_clk);
    #1.0;
    scan_mode = 1'b0;
    lane_clock_on = 1'b1;
    idle(10);
endtask

// runts timed by scan_clk, with flow_ready already low
task automatic scan_discards(input int runts);
    for (int i = 0; i < runts; i++) begin
        @(negedge scan_clk);
        #1.0;
        lane_data = 16'h5AA5;
        lane_frame = 1'b1;
        @(posedge scan_clk);
        #1.0;
        lane_data = '0;
        lane_frame = 1'b0;
        @(negedge scan_clk);
    end
    repeat (20) @(posedge scan_clk);
    discards += runts;
endtask

// counts set up, a lane reset with the lane idle, then more traffic
task automatic reset_case(input int drop_runts, input longint discard_runts, input logic [31:0] scratch);
    string name = $sformatf("reset at %0d drops and %0d discards", burst_drops(drop_runts), discard_runts);
    full_reset(name);
    if (drop_runts > 0)
        drop_burst(drop_runts);
    if (discard_runts > 0)
        discard_run(discard_runts);
    write_register(8'h14, scratch);
    check_counts({name, " before the lane reset"});
    lane_reset(name);
    check_counts({name, " after the lane reset"});
    check_scratch({name, " after the lane reset"}, scratch);
    discard_run(3);
    drop_burst(13);
    check_counts({name, " after traffic that follows the lane reset"});
endtask

// A lane reset while runts stream in. The lane side takes lane_rst_n in at rising edges of lane_fclk.
// With F the first edge that sees it low and R the first that sees it high again, a packet discarded at
// edge F-2 or earlier or at R+1 or later counts, and one whose first half-word comes at F-1 to R does not.
task automatic traffic_reset(input string name, input int first_runts, input int lead, input int held, input int last_runts);
    longint edges[$];
    longint edge_number;
    longint fall_edge;
    longint rise_edge;
    int counted = 0;
    set_flow_ready(1'b0);
    fork
        begin
            for (int i = 0; i < first_runts + last_runts; i++) begin
                send_runt(edge_number);
                edges.push_back(edge_number);
            end
        end
        begin
            wait (edges.size() == first_runts);
            repeat (lead - 1) @(negedge lane_fclk);
            #0.5;
            lane_rst_n = 1'b0;
            @(posedge lane_fclk);
            #0.5;
            fall_edge = lane_edge;
            repeat (held - 1) @(negedge lane_fclk);
            #0.5;
            lane_rst_n = 1'b1;
            @(posedge lane_fclk);
            #0.5;
            rise_edge = lane_edge;
        end
    join
    idle(20);
    foreach (edges[i])
        if (edges[i] <= fall_edge - 2 || edges[i] >= rise_edge + 1)
            counted++;
    discards += counted;
    $display("%0t %s: %0d runts, the last before the reset at edge %0d, lane_rst_n seen low at edge %0d and high at edge %0d, %0d runts counted",
             $time, name, edges.size(), edges[first_runts - 1], fall_edge, rise_edge, counted);
    wait_lane_up({name, " after the lane reset"});
    check_counts({name, " after the lane reset"});
endtask

initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
        test_name = "lane_reset";
    $display("test %s, FIFO_DEPTH %0d, drops of a 13-runt burst %0d, of a 41-runt burst %0d",
             test_name, DEPTH, burst_drops(13), burst_drops(41));

    case (test_name)
        "lane_reset": begin
            // zero, one, fourteen and fifteen drops, against discard counts at zero, one, the middle and the wrap
            reset_case(0, 0, 32'hFFFF_FFFF);
            reset_case(13, 1, 32'h5A5A_C3C3);
            reset_case(39, 32768, 32'hA5A5_3C3C);
            reset_case(41, 65534, 32'h0000_0001);
            reset_case(39, 65535, 32'h8000_0000);

            // lane resets in mid-traffic, with the drop count at fifteen: the edges next to F and R carry runts
            // in the first reset, the edges one further out in the second
            full_reset("mid-traffic");
            drop_burst(41);
            discard_run(100);
            check_counts("mid-traffic before the lane resets");
            traffic_reset("mid-traffic, runts at F-2 and R", 30, 2, 11, 30);
            traffic_reset("mid-traffic, runts at F-1 and R+1", 30, 1, 11, 30);
            drop_burst(13);
            check_counts("mid-traffic after the drop burst that follows");
        end

        // a core reset alone while the lane side's counts stand at one, which the register must not take as a step
        "core_reset_alone": begin
            full_reset("core reset alone");
            discard_run(1);
            drop_burst(13);
            write_register(8'h14, 32'hC0DE_0001);
            check_counts("core reset alone, before it");
            check_scratch("core reset alone, before it", 32'hC0DE_0001);
            core_rst_n = 1'b0;
            repeat (5) @(posedge core_clk);
            core_rst_n = 1'b1;
            drops = 0;
            discards = 0;
            wait_lane_up("core reset alone");
            check_counts("core reset alone, after it");
            check_scratch("core reset alone, after it", 32'd0);
            discard_run(2);
            drop_burst(13);
            check_counts("core reset alone, after traffic that follows it");
        end

        // scan_clk in place of lane_fclk, as scan_mode selects it, without shifting
        "scan_clock": begin
            full_reset("scan clock");
            discard_run(3);
            check_counts("scan clock, before scan_mode");
            scan_mode_on();
            scan_discards(5);
            check_counts("scan clock, runts on scan_clk");
            scan_mode_off();
            discard_run(2);
            check_counts("scan clock, after scan_mode");
        end

        default: fail($sformatf("no test named %s", test_name));
    endcase

    expect_count("flow requests", requests, 0);
    $display("%0d checks, %0d errors, %0.1f us simulated", checks, errors, $realtime / 1000.0);
    if (errors == 0) begin
        $display("PASS: %s, %0d checks", test_name, checks);
        $display("BENCH PASS");
        $finish;
    end else begin
        $display("FAIL: %s, %0d of %0d checks", test_name, errors, checks);
        $display("BENCH FAIL");
        $fatal(1, "count_reset_tb failed");
    end
end

initial begin
    #3ms;
    $display("FAIL: time-out");
    $display("BENCH FAIL");
    $fatal(1, "count_reset_tb time-out");
end

endmodule
