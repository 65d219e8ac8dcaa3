`timescale 1ns / 1ps

module traffic_restart_tb;

typedef byte unsigned bytes_t[$];

typedef struct {
    int           number;
    bytes_t       data;
    bit           flow;
    logic [31:0]  hash;
    bit           good;
    int           stored_bytes;
    int           words;
    bit           cut;
    bit           alone;
    int           sampled_bytes;
    bit           placed;
    longint       position;
    int           written;
    bit           request_seen;
    bit           answered;
    logic [60:0]  back_pointer;
    longint       start_cycle;
    bit           configuration;
    int           payload;
    bit           scan_clocked;
} packet_t;

typedef struct {
    bit           write;
    logic [7:0]   tag;
    logic [15:0]  address;
    logic [31:0]  data;
} access_t;

localparam real CORE_HALF = 0.4705;
localparam logic [2:0] LANE = 3'd2;
localparam int DEPTH = 6;

logic         core_clk = 1'b0;
logic         scan_clk = 1'b0;
logic         lane_fclk = 1'b0;
logic         lane_clock_on = 1'b1;
logic         scan_mode = 1'b0;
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

string  test_name;
int     errors = 0;
int     checks = 0;
longint cycle = 0;
longint lane_edge = 0;

always #CORE_HALF core_clk = !core_clk;
always #1.0 lane_fclk = lane_clock_on && !lane_fclk;

// scan clock, free running, passed to the lane side only in the scan clock step
always #5.0 scan_clk = !scan_clk;

// the lane pins are driven on the clock that the lane side takes
wire          drive_clock = scan_mode ? scan_clk : lane_fclk;

always @(posedge core_clk) begin
    cycle <= cycle + 1;
    ring_phase <= !ring_phase;
end

cap_lane dut (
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
    .scan_mode         (scan_mode),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
);

task automatic fail(input string message);
    errors++;
    if (errors <= 40)
        $display("%0t ERROR %s", $time, message);
endtask

task automatic expect_value(input string name, input logic [255:0] got, input logic [255:0] want);
    checks++;
    if (got !== want)
        fail($sformatf("%s: got %0h, want %0h", name, got, want));
endtask

// xorshift, so that every simulator draws the same traffic
logic [31:0] random_state = 32'h2545_F491;

function automatic int random(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(range));
endfunction

// reference hash, reflected, over the tuple's bytes in order
function automatic logic [31:0] crc32c(input bytes_t data);
    logic [31:0] value = 32'hFFFFFFFF;
    foreach (data[b]) begin
        value ^= 32'(data[b]);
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
        data.push_back(i < frame.size() ? frame[i] : 8'(i ^ timestamp));
    if (data.size() % 2)
        data.push_back(8'hA5);
    while (keep > 0 && data.size() > keep)
        void'(data.pop_back());
    return data;
endfunction

function automatic int be16(input bytes_t data, input int offset);
    return (int'(data[offset]) << 8) | int'(data[offset + 1]);
endfunction

// parse rules of the Interface, independent of the design
function automatic void expect_packet(ref packet_t packet);
    bytes_t data = packet.data;
    int offset;
    int ether_type;
    int transport_offset;
    int protocol;
    int wire_len;
    logic [127:0] source;
    logic [127:0] destination;
    logic [295:0] tuple;
    bytes_t tuple_bytes;
    packet.flow = 1'b0;
    ether_type = data.size() >= 22 ? be16(data, 20) : 0;
    offset = 22;
    for (int t = 0; t < 2; t++) begin
        if ((ether_type == 'h8100 || ether_type == 'h88A8) && data.size() >= offset + 4) begin
            ether_type = be16(data, offset + 2);
            offset += 4;
        end
    end
    packet.configuration = ether_type == 'h88B5;
    packet.payload = offset;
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
        tuple = {source, destination, data[transport_offset], data[transport_offset + 1],
                 data[transport_offset + 2], data[transport_offset + 3], 8'(protocol)};
        for (int b = 36; b >= 0; b--)
            tuple_bytes.push_back(tuple[8*b +: 8]);
        packet.hash = crc32c(tuple_bytes);
    end else
        packet.hash = 32'd0;
    wire_len = data.size() >= 8 ? be16(data, 6) : 0;
    packet.good = data.size() >= 8 && wire_len >= 60 && wire_len <= 9216 && data.size() / 2 == (8 + wire_len + 1) / 2;
    packet.stored_bytes = packet.good ? 8 + wire_len : (data.size() > 9224 ? 9224 : data.size());
    packet.words = (packet.stored_bytes + 31) / 32;
endfunction

// model of the lane: accepted packets until their descriptor, in order of arrival
packet_t book[int];
int      unplaced[$];
int      flow_numbers[$];
int      open_number = -1;
longint  position = 0;
int      number = 0;
int      last_admitted = -1;
int      stored_count = 0;
int      aborted_count = 0;
logic [31:0] scratch_value = 32'd0;
int      config_count = 0;
int      config_accesses = 0;
access_t config_due[$];
longint  timestamp = 48'h0100_0000_0000;
longint  request_delays[$];

// discards since the last core reset, by the rising edge that samples their first half-word
longint  discard_edges[$];
longint  discards_base = 0;

// lane resets as the lane clock side sees them: F and R of the Interface
bit      lane_low = 1'b0;
longint  fall_edges[$];
longint  rise_edges[$];

always @(posedge lane_fclk) begin
    lane_edge <= lane_edge + 1;
    if (!lane_rst_n && !lane_low)
        fall_edges.push_back(lane_edge + 1);
    if (lane_rst_n && lane_low)
        rise_edges.push_back(lane_edge + 1);
    lane_low <= !lane_rst_n;
end

// a discarded packet counts unless its first half-word comes from F-1 to R of some lane reset
function automatic bit discard_counts(input longint edge_number);
    foreach (fall_edges[k])
        if (edge_number >= fall_edges[k] - 1 && (k >= rise_edges.size() || edge_number <= rise_edges[k]))
            return 1'b0;
    return 1'b1;
endfunction

function automatic longint counted_discards();
    longint total = discards_base;
    foreach (discard_edges[i])
        if (discard_counts(discard_edges[i]))
            total++;
    return total;
endfunction

// settled resets are folded into the base count, so the lists stay short through long runs
task automatic fold_discards();
    if (!lane_rst_n || lane_low)
        return;
    discards_base = counted_discards();
    discard_edges = {};
    fall_edges = {};
    rise_edges = {};
endtask

task automatic admit(ref packet_t packet);
    packet.start_cycle = cycle;
    book[packet.number] = packet;
    unplaced.push_back(packet.number);
    if (packet.flow)
        flow_numbers.push_back(packet.number);
    last_admitted = packet.number;
endtask

// a configuration packet is never stored; a well-formed one is counted, and carried out if its operation is known
task automatic decode_config(ref packet_t packet);
    access_t access;
    bytes_t data = packet.data;
    int b = packet.payload;
    if (!packet.good || data.size() < b + 8)
        return;
    config_count++;
    if (data[b] != 8'h01 && data[b] != 8'h02)
        return;
    access.write = data[b] == 8'h01;
    access.tag = data[b + 1];
    access.address = {data[b + 2], data[b + 3]};
    access.data = {data[b + 4], data[b + 5], data[b + 6], data[b + 7]};
    config_due.push_back(access);
endtask

event packet_sampled;
int   sampled_bytes = 0;

// The driver, the traffic generator, the register port and the state check run as processes of their own,
// each called from one place, because a task is inlined at every call in Verilator, and the main sequence
// would otherwise compile for many minutes.
typedef struct {
    bytes_t data;
    bit     accept;
    int     gap;
    int     copies;
} send_t;

send_t  send_queue[$];
longint sends_asked = 0;
longint sends_done = 0;
event   send_go;
event   send_finished;

always begin
    while (send_queue.size() == 0)
        @(send_go);
    for (int i = 0; i < send_queue[0].copies; i++)
        drive_packet(send_queue[0].data, send_queue[0].accept, send_queue[0].gap);
    void'(send_queue.pop_front());
    sends_done++;
    -> send_finished;
end

task automatic send_packet(input bytes_t data, input bit accept, input int gap, input int copies = 1);
    send_t item;
    longint ticket;
    item.data = data;
    item.accept = accept;
    item.gap = gap;
    item.copies = copies;
    send_queue.push_back(item);
    ticket = ++sends_asked;
    -> send_go;
    while (sends_done < ticket)
        @(send_finished);
endtask

// lane driver: the earlier byte of each half-word on bits 15:8, the first half-word on the rising edge
task automatic drive_packet(input bytes_t data, input bit accept, input int gap);
    packet_t packet;
    packet.number = number++;
    packet.data = data;
    packet.scan_clocked = scan_mode;
    if (accept)
        expect_packet(packet);
    sampled_bytes = 0;
    for (int i = 0; i < data.size(); i += 4) begin
        @(negedge drive_clock);
        #0.5;
        lane_data = {data[i], data[i + 1]};
        lane_frame = 1'b1;
        @(posedge drive_clock);
        #0.5;
        sampled_bytes += 4;
        if (i == 0) begin
            if (accept && packet.configuration)
                decode_config(packet);
            else if (accept)
                admit(packet);
            else
                discard_edges.push_back(lane_edge);
            -> packet_sampled;
        end
        if (i + 2 < data.size()) begin
            lane_data = {data[i + 2], data[i + 3]};
            lane_frame = 1'b1;
        end else begin
            lane_data = '0;
            lane_frame = 1'b0;
        end
    end
    @(negedge drive_clock);
    #0.5;
    lane_frame = 1'b0;
    lane_data = '0;
    repeat (gap) @(posedge drive_clock);
endtask

task automatic send_runt(input bit accept, input int runts = 1);
    send_packet('{8'h5A, 8'hA5}, accept, 0, runts);
endtask

task automatic idle(input int cycles);
    repeat (cycles) @(posedge lane_fclk);
endtask

// traffic frames, over a few flows so that back-pointers chain
function automatic bytes_t traffic_frame(input int kind, input int flow_number);
    int unsigned none[$];
    case (kind)
        0: return ethernet(none, 'h0800, ipv4(32'h0A000001, 32'h0A000100 + flow_number, 17, 5, 0, transport(1000 + flow_number, 53, 20)));
        1: return ethernet('{'h8100}, 'h0800, ipv4(32'h0A000002, 32'hC0A80001, 6, 5, 0, transport(443, 2000 + flow_number, 20)));
        2: return ethernet('{'h88A8, 'h8100}, 'h0800, ipv4(32'h0A000003, 32'h0A000004, 17, 7, 0, transport(flow_number, 9, 20)));
        3: return ethernet(none, 'h86DD, ipv6(128'h20010db8000000000000000000000001, 128'h20010db8000000000000000000000100 + flow_number,
                                              6, transport(80, 3000 + flow_number, 20)));
        4: return ethernet(none, 'h0806, transport(0, 0, 40));
        default: return ethernet(none, 'h0800, ipv4(32'h0A000005, 32'h0A000006, 17, 5, 185, transport(1, 2, 20)));
    endcase
endfunction

event traffic_go;
event traffic_finished;
bit   traffic_done = 1'b0;
int   traffic_packets;

always @(traffic_go) begin
    run_traffic(traffic_packets);
    traffic_done = 1'b1;
    -> traffic_finished;
end

task automatic traffic(input int packets);
    traffic_packets = packets;
    traffic_done = 1'b0;
    -> traffic_go;
    while (!traffic_done)
        @(traffic_finished);
endtask

// normal packets of varied length, runts, malformed lengths and back-to-back shortest frames, all accepted
task automatic run_traffic(input int packets);
    for (int i = 0; i < packets; i++) begin
        int choice = random(100);
        bytes_t frame = traffic_frame(random(6), random(4));
        int length;
        timestamp += 1 + random(1000);
        if (choice < 50) begin
            length = random(8) == 0 ? 200 + random(1319) : 60 + random(140);
            send_packet(lane_packet(timestamp, frame, length, length, 0), 1'b1, random(4));
        end else if (choice < 70)
            send_packet(lane_packet(timestamp, frame, 100, 100, 2 + 2 * random(47)), 1'b1, random(3));
        else if (choice < 80) begin
            length = 60 + random(100);
            send_packet(lane_packet(timestamp, frame, length, random(2) ? length + 2 + random(8) : 50, 0), 1'b1, random(3));
        end else
            send_packet(lane_packet(timestamp, frame, 60 + random(2), 60, 0), 1'b1, 0);
    end
endtask

// one packet past the cut length of 9,224 lane bytes
task automatic oversize();
    timestamp += 17;
    send_packet(lane_packet(timestamp, traffic_frame(0, 1), 9300, 9300, 0), 1'b1, 2);
endtask

// ring write port
int ring_writes = 0;

always @(negedge core_clk) begin
    if (core_rst_n && ring_wr_valid) begin
        assert (ring_wr_addr[0] == ring_phase)
            else fail($sformatf("write to address %0d in phase %0d", ring_wr_addr, ring_phase));
        assert (((ring_wptr[8:0] - ring_wr_addr) & 9'h1FF) inside {[1:300]})
            else fail($sformatf("write to address %0d not covered by the pointer %0d", ring_wr_addr, ring_wptr[8:0]));
        ring_write(ring_wr_addr, ring_wr_data);
    end
end

task automatic check_data(input int n, input logic [255:0] word);
    int k = book[n].written;
    int limit = book[n].cut ? book[n].data.size() : book[n].stored_bytes;
    for (int j = 0; j < 32 && 32 * k + j < limit; j++)
        if (word[8*j +: 8] !== book[n].data[32 * k + j]) begin
            fail($sformatf("packet %0d byte %0d: got %02h, want %02h", n, 32 * k + j, word[8*j +: 8], book[n].data[32 * k + j]));
            break;
        end
    checks++;
    book[n].written = k + 1;
    position = book[n].position + 1 + k + 1;
endtask

task automatic ring_write(input logic [8:0] address, input logic [255:0] word);
    int described = -1;
    int n;
    ring_writes++;
    foreach (book[m])
        if (book[m].placed && book[m].position[8:0] == address)
            described = m;
    if (described >= 0) begin
        check_descriptor(described, word);
        return;
    end

    // next data word of the packet in progress
    if (open_number >= 0 && !book.exists(open_number))
        open_number = -1;
    if (open_number >= 0) begin
        packet_t current = book[open_number];
        if (address == 9'(current.position + 1 + current.written)) begin
            if (current.written >= (current.cut ? (current.data.size() + 31) / 32 : current.words))
                fail($sformatf("packet %0d: data word %0d beyond its length", open_number, current.written));
            else
                check_data(open_number, word);
            return;
        end
    end

    if (unplaced.size() == 0) begin
        fail($sformatf("ring write to address %0d that no accepted packet explains", address));
        return;
    end
    n = unplaced[0];
    if (book[n].alone) begin
        if (address != position[8:0]) begin
            fail($sformatf("ring write to address %0d, the descriptor of packet %0d is due at %0d", address, n, position[8:0]));
            return;
        end
        void'(unplaced.pop_front());
        book[n].placed = 1'b1;
        book[n].position = position;
        position++;
        check_descriptor(n, word);
        return;
    end
    if (address != 9'(position + 1)) begin
        fail($sformatf("ring write to address %0d, the first word of packet %0d is due at %0d", address, n, 9'(position + 1)));
        return;
    end
    if (open_number >= 0) begin
        if (!book[open_number].cut && book[open_number].written != book[open_number].words)
            fail($sformatf("packet %0d: %0d data words before the next packet, want %0d", open_number,
                           book[open_number].written, book[open_number].words));
    end
    void'(unplaced.pop_front());
    book[n].placed = 1'b1;
    book[n].position = position;
    open_number = n;
    check_data(n, word);
endtask

task automatic check_descriptor(input int n, input logic [255:0] word);
    packet_t packet = book[n];
    bit flow = packet.flow && !packet.alone;
    string name = $sformatf("packet %0d", n);
    book.delete(n);
    if (open_number == n)
        open_number = -1;

    // a cut packet keeps the words that the core side took, whole words since the packet went on past them
    if (packet.cut) begin
        packet.stored_bytes = 32 * packet.written;
        if (packet.written == 0)
            fail($sformatf("%s: cut by a lane reset with no data word written", name));
        if (32 * packet.written > packet.sampled_bytes)
            fail($sformatf("%s: %0d words stored, only %0d lane bytes sampled before the reset", name, packet.written, packet.sampled_bytes));
        // words still in the capture stages and the crossing FIFO at the reset are lost
        if (32 * (packet.written + DEPTH + 3) < packet.sampled_bytes)
            fail($sformatf("%s: %0d words stored of %0d lane bytes sampled before the reset", name, packet.written, packet.sampled_bytes));
        if (packet.flow && !packet.request_seen)
            fail($sformatf("%s: cut long after its request point, but its request never left", name));
        $display("%0t %s cut after %0d of %0d sampled lane bytes", $time, name, 32 * packet.written, packet.sampled_bytes);
    end else if (packet.written != (packet.alone ? 0 : packet.words))
        fail($sformatf("%s: descriptor after %0d data words, want %0d", name, packet.written, packet.words));
    if (flow && !packet.request_seen)
        fail($sformatf("%s: descriptor written before its request", name));
    else if (flow && !packet.answered)
        fail($sformatf("%s: descriptor written before its flow response", name));

    expect_value({name, " state"}, word[9:8], packet.good && !packet.cut && !packet.alone ? 2'd1 : 2'd2);
    expect_value({name, " flow"}, word[10], flow);
    expect_value({name, " lane"}, word[13:11], LANE);
    expect_value({name, " own address"}, word[22:14], {9'(packet.position)});
    expect_value({name, " own lap"}, word[70:23], {48'(packet.position >> 9)});
    expect_value({name, " hash"}, word[102:71], flow ? packet.hash : 32'd0);
    expect_value({name, " back-pointer"}, word[163:103], flow ? packet.back_pointer : 61'd0);
    expect_value({name, " timestamp"}, word[211:164], packet.alone ? 48'd0 :
                 {packet.data[0], packet.data[1], packet.data[2], packet.data[3], packet.data[4], packet.data[5]});
    expect_value({name, " wire_len"}, word[227:212], packet.alone ? 16'd0 : {packet.data[6], packet.data[7]});
    expect_value({name, " stored_bytes"}, word[241:228], packet.alone ? 14'd0 : 14'(packet.stored_bytes));
    expect_value({name, " top bits"}, word[255:242], 14'd0);
    stored_count++;
    if (!packet.good || packet.cut || packet.alone)
        aborted_count++;
endtask

// flow table: the lane's flow_rsp register loads response_low to response_high edges after its flow_req register
typedef struct {
    longint      due;
    int          number;
    logic [60:0] back_pointer;
} response_t;

response_t   responses[$];
logic [56:0] heads[logic [31:0]];
int          requests = 0;
int          outstanding = 0;
int          response_low = 4;
int          response_high = 4;
// delays for the next requests, one each, ahead of the window above
int          planned_delays[$];

always @(negedge core_clk) begin
    if (core_rst_n && flow_req_valid)
        flow_request();
end

task automatic flow_request();
    response_t response;
    int n;
    requests++;
    outstanding++;
    if (outstanding > 1)
        fail("a second request while one is outstanding");
    if (flow_numbers.size() == 0) begin
        fail($sformatf("request for %0d:%0d without a packet with a flow", flow_req_lap, flow_req_addr));
        return;
    end
    n = flow_numbers.pop_front();
    if (!book.exists(n)) begin
        fail($sformatf("packet %0d: request after its descriptor", n));
        return;
    end
    if (!book[n].placed) begin
        fail($sformatf("packet %0d: request before its first word", n));
        return;
    end
    expect_value($sformatf("packet %0d request hash", n), flow_req_hash, book[n].hash);
    expect_value($sformatf("packet %0d request address", n), flow_req_addr, {9'(book[n].position)});
    expect_value($sformatf("packet %0d request lap", n), flow_req_lap, {48'(book[n].position >> 9)});
    // back-pointer {lap, address, lane, valid}, lane 5 for the earlier head
    response.back_pointer = heads.exists(flow_req_hash) ? {heads[flow_req_hash], 3'd5, 1'b1} : 61'd0;
    heads[flow_req_hash] = {flow_req_lap, flow_req_addr};
    if (planned_delays.size() > 0)
        response.due = cycle - 1 + planned_delays.pop_front();
    else
        response.due = cycle - 1 + (response_low == response_high ? response_low
                                                                  : response_low + random(response_high - response_low + 1));
    response.number = n;
    responses.push_back(response);
    book[n].request_seen = 1'b1;
    book[n].back_pointer = response.back_pointer;
    if (!book[n].scan_clocked)
        request_delays.push_back(cycle - book[n].start_cycle);
endtask

response_t response_out;

always @(posedge core_clk) begin
    flow_rsp_valid <= 1'b0;
    if (!core_rst_n) begin
        responses = {};
        outstanding = 0;
    end else if (responses.size() > 0 && responses[0].due == cycle + 1) begin
        response_out = responses.pop_front();
        flow_rsp_valid <= 1'b1;
        flow_rsp_bp_valid <= response_out.back_pointer[0];
        flow_rsp_bp_lane <= response_out.back_pointer[3:1];
        flow_rsp_bp_addr <= response_out.back_pointer[12:4];
        flow_rsp_bp_lap <= response_out.back_pointer[60:13];
        if (book.exists(response_out.number))
            book[response_out.number].answered = 1'b1;
        outstanding--;
    end
end

// configuration accesses at the pins, in the order of their packets
always @(negedge core_clk)
    if (core_rst_n && cfg_req_valid)
        config_request();

task automatic config_request();
    access_t access;
    if (config_due.size() == 0) begin
        fail($sformatf("configuration access to %04h without a configuration packet", cfg_req_addr));
        return;
    end
    access = config_due.pop_front();
    config_accesses++;
    expect_value($sformatf("configuration access to %04h write", access.address), cfg_req_write, access.write);
    expect_value($sformatf("configuration access to %04h address", access.address), cfg_req_addr, access.address);
    if (access.write)
        expect_value($sformatf("configuration write to %04h data", access.address), cfg_req_wdata, access.data);
    else
        expect_value($sformatf("configuration read of %04h tag", access.address), cfg_req_tag, access.tag);
endtask

// register port: every access sampled with core_rst_n high is answered exactly two cycles later
bit          port_watch = 1'b0;
bit          asked = 1'b0;
bit          asked_write;
logic [7:0]  asked_address;
bit          due = 1'b0;
bit          due_write;
logic [7:0]  due_address;
logic [31:0] status_value = 32'd0;
bit          status_up_seen = 1'b0;

always @(posedge core_clk) begin
    due = asked;
    due_write = asked_write;
    due_address = asked_address;
    asked = reg_req_valid && core_rst_n;
    asked_write = reg_req_write;
    asked_address = reg_req_addr;
end

always @(negedge core_clk) begin
    if (port_watch) begin
        if (reg_rsp_valid !== due)
            fail(due ? $sformatf("no register answer two cycles after the access to %02h", due_address)
                     : "register answer without an access two cycles before");
        if (due)
            checks++;
        if (due && reg_rsp_valid && !due_write && due_address == 8'h00) begin
            status_value = reg_rsp_rdata;
            if (reg_rsp_rdata[1:0] == 2'b10)
                status_up_seen = 1'b1;
            expect_value("LANE_STATUS bits 31:2", reg_rsp_rdata[31:2], 30'd0);
        end
    end
end

// LANE_STATUS read every cycle while poll_on is set
bit poll_on = 1'b0;
bit poll_driving = 1'b0;

always @(posedge core_clk) begin
    if (poll_on || poll_driving)
        #0.1;
    if (poll_on) begin
        reg_req_valid = 1'b1;
        reg_req_write = 1'b0;
        reg_req_addr = 8'h00;
        poll_driving = 1'b1;
    end else if (poll_driving) begin
        reg_req_valid = 1'b0;
        poll_driving = 1'b0;
    end
end

// register port process
event        access_go;
event        access_finished;
bit          access_done = 1'b0;
bit          access_write;
logic [7:0]  access_address;
logic [31:0] access_data;
logic [31:0] access_value;
bit          access_answered;

always @(access_go) begin
    port_access(access_write, access_address, access_data, access_value, access_answered);
    access_done = 1'b1;
    -> access_finished;
end

task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] value, output bit answered);
    access_write = write;
    access_address = address;
    access_data = data;
    access_done = 1'b0;
    -> access_go;
    while (!access_done)
        @(access_finished);
    value = access_value;
    answered = access_answered;
endtask

task automatic port_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                           output logic [31:0] value, output bit answered);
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
    @(posedge core_clk);
    #0.1;
    answered = reg_rsp_valid === 1'b1;
    value = reg_rsp_rdata;
endtask

task automatic expect_register(input string name, input logic [7:0] address, input logic [31:0] want,
                               input logic [31:0] data = 32'd0);
    logic [31:0] value;
    bit answered;
    register_access(1'b0, address, data, value, answered);
    if (answered)
        expect_value(name, value, want);
    else
        fail({name, ": no answer"});
endtask

// after a mismatch the model takes the register's count, so that every case is judged on its own
task automatic check_counts(input string when);
    logic [31:0] value;
    bit answered;
    fold_discards();
    register_access(1'b0, 8'h08, 32'd0, value, answered);
    if (!answered)
        fail({when, ": PKT_DISCARDED: no answer"});
    else begin
        expect_value({when, ": PKT_DISCARDED"}, value, 32'(discards_base));
        discards_base += longint'($signed(value - 32'(discards_base)));
    end
    expect_register({when, ": LANE_STATUS"}, 8'h00, 32'h0000_0003);
endtask

event  state_go;
event  state_finished;
bit    state_done = 1'b0;
string state_when;

always @(state_go) begin
    run_check_state(state_when);
    state_done = 1'b1;
    -> state_finished;
end

task automatic check_state(input string when);
    state_when = when;
    state_done = 1'b0;
    -> state_go;
    while (!state_done)
        @(state_finished);
endtask

// every accepted packet stored, then the registers and the pointer against the model
task automatic run_check_state(input string when);
    for (int i = 0; i < 6000 && (book.size() > 0 || config_due.size() > 0); i++)
        @(posedge core_clk);
    if (book.size() > 0) begin
        fail($sformatf("%s: %0d accepted packets never stored", when, book.size()));
        foreach (book[n])
            $display("%0t packet %0d never stored: %0d lane bytes, wire_len %0d, flow %0d, placed %0d, %0d words written, request %0d",
                     $time, n, book[n].data.size(), book[n].data.size() >= 8 ? be16(book[n].data, 6) : -1, book[n].flow,
                     book[n].placed, book[n].written, book[n].request_seen);
        book.delete();
        unplaced = {};
        flow_numbers = {};
    end
    if (config_due.size() > 0) begin
        fail($sformatf("%s: %0d configuration accesses never came", when, config_due.size()));
        config_due = {};
    end
    repeat (20) @(posedge core_clk);
    if (flow_numbers.size() != 0)
        fail($sformatf("%s: %0d requests never came", when, flow_numbers.size()));
    check_counts(when);
    expect_register({when, ": PKT_STORED"}, 8'h04, stored_count);
    expect_register({when, ": PKT_ABORTED"}, 8'h0C, aborted_count);
    expect_register({when, ": CFG_PACKETS"}, 8'h10, config_count);
    expect_register({when, ": LANE_SCRATCH"}, 8'h14, scratch_value);
    expect_register({when, ": WPTR_ADDR"}, 8'h18, {23'd0, position[8:0]});
    expect_register({when, ": WPTR_LAP"}, 8'h1C, 32'(position >> 9));
    expect_value({when, ": ring_wptr"}, ring_wptr, 57'(position));
    $display("%0t %s: %0d stored, %0d aborted, %0d discarded, pointer %0d, cycle %0d", $time, when,
             stored_count, aborted_count, counted_discards(), position, cycle);
endtask

// LANE_STATUS bits 0 and 1: the core side and the lane clock side are out of reset
task automatic wait_lane_up(input string when);
    logic [31:0] value;
    bit answered;
    for (int i = 0; i < 200; i++) begin
        register_access(1'b0, 8'h00, 32'd0, value, answered);
        if (answered && value[1:0] == 2'b11)
            return;
        repeat (4) @(posedge core_clk);
    end
    fail($sformatf("%s: lane not up, LANE_STATUS %08h", when, value));
endtask

task automatic set_flow_ready(input logic level);
    flow_ready = level;
    idle(10);
endtask

// core reset: the model restarts with the registers, the write pointer and the flow table
longint rise_cycle = 0;

task automatic core_reset_model();
    book.delete();
    unplaced = {};
    flow_numbers = {};
    open_number = -1;
    position = 0;
    stored_count = 0;
    aborted_count = 0;
    scratch_value = 32'd0;
    config_count = 0;
    config_due = {};
    discards_base = 0;
    discard_edges = {};
    fall_edges = {};
    rise_edges = {};
    heads.delete();
endtask

task automatic assert_core_reset();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    flow_ready = 1'b0;
    status_value = 32'd0;
    core_reset_model();
endtask

// core_rst_n rises together with an access, so the first edge that samples it high samples the access too
task automatic release_core_reset(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    rise_cycle = cycle;
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr = address;
    reg_req_wdata = data;
    @(posedge core_clk);
    #0.1;
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    poll_on = status_poll;
    @(posedge core_clk);
    #0.1;
    checks++;
    if (reg_rsp_valid !== 1'b1)
        fail($sformatf("access to %02h in the first cycle after core_rst_n rises: no answer", address));
    else if (!write)
        expect_value($sformatf("access to %02h in the first cycle after core_rst_n rises", address), reg_rsp_rdata, 32'd0);
    if (write && address == 8'h14)
        scratch_value = data;
endtask

// the flow table's sweep after a core reset, with runts discarded and counted meanwhile
task automatic sweep_discards(input int runts);
    for (int i = 0; i < runts; i++)
        send_runt(1'b0);
    while (cycle < rise_cycle + 300)
        @(posedge core_clk);
    set_flow_ready(1'b1);
endtask

// lane reset with the lane idle, and an access in the first core cycle after the pin rises
task automatic lane_reset_access(input string name, input logic [7:0] address, input logic [31:0] want,
                                 input logic [31:0] mask);
    @(negedge lane_fclk);
    #0.5;
    lane_rst_n = 1'b0;
    repeat (6) @(posedge lane_fclk);
    @(posedge core_clk);
    #0.1;
    lane_rst_n = 1'b1;
    reg_req_valid = 1'b1;
    reg_req_write = 1'b0;
    reg_req_addr = address;
    @(posedge core_clk);
    #0.1;
    reg_req_valid = 1'b0;
    @(posedge core_clk);
    #0.1;
    checks++;
    if (reg_rsp_valid !== 1'b1)
        fail($sformatf("%s: access in the first cycle after lane_rst_n rises: no answer", name));
    else
        expect_value({name, ": access in the first cycle after lane_rst_n rises"}, reg_rsp_rdata & mask, want);
    wait_lane_up(name);
    idle(10);
endtask

// lane reset plan, carried out by its own process
// The plan runs in a process of its own rather than in a fork of the main sequence, because Verilator's
// coverage build splits long sequences into functions and can separate a fork from its join.
event   cut_go;
event   cut_finished;
event   snapshot_go;
bit     cut_done = 1'b0;
int     plan_lead;
int     plan_low;
int     plan_stop;
bit     plan_release_stopped;
int     plan_second;
int     plan_offset;
int     plan_second_offset;
bit     plan_on_packet;
bit     plan_alone;
bit     plan_cut;
bit     plan_classify;
bit     status_poll = 1'b0;
int     stopped_reads = 0;
int     stopped_skips = 0;
int     stop_trials = 0;
int     phase_hits[string];

function automatic void set_plan(input int lead, input int low, input int stop, input bit release_stopped,
                                 input int second, input int offset);
    plan_lead = lead;
    plan_low = low;
    plan_stop = stop;
    plan_release_stopped = release_stopped;
    plan_second = second;
    plan_offset = offset;
    plan_second_offset = offset;
    plan_on_packet = 1'b0;
    plan_alone = 1'b0;
    plan_cut = 1'b0;
    plan_classify = 1'b0;
    cut_done = 1'b0;
endfunction

always @(cut_go)
    run_cut();

task automatic stop_clock();
    lane_clock_on = 1'b0;
    stop_trials++;
    if (plan_cut && book.exists(last_admitted)) begin
        if (book[last_admitted].sampled_bytes == 0)
            book[last_admitted].sampled_bytes = sampled_bytes;
    end
endtask

task automatic start_clock();
    lane_clock_on = 1'b1;
endtask

// a record of the core side's handshake at the moment a lane reset falls
task automatic classify_phase();
    string phase;
    string kind = plan_second >= 0 ? "after a lane reset" : "after a core reset";
    case (status_value[1:0])
        2'b10: phase = "lane up, core side not running";
        2'b00: phase = status_up_seen ? "core side releasing" : "lane clock side in reset";
        2'b11: phase = "running";
        default: phase = "core side running, lane clock side in reset";
    endcase
    phase = {kind, ", ", phase};
    $display("%0t lane reset %s", $time, phase);
    if (!phase_hits.exists(phase))
        phase_hits[phase] = 0;
    phase_hits[phase]++;
endtask

// registers answer while the clock is stopped; the core side is held and the counts stand still
task automatic stopped_checks();
    longint stop_edge = lane_edge;
    bit settled = 1'b1;
    logic [31:0] value;
    bit answered;
    register_access(1'b0, 8'h00, 32'd0, value, answered);
    if (answered)
        expect_value("LANE_STATUS bit 0 while the lane clock is stopped", value[0], 1'b0);
    else
        fail("LANE_STATUS while the lane clock is stopped: no answer");
    // a discard is settled once the lane clock has risen four times after it
    foreach (discard_edges[i])
        if (discard_counts(discard_edges[i]) && discard_edges[i] + 4 > stop_edge)
            settled = 1'b0;
    if (settled) begin
        expect_register("PKT_DISCARDED while the lane clock is stopped", 8'h08, 32'(counted_discards()));
        stopped_reads++;
    end else
        stopped_skips++;
endtask

task automatic run_cut();
    cut_done = 1'b0;
    if (plan_on_packet) begin
        @(packet_sampled);
        if (plan_alone) begin
            book[last_admitted].alone = 1'b1;
            book[last_admitted].flow = 1'b0;
            if (flow_numbers.size() > 0 && flow_numbers[$] == last_admitted)
                void'(flow_numbers.pop_back());
        end
        if (plan_cut)
            book[last_admitted].cut = 1'b1;
    end
    repeat (plan_lead - 1) @(posedge lane_fclk);
    wait_offset(plan_offset);

    if (plan_stop == 0) begin
        // clock stopped before the pin falls
        stop_clock();
        #20;
        lane_rst_n = 1'b0;
        #30;
        stopped_checks();
        if (plan_release_stopped) begin
            lane_rst_n = 1'b1;
            #30;
            start_clock();
        end else begin
            start_clock();
            repeat (4) @(posedge lane_fclk);
            wait_offset(plan_offset);
            lane_rst_n = 1'b1;
        end
    end else begin
        if (plan_classify && plan_second < 0)
            classify_phase();
        lane_rst_n = 1'b0;
        status_up_seen = 1'b0;
        if (plan_cut)
            -> snapshot_go;
        if (plan_stop < 0) begin
            repeat (plan_low) @(posedge lane_fclk);
            wait_offset(plan_offset);
            lane_rst_n = 1'b1;
        end else begin
            repeat (plan_stop) @(posedge lane_fclk);
            wait_offset(plan_offset);
            stop_clock();
            #30;
            stopped_checks();
            if (plan_release_stopped) begin
                lane_rst_n = 1'b1;
                #30;
                start_clock();
            end else begin
                #10;
                start_clock();
                repeat (plan_stop >= 4 ? 1 : 4 - plan_stop) @(posedge lane_fclk);
                wait_offset(plan_offset);
                lane_rst_n = 1'b1;
            end
        end
    end

    // a second lane reset, plan_second rising edges after R of the first
    if (plan_second >= 0) begin
        @(posedge lane_fclk);
        repeat (plan_second) @(posedge lane_fclk);
        wait_offset(plan_second_offset);
        if (plan_classify)
            classify_phase();
        lane_rst_n = 1'b0;
        repeat (4) @(posedge lane_fclk);
        wait_offset(plan_offset);
        lane_rst_n = 1'b1;
    end
    cut_done = 1'b1;
    -> cut_finished;
endtask

// bytes of the cut packet sampled up to the second rising edge that samples the pin low, unless the clock stops first
always @(snapshot_go) begin : snapshot
    int n;
    n = last_admitted;
    repeat (2) @(posedge lane_fclk or negedge lane_clock_on);
    #0.5;
    if (book.exists(n)) begin
        if (book[n].sampled_bytes == 0)
            book[n].sampled_bytes = sampled_bytes;
    end
end

// the pin moves at one of four points of the lane cycle, which the core clock meets at every phase over a run
task automatic wait_offset(input int index);
    case (index % 4)
        0: #0.3;
        1: #0.7;
        2: #1.2;
        default: #1.6;
    endcase
endtask

// a long packet with a flow, cut by a lane reset well after its request point and well before its end
task automatic late_cut(input string name, input int lead, input int stop, input bit release_stopped, input int length);
    bytes_t frame = traffic_frame(1, 7);
    set_plan(lead, 6, stop, release_stopped, -1, lead);
    plan_on_packet = 1'b1;
    plan_cut = 1'b1;
    -> cut_go;
    timestamp += 3;
    send_packet(lane_packet(timestamp, frame, length, length, 0), 1'b1, 2);
    while (!cut_done)
        @(cut_finished);
    wait_lane_up(name);
    idle(10);
endtask

// a packet cut before 32 of its bytes have reached the lane: a descriptor alone
task automatic early_cut(input string name, input int lead);
    bytes_t frame = traffic_frame(0, 3);
    set_plan(lead, 5, -1, 1'b0, -1, lead);
    plan_on_packet = 1'b1;
    plan_alone = 1'b1;
    -> cut_go;
    timestamp += 3;
    send_packet(lane_packet(timestamp, frame, 300, 300, 0), 1'b1, 2);
    while (!cut_done)
        @(cut_finished);
    wait_lane_up(name);
    idle(10);
endtask

// runts discarded across a lane reset, and a second one that falls in the handshake after the first
task automatic handshake_trial(input int delay);
    string name = $sformatf("second lane reset %0d edges after R", delay);
    set_plan(2 + delay % 2, 4, -1, 1'b0, delay, delay);
    plan_second_offset = delay / 4;
    plan_classify = 1'b1;
    poll_on = 1'b1;
    repeat (4) send_runt(1'b0);
    -> cut_go;
    send_runt(1'b0);
    while (!cut_done)
        send_runt(1'b0);
    repeat (4) send_runt(1'b0);
    poll_on = 1'b0;
    idle(10);
    wait_lane_up(name);
    check_counts(name);
endtask

// core reset, then a lane reset in the handshake that follows it, with runts discarded from the rise on
task automatic core_handshake_trial(input int delay, input logic [7:0] address);
    string name = $sformatf("lane reset %0d edges after a core reset", delay);
    assert_core_reset();
    repeat (6) @(posedge core_clk);
    set_plan(delay, 4, -1, 1'b0, -1, delay);
    plan_classify = 1'b1;
    status_up_seen = 1'b0;
    status_poll = 1'b1;
    -> cut_go;
    release_core_reset(1'b0, address, 32'd0);
    status_poll = 1'b0;
    while (!cut_done)
        send_runt(1'b0);
    repeat (4) send_runt(1'b0);
    poll_on = 1'b0;
    idle(10);
    wait_lane_up(name);
    check_counts(name);
endtask

// runts discarded into a lane reset inside which the lane clock stops
task automatic stop_runts(input string name, input int runts, input int stop, input bit release_stopped, input int lead);
    set_plan(lead, 4, stop, release_stopped, -1, stop + lead);
    send_runt(1'b0, runts);
    -> cut_go;
    while (!cut_done)
        send_runt(1'b0);
    repeat (4) send_runt(1'b0);
    idle(10);
    wait_lane_up(name);
    check_counts(name);
endtask

// core reset in the middle of an accepted packet, with a write in the first cycle after the rise
event   core_cut_go;
event   core_cut_finished;
bit     core_cut_done = 1'b0;
int     core_cut_lead;

always @(core_cut_go) begin
    @(packet_sampled);
    repeat (core_cut_lead) @(posedge lane_fclk);
    assert_core_reset();
    repeat (6) @(posedge core_clk);
    release_core_reset(1'b1, 8'h14, 32'h5EED_0001);
    core_cut_done = 1'b1;
    -> core_cut_finished;
end

// configuration packet: operation, tag, address and data after the EtherType, behind zero to two tags
logic [7:0] config_tag = 8'h30;

task automatic config_packet(input int tags, input logic [7:0] operation, input logic [15:0] address,
                             input logic [31:0] data, input int wire_len, input bit accept, input int gap);
    int unsigned tpids[$];
    bytes_t body = '{operation, config_tag, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    if (tags > 0)
        tpids.push_back(tags > 1 ? 'h88A8 : 'h8100);
    if (tags > 1)
        tpids.push_back('h8100);
    config_tag++;
    timestamp += 9;
    send_packet(lane_packet(timestamp, ethernet(tpids, 'h88B5, body), 60, wire_len, 0), accept, gap);
endtask

// writes, reads and unknown operations between stored packets, back to back, malformed and while the lane discards
task automatic config_checks();
    logic [7:0] unknown[3] = '{8'h00, 8'h03, 8'h41};
    for (int tags = 0; tags < 3; tags++) begin
        config_packet(tags, 8'h01, 16'h0214 + 16'(tags << 8), 32'hC0DE_5A00 + 32'(tags), 60, 1'b1, random(3));
        traffic(2);
        config_packet(tags, 8'h02, 16'h0800 + 16'(4 * tags), 32'h1234_5678, 60, 1'b1, 0);
        config_packet(tags, unknown[tags], 16'h0204, 32'hFFFF_0000, 60, 1'b1, 1);
        traffic(2);
    end
    for (int i = 0; i < 4; i++)
        config_packet(i % 3, i % 2 ? 8'h02 : 8'h01, 16'h0810 + 16'(i), 32'h0F0F_0000 + 32'(i), 60, 1'b1, 0);
    timestamp += 3;
    send_packet(lane_packet(timestamp, traffic_frame(0, 2), 80, 80, 0), 1'b1, 0);

    // a length that disagrees with wire_len, so neither carried out nor counted
    config_packet(1, 8'h01, 16'h0118, 32'hBAD0_0001, 62, 1'b1, 2);
    traffic(3);
    check_state("after configuration packets");

    set_flow_ready(1'b0);
    config_packet(0, 8'h01, 16'h0214, 32'hBAD0_0002, 60, 1'b0, 2);
    config_packet(2, 8'h02, 16'h0800, 32'd0, 60, 1'b0, 2);
    idle(10);
    set_flow_ready(1'b1);
    check_counts("configuration packets while the lane discards");
    traffic(2);
    check_state("after configuration packets while the lane discards");
endtask

// later fragments at offsets whose low byte is zero have no flow; first fragments keep theirs
task automatic fragment_checks();
    int fields[7] = '{'h0100, 'h2100, 'h1F00, 'h0A00, 'h2000, 'h4000, 'h0001};
    int unsigned tpids[$];
    for (int tags = 0; tags < 3; tags++) begin
        foreach (fields[f]) begin
            bytes_t frame = ethernet(tpids, 'h0800, ipv4(32'h0A000007, 32'h0A000200 + 32'(f), f % 2 ? 6 : 17, 5 + tags,
                                                       fields[f], transport(700 + f, 53, 20)));
            timestamp += 13;
            send_packet(lane_packet(timestamp, frame, 100, 100, 0), 1'b1, random(3));
        end
        tpids.push_back('h8100);
    end
    traffic(2);
    check_state("after IPv4 fragments");
endtask

// Packets start inside a runt's request point, the last of them behind a short packet with a flow, so that
// this flow is decided while more than one packet still waits for its request point.
task automatic request_point_checks();
    send_runt(1'b1);
    timestamp += 5;
    send_packet(lane_packet(timestamp, traffic_frame(0, 8), 60, 60, 0), 1'b1, 0);
    send_runt(1'b1);
    idle(40);

    send_runt(1'b1, 2);
    timestamp += 5;
    send_packet(lane_packet(timestamp, traffic_frame(0, 9), 60, 60, 48), 1'b1, 0);
    send_runt(1'b1);
    idle(40);

    send_runt(1'b1);
    timestamp += 5;
    send_packet(lane_packet(timestamp, traffic_frame(3, 5), 60, 60, 0), 1'b1, 0);
    send_runt(1'b1);
    timestamp += 5;
    send_packet(lane_packet(timestamp, traffic_frame(1, 5), 60, 60, 0), 1'b1, 0);
    send_runt(1'b1);
    idle(40);
    traffic(2);
    check_state("after short packets inside a runt's request point");
endtask

// LANE_SCRATCH read back twice around other reads, each read with other data on reg_req_wdata
task automatic scratch_checks();
    logic [31:0] values[2] = '{32'h5A3C_96E1, 32'hA5C3_691E};
    logic [31:0] value;
    bit answered;
    foreach (values[v]) begin
        register_access(1'b1, 8'h14, values[v], value, answered);
        if (!answered)
            fail("LANE_SCRATCH write: no answer");
        scratch_value = values[v];
        expect_register("PKT_STORED after a LANE_SCRATCH write", 8'h04, stored_count, ~values[v]);
        expect_register("LANE_SCRATCH read back", 8'h14, values[v], ~values[v]);
        expect_register("CFG_PACKETS after a LANE_SCRATCH read", 8'h10, config_count, 32'hFFFF_FFFF);
        expect_register("LANE_SCRATCH read back again", 8'h14, values[v], 32'd0);
        repeat (8) @(posedge core_clk);
        expect_register("LANE_SCRATCH read back after idle cycles", 8'h14, values[v], ~values[v]);
    end
endtask

// packets captured on scan_clk, which scan_mode selects for the lane side in place of lane_fclk
// scan_mode changes only while lane_fclk is stopped low and scan_clk is low, since the lane clock mux has
// no glitch protection.
task automatic scan_clock_checks();
    lane_clock_on = 1'b0;
    wait (!lane_fclk);
    @(negedge scan_clk);
    #1.0;
    scan_mode = 1'b1;

    timestamp += 11;
    send_packet(lane_packet(timestamp, traffic_frame(0, 6), 200, 200, 0), 1'b1, 1);
    timestamp += 11;
    send_packet(lane_packet(timestamp, traffic_frame(3, 6), 60, 60, 0), 1'b1, 0);
    send_runt(1'b1);
    config_packet(1, 8'h01, 16'h0314, 32'h5CA1_0001, 60, 1'b1, 0);
    timestamp += 11;
    send_packet(lane_packet(timestamp, traffic_frame(1, 6), 90, 95, 0), 1'b1, 0);
    repeat (30) @(posedge scan_clk);

    @(negedge scan_clk);
    #1.0;
    scan_mode = 1'b0;
    lane_clock_on = 1'b1;
    idle(10);
    check_state("after packets on scan_clk");
endtask

// headers that a leading packet leaves in the gearbox's packing register (+test=short_packets)
// The leading packet repeats its first 32 lane bytes in each of its three words, so that the register holds
// that header whichever word it kept.
function automatic bytes_t leftover_frame(input int kind);
    bytes_t body = '{8'h02, config_tag, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    bytes_t zeros;
    case (kind)
        0: return ethernet('{}, 'h88B5, body);
        1: return ethernet('{'h8100}, 'h88B5, body);
        2: return ethernet('{'h88A8}, 'h88B5, body);
        3: return ethernet('{'h88A8, 'h8100}, 'h88B5, body);
        4: return ethernet('{'h8100, 'h88A8}, 'h8100, transport(0, 0, 60));
        5: return traffic_frame(0, 1);
        6: return traffic_frame(3, 1);
        default: begin
            for (int i = 0; i < 88; i++)
                zeros.push_back(8'h00);
            return zeros;
        end
    endcase
endfunction

function automatic bytes_t leading_packet(input int kind);
    bytes_t first;
    bytes_t data;
    timestamp += 7;
    config_tag++;
    first = lane_packet(timestamp, leftover_frame(kind), 88, 88, 32);
    repeat (3)
        foreach (first[i])
            data.push_back(first[i]);
    return data;
endfunction

// IPv4 and IPv6 traffic frames, then configuration packets behind zero, one and two tags, cut to length
function automatic bytes_t short_packet(input int kind, input int length);
    bytes_t body = '{8'h01, config_tag, 8'h02, 8'h14, 8'h5E, 8'h0F, 8'h00, config_tag};
    bytes_t frame;
    timestamp += 7;
    config_tag++;
    case (kind)
        0, 1, 2, 3: frame = traffic_frame(kind, length % 3);
        4: frame = ethernet('{}, 'h88B5, body);
        5: frame = ethernet('{'h8100}, 'h88B5, body);
        default: frame = ethernet('{'h88A8, 'h8100}, 'h88B5, body);
    endcase
    return lane_packet(timestamp, frame, 88, 88, length);
endfunction

// Every length from 2 to 64 lane bytes (always even, since lane bytes arrive in half-words) is sent twice,
// behind configuration EtherTypes and then behind other headers, with lane and core resets between some.
task automatic short_packet_checks();
    string leftover_names[8] = '{"0x88B5", "0x8100 0x88B5", "0x88A8 0x88B5", "0x88A8 0x8100 0x88B5", "three TPIDs",
                                 "IPv4", "IPv6", "zeros"};
    string kind_names[7] = '{"IPv4", "IPv4 behind a tag", "IPv4 behind two tags", "IPv6", "configuration packet",
                             "configuration packet behind a tag", "configuration packet behind two tags"};
    for (int round = 0; round < 64; round++) begin
        int length = 2 + 2 * (round % 32);
        int leftover = (round < 32 ? 0 : 4) + random(4);
        int kind = random(7);
        string name = $sformatf("%0d-byte %s behind %s", length, kind_names[kind], leftover_names[leftover]);

        send_packet(leading_packet(leftover), 1'b1, 0);
        if (round % 8 == 3) begin
            check_state({name, ", before a lane reset"});
            lane_reset_access({name, ", lane reset"}, 8'h04, stored_count, 32'hFFFF_FFFF);
        end else if (round % 16 == 7) begin
            check_state({name, ", before a core reset"});
            assert_core_reset();
            repeat (6) @(posedge core_clk);
            release_core_reset(1'b0, 8'h0C, 32'd0);
            sweep_discards(0);
            wait_lane_up(name);
            idle(10);
        end
        send_packet(short_packet(kind, length), 1'b1, 0);

        // a runt right behind a short configuration packet
        if (kind >= 4 && length >= 22 && length <= 30)
            send_packet(short_packet(random(4), 2 + 2 * random(10)), 1'b1, random(2));
        if (round % 4 == 1)
            traffic(1);
        if (round % 8 == 7)
            check_state(name);
    end

    // runts one after another, each two bytes shorter than the one ahead, configuration packets among them
    send_packet(leading_packet(0), 1'b1, 0);
    for (int length = 30; length >= 2; length -= 2)
        send_packet(short_packet(4 + length % 3, length), 1'b1, 0);
    traffic(2);
    check_state("after runts one after another");
endtask

// timestamps drawn over all 48 bits
function automatic longint any_timestamp();
    return {16'(random(65536)), 16'(random(65536)), 16'(random(65536))};
endfunction

// IPv4 without tags or options, so that 46 lane bytes reach the ports; keep 0 leaves the 68-byte packet well-formed
function automatic bytes_t flow_packet(input int flow_number, input int keep, input int stamp_bits = -1);
    longint stamp = any_timestamp();
    if (stamp_bits >= 0)
        stamp[27:20] = 8'(stamp_bits);
    return lane_packet(stamp, traffic_frame(0, flow_number), 60, 60, keep);
endfunction

// wait for the write pointer's bank and for a lane edge in the chosen bin of the core period
task automatic align_train(input int bank, input int phase, input int phases = 16);
    realtime edge_time;
    int bin = -1;
    for (int i = 0; i < 1000 && book.size() > 0; i++)
        @(posedge core_clk);
    if (position[0] != bank[0]) begin
        send_packet(lane_packet(any_timestamp(), traffic_frame(4, 0), 60, 60, 34), 1'b1, 0);
        idle(60);
    end
    // the first half-word is sampled two lane edges after the edge found here
    for (int i = 0; i < 400 && bin != phase; i++) begin
        @(posedge lane_fclk);
        edge_time = $realtime + 2.0;
        bin = int'($floor((edge_time - 2 * CORE_HALF * $floor(edge_time / (2 * CORE_HALF))) / (2 * CORE_HALF) * phases));
    end
    if (bin != phase)
        fail($sformatf("lane phase %0d/%0d not found", phase, phases));
endtask

// Packets 13 or 18 lane cycles apart that each hold a writer context until their flow response, and a short
// packet behind them, so that three or four contexts are held at once:
// 0 and 1, three 46- or 48-byte packets and a runt of 2 to 8 bytes
// 2, two 46-byte packets, a well-formed packet and a runt that ends while the third waits for its response
// 3, three 46-byte packets and a well-formed packet that ends while the third waits
// 4, two 46-byte packets and a runt
// Timestamp bits 27:20 differ between the packets of a train, and only the last packet, the one that would take a
// fourth context, has bit 23 set. A runt of 2 bytes carries no timestamp byte 3, so only the longer runts show it.
task automatic context_train(input int kind, input int step);
    int length = kind == 1 ? 48 : 46;
    int runt = 2 + 2 * (step % 4);
    send_packet(flow_packet(step % 3, length, 'h57), 1'b1, 0);
    send_packet(flow_packet(1 + step % 3, length, 'hA6), 1'b1, 0);
    case (kind)
        0, 1: begin
            send_packet(flow_packet(2 + step % 3, length, 'h35), 1'b1, 0);
            send_packet(flow_packet(3, runt, 'h88), 1'b1, 0);
        end
        2: begin
            send_packet(flow_packet(2 + step % 3, 0, 'h35), 1'b1, 0);
            send_packet(flow_packet(3, runt, 'h88), 1'b1, 0);
        end
        3: begin
            send_packet(flow_packet(2 + step % 3, 46, 'h35), 1'b1, 0);
            send_packet(flow_packet(step % 2 ? 3 : 4, 0, 'h88), 1'b1, 0);
        end
        default:
            send_packet(flow_packet(3, runt, 'h88), 1'b1, 0);
    endcase
endtask

// The writer model's case for a fourth context: two 46-byte packets with a flow back to back, a runt of 40 to 44
// bytes after idle lane cycles, then a 2-byte and a 4-byte runt back to back, the first response after 26 edges
// and the second after 5. The 4-byte runt is the one that would take a fourth context, and only it has bit 23 set.
// A gap of 1 in send_packet leaves no more idle lane cycles than a gap of 0, so n idle cycles take a gap of n + 1.
task automatic model_train(input int length, input int idle_cycles, input int step);
    int gap = idle_cycles > 0 ? idle_cycles + 1 : 0;
    checks++;
    if (planned_delays.size() != 0)
        fail($sformatf("%0d planned responses left before a train", planned_delays.size()));
    planned_delays = '{26, 5};
    send_packet(flow_packet(step % 3, 46, 'h57), 1'b1, 0);
    send_packet(flow_packet(1 + step % 3, 46, 'hA6), 1'b1, gap);
    send_packet(flow_packet(2, length, 'h35), 1'b1, 0);
    send_packet(flow_packet(3, 2, 'h61), 1'b1, 0);
    send_packet(flow_packet(3, 4, 'h88), 1'b1, 0);
endtask

// short packets of a few flows back to back, each request answered after 5 to 26 edges
task automatic short_flow_traffic(input int packets);
    int lengths[6] = '{46, 48, 50, 0, 2, 6};
    for (int i = 0; i < packets; i++) begin
        int length = lengths[random(6)];
        send_packet(flow_packet(random(5), length), 1'b1, random(4) == 0 ? random(3) : 0);
    end
endtask

// Flow responses come at the Interface's latest, 26 edges after the request, while trains hold the writer's
// contexts at every phase of the two clocks and with the first descriptor in either bank.
task automatic context_checks();
    string kind_names[5] = '{"46-byte", "48-byte", "well-formed third", "well-formed fourth", "two and a runt"};
    response_low = 26;
    response_high = 26;
    for (int kind = 0; kind < 5; kind++) begin
        for (int step = 0; step < 32; step++) begin
            align_train(step % 2, step / 2);
            context_train(kind, step);
            idle(20);
        end
        check_state({kind_names[kind], " trains"});
    end

    // the model's case, one idle lane cycle, over 64 phases and its neighbours over 16
    for (int length = 40; length <= 44; length += 2)
        for (int idle_cycles = 0; idle_cycles < 3; idle_cycles++) begin
            int phases = idle_cycles == 1 ? 64 : 16;
            for (int step = 0; step < 2 * phases; step++) begin
                align_train(step % 2, step / 2, phases);
                model_train(length, idle_cycles, step);
                idle(20);
            end
            check_state($sformatf("model trains, %0d-byte runt after %0d idle lane cycles", length, idle_cycles));
        end

    checks++;
    if (planned_delays.size() != 0)
        fail($sformatf("%0d planned responses left after the trains", planned_delays.size()));
    planned_delays = {};

    response_low = 5;
    for (int round = 0; round < 4; round++) begin
        short_flow_traffic(40);
        timestamp = any_timestamp();
        traffic(6);
        check_state("short flow packets, responses after 5 to 26 edges");
    end
    response_low = 4;
    response_high = 4;
endtask

initial begin
    if (!$value$plusargs("test=%s", test_name))
        test_name = "traffic_resets";
    $display("test %s, FIFO_DEPTH %0d", test_name, DEPTH);

    // power-up: both resets, then the lane pin, then core_rst_n with a read in its first cycle
    repeat (6) @(posedge core_clk);
    port_watch = 1'b1;
    idle(10);
    @(negedge lane_fclk);
    #0.5;
    lane_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    release_core_reset(1'b0, 8'h00, 32'd0);
    sweep_discards(6);
    wait_lane_up("power-up");
    idle(10);
    traffic(24);
    check_state("first traffic");

    case (test_name)
        "traffic_resets": begin
            automatic string kinds[2] = '{"after a lane reset", "after a core reset"};
            // lane resets between packets, read in the first cycle after each ends
            lane_reset_access("lane reset between packets", 8'h04, stored_count, 32'hFFFF_FFFF);
            lane_reset_access("second lane reset between packets", 8'h00, 32'd0, 32'hFFFF_FFFD);
            traffic(8);
            check_state("after the lane resets between packets");

            // lane resets in the middle of packets
            late_cut("lane reset 100 edges into a packet", 100, -1, 1'b0, 1500);
            traffic(6);
            check_state("after a lane reset in the middle of a packet");
            early_cut("lane reset 4 edges into a packet", 4);
            early_cut("lane reset 2 edges into a packet", 2);
            traffic(6);
            check_state("after lane resets before the first word");

            // lane resets during the handshake after a lane reset
            set_flow_ready(1'b0);
            for (int delay = 0; delay < 16; delay++)
                handshake_trial(delay);
            set_flow_ready(1'b1);
            traffic(8);
            check_state("after the lane resets in the handshake");

            // core reset during traffic
            core_cut_lead = 300;
            core_cut_done = 1'b0;
            -> core_cut_go;
            timestamp += 5;
            send_packet(lane_packet(timestamp, traffic_frame(3, 2), 2400, 2400, 0), 1'b1, 2);
            while (!core_cut_done)
                @(core_cut_finished);
            sweep_discards(5);
            wait_lane_up("core reset during traffic");
            idle(10);
            traffic(6);
            oversize();
            traffic(4);
            check_state("after the core reset during traffic");

            // lane resets during the handshake after a core reset
            for (int delay = 2; delay < 14; delay++)
                core_handshake_trial(delay, 8'(4 * (delay % 8)));
            set_flow_ready(1'b0);
            while (cycle < rise_cycle + 300)
                @(posedge core_clk);
            set_flow_ready(1'b1);
            traffic(6);
            check_state("after the lane resets in the core reset's handshake");

            foreach (kinds[k]) begin
                checks++;
                if (!phase_hits.exists({kinds[k], ", lane up, core side not running"})
                        && !phase_hits.exists({kinds[k], ", core side releasing"}))
                    fail($sformatf("no lane reset fell inside the handshake %s", kinds[k]));
            end

            // a runt right behind a configuration packet (+runt_after_config)
            if ($test$plusargs("runt_after_config")) begin
                timestamp += 9;
                send_packet(lane_packet(timestamp, ethernet('{}, 'h88B5, '{8'h01, 8'h00, 8'h02, 8'h14, 8'h00, 8'h00, 8'h00, 8'h01}), 60, 60, 60), 1'b1, 0);
                send_runt(1'b1);
                traffic(2);
                check_state("runt after a configuration packet");
            end

            // configuration packets, fragments, short packets and the scratch register
            config_checks();
            fragment_checks();
            request_point_checks();
            scratch_checks();
            check_state("after the scratch register");
        end

        "clock_stops", "count_wrap": begin
            automatic int runts = test_name == "count_wrap" ? 65535 : 6;
            for (int stop = (test_name == "count_wrap" ? -1 : 0); stop < 6; stop++) begin
                for (int release_stopped = 0; release_stopped < (stop < 0 ? 1 : 2); release_stopped++) begin
                    automatic string name = $sformatf("clock stopped after %0d low edges, pin released after the restart", stop);
                    if (stop < 0)
                        name = "lane reset with the clock running";
                    else if (release_stopped)
                        name = $sformatf("clock stopped after %0d low edges, pin released while stopped", stop);
                    // the lane side's own count starts from zero after a lane reset with the clock running
                    if (test_name == "count_wrap")
                        lane_reset_access({name, ", reset before the run"}, 8'h08, 32'(counted_discards()), 32'hFFFF_FFFF);
                    set_flow_ready(1'b0);
                    stop_runts({name, ", runts"}, runts, stop, release_stopped, 2 + (stop + release_stopped) % 2);
                    if (test_name == "clock_stops" && stop >= 0) begin
                        set_flow_ready(1'b1);
                        late_cut({name, ", packet"}, 60, stop, release_stopped, 400);
                        traffic(3);
                        check_state(name);
                    end
                end
            end
            set_flow_ready(1'b1);
            traffic(6);
            check_state("after the clock stops");
            scan_clock_checks();
            traffic(4);
            check_state("after the scan clock");
        end

        "short_packets": begin
            short_packet_checks();
            traffic(4);
            check_state("after the short packets");
        end

        "writer_contexts": begin
            context_checks();
            traffic(4);
            check_state("after the context trains");
        end

        default: fail($sformatf("no test named %s", test_name));
    endcase

    // every request left the same time after its packet's start, give or take a synchronizer cycle
    if (request_delays.size() > 0) begin
        automatic longint low = request_delays[0];
        automatic longint high = request_delays[0];
        foreach (request_delays[i]) begin
            if (request_delays[i] < low)
                low = request_delays[i];
            if (request_delays[i] > high)
                high = request_delays[i];
        end
        checks++;
        if (high - low > 2)
            fail($sformatf("requests left %0d to %0d core cycles after their packets' start", low, high));
        $display("requests: %0d, %0d to %0d core cycles after the packet's start", requests, low, high);
    end else
        fail("no flow request in the whole run");

    foreach (phase_hits[phase])
        $display("lane resets that fell with the handshake at '%s': %0d", phase, phase_hits[phase]);
    if (config_accesses > 0)
        $display("configuration accesses at the pins: %0d", config_accesses);
    if (stop_trials > 0)
        $display("clock stops: %0d, counts read while stopped %0d, not read (a discard within four edges) %0d",
                 stop_trials, stopped_reads, stopped_skips);
    $display("%s: %0d packets, %0d ring writes, %0d checks, %0d errors, %0d core cycles, %0d lane cycles",
             test_name, number, ring_writes, checks, errors, cycle, lane_edge);
    if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
    end else begin
        $display("BENCH FAIL");
        $fatal(1, "traffic_restart_tb failed");
    end
end

// assertions on internal limits of the design
`ifdef INTERNAL_CHECKS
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

// contexts already held when each packet takes one, and how near a fourth came
int     context_takes[5] = '{0, 0, 0, 0, 0};
longint three_freed = -1;
longint closest_fourth = -1;

always @(negedge core_clk) begin
    if (core_rst_n && dut.u_writer.allocate) begin
        context_takes[$countones(dut.u_writer.busy)]++;
        if ($countones(dut.u_writer.busy) == 2 && three_freed >= 0
                && (closest_fourth < 0 || cycle - three_freed < closest_fourth))
            closest_fourth = cycle - three_freed;
    end
    if (core_rst_n && dut.u_writer.descriptor_go && $countones(dut.u_writer.busy) == 3)
        three_freed = cycle;
end

final begin
    $display("contexts held when a packet took one: none %0d, one %0d, two %0d, three %0d, four %0d",
             context_takes[0], context_takes[1], context_takes[2], context_takes[3], context_takes[4]);
    if (closest_fourth >= 0)
        $display("closest to a fourth context, core cycles from freeing one of three held contexts to the next take: %0d",
                 closest_fourth);
end
`endif

initial begin
    #40ms;
    $display("%s: time-out at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $fatal(1, "traffic_restart_tb time-out");
end

endmodule
