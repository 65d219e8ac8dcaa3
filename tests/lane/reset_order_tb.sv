`timescale 1ns / 1ps

module reset_order_tb;

typedef byte unsigned bytes_t[$];

localparam logic [2:0] LANE = 3'd3;
localparam logic [7:0] LANE_STATUS = 8'h00;
localparam logic [7:0] PKT_STORED = 8'h04;
localparam logic [7:0] PKT_DISCARDED = 8'h08;
localparam logic [7:0] PKT_ABORTED = 8'h0C;
localparam logic [7:0] CFG_PACKETS = 8'h10;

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
int failed_cases = 0;

// 941 ps core cycle
always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
end

// a stopped lane clock rests low
always #1.0 lane_fclk = lane_clock_on && !lane_fclk;

always @(posedge core_clk)
    ring_phase <= !ring_phase;

cap_lane #(
    .FIFO_DEPTH (DEPTH)
) dut (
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

// results
function automatic void expect_value(input string name, input logic [255:0] got, input logic [255:0] want);
    checks++;
    if (got !== want) begin
        errors++;
        if (errors <= 60)
            $display("%0t FAIL %s: got %0h, expected %0h", $time, name, got, want);
    end
endfunction

function automatic void expect_true(input string name, input bit condition);
    checks++;
    if (!condition) begin
        errors++;
        if (errors <= 60)
            $display("%0t FAIL %s", $time, name);
    end
endfunction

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

// ring writes at the pins
logic [255:0] ring [0:511];
int           ring_writes [0:511];

always @(negedge core_clk)
    if (core_rst_n && ring_wr_valid) begin
        ring[ring_wr_addr] = ring_wr_data;
        ring_writes[ring_wr_addr]++;
    end

function automatic void clear_ring_writes();
    for (int i = 0; i < 512; i++)
        ring_writes[i] = 0;
endfunction

// flow table model: the response three cycles after the request, the earlier head of the hash as back-pointer
typedef struct {
    longint      due;
    logic [60:0] back_pointer;
} response_t;

response_t   responses[$];
logic [56:0] heads[logic [31:0]];
logic [31:0] request_hash[longint];
logic [60:0] request_back_pointer[longint];
longint      cycle = 0;

always @(posedge core_clk)
    cycle <= cycle + 1;

always @(negedge core_clk) begin
    if (!core_rst_n) begin
        responses.delete();
        heads.delete();
        request_hash.delete();
        request_back_pointer.delete();
    end else if (flow_req_valid) begin
        response_t response;
        automatic longint position = {flow_req_lap, flow_req_addr};
        response.back_pointer = heads.exists(flow_req_hash) ? {heads[flow_req_hash], 3'd5, 1'b1} : 61'd0;
        heads[flow_req_hash] = {flow_req_lap, flow_req_addr};
        response.due = cycle + 3;
        responses.push_back(response);
        expect_true($sformatf("one flow request for position %0d", position), !request_hash.exists(position));
        request_hash[position] = flow_req_hash;
        request_back_pointer[position] = response.back_pointer;
    end
end

always @(posedge core_clk) begin : respond
    response_t response;
    flow_rsp_valid <= 1'b0;
    if (core_rst_n && responses.size() > 0 && responses[0].due == cycle + 1) begin
        response = responses.pop_front();
        flow_rsp_valid <= 1'b1;
        flow_rsp_bp_valid <= response.back_pointer[0];
        flow_rsp_bp_lane <= response.back_pointer[3:1];
        flow_rsp_bp_addr <= response.back_pointer[12:4];
        flow_rsp_bp_lap <= response.back_pointer[60:13];
    end
end

// configuration accesses at the pins
typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [7:0]  tag;
} access_t;

access_t accesses[$];

always @(negedge core_clk)
    if (core_rst_n && cfg_req_valid)
        accesses.push_back('{cfg_req_write, cfg_req_addr, cfg_req_wdata, cfg_req_tag});

// end taken, then the lane reset at the writer
// The writer registers a packet's end one cycle after it takes the last word. A case counts when, in that
// next cycle, the core-side copy of the lane reset has already stopped the writer. This needs the design's
// own names, so a build with PINS_ONLY cannot tell whether the sweep reached the case.
bit end_hit = 1'b0;
bit config_hit = 1'b0;
bit config_end = 1'b0;

`ifndef PINS_ONLY
// configuration packet's end taken, with the lane running or not
always @(negedge core_clk)
    if (core_rst_n && dut.u_writer.ending && dut.u_config.config_packet)
        config_end = 1'b1;

