module cap_lane_parser (
    input              clk,
    input              rst_n,
    input              run,
    input              fifo_valid,
    output reg         fifo_pop,
    input      [255:0] fifo_data,
    input      [5:0]   fifo_bytes,
    input              fifo_sop,
    input              fifo_eop,
    input              fifo_cut,
    input              fifo_req,
    output reg         item_valid,
    output reg         item_sop,
    output reg         item_eop,
    output reg         item_cut,
    output reg         item_req,
    output reg [5:0]   item_bytes,
    output reg [1:0]   item_index,
    output     [255:0] item_data,
    output reg         item_config,
    output reg [2:0]   item_vlan,
    output reg         tuple_valid,
    output reg         tuple_flow,
    output reg [295:0] tuple
);

localparam [15:0] TPID_CUSTOMER = 16'h8100;
localparam [15:0] TPID_SERVICE = 16'h88A8;
localparam [15:0] TYPE_IPV4 = 16'h0800;
localparam [15:0] TYPE_IPV6 = 16'h86DD;
localparam [15:0] TYPE_CONFIG = 16'h88B5;
localparam [7:0]  PROTO_TCP = 8'd6;
localparam [7:0]  PROTO_UDP = 8'd17;

// byte p of the first 96 lane bytes: bytes 28 to 31 are held from the first word, the rest come with their word
function [8:0] window_byte;
    input integer     p;
    input [31:0]      head;
    input [255:0]     word;
    input [1:0]       index;
    begin
        if (p < 32)
            window_byte = {index == 2'd1, head[8*(p-28) +: 8]};
        else if (p < 64)
            window_byte = {index == 2'd1, word[8*(p-32) +: 8]};
        else
            window_byte = {index == 2'd2, word[8*(p-64) +: 8]};
    end
endfunction

wire lane_rst_n = rst_n && run;

reg         word_valid;
reg         word_sop;
reg         word_eop;
reg         word_cut;
reg         word_req;
reg [5:0]   word_bytes;
reg [255:0] word_data;
reg [1:0]   next_index;
reg         item_word;
reg         ipv4;
reg         ipv6;
reg [3:0]   header_length;
reg         header_ok;
reg [12:0]  port_select;
reg [6:0]   ports_end;
reg [31:0]  head;
reg [6:0]   seen;
reg         fragment;
reg [3:0]   waiting;
reg         held;
reg [3:0]   ahead;

reg [295:0] tuple_next;
reg         fragment_next;
reg [8:0]   picked;
reg [8:0]   picked_low;
reg [3:0]   port_index;

wire [7:0]  seen_add = {1'b0, seen} + {2'b00, item_bytes};
wire [6:0]  seen_sum = seen_add[7] ? 7'd127 : seen_add[6:0];

integer i;
integer v;
integer k;
integer m;

// pop every entry the cycle after it shows
always @(posedge clk) begin
    if (!lane_rst_n)
        fifo_pop <= 1'b0;
    else
        fifo_pop <= fifo_valid && !fifo_pop;
end

always @(posedge clk) begin
    if (!lane_rst_n)
        word_valid <= 1'b0;
    else
        word_valid <= fifo_pop;
end

always @(posedge clk) begin
    if (fifo_pop) begin
        word_sop <= fifo_sop;
        word_eop <= fifo_eop;
        word_cut <= fifo_cut;
        word_req <= fifo_req;
        word_bytes <= fifo_bytes;
        word_data <= fifo_data;
    end
end

assign item_data = word_data;

// header decode of the first word
wire [15:0] type_first = {word_data[167:160], word_data[175:168]};
wire [15:0] type_second = {word_data[199:192], word_data[207:200]};
wire [15:0] type_third = {word_data[231:224], word_data[239:232]};
wire        tag_first = type_first == TPID_CUSTOMER || type_first == TPID_SERVICE;
wire        tag_second = tag_first && (type_second == TPID_CUSTOMER || type_second == TPID_SERVICE);
wire [15:0] ether_type = tag_second ? type_third : tag_first ? type_second : type_first;

// the packing register keeps an earlier packet's bytes past a short first word, so a type field
// counts only when the word's byte count reaches its end
wire        type_in = tag_second ? word_bytes >= 6'd30 : tag_first ? word_bytes >= 6'd26 : word_bytes >= 6'd22;
wire [3:0]  ihl = tag_second ? word_data[243:240] : tag_first ? word_data[211:208] : word_data[179:176];

// item stage, one cycle behind the word
always @(posedge clk) begin
    if (!lane_rst_n)
        item_valid <= 1'b0;
    else
        item_valid <= word_valid;
end

always @(posedge clk) begin
    if (word_valid) begin
        item_sop <= word_sop;
        item_eop <= word_eop;
        item_cut <= word_cut;
        item_req <= word_req;
        item_bytes <= word_bytes;
        item_word <= word_bytes != 6'd0;
        item_index <= word_sop ? 2'd0 : next_index;
    end
end

always @(posedge clk) begin
    if (!lane_rst_n)
        next_index <= 2'd0;
    else if (word_valid && word_bytes != 6'd0)
        next_index <= word_sop ? 2'd1 : (next_index == 2'd3 ? 2'd3 : next_index + 2'd1);
end

always @(posedge clk) begin
    if (!lane_rst_n) begin
        item_vlan <= 3'b001;
        item_config <= 1'b0;
        ipv4 <= 1'b0;
        ipv6 <= 1'b0;
        header_length <= 4'd0;
    end else if (word_valid && word_sop) begin
        item_vlan <= {tag_second, tag_first && !tag_second, !tag_first};
        item_config <= type_in && ether_type == TYPE_CONFIG;
        ipv4 <= type_in && ether_type == TYPE_IPV4;
        ipv6 <= type_in && ether_type == TYPE_IPV6;
        header_length <= ihl;
    end
end

// transport offset: 42 + 4 x port_index
always @(*) begin
    if (ipv6)
        port_index = item_vlan[2] ? 4'd7 : item_vlan[1] ? 4'd6 : 4'd5;
    else
        port_index = header_length - 4'd5 + (item_vlan[2] ? 4'd2 : item_vlan[1] ? 4'd1 : 4'd0);
end

always @(posedge clk) begin
    if (!lane_rst_n) begin
        header_ok <= 1'b0;
        port_select <= 13'd0;
        ports_end <= 7'd0;
    end else if (item_valid && item_sop) begin
        header_ok <= ipv6 || (ipv4 && header_length >= 4'd5);
        for (m = 0; m < 13; m = m + 1)
            port_select[m] <= port_index == m[3:0];
        ports_end <= 7'd46 + {1'b0, port_index, 2'b00};
    end
end

always @(posedge clk) begin
    if (item_valid && item_sop)
        head <= word_data[255:224];
end

always @(posedge clk) begin
    if (!lane_rst_n)
        seen <= 7'd0;
    else if (item_valid)
        seen <= item_sop ? {1'b0, item_bytes} : seen_sum;
end

// tuple fields from the second and third words
wire tuple_write = item_valid && item_word && item_index != 2'd0;

always @(*) begin
    tuple_next = tuple;
    fragment_next = 1'b0;
    picked = 9'd0;
    picked_low = 9'd0;
    for (v = 0; v < 3; v = v + 1) begin
        for (i = 0; i < 16; i = i + 1) begin
            if (item_vlan[v] && ipv6) begin
                picked = window_byte(30 + 4*v + i, head, word_data, item_index);
                if (picked[8])
                    tuple_next[8*(36-i) +: 8] = picked[7:0];
                picked = window_byte(46 + 4*v + i, head, word_data, item_index);
                if (picked[8])
                    tuple_next[8*(20-i) +: 8] = picked[7:0];
            end
            if (item_vlan[v] && ipv4 && i >= 12) begin
                picked = window_byte(22 + 4*v + i, head, word_data, item_index);
                if (picked[8])
                    tuple_next[8*(36-i) +: 8] = picked[7:0];
                picked = window_byte(26 + 4*v + i, head, word_data, item_index);
                if (picked[8])
                    tuple_next[8*(20-i) +: 8] = picked[7:0];
            end
        end
        if (item_vlan[v] && ipv6) begin
            picked = window_byte(28 + 4*v, head, word_data, item_index);
            if (picked[8])
                tuple_next[7:0] = picked[7:0];
        end
        if (item_vlan[v] && ipv4) begin
            picked = window_byte(31 + 4*v, head, word_data, item_index);
            if (picked[8])
                tuple_next[7:0] = picked[7:0];
            picked = window_byte(28 + 4*v, head, word_data, item_index);
            picked_low = window_byte(29 + 4*v, head, word_data, item_index);
            fragment_next = picked_low[8] && (picked[4:0] != 5'd0 || picked_low[7:0] != 8'd0);
        end
    end
    if (ipv4 && item_index == 2'd1) begin
        tuple_next[295:216] = 80'd0;
        tuple_next[215:200] = 16'hFFFF;
        tuple_next[167:88] = 80'd0;
        tuple_next[87:72] = 16'hFFFF;
    end
    for (k = 0; k < 13; k = k + 1) begin
        if (port_select[k]) begin
            for (i = 0; i < 4; i = i + 1) begin
                picked = window_byte(42 + 4*k + i, head, word_data, item_index);
                if (picked[8])
                    tuple_next[8*(4-i) +: 8] = picked[7:0];
            end
        end
    end
end

always @(posedge clk) begin
    if (tuple_write && !held)
        tuple <= tuple_next;
end

// the fragment fields lie in the first 38 bytes, so the second word settles them
always @(posedge clk) begin
    if (item_valid && item_word && item_index == 2'd1)
        fragment <= fragment_next;
end

// flow of the newest packet; at the first word of the next packet the fields read here are still the older one's
wire [6:0] seen_now = item_sop ? seen : seen_sum;
wire       proto_ok = tuple[7:0] == PROTO_TCP || tuple[7:0] == PROTO_UDP;
wire       flow = header_ok && !fragment && proto_ok && seen_now >= ports_end;

// packets started and still waiting for their mark, oldest first
wire       item_mark = item_valid && item_req;
wire       item_start = item_valid && item_sop;
wire [3:0] waiting_left = waiting - {3'd0, item_mark};
wire       hold = item_start && waiting_left != 4'd0 && flow;
wire       held_mark = item_mark && held && ahead == 4'd0;

// a short packet's mark comes after it ends and the packets behind it may start first, so its flow waits in a flag;
// a packet that writes the tuple before that mark is shorter than any transport header, so its tuple is not needed
always @(posedge clk) begin
    if (!lane_rst_n)
        waiting <= 4'd0;
    else
        waiting <= waiting_left + {3'd0, item_start};
end

always @(posedge clk) begin
    if (!lane_rst_n)
        held <= 1'b0;
    else if (hold)
        held <= 1'b1;
    else if (held_mark)
        held <= 1'b0;
end

always @(posedge clk) begin
    if (hold)
        ahead <= waiting_left - 4'd1;
    else if (item_mark)
        ahead <= ahead - 4'd1;
end

always @(posedge clk) begin
    if (!rst_n)
        tuple_valid <= 1'b0;
    else
        tuple_valid <= item_mark && run;
end

always @(posedge clk) begin
    if (held)
        tuple_flow <= ahead == 4'd0;
    else
        tuple_flow <= waiting == 4'd1 && flow;
end

endmodule
