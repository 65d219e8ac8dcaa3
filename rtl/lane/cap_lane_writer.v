module cap_lane_writer (
    input              clk,
    input              rst_n,
    input              run,
    input              phase,
    input      [2:0]   lane,
    input              item_valid,
    input              item_sop,
    input              item_eop,
    input              item_cut,
    input              item_req,
    input      [5:0]   item_bytes,
    input      [255:0] item_data,
    input              item_config,
    input              decision_valid,
    input              decision_flow,
    input      [31:0]  decision_hash,
    output             request_valid,
    output     [31:0]  request_hash,
    output     [8:0]   request_addr,
    output     [47:0]  request_lap,
    input              response_valid,
    input              response_bp_valid,
    input      [2:0]   response_bp_lane,
    input      [8:0]   response_bp_addr,
    input      [47:0]  response_bp_lap,
    output reg         ring_valid,
    output reg [8:0]   ring_addr,
    output reg [255:0] ring_data,
    output reg [8:0]   wptr_addr,
    output reg [47:0]  wptr_lap,
    output             end_valid,
    output             end_good,
    output             stored_event,
    output             aborted_event,
    input              early_cut,
    output             early_taken,
    output             sop_taken
);

localparam [15:0] MIN_FRAME = 16'd60;
localparam [15:0] MAX_FRAME = 16'd9216;
// lane bytes up to the end of the nearest transport ports
localparam [13:0] FLOW_BYTES = 14'd46;
localparam CONTEXTS = 4;

wire lane_rst_n = rst_n && run;
wire item_take = item_valid && run;
wire item_word = item_bytes != 6'd0;

integer c;
integer d;

// lowest set bit of a context vector
function [1:0] first_context;
    input [CONTEXTS-1:0] vector;
    integer i;
    begin
        first_context = 2'd0;
        for (i = CONTEXTS - 1; i >= 0; i = i - 1)
            if (vector[i])
                first_context = i[1:0];
    end
endfunction

// open packet
reg         in_packet;
reg         holds_context;
reg [1:0]   open_context;
reg [13:0]  count;
reg         cut;
reg         ending;
reg         sizing;
reg [15:0]  length;
reg         length_ok;
reg [12:0]  half_even;
reg [12:0]  half_odd;
reg [3:0]   started;
reg [3:0]   marks;

// descriptor contexts
reg [CONTEXTS-1:0] busy;
reg [CONTEXTS-1:0] ended;
reg [CONTEXTS-1:0] aborted;
reg [CONTEXTS-1:0] marked;
reg [CONTEXTS-1:0] decided;
reg [CONTEXTS-1:0] linked;
reg [CONTEXTS-1:0] answered;
// the contexts taken after each one
reg [CONTEXTS-1:0] younger [0:CONTEXTS-1];
reg [3:0]   context_number [0:CONTEXTS-1];
reg [8:0]   context_addr [0:CONTEXTS-1];
reg [47:0]  context_lap [0:CONTEXTS-1];
reg [47:0]  context_time [0:CONTEXTS-1];
reg [15:0]  context_length [0:CONTEXTS-1];
reg [13:0]  context_size [0:CONTEXTS-1];
reg [31:0]  context_hash [0:CONTEXTS-1];
reg         context_bp_valid [0:CONTEXTS-1];
reg [2:0]   context_bp_lane [0:CONTEXTS-1];
reg [8:0]   context_bp_addr [0:CONTEXTS-1];
reg [47:0]  context_bp_lap [0:CONTEXTS-1];

// marks waiting for their decision, oldest first
reg [1:0]   queue_count;
reg [1:0]   queue_keep;
reg [1:0]   queue_target [0:1];

// contexts waiting for their flow response, in request order
reg [1:0]   waiting_count;
reg [1:0]   waiting [0:1];
wire [1:0]  response_target = waiting[0];

reg [47:0]  lap_next;
reg         hold;

// header fields of the first word, zero beyond its valid bytes
wire [63:0] header;

genvar b;
generate
    for (b = 0; b < 8; b = b + 1) begin : header_byte
        localparam [5:0] INDEX = b;
        assign header[63-8*b -: 8] = item_bytes > INDEX ? item_data[8*b +: 8] : 8'd0;
    end
endgenerate

