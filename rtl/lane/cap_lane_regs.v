module cap_lane_regs (
    input             clk,
    input             rst_n,
    input             req_valid,
    input             req_write,
    input      [7:0]  req_addr,
    input      [31:0] req_wdata,
    output            rsp_valid,
    output reg [31:0] rsp_rdata,
    input             core_run,
    input             lane_up,
    input             stored_event,
    input             aborted_event,
    input             config_event,
    input      [15:0] discard_count,
    input      [3:0]  drop_count,
    input             count_hold,
    input      [8:0]  wptr_addr,
    input      [31:0] wptr_lap
);

localparam [7:0] LANE_STATUS = 8'h00;
localparam [7:0] PKT_STORED = 8'h04;
localparam [7:0] PKT_DISCARDED = 8'h08;
localparam [7:0] PKT_ABORTED = 8'h0C;
localparam [7:0] CFG_PACKETS = 8'h10;
localparam [7:0] LANE_SCRATCH = 8'h14;
localparam [7:0] WPTR_ADDR = 8'h18;
localparam [7:0] WPTR_LAP = 8'h1C;

reg [31:0] stored;
reg [31:0] discarded;
reg [31:0] aborted;
reg [31:0] config_packets;
reg [31:0] scratch;
reg [15:0] discard_expected;
reg        discard_step;
reg [15:0] dropped;
reg [3:0]  drop_expected;
reg        drop_step;

always @(posedge clk) begin
    if (!rst_n) begin
        stored <= 32'd0;
        aborted <= 32'd0;
        config_packets <= 32'd0;
        scratch <= 32'd0;
    end else begin
        if (stored_event)
            stored <= stored + 32'd1;
        if (aborted_event)
            aborted <= aborted + 32'd1;
        if (config_event)
            config_packets <= config_packets + 32'd1;
        if (req_valid && req_write && req_addr == LANE_SCRATCH)
            scratch <= req_wdata;
    end
end

// only the front's steps of one are added, and none while its count restarts after a lane reset
always @(posedge clk) begin
    discard_expected <= discard_count + 16'd1;
end

always @(posedge clk) begin
    if (!rst_n) begin
        discard_step <= 1'b0;
        discarded <= 32'd0;
    end else begin
        discard_step <= discard_count == discard_expected;
        if (discard_step && !count_hold)
            discarded <= discarded + 32'd1;
    end
end

// entries dropped at a full fifo, counted the same way
always @(posedge clk) begin
    drop_expected <= drop_count + 4'd1;
end

always @(posedge clk) begin
    if (!rst_n) begin
        drop_step <= 1'b0;
        dropped <= 16'd0;
    end else begin
        drop_step <= drop_count == drop_expected;
        if (drop_step && !count_hold)
            dropped <= dropped + 16'd1;
    end
end

// read mux; a write is answered with the register's old value
assign rsp_valid = req_valid;

always @(*) begin
    case (req_addr)
        LANE_STATUS: rsp_rdata = {dropped, 14'd0, lane_up, core_run};
        PKT_STORED: rsp_rdata = stored;
        PKT_DISCARDED: rsp_rdata = discarded;
        PKT_ABORTED: rsp_rdata = aborted;
        CFG_PACKETS: rsp_rdata = config_packets;
        LANE_SCRATCH: rsp_rdata = scratch;
        WPTR_ADDR: rsp_rdata = {23'd0, wptr_addr};
        WPTR_LAP: rsp_rdata = wptr_lap;
        default: rsp_rdata = 32'd0;
    endcase
end

endmodule
