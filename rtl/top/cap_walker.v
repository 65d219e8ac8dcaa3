module cap_walker (
    input              clk,
    input              rst_n,

    input              tq_valid,
    input      [31:0]  tq_hash,
    input      [295:0] tq_tuple,
    output reg         tq_take,

    output reg         look_valid,
    output     [31:0]  look_hash,
    input              look_done,
    input              look_hit,
    input      [2:0]   look_lane,
    input      [8:0]   look_addr,
    input      [47:0]  look_lap,

    input      [455:0] wptr,

    input      [15:0]  open_valid,
    input      [143:0] open_addr,
    input      [79:0]  open_hash,
    input      [15:0]  open_bp_valid,
    input      [127:0] open_bp_hot,
    input      [143:0] open_bp_addr,
    input      [767:0] open_bp_lap,

    output reg [7:0]   rd_select,
    output     [8:0]   rd_addr,

    input              centre_valid,
    input      [255:0] centre_data,

    output reg         wk_valid,
    output reg [255:0] wk_data,
    output reg [31:0]  wk_keep,
    output reg         wk_last,
    input              wk_credit,

    input      [15:0]  walk_limit,
    output reg         walk_exported
);

localparam IDLE = 2'd0;
localparam START = 2'd1;
localparam WALK = 2'd2;

localparam END_NULL = 3'd0;
localparam END_LAPPED = 3'd1;
localparam END_MISMATCH = 3'd2;
localparam END_LIMIT = 3'd3;
localparam END_NO_BUCKET = 3'd4;

reg [1:0] state;
reg phase;
reg [3:0] credits;

reg [15:0] trigger_number;
reg [31:0] trigger_hash;
reg [1:0] start_sent;

reg walk_stop;
reg [2:0] walk_reason;
reg [15:0] exported_count;
reg [15:0] open_count;
reg [15:0] aborted_count;

reg link_valid;
reg [2:0] link_lane;
reg [8:0] link_addr;
reg [47:0] link_lap;

reg issue_valid;
reg issue_armed;
reg issue_open;
reg issue_desc;
reg issue_entry;
reg [2:0] issue_lane;
reg [7:0] issue_hot;
reg [8:0] issue_addr;
reg [47:0] issue_lap;
reg [9:0] issue_index;
reg [9:0] stream_last;

reg [2:0] desc_lane;
reg [8:0] desc_addr;
reg [47:0] desc_lap;

reg s1_valid;
reg s1_desc;
reg [9:0] s1_index;
reg [2:0] s1_lane;
reg [56:0] s1_position;

reg s2_valid;
reg s2_desc;
reg [9:0] s2_index;
reg [9:0] lap_low;
reg lap_borrow;
reg [46:0] lap_write_high;
reg [46:0] lap_read_high;

reg s3_desc;
reg [9:0] s3_index;
reg s3_lapped;

reg packet_export;
reg [9:0] packet_words;
reg [4:0] packet_tail;

reg [15:0] open_hash_ok;

assign look_hash = trigger_hash;
assign rd_addr = issue_addr;

wire walking = state == WALK;
wire credit_ok = credits != 4'd0;

// issue stage
wire fire = issue_valid & issue_armed & (issue_addr[0] == phase);
wire pass = issue_valid & issue_open;

// descriptor fields
wire [7:0] desc_type = centre_data[7:0];
wire [1:0] desc_state = centre_data[9:8];
wire [2:0] desc_own_lane = centre_data[13:11];
wire [8:0] desc_own_addr = centre_data[22:14];
wire [47:0] desc_own_lap = centre_data[70:23];
wire [31:0] desc_hash = centre_data[102:71];
wire desc_bp_valid = centre_data[103];
wire [2:0] desc_bp_lane = centre_data[106:104];
wire [8:0] desc_bp_addr = centre_data[115:107];
wire [47:0] desc_bp_lap = centre_data[163:116];
wire [13:0] desc_stored = centre_data[241:228];

