module cap_lane #(
    parameter FIFO_DEPTH = 6
) (
    input          core_clk,
    input          lane_fclk,
    input          scan_clk,
    input          core_rst_n,
    input          lane_rst_n,
    input  [2:0]   lane_id,
    input  [15:0]  lane_data,
    input          lane_frame,
    input          ring_phase,
    output         ring_wr_valid,
    output [8:0]   ring_wr_addr,
    output [255:0] ring_wr_data,
    output [56:0]  ring_wptr,
    input          flow_ready,
    output reg     flow_req_valid,
    output reg [31:0] flow_req_hash,
    output reg [8:0]  flow_req_addr,
    output reg [47:0] flow_req_lap,
    input          flow_rsp_valid,
    input          flow_rsp_bp_valid,
    input  [2:0]   flow_rsp_bp_lane,
    input  [8:0]   flow_rsp_bp_addr,
    input  [47:0]  flow_rsp_bp_lap,
    output reg     cfg_req_valid,
    output reg     cfg_req_write,
    output reg [15:0] cfg_req_addr,
    output reg [31:0] cfg_req_wdata,
    output reg [7:0]  cfg_req_tag,
    input          reg_req_valid,
    input          reg_req_write,
    input  [7:0]   reg_req_addr,
    input  [31:0]  reg_req_wdata,
    output reg     reg_rsp_valid,
    output reg [31:0] reg_rsp_rdata,
    input          scan_mode,
    input          scan_en,
    input  [3:0]   scan_in,
    output [3:0]   scan_out
);

reg         core_reset_n;

// input registers
reg         phase;
reg  [2:0]  lane_number;
reg         flow_ready_in;
reg         response_valid;
reg         response_bp_valid;
reg  [2:0]  response_bp_lane;
reg  [8:0]  response_bp_addr;
reg  [47:0] response_bp_lap;
reg         access_valid;
reg         access_write;
reg  [7:0]  access_addr;
reg  [31:0] access_wdata;

wire         fifo_valid;
wire         fifo_pop;
wire [255:0] fifo_data;
wire [5:0]   fifo_bytes;
wire         fifo_sop;
wire         fifo_eop;
wire         fifo_cut;
wire         fifo_req;
wire         core_run;
wire         lane_up;
wire         count_hold;
wire [15:0]  discard_count;
wire [3:0]   drop_count;
wire         early_cut;
wire         early_taken;
wire         sop_taken;

wire         item_valid;
wire         item_sop;
wire         item_eop;
wire         item_cut;
wire         item_req;
wire [5:0]   item_bytes;
wire [1:0]   item_index;
wire [255:0] item_data;
wire         item_config;
wire [2:0]   item_vlan;
wire         tuple_valid;
wire         tuple_flow;
wire [295:0] tuple;

wire         decision_valid;
wire         decision_flow;
wire [31:0]  decision_hash;

wire         request_valid;
wire [31:0]  request_hash;
wire [8:0]   request_addr;
wire [47:0]  request_lap;
wire [8:0]   wptr_addr;
wire [47:0]  wptr_lap;
wire         end_valid;
wire         end_good;
wire         stored_event;
wire         aborted_event;

wire         access_rsp_valid;
wire [31:0]  access_rdata;
wire         config_valid;
wire         config_write;
wire [15:0]  config_addr;
wire [31:0]  config_wdata;
wire [7:0]   config_tag;
wire         config_event;

// the pin is already synchronous to core_clk
always @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
end

always @(posedge core_clk) begin
    phase <= ring_phase;
    lane_number <= lane_id;
    response_bp_valid <= flow_rsp_bp_valid;
    response_bp_lane <= flow_rsp_bp_lane;
    response_bp_addr <= flow_rsp_bp_addr;
    response_bp_lap <= flow_rsp_bp_lap;
    access_write <= reg_req_write;
    access_addr <= reg_req_addr;
    access_wdata <= reg_req_wdata;
end

always @(posedge core_clk) begin
    if (!core_reset_n) begin
        flow_ready_in <= 1'b0;
        response_valid <= 1'b0;
    end else begin
        flow_ready_in <= flow_ready;
        response_valid <= flow_rsp_valid;
    end
end

// the access flag takes the pin's reset, a cycle ahead of core_reset_n, so an access in the first cycle
// out of reset is answered by registers that have just left it
always @(posedge core_clk) begin
    if (!core_rst_n)
        access_valid <= 1'b0;
    else
        access_valid <= reg_req_valid;
end

