`timescale 1ns / 1ps

module lane_tb;

typedef byte unsigned bytes_t[$];

typedef struct {
    int          number;
    bytes_t      data;
    bit          config_packet;
    bit          flow;
    logic [295:0] tuple;
    logic [31:0] hash;
    bit          good;
    int          stored_bytes;
    longint      position;
    bit          request_seen;
    logic [60:0] back_pointer;
    bit          lane_reset;
    bit          alone;
} packet_t;

localparam real CORE_HALF = 0.4705;
localparam logic [2:0] LANE = 3'd2;

logic         core_clk = 1'b0;
logic         lane_fclk = 1'b0;
logic         core_rst_n = 1'b0;
logic         lane_rst_n = 1'b0;
logic [15:0]  lane_data = '0;
logic         lane_frame = 1'b0;
logic         ring_phase = 1'b0;
logic         flow_ready = 1'b0;
logic         flow_rsp_valid = 1'b0;
logic         flow_rsp_bp_valid = 1'b0;
logic [2:0]   flow_rsp_bp_lane = '0;
logic [8:0]   flow_rsp_bp_addr = '0;
logic [47:0]  flow_rsp_bp_lap = '0;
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
longint cycle = 0;
bit bad_phase = 1'b0;

always #CORE_HALF core_clk = !core_clk;
always #1.0 lane_fclk = !lane_fclk;

cap_lane dut (
    .core_clk          (core_clk),
    .lane_fclk         (lane_fclk),
    .scan_clk          (1'b0),
    .core_rst_n        (core_rst_n),
    .lane_rst_n        (lane_rst_n),
    .lane_id           (LANE),
    .lane_data         (lane_data),
    .lane_frame        (lane_frame),
    .ring_phase        (bad_phase ? !ring_phase : ring_phase),
    .ring_wr_valid     (ring_wr_valid),
    .ring_wr_addr      (ring_wr_addr),
    .ring_wr_data      (ring_wr_data),
    .ring_wptr         (ring_wptr),
    .flow_ready        (flow_ready),
    .flow_req_valid    (flow_req_valid),
    .flow_req_hash     (flow_req_hash),
    .flow_req_addr     (flow_req_addr),
    .flow_req_lap      (flow_req_lap),
    .flow_rsp_valid    (flow_rsp_valid),
    .flow_rsp_bp_valid (flow_rsp_bp_valid),
    .flow_rsp_bp_lane  (flow_rsp_bp_lane),
    .flow_rsp_bp_addr  (flow_rsp_bp_addr),
    .flow_rsp_bp_lap   (flow_rsp_bp_lap),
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

task automatic fail(input string message);
    errors++;
    if (errors <= 20)
        $display("%0t ERROR %s", $time, message);
endtask

task automatic expect_value(input string name, input logic [255:0] got, input logic [255:0] want);
    checks++;
    if (got !== want)
        fail($sformatf("%s: got %0h, want %0h", name, got, want));
endtask

// reference hash, reflected, first byte most significant
function automatic logic [31:0] crc32c(input logic [295:0] data);
    logic [31:0] value = 32'hFFFFFFFF;
    for (int b = 36; b >= 0; b--) begin
        value ^= 32'(data[8*b +: 8]);
        for (int j = 0; j < 8; j++)
            value = value[0] ? (value >> 1) ^ 32'h82F63B78 : value >> 1;
    end
    return ~value;
endfunction

// frame builders
function automatic bytes_t ethernet(input int unsigned tpids[$], input int unsigned ether_type, input bytes_t payload);
    bytes_t frame = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02};
    foreach (tpids[i]) begin
        frame.push_back(8'(tpids[i] >> 8));
        frame.push_back(8'(tpids[i]));
        frame.push_back(8'h00);
        frame.push_back(8'(i + 5));
    end
    frame.push_back(8'(ether_type >> 8));
    frame.push_back(8'(ether_type));
    foreach (payload[i])
        frame.push_back(payload[i]);
    return frame;
endfunction

function automatic bytes_t transport(input int sport, input int dport, input int extra);
    bytes_t segment = '{8'(sport >> 8), 8'(sport), 8'(dport >> 8), 8'(dport)};
    for (int i = 0; i < extra; i++)
        segment.push_back(8'(i * 7 + 3));
    return segment;
endfunction

function automatic bytes_t ipv4(input logic [31:0] source, input logic [31:0] destination, input int protocol,
                                input int ihl, input int fragment, input bytes_t segment);
    bytes_t packet = '{8'(8'h40 | ihl), 8'h00, 8'h00, 8'h00, 8'h12, 8'h34, 8'(fragment >> 8), 8'(fragment), 8'h40, 8'(protocol), 8'h00, 8'h00};
    for (int i = 3; i >= 0; i--)
        packet.push_back(source[8*i +: 8]);
    for (int i = 3; i >= 0; i--)
        packet.push_back(destination[8*i +: 8]);
    for (int i = 0; i < 4 * (ihl - 5); i++)
        packet.push_back(8'h01);
    foreach (segment[i])
        packet.push_back(segment[i]);
    return packet;
endfunction

function automatic bytes_t ipv6(input logic [127:0] source, input logic [127:0] destination, input int next_header,
                                input bytes_t segment);
    bytes_t packet = '{8'h60, 8'h00, 8'h00, 8'h00, 8'h00, 8'h20, 8'(next_header), 8'h40};
    for (int i = 15; i >= 0; i--)
        packet.push_back(source[8*i +: 8]);
    for (int i = 15; i >= 0; i--)
        packet.push_back(destination[8*i +: 8]);
    foreach (segment[i])
        packet.push_back(segment[i]);
    return packet;
endfunction

// lane header, frame padded to its length, optional wire_len override and truncation
function automatic bytes_t lane_packet(input longint timestamp, input bytes_t frame, input int length,
                                       input int wire_len, input int keep);
    bytes_t data;
    for (int i = 5; i >= 0; i--)
        data.push_back(8'(timestamp >> (8 * i)));
    data.push_back(8'(wire_len >> 8));
    data.push_back(8'(wire_len));
    for (int i = 0; i < length; i++)
        data.push_back(i < frame.size() ? frame[i] : 8'(i));
    if (data.size() % 2)
        data.push_back(8'hA5);
    while (keep > 0 && data.size() > keep)
        void'(data.pop_back());
    return data;
endfunction

function automatic int be16(input bytes_t data, input int offset);
    return (int'(data[offset]) << 8) | int'(data[offset + 1]);
endfunction

// independent model of the parse rules of the specification
function automatic void expect_packet(ref packet_t packet);
    bytes_t data = packet.data;
    int offset = 20;
    int ether_type;
    int transport_offset;
    int protocol;
    int wire_len;
    logic [127:0] source;
    logic [127:0] destination;
    packet.flow = 1'b0;
    packet.config_packet = 1'b0;
    ether_type = data.size() >= 22 ? be16(data, 20) : 0;
    offset = 22;
    for (int t = 0; t < 2; t++) begin
        if ((ether_type == 'h8100 || ether_type == 'h88A8) && data.size() >= offset + 4) begin
            ether_type = be16(data, offset + 2);
            offset += 4;
        end
    end
    if (ether_type == 'h88B5 && data.size() >= offset + 8)
        packet.config_packet = 1'b1;
    if (ether_type == 'h0800 && data.size() >= offset + 20) begin
        int ihl = data[offset] & 15;
        protocol = data[offset + 9];
        source = {80'd0, 16'hFFFF, data[offset + 12], data[offset + 13], data[offset + 14], data[offset + 15]};
        destination = {80'd0, 16'hFFFF, data[offset + 16], data[offset + 17], data[offset + 18], data[offset + 19]};
        transport_offset = offset + 4 * ihl;
        if (ihl >= 5 && (be16(data, offset + 6) & 'h1FFF) == 0 && (protocol == 6 || protocol == 17)
                && data.size() >= transport_offset + 4)
            packet.flow = 1'b1;
    end
    if (ether_type == 'h86DD && data.size() >= offset + 40) begin
        protocol = data[offset + 6];
        for (int i = 0; i < 16; i++) begin
            source[8*(15-i) +: 8] = data[offset + 8 + i];
            destination[8*(15-i) +: 8] = data[offset + 24 + i];
        end
        transport_offset = offset + 40;
        if ((protocol == 6 || protocol == 17) && data.size() >= transport_offset + 4)
            packet.flow = 1'b1;
    end
    if (packet.flow) begin
        packet.tuple = {source, destination, data[transport_offset], data[transport_offset + 1],
                        data[transport_offset + 2], data[transport_offset + 3], 8'(protocol)};
        packet.hash = crc32c(packet.tuple);
    end else
        packet.hash = 32'd0;
    wire_len = data.size() >= 8 ? be16(data, 6) : 0;
    packet.good = data.size() >= 8 && wire_len >= 60 && wire_len <= 9216 && data.size() / 2 == (8 + wire_len + 1) / 2;
    packet.stored_bytes = packet.good ? 8 + wire_len : (data.size() > 9224 ? 9224 : data.size());
endfunction

// lane driver: the earlier byte of each half-word on bits 15:8, the first half-word on the rising edge
packet_t expected[$];
packet_t pending[int];
longint  start_cycle[$];
longint  position = 0;
int      number = 0;
int      stored_count = 0;
int      aborted_count = 0;
int      config_count = 0;
bit      reset_next = 1'b0;
bit      alone_next = 1'b0;
int      runt_bytes[$] = '{2, 4, 6, 8, 12, 20, 2, 4, 6, 8, 12, 20, 28};

task automatic drive_packet(input bytes_t data, input bit record, input int gap);
    packet_t packet;
    packet.data = data;
    packet.number = number++;
    packet.lane_reset = reset_next;
    expect_packet(packet);
    // a packet cut before the core side takes its first word keeps a descriptor alone
    if (alone_next) begin
        packet.alone = 1'b1;
        packet.flow = 1'b0;
        packet.good = 1'b0;
        packet.stored_bytes = 0;
    end
    if (record && !packet.config_packet) begin
        packet.position = position;
        position += 1 + (packet.stored_bytes + 31) / 32;
        pending[int'(packet.position % 512)] = packet;
        stored_count++;
        if (!packet.good)
            aborted_count++;
        if (packet.flow)
            expected.push_back(packet);
    end
    if (record && packet.config_packet && packet.good)
        config_count++;
    for (int i = 0; i < data.size(); i += 4) begin
        @(negedge lane_fclk);
        #0.5;
        lane_data = {data[i], data[i + 1]};
        lane_frame = 1'b1;
        @(posedge lane_fclk);
        if (i == 0 && record && packet.flow)
            start_cycle.push_back(cycle);
        #0.5;
        if (i + 2 < data.size()) begin
            lane_data = {data[i + 2], data[i + 3]};
            lane_frame = 1'b1;
        end else begin
            lane_data = '0;
            lane_frame = 1'b0;
        end
    end
    @(negedge lane_fclk);
    #0.5;
    lane_frame = 1'b0;
    lane_data = '0;
    repeat (gap) @(posedge lane_fclk);
endtask

always @(posedge core_clk) begin
    cycle <= cycle + 1;
    ring_phase <= !ring_phase;
end

// phase rule and pointer cover at the pins
always @(negedge core_clk) begin
    if (core_rst_n && ring_wr_valid) begin
        assert (ring_wr_addr[0] == ring_phase)
            else fail($sformatf("write to address %0d in phase %0d", ring_wr_addr, ring_phase));
        assert (((ring_wptr[8:0] - ring_wr_addr) & 9'h1FF) inside {[1:300]})
            else fail($sformatf("write to address %0d not covered by the pointer %0d", ring_wr_addr, ring_wptr[8:0]));
    end
end

// ring model and descriptor check at the descriptor write
logic [255:0] ring [0:511];

always @(negedge core_clk) begin
    if (core_rst_n && ring_wr_valid) begin
        ring[ring_wr_addr] = ring_wr_data;
        if (ring_wr_data[7:0] == 8'h02 && pending.exists(int'(ring_wr_addr)))
            check_descriptor(int'(ring_wr_addr), ring_wr_data);
    end
end

int descriptors = 0;

task automatic check_descriptor(input int address, input logic [255:0] word);
    packet_t packet = pending[address];
    int words = (packet.stored_bytes + 31) / 32;
    pending.delete(address);
    descriptors++;
    // a lane reset cuts the packet where the core side last took a word
    if (packet.lane_reset) begin
        packet.good = 1'b0;
        packet.stored_bytes = int'(word[241:228]);
        words = (packet.stored_bytes + 31) / 32;
        if (packet.stored_bytes == 0 || packet.stored_bytes >= packet.data.size())
            fail($sformatf("packet %0d: %0d bytes stored before the lane reset", packet.number, packet.stored_bytes));
    end
    expect_value($sformatf("packet %0d state", packet.number), word[9:8], packet.good ? 2'd1 : 2'd2);
    expect_value($sformatf("packet %0d flow", packet.number), word[10], packet.flow);
    expect_value($sformatf("packet %0d lane", packet.number), word[13:11], LANE);
    expect_value($sformatf("packet %0d own address", packet.number), word[22:14], {9'(packet.position)});
    expect_value($sformatf("packet %0d own lap", packet.number), word[70:23], {48'(packet.position >> 9)});
    expect_value($sformatf("packet %0d hash", packet.number), word[102:71], packet.flow ? packet.hash : 32'd0);
    expect_value($sformatf("packet %0d back-pointer", packet.number), word[163:103], packet.flow ? packet.back_pointer : 61'd0);
    expect_value($sformatf("packet %0d timestamp", packet.number), word[211:164], packet.alone ? 48'd0 :
                 {packet.data[0], packet.data[1], packet.data[2], packet.data[3], packet.data[4], packet.data[5]});
    expect_value($sformatf("packet %0d wire_len", packet.number), word[227:212], packet.alone ? 16'd0 : {packet.data[6], packet.data[7]});
    expect_value($sformatf("packet %0d stored_bytes", packet.number), word[241:228], {14'(packet.stored_bytes)});
    expect_value($sformatf("packet %0d top bits", packet.number), word[255:242], 14'd0);
    if (packet.flow && !packet.request_seen)
        fail($sformatf("packet %0d: descriptor written before its request", packet.number));
    for (int k = 0; k < words; k++) begin
        logic [255:0] data_word = ring[(address + 1 + k) % 512];
        for (int j = 0; j < 32 && 32 * k + j < packet.stored_bytes; j++)
            expect_value($sformatf("packet %0d byte %0d", packet.number, 32 * k + j), data_word[8*j +: 8],
                         packet.data[32 * k + j]);
    end
endtask

// flow table: three cycles from request to response at the pins
typedef struct {
    longint      due;
    logic [60:0] back_pointer;
} response_t;

response_t responses[$];
logic [56:0] heads[logic [31:0]];
longint mark_cycles[$];
longint request_delay[$];
int requests = 0;
int outstanding = 0;

// Checks on internal signals are left out when PINS_ONLY is defined, for builds of a flattened design.
`ifndef PINS_ONLY
always @(negedge core_clk) begin
    if (dut.u_parser.fifo_pop && dut.fifo_req && core_rst_n)
        mark_cycles.push_back(cycle);
