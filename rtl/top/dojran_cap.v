module dojran_cap (
    input          core_clk,
    input          core_rst_n,

    input  [7:0]   lane_fclk,
    input  [127:0] lane_data,
    input  [7:0]   lane_frame,
    input  [7:0]   lane_rst_n,

    input          trig_valid,
    output         trig_ready,
    input  [31:0]  trig_hash,
    input  [295:0] trig_tuple,

    output [255:0] exp_tdata,
    output [31:0]  exp_tkeep,
    output         exp_tlast,
    output         exp_tvalid,
    input          exp_tready,

    input          scan_clk,
    input          scan_mode,
    input          scan_en,
    input  [35:0]  scan_in,
    output [35:0]  scan_out
);

// core clock and reset
wire clk;
wire rst_n;

cap_clock_mux u_core_clock_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (clk)
);

cap_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .rst_n    (rst_n)
);

// partition pins
reg  [7:0]    lane_core_rst_n;
wire [7:0]    ring_phase;
wire [7:0]    ring_wr_valid;
wire [71:0]   ring_wr_addr;
wire [2047:0] ring_wr_data;
wire [455:0]  ring_wptr;
reg  [7:0]    flow_ready;
wire [7:0]    flow_req_valid;
wire [255:0]  flow_req_hash;
wire [71:0]   flow_req_addr;
wire [383:0]  flow_req_lap;
wire [7:0]    flow_rsp_valid;
wire [7:0]    flow_rsp_bp_valid;
wire [23:0]   flow_rsp_bp_lane;
wire [71:0]   flow_rsp_bp_addr;
wire [383:0]  flow_rsp_bp_lap;
wire [7:0]    cfg_req_valid;
wire [7:0]    cfg_req_write;
wire [127:0]  cfg_req_addr;
wire [255:0]  cfg_req_wdata;
wire [63:0]   cfg_req_tag;
wire [7:0]    reg_req_valid;
wire [7:0]    reg_req_write;
wire [63:0]   reg_req_addr;
wire [255:0]  reg_req_wdata;
wire [7:0]    reg_rsp_valid;
wire [255:0]  reg_rsp_rdata;

// partition resets
// the eight flops are equal on purpose: each drives one partition's pin from beside it, and synthesis must keep them apart
always @(posedge clk)
    lane_core_rst_n <= {8{rst_n}};

// write pointers, and each lane's lap above its three low bits less one for the flow table's lap expansion
reg [455:0] wptr;
reg [359:0] wptr_below;
integer pointer;

always @(posedge clk) begin
    wptr <= ring_wptr;
    for (pointer = 0; pointer < 8; pointer = pointer + 1)
        wptr_below[45*pointer +: 45] <= ring_wptr[57*pointer+12 +: 45] - 45'd1;
end