// descriptor check
wire check = centre_valid & s3_desc;
wire desc_closed = desc_state == 2'd1;
wire desc_aborted = desc_state == 2'd2;
wire desc_same = desc_own_lane == desc_lane && desc_own_addr == desc_addr && desc_own_lap == desc_lap && desc_hash == trigger_hash;
wire desc_good = desc_type == 8'h02 && (desc_closed || desc_aborted) && desc_same;
wire check_lapped = check & s3_lapped;
wire check_bad = check & ~s3_lapped & ~desc_good;
wire check_abort = check & ~s3_lapped & desc_good & desc_aborted;
wire check_export = check & ~s3_lapped & desc_good & desc_closed;
wire [14:0] stored_round = {1'b0, desc_stored} + 15'd31;
wire [9:0] check_words = stored_round[14:5];

// a data issue at check time holds index 1 to 3, so its compares with the word count reduce to these
wire stored_above_0 = |desc_stored;
wire stored_above_32 = (|desc_stored[13:6]) | (desc_stored[5] & (|desc_stored[4:0]));
wire stored_above_64 = (|desc_stored[13:7]) | (desc_stored[6] & (|desc_stored[5:0]));
wire stored_above_96 = (|desc_stored[13:7]) | (desc_stored[6] & desc_stored[5] & (|desc_stored[4:0]));
wire index_beyond = issue_index[1:0] == 2'd1 ? ~stored_above_0 : issue_index[1:0] == 2'd2 ? ~stored_above_32 : ~stored_above_64;
wire index_within = issue_index[1:0] == 2'd1 ? stored_above_32 : issue_index[1:0] == 2'd2 ? stored_above_64 : stored_above_96;
wire [16:0] exported_next = {1'b0, exported_count} + 17'd1;
wire limit_next = walk_limit != 16'd0 && exported_next >= {1'b0, walk_limit};

// registered a cycle ahead: descriptor checks are at least four cycles apart
reg limit_hit;

always @(posedge clk)
    limit_hit <= limit_next;

// data words
wire data_word = centre_valid & ~s3_desc;
wire data_out = data_word & packet_export & (s3_index <= packet_words);
wire data_last = s3_index == packet_words;
wire [31:0] packet_tail_keep = packet_tail == 5'd0 ? 32'hffffffff : ~(32'hffffffff << packet_tail);

// an open packet lies within the last lap of its lane, so a passed link needs no lap check
// the hash compare is registered per entry: an entry that a link names stays loaded for many cycles
reg pass_hash_ok;
integer lane;
integer entry;

always @* begin
    pass_hash_ok = 1'b0;
    for (lane = 0; lane < 8; lane = lane + 1)
        pass_hash_ok = pass_hash_ok | (issue_hot[lane] & open_hash_ok[2*lane + issue_entry]);
end

// back-pointers of both entries of the candidate's lane, registered each cycle; the pass picks one by issue_entry
reg [1:0] pass_pair_valid;
reg [15:0] pass_pair_hot;
reg [17:0] pass_pair_addr;
reg [95:0] pass_pair_lap;

wire pass_bp_valid = pass_pair_valid[issue_entry];
wire [7:0] pass_bp_hot = pass_pair_hot[8*issue_entry +: 8];
wire [8:0] pass_bp_addr = pass_pair_addr[9*issue_entry +: 9];
wire [47:0] pass_bp_lap = pass_pair_lap[48*issue_entry +: 48];
wire [2:0] pass_bp_lane = {|pass_bp_hot[7:4], |(pass_bp_hot & 8'hcc), |(pass_bp_hot & 8'haa)};

// open entries that the passed back-pointer's lane holds
reg [1:0] pass_named_valid;
reg [17:0] pass_named_addr;
reg [56:0] pass_named_pointer;

always @* begin
    pass_named_valid = 2'd0;
    pass_named_addr = 18'd0;
    pass_named_pointer = 57'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
        pass_named_valid = pass_named_valid | ({2{pass_bp_hot[lane]}} & open_valid[2*lane +: 2]);
        pass_named_addr = pass_named_addr | ({18{pass_bp_hot[lane]}} & open_addr[18*lane +: 18]);
        pass_named_pointer = pass_named_pointer | ({57{pass_bp_hot[lane]}} & wptr[57*lane +: 57]);
    end
end

wire pass_ok = pass & pass_hash_ok;

// walk end decisions
wire stop_now = check_lapped | check_bad | (check_abort & ~desc_bp_valid) | (check_export & (~desc_bp_valid | limit_hit)) | (pass & ~pass_hash_ok) | (pass_ok & ~pass_bp_valid);
wire [2:0] stop_reason = check_lapped ? END_LAPPED :
                         check_bad ? END_MISMATCH :
                         (pass & ~pass_hash_ok) ? END_MISMATCH :
                         (check_export & desc_bp_valid) ? END_LIMIT :
                         END_NULL;

// next link, from the descriptor, the open entry or the link register
wire link_from_check = (check_abort | check_export) & desc_bp_valid & ~(check_export & limit_hit);
wire link_from_pass = pass_ok & pass_bp_valid;
wire candidate_valid = (link_from_check | link_from_pass | link_valid) & ~walk_stop;
wire [2:0] candidate_lane = check ? desc_bp_lane : pass ? pass_bp_lane : link_lane;
wire [8:0] candidate_addr = check ? desc_bp_addr : pass ? pass_bp_addr : link_addr;
wire [47:0] candidate_lap = check ? desc_bp_lap : pass ? pass_bp_lap : link_lap;
wire [7:0] candidate_hot = check ? 8'd1 << desc_bp_lane : pass ? pass_bp_hot : 8'd1 << link_lane;

// a pass follows its issue load by one cycle, so the back-pointers of the candidate's open entries are
// registered each cycle; an entry's fields change only when it is loaded, which cannot happen while it is open
reg [1:0] candidate_bp_valid;
reg [15:0] candidate_bp_hot;
reg [17:0] candidate_bp_addr;
reg [95:0] candidate_bp_lap;

always @* begin
    candidate_bp_valid = 2'd0;
    candidate_bp_hot = 16'd0;
    candidate_bp_addr = 18'd0;
    candidate_bp_lap = 96'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
        candidate_bp_valid = candidate_bp_valid | ({2{candidate_hot[lane]}} & open_bp_valid[2*lane +: 2]);
        candidate_bp_hot = candidate_bp_hot | ({16{candidate_hot[lane]}} & open_bp_hot[16*lane +: 16]);
        candidate_bp_addr = candidate_bp_addr | ({18{candidate_hot[lane]}} & open_bp_addr[18*lane +: 18]);
        candidate_bp_lap = candidate_bp_lap | ({96{candidate_hot[lane]}} & open_bp_lap[96*lane +: 96]);
    end
end

always @(posedge clk) begin
    pass_pair_valid <= candidate_bp_valid;
    pass_pair_hot <= candidate_bp_hot;
    pass_pair_addr <= candidate_bp_addr;
    pass_pair_lap <= candidate_bp_lap;
end

// An open entry keeps no lap. Its packet lies within the last 512 positions of its lane, where each address
// occurs once, so a link names it exactly when the addresses agree and the link lies in that window.
function lap_follows;
    input [47:0] earlier;
    input [47:0] later;
    reg [47:0] same;
    reg [47:0] carry;
    begin
        same = ~(earlier ^ later);
        carry = earlier & ~later;
        lap_follows = ~same[0] & (&(carry[46:0] ^ same[47:1]));
    end
endfunction

function in_window;
    input [47:0] named_lap;
    input [8:0] named_addr;
    input [56:0] pointer;
    begin
        in_window = (named_lap == pointer[56:9] && named_addr < pointer[8:0]) ||
                    (lap_follows(named_lap, pointer[56:9]) && named_addr > pointer[8:0]);
    end
endfunction

// each source is compared on its own against both entries of its lane, so the descriptor check and the
// compares run side by side
wire check_bp_recent = in_window(desc_bp_lap, desc_bp_addr, wptr[57*desc_bp_lane +: 57]);
wire pass_bp_recent = in_window(pass_bp_lap, pass_bp_addr, pass_named_pointer);
wire link_recent = in_window(link_lap, link_addr, wptr[57*link_lane +: 57]);
wire [1:0] check_bp_match;
wire [1:0] pass_bp_match;
wire [1:0] link_match;

genvar side;

generate
    for (side = 0; side < 2; side = side + 1) begin : g_match
        localparam [0:0] SIDE = side;
        wire [3:0] check_entry = {desc_bp_lane, SIDE};
        wire [3:0] link_entry = {link_lane, SIDE};

        assign check_bp_match[side] = check_bp_recent && open_valid[check_entry] && open_addr[9*check_entry +: 9] == desc_bp_addr;
        assign pass_bp_match[side] = pass_bp_recent && pass_named_valid[side] && pass_named_addr[9*side +: 9] == pass_bp_addr;
        assign link_match[side] = link_recent && open_valid[link_entry] && open_addr[9*link_entry +: 9] == link_addr;
    end
endgenerate

wire check_bp_open = |check_bp_match;
wire pass_bp_open = |pass_bp_match;
wire link_open = |link_match;
wire [1:0] candidate_match = check ? check_bp_match : pass ? pass_bp_match : link_match;
wire candidate_open = |candidate_match;

// three data reads follow a descriptor before its check tells how many the packet has
wire [9:0] stream_limit = check ? (check_export ? check_words : 10'd0) : stream_last;
wire stream_more = issue_desc | (check ? check_export & index_within : issue_index < stream_last);
wire kill_issue = issue_valid & ~issue_desc & check & (~check_export | index_beyond);
wire issue_free = ~issue_valid | fire | pass | kill_issue;
wire continue_data = fire & stream_more;
wire take_link = walking & issue_free & ~continue_data & candidate_valid;
wire arm_held = issue_valid & ~issue_armed & ~issue_open & ~kill_issue & credit_ok;
wire load_armed = continue_data ? credit_ok : take_link & ~candidate_open & credit_ok;

// records
wire start_word = state == START && start_sent != 2'd2 && credit_ok;
wire pipeline_empty = ~issue_valid & ~link_valid & ~s1_valid & ~s2_valid & ~centre_valid;
wire end_word = walking & walk_stop & pipeline_empty & credit_ok;

// credits
wire spend = (issue_free & load_armed) | arm_held | start_word | end_word;
wire refund_check = check & ~check_export;
wire refund_data = data_word & ~data_out;
wire refund_issue = kill_issue & issue_armed & ~fire;
wire [3:0] credits_kept = credits + {3'd0, wk_credit} + {3'd0, refund_check | refund_data} + {3'd0, refund_issue};
wire [3:0] credits_next = spend ? credits_kept - 4'd1 : credits_kept;

wire [56:0] next_position = {issue_lap, issue_addr} + 57'd1;

always @(posedge clk) begin
    if (!rst_n)
        phase <= 1'b0;
    else
        phase <= ~phase;
end

always @(posedge clk) begin
    if (!rst_n)
        credits <= 4'd8;
    else
        credits <= credits_next;
end

// trigger and lookup
always @(posedge clk) begin
    if (!rst_n) begin
        state <= IDLE;
        trigger_number <= 16'd0;
        start_sent <= 2'd0;
        look_valid <= 1'b0;
        tq_take <= 1'b0;
    end else begin
        tq_take <= start_word && start_sent == 2'd1;
        if (state == IDLE && tq_valid) begin
            state <= START;
            trigger_number <= trigger_number + 16'd1;
            start_sent <= 2'd0;
            look_valid <= 1'b1;
        end
        if (start_word)
            start_sent <= start_sent + 2'd1;
        if (look_done)
            look_valid <= 1'b0;
        if (state == START && start_sent == 2'd2)
            state <= WALK;
        if (end_word)
            state <= IDLE;
    end
end

always @(posedge clk)
    if (state == IDLE && tq_valid)
        trigger_hash <= tq_hash;

// walk result
always @(posedge clk) begin
    if (!rst_n) begin
        walk_stop <= 1'b0;
        walk_reason <= END_NULL;
        exported_count <= 16'd0;
        open_count <= 16'd0;
        aborted_count <= 16'd0;
    end else if (state == IDLE) begin
        walk_stop <= 1'b0;
        exported_count <= 16'd0;
        open_count <= 16'd0;
        aborted_count <= 16'd0;
    end else begin
        if (look_done && !look_hit) begin
            walk_stop <= 1'b1;
            walk_reason <= END_NO_BUCKET;
        end
        if (stop_now) begin
            walk_stop <= 1'b1;
            walk_reason <= stop_reason;
        end
        if (check_export)
            exported_count <= exported_next[15:0];
        if (check_abort)
            aborted_count <= aborted_count + 16'd1;
        if (pass_ok)
            open_count <= open_count + 16'd1;
    end
end

// link register
always @(posedge clk) begin
    if (!rst_n)
        link_valid <= 1'b0;
    else if (look_done)
        link_valid <= look_hit;
    else if (stop_now || take_link)
        link_valid <= 1'b0;
    else if (candidate_valid)
        link_valid <= 1'b1;
end

always @(posedge clk) begin
    if (look_done) begin
        link_lane <= look_lane;
        link_addr <= look_addr;
        link_lap <= look_lap;
    end else if (candidate_valid && !take_link) begin
        link_lane <= candidate_lane;
        link_addr <= candidate_addr;
        link_lap <= candidate_lap;
    end
end

// issue register, which drives the shared read address
always @(posedge clk) begin
    if (!rst_n) begin
        issue_valid <= 1'b0;
        issue_armed <= 1'b0;
        issue_open <= 1'b0;
        rd_select <= 8'd0;
    end else if (issue_free) begin
        issue_valid <= continue_data | take_link;
        issue_armed <= load_armed;
        issue_open <= ~continue_data & take_link & candidate_open;
        if (!load_armed)
            rd_select <= 8'd0;
        else if (continue_data)
            rd_select <= issue_hot;
        else
            rd_select <= candidate_hot;
    end else if (arm_held) begin
        issue_armed <= 1'b1;
        rd_select <= issue_hot;
    end
end

always @(posedge clk) begin
    if (issue_free && continue_data) begin
        issue_desc <= 1'b0;
        issue_addr <= next_position[8:0];
        issue_lap <= next_position[56:9];
        issue_index <= issue_index + 10'd1;
    end else if (issue_free && take_link) begin
        issue_desc <= 1'b1;
        issue_entry <= candidate_match[1];
        issue_lane <= candidate_lane;
        issue_hot <= candidate_hot;
        issue_addr <= candidate_addr;
        issue_lap <= candidate_lap;
        issue_index <= 10'd0;
    end
end

always @(posedge clk) begin
    if (fire && issue_desc)
        stream_last <= 10'd3;
    else if (check)
        stream_last <= stream_limit;
end

always @(posedge clk) begin
    if (fire && issue_desc) begin
        desc_lane <= issue_lane;
        desc_addr <= issue_addr;
        desc_lap <= issue_lap;
    end
end

// the lap compare is split over two cycles and takes the pointer of the cycle after the read, which
// covers every earlier write to the bank while the pointers reach here through at most two registers
always @(posedge clk) begin
    if (!rst_n) begin
        s1_valid <= 1'b0;
        s2_valid <= 1'b0;
    end else begin
        s1_valid <= fire;
        s2_valid <= s1_valid;
    end
end

wire [56:0] write_position = wptr[57*s1_lane +: 57];
wire [10:0] low_difference = {1'b0, write_position[9:0]} - {1'b0, s1_position[9:0]};
wire [46:0] high_difference = lap_write_high - lap_read_high - {46'd0, lap_borrow};
wire lapped = (|high_difference) | (lap_low > 10'd512);

always @(posedge clk) begin
    s1_desc <= issue_desc;
    s1_index <= issue_index;
    s1_lane <= issue_lane;
    s1_position <= {issue_lap, issue_addr};
    s2_desc <= s1_desc;
    s2_index <= s1_index;
    lap_low <= low_difference[9:0];
    lap_borrow <= low_difference[10];
    lap_write_high <= write_position[56:10];
    lap_read_high <= s1_position[56:10];
    s3_desc <= s2_desc;
    s3_index <= s2_index;
    s3_lapped <= lapped;
end

always @(posedge clk)
    for (entry = 0; entry < 16; entry = entry + 1)
        open_hash_ok[entry] <= open_hash[5*entry +: 5] == trigger_hash[31:27];

// packet being exported
always @(posedge clk) begin
    if (!rst_n)
        packet_export <= 1'b0;
    else if (check)
        packet_export <= check_export;
end

always @(posedge clk) begin
    if (check_export) begin
        packet_words <= check_words;
        packet_tail <= desc_stored[4:0];
    end
end

// record words
always @(posedge clk) begin
    if (!rst_n) begin
        wk_valid <= 1'b0;
        walk_exported <= 1'b0;
    end else begin
        wk_valid <= start_word | end_word | check_export | data_out;
        walk_exported <= check_export;
    end
end

always @(posedge clk) begin
    if (start_word && start_sent == 2'd0) begin
        wk_data <= {152'd0, tq_tuple[295:256], trigger_hash, 8'd0, trigger_number, 8'h01};
        wk_keep <= 32'hffffffff;
        wk_last <= 1'b0;
    end else if (start_word) begin
        wk_data <= tq_tuple[255:0];
        wk_keep <= 32'hffffffff;
        wk_last <= 1'b1;
    end else if (end_word) begin
        wk_data <= {181'd0, walk_reason, aborted_count, open_count, exported_count, trigger_number, 8'h03};
        wk_keep <= 32'hffffffff;
        wk_last <= 1'b1;
    end else if (check_export) begin
        wk_data <= centre_data;
        wk_keep <= 32'hffffffff;
        wk_last <= check_words == 10'd0;
    end else if (data_out) begin
        wk_data <= centre_data;
        wk_keep <= s3_lapped ? 32'd0 : data_last ? packet_tail_keep : 32'hffffffff;
        wk_last <= data_last;
    end
end

`ifndef SYNTHESIS
// a random power-up state is not judged before the first reset
reg reset_seen;

initial reset_seen = 1'b0;

always @(posedge clk)
    if (rst_n === 1'b0)
        reset_seen <= 1'b1;

// the narrowed compares and the registered hash compare and back-pointer rely on these
check_index: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && check && issue_valid && !issue_desc |-> issue_index != 10'd0 && issue_index <= 10'd3);
limit_ahead: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && check_export |-> limit_hit == ($past(walk_limit) != 16'd0 && exported_next >= {1'b0, $past(walk_limit)}));
pass_hash: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && pass |-> pass_hash_ok == (open_hash[5*{issue_lane, issue_entry} +: 5] == trigger_hash[31:27]));
pass_ahead: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && pass |-> pass_bp_valid == open_bp_valid[{issue_lane, issue_entry}] && pass_bp_hot == open_bp_hot[8*{issue_lane, issue_entry} +: 8] && pass_bp_addr == open_bp_addr[9*{issue_lane, issue_entry} +: 9] && pass_bp_lap == open_bp_lap[48*{issue_lane, issue_entry} +: 48]);
one_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) take_link |-> candidate_match != 2'b11);

// the window match needs every open packet less than a lap behind its lane's pointer
genvar held;

generate
    for (held = 0; held < 16; held = held + 1) begin : g_recent
        open_recent: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) open_valid[held] |-> wptr[57*(held/2) +: 9] != open_addr[9*held +: 9]);
    end
endgenerate
`endif

endmodule