always @(negedge core_clk)
    if (core_rst_n && dut.u_writer.ending && !dut.u_writer.run) begin
        if (dut.u_writer.holds_context)
            end_hit = 1'b1;
        if (dut.u_config.config_packet)
            config_hit = 1'b1;
    end
`endif

// register port, answer exactly two cycles after the request at the pins
task automatic core_edge();
    @(posedge core_clk);
    #0.1;
endtask

task automatic read_register(input string name, input logic [7:0] address, output logic [31:0] value);
    bit early;
    core_edge();
    reg_req_valid = 1'b1;
    reg_req_write = 1'b0;
    reg_req_addr = address;
    core_edge();
    reg_req_valid = 1'b0;
    early = reg_rsp_valid;
    core_edge();
    expect_true($sformatf("%s: answer to the read of %02h exactly two cycles after it", name, address),
                !early && reg_rsp_valid);
    value = reg_rsp_rdata;
endtask

task automatic expect_register(input string name, input logic [7:0] address, input logic [31:0] want);
    logic [31:0] value;
    read_register(name, address, value);
    expect_value(name, value, want);
endtask

task automatic wait_lane_up(input string name);
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
        read_register(name, LANE_STATUS, value);
        if (value[1:0] == 2'b11)
            return;
        repeat (4) core_edge();
    end
    expect_true($sformatf("%s: lane up, LANE_STATUS %08h", name, value), 1'b0);
endtask

// LANE_STATUS reads 0x00000003 on a running lane. Only a core reset clears the drop count, so a mismatch
// takes the read count as the base, and a later failing line points at its own case.
logic [15:0] drop_base = '0;

always @(negedge core_clk)
    if (!core_rst_n)
        drop_base = '0;

task automatic expect_status(input string name);
    logic [31:0] value;
    read_register(name, LANE_STATUS, value);
    expect_value({name, ": LANE_STATUS"}, value, {drop_base, 16'h0003});
    drop_base = value[31:16];
endtask

typedef struct {
    logic [31:0] stored;
    logic [31:0] discarded;
    logic [31:0] aborted;
    logic [31:0] config_packets;
} counts_t;

task automatic read_counts(input string name, output counts_t counts);
    read_register(name, PKT_STORED, counts.stored);
    read_register(name, PKT_DISCARDED, counts.discarded);
    read_register(name, PKT_ABORTED, counts.aborted);
    read_register(name, CFG_PACKETS, counts.config_packets);
endtask

// counters against a base, with the steps that the case must add
task automatic expect_counts(input string name, input counts_t base, input int stored, input int aborted,
                             input int config_packets);
    counts_t now;
    read_counts(name, now);
    expect_value({name, ": PKT_STORED step"}, now.stored - base.stored, stored);
    expect_value({name, ": PKT_ABORTED step"}, now.aborted - base.aborted, aborted);
    expect_value({name, ": PKT_DISCARDED step"}, now.discarded - base.discarded, 0);
    expect_value({name, ": CFG_PACKETS step"}, now.config_packets - base.config_packets, config_packets);
endtask

// lane drivers
task automatic lane_point();
    @(negedge lane_fclk);
    #0.5;
endtask

task automatic idle(input int cycles);
    repeat (cycles) @(posedge lane_fclk);
endtask

// the earlier byte of each half-word on bits 15:8, the first half-word on a rising edge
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

// the first 'cycles' lane cycles of a packet, then lane_frame low
task automatic send_head(input bytes_t data, input int cycles);
    bytes_t head;
    for (int i = 0; i < 4 * cycles && i < data.size(); i++)
        head.push_back(data[i]);
    send_packet(head);
endtask

// packet builders
function automatic bytes_t lane_header(input logic [47:0] timestamp, input int wire_len);
    bytes_t data;
    for (int i = 5; i >= 0; i--)
        data.push_back(timestamp[8*i +: 8]);
    data.push_back(8'(wire_len >> 8));
    data.push_back(8'(wire_len));
    return data;
endfunction

localparam logic [31:0] SOURCE = 32'h0A11_2233;
localparam logic [31:0] DESTINATION = 32'hC0A8_0A05;

// IPv4 and TCP without tags or options, the transport ports at lane bytes 42 to 45
function automatic bytes_t flow_packet(input logic [47:0] timestamp, input int wire_len, input logic [15:0] port);
    bytes_t data = lane_header(timestamp, wire_len);
    data = {data, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h08, 8'h00};
    data = {data, 8'h45, 8'h00, 8'(wire_len - 14 >> 8), 8'(wire_len - 14), 8'h12, 8'h34, 8'h40, 8'h00, 8'h40, 8'h06,
            8'h00, 8'h00};
    for (int i = 3; i >= 0; i--)
        data.push_back(SOURCE[8*i +: 8]);
    for (int i = 3; i >= 0; i--)
        data.push_back(DESTINATION[8*i +: 8]);
    data = {data, port[15:8], port[7:0], 8'h01, 8'hBB};
    while (data.size() < 8 + wire_len)
        data.push_back(8'(data.size() * 7 + 1));
    if (data.size() % 2)
        data.push_back(8'hA5);
    return data;
endfunction

function automatic logic [31:0] flow_hash(input logic [15:0] port);
    return crc32c({80'd0, 16'hFFFF, SOURCE, 80'd0, 16'hFFFF, DESTINATION, port, 16'h01BB, 8'd6});
endfunction

// configuration packet: a write of 'data' to 'address', then padding to wire_len
function automatic bytes_t config_packet(input logic [47:0] timestamp, input int wire_len, input logic [7:0] tag,
                                         input logic [15:0] address, input logic [31:0] data);
    bytes_t packet = lane_header(timestamp, wire_len);
    packet = {packet, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h88, 8'hB5};
    packet = {packet, 8'h01, tag, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    while (packet.size() < 8 + wire_len)
        packet.push_back(8'(packet.size() * 5 + 3));
    if (packet.size() % 2)
        packet.push_back(8'hA5);
    return packet;
endfunction

// descriptor at a position against the Interface
// state 1 closed or 2 aborted; a flow only if a request left for the position, and then the request's hash
// and the response's back-pointer; stored_bytes of 0 is a descriptor alone
task automatic check_descriptor(input string name, input longint position, input bytes_t data, input int state,
                                input int stored_bytes, input logic [31:0] hash);
    int address = int'(position % 512);
    logic [255:0] word = ring[address];
    bit flow = request_hash.exists(position);
    bit alone = stored_bytes == 0;
    expect_value({name, ": descriptor writes"}, ring_writes[address], 1);
    if (ring_writes[address] == 0)
        return;
    expect_value({name, ": type"}, word[7:0], 8'h02);
    expect_value({name, ": state"}, word[9:8], state);
    expect_value({name, ": flow"}, word[10], flow);
    expect_value({name, ": lane"}, word[13:11], LANE);
    expect_value({name, ": own address"}, word[22:14], {9'(position)});
    expect_value({name, ": own lap"}, word[70:23], {48'(position >> 9)});
    if (flow)
        expect_value({name, ": request hash"}, request_hash[position], hash);
    expect_value({name, ": hash"}, word[102:71], flow ? request_hash[position] : 32'd0);
    expect_value({name, ": back-pointer"}, word[163:103], flow ? request_back_pointer[position] : 61'd0);
    expect_value({name, ": timestamp"}, word[211:164],
                 alone ? 48'd0 : {data[0], data[1], data[2], data[3], data[4], data[5]});
    expect_value({name, ": wire_len"}, word[227:212], alone ? 16'd0 : {data[6], data[7]});
    expect_value({name, ": stored_bytes"}, word[241:228], {14'(stored_bytes)});
    expect_value({name, ": top bits"}, word[255:242], 14'd0);
    for (int k = 0; k < (stored_bytes + 31) / 32; k++) begin
        int bad = 0;
        int slot = int'((position + 1 + k) % 512);
        for (int j = 0; j < 32 && 32 * k + j < stored_bytes; j++)
            if (ring[slot][8*j +: 8] !== data[32 * k + j])
                bad++;
        expect_value($sformatf("%s: data word %0d written", name, k), ring_writes[slot], 1);
        expect_value($sformatf("%s: data word %0d, bytes that differ", name, k), bad, 0);
    end
endtask

// a 68-byte flow packet on a running lane, stored closed with its flow
int serial = 0;

task automatic later_packet(input string name, input int wire_len = 60);
    logic [15:0] port = 16'h4000 + 16'(serial);
    bytes_t data = flow_packet({16'h5100, 32'(serial)}, wire_len, port);
    longint position = ring_wptr;
    counts_t base;
    serial++;
    read_counts(name, base);
    clear_ring_writes();
    flow_ready = 1'b1;
    send_packet(data);
    idle(60);
    expect_true({name, ": flow request of the later packet"}, request_hash.exists(position));
    check_descriptor({name, ", later packet"}, position, data, 1, 8 + wire_len, flow_hash(port));
    expect_value({name, ": ring_wptr after the later packet"}, ring_wptr, {57'(position + 1 + (wire_len + 39) / 32)});
    expect_counts({name, ", later packet"}, base, 1, 0, 0);
    expect_status({name, ", after the later packet"});
endtask

// packets of 68 and 100 lane bytes in turn, which also set where the lane side's FIFO pointer stands for the next case
task automatic later_packets(input string name, input int count);
    for (int i = 0; i < count; i++)
        later_packet(name, i % 2 ? 92 : 60);
endtask

// lane side FIFO write index when a reset starts, which tells how near the sweep comes to a full FIFO
int write_indices[16];

task automatic note_write_index();
`ifndef PINS_ONLY
    write_indices[dut.u_front.u_fifo.write_index]++;
