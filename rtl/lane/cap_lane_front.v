module cap_lane_front #(
    parameter FIFO_DEPTH = 4
) (
    input              core_clk,
    input              core_rst_n,
    input              lane_fclk,
    input              lane_rst_n,
    input              scan_clk,
    input              scan_mode,
    input              scan_en,
    input      [15:0]  lane_data,
    input              lane_frame,
    output             fifo_valid,
    input              fifo_pop,
    output     [255:0] fifo_data,
    output     [5:0]   fifo_bytes,
    output             fifo_sop,
    output             fifo_eop,
    output             fifo_cut,
    output             fifo_req,
    output reg         core_run,
    output reg         lane_up,
    output reg [15:0]  discard_count,
    output reg [3:0]   drop_count,
    output reg         count_hold,
    output             early_cut,
    input              early_taken,
    input              sop_taken,
    input              flow_ready
);

localparam [1:0] IDLE = 2'd0;
localparam [1:0] REQUEST = 2'd1;
localparam [1:0] RELEASE = 2'd2;
localparam [1:0] RUN = 2'd3;

function [15:0] gray_to_binary;
    input [15:0] gray;
    integer i;
    begin
        gray_to_binary[15] = gray[15];
        for (i = 14; i >= 0; i = i - 1)
            gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
    end
endfunction

wire         lane_clk;
wire [15:0]  first_data;
wire         first_frame;
wire [15:0]  second_data;
wire         second_frame;
wire         lane_reset_n;
wire         request_lane;
wire         core_run_lane;
wire         flow_ready_lane;
reg          acknowledge;
wire         entry_valid;
wire [255:0] entry_data;
wire [5:0]   entry_bytes;
wire         entry_sop;
wire         entry_eop;
wire         entry_cut;
wire         entry_req;
wire         discard;
reg  [15:0]  discard_binary;
reg  [15:0]  discard_gray;
wire [15:0]  discard_next = discard_binary + 16'd1;
wire         packet_start;
reg  [3:0]   start_binary;
reg  [3:0]   start_gray;
wire [3:0]   start_next = start_binary + 4'd1;
wire         write_full;
wire         drop = entry_valid && write_full;
reg  [3:0]   drop_binary;
reg  [3:0]   drop_gray;
wire [3:0]   drop_next = drop_binary + 4'd1;

wire         lane_reset_core_n;
wire         acknowledge_core;
wire [15:0]  discard_gray_core;
wire [3:0]   start_gray_core;
wire [3:0]   drop_gray_core;
reg          count_restart;
wire         restart_core;
reg          restart_seen;
reg  [1:0]   state;
reg          request;
reg          lane_cut;
reg  [3:0]   taken_count;
reg  [3:0]   early_count;
reg          read_run;

// lane clock side
cap_lane_capture u_capture (
    .lane_fclk    (lane_fclk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .lane_data    (lane_data),
    .lane_frame   (lane_frame),
    .lane_clk     (lane_clk),
    .first_data   (first_data),
    .first_frame  (first_frame),
    .second_data  (second_data),
    .second_frame (second_frame)
);

cap_reset_sync u_lane_reset (
    .clk      (lane_clk),
    .rst_n_in (lane_rst_n),
    .rst_n    (lane_reset_n)
);

cap_sync u_request_sync (
    .clk (lane_clk),
    .d   (request),
    .q   (request_lane)
);

cap_sync u_core_run_sync (
    .clk (lane_clk),
    .d   (core_run),
    .q   (core_run_lane)
);

cap_sync u_flow_ready_sync (
    .clk (lane_clk),
    .d   (flow_ready),
    .q   (flow_ready_lane)
);

// write side reset, also the acknowledge to the core side
always @(posedge lane_clk)
    acknowledge <= !lane_reset_n || request_lane;

// count restart flag
always @(posedge lane_clk)
    count_restart <= !lane_reset_n;

cap_lane_gearbox u_gearbox (
    .clk          (lane_clk),
    .rst_n        (lane_reset_n),
    .flush        (acknowledge),
    .allow        (core_run_lane && flow_ready_lane),
    .first_data   (first_data),
    .first_frame  (first_frame),
    .second_data  (second_data),
    .second_frame (second_frame),
    .entry_valid  (entry_valid),
    .entry_data   (entry_data),
    .entry_bytes  (entry_bytes),
    .entry_sop    (entry_sop),
    .entry_eop    (entry_eop),
    .entry_cut    (entry_cut),
    .entry_req    (entry_req),
    .packet_start (packet_start),
    .discard      (discard)
);

// discard counter
// a lane reset clears the count only while the restart flag is high, and the flag falls one edge after the
// last clear, so the core side's copy of the flag spans every restart wherever the lane clock stops
always @(posedge lane_clk) begin
    if (!lane_reset_n) begin
        if (count_restart) begin
            discard_binary <= 16'd0;
            discard_gray <= 16'd0;
        end
    end else if (discard) begin
        discard_binary <= discard_next;
        discard_gray <= discard_next ^ (discard_next >> 1);
    end
end

// packet starts, cleared only by the core side's request, so a lane reset keeps the count of packets it cuts
always @(posedge lane_clk) begin
    if (request_lane) begin
        start_binary <= 4'd0;
        start_gray <= 4'd0;
    end else if (packet_start) begin
        start_binary <= start_next;
        start_gray <= start_next ^ (start_next >> 1);
    end
end

// entries that met a full fifo, cleared like the discard count
always @(posedge lane_clk) begin
    if (!lane_reset_n) begin
        if (count_restart) begin
            drop_binary <= 4'd0;
            drop_gray <= 4'd0;
        end
    end else if (drop) begin
        drop_binary <= drop_next;
        drop_gray <= drop_next ^ (drop_next >> 1);
    end
end

// crossing
cap_lane_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (266)
) u_fifo (
    .write_clk    (lane_clk),
    .write_rst_n  (!acknowledge),
    .write_enable (entry_valid),
    .write_data   ({entry_req, entry_cut, entry_eop, entry_sop, entry_bytes, entry_data}),
    .write_full   (write_full),
    .scan_en      (scan_en),
    .read_clk     (core_clk),
    .read_rst_n   (core_run || read_run),
    .read_enable  (fifo_pop || !core_run),
    .read_data    ({fifo_req, fifo_cut, fifo_eop, fifo_sop, fifo_bytes, fifo_data}),
    .read_valid   (fifo_valid)
);

