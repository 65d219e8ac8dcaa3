`timescale 1ns/1ps

module dojran_cap_tb;

  localparam int LANES = 8;
  localparam int RING_WORDS = 512;

  // bounds on latencies that the interface leaves open, allowed by the bench and no more
  localparam real FLOW_LATENCY_NS = 80.0;
  localparam real DESCRIPTOR_LATENCY_NS = 150.0;
  localparam real SETTLE_NS = 300.0;

  // a trigger's lookup reads its bucket at most this many core cycles after the start record has left
  localparam int LOOKUP_WINDOW_CYCLES = 25;

  // same-bucket requests from two lanes closer than this have no defined order, so the bench never makes them
  localparam real REQUEST_GUARD_NS = 6.5;

  localparam int FATE_PENDING = 0;
  localparam int FATE_STORED = 1;
  localparam int FATE_DISCARDED = 2;
  localparam int FATE_MAYBE = 3;
  localparam int FATE_DECODED = 4;

  localparam int MODE_STORE = 0;
  localparam int MODE_DISCARD = 1;
  localparam int MODE_DISCARD_UNCOUNTED = 2;
  localparam int MODE_MAYBE = 3;

  localparam int KIND_FLOW = 0;
  localparam int KIND_FRAGMENT = 1;
  localparam int KIND_OTHER_PROTOCOL = 2;
  localparam int KIND_NON_IP = 3;
  localparam int KIND_CONFIG = 4;

  localparam int SHAPE_GOOD = 0;
  localparam int SHAPE_RUNT = 1;
  localparam int SHAPE_LONGER = 2;
  localparam int SHAPE_SHORTER = 3;
  localparam int SHAPE_OVERSIZE = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  wire  [7:0]   lane_fclk;
  wire  [127:0] lane_data;
  wire  [7:0]   lane_frame;
  logic [7:0]   lane_rst_n = 8'h00;
  logic         trig_valid = 1'b0;
  wire          trig_ready;
  logic [31:0]  trig_hash = 32'd0;
  logic [295:0] trig_tuple = 296'd0;
  wire  [255:0] exp_tdata;
  wire  [31:0]  exp_tkeep;
  wire          exp_tlast;
  wire          exp_tvalid;
  logic         exp_tready = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = 36'd0;
  wire  [35:0]  scan_out;

  dojran_cap dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lane_fclk  (lane_fclk),
    .lane_data  (lane_data),
    .lane_frame (lane_frame),
    .lane_rst_n (lane_rst_n),
    .trig_valid (trig_valid),
    .trig_ready (trig_ready),
    .trig_hash  (trig_hash),
    .trig_tuple (trig_tuple),
    .exp_tdata  (exp_tdata),
    .exp_tkeep  (exp_tkeep),
    .exp_tlast  (exp_tlast),
    .exp_tvalid (exp_tvalid),
    .exp_tready (exp_tready),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  typedef class Packet;
  typedef class Access;

  class Flow;
    bit ipv6;
    bit udp;
    logic [127:0] source;
    logic [127:0] destination;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [295:0] tuple;
    logic [31:0] hash;
  endclass

  class Spec;
    int kind = KIND_FLOW;
    int shape = SHAPE_GOOD;
    Flow flow;
    int wire_len = 60;
    int frame_len = -1;
    int vlans = 0;
    logic [15:0] tpid0 = 16'h8100;
    logic [15:0] tpid1 = 16'h8100;
    int ihl = 5;
    int fragment = 0;
    int fragment_offset = 0;
    logic [7:0] protocol = 8'd1;
    logic [15:0] ethertype = 16'h88CC;
    logic [7:0] op = 8'h02;
    logic [7:0] tag = 8'h00;
    logic [15:0] address = 16'h0000;
    logic [31:0] data = 32'h0;
    int lane_bytes = -1;
  endclass

  class Packet;
    int id;
    int lane;
    int epoch;
    byte unsigned bytes[$];
    int wire_len;
    logic [47:0] timestamp;
    bit is_config;
    bit has_flow;
    logic [31:0] hash;
    bit aborted;
    int stored_bytes;
    bit cut;
    int max_words;
    int cut_cycles;
    int pos_slack;
    int fate;
    bit counted;
    longint pos;
    bit started;
    bit ended;
    real t_start;
    real t_end;
    int start_cycle;
    bit linked;
    real t_request;
    bit written;
    real t_written;
    Packet bp;
    bit bp_null_allowed;
    bit link_optional;
    Access access;
  endclass

  class Access;
    int lane_in;
    bit write;
    bit valid_op;
    logic [7:0] tag;
    logic [15:0] address;
    logic [31:0] data;
    Packet packet;
    int epoch;
    bit responded;
    bit droppable;
    bit optional;
    real t_response;
    logic [31:0] read_data;
    logic [15:0] read_drops;
    int status_mask = -1;
  endclass

  class Record;
    logic [255:0] words[$];
    logic [31:0] keeps[$];
    bit lap_possible[$];
  endclass

  class Walk;
    int number;
    logic [31:0] hash;
    logic [295:0] tuple;
    int limit;
    int export_limits[$];
    int epoch;
    real t_accept;
    longint accept_cycle;
    real t_start_record;
    real t_end_record;
    bit lookup_seen;
    real t_lookup;
    Packet head;
    longint first_cycle;
    longint last_cycle;
    longint transfers_before;
    longint transfers;
    bit accepted;
    bit started;
    bit done;
    Record records[$];
    int exported;
    int open_passed;
    int aborted_passed;
    int reason;
  endclass

  typedef struct {
    logic [15:0] h0;
    logic [15:0] h1;
    bit f0;
    bit f1;
    int id;
    bit first;
    bit last;
  } slot_t;

  typedef struct {
    real t;
    longint wptr;
  } checkpoint_t;

  typedef struct {
    real t;
    int lane;
    int bucket;
  } plan_t;

  class Model;

  logic s_core_rst_n;
  logic s_tvalid;
  logic s_tready;
  logic [255:0] s_tdata;
  logic [31:0] s_tkeep;
  logic s_tlast;
  logic s_trig_valid;
  logic s_trig_ready;

    longint unsigned rng_state;
    int errors;
    bit checks_armed;
    int epoch;
    bit quiet_log;
    bit debug_plans;
    bit counters_read;

    Packet packets[$];
    Access accesses[$];
    Packet linked[$];
    Packet bucket_head[int];
    plan_t plans[$];

    slot_t lane_queue[LANES][$];
    Packet lane_current[LANES];
    Packet lane_requests[LANES][$];
    checkpoint_t lane_checkpoints[LANES][$];
    Access reads_pending[LANES][$];
    real lane_period[LANES];
    real lane_phase[LANES];
    real lane_next_rise[LANES];
    real lane_resume[LANES];
    int lane_cycle[LANES];
    bit lane_stop[LANES];
    bit lane_stopped[LANES];
    int lane_mode[LANES];
    longint lane_wptr[LANES];
    bit lane_synced[LANES];
    longint lane_hi[LANES];
    Packet lane_cut[LANES];
    Packet lane_maybe[LANES];
    int lane_status_mask[LANES];
    bit generator_on[LANES];
    int generator_policy;

    Walk trigger_queue[$];
    Walk trigger_driving;
    bit trigger_taken;
    Walk walks_waiting[$];
    Walk walk_current;
    Walk walks_done[$];
    int trigger_count;
    real accept_times[$];
    real last_walk_end;

    int ready_mode;
    int ready_percent;
    int walk_limit_model;
    int next_tag;
    int drops_expected;

    logic [255:0] record_words[$];
    logic [31:0] record_keeps[$];
    bit record_lap[$];
    longint record_first_cycle;
    longint core_cycle;
    longint transfers_total;
    int packet_records_seen;
    int reset_cycles;
    int release_cycles;
    bit ready_seen;
    bit ready_low_seen;
    real t_ready;
    real t_core_release;
    bit prev_valid;
    bit prev_ready;
    logic [255:0] prev_data;
    logic [31:0] prev_keep;
    bit prev_last;
    int last_drops_field;

    Flow flows[$];
    Flow lone_flows[$];

    // top bit of the bucket tag: hash[26:11], or hash[27:11] in release 1.3's format
    int tag_top = 26;

    real request_guard = REQUEST_GUARD_NS;

    // same-flow pairs of two lanes that may be chained in either order, older first in the model's chain
    Packet either_older[$];
    Packet either_newer[$];
    bit either_settled[$];
    int either_swapped;
    string walk_reasons[$];

    // WALK_LIMIT in the cycle before each export's descriptor check, from the probe in walker order
    bit limit_probe;
    int limit_queue[$];

    // lookup reads in walker order and the edge of each head write, from the bucket probe
    bit lookup_probe;
    real lookup_reads[$];
    real core_period;
    int heads_written;
    int heads_unmatched;
    real lookup_latest = -1.0e9;
    real head_latency_low = 1.0e9;
    real head_latency_high = -1.0e9;

    // reporting

    function void fail(string message);
      errors++;
      if (errors <= 40) $display("%10.3f ns  ERROR %s", $realtime, message);
    endfunction

    // a run's closing verdict, printed whatever the count of earlier errors
    function void fail_final(string message);
      errors++;
      $display("%10.3f ns  ERROR %s", $realtime, message);
    endfunction

    function void note(string message);
      if (!quiet_log) $display("%10.3f ns  %s", $realtime, message);
    endfunction

    // random numbers

    function int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[47:16];
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (rand32() % 100) < percent;
    endfunction

    // flow hash

    function logic [31:0] crc32c(byte unsigned data[$]);
      logic [31:0] crc;
      crc = 32'hFFFFFFFF;
      foreach (data[i]) begin
        crc ^= {24'd0, data[i]};
        for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'h82F63B78 : crc >> 1;
      end
      return ~crc;
    endfunction

    function logic [31:0] tuple_hash(logic [295:0] tuple);
      byte unsigned data[$];
      for (int i = 36; i >= 0; i--) data.push_back(tuple[8*i +: 8]);
      return crc32c(data);
    endfunction

    function void check_crc();
      byte unsigned data[$];
      string text = "123456789";
      logic [31:0] value;
      for (int i = 0; i < text.len(); i++) data.push_back(text[i]);
      value = crc32c(data);
      if (value !== 32'hE3069283) fail($sformatf("crc32c check value %08h, expected e3069283", value));
    endfunction

    function bit same_tag(logic [31:0] a, logic [31:0] b);
      logic [31:0] mask = ((32'd1 << (tag_top + 1)) - 32'd1) & ~32'h7FF;
      return (a & mask) == (b & mask);
    endfunction

    // flows

    function void finish_flow(Flow f);
      logic [7:0] protocol;
      protocol = f.udp ? 8'd17 : 8'd6;
      if (f.ipv6) f.tuple = {f.source, f.destination, f.source_port, f.destination_port, protocol};
      else f.tuple = {80'd0, 16'hFFFF, f.source[31:0], 80'd0, 16'hFFFF, f.destination[31:0], f.source_port, f.destination_port, protocol};
      f.hash = tuple_hash(f.tuple);
    endfunction

    function Flow new_flow(bit ipv6, bit udp);
      Flow f = new;
      f.ipv6 = ipv6;
      f.udp = udp;
      f.source = {rand32(), rand32(), rand32(), rand32()};
      f.destination = {rand32(), rand32(), rand32(), rand32()};
      if (!ipv6) begin
        f.source[127:32] = 0;
        f.destination[127:32] = 0;
      end
      f.source_port = 16'(rand32());
      f.destination_port = 16'(rand32());
      finish_flow(f);
      return f;
    endfunction

    function Flow new_flow_in_bucket(bit ipv6, bit udp, logic [31:0] other);
      Flow f;
      for (int tries = 0; tries < 100000; tries++) begin
        f = new_flow(ipv6, udp);
        if (f.hash[10:0] == other[10:0] && !same_tag(f.hash, other)) return f;
      end
      fail("bench: no colliding flow found");
      return f;
    endfunction

    // flow in a bucket of its own
    function Flow new_flow_alone();
      Flow f;
      for (int tries = 0; tries < 10000; tries++) begin
        bit taken;
        f = new_flow(chance(50), chance(50));
        taken = bucket_head.exists(int'(f.hash[10:0]));
        foreach (flows[i]) if (flows[i].hash[10:0] == f.hash[10:0]) taken = 1;
        foreach (lone_flows[i]) if (lone_flows[i].hash[10:0] == f.hash[10:0]) taken = 1;
        if (!taken) begin
          lone_flows.push_back(f);
          return f;
        end
      end
      fail("bench: no free bucket for a flow");
      return f;
    endfunction

    // an IPv4 flow of the given bank in a bucket of its own
    function Flow new_flow_in_bank(int bank);
      Flow f;
      for (int tries = 0; tries < 200000; tries++) begin
        bit taken;
        f = new_flow(1'b0, chance(50));
        if (f.hash[2:0] != bank[2:0]) continue;
        taken = bucket_head.exists(int'(f.hash[10:0]));
        foreach (flows[i]) if (flows[i].hash[10:0] == f.hash[10:0]) taken = 1;
        foreach (lone_flows[i]) if (lone_flows[i].hash[10:0] == f.hash[10:0]) taken = 1;
        if (!taken) begin
          lone_flows.push_back(f);
          return f;
        end
      end
      fail($sformatf("bench: no free bucket left in bank %0d", bank));
      return f;
    endfunction

    function Flow new_flow_at(bit ipv6, bit udp, int bank, bit address_bit);
      Flow f;
      for (int tries = 0; tries < 10000; tries++) begin
        f = new_flow(ipv6, udp);
        if (f.hash[2:0] == bank[2:0] && f.hash[5] == address_bit) return f;
      end
      fail("bench: no flow found for the bank");
      return f;
    endfunction

    function Flow flow_changed(Flow f, logic [63:0] change);
      Flow g = new;
      g.ipv6 = f.ipv6;
      g.udp = f.udp;
      g.source = f.source;
      g.destination = f.destination;
      g.source[31:0] ^= change[63:32];
      g.source_port = f.source_port ^ change[31:16];
      g.destination_port = f.destination_port ^ change[15:0];
      finish_flow(g);
      return g;
    endfunction

    // a flow with the bucket and tag of f whose hash differs in bits [31:28]; the crc is affine, so the
    // hash changes of single tuple bits add up, and elimination on bits [27:0] finds a suitable set of bits
    function Flow flow_beside(Flow f);
      logic [31:0] rows[$];
      logic [63:0] row_change[$];
      int pivots[$];
      for (int j = 0; j < 64; j++) begin
        logic [63:0] change = 64'd1 << j;
        Flow g = flow_changed(f, change);
        logic [31:0] effect = g.hash ^ f.hash;
        foreach (rows[i]) if (effect[pivots[i]]) begin
          effect ^= rows[i];
          change ^= row_change[i];
        end
        if (effect[27:0] == 0) begin
          if (effect[31:28] != 0) return flow_changed(f, change);
        end else begin
          int pivot = 0;
          while (!effect[pivot]) pivot++;
          rows.push_back(effect);
          row_change.push_back(change);
          pivots.push_back(pivot);
        end
      end
      fail("bench: no flow found beside the given one");
      return f;
    endfunction

    // frames

    function void put16(ref byte unsigned q[$], input logic [15:0] value);
      q.push_back(value[15:8]);
      q.push_back(value[7:0]);
    endfunction

    function void put32(ref byte unsigned q[$], input logic [31:0] value);
      put16(q, value[31:16]);
      put16(q, value[15:0]);
    endfunction

    function int header_bytes(Spec s);
      int n = 14 + 4 * s.vlans;
      if (s.kind == KIND_CONFIG) return n + 8;
      if (s.kind == KIND_NON_IP) return n;
      if (s.flow != null && s.flow.ipv6) n += 40;
      else n += 4 * s.ihl;
      return n + 4;
    endfunction

    function Packet build_packet(int lane, Spec s);
      Packet p = new;
      byte unsigned frame[$];
      int frame_len;
      bit ipv6;
      bit udp;
      logic [7:0] protocol;
      logic [127:0] source;
      logic [127:0] destination;
      logic [15:0] source_port;
      logic [15:0] destination_port;
      int ip_start;

      p.id = packets.size();
      p.lane = lane;
      p.wire_len = s.wire_len;
      p.timestamp = 48'h0100_0000_0000 + 48'(longint'($realtime)) + 48'(rand32() & 32'hFF);
      p.is_config = (s.kind == KIND_CONFIG);
      frame_len = s.frame_len >= 0 ? s.frame_len : s.wire_len;

      ipv6 = s.flow != null ? s.flow.ipv6 : 1'b0;
      udp = s.flow != null ? s.flow.udp : 1'b0;
      source = s.flow != null ? s.flow.source : {rand32(), rand32(), rand32(), rand32()};
      destination = s.flow != null ? s.flow.destination : {rand32(), rand32(), rand32(), rand32()};
      source_port = s.flow != null ? s.flow.source_port : 16'(rand32());
      destination_port = s.flow != null ? s.flow.destination_port : 16'(rand32());
      protocol = udp ? 8'd17 : 8'd6;
      if (s.kind == KIND_OTHER_PROTOCOL) protocol = s.protocol;

      // ethernet and tags
      put32(frame, {8'h02, 24'(rand32())});
      put16(frame, 16'(rand32()));
      put32(frame, {8'h06, 24'(rand32())});
      put16(frame, 16'(rand32()));
      if (s.vlans > 0) begin
        put16(frame, s.tpid0);
        put16(frame, {4'd0, 12'(rand32())});
      end
      if (s.vlans > 1) begin
        put16(frame, s.tpid1);
        put16(frame, {4'd0, 12'(rand32())});
      end

      if (s.kind == KIND_CONFIG) begin
        put16(frame, 16'h88B5);
        frame.push_back(s.op);
        frame.push_back(s.tag);
        put16(frame, s.address);
        put32(frame, s.data);
      end else if (s.kind == KIND_NON_IP) begin
        put16(frame, s.ethertype);
      end else if (ipv6) begin
        put16(frame, 16'h86DD);
        put32(frame, {4'h6, 8'h00, 20'(rand32())});
        put16(frame, 16'(frame_len - frame.size() - 36));
        frame.push_back(protocol);
        frame.push_back(8'd64);
        for (int i = 15; i >= 0; i--) frame.push_back(source[8*i +: 8]);
        for (int i = 15; i >= 0; i--) frame.push_back(destination[8*i +: 8]);
      end else begin
        logic [15:0] fragment_field;
        logic [31:0] checksum;
        put16(frame, 16'h0800);
        ip_start = frame.size();
        fragment_field = 16'h4000;
        if (s.fragment == 1) fragment_field = 16'h2000;
        if (s.fragment == 2) fragment_field = {3'b001, 13'd0} | (s.fragment_offset > 0 ? s.fragment_offset : rand_range(1, 8000));
        frame.push_back({4'h4, 4'(s.ihl)});
        frame.push_back(8'h00);
        put16(frame, 16'(frame_len - ip_start));
        put16(frame, 16'(rand32()));
        put16(frame, fragment_field);
        frame.push_back(8'd64);
        frame.push_back(protocol);
        put16(frame, 16'h0000);
        put32(frame, source[31:0]);
        put32(frame, destination[31:0]);
        for (int i = 5; i < s.ihl; i++) put32(frame, {8'h01, 8'h01, 8'h01, 8'h01});
        checksum = 0;
        for (int i = 0; i < 4 * s.ihl; i += 2) checksum += {frame[ip_start + i], frame[ip_start + i + 1]};
        checksum = (checksum & 32'hFFFF) + (checksum >> 16);
        checksum = (checksum & 32'hFFFF) + (checksum >> 16);
        frame[ip_start + 10] = ~checksum[15:8];
        frame[ip_start + 11] = ~checksum[7:0];
      end

      // transport, also written where the packet has no flow so that a parser which ignores the rules links it
      if (s.kind == KIND_FLOW || s.kind == KIND_FRAGMENT || s.kind == KIND_OTHER_PROTOCOL) begin
        put16(frame, source_port);
        put16(frame, destination_port);
        if (udp) begin
          put16(frame, 16'(frame_len - frame.size() + 4));
          put16(frame, 16'h0000);
        end else begin
          put32(frame, rand32());
          put32(frame, rand32());
          put16(frame, 16'h5018);
          put16(frame, 16'(rand32()));
          put32(frame, rand32());
        end
      end

      while (frame.size() < frame_len) frame.push_back(8'(rand32()));
      while (frame.size() > frame_len) void'(frame.pop_back());

      for (int i = 5; i >= 0; i--) p.bytes.push_back(p.timestamp[8*i +: 8]);
      put16(p.bytes, 16'(s.wire_len));
      foreach (frame[i]) p.bytes.push_back(frame[i]);
      if (p.bytes.size() % 2) p.bytes.push_back(8'(rand32()));
      if (s.lane_bytes >= 0) while (p.bytes.size() > s.lane_bytes) void'(p.bytes.pop_back());

      // a packet of any shape has a flow once its lane bytes reach the last port byte
      p.has_flow = (s.kind == KIND_FLOW) && p.bytes.size() >= 8 + header_bytes(s);
      p.hash = p.has_flow ? s.flow.hash : 32'd0;
      p.aborted = s.wire_len < 60 || s.wire_len > 9216 || p.bytes.size() != 2 * ((9 + s.wire_len) / 2);
      p.stored_bytes = p.aborted ? p.bytes.size() : 8 + s.wire_len;
      if (p.stored_bytes > 9224) p.stored_bytes = 9224;
      p.fate = FATE_PENDING;
      packets.push_back(p);
      return p;
    endfunction

    function Spec flow_spec(Flow f, int wire_len);
      Spec s = new;
      s.kind = KIND_FLOW;
      s.flow = f;
      s.vlans = rand_range(0, 2);
      s.tpid0 = chance(50) ? 16'h8100 : 16'h88A8;
      s.tpid1 = chance(50) ? 16'h8100 : 16'h88A8;
      s.ihl = chance(60) ? 5 : rand_range(6, 15);
      if (!f.ipv6 && chance(10)) s.fragment = 1;
      s.wire_len = wire_len;
      if (header_bytes(s) > wire_len) begin
        s.vlans = 0;
        s.ihl = 5;
      end
      return s;
    endfunction

    // an aborted packet cut to the given lane bytes that still reaches its transport ports
    function Spec short_flow_spec(Flow f, int lane_bytes);
      Spec s = flow_spec(f, rand_range(60, 1500));
      s.shape = SHAPE_RUNT;
      s.lane_bytes = lane_bytes;
      while (8 + header_bytes(s) > lane_bytes && (s.vlans > 0 || s.ihl > 5)) begin
        if (s.vlans > 0) s.vlans--;
        else s.ihl = 5;
      end
      if (8 + header_bytes(s) > lane_bytes) fail($sformatf("bench: a packet of %0d lane bytes cannot carry the flow's headers", lane_bytes));
      return s;
    endfunction

    function Spec runt_spec(int lane_bytes);
      Spec s = plain_spec(60);
      s.shape = SHAPE_RUNT;
      s.lane_bytes = lane_bytes;
      return s;
    endfunction

    function Spec plain_spec(int wire_len);
      Spec s = new;
      s.kind = KIND_NON_IP;
      s.ethertype = chance(50) ? 16'h0806 : 16'h88CC;
      s.vlans = rand_range(0, 2);
      s.tpid0 = chance(50) ? 16'h8100 : 16'h88A8;
      s.tpid1 = chance(50) ? 16'h8100 : 16'h88A8;
      s.wire_len = wire_len;
      return s;
    endfunction

    function int words_of(int bytes);
      return (bytes + 31) / 32;
    endfunction

    // lane queues

    function real projected_start(int lane, int extra_slots);
      return lane_next_rise[lane] + (lane_queue[lane].size() + extra_slots) * lane_period[lane];
    endfunction

    function bit plan_conflict(int lane, int bucket, real t);
      foreach (plans[i])
        if (plans[i].bucket == bucket && plans[i].lane != lane && plans[i].t > t - 12.0 && plans[i].t < t + 12.0) return 1;
      return 0;
    endfunction

    function void push_slots(Packet p);
      slot_t s;
      int n = p.bytes.size() / 2;
      for (int h = 0; h < n; h += 2) begin
        s.h0 = {p.bytes[2*h], p.bytes[2*h + 1]};
        s.f0 = 1;
        if (h + 1 < n) begin
          s.h1 = {p.bytes[2*h + 2], p.bytes[2*h + 3]};
          s.f1 = 1;
        end else begin
          s.h1 = rand32();
          s.f1 = 0;
        end
        s.id = p.id;
        s.first = (h == 0);
        s.last = (h + 2 >= n);
        lane_queue[p.lane].push_back(s);
      end
      s.h0 = rand32();
      s.h1 = rand32();
      s.f0 = 0;
      s.f1 = 0;
      s.first = 0;
      s.last = 0;
      s.id = -1;
      lane_queue[p.lane].push_back(s);
    endfunction

    function void push_idle(int lane, int cycles);
      slot_t s;
      s.f0 = 0;
      s.f1 = 0;
      s.first = 0;
      s.last = 0;
      s.id = -1;
      for (int i = 0; i < cycles; i++) begin
        s.h0 = rand32();
        s.h1 = rand32();
        lane_queue[lane].push_back(s);
      end
    endfunction

    // a flow packet waits for idle cycles until its request lies clear of other lanes' requests to the same bucket
    function void send(Packet p);
      plan_t plan;
      if (p.has_flow) begin
        int wait_slots = 0;
        while (plan_conflict(p.lane, p.hash[10:0], projected_start(p.lane, wait_slots) + 24 * lane_period[p.lane]) && wait_slots < 400)
          wait_slots++;
        push_idle(p.lane, wait_slots);
        plan.t = projected_start(p.lane, 0) + 24 * lane_period[p.lane];
        plan.lane = p.lane;
        plan.bucket = p.hash[10:0];
        plans.push_back(plan);
        if (debug_plans) note($sformatf("plan packet %0d lane %0d bucket %0d request %.3f after %0d idle", p.id, p.lane, plan.bucket, plan.t, wait_slots));
        while (plans.size() > 0 && plans[0].t < $realtime - 100.0) void'(plans.pop_front());
      end
      push_slots(p);
    endfunction

    function void send_now(Packet p);
      push_slots(p);
    endfunction

    function bit lane_idle(int lane);
      return lane_queue[lane].size() == 0 && lane_current[lane] == null;
    endfunction

    // lane model

    function bit possibly_lapped(Packet p);
      return lane_hi[p.lane] >= p.pos + RING_WORDS;
    endfunction

    function void packet_start(Packet p, real t);
      int mode = lane_mode[p.lane];
      p.started = 1;
      p.t_start = t;
      p.epoch = epoch;
      p.start_cycle = lane_cycle[p.lane];
      lane_current[p.lane] = p;
      if (mode == MODE_STORE) p.fate = p.is_config ? FATE_DECODED : FATE_STORED;
      else if (mode == MODE_MAYBE) p.fate = FATE_MAYBE;
      else begin
        p.fate = FATE_DISCARDED;
        p.counted = (mode == MODE_DISCARD);
      end

      if (p.is_config) begin
        Access a = p.access;
        a.epoch = epoch;
        if (!a.write && a.valid_op && p.fate != FATE_DISCARDED) begin
          a.optional = (p.fate == FATE_MAYBE);
          reads_pending[p.lane].push_back(a);
        end
        return;
      end

      if (p.fate == FATE_STORED) begin
        if (!lane_synced[p.lane]) fail($sformatf("bench: packet %0d stored on lane %0d before its write pointer was read back", p.id, p.lane));
        p.pos = lane_wptr[p.lane];
        lane_wptr[p.lane] += 1 + words_of(p.stored_bytes);
        if (p.pos + 1 > lane_hi[p.lane]) lane_hi[p.lane] = p.pos + 1;
        if (p.has_flow) lane_requests[p.lane].push_back(p);
      end else if (p.fate == FATE_MAYBE) begin
        if (p.has_flow) fail($sformatf("bench: packet %0d with a flow sent while lane %0d may discard", p.id, p.lane));
        p.pos = lane_wptr[p.lane];
        lane_maybe[p.lane] = p;
        lane_synced[p.lane] = 0;
      end
    endfunction

    function void packet_end(Packet p, real t);
      checkpoint_t c;
      if (p == null) return;
      if (lane_current[p.lane] == p) lane_current[p.lane] = null;
      if (p.cut || p.epoch != epoch) return;
      p.ended = 1;
      p.t_end = t;
      if (p.fate == FATE_STORED && lane_synced[p.lane]) begin
        c.t = t;
        c.wptr = p.pos + 1 + words_of(p.stored_bytes);
        lane_checkpoints[p.lane].push_back(c);
      end
    endfunction

    function bit either_order(Packet a, Packet b);
      foreach (either_older[i])
        if ((either_older[i] == a && either_newer[i] == b) || (either_older[i] == b && either_newer[i] == a)) return 1;
      return 0;
    endfunction

    // exchanges two neighbours of one chain; newer.bp must be older
    function void swap_order(Packet older, Packet newer);
      int bucket = newer.hash[10:0];
      int older_index = -1;
      int newer_index = -1;
      real t = older.t_request;
      newer.bp = older.bp;
      newer.bp_null_allowed = older.bp_null_allowed;
      older.bp = newer;
      older.bp_null_allowed = 0;
      older.t_request = newer.t_request;
      newer.t_request = t;
      foreach (linked[i]) begin
        if (linked[i] == older) older_index = i;
        if (linked[i] == newer) newer_index = i;
        if (linked[i] != older && linked[i].bp == newer) linked[i].bp = older;
      end
      linked[older_index] = newer;
      linked[newer_index] = older;
      if (bucket_head.exists(bucket) && bucket_head[bucket] == newer) bucket_head[bucket] = older;
    endfunction

    function void flow_request(Packet p);
      Packet old;
      int bucket;
      if (p.epoch != epoch || p.fate != FATE_STORED || p.cut) return;
      bucket = p.hash[10:0];
      old = bucket_head.exists(bucket) ? bucket_head[bucket] : null;
      if (old != null && old.epoch != epoch) old = null;
      if (old != null && old.lane != p.lane && $realtime - old.t_request < request_guard && !either_order(old, p))
        fail($sformatf("bench: requests of packets %0d and %0d to one bucket %.2f ns apart", old.id, p.id, $realtime - old.t_request));
      p.bp = null;
      p.bp_null_allowed = 0;
      if (old != null && same_tag(old.hash, p.hash)) begin
        p.bp = old;
        p.bp_null_allowed = possibly_lapped(old);
      end
      p.linked = 1;
      p.t_request = $realtime;
      if (debug_plans) note($sformatf("request packet %0d lane %0d bucket %0d", p.id, p.lane, bucket));
      bucket_head[bucket] = p;
      linked.push_back(p);
    endfunction

    // A head write is matched to the newest linked packet of its lane, hash and ring address, among the
    // last 256 requests, which reach back far further than any write can lag its request.
    function void head_written(int lane, logic [31:0] hash, logic [8:0] address, real t);
      int first = linked.size() > 256 ? linked.size() - 256 : 0;
      heads_written++;
      for (int i = linked.size() - 1; i >= first; i--) begin
        Packet p = linked[i];
        if (p.epoch != epoch || p.lane != lane || p.hash != hash || p.written || 9'(p.pos) != address) continue;
        p.written = 1;
        p.t_written = t;
        if (t - p.t_request < head_latency_low) head_latency_low = t - p.t_request;
        if (t - p.t_request > head_latency_high) head_latency_high = t - p.t_request;
        return;
      end
      heads_unmatched++;
      fail($sformatf("bench: a head write of lane %0d (hash %08h, address %0d) that no linked packet accounts for", lane, hash, address));
    endfunction

    function void lane_rise(int lane, slot_t s, real t);
      Packet p;
      if (s.first) packet_start(packets[s.id], t);
      if (lane_requests[lane].size() > 0 && lane_cycle[lane] == lane_requests[lane][0].start_cycle + 24)
        flow_request(lane_requests[lane].pop_front());
      p = lane_current[lane];
      if (p != null && s.f0 && s.id == p.id && !p.cut && p.epoch == epoch && (p.fate == FATE_STORED || p.fate == FATE_MAYBE)) begin
        int bytes = 4 * (lane_cycle[lane] - p.start_cycle + 1);
        longint hi;
        if (bytes > p.stored_bytes) bytes = p.stored_bytes;
        hi = p.pos + 1 + words_of(bytes);
        if (hi > lane_hi[lane]) lane_hi[lane] = hi;
      end
      if (s.last && !s.f1 && s.id >= 0) packet_end(packets[s.id], t);
    endfunction

    // background traffic

    int generator_round[LANES];
    int generator_min_len;
    int generator_max_len;
    int generator_plain_percent;

    function Packet generated_packet(int lane);
      Flow f;
      int length;
      generator_round[lane]++;
      length = rand_range(generator_min_len, generator_max_len);
      if (generator_policy == 0) begin
        f = flows[(lane + generator_round[lane]) % 2];
        return build_packet(lane, flow_spec(f, length));
      end
      if (chance(generator_plain_percent) || flows.size() == 0) return build_packet(lane, plain_spec(length));
      f = flows[rand_range(0, flows.size() - 1)];
      return build_packet(lane, flow_spec(f, length));
    endfunction

    // triggers

    function Walk trigger_tuple(logic [295:0] tuple);
      Walk w = new;
      w.tuple = tuple;
      w.hash = tuple_hash(tuple);
      trigger_queue.push_back(w);
      return w;
    endfunction

    function Walk trigger_flow(Flow f);
      return trigger_tuple(f.tuple);
    endfunction

    function void accept_trigger();
      Walk w = trigger_driving;
      w.accepted = 1;
      w.number = (trigger_count + 1) & 16'hFFFF;
      w.t_accept = $realtime;
      w.accept_cycle = core_cycle;
      w.limit = walk_limit_model;
      w.epoch = epoch;
      trigger_count++;
      accept_times.push_back($realtime);
      walks_waiting.push_back(w);
      trigger_taken = 1;
    endfunction

    // configuration accesses

    function Access config_access(int lane_in, bit write, logic [15:0] address, logic [31:0] data, logic [7:0] op, int vlans = -1);
      Access a = new;
      Spec s = new;
      Packet p;
      a.lane_in = lane_in;
      a.write = write;
      a.address = address;
      a.data = data;
      a.tag = next_tag[7:0];
      a.valid_op = (op == 8'h01 || op == 8'h02);
      next_tag++;
      s.kind = KIND_CONFIG;
      s.op = op;
      s.tag = a.tag;
      s.address = address;
      s.data = data;
      s.vlans = vlans >= 0 ? vlans : rand_range(0, 2);
      s.tpid0 = chance(50) ? 16'h8100 : 16'h88A8;
      s.tpid1 = chance(50) ? 16'h8100 : 16'h88A8;
      s.wire_len = 60;
      p = build_packet(lane_in, s);
      p.access = a;
      a.packet = p;
      accesses.push_back(a);
      send(p);
      return a;
    endfunction

    function Access config_read(int lane_in, logic [15:0] address);
      return config_access(lane_in, 1'b0, address, rand32(), 8'h02);
    endfunction

    function Access config_write(int lane_in, logic [15:0] address, logic [31:0] data);
      return config_access(lane_in, 1'b1, address, data, 8'h01);
    endfunction

    // register expectations

    function void count_range(int lane, int what, Access a, output int low, output int high);
      real threshold = a.packet.t_start - SETTLE_NS;
      low = 0;
      high = 0;
      foreach (packets[i]) begin
        Packet p = packets[i];
        bit certain;
        bit possible;
        if (p.lane != lane || !p.started || p.epoch != epoch) continue;
        certain = 0;
        possible = 0;
        case (what)
          0: begin
            certain = p.fate == FATE_STORED && p.ended && p.t_end <= threshold;
            possible = (p.fate == FATE_STORED || p.fate == FATE_MAYBE) && !p.is_config;
          end
          1: begin
            certain = p.fate == FATE_DISCARDED && p.counted && p.t_start <= threshold;
            possible = p.fate == FATE_DISCARDED || p.fate == FATE_MAYBE;
          end
          2: begin
            certain = p.fate == FATE_STORED && p.aborted && p.ended && p.t_end <= threshold;
            possible = (p.fate == FATE_STORED || p.fate == FATE_MAYBE) && p.aborted;
          end
          3: begin
            certain = p.fate == FATE_DECODED && p.access.valid_op && p.ended && p.t_end <= threshold;
            possible = p.is_config && (p.fate == FATE_DECODED || p.fate == FATE_MAYBE);
          end
        endcase
        if (certain) low++;
        if (possible) high++;
      end
    endfunction

    // values a register can hold at a read, from the writes that may have come before it
    function void value_set(logic [15:0] address, logic [31:0] reset_value, Access a, ref logic [31:0] values[$]);
      Access earlier[$];
      Access maybe[$];
      foreach (accesses[i]) begin
        Access w = accesses[i];
        if (!w.write || !w.valid_op || w.address != address || w.epoch != epoch || !w.packet.started) continue;
        if (w.packet.fate == FATE_DISCARDED) continue;
        if (w.packet.fate == FATE_DECODED && ((w.lane_in == a.lane_in && w.packet.id < a.packet.id) || (w.packet.ended && w.packet.t_end <= a.packet.t_start - SETTLE_NS)))
          earlier.push_back(w);
        else if (w.packet.t_start < $realtime)
          maybe.push_back(w);
      end
      values.delete();
      if (earlier.size() == 0) values.push_back(reset_value);
      foreach (earlier[i]) begin
        bit shadowed = 0;
        foreach (earlier[j]) begin
          if (i == j) continue;
          if ((earlier[i].lane_in == earlier[j].lane_in && earlier[i].packet.id < earlier[j].packet.id) ||
              (earlier[i].packet.t_end <= earlier[j].packet.t_start - SETTLE_NS)) shadowed = 1;
        end
        if (!shadowed) values.push_back(earlier[i].data);
      end
      foreach (maybe[i]) values.push_back(maybe[i].data);
    endfunction

    function void check_value(Access a, logic [31:0] data, logic [31:0] values[$], string name);
      foreach (values[i]) if (values[i] === data) return;
      fail($sformatf("%s read %08h from lane %0d, expected one of %p", name, data, a.lane_in, values));
    endfunction

    function void check_count(Access a, logic [31:0] data, int low, int high, string name);
      if (data < low || data > high)
        fail($sformatf("%s read %0d from lane %0d, expected %0d to %0d", name, data, a.lane_in, low, high));
    endfunction

    function void check_read(Access a, logic [31:0] data, bit no_register, logic [15:0] drops);
      logic [15:0] address = a.address;
      int lane = address[15:8];
      int offset = address[7:0];
      int low;
      int high;
      logic [31:0] values[$];
      bit lane_register = lane < LANES && offset <= 'h1C && offset[1:0] == 0;
      bit top_register = address >= 16'h0800 && address <= 16'h0818 && address[1:0] == 0;

      if (!lane_register && !top_register) begin
        if (!no_register || data !== 0) fail($sformatf("unmapped address %04h answered %08h with no-register %0d", address, data, no_register));
        return;
      end
      if (no_register) fail($sformatf("register %04h answered with the no-register bit", address));

      if (lane_register) begin
        case (offset)
          'h00: begin
            int mask = a.status_mask >= 0 ? a.status_mask : lane_status_mask[lane];
            if (data[31:16] !== 16'd0) fail($sformatf("LANE_STATUS of lane %0d counts %0d crossing-FIFO drops", lane, data[31:16]));
            if (data[15:0] > 3 || !mask[data[1:0]]) fail($sformatf("LANE_STATUS of lane %0d read %0d, allowed mask %04b", lane, data[15:0], mask[3:0]));
          end
          'h04: begin
            count_range(lane, 0, a, low, high);
            check_count(a, data, low, high, $sformatf("PKT_STORED of lane %0d", lane));
          end
          'h08: begin
            count_range(lane, 1, a, low, high);
            check_count(a, data, low, high, $sformatf("PKT_DISCARDED of lane %0d", lane));
          end
          'h0C: begin
            count_range(lane, 2, a, low, high);
            check_count(a, data, low, high, $sformatf("PKT_ABORTED of lane %0d", lane));
          end
          'h10: begin
            count_range(lane, 3, a, low, high);
            check_count(a, data, low, high, $sformatf("CFG_PACKETS of lane %0d", lane));
          end
          'h14: begin
            value_set(address, 32'd0, a, values);
            check_value(a, data, values, $sformatf("LANE_SCRATCH of lane %0d", lane));
          end
          'h18, 'h1C: begin
            longint low_pointer = 0;
            longint high_pointer = lane_wptr[lane];
            bit found = 0;
            if (!lane_synced[lane]) return;
            for (int i = 0; i < lane_checkpoints[lane].size(); i++)
              if (lane_checkpoints[lane][i].t <= a.packet.t_start - SETTLE_NS) low_pointer = lane_checkpoints[lane][i].wptr;
            for (longint w = low_pointer; w <= high_pointer && !found; w++)
              found = offset == 'h18 ? data == {23'd0, w[8:0]} : data == 32'(w >> 9);
            if (!found) fail($sformatf("%s of lane %0d read %0d, expected the write pointer between %0d and %0d",
                                       offset == 'h18 ? "WPTR_ADDR" : "WPTR_LAP", lane, data, low_pointer, high_pointer));
          end
        endcase
        return;
      end

      case (address)
        16'h0800: if (data !== 32'h44434150) fail($sformatf("ID read %08h", data));
        16'h0804: begin
          value_set(address, 32'd1024, a, values);
          check_value(a, data, values, "WALK_LIMIT");
        end
        16'h0808: if (data !== 32'd1) fail($sformatf("STATUS read %08h", data));
        16'h080C: begin
          low = 0;
          foreach (accept_times[i]) if (accept_times[i] <= a.packet.t_start) low++;
          check_count(a, data, low, trigger_count, "TRIG_COUNT");
        end
        16'h0810: begin
          high = packet_records_seen + ((walk_current != null || walks_waiting.size() > 0) ? 16 : 0);
          check_count(a, data, 0, high, "EXPORT_PACKETS");
          if (walk_current == null && walks_waiting.size() == 0 && last_walk_end < a.packet.t_start && data != packet_records_seen)
            fail($sformatf("EXPORT_PACKETS read %0d with no walk running, %0d packet records seen", data, packet_records_seen));
        end
        16'h0814: if (data !== {16'd0, drops}) fail($sformatf("CFG_READ_DROPS read %0d, the response carries %0d", data, drops));
        16'h0818: begin
          value_set(address, 32'd0, a, values);
          check_value(a, data, values, "TOP_SCRATCH");
        end
        default: fail($sformatf("bench: register %04h without an expectation", address));
      endcase
    endfunction

    function void response_record(logic [255:0] w);
      int lane = w[10:8];
      bit no_register = w[11];
      logic [7:0] tag = w[23:16];
      logic [15:0] address = w[47:32];
      logic [31:0] data = w[79:48];
      logic [15:0] drops = w[95:80];
      Access a;
      int index = -1;

      if (w[15:12] !== 0 || w[31:24] !== 0 || w[255:96] !== 0) fail($sformatf("read response with reserved bits set: %064h", w));
      if (drops < last_drops_field) fail($sformatf("reads dropped went back from %0d to %0d", last_drops_field, drops));
      last_drops_field = drops;
      for (int i = 0; i < reads_pending[lane].size(); i++) if (index < 0 && reads_pending[lane][i].tag == tag) index = i;
      if (index < 0) begin
        fail($sformatf("read response from lane %0d with tag %02h, address %04h, that no read asked for", lane, tag, address));
        return;
      end
      for (int i = 0; i < index; i++) begin
        a = reads_pending[lane].pop_front();
        if (a.droppable) drops_expected++;
        else if (!a.optional) fail($sformatf("read of %04h (tag %02h) from lane %0d got no response before a later one", a.address, a.tag, lane));
      end
      a = reads_pending[lane].pop_front();
      a.responded = 1;
      a.t_response = $realtime;
      a.read_data = data;
      a.read_drops = drops;
      if (address !== a.address) fail($sformatf("read response for tag %02h names address %04h, the read asked for %04h", tag, address, a.address));
      check_read(a, data, no_register, drops);
    endfunction

    // export records

    function logic [255:0] expected_descriptor(Packet p, bit with_link);
      logic [255:0] d = 0;
      d[7:0] = 8'h02;
      d[9:8] = p.aborted ? 2'd2 : 2'd1;
      d[10] = p.linked;
      d[13:11] = p.lane;
      d[22:14] = p.pos[8:0];
      d[70:23] = p.pos >> 9;
      d[102:71] = p.linked ? p.hash : 32'd0;
      if (with_link && p.bp != null) begin
        d[103] = 1'b1;
        d[106:104] = p.bp.lane;
        d[115:107] = p.bp.pos[8:0];
        d[163:116] = p.bp.pos >> 9;
      end
      d[211:164] = p.timestamp;
      d[227:212] = p.wire_len;
      d[241:228] = p.stored_bytes;
      return d;
    endfunction

    // with the back-pointer invalid, its other fields are left unspecified and are not compared
    function bit descriptor_equal(logic [255:0] seen, logic [255:0] expected);
      logic [255:0] mask = {256{1'b1}};
      if (!expected[103]) mask[163:104] = 0;
      return (seen & mask) === (expected & mask);
    endfunction

    function string descriptor_text(logic [255:0] d);
      return $sformatf("state %0d flow %0d lane %0d pos %0d:%0d hash %08h bp %0d lane %0d pos %0d:%0d ts %012h wire_len %0d stored %0d",
                       d[9:8], d[10], d[13:11], d[70:23], d[22:14], d[102:71], d[103], d[106:104], d[163:116], d[115:107],
                       d[211:164], d[227:212], d[241:228]);
    endfunction

    function bit record_matches(Packet p, Record r, output string why);
      logic [255:0] seen = r.words[0];
      logic [255:0] expected = expected_descriptor(p, 1'b1);
      int n = words_of(p.stored_bytes);
      bit good = descriptor_equal(seen, expected);
      if (!good && p.bp_null_allowed) begin
        expected = expected_descriptor(p, 1'b0);
        good = descriptor_equal(seen, expected);
      end
      if (!good) begin
        why = $sformatf("packet %0d descriptor\n    seen     %s\n    expected %s", p.id, descriptor_text(seen), descriptor_text(expected_descriptor(p, 1'b1)));
        return 0;
      end
      if (r.words.size() != 1 + n) begin
        why = $sformatf("packet %0d record has %0d data words, expected %0d", p.id, r.words.size() - 1, n);
        return 0;
      end
      for (int k = 0; k < n; k++) begin
        int valid = p.stored_bytes - 32 * k;
        logic [31:0] keep = valid >= 32 ? 32'hFFFFFFFF : (32'd1 << valid) - 1;
        logic [31:0] seen_keep = r.keeps[k + 1];
        logic [255:0] seen_data = r.words[k + 1];
        if (seen_keep === 32'd0) begin
          if (!r.lap_possible[k + 1]) begin
            why = $sformatf("packet %0d data word %0d left with tkeep low, but its position %0d was not written again", p.id, k, p.pos + 1 + k);
            return 0;
          end
          continue;
        end
        if (seen_keep !== keep) begin
          why = $sformatf("packet %0d data word %0d tkeep %08h, expected %08h", p.id, k, seen_keep, keep);
          return 0;
        end
        for (int b = 0; b < 32 && b < valid; b++) begin
          if (seen_data[8*b +: 8] !== p.bytes[32*k + b]) begin
            why = $sformatf("packet %0d data word %0d byte %0d is %02h, expected %02h", p.id, k, b, seen_data[8*b +: 8], p.bytes[32*k + b]);
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function bit possibly_open(Packet p, Walk w);
      real closed;
      if (!p.ended) return 1;
      closed = p.t_end > p.t_request ? p.t_end : p.t_request;
      return closed + DESCRIPTOR_LATENCY_NS > w.t_accept;
    endfunction

    // a walk ends at the first export whose check saw the limit reached in the cycle before it
    function bit limit_reached(Walk w, int exported);
      int limit = w.limit;
      if (exported == 0) return 0;
      if (w.export_limits.size() >= exported) limit = w.export_limits[exported - 1];
      return limit != 0 && exported >= limit;
    endfunction

    function bit counts_match(Walk w, int exported, int open_fixed, int aborted_fixed, int flexible);
      return w.exported == exported && w.open_passed >= open_fixed && w.aborted_passed >= aborted_fixed &&
             w.open_passed + w.aborted_passed == open_fixed + aborted_fixed + flexible;
    endfunction

    // follows the model's chain from one head and accepts the walk if every step is one the interface allows
    function bit walk_from(Walk w, Packet head, output string why);
      Packet link = head;
      bit link_may_be_null = 0;
      int exported = 0;
      int open_fixed = 0;
      int aborted_fixed = 0;
      int flexible = 0;
      int index = 0;
      int records = w.records.size();

      // in two steps, since the simulator may evaluate both sides of an or without side effects
      bit headless = head == null;
      if (!headless) headless = !same_tag(head.hash, w.hash);
      if (headless) begin
        if (records == 0 && w.reason == 4 && counts_match(w, 0, 0, 0, 0)) return 1;
        why = "head none: expected reason 4 with nothing passed";
        return 0;
      end

      for (int steps = 0; steps < 100000; steps++) begin
        Packet p;
        Record r;
        bit at_end = index == records;
        if (limit_reached(w, exported) && at_end && w.reason == 3 && counts_match(w, exported, open_fixed, aborted_fixed, flexible)) return 1;
        if (link == null || link_may_be_null) begin
          if (at_end && (w.reason == 0 || (w.reason == 3 && limit_reached(w, exported))) && counts_match(w, exported, open_fixed, aborted_fixed, flexible)) return 1;
          if (link == null) begin
            why = $sformatf("chain ends after %0d exported, walk shows %0d records, reason %0d, open %0d, aborted %0d (expected open+aborted %0d)",
                            exported, records, w.reason, w.open_passed, w.aborted_passed, open_fixed + aborted_fixed + flexible);
            return 0;
          end
          if (at_end && w.reason == 1 && counts_match(w, exported, open_fixed, aborted_fixed, flexible)) return 1;
        end
        p = link;
        link_may_be_null = 0;

        if (!at_end) begin
          r = w.records[index];
          if (r.words[0][13:11] == p.lane && {r.words[0][70:23], r.words[0][22:14]} == 57'(p.pos)) begin
            if (limit_reached(w, exported)) begin
              why = $sformatf("packet %0d exported beyond the walk limit %0d", p.id, w.export_limits.size() >= exported ? w.export_limits[exported - 1] : w.limit);
              return 0;
            end
            if (p.hash != w.hash) begin
              why = $sformatf("packet %0d of hash %08h exported by a walk for hash %08h", p.id, p.hash, w.hash);
              return 0;
            end
            if (!record_matches(p, r, why)) return 0;
            exported++;
            index++;
            link = r.words[0][103] ? p.bp : null;
            if (r.words[0][103] && p.bp == null) begin
              why = $sformatf("packet %0d exported with a back-pointer, the chain has none", p.id);
              return 0;
            end
            continue;
          end
        end

        if (p.hash != w.hash && at_end && w.reason == 2 && counts_match(w, exported, open_fixed, aborted_fixed, flexible)) return 1;
        if (at_end && w.reason == 1 && possibly_lapped(p) && counts_match(w, exported, open_fixed, aborted_fixed, flexible)) return 1;
        if (p.hash != w.hash) begin
          why = $sformatf("packet %0d of hash %08h, open or closed, must end the walk with reason 2; walk shows %0d records, reason %0d, open %0d, aborted %0d",
                          p.id, p.hash, records, w.reason, w.open_passed, w.aborted_passed);
          return 0;
        end
        if (p.aborted) begin
          if (possibly_open(p, w)) flexible++;
          else aborted_fixed++;
        end else if (possibly_open(p, w)) begin
          open_fixed++;
        end else begin
          why = $sformatf("packet %0d (lane %0d pos %0d, ended %.1f ns) neither exported nor passed; next record %s",
                          p.id, p.lane, p.pos, p.t_end, at_end ? "none" : descriptor_text(w.records[index].words[0]));
          return 0;
        end
        link_may_be_null = p.bp_null_allowed;
        link = p.bp;
      end
      why = "bench: walk did not end";
      return 0;
    endfunction

    // At the pins a head requested before the trigger less the flow latency must be walked, one requested up to
    // the lookup's window after the start record may be, and a later one must not. With the bucket probe the
    // head is exactly the last one written before the lookup read.
    function bit walk_allowed(Walk w, output string head);
      Packet candidates[$];
      Packet previous = null;
      bit none_possible = 0;
      string why;
      real low = w.t_accept - FLOW_LATENCY_NS;
      real high = w.t_start_record + LOOKUP_WINDOW_CYCLES * core_period + 0.001;
      walk_reasons.delete();
      w.head = null;

      foreach (linked[i]) begin
        Packet p = linked[i];
        if (p.epoch != epoch || p.hash[10:0] != w.hash[10:0]) continue;
        if (w.lookup_seen) begin
          if (p.written && p.t_written < w.t_lookup && (previous == null || p.t_written > previous.t_written)) previous = p;
        end else if (p.t_request < low) begin
          previous = p;
        end else if (p.t_request <= high) begin
          candidates.push_back(p);
        end
      end
      if (previous == null) none_possible = 1;
      else candidates.push_front(previous);
      foreach (candidates[i]) if (possibly_lapped(candidates[i]) || (candidates[i].link_optional && !w.lookup_seen)) none_possible = 1;

      if (none_possible) begin
        if (walk_from(w, null, why)) begin
          head = "none";
          return 1;
        end
        walk_reasons.push_back(why);
      end
      foreach (candidates[i]) begin
        if (walk_from(w, candidates[i], why)) begin
          head = $sformatf("packet %0d", candidates[i].id);
          w.head = candidates[i];
          return 1;
        end
        walk_reasons.push_back($sformatf("from packet %0d: %s", candidates[i].id, why));
      end
      return 0;
    endfunction

    // every walk that the lookup read allows must also lie inside the window seen at the pins
    function void check_pin_window(Walk w);
      Packet head = w.head;
      string text;
      if (!w.lookup_seen) return;
      w.lookup_seen = 0;
      if (!walk_allowed(w, text))
        fail($sformatf("walk %0d from the head at its lookup read lies outside the window at the pins", w.number));
      w.lookup_seen = 1;
      w.head = head;
    endfunction

    function void settle_pairs(Walk w);
      if (w.exported == 0) return;
      foreach (either_older[i]) if (either_older[i].hash[10:0] == w.hash[10:0]) either_settled[i] = 1;
    endfunction

    // A pair that may be chained in either order is tried the other way round when the walk fails as it
    // stands. The first walk that exports from the pair's bucket fixes the order for every later walk.
    function void check_walk(Walk w);
      string head;
      string reasons[$];
      if (walk_allowed(w, head)) begin
        settle_pairs(w);
        check_pin_window(w);
        walk_passed(w, head);
        return;
      end
      reasons = walk_reasons;
      foreach (either_older[i]) begin
        Packet older = either_older[i];
        Packet newer = either_newer[i];
        if (either_settled[i] || newer.bp != older || older.hash[10:0] != w.hash[10:0]) continue;
        swap_order(older, newer);
        if (walk_allowed(w, head)) begin
          either_older[i] = newer;
          either_newer[i] = older;
          either_swapped++;
          settle_pairs(w);
          check_pin_window(w);
          note($sformatf("walk %0d shows packet %0d chained after packet %0d", w.number, older.id, newer.id));
          walk_passed(w, head);
          return;
        end
        swap_order(newer, older);
      end
      fail($sformatf("walk %0d (hash %08h) exported %0d, open %0d, aborted %0d, reason %0d matches no chain the model allows",
                     w.number, w.hash, w.exported, w.open_passed, w.aborted_passed, w.reason));
      foreach (reasons[i]) if (i < 4) $display("    %s", reasons[i]);
    endfunction

    function int keep_low_words(Walk w);
      int n = 0;
      foreach (w.records[i]) foreach (w.records[i].keeps[k]) if (w.records[i].keeps[k] === 32'd0) n++;
      return n;
    endfunction

    function void walk_passed(Walk w, string head);
      note($sformatf("walk %0d: head %s, exported %0d, open %0d, aborted %0d, reason %0d, %0d words in %0d cycles, %0d with tkeep low",
                     w.number, head, w.exported, w.open_passed, w.aborted_passed, w.reason, w.transfers,
                     w.last_cycle - w.first_cycle + 1, keep_low_words(w)));
    endfunction

    function void record_done();
      logic [255:0] w0 = record_words[0];
      logic [7:0] kind = w0[7:0];
      int n = record_words.size();
      for (int i = 0; i < n; i++)
        if ((kind != 8'h02 || i == 0) && record_keeps[i] !== 32'hFFFFFFFF) fail($sformatf("record type %0d word %0d with tkeep %08h", kind, i, record_keeps[i]));

      case (kind)
        8'h01: begin
          Walk w;
          if (n != 2) fail($sformatf("trigger start record of %0d words", n));
          if (walk_current != null) fail("trigger start record inside a walk");
          if (walks_waiting.size() == 0) begin
            fail("trigger start record with no trigger accepted");
            return;
          end
          w = walks_waiting.pop_front();
          if (w0[23:8] !== 16'(w.number) || w0[63:32] !== w.hash || w0[103:64] !== w.tuple[295:256] || w0[31:24] !== 0 || w0[255:104] !== 0)
            fail($sformatf("trigger start record %064h, expected number %0d hash %08h", w0, w.number, w.hash));
          if (n == 2 && record_words[1] !== w.tuple[255:0]) fail("trigger start record with a wrong tuple");
          w.started = 1;
          w.t_start_record = $realtime;
          w.first_cycle = record_first_cycle;
          w.transfers_before = transfers_total - n;
          walk_current = w;
        end
        8'h02: begin
          Record r = new;
          int stored = w0[241:228];
          if (walk_current == null) fail("packet record outside a walk");
          if (n != 1 + words_of(stored)) fail($sformatf("packet record of %0d words with %0d bytes stored", n, stored));
          foreach (record_words[i]) begin
            r.words.push_back(record_words[i]);
            r.keeps.push_back(record_keeps[i]);
            r.lap_possible.push_back(record_lap[i]);
          end
          if (walk_current != null) walk_current.records.push_back(r);
          if (limit_probe && walk_current != null) begin
            if (limit_queue.size() == 0) fail("bench: a packet record that the limit probe saw no descriptor check for");
            else walk_current.export_limits.push_back(limit_queue.pop_front());
          end
          packet_records_seen++;
        end
        8'h03: begin
          Walk w = walk_current;
          if (n != 1) fail($sformatf("trigger end record of %0d words", n));
          if (w == null) begin
            fail("trigger end record outside a walk");
            return;
          end
          if (w0[23:8] !== 16'(w.number) || w0[255:75] !== 0) fail($sformatf("trigger end record %064h for walk %0d", w0, w.number));
          w.exported = w0[39:24];
          w.open_passed = w0[55:40];
          w.aborted_passed = w0[71:56];
          w.reason = w0[74:72];
          w.t_end_record = $realtime;
          w.last_cycle = core_cycle;
          if (lookup_probe) begin
            if (lookup_reads.size() == 0) begin
              fail($sformatf("bench: walk %0d ended without a lookup read seen by the probe", w.number));
            end else begin
              w.t_lookup = lookup_reads.pop_front();
              w.lookup_seen = 1;
              if (w.t_lookup - w.t_start_record > lookup_latest) lookup_latest = w.t_lookup - w.t_start_record;
              if (w.t_lookup > w.t_start_record + LOOKUP_WINDOW_CYCLES * core_period + 0.001)
                fail($sformatf("walk %0d read its bucket %.1f core cycles after the start record left, beyond the %0d allowed",
                               w.number, (w.t_lookup - w.t_start_record) / core_period, LOOKUP_WINDOW_CYCLES));
            end
          end
          w.transfers = transfers_total - w.transfers_before;
          if (w.exported != w.records.size()) fail($sformatf("walk %0d end record counts %0d packets, %0d were exported", w.number, w.exported, w.records.size()));
          check_walk(w);
          w.done = 1;
          walks_done.push_back(w);
          last_walk_end = $realtime;
          walk_current = null;
        end
        8'h04: begin
          if (n != 1) fail($sformatf("read response record of %0d words", n));
          response_record(w0);
        end
        default: fail($sformatf("record of unknown type %02h", kind));
      endcase
    endfunction

    function void take_word();
      bit lap = 0;
      if (record_words.size() == 0) record_first_cycle = core_cycle;
      if (record_words.size() > 0 && record_words[0][7:0] == 8'h02) begin
        int lane = record_words[0][13:11];
        longint pos = {record_words[0][70:23], record_words[0][22:14]};
        lap = lane_hi[lane] >= pos + record_words.size() + RING_WORDS;
      end
      record_words.push_back(s_tdata);
      record_keeps.push_back(s_tkeep);
      record_lap.push_back(lap);
      transfers_total++;
      if (s_tlast) begin
        record_done();
        record_words.delete();
        record_keeps.delete();
        record_lap.delete();
      end
    endfunction

    function void monitor_edge();
      core_cycle++;
      // a reset shorter than the top's synchronizer leaves trig_ready high for a few cycles after the release
      if (s_trig_ready === 1'b0) ready_low_seen = 1;
      if (!s_core_rst_n) begin
        reset_cycles++;
        release_cycles = 0;
        if (reset_cycles > 3) begin
          if (s_tvalid !== 1'b0) fail("exp_tvalid not low during core reset");
          if (s_trig_ready !== 1'b0) fail("trig_ready not low during core reset");
        end
        record_words.delete();
        record_keeps.delete();
        record_lap.delete();
        prev_valid = 0;
        return;
      end
      reset_cycles = 0;
      release_cycles++;
      if (!checks_armed) return;

      if (s_trig_ready === 1'b1 && !ready_seen && ready_low_seen) begin
        ready_seen = 1;
        t_ready = $realtime;
        note($sformatf("trig_ready after %0d cycles", release_cycles));
        if (release_cycles <= 256) fail($sformatf("trig_ready high %0d cycles after core reset, before the sweep can end", release_cycles));
      end
      if ($isunknown(s_trig_ready) || $isunknown(s_tvalid)) fail($sformatf("trig_ready %b or exp_tvalid %b unknown", s_trig_ready, s_tvalid));
      if (s_tvalid === 1'b1) begin
        if ($isunknown(s_tlast) || $isunknown(s_tkeep)) fail("exp_tlast or exp_tkeep unknown");
        for (int b = 0; b < 32; b++) if (s_tkeep[b] && $isunknown(s_tdata[8*b +: 8])) fail($sformatf("exp_tdata byte %0d unknown", b));
      end
      if (prev_valid && !prev_ready) begin
        if (s_tvalid !== 1'b1 || s_tdata !== prev_data || s_tkeep !== prev_keep || s_tlast !== prev_last)
          fail("export word changed or withdrawn while exp_tready was low");
      end

      if (s_trig_valid && s_trig_ready === 1'b1) accept_trigger();
      if (s_tvalid === 1'b1 && s_tready) take_word();

      prev_valid = s_tvalid === 1'b1;
      prev_ready = s_tready;
      prev_data = s_tdata;
      prev_keep = s_tkeep;
      prev_last = s_tlast;
    endfunction
  endclass

  Model model;

  string test_name;
  int unsigned seed;
  real period_ns;
  bit bench_started;

  // clocks

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  bit core_clock_on = 1'b1;

  initial begin : core_clock
    real t;
    wait (bench_started);
    t = 0.0;
    forever begin
      t += period_ns / 2.0;
      wait_until(t);
      if (core_clock_on || core_clk) core_clk = ~core_clk;
    end
  end

  bit scan_clock_on;
  bit scan_capture;

  initial begin : scan_clock
    real t;
    wait (bench_started);
    t = 0.0;
    forever begin
      wait (scan_clock_on);
      t += 5.0;
      wait_until(t);
      scan_clk = ~scan_clk;
    end
  end

  for (genvar g = 0; g < LANES; g++) begin : lane
    logic clock = 1'b0;
    logic [15:0] data = 16'd0;
    logic frame = 1'b0;

    assign lane_fclk[g] = clock;
    assign lane_data[16*g +: 16] = data;
    assign lane_frame[g] = frame;

    initial begin : drive
      real rise;
      slot_t s;
      wait (bench_started);
      rise = model.lane_phase[g];
      forever begin
        model.lane_next_rise[g] = rise;
        wait_until(rise - model.lane_period[g] / 4.0);
        if (model.lane_stop[g] && model.lane_queue[g].size() == 0) begin
          model.lane_stopped[g] = 1;
          while (model.lane_stop[g]) #1;
          model.lane_stopped[g] = 0;
          rise = model.lane_resume[g] > $realtime + model.lane_period[g] / 4.0 ? model.lane_resume[g] : $realtime + model.lane_period[g];
        end else begin
          if (model.lane_queue[g].size() > 0) s = model.lane_queue[g].pop_front();
          else begin
            s.h0 = 16'(model.lane_cycle[g] * 40503 + g);
            s.h1 = ~s.h0;
            s.f0 = 0;
            s.f1 = 0;
            s.first = 0;
            s.last = 0;
            s.id = -1;
          end
          model.lane_next_rise[g] = rise + model.lane_period[g];
          data = s.h0;
          frame = s.f0;
          wait_until(rise);
          clock = 1'b1;
          model.lane_cycle[g]++;
          model.lane_rise(g, s, rise);
          wait_until(rise + model.lane_period[g] / 4.0);
          data = s.h1;
          frame = s.f1;
          wait_until(rise + model.lane_period[g] / 2.0);
          clock = 1'b0;
          if (s.last && s.f1 && s.id >= 0) model.packet_end(model.packets[s.id], $realtime);
          rise += model.lane_period[g];
        end
      end
    end

    initial begin : generate_traffic
      Packet p;
      wait (bench_started);
      forever begin
        if (model.generator_on[g] && model.lane_queue[g].size() < 48) begin
          p = model.generated_packet(g);
          model.send(p);
        end else begin
          #4;
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (trig_valid && model.trigger_taken) begin
      trig_valid = 1'b0;
      model.trigger_driving = null;
    end
    model.trigger_taken = 0;
    if (!trig_valid && model.trigger_queue.size() > 0) begin
      model.trigger_driving = model.trigger_queue.pop_front();
      trig_hash = model.trigger_driving.hash;
      trig_tuple = model.trigger_driving.tuple;
      trig_valid = 1'b1;
    end
    case (model.ready_mode)
      READY_HIGH: exp_tready = 1'b1;
      READY_LOW: exp_tready = 1'b0;
      default: exp_tready = model.chance(model.ready_percent);
    endcase
  end

  task automatic wait_access(Access a, real timeout_ns);
    real limit = $realtime + timeout_ns;
    while (!a.responded && $realtime < limit) #5;
    if (!a.responded) model.fail($sformatf("no response to the read of %04h (tag %02h) from lane %0d", a.address, a.tag, a.lane_in));
  endtask

  task automatic read_wait(int lane_in, logic [15:0] address, output logic [31:0] data);
    Access a = model.config_read(lane_in, address);
    wait_access(a, 3000.0);
    data = a.read_data;
  endtask

  // write pointer read back, after a lane reset has left its ring position open
  task automatic resync(int lane, int via);
    Access a_lap;
    Access a_addr;
    longint w;
    bit ok;
    a_lap = model.config_read(via, 16'(256 * lane + 'h1C));
    a_addr = model.config_read(via, 16'(256 * lane + 'h18));
    wait_access(a_lap, 3000.0);
    wait_access(a_addr, 3000.0);
    if (!a_lap.responded || !a_addr.responded) return;
    w = (longint'(a_lap.read_data) << 9) | a_addr.read_data[8:0];
    if (model.lane_synced[lane]) begin
      if (w != model.lane_wptr[lane]) model.fail($sformatf("lane %0d write pointer %0d, expected %0d", lane, w, model.lane_wptr[lane]));
      return;
    end
    ok = 0;
    if (model.lane_cut[lane] != null && model.lane_maybe[lane] == null) begin
      Packet c = model.lane_cut[lane];
      ok = (w >= c.pos + 1 - c.pos_slack && w <= c.pos + 1 + c.max_words);
      if (!ok) model.fail($sformatf("lane %0d write pointer %0d after packet %0d was cut %0d cycles in, expected %0d to %0d",
                                    lane, w, c.id, c.cut_cycles, c.pos + 1 - c.pos_slack, c.pos + 1 + c.max_words));
      else model.note($sformatf("lane %0d write pointer %0d after packet %0d at %0d was cut %0d cycles in", lane, w, c.id, c.pos, c.cut_cycles));
    end else if (model.lane_maybe[lane] != null && model.lane_cut[lane] == null) begin
      Packet later = model.lane_maybe[lane];
      if (w == later.pos) begin
        later.fate = FATE_DISCARDED;
        later.counted = 0;
        ok = 1;
        model.note($sformatf("lane %0d packet %0d after reset was discarded", lane, later.id));
      end else if (w == later.pos + 1 + model.words_of(later.stored_bytes)) begin
        later.fate = FATE_STORED;
        ok = 1;
        model.note($sformatf("lane %0d packet %0d after reset was stored", lane, later.id));
      end else begin
        model.fail($sformatf("lane %0d write pointer %0d, expected %0d or %0d", lane, w, later.pos, later.pos + 1 + model.words_of(later.stored_bytes)));
      end
    end else begin
      model.fail($sformatf("bench: lane %0d has more than one open position", lane));
    end
    model.lane_wptr[lane] = w;
    model.lane_synced[lane] = 1;
    model.lane_cut[lane] = null;
    model.lane_maybe[lane] = null;
    if (w > model.lane_hi[lane]) model.lane_hi[lane] = w;
    begin
      checkpoint_t c;
      c.t = $realtime;
      c.wptr = w;
      model.lane_checkpoints[lane].push_back(c);
    end
  endtask

  task automatic sample_ports();
    model.s_core_rst_n = core_rst_n;
    model.s_tvalid = exp_tvalid;
    model.s_tready = exp_tready;
    model.s_tdata = exp_tdata;
    model.s_tkeep = exp_tkeep;
    model.s_tlast = exp_tlast;
    model.s_trig_valid = trig_valid;
    model.s_trig_ready = trig_ready;
    model.monitor_edge();
  endtask

  always @(posedge core_clk) sample_ports();

  // scan capture monitor
  always @(posedge scan_clk) if (scan_capture) sample_ports();

  // flow requests and responses at the partitions' ports, and the time each writer context and open-packet
  // entry is held; the probes reach inside the design, so they are built only with INTERNAL_CHECKS, which the
  // sign-off's benches (pins only, and a flattened design for mutants) never define
  localparam int HOLD_BOUND = 5200;
  localparam int MONITOR_REPORTS = 5;

`ifdef INTERNAL_CHECKS
  localparam bit MONITOR_BUILT = 1'b1;
