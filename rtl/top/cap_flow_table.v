module cap_flow_table (
    input clk,
    input rst_n,
    input [7:0] lane_req_valid,
    input [255:0] lane_req_hash,
    input [71:0] lane_req_addr,
    input [383:0] lane_req_lap,
    output reg [7:0] lane_rsp_valid,
    output reg [7:0] lane_rsp_bp_valid,
    output reg [23:0] lane_rsp_bp_lane,
    output reg [71:0] lane_rsp_bp_addr,
    output reg [383:0] lane_rsp_bp_lap,
    output [255:0] lane_rsp_hash,
    output [71:0] lane_rsp_addr,
    output [383:0] lane_rsp_lap,
    input look_valid,
    input [31:0] look_hash,
    output reg look_done,
    output reg look_hit,
    output reg [2:0] look_lane,
    output reg [8:0] look_addr,
    output reg [47:0] look_lap,
    input [455:0] wptr,
    input [359:0] wptr_below,
    output reg sweep_done
);

    // bucket word {valid, tag[15:0], lane[2:0], addr[8:0], lap[2:0]}, tag = hash[26:11]
    localparam VALID = 31;
    localparam TAG_HIGH = 30;
    localparam TAG_LOW = 15;
    localparam LANE_HIGH = 14;
    localparam LANE_LOW = 12;
    localparam ADDR_HIGH = 11;
    localparam ADDR_LOW = 3;
    localparam LAP_HIGH = 2;
    localparam LAP_LOW = 0;

    function [47:0] expand_lap;
        input [2:0] short_lap;
        input [47:0] pointer_lap;
        input [44:0] lap_below;
        begin
            expand_lap[2:0] = short_lap;
            expand_lap[47:3] = short_lap > pointer_lap[2:0] ? lap_below : pointer_lap[47:3];
        end
    endfunction

    // the walker's lapped test: the write pointer more than 512 positions past the link, modulo eight laps
    function stale_link;
        input [2:0] short_lap;
        input [8:0] link_addr;
        input [11:0] pointer;
        reg [2:0] laps_behind;
        reg [12:0] distance;
        begin
            // pointer less link less one, so that a distance over 512 is a carry into bit 9 and up, as in a plain
            // 512 test, and a link at the pointer itself reads as lapped, as the walker takes it
            laps_behind = pointer[11:9] - short_lap;
            distance = {1'b0, laps_behind, pointer[8:0]} + {4'b1111, ~link_addr};
            stale_link = |distance[12:9];
        end
    endfunction

    genvar i;
    genvar j;
    genvar b;
    integer lane;
    integer bank;
    integer source;
    integer target;

    // write pointers by lane
    wire [47:0] pointer_lap [0:7];
    wire [11:0] pointer_short [0:7];

    // each lane's lap less one comes registered beside the pointer, so the expansion is a select
    wire [44:0] pointer_below [0:7];

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_pointer
            assign pointer_lap[i] = wptr[57*i+56:57*i+9];
            assign pointer_short[i] = wptr[57*i+11:57*i];
            assign pointer_below[i] = wptr_below[45*i+44:45*i];
        end
    endgenerate

    // lane request registers
    reg [7:0] request_valid;
    reg [255:0] request_hash;
    reg [71:0] request_addr;
    reg [383:0] request_lap;
    reg [7:0] lane_granted;

    wire [7:0] request_waiting = request_valid & ~lane_granted;

    always @(posedge clk) begin
        if (!rst_n)
            request_valid <= 8'd0;
        else
            request_valid <= lane_req_valid | request_waiting;
    end

    // age of the waiting requests: bit 8*i+j is set when lane j's request came before lane i's, or in the same
    // cycle from a lower lane; a new request of lane j clears its column, so only the current requests count
    wire [63:0] older;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_age_row
            for (j = 0; j < 8; j = j + 1) begin : g_age_column
                if (i == j) begin : g_self
                    assign older[8*i+j] = 1'b0;
                end else begin : g_other
                    reg earlier;

                    always @(posedge clk) begin
                        if (!rst_n)
                            earlier <= 1'b0;
                        else if (lane_req_valid[i])
                            earlier <= request_waiting[j] | (lane_req_valid[j] & (j < i));
                        else if (lane_req_valid[j])
                            earlier <= 1'b0;
                    end

                    assign older[8*i+j] = earlier;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (lane_req_valid[lane]) begin
                request_hash[32*lane +: 32] <= lane_req_hash[32*lane +: 32];
                request_addr[9*lane +: 9] <= lane_req_addr[9*lane +: 9];
                request_lap[48*lane +: 48] <= lane_req_lap[48*lane +: 48];
            end
        end
    end

    // a lane sends its next request only after this response, so the request registers also carry the link beside it
    assign lane_rsp_hash = request_hash;
    assign lane_rsp_addr = request_addr;
    assign lane_rsp_lap = request_lap;

    wire [31:0] lane_head [0:7];

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_head
            localparam [2:0] LANE = i;
            assign lane_head[i] = {1'b1, request_hash[32*i+26:32*i+11], LANE, request_addr[9*i+8:9*i], request_lap[48*i+2:48*i]};
        end
    endgenerate

    // clear sweep
    reg [7:0] sweep_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_address <= 8'd0;
            sweep_done <= 1'b0;
        end else if (!sweep_done) begin
            sweep_address <= sweep_address + 8'd1;
            sweep_done <= &sweep_address;
        end
    end

    // walker request, masked until its result
    reg look_stage1;
    reg look_stage2;
    reg walker_granted;

    wire look_busy = look_stage1 | look_stage2 | look_done;

    // banks
    wire [31:0] bank_word [0:7];
    wire [79:0] bank_grant;
    wire [63:0] bank_read_lane;
    wire [7:0] bank_read_walker;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            reg [7:0] read_lane;
            reg read_walker;
            reg read_scrub;
            reg [7:0] write_lane;
            reg [7:0] scrub_address;
            reg scrub_clear;
            reg bank_ce;
            reg bank_we;
            reg [7:0] bank_address;
            reg [7:0] head_address;
            reg [31:0] bank_wdata;
            integer k;
            wire [7:0] lane_request;
            wire [9:0] grant;
            wire [31:0] rdata;

            for (i = 0; i < 8; i = i + 1) begin : g_lane_request
                assign lane_request[i] = request_valid[i] & (request_hash[32*i+2:32*i] == b);
            end

            wire walker_request = look_valid & ~look_busy & (look_hash[2:0] == b);

            // no new scan in the cycle that judges the last one
            wire scrub_request = ~read_scrub;

            // after a lane's grant the bank takes no grant in the next cycle, whose read would miss the pending
            // write, nor in the cycle of the write itself, so the next access reads at edge 4 or later
            wire write_active = |write_lane;

            cap_flow_arbiter u_arbiter (
                .clk(clk),
                .rst_n(rst_n),
                .enable(sweep_done & ~(|read_lane) & ~write_active),
                .lane_request(lane_request),
                .older(older),
                .walker_request(walker_request),
                .scrub_request(scrub_request),
                .grant(grant)
            );

            always @(posedge clk) begin
                if (!rst_n) begin
                    read_lane <= 8'd0;
                    read_walker <= 1'b0;
                    read_scrub <= 1'b0;
                    write_lane <= 8'd0;
                end else begin
                    read_lane <= grant[7:0];
                    read_walker <= grant[8];
                    read_scrub <= grant[9] & ~scrub_clear;
                    write_lane <= read_lane;
                end
            end

            // scrubber
            // A scan read that finds a stale link makes the scrubber's next grant a plain write of zero there.
            // A lane head written to that bucket in between cancels the clear, and the bucket is scanned again.
            wire stale = rdata[VALID] & stale_link(rdata[LAP_HIGH:LAP_LOW], rdata[ADDR_HIGH:ADDR_LOW], pointer_short[rdata[LANE_HIGH:LANE_LOW]]);
            wire head_on_clear = write_active & (head_address == scrub_address);

            always @(posedge clk) begin
                if (!rst_n) begin
                    scrub_address <= 8'd0;
                    scrub_clear <= 1'b0;
                end else if (scrub_clear) begin
                    if (head_on_clear)
                        scrub_clear <= 1'b0;
                    else if (grant[9]) begin
                        scrub_clear <= 1'b0;
                        scrub_address <= scrub_address + 8'd1;
                    end
                end else if (read_scrub) begin
                    if (stale)
                        scrub_clear <= 1'b1;
                    else
                        scrub_address <= scrub_address + 8'd1;
                end
            end

            // bank port
            always @* begin
                head_address = 8'd0;
                bank_wdata = 32'd0;
                bank_address = {8{~sweep_done}} & sweep_address;
                bank_address = bank_address | ({8{grant[8]}} & look_hash[10:3]);
                bank_address = bank_address | ({8{grant[9]}} & scrub_address);
                for (k = 0; k < 8; k = k + 1) begin
                    head_address = head_address | ({8{write_lane[k]}} & request_hash[32*k+3 +: 8]);
                    bank_address = bank_address | ({8{grant[k] | write_lane[k]}} & request_hash[32*k+3 +: 8]);
                    bank_wdata = bank_wdata | ({32{write_lane[k]}} & lane_head[k]);
                end
                bank_ce = ~sweep_done | write_active | (|grant);
                bank_we = ~sweep_done | write_active | (grant[9] & scrub_clear);
            end

            cap_flow_bank u_bank (
                .clk(clk),
                .ce(bank_ce),
                .we(bank_we),
                .addr(bank_address),
                .wdata(bank_wdata),
                .rdata(rdata)
            );

            assign bank_word[b] = rdata;
            assign bank_grant[10*b+9:10*b] = grant;
            assign bank_read_lane[8*b+7:8*b] = read_lane;
            assign bank_read_walker[b] = read_walker;
        end
    endgenerate

    always @* begin
        lane_granted = 8'd0;
        walker_granted = 1'b0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            lane_granted = lane_granted | bank_grant[10*bank +: 8];
            walker_granted = walker_granted | bank_grant[10*bank+8];
        end
    end

    // bucket read by each lane and by the walker, zero without a read, so a hit implies the read
    reg [31:0] response_bucket [0:7];
    reg [31:0] look_bucket;

    always @* begin
        look_bucket = 32'd0;
        for (target = 0; target < 8; target = target + 1)
            response_bucket[target] = 32'd0;
        for (source = 0; source < 8; source = source + 1) begin
            look_bucket = look_bucket | ({32{bank_read_walker[source]}} & bank_word[source]);
            for (target = 0; target < 8; target = target + 1)
                response_bucket[target] = response_bucket[target] | ({32{bank_read_lane[8*source+target]}} & bank_word[source]);
        end
    end

    // lane responses
    // the bucket fields are registered first and the lap is expanded in the next cycle against a pointer
    // that is one cycle later, which only grows and keeps a scrubbed link well inside the eight laps of the field
    reg [7:0] lane_stage1;
    reg [7:0] lane_stage2;
    reg [7:0] bucket_hit;
    reg [23:0] bucket_lane;
    reg [71:0] bucket_addr;
    reg [23:0] bucket_lap;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_response
            wire [31:0] bucket = response_bucket[i];
            wire [2:0] link_lane = bucket_lane[3*i+2:3*i];

            always @(posedge clk) begin
                bucket_hit[i] <= bucket[VALID] & (bucket[TAG_HIGH:TAG_LOW] == request_hash[32*i+26:32*i+11]);
                bucket_lane[3*i+2:3*i] <= bucket[LANE_HIGH:LANE_LOW];
                bucket_addr[9*i+8:9*i] <= bucket[ADDR_HIGH:ADDR_LOW];
                bucket_lap[3*i+2:3*i] <= bucket[LAP_HIGH:LAP_LOW];
            end

            always @(posedge clk) begin
                lane_rsp_bp_lane[3*i+2:3*i] <= link_lane;
                lane_rsp_bp_addr[9*i+8:9*i] <= bucket_addr[9*i+8:9*i];
                lane_rsp_bp_lap[48*i+47:48*i] <= expand_lap(bucket_lap[3*i+2:3*i], pointer_lap[link_lane], pointer_below[link_lane]);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_stage1 <= 8'd0;
            lane_stage2 <= 8'd0;
            lane_rsp_valid <= 8'd0;
            lane_rsp_bp_valid <= 8'd0;
        end else begin
            lane_stage1 <= lane_granted;
            lane_stage2 <= lane_stage1;
            lane_rsp_valid <= lane_stage2;
            lane_rsp_bp_valid <= bucket_hit;
        end
    end

    // walker result, in the same two steps
    reg look_bucket_hit;
    reg [2:0] look_bucket_lane;
    reg [8:0] look_bucket_addr;
    reg [2:0] look_bucket_lap;

    always @(posedge clk) begin
        look_bucket_hit <= look_bucket[VALID] & (look_bucket[TAG_HIGH:TAG_LOW] == look_hash[26:11]);
        look_bucket_lane <= look_bucket[LANE_HIGH:LANE_LOW];
        look_bucket_addr <= look_bucket[ADDR_HIGH:ADDR_LOW];
        look_bucket_lap <= look_bucket[LAP_HIGH:LAP_LOW];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            look_stage1 <= 1'b0;
            look_stage2 <= 1'b0;
            look_done <= 1'b0;
            look_hit <= 1'b0;
        end else begin
            look_stage1 <= walker_granted;
            look_stage2 <= look_stage1;
            look_done <= look_stage2;
            look_hit <= look_bucket_hit;
        end
    end

    always @(posedge clk) begin
        look_lane <= look_bucket_lane;
        look_addr <= look_bucket_addr;
        look_lap <= expand_lap(look_bucket_lap, pointer_lap[look_bucket_lane], pointer_below[look_bucket_lane]);
    end

`ifndef SYNTHESIS
    // a random power-up state is not judged before the first reset
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk)
        if (rst_n === 1'b0)
            reset_seen <= 1'b1;

    // the request registers feed the head write and the response, so a lane's next request must wait for both
    one_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (lane_req_valid & (request_valid | lane_stage1 | lane_stage2)) == 8'd0);
`endif

endmodule