// core clock side
cap_reset_sync u_lane_reset_core (
    .clk      (core_clk),
    .rst_n_in (lane_rst_n),
    .rst_n    (lane_reset_core_n)
);

cap_sync u_acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge),
    .q   (acknowledge_core)
);

cap_sync u_restart_sync (
    .clk (core_clk),
    .d   (count_restart),
    .q   (restart_core)
);

cap_sync #(.WIDTH(16)) u_discard_sync (
    .clk (core_clk),
    .d   (discard_gray),
    .q   (discard_gray_core)
);

cap_sync #(.WIDTH(4)) u_start_sync (
    .clk (core_clk),
    .d   (start_gray),
    .q   (start_gray_core)
);

cap_sync #(.WIDTH(4)) u_drop_sync (
    .clk (core_clk),
    .d   (drop_gray),
    .q   (drop_gray_core)
);

// reset handshake
// the request is raised only after the acknowledge is seen low, so a stale acknowledge left by an earlier lane reset cannot release the read side
always @(posedge core_clk) begin
    if (!core_rst_n || !lane_reset_core_n) begin
        state <= IDLE;
        request <= 1'b0;
        core_run <= 1'b0;
    end else begin
        case (state)
            IDLE: begin
                if (!acknowledge_core) begin
                    state <= REQUEST;
                    request <= 1'b1;
                end
            end
            REQUEST: begin
                if (acknowledge_core) begin
                    state <= RELEASE;
                    request <= 1'b0;
                end
            end
            RELEASE: begin
                if (!acknowledge_core && early_count == 4'd0) begin
                    state <= RUN;
                    core_run <= 1'b1;
                end
            end
            default: begin
                if (acknowledge_core) begin
                    state <= IDLE;
                    core_run <= 1'b0;
                end
            end
        endcase
    end
end

// read side of the crossing
// A core reset, or a lane reset that reaches this side first, stops the core side while the lane side
// may still write. The read side then pops and drops every entry, and is reset only once the acknowledge
// shows the write side held in reset, so that no write meets a reset read pointer and counts as a drop.
always @(posedge core_clk) begin
    if (acknowledge_core)
        read_run <= 1'b0;
    else if (core_run)
        read_run <= 1'b1;
end

wire [15:0] drop_core = gray_to_binary({12'd0, drop_gray_core});

always @(posedge core_clk) begin
    if (!core_rst_n)
        lane_up <= 1'b0;
    else
        lane_up <= lane_reset_core_n && !acknowledge_core;
end

// no core reset on the copies of the counts, since a copy restarted at zero would read as a step
always @(posedge core_clk) begin
    discard_count <= gray_to_binary(discard_gray_core);
    drop_count <= drop_core[3:0];
end

// count restart hold
// the counts reach the registers two cycles after the restart flag, so the hold is the flag two cycles
// late, and like the copies it takes no core reset
always @(posedge core_clk) begin
    restart_seen <= restart_core;
    count_hold <= restart_seen;
end

// packets cut before the core side took their first word
// A lane reset that stops a running core side leaves the packets that the lane side started and the
// writer never saw. Their count is taken once the lane side has stopped starting packets and before the
// request clears its counter, and each becomes a descriptor of its own before the core side runs again.
wire [15:0] started_core = gray_to_binary({12'd0, start_gray_core});

always @(posedge core_clk) begin
    if (!core_rst_n) begin
        lane_cut <= 1'b0;
        taken_count <= 4'd0;
        early_count <= 4'd0;
    end else begin
        if (core_run && (!lane_reset_core_n || acknowledge_core))
            lane_cut <= 1'b1;
        else if (state == IDLE && !acknowledge_core && lane_reset_core_n)
            lane_cut <= 1'b0;
        if (state == IDLE && !acknowledge_core && lane_reset_core_n) begin
            taken_count <= 4'd0;
            early_count <= early_count - {3'd0, early_taken} + (lane_cut ? started_core[3:0] - taken_count : 4'd0);
        end else begin
            taken_count <= taken_count + {3'd0, sop_taken};
            early_count <= early_count - {3'd0, early_taken};
        end
    end
end

assign early_cut = early_count != 4'd0;

endmodule