`else
  localparam bit MONITOR_BUILT = 1'b0;
`endif

  longint monitor_edge;
  longint request_edges[LANES][$];
  longint last_response_edge[LANES];
  int response_latency[LANES][$];
  int requests_ahead[LANES][$];
  real response_time[LANES][$];
  int latency_count[64];
  int worst_latency;
  int worst_lane;
  real worst_time;
  int least_latency;
  int late_responses;
  int monitor_reports[4];
  int monitor_misses[4];
  int busy_age[LANES][16];
  int open_age[32];
  int second_loads[LANES];
  bit second_seen[LANES];
  int contexts;
  int open_entries;
  int walker_wait_count[256];
  int walker_lookups;
  int walker_worst;
  int walker_worst_bank;
  int walker_worst_lanes;
  int walker_worst_scrubs;
  real walker_worst_time;
  bit walker_window;
  int window_lookups;
  int window_worst;
  int limit_checks;
  int limit_changes;
  int limit_landed;
  int limit_decisive;
  real limit_change_time;
  logic [15:0] limit_previous;

  function automatic void monitor_fail(int kind, string message);
    monitor_misses[kind]++;
    if (monitor_reports[kind] < MONITOR_REPORTS) begin
      monitor_reports[kind]++;
      model.fail_final(message);
    end else begin
      model.errors++;
    end
  endfunction

  function automatic void monitor_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      request_edges[lane].delete();
      last_response_edge[lane] = -10;
      for (int c = 0; c < 16; c++) busy_age[lane][c] = 0;
    end
    for (int e = 0; e < 32; e++) open_age[e] = 0;
  endfunction

  function automatic void monitor_summary();
    string kinds[4] = '{"flow responses at or after the next request", "flow responses without a request",
                        "writer contexts held too long", "open-packet entries held too long"};
    for (int k = 0; k < 4; k++)
      if (monitor_misses[k] > monitor_reports[k]) $display("%10.3f ns  ERROR %0d more %s", $realtime, monitor_misses[k] - monitor_reports[k], kinds[k]);
  endfunction

  initial begin
    monitor_edge = 0;
    worst_latency = 0;
    worst_lane = -1;
    least_latency = 1000;
    late_responses = 0;
    foreach (latency_count[i]) latency_count[i] = 0;
    foreach (walker_wait_count[i]) walker_wait_count[i] = 0;
    walker_lookups = 0;
    walker_worst = -1;
    walker_worst_bank = -1;
    walker_worst_lanes = 0;
    walker_worst_scrubs = 0;
    walker_worst_time = 0.0;
    walker_window = 0;
    window_lookups = 0;
    window_worst = -1;
    limit_checks = 0;
    limit_changes = 0;
    limit_landed = 0;
    limit_decisive = 0;
    limit_change_time = 0.0;
    foreach (monitor_reports[k]) monitor_reports[k] = 0;
    foreach (monitor_misses[k]) monitor_misses[k] = 0;
    monitor_clear();
  end

