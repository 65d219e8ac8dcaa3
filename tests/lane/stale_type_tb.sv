`timescale 1ns / 1ps

module stale_type_tb;

typedef byte unsigned bytes_t[$];

typedef struct {
    bytes_t data;
    bit     good;
    int     stored_bytes;
    int     words;
    bit     placed;
    longint position;
    int     written;
} packet_t;

typedef struct {
    bit          write;
    logic [7:0]  tag;
    logic [15:0] address;
    logic [31:0] data;
} access_t;

localparam real CORE_HALF = 0.4705;
localparam logic [2:0] LANE = 3'd3;

logic         core_clk = 1'b0;
logic         lane_fclk = 1'b0;
logic         core_rst_n = 1'b0;
logic         lane_rst_n = 1'b0;
logic [15:0]  lane_data = '0;
logic         lane_frame = 1'b0;
logic         ring_phase = 1'b0;
logic         flow_ready = 1'b0;
logic         flow_rsp_valid = 1'b0;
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

// verdict of the case in progress
string case_name = "power-up";
int    case_errors = 0;
string case_first = "";
int    cases = 0;
string failed_cases[$];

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

// frame builders
longint timestamp = 48'h0200_0000_0000;

function automatic bytes_t ethernet(input int tags, input int ether_type, input bytes_t payload);
    bytes_t frame = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h07, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h08};
    for (int t = 0; t < tags; t++) begin
        frame.push_back(t == 0 && tags == 2 ? 8'h88 : 8'h81);
        frame.push_back(t == 0 && tags == 2 ? 8'hA8 : 8'h00);
        frame.push_back(8'h00);
        frame.push_back(8'(t + 5));
    end
    frame.push_back(8'(ether_type >> 8));
    frame.push_back(8'(ether_type));
    foreach (payload[i])
        frame.push_back(payload[i]);
    return frame;
endfunction

function automatic bytes_t lane_packet(input bytes_t frame, input int wire_len, input int keep);
    bytes_t data;
    for (int i = 5; i >= 0; i--)
        data.push_back(8'(timestamp >> (8 * i)));
    data.push_back(8'(wire_len >> 8));
    data.push_back(8'(wire_len));
    for (int i = 0; i < wire_len; i++)
        data.push_back(i < frame.size() ? frame[i] : 8'h00);
    if (data.size() % 2)
        data.push_back(8'h00);
    while (keep > 0 && data.size() > keep)
        void'(data.pop_back());
    return data;
endfunction

// model of stored packets and configuration accesses
packet_t book[int];
int      pending[$];
int      open_number = -1;
int      number = 0;
longint  position = 0;
int      stored_count = 0;
int      aborted_count = 0;
int      config_count = 0;
access_t config_due[$];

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
    if (ether_type != 'h88B5) begin
        book[number] = packet;
        pending.push_back(number);
        number++;
        return;
    end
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
    expect_value({name, " state"}, word[9:8], packet.good ? 2'd1 : 2'd2);
    expect_value({name, " flow"}, word[10], 1'b0);
    expect_value({name, " lane"}, word[13:11], LANE);
    expect_value({name, " own address"}, word[22:14], {9'(packet.position)});
    expect_value({name, " own lap"}, word[70:23], {48'(packet.position >> 9)});
    expect_value({name, " hash and back-pointer"}, word[163:71], 93'd0);
    // header bytes that a runt did not carry are left unchecked
    for (int b = 0; b < 6 && b < packet.data.size(); b++)
        expect_value($sformatf("%s timestamp byte %0d", name, b), word[211 - 8*b -: 8], packet.data[b]);
    for (int b = 6; b < 8 && b < packet.data.size(); b++)
        expect_value($sformatf("%s wire_len byte %0d", name, b - 6), word[227 - 8*(b - 6) -: 8], packet.data[b]);
    expect_value({name, " stored_bytes"}, word[241:228], 14'(packet.stored_bytes));
    expect_value({name, " top bits"}, word[255:242], 14'd0);
    stored_count++;
    if (!packet.good)
        aborted_count++;
endtask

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

// a stray request fails the case and is still answered, so that its packet can end
longint response_due = -1;

always @(negedge core_clk)
    if (core_rst_n && flow_req_valid) begin
        fail($sformatf("flow request for %0d:%0d, no packet sent has a flow", flow_req_lap, flow_req_addr));
        response_due = cycle + 3;
    end

always @(posedge core_clk) begin
    flow_rsp_valid <= core_rst_n && cycle + 1 == response_due;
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

// every expected packet stored and every access out, then the registers and the pointer
// After a mismatch the model takes the design's counts and pointer, so that each case is judged on its own.
task automatic check_state();
    logic [7:0]  addresses[7] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h18, 8'h1C};
    string       names[7] = '{"LANE_STATUS", "PKT_STORED", "PKT_DISCARDED", "PKT_ABORTED", "CFG_PACKETS", "WPTR_ADDR", "WPTR_LAP"};
    logic [31:0] values[7];
    logic [31:0] wanted[7];
    logic [31:0] value;
    bit          answered;
    for (int i = 0; i < 4000 && (book.size() > 0 || config_due.size() > 0); i++)
        @(posedge core_clk);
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
    book.delete();
    pending = {};
    open_number = -1;
    config_due = {};

    repeat (60) @(posedge core_clk);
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

// lane bytes 52 to 63 of a 68-byte packet, which stay in bytes 20 to 31 of the gearbox word
function automatic bytes_t pattern_of(input string setter);
    case (setter)
        "ipv4": return '{8'h08, 8'h00, 8'h45, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        "ipv6": return '{8'h86, 8'hDD, 8'h60, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        "vlan": return '{8'h81, 8'h00, 8'h00, 8'h05, 8'h88, 8'hB5, 8'h00, 8'h00, 8'h88, 8'hB5, 8'h00, 8'h00};
        "qinq": return '{8'h88, 8'hA8, 8'h00, 8'h05, 8'h81, 8'h00, 8'h00, 8'h06, 8'h88, 8'hB5, 8'h00, 8'h00};
        "config", "stored", "reset":
                return '{8'h88, 8'hB5, 8'h00, 8'h00, 8'h88, 8'hB5, 8'h00, 8'h00, 8'h88, 8'hB5, 8'h00, 8'h00};
        default: return '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    endcase
endfunction

// packet ahead of the short one
// The well-formed configuration packet carries the bytes in its pad, the others as payload of EtherType 0x0806.
// The short configuration packet is cut to 32 lane bytes, so its own EtherType is the one left at bytes 20 and 21.
logic [7:0] config_tag = 8'h40;

function automatic bytes_t setter_packet(input string setter);
    bytes_t body = '{8'h01, config_tag, 8'h03, 8'h14, 8'h5A, 8'h1E, 8'h00, config_tag};
    bytes_t filler;
    bytes_t data;
    bytes_t pattern = pattern_of(setter);
    if (setter == "config_short")
        return lane_packet(ethernet(0, 'h88B5, body), 60, 32);
    if (setter == "config")
        data = lane_packet(ethernet(0, 'h88B5, body), 60, 0);
    else begin
        for (int i = 0; i < 46; i++)
            filler.push_back(8'(i + 1));
        data = lane_packet(ethernet(0, 'h0806, filler), 60, 0);
    end
    foreach (pattern[i])
        data[52 + i] = pattern[i];
    return data;
endfunction

// short packet, the lane header and the start of an IPv4 frame behind zero to two tags, cut to its length
function automatic bytes_t short_packet(input int length, input int tags);
    bytes_t payload = '{8'h45, 8'h00, 8'h00, 8'h2E, 8'h12, 8'h34, 8'h00, 8'h00, 8'h40, 8'h11};
    return lane_packet(ethernet(tags, 'h0800, payload), 60, length);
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

task automatic run_case(input string setter, input int length, input int tags);
    static string tag_words[3] = '{"no tag", "one tag", "two tags"};
    cases++;
    case_name = $sformatf("%s, %0d-byte packet, %s", setter, length, tag_words[tags]);
    case_errors = 0;
    case_first = "";
    timestamp += 'h100;
    send(setter_packet(setter));
    config_tag++;
    if (setter == "reset") begin
        check_state();
        lane_reset();
    end
    timestamp += 'h10;
    send(short_packet(length, tags));
    check_state();
    if (case_errors == 0)
        $display("case %-40s PASS", case_name);
    else begin
        $display("case %-40s FAIL: %s", case_name, case_first);
        failed_cases.push_back(case_name);
    end
endtask

initial begin
    static string setters[9] = '{"plain", "ipv4", "ipv6", "config", "config_short", "stored", "vlan", "qinq", "reset"};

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
    if (case_errors != 0)
        failed_cases.push_back(case_name);

    // short first words: no EtherType, the tag without the type behind it, both tags without the type
    foreach (setters[s]) begin
        for (int length = 2; length <= 20; length += 2)
            run_case(setters[s], length, 0);
        for (int length = 22; length <= 24; length += 2)
            run_case(setters[s], length, 1);
        for (int length = 26; length <= 28; length += 2)
            run_case(setters[s], length, 2);
    end

    if (cases == 0 || checks == 0) begin
        $display("FAIL: stale, no case ran");
        $fatal(1, "stale_type_tb failed");
    end else if (failed_cases.size() == 0) begin
        $display("PASS: stale, %0d cases, %0d checks", cases, checks);
        $finish;
    end else begin
        $display("FAIL: stale, %0d of %0d cases failed, %0d errors, %0d checks", failed_cases.size(), cases, errors, checks);
        $fatal(1, "stale_type_tb failed");
    end
end

initial begin
    #5ms;
    $display("FAIL: stale, time-out in case %s", case_name);
    $fatal(1, "stale_type_tb time-out");
end

endmodule
