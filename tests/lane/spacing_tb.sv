`timescale 1ns / 1ps

module spacing_tb;

typedef byte unsigned bytes_t[$];

typedef struct {
    bytes_t      data;
    int          kind;
    bit          good;
    bit          flow;
    logic [31:0] hash;
    int          stored_bytes;
    int          words;
    bit          placed;
    longint      position;
    int          written;
    bit          requested;
    bit          answered;
    logic [60:0] back_pointer;
    bit          closing;
    longint      start_cycle;
    bit          timed;
} packet_t;

typedef struct {
    bytes_t data;
    int     kind;
    int     number;
} item_t;

typedef struct {
    int          number;
    int          latency;
    longint      due;
    logic [60:0] back_pointer;
} response_t;

typedef struct {
    int          number;
    logic [60:0] back_pointer;
} answer_t;

typedef struct {
    bit          frame;
    logic [15:0] data;
    int          number;
} slot_t;

typedef struct {
    item_t item;
    int    gap;
} piece_t;

typedef struct {
    longint start;
    longint finish;
    longint settle;
} span_t;

typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [7:0]  tag;
} access_t;

localparam real CORE_HALF = 0.4705;
localparam logic [2:0] LANE = 3'd6;
localparam int HOLD_LIMIT = 5200;
localparam int STORE_LIMIT = 800;
localparam int SETTLE = 60;
localparam int REQUEST_DELAY = 66;
localparam int REQUEST_SPACING = 27;
localparam int FREE_AFTER = 64;

// error classes
localparam int LOST = 0;
localparam int UNWRITTEN = 1;
localparam int CREDITED = 2;
localparam int OVERLAP = 3;
localparam int HELD = 4;
localparam int OTHER = 5;
localparam int LATE = 6;
localparam int CLOSE = 7;
localparam int CLASSES = 8;

// case families
localparam int TRAIN = 0;
localparam int TRIPLE = 1;
localparam int RANDOM = 2;
localparam int VARIED = 3;
localparam int CONFIG = 4;
localparam int GLITCH = 5;
localparam int FOUR = 6;
localparam int FAMILIES = 7;

// gaps ahead of a packet in a glitch stream
localparam int GAP_WHOLE = 0;
localparam int GAP_FALLING = 1;
localparam int GAP_RISING = 2;
localparam int LEAD_FALLING = 3;
localparam int PULSE_HALF = 4;
localparam int PULSE_WHOLE = 5;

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
bit     lane_clock_on = 1'b1;

always #CORE_HALF core_clk = !core_clk;
always #1.0 lane_fclk = lane_clock_on && !lane_fclk;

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

// verdicts
string class_names[CLASSES] = '{"lost", "no descriptor", "credited", "overlap", "held", "other", "late request",
                                "close requests"};
string family_names[FAMILIES] = '{"train", "triple", "random", "varied", "configuration", "glitch", "four contexts"};
string case_name = "power-up";
int    case_family = TRAIN;
int    case_most = 0;
bit    bounded = 1'b0;
bit    bound_failed = 1'b0;
int    case_latency = 0;
int    case_errors = 0;
string case_first = "";
int    cases = 0;
int    failed = 0;
int    errors = 0;
int    checks = 0;
int    discard_notes = 0;
int    cases_at[64];
int    failed_at[64];
int    family_cases_at[64][FAMILIES];
int    family_failed_at[64][FAMILIES];
int    class_at[64][CLASSES];

task automatic fail(input int kind, input string message);
    errors++;
    case_errors++;
    class_at[case_latency][kind]++;
    if (case_errors == 1)
        case_first = message;
    if (case_errors <= 8)
        $display("%0t ERROR %s: %s", $time, case_name, message);
endtask

task automatic expect_value(input string name, input logic [255:0] got, input logic [255:0] want);
    checks++;
    if (got !== want)
        fail(OTHER, $sformatf("%s: got %0h, want %0h", name, got, want));
endtask

function automatic int be16(input bytes_t data, input int offset);
    return (int'(data[offset]) << 8) | int'(data[offset + 1]);
endfunction

function automatic logic [31:0] crc32c(input bytes_t data);
    logic [31:0] value = 32'hFFFFFFFF;
    foreach (data[b]) begin
        value ^= 32'(data[b]);
        for (int j = 0; j < 8; j++)
            value = value[0] ? (value >> 1) ^ 32'h82F63B78 : value >> 1;
    end
    return ~value;
endfunction

function automatic string kind_name(input int kind);
    case (kind)
        0: return "IPv4";
        1: return "IPv4 behind 0x8100";
        2: return "IPv6";
        3: return "IPv4 behind two tags";
        5: return "configuration";
        default: return "ARP";
    endcase
endfunction

function automatic string link_text(input logic [60:0] link);
    if (!link[0])
        return "null";
    return $sformatf("lane %0d lap %0d address %0d", link[3:1], link[60:13], link[12:4]);
endfunction

// expected outcome by the rules of the Interface, from the packet's own bytes
function automatic packet_t expect_item(input item_t item);
    packet_t packet;
    bytes_t data = item.data;
    int size = data.size();
    int wire_len = size >= 8 ? be16(data, 6) : 0;
    int offset = 20;
    int ether_type = -1;
    int payload = 0;
    int transport = 0;
    int protocol = 0;
    logic [127:0] source = '0;
    logic [127:0] destination = '0;
    logic [295:0] tuple;
    bytes_t tuple_bytes;

    packet.data = data;
    packet.kind = item.kind;
    packet.good = size >= 8 && wire_len >= 60 && wire_len <= 9216 && size / 2 == (8 + wire_len + 1) / 2;
    packet.stored_bytes = packet.good ? 8 + wire_len : (size > 9224 ? 9224 : size);
    packet.words = (packet.stored_bytes + 31) / 32;

    for (int tags = 0; tags <= 2 && ether_type < 0 && size >= offset + 2; tags++) begin
        int value = be16(data, offset);
        if (tags < 2 && (value == 'h8100 || value == 'h88A8))
            offset += 4;
        else begin
            ether_type = value;
            payload = offset + 2;
        end
    end

    packet.flow = 1'b0;
    packet.hash = 32'd0;
    if (ether_type == 'h0800 && size >= payload + 20) begin
        int ihl = data[payload] & 15;
        protocol = data[payload + 9];
        source = {80'd0, 16'hFFFF, data[payload + 12], data[payload + 13], data[payload + 14], data[payload + 15]};
        destination = {80'd0, 16'hFFFF, data[payload + 16], data[payload + 17], data[payload + 18], data[payload + 19]};
        transport = payload + 4 * ihl;
        if (ihl >= 5 && (be16(data, payload + 6) & 'h1FFF) == 0 && (protocol == 6 || protocol == 17)
                && size >= transport + 4)
            packet.flow = 1'b1;
    end
    if (ether_type == 'h86DD && size >= payload + 40) begin
        protocol = data[payload + 6];
        for (int i = 0; i < 16; i++) begin
            source[8*(15-i) +: 8] = data[payload + 8 + i];
            destination[8*(15-i) +: 8] = data[payload + 24 + i];
        end
        transport = payload + 40;
        if ((protocol == 6 || protocol == 17) && size >= transport + 4)
            packet.flow = 1'b1;
    end
    if (packet.flow) begin
        tuple = {source, destination, data[transport], data[transport + 1], data[transport + 2],
                 data[transport + 3], 8'(protocol)};
        for (int b = 36; b >= 0; b--)
            tuple_bytes.push_back(tuple[8*b +: 8]);
        packet.hash = crc32c(tuple_bytes);
    end
    return packet;
endfunction

// packet builder
// Lane bytes 0 and 1 carry the packet number with bit 7 of byte 0 set, so every first data word names its packet
// and none looks like a descriptor.
int     number = 0;
int     flow_next = 0;
longint stamp = 0;

function automatic bytes_t frame_of(input int kind, input int flow_id);
    bytes_t frame = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h0A, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h0B};
    bytes_t ipv4 = '{8'h45, 8'h00, 8'h00, 8'h50, 8'h12, 8'h34, 8'h00, 8'h00, 8'h40, 8'h11, 8'h00, 8'h00,
                     8'h0A, 8'h01, 8'h00, 8'h01, 8'h0A, 8'h02, 8'h00, 8'(flow_id), 8'h10, 8'(flow_id), 8'h00, 8'h35};
    bytes_t ipv6 = '{8'h60, 8'h00, 8'h00, 8'h00, 8'h00, 8'h20, 8'h06, 8'h40};
    if (flow_id % 2)
        ipv4[9] = 8'h06;
    else
        ipv6[6] = 8'h11;
    for (int i = 0; i < 32; i++)
        ipv6.push_back(i % 16 == 0 ? 8'h20 : i % 16 == 1 ? 8'h01 : i == 15 ? 8'h01 : i == 31 ? 8'(flow_id) : 8'h00);
    ipv6.push_back(8'h20);
    ipv6.push_back(8'(flow_id));
    ipv6.push_back(8'h01);
    ipv6.push_back(8'hBB);
    case (kind)
        0: frame = {frame, 8'h08, 8'h00, ipv4};
        1: frame = {frame, 8'h81, 8'h00, 8'h00, 8'h05, 8'h08, 8'h00, ipv4};
        2: frame = {frame, 8'h86, 8'hDD, ipv6};
        3: frame = {frame, 8'h88, 8'hA8, 8'h00, 8'h05, 8'h81, 8'h00, 8'h00, 8'h06, 8'h08, 8'h00, ipv4};
        default: frame = {frame, 8'h08, 8'h06};
    endcase
    for (int i = 0; frame.size() < 100; i++)
        frame.push_back(8'(i * 13 + 7));
    return frame;
endfunction

// an odd length is carried with a pad byte in the last half-word
function automatic item_t build(input int kind, input int length, input bit well_formed);
    item_t item;
    bytes_t frame;
    int flow_id = flow_next;
    int size = 2 * ((length + 1) / 2);
    int wire_len;
    flow_next = (flow_next + 1) % 6;
    if (well_formed)
        wire_len = length - 8;
    else if (length >= 68)
        wire_len = flow_id % 2 ? 1500 : length - 2;
    else
        wire_len = flow_id % 2 ? 60 : (length > 8 ? length - 8 : 0);
    item.kind = kind;
    item.number = number++;
    item.data = '{8'h80 | 8'((item.number >> 8) & 'h7F), 8'(item.number), 8'(stamp >> 24), 8'(stamp >> 16),
                  8'(stamp >> 8), 8'(stamp), 8'(wire_len >> 8), 8'(wire_len)};
    stamp++;
    frame = frame_of(kind, flow_id);
    for (int i = 0; item.data.size() < size; i++)
        item.data.push_back(frame[i]);
    while (item.data.size() > size)
        void'(item.data.pop_back());
    return item;
endfunction

// model state since the last core reset
packet_t book[int];
int      pending[$];
int      open_number = -1;
longint  next_free = 0;
int      stored_count = 0;
int      aborted_count = 0;
int      discard_count = 0;
longint  last_end = 0;
string   unstored[$];
int      unstored_class[$];
access_t accesses[$];
int      config_count = 0;

// packets from their first half-word at the pins until their context bound
span_t   spans[int];

// a packet's start is the rising edge that samples its first half-word
task automatic start_packet(input int n);
    if (n < 0 || !book.exists(n))
        return;
    book[n].start_cycle = cycle;
    book[n].timed = 1'b1;
    if (bounded)
        spans[n] = '{start: cycle, finish: -1, settle: -1};
endtask

// a packet with a flow is settled by its response, a longer one without at its request point, a runt at its end
task automatic finish_packet(input int n);
    if (!spans.exists(n) || !book.exists(n))
        return;
    spans[n].finish = cycle;
    if (!book[n].flow)
        spans[n].settle = book[n].data.size() >= 46 ? spans[n].start + REQUEST_DELAY : cycle;
endtask

// pins: first half-word for a rising edge, then one whole lane cycle with lane_frame low
task automatic drive(input bytes_t data, input int n);
    for (int i = 0; i < data.size(); i += 4) begin
        @(negedge lane_fclk);
        #0.5;
        lane_data = {data[i], data[i + 1]};
        lane_frame = 1'b1;
        @(posedge lane_fclk);
        #0.5;
        if (i == 0)
            start_packet(n);
        if (i + 2 < data.size())
            lane_data = {data[i + 2], data[i + 3]};
        else begin
            lane_data = '0;
            lane_frame = 1'b0;
        end
    end
    finish_packet(n);
    @(negedge lane_fclk);
    #0.5;
    lane_frame = 1'b0;
    lane_data = '0;
endtask

task automatic send(input item_t item);
    book[item.number] = expect_item(item);
    pending.push_back(item.number);
    drive(item.data, item.number);
    last_end = cycle;
endtask

// ring writes
always @(negedge core_clk)
    if (core_rst_n && ring_wr_valid)
        ring_write(ring_wr_addr, ring_wr_data);

function automatic string packet_text(input int n);
    return $sformatf("packet %0d (%0d lane bytes, %s)", n, book[n].data.size(), kind_name(book[n].kind));
endfunction

function automatic int data_limit(input int n);
    return book[n].closing ? book[n].data.size() : book[n].stored_bytes;
endfunction

function automatic bit data_matches(input int n, input logic [255:0] word);
    int k = book[n].written;
    for (int j = 0; j < 32 && 32 * k + j < data_limit(n); j++)
        if (word[8*j +: 8] !== book[n].data[32 * k + j])
            return 1'b0;
    return 1'b1;
endfunction

task automatic check_data(input int n, input logic [255:0] word);
    int k = book[n].written;
    checks++;
    for (int j = 0; j < 32 && 32 * k + j < data_limit(n); j++)
        if (word[8*j +: 8] !== book[n].data[32 * k + j]) begin
            fail(OTHER, $sformatf("%s byte %0d: got %02h, want %02h", packet_text(n), 32 * k + j, word[8*j +: 8],
                                  book[n].data[32 * k + j]));
            break;
        end
    book[n].written = k + 1;
endtask

task automatic ring_write(input logic [8:0] address, input logic [255:0] word);
    int n;
    int found = -1;
    int id = {word[6:0], word[15:8]};

    foreach (book[m])
        if (book[m].placed && book[m].position[8:0] == address) begin
            check_descriptor(m, word);
            return;
        end

    if (open_number >= 0 && address == 9'(next_free)) begin
        if (book.exists(open_number)) begin
            if (book[open_number].written < book[open_number].words
                    && (!book[open_number].closing || data_matches(open_number, word))) begin
                check_data(open_number, word);
                next_free++;
                return;
            end
        end
    end

    // a packet that the core side never began, closed by a lane reset
    if (address == 9'(next_free) && word[7:0] == 8'h02 && word[241:228] == 14'd0) begin
        if (pending.size() == 0) begin
            fail(OTHER, $sformatf("descriptor without data at address %0d, no packet waits", address));
            return;
        end
        n = pending.pop_front();
        book[n].placed = 1'b1;
        book[n].position = next_free;
        next_free++;
        check_descriptor(n, word);
        return;
    end

    if (address != 9'(next_free + 1)) begin
        fail(OTHER, $sformatf("ring write to address %0d that no packet explains, the next first word is due at %0d",
                              address, 9'(next_free + 1)));
        return;
    end
    foreach (pending[j])
        if (found < 0 && (pending[j] & 'h7FFF) == id)
            found = j;
    if (found < 0) begin
        fail(OTHER, $sformatf("first data word at address %0d names packet %0d, which no waiting packet is", address, id));
        return;
    end
    for (int j = 0; j < found; j++) begin
        n = pending.pop_front();
        unstored.push_back($sformatf("%s never stored, packet %0d came next", packet_text(n), pending[found - 1 - j]));
        unstored_class.push_back(LOST);
        book.delete(n);
    end
    n = pending.pop_front();
    if (open_number >= 0) begin
        if (book.exists(open_number)) begin
            if (!book[open_number].closing && book[open_number].written != book[open_number].words)
                fail(OTHER, $sformatf("%s: %0d data words before the next packet, want %0d", packet_text(open_number),
                                      book[open_number].written, book[open_number].words));
        end
    end
    book[n].placed = 1'b1;
    book[n].position = next_free;
    next_free++;
    open_number = n;
    check_data(n, word);
    next_free++;
endtask

// packets closed by a lane reset, by outcome
int closed_whole = 0;
int closed_cut = 0;
int closed_alone = 0;
int closed_flow = 0;

// responses to the lane's requests, newest last, for naming a back-pointer credited to the wrong packet
answer_t answers[$];

task automatic check_descriptor(input int n, input logic [255:0] word);
    packet_t packet = book[n];
    string   name = packet_text(n);
    int      stored = int'(word[241:228]);
    bit      alone = 1'b0;
    bit      aborted;
    int      other = -1;

    book.delete(n);
    if (open_number == n)
        open_number = -1;

    if (!packet.closing) begin
        if (packet.written != packet.words)
            fail(OTHER, $sformatf("%s: descriptor after %0d data words, want %0d", name, packet.written, packet.words));
        aborted = !packet.good;
        expect_value({name, " stored_bytes"}, word[241:228], 14'(packet.stored_bytes));
    // a lane reset stores the packet whole, cut where the core side stopped taking words, or as a descriptor alone
    end else if (stored == packet.stored_bytes && packet.written == packet.words) begin
        aborted = !packet.good;
        closed_whole++;
    end else if (stored == 0 && packet.written == 0) begin
        alone = 1'b1;
        aborted = 1'b1;
        closed_alone++;
    end else if (stored > 0 && stored < packet.data.size() && (stored + 31) / 32 == packet.written) begin
        aborted = 1'b1;
        closed_cut++;
    end else begin
        fail(OTHER, $sformatf("%s: closed by the lane reset with stored_bytes %0d after %0d data words", name, stored,
                              packet.written));
        aborted = 1'b1;
    end
    expect_value({name, " state"}, word[9:8], aborted ? 2'd2 : 2'd1);
    expect_value({name, " lane"}, word[13:11], LANE);
    expect_value({name, " own address"}, word[22:14], {9'(packet.position)});
    expect_value({name, " own lap"}, word[70:23], {48'(packet.position >> 9)});

    if (packet.requested) begin
        if (packet.closing)
            closed_flow++;
        expect_value({name, " flow"}, word[10], 1'b1);
        expect_value({name, " hash"}, word[102:71], packet.hash);
        checks++;
        if (word[163:103] !== packet.back_pointer) begin
            foreach (answers[i])
                if (answers[i].number != n && answers[i].back_pointer[0] && answers[i].back_pointer == word[163:103])
                    other = answers[i].number;
            if (other >= 0)
                fail(CREDITED, $sformatf("%s: back-pointer %s is the response to packet %0d's request, its own was %s",
                                         name, link_text(word[163:103]), other, link_text(packet.back_pointer)));
            else
                fail(OTHER, $sformatf("%s: back-pointer %s, its request received %s", name, link_text(word[163:103]),
                                      link_text(packet.back_pointer)));
        end else if (!packet.answered)
            fail(OTHER, $sformatf("%s: descriptor written before the response to its request", name));
    end else begin
        if (packet.flow && !packet.closing)
            fail(OTHER, $sformatf("%s: descriptor written before its flow request", name));
        else begin
            expect_value({name, " flow"}, word[10], 1'b0);
            expect_value({name, " hash"}, word[102:71], 32'd0);
            expect_value({name, " back-pointer"}, word[163:103], 61'd0);
        end
    end

    // header bytes that a runt did not carry are not defined
    for (int b = 0; b < 6 && (alone || b < packet.data.size()); b++)
        expect_value($sformatf("%s timestamp byte %0d", name, b), word[211 - 8*b -: 8], alone ? 8'd0 : packet.data[b]);
    for (int b = 6; b < 8 && (alone || b < packet.data.size()); b++)
        expect_value($sformatf("%s wire_len byte %0d", name, b - 6), word[227 - 8*(b - 6) -: 8],
                     alone ? 8'd0 : packet.data[b]);
    expect_value({name, " type"}, word[7:0], 8'h02);
    expect_value({name, " top bits"}, word[255:242], 14'd0);
    stored_count++;
    if (aborted)
        aborted_count++;
endtask

// flow table model: the head of the flow's bucket, then this packet as the new head
// A flow's first head comes from another lane, except for one bank in eight, so that almost every back-pointer
// names a different position and a response credited to the wrong packet shows.
logic [60:0] heads[logic [31:0]];
response_t   responses[$];
response_t   response_out;
int          latency = 5;
int          worst = 0;
bit          varied = 1'b0;
int          requests = 0;
longint      last_request = -1;
longint      last_load = -1;
int          last_requested = -1;
longint      closest = 1000;
int          overlapping = 0;
int          timed_requests = 0;
int          untimed_requests = 0;
longint      delay_low = 1000;
longint      delay_high = 0;
logic [31:0] state = 32'h2545_F491;

function automatic int random(input int range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % range);
endfunction

function automatic logic [60:0] head_of(input logic [31:0] hash);
    logic [2:0] lane = hash[5:3] == LANE ? 3'd1 : hash[5:3];
    if (!heads.exists(hash))
        heads[hash] = hash[2:0] == 3'd0 ? 61'd0 : {48'(hash[31:12]) + 48'd7, hash[8:0], lane, 1'b1};
    return heads[hash];
endfunction

always @(negedge core_clk)
    if (core_rst_n && flow_req_valid)
        flow_request();

task automatic flow_request();
    response_t response;
    answer_t   answer;
    longint    request_edge = cycle;
    int        n = -1;

    requests++;
    if (last_request >= 0 && request_edge - last_request < closest)
        closest = request_edge - last_request;
    if (last_request >= 0 && request_edge - last_request < REQUEST_SPACING)
        fail(CLOSE, $sformatf("flow request at %0d/%0d %0d core cycles after the previous one, want at least %0d",
                              flow_req_lap, flow_req_addr, request_edge - last_request, REQUEST_SPACING));
    response.latency = varied ? 5 + random(worst - 4) : latency;
    // the lane's response register loads before the edge that loads its next request
    if (responses.size() > 0 || last_load >= request_edge) begin
        response_t outstanding = responses.size() > 0 ? responses[$] : response_out;
        overlapping++;
        if (outstanding.latency <= worst)
            fail(OVERLAP, $sformatf("flow request at %0d/%0d leaves while the response to packet %0d's request is outstanding, requests %0d core cycles apart, response after %0d edges",
                                    flow_req_lap, flow_req_addr, outstanding.number, request_edge - last_request,
                                    outstanding.latency));
    end
    last_request = request_edge;

    foreach (book[m])
        if (book[m].placed && book[m].position == {flow_req_lap, flow_req_addr})
            n = m;
    response.number = n;
    response.due = request_edge + response.latency - 1;
    if (responses.size() > 0 && responses[$].due >= response.due)
        response.due = responses[$].due + 1;
    response.back_pointer = head_of(flow_req_hash);
    heads[flow_req_hash] = {flow_req_lap, flow_req_addr, LANE, 1'b1};
    responses.push_back(response);

    if (n < 0) begin
        fail(OTHER, $sformatf("flow request at %0d/%0d with hash %08h, no packet waits there", flow_req_lap,
                              flow_req_addr, flow_req_hash));
        return;
    end
    // a lane clock stop holds the request back, so such packets are not timed
    if (book[n].timed) begin
        longint delay = request_edge - book[n].start_cycle;
        timed_requests++;
        if (delay < delay_low)
            delay_low = delay;
        if (delay > delay_high)
            delay_high = delay;
        if (delay > REQUEST_DELAY)
            fail(LATE, $sformatf("%s: flow request %0d core cycles after its first half-word, want at most %0d",
                                 packet_text(n), delay, REQUEST_DELAY));
    end else
        untimed_requests++;
    if (!book[n].flow)
        fail(OTHER, $sformatf("%s: flow request from a packet without a flow", packet_text(n)));
    else if (book[n].requested)
        fail(OTHER, $sformatf("%s: a second flow request", packet_text(n)));
    else if (n < last_requested)
        fail(OTHER, $sformatf("%s: flow request after that of packet %0d", packet_text(n), last_requested));
    expect_value($sformatf("%s request hash", packet_text(n)), flow_req_hash, book[n].hash);
    last_requested = n;
    book[n].requested = 1'b1;
    book[n].back_pointer = response.back_pointer;
    answer.number = n;
    answer.back_pointer = response.back_pointer;
    answers.push_back(answer);
    if (answers.size() > 32)
        void'(answers.pop_front());
endtask

always @(posedge core_clk) begin
    flow_rsp_valid <= 1'b0;
    if (!core_rst_n) begin
        responses = {};
        last_load = -1;
        last_request = -1;
    end else if (responses.size() > 0 && responses[0].due <= cycle + 1) begin
        response_out = responses.pop_front();
        flow_rsp_valid <= 1'b1;
        flow_rsp_bp_valid <= response_out.back_pointer[0];
        flow_rsp_bp_lane <= response_out.back_pointer[3:1];
        flow_rsp_bp_addr <= response_out.back_pointer[12:4];
        flow_rsp_bp_lap <= response_out.back_pointer[60:13];
        last_load = cycle + 2;
        if (book.exists(response_out.number))
            book[response_out.number].answered = 1'b1;
        if (spans.exists(response_out.number))
            spans[response_out.number].settle = cycle;
    end
end

// writer contexts, however many the design has
int held[32];
int most_held = 0;
int family_most[FAMILIES];
int contexts = $bits(dut.u_writer.busy);
int previous_count = 0;
longint release_cycle = -1;
longint closest_fourth = -1;

function automatic bit any_held();
    return core_rst_n && dut.u_writer.busy != 0;
endfunction

always @(negedge core_clk) begin
    automatic int count = 0;
    for (int i = 0; i < $bits(dut.u_writer.busy); i++)
        if (core_rst_n && dut.u_writer.busy[i]) begin
            held[i]++;
            count++;
            if (held[i] == HOLD_LIMIT + 1)
                fail(HELD, $sformatf("writer context %0d of %0d held for more than %0d core cycles", i, contexts,
                                     HOLD_LIMIT));
        end else
            held[i] = 0;
    if (count > most_held)
        most_held = count;
    if (count > case_most)
        case_most = count;
    if (count > family_most[case_family])
        family_most[case_family] = count;
    if (bounded && core_rst_n && count > 0)
        check_bound(count);
    // how near a four-context case came: a context taken soon after one of three was freed
    if (case_family == FOUR && previous_count == 3 && count == 2)
        release_cycle = cycle;
    if (case_family == FOUR && previous_count == 2 && count == 3 && release_cycle >= 0
            && (closest_fourth < 0 || cycle - release_cycle < closest_fourth))
        closest_fourth = cycle - release_cycle;
    previous_count = count;
end

// every held context needs a packet that has started and is not yet past its bound
task automatic check_bound(input int count);
    int alive = 0;
    foreach (spans[n]) begin
        longint last = spans[n].finish > spans[n].settle ? spans[n].finish : spans[n].settle;
        if (spans[n].start <= cycle && (spans[n].finish < 0 || spans[n].settle < 0 || cycle <= last + FREE_AFTER))
            alive++;
    end
    if (count > alive && !bound_failed) begin
        bound_failed = 1'b1;
        fail(HELD, $sformatf("%0d writer contexts held while %0d packets are within %0d core cycles of their end and response",
                             count, alive, FREE_AFTER));
    end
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
        if (answered && value[1:0] == 2'b11)
            return;
    end
    fail(OTHER, $sformatf("lane not up, LANE_STATUS %08h", value));
endtask

// every packet stored, every response given and every writer context free
task automatic wait_stored();
    while (cycle < last_end + STORE_LIMIT
           && (book.size() > 0 || responses.size() > 0 || cycle < last_end + SETTLE))
        @(posedge core_clk);
    for (int t = 0; t < HOLD_LIMIT + 100 && any_held(); t++)
        @(posedge core_clk);
endtask

// counts and pointer; after a mismatch the model takes the design's values
task automatic check_state();
    logic [7:0]  addresses[4] = '{8'h00, 8'h04, 8'h08, 8'h0C};
    string       names[4] = '{"LANE_STATUS", "PKT_STORED", "PKT_DISCARDED", "PKT_ABORTED"};
    logic [31:0] values[4];
    logic [31:0] value;
    bit          answered;

    wait_stored();
    foreach (book[n]) begin
        if (book[n].placed)
            unstored.push_back($sformatf("%s placed at %0d/%0d, descriptor never written", packet_text(n),
                                         book[n].position >> 9, book[n].position % 512));
        else
            unstored.push_back($sformatf("%s never stored", packet_text(n)));
        unstored_class.push_back(book[n].placed ? UNWRITTEN : LOST);
    end
    book.delete();
    pending = {};
    open_number = -1;

    foreach (addresses[r]) begin
        read_register(addresses[r], value, answered);
        values[r] = value;
        if (!answered)
            fail(OTHER, {names[r], ": no answer"});
    end
    // a packet that is not stored may be counted as discarded
    if (unstored.size() > 0 && values[2] - 32'(discard_count) == 32'(unstored.size())) begin
        discard_notes += unstored.size();
        $display("%0t NOTE %s: %0d packets not stored and counted in PKT_DISCARDED", $time, case_name, unstored.size());
        discard_count += unstored.size();
    end else
        foreach (unstored[i])
            fail(unstored_class[i], unstored[i]);
    unstored = {};
    unstored_class = {};

    expect_value("LANE_STATUS", values[0], 32'h0000_0003);
    expect_value("PKT_STORED", values[1], 32'(stored_count));
    expect_value("PKT_DISCARDED", values[2], 32'(discard_count));
    expect_value("PKT_ABORTED", values[3], 32'(aborted_count));
    expect_value("ring_wptr", ring_wptr, 57'(next_free));
    stored_count = values[1];
    discard_count = values[2];
    aborted_count = values[3];
    next_free = ring_wptr;
endtask

// separations between packets
task automatic lane_reset();
    foreach (book[n])
        book[n].closing = 1'b1;
    @(negedge lane_fclk);
    #0.3;
    lane_rst_n = 1'b0;
    repeat (8) @(posedge lane_fclk);
    #0.3;
    lane_rst_n = 1'b1;
    wait_lane_up();
    repeat (4) @(posedge lane_fclk);
endtask

// packets in flight are lost with the core side's state, so the model starts again with the registers and the flow table
task automatic core_reset();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    flow_ready = 1'b0;
    book.delete();
    pending = {};
    open_number = -1;
    next_free = 0;
    stored_count = 0;
    aborted_count = 0;
    discard_count = 0;
    heads.delete();
    answers = {};
    last_requested = -1;
    spans.delete();
    accesses = {};
    config_count = 0;
    repeat (8) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);
    flow_ready = 1'b1;
    wait_lane_up();
    repeat (4) @(posedge lane_fclk);
endtask

// the clock stops low before the idle lane cycle's rising edge, so every packet sent so far waits for edges
task automatic clock_stop(input int core_cycles);
    foreach (book[n])
        if (!book[n].requested)
            book[n].timed = 1'b0;
    lane_clock_on = 1'b0;
    repeat (core_cycles) @(posedge core_clk);
    lane_clock_on = 1'b1;
endtask

// cases
// The context bound is checked only in cases without a reset or clock stop, whose packets all reach their end.
task automatic begin_case(input int family, input string name, input bit bound);
    case_latency = latency;
    case_name = name;
    case_family = family;
    case_errors = 0;
    case_first = "";
    case_most = 0;
    cases++;
    cases_at[latency]++;
    family_cases_at[latency][family]++;
    spans.delete();
    bound_failed = 1'b0;
    bounded = bound;
    release_cycle = -1;
endtask

task automatic end_case();
    bounded = 1'b0;
    spans.delete();
    if (case_errors != 0) begin
        $display("case %s: FAIL: %s", case_name, case_first);
        failed++;
        failed_at[case_latency]++;
        family_failed_at[case_latency][case_family]++;
        core_reset();
    end
endtask

task automatic run_case(input int family, input string name, input item_t items[$], input int event_at,
                        input int event_kind, input int stop_cycles);
    begin_case(family, name, event_at < 0 || event_kind == 0);
    foreach (items[i]) begin
        if (i == event_at)
            case (event_kind)
                1: lane_reset();
                2: clock_stop(stop_cycles);
                3: core_reset();
                default: ;
            endcase
        send(items[i]);
    end
    check_state();
    end_case();
endtask

function automatic string event_text(input int event_kind, input int stop_cycles);
    case (event_kind)
        1: return ", lane reset before the runt";
        2: return $sformatf(", lane clock stopped %0d core cycles before the runt", stop_cycles);
        3: return ", core reset before the runt";
        default: return "";
    endcase
endfunction

// four packets of one length, the first two untagged IPv4, well-formed and aborted, then a runt
task automatic train_case(input int length);
    item_t items[$];
    int    runt = 1 + (3 * length) % 45;
    int    event_kind = length % 16 == 7 ? 3 : length % 8 == 3 ? 2 : length % 8 == 5 ? 1 : 0;
    int    stop_cycles = length % 24 < 8 ? 40 : length % 24 < 16 ? 400 : 2000;
    for (int i = 0; i < 4; i++)
        items.push_back(build(i < 2 ? 0 : (i + length) % 5, length, length >= 68 && (i + length) % 2 == 0));
    items.push_back(build(0, runt, 1'b0));
    run_case(TRAIN, $sformatf("latency %0d, four %0d-byte packets and a %0d-byte runt%s", latency, length, runt,
                              event_text(event_kind, stop_cycles)), items, 4, event_kind, stop_cycles);
endtask

// three 46-byte packets 13 lane cycles apart, a runt, and a well-formed packet behind
task automatic triple_case(input int runt);
    item_t items[$];
    int    event_kind = runt % 6 == 1 ? 1 : runt % 6 == 3 ? 2 : runt % 6 == 5 ? 3 : 0;
    int    stop_cycles = runt % 18 < 6 ? 40 : runt % 18 < 12 ? 400 : 2000;
    items.push_back(build(0, 46, 1'b0));
    items.push_back(build(0, 46, 1'b0));
    items.push_back(build(0, 46, 1'b0));
    items.push_back(build(0, runt, 1'b0));
    items.push_back(build(0, 68, 1'b1));
    run_case(TRIPLE, $sformatf("latency %0d, three 46-byte packets and a %0d-byte runt%s", latency, runt,
                               event_text(event_kind, stop_cycles)), items, 3, event_kind, stop_cycles);
endtask

task automatic random_case(input int family, input int count);
    item_t items[$];
    for (int i = 0; i < count; i++) begin
        int length = 1 + random(96);
        items.push_back(build(random(5), length, length >= 68 && random(2) == 1));
    end
    if (family == VARIED)
        run_case(family, $sformatf("latency 5 to %0d by request, random train of %0d packets", worst, count), items, -1,
                 0, 0);
    else
        run_case(family, $sformatf("latency %0d, random train of %0d packets", latency, count), items, -1, 0, 0);
endtask

// configuration accesses at the pins, in packet order
always @(negedge core_clk)
    if (core_rst_n && cfg_req_valid)
        config_access();

task automatic config_access();
    access_t want;
    string   operation = cfg_req_write ? "write" : "read";
    checks++;
    if (accesses.size() == 0) begin
        fail(OTHER, $sformatf("configuration %s of %04h with tag %02h that no well-formed configuration packet carried",
                              operation, cfg_req_addr, cfg_req_tag));
        return;
    end
    want = accesses.pop_front();
    expect_value($sformatf("configuration access %02h write", want.tag), cfg_req_write, want.write);
    expect_value($sformatf("configuration access %02h address", want.tag), cfg_req_addr, want.address);
    expect_value($sformatf("configuration access %02h tag", want.tag), cfg_req_tag, want.tag);
    if (want.write)
        expect_value($sformatf("configuration access %02h data", want.tag), cfg_req_wdata, want.data);
endtask

// configuration packet behind zero to two tags, its packet number in the command's tag byte
function automatic item_t config_item(input int tags, input int size, input int wire_len, input bit write,
                                      input logic [15:0] address);
    item_t item;
    item.kind = 5;
    item.number = number++;
    item.data = '{8'h80 | 8'((item.number >> 8) & 'h7F), 8'(item.number), 8'(stamp >> 24), 8'(stamp >> 16),
                  8'(stamp >> 8), 8'(stamp), 8'(wire_len >> 8), 8'(wire_len),
                  8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h0A, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h0B};
    stamp++;
    if (tags == 2)
        item.data = {item.data, 8'h88, 8'hA8, 8'h00, 8'h05};
    if (tags >= 1)
        item.data = {item.data, 8'h81, 8'h00, 8'h00, 8'h06};
    item.data = {item.data, 8'h88, 8'hB5, write ? 8'h01 : 8'h02, 8'(item.number), address[15:8], address[7:0],
                 8'hC5, 8'(stamp), 8'(size), 8'(wire_len)};
    for (int i = 0; item.data.size() < size; i++)
        item.data.push_back(8'(i * 29 + 3));
    while (item.data.size() > size)
        void'(item.data.pop_back());
    return item;
endfunction

int configs_good = 0;
int configs_bad = 0;

// only a well-formed configuration packet is carried out and counted, and none is stored
task automatic send_config(input item_t item, input int tags);
    bytes_t data = item.data;
    int     command = 22 + 4 * tags;
    int     wire_len = be16(data, 6);
    access_t access;
    if (wire_len >= 60 && wire_len <= 9216 && data.size() / 2 == (8 + wire_len + 1) / 2) begin
        access.write = data[command] == 8'h01;
        access.tag = data[command + 1];
        access.address = 16'(be16(data, command + 2));
        access.data = {data[command + 4], data[command + 5], data[command + 6], data[command + 7]};
        accesses.push_back(access);
        config_count++;
        configs_good++;
    end else
        configs_bad++;
    drive(data, -1);
    last_end = cycle;
endtask

task automatic check_config();
    logic [31:0] value;
    bit          answered;
    if (accesses.size() != 0) begin
        fail(OTHER, $sformatf("%0d configuration accesses not carried out, the first with tag %02h", accesses.size(),
                              accesses[0].tag));
        accesses = {};
    end
    read_register(8'h10, value, answered);
    if (!answered)
        fail(OTHER, "CFG_PACKETS: no answer");
    expect_value("CFG_PACKETS", value, 32'(config_count));
    config_count = value;
endtask

// pairs of well-formed and malformed configuration packets back to back on an idle lane, then a lane reset, either
// alone or with one packet in flight
// The malformed ones end with their EtherType or inside their command, or carry a wire_len that is out of range or
// disagrees with their length. The lane side counts starts in four bits, so 16 packets would hide a start that the
// core side failed to count.
int          config_tags[16] = '{0, 0, 1, 0, 2, 1, 0, 2, 0, 0, 1, 0, 2, 1, 0, 0};
int          config_sizes[16] = '{68, 22, 70, 26, 80, 30, 100, 34, 70, 68, 68, 30, 96, 100, 72, 70};
int          config_lengths[16] = '{60, 60, 62, 60, 72, 60, 92, 60, 61, 62, 60, 22, 88, 9300, 64, 70};
logic [15:0] config_addresses[16] = '{16'h0614, 16'h0614, 16'h0600, 16'h0614, 16'h0814, 16'h0614, 16'h0810, 16'h0614,
                                      16'h0314, 16'h0614, 16'h0604, 16'h0614, 16'h0818, 16'h0614, 16'h0804, 16'h0600};

task automatic config_case(input int pairs, input int length, input int reset_at);
    if (length == 0)
        begin_case(CONFIG, $sformatf("latency %0d, %0d well-formed and %0d malformed configuration packets, lane reset with nothing in flight",
                                     latency, pairs, pairs), 1'b0);
    else
        begin_case(CONFIG, $sformatf("latency %0d, %0d well-formed and %0d malformed configuration packets, then a %0d-byte packet with a lane reset %0d lane cycles after its end",
                                     latency, pairs, pairs, length, reset_at), 1'b0);
    for (int i = 0; i < 2 * pairs; i++)
        send_config(config_item(config_tags[i], config_sizes[i], config_lengths[i], i % 4 < 2, config_addresses[i]),
                    config_tags[i]);

    // every configuration packet has left the parser before the reset
    repeat (40) @(posedge lane_fclk);
    if (accesses.size() != 0) begin
        fail(OTHER, $sformatf("%0d configuration accesses not carried out 40 lane cycles after the last packet",
                              accesses.size()));
        accesses = {};
    end

    if (length == 0)
        lane_reset();
    else
        fork
            send(build(0, length, length >= 68));
            begin
                @(negedge lane_fclk);
                repeat ((length + 3) / 4 + reset_at) @(posedge lane_fclk);
                lane_reset();
            end
        join
    check_state();
    check_config();
    end_case();
endtask

task automatic config_cases();
    int lengths[3] = '{46, 68, 100};
    int offsets[9] = '{-8, -3, 0, 2, 6, 11, 16, 22, 30};
    for (int pairs = 1; pairs <= 8; pairs++)
        config_case(pairs, 0, 0);
    foreach (lengths[l])
        foreach (offsets[o])
            config_case(7, lengths[l], offsets[o]);
endtask

// glitch streams
// A stream is a list of half-word slots from a rising edge on. Lead half-words (7FFF) sit where the gearbox must not
// take a start, and every packet is placed at the start that it must take.
int glitch_gaps[6];
int glitch_starts = 0;

function automatic piece_t piece(input item_t item, input int gap);
    piece_t result;
    result.item = item;
    result.gap = gap;
    return result;
endfunction

task automatic push_slots(ref slot_t slots[$], input int count, input bit frame);
    for (int i = 0; i < count; i++)
        slots.push_back('{frame: frame, data: frame ? 16'h7FFF : 16'h0000, number: -1});
endtask

task automatic build_stream(input string name, input piece_t pieces[$], output slot_t slots[$]);
    int last = -1;
    slots = {};
    foreach (pieces[i]) begin
        bytes_t data = pieces[i].item.data;
        int     gap = pieces[i].gap;
        if (i > 0) begin
            if (last % 2 == 1 ? gap != GAP_WHOLE && gap != GAP_RISING : gap == GAP_RISING) begin
                $display("FAIL: spacing, glitch stream %s: gap %0d after a half-word of the other edge", name, gap);
                $fatal(1, "spacing_tb: bad glitch stream");
            end
            case (gap)
                GAP_FALLING: begin
                    push_slots(slots, 1, 1'b0);
                    push_slots(slots, 2, 1'b1);
                end
                GAP_RISING: begin
                    push_slots(slots, 1, 1'b0);
                    push_slots(slots, 1, 1'b1);
                end
                LEAD_FALLING: begin
                    push_slots(slots, 2, 1'b0);
                    push_slots(slots, 1, 1'b1);
                end
                PULSE_HALF: begin
                    push_slots(slots, 1, 1'b0);
                    push_slots(slots, 1, 1'b1);
                    push_slots(slots, 3, 1'b0);
                end
                PULSE_WHOLE: begin
                    push_slots(slots, 1, 1'b0);
                    push_slots(slots, 2, 1'b1);
                    push_slots(slots, 2, 1'b0);
                end
                default: push_slots(slots, last % 2 == 1 ? 2 : 3, 1'b0);
            endcase
        end
        for (int b = 0; b < data.size(); b += 2)
            slots.push_back('{frame: 1'b1, data: {data[b], data[b + 1]}, number: b == 0 ? pieces[i].item.number : -1});
        last = slots.size() - 1;
    end
    push_slots(slots, 4, 1'b0);
endtask

// starts by the gearbox's rules: the frame high on a rising-edge half-word outside a packet, except in the lane cycle
// after a packet that ended on a rising-edge half-word; a packet ends at its first half-word with the frame low
task automatic take_starts(input slot_t slots[$], output int starts[$], output int lengths[$]);
    bit taking = 1'b0;
    int blocked = -1;
    starts = {};
    lengths = {};
    for (int c = 0; 2 * c + 1 < slots.size(); c++) begin
        bit rising = slots[2 * c].frame;
        bit falling = slots[2 * c + 1].frame;
        int current = lengths.size() - 1;
        if (taking) begin
            if (!rising)
                taking = 1'b0;
            else if (!falling) begin
                lengths[current] += 1;
                taking = 1'b0;
                blocked = c + 1;
            end else
                lengths[current] += 2;
        end else if (rising && c != blocked) begin
            starts.push_back(2 * c);
            lengths.push_back(falling ? 2 : 1);
            taking = falling;
            if (!falling)
                blocked = c + 1;
        end
    end
endtask

task automatic drive_slots(input slot_t slots[$], input int finish[int]);
    for (int s = 0; s <= slots.size(); s++) begin
        if (s % 2 == 0)
            @(negedge lane_fclk);
        else
            @(posedge lane_fclk);
        #0.5;
        // the previous slot has just been sampled
        if (s > 0 && slots[s - 1].number >= 0)
            start_packet(slots[s - 1].number);
        if (s > 0 && finish.exists(s - 1))
            finish_packet(finish[s - 1]);
        if (s < slots.size()) begin
            lane_data = slots[s].data;
            lane_frame = slots[s].frame;
        end
    end
    lane_frame = 1'b0;
    lane_data = '0;
endtask

task automatic glitch_case(input string name, input piece_t pieces[$]);
    slot_t slots[$];
    int    starts[$];
    int    lengths[$];
    int    finish[int];

    begin_case(GLITCH, $sformatf("latency %0d, %s", latency, name), 1'b1);
    build_stream(name, pieces, slots);
    take_starts(slots, starts, lengths);
    if (starts.size() != pieces.size()) begin
        $display("FAIL: spacing, glitch stream %s: %0d starts taken for %0d packets", name, starts.size(), pieces.size());
        $fatal(1, "spacing_tb: bad glitch stream");
    end
    foreach (pieces[i]) begin
        item_t item = pieces[i].item;
        if (slots[starts[i]].number != item.number || 2 * lengths[i] != item.data.size()) begin
            $display("FAIL: spacing, glitch stream %s: packet %0d is not where the gearbox takes it", name, item.number);
            $fatal(1, "spacing_tb: bad glitch stream");
        end
        finish[starts[i] + lengths[i] - 1] = item.number;
        book[item.number] = expect_item(item);
        pending.push_back(item.number);
        if (i > 0)
            glitch_gaps[pieces[i].gap]++;
        glitch_starts++;
    end
    drive_slots(slots, finish);
    last_end = cycle;
    check_state();
    end_case();
endtask

logic [31:0] glitch_state = 32'h1B87_3593;

function automatic int glitch_random(input int range);
    glitch_state ^= glitch_state << 13;
    glitch_state ^= glitch_state >> 17;
    glitch_state ^= glitch_state << 5;
    return int'(glitch_state % range);
endfunction

task automatic glitch_cases();
    piece_t pieces[$];

    pieces = '{piece(build(0, 46, 1'b0), GAP_WHOLE), piece(build(0, 46, 1'b0), GAP_FALLING),
               piece(build(0, 46, 1'b0), GAP_FALLING), piece(build(0, 2, 1'b0), GAP_FALLING),
               piece(build(0, 2, 1'b0), GAP_FALLING), piece(build(0, 68, 1'b1), GAP_FALLING)};
    glitch_case("three 46-byte packets and two runts, each behind a gap of one falling-edge half-word", pieces);

    pieces = '{piece(build(0, 48, 1'b0), GAP_WHOLE), piece(build(0, 48, 1'b0), GAP_RISING),
               piece(build(0, 48, 1'b0), GAP_RISING), piece(build(0, 4, 1'b0), GAP_RISING),
               piece(build(0, 4, 1'b0), GAP_RISING), piece(build(0, 68, 1'b1), GAP_RISING)};
    glitch_case("three 48-byte packets and two runts, each behind a gap of one rising-edge half-word", pieces);

    pieces = '{piece(build(0, 46, 1'b0), GAP_WHOLE), piece(build(0, 46, 1'b0), LEAD_FALLING),
               piece(build(0, 46, 1'b0), LEAD_FALLING), piece(build(0, 2, 1'b0), LEAD_FALLING),
               piece(build(0, 2, 1'b0), LEAD_FALLING), piece(build(0, 68, 1'b1), LEAD_FALLING)};
    glitch_case("three 46-byte packets and two runts, each framed from a falling-edge half-word", pieces);

    pieces = '{piece(build(0, 46, 1'b0), GAP_WHOLE)};
    for (int i = 0; i < 12; i++)
        pieces.push_back(piece(build(0, 2, 1'b0), GAP_FALLING));
    pieces.push_back(piece(build(0, 46, 1'b0), GAP_FALLING));
    for (int i = 0; i < 12; i++)
        pieces.push_back(piece(build(0, 4, 1'b0), i == 0 ? GAP_FALLING : GAP_RISING));
    pieces.push_back(piece(build(0, 46, 1'b0), GAP_RISING));
    glitch_case("twelve 2-byte and twelve 4-byte runts, each behind a gap of one half-word", pieces);

    pieces = '{piece(build(0, 46, 1'b0), GAP_WHOLE), piece(build(0, 46, 1'b0), PULSE_HALF),
               piece(build(0, 46, 1'b0), PULSE_WHOLE), piece(build(0, 2, 1'b0), PULSE_HALF),
               piece(build(0, 46, 1'b0), PULSE_WHOLE), piece(build(0, 68, 1'b1), PULSE_HALF)};
    glitch_case("46-byte packets with a pulse one half-word behind each, inside the lane cycle after its end", pieces);
endtask

task automatic random_glitch_case(input int count);
    piece_t pieces[$];
    int     last_odd = 0;
    for (int i = 0; i < count; i++) begin
        int    pick = glitch_random(8);
        int    length = pick < 3 ? 46 : pick < 5 ? 48 : pick == 5 ? 2 * (1 + glitch_random(5)) : pick == 6 ?
                        68 + 2 * glitch_random(8) : 2;
        int    gap = GAP_WHOLE;
        item_t item = build(length < 68 ? 0 : glitch_random(5), length, length >= 68 && glitch_random(2) == 1);
        if (i > 0 && last_odd)
            gap = glitch_random(3) == 0 ? GAP_WHOLE : GAP_RISING;
        else if (i > 0)
            case (glitch_random(6))
                0: gap = GAP_WHOLE;
                1, 2: gap = GAP_FALLING;
                3: gap = LEAD_FALLING;
                4: gap = PULSE_HALF;
                default: gap = PULSE_WHOLE;
            endcase
        pieces.push_back(piece(item, gap));
        last_odd = (item.data.size() / 2) % 2 == 0;
    end
    glitch_case($sformatf("random glitch stream of %0d packets", count), pieces);
endtask

// the writer's worst case: three packets of 46 or 48 lane bytes 13 lane cycles apart and a runt, with the first
// descriptor in either bank and the lane clock at one of 16 phases of the core clock
int four_cases_run = 0;
int four_reached = 0;

task automatic four_case(input int phase, input int bank, input int length, input int runt);
    realtime edge_time;
    int      bin = -1;
    begin_case(FOUR, $sformatf("latency %0d, three %0d-byte packets and a %0d-byte runt, first descriptor in bank %0d, lane phase %0d/16",
                               latency, length, runt, bank, phase), 1'b1);
    // a 34-byte packet moves the next descriptor to the other bank
    if (next_free % 2 != bank) begin
        send(build(4, 34, 1'b0));
        repeat (120) @(posedge core_clk);
    end
    // the first packet starts at the lane edge after the one found here
    for (int i = 0; i < 400 && bin != phase; i++) begin
        @(negedge lane_fclk);
        edge_time = $realtime + 2.0;
        bin = int'($floor((edge_time - 2 * CORE_HALF * $floor(edge_time / (2 * CORE_HALF))) / (2 * CORE_HALF) * 16));
    end
    if (bin != phase)
        fail(OTHER, $sformatf("lane phase %0d/16 not found", phase));
    for (int i = 0; i < 3; i++)
        send(build(0, length, 1'b0));
    send(build(0, runt, 1'b0));
    send(build(0, 68, 1'b1));
    check_state();
    four_cases_run++;
    if (case_most >= 4) begin
        four_reached++;
        if (four_reached <= 4)
            $display("%0t NOTE %s: %0d writer contexts held at once", $time, case_name, case_most);
    end
    end_case();
endtask

task automatic four_cases();
    for (int phase = 0; phase < 16; phase++)
        for (int bank = 0; bank < 2; bank++)
            for (int length = 46; length <= 48; length += 2)
                for (int runt = 2; runt <= 4; runt += 2)
                    four_case(phase, bank, length, runt);
endtask

initial begin
    if (!$value$plusargs("worst_response=%d", worst) || worst < 5 || worst > 60) begin
        $display("FAIL: spacing, give +worst_response=N (5 to 60 core edges)");
        $fatal(1, "spacing_tb: no worst response");
    end
    $display("worst response %0d core edges, %0d writer contexts", worst, contexts);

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

    for (latency = 5; latency <= worst; latency++) begin
        for (int length = 1; length <= 96; length++)
            train_case(length);
        for (int runt = 1; runt <= 45; runt++)
            triple_case(runt);
        random_case(RANDOM, 48);
        glitch_cases();
        for (int i = 0; i < 8; i++)
            random_glitch_case(12);
        if (latency == 5 || latency == worst)
            config_cases();
        if (latency >= worst - 2)
            four_cases();
    end
    // index 1 of the tables holds the varied trains
    varied = 1'b1;
    latency = 1;
    for (int i = 0; i < 20; i++)
        random_case(VARIED, 48);

    for (int l = 0; l < 64; l++)
        if (cases_at[l] > 0) begin
            automatic string text = "";
            for (int f = 0; f < FAMILIES; f++)
                if (family_cases_at[l][f] > 0)
                    text = {text, $sformatf(", %s %0d of %0d", family_names[f], family_failed_at[l][f], family_cases_at[l][f])};
            for (int c = 0; c < CLASSES; c++)
                if (class_at[l][c] > 0)
                    text = {text, $sformatf(", %s %0d", class_names[c], class_at[l][c])};
            $display("%s: %0d of %0d cases failed%s", l == 1 ? "latency varied" : $sformatf("latency %0d", l),
                     failed_at[l], cases_at[l], text);
        end
    $display("requests %0d, closest two %0d core cycles apart, %0d met an outstanding response; at most %0d of %0d writer contexts held at once; %0d packets counted as discarded",
             requests, closest, overlapping, most_held, contexts, discard_notes);
    $display("closed by lane resets: %0d whole, %0d cut, %0d as a descriptor alone, %0d of them with a flow",
             closed_whole, closed_cut, closed_alone, closed_flow);
    $display("request delay: %0d requests %0d to %0d core cycles after their packet's first half-word at the pins (at most %0d allowed), %0d behind a lane clock stop not timed",
             timed_requests, delay_low, delay_high, REQUEST_DELAY, untimed_requests);
    begin
        automatic string text = "";
        for (int f = 0; f < FAMILIES; f++) begin
            if (f > 0)
                text = {text, ", "};
            text = {text, $sformatf("%s %0d", family_names[f], family_most[f])};
        end
        $display("writer contexts held at once, most by family: %s", text);
    end
    begin
        automatic string verdict = four_reached > 0 ? "reached" : "not reached";
        if (closest_fourth < 0)
            $display("four contexts: held at once in %0d of %0d four-context cases, %s; three were never held and one freed before a packet took another",
                     four_reached, four_cases_run, verdict);
        else
            $display("four contexts: held at once in %0d of %0d four-context cases, %s; at the closest, a packet took a context %0d core cycles after one of three held was freed",
                     four_reached, four_cases_run, verdict, closest_fourth);
    end
    $display("glitch streams: %0d starts taken, gaps of one falling-edge half-word %0d, of one rising-edge half-word %0d, frames rising on a falling-edge half-word %0d, pulses in the lane cycle after an end %0d",
             glitch_starts, glitch_gaps[GAP_FALLING], glitch_gaps[GAP_RISING], glitch_gaps[LEAD_FALLING],
             glitch_gaps[PULSE_HALF] + glitch_gaps[PULSE_WHOLE]);
    $display("configuration packets: %0d well-formed, %0d malformed", configs_good, configs_bad);

    if (cases == 0 || checks == 0) begin
        $display("FAIL: spacing, no case ran");
        $fatal(1, "spacing_tb failed");
    end else if (failed == 0 && errors == 0) begin
        $display("PASS: spacing, %0d cases, %0d checks, worst response %0d", cases, checks, worst);
        $finish;
    end else begin
        $display("FAIL: spacing, %0d of %0d cases failed, %0d errors, %0d checks, worst response %0d", failed, cases, errors,
                 checks, worst);
        $fatal(1, "spacing_tb failed");
    end
end

initial begin
    #200ms;
    $display("FAIL: spacing, time-out in case %s", case_name);
    $fatal(1, "spacing_tb time-out");
end

endmodule