`ifdef INTERNAL_CHECKS
  wire [LANES-1:0] flow_req_pins = {dut.u_lane7.flow_req_valid, dut.u_lane6.flow_req_valid, dut.u_lane5.flow_req_valid, dut.u_lane4.flow_req_valid,
                                    dut.u_lane3.flow_req_valid, dut.u_lane2.flow_req_valid, dut.u_lane1.flow_req_valid, dut.u_lane0.flow_req_valid};
  wire [LANES-1:0] flow_rsp_pins = {dut.u_lane7.flow_rsp_valid, dut.u_lane6.flow_rsp_valid, dut.u_lane5.flow_rsp_valid, dut.u_lane4.flow_rsp_valid,
                                    dut.u_lane3.flow_rsp_valid, dut.u_lane2.flow_rsp_valid, dut.u_lane1.flow_rsp_valid, dut.u_lane0.flow_rsp_valid};
  wire [15:0] writer_busy[LANES];
  wire [31:0] open_valid = 32'(dut.u_open_packets.open_valid);

  // the design takes a core reset two to three edges after the pin, and a short one ends there as late
  wire design_reset = !core_rst_n || !dut.rst_n || !(&dut.lane_core_rst_n);

  assign writer_busy[0] = 16'(dut.u_lane0.u_writer.busy);
  assign writer_busy[1] = 16'(dut.u_lane1.u_writer.busy);
  assign writer_busy[2] = 16'(dut.u_lane2.u_writer.busy);
  assign writer_busy[3] = 16'(dut.u_lane3.u_writer.busy);
  assign writer_busy[4] = 16'(dut.u_lane4.u_writer.busy);
  assign writer_busy[5] = 16'(dut.u_lane5.u_writer.busy);
  assign writer_busy[6] = 16'(dut.u_lane6.u_writer.busy);
  assign writer_busy[7] = 16'(dut.u_lane7.u_writer.busy);

  initial begin
    contexts = $bits(dut.u_lane0.u_writer.busy);
    open_entries = $bits(dut.u_open_packets.open_valid);
  end

  // A request is counted from the edge that loads the partition's flow_req register and a response at the
  // edge that loads its flow_rsp register, one edge after each shows at the pins.
  always @(posedge core_clk) begin : flow_monitor
    int latency;
    monitor_edge++;
    if (design_reset || model == null || !model.checks_armed) begin
      monitor_clear();
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (flow_req_pins[lane]) begin
          if (request_edges[lane].size() > 0)
            monitor_fail(0, $sformatf("lane %0d flow request leaves while the response to its request of edge %0d is outstanding",
                                      lane, request_edges[lane][0]));
          else if (last_response_edge[lane] == monitor_edge - 1)
            monitor_fail(0, $sformatf("lane %0d flow request leaves at the edge that loads the response to its previous request", lane));
          begin
            int ahead;
            ahead = 0;
            for (int other = 0; other < LANES; other++) if (other != lane && request_edges[other].size() > 0) ahead++;
            requests_ahead[lane].push_back(ahead);
          end
          request_edges[lane].push_back(monitor_edge - 1);
          if ($test$plusargs("trace_flow")) $display("%10.3f ns  TRACE lane %0d request edge %0d", $realtime, lane, monitor_edge - 1);
        end
        if (flow_rsp_pins[lane]) begin
          if (request_edges[lane].size() == 0) begin
            monitor_fail(1, $sformatf("lane %0d flow response without a request", lane));
          end else begin
            latency = int'(monitor_edge - request_edges[lane].pop_front());
            if ($test$plusargs("trace_flow")) $display("%10.3f ns  TRACE lane %0d response after %0d", $realtime, lane, latency);
            response_latency[lane].push_back(latency);
            response_time[lane].push_back($realtime);
            latency_count[latency < 63 ? latency : 63]++;
            if (latency > worst_latency) begin
              worst_latency = latency;
              worst_lane = lane;
              worst_time = $realtime;
            end
            if (latency < least_latency) least_latency = latency;
            if (latency >= 27) late_responses++;
          end
          last_response_edge[lane] = monitor_edge;
        end

        for (int c = 0; c < contexts; c++) begin
          if (writer_busy[lane][c]) begin
            busy_age[lane][c]++;
            if (busy_age[lane][c] == HOLD_BOUND + 1)
              monitor_fail(2, $sformatf("writer context %0d of lane %0d held for more than %0d core cycles", c, lane, HOLD_BOUND));
          end else begin
            busy_age[lane][c] = 0;
          end
        end
      end
      for (int lane = 0; lane < LANES && open_entries == 2 * LANES; lane++) begin
        if (open_valid[2 * lane + 1] && !second_seen[lane]) second_loads[lane]++;
        second_seen[lane] = open_valid[2 * lane + 1];
      end
      for (int e = 0; e < open_entries; e++) begin
        if (open_valid[e]) begin
          open_age[e]++;
          if (open_age[e] == HOLD_BOUND + 1)
            monitor_fail(3, $sformatf("open-packet entry %0d held for more than %0d core cycles", e, HOLD_BOUND));
        end else begin
          open_age[e] = 0;
        end
      end
    end
  end

  // A lookup waits from the first cycle in which the walker's request reaches its bank's arbiter, unmasked,
  // until the cycle of its grant, so a lookup granted at once waits 0 cycles.
  wire walker_asking = dut.u_flow_table.look_valid & ~dut.u_flow_table.look_busy;
  wire [2:0] walker_bank = dut.u_flow_table.look_hash[2:0];
  wire [79:0] bank_grants = dut.u_flow_table.bank_grant;

  bit walker_asked;
  int walker_cycles;
  int walker_lane_grants;
  int walker_scrub_grants;

  always @(posedge core_clk) begin : walker_monitor
    logic [9:0] grant;
    if (design_reset || model == null || !model.checks_armed || !walker_asking) begin
      walker_asked = 0;
    end else begin
      grant = bank_grants[10 * int'(walker_bank) +: 10];
      if (!walker_asked) begin
        walker_asked = 1;
        walker_cycles = 0;
        walker_lane_grants = 0;
        walker_scrub_grants = 0;
      end
      if (grant[8]) begin
        walker_lookups++;
        walker_wait_count[walker_cycles < 255 ? walker_cycles : 255]++;
        if (walker_cycles > walker_worst) begin
          walker_worst = walker_cycles;
          walker_worst_bank = walker_bank;
          walker_worst_lanes = walker_lane_grants;
          walker_worst_scrubs = walker_scrub_grants;
          walker_worst_time = $realtime;
        end
        if (walker_window) begin
          window_lookups++;
          if (walker_cycles > window_worst) window_worst = walker_cycles;
        end
        if ($test$plusargs("trace_flow")) $display("%10.3f ns  TRACE walker lookup in bank %0d granted after %0d cycles", $realtime, walker_bank, walker_cycles);
        walker_asked = 0;
      end else begin
        walker_cycles++;
        if (|grant[7:0]) walker_lane_grants++;
        if (grant[9]) walker_scrub_grants++;
      end
    end
  end

  // The walker reads its bucket at the edge that ends its grant cycle, and a lane's head lands at the edge that
  // ends its write cycle. The bank grants nothing in a write cycle, so the two never share an edge.
  wire [63:0] head_write_lanes = {dut.u_flow_table.g_bank[7].write_lane, dut.u_flow_table.g_bank[6].write_lane,
                                  dut.u_flow_table.g_bank[5].write_lane, dut.u_flow_table.g_bank[4].write_lane,
                                  dut.u_flow_table.g_bank[3].write_lane, dut.u_flow_table.g_bank[2].write_lane,
                                  dut.u_flow_table.g_bank[1].write_lane, dut.u_flow_table.g_bank[0].write_lane};
  wire [255:0] head_hashes = dut.u_flow_table.request_hash;
  wire [71:0] head_addresses = dut.u_flow_table.request_addr;

  always @(posedge core_clk) begin : bucket_monitor
    if (design_reset || model == null) begin
      if (model != null) model.lookup_reads.delete();
    end else if (model.checks_armed) begin
      if (walker_asking && bank_grants[10 * int'(walker_bank) + 8]) model.lookup_reads.push_back($realtime);
      for (int bank = 0; bank < 8; bank++)
        for (int lane = 0; lane < LANES; lane++)
          if (head_write_lanes[8 * bank + lane]) model.head_written(lane, head_hashes[32 * lane +: 32], head_addresses[9 * lane +: 9], $realtime);
    end
  end

  // A write lands in the cycle before a check when WALK_LIMIT at the walker differs between that cycle and
  // the check; it decides the check when the two values give a different end for the export being checked.
  wire walker_check_export = dut.u_walker.check_export;
  wire [15:0] walker_limit = dut.u_walker.walk_limit;
  wire [15:0] walker_exported = dut.u_walker.exported_count;

  always @(posedge core_clk) begin : limit_monitor
    int next;
    bit hit_before;
    bit hit_now;
    if (design_reset || model == null) begin
      if (model != null) model.limit_queue.delete();
    end else begin
      if (walker_limit !== limit_previous) begin
        limit_changes++;
        limit_change_time = $realtime;
      end
      if (walker_check_export === 1'b1) begin
        if (model.limit_probe) model.limit_queue.push_back(int'(limit_previous));
        limit_checks++;
        if (walker_limit !== limit_previous) begin
          next = int'(walker_exported) + 1;
          hit_before = limit_previous != 0 && next >= int'(limit_previous);
          hit_now = walker_limit != 0 && next >= int'(walker_limit);
          limit_landed++;
          if (hit_before != hit_now) limit_decisive++;
          if ($test$plusargs("trace_flow"))
            $display("%10.3f ns  TRACE WALK_LIMIT %0d to %0d in the cycle before the check of export %0d", $realtime, limit_previous, walker_limit, next);
        end
      end
    end
    limit_previous = walker_limit;
  end

  function automatic int held_now();
    int held = 0;
    for (int lane = 0; lane < LANES; lane++) for (int c = 0; c < contexts; c++) held += writer_busy[lane][c];
    for (int e = 0; e < open_entries; e++) held += open_valid[e];
    return held;
  endfunction
`else
  function automatic int held_now();
    return 0;
  endfunction