// packet events
wire       sop_take = item_take && item_sop;
wire       context_free = busy != {CONTEXTS{1'b1}};
wire [1:0] free_context = first_context(~busy);
wire       allocate = sop_take && !item_config;
// a packet cut before its first word came gets a descriptor alone while the lane is held
wire       early_allocate = early_cut && !run && context_free;
wire       any_allocate = allocate || early_allocate;
wire       data_load = item_take && item_word && (item_sop ? allocate : holds_context);
wire       mark = item_take && item_req;
wire       decision_keep = decision_valid && queue_keep[0];

reg [CONTEXTS-1:0] mark_match;

always @(*) begin
    for (d = 0; d < CONTEXTS; d = d + 1)
        mark_match[d] = busy[d] && !marked[d] && context_number[d] == marks;
end

wire       mark_keep = mark_match != {CONTEXTS{1'b0}};
wire [1:0] mark_target = first_context(mark_match);

// a well-formed packet has at least 67 bytes, so its length checks are settled before its end
wire [13:0] good_bytes = length[0] ? {half_odd, 1'b1} : {half_even, 1'b0};
wire        size_match = count[0] ? count[13:1] == half_odd : count[13:1] == half_even;
wire        good = !cut && length_ok && size_match;
// an end registered in the cycle that the lane reset reaches the writer is still taken, since the
// packet's last word was taken while the lane ran
wire        end_take = ending;
wire        abort = !run && in_packet && holds_context && !ending;

assign end_valid = end_take;
assign end_good = good;

// descriptor selection, oldest ready context first
wire [CONTEXTS-1:0] ready = busy & ended & decided & (~linked | answered);
wire [CONTEXTS-1:0] oldest;

genvar a;
generate
    for (a = 0; a < CONTEXTS; a = a + 1) begin : age
        wire [CONTEXTS-1:0] self = {{(CONTEXTS-1){1'b0}}, 1'b1} << a;
        assign oldest[a] = ready[a] && (ready & ~younger[a] & ~self) == {CONTEXTS{1'b0}};
    end
endgenerate

wire [1:0] select = first_context(oldest);
wire       descriptor_go = ready[select] && context_addr[select][0] == phase && !data_load && !hold;

wire [255:0] descriptor = {
    14'd0,
    context_size[select],
    context_length[select],
    context_time[select],
    context_bp_lap[select] & {48{linked[select]}},
    context_bp_addr[select] & {9{linked[select]}},
    context_bp_lane[select] & {3{linked[select]}},
    context_bp_valid[select] && linked[select],
    context_hash[select] & {32{linked[select]}},
    context_lap[select],
    context_addr[select],
    lane,
    linked[select],
    aborted[select],
    !aborted[select],
    8'h02
};

assign stored_event = descriptor_go;
assign early_taken = early_allocate;
assign sop_taken = sop_take;
assign aborted_event = descriptor_go && aborted[select];

// flow request, one cycle after the hash
assign request_valid = decision_keep && decision_flow;
assign request_hash = decision_hash;
assign request_addr = context_addr[queue_target[0]];
assign request_lap = context_lap[queue_target[0]];

// open packet state
always @(posedge clk) begin
    if (!lane_rst_n) begin
        in_packet <= 1'b0;
        holds_context <= 1'b0;
        ending <= 1'b0;
        sizing <= 1'b0;
        started <= 4'd0;
        marks <= 4'd0;
    end else begin
        sizing <= sop_take;
        ending <= item_take && item_eop;
        if (sop_take) begin
            in_packet <= 1'b1;
            holds_context <= allocate;
            started <= started + 4'd1;
        end else if (end_take) begin
            in_packet <= 1'b0;
            holds_context <= 1'b0;
        end
        if (mark)
            marks <= marks + 4'd1;
    end
end

always @(posedge clk) begin
    if (sop_take) begin
        open_context <= free_context;
        length <= header[15:0];
    end
    if (item_take && item_word)
        count <= (item_sop ? 14'd0 : count) + {8'd0, item_bytes};
    if (item_take && item_eop)
        cut <= item_cut;
end

always @(posedge clk) begin
    if (sizing) begin
        length_ok <= length >= MIN_FRAME && length <= MAX_FRAME;
        half_even <= length[13:1] + (length[0] ? 13'd5 : 13'd4);
        half_odd <= length[13:1] + (length[0] ? 13'd4 : 13'd3);
    end
end

// contexts
always @(posedge clk) begin
    if (!rst_n) begin
        busy <= {CONTEXTS{1'b0}};
        ended <= {CONTEXTS{1'b0}};
        aborted <= {CONTEXTS{1'b0}};
        marked <= {CONTEXTS{1'b0}};
        decided <= {CONTEXTS{1'b0}};
        linked <= {CONTEXTS{1'b0}};
        answered <= {CONTEXTS{1'b0}};
    end else begin
        for (c = 0; c < CONTEXTS; c = c + 1) begin
            if (any_allocate && free_context == c[1:0]) begin
                busy[c] <= 1'b1;
                ended[c] <= early_allocate;
                aborted[c] <= early_allocate;
                marked[c] <= early_allocate;
                decided[c] <= early_allocate;
                linked[c] <= 1'b0;
                answered[c] <= 1'b0;
            end else begin
                if (descriptor_go && select == c[1:0])
                    busy[c] <= 1'b0;
                if (((end_take && holds_context) || abort) && open_context == c[1:0]) begin
                    ended[c] <= 1'b1;
                    aborted[c] <= abort || !good;
                end
                // a packet too short for a flow is settled at its end, since its mark may come after the next packet has started;
                // marks lost with the fifo at a lane reset never come, so those packets go without a flow
                if (mark && mark_keep && mark_target == c[1:0])
                    marked[c] <= 1'b1;
                else if (end_take && holds_context && count < FLOW_BYTES && open_context == c[1:0]) begin
                    marked[c] <= 1'b1;
                    decided[c] <= 1'b1;
                end else if (!run && busy[c] && !marked[c]) begin
                    marked[c] <= 1'b1;
                    decided[c] <= 1'b1;
                end
                if (decision_keep && queue_target[0] == c[1:0]) begin
                    decided[c] <= 1'b1;
                    linked[c] <= decision_flow;
                end
                if (response_valid && response_target == c[1:0])
                    answered[c] <= 1'b1;
            end
        end
    end
end

always @(posedge clk) begin
    for (c = 0; c < CONTEXTS; c = c + 1) begin
        if (any_allocate && free_context == c[1:0]) begin
            younger[c] <= {CONTEXTS{1'b0}};
            context_number[c] <= started;
            context_addr[c] <= wptr_addr;
            context_lap[c] <= wptr_lap;
            context_time[c] <= early_allocate ? 48'd0 : header[63:16];
            context_length[c] <= early_allocate ? 16'd0 : header[15:0];
        end else if (any_allocate) begin
            younger[c][free_context] <= 1'b1;
        end
        if (end_take && holds_context && open_context == c[1:0])
            context_size[c] <= good ? good_bytes : count;
        else if (abort && open_context == c[1:0])
            context_size[c] <= count;
        else if (early_allocate && free_context == c[1:0])
            context_size[c] <= 14'd0;
        if (decision_keep && queue_target[0] == c[1:0])
            context_hash[c] <= decision_hash;
        if (response_valid && response_target == c[1:0]) begin
            context_bp_valid[c] <= response_bp_valid;
            context_bp_lane[c] <= response_bp_lane;
            context_bp_addr[c] <= response_bp_addr;
            context_bp_lap[c] <= response_bp_lap;
        end
    end
end

// decision queue
always @(posedge clk) begin
    if (!rst_n)
        queue_count <= 2'd0;
    else
        queue_count <= queue_count + {1'b0, mark} - {1'b0, decision_valid};
end

always @(posedge clk) begin
    if (decision_valid) begin
        queue_keep[0] <= queue_keep[1];
        queue_target[0] <= queue_target[1];
    end
    if (mark && (queue_count == 2'd0 || (queue_count == 2'd1 && decision_valid))) begin
        queue_keep[0] <= mark_keep;
        queue_target[0] <= mark_target;
    end else if (mark) begin
        queue_keep[1] <= mark_keep;
        queue_target[1] <= mark_target;
    end
end

// The flow table answers within 26 edges, before the lane's next request, but responses come in request
// order in any case, so a second request in flight under a slower core clock still finds its own context.
always @(posedge clk) begin
    if (!rst_n)
        waiting_count <= 2'd0;
    else
        waiting_count <= waiting_count + {1'b0, request_valid} - {1'b0, response_valid && waiting_count != 2'd0};
end

always @(posedge clk) begin
    if (response_valid)
        waiting[0] <= waiting[1];
    if (request_valid && (waiting_count == 2'd0 || (waiting_count == 2'd1 && response_valid)))
        waiting[0] <= queue_target[0];
    else if (request_valid)
        waiting[1] <= queue_target[0];
end

// write pointer; the lap carry uses lap_next, which trails a change of lap by one cycle, long before the next carry
wire [9:0] pointer_sum = {1'b0, wptr_addr} + (data_load ? (item_sop ? 10'd2 : 10'd1) : {9'd0, early_allocate});

always @(posedge clk) begin
    if (!rst_n) begin
        wptr_addr <= 9'd0;
        wptr_lap <= 48'd0;
        lap_next <= 48'd1;
    end else begin
        wptr_addr <= pointer_sum[8:0];
        if (pointer_sum[9])
            wptr_lap <= lap_next;
        lap_next <= wptr_lap + 48'd1;
    end
end

// ring write register; a word whose bank is not open this cycle stays one cycle with valid low
wire [8:0] data_addr = item_sop ? wptr_addr + 9'd1 : wptr_addr;

always @(posedge clk) begin
    if (!rst_n) begin
        ring_valid <= 1'b0;
        hold <= 1'b0;
    end else if (data_load) begin
        ring_valid <= data_addr[0] == phase;
        hold <= data_addr[0] != phase;
    end else begin
        ring_valid <= hold || descriptor_go;
        hold <= 1'b0;
    end
end

always @(posedge clk) begin
    if (data_load) begin
        ring_addr <= data_addr;
        ring_data <= item_data;
    end else if (descriptor_go) begin
        ring_addr <= context_addr[select];
        ring_data <= descriptor;
    end
end

`ifndef SYNTHESIS
// a random power-up state is not judged before the first reset
reg reset_seen;

initial reset_seen = 1'b0;

always @(posedge clk)
    if (rst_n === 1'b0)
        reset_seen <= 1'b1;

always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
        assert (!(allocate && !context_free))
            else $error("packet started with every descriptor context busy");
        assert (!(request_valid && !response_valid && waiting_count == 2'd2))
            else $error("third flow request left with two responses outstanding");
    end
end
`endif

endmodule
