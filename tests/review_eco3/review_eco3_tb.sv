`timescale 1ps/1ps

// behavioural stand-ins for the three kit cells the lane instantiates
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);
    reg enable_latched;
    always @* if (!CLK) enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule

module INVx1_ASAP7_75t_R (
    output Y,
    input  A
);
    assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_R (
    output Y,
    input  A1,
    input  A2,
    input  B1,
    input  B2
);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule

module review_eco3_tb;

localparam int NDUT = 3;
localparam int MAXP = 4096;
localparam int POOL = 1 << 20;
localparam int LOG = 4096;
localparam [2:0] LANE_ID = 3'd5;

localparam [7:0] LANE_STATUS = 8'h00;
localparam [7:0] PKT_STORED = 8'h04;
localparam [7:0] PKT_DISCARDED = 8'h08;
localparam [7:0] PKT_ABORTED = 8'h0C;
localparam [7:0] CFG_PACKETS = 8'h10;

function automatic int depth_of(input int d);
    return d == 0 ? 6 : d == 1 ? 5 : 4;
endfunction

// clocks and pins
logic core_clk = 1'b0;
logic lane_fclk = 1'b0;
logic scan_clk = 1'b0;
logic core_rst_n = 1'b0;
logic lane_rst_n = 1'b0;
logic [15:0] lane_data = 16'd0;
logic lane_frame = 1'b0;
logic ring_phase = 1'b0;
logic flow_ready = 1'b0;
logic reg_req_valid = 1'b0;
logic reg_req_write = 1'b0;
logic [7:0] reg_req_addr = 8'd0;
logic [31:0] reg_req_wdata = 32'd0;

wire         ring_wr_valid [NDUT];
wire [8:0]   ring_wr_addr [NDUT];
wire [255:0] ring_wr_data [NDUT];
wire [56:0]  ring_wptr [NDUT];
wire         flow_req_valid [NDUT];
wire [31:0]  flow_req_hash [NDUT];
wire [8:0]   flow_req_addr [NDUT];
wire [47:0]  flow_req_lap [NDUT];
logic        flow_rsp_valid [NDUT];
logic        flow_rsp_bp_valid [NDUT];
logic [2:0]  flow_rsp_bp_lane [NDUT];
logic [8:0]  flow_rsp_bp_addr [NDUT];
logic [47:0] flow_rsp_bp_lap [NDUT];
wire         cfg_req_valid [NDUT];
wire         cfg_req_write [NDUT];
wire [15:0]  cfg_req_addr [NDUT];
wire [31:0]  cfg_req_wdata [NDUT];
wire [7:0]   cfg_req_tag [NDUT];
wire         reg_rsp_valid [NDUT];
wire [31:0]  reg_rsp_rdata [NDUT];

// monitor records
logic [255:0] ring_mem [NDUT][512];
bit           ring_written [NDUT][512];
int           ring_writes [NDUT];
int           phase_errors [NDUT];
logic [31:0]  flow_hash_log [NDUT][LOG];
logic [56:0]  flow_pos_log [NDUT][LOG];
logic         flow_bpv_log [NDUT][LOG];
logic [2:0]   flow_bplane_log [NDUT][LOG];
logic [8:0]   flow_bpaddr_log [NDUT][LOG];
logic [47:0]  flow_bplap_log [NDUT][LOG];
int           flow_count [NDUT];
int           flow_epoch [NDUT];
int           flow_overlaps [NDUT];
int           flow_delay = 3;
logic         cfg_write_log [NDUT][LOG];
logic [15:0]  cfg_addr_log [NDUT][LOG];
logic [31:0]  cfg_wdata_log [NDUT][LOG];
logic [7:0]   cfg_tag_log [NDUT][LOG];
int           cfg_count [NDUT];
logic [31:0]  reg_value [NDUT];

// packets and their expected outcome
logic [7:0]   pool [POOL];
int           pool_top = 0;
int           packet_start_offset;
int           packet_count = 0;
int           pkt_off [MAXP];
int           pkt_len [MAXP];
bit           exp_config [MAXP];
bit           exp_config_counted [MAXP];
bit           exp_cfg_req [MAXP];
bit           exp_cfg_write [MAXP];
logic [15:0]  exp_cfg_addr [MAXP];
logic [31:0]  exp_cfg_wdata [MAXP];
logic [7:0]   exp_cfg_tag [MAXP];
bit           exp_stored [MAXP];
bit           exp_aborted [MAXP];
int           exp_bytes [MAXP];
bit           exp_flow [MAXP];
logic [31:0]  exp_hash [MAXP];
logic [47:0]  timestamp_next = 48'h0000_5100_0000;

// case bookkeeping
string        case_name;
int           case_errors;
string        case_messages [$];
int           cases_run = 0;
int           cases_failed = 0;
bit           recover_pending = 1'b0;

// segment snapshot
int           seg_first;
logic [56:0]  seg_start [NDUT];
int           seg_flow_start [NDUT];
int           seg_cfg_start [NDUT];
logic [31:0]  seg_stored [NDUT];
logic [31:0]  seg_aborted [NDUT];
logic [31:0]  seg_configs [NDUT];
logic [31:0]  seg_discarded [NDUT];
logic [31:0]  seg_status [NDUT];

// leftover images for the packing register, lane bytes 0 to 31
localparam int IMAGES = 8;
logic [7:0]   image [IMAGES][32];
string        image_name [IMAGES];

// clocks
initial forever begin
    core_clk = 1'b1;
    #470;
    core_clk = 1'b0;
    #471;
end

initial forever begin
    scan_clk = 1'b1;
    #5000;
    scan_clk = 1'b0;
    #5000;
end

bit lane_stopped = 1'b0;
int lane_rises = 0;

initial forever begin
    if (lane_stopped) begin
        #500;
    end else begin
        lane_rises = lane_rises + 1;
        lane_fclk = 1'b1;
        #1000;
        lane_fclk = 1'b0;
        #1000;
    end
end

always @(posedge core_clk)
    ring_phase <= !ring_phase;

// flow table stand-in: low through core reset and a sweep of 256 cycles after it
int sweep = 0;

always @(posedge core_clk) begin
    if (!core_rst_n) begin
        sweep <= 0;
        flow_ready <= 1'b0;
    end else if (sweep < 300) begin
        sweep <= sweep + 1;
    end else begin
        flow_ready <= 1'b1;
    end
end

// lanes under test
genvar g;
generate
    for (g = 0; g < NDUT; g = g + 1) begin : lane_dut
        logic        answer_bpv;
        logic [2:0]  answer_bplane;
        logic [8:0]  answer_bpaddr;
        logic [47:0] answer_bplap;

        cap_lane #(
            .FIFO_DEPTH (g == 0 ? 6 : g == 1 ? 5 : 4)
        ) u_lane (
            .core_clk          (core_clk),
            .lane_fclk         (lane_fclk),
            .scan_clk          (scan_clk),
            .core_rst_n        (core_rst_n),
            .lane_rst_n        (lane_rst_n),
            .lane_id           (LANE_ID),
            .lane_data         (lane_data),
            .lane_frame        (lane_frame),
            .ring_phase        (ring_phase),
            .ring_wr_valid     (ring_wr_valid[g]),
            .ring_wr_addr      (ring_wr_addr[g]),
            .ring_wr_data      (ring_wr_data[g]),
            .ring_wptr         (ring_wptr[g]),
            .flow_ready        (flow_ready),
            .flow_req_valid    (flow_req_valid[g]),
            .flow_req_hash     (flow_req_hash[g]),
            .flow_req_addr     (flow_req_addr[g]),
            .flow_req_lap      (flow_req_lap[g]),
            .flow_rsp_valid    (flow_rsp_valid[g]),
            .flow_rsp_bp_valid (flow_rsp_bp_valid[g]),
            .flow_rsp_bp_lane  (flow_rsp_bp_lane[g]),
            .flow_rsp_bp_addr  (flow_rsp_bp_addr[g]),
            .flow_rsp_bp_lap   (flow_rsp_bp_lap[g]),
            .cfg_req_valid     (cfg_req_valid[g]),
            .cfg_req_write     (cfg_req_write[g]),
            .cfg_req_addr      (cfg_req_addr[g]),
            .cfg_req_wdata     (cfg_req_wdata[g]),
            .cfg_req_tag       (cfg_req_tag[g]),
            .reg_req_valid     (reg_req_valid),
            .reg_req_write     (reg_req_write),
            .reg_req_addr      (reg_req_addr),
            .reg_req_wdata     (reg_req_wdata),
            .reg_rsp_valid     (reg_rsp_valid[g]),
            .reg_rsp_rdata     (reg_rsp_rdata[g]),
            .scan_mode         (1'b0),
            .scan_en           (1'b0),
            .scan_in           (4'd0),
            .scan_out          ()
        );

        // ring writes
        always @(posedge core_clk) begin
            if (ring_wr_valid[g]) begin
                if (ring_wr_addr[g][0] != ring_phase)
                    phase_errors[g] = phase_errors[g] + 1;
                ring_mem[g][ring_wr_addr[g]] = ring_wr_data[g];
                ring_written[g][ring_wr_addr[g]] = 1'b1;
                ring_writes[g] = ring_writes[g] + 1;
            end
        end

        // configuration accesses
        always @(posedge core_clk) begin
            if (cfg_req_valid[g] && cfg_count[g] < LOG) begin
                cfg_write_log[g][cfg_count[g]] = cfg_req_write[g];
                cfg_addr_log[g][cfg_count[g]] = cfg_req_addr[g];
                cfg_wdata_log[g][cfg_count[g]] = cfg_req_wdata[g];
                cfg_tag_log[g][cfg_count[g]] = cfg_req_tag[g];
                cfg_count[g] = cfg_count[g] + 1;
            end
        end

        // flow requests: the back-pointer is the newest earlier request with the same hash since the core reset,
        // and the lane's response register loads flow_delay + 2 edges after its request register (5 without contention);
        // responses leave in request order, so a second request while one is outstanding is answered as well
        longint      cycle = 0;
        longint      due [8];
        logic        queued_bpv [8];
        logic [2:0]  queued_bplane [8];
        logic [8:0]  queued_bpaddr [8];
        logic [47:0] queued_bplap [8];
        int          head = 0;
        int          tail = 0;
        longint      last_response = 0;
        bit          outstanding;

        always @(posedge core_clk) begin
            cycle = cycle + 1;
            // a request is counted against an earlier one whose response has not reached the lane's register
            outstanding = head != tail || last_response == cycle - 1;
            if (!core_rst_n) begin
                head = 0;
                tail = 0;
                flow_epoch[g] = flow_count[g];
                flow_rsp_valid[g] <= 1'b0;
            end else begin
                if (head != tail && due[head % 8] == cycle) begin
                    flow_rsp_valid[g] <= 1'b1;
                    flow_rsp_bp_valid[g] <= queued_bpv[head % 8];
                    flow_rsp_bp_lane[g] <= queued_bplane[head % 8];
                    flow_rsp_bp_addr[g] <= queued_bpaddr[head % 8];
                    flow_rsp_bp_lap[g] <= queued_bplap[head % 8];
                    head = head + 1;
                    last_response = cycle;
                end else begin
                    flow_rsp_valid[g] <= 1'b0;
                end
                if (flow_req_valid[g] && flow_count[g] < LOG) begin
                    if (outstanding)
                        flow_overlaps[g] = flow_overlaps[g] + 1;
                    answer_bpv = 1'b0;
                    answer_bplane = 3'd0;
                    answer_bpaddr = 9'd0;
                    answer_bplap = 48'd0;
                    for (int k = flow_count[g] - 1; k >= flow_epoch[g]; k = k - 1) begin
                        if (!answer_bpv && flow_hash_log[g][k] == flow_req_hash[g]) begin
                            answer_bpv = 1'b1;
                            answer_bplane = LANE_ID;
                            answer_bpaddr = flow_pos_log[g][k][8:0];
                            answer_bplap = flow_pos_log[g][k][56:9];
                        end
                    end
                    flow_hash_log[g][flow_count[g]] = flow_req_hash[g];
                    flow_pos_log[g][flow_count[g]] = {flow_req_lap[g], flow_req_addr[g]};
                    flow_bpv_log[g][flow_count[g]] = answer_bpv;
                    flow_bplane_log[g][flow_count[g]] = answer_bplane;
                    flow_bpaddr_log[g][flow_count[g]] = answer_bpaddr;
                    flow_bplap_log[g][flow_count[g]] = answer_bplap;
                    flow_count[g] = flow_count[g] + 1;
                    due[tail % 8] = cycle + longint'(flow_delay);
                    queued_bpv[tail % 8] = answer_bpv;
                    queued_bplane[tail % 8] = answer_bplane;
                    queued_bpaddr[tail % 8] = answer_bpaddr;
                    queued_bplap[tail % 8] = answer_bplap;
                    tail = tail + 1;
                end
            end
        end
    end
endgenerate

// CRC-32C, reflected, over bytes given most significant first
function automatic [31:0] crc_step(input [31:0] crc, input [7:0] b);
    logic [31:0] c;
    c = crc ^ {24'd0, b};
    for (int k = 0; k < 8; k = k + 1)
        c = c[0] ? (c >> 1) ^ 32'h82F63B78 : c >> 1;
    return c;
endfunction

function automatic [31:0] tuple_hash(input [295:0] tuple);
    logic [31:0] c;
    c = 32'hFFFFFFFF;
    for (int i = 36; i >= 0; i = i - 1)
        c = crc_step(c, tuple[8*i +: 8]);
    return ~c;
endfunction

// case reporting
task automatic case_begin(input string name);
    case_name = name;
    case_errors = 0;
    case_messages.delete();
endtask

function automatic void fail(input string message);
    case_errors = case_errors + 1;
    if (case_messages.size() < 24)
        case_messages.push_back(message);
endfunction

task automatic case_end();
    cases_run = cases_run + 1;
    if (case_errors == 0) begin
        $display("PASS %s", case_name);
    end else begin
        cases_failed = cases_failed + 1;
        $display("FAIL %s (%0d mismatches)", case_name, case_errors);
        foreach (case_messages[i])
            $display("     %s", case_messages[i]);
        recover_pending = 1'b1;
        wait (!recover_pending);
    end
endtask

// a failed case may leave the lane holding state, so the next case starts from a core and lane reset
task automatic recover();
    int errors;
    errors = case_errors;
    lane_stopped = 1'b0;
    flow_delay = 3;
    core_reset(1'b1);
    wait_running();
    wait_lane(20);
    if (case_errors != errors)
        $display("     the lanes did not run again after the reset that follows this case");
endtask

// packet building
function automatic void pk_begin();
    packet_start_offset = pool_top;
endfunction

function automatic void pk_byte(input [7:0] b);
    pool[pool_top] = b;
    pool_top = pool_top + 1;
endfunction

function automatic void pk_16(input [15:0] v);
    pk_byte(v[15:8]);
    pk_byte(v[7:0]);
endfunction

function automatic void pk_32(input [31:0] v);
    pk_16(v[31:16]);
    pk_16(v[15:0]);
endfunction

function automatic void pk_header(input [15:0] wire_length);
    pk_16(timestamp_next[47:32]);
    pk_32(timestamp_next[31:0]);
    pk_16(wire_length);
    timestamp_next = timestamp_next + 48'd1;
    // addresses
    pk_32(32'h02000000);
    pk_16(16'h0001);
    pk_32(32'h02000000);
    pk_16(16'h0002);
endfunction

function automatic void pk_tags(input int tags, input [15:0] outer, input [15:0] inner);
    if (tags >= 1) begin
        pk_16(outer);
        pk_16(16'h0123);
    end
    if (tags >= 2) begin
        pk_16(inner);
        pk_16(16'h0456);
    end
endfunction

function automatic void pk_ipv4(input int header_words, input [7:0] protocol, input [15:0] fragment,
                                input [31:0] source, input [31:0] destination, input [15:0] sport, input [15:0] dport);
    pk_byte({4'd4, header_words[3:0]});
    pk_byte(8'h00);
    pk_16(16'd80);
    pk_16(16'h1234);
    pk_16(fragment);
    pk_byte(8'd64);
    pk_byte(protocol);
    pk_16(16'h0000);
    pk_32(source);
    pk_32(destination);
    for (int i = 5; i < header_words; i = i + 1)
        pk_32(32'h01010101);
    pk_16(sport);
    pk_16(dport);
endfunction

function automatic void pk_ipv6(input [7:0] next_header, input [127:0] source, input [127:0] destination,
                                input [15:0] sport, input [15:0] dport);
    pk_32(32'h60000000);
    pk_16(16'd40);
    pk_byte(next_header);
    pk_byte(8'd64);
    for (int i = 15; i >= 0; i = i - 1)
        pk_byte(source[8*i +: 8]);
    for (int i = 15; i >= 0; i = i - 1)
        pk_byte(destination[8*i +: 8]);
    pk_16(sport);
    pk_16(dport);
endfunction

// lane bytes of a well-formed packet of this wire_len
function automatic int lane_length(input int wire_length);
    return 2 * ((8 + wire_length + 1) / 2);
endfunction

function automatic [15:0] be16(input int at);
    return {pool[at], pool[at+1]};
endfunction

// expected outcome at the lane partition's pins
function automatic void model(input int p);
    int off;
    int n;
    int wire_length;
    bit well_formed;
    bit has_type;
    int pos;
    int tags;
    logic [15:0] ether_type;
    int ip;
    int ports_end;
    logic [7:0] protocol;
    logic [295:0] tuple;
    bit fragment;
    bit [7:0] operation;

    off = pkt_off[p];
    n = pkt_len[p];
    wire_length = n >= 8 ? int'(be16(off + 6)) : -1;
    well_formed = n >= 8 && wire_length >= 60 && wire_length <= 9216 && n == lane_length(wire_length);

    has_type = 1'b0;
    pos = 20;
    tags = 0;
    ether_type = 16'd0;
    if (n >= 22) begin
        has_type = 1'b1;
        ether_type = be16(off + 20);
        while (tags < 2 && (ether_type == 16'h8100 || ether_type == 16'h88A8)) begin
            pos = pos + 4;
            tags = tags + 1;
            if (n < pos + 2) begin
                has_type = 1'b0;
                break;
            end
            ether_type = be16(off + pos);
        end
    end

    exp_config[p] = has_type && ether_type == 16'h88B5;
    exp_config_counted[p] = exp_config[p] && well_formed;
    exp_cfg_req[p] = 1'b0;
    if (exp_config_counted[p]) begin
        operation = pool[off + pos + 2];
        exp_cfg_req[p] = operation == 8'h01 || operation == 8'h02;
        exp_cfg_write[p] = operation == 8'h01;
        exp_cfg_tag[p] = pool[off + pos + 3];
        exp_cfg_addr[p] = be16(off + pos + 4);
        exp_cfg_wdata[p] = {be16(off + pos + 6), be16(off + pos + 8)};
    end

    exp_stored[p] = !exp_config[p];
    exp_aborted[p] = exp_stored[p] && !well_formed;
    exp_bytes[p] = well_formed ? 8 + wire_length : (n > 9224 ? 9224 : n);

    exp_flow[p] = 1'b0;
    exp_hash[p] = 32'd0;
    tuple = 296'd0;
    ip = pos + 2;
    if (exp_stored[p] && has_type && ether_type == 16'h0800 && n > ip && pool[off + ip][3:0] >= 4'd5) begin
        ports_end = ip + 4 * int'(pool[off + ip][3:0]) + 4;
        if (n >= ports_end) begin
            fragment = {pool[off + ip + 6][4:0], pool[off + ip + 7]} != 13'd0;
            protocol = pool[off + ip + 9];
            tuple[295:168] = {80'd0, 16'hFFFF, be16(off + ip + 12), be16(off + ip + 14)};
            tuple[167:40] = {80'd0, 16'hFFFF, be16(off + ip + 16), be16(off + ip + 18)};
            tuple[39:24] = be16(off + ports_end - 4);
            tuple[23:8] = be16(off + ports_end - 2);
            tuple[7:0] = protocol;
            exp_flow[p] = !fragment && (protocol == 8'd6 || protocol == 8'd17);
        end
    end
    if (exp_stored[p] && has_type && ether_type == 16'h86DD) begin
        ports_end = ip + 44;
        if (n >= ports_end) begin
            protocol = pool[off + ip + 6];
            for (int i = 0; i < 16; i = i + 1) begin
                tuple[8*(36-i) +: 8] = pool[off + ip + 8 + i];
                tuple[8*(20-i) +: 8] = pool[off + ip + 24 + i];
            end
            tuple[39:24] = be16(off + ports_end - 4);
            tuple[23:8] = be16(off + ports_end - 2);
            tuple[7:0] = protocol;
            exp_flow[p] = protocol == 8'd6 || protocol == 8'd17;
        end
    end
    if (exp_flow[p])
        exp_hash[p] = tuple_hash(tuple);
endfunction

// n < 0 keeps the packet as built, padded to whole half-words
function automatic int pk_end(input int n);
    int p;
    int length;
    length = pool_top - packet_start_offset;
    if (n < 0)
        n = length + (length % 2);
    while (pool_top - packet_start_offset < n)
        pk_byte(8'h33);
    pool_top = packet_start_offset + n;
    p = packet_count;
    pkt_off[p] = packet_start_offset;
    pkt_len[p] = n;
    packet_count = packet_count + 1;
    return p;
endfunction

// well-formed packet whose last word leaves image k in the packing register
function automatic int make_prep(input int k);
    pk_begin();
    pk_header(16'd88);
    pk_16(16'h9000);
    while (pool_top - packet_start_offset < 64)
        pk_byte(8'h11);
    for (int i = 0; i < 32; i = i + 1)
        pk_byte(image[k][i]);
    return pk_end(96);
endfunction

// a short packet: its own bytes from 20 on are image k's (copy) or a plain fill
function automatic int make_short(input int n, input int k, input bit copy);
    pk_begin();
    pk_header(16'd60);
    for (int i = 20; i < n; i = i + 1)
        pk_byte(copy ? image[k][i] : 8'h5A);
    return pk_end(n);
endfunction

function automatic int make_ipv4(input int wire_length, input int n, input int tags, input [15:0] outer,
                                 input [15:0] inner, input int header_words, input [7:0] protocol,
                                 input [15:0] fragment, input [15:0] sport);
    pk_begin();
    pk_header(wire_length[15:0]);
    pk_tags(tags, outer, inner);
    pk_16(16'h0800);
    pk_ipv4(header_words, protocol, fragment, 32'h0A000001, 32'hC0A80102, sport, 16'd443);
    return pk_end(n < 0 ? lane_length(wire_length) : n);
endfunction

function automatic int make_ipv6(input int wire_length, input int n, input int tags, input [15:0] outer,
                                 input [15:0] inner, input [7:0] next_header, input [15:0] sport);
    pk_begin();
    pk_header(wire_length[15:0]);
    pk_tags(tags, outer, inner);
    pk_16(16'h86DD);
    pk_ipv6(next_header, 128'h20010DB8_00000000_00000000_00000001, 128'h20010DB8_00000000_00000000_000000FE,
            sport, 16'd53);
    return pk_end(n < 0 ? lane_length(wire_length) : n);
endfunction

function automatic int make_config(input int wire_length, input int n, input int tags, input [15:0] outer,
                                   input [15:0] inner, input [7:0] operation, input [7:0] tag,
                                   input [15:0] address, input [31:0] data);
    pk_begin();
    pk_header(wire_length[15:0]);
    pk_tags(tags, outer, inner);
    pk_16(16'h88B5);
    pk_byte(operation);
    pk_byte(tag);
    pk_16(address);
    pk_32(data);
    return pk_end(n < 0 ? lane_length(wire_length) : n);
endfunction

function automatic int make_other(input int wire_length, input [15:0] ether_type);
    pk_begin();
    pk_header(wire_length[15:0]);
    pk_16(ether_type);
    return pk_end(lane_length(wire_length));
endfunction

function automatic void fill_image(input int k, input string name, input int count, input logic [7:0] bytes [12]);
    image_name[k] = name;
    for (int i = 0; i < 32; i = i + 1)
        image[k][i] = 8'hC0 + i[7:0];
    for (int i = 0; i < 12; i = i + 1)
        image[k][20+i] = i < count ? bytes[i] : 8'h00;
endfunction

task automatic init_images();
    fill_image(0, "cfg_untagged", 12, '{8'h88, 8'hB5, 8'h01, 8'hA1, 8'h05, 8'h14, 8'hDE, 8'hAD, 8'hBE, 8'hEF, 8'h00, 8'h00});
    fill_image(1, "cfg_tag8100", 12, '{8'h81, 8'h00, 8'h01, 8'h23, 8'h88, 8'hB5, 8'h01, 8'hA2, 8'h05, 8'h14, 8'hDE, 8'hAD});
    fill_image(2, "cfg_tag88a8", 12, '{8'h88, 8'hA8, 8'h01, 8'h23, 8'h88, 8'hB5, 8'h02, 8'hA3, 8'h08, 8'h00, 8'h00, 8'h00});
    fill_image(3, "cfg_tags8100_8100", 12, '{8'h81, 8'h00, 8'h01, 8'h23, 8'h81, 8'h00, 8'h04, 8'h56, 8'h88, 8'hB5, 8'h01, 8'hA4});
    fill_image(4, "cfg_tags88a8_8100", 12, '{8'h88, 8'hA8, 8'h01, 8'h23, 8'h81, 8'h00, 8'h04, 8'h56, 8'h88, 8'hB5, 8'h02, 8'hA5});
    fill_image(5, "ipv4", 12, '{8'h08, 8'h00, 8'h45, 8'h00, 8'h00, 8'h50, 8'h12, 8'h34, 8'h00, 8'h00, 8'h40, 8'h06});
    fill_image(6, "ipv6", 12, '{8'h86, 8'hDD, 8'h60, 8'h00, 8'h00, 8'h00, 8'h00, 8'h28, 8'h06, 8'h40, 8'h20, 8'h01});
    fill_image(7, "zeros", 0, '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    for (int i = 0; i < 32; i = i + 1)
        image[7][i] = 8'h00;
endtask

// pins
task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
endtask

task automatic wait_lane(input int cycles);
    repeat (cycles) @(posedge lane_fclk);
endtask

int last_rise;

// the first half-word is driven for a rising edge; gap whole lane cycles with lane_frame low follow
task automatic send_body(input int p, input int gap);
    int off;
    int halves;
    off = pkt_off[p];
    halves = (pkt_len[p] + 1) / 2;
    for (int h = 0; h < halves; h = h + 2) begin
        @(negedge lane_fclk);
        #500;
        lane_data = {pool[off + 2*h], pool[off + 2*h + 1]};
        lane_frame = 1'b1;
        @(posedge lane_fclk);
        last_rise = lane_rises;
        #500;
        if (h + 1 < halves) begin
            lane_data = {pool[off + 2*h + 2], pool[off + 2*h + 3]};
            lane_frame = 1'b1;
        end else begin
            lane_data = 16'd0;
            lane_frame = 1'b0;
        end
    end
    for (int i = 0; i < gap; i = i + 1) begin
        @(negedge lane_fclk);
        #500;
        lane_frame = 1'b0;
        lane_data = 16'd0;
        @(posedge lane_fclk);
        #500;
        lane_frame = 1'b0;
    end
endtask

// stop the lane clock low after the fourth rising edge that follows the last packet's final lane cycle
task automatic stop_lane_clock_after_last();
    wait (lane_rises >= last_rise + 4);
    @(negedge lane_fclk);
    lane_stopped = 1'b1;
endtask

task automatic reg_read(input [7:0] address);
    @(posedge core_clk);
    #100;
    reg_req_valid = 1'b1;
    reg_req_write = 1'b0;
    reg_req_addr = address;
    @(posedge core_clk);
    #100;
    reg_req_valid = 1'b0;
    @(posedge core_clk);
    #100;
    for (int d = 0; d < NDUT; d = d + 1) begin
        if (!reg_rsp_valid[d])
            fail($sformatf("depth %0d: no register answer two cycles after the access to 0x%02h", depth_of(d), address));
        reg_value[d] = reg_rsp_rdata[d];
    end
endtask

// both sides of every lane running and the flow table swept
task automatic wait_running();
    bit ready;
    ready = 1'b0;
    for (int t = 0; t < 400 && !ready; t = t + 1) begin
        reg_read(LANE_STATUS);
        ready = flow_ready;
        for (int d = 0; d < NDUT; d = d + 1)
            if (reg_value[d][1:0] != 2'b11)
                ready = 1'b0;
    end
    if (!ready)
        fail("lanes not running 1,200 core cycles after the reset");
    wait_core(60);
endtask

task automatic lane_reset();
    @(negedge lane_fclk);
    #300;
    lane_rst_n = 1'b0;
    wait_lane(8);
    #300;
    lane_rst_n = 1'b1;
endtask

task automatic core_reset(input bit with_lane_reset);
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    if (with_lane_reset) begin
        wait_core(4);
        lane_reset();
    end
    wait_core(20);
    #100;
    core_rst_n = 1'b1;
endtask

// segments: snapshot before the packets, outcome check after them
task automatic segment_begin_body();
    seg_first = packet_count;
    for (int d = 0; d < NDUT; d = d + 1) begin
        seg_start[d] = ring_wptr[d];
        seg_flow_start[d] = flow_count[d];
        seg_cfg_start[d] = cfg_count[d];
        ring_writes[d] = 0;
        phase_errors[d] = 0;
        flow_overlaps[d] = 0;
        for (int a = 0; a < 512; a = a + 1)
            ring_written[d][a] = 1'b0;
    end
    reg_read(PKT_STORED);
    seg_stored = reg_value;
    reg_read(PKT_ABORTED);
    seg_aborted = reg_value;
    reg_read(CFG_PACKETS);
    seg_configs = reg_value;
    reg_read(PKT_DISCARDED);
    seg_discarded = reg_value;
    reg_read(LANE_STATUS);
    seg_status = reg_value;
endtask

function automatic string packet_label(input int p);
    return $sformatf("packet %0d (%0d lane bytes)", p - seg_first, pkt_len[p]);
endfunction

task automatic check_descriptor(input int d, input int p, input logic [56:0] position, input int flow_index);
    logic [255:0] w;
    int off;
    string where;
    off = pkt_off[p];
    where = $sformatf("depth %0d: %s", depth_of(d), packet_label(p));
    if (!ring_written[d][position[8:0]]) begin
        fail($sformatf("%s: no descriptor written at address %0d", where, position[8:0]));
        return;
    end
    w = ring_mem[d][position[8:0]];
    if (w[7:0] != 8'h02)
        fail($sformatf("%s: descriptor type 0x%02h", where, w[7:0]));
    if (w[9:8] != (exp_aborted[p] ? 2'd2 : 2'd1))
        fail($sformatf("%s: state %0d, expected %0d", where, w[9:8], exp_aborted[p] ? 2 : 1));
    if (w[10] != exp_flow[p])
        fail($sformatf("%s: flow %0d, expected %0d", where, w[10], exp_flow[p]));
    if (w[13:11] != LANE_ID)
        fail($sformatf("%s: lane field %0d", where, w[13:11]));
    if (w[22:14] != position[8:0] || w[70:23] != position[56:9])
        fail($sformatf("%s: own position %0d/%0d, expected %0d/%0d", where, w[70:23], w[22:14], position[56:9], position[8:0]));
    if (w[102:71] != exp_hash[p])
        fail($sformatf("%s: hash 0x%08h, expected 0x%08h", where, w[102:71], exp_hash[p]));
    if (!exp_flow[p] && w[103])
        fail($sformatf("%s: back-pointer valid without a flow", where));
    if (exp_flow[p] && flow_index >= 0 && flow_index < flow_count[d]) begin
        if (w[103] != flow_bpv_log[d][flow_index])
            fail($sformatf("%s: back-pointer valid %0d, the flow table answered %0d", where, w[103], flow_bpv_log[d][flow_index]));
        else if (w[103] && (w[106:104] != flow_bplane_log[d][flow_index] || w[115:107] != flow_bpaddr_log[d][flow_index]
                             || w[163:116] != flow_bplap_log[d][flow_index]))
            fail($sformatf("%s: back-pointer differs from the flow table's answer", where));
    end
    for (int i = 0; i < 6; i = i + 1)
        if (i < pkt_len[p] && w[211 - 8*i -: 8] != pool[off + i])
            fail($sformatf("%s: timestamp byte %0d is 0x%02h, expected 0x%02h", where, i, w[211 - 8*i -: 8], pool[off + i]));
    for (int i = 0; i < 2; i = i + 1)
        if (6 + i < pkt_len[p] && w[227 - 8*i -: 8] != pool[off + 6 + i])
            fail($sformatf("%s: wire_len byte %0d is 0x%02h, expected 0x%02h", where, i, w[227 - 8*i -: 8], pool[off + 6 + i]));
    if (w[241:228] != exp_bytes[p][13:0])
        fail($sformatf("%s: stored_bytes %0d, expected %0d", where, w[241:228], exp_bytes[p]));
    if (w[255:242] != 14'd0)
        fail($sformatf("%s: descriptor bits [255:242] not zero", where));
endtask

task automatic check_data(input int d, input int p, input logic [56:0] position);
    int words;
    logic [56:0] at;
    string where;
    where = $sformatf("depth %0d: %s", depth_of(d), packet_label(p));
    words = (exp_bytes[p] + 31) / 32;
    for (int j = 0; j < words; j = j + 1) begin
        at = position + 57'd1 + 57'(j);
        if (!ring_written[d][at[8:0]]) begin
            fail($sformatf("%s: data word %0d not written", where, j));
        end else begin
            for (int i = 0; i < 32 && 32*j + i < exp_bytes[p]; i = i + 1)
                if (ring_mem[d][at[8:0]][8*i +: 8] != pool[pkt_off[p] + 32*j + i]) begin
                    fail($sformatf("%s: data byte %0d is 0x%02h, expected 0x%02h", where, 32*j + i,
                                   ring_mem[d][at[8:0]][8*i +: 8], pool[pkt_off[p] + 32*j + i]));
                    break;
                end
        end
    end
endtask

// every packet since segment_begin: descriptors and data in order, flow and configuration requests, counts
task automatic segment_check_body(input int discards_expected);
    logic [56:0] position;
    int words;
    int flow_index;
    int cfg_index;
    int stored;
    int aborted;
    int configs;

    stored = 0;
    aborted = 0;
    configs = 0;
    for (int p = seg_first; p < packet_count; p = p + 1) begin
        model(p);
        stored = stored + (exp_stored[p] ? 1 : 0);
        aborted = aborted + (exp_aborted[p] ? 1 : 0);
        configs = configs + (exp_config_counted[p] ? 1 : 0);
    end

    // counts
    reg_read(PKT_STORED);
    for (int d = 0; d < NDUT; d = d + 1)
        if (reg_value[d] - seg_stored[d] != 32'(stored))
            fail($sformatf("depth %0d: PKT_STORED stepped by %0d, expected %0d", depth_of(d), reg_value[d] - seg_stored[d], stored));
    reg_read(PKT_ABORTED);
    for (int d = 0; d < NDUT; d = d + 1)
        if (reg_value[d] - seg_aborted[d] != 32'(aborted))
            fail($sformatf("depth %0d: PKT_ABORTED stepped by %0d, expected %0d", depth_of(d), reg_value[d] - seg_aborted[d], aborted));
    reg_read(CFG_PACKETS);
    for (int d = 0; d < NDUT; d = d + 1)
        if (reg_value[d] - seg_configs[d] != 32'(configs))
            fail($sformatf("depth %0d: CFG_PACKETS stepped by %0d, expected %0d", depth_of(d), reg_value[d] - seg_configs[d], configs));
    reg_read(PKT_DISCARDED);
    for (int d = 0; d < NDUT; d = d + 1)
        if (reg_value[d] - seg_discarded[d] != 32'(discards_expected))
            fail($sformatf("depth %0d: PKT_DISCARDED stepped by %0d, expected %0d", depth_of(d), reg_value[d] - seg_discarded[d], discards_expected));
    reg_read(LANE_STATUS);
    for (int d = 0; d < NDUT; d = d + 1)
        if (reg_value[d][31:16] != seg_status[d][31:16])
            fail($sformatf("depth %0d: crossing-FIFO drops stepped by %0d", depth_of(d), reg_value[d][31:16] - seg_status[d][31:16]));

    // ring, flow and configuration records
    for (int d = 0; d < NDUT; d = d + 1) begin
        position = seg_start[d];
        words = 0;
        flow_index = seg_flow_start[d];
        cfg_index = seg_cfg_start[d];
        for (int p = seg_first; p < packet_count; p = p + 1) begin
            if (exp_stored[p]) begin
                if (exp_flow[p]) begin
                    if (flow_index >= flow_count[d])
                        fail($sformatf("depth %0d: %s: no flow request", depth_of(d), packet_label(p)));
                    else if (flow_hash_log[d][flow_index] != exp_hash[p] || flow_pos_log[d][flow_index] != position)
                        fail($sformatf("depth %0d: %s: flow request hash 0x%08h at %0d/%0d, expected 0x%08h at %0d/%0d",
                                       depth_of(d), packet_label(p), flow_hash_log[d][flow_index],
                                       flow_pos_log[d][flow_index][56:9], flow_pos_log[d][flow_index][8:0],
                                       exp_hash[p], position[56:9], position[8:0]));
                end
                check_descriptor(d, p, position, exp_flow[p] ? flow_index : -1);
                check_data(d, p, position);
                if (exp_flow[p])
                    flow_index = flow_index + 1;
                words = words + 1 + (exp_bytes[p] + 31) / 32;
                position = position + 57'd1 + 57'((exp_bytes[p] + 31) / 32);
            end
            if (exp_cfg_req[p]) begin
                if (cfg_index >= cfg_count[d])
                    fail($sformatf("depth %0d: %s: no configuration access", depth_of(d), packet_label(p)));
                else if (cfg_write_log[d][cfg_index] != exp_cfg_write[p] || cfg_addr_log[d][cfg_index] != exp_cfg_addr[p]
                         || cfg_wdata_log[d][cfg_index] != exp_cfg_wdata[p] || cfg_tag_log[d][cfg_index] != exp_cfg_tag[p])
                    fail($sformatf("depth %0d: %s: configuration access write %0d addr 0x%04h data 0x%08h tag 0x%02h, expected %0d 0x%04h 0x%08h 0x%02h",
                                   depth_of(d), packet_label(p), cfg_write_log[d][cfg_index], cfg_addr_log[d][cfg_index],
                                   cfg_wdata_log[d][cfg_index], cfg_tag_log[d][cfg_index], exp_cfg_write[p],
                                   exp_cfg_addr[p], exp_cfg_wdata[p], exp_cfg_tag[p]));
                cfg_index = cfg_index + 1;
            end
        end
        if (flow_count[d] != flow_index)
            fail($sformatf("depth %0d: %0d flow requests, expected %0d", depth_of(d), flow_count[d] - seg_flow_start[d],
                           flow_index - seg_flow_start[d]));
        if (cfg_count[d] != cfg_index) begin
            fail($sformatf("depth %0d: %0d configuration accesses, expected %0d", depth_of(d), cfg_count[d] - seg_cfg_start[d],
                           cfg_index - seg_cfg_start[d]));
            for (int k = cfg_index; k < cfg_count[d] && k < cfg_index + 2; k = k + 1)
                fail($sformatf("depth %0d: extra access write %0d addr 0x%04h data 0x%08h tag 0x%02h", depth_of(d),
                               cfg_write_log[d][k], cfg_addr_log[d][k], cfg_wdata_log[d][k], cfg_tag_log[d][k]));
        end
        if (ring_wptr[d] != position)
            fail($sformatf("depth %0d: write pointer %0d/%0d, expected %0d/%0d", depth_of(d), ring_wptr[d][56:9],
                           ring_wptr[d][8:0], position[56:9], position[8:0]));
        if (ring_writes[d] != words)
            fail($sformatf("depth %0d: %0d ring writes, expected %0d", depth_of(d), ring_writes[d], words));
        if (phase_errors[d] != 0)
            fail($sformatf("depth %0d: %0d ring writes in the wrong phase", depth_of(d), phase_errors[d]));
        if (flow_overlaps[d] != 0)
            fail($sformatf("depth %0d: %0d flow requests while one was outstanding", depth_of(d), flow_overlaps[d]));
    end
endtask

// each of these runs in one process of its own, so that its code exists once however often it is asked for
bit send_pending = 1'b0;
int send_packet;
int send_gap;
bit begin_pending = 1'b0;
bit check_pending = 1'b0;
int check_discards;

initial forever begin
    wait (recover_pending);
    recover();
    recover_pending = 1'b0;
end

initial forever begin
    wait (send_pending);
    send_body(send_packet, send_gap);
    send_pending = 1'b0;
end

initial forever begin
    wait (begin_pending);
    segment_begin_body();
    begin_pending = 1'b0;
end

initial forever begin
    wait (check_pending);
    segment_check_body(check_discards);
    check_pending = 1'b0;
end

task automatic send(input int p, input int gap);
    send_packet = p;
    send_gap = gap;
    send_pending = 1'b1;
    wait (!send_pending);
endtask

task automatic segment_begin();
    begin_pending = 1'b1;
    wait (!begin_pending);
endtask

task automatic segment_check(input int discards_expected);
    check_discards = discards_expected;
    check_pending = 1'b1;
    wait (!check_pending);
endtask

// long enough for the request point, hash, flow response and descriptor of the last packet
task automatic settle();
    if (!lane_stopped)
        wait_lane(40);
    wait_core(160);
endtask

// the gearbox holds the image at bytes 20 to 31 just before a short packet
task automatic check_leftover(input int k);
    logic [255:0] word;
    for (int d = 0; d < NDUT; d = d + 1) begin
        case (d)
            0: word = lane_dut[0].u_lane.u_front.u_gearbox.word;
            1: word = lane_dut[1].u_lane.u_front.u_gearbox.word;
            default: word = lane_dut[2].u_lane.u_front.u_gearbox.word;
        endcase
        for (int i = 20; i < 32; i = i + 1)
            if (word[8*i +: 8] != image[k][i]) begin
                fail($sformatf("depth %0d: leftover byte %0d is 0x%02h, not image %s's 0x%02h", depth_of(d), i,
                               word[8*i +: 8], image_name[k], image[k][i]));
                break;
            end
    end
endtask

// cases
task automatic leftover_case(input int k, input int n);
    int p;
    case_begin($sformatf("leftover %s, short packet of %0d lane bytes, own bytes copied and plain", image_name[k], n));
    segment_begin();
    for (int variant = 0; variant < 2; variant = variant + 1) begin
        p = make_prep(k);
        send(p, 1);
        p = make_short(n, k, variant == 0);
        wait_lane(3);
        check_leftover(k);
        send(p, 2);
    end
    settle();
    segment_check(0);
    case_end();
endtask

task automatic ports_end_case(input string name, input int kind, input int tags, input [15:0] outer, input [15:0] inner,
                              input int header_words, input [7:0] protocol, input [15:0] fragment, input int short_n);
    int p;
    case_begin($sformatf("transport ports end, %s, %0d and %0d lane bytes", name, short_n, short_n + 2));
    segment_begin();
    send(make_prep(0), 1);
    for (int extra = 0; extra <= 2; extra = extra + 2) begin
        if (kind == 4)
            p = make_ipv4(200, short_n + extra, tags, outer, inner, header_words, protocol, fragment, 16'd1000 + 16'(extra));
        else
            p = make_ipv6(200, short_n + extra, tags, outer, inner, protocol, 16'd2000 + 16'(extra));
        send(p, 1);
    end
    // the same packets again with the runt behind, so a later start meets the waiting flow
    for (int extra = 0; extra <= 2; extra = extra + 2) begin
        if (kind == 4)
            p = make_ipv4(200, short_n + extra, tags, outer, inner, header_words, protocol, fragment, 16'd1000 + 16'(extra));
        else
            p = make_ipv6(200, short_n + extra, tags, outer, inner, protocol, 16'd2000 + 16'(extra));
        send(p, 1);
        send(make_short(20, 0, 1'b0), 30);
    end
    settle();
    segment_check(0);
    case_end();
endtask

task automatic runt_burst_case(input int k, input int n, input int count);
    case_begin($sformatf("back-to-back runts of %0d lane bytes behind leftover %s, %0d of them", n, image_name[k], count));
    segment_begin();
    send(make_prep(k), 1);
    for (int i = 0; i < count; i = i + 1)
        send(make_short(n, k, 1'b0), 1);
    settle();
    segment_check(0);
    case_end();
endtask

task automatic mixed_burst_case(input int count);
    case_begin($sformatf("back-to-back runts of 20 and 22 lane bytes behind leftover cfg_untagged, %0d of them", count));
    segment_begin();
    send(make_prep(0), 1);
    for (int i = 0; i < count; i = i + 1)
        send(make_short(i % 2 == 0 ? 20 : 22, 0, 1'b1), 1);
    settle();
    segment_check(0);
    case_end();
endtask

task automatic reset_case(input int kind);
    string name;
    name = kind == 0 ? "lane reset" : kind == 1 ? "core reset" : "core reset with a lane reset inside it";
    case_begin($sformatf("%s between the packet that leaves cfg_untagged and short packets", name));
    segment_begin();
    send(make_prep(0), 1);
    settle();
    segment_check(0);
    if (kind == 0)
        lane_reset();
    else
        core_reset(kind == 2);
    wait_running();
    wait_lane(20);
    segment_begin();
    check_leftover(0);
    send(make_short(20, 0, 1'b0), 2);
    send(make_short(2, 0, 1'b0), 2);
    send(make_short(22, 0, 1'b1), 2);
    send(make_short(28, 3, 1'b1), 2);
    send(make_ipv4(100, -1, 0, 16'h0, 16'h0, 5, 8'd6, 16'h0, 16'd7), 2);
    settle();
    segment_check(0);
    case_end();
endtask

task automatic clock_stop_case(input int kind);
    case_begin(kind == 0 ? "lane clock stopped between the packet that leaves cfg_untagged and short packets"
                         : "lane clock stopped four rising edges after a short packet behind leftover cfg_untagged");
    segment_begin();
    send(make_prep(0), 1);
    if (kind == 0) begin
        settle();
        stop_lane_clock_after_last();
        wait_core(3000);
        lane_stopped = 1'b0;
        wait_lane(10);
        check_leftover(0);
        send(make_short(20, 0, 1'b0), 2);
        send(make_short(24, 1, 1'b1), 2);
        send(make_short(2, 0, 1'b0), 2);
        settle();
        segment_check(0);
    end else begin
        send(make_short(20, 0, 1'b0), 1);
        stop_lane_clock_after_last();
        settle();
        segment_check(0);
        reg_read(LANE_STATUS);
        for (int d = 0; d < NDUT; d = d + 1)
            if (reg_value[d][0] != 1'b1)
                fail($sformatf("depth %0d: core side stopped while the lane clock is stopped", depth_of(d)));
        lane_stopped = 1'b0;
        wait_lane(10);
        segment_begin();
        send(make_short(26, 2, 1'b0), 2);
        settle();
        segment_check(0);
    end
    case_end();
endtask

task automatic well_formed_case(input int k);
    case_begin($sformatf("well-formed packets behind leftover %s", image_name[k]));
    segment_begin();
    send(make_prep(k), 1);
    send(make_ipv4(60, -1, 0, 16'h0, 16'h0, 5, 8'd6, 16'h0, 16'd100), 1);
    send(make_prep(k), 1);
    send(make_ipv4(61, -1, 1, 16'h8100, 16'h0, 5, 8'd17, 16'h0, 16'd101), 1);
    send(make_prep(k), 1);
    send(make_ipv4(64, -1, 2, 16'h88A8, 16'h8100, 5, 8'd6, 16'h2000, 16'd102), 1);
    send(make_prep(k), 1);
    send(make_ipv4(120, -1, 0, 16'h0, 16'h0, 7, 8'd17, 16'h0, 16'd103), 1);
    send(make_prep(k), 1);
    send(make_ipv4(90, -1, 0, 16'h0, 16'h0, 5, 8'd6, 16'h0010, 16'd104), 1);
    send(make_prep(k), 1);
    send(make_ipv4(90, -1, 0, 16'h0, 16'h0, 5, 8'd1, 16'h0, 16'd105), 1);
    send(make_prep(k), 1);
    send(make_ipv6(90, -1, 0, 16'h0, 16'h0, 8'd6, 16'd106), 1);
    send(make_prep(k), 1);
    send(make_ipv6(200, -1, 2, 16'h8100, 16'h8100, 8'd17, 16'd107), 1);
    send(make_prep(k), 1);
    send(make_ipv6(90, -1, 1, 16'h88A8, 16'h0, 8'd58, 16'd108), 1);
    send(make_prep(k), 1);
    send(make_other(61, 16'h0806), 1);
    send(make_ipv4(60, -1, 0, 16'h0, 16'h0, 5, 8'd6, 16'h0, 16'd100), 1);
    settle();
    segment_check(0);
    case_end();
endtask

task automatic config_case(input int tags, input [15:0] outer, input [15:0] inner, input int k);
    int base;
    case_begin($sformatf("configuration packets with %0d tags (0x%04h, 0x%04h), whole and ending inside the command", tags, outer, inner));
    segment_begin();
    send(make_prep(k), 1);
    send(make_config(60, -1, tags, outer, inner, 8'h01, 8'h31, 16'h0514, 32'h11223344), 1);
    send(make_config(60, -1, tags, outer, inner, 8'h02, 8'h32, 16'h0804, 32'h0), 1);
    send(make_config(61, -1, tags, outer, inner, 8'h07, 8'h33, 16'h0818, 32'h55667788), 1);
    send(make_config(200, -1, tags, outer, inner, 8'h02, 8'h34, 16'h0815, 32'h0), 1);
    base = 22 + 4 * tags;
    // a runt with a whole command leaves it in the packing register for the shorter one behind it
    for (int n = base - 2; n < base + 8; n = n + 2) begin
        send(make_config(60, base + 8, tags, outer, inner, 8'h01, 8'h40, 16'h0500, 32'hCAFEF00D), 1);
        send(make_config(60, n, tags, outer, inner, 8'h01, 8'h41, 16'h0514, 32'h0BADBEEF), 1);
    end
    send(make_prep(k), 1);
    for (int n = base - 2; n <= base + 8; n = n + 2)
        send(make_config(60, n, tags, outer, inner, 8'h01, 8'h42, 16'h0514, 32'h0BADBEEF), 1);
    settle();
    segment_check(0);
    case_end();
endtask

// two packets waiting for their request point, then a runt
task automatic waiting_then_runt_case(input int first_n, input int second_n, input int runt_n, input int response_edges);
    case_begin($sformatf("runt of %0d lane bytes after IPv4 packets of %0d and %0d lane bytes that wait for their request point, flow response after %0d edges",
                         runt_n, first_n, second_n, response_edges));
    flow_delay = response_edges - 2;
    segment_begin();
    send(make_prep(5), 1);
    send(make_ipv4(first_n < 68 ? 200 : first_n - 8, first_n, 0, 16'h0, 16'h0, 5, 8'd6, 16'h0, 16'd3000), 1);
    send(make_ipv4(second_n < 68 ? 200 : second_n - 8, second_n, 0, 16'h0, 16'h0, 5, 8'd6, 16'h0, 16'd3001), 1);
    send(make_short(runt_n, 5, 1'b0), 1);
    settle();
    segment_check(0);
    flow_delay = 3;
    case_end();
endtask

// minimum frames at full rate with the slowest flow response the partition ports allow
task automatic minimum_frames_case(input int count, input int response_edges);
    case_begin($sformatf("%0d minimum frames back to back, flow response after %0d edges", count, response_edges));
    flow_delay = response_edges - 2;
    segment_begin();
    for (int i = 0; i < count; i = i + 1)
        send(make_ipv4(60, -1, 0, 16'h0, 16'h0, 5, i % 2 ? 8'd17 : 8'd6, 16'h0, 16'd4000 + 16'(i)), 1);
    settle();
    segment_check(0);
    flow_delay = 3;
    case_end();
endtask

// slow flow responses for packets of 46 lane bytes back to back, then spaced traffic that needs both descriptor contexts
task automatic overlap_aftermath_case();
    case_begin("packets of 46 lane bytes back to back with flow responses after 29 edges, then spaced well-formed packets");
    flow_delay = 27;
    segment_begin();
    send(make_ipv4(200, 46, 0, 16'h0, 16'h0, 5, 8'd6, 16'h0, 16'd5000), 1);
    send(make_ipv4(200, 46, 0, 16'h0, 16'h0, 5, 8'd6, 16'h0, 16'd5001), 1);
    wait_lane(100);
    flow_delay = 3;
    for (int i = 0; i < 6; i = i + 1) begin
        send(make_ipv4(60, -1, 0, 16'h0, 16'h0, 5, 8'd17, 16'h0, 16'd5002 + 16'(i)), 1);
        send(make_short(4, 5, 1'b0), 30);
    end
    settle();
    segment_check(0);
    case_end();
endtask

task automatic crc_case();
    logic [31:0] c;
    string text;
    case_begin("flow hash model, check value of 123456789");
    text = "123456789";
    c = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i = i + 1)
        c = crc_step(c, text[i]);
    if (~c != 32'hE3069283)
        fail($sformatf("check value 0x%08h", ~c));
    case_end();
endtask

// a bad model or a mismatch in the checker itself shows here
task automatic checker_case();
    int p;
    case_begin("checker catches a packet that is expected but never sent");
    segment_begin();
    p = make_short(20, 7, 1'b0);
    settle();
    segment_check(0);
    if (case_errors != 0) begin
        case_errors = 0;
        case_messages.delete();
    end else begin
        fail("an unsent packet passed the check");
    end
    packet_count = p;
    case_end();
endtask

int lengths [13] = '{2, 4, 8, 16, 18, 20, 22, 24, 26, 28, 30, 32, 34};
int waiting_first [15] = '{46, 46, 46, 46, 46, 68, 46, 46, 46, 46, 50, 68, 68, 68, 68};
int waiting_second [15] = '{46, 46, 46, 46, 46, 46, 46, 46, 46, 46, 50, 68, 68, 68, 68};
int waiting_runt [15] = '{2, 4, 8, 14, 20, 2, 20, 20, 20, 30, 20, 2, 8, 20, 30};
int waiting_edges [15] = '{5, 5, 5, 5, 5, 5, 27, 28, 29, 29, 29, 29, 29, 29, 29};

initial begin
    for (int d = 0; d < NDUT; d = d + 1) begin
        flow_count[d] = 0;
        flow_epoch[d] = 0;
        cfg_count[d] = 0;
        flow_rsp_valid[d] = 1'b0;
        flow_rsp_bp_valid[d] = 1'b0;
        flow_rsp_bp_lane[d] = 3'd0;
        flow_rsp_bp_addr[d] = 9'd0;
        flow_rsp_bp_lap[d] = 48'd0;
    end
    init_images();
    crc_case();

    // power-up: lane reset for eight edges before the core reset rises
    case_begin("power-up");
    wait_lane(10);
    lane_rst_n = 1'b1;
    wait_core(10);
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
    wait_running();
    case_end();

    checker_case();

    for (int k = 0; k < IMAGES; k = k + 1)
        foreach (lengths[i])
            leftover_case(k, lengths[i]);

    ports_end_case("IPv4 TCP untagged", 4, 0, 16'h0, 16'h0, 5, 8'd6, 16'h0, 44);
    ports_end_case("IPv4 UDP untagged", 4, 0, 16'h0, 16'h0, 5, 8'd17, 16'h0, 44);
    ports_end_case("IPv4 TCP behind 0x8100", 4, 1, 16'h8100, 16'h0, 5, 8'd6, 16'h0, 48);
    ports_end_case("IPv4 TCP behind 0x88A8", 4, 1, 16'h88A8, 16'h0, 5, 8'd6, 16'h0, 48);
    ports_end_case("IPv4 UDP behind 0x88A8 and 0x8100", 4, 2, 16'h88A8, 16'h8100, 5, 8'd17, 16'h0, 52);
    ports_end_case("IPv4 TCP behind 0x8100 and 0x8100", 4, 2, 16'h8100, 16'h8100, 5, 8'd6, 16'h0, 52);
    ports_end_case("IPv4 TCP with one option word", 4, 0, 16'h0, 16'h0, 6, 8'd6, 16'h0, 48);
    ports_end_case("IPv4 UDP with ten option words behind two tags", 4, 2, 16'h88A8, 16'h8100, 15, 8'd17, 16'h0, 92);
    ports_end_case("IPv4 TCP fragment", 4, 0, 16'h0, 16'h0, 5, 8'd6, 16'h0001, 44);
    ports_end_case("IPv4 ICMP", 4, 0, 16'h0, 16'h0, 5, 8'd1, 16'h0, 44);
    ports_end_case("IPv6 TCP untagged", 6, 0, 16'h0, 16'h0, 5, 8'd6, 16'h0, 64);
    ports_end_case("IPv6 UDP behind 0x8100", 6, 1, 16'h8100, 16'h0, 5, 8'd17, 16'h0, 68);
    ports_end_case("IPv6 TCP behind 0x88A8 and 0x8100", 6, 2, 16'h88A8, 16'h8100, 5, 8'd6, 16'h0, 72);
    ports_end_case("IPv6 ICMPv6", 6, 0, 16'h0, 16'h0, 5, 8'd58, 16'h0, 64);

    for (int k = 0; k < IMAGES; k = k + 1)
        well_formed_case(k);

    config_case(0, 16'h0, 16'h0, 0);
    config_case(1, 16'h8100, 16'h0, 1);
    config_case(1, 16'h88A8, 16'h0, 2);
    config_case(2, 16'h8100, 16'h8100, 3);
    config_case(2, 16'h88A8, 16'h8100, 4);
    config_case(2, 16'h88A8, 16'h88A8, 4);

    foreach (lengths[i])
        if (lengths[i] <= 8)
            for (int count = 4; count <= 7; count = count + 1)
                runt_burst_case(0, lengths[i], count);
    runt_burst_case(0, 2, 12);
    runt_burst_case(0, 2, 60);
    runt_burst_case(3, 4, 60);
    runt_burst_case(0, 20, 24);
    runt_burst_case(6, 28, 24);
    mixed_burst_case(24);

    reset_case(0);
    reset_case(1);
    reset_case(2);
    clock_stop_case(0);
    clock_stop_case(1);

    foreach (waiting_first[i])
        waiting_then_runt_case(waiting_first[i], waiting_second[i], waiting_runt[i], waiting_edges[i]);
    minimum_frames_case(12, 5);
    minimum_frames_case(12, 29);
    overlap_aftermath_case();

    $display("CASES %0d FAILED %0d", cases_run, cases_failed);
    $display("DONE");
    $finish;
end

initial begin
    #(50_000_000_000);
    $display("FAIL watchdog: simulation did not finish");
    $finish;
end

endmodule