end
`endif

always @(negedge core_clk) begin
    if (core_rst_n && flow_req_valid) begin
        packet_t packet;
        response_t response;
        longint mark_cycle;
        requests++;
        outstanding++;
        if (outstanding > 1)
            fail("a second request while one is outstanding");
        if (expected.size() == 0)
            fail("request without a packet with a flow");
        else begin
            packet = expected.pop_front();
            expect_value($sformatf("packet %0d request hash", packet.number), flow_req_hash, packet.hash);
            expect_value($sformatf("packet %0d request address", packet.number), flow_req_addr, {9'(packet.position)});
            expect_value($sformatf("packet %0d request lap", packet.number), flow_req_lap, {48'(packet.position >> 9)});
            // back-pointer {lap, address, lane, valid}, lane 5 for the earlier head
            response.back_pointer = heads.exists(flow_req_hash) ? {heads[flow_req_hash], 3'd5, 1'b1} : 61'd0;
            heads[flow_req_hash] = {flow_req_lap, flow_req_addr};
            response.due = cycle + 3;
            responses.push_back(response);
            if (pending.exists(int'(packet.position % 512))) begin
                pending[int'(packet.position % 512)].request_seen = 1'b1;
                pending[int'(packet.position % 512)].back_pointer = response.back_pointer;
            end
            request_delay.push_back(cycle - start_cycle.pop_front());
        end
`ifndef PINS_ONLY
        while (mark_cycles.size() > 0 && mark_cycles[0] < cycle - 6)
            void'(mark_cycles.pop_front());
        if (mark_cycles.size() == 0 || mark_cycles[0] != cycle - 6)
            fail("request not six cycles after the pop of a request mark");