`endif

  task automatic require_monitor();
    if (!MONITOR_BUILT) model.fail($sformatf("run %s measures flow responses inside the design, and this build has no INTERNAL_CHECKS", test_name));
  endtask

  // with every lane idle and every descriptor written, no writer context or open-packet entry may be held
  task automatic check_all_free(string when);
    int held = held_now();
    if (held != 0) model.fail($sformatf("%0d writer contexts and open-packet entries still held %s", held, when));
  endtask

  function automatic void print_latencies();
    string line = "";
    for (int i = 0; i < 64; i++) if (latency_count[i] > 0) line = {line, $sformatf(" %0d:%0d", i, latency_count[i])};
    $display("FLOW_RESPONSE worst %0d edges (lane %0d at %.1f ns), least %0d, %0d of 27 edges or more; counts by edges:%s",
             worst_latency, worst_lane, worst_time, least_latency, late_responses, line);
    $display("HELD %0d writer contexts per lane and %0d open-packet entries watched", contexts, open_entries);
    line = "";
    for (int lane = 0; lane < LANES; lane++) line = {line, $sformatf(" %0d", second_loads[lane])};
    $display("SECOND_ENTRY loads by lane:%s", line);
    line = "";
    for (int i = 0; i < 255; i++) if (walker_wait_count[i] > 0) line = {line, $sformatf(" %0d:%0d", i, walker_wait_count[i])};
    if (walker_wait_count[255] > 0) line = {line, $sformatf(" 255+:%0d", walker_wait_count[255])};
    $display("WALKER_WAIT worst %0d cycles (bank %0d, granted at %.1f ns after %0d lane grants and %0d scrubber grants), %0d lookups, %0d in the run's load windows with the worst %0d; counts by cycles:%s",
             walker_worst, walker_worst_bank, walker_worst_time, walker_worst_lanes, walker_worst_scrubs, walker_lookups, window_lookups, window_worst, line);
    if (model.walks_done.size() > 0)
      $display("LOOKUP_READ at most %.1f core cycles after the start record left (%0d allowed); %0d head writes, %0d unmatched, landing %.1f to %.1f ns after their request points at the pins",
               model.lookup_latest / model.core_period, LOOKUP_WINDOW_CYCLES, model.heads_written, model.heads_unmatched,
               model.head_latency_low, model.head_latency_high);
  endfunction

  // resets

  function automatic void clear_core_state();
    model.epoch++;
    model.bucket_head.delete();
    for (int i = 0; i < LANES; i++) begin
      model.lane_wptr[i] = 0;
      model.lane_hi[i] = 0;
      model.lane_synced[i] = 1;
      model.lane_cut[i] = null;
      model.lane_maybe[i] = null;
      model.lane_requests[i].delete();
      model.lane_checkpoints[i].delete();
      model.reads_pending[i].delete();
      if (model.lane_current[i] != null) model.lane_current[i].cut = 1;
    end
    model.walks_waiting.delete();
    model.walk_current = null;
    model.trigger_count = 0;
    model.accept_times.delete();
    model.last_walk_end = 0.0;
    model.walk_limit_model = 1024;
    model.packet_records_seen = 0;
    model.last_drops_field = 0;
    model.drops_expected = 0;
    model.ready_seen = 0;
    model.ready_low_seen = 0;
  endfunction

  task automatic set_modes(int mode);
    for (int i = 0; i < LANES; i++) model.lane_mode[i] = mode;
  endtask

  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    set_modes(MODE_DISCARD_UNCOUNTED);
    clear_core_state();
    model.note("core reset asserted");
  endtask

  // lanes discard from the release until the sweep has ended, and may store or discard just around its end
  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    model.t_core_release = $realtime;
    model.note("core reset released");
    fork
      begin
        #60;
        if (!model.ready_seen) set_modes(MODE_DISCARD);
        while (!model.ready_seen) #1;
        set_modes(MODE_MAYBE);
        #40;
        set_modes(MODE_STORE);
      end
    join_none
  endtask

  task automatic wait_ready();
    real limit = $realtime + 3000.0;
    while (!(model.ready_seen && model.lane_mode[0] == MODE_STORE) && $realtime < limit) #5;
    if (!model.ready_seen) model.fail("trig_ready did not rise after core reset");
  endtask

  task automatic lane_reset_assert(int lane);
    Packet p = model.lane_current[lane];
    lane_rst_n[lane] = 1'b0;
    model.lane_mode[lane] = MODE_DISCARD_UNCOUNTED;
    model.lane_status_mask[lane] = 4'b1111;
    if (p != null && p.fate == FATE_STORED && !p.ended) begin
      int cycles = model.lane_cycle[lane] - p.start_cycle + 1;
      if (p.has_flow && !p.linked) model.fail($sformatf("bench: lane %0d reset before the request of packet %0d", lane, p.id));
      if (p.has_flow && cycles < 40) model.fail($sformatf("bench: lane %0d reset only %0d cycles into packet %0d", lane, cycles, p.id));
      p.cut = 1;
      p.aborted = 1;
      p.ended = 1;
      p.t_end = $realtime;
      p.max_words = model.words_of(4 * cycles) + 1;
      p.cut_cycles = cycles;
      model.lane_cut[lane] = p;
      model.lane_synced[lane] = 0;
      model.note($sformatf("lane %0d reset %0d cycles into packet %0d", lane, cycles, p.id));
    end else begin
      model.note($sformatf("lane %0d reset", lane));
    end
  endtask

  task automatic lane_reset_release(int lane);
    lane_rst_n[lane] = 1'b1;
    model.lane_mode[lane] = MODE_MAYBE;
    model.lane_status_mask[lane] = 4'b1111;
    model.note($sformatf("lane %0d reset released", lane));
    fork
      begin
        #150;
        model.lane_mode[lane] = MODE_STORE;
        model.lane_status_mask[lane] = 4'b1000;
      end
    join_none
  endtask

  // waiting

  task automatic wait_lanes_idle(real timeout_ns);
    real limit = $realtime + timeout_ns;
    bit idle;
    do begin
      idle = 1;
      for (int i = 0; i < LANES; i++) if (!model.lane_idle(i) && !model.lane_stopped[i]) idle = 0;
      if (!idle) #10;
    end while (!idle && $realtime < limit);
    if (!idle) model.fail("lanes did not go idle");
  endtask

  task automatic wait_walks(real timeout_ns);
    real limit = $realtime + timeout_ns;
    while ((model.trigger_queue.size() > 0 || trig_valid || model.walks_waiting.size() > 0 || model.walk_current != null) && $realtime < limit) #10;
    if (model.trigger_queue.size() > 0 || trig_valid) model.fail($sformatf("%0d triggers not accepted", model.trigger_queue.size() + trig_valid));
    if (model.walks_waiting.size() > 0 || model.walk_current != null) model.fail("walks not finished");
  endtask

  // a read counts from the moment it is queued, before its packet has started
  task automatic wait_reads(real timeout_ns);
    real limit = $realtime + timeout_ns;
    bit open;
    do begin
      open = 0;
      foreach (model.accesses[i])
        if (!model.accesses[i].write && model.accesses[i].valid_op && !model.accesses[i].droppable && !model.accesses[i].packet.started) open = 1;
      for (int i = 0; i < LANES; i++)
        for (int j = 0; j < model.reads_pending[i].size(); j++) if (!model.reads_pending[i][j].droppable && !model.reads_pending[i][j].optional) open = 1;
      if (open) #10;
    end while (open && $realtime < limit);
    for (int i = 0; i < LANES; i++)
      for (int j = 0; j < model.reads_pending[i].size(); j++) if (!model.reads_pending[i][j].droppable && !model.reads_pending[i][j].optional)
        model.fail($sformatf("read of %04h (tag %02h) from lane %0d never answered", model.reads_pending[i][j].address, model.reads_pending[i][j].tag, i));
  endtask

  task automatic wait_walk(Walk w, real timeout_ns);
    real limit = $realtime + timeout_ns;
    while (!w.done && $realtime < limit) #10;
    if (!w.done) model.fail($sformatf("walk for hash %08h not finished", w.hash));
  endtask

  // reads whose value the bench knows exactly
  function automatic void check_counter_exact(Access a, int lane, int what, string name);
    int low;
    int high;
    if (!a.responded) return;
    model.count_range(lane, what, a, low, high);
    if (low != high) model.fail($sformatf("bench: %s of lane %0d not settled at the read, %0d to %0d", name, lane, low, high));
    else if (a.read_data != low) model.fail($sformatf("%s of lane %0d read %0d, expected exactly %0d", name, lane, a.read_data, low));
  endfunction

  task automatic read_counters_exact(int what, string name);
    Access reads[LANES];
    logic [7:0] offset = 8'(4 + 4 * what);
    model.counters_read = 1;
    for (int lane = 1; lane < LANES; lane++) reads[lane] = model.config_read(0, 16'(256 * lane + offset));
    for (int lane = 1; lane < LANES; lane++) begin
      wait_access(reads[lane], 3000.0);
      check_counter_exact(reads[lane], lane, what, name);
    end
    #SETTLE_NS;
    reads[0] = model.config_read(1, {8'h00, offset});
    wait_access(reads[0], 3000.0);
    check_counter_exact(reads[0], 0, what, name);
  endtask

  // every carrier lane and tag count writes both levels of every bit to a scratch register and reads it back
  task automatic scratch_sweep();
    logic [31:0] random_values[LANES];
    for (int round = 0; round < 12; round++) begin
      Access reads[LANES];
      logic [31:0] values[LANES];
      int vlans = round / 4;
      for (int lane = 0; lane < LANES; lane++) begin
        int target = (lane + round) % 9;
        logic [15:0] address = target == 8 ? 16'h0818 : 16'(256 * target + 'h14);
        case (round % 4)
          0: values[lane] = 32'hFFFFFFFF;
          1: values[lane] = 32'h00000000;
          2: begin
            random_values[lane] = model.rand32();
            values[lane] = random_values[lane];
          end
          default: values[lane] = ~random_values[lane];
        endcase
        void'(model.config_access(lane, 1'b1, address, values[lane], 8'h01, vlans));
        reads[lane] = model.config_access(lane, 1'b0, address, model.rand32(), 8'h02, vlans);
      end
      for (int lane = 0; lane < LANES; lane++) wait_access(reads[lane], 3000.0);
      #SETTLE_NS;
      for (int lane = 0; lane < LANES; lane++)
        if (reads[lane].responded && reads[lane].read_data !== values[lane])
          model.fail($sformatf("scratch %04h written and read from lane %0d with %0d tags read %08h, written %08h",
                               reads[lane].address, lane, vlans, reads[lane].read_data, values[lane]));
    end
  endtask

  // own scratch through each lane
  task automatic own_scratch_rounds();
    logic [31:0] first_values[LANES];
    for (int round = 0; round < 2; round++) begin
      Access reads[LANES][2];
      logic [31:0] values[LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        logic [15:0] address = 16'(256 * lane + 'h14);
        if (round == 0) first_values[lane] = model.rand32();
        values[lane] = round == 0 ? first_values[lane] : ~first_values[lane];
        void'(model.config_write(lane, address, values[lane]));
        void'(model.config_access(lane, 1'b1, address, ~values[lane], 8'h00));
        void'(model.config_access(lane, 1'b0, address, ~values[lane], 8'h03));
        void'(model.config_read(lane, 16'(256 * ((lane + 1) % LANES) + 'h04)));
        reads[lane][0] = model.config_read(lane, address);
        reads[lane][1] = model.config_read(lane, address);
      end
      wait_reads(5000.0);
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 2; k++)
          if (reads[lane][k].responded && reads[lane][k].read_data !== values[lane])
            model.fail($sformatf("LANE_SCRATCH of lane %0d read %08h by read %0d after its own write of %08h",
                                 lane, reads[lane][k].read_data, k + 1, values[lane]));
      #SETTLE_NS;
    end
  endtask

  // lane reset released mid-packet
  task automatic release_on_packet(int lane);
    Packet p = model.build_packet(lane, model.plain_spec(1500));
    model.send(p);
    while (!p.started) #1;
    wait_until(p.t_start + 80 * model.lane_period[lane]);
    lane_reset_assert(lane);
    #60;
    model.lane_status_mask[lane] = 4'b0001;
    #60;
    resync(lane, (lane + 1) % LANES);
    if (model.lane_queue[lane].size() < 20) model.fail($sformatf("bench: packet %0d of lane %0d left the pins before the release", p.id, lane));
    lane_reset_release(lane);
    #200;
    resync(lane, (lane + 2) % LANES);
    wait_lanes_idle(3000.0);
    #SETTLE_NS;
    resync(lane, (lane + 3) % LANES);
    read_counters_exact(1, "PKT_DISCARDED");
  endtask

  // configuration reads in scan capture
  task automatic scan_capture_reads();
    Access reads[$];
    for (int lane = 0; lane < LANES; lane++) model.lane_stop[lane] = 1;
    for (int lane = 0; lane < LANES; lane++) while (!model.lane_stopped[lane]) #1;
    // every clock stops low before scan_mode rises, as the clock muxes have no glitch protection
    core_clock_on = 0;
    while (core_clk) #0.1;
    @(negedge scan_clk);
    scan_mode = 1'b1;
    scan_capture = 1;
    model.note("scan_mode raised, every clock stopped low but scan_clk");
    @(posedge scan_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      model.lane_period[lane] = 10.0;
      model.lane_resume[lane] = $realtime + 20.0;
      model.lane_stop[lane] = 0;
      reads.push_back(model.config_read(lane, 16'(256 * lane + 'h14)));
    end
    reads.push_back(model.config_read(0, 16'h0800));
    reads.push_back(model.config_read(0, 16'h0018));
    foreach (reads[i]) wait_access(reads[i], 3000.0);
  endtask

  task automatic send_wait(Packet p);
    model.send(p);
    while (!p.ended && !p.cut) #2;
  endtask

  task automatic generators(bit on);
    for (int i = 0; i < LANES; i++) model.generator_on[i] = on;
  endtask

  // runs

  task automatic run_workload();
    Walk first;
    Walk second;
    longint transfers = 0;
    longint cycles = 0;
    int order[LANES];
    model.flows.push_back(model.new_flow(1'b0, 1'b0));
    model.flows.push_back(model.new_flow(1'b1, 1'b1));
    model.generator_policy = 0;
    model.generator_min_len = 1500;
    model.generator_max_len = 1500;
    model.ready_mode = READY_HIGH;
    for (int i = 0; i < LANES; i++) order[i] = i;
    if (seed != 1)
      for (int i = LANES - 1; i > 0; i--) begin
        int j = model.rand_range(0, i);
        int t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
    for (int i = 0; i < LANES; i++) begin
      model.generator_on[order[i]] = 1;
      #94.5;
    end
    #(3600 + (seed == 1 ? 0 : model.rand_range(0, 400)));
    first = model.trigger_flow(model.flows[0]);
    wait_walk(first, 4000.0);
    second = model.trigger_flow(model.flows[1]);
    wait_walk(second, 4000.0);
    foreach (model.walks_done[i]) begin
      if (model.walks_done[i].exported >= 16) begin
        transfers += model.walks_done[i].transfers;
        cycles += model.walks_done[i].last_cycle - model.walks_done[i].first_cycle + 1;
      end else begin
        model.fail($sformatf("workload walk %0d exported %0d packets, fewer than 16", model.walks_done[i].number, model.walks_done[i].exported));
      end
    end
    if (cycles > 0) $display("FIGURE export_rate_pct %0d", (100 * transfers) / cycles);
    else model.fail("no walk to measure the export rate");
    generators(0);
  endtask

  task automatic run_mixed();
    Flow f1 = model.new_flow(1'b0, 1'b0);
    Flow f2 = model.new_flow(1'b0, 1'b1);
    Flow f3 = model.new_flow(1'b1, 1'b0);
    Flow f4 = model.new_flow(1'b1, 1'b1);
    Flow short_flow = model.new_flow(1'b0, 1'b1);
    Flow back_flow = model.new_flow(1'b1, 1'b0);
    Flow early_flow = model.new_flow(1'b0, 1'b0);
    Walk back_walk;
    Walk early_walk;
    int early_bytes[$] = '{2, 4, 6, 8, 12, 20};
    Flow lane_flows[LANES];
    Walk lane_walks[LANES];
    Flow c1 = model.new_flow(1'b0, 1'b0);
    Flow c2 = model.new_flow_in_bucket(1'b1, 1'b0, c1.hash);
    Flow chain[$];
    Walk w;
    Spec s;
    Access a;
    int lengths[$] = '{60, 61, 99, 100, 101, 128, 255, 512, 777, 1023, 1500, 1517, 64, 65};

    chain.push_back(f1);
    chain.push_back(f2);
    chain.push_back(f3);
    chain.push_back(f4);
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;

    // every kind of packet on every lane
    for (int round = 0; round < 10; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        Packet p;
        int pick = model.rand_range(0, 99);
        int length = lengths[model.rand_range(0, lengths.size() - 1)];
        if (pick < 45) begin
          p = model.build_packet(lane, model.flow_spec(chain[model.rand_range(0, 3)], length));
        end else if (pick < 52) begin
          s = model.flow_spec(f1, length < 100 ? 100 : length);
          s.kind = KIND_FRAGMENT;
          s.fragment = 2;
          p = model.build_packet(lane, s);
        end else if (pick < 60) begin
          s = model.flow_spec(chain[model.rand_range(0, 3)], length);
          s.kind = KIND_OTHER_PROTOCOL;
          s.protocol = s.flow.ipv6 ? (model.chance(50) ? 8'd58 : 8'd0) : (model.chance(50) ? 8'd1 : 8'd47);
          p = model.build_packet(lane, s);
        end else if (pick < 68) begin
          p = model.build_packet(lane, model.plain_spec(length));
        end else if (pick < 74) begin
          s = model.plain_spec(2 * model.rand_range(10, 29));
          s.shape = SHAPE_RUNT;
          p = model.build_packet(lane, s);
        end else if (pick < 80) begin
          s = model.flow_spec(f2, 2 * model.rand_range(60, 300));
          s.shape = SHAPE_LONGER;
          s.frame_len = s.wire_len + 2 * model.rand_range(1, 40);
          p = model.build_packet(lane, s);
        end else if (pick < 86) begin
          s = model.flow_spec(f2, 2 * model.rand_range(100, 300));
          s.shape = SHAPE_SHORTER;
          s.frame_len = s.wire_len - 2 * model.rand_range(1, 40);
          p = model.build_packet(lane, s);
        end else begin
          p = model.build_packet(lane, model.flow_spec(chain[model.rand_range(0, 3)], 60));
        end
        model.send(p);
      end
      if (round == 2) begin
        s = model.flow_spec(f3, 9220);
        s.shape = SHAPE_OVERSIZE;
        model.send(model.build_packet(3, s));
      end
      #(model.rand_range(50, 300));
    end

    // later fragments with a zero low offset byte
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 2; k++) begin
        s = model.flow_spec(f1, 100 + 40 * k);
        s.kind = KIND_FRAGMENT;
        s.fragment = 2;
        s.fragment_offset = 256 * (k == 0 ? lane + 1 : 31 - lane);
        model.send(model.build_packet(lane, s));
      end

    // a bucket shared by two flows with different tags
    send_wait(model.build_packet(0, model.flow_spec(c1, 200)));
    #100;
    send_wait(model.build_packet(5, model.flow_spec(c2, 200)));
    #100;
    send_wait(model.build_packet(2, model.flow_spec(c1, 200)));

    // short packets of one flow, all to be exported
    for (int k = 0; k < 12; k++) begin
      model.send(model.build_packet(k % LANES, model.flow_spec(short_flow, k % 3 == 0 ? 100 : 60)));
      #20;
    end

    // a runt right behind each short packet ends while the packet still waits for its back-pointer
    for (int k = 0; k < 4; k++)
      for (int lane = 0; lane < LANES; lane++) begin
        model.send(model.build_packet(lane, model.flow_spec(back_flow, 60 + k % 2)));
        s = model.plain_spec(60);
        s.shape = SHAPE_RUNT;
        s.lane_bytes = model.chance(50) ? 28 : 36;
        model.send(model.build_packet(lane, s));
      end

    // a runt that ends even before the request point of the short packet ahead of it
    for (int k = 0; k < 2; k++)
      for (int lane = 0; lane < LANES; lane++) begin
        model.send(model.build_packet(lane, model.flow_spec(early_flow, 60 + k % 2)));
        s = model.plain_spec(60);
        s.shape = SHAPE_RUNT;
        s.lane_bytes = early_bytes[(lane + k + model.rand_range(0, 5)) % early_bytes.size()];
        model.send(model.build_packet(lane, s));
      end

    // the same on each lane's own flow, three times back to back, so a runt's mark is still due as the next runt starts
    for (int lane = 0; lane < LANES; lane++) begin
      lane_flows[lane] = model.new_flow(lane % 2, lane / 4);
      for (int k = 0; k < 3; k++) begin
        model.send(model.build_packet(lane, model.flow_spec(lane_flows[lane], 60)));
        s = model.plain_spec(60);
        s.shape = SHAPE_RUNT;
        s.lane_bytes = 2 + 2 * ((lane + k) % 3);
        model.send(model.build_packet(lane, s));
      end
    end
    wait_lanes_idle(8000.0);
    #400;
    back_walk = model.trigger_flow(back_flow);
    early_walk = model.trigger_flow(early_flow);
    foreach (lane_walks[lane]) lane_walks[lane] = model.trigger_flow(lane_flows[lane]);

    foreach (chain[i]) w = model.trigger_flow(chain[i]);
    w = model.trigger_flow(short_flow);
    w = model.trigger_flow(c1);
    w = model.trigger_flow(c2);
    c1 = model.new_flow(1'b1, 1'b0);
    w = model.trigger_tuple(c1.tuple);
    wait_walks(20000.0);
    if (w.reason != 4) model.fail("trigger on a flow that never ran did not end with reason 4");
    if (back_walk.exported != 4 * LANES || back_walk.reason != 0)
      model.fail($sformatf("short packets followed by runts: exported %0d of %0d with reason %0d", back_walk.exported, 4 * LANES, back_walk.reason));
    if (early_walk.exported != 2 * LANES || early_walk.reason != 0)
      model.fail($sformatf("short packets followed by runts that end before their request point: exported %0d of %0d with reason %0d",
                           early_walk.exported, 2 * LANES, early_walk.reason));
    foreach (lane_walks[lane])
      if (lane_walks[lane].exported != 3 || lane_walks[lane].reason != 0)
        model.fail($sformatf("three short packets each followed by a runt on lane %0d: exported %0d of 3 with reason %0d",
                             lane, lane_walks[lane].exported, lane_walks[lane].reason));

    // walk limit
    a = model.config_write(6, 16'h0804, 32'd3);
    a = model.config_read(6, 16'h0804);
    wait_access(a, 3000.0);
    model.walk_limit_model = 3;
    #200;
    w = model.trigger_flow(f1);
    wait_walk(w, 4000.0);
    if (w.reason != 3 || w.exported != 3) model.fail($sformatf("walk limit 3: exported %0d with reason %0d", w.exported, w.reason));
    a = model.config_write(1, 16'h0804, 32'd0);
    a = model.config_read(1, 16'h0804);
    wait_access(a, 3000.0);
    model.walk_limit_model = 0;
    #200;
    w = model.trigger_flow(short_flow);
    wait_walk(w, 4000.0);
    if (w.exported != 12 || w.reason != 0) model.fail($sformatf("short chain: exported %0d of 12 with reason %0d", w.exported, w.reason));

    own_scratch_rounds();
    release_on_packet(0);
    if (seed % LANES != 0) release_on_packet(seed % LANES);
    scan_capture_reads();
  endtask

  task automatic run_config();
    Access a;
    Access burst[$];
    logic [31:0] data;
    int answered;
    int lane_values[LANES];
    scan_clock_on = 1;
    model.ready_mode = READY_HIGH;
    model.flows.push_back(model.new_flow(1'b0, 1'b1));

    // traffic for the counters
    for (int lane = 0; lane < LANES; lane++) begin
      Spec s;
      model.send(model.build_packet(lane, model.flow_spec(model.flows[0], 100 + 10 * lane)));
      model.send(model.build_packet(lane, model.plain_spec(64 + lane)));
      s = model.plain_spec(40);
      s.shape = SHAPE_RUNT;
      model.send(model.build_packet(lane, s));
    end
    wait_lanes_idle(3000.0);
    #SETTLE_NS;

    // every register from some lane, and unmapped addresses
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 0; offset <= 'h1C; offset += 4)
        a = model.config_read((lane + offset / 4 + 1) % LANES, 16'(256 * lane + offset));
    for (int offset = 0; offset <= 'h18; offset += 4) a = model.config_read(offset / 4, 16'(16'h0800 + offset));
    a = model.config_read(0, 16'h0020);
    a = model.config_read(1, 16'h07FC);
    a = model.config_read(2, 16'h081C);
    a = model.config_read(3, 16'h0900);
    a = model.config_read(4, 16'h1000);
    a = model.config_read(5, 16'hFFFC);
    wait_reads(5000.0);
    #SETTLE_NS;
    scratch_sweep();
    read_counters_exact(3, "CFG_PACKETS");
    #SETTLE_NS;

    // writes from any lane to any register
    for (int lane = 0; lane < LANES; lane++) begin
      lane_values[lane] = model.rand32();
      a = model.config_write((lane + 3) % LANES, 16'(256 * lane + 'h14), lane_values[lane]);
    end
    a = model.config_write(2, 16'h0818, 32'hC0FFEE01);
    a = model.config_write(5, 16'h0804, 32'd77);
    a = model.config_write(6, 16'h0800, 32'h12345678);
    a = model.config_write(7, 16'h0900, 32'h87654321);
    a = model.config_write(0, 16'h0104, 32'hFFFFFFFF);
    a = model.config_access(1, 1'b0, 16'h0818, 32'h0, 8'h03);
    a = model.config_access(4, 1'b1, 16'h0818, 32'hBAD0BAD0, 8'h00);
    a = model.config_read(2, 16'h0818);
    a = model.config_read(5, 16'h0804);
    wait_reads(5000.0);
    #SETTLE_NS;
    for (int lane = 0; lane < LANES; lane++) a = model.config_read((lane + 5) % LANES, 16'(256 * lane + 'h14));
    a = model.config_read(0, 16'h0800);
    a = model.config_read(1, 16'h0818);
    a = model.config_read(3, 16'h0804);
    a = model.config_read(4, 16'h0900);
    a = model.config_read(6, 16'h0104);
    a = model.config_read(7, 16'h0210);
    wait_reads(5000.0);

    // write then read on one lane, back to back
    for (int lane = 0; lane < LANES; lane++) begin
      a = model.config_write(lane, 16'h0818, 32'(lane * 'h01010101));
      a = model.config_read(lane, 16'h0818);
    end
    wait_reads(5000.0);
    a = model.config_write(5, 16'h0804, 32'd1024);
    a = model.config_read(5, 16'h0804);
    wait_reads(5000.0);
    model.walk_limit_model = 1024;
    #SETTLE_NS;

    // reads dropped while export is held
    model.ready_mode = READY_LOW;
    #20;
    for (int k = 0; k < 16; k++) begin
      a = model.config_read(k % LANES, k % 2 ? 16'h0800 : 16'(256 * (k % LANES) + 'h14));
      a.droppable = 1;
      burst.push_back(a);
    end
    wait_lanes_idle(2000.0);
    #600;
    model.ready_mode = READY_HIGH;
    #400;
    answered = 0;
    foreach (burst[i]) if (burst[i].responded) answered++;
    model.note($sformatf("%0d of 16 reads answered with export held", answered));
    if (answered != 8) model.fail($sformatf("%0d reads answered after export was stalled, where exactly eight are held", answered));
    for (int i = 0; i < LANES; i++) begin
      while (model.reads_pending[i].size() > 0 && model.reads_pending[i][0].droppable) begin
        void'(model.reads_pending[i].pop_front());
        model.drops_expected++;
      end
    end
    a = model.config_read(3, 16'h0814);
    wait_access(a, 3000.0);
    if (a.read_data != model.drops_expected) model.fail($sformatf("CFG_READ_DROPS read %0d, %0d reads were dropped", a.read_data, model.drops_expected));
    if (a.read_drops != model.drops_expected) model.fail($sformatf("read response carries %0d drops, %0d reads were dropped", a.read_drops, model.drops_expected));
  endtask

  task automatic run_backpressure();
    Walk w;
    Access a;
    for (int i = 0; i < 5; i++) model.flows.push_back(model.new_flow(i % 2, i > 2));
    model.generator_policy = 1;
    model.generator_min_len = 60;
    model.generator_max_len = 900;
    model.generator_plain_percent = 15;
    model.ready_mode = READY_RANDOM;
    model.ready_percent = 50;
    scan_clock_on = 1;
    generators(1);
    #1500;
    for (int k = 0; k < 10; k++) begin
      w = model.trigger_flow(model.flows[k % model.flows.size()]);
      if (k % 3 == 0) a = model.config_read(k % LANES, 16'h080C);
      model.ready_percent = k % 2 ? 30 : 70;
      if (k == 6) begin
        model.ready_mode = READY_LOW;
        #300;
        model.ready_mode = READY_RANDOM;
      end
      #(model.rand_range(150, 400));
    end
    wait_walks(20000.0);
    generators(0);
    wait_lanes_idle(3000.0);
    #SETTLE_NS;
    w = model.trigger_flow(model.flows[0]);
    w = model.trigger_flow(model.flows[1]);
    wait_walks(10000.0);
  endtask

  task automatic run_lap();
    Flow stale = model.new_flow(1'b0, 1'b0);
    Flow held = model.new_flow(1'b1, 1'b1);
    Walk w;
    Walk late;
    Walk idle_walks[$];
    Flow idle_flows[$];
    Packet newest;
    longint start_pointer;
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    for (int bank = 0; bank < 8; bank++)
      for (int high = 0; high < 2; high++) idle_flows.push_back(model.new_flow_at(model.chance(50), model.chance(50), bank, high));
    model.send(model.build_packet(0, model.flow_spec(stale, 1500)));
    model.send(model.build_packet(0, model.flow_spec(stale, 1500)));
    foreach (idle_flows[i]) begin
      newest = model.build_packet(0, model.flow_spec(idle_flows[i], 100));
      model.send(newest);
    end
    for (int k = 0; k < 4; k++) model.send(model.build_packet(0, model.flow_spec(held, 1500)));
    wait_lanes_idle(6000.0);
    #SETTLE_NS;

    // the walker stalls inside the newest packet while the lane writes a lap over it
    model.ready_mode = READY_LOW;
    w = model.trigger_flow(held);
    #200;
    start_pointer = model.lane_wptr[0];
    while (model.lane_wptr[0] < start_pointer + RING_WORDS + 80) send_wait(model.build_packet(0, model.plain_spec(9216)));
    model.ready_mode = READY_HIGH;
    wait_walk(w, 4000.0);
    if (model.keep_low_words(w) == 0) model.fail("no data word left with tkeep low after the lane wrote a lap over it");

    // the stale flow stays idle for more than four laps of lane 0
    while (model.lane_wptr[0] < newest.pos + 4 * RING_WORDS + 100) send_wait(model.build_packet(0, model.plain_spec(9216)));
    #SETTLE_NS;
    w = model.trigger_flow(stale);
    late = model.trigger_flow(held);
    foreach (idle_flows[i]) idle_walks.push_back(model.trigger_flow(idle_flows[i]));
    wait_walks(4000.0);
    if (w.exported != 0 || late.exported != 0) model.fail("a lapped flow exported packets");

    // the scrubber has cleared every bucket more than one lap and one pass behind
    idle_walks.push_back(w);
    idle_walks.push_back(late);
    foreach (idle_walks[i])
      if (idle_walks[i].reason != 4 || idle_walks[i].exported != 0)
        model.fail($sformatf("walk %0d on a flow idle for four laps (bucket %0d of bank %0d): reason %0d, exported %0d, the bucket should be scrubbed",
                             idle_walks[i].number, idle_walks[i].hash[10:3], idle_walks[i].hash[2:0], idle_walks[i].reason, idle_walks[i].exported));
  endtask

  task automatic run_core_reset();
    Walk w;
    Walk early;
    Access a;
    Packet first_stored[LANES];
    for (int i = 0; i < 4; i++) model.flows.push_back(model.new_flow(i % 2, i / 2));
    model.generator_policy = 1;
    model.generator_min_len = 200;
    model.generator_max_len = 600;
    model.generator_plain_percent = 10;
    model.ready_mode = READY_RANDOM;
    model.ready_percent = 60;
    generators(1);
    #1200;
    w = model.trigger_flow(model.flows[0]);
    while (!w.accepted) #1;
    #30;

    // reset in the middle of traffic and of a walk
    core_reset_assert();
    #60;
    generators(0);
    wait_lanes_idle(2000.0);
    early = model.trigger_flow(model.flows[0]);
    #20;
    core_reset_release();
    for (int lane = 0; lane < LANES; lane++) model.send_now(model.build_packet(lane, model.flow_spec(model.flows[lane % 4], 100)));
    #70;
    for (int k = 0; k < 3; k++) begin
      for (int lane = 0; lane < LANES; lane++) model.send_now(model.build_packet(lane, model.flow_spec(model.flows[(lane + k) % 4], 100)));
      #35;
    end
    wait_ready();
    model.ready_mode = READY_HIGH;
    wait_walk(early, 2000.0);
    if (early.number != 1 || early.reason != 4) model.fail($sformatf("first trigger after core reset: number %0d, reason %0d", early.number, early.reason));

    // the first packets stored after the sweep start each sub-ring again
    for (int lane = 0; lane < LANES; lane++) begin
      first_stored[lane] = model.build_packet(lane, model.flow_spec(model.flows[lane % 4], 300));
      model.send(first_stored[lane]);
      #12;
    end
    wait_lanes_idle(2000.0);
    #SETTLE_NS;
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_stored[lane].fate != FATE_STORED || first_stored[lane].pos != 0)
        model.fail($sformatf("bench: lane %0d first packet after the sweep not at position 0", lane));
      a = model.config_read((lane + 1) % LANES, 16'(256 * lane + 'h08));
      a = model.config_read((lane + 2) % LANES, 16'(256 * lane + 'h04));
      a = model.config_read((lane + 3) % LANES, 16'(256 * lane + 'h18));
      a = model.config_read((lane + 4) % LANES, 16'(256 * lane + 'h00));
    end
    a = model.config_read(0, 16'h0808);
    a = model.config_read(1, 16'h080C);
    wait_reads(4000.0);
    for (int i = 0; i < 4; i++) w = model.trigger_flow(model.flows[i]);
    wait_walks(4000.0);
    foreach (model.walks_done[i]) if (model.walks_done[i].epoch == model.epoch && model.walks_done[i].number > 1 && model.walks_done[i].exported != 2)
      model.fail($sformatf("walk %0d after core reset exported %0d packets, two were stored", model.walks_done[i].number, model.walks_done[i].exported));

    // runts during a quiet sweep, each discarded and counted
    core_reset_assert();
    #60;
    core_reset_release();
    #70;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 5 + (lane + seed) % 4; k++) begin
        Spec s = model.plain_spec(20);
        s.shape = SHAPE_RUNT;
        model.send_now(model.build_packet(lane, s));
      end
    wait_ready();
    wait_lanes_idle(2000.0);
    #SETTLE_NS;
    read_counters_exact(1, "PKT_DISCARDED");
    w = model.trigger_flow(model.flows[0]);
    wait_walk(w, 2000.0);
    if (w.number != 1 || w.reason != 4) model.fail($sformatf("first trigger after the second core reset: number %0d, reason %0d", w.number, w.reason));
  endtask

  // discard counts of every lane read through its neighbour
  task automatic discards_exact(int expected[LANES], string when);
    Access reads[LANES];
    model.counters_read = 1;
    for (int lane = 0; lane < LANES; lane++) reads[lane] = model.config_read((lane + 1) % LANES, 16'(256 * lane + 'h08));
    for (int lane = 0; lane < LANES; lane++) begin
      wait_access(reads[lane], 3000.0);
      if (reads[lane].responded && reads[lane].read_data != expected[lane])
        model.fail($sformatf("PKT_DISCARDED of lane %0d read %0d %s, expected exactly %0d", lane, reads[lane].read_data, when, expected[lane]));
    end
  endtask

  // The runts start ten lane cycles after lane_rst_n falls and end ten before it rises, well inside the
  // window in which a discard is not counted.
  task automatic reset_all_lanes(int runts);
    for (int lane = 0; lane < LANES; lane++) lane_reset_assert(lane);
    #20;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < runts; k++) begin
        Spec s = model.plain_spec(20);
        s.shape = SHAPE_RUNT;
        model.send_now(model.build_packet(lane, s));
      end
    wait_lanes_idle(2000.0);
    #20;
    for (int lane = 0; lane < LANES; lane++) lane_reset_release(lane);
    #SETTLE_NS;
  endtask

  task automatic run_discard_exact();
    int expected[LANES];
    Walk w;
    model.ready_mode = READY_HIGH;

    // power-up, then lane resets without discards
    foreach (expected[lane]) expected[lane] = 0;
    #SETTLE_NS;
    discards_exact(expected, "after power-up");
    reset_all_lanes(0);
    discards_exact(expected, "after a lane reset with no discard");
    reset_all_lanes(3);
    discards_exact(expected, "after a lane reset with runts inside it");

    // counted discards in a core reset's sweep, then lane resets on top of them
    core_reset_assert();
    #60;
    core_reset_release();
    #70;
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane] = 5 + (lane + seed) % 4;
      for (int k = 0; k < expected[lane]; k++) begin
        Spec s = model.plain_spec(20);
        s.shape = SHAPE_RUNT;
        model.send_now(model.build_packet(lane, s));
      end
    end
    wait_ready();
    wait_lanes_idle(2000.0);
    #SETTLE_NS;
    discards_exact(expected, "after runts in the sweep");
    reset_all_lanes(0);
    discards_exact(expected, "after runts in the sweep and a lane reset");
    reset_all_lanes(2);
    discards_exact(expected, "after runts in the sweep and a lane reset with runts inside it");

    w = model.trigger_flow(model.new_flow(1'b0, 1'b1));
    wait_walk(w, 2000.0);
    if (w.reason != 4) model.fail($sformatf("trigger on an unused flow ended with reason %0d", w.reason));
  endtask

  // every other trial sends one more packet first, so the short packet takes each descriptor context in turn
  Packet request_trials[$];
  Flow request_trial_flows[$];

  task automatic reset_near_request(int lane, int trials, real first_offset, real step);
    for (int trial = 0; trial < trials; trial++) begin
      real offset = first_offset + step * (trial / 2);
      Flow f = model.new_flow_alone();
      Packet short_packet;
      Packet next;
      if (trial % 2) model.send_now(model.build_packet(lane, model.plain_spec(60)));
      short_packet = model.build_packet(lane, model.flow_spec(f, 60));
      next = model.build_packet(lane, model.plain_spec(400));
      model.send(short_packet);
      model.send_now(next);
      while (!short_packet.started) #1;
      wait_until(short_packet.t_start + offset);
      if (model.lane_current[lane] != next) model.fail($sformatf("bench: packet %0d not on the pins of lane %0d at the reset", next.id, lane));
      lane_reset_assert(lane);
      #40;
      lane_reset_release(lane);
      while (model.lane_mode[lane] != MODE_STORE) #5;
      resync(lane, lane);
      if (short_packet.bp != null) model.fail($sformatf("bench: packet %0d has an older packet in its bucket", short_packet.id));
      short_packet.link_optional = 1;
      request_trials.push_back(short_packet);
      request_trial_flows.push_back(f);
    end
  endtask

  task automatic run_lane_reset();
    Walk w;
    Access a;
    int lanes_done = 0;
    for (int i = 0; i < 4; i++) model.flows.push_back(model.new_flow(i % 2, i / 2));
    model.generator_policy = 1;
    model.generator_min_len = 200;
    model.generator_max_len = 600;
    model.generator_plain_percent = 10;
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    generators(1);
    #800;

    // each lane's reset alone, in the middle of a packet
    for (int lane = 0; lane < LANES; lane++) begin
      Packet p;
      model.generator_on[lane] = 0;
      while (!model.lane_idle(lane)) #2;
      // on lanes 2, 3, 6 and 7 the reset is released while the packet is still on the pins
      p = model.build_packet(lane, model.flow_spec(model.flows[0], lane % 4 >= 2 ? 1500 : 400));
      model.send(p);
      while (!p.started) #1;
      wait_until(p.t_start + 80 * model.lane_period[lane]);
      lane_reset_assert(lane);
      #60;
      model.lane_status_mask[lane] = 4'b0001;
      #60;
      a = model.config_read((lane + 1) % LANES, 16'(256 * lane));
      resync(lane, (lane + 2) % LANES);
      lane_reset_release(lane);
      if (lane % 2 == 0) model.send_now(model.build_packet(lane, model.plain_spec(60)));
      #200;
      resync(lane, (lane + 3) % LANES);
      if (lane % 2) begin
        p = model.build_packet(lane, model.flow_spec(model.flows[0], 100 + 40 * model.rand_range(0, 3)));
        send_wait(p);
        #100;
        resync(lane, (lane + 4) % LANES);
      end
      model.generator_on[lane] = 1;
      w = model.trigger_flow(model.flows[0]);
      wait_walk(w, 4000.0);
      if (w.aborted_passed < 1) model.fail($sformatf("walk %0d after the reset of lane %0d passed no aborted packet", w.number, lane));
    end

    // a lane reset with its clock stopped
    model.generator_on[5] = 0;
    while (!model.lane_idle(5)) #2;
    // the lane side needs clock edges to deliver a packet's last word, so the clock stops only after idle cycles
    model.push_idle(5, 64);
    while (!model.lane_idle(5)) #2;
    model.lane_stop[5] = 1;
    while (!model.lane_stopped[5]) #1;
    #20;
    lane_rst_n[5] = 1'b0;
    model.lane_mode[5] = MODE_DISCARD_UNCOUNTED;
    model.lane_status_mask[5] = 4'b1111;
    model.note("lane 5 reset with its clock stopped");
    #60;
    model.lane_status_mask[5] = 4'b0101;
    #60;
    for (int offset = 0; offset <= 'h1C; offset += 4) a = model.config_read(6, 16'(16'h0500 + offset));
    a = model.config_write(6, 16'h0514, 32'h5A5A0005);
    a = model.config_read(6, 16'h0514);
    wait_reads(3000.0);
    lane_rst_n[5] = 1'b1;
    model.note("lane 5 reset released with its clock stopped");
    #200;
    a = model.config_read(7, 16'h0500);
    a = model.config_read(7, 16'h0504);
    wait_reads(3000.0);
    model.lane_status_mask[5] = 4'b1111;
    model.lane_mode[5] = MODE_MAYBE;
    model.lane_stop[5] = 0;
    model.send_now(model.build_packet(5, model.plain_spec(60)));
    #150;
    model.lane_mode[5] = MODE_STORE;
    model.lane_status_mask[5] = 4'b1000;
    #100;
    resync(5, 0);
    a = model.config_read(1, 16'h0500);
    model.generator_on[5] = 1;
    #600;
    generators(0);
    wait_lanes_idle(3000.0);
    #SETTLE_NS;

    // lane resets near a short packet's request point
    for (int lane = 0; lane < LANES; lane++)
      fork
        automatic int l = lane;
        begin
          reset_near_request(l, 32, 62.0, 0.5);
          lanes_done++;
        end
      join_none
    while (lanes_done < LANES) #10;
    #SETTLE_NS;
    foreach (request_trial_flows[i]) void'(model.trigger_flow(request_trial_flows[i]));
    wait_walks(20000.0);
    begin
      int exported = 0;
      foreach (model.walks_done[i])
        foreach (request_trial_flows[j])
          if (model.walks_done[i].hash == request_trial_flows[j].hash && model.walks_done[i].exported == 1) exported++;
      model.note($sformatf("%0d of %0d short packets reset near their request point were exported", exported, request_trials.size()));
      if (exported == 0) model.fail("bench: no short packet of the reset sweep was exported, so the sweep lies before every request");
    end

    for (int i = 0; i < 4; i++) w = model.trigger_flow(model.flows[i]);
    wait_walks(8000.0);
    for (int lane = 0; lane < LANES; lane++) a = model.config_read(lane, 16'(256 * lane + 'h0C));
    wait_reads(3000.0);
    #SETTLE_NS;
    read_counters_exact(0, "PKT_STORED");
    read_counters_exact(2, "PKT_ABORTED");
  endtask

  // lane resets early in a packet, some right behind a runt that may still be in the crossing FIFO
  int early_cut_lost[21];

  task automatic early_cuts(int lane);
    for (int cycles = 1; cycles <= 20; cycles++) begin
      Packet runt = null;
      Packet p;
      if (cycles <= 3 || cycles == 6) begin
        Spec s = model.plain_spec(60);
        s.shape = SHAPE_RUNT;
        s.lane_bytes = 4;
        runt = model.build_packet(lane, s);
        model.send(runt);
      end
      p = model.build_packet(lane, model.plain_spec(400));
      model.send(p);
      while (!p.started) #1;
      wait_until(p.t_start + (cycles - 0.5) * model.lane_period[lane]);
      lane_reset_assert(lane);

      // before its 33rd byte reaches the pins the packet keeps its descriptor alone, and a runt ahead of it may do the same
      if (cycles <= 8) p.max_words = 0;
      if (runt != null && cycles <= 3) p.pos_slack = 1;
      #(cycles % 2 ? 4.25 * model.lane_period[lane] : 40.0);
      lane_reset_release(lane);
      while (model.lane_mode[lane] != MODE_STORE) #5;
      resync(lane, lane);
      if (model.lane_wptr[lane] < p.pos + 1 - p.pos_slack) early_cut_lost[cycles]++;
    end
  endtask

  task automatic run_early_cut();
    int lanes_done = 0;
    model.ready_mode = READY_HIGH;
    for (int lane = 0; lane < LANES; lane++)
      fork
        automatic int l = lane;
        begin
          early_cuts(l);
          lanes_done++;
        end
      join_none
    while (lanes_done < LANES) #10;
    for (int cycles = 1; cycles <= 20; cycles++) begin
      model.note($sformatf("packets cut %0d lane cycles in: %0d of %0d left nothing in the ring", cycles, early_cut_lost[cycles], LANES));
      if (early_cut_lost[cycles] > 0) model.fail($sformatf("packets cut %0d lane cycles in left nothing in the ring", cycles));
    end
    #SETTLE_NS;
    read_counters_exact(0, "PKT_STORED");
    read_counters_exact(2, "PKT_ABORTED");
    void'(model.trigger_flow(model.new_flow(1'b0, 1'b1)));
  endtask

  // aborted packets on each lane's own flow between closed ones, and the walk that passes them
  task automatic chain_check(Flow lane_flows[LANES], int closed[LANES], int linked[LANES], string what);
    Walk walks[LANES];
    wait_lanes_idle(6000.0);
    #SETTLE_NS;
    for (int lane = 0; lane < LANES; lane++) walks[lane] = model.trigger_flow(lane_flows[lane]);
    wait_walks(10000.0);
    for (int lane = 0; lane < LANES; lane++)
      if (walks[lane].exported != closed[lane] || walks[lane].aborted_passed != linked[lane] || walks[lane].open_passed != 0 || walks[lane].reason != 0)
        model.fail($sformatf("%s on lane %0d: exported %0d of %0d, aborted passed %0d of %0d, open %0d, reason %0d", what, lane,
                             walks[lane].exported, closed[lane], walks[lane].aborted_passed, linked[lane], walks[lane].open_passed, walks[lane].reason));
    for (int lane = 0; lane < LANES; lane++) resync(lane, (lane + 1) % LANES);
    read_counters_exact(0, "PKT_STORED");
    read_counters_exact(2, "PKT_ABORTED");
  endtask

  task automatic run_flow_runt();
    Flow lane_flows[LANES];
    int closed[LANES];
    int linked[LANES];
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_flows[lane] = model.new_flow(lane % 2, lane / 4);
      closed[lane] = 0;
      linked[lane] = 0;
      for (int k = 0; k < 6; k++) begin
        Spec s;
        Packet p;
        model.send(model.build_packet(lane, model.flow_spec(lane_flows[lane], k % 2 ? 61 : 100)));
        closed[lane]++;
        case (k)
          0, 1, 2, 3: begin
            // cut at the last port byte, two bytes before it, two after it, and four bytes short of the request point
            s = model.flow_spec(lane_flows[lane], 100);
            s.shape = SHAPE_RUNT;
            s.lane_bytes = k == 3 ? 92 : 8 + model.header_bytes(s) + (k == 1 ? -2 : k == 2 ? 2 : 0);
          end
          4: begin
            s = model.flow_spec(lane_flows[lane], 50);
            s.shape = SHAPE_RUNT;
          end
          default: begin
            s = model.flow_spec(lane_flows[lane], 80);
            s.shape = SHAPE_SHORTER;
            s.frame_len = 70;
          end
        endcase
        p = model.build_packet(lane, s);
        if (p.has_flow) linked[lane]++;
        model.send(p);
      end
      model.send(model.build_packet(lane, model.flow_spec(lane_flows[lane], 60)));
      closed[lane]++;
      model.note($sformatf("lane %0d: %0d closed packets and %0d runts with a flow", lane, closed[lane], linked[lane]));
    end
    chain_check(lane_flows, closed, linked, "runts with a flow");
  endtask

  task automatic run_odd_abort();
    Flow lane_flows[LANES];
    int closed[LANES];
    int linked[LANES];
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_flows[lane] = model.new_flow(lane % 2, lane / 4);
      closed[lane] = 0;
      linked[lane] = 0;
      for (int k = 0; k < 5; k++) begin
        Spec s;
        Packet p;
        model.send(model.build_packet(lane, model.flow_spec(lane_flows[lane], k % 2 ? 61 : 100)));
        closed[lane]++;
        case (k)
          0: begin
            s = model.flow_spec(lane_flows[lane], 2 * model.rand_range(50, 150));
            s.shape = SHAPE_LONGER;
            s.frame_len = s.wire_len + 2 * model.rand_range(1, 20) - 1;
          end
          1: begin
            s = model.flow_spec(lane_flows[lane], 2 * model.rand_range(100, 200));
            s.shape = SHAPE_SHORTER;
            s.frame_len = s.wire_len - 2 * model.rand_range(2, 20) + 1;
          end
          4: begin
            // one byte short of an even wire_len fills the same half-words, so the packet is well-formed
            s = model.flow_spec(lane_flows[lane], 2 * model.rand_range(50, 150));
            s.shape = SHAPE_SHORTER;
            s.frame_len = s.wire_len - 1;
          end
          2: begin
            s = model.flow_spec(lane_flows[lane], 2 * model.rand_range(50, 150) + 1);
            s.shape = SHAPE_LONGER;
            s.frame_len = s.wire_len + 2 * model.rand_range(1, 20);
          end
          default: begin
            s = model.plain_spec(2 * model.rand_range(50, 150));
            s.shape = SHAPE_LONGER;
            s.frame_len = s.wire_len + 1;
          end
        endcase
        p = model.build_packet(lane, s);
        if (p.bytes.size() != 9 + s.frame_len || p.aborted == (k == 4)) model.fail($sformatf("bench: packet %0d is not the odd packet intended", p.id));
        if (!p.aborted) closed[lane]++;
        else if (p.has_flow) linked[lane]++;
        model.send(p);
      end
      model.send(model.build_packet(lane, model.flow_spec(lane_flows[lane], 60)));
      closed[lane]++;
    end
    chain_check(lane_flows, closed, linked, "odd aborted packets");
  endtask

  // configuration accesses at addresses that are not word-aligned
  task automatic run_unaligned();
    Access a;
    Access reads[$];
    logic [31:0] values[LANES + 1];
    logic [15:0] registers[$] = '{16'h0800, 16'h0804, 16'h0808, 16'h080C, 16'h0810, 16'h0814, 16'h0818};
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;

    // known values first
    for (int lane = 0; lane <= LANES; lane++) begin
      values[lane] = model.rand32();
      a = model.config_write(lane % LANES, lane == LANES ? 16'h0818 : 16'(256 * lane + 'h14), values[lane]);
    end
    a = model.config_write(3, 16'h0804, 32'd500);
    wait_lanes_idle(3000.0);
    #SETTLE_NS;
    model.walk_limit_model = 500;

    // reads and writes one, two and three bytes off every register
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 0; offset <= 'h1C; offset += 4)
        for (int off = 1; off < 4; off++) a = model.config_read((lane + offset / 4 + off) % LANES, 16'(256 * lane + offset + off));
    foreach (registers[i])
      for (int off = 1; off < 4; off++) a = model.config_read((i + off) % LANES, registers[i] + 16'(off));
    for (int lane = 0; lane <= LANES; lane++)
      for (int off = 1; off < 4; off++)
        a = model.config_write((lane + off) % LANES, (lane == LANES ? 16'h0818 : 16'(256 * lane + 'h14)) + 16'(off), ~values[lane]);
    for (int off = 1; off < 4; off++) a = model.config_write(off, 16'h0804 + 16'(off), 32'd7);
    wait_reads(10000.0);
    wait_lanes_idle(3000.0);
    #SETTLE_NS;

    // the writes took no effect
    for (int lane = 0; lane <= LANES; lane++)
      reads.push_back(model.config_read((lane + 2) % LANES, lane == LANES ? 16'h0818 : 16'(256 * lane + 'h14)));
    reads.push_back(model.config_read(5, 16'h0804));
    foreach (reads[i]) wait_access(reads[i], 3000.0);
    for (int lane = 0; lane <= LANES; lane++)
      if (reads[lane].read_data !== values[lane])
        model.fail($sformatf("scratch %04h read %08h after unaligned writes, %08h was written aligned", reads[lane].address, reads[lane].read_data, values[lane]));
    if (reads[LANES + 1].read_data !== 32'd500) model.fail($sformatf("WALK_LIMIT read %0d after unaligned writes, 500 was written aligned", reads[LANES + 1].read_data));
    wait_lanes_idle(3000.0);
    #SETTLE_NS;
    read_counters_exact(3, "CFG_PACKETS");
    void'(model.trigger_flow(model.new_flow(1'b1, 1'b1)));
  endtask

  // lane clocks stopped a given number of rising edges after a packet's last half-word
  int stop_closed[LANES];
  int stop_linked[LANES];
  Flow stop_flows[LANES];

  task automatic read_pointer(int lane, int via, output longint w);
    Access a_addr = model.config_read(via, 16'(256 * lane + 'h18));
    Access a_lap = model.config_read(via, 16'(256 * lane + 'h1C));
    wait_access(a_addr, 3000.0);
    wait_access(a_lap, 3000.0);
    w = (longint'(a_lap.read_data) << 9) | a_addr.read_data[8:0];
  endtask

  task automatic stop_trial(int lane, int via, int frame_len, int edges, bit reset);
    Packet p = model.build_packet(lane, model.flow_spec(stop_flows[lane], frame_len));
    int words = model.words_of(p.stored_bytes);
    int slots = (p.bytes.size() + 3) / 4;
    bit stored = edges >= 4 && (p.bytes.size() >= 96 || slots - 1 + edges >= 27);
    Access a_stored;
    longint w;
    longint w_after;
    int low;
    int high;
    model.send(p);
    if (edges > 1) model.push_idle(lane, edges - 1);
    model.lane_stop[lane] = 1;
    while (!model.lane_stopped[lane]) #1;

    // the model holds the packet open while its clock is stopped
    if (!stored) begin
      if (model.lane_checkpoints[lane].size() > 0 && model.lane_checkpoints[lane][$].wptr == p.pos + 1 + words)
        void'(model.lane_checkpoints[lane].pop_back());
      p.ended = 0;
    end
    #SETTLE_NS;
    a_stored = model.config_read(via, 16'(256 * lane + 'h04));
    read_pointer(lane, via, w);
    model.count_range(lane, 0, a_stored, low, high);
    if (a_stored.read_data != low)
      model.fail($sformatf("PKT_STORED of lane %0d read %0d with the lane clock stopped %0d edges after packet %0d, expected %0d",
                           lane, a_stored.read_data, edges, p.id, low));
    model.note($sformatf("lane %0d stopped %0d edges after packet %0d of %0d lane bytes: %0d of %0d words crossed, stored %0d",
                         lane, edges, p.id, p.bytes.size(), w - p.pos - 1, words, stored));
    if (stored ? w != p.pos + 1 + words : w < p.pos + 1 || w > p.pos + 1 + words)
      model.fail($sformatf("lane %0d write pointer %0d with its clock stopped %0d edges after packet %0d at %0d of %0d words",
                           lane, w, edges, p.id, p.pos, words));

    // a lane reset with the clock stopped reaches the core side alone and closes the packet there,
    // as aborted unless every word had crossed, and without a flow unless its request had left
    if (reset) begin
      lane_rst_n[lane] = 1'b0;
      model.lane_mode[lane] = MODE_DISCARD_UNCOUNTED;
      model.lane_status_mask[lane] = 4'b1111;
      p.cut = 1;
      p.aborted = p.aborted || w != p.pos + 1 + words;
      p.ended = 1;
      p.t_end = $realtime;
      model.lane_synced[lane] = 0;
      #60;
      lane_rst_n[lane] = 1'b1;
      #SETTLE_NS;
      a_stored = model.config_read(via, 16'(256 * lane + 'h04));
      wait_access(a_stored, 3000.0);
      check_counter_exact(a_stored, lane, 0, "PKT_STORED after a lane reset with the lane clock stopped");
    end else begin
      stop_closed[lane]++;
    end
    if (p.linked) stop_linked[lane] += reset;

    model.lane_resume[lane] = 0.0;
    model.lane_stop[lane] = 0;
    if (!stored && !reset) begin
      checkpoint_t c;
      p.ended = 1;
      p.t_end = $realtime;
      c.t = $realtime;
      c.wptr = p.pos + 1 + words;
      model.lane_checkpoints[lane].push_back(c);
    end
    if (reset) begin
      model.lane_mode[lane] = MODE_MAYBE;
      #150;
      model.lane_mode[lane] = MODE_STORE;
      model.lane_status_mask[lane] = 4'b1000;
    end
    while (!model.lane_idle(lane)) #2;
    #SETTLE_NS;
    if (reset) begin
      read_pointer(lane, via, w_after);
      if (w_after != w) model.fail($sformatf("lane %0d write pointer %0d after the reset with its clock stopped, %0d before it", lane, w_after, w));
      model.lane_wptr[lane] = w_after;
      model.lane_synced[lane] = 1;
      if (w_after > model.lane_hi[lane]) model.lane_hi[lane] = w_after;
    end
    resync(lane, via);
  endtask

  task automatic stop_group(int first);
    int done = 0;
    for (int k = 0; k < 4; k++)
      fork
        automatic int lane = first + k;
        automatic int via = (lane + 4) % LANES;
        begin
          case (lane % 4)
            0: begin
              stop_trial(lane, via, 200, 3, 1'b0);
              stop_trial(lane, via, 200, 4, 1'b0);
              stop_trial(lane, via, 200, 2, 1'b1);
            end
            1: begin
              stop_trial(lane, via, 201, 3, 1'b0);
              stop_trial(lane, via, 201, 4, 1'b0);
              stop_trial(lane, via, 201, 1, 1'b1);
            end
            2: begin
              stop_trial(lane, via, 60, 10, 1'b0);
              stop_trial(lane, via, 60, 11, 1'b0);
              stop_trial(lane, via, 60, 5, 1'b1);
            end
            default: begin
              stop_trial(lane, via, 61, 9, 1'b0);
              stop_trial(lane, via, 61, 10, 1'b0);
              stop_trial(lane, via, 61, 3, 1'b1);
            end
          endcase
          done++;
        end
      join_none
    while (done < 4) #10;
  endtask

  task automatic run_clock_stop();
    Walk walks[LANES];
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      stop_flows[lane] = model.new_flow(lane % 2, lane / 4);
      stop_closed[lane] = 0;
      stop_linked[lane] = 0;
    end
    stop_group(0);
    stop_group(4);
    #SETTLE_NS;
    for (int lane = 0; lane < LANES; lane++) walks[lane] = model.trigger_flow(stop_flows[lane]);
    wait_walks(10000.0);
    for (int lane = 0; lane < LANES; lane++)
      if (walks[lane].exported != stop_closed[lane] || walks[lane].aborted_passed != stop_linked[lane] || walks[lane].reason != 0)
        model.fail($sformatf("walk on lane %0d after clock stops: exported %0d of %0d, aborted passed %0d of %0d, reason %0d", lane,
                             walks[lane].exported, stop_closed[lane], walks[lane].aborted_passed, stop_linked[lane], walks[lane].reason));
    read_counters_exact(0, "PKT_STORED");
    read_counters_exact(2, "PKT_ABORTED");
  endtask

  task automatic pair(int first_lane, int second_lane, int first_len, int second_len, Flow f);
    Packet first;
    Packet second;
    real target;
    real rise;
    while (!model.lane_idle(first_lane) || !model.lane_idle(second_lane)) #2;
    #10;
    first = model.build_packet(first_lane, model.flow_spec(f, first_len));
    second = model.build_packet(second_lane, model.flow_spec(f, second_len));
    target = model.lane_next_rise[first_lane] + 6.7;
    rise = model.lane_next_rise[second_lane];
    while (rise < target - model.lane_period[second_lane] / 2.0) rise += model.lane_period[second_lane];
    model.send_now(first);
    wait_until(rise - model.lane_period[second_lane] * 0.6);
    model.send_now(second);
    while (!second.started) #1;
    model.note($sformatf("packets %0d (%0d bytes, lane %0d) and %0d (%0d bytes, lane %0d) start %.3f ns apart",
                   first.id, first_len, first_lane, second.id, second_len, second_lane, second.t_start - first.t_start));
    if (second.t_start - first.t_start < 6.5 || second.t_start - first.t_start > 6.9)
      model.fail($sformatf("bench: pair started %.3f ns apart", second.t_start - first.t_start));
  endtask

  task automatic run_order();
    Flow pair_flow = model.new_flow(1'b0, 1'b0);
    Flow wide = model.new_flow(1'b1, 1'b0);
    Walk w;
    Walk middle;
    Flow older[LANES];
    Flow beside[LANES];
    Packet long_packets[LANES];
    Walk open_walks[LANES];
    Walk closed_walks[LANES];
    Walk own_walks[LANES];
    Packet own_open;
    Packet other_open;
    int base;
    int shift;
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;

    // long then short on neighbouring lanes, 6.7 ns apart
    pair(2, 3, seed == 1 ? 1500 : model.rand_range(1000, 1500), 60, pair_flow);
    pair(4, 5, seed == 1 ? 100 : model.rand_range(100, 300), 60, pair_flow);
    pair(6, 7, seed == 1 ? 600 : model.rand_range(400, 900), 60, pair_flow);
    wait_lanes_idle(3000.0);
    #SETTLE_NS;
    w = model.trigger_flow(pair_flow);
    wait_walk(w, 3000.0);
    if (w.exported != 6) model.fail($sformatf("pair chain exported %0d of 6", w.exported));

    // triggers in each cycle after the flow-table update
    base = seed == 1 ? 0 : model.rand_range(1, LANES - 1);
    for (int k = 0; k < 48; k++) begin
      fork
        begin
          automatic int offset = k;
          automatic Flow f = model.new_flow(offset % 2, offset % 3 == 0);
          automatic Packet old_packet = model.build_packet((offset + base) % LANES, model.flow_spec(f, 100));
          automatic Packet new_packet;
          model.send(old_packet);
          while (!old_packet.ended) #1;
          #40;
          new_packet = model.build_packet((offset + base + 3) % LANES, model.flow_spec(f, seed == 1 ? 300 : model.rand_range(200, 400)));
          model.send(new_packet);
          while (!new_packet.started) #1;
          wait_until(new_packet.t_start + 24 * model.lane_period[new_packet.lane] + offset * period_ns - period_ns / 2.0);
          void'(model.trigger_flow(f));
        end
      join_none
      #55;
    end
    #600;
    wait_walks(8000.0);

    // a packet in the trigger's bucket with the trigger's tag but another hash ends the walk, open or closed
    shift = model.rand_range(1, LANES - 1);
    for (int lane = 0; lane < LANES; lane++) begin
      older[lane] = model.new_flow(lane % 2, lane / 4);
      beside[lane] = model.flow_beside(older[lane]);
      model.send(model.build_packet((lane + shift) % LANES, model.flow_spec(older[lane], 100)));
    end
    wait_lanes_idle(3000.0);
    #SETTLE_NS;
    for (int lane = 0; lane < LANES; lane++) begin
      long_packets[lane] = model.build_packet(lane, model.flow_spec(beside[lane], 3000));
      model.send(long_packets[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) while (!long_packets[lane].linked) #1;
    #(FLOW_LATENCY_NS + 20);
    for (int lane = 0; lane < LANES; lane++) open_walks[lane] = model.trigger_flow(older[lane]);
    wait_walks(4000.0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (open_walks[lane].t_accept >= long_packets[lane].t_end && long_packets[lane].ended)
        model.fail($sformatf("bench: packet %0d ended before the trigger for the other hash", long_packets[lane].id));
      if (open_walks[lane].reason != 2 || open_walks[lane].exported != 0 || open_walks[lane].open_passed != 0)
        model.fail($sformatf("walk %0d met open packet %0d of another hash on lane %0d: reason %0d, open %0d, exported %0d",
                             open_walks[lane].number, long_packets[lane].id, lane, open_walks[lane].reason, open_walks[lane].open_passed, open_walks[lane].exported));
    end
    wait_lanes_idle(4000.0);
    #SETTLE_NS;
    for (int lane = 0; lane < LANES; lane++) begin
      closed_walks[lane] = model.trigger_flow(older[lane]);
      own_walks[lane] = model.trigger_flow(beside[lane]);
    end
    wait_walks(8000.0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (closed_walks[lane].reason != 2 || closed_walks[lane].exported != 0)
        model.fail($sformatf("walk %0d met closed packet %0d of another hash: reason %0d, exported %0d",
                             closed_walks[lane].number, long_packets[lane].id, closed_walks[lane].reason, closed_walks[lane].exported));
      if (own_walks[lane].reason != 2 || own_walks[lane].exported != 1)
        model.fail($sformatf("walk %0d from packet %0d to an older packet of another hash: reason %0d, exported %0d",
                             own_walks[lane].number, long_packets[lane].id, own_walks[lane].reason, own_walks[lane].exported));
    end

    // an open packet of the trigger's own flow further down the chain lets no mismatching head pass
    own_open = model.build_packet(0, model.flow_spec(older[1], 3000));
    model.send(own_open);
    while (!own_open.linked) #1;
    other_open = model.build_packet(model.rand_range(1, LANES - 1), model.flow_spec(beside[1], 3000));
    model.send(other_open);
    while (!other_open.linked) #1;
    #(FLOW_LATENCY_NS + 20);
    w = model.trigger_flow(older[1]);
    wait_walk(w, 3000.0);
    if (other_open.ended) model.fail($sformatf("bench: packet %0d ended before the trigger", other_open.id));
    if (w.reason != 2 || w.exported != 0 || w.open_passed != 0)
      model.fail($sformatf("walk %0d met open packet %0d of another hash before open packet %0d of its own: reason %0d, open %0d, exported %0d",
                           w.number, other_open.id, own_open.id, w.reason, w.open_passed, w.exported));
    wait_lanes_idle(4000.0);
    #SETTLE_NS;

    // a flow in progress on every lane
    for (int lane = 0; lane < LANES; lane++) begin
      model.send(model.build_packet(lane, model.flow_spec(wide, 200)));
      #30;
    end
    wait_lanes_idle(2000.0);
    #SETTLE_NS;
    for (int lane = 0; lane < LANES; lane++) begin
      model.send(model.build_packet(lane, model.flow_spec(wide, 1500)));
      #10;
      if (lane == 3) middle = model.trigger_flow(wide);
    end
    #(48 * 2.0 + FLOW_LATENCY_NS + 60);
    w = model.trigger_flow(wide);
    wait_walks(4000.0);
    if (w.open_passed != 8 || w.exported != 8) model.fail($sformatf("flow in progress on all lanes: open %0d, exported %0d", w.open_passed, w.exported));
  endtask

  // scheduling on lane edges

  // the first rising edge at or after t that a packet queued now can start on
  function automatic real edge_at_or_after(int lane, real t);
    real first = model.projected_start(lane, 0);
    real period = model.lane_period[lane];
    if (t <= first) return first;
    return first + $ceil((t - first) / period - 1.0e-6) * period;
  endfunction

  // the last such edge at or before t, or the first free one if t lies before it
  function automatic real edge_at_or_before(int lane, real t);
    real first = model.projected_start(lane, 0);
    real period = model.lane_period[lane];
    if (t <= first) return first;
    return first + $floor((t - first) / period + 1.0e-6) * period;
  endfunction

  function automatic void send_at(Packet p, real rise);
    int idle = int'($floor((rise - model.projected_start(p.lane, 0)) / model.lane_period[p.lane] + 0.5));
    if (idle < 0) model.fail($sformatf("bench: packet %0d planned for %.3f ns, before lane %0d is free", p.id, rise, p.lane));
    model.push_idle(p.lane, idle < 0 ? 0 : idle);
    model.send_now(p);
  endfunction

  task automatic wait_all_idle();
    for (int lane = 0; lane < LANES; lane++) while (!model.lane_idle(lane)) #2;
  endtask

  // keeps a trigger waiting in front of the port, so the walker looks up one after another
  bit walker_busy;

  task automatic keep_walker_busy(Flow lookups[$], Flow chains[$], int chain_percent);
    walker_busy = 1;
    fork
      begin
        while (walker_busy) begin
          if (model.trigger_queue.size() == 0) begin
            if (chains.size() > 0 && model.chance(chain_percent)) void'(model.trigger_flow(chains[model.rand_range(0, chains.size() - 1)]));
            else void'(model.trigger_flow(lookups[model.rand_range(0, lookups.size() - 1)]));
          end
          #1;
        end
      end
    join_none
  endtask

  // settles the lanes, then checks every write pointer, the counters and the chain of every flow given
  task automatic final_checks(Flow chains[$]);
    wait_walks(40000.0);
    wait_lanes_idle(20000.0);
    #SETTLE_NS;
    check_all_free("after every lane went idle");
    for (int lane = 0; lane < LANES; lane++) resync(lane, (lane + 1) % LANES);
    read_counters_exact(0, "PKT_STORED");
    read_counters_exact(1, "PKT_DISCARDED");
    read_counters_exact(2, "PKT_ABORTED");
    foreach (chains[i]) void'(model.trigger_flow(chains[i]));
    wait_walks(80000.0);
  endtask

  // aborted packets of 46 to 66 lane bytes back to back, each lane on its own flows of one bank
  task automatic short_burst(int lane, Flow own[$], int packets, int long_percent);
    for (int k = 0; k < packets; k++) begin
      int bytes = model.chance(long_percent) ? 2 * model.rand_range(25, 33) : (model.chance(50) ? 46 : 48);
      model.send_now(model.build_packet(lane, model.short_flow_spec(own[k % own.size()], bytes)));
    end
  endtask

  task automatic run_flow_contention();
    int bank = (seed + 4) % 8;
    Flow own[LANES][$];
    Flow stale[$];
    Flow lookups[$];
    Flow chains[$];
    real start;
    int offsets[4][LANES] = '{'{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 1, 2, 3, 0, 1, 2, 3}, '{3, 0, 2, 1, 1, 3, 0, 2}, '{0, 0, 0, 0, 0, 0, 0, 0}};
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    require_monitor();
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 3; k++) begin
        own[lane].push_back(model.new_flow_in_bank(bank));
        chains.push_back(own[lane][k]);
      end
    for (int i = 0; i < 16; i++) lookups.push_back(model.new_flow_in_bank(bank));

    // links that the burst never refreshes, one lap behind their lanes as the burst starts, for the scrubber
    start = $realtime + 20.0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 16; k++) begin
        Flow f = model.new_flow_in_bank(bank);
        Packet p = model.build_packet(lane, model.short_flow_spec(f, 46));
        stale.push_back(f);
        if (k == 0) send_at(p, edge_at_or_after(lane, start));
        else model.send_now(p);
      end
      for (int k = 0; k < 236; k++) model.send_now(model.build_packet(lane, model.runt_spec(2)));
    end
    wait_all_idle();
    model.note($sformatf("flow contention in bank %0d: %0d links one lap old, %0d flows of the burst", bank, stale.size(), chains.size()));

    // four rounds of back-to-back short packets on all lanes, the lanes shifted by 0 to 3 lane cycles per round
    keep_walker_busy(lookups, chains, 5);
    for (int round = 0; round < 4; round++) begin
      start = $realtime + 10.0;
      for (int lane = 0; lane < LANES; lane++) begin
        Packet p = model.build_packet(lane, model.short_flow_spec(own[lane][0], 46));
        send_at(p, edge_at_or_after(lane, start + 2.0 * offsets[round][lane]));
        short_burst(lane, own[lane], 60, round == 3 ? 25 : 0);
      end
      wait_all_idle();
    end
    walker_busy = 0;
    wait_walks(20000.0);

    // a closed packet at the head of every flow of the burst, so each chain exports one descriptor
    for (int lane = 0; lane < LANES; lane++)
      foreach (own[lane][k]) model.send_now(model.build_packet(lane, model.flow_spec(own[lane][k], 60)));
    foreach (stale[i]) if (i % 4 == 0) chains.push_back(stale[i]);
    final_checks(chains);

    if (late_responses > 0)
      model.fail_final($sformatf("%0d flow responses came 27 core edges or more after their request, the worst after %0d on lane %0d; the bound is 26",
                           late_responses, worst_latency, worst_lane));
    if (least_latency != 5) model.fail_final($sformatf("the least flow response took %0d core edges, where an uncontended one takes 5", least_latency));
  endtask

  // all eight lanes keep one bank loaded with 46-byte aborted packets while triggers on the bank's flows wait
  task automatic run_walker_wait();
    localparam int PACKETS = 84;
    int bank = (seed + 5) % 8;
    real offsets[4][LANES] = '{'{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0},
                               '{0.0, 3.0, 6.0, 9.0, 12.0, 15.0, 18.0, 21.0},
                               '{0.0, 2.0, 4.0, 6.0, 8.0, 10.0, 12.0, 14.0},
                               '{10.0, 0.0, 22.0, 4.0, 16.0, 6.0, 18.0, 12.0}};
    Flow own[LANES][$];
    Flow lookups[$];
    Flow chains[$];
    real window_from[4];
    real window_to[4];
    int window_walks[4];
    longint start_low = -1;
    longint start_high = -1;
    longint end_low = -1;
    longint end_high = -1;
    longint accept_high = -1;
    int timed = 0;
    int lookups_seen = 0;
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 3; k++) begin
        own[lane].push_back(model.new_flow_in_bank(bank));
        chains.push_back(own[lane][k]);
      end
    for (int i = 0; i < 16; i++) lookups.push_back(model.new_flow_in_bank(bank));
    model.note($sformatf("walker wait in bank %0d: %0d flows loaded, %0d looked up", bank, chains.size(), lookups.size()));

    // four rounds, the lanes' first packets shifted as in the offsets above
    keep_walker_busy(lookups, chains, 20);
    for (int round = 0; round < 4; round++) begin
      Packet first[LANES];
      Packet last[LANES];
      real start = $realtime + 10.0;
      for (int lane = 0; lane < LANES; lane++) begin
        first[lane] = model.build_packet(lane, model.short_flow_spec(own[lane][0], 46));
        send_at(first[lane], edge_at_or_after(lane, start + offsets[round][lane]));
        for (int k = 1; k < PACKETS; k++) begin
          last[lane] = model.build_packet(lane, model.short_flow_spec(own[lane][k % 3], 46));
          model.send_now(last[lane]);
        end
      end
      for (int lane = 0; lane < LANES; lane++) while (!first[lane].started) #1;
      walker_window = 1;
      wait_all_idle();
      walker_window = 0;
      window_from[round] = 0.0;
      window_to[round] = $realtime;
      for (int lane = 0; lane < LANES; lane++) begin
        if (first[lane].t_start > window_from[round]) window_from[round] = first[lane].t_start;
        if (last[lane].t_end < window_to[round]) window_to[round] = last[lane].t_end;
      end
      if (window_to[round] - window_from[round] < 2000.0 * period_ns)
        model.fail($sformatf("bench: round %0d loaded the bank from all eight lanes for only %.1f ns", round, window_to[round] - window_from[round]));
    end
    walker_busy = 0;
    wait_walks(20000.0);

    // a closed packet at the head of every loaded flow, so each chain exports one descriptor
    for (int lane = 0; lane < LANES; lane++)
      foreach (own[lane][k]) model.send_now(model.build_packet(lane, model.flow_spec(own[lane][k], 60)));
    final_checks(chains);

    // trigger latencies at the pins for the walks taken while every lane loaded the bank
    // A trigger taken during a walk waits for that walk's end record, so each walk is timed from the later of
    // its acceptance and the end record ahead of it as well as from its acceptance alone.
    foreach (window_walks[round]) window_walks[round] = 0;
    foreach (model.walks_done[i]) begin
      Walk w = model.walks_done[i];
      bit loaded = 0;
      longint free_cycle = w.accept_cycle;
      if (i > 0 && model.walks_done[i - 1].last_cycle > free_cycle) free_cycle = model.walks_done[i - 1].last_cycle;
      foreach (window_from[round])
        if (w.t_accept >= window_from[round] && w.t_accept <= window_to[round]) begin
          window_walks[round]++;
          loaded = 1;
        end
      if (!loaded) continue;
      timed++;
      if (w.first_cycle - w.accept_cycle > accept_high) accept_high = w.first_cycle - w.accept_cycle;
      if (start_low < 0 || w.first_cycle - free_cycle < start_low) start_low = w.first_cycle - free_cycle;
      if (w.first_cycle - free_cycle > start_high) start_high = w.first_cycle - free_cycle;
      if (w.records.size() != 0 || w.reason != 4) continue;
      lookups_seen++;
      if (end_low < 0 || w.last_cycle - free_cycle < end_low) end_low = w.last_cycle - free_cycle;
      if (w.last_cycle - free_cycle > end_high) end_high = w.last_cycle - free_cycle;
    end
    $display("TRIGGER_LATENCY %0d walks taken under load (rounds %0d, %0d, %0d, %0d); from the later of the trigger and the end record ahead: start record's first word after %0d to %0d cycles, end record of the %0d walks with no bucket after %0d to %0d; from the trigger alone: start record after at most %0d",
             timed, window_walks[0], window_walks[1], window_walks[2], window_walks[3], start_low, start_high, lookups_seen, end_low, end_high, accept_high);
    foreach (window_walks[round])
      if (window_walks[round] < 20) model.fail($sformatf("only %0d walks taken in round %0d while every lane loaded the bank", window_walks[round], round));
    if (MONITOR_BUILT && window_lookups < 80) model.fail($sformatf("the walker's bank grants were seen for only %0d lookups under load", window_lookups));
  endtask

  // Every lane loads one bank, so a lookup waits behind the lanes, and one lane sends a closed packet of a new flow
  // inside its burst. The trigger on that flow comes 2 ns before to 23 ns after the packet's request point at the
  // pins, one core cycle later in each trial, four times over.
  task automatic run_late_head();
    localparam int TRIALS = 112;
    localparam int OFFSETS = 28;
    localparam int BURST = 14;
    int bank = (seed + 3) % 8;
    Flow own[LANES][$];
    Flow chains[$];
    Packet heads[$];
    Walk walks[$];
    int early = 0;
    int late = 0;
    int after = 0;
    int taken = 0;
    real request_low = 1.0e9;
    real request_high = -1.0e9;
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    require_monitor();
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 3; k++) begin
        own[lane].push_back(model.new_flow_in_bank(bank));
        chains.push_back(own[lane][k]);
      end
    model.note($sformatf("late head in bank %0d", bank));

    for (int trial = 0; trial < TRIALS; trial++) begin
      int lane = (trial + trial / OFFSETS) % LANES;
      real offset = -2.0 + (trial % OFFSETS) * period_ns;
      Flow f = model.new_flow_in_bank(bank);
      Packet head = model.build_packet(lane, model.flow_spec(f, 60));
      real start;
      real request_point;
      wait_all_idle();
      #20;
      start = $realtime + 10.0;

      // every lane loads the bank, and the trial's lane sends the flow's packet inside its burst
      for (int other = 0; other < LANES; other++) begin
        send_at(model.build_packet(other, model.short_flow_spec(own[other][0], 46)), edge_at_or_after(other, start + 1.5 * other));
        if (other == lane) begin
          short_burst(other, own[other], BURST / 2, 0);
          model.send_now(head);
          short_burst(other, own[other], BURST / 2, 0);
        end else begin
          short_burst(other, own[other], BURST + 1, 0);
        end
      end

      while (!head.started) #1;
      request_point = head.t_start + 24 * model.lane_period[lane];
      wait_until(request_point + offset);
      walks.push_back(model.trigger_flow(f));
      heads.push_back(head);
      chains.push_back(f);
      wait_walks(20000.0);
    end

    // classify each trial by where its head landed against the start record and the lookup read
    foreach (walks[i]) begin
      Walk w = walks[i];
      Packet head = heads[i];
      if (!MONITOR_BUILT) break;
      if (!w.done || !w.lookup_seen) begin
        model.fail($sformatf("bench: trial %0d has no finished walk with a lookup read", i));
        continue;
      end
      if (!head.written || head.t_written > w.t_lookup) begin
        after++;
        continue;
      end
      if (head.t_written <= w.t_start_record) begin
        early++;
        continue;
      end
      late++;
      if (head.t_request - w.t_start_record < request_low) request_low = head.t_request - w.t_start_record;
      if (head.t_request - w.t_start_record > request_high) request_high = head.t_request - w.t_start_record;
      if (w.head == head && w.reason == 0 && w.exported + w.open_passed == 1) taken++;
      else model.fail($sformatf("trial %0d: packet %0d landed %.1f core cycles after the start record and %.1f before the lookup read, and walk %0d did not take it (exported %0d, open %0d, reason %0d)",
                                i, head.id, (head.t_written - w.t_start_record) / period_ns, (w.t_lookup - head.t_written) / period_ns,
                                w.number, w.exported, w.open_passed, w.reason));
      if ($test$plusargs("trace_flow"))
        $display("TRACE trial %0d: head %.1f cycles after the start record, lookup %.1f cycles after it, request at the pins %.1f ns after the start record",
                 i, (head.t_written - w.t_start_record) / period_ns, (w.t_lookup - w.t_start_record) / period_ns, head.t_request - w.t_start_record);
    end
    $display("LATE_HEAD %0d trials: head written before the start record left in %0d, between it and the lookup read in %0d (%0d walked), after the read in %0d; requests of the late heads %.1f to %.1f ns after the start record at the pins",
             TRIALS, early, late, taken, after, request_low, request_high);
    if (late == 0) model.fail("no head of the triggered flow landed between the start record and the lookup read");

    for (int lane = 0; lane < LANES; lane++)
      foreach (own[lane][k]) model.send_now(model.build_packet(lane, model.flow_spec(own[lane][k], 60)));
    final_checks(chains);
  endtask

  // same-flow packets of two lanes, the later lane first in the bank's round-robin order, while six lanes wait
  task automatic run_cross_lane_order();
    int bank = (seed + 2) % 8;
    int pairs[8][2] = '{'{5, 3}, '{6, 1}, '{7, 2}, '{4, 0}, '{3, 1}, '{7, 4}, '{6, 2}, '{5, 0}};
    real shifts[8] = '{-3.0, -1.5, 0.0, 1.0, 2.0, 3.0, 4.5, 6.0};
    real spacings[2] = '{6.6, 8.0};
    Flow own[LANES][$];
    Flow chains[$];
    Flow pair_flows[$];
    Packet earlier[$];
    Packet later[$];
    Walk walks[$];
    int in_order = 0;
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      own[lane].push_back(model.new_flow_in_bank(bank));
      chains.push_back(own[lane][0]);
    end

    for (int trial = 0; trial < 128; trial++) begin
      int first = pairs[trial % 8][0];
      int second = pairs[trial % 8][1];
      real shift = shifts[(trial / 8) % 8];
      real spacing = spacings[trial / 64];
      Flow f = model.new_flow_in_bank(bank);
      Packet a;
      Packet b;
      real start;
      real rise;
      wait_all_idle();
      #20;
      start = $realtime + 10.0;

      // Two packets back to back on each of the six other lanes, the pair beside the second of them. A third
      // would reach a writer of two contexts while both wait for their responses, a fault of its own.
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == first || lane == second) continue;
        send_at(model.build_packet(lane, model.short_flow_spec(own[lane][0], 46)), edge_at_or_after(lane, start));
        short_burst(lane, own[lane], 1, 0);
      end
      a = model.build_packet(first, model.flow_spec(f, 60));
      b = model.build_packet(second, model.flow_spec(f, 60));
      rise = edge_at_or_after(first, start + 26.0 + shift);
      send_at(a, rise);
      send_at(b, edge_at_or_after(second, rise + spacing));
      while (!b.started) #1;
      if (b.t_start - a.t_start < 6.5)
        model.fail($sformatf("bench: pair %0d and %0d started only %.3f ns apart", a.id, b.id, b.t_start - a.t_start));
      pair_flows.push_back(f);
      earlier.push_back(a);
      later.push_back(b);

      // every eight trials the pairs are walked, long before their lanes lap them
      if (trial % 8 == 7) begin
        wait_all_idle();
        #SETTLE_NS;
        for (int i = trial - 7; i <= trial; i++) walks.push_back(model.trigger_flow(pair_flows[i]));
        wait_walks(8000.0);
        for (int i = trial - 7; i <= trial; i++) begin
          Walk w = walks[i];
          Packet first_packet = earlier[i];
          Packet second_packet = later[i];
          if (w.records.size() == 2 && w.records[0].words[0][13:11] == first_packet.lane && w.records[1].words[0][13:11] == second_packet.lane)
            model.fail($sformatf("packet %0d (lane %0d) exported before packet %0d (lane %0d), which started %.2f ns after it at the pins",
                                 first_packet.id, first_packet.lane, second_packet.id, second_packet.lane, second_packet.t_start - first_packet.t_start));
          else if (w.records.size() == 2 && w.reason == 0) in_order++;
        end
      end
    end

    final_checks(chains);
    model.note($sformatf("%0d of %0d pairs exported in the order of the pins", in_order, walks.size()));
    if (in_order != walks.size())
      model.fail_final($sformatf("only %0d of %0d same-flow pairs exported whole in the order of the pins", in_order, walks.size()));
  endtask

  // two short packets open on one lane, the first answered after every other lane, and a trigger in each cycle
  task automatic run_open_two();
    int bank = (seed + 6) % 8;
    Flow own[LANES][$];
    Flow chains[$];
    Flow trial_flows[$];
    int first_latency[$];
    int worst_first = 0;
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    require_monitor();
    for (int lane = 0; lane < LANES; lane++) begin
      own[lane].push_back(model.new_flow_in_bank(bank));
      chains.push_back(own[lane][0]);
    end

    for (int trial = 0; trial < 96; trial++) begin
      int offset = trial - 8;
      Flow f = model.new_flow_in_bank(bank);
      int lane = -1;
      int next;
      real a_start;
      real next_start;
      Packet closed;
      Packet z;
      Packet a;
      Packet b;
      int responses_before;
      wait_walks(4000.0);
      wait_all_idle();

      // the lane whose neighbour above can start up to 0.9 ns ahead of it
      for (int wait_round = 0; wait_round < 50 && lane < 0; wait_round++) begin
        for (int k = 0; k < LANES && lane < 0; k++) begin
          int candidate = (trial + k) % LANES;
          int above = (candidate + 1) % LANES;
          real t = edge_at_or_after(candidate, $realtime + 340.0 + 26.0);
          real lead = t - edge_at_or_before(above, t);
          if (lead >= 0.1 && lead <= 0.9) lane = candidate;
        end
        if (lane < 0) #50;
      end
      if (lane < 0) begin
        model.fail("bench: no lane pair in the phase that the open_two trial needs");
        continue;
      end
      next = (lane + 1) % LANES;

      // a closed packet of the flow long before, then a priming packet and the two open ones back to back
      closed = model.build_packet(lane, model.flow_spec(f, 60));
      send_at(closed, edge_at_or_after(lane, $realtime + 2.0));
      z = model.build_packet(lane, model.short_flow_spec(own[lane][0], 46));
      a = model.build_packet(lane, model.short_flow_spec(f, 46));
      b = model.build_packet(lane, model.short_flow_spec(f, 46));
      a_start = edge_at_or_after(lane, $realtime + 340.0);
      send_at(z, a_start);
      a_start += 13.0 * model.lane_period[lane];
      model.send_now(a);
      model.send_now(b);

      // the neighbour above first, then the other six, all answered before the first open packet
      next_start = edge_at_or_before(next, a_start - 0.05);
      send_at(model.build_packet(next, model.short_flow_spec(own[next][0], 46)), next_start);
      for (int k = 2; k < LANES; k++) begin
        int other = (lane + k) % LANES;
        send_at(model.build_packet(other, model.short_flow_spec(own[other][0], 46)), edge_at_or_after(other, next_start + 0.05));
      end
      responses_before = response_latency[lane].size();
      while (!a.started) #1;
      if (a.t_start - a_start > 0.01 || a_start - a.t_start > 0.01) model.fail($sformatf("bench: packet %0d started at %.3f ns, planned for %.3f", a.id, a.t_start, a_start));
      wait_until(a.t_start + 24 * model.lane_period[lane] + offset * period_ns - period_ns / 2.0);
      void'(model.trigger_flow(f));
      while (!b.ended) #1;
      #200;
      if (MONITOR_BUILT) begin
        if (response_latency[lane].size() >= responses_before + 4) begin
          int la = response_latency[lane][responses_before + 2];
          int lb = response_latency[lane][responses_before + 3];
          first_latency.push_back(la);
          if (la > worst_first) worst_first = la;
          model.note($sformatf("open_two trial %0d on lane %0d, trigger %0d cycles after the pins' request point: responses after %0d and %0d edges",
                               trial, lane, offset, la, lb));
        end else begin
          model.fail($sformatf("bench: lane %0d shows %0d flow responses in trial %0d, four expected", lane, response_latency[lane].size() - responses_before, trial));
        end
      end
      trial_flows.push_back(f);
    end

    foreach (trial_flows[i]) chains.push_back(trial_flows[i]);
    final_checks(chains);
    $display("OPEN_TWO first open packet answered after at most %0d edges over %0d trials", worst_first, first_latency.size());
  endtask

  // lane 7's first open packet answered after the seven other lanes' requests, its second right behind it
  task automatic run_open_second();
    int lane = LANES - 1;
    int bank = (seed + 3) % 8;
    Flow own[LANES][$];
    Flow chains[$];
    Flow trial_flows[$];
    int crowded = 0;
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    for (int other = 0; other < LANES; other++) begin
      own[other].push_back(model.new_flow_in_bank(bank));
      chains.push_back(own[other][0]);
    end

    for (int trial = 0; trial < 96; trial++) begin
      int offset = 22 + trial % 32;
      Flow f = model.new_flow_in_bank(bank);
      real a_start;
      real best_start;
      int best_count;
      longint a_position;
      int skip;
      Packet closed;
      Packet z;
      Packet a;
      Packet b;
      Packet c;
      wait_walks(4000.0);
      wait_all_idle();

      // A lands at an address with bit 6 low
      a_position = model.lane_wptr[lane] + 7;
      if (a_position[6]) begin
        skip = 128 - int'(a_position % 128);
        if (skip < 2) skip += 2;
        fill_words(lane, skip);
        wait_all_idle();
      end

      // the start at which most other lanes have an edge up to 1 ns ahead of lane 7
      best_count = -1;
      best_start = 0.0;
      for (int step = 0; step < 400; step++) begin
        real t = edge_at_or_after(lane, $realtime + 340.0 + 26.0) + step * model.lane_period[lane];
        int count = 0;
        for (int other = 0; other < lane; other++) begin
          real lead = t - edge_at_or_before(other, t - 0.05);
          if (lead <= 1.0) count++;
        end
        if (count > best_count) begin
          best_count = count;
          best_start = t;
        end
      end
      if (best_count == lane) crowded++;

      // a closed packet of the flow, a priming packet, then A, B and C back to back
      a_start = best_start;
      closed = model.build_packet(lane, model.flow_spec(f, 60));
      send_at(closed, edge_at_or_after(lane, $realtime + 2.0));
      z = model.build_packet(lane, model.short_flow_spec(own[lane][0], 46));
      a = model.build_packet(lane, model.short_flow_spec(f, 46));
      b = model.build_packet(lane, model.short_flow_spec(f, 46));
      c = model.build_packet(lane, model.short_flow_spec(own[lane][0], 46));
      send_at(z, a_start - 13.0 * model.lane_period[lane]);
      model.send_now(a);
      model.send_now(b);
      model.send_now(c);
      for (int other = 0; other < lane; other++)
        send_at(model.build_packet(other, model.short_flow_spec(own[other][0], 46)), edge_at_or_before(other, a_start - 0.05));

      while (!a.started) #1;
      if (a.t_start - a_start > 0.01 || a_start - a.t_start > 0.01) model.fail($sformatf("bench: packet %0d started at %.3f ns, planned for %.3f", a.id, a.t_start, a_start));
      if (a.pos % 128 >= 64) model.fail($sformatf("bench: packet %0d stored at address %0d, planned with bit 6 low", a.id, a.pos % 512));
      wait_until(a.t_start + 24 * model.lane_period[lane] + offset * period_ns - period_ns / 2.0);
      void'(model.trigger_flow(f));
      while (!c.ended) #1;
      #200;
      trial_flows.push_back(f);
    end

    foreach (trial_flows[i]) chains.push_back(trial_flows[i]);
    final_checks(chains);
    $display("OPEN_SECOND %0d of 96 trials with all seven other lanes up to 1 ns ahead of lane 7", crowded);
  endtask

  // Lane 7's second open-packet entry. A is answered after the seven other lanes and B's request follows A's by
  // 27 cycles. The word of runt C reaches the writer just after A's response and holds A's descriptor off for
  // three cycles, so A's entry is still held when B's response comes and B takes the second entry. The word of
  // runt D holds B's descriptor off in the same way, which leaves the walker a few cycles to find B as the
  // bucket head and pass it by that entry.
  task automatic run_second_entry();
    int lane = LANES - 1;
    int bank = (seed + 5) % 8;
    Flow own[LANES][$];
    Flow chains[$];
    Flow trial_flows[$];
    int outcomes[4] = '{0, 0, 0, 0};
    int loads_before;
    int loaded = 0;
    int passed = 0;
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    for (int other = 0; other < LANES; other++) begin
      own[other].push_back(model.new_flow_in_bank(bank));
      chains.push_back(own[other][0]);
    end

    for (int trial = 0; trial < 96; trial++) begin
      int offset = 36 + trial % 12;
      Flow f = model.new_flow_in_bank(bank);
      real a_start = 0.0;
      real best = 2.0;
      real first;
      longint a_position;
      Packet closed;
      Packet a;
      Packet b;
      Walk w;
      wait_walks(4000.0);
      wait_all_idle();

      // A lands at an address with bit 6 low
      a_position = model.lane_wptr[lane] + 4;
      if (a_position[6]) begin
        int skip = 128 - int'(a_position % 128);
        if (skip < 2) skip += 2;
        fill_words(lane, skip);
        wait_all_idle();
      end
      a_position = model.lane_wptr[lane] + 4;

      // A's start 0.86 of a core cycle past a rising edge, on a cycle whose count from the reset release differs
      // in parity from A's address, so that A's request, C's word and the bank phase meet as described above
      first = edge_at_or_after(lane, $realtime + 366.0);
      for (int step = 0; step < 64; step++) begin
        real t = first + step * model.lane_period[lane];
        real cycles = (t - period_ns / 2.0) / period_ns;
        real fraction = cycles - $floor(cycles);
        real distance = fraction > 0.86 ? fraction - 0.86 : 0.86 - fraction;
        longint count = longint'($floor((t - model.t_core_release) / period_ns));
        if ((count + a_position) % 2 != 1) continue;
        if (distance < best) begin
          best = distance;
          a_start = t;
        end
      end

      closed = model.build_packet(lane, model.flow_spec(f, 60));
      send_at(closed, edge_at_or_after(lane, $realtime + 2.0));
      a = model.build_packet(lane, model.short_flow_spec(f, 46));
      b = model.build_packet(lane, model.short_flow_spec(f, 46));
      send_at(a, a_start);
      model.send_now(b);
      model.push_idle(lane, 12);
      model.send_now(model.build_packet(lane, model.runt_spec(2)));
      model.send_now(model.build_packet(lane, model.runt_spec(2)));
      for (int other = 0; other < lane; other++)
        send_at(model.build_packet(other, model.short_flow_spec(own[other][0], 46)), edge_at_or_before(other, a_start - 0.005));
      loads_before = second_loads[lane];

      while (!a.started) #1;
      if (a.t_start - a_start > 0.01 || a_start - a.t_start > 0.01) model.fail($sformatf("bench: packet %0d started at %.3f ns, planned for %.3f", a.id, a.t_start, a_start));
      if (a.pos != a_position || a.pos % 128 >= 64) model.fail($sformatf("bench: packet %0d stored at address %0d, planned at %0d with bit 6 low", a.id, a.pos % 512, a_position % 512));
      wait_until(a.t_start + 24 * model.lane_period[lane] + offset * period_ns - period_ns / 2.0);
      w = model.trigger_flow(f);
      wait_walk(w, 4000.0);
      trial_flows.push_back(f);

      // the closed packet exported alone with reason 0, after A, or after B and A, passed open or read as aborted
      if (w.done) begin
        int passed_count = w.open_passed + w.aborted_passed;
        bit closed_only = w.records.size() == 1 && w.records[0].words[0][13:11] == lane &&
                          {w.records[0].words[0][70:23], w.records[0].words[0][22:14]} == 57'(closed.pos);
        if (!closed_only || w.reason != 0 || passed_count < 1 || passed_count > 2)
          model.fail($sformatf("trial %0d: walk %0d exported %0d, open %0d, aborted %0d, reason %0d; packet %0d alone after one or two packets passed, with reason 0, expected",
                               trial, w.number, w.exported, w.open_passed, w.aborted_passed, w.reason, closed.id));
        else if (passed_count == 2) outcomes[w.aborted_passed]++;
        else outcomes[3]++;
      end

      // A's response took the first entry, so a second-entry load in the trial is B's, and a walk that
      // passed B open and then read A went by that entry's back-pointer
      if (MONITOR_BUILT && second_loads[lane] > loads_before) begin
        loaded++;
        if (w.done && w.open_passed == 1 && w.aborted_passed == 1) passed++;
      end
    end

    foreach (trial_flows[i]) chains.push_back(trial_flows[i]);
    final_checks(chains);
    $display("SECOND_ENTRY_RUN walks from A %0d; from B with both open %0d, B open and A aborted %0d, both aborted %0d", outcomes[3], outcomes[0], outcomes[1], outcomes[2]);
    if (outcomes[1] < 24)
      model.fail_final($sformatf("only %0d of 96 walks passed B open and then read A, at least 24 expected", outcomes[1]));
    if (MONITOR_BUILT) begin
      $display("SECOND_ENTRY_RUN lane %0d second entry loaded in %0d trials and passed by the walker in %0d", lane, loaded, passed);
      if (loaded != 96) model.fail_final($sformatf("lane %0d loaded its second open-packet entry in %0d of 96 trials", lane, loaded));
      if (passed == 0) model.fail_final($sformatf("the walker never passed a packet by lane %0d's second open-packet entry", lane));
    end
  endtask

  // a lane of back-to-back runts laps its sub-ring every microsecond while the others load the same bank
  task automatic run_runt_laps();
    int bank = (seed + 1) % 8;
    int runt_lane = (seed + 1) % LANES;
    Flow own[LANES][$];
    Flow idle[$];
    Flow prefill[$];
    Flow lookups[$];
    Flow chains[$];
    Packet idle_packets[$];
    real start;
    int laps = 10;
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    for (int lane = 0; lane < LANES; lane++)
      if (lane != runt_lane)
        for (int k = 0; k < 3; k++) begin
          own[lane].push_back(model.new_flow_in_bank(bank));
          chains.push_back(own[lane][k]);
        end
    for (int i = 0; i < 8; i++) lookups.push_back(model.new_flow_in_bank(bank));
    for (int i = 0; i < 8; i++) idle.push_back(model.new_flow_in_bank(bank));
    for (int i = 0; i < 96; i++) prefill.push_back(model.new_flow_in_bank(bank));

    // The runt lane links the prefill and idle flows, then sends nothing but 2-byte runts. Its short packets
    // are 20 lane cycles apart, so a writer of two contexts still finds one free for each.
    start = $realtime + 20.0;
    foreach (prefill[i]) begin
      Packet p = model.build_packet(runt_lane, model.short_flow_spec(prefill[i], 46));
      if (i == 0) send_at(p, edge_at_or_after(runt_lane, start));
      else model.send_now(p);
      model.push_idle(runt_lane, 7);
    end
    foreach (idle[i]) begin
      Packet p = model.build_packet(runt_lane, model.flow_spec(idle[i], 60));
      idle_packets.push_back(p);
      model.send_now(p);
    end
    for (int k = 0; k < laps * RING_WORDS / 2; k++) model.send_now(model.build_packet(runt_lane, model.runt_spec(2)));

    // the other lanes load the bank for as long as the runts run
    for (int lane = 0; lane < LANES; lane++) begin
      int packets;
      if (lane == runt_lane) continue;
      packets = int'((model.projected_start(runt_lane, 0) - start) / (13.0 * model.lane_period[lane])) + 2;
      send_at(model.build_packet(lane, model.short_flow_spec(own[lane][0], 46)), edge_at_or_after(lane, start));
      short_burst(lane, own[lane], packets - 1, 10);
    end
    model.note($sformatf("runt laps on lane %0d in bank %0d: %0d runts after %0d prefill and %0d idle flows", runt_lane, bank,
                         laps * RING_WORDS / 2, prefill.size(), idle.size()));
    keep_walker_busy(lookups, idle, 0);

    // the idle flows, and some of the prefill flows, walked every 400 ns once the runts have started
    while (!idle_packets[idle.size() - 1].ended) #10;
    for (int round = 0; !model.lane_idle(runt_lane); round++) begin
      #400;
      foreach (idle[i]) void'(model.trigger_flow(idle[i]));
      for (int i = 0; i < 4; i++) void'(model.trigger_flow(prefill[(4 * round + i) % prefill.size()]));
    end
    walker_busy = 0;
    wait_walks(20000.0);
    model.note($sformatf("lane %0d wrote up to position %0d, %0d laps past the idle flows", runt_lane, model.lane_wptr[runt_lane],
                         (model.lane_wptr[runt_lane] - idle_packets[0].pos) / RING_WORDS));

    foreach (idle[i]) chains.push_back(idle[i]);
    foreach (prefill[i]) chains.push_back(prefill[i]);
    foreach (lookups[i]) chains.push_back(lookups[i]);
    final_checks(chains);
  endtask

  // Same-flow pairs of two lanes one lane cycle apart at the pins, the later on the lower lane, behind 4 to 6
  // other lanes' requests to the same bank. Every seventh pair starts 0.5 ns apart, which the flow table
  // may chain in either order.
  task automatic run_order_boundary();
    int bank = (seed + 5) % 8;
    int pair_high[$];
    int pair_low[$];
    Flow own[LANES][$];
    Flow chains[$];
    Flow pair_flows[$];
    Packet earlier[$];
    Packet later[$];
    bit close_pair[$];
    Walk walks[$];
    int in_order = 0;
    int boundary_pairs = 0;
    int close_whole = 0;
    int close_reversed = 0;
    int close_pairs = 0;
    int contended = 0;
    int measured = 0;
    real least_spacing = 10.0;
    real most_spacing = 0.0;
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      own[lane].push_back(model.new_flow_in_bank(bank));
      chains.push_back(own[lane][0]);
    end
    for (int high = 1; high < LANES; high++)
      for (int low = 0; low < high; low++) begin
        pair_high.push_back(high);
        pair_low.push_back(low);
      end

    // requests of a boundary pair leave 1.97 ns apart or more, since the lanes' periods differ by up to 560 ppm
    model.request_guard = 1.9;

    for (int trial = 0; trial < 112; trial++) begin
      bit close = trial % 7 == 6;
      int boundary_index = trial - trial / 7;
      real target = close ? 0.5 : 2.0 + 0.5 * (boundary_index % 12) / 11.0;
      real low_bound = close ? 0.4 : 2.0;
      real high_bound = close ? 0.6 : 2.5;
      real lead = 0.1 + 0.9 * ((trial / 3) % 3);
      int others = 4 + trial % 3;
      int first = -1;
      int second = -1;
      int sent = 0;
      int before_first;
      int before_second;
      int requests_before;
      real rise = 0.0;
      real spacing;
      Flow f = model.new_flow_in_bank(bank);
      Packet a;
      Packet b;
      wait_all_idle();
      #20;

      // a lane pair whose edges give the target spacing, within 30 ps when one turns up in 1 us
      for (int round = 0; round < 21 && first < 0; round++) begin
        real best = 1.0e9;
        real base = $realtime + 30.0;
        for (int k = 0; k < pair_high.size(); k++) begin
          int j = (k + 5 * trial) % pair_high.size();
          real ta = edge_at_or_after(pair_high[j], base);
          real tb = edge_at_or_after(pair_low[j], ta + low_bound - 1.0e-6);
          real miss = tb - ta > target ? tb - ta - target : target - (tb - ta);
          if (tb - ta < low_bound - 1.0e-6 || tb - ta > high_bound + 1.0e-6) continue;
          if ((miss <= 0.03 || round == 20) && miss < best) begin
            best = miss;
            first = pair_high[j];
            second = pair_low[j];
            rise = ta;
          end
        end
        if (first < 0) #50;
      end
      if (first < 0) begin
        model.fail($sformatf("bench: no lane pair %.1f to %.1f ns apart for trial %0d", low_bound, high_bound, trial));
        continue;
      end

      // the other lanes start 0.1 to 3.9 ns ahead of the pair, so their requests wait in the bank when the pair's arrive
      for (int k = 0; k < LANES && sent < others; k++) begin
        int lane = (trial + k) % LANES;
        if (lane == first || lane == second) continue;
        send_at(model.build_packet(lane, model.short_flow_spec(own[lane][0], 46)), edge_at_or_before(lane, rise - lead));
        sent++;
      end
      a = model.build_packet(first, model.flow_spec(f, 60));
      b = model.build_packet(second, model.flow_spec(f, 60));
      before_first = response_latency[first].size();
      before_second = response_latency[second].size();
      requests_before = requests_ahead[first].size();
      if (close) begin
        model.either_older.push_back(a);
        model.either_newer.push_back(b);
        model.either_settled.push_back(0);
      end
      send_at(a, rise);
      send_at(b, edge_at_or_after(second, rise + low_bound - 1.0e-6));
      while (!b.started) #1;
      spacing = b.t_start - a.t_start;
      if (spacing < low_bound - 1.0e-6 || spacing > high_bound + 1.0e-6)
        model.fail($sformatf("bench: pair %0d and %0d started %.3f ns apart, planned %.1f to %.1f", a.id, b.id, spacing, low_bound, high_bound));
      if (!close && spacing < least_spacing) least_spacing = spacing;
      if (!close && spacing > most_spacing) most_spacing = spacing;
      pair_flows.push_back(f);
      earlier.push_back(a);
      later.push_back(b);
      close_pair.push_back(close);

      wait_all_idle();
      #100;
      if (MONITOR_BUILT && response_latency[first].size() > before_first && response_latency[second].size() > before_second &&
          requests_ahead[first].size() > requests_before) begin
        int ahead = requests_ahead[first][requests_before];
        measured += !close;
        if (!close && ahead >= 3) contended++;
        model.note($sformatf("order_boundary trial %0d: lane %0d then lane %0d %.3f ns later, %0d other lanes %.1f ns ahead, %0d requests outstanding, responses after %0d and %0d edges",
                             trial, first, second, spacing, others, lead, ahead, response_latency[first][before_first], response_latency[second][before_second]));
      end else if (MONITOR_BUILT) begin
        model.fail($sformatf("bench: no flow response seen for the pair of trial %0d", trial));
      end

      if (trial % 8 == 7) begin
        #SETTLE_NS;
        for (int i = trial - 7; i <= trial; i++) walks.push_back(model.trigger_flow(pair_flows[i]));
        wait_walks(8000.0);
        for (int i = trial - 7; i <= trial; i++) begin
          Walk w = walks[i];
          Packet older = earlier[i];
          Packet newer = later[i];
          bit whole = w.records.size() == 2 && w.reason == 0;
          bit newer_first = whole && w.records[0].words[0][13:11] == newer.lane && {w.records[0].words[0][70:23], w.records[0].words[0][22:14]} == 57'(newer.pos) &&
                            w.records[1].words[0][13:11] == older.lane && {w.records[1].words[0][70:23], w.records[1].words[0][22:14]} == 57'(older.pos);
          bit older_first = whole && w.records[0].words[0][13:11] == older.lane && {w.records[0].words[0][70:23], w.records[0].words[0][22:14]} == 57'(older.pos) &&
                            w.records[1].words[0][13:11] == newer.lane && {w.records[1].words[0][70:23], w.records[1].words[0][22:14]} == 57'(newer.pos);
          if (close_pair[i]) begin
            close_pairs++;
            if (newer_first || older_first) close_whole++;
            else model.fail($sformatf("walk %0d of the pair %0d (lane %0d) and %0d (lane %0d), %.2f ns apart: %0d records, reason %0d, expected both packets",
                                      w.number, older.id, older.lane, newer.id, newer.lane, newer.t_start - older.t_start, w.records.size(), w.reason));
            if (older_first) close_reversed++;
          end else begin
            boundary_pairs++;
            if (newer_first) in_order++;
            else if (older_first) model.fail($sformatf("walk %0d exported packet %0d (lane %0d) before packet %0d (lane %0d), which started %.3f ns after it at the pins",
                                                    w.number, older.id, older.lane, newer.id, newer.lane, newer.t_start - older.t_start));
            else model.fail($sformatf("walk %0d of packet %0d (lane %0d) and packet %0d (lane %0d), %.3f ns apart: %0d records, reason %0d, expected the later packet, then the earlier",
                                      w.number, older.id, older.lane, newer.id, newer.lane, newer.t_start - older.t_start, w.records.size(), w.reason));
          end
        end
      end
    end

    foreach (pair_flows[i]) chains.push_back(pair_flows[i]);
    final_checks(chains);
    $display("ORDER_BOUNDARY %0d of %0d pairs %.3f to %.3f ns apart exported in pin order, %0d of %0d with three or more other lanes' requests outstanding; %0d of %0d pairs 0.4 to 0.6 ns apart exported whole, %0d earlier packet first",
             in_order, boundary_pairs, least_spacing, most_spacing, contended, measured, close_whole, close_pairs, close_pairs - close_reversed);
    if (in_order != boundary_pairs)
      model.fail_final($sformatf("only %0d of %0d same-flow pairs 2.0 to 2.5 ns apart exported whole in pin order", in_order, boundary_pairs));
    if (MONITOR_BUILT && 4 * contended < 3 * measured)
      model.fail_final($sformatf("bench: only %0d of %0d boundary pairs left with three or more other lanes' requests outstanding", contended, measured));
  endtask

  // plain packets that take exactly the given number of ring words, none or at least two
  task automatic fill_words(int lane, int words);
    while (words > 0) begin
      int take = words;
      Packet p;
      if (take > 290) take = words - 290 >= 2 ? 290 : words - 2;
      if (take < 2) begin
        model.fail($sformatf("bench: %0d ring words cannot be filled", take));
        return;
      end
      if (take <= 3) p = model.build_packet(lane, model.runt_spec(take == 2 ? 2 : 40));
      else p = model.build_packet(lane, model.plain_spec(take == 290 ? 9216 : 32 * (take - 1) - 8));
      if (1 + model.words_of(p.stored_bytes) != take) model.fail($sformatf("bench: packet %0d takes %0d words, planned %0d", p.id, 1 + model.words_of(p.stored_bytes), take));
      model.send_now(p);
      words -= take;
    end
  endtask

  // walks on one flow back to back, as long as walker_busy stays high
  Walk burst_walks[$];

  task automatic walk_burst(Flow f);
    burst_walks.delete();
    walker_busy = 1;
    fork
      begin
        while (walker_busy) begin
          if (model.trigger_queue.size() == 0) burst_walks.push_back(model.trigger_flow(f));
          #1;
        end
      end
    join_none
  endtask

  function automatic bit walk_exports_head(Walk w, Packet head, int chain);
    return w.exported == chain && w.reason == 0 && w.records.size() == chain && w.records[0].words[0][13:11] == head.lane &&
           {w.records[0].words[0][70:23], w.records[0].words[0][22:14]} == 57'(head.pos);
  endfunction

  // A lane writes a flow's head at P and then exactly 511 more words, so its write pointer W = P + 512 leaves P
  // intact, and stays idle for several scrub passes. A lane reset cut 3.5 lane cycles into the next packet
  // stores its descriptor alone, which takes W to P + 513 exactly.
  task automatic run_lap_boundary();
    int bank = (seed + 3) % 8;
    int lanes[3] = '{(seed + 2) % LANES, (seed + 5) % LANES, (seed + 7) % LANES};
    // the head at the ring's last address, wherever the pointer stands, and at its first address
    int addresses[3] = '{511, -1, 0};
    real idle_ns = 3000.0;
    Flow chains[$];
    Flow lookups[$];
    int intact = 0;
    int lapped = 0;
    int cleared = 0;
    int burst_counts[3] = '{0, 0, 0};
    int burst_misses = 0;
    model.ready_mode = READY_HIGH;
    scan_clock_on = 1;
    for (int i = 0; i < 8; i++) lookups.push_back(model.new_flow_in_bank(bank));

    for (int round = 0; round < 3; round++) begin
      int lane = lanes[round];
      int via = (lane + 1) % LANES;
      Flow f = model.new_flow_in_bank(bank);
      Packet head;
      Packet cut;
      Walk w;
      int distance;
      chains.push_back(f);

      // two older packets of the flow on other lanes, then the head
      for (int k = 1; k <= 2; k++) send_wait(model.build_packet((lane + 3 * k) % LANES, model.flow_spec(f, 60 + 40 * k)));
      wait_all_idle();
      if (addresses[round] >= 0) begin
        distance = (addresses[round] - int'(model.lane_wptr[lane] % RING_WORDS) + RING_WORDS) % RING_WORDS;
        fill_words(lane, distance == 1 ? distance + RING_WORDS : distance);
      end
      head = model.build_packet(lane, model.flow_spec(f, 100 + 300 * round));
      model.send(head);
      fill_words(lane, RING_WORDS - 1 - model.words_of(head.stored_bytes));
      wait_all_idle();
      #SETTLE_NS;
      resync(lane, via);
      model.note($sformatf("lap_boundary round %0d: lane %0d head packet %0d at %0d (address %0d), write pointer %0d", round, lane, head.id,
                           head.pos, head.pos % RING_WORDS, model.lane_wptr[lane]));
      if (model.lane_wptr[lane] != head.pos + RING_WORDS)
        model.fail($sformatf("bench: lane %0d write pointer %0d, planned %0d", lane, model.lane_wptr[lane], head.pos + RING_WORDS));

      // W = P + 512, at once and after several scrub passes, the walker busy on the bank in the middle round
      w = model.trigger_flow(f);
      wait_walk(w, 4000.0);
      if (walk_exports_head(w, head, 3)) intact++;
      else model.fail($sformatf("walk %0d with W = P + 512 on lane %0d: exported %0d, reason %0d; expected packet %0d at %0d and the two older packets, reason 0",
                                w.number, lane, w.exported, w.reason, head.id, head.pos));
      if (round == 1) keep_walker_busy(lookups, lookups, 0);
      #(idle_ns);
      walker_busy = 0;
      w = model.trigger_flow(f);
      wait_walk(w, 4000.0);
      if (walk_exports_head(w, head, 3)) intact++;
      else model.fail($sformatf("walk %0d with W = P + 512 on lane %0d after %.0f ns idle: exported %0d, reason %0d; expected packet %0d at %0d and the two older packets, reason 0",
                                w.number, lane, idle_ns, w.exported, w.reason, head.id, head.pos));
      wait_walks(4000.0);

      // One more word, with walks on the flow back to back until the pointer has been read back. Each walk
      // exports the head and its chain while W is P + 512, ends lapped once W is P + 513, and ends with no
      // bucket once the scrubber has cleared it, in that order.
      walk_burst(f);
      cut = model.build_packet(lane, model.plain_spec(400));
      model.send(cut);
      while (!cut.started) #1;
      wait_until(cut.t_start + 3.5 * model.lane_period[lane]);
      lane_reset_assert(lane);
      cut.max_words = 0;
      #40;
      lane_reset_release(lane);
      while (model.lane_mode[lane] != MODE_STORE) #5;
      resync(lane, via);
      walker_busy = 0;
      wait_walks(4000.0);
      if (model.lane_wptr[lane] != head.pos + RING_WORDS + 1)
        model.fail($sformatf("bench: lane %0d write pointer %0d after the cut, planned %0d", lane, model.lane_wptr[lane], head.pos + RING_WORDS + 1));
      begin
        int stage = 0;
        int counts[3] = '{0, 0, 0};
        foreach (burst_walks[i]) begin
          Walk b = burst_walks[i];
          int next = -1;
          if (walk_exports_head(b, head, 3)) next = 0;
          else if (b.exported == 0 && b.open_passed == 0 && b.aborted_passed == 0 && b.reason == 1) next = 1;
          else if (b.exported == 0 && b.open_passed == 0 && b.aborted_passed == 0 && b.reason == 4) next = 2;
          if (next < 0) begin
            burst_misses++;
            model.fail($sformatf("walk %0d around the cut on lane %0d: exported %0d, open %0d, aborted %0d, reason %0d",
                                 b.number, lane, b.exported, b.open_passed, b.aborted_passed, b.reason));
          end else if (next < stage) begin
            burst_misses++;
            model.fail($sformatf("walk %0d around the cut on lane %0d ended at stage %0d (0 head exported, 1 lapped, 2 no bucket) after a walk at stage %0d",
                                 b.number, lane, next, stage));
          end else begin
            stage = next;
            counts[next]++;
          end
        end
        burst_counts[0] += counts[0];
        burst_counts[1] += counts[1];
        burst_counts[2] += counts[2];
        model.note($sformatf("lap_boundary round %0d: %0d walks around the cut, %0d exported the head, %0d ended lapped, %0d with no bucket",
                             round, burst_walks.size(), counts[0], counts[1], counts[2]));
      end

      // W = P + 513: lapped link or cleared bucket at once, cleared after several scrub passes
      w = model.trigger_flow(f);
      wait_walk(w, 4000.0);
      if (w.exported == 0 && w.open_passed == 0 && w.aborted_passed == 0 && (w.reason == 1 || w.reason == 4)) lapped++;
      else model.fail($sformatf("walk %0d with W = P + 513 on lane %0d: exported %0d, open %0d, aborted %0d, reason %0d; expected reason 1 or 4 with nothing passed",
                                w.number, lane, w.exported, w.open_passed, w.aborted_passed, w.reason));
      model.note($sformatf("lap_boundary round %0d: walk %0d with W = P + 513 ended with reason %0d", round, w.number, w.reason));
      #(idle_ns);
      w = model.trigger_flow(f);
      wait_walk(w, 4000.0);
      if (w.exported == 0 && w.reason == 4) cleared++;
      else model.fail($sformatf("walk %0d with W = P + 513 on lane %0d after %.0f ns idle: exported %0d, reason %0d; the scrubber should have cleared the bucket",
                                w.number, lane, idle_ns, w.exported, w.reason));
    end

    foreach (lookups[i]) chains.push_back(lookups[i]);
    final_checks(chains);
    $display("LAP_BOUNDARY %0d of 6 walks with W = P + 512 exported the head and its chain; around the cut %0d exported it, %0d ended lapped, %0d with no bucket; %0d of 3 with W = P + 513 read back ended lapped or with no bucket, %0d of 3 found the bucket cleared later",
             intact, burst_counts[0], burst_counts[1], burst_counts[2], lapped, cleared);
    if (intact != 6) model.fail_final($sformatf("%0d of 6 walks with the link exactly 512 positions behind the write pointer lost it", 6 - intact));
    if (burst_misses != 0) model.fail_final($sformatf("%0d walks around the cuts ended otherwise than the pointer and the scrubber allow", burst_misses));
    if (lapped != 3 || cleared != 3)
      model.fail_final($sformatf("with the link 513 positions behind, %0d of 3 walks ended lapped or with no bucket, and %0d of 3 found the bucket cleared after %.0f ns",
                                 lapped, cleared, idle_ns));
  endtask

  // lane resets just after the end of a packet whose request has left
  task automatic run_reset_after_end();
    int lane = 3;
    int via = 5;
    Flow chains[$];
    Packet trials[$];
    int closed = 0;
    int cut = 0;
    int exported = 0;
    int aborted_seen = 0;
    Walk last[$];
    model.ready_mode = READY_HIGH;
    for (int i = 0; i < 4; i++) chains.push_back(model.new_flow_alone());

    for (int trial = 0; trial < 41; trial++) begin
      real offset = 11.0 + 0.2 * trial;
      Packet p = model.build_packet(lane, model.flow_spec(chains[trial % 4], 92 + trial % 12));
      longint w;
      longint full;
      checkpoint_t c;
      model.send(p);
      while (!p.started) #0.5;
      wait_until(p.t_start + 23 * model.lane_period[lane] + offset);
      if (!p.ended || !p.linked) model.fail($sformatf("bench: packet %0d not ended at the pins or its request not left at the reset", p.id));
      lane_reset_assert(lane);
      model.lane_synced[lane] = 0;
      #(6 * model.lane_period[lane]);
      lane_reset_release(lane);
      while (model.lane_mode[lane] != MODE_STORE) #5;

      // every word stored means the last one, with the end, was taken, so the packet must be closed
      read_pointer(lane, via, w);
      full = p.pos + 1 + model.words_of(p.stored_bytes);
      if (w == full) begin
        closed++;
      end else if (w > p.pos && w < full) begin
        cut++;
        p.aborted = 1;
        model.note($sformatf("packet %0d of %0d lane bytes cut %.1f ns after its 24th edge with %0d of %0d words", p.id, p.bytes.size(), offset,
                             w - p.pos - 1, full - p.pos - 1));
      end else begin
        model.fail($sformatf("lane %0d write pointer %0d after packet %0d at %0d of %0d words", lane, w, p.id, p.pos, full - p.pos - 1));
      end
      model.lane_wptr[lane] = w;
      model.lane_synced[lane] = 1;
      if (w > model.lane_hi[lane]) model.lane_hi[lane] = w;
      c.t = $realtime;
      c.wptr = w;
      model.lane_checkpoints[lane].push_back(c);
      trials.push_back(p);
      if (trial % 10 == 9) begin
        foreach (chains[i]) void'(model.trigger_flow(chains[i]));
        wait_walks(4000.0);
      end
    end

    #SETTLE_NS;
    foreach (chains[i]) void'(model.trigger_flow(chains[i]));
    foreach (chains[i]) last.push_back(model.trigger_flow(chains[i]));
    wait_walks(8000.0);
    foreach (last[i]) begin
      exported += last[i].exported;
      aborted_seen += last[i].aborted_passed;
    end
    read_counters_exact(0, "PKT_STORED");
    read_counters_exact(2, "PKT_ABORTED");
    $display("RESET_AFTER_END %0d of %0d packets kept every word, %0d were cut before their last word; the last walks exported %0d and passed %0d aborted",
             closed, trials.size(), cut, exported, aborted_seen);
    if (closed == 0) model.fail_final("bench: every packet of the sweep was cut before its end, so no reset came after an end");
  endtask

  // core resets of 1 to 40 cycles with every lane inside a 400-byte packet, then each lane's drop count
  task automatic run_core_reset_status();
    int lengths[12] = '{1, 40, 8, 25, 3, 33, 16, 40, 2, 12, 30, 6};
    Flow chains[$];
    int reads = 0;
    int clean = 0;
    string lines = "";
    model.ready_mode = READY_HIGH;
    for (int i = 0; i < 4; i++) chains.push_back(model.new_flow_alone());

    for (int trial = 0; trial < 12; trial++) begin
      int target = trial % LANES;
      real delay = 20.0 + 60.0 * trial / 11.0;
      real start = $realtime + 60.0;
      Packet long_packets[LANES];
      Access status[LANES];
      int dirty = 0;

      // the long packets start 2.5 ns apart from the target lane on, and odd lanes send a short packet right ahead
      for (int lane = 0; lane < LANES; lane++) begin
        real rise = edge_at_or_after(lane, start + 2.5 * ((lane + LANES - target) % LANES));
        if (lane % 2) begin
          Packet short_packet = model.build_packet(lane, model.plain_spec(60 + lane));
          send_at(short_packet, rise - ((short_packet.bytes.size() + 3) / 4 + 1) * model.lane_period[lane]);
          long_packets[lane] = model.build_packet(lane, model.plain_spec(392));
          model.send_now(long_packets[lane]);
        end else begin
          long_packets[lane] = model.build_packet(lane, model.flow_spec(chains[lane / 2], 392));
          send_at(long_packets[lane], rise);
        end
      end
      while (!long_packets[target].started) #0.5;
      wait_until(long_packets[target].t_start + delay);
      for (int lane = 0; lane < LANES; lane++)
        if (model.lane_current[lane] != long_packets[lane]) model.fail($sformatf("bench: lane %0d not inside its long packet at the core reset", lane));
      core_reset_assert();
      repeat (lengths[trial] - 1) @(negedge core_clk);
      core_reset_release();
      model.note($sformatf("core reset of %0d cycles %.1f ns into lane %0d's long packet", lengths[trial], delay, target));
      wait_ready();
      wait_lanes_idle(3000.0);

      // the lanes run again, then idle
      for (int lane = 0; lane < LANES; lane++) begin
        model.send(model.build_packet(lane, model.flow_spec(chains[(lane + trial) % 4], 60 + 8 * lane)));
        model.send(model.build_packet(lane, model.plain_spec(400)));
      end
      wait_lanes_idle(3000.0);
      #SETTLE_NS;
      for (int lane = 0; lane < LANES; lane++) status[lane] = model.config_read((lane + 1) % LANES, 16'(256 * lane));
      for (int lane = 0; lane < LANES; lane++) begin
        wait_access(status[lane], 3000.0);
        reads++;
        if (status[lane].responded && status[lane].read_data === 32'h00000003) clean++;
        else dirty++;
      end
      lines = {lines, $sformatf(" %0d", dirty)};
      for (int lane = 0; lane < LANES; lane++) resync(lane, (lane + 2) % LANES);
      foreach (chains[i]) void'(model.trigger_flow(chains[i]));
      wait_walks(4000.0);
    end
    read_counters_exact(0, "PKT_STORED");
    $display("CORE_RESET_STATUS %0d of %0d LANE_STATUS reads 0x00000003 after 12 core resets; lanes off by trial:%s", clean, reads, lines);
  endtask

  // WALK_LIMIT writes from lane 4 that land at the walker one core cycle later in each trial against the walk's checks
  task automatic run_walk_limit_writes();
    localparam int CONFIG_LANE = 4;
    int values[12] = '{6, 2, 5, 1, 4, 6, 3, 1, 5, 3, 2, 4};
    Flow chains[2];
    int limit = 1024;
    int latency_cycles;
    int offsets = 48;
    int passes = 6;
    int old_ends = 0;
    int new_ends = 0;
    int mixed = 0;
    real period = period_ns;
    model.ready_mode = READY_HIGH;
    require_monitor();
    if (!MONITOR_BUILT) return;
    model.limit_probe = 1;

    // two chains of seven closed packets over lanes 0 to 3, each of two to four data words
    foreach (chains[i]) chains[i] = model.new_flow_alone();
    for (int k = 0; k < 7; k++)
      foreach (chains[i]) model.send(model.build_packet((k + 2 * i) % 4, model.flow_spec(chains[i], model.rand_range(60, 120))));
    wait_lanes_idle(3000.0);
    #SETTLE_NS;

    // the latency from the write's first half-word to the walker's limit, in core cycles
    begin
      int changes = limit_changes;
      real start;
      Access a;
      model.push_idle(CONFIG_LANE, 10);
      start = model.projected_start(CONFIG_LANE, 0);
      a = model.config_write(CONFIG_LANE, 16'h0804, 32'd3);
      while (limit_changes == changes && $realtime < start + 2000.0) #1;
      if (limit_changes == changes) model.fail("WALK_LIMIT write never reached the walker");
      latency_cycles = int'((limit_change_time - start) / period);
      limit = 3;
      model.note($sformatf("WALK_LIMIT reaches the walker %0d core cycles after the write's first half-word", latency_cycles));
      #SETTLE_NS;
    end

    // the checks of a walk lie from about 10 to 45 cycles after its trigger
    // each pass pairs the offsets with other values
    for (int trial = 0; trial < passes * offsets; trial++) begin
      int value = values[(trial + 5 * (trial / offsets)) % 12];
      int lead = trial % offsets - 2;
      real start;
      real landing;
      Walk w;
      Access a;
      bit seen_new;
      int ended_by;
      model.push_idle(CONFIG_LANE, 60);
      start = model.projected_start(CONFIG_LANE, 0);
      landing = start + latency_cycles * period;
      a = model.config_write(CONFIG_LANE, 16'h0804, 32'(value));
      wait_until(landing - lead * period - 0.5 * period);
      w = model.trigger_flow(chains[trial % 2]);
      wait_walk(w, 4000.0);
      while (limit_previous != value && $realtime < landing + 2000.0) #1;
      if (limit_previous != value) model.fail($sformatf("WALK_LIMIT %0d never reached the walker", value));

      // the limits seen by the checks go from the old value to the new one at most once
      seen_new = 0;
      ended_by = -1;
      foreach (w.export_limits[k]) begin
        if (w.export_limits[k] != limit && w.export_limits[k] != value)
          model.fail($sformatf("walk %0d check %0d saw WALK_LIMIT %0d, the write changed it from %0d to %0d", w.number, k + 1, w.export_limits[k], limit, value));
        if (seen_new && w.export_limits[k] != value) model.fail($sformatf("walk %0d saw WALK_LIMIT go back to %0d", w.number, w.export_limits[k]));
        if (w.export_limits[k] == value && value != limit) seen_new = 1;
      end
      if (w.export_limits.size() > 0) begin
        int last = w.export_limits[w.export_limits.size() - 1];
        if (limit == value) mixed++;
        else if (last == limit) old_ends++;
        else if (w.export_limits[0] == value) new_ends++;
        else mixed++;
      end
      limit = value;
      #100;
    end

    $display("WALK_LIMIT_WRITES %0d writes, %0d export checks, %0d writes landed in the cycle before a check and %0d of them changed its end; walks under the old limit %0d, the new %0d, across the write %0d",
             passes * offsets + 1, limit_checks, limit_landed, limit_decisive, old_ends, new_ends, mixed);
    if (limit_landed == 0) model.fail_final("no WALK_LIMIT write landed in the cycle before a descriptor check");
    if (limit_decisive == 0) model.fail_final("no WALK_LIMIT write in the cycle before a check changed the walk's end");
    model.limit_probe = 0;
  endtask

  // setup

  task automatic start_run();
    real ppm[LANES] = '{120.0, -250.0, 310.0, 260.0, -80.0, -130.0, 200.0, 150.0};
    real phase[LANES] = '{0.33, 1.47, 0.15, 0.85, 1.10, 1.80, 0.61, 1.31};
    // open_second: every lane at one frequency, lanes 0 to 6 leading lane 7 by 0.06 to 0.30 ns
    if (test_name == "open_second") begin
      for (int i = 0; i < LANES; i++) begin
        ppm[i] = 40.0;
        phase[i] = i == LANES - 1 ? 1.0 : 0.70 + 0.04 * i;
      end
    end
    // second_entry: every lane at one frequency, lanes 0 to 6 leading lane 7 by 0.14 to 0.02 ns
    if (test_name == "second_entry") begin
      for (int i = 0; i < LANES; i++) begin
        ppm[i] = 40.0;
        phase[i] = 1.0 - 0.02 * (LANES - 1 - i);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      model.lane_period[i] = 2.0 * (1.0 + ppm[i] * 1.0e-6);
      model.lane_phase[i] = phase[i];
      model.lane_mode[i] = MODE_DISCARD_UNCOUNTED;
      model.lane_status_mask[i] = 4'b1000;
      model.lane_synced[i] = 1;
      model.lane_cycle[i] = 0;
      model.lane_current[i] = null;
      model.generator_on[i] = 0;
      model.generator_round[i] = 0;
    end
    model.epoch = 0;
    bench_started = 1;
    #10;
    clear_core_state();
    #20;
    lane_rst_n = 8'hFF;
    #20;
    model.checks_armed = 1;
    core_reset_release();
    wait_ready();
  endtask

  // every lane's crossing-FIFO drop count, zero in normal operation
  task automatic drop_counts_zero();
    Access reads[LANES];
    for (int lane = 0; lane < LANES; lane++) reads[lane] = model.config_read((lane + 1) % LANES, 16'(256 * lane));
    for (int lane = 0; lane < LANES; lane++) begin
      wait_access(reads[lane], 3000.0);
      if (reads[lane].responded && reads[lane].read_data[31:16] !== 16'd0)
        model.fail($sformatf("LANE_STATUS of lane %0d reads %0d crossing-FIFO drops at the end of the run", lane, reads[lane].read_data[31:16]));
    end
  endtask

  task automatic finish_run();
    wait_walks(20000.0);
    wait_reads(5000.0);
    if (model.counters_read) drop_counts_zero();
    for (int i = 0; i < LANES; i++) if (model.reads_pending[i].size() > 0 && !model.reads_pending[i][0].optional && !model.reads_pending[i][0].droppable)
      model.fail($sformatf("lane %0d has reads without response", i));
    if (model.trigger_count == 0 && test_name != "config") model.fail("no trigger was walked");
    monitor_summary();
    if (MONITOR_BUILT) print_latencies();
    $display("%0d packets sent, %0d walks checked, %0d packet records, %0d errors", model.packets.size(), model.walks_done.size(), model.packet_records_seen, model.errors);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d checks failed", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : main
    real watchdog_ns;
    model = new;
    model.errors = 0;
    bench_started = 0;
    model.checks_armed = 0;
    model.quiet_log = 0;
    scan_clock_on = 0;
    model.trigger_taken = 0;
    model.trigger_count = 0;
    model.core_cycle = 0;
    model.transfers_total = 0;
    model.reset_cycles = 0;
    model.release_cycles = 0;
    model.ready_mode = READY_HIGH;
    model.ready_percent = 100;
    model.walk_limit_model = 1024;
    model.next_tag = 0;
    model.drops_expected = 0;
    model.generator_policy = 1;
    model.generator_min_len = 60;
    model.generator_max_len = 1500;
    model.generator_plain_percent = 0;
    model.prev_valid = 0;
    model.prev_ready = 0;
    model.ready_seen = 0;
    for (int i = 0; i < LANES; i++) begin
      model.lane_stop[i] = 0;
      model.lane_stopped[i] = 0;
      model.lane_next_rise[i] = 0.0;
      model.lane_resume[i] = 0.0;
      model.lane_wptr[i] = 0;
      model.lane_hi[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model.debug_plans = $test$plusargs("debug_plans");
    model.tag_top = $test$plusargs("bucket_1v3") ? 27 : 26;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    model.core_period = period_ns;
    model.lookup_probe = MONITOR_BUILT;
    model.rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    if (model.rng_state == 0) model.rng_state = 1;
    $display("test %s, seed %0d, core period %.3f ns, bucket tag hash[%0d:11], port monitor %s", test_name, seed, period_ns, model.tag_top,
             MONITOR_BUILT ? "built in" : "left out");
    model.check_crc();

    watchdog_ns = test_name == "lap" ? 80000.0 : test_name == "lane_reset" || test_name == "clock_stop" ? 60000.0 : 30000.0;
    if (test_name == "flow_contention" || test_name == "walker_wait" || test_name == "late_head" || test_name == "cross_lane_order" || test_name == "runt_laps" || test_name == "lap_boundary") watchdog_ns = 150000.0;
    if (test_name == "order_boundary") watchdog_ns = 250000.0;
    if (test_name == "reset_after_end" || test_name == "core_reset_status" || test_name == "walk_limit_writes") watchdog_ns = 150000.0;
    if (test_name == "open_two" || test_name == "open_second" || test_name == "second_entry") watchdog_ns = 250000.0;
    fork
      begin
        #(watchdog_ns);
        model.fail($sformatf("watchdog: run %s not finished after %.0f ns", test_name, watchdog_ns));
        $error("%0d checks failed", model.errors);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    start_run();
    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "config": run_config();
      "backpressure": run_backpressure();
      "lap": run_lap();
      "core_reset": run_core_reset();
      "discard_exact": run_discard_exact();
      "lane_reset": begin
        run_lane_reset();
        run_early_cut();
      end
      "order": run_order();
      "early_cut": run_early_cut();
      "flow_runt": run_flow_runt();
      "odd_abort": run_odd_abort();
      "unaligned": run_unaligned();
      "clock_stop": run_clock_stop();
      "flow_contention": run_flow_contention();
      "walker_wait": run_walker_wait();
      "late_head": run_late_head();
      "cross_lane_order": run_cross_lane_order();
      "open_two": run_open_two();
      "open_second": run_open_second();
      "second_entry": run_second_entry();
      "runt_laps": run_runt_laps();
      "order_boundary": run_order_boundary();
      "lap_boundary": run_lap_boundary();
      "reset_after_end": run_reset_after_end();
      "core_reset_status": run_core_reset_status();
      "walk_limit_writes": run_walk_limit_writes();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
