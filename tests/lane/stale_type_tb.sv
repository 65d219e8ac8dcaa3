`timescale 1ns / 1ps

module stale_type_tb;

typedef byte unsigned bytes_t[$];

typedef struct {
    bytes_t      data;
    bit          good;
    bit          flow;
    logic [31:0] hash;
    int          stored_bytes;
    int          words;
    bit          placed;
    longint      position;
    int          written;
    bit          request_seen;
    logic [60:0] back_pointer;
    longint      end_cycle;
} packet_t;

typedef struct {
    bit          write;
    logic [7:0]  tag;
    logic [15:0] address;
    logic [31:0] data;
} access_t;

typedef struct {
    bytes_t data;
} item_t;

localparam real CORE_HALF = 0.4705;
localparam logic [2:0] LANE = 3'd3;

// core cycles after the last packet's end before the counts are read
localparam int SETTLE = 150;
localparam int STORE_LIMIT = 600;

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

longint cycle = 0;
int     checks = 0;
int     errors = 0;

always #CORE_HALF core_clk = !core_clk;
always #1.0 lane_fclk = !lane_fclk;

always @(posedge core_clk) begin
    cycle <= cycle + 1;
    ring_phase <= !ring_phase;
end

cap_lane dut (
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

// verdict of the case in progress
string case_name = "power-up";
int    case_errors = 0;
string case_first = "";
int    cases = 0;
int    failed = 0;
int    cases_by[string];
int    failed_by[string];

task automatic fail(input string message);
    errors++;
    case_errors++;
    if (case_errors == 1)
        case_first = message;
    if (case_errors <= 4)
        $display("%0t ERROR %s: %s", $time, case_name, message);
endtask

task automatic expect_value(input string name, input logic [255:0] got, input logic [255:0] want);
    checks++;
    if (got !== want)
        fail($sformatf("%s: got %0h, want %0h", name, got, want));
endtask

function automatic int be16(input bytes_t data, input int offset);
    return (int'(data[offset]) << 8) | int'(data[offset + 1]);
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

// EtherType behind zero to two tags, -1 when the packet ends before it
function automatic int ether_type_of(input bytes_t data, output int payload);
    int offset = 20;
    int value;
    payload = -1;
    for (int tags = 0; tags <= 2; tags++) begin
        if (data.size() < offset + 2)
            return -1;
        value = be16(data, offset);
        if (tags == 2 || (value != 'h8100 && value != 'h88A8)) begin
            payload = offset + 2;
            return value;
        end
        offset += 4;
    end
    return -1;
endfunction

// flow and hash from the packet's own bytes, by the parse rules of the Interface
function automatic void parse_flow(ref packet_t packet, input int ether_type, input int offset);
    bytes_t data = packet.data;
    int transport_offset = 0;
    int protocol = 0;
    logic [127:0] source = '0;
    logic [127:0] destination = '0;
    logic [295:0] tuple;
    bytes_t tuple_bytes;
    packet.flow = 1'b0;
    packet.hash = 32'd0;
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
    end
endfunction

// model of stored packets, flow requests and configuration accesses
packet_t book[int];
int      pending[$];
int      flow_numbers[$];
int      open_number = -1;
int      number = 0;
int      last_number = -1;
longint  position = 0;
int      stored_count = 0;
int      aborted_count = 0;
int      config_count = 0;
access_t config_due[$];
longint  last_end = 0;
longint  slowest = 0;
string   slowest_case = "";
int      header_filled = 0;
string   header_example = "";

task automatic expect_packet(input bytes_t data);
    packet_t packet;
    int payload;
    int ether_type = ether_type_of(data, payload);
    int wire_len = data.size() >= 8 ? be16(data, 6) : 0;
    access_t access;
    packet.data = data;
    packet.good = data.size() >= 8 && wire_len >= 60 && wire_len <= 9216 && data.size() / 2 == (8 + wire_len + 1) / 2;
    packet.stored_bytes = packet.good ? 8 + wire_len : data.size();
    packet.words = (packet.stored_bytes + 31) / 32;
    last_number = -1;
    if (ether_type != 'h88B5) begin
        parse_flow(packet, ether_type, payload);
        book[number] = packet;
        pending.push_back(number);
        if (packet.flow)
            flow_numbers.push_back(number);
        last_number = number;
        number++;
        return;
    end
    // a configuration packet is never stored; only a well-formed one is counted and carried out
    if (!packet.good || data.size() < payload + 8)
        return;
    config_count++;
    if (data[payload] != 8'h01 && data[payload] != 8'h02)
        return;
    access.write = data[payload] == 8'h01;
    access.tag = data[payload + 1];
    access.address = {data[payload + 2], data[payload + 3]};
    access.data = {data[payload + 4], data[payload + 5], data[payload + 6], data[payload + 7]};
    config_due.push_back(access);
endtask

// lane driver, earlier byte on bits 15:8 and the first half-word on the rising edge
task automatic send(input bytes_t data);
    expect_packet(data);
    for (int i = 0; i < data.size(); i += 4) begin
        @(negedge lane_fclk);
        #0.5;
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
    @(negedge lane_fclk);
    #0.5;
    lane_frame = 1'b0;
    lane_data = '0;
    last_end = cycle;
    if (last_number >= 0 && book.exists(last_number))
        book[last_number].end_cycle = cycle;
endtask

// ring writes against the model
always @(negedge core_clk)
    if (core_rst_n && ring_wr_valid)
        ring_write(ring_wr_addr, ring_wr_data);

task automatic check_data(input int n, input logic [255:0] word);
    int k = book[n].written;
    for (int j = 0; j < 32 && 32 * k + j < book[n].stored_bytes; j++)
        if (word[8*j +: 8] !== book[n].data[32 * k + j]) begin
            fail($sformatf("packet %0d byte %0d: got %02h, want %02h", n, 32 * k + j, word[8*j +: 8], book[n].data[32 * k + j]));
            break;
        end
    checks++;
    book[n].written = k + 1;
endtask

task automatic check_descriptor(input int n, input logic [255:0] word);
    packet_t packet = book[n];
    string name = $sformatf("packet %0d (%0d lane bytes)", n, packet.data.size());
    book.delete(n);
    if (open_number == n)
        open_number = -1;
    if (packet.written != packet.words)
        fail($sformatf("%s: descriptor after %0d data words, want %0d", name, packet.written, packet.words));
    if (packet.flow && !packet.request_seen)
        fail($sformatf("%s: descriptor written before its flow request", name));
    expect_value({name, " state"}, word[9:8], packet.good ? 2'd1 : 2'd2);
    expect_value({name, " flow"}, word[10], packet.flow);
    expect_value({name, " lane"}, word[13:11], LANE);
    expect_value({name, " own address"}, word[22:14], {9'(packet.position)});
    expect_value({name, " own lap"}, word[70:23], {48'(packet.position >> 9)});
    expect_value({name, " hash"}, word[102:71], packet.flow ? packet.hash : 32'd0);
    expect_value({name, " back-pointer"}, word[163:103], packet.flow ? packet.back_pointer : 61'd0);
    // header bytes that a runt did not carry are not defined, so they are only counted when non-zero
    for (int b = 0; b < 6 && b < packet.data.size(); b++)
        expect_value($sformatf("%s timestamp byte %0d", name, b), word[211 - 8*b -: 8], packet.data[b]);
    for (int b = 6; b < 8 && b < packet.data.size(); b++)
        expect_value($sformatf("%s wire_len byte %0d", name, b - 6), word[227 - 8*(b - 6) -: 8], packet.data[b]);
    if (packet.data.size() < 8 && (64'({word[211:164], word[227:212]}) << (8 * packet.data.size())) != 0) begin
        header_filled++;
        if (header_example == "")
            header_example = $sformatf("%s in case %s: timestamp %012h, wire_len %04h", name, case_name, word[211:164], word[227:212]);
    end
    expect_value({name, " stored_bytes"}, word[241:228], 14'(packet.stored_bytes));
    expect_value({name, " top bits"}, word[255:242], 14'd0);
    if (cycle - packet.end_cycle > slowest) begin
        slowest = cycle - packet.end_cycle;
        slowest_case = case_name;
    end
    stored_count++;
    if (!packet.good)
        aborted_count++;
endtask

function automatic bit first_word_of(input int n, input logic [255:0] word);
    for (int j = 0; j < 32 && j < book[n].stored_bytes; j++)
        if (word[8*j +: 8] !== book[n].data[j])
            return 1'b0;
    return 1'b1;
endfunction

task automatic ring_write(input logic [8:0] address, input logic [255:0] word);
    int n;
    foreach (book[m])
        if (book[m].placed && book[m].position[8:0] == address) begin
            check_descriptor(m, word);
            return;
        end
    if (open_number >= 0 && book.exists(open_number)) begin
        packet_t current = book[open_number];
        if (address == 9'(current.position + 1 + current.written)) begin
            if (current.written >= current.words)
                fail($sformatf("packet %0d: data word %0d beyond its length", open_number, current.written));
            else
                check_data(open_number, word);
            return;
        end
    end
    if (pending.size() == 0) begin
        fail($sformatf("ring write to address %0d that no stored packet explains", address));
        return;
    end
    // a first word that belongs to a later packet shows which packets were lost
    n = 0;
    foreach (pending[j])
        if (n == 0 && j > 0 && !first_word_of(pending[0], word) && first_word_of(pending[j], word))
            n = j;
    for (int j = 0; j < n; j++) begin
        fail($sformatf("packet %0d (%0d lane bytes) never stored, packet %0d came next", pending[0],
                       book[pending[0]].data.size(), pending[n - j]));
        foreach (flow_numbers[f])
            if (flow_numbers[f] == pending[0]) begin
                flow_numbers.delete(f);
                break;
            end
        void'(pending.pop_front());
    end
    n = pending[0];
    if (address != 9'(position + 1)) begin
        fail($sformatf("ring write to address %0d, the first word of packet %0d is due at %0d", address, n, 9'(position + 1)));
        return;
    end
    if (open_number >= 0 && book.exists(open_number))
        if (book[open_number].written != book[open_number].words)
            fail($sformatf("packet %0d: %0d data words before the next packet, want %0d", open_number,
                           book[open_number].written, book[open_number].words));
    void'(pending.pop_front());
    book[n].placed = 1'b1;
    book[n].position = position;
    position += 1 + book[n].words;
    open_number = n;
    check_data(n, word);
endtask

// flow table, three cycles from request to response; a stray request is answered too, so that its packet can end
typedef struct {
    longint      due;
    logic [60:0] back_pointer;
} response_t;

response_t   responses[$];
response_t   response_out;
logic [56:0] heads[logic [31:0]];
int          requests = 0;

always @(negedge core_clk)
    if (core_rst_n && flow_req_valid)
        flow_request();

task automatic flow_request();
    response_t response;
    int n;
    requests++;
    response.due = cycle + 3;
    response.back_pointer = heads.exists(flow_req_hash) ? {heads[flow_req_hash], 3'd5, 1'b1} : 61'd0;
    heads[flow_req_hash] = {flow_req_lap, flow_req_addr};
    responses.push_back(response);
    if (flow_numbers.size() == 0) begin
        fail($sformatf("flow request for %0d:%0d with hash %08h, no packet sent is due one", flow_req_lap, flow_req_addr, flow_req_hash));
        return;
    end
    n = flow_numbers.pop_front();
    if (!book.exists(n)) begin
        fail($sformatf("packet %0d: flow request after its descriptor", n));
        return;
    end
    if (!book[n].placed) begin
        fail($sformatf("packet %0d: flow request before its first word", n));
        return;
    end
    expect_value($sformatf("packet %0d request hash", n), flow_req_hash, book[n].hash);
    expect_value($sformatf("packet %0d request address", n), flow_req_addr, {9'(book[n].position)});
    expect_value($sformatf("packet %0d request lap", n), flow_req_lap, {48'(book[n].position >> 9)});
    book[n].request_seen = 1'b1;
    book[n].back_pointer = response.back_pointer;
endtask

always @(posedge core_clk) begin
    flow_rsp_valid <= 1'b0;
    if (!core_rst_n)
        responses = {};
    else if (responses.size() > 0 && responses[0].due == cycle + 1) begin
        response_out = responses.pop_front();
        flow_rsp_valid <= 1'b1;
        flow_rsp_bp_valid <= response_out.back_pointer[0];
        flow_rsp_bp_lane <= response_out.back_pointer[3:1];
        flow_rsp_bp_addr <= response_out.back_pointer[12:4];
        flow_rsp_bp_lap <= response_out.back_pointer[60:13];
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
    expect_value("configuration access write", cfg_req_write, access.write);
    expect_value("configuration access address", cfg_req_addr, access.address);
    if (access.write)
        expect_value("configuration write data", cfg_req_wdata, access.data);
    else
        expect_value("configuration read tag", cfg_req_tag, access.tag);
endtask

// register port, answered two cycles after the access
task automatic read_register(input logic [7:0] address, output logic [31:0] value, output bit answered);
    @(posedge core_clk);
    #0.1;
    reg_req_valid = 1'b1;
    reg_req_write = 1'b0;
    reg_req_addr = address;
    @(posedge core_clk);
    #0.1;
    reg_req_valid = 1'b0;
    @(posedge core_clk);
    #0.1;
    answered = reg_rsp_valid === 1'b1;
    value = reg_rsp_rdata;
endtask

task automatic wait_lane_up();
    logic [31:0] value;
    bit answered;
    for (int i = 0; i < 400; i++) begin
        read_register(8'h00, value, answered);
        if (answered && value === 32'h0000_0003)
            return;
    end
    fail($sformatf("lane not up, LANE_STATUS %08h", value));
endtask

// every packet stored and every access out
task automatic wait_stored();
    while (cycle < last_end + STORE_LIMIT && (book.size() > 0 || config_due.size() > 0 || cycle < last_end + SETTLE))
        @(posedge core_clk);
endtask

// then the registers and the pointer
// After a mismatch the model takes the design's counts and pointer, so that each case is judged on its own.
task automatic check_state();
    logic [7:0]  addresses[7] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h18, 8'h1C};
    string       names[7] = '{"LANE_STATUS", "PKT_STORED", "PKT_DISCARDED", "PKT_ABORTED", "CFG_PACKETS", "WPTR_ADDR", "WPTR_LAP"};
    logic [31:0] values[7];
    logic [31:0] wanted[7];
    logic [31:0] value;
    bit          answered;
    wait_stored();
    // a packet that was never stored is still expected in the counts and the pointer
    foreach (book[n]) begin
        fail($sformatf("packet %0d (%0d lane bytes, wire_len %0d) never stored, %0d data words seen", n,
                       book[n].data.size(), book[n].data.size() >= 8 ? be16(book[n].data, 6) : -1, book[n].written));
        stored_count++;
        if (!book[n].good)
            aborted_count++;
        if (!book[n].placed)
            position += 1 + book[n].words;
    end
    if (config_due.size() > 0)
        fail($sformatf("%0d configuration accesses never came", config_due.size()));
    if (flow_numbers.size() > 0)
        fail($sformatf("%0d flow requests never came", flow_numbers.size()));
    book.delete();
    pending = {};
    flow_numbers = {};
    open_number = -1;
    config_due = {};

    repeat (20) @(posedge core_clk);
    wanted = '{32'h0000_0003, 32'(stored_count), 32'd0, 32'(aborted_count), 32'(config_count),
               {23'd0, position[8:0]}, 32'(position >> 9)};
    foreach (addresses[r]) begin
        read_register(addresses[r], value, answered);
        values[r] = value;
        if (!answered)
            fail({names[r], ": no answer"});
        else
            expect_value(names[r], value, wanted[r]);
    end
    expect_value("ring_wptr", ring_wptr, 57'(position));
    stored_count = values[1];
    aborted_count = values[3];
    config_count = values[4];
    position = ring_wptr;
endtask

// frame builders
// The top 16 bits of the timestamp count packets, so that every first word names its packet.
longint     timestamp = 48'h0200_0000_0000;
logic [7:0] config_tag = 8'h40;

function automatic bytes_t ethernet(input int unsigned tpids[$], input int unsigned ether_type, input bytes_t payload);
    bytes_t frame = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h07, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h08};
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

function automatic bytes_t ipv4(input int flow_number, input int protocol, input int ihl, input int fragment);
    bytes_t packet = '{8'(8'h40 | ihl), 8'h00, 8'h00, 8'h50, 8'h12, 8'h34, 8'(fragment >> 8), 8'(fragment), 8'h40,
                       8'(protocol), 8'h00, 8'h00, 8'h0A, 8'h00, 8'h00, 8'h01, 8'h0A, 8'h00, 8'h01, 8'(flow_number)};
    for (int i = 0; i < 4 * (ihl - 5); i++)
        packet.push_back(8'h01);
    packet.push_back(8'h04);
    packet.push_back(8'(flow_number));
    packet.push_back(8'h00);
    packet.push_back(8'h35);
    for (int i = 0; i < 40; i++)
        packet.push_back(8'(i * 7 + 3));
    return packet;
endfunction

function automatic bytes_t ipv6(input int flow_number, input int next_header);
    bytes_t packet = '{8'h60, 8'h00, 8'h00, 8'h00, 8'h00, 8'h20, 8'(next_header), 8'h40};
    for (int i = 0; i < 16; i++)
        packet.push_back(i == 0 ? 8'h20 : i == 1 ? 8'h01 : i == 15 ? 8'h01 : 8'h00);
    for (int i = 0; i < 16; i++)
        packet.push_back(i == 0 ? 8'h20 : i == 1 ? 8'h01 : i == 15 ? 8'(flow_number) : 8'h00);
    packet.push_back(8'h00);
    packet.push_back(8'h50);
    packet.push_back(8'h0B);
    packet.push_back(8'(flow_number));
    for (int i = 0; i < 20; i++)
        packet.push_back(8'(i * 5 + 1));
    return packet;
endfunction

function automatic bytes_t config_body();
    return '{8'h01, config_tag, 8'h03, 8'h14, 8'h5A, 8'h1E, 8'h00, config_tag};
endfunction

// frames by kind, longer than any packet cut from them
function automatic bytes_t frame_of(input string kind, input int flow_number);
    bytes_t frame;
    bytes_t filler;
    for (int i = 0; i < 88; i++)
        filler.push_back(8'(8'hC0 + i));
    case (kind)
        "none":         return filler;
        "zeros":        begin
                            for (int i = 0; i < 88; i++)
                                frame.push_back(8'h00);
                            return frame;
                        end
        "ipv4":         return ethernet('{}, 'h0800, ipv4(flow_number, 17, 5, 0));
        "ipv4_options": return ethernet('{}, 'h0800, ipv4(flow_number, 6, 8, 0));
        "ipv4_vlan":    return ethernet('{'h8100}, 'h0800, ipv4(flow_number, 17, 5, 0));
        "ipv4_qinq":    return ethernet('{'h88A8, 'h8100}, 'h0800, ipv4(flow_number, 6, 5, 0));
        "fragment":     return ethernet('{}, 'h0800, ipv4(flow_number, 17, 5, 'h0100));
        "ipv6":         return ethernet('{}, 'h86DD, ipv6(flow_number, 6));
        "tpid_8100":    return ethernet('{'h8100, 'h8100}, 'h8100, filler);
        "tpid_88a8":    return ethernet('{'h88A8, 'h88A8}, 'h88A8, filler);
        "config":       return ethernet('{}, 'h88B5, config_body());
        "config_8100":  return ethernet('{'h8100}, 'h88B5, config_body());
        "config_88a8":  return ethernet('{'h88A8}, 'h88B5, config_body());
        "config_qinq":  return ethernet('{'h88A8, 'h8100}, 'h88B5, config_body());
        default:        return filler;
    endcase
endfunction

// lane header and frame padded to wire_len, cut to keep lane bytes when keep is not zero
function automatic bytes_t lane_packet(input bytes_t frame, input int wire_len, input int keep);
    bytes_t data;
    for (int i = 5; i >= 0; i--)
        data.push_back(8'(timestamp >> (8 * i)));
    data.push_back(8'(wire_len >> 8));
    data.push_back(8'(wire_len));
    for (int i = 0; i < wire_len; i++)
        data.push_back(i < frame.size() ? frame[i] : 8'(i ^ 8'h5C));
    if (data.size() % 2)
        data.push_back(8'h00);
    while (keep > 0 && data.size() > keep)
        void'(data.pop_back());
    return data;
endfunction

// leading packet of 96 lane bytes whose three words all hold the first word of the chosen kind, so that
// whatever the gearbox keeps of it is that header
function automatic bytes_t leading_packet(input string leftover);
    bytes_t first;
    bytes_t data;
    timestamp += 48'h0001_0000_0100;
    first = lane_packet(frame_of(leftover, 3), 88, 32);
    config_tag++;
    for (int k = 0; k < 3; k++)
        foreach (first[i])
            data.push_back(first[i]);
    return data;
endfunction

// packet of the chosen kind cut to length lane bytes; wire_len 88 is the frame it was cut from
function automatic bytes_t short_packet(input string kind, input int length);
    timestamp += 48'h0001_0000_0010;
    config_tag++;
    return lane_packet(frame_of(kind, length % 4), 88, length);
endfunction

// well-formed packets of every kind, odd and even frame lengths
function automatic void full_packets(ref item_t items[$], input string kinds[$]);
    item_t item;
    foreach (kinds[k]) begin
        timestamp += 48'h0001_0000_0010;
        config_tag++;
        item.data = lane_packet(frame_of(kinds[k], k % 3), 60 + 3 * k, 0);
        items.push_back(item);
    end
endfunction

// runts one after another, with the lengths and kinds of the train
function automatic void train_packets(ref item_t items[$], input string train, input string kinds[$]);
    item_t item;
    logic [31:0] state = 32'h1234_5679;
    for (int i = 0; i < 32; i++) begin
        string kind;
        int length;
        case (train)
            "descending config":      begin kind = "config"; length = 64 - 2 * i; end
            "descending config_8100": begin kind = "config_8100"; length = 64 - 2 * i; end
            "descending config_qinq": begin kind = "config_qinq"; length = 64 - 2 * i; end
            "ascending ipv4":         begin kind = "ipv4"; length = 2 + 2 * i; end
            "alternating":            begin
                                          kind = i % 2 ? "ipv4_vlan" : "config";
                                          length = i % 2 ? 20 - 2 * (i / 2 % 10) : 22 + 2 * (i / 2 % 5);
                                      end
            default:                  begin
                                          state ^= state << 13;
                                          state ^= state >> 17;
                                          state ^= state << 5;
                                          kind = kinds[state % kinds.size()];
                                          length = 2 + 2 * ((state >> 8) % 32);
                                      end
        endcase
        item.data = short_packet(kind, length);
        items.push_back(item);
    end
endfunction

task automatic lane_reset();
    @(negedge lane_fclk);
    #0.5;
    lane_rst_n = 1'b0;
    repeat (8) @(posedge lane_fclk);
    #0.5;
    lane_rst_n = 1'b1;
    wait_lane_up();
    repeat (10) @(posedge lane_fclk);
endtask

// the model restarts with the registers, the write pointer and the flow table
task automatic core_reset();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    flow_ready = 1'b0;
    repeat (8) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    foreach (book[n])
        fail($sformatf("packet %0d (%0d lane bytes) never stored before the core reset", n, book[n].data.size()));
    if (config_due.size() > 0)
        fail($sformatf("%0d configuration accesses never came before the core reset", config_due.size()));
    book.delete();
    pending = {};
    flow_numbers = {};
    open_number = -1;
    config_due = {};
    position = 0;
    stored_count = 0;
    aborted_count = 0;
    config_count = 0;
    heads.delete();
    repeat (300) @(posedge core_clk);
    flow_ready = 1'b1;
    wait_lane_up();
    repeat (10) @(posedge lane_fclk);
endtask

task automatic run_case(input string separation, input string leftover, input string label, input item_t items[$]);
    string key = {leftover, ", ", separation};
    cases++;
    case_name = {label, ", leftover ", key};
    case_errors = 0;
    case_first = "";
    if (!cases_by.exists(key)) begin
        cases_by[key] = 0;
        failed_by[key] = 0;
    end
    cases_by[key]++;

    send(leading_packet(leftover));
    if (separation != "nothing") begin
        wait_stored();
        if (separation == "lane reset")
            lane_reset();
        else
            core_reset();
    end
    foreach (items[i])
        send(items[i].data);
    check_state();

    if (case_errors != 0) begin
        $display("case %s: FAIL: %s", case_name, case_first);
        failed++;
        failed_by[key]++;
    end
endtask

initial begin
    static string separations[3] = '{"nothing", "lane reset", "core reset"};
    static string leftovers[10] = '{"none", "zeros", "ipv4", "ipv6", "tpid_8100", "tpid_88a8",
                                    "config", "config_8100", "config_88a8", "config_qinq"};
    static string kinds[$] = '{"ipv4", "ipv4_options", "ipv4_vlan", "ipv4_qinq", "fragment", "ipv6",
                               "config", "config_8100", "config_qinq"};
    static string trains[$] = '{"descending config", "descending config_8100", "descending config_qinq",
                                "ascending ipv4", "alternating", "mixed"};
    item_t items[$];

    // power-up
    repeat (6) @(posedge core_clk);
    repeat (10) @(posedge lane_fclk);
    @(negedge lane_fclk);
    #0.5;
    lane_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);
    flow_ready = 1'b1;
    wait_lane_up();
    repeat (10) @(posedge lane_fclk);
    check_state();
    if (case_errors != 0) begin
        $display("case %s: FAIL: %s", case_name, case_first);
        failed++;
    end

    // Lane bytes arrive in half-words, so every packet length is even.
    foreach (separations[s])
        foreach (leftovers[k]) begin
            for (int plan = 0; plan < kinds.size() * 32 + trains.size() + 1; plan++) begin
                string label;
                items = {};
                if (plan < kinds.size() * 32) begin
                    automatic string kind = kinds[plan / 32];
                    automatic int length = 2 + 2 * (plan % 32);
                    automatic item_t item;
                    item.data = short_packet(kind, length);
                    items.push_back(item);
                    label = $sformatf("%0d-byte %s", length, kind);
                end else if (plan < kinds.size() * 32 + trains.size()) begin
                    label = {"train ", trains[plan - kinds.size() * 32]};
                    train_packets(items, trains[plan - kinds.size() * 32], kinds);
                end else begin
                    label = "full-length packets";
                    full_packets(items, kinds);
                end
                run_case(separations[s], leftovers[k], label, items);
            end
        end

    foreach (leftovers[k]) begin
        automatic string counts = "";
        automatic int total = 0;
        foreach (separations[s]) begin
            automatic string key = {leftovers[k], ", ", separations[s]};
            counts = {counts, $sformatf(", %s %0d of %0d", separations[s], failed_by[key], cases_by[key])};
            total += failed_by[key];
        end
        $display("leftover %-12s %4d failed%s", leftovers[k], total, counts);
    end
    $display("flow requests %0d, slowest descriptor %0d core cycles after its packet's end, in case %s", requests, slowest, slowest_case);
    if (header_filled > 0)
        $display("runt descriptors with non-zero header bytes beyond the runt: %0d, first %s", header_filled, header_example);

    if (cases == 0 || checks == 0) begin
        $display("FAIL: stale, no case ran");
        $fatal(1, "stale_type_tb failed");
    end else if (failed == 0 && errors == 0) begin
        $display("PASS: stale, %0d cases, %0d checks", cases, checks);
        $finish;
    end else begin
        $display("FAIL: stale, %0d of %0d cases failed, %0d errors, %0d checks", failed, cases, errors, checks);
        $fatal(1, "stale_type_tb failed");
    end
end

initial begin
    #100ms;
    $display("FAIL: stale, time-out in case %s", case_name);
    $fatal(1, "stale_type_tb time-out");
end

endmodule