`endif
    end
end

always @(posedge core_clk) begin : respond
    response_t response;
    flow_rsp_valid <= 1'b0;
    if (responses.size() > 0 && responses[0].due == cycle + 1) begin
        response = responses.pop_front();
        flow_rsp_valid <= 1'b1;
        flow_rsp_bp_valid <= response.back_pointer[0];
        flow_rsp_bp_lane <= response.back_pointer[3:1];
        flow_rsp_bp_addr <= response.back_pointer[12:4];
        flow_rsp_bp_lap <= response.back_pointer[60:13];
        outstanding--;
    end
end

// configuration requests
typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [7:0]  tag;
} access_t;

access_t accesses[$];

always @(negedge core_clk) begin
    if (core_rst_n && cfg_req_valid)
        accesses.push_back('{cfg_req_write, cfg_req_addr, cfg_req_wdata, cfg_req_tag});
end

// register port, answer exactly two cycles after the request at the pins
task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] value);
    @(posedge core_clk);
    #0.1;
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr = address;
    reg_req_wdata = data;
    @(posedge core_clk);
    #0.1;
    reg_req_valid = 1'b0;
    if (reg_rsp_valid)
        fail("register answer after one cycle");
    @(posedge core_clk);
    #0.1;
    if (!reg_rsp_valid)
        fail($sformatf("no register answer two cycles after the access to %02h", address));
    value = reg_rsp_rdata;
    @(posedge core_clk);
    #0.1;
    if (reg_rsp_valid)
        fail("register answer lasts more than one cycle");
endtask

task automatic expect_register(input string name, input logic [7:0] address, input logic [31:0] want);
    logic [31:0] value;
    register_access(1'b0, address, 32'd0, value);
    expect_value(name, value, want);
endtask

function automatic bytes_t config_body(input int operation, input int tag, input int address, input logic [31:0] data);
    return '{8'(operation), 8'(tag), 8'(address >> 8), 8'(address), data[31:24], data[23:16], data[15:8], data[7:0]};
endfunction

// lane reset 100 lane cycles into the packet that follows cut_start
// This runs as its own process, not as a fork in the main sequence, because Verilator's coverage build
// splits that long sequence into functions and can separate a fork from its join.
event cut_start;

always @(cut_start) begin
    repeat (100) @(posedge lane_fclk);
    lane_rst_n = 1'b0;
    repeat (10) @(posedge lane_fclk);
    lane_rst_n = 1'b1;
end

initial begin
    bytes_t frame;
    logic [31:0] value;
    longint first_delay;
    int unsigned none[$];

    if ($test$plusargs("bad_phase"))
        bad_phase = 1'b1;

    repeat (10) @(posedge core_clk);
    lane_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    // discarded while the flow table is not ready
    frame = ethernet(none, 'h0800, ipv4(32'h0A000001, 32'h0A000002, 17, 5, 0, transport(1, 2, 60)));
    drive_packet(lane_packet(48'h100, frame, 100, 100, 0), 1'b0, 4);
    repeat (50) @(posedge core_clk);
    flow_ready = 1'b1;
    repeat (50) @(posedge core_clk);

    // flows, tags, options, ipv6
    frame = ethernet(none, 'h0800, ipv4(32'h0A000001, 32'hC0A80102, 17, 5, 0, transport(4660, 80, 60)));
    drive_packet(lane_packet(48'h0000_1111_2222, frame, 100, 100, 0), 1'b1, 3);
    frame = ethernet('{'h8100, 'h88A8}, 'h0800, ipv4(32'h01020304, 32'h05060708, 6, 15, 0, transport(65535, 1, 60)));
    drive_packet(lane_packet(48'h3333_4444_5555, frame, 140, 140, 0), 1'b1, 1);
    frame = ethernet('{'h88A8}, 'h86DD, ipv6(128'h20010db8000000000000000000000001, 128'hfe8000000000000000000000abcd0001, 6, transport(443, 50000, 40)));
    drive_packet(lane_packet(48'h6666_7777_8888, frame, 110, 110, 0), 1'b1, 1);
    frame = ethernet(none, 'h0800, ipv4(32'h0A000001, 32'hC0A80102, 17, 5, 0, transport(4660, 80, 60)));
    drive_packet(lane_packet(48'h9999_AAAA_BBBB, frame, 100, 100, 0), 1'b1, 1);

    // shortest frames back to back, same flow
    frame = ethernet(none, 'h0800, ipv4(32'h0A020001, 32'h0A020002, 17, 5, 0, transport(9, 9, 0)));
    drive_packet(lane_packet(48'h1, frame, 60, 60, 0), 1'b1, 0);
    drive_packet(lane_packet(48'h2, frame, 60, 60, 0), 1'b1, 0);
    drive_packet(lane_packet(48'h3, frame, 61, 61, 0), 1'b1, 1);

    // short packets each followed at once by a runt that ends before the packet's request point
    frame = ethernet('{'h8100}, 'h0800, ipv4(32'h0A040001, 32'h0A040002, 6, 5, 0, transport(21, 22, 0)));
    foreach (runt_bytes[i]) begin
        drive_packet(lane_packet(48'h20 + i, frame, 60 + i / 6 % 2, 60 + i / 6 % 2, 0), 1'b1, 0);
        drive_packet(lane_packet(48'h40 + i, frame, 60, 60, runt_bytes[i]), 1'b1, 0);
    end
    frame = ethernet(none, 'h86DD, ipv6(128'h3, 128'h4, 17, transport(23, 24, 40)));
    drive_packet(lane_packet(48'h50, frame, 100, 100, 0), 1'b1, 0);
    drive_packet(lane_packet(48'h51, frame, 100, 100, 4), 1'b1, 0);
    drive_packet(lane_packet(48'h52, frame, 100, 100, 0), 1'b1, 1);

    // a runt with a flow, then a shorter runt whose second word comes before the first one's request point
    frame = ethernet(none, 'h0800, ipv4(32'h0A050001, 32'h0A050002, 17, 5, 0, transport(25, 26, 40)));
    drive_packet(lane_packet(48'h53, frame, 60, 60, 48), 1'b1, 0);
    drive_packet(lane_packet(48'h54, frame, 60, 60, 36), 1'b1, 0);
    drive_packet(lane_packet(48'h55, frame, 60, 60, 0), 1'b1, 1);

    // no flow
    frame = ethernet(none, 'h0806, transport(0, 0, 40));
    drive_packet(lane_packet(48'h4, frame, 60, 60, 0), 1'b1, 1);
    frame = ethernet(none, 'h0800, ipv4(32'h0A000001, 32'h0A000002, 17, 5, 185, transport(1, 2, 60)));
    drive_packet(lane_packet(48'h5, frame, 100, 100, 0), 1'b1, 1);
    frame = ethernet(none, 'h86DD, ipv6(128'h1, 128'h2, 0, transport(1, 2, 40)));
    drive_packet(lane_packet(48'h6, frame, 100, 100, 0), 1'b1, 1);
    frame = ethernet('{'h8100, 'h8100}, 'h0800, ipv4(32'h0A000001, 32'h0A000002, 6, 15, 0, transport(1, 2, 0)));
    drive_packet(lane_packet(48'h7, frame, 60, 60, 0), 1'b1, 1);

    // malformed
    frame = ethernet(none, 'h0800, ipv4(32'h0A020001, 32'h0A020002, 17, 5, 0, transport(9, 9, 40)));
    drive_packet(lane_packet(48'h8, frame, 50, 50, 0), 1'b1, 1);
    drive_packet(lane_packet(48'h9, frame, 100, 102, 0), 1'b1, 1);
    drive_packet(lane_packet(48'hA, frame, 60, 60, 44), 1'b1, 1);

    // odd frames whose wire_len disagrees keep their pad byte
    drive_packet(lane_packet(48'h13, frame, 101, 100, 0), 1'b1, 1);
    drive_packet(lane_packet(48'h14, frame, 95, 100, 0), 1'b1, 1);
    drive_packet(lane_packet(48'h15, frame, 99, 100, 0), 1'b1, 1);

    // configuration packets
    frame = ethernet(none, 'h88B5, config_body(1, 'h11, 'h0114, 32'hDEADBEEF));
    drive_packet(lane_packet(48'hB, frame, 60, 60, 0), 1'b1, 1);
    frame = ethernet('{'h8100, 'h88A8}, 'h88B5, config_body(2, 'h22, 'h0800, 32'h0));
    drive_packet(lane_packet(48'hC, frame, 60, 60, 0), 1'b1, 1);
    frame = ethernet('{'h8100}, 'h88B5, config_body(3, 'h33, 'h0804, 32'h5));
    drive_packet(lane_packet(48'hD, frame, 60, 60, 0), 1'b1, 1);

    // long and oversize, the second one wraps the sub-ring
    frame = ethernet(none, 'h0800, ipv4(32'h0A030001, 32'h0A030002, 6, 5, 0, transport(7, 8, 60)));
    drive_packet(lane_packet(48'hE, frame, 1500, 1500, 0), 1'b1, 1);
    drive_packet(lane_packet(48'hF, frame, 9300, 9300, 0), 1'b1, 1);
    drive_packet(lane_packet(48'h10, frame, 9216, 9216, 0), 1'b1, 1);
    drive_packet(lane_packet(48'h11, frame, 100, 100, 0), 1'b1, 1);

    repeat (200) @(posedge core_clk);

    // results
    expect_value("descriptors written", descriptors, stored_count);
    expect_value("requests", requests, requests + expected.size());
    if (pending.size() != 0)
        fail($sformatf("%0d descriptors never written", pending.size()));
    first_delay = request_delay[0];
    foreach (request_delay[i])
        if (request_delay[i] < first_delay - 1 || request_delay[i] > first_delay + 1)
            fail($sformatf("request %0d left %0d cycles after its start, the first %0d", i, request_delay[i], first_delay));
    $display("requests: %0d, delay from packet start %0d core cycles", requests, first_delay);

    expect_value("configuration accesses", accesses.size(), 2);
    if (accesses.size() == 2) begin
        expect_value("write access", {accesses[0].write, accesses[0].tag, accesses[0].address, accesses[0].data},
                     {1'b1, 8'h11, 16'h0114, 32'hDEADBEEF});
        expect_value("read access", {accesses[1].write, accesses[1].tag, accesses[1].address},
                     {1'b0, 8'h22, 16'h0800});
    end

    expect_register("LANE_STATUS", 8'h00, 32'h3);
    expect_register("PKT_STORED", 8'h04, stored_count);
    expect_register("PKT_DISCARDED", 8'h08, 32'd1);
    expect_register("PKT_ABORTED", 8'h0C, aborted_count);
    expect_register("CFG_PACKETS", 8'h10, config_count);
    register_access(1'b1, 8'h14, 32'hA5A5_0001, value);
    expect_register("LANE_SCRATCH", 8'h14, 32'hA5A5_0001);
    expect_register("WPTR_ADDR", 8'h18, {32'(position % 512)});
    expect_register("WPTR_LAP", 8'h1C, {32'(position >> 9)});
    expect_register("unmapped", 8'h20, 32'd0);
    expect_value("ring_wptr", ring_wptr, {57'(position)});

    // lane reset in the middle of a packet whose request has left
    reset_next = 1'b1;
    frame = ethernet(none, 'h0800, ipv4(32'h0A030001, 32'h0A030002, 6, 5, 0, transport(7, 8, 60)));
    -> cut_start;
    drive_packet(lane_packet(48'h12, frame, 1500, 1500, 0), 1'b1, 1);
    repeat (300) @(posedge core_clk);
    expect_value("descriptors written after the lane reset", descriptors, stored_count);
    expect_register("PKT_ABORTED after the lane reset", 8'h0C, aborted_count + 1);
    expect_register("LANE_STATUS after the lane reset", 8'h00, 32'h3);

    // lane resets in each of a packet's first 12 lane cycles, held for four lane cycles
    if ($test$plusargs("early_cut")) begin
        reset_next = 1'b0;
        alone_next = 1'b1;
        // the packet cut above kept an unknown number of words
        position = ring_wptr;
        frame = ethernet(none, 'h0800, ipv4(32'h0A060001, 32'h0A060002, 17, 5, 0, transport(5, 6, 60)));
        for (int cut = 1; cut <= 12; cut++) begin
            fork
                drive_packet(lane_packet(48'h100 + cut, frame, 400, 400, 0), 1'b1, 1);
                begin
                    @(negedge lane_fclk);
                    repeat (cut) @(posedge lane_fclk);
                    #0.5;
                    lane_rst_n = 1'b0;
                    repeat (4) @(posedge lane_fclk);
                    #0.5;
                    lane_rst_n = 1'b1;
                end
            join
            repeat (200) @(posedge core_clk);
            expect_value($sformatf("ring_wptr after a cut %0d lane cycles in", cut), ring_wptr, {57'(position)});
        end
        alone_next = 1'b0;
        expect_value("descriptors written after the early cuts", descriptors, stored_count);
        if (pending.size() != 0)
            fail($sformatf("%0d descriptors of cut packets never written", pending.size()));
        expect_register("PKT_STORED after the early cuts", 8'h04, stored_count);
        expect_register("PKT_ABORTED after the early cuts", 8'h0C, aborted_count + 1);
        expect_register("LANE_STATUS after the early cuts", 8'h00, 32'h3);
    end

    $display("lane: %0d packets, %0d checks, %0d errors", number, checks, errors);
    if (errors != 0) begin
        $display("BENCH FAIL");
        $fatal(1, "FAIL");
    end
    $display("PASS");
    $display("BENCH PASS");
    $finish;
end

// assertions on internal limits of the design
`ifndef PINS_ONLY
always @(negedge core_clk) begin
    if (core_rst_n) begin
        assert (!(dut.u_writer.hold && dut.u_writer.data_load))
            else fail("data word arrived while another waited for its phase");
        assert (!(dut.u_writer.sop_take && !dut.item_config && (&dut.u_writer.busy)))
            else fail("packet started with no free descriptor context");
        assert (!(dut.u_writer.queue_count == 2'd2 && dut.u_writer.mark && !dut.u_writer.decision_valid))
            else fail("decision queue overflow");
    end
end
`endif

initial begin
    #2ms;
    $fatal(1, "time-out");
end

endmodule