`endif
endtask

task automatic show_write_indices(input string name);
`ifndef PINS_ONLY
    string text = "";
    for (int i = 0; i < 2 * DEPTH; i++)
        text = {text, $sformatf(" %0d", write_indices[i])};
    $display("%s: cases by the lane side's FIFO write index 0 to %0d at the reset:%s", name, 2 * DEPTH - 1, text);
`endif
endtask

task automatic full_reset();
    lane_clock_on = 1'b1;
    flow_ready = 1'b0;
    core_edge();
    core_rst_n = 1'b0;
    lane_point();
    lane_rst_n = 1'b0;
    idle(8);
    lane_point();
    lane_rst_n = 1'b1;
    repeat (5) core_edge();
    core_rst_n = 1'b1;
    repeat (300) core_edge();
    flow_ready = 1'b1;
    wait_lane_up("after the first resets");
    expect_status("after the first resets");
endtask

task automatic case_result(input string name, input int errors_before);
    if (errors != errors_before) begin
        failed_cases++;
        $display("%0t case FAIL %s, %0d errors", $time, name, errors - errors_before);
    end
endtask

// lane reset after a packet's end: 8 + wire_len lane bytes (68 ends on the falling edge of lane cycle 17, 100
// on that of cycle 25), the first half-word on edge 1; lane_rst_n falls 'tenths' of a ns after rising edge
// 'rising' and six rising edges sample it low
int end_cases = 0;
int end_hits = 0;
int flow_hits = 0;
int closed_cases = 0;
int config_carried = 0;
int config_hit_carried = 0;
int config_ends = 0;
int config_end_carried = 0;

task automatic end_then_reset_case(input bit configuration, input int wire_len, input int rising, input int tenths);
    string name = $sformatf("%s of %0d lane bytes, lane_rst_n %0d.%0d ns after edge %0d",
                            configuration ? "configuration packet" : "flow packet", 8 + wire_len, tenths / 10,
                            tenths % 10, rising);
    logic [15:0] port = 16'h2000 + 16'(serial);
    logic [31:0] scratch = 32'hC0DE_0000 + serial;
    bytes_t data = configuration ? config_packet({16'h3300, 32'(serial)}, 60, 8'(serial), 16'h0314, scratch)
                                 : flow_packet({16'h1A00, 32'(serial)}, wire_len, port);
    longint position = ring_wptr;
    int errors_before = errors;
    logic [255:0] word;
    bit closed;
    int stored_bytes;
    counts_t base;
    serial++;
    read_counts(name, base);
    clear_ring_writes();
    accesses.delete();
    end_hit = 1'b0;
    config_hit = 1'b0;
    config_end = 1'b0;
    fork
        send_packet(data);
        begin
            @(posedge lane_frame);
            @(posedge lane_fclk);
            repeat (rising - 1) @(posedge lane_fclk);
            repeat (tenths) #0.1;
            lane_rst_n = 1'b0;
            repeat (6) @(posedge lane_fclk);
            #0.5;
            lane_rst_n = 1'b1;
        end
    join
    idle(10);
    wait_lane_up(name);
    repeat (60) core_edge();
    end_cases++;
    expect_status(name);
    if (!configuration) begin
        // A packet whose end the writer took is closed with all its bytes. One whose end it did not take is
        // aborted with the whole words taken so far, fewer than all, since its last word carries the end.
        word = ring[position % 512];
        closed = ring_writes[position % 512] == 0 || word[9:8] != 2'd2 || end_hit;
        stored_bytes = closed ? 8 + wire_len : int'(word[241:228]);
        end_hits += end_hit;
        flow_hits += end_hit && request_hash.exists(position);
        closed_cases += closed;
        if (!closed)
            expect_true($sformatf("%s: aborted with whole words before its end, stored_bytes %0d", name, stored_bytes),
                        stored_bytes % 32 == 0 && stored_bytes > 0 && stored_bytes < 8 + wire_len);
        check_descriptor(name, position, data, closed ? 1 : 2, stored_bytes, flow_hash(port));
        expect_value({name, ": ring_wptr"}, ring_wptr, {57'(position + 1 + (stored_bytes + 31) / 32)});
        expect_counts(name, base, 1, !closed, 0);
    end else begin
        // Never stored. A packet whose end was taken, also in the cycle that the lane reset stops the decoder,
        // is carried out as exactly its own access and counted once, and one whose end was not is dropped.
        int carried_out = accesses.size();
        end_hits += config_hit;
        expect_value({name, ": ring writes"}, ring_writes.sum(), 0);
        expect_value({name, ": ring_wptr"}, ring_wptr, {57'(position)});
        expect_true({name, ": at most one access"}, accesses.size() <= 1);
        if (accesses.size() == 1)
            expect_value({name, ": access"}, {accesses[0].write, accesses[0].tag, accesses[0].address, accesses[0].data},
                         {1'b1, 8'(serial - 1), 16'h0314, scratch});
`ifndef PINS_ONLY
        carried_out = config_end;
        expect_value($sformatf("%s: accesses out with the end %s", name,
                               config_end ? string'("taken") : string'("not taken")), accesses.size(), config_end);
