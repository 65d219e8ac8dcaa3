module cap_config (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [7:0]   cfg_req_valid,
    input  wire [7:0]   cfg_req_write,
    input  wire [127:0] cfg_req_addr,
    input  wire [255:0] cfg_req_wdata,
    input  wire [63:0]  cfg_req_tag,

    output reg  [7:0]   reg_req_valid,
    output wire [7:0]   reg_req_write,
    output wire [63:0]  reg_req_addr,
    output wire [255:0] reg_req_wdata,
    input  wire [7:0]   reg_rsp_valid,
    input  wire [255:0] reg_rsp_rdata,

    input  wire         sweep_done,
    input  wire         trig_accepted,
    input  wire         walk_exported,
    output reg  [15:0]  walk_limit,

    output wire         rsp_valid,
    output wire [255:0] rsp_data,
    input  wire         rsp_take,
    input  wire         rsp_sent
);

    integer i;
    integer j;
    integer k;

    // pending register per lane
    reg [7:0]   pending_valid;
    reg [7:0]   pending_write;
    reg [127:0] pending_addr;
    reg [255:0] pending_wdata;
    reg [63:0]  pending_tag;

    always @(posedge clk)
        for (i = 0; i < 8; i = i + 1)
            if (cfg_req_valid[i]) begin
                pending_write[i] <= cfg_req_write[i];
                pending_addr[16*i +: 16] <= cfg_req_addr[16*i +: 16];
                pending_wdata[32*i +: 32] <= cfg_req_wdata[32*i +: 32];
                pending_tag[8*i +: 8] <= cfg_req_tag[8*i +: 8];
            end

    // round-robin grant
    reg  [7:0] upper_lanes;

    wire [7:0] upper_pending = pending_valid & upper_lanes;
    wire [7:0] candidates = (upper_pending != 8'd0) ? upper_pending : pending_valid;
    wire [7:0] grant = candidates & (~candidates + 8'd1);
    wire       granted = grant != 8'd0;

    reg  [2:0] grant_lane;

    always @* begin
        grant_lane = 3'd0;
        for (j = 0; j < 8; j = j + 1)
            if (grant[j])
                grant_lane = j[2:0];
    end

    always @(posedge clk)
        if (!rst_n) begin
            pending_valid <= 8'd0;
            upper_lanes <= 8'd0;
        end else begin
            pending_valid <= (pending_valid & ~grant) | cfg_req_valid;
            if (granted)
                upper_lanes <= ~(grant | (grant - 8'd1));
        end

    // service register
    reg        service_valid;
    reg        service_write;
    reg [2:0]  service_lane;
    reg [15:0] service_addr;
    reg [31:0] service_wdata;
    reg [7:0]  service_tag;

    always @(posedge clk)
        if (!rst_n)
            service_valid <= 1'b0;
        else
            service_valid <= granted;

    always @(posedge clk)
        if (granted) begin
            service_write <= pending_write[grant_lane];
            service_lane <= grant_lane;
            service_addr <= pending_addr[16*grant_lane +: 16];
            service_wdata <= pending_wdata[32*grant_lane +: 32];
            service_tag <= pending_tag[8*grant_lane +: 8];
        end

    // address decode
    wire to_lane = service_addr[15:11] == 5'd0 && service_addr[7:5] == 3'd0 && service_addr[1:0] == 2'd0;
    wire to_top = service_addr[15:5] == 11'h040 && service_addr[4:2] != 3'd7 && service_addr[1:0] == 2'd0;
    wire no_register = ~to_lane & ~to_top;

    // read admission
    reg  [3:0] held_count;

    wire queue_full = held_count[3];
    wire service_read = service_valid & ~service_write;
    wire admit = service_read & ~queue_full;
    wire drop = service_read & queue_full;
    wire lane_issue = service_valid & to_lane & (service_write | ~queue_full);
    wire top_write = service_valid & service_write & to_top;

    // top registers
    reg [31:0] trig_count;
    reg [31:0] export_packets;
    reg [31:0] read_drops;
    reg [31:0] top_scratch;

    always @(posedge clk)
        if (!rst_n) begin
            walk_limit <= 16'd1024;
            trig_count <= 32'd0;
            export_packets <= 32'd0;
            read_drops <= 32'd0;
            top_scratch <= 32'd0;
        end else begin
            if (top_write && service_addr[4:2] == 3'd1)
                walk_limit <= service_wdata[15:0];
            if (top_write && service_addr[4:2] == 3'd6)
                top_scratch <= service_wdata;
            if (trig_accepted)
                trig_count <= trig_count + 32'd1;
            if (walk_exported)
                export_packets <= export_packets + 32'd1;
            if (drop)
                read_drops <= read_drops + 32'd1;
        end

    reg [31:0] top_rdata;

    always @*
        case (service_addr[4:2])
            3'd0: top_rdata = 32'h44434150;
            3'd1: top_rdata = {16'd0, walk_limit};
            3'd2: top_rdata = {31'd0, sweep_done};
            3'd3: top_rdata = trig_count;
            3'd4: top_rdata = export_packets;
            3'd5: top_rdata = read_drops;
            3'd6: top_rdata = top_scratch;
            default: top_rdata = 32'd0;
        endcase

    // reg_ master
    // one register set drives the address and data pins of all lanes, and
    // only reg_req_valid is per lane, because one access is issued per cycle
    reg        bus_write;
    reg [7:0]  bus_addr;
    reg [31:0] bus_wdata;

    always @(posedge clk)
        if (!rst_n)
            reg_req_valid <= 8'd0;
        else
            reg_req_valid <= lane_issue ? (8'd1 << service_addr[10:8]) : 8'd0;

    always @(posedge clk)
        if (lane_issue) begin
            bus_write <= service_write;
            bus_addr <= service_addr[7:0];
            bus_wdata <= service_wdata;
        end

    assign reg_req_write = {8{bus_write}};
    assign reg_req_addr = {8{bus_addr}};
    assign reg_req_wdata = {8{bus_wdata}};

    // response queue
    reg [7:0]  entry_filled;
    reg [2:0]  entry_lane [0:7];
    reg        entry_missing [0:7];
    reg [7:0]  entry_tag [0:7];
    reg [15:0] entry_addr [0:7];
    reg [31:0] entry_data [0:7];
    reg [2:0]  fill_index;
    reg [2:0]  head_index;

    // lane reads in flight
    // stage 0 is the cycle of reg_req_valid at the partition pins, stage 2 the
    // cycle of its answer there, and stage 3 holds the registered answer
    reg [3:0]  track_valid;
    reg [11:0] track_index;
    reg [31:0] answer_data;
    reg [31:0] answer_select;

    always @* begin
        answer_select = 32'd0;
        for (k = 0; k < 8; k = k + 1)
            if (reg_rsp_valid[k])
                answer_select = answer_select | reg_rsp_rdata[32*k +: 32];
    end

    always @(posedge clk)
        if (track_valid[2])
            answer_data <= answer_select;

    always @(posedge clk)
        if (!rst_n) begin
            track_valid <= 4'd0;
            track_index <= 12'd0;
        end else begin
            track_valid <= {track_valid[2:0], admit & to_lane};
            track_index <= {track_index[8:0], fill_index};
        end

    always @(posedge clk)
        if (admit) begin
            entry_lane[fill_index] <= service_lane;
            entry_missing[fill_index] <= no_register;
            entry_tag[fill_index] <= service_tag;
            entry_addr[fill_index] <= service_addr;
        end

    always @(posedge clk) begin
        if (admit & ~to_lane)
            entry_data[fill_index] <= to_top ? top_rdata : 32'd0;
        if (track_valid[3])
            entry_data[track_index[11:9]] <= answer_data;
    end

    always @(posedge clk)
        if (!rst_n) begin
            entry_filled <= 8'd0;
            fill_index <= 3'd0;
            head_index <= 3'd0;
            held_count <= 4'd0;
        end else begin
            if (admit & ~to_lane)
                entry_filled[fill_index] <= 1'b1;
            if (track_valid[3])
                entry_filled[track_index[11:9]] <= 1'b1;
            if (rsp_take)
                entry_filled[head_index] <= 1'b0;
            if (admit)
                fill_index <= fill_index + 3'd1;
            if (rsp_take)
                head_index <= head_index + 3'd1;
            held_count <= held_count + {3'd0, admit} - {3'd0, rsp_sent};
        end

    // response record
    assign rsp_valid = entry_filled[head_index];
    assign rsp_data = {160'd0,
                       read_drops[15:0],
                       entry_data[head_index],
                       entry_addr[head_index],
                       8'd0,
                       entry_tag[head_index],
                       4'd0,
                       entry_missing[head_index],
                       entry_lane[head_index],
                       8'h04};

`ifndef SYNTHESIS
    // a random power-up state is not judged before the first reset
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk)
        if (rst_n === 1'b0)
            reset_seen <= 1'b1;

    // protocol checks
    take_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 |-> !(rsp_take && !rsp_valid));
    held_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 |-> held_count <= 4'd8);
    lane_answers: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && track_valid[2] |-> reg_rsp_valid != 8'd0);
`endif

endmodule