cap_lane_front #(
    .FIFO_DEPTH (FIFO_DEPTH)
) u_front (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .lane_fclk     (lane_fclk),
    .lane_rst_n    (lane_rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .lane_data     (lane_data),
    .lane_frame    (lane_frame),
    .fifo_valid    (fifo_valid),
    .fifo_pop      (fifo_pop),
    .fifo_data     (fifo_data),
    .fifo_bytes    (fifo_bytes),
    .fifo_sop      (fifo_sop),
    .fifo_eop      (fifo_eop),
    .fifo_cut      (fifo_cut),
    .fifo_req      (fifo_req),
    .core_run      (core_run),
    .lane_up       (lane_up),
    .discard_count (discard_count),
    .drop_count    (drop_count),
    .count_hold    (count_hold),
    .early_cut     (early_cut),
    .early_taken   (early_taken),
    .sop_taken     (sop_taken),
    .flow_ready    (flow_ready_in)
);

cap_lane_parser u_parser (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .run         (core_run),
    .fifo_valid  (fifo_valid),
    .fifo_pop    (fifo_pop),
    .fifo_data   (fifo_data),
    .fifo_bytes  (fifo_bytes),
    .fifo_sop    (fifo_sop),
    .fifo_eop    (fifo_eop),
    .fifo_cut    (fifo_cut),
    .fifo_req    (fifo_req),
    .item_valid  (item_valid),
    .item_sop    (item_sop),
    .item_eop    (item_eop),
    .item_cut    (item_cut),
    .item_req    (item_req),
    .item_bytes  (item_bytes),
    .item_index  (item_index),
    .item_data   (item_data),
    .item_config (item_config),
    .item_vlan   (item_vlan),
    .tuple_valid (tuple_valid),
    .tuple_flow  (tuple_flow),
    .tuple       (tuple)
);

cap_lane_hash u_hash (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (tuple_valid),
    .in_flag   (tuple_flow),
    .in_data   (tuple),
    .out_valid (decision_valid),
    .out_flag  (decision_flow),
    .out_hash  (decision_hash)
);

cap_lane_writer u_writer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .run               (core_run),
    .phase             (phase),
    .lane              (lane_number),
    .item_valid        (item_valid),
    .item_sop          (item_sop),
    .item_eop          (item_eop),
    .item_cut          (item_cut),
    .item_req          (item_req),
    .item_bytes        (item_bytes),
    .item_data         (item_data),
    .item_config       (item_config),
    .decision_valid    (decision_valid),
    .decision_flow     (decision_flow),
    .decision_hash     (decision_hash),
    .request_valid     (request_valid),
    .request_hash      (request_hash),
    .request_addr      (request_addr),
    .request_lap       (request_lap),
    .response_valid    (response_valid),
    .response_bp_valid (response_bp_valid),
    .response_bp_lane  (response_bp_lane),
    .response_bp_addr  (response_bp_addr),
    .response_bp_lap   (response_bp_lap),
    .ring_valid        (ring_wr_valid),
    .ring_addr         (ring_wr_addr),
    .ring_data         (ring_wr_data),
    .wptr_addr         (wptr_addr),
    .wptr_lap          (wptr_lap),
    .end_valid         (end_valid),
    .end_good          (end_good),
    .stored_event      (stored_event),
    .aborted_event     (aborted_event),
    .early_cut         (early_cut),
    .early_taken       (early_taken),
    .sop_taken         (sop_taken)
);

// the writer's pointer register drives the pins, so the pointer is out no later than the write it covers
assign ring_wptr = {wptr_lap, wptr_addr};

cap_lane_config u_config (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .run          (core_run),
    .item_valid   (item_valid),
    .item_sop     (item_sop),
    .item_index   (item_index),
    .item_bytes   (item_bytes),
    .item_data    (item_data),
    .item_config  (item_config),
    .item_vlan    (item_vlan),
    .end_valid    (end_valid),
    .end_good     (end_good),
    .cfg_valid    (config_valid),
    .cfg_write    (config_write),
    .cfg_addr     (config_addr),
    .cfg_wdata    (config_wdata),
    .cfg_tag      (config_tag),
    .packet_event (config_event)
);

cap_lane_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .req_valid     (access_valid),
    .req_write     (access_write),
    .req_addr      (access_addr),
    .req_wdata     (access_wdata),
    .rsp_valid     (access_rsp_valid),
    .rsp_rdata     (access_rdata),
    .core_run      (core_run),
    .lane_up       (lane_up),
    .stored_event  (stored_event),
    .aborted_event (aborted_event),
    .config_event  (config_event),
    .discard_count (discard_count),
    .drop_count    (drop_count),
    .count_hold    (count_hold),
    .wptr_addr     (wptr_addr),
    .wptr_lap      (wptr_lap[31:0])
);

// output registers
always @(posedge core_clk) begin
    flow_req_hash <= request_hash;
    flow_req_addr <= request_addr;
    flow_req_lap <= request_lap;
    cfg_req_write <= config_write;
    cfg_req_addr <= config_addr;
    cfg_req_wdata <= config_wdata;
    cfg_req_tag <= config_tag;
    reg_rsp_rdata <= access_rdata;
end

always @(posedge core_clk) begin
    if (!core_reset_n) begin
        flow_req_valid <= 1'b0;
        cfg_req_valid <= 1'b0;
        reg_rsp_valid <= 1'b0;
    end else begin
        flow_req_valid <= request_valid;
        cfg_req_valid <= config_valid;
        reg_rsp_valid <= access_rsp_valid;
    end
end

// chains are stitched after placement
assign scan_out = 4'd0;

endmodule
