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
    output reg sweep_done
);

    // bucket word {valid, tag[16:0], lane[2:0], addr[8:0], lap[1:0]}
    localparam VALID = 31;
    localparam TAG_HIGH = 30;
    localparam TAG_LOW = 14;
    localparam LANE_HIGH = 13;
    localparam LANE_LOW = 11;
    localparam ADDR_HIGH = 10;
    localparam ADDR_LOW = 2;
    localparam LAP_HIGH = 1;
    localparam LAP_LOW = 0;

    function [47:0] expand_lap;
        input [1:0] short_lap;
        input [47:0] pointer_lap;
        begin
            expand_lap[1:0] = short_lap;
            expand_lap[47:2] = pointer_lap[47:2] - {45'd0, short_lap > pointer_lap[1:0]};
        end
    endfunction

    // true when the write pointer is 512 positions or more past the link, modulo 2^57
    function stale_link;
        input [1:0] short_lap;
        input [8:0] link_addr;
        input [10:0] pointer;
        reg [1:0] laps_behind;
        reg [11:0] distance;
        begin
            laps_behind = pointer[10:9] - short_lap;
            distance = {1'b0, laps_behind, pointer[8:0]} - {3'd0, link_addr};
            stale_link = |distance[11:9];
        end
    endfunction

    genvar i;
    genvar b;
    integer lane;
    integer bank;
    integer source;
    integer target;

    // write pointers by lane
    wire [47:0] pointer_lap [0:7];
    wire [10:0] pointer_short [0:7];

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_pointer
            assign pointer_lap[i] = wptr[57*i+56:57*i+9];
            assign pointer_short[i] = wptr[57*i+10:57*i];
        end
    endgenerate

    // lane request registers
    reg [7:0] request_valid;
    reg [255:0] request_hash;
    reg [71:0] request_addr;
    reg [383:0] request_lap;
    reg [7:0] lane_granted;

    always @(posedge clk) begin
        if (!rst_n)
            request_valid <= 8'd0;
        else
            request_valid <= lane_req_valid | (request_valid & ~lane_granted);
    end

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
            assign lane_head[i] = {1'b1, request_hash[32*i+27:32*i+11], LANE, request_addr[9*i+8:9*i], request_lap[48*i+1:48*i]};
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

    // walker request
    reg look_stage1;
    reg walker_granted;

    wire look_busy = look_stage1 | look_done;

    // banks
    wire [31:0] bank_word [0:7];
    wire [47:0] bank_lap [0:7];
    wire [79:0] bank_grant;
    wire [63:0] bank_read_lane;
    wire [7:0] bank_read_walker;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            reg [7:0] read_lane;
            reg read_walker;
            reg read_scrub;
            reg [7:0] write_lane;
            reg write_scrub;
            reg [7:0] scrub_address;
            reg scrub_clear;
            reg bank_ce;
            reg bank_we;
            reg [7:0] bank_address;
            reg [31:0] bank_wdata;
            integer k;
            wire [9:0] request;
            wire [9:0] grant;
            wire [31:0] rdata;

            for (i = 0; i < 8; i = i + 1) begin : g_lane_request
                assign request[i] = request_valid[i] & (request_hash[32*i+2:32*i] == b);
            end

            assign request[8] = look_valid & ~look_busy & (look_hash[2:0] == b);
            assign request[9] = ~read_scrub;

            // after a read-modify-write grant the bank takes no grant in the next cycle, whose read would miss the
            // pending write, nor in the cycle of the write itself, so the next access reads at edge 4 or later
            wire read_modify = (|read_lane) | (read_scrub & scrub_clear);
            wire write_active = (|write_lane) | write_scrub;

            cap_flow_arbiter u_arbiter (
                .clk(clk),
                .rst_n(rst_n),
                .enable(sweep_done & ~read_modify & ~write_active),
                .request(request),
                .grant(grant)
            );

            // tag compare side of the scrubber
            wire stale = rdata[VALID] & stale_link(rdata[LAP_HIGH:LAP_LOW], rdata[ADDR_HIGH:ADDR_LOW], pointer_short[rdata[LANE_HIGH:LANE_LOW]]);

            always @(posedge clk) begin
                if (!rst_n) begin
                    read_lane <= 8'd0;
                    read_walker <= 1'b0;
                    read_scrub <= 1'b0;
                    write_lane <= 8'd0;
                    write_scrub <= 1'b0;
                end else begin
                    read_lane <= grant[7:0];
                    read_walker <= grant[8];
                    read_scrub <= grant[9];
                    write_lane <= read_lane;
                    write_scrub <= read_scrub & scrub_clear & stale;
                end
            end

            // a scan read that finds a stale link turns the next access into a clear at the same address, which
            // reads the bucket again and writes only if it is still stale, because a lane may have linked it since
            always @(posedge clk) begin
                if (!rst_n) begin
                    scrub_address <= 8'd0;
                    scrub_clear <= 1'b0;
                end else if (read_scrub) begin
                    if (scrub_clear)
                        scrub_clear <= 1'b0;
                    else if (stale)
                        scrub_clear <= 1'b1;
                    else
                        scrub_address <= scrub_address + 8'd1;
                end
            end

            // bank port
            always @* begin
                bank_ce = ~sweep_done | write_active | (|grant);
                bank_we = ~sweep_done | write_active;
                bank_address = {8{~sweep_done}} & sweep_address;
                bank_address = bank_address | ({8{grant[8]}} & look_hash[10:3]);
                bank_address = bank_address | ({8{grant[9] | write_scrub}} & scrub_address);
                bank_wdata = 32'd0;
                for (k = 0; k < 8; k = k + 1) begin
                    bank_address = bank_address | ({8{grant[k] | write_lane[k]}} & request_hash[32*k+3 +: 8]);
                    bank_wdata = bank_wdata | ({32{write_lane[k]}} & lane_head[k]);
                end
            end

            cap_flow_bank u_bank (
                .clk(clk),
                .ce(bank_ce),
                .we(bank_we),
                .addr(bank_address),
                .wdata(bank_wdata),
                .rdata(rdata)
            );

            // the lap is expanded once per bank, and the responses pick it by the registered grants
            assign bank_word[b] = rdata;
            assign bank_lap[b] = expand_lap(rdata[LAP_HIGH:LAP_LOW], pointer_lap[rdata[LANE_HIGH:LANE_LOW]]);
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

    // lane responses
    reg [7:0] lane_stage1;
    reg [31:0] response_bucket [0:7];
    reg [47:0] response_bucket_lap [0:7];
    reg [31:0] look_bucket;
    reg [47:0] look_bucket_lap;
    wire [7:0] response_hit;
    wire [23:0] response_lane;
    wire [71:0] response_addr;
    wire [383:0] response_lap;

    always @* begin
        look_bucket = 32'd0;
        look_bucket_lap = 48'd0;
        for (target = 0; target < 8; target = target + 1) begin
            response_bucket[target] = 32'd0;
            response_bucket_lap[target] = 48'd0;
        end
        for (source = 0; source < 8; source = source + 1) begin
            look_bucket = look_bucket | ({32{bank_read_walker[source]}} & bank_word[source]);
            look_bucket_lap = look_bucket_lap | ({48{bank_read_walker[source]}} & bank_lap[source]);
            for (target = 0; target < 8; target = target + 1) begin
                response_bucket[target] = response_bucket[target] | ({32{bank_read_lane[8*source+target]}} & bank_word[source]);
                response_bucket_lap[target] = response_bucket_lap[target] | ({48{bank_read_lane[8*source+target]}} & bank_lap[source]);
            end
        end
    end

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_response
            wire [31:0] bucket = response_bucket[i];

            assign response_hit[i] = bucket[VALID] & (bucket[TAG_HIGH:TAG_LOW] == request_hash[32*i+27:32*i+11]);
            assign response_lane[3*i+2:3*i] = bucket[LANE_HIGH:LANE_LOW];
            assign response_addr[9*i+8:9*i] = bucket[ADDR_HIGH:ADDR_LOW];
            assign response_lap[48*i+47:48*i] = response_bucket_lap[i];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_stage1 <= 8'd0;
            lane_rsp_valid <= 8'd0;
            lane_rsp_bp_valid <= 8'd0;
        end else begin
            lane_stage1 <= lane_granted;
            lane_rsp_valid <= lane_stage1;
            lane_rsp_bp_valid <= lane_stage1 & response_hit;
        end
    end

    always @(posedge clk) begin
        lane_rsp_bp_lane <= response_lane;
        lane_rsp_bp_addr <= response_addr;
        lane_rsp_bp_lap <= response_lap;
    end

    // walker result
    wire look_match = look_bucket[VALID] & (look_bucket[TAG_HIGH:TAG_LOW] == look_hash[27:11]);

    always @(posedge clk) begin
        if (!rst_n) begin
            look_stage1 <= 1'b0;
            look_done <= 1'b0;
            look_hit <= 1'b0;
        end else begin
            look_stage1 <= walker_granted;
            look_done <= look_stage1;
            look_hit <= look_stage1 & look_match;
        end
    end

    always @(posedge clk) begin
        look_lane <= look_bucket[LANE_HIGH:LANE_LOW];
        look_addr <= look_bucket[ADDR_HIGH:ADDR_LOW];
        look_lap <= look_bucket_lap;
    end

endmodule