`endif
        expect_counts(name, base, 0, 0, carried_out);
        config_carried += accesses.size();
        config_ends += config_end;
        if (config_end)
            config_end_carried += accesses.size();
        if (config_hit)
            config_hit_carried += accesses.size();
`ifndef PINS_ONLY
        $display("%0t NOTE %s: end taken %s, the cycle before the lane reset stopped the decoder %s, access %s", $time,
                 name, config_end ? string'("yes") : string'("no"), config_hit ? string'("yes") : string'("no"),
                 accesses.size() > 0 ? string'("carried out") : string'("not carried out"));
`endif
    end
    later_packet(name);
    case_result(name, errors_before);
endtask

task automatic end_then_reset_sweep(input bit configuration);
    for (int length = 0; length < (configuration ? 1 : 2); length++)
        for (int round = 0; round < 3; round++)
            for (int rising = 20; rising <= 24; rising++)
                for (int step = 2; step <= 12; step++) begin
                    end_then_reset_case(configuration, length ? 92 : 60, rising + 8 * length, step);
                    // other phases of the core clock in each round
                    repeat (round + 1) core_edge();
                end
`ifndef PINS_ONLY
    $display("end taken one cycle before the lane reset stopped the %s: %0d of %0d cases",
             configuration ? string'("decoder") : string'("writer"), end_hits, end_cases);
    if (!configuration) begin
        $display("flow packets stored closed: %0d of %0d cases", closed_cases, end_cases);
        $display("end taken one cycle before the lane reset with the flow request gone: %0d cases", flow_hits);
        expect_true("the sweep reaches that case with the flow request gone", flow_hits > 0);
    end
    expect_true("the sweep reaches an end taken one cycle before the lane reset stops the core side", end_hits > 0);