cap_lane u_lane0 (
    .core_clk          (clk),
    .lane_fclk         (lane_fclk[0]),
    .scan_clk          (scan_clk),
    .core_rst_n        (lane_core_rst_n[0]),
    .lane_rst_n        (lane_rst_n[0]),
    .lane_id           (3'd0),
    .lane_data         (lane_data[15:0]),
    .lane_frame        (lane_frame[0]),
    .ring_phase        (ring_phase[0]),
    .ring_wr_valid     (ring_wr_valid[0]),
    .ring_wr_addr      (ring_wr_addr[8:0]),
    .ring_wr_data      (ring_wr_data[255:0]),
    .ring_wptr         (ring_wptr[56:0]),
    .flow_ready        (flow_ready[0]),
    .flow_req_valid    (flow_req_valid[0]),
    .flow_req_hash     (flow_req_hash[31:0]),
    .flow_req_addr     (flow_req_addr[8:0]),
    .flow_req_lap      (flow_req_lap[47:0]),
    .flow_rsp_valid    (flow_rsp_valid[0]),
    .flow_rsp_bp_valid (flow_rsp_bp_valid[0]),
    .flow_rsp_bp_lane  (flow_rsp_bp_lane[2:0]),
    .flow_rsp_bp_addr  (flow_rsp_bp_addr[8:0]),
    .flow_rsp_bp_lap   (flow_rsp_bp_lap[47:0]),
    .cfg_req_valid     (cfg_req_valid[0]),
    .cfg_req_write     (cfg_req_write[0]),
    .cfg_req_addr      (cfg_req_addr[15:0]),
    .cfg_req_wdata     (cfg_req_wdata[31:0]),
    .cfg_req_tag       (cfg_req_tag[7:0]),
    .reg_req_valid     (reg_req_valid[0]),
    .reg_req_write     (reg_req_write[0]),
    .reg_req_addr      (reg_req_addr[7:0]),
    .reg_req_wdata     (reg_req_wdata[31:0]),
    .reg_rsp_valid     (reg_rsp_valid[0]),
    .reg_rsp_rdata     (reg_rsp_rdata[31:0]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
);

cap_lane u_lane1 (
    .core_clk          (clk),
    .lane_fclk         (lane_fclk[1]),
    .scan_clk          (scan_clk),
    .core_rst_n        (lane_core_rst_n[1]),
    .lane_rst_n        (lane_rst_n[1]),
    .lane_id           (3'd1),
    .lane_data         (lane_data[31:16]),
    .lane_frame        (lane_frame[1]),
    .ring_phase        (ring_phase[1]),
    .ring_wr_valid     (ring_wr_valid[1]),
    .ring_wr_addr      (ring_wr_addr[17:9]),
    .ring_wr_data      (ring_wr_data[511:256]),
    .ring_wptr         (ring_wptr[113:57]),
    .flow_ready        (flow_ready[1]),
    .flow_req_valid    (flow_req_valid[1]),
    .flow_req_hash     (flow_req_hash[63:32]),
    .flow_req_addr     (flow_req_addr[17:9]),
    .flow_req_lap      (flow_req_lap[95:48]),
    .flow_rsp_valid    (flow_rsp_valid[1]),
    .flow_rsp_bp_valid (flow_rsp_bp_valid[1]),
    .flow_rsp_bp_lane  (flow_rsp_bp_lane[5:3]),
    .flow_rsp_bp_addr  (flow_rsp_bp_addr[17:9]),
    .flow_rsp_bp_lap   (flow_rsp_bp_lap[95:48]),
    .cfg_req_valid     (cfg_req_valid[1]),
    .cfg_req_write     (cfg_req_write[1]),
    .cfg_req_addr      (cfg_req_addr[31:16]),
    .cfg_req_wdata     (cfg_req_wdata[63:32]),
    .cfg_req_tag       (cfg_req_tag[15:8]),
    .reg_req_valid     (reg_req_valid[1]),
    .reg_req_write     (reg_req_write[1]),
    .reg_req_addr      (reg_req_addr[15:8]),
    .reg_req_wdata     (reg_req_wdata[63:32]),
    .reg_rsp_valid     (reg_rsp_valid[1]),
    .reg_rsp_rdata     (reg_rsp_rdata[63:32]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
);

cap_lane u_lane2 (
    .core_clk          (clk),
    .lane_fclk         (lane_fclk[2]),
    .scan_clk          (scan_clk),
    .core_rst_n        (lane_core_rst_n[2]),
    .lane_rst_n        (lane_rst_n[2]),
    .lane_id           (3'd2),
    .lane_data         (lane_data[47:32]),
    .lane_frame        (lane_frame[2]),
    .ring_phase        (ring_phase[2]),
    .ring_wr_valid     (ring_wr_valid[2]),
    .ring_wr_addr      (ring_wr_addr[26:18]),
    .ring_wr_data      (ring_wr_data[767:512]),
    .ring_wptr         (ring_wptr[170:114]),
    .flow_ready        (flow_ready[2]),
    .flow_req_valid    (flow_req_valid[2]),
    .flow_req_hash     (flow_req_hash[95:64]),
    .flow_req_addr     (flow_req_addr[26:18]),
    .flow_req_lap      (flow_req_lap[143:96]),
    .flow_rsp_valid    (flow_rsp_valid[2]),
    .flow_rsp_bp_valid (flow_rsp_bp_valid[2]),
    .flow_rsp_bp_lane  (flow_rsp_bp_lane[8:6]),
    .flow_rsp_bp_addr  (flow_rsp_bp_addr[26:18]),
    .flow_rsp_bp_lap   (flow_rsp_bp_lap[143:96]),
    .cfg_req_valid     (cfg_req_valid[2]),
    .cfg_req_write     (cfg_req_write[2]),
    .cfg_req_addr      (cfg_req_addr[47:32]),
    .cfg_req_wdata     (cfg_req_wdata[95:64]),
    .cfg_req_tag       (cfg_req_tag[23:16]),
    .reg_req_valid     (reg_req_valid[2]),
    .reg_req_write     (reg_req_write[2]),
    .reg_req_addr      (reg_req_addr[23:16]),
    .reg_req_wdata     (reg_req_wdata[95:64]),
    .reg_rsp_valid     (reg_rsp_valid[2]),
    .reg_rsp_rdata     (reg_rsp_rdata[95:64]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
);

cap_lane u_lane3 (
    .core_clk          (clk),
    .lane_fclk         (lane_fclk[3]),
    .scan_clk          (scan_clk),
    .core_rst_n        (lane_core_rst_n[3]),
    .lane_rst_n        (lane_rst_n[3]),
    .lane_id           (3'd3),
    .lane_data         (lane_data[63:48]),
    .lane_frame        (lane_frame[3]),
    .ring_phase        (ring_phase[3]),
    .ring_wr_valid     (ring_wr_valid[3]),
    .ring_wr_addr      (ring_wr_addr[35:27]),
    .ring_wr_data      (ring_wr_data[1023:768]),
    .ring_wptr         (ring_wptr[227:171]),
    .flow_ready        (flow_ready[3]),
    .flow_req_valid    (flow_req_valid[3]),
    .flow_req_hash     (flow_req_hash[127:96]),
    .flow_req_addr     (flow_req_addr[35:27]),
    .flow_req_lap      (flow_req_lap[191:144]),
    .flow_rsp_valid    (flow_rsp_valid[3]),
    .flow_rsp_bp_valid (flow_rsp_bp_valid[3]),
    .flow_rsp_bp_lane  (flow_rsp_bp_lane[11:9]),
    .flow_rsp_bp_addr  (flow_rsp_bp_addr[35:27]),
    .flow_rsp_bp_lap   (flow_rsp_bp_lap[191:144]),
    .cfg_req_valid     (cfg_req_valid[3]),
    .cfg_req_write     (cfg_req_write[3]),
    .cfg_req_addr      (cfg_req_addr[63:48]),
    .cfg_req_wdata     (cfg_req_wdata[127:96]),
    .cfg_req_tag       (cfg_req_tag[31:24]),
    .reg_req_valid     (reg_req_valid[3]),
    .reg_req_write     (reg_req_write[3]),
    .reg_req_addr      (reg_req_addr[31:24]),
    .reg_req_wdata     (reg_req_wdata[127:96]),
    .reg_rsp_valid     (reg_rsp_valid[3]),
    .reg_rsp_rdata     (reg_rsp_rdata[127:96]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
);

cap_lane u_lane4 (
    .core_clk          (clk),
    .lane_fclk         (lane_fclk[4]),
    .scan_clk          (scan_clk),
    .core_rst_n        (lane_core_rst_n[4]),
    .lane_rst_n        (lane_rst_n[4]),
    .lane_id           (3'd4),
    .lane_data         (lane_data[79:64]),
    .lane_frame        (lane_frame[4]),
    .ring_phase        (ring_phase[4]),
    .ring_wr_valid     (ring_wr_valid[4]),
    .ring_wr_addr      (ring_wr_addr[44:36]),
    .ring_wr_data      (ring_wr_data[1279:1024]),
    .ring_wptr         (ring_wptr[284:228]),
    .flow_ready        (flow_ready[4]),
    .flow_req_valid    (flow_req_valid[4]),
    .flow_req_hash     (flow_req_hash[159:128]),
    .flow_req_addr     (flow_req_addr[44:36]),
    .flow_req_lap      (flow_req_lap[239:192]),
    .flow_rsp_valid    (flow_rsp_valid[4]),
    .flow_rsp_bp_valid (flow_rsp_bp_valid[4]),
    .flow_rsp_bp_lane  (flow_rsp_bp_lane[14:12]),
    .flow_rsp_bp_addr  (flow_rsp_bp_addr[44:36]),
    .flow_rsp_bp_lap   (flow_rsp_bp_lap[239:192]),
    .cfg_req_valid     (cfg_req_valid[4]),
    .cfg_req_write     (cfg_req_write[4]),
    .cfg_req_addr      (cfg_req_addr[79:64]),
    .cfg_req_wdata     (cfg_req_wdata[159:128]),
    .cfg_req_tag       (cfg_req_tag[39:32]),
    .reg_req_valid     (reg_req_valid[4]),
    .reg_req_write     (reg_req_write[4]),
    .reg_req_addr      (reg_req_addr[39:32]),
    .reg_req_wdata     (reg_req_wdata[159:128]),
    .reg_rsp_valid     (reg_rsp_valid[4]),
    .reg_rsp_rdata     (reg_rsp_rdata[159:128]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16])
);

cap_lane u_lane5 (
    .core_clk          (clk),
    .lane_fclk         (lane_fclk[5]),
    .scan_clk          (scan_clk),
    .core_rst_n        (lane_core_rst_n[5]),
    .lane_rst_n        (lane_rst_n[5]),
    .lane_id           (3'd5),
    .lane_data         (lane_data[95:80]),
    .lane_frame        (lane_frame[5]),
    .ring_phase        (ring_phase[5]),
    .ring_wr_valid     (ring_wr_valid[5]),
    .ring_wr_addr      (ring_wr_addr[53:45]),
    .ring_wr_data      (ring_wr_data[1535:1280]),
    .ring_wptr         (ring_wptr[341:285]),
    .flow_ready        (flow_ready[5]),
    .flow_req_valid    (flow_req_valid[5]),
    .flow_req_hash     (flow_req_hash[191:160]),
    .flow_req_addr     (flow_req_addr[53:45]),
    .flow_req_lap      (flow_req_lap[287:240]),
    .flow_rsp_valid    (flow_rsp_valid[5]),
    .flow_rsp_bp_valid (flow_rsp_bp_valid[5]),
    .flow_rsp_bp_lane  (flow_rsp_bp_lane[17:15]),
    .flow_rsp_bp_addr  (flow_rsp_bp_addr[53:45]),
    .flow_rsp_bp_lap   (flow_rsp_bp_lap[287:240]),
    .cfg_req_valid     (cfg_req_valid[5]),
    .cfg_req_write     (cfg_req_write[5]),
    .cfg_req_addr      (cfg_req_addr[95:80]),
    .cfg_req_wdata     (cfg_req_wdata[191:160]),
    .cfg_req_tag       (cfg_req_tag[47:40]),
    .reg_req_valid     (reg_req_valid[5]),
    .reg_req_write     (reg_req_write[5]),
    .reg_req_addr      (reg_req_addr[47:40]),
    .reg_req_wdata     (reg_req_wdata[191:160]),
    .reg_rsp_valid     (reg_rsp_valid[5]),
    .reg_rsp_rdata     (reg_rsp_rdata[191:160]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20])
);

cap_lane u_lane6 (
    .core_clk          (clk),
    .lane_fclk         (lane_fclk[6]),
    .scan_clk          (scan_clk),
    .core_rst_n        (lane_core_rst_n[6]),
    .lane_rst_n        (lane_rst_n[6]),
    .lane_id           (3'd6),
    .lane_data         (lane_data[111:96]),
    .lane_frame        (lane_frame[6]),
    .ring_phase        (ring_phase[6]),
    .ring_wr_valid     (ring_wr_valid[6]),
    .ring_wr_addr      (ring_wr_addr[62:54]),
    .ring_wr_data      (ring_wr_data[1791:1536]),
    .ring_wptr         (ring_wptr[398:342]),
    .flow_ready        (flow_ready[6]),
    .flow_req_valid    (flow_req_valid[6]),
    .flow_req_hash     (flow_req_hash[223:192]),
    .flow_req_addr     (flow_req_addr[62:54]),
    .flow_req_lap      (flow_req_lap[335:288]),
    .flow_rsp_valid    (flow_rsp_valid[6]),
    .flow_rsp_bp_valid (flow_rsp_bp_valid[6]),
    .flow_rsp_bp_lane  (flow_rsp_bp_lane[20:18]),
    .flow_rsp_bp_addr  (flow_rsp_bp_addr[62:54]),
    .flow_rsp_bp_lap   (flow_rsp_bp_lap[335:288]),
    .cfg_req_valid     (cfg_req_valid[6]),
    .cfg_req_write     (cfg_req_write[6]),
    .cfg_req_addr      (cfg_req_addr[111:96]),
    .cfg_req_wdata     (cfg_req_wdata[223:192]),
    .cfg_req_tag       (cfg_req_tag[55:48]),
    .reg_req_valid     (reg_req_valid[6]),
    .reg_req_write     (reg_req_write[6]),
    .reg_req_addr      (reg_req_addr[55:48]),
    .reg_req_wdata     (reg_req_wdata[223:192]),
    .reg_rsp_valid     (reg_rsp_valid[6]),
    .reg_rsp_rdata     (reg_rsp_rdata[223:192]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24])
);

cap_lane u_lane7 (
    .core_clk          (clk),
    .lane_fclk         (lane_fclk[7]),
    .scan_clk          (scan_clk),
    .core_rst_n        (lane_core_rst_n[7]),
    .lane_rst_n        (lane_rst_n[7]),
    .lane_id           (3'd7),
    .lane_data         (lane_data[127:112]),
    .lane_frame        (lane_frame[7]),
    .ring_phase        (ring_phase[7]),
    .ring_wr_valid     (ring_wr_valid[7]),
    .ring_wr_addr      (ring_wr_addr[71:63]),
    .ring_wr_data      (ring_wr_data[2047:1792]),
    .ring_wptr         (ring_wptr[455:399]),
    .flow_ready        (flow_ready[7]),
    .flow_req_valid    (flow_req_valid[7]),
    .flow_req_hash     (flow_req_hash[255:224]),
    .flow_req_addr     (flow_req_addr[71:63]),
    .flow_req_lap      (flow_req_lap[383:336]),
    .flow_rsp_valid    (flow_rsp_valid[7]),
    .flow_rsp_bp_valid (flow_rsp_bp_valid[7]),
    .flow_rsp_bp_lane  (flow_rsp_bp_lane[23:21]),
    .flow_rsp_bp_addr  (flow_rsp_bp_addr[71:63]),
    .flow_rsp_bp_lap   (flow_rsp_bp_lap[383:336]),
    .cfg_req_valid     (cfg_req_valid[7]),
    .cfg_req_write     (cfg_req_write[7]),
    .cfg_req_addr      (cfg_req_addr[127:112]),
    .cfg_req_wdata     (cfg_req_wdata[255:224]),
    .cfg_req_tag       (cfg_req_tag[63:56]),
    .reg_req_valid     (reg_req_valid[7]),
    .reg_req_write     (reg_req_write[7]),
    .reg_req_addr      (reg_req_addr[63:56]),
    .reg_req_wdata     (reg_req_wdata[255:224]),
    .reg_rsp_valid     (reg_rsp_valid[7]),
    .reg_rsp_rdata     (reg_rsp_rdata[255:224]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28])
);

// the top's own chains are stitched in the layout
assign scan_out[35:32] = 4'd0;

// ring columns and the read tree
wire [7:0]    rd_select;
wire [8:0]    rd_addr;
wire [7:0]    col_valid;
wire [2047:0] col_data;
wire          centre_valid;
wire [255:0]  centre_data;

genvar i;

generate
    for (i = 0; i < 8; i = i + 1) begin : g_column
        cap_ring_column u_column (
            .clk        (clk),
            .rst_n      (rst_n),
            .wr_valid   (ring_wr_valid[i]),
            .wr_addr    (ring_wr_addr[9*i+8:9*i]),
            .wr_data    (ring_wr_data[256*i+255:256*i]),
            .rd_valid   (rd_select[i]),
            .rd_addr    (rd_addr),
            .ring_phase (ring_phase[i]),
            .col_valid  (col_valid[i]),
            .col_data   (col_data[256*i+255:256*i])
        );
    end
endgenerate

cap_read_tree u_read_tree (
    .clk          (clk),
    .rst_n        (rst_n),
    .col_valid    (col_valid),
    .col_data     (col_data),
    .centre_valid (centre_valid),
    .centre_data  (centre_data)
);

// flow table
wire [255:0] rsp_hash;
wire [71:0]  rsp_addr;
wire [383:0] rsp_lap;
wire         look_valid;
wire [31:0]  look_hash;
wire         look_done;
wire         look_hit;
wire [2:0]   look_lane;
wire [8:0]   look_addr;
wire [47:0]  look_lap;
wire         sweep_done;

cap_flow_table u_flow_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_req_valid    (flow_req_valid),
    .lane_req_hash     (flow_req_hash),
    .lane_req_addr     (flow_req_addr),
    .lane_req_lap      (flow_req_lap),
    .lane_rsp_valid    (flow_rsp_valid),
    .lane_rsp_bp_valid (flow_rsp_bp_valid),
    .lane_rsp_bp_lane  (flow_rsp_bp_lane),
    .lane_rsp_bp_addr  (flow_rsp_bp_addr),
    .lane_rsp_bp_lap   (flow_rsp_bp_lap),
    .lane_rsp_hash     (rsp_hash),
    .lane_rsp_addr     (rsp_addr),
    .lane_rsp_lap      (rsp_lap),
    .look_valid        (look_valid),
    .look_hash         (look_hash),
    .look_done         (look_done),
    .look_hit          (look_hit),
    .look_lane         (look_lane),
    .look_addr         (look_addr),
    .look_lap          (look_lap),
    .wptr              (wptr),
    .wptr_below        (wptr_below),
    .sweep_done        (sweep_done)
);

// sweep flag, one flop per partition and one for the trigger port
reg trigger_ready_in;

always @(posedge clk) begin
    if (!rst_n) begin
        flow_ready <= 8'd0;
        trigger_ready_in <= 1'b0;
    end else begin
        flow_ready <= {8{sweep_done}};
        trigger_ready_in <= sweep_done;
    end
end

// open packets, two entries per lane
wire [15:0]  open_valid;
wire [143:0] open_addr;
wire [79:0]  open_hash;
wire [15:0]  open_bp_valid;
wire [127:0] open_bp_hot;
wire [143:0] open_bp_addr;
wire [767:0] open_bp_lap;

cap_open_packets u_open_packets (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_rsp_valid    (flow_rsp_valid),
    .lane_rsp_hash     (rsp_hash),
    .lane_rsp_addr     (rsp_addr),
    .lane_rsp_lap      (rsp_lap),
    .lane_rsp_bp_valid (flow_rsp_bp_valid),
    .lane_rsp_bp_lane  (flow_rsp_bp_lane),
    .lane_rsp_bp_addr  (flow_rsp_bp_addr),
    .lane_rsp_bp_lap   (flow_rsp_bp_lap),
    .ring_wr_valid     (ring_wr_valid),
    .ring_wr_addr      (ring_wr_addr),
    .open_valid        (open_valid),
    .open_addr         (open_addr),
    .open_hash         (open_hash),
    .open_bp_valid     (open_bp_valid),
    .open_bp_hot       (open_bp_hot),
    .open_bp_addr      (open_bp_addr),
    .open_bp_lap       (open_bp_lap)
);

// trigger port
wire         tq_valid;
wire [31:0]  tq_hash;
wire [295:0] tq_tuple;
wire         tq_take;
wire         trig_accepted;

cap_trigger_port u_trigger_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .trig_valid    (trig_valid),
    .trig_ready    (trig_ready),
    .trig_hash     (trig_hash),
    .trig_tuple    (trig_tuple),
    .ready_in      (trigger_ready_in),
    .tq_valid      (tq_valid),
    .tq_hash       (tq_hash),
    .tq_tuple      (tq_tuple),
    .tq_take       (tq_take),
    .trig_accepted (trig_accepted)
);

// walker
wire         wk_valid;
wire [255:0] wk_data;
wire [31:0]  wk_keep;
wire         wk_last;
wire         wk_credit;
wire [15:0]  walk_limit;
wire         walk_exported;

cap_walker u_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .tq_valid      (tq_valid),
    .tq_hash       (tq_hash),
    .tq_tuple      (tq_tuple),
    .tq_take       (tq_take),
    .look_valid    (look_valid),
    .look_hash     (look_hash),
    .look_done     (look_done),
    .look_hit      (look_hit),
    .look_lane     (look_lane),
    .look_addr     (look_addr),
    .look_lap      (look_lap),
    .wptr          (wptr),
    .open_valid    (open_valid),
    .open_addr     (open_addr),
    .open_hash     (open_hash),
    .open_bp_valid (open_bp_valid),
    .open_bp_hot   (open_bp_hot),
    .open_bp_addr  (open_bp_addr),
    .open_bp_lap   (open_bp_lap),
    .rd_select     (rd_select),
    .rd_addr       (rd_addr),
    .centre_valid  (centre_valid),
    .centre_data   (centre_data),
    .wk_valid      (wk_valid),
    .wk_data       (wk_data),
    .wk_keep       (wk_keep),
    .wk_last       (wk_last),
    .wk_credit     (wk_credit),
    .walk_limit    (walk_limit),
    .walk_exported (walk_exported)
);

// export and configuration
wire         rsp_valid;
wire [255:0] rsp_data;
wire         rsp_take;
wire         rsp_sent;

cap_export u_export (
    .clk        (clk),
    .rst_n      (rst_n),
    .wk_valid   (wk_valid),
    .wk_data    (wk_data),
    .wk_keep    (wk_keep),
    .wk_last    (wk_last),
    .wk_credit  (wk_credit),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_take   (rsp_take),
    .rsp_sent   (rsp_sent),
    .exp_tdata  (exp_tdata),
    .exp_tkeep  (exp_tkeep),
    .exp_tlast  (exp_tlast),
    .exp_tvalid (exp_tvalid),
    .exp_tready (exp_tready)
);

cap_config u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_req_tag   (cfg_req_tag),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_rdata (reg_rsp_rdata),
    .sweep_done    (sweep_done),
    .trig_accepted (trig_accepted),
    .walk_exported (walk_exported),
    .walk_limit    (walk_limit),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_take      (rsp_take),
    .rsp_sent      (rsp_sent)
);

endmodule