`else
    expect_true("a PINS_ONLY build cannot tell whether the sweep reaches the case", 1'b0);
`endif
    if (configuration)
        $display("configuration accesses carried out: %0d of %0d cases, %0d of the %0d in which the end was taken, %0d of the %0d in which the end was taken the cycle before",
                 config_carried, end_cases, config_end_carried, config_ends, config_hit_carried, end_hits);
endtask

// core reset in the middle of a 400-byte packet: core_rst_n low 'halves' half-nanoseconds after the packet's first half-word
// for 'cycles' core cycles, flow_ready low from then until 300 core cycles after its release
task automatic core_reset_case(input int halves, input int cycles, input int later);
    string name = $sformatf("core_rst_n %0d.%0d ns after the first half-word, %0d cycles low, then %0d packets",
                            halves / 2, halves % 2 * 5, cycles, later);
    bytes_t data = flow_packet({16'h4C00, 32'(serial)}, 392, 16'h3000 + 16'(serial));
    int errors_before = errors;
    serial++;
    flow_ready = 1'b1;
    fork
        send_packet(data);
        begin
            @(posedge lane_frame);
            @(posedge lane_fclk);
            repeat (halves) #0.5;
            core_edge();
            note_write_index();
            core_rst_n = 1'b0;
            flow_ready = 1'b0;
            repeat (cycles) core_edge();
            core_rst_n = 1'b1;
            repeat (300) core_edge();
            flow_ready = 1'b1;
        end
    join
    idle(10);
    wait_lane_up(name);
    expect_status(name);
    expect_register({name, ": PKT_DISCARDED"}, PKT_DISCARDED, 32'd0);
    later_packets(name, later);
    case_result(name, errors_before);
endtask

// lane reset while the lane clock is stopped in the middle of a 400-byte packet
// The clock stops low after lane cycle 'stop'. lane_rst_n falls 20 core cycles later and is held 20; then
// either it rises and the clock runs again 40 core cycles later, or the clock runs again and it rises after
// four rising edges. The packet goes on at the pins when the clock runs again, or ends with the stop.
task automatic stop_reset_case(input int stop, input bit release_stopped, input bit go_on, input int later);
    string name = $sformatf("clock stopped after lane cycle %0d, lane_rst_n %s, packet %s, then %0d packets", stop,
                            release_stopped ? string'("released while stopped") : string'("released after four edges"),
                            go_on ? string'("goes on") : string'("ends with the stop"), later);
    bytes_t data = flow_packet({16'h5700, 32'(serial)}, 392, 16'h6000 + 16'(serial));
    longint position = ring_wptr;
    int errors_before = errors;
    logic [255:0] word;
    int stored_bytes;
    counts_t base;
    serial++;
    read_counts(name, base);
    clear_ring_writes();
    flow_ready = 1'b1;
    fork
        if (go_on)
            send_packet(data);
        else
            send_head(data, stop);
        begin
            @(posedge lane_frame);
            @(posedge lane_fclk);
            repeat (stop - 1) @(posedge lane_fclk);
            @(negedge lane_fclk);
            #0.5;
            lane_clock_on = 1'b0;
            repeat (20) core_edge();
            note_write_index();
            lane_rst_n = 1'b0;
            repeat (20) core_edge();
            if (release_stopped) begin
                lane_rst_n = 1'b1;
                repeat (40) core_edge();
                lane_clock_on = 1'b1;
            end else begin
                lane_clock_on = 1'b1;
                repeat (4) @(posedge lane_fclk);
                #0.5;
                lane_rst_n = 1'b1;
            end
        end
    join
    idle(10);
    wait_lane_up(name);
    repeat (60) core_edge();
    expect_status(name);

    // the packet closed as aborted with the words that crossed before the stop
    word = ring[position % 512];
    stored_bytes = ring_writes[position % 512] > 0 ? int'(word[241:228]) : 0;
    expect_true($sformatf("%s: stored_bytes %0d within the %0d lane bytes before the stop", name, stored_bytes,
                          4 * stop), stored_bytes <= 4 * stop);
    check_descriptor(name, position, data, 2, stored_bytes, flow_hash(16'h6000 + 16'(serial - 1)));
    expect_value({name, ": ring_wptr"}, ring_wptr, {57'(position + 1 + (stored_bytes + 31) / 32)});
    expect_counts(name, base, 1, 1, 0);
    later_packets(name, later);
    case_result(name, errors_before);
endtask

initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
        test_name = "";
    $display("test %s, FIFO_DEPTH %0d", test_name, DEPTH);
    full_reset();

    case (test_name)
        "end_then_reset": end_then_reset_sweep(1'b0);

        "config_end_then_reset": end_then_reset_sweep(1'b1);

        "core_reset_drop": begin
            automatic int cases = 0;
            for (int i = 0; i <= 120; i++) begin
                core_reset_case(40 + i, 1 + (i * 13) % 40, 1 + i % 4);
                cases++;
            end
            for (int cycles = 1; cycles <= 40; cycles += 3)
                for (int delay = 20; delay <= 80; delay += 12) begin
                    core_reset_case(2 * delay, cycles, 1 + (cycles + delay) % 4);
                    cases++;
                end
            show_write_indices("core resets");
            $display("core resets: %0d cases, %0d failed", cases, failed_cases);
        end

        "stop_reset_drop": begin
            automatic int cases = 0;
            for (int stop = 4; stop <= 96; stop++) begin
                stop_reset_case(stop, 1'b1, 1'b1, 1 + stop % 4);
                stop_reset_case(stop, 1'b1, 1'b0, 1 + (stop + 1) % 4);
                stop_reset_case(stop, 1'b0, 1'b0, 1 + (stop + 2) % 4);
                cases += 3;
            end
            show_write_indices("lane resets in a clock stop");
            $display("lane resets in a clock stop: %0d cases, %0d failed", cases, failed_cases);
        end

        default: expect_true($sformatf("a test named '%s'", test_name), 1'b0);
    endcase

    expect_register("LANE_STATUS at the end", LANE_STATUS, 32'h3);
    $display("%0d checks, %0d errors, %0d cases failed, %0.1f us simulated", checks, errors, failed_cases,
             $realtime / 1000.0);
    if (errors == 0 && checks > 1) begin
        $display("PASS: %s, FIFO_DEPTH %0d, %0d checks", test_name, DEPTH, checks);
        $finish;
    end else begin
        $display("FAIL: %s, FIFO_DEPTH %0d, %0d of %0d checks", test_name, DEPTH, errors, checks);
        $fatal(1, "reset_order_tb failed");
    end
end

initial begin
    #20ms;
    $display("FAIL: time-out");
    $fatal(1, "reset_order_tb time-out");
end

endmodule
