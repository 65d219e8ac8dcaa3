module cap_export (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         wk_valid,
    input  wire [255:0] wk_data,
    input  wire [31:0]  wk_keep,
    input  wire         wk_last,
    output reg          wk_credit,

    input  wire         rsp_valid,
    input  wire [255:0] rsp_data,
    output wire         rsp_take,
    output wire         rsp_sent,

    output reg  [255:0] exp_tdata,
    output reg  [31:0]  exp_tkeep,
    output reg          exp_tlast,
    output reg          exp_tvalid,
    input  wire         exp_tready
);

    // walker queue
    // eight entries cover the walker's credit loop of eight cycles from spend to reuse
    reg [288:0] queue_word [0:7];
    reg [2:0]   write_index;
    reg [2:0]   read_index;
    reg [3:0]   queue_count;

    wire [288:0] head_word = queue_word[read_index];
    wire         head_last = head_word[288];
    wire         queue_ready = queue_count != 4'd0;

    // record boundary arbitration
    reg  in_record;
    reg  skid_valid;

    wire take_response = ~skid_valid & ~in_record & rsp_valid;
    wire take_queue = ~skid_valid & queue_ready & ~take_response;
    wire stage_valid = take_response | take_queue;

    wire [255:0] stage_data = take_response ? rsp_data : head_word[255:0];
    wire [31:0]  stage_keep = take_response ? 32'hffffffff : head_word[287:256];
    wire         stage_last = take_response | head_last;

    assign rsp_take = take_response;

    always @(posedge clk)
        if (wk_valid)
            queue_word[write_index] <= {wk_last, wk_keep, wk_data};

    always @(posedge clk)
        if (!rst_n) begin
            write_index <= 3'd0;
            read_index <= 3'd0;
            queue_count <= 4'd0;
            in_record <= 1'b0;
            wk_credit <= 1'b0;
        end else begin
            if (wk_valid)
                write_index <= write_index + 3'd1;
            if (take_queue)
                read_index <= read_index + 3'd1;
            queue_count <= queue_count + {3'd0, wk_valid} - {3'd0, take_queue};
            if (take_queue)
                in_record <= ~head_last;
            wk_credit <= take_queue;
        end

    // skid register
    reg [255:0] skid_data;
    reg [31:0]  skid_keep;
    reg         skid_last;
    reg         skid_response;

    always @(posedge clk)
        if (stage_valid & ~skid_valid) begin
            skid_data <= stage_data;
            skid_keep <= stage_keep;
            skid_last <= stage_last;
            skid_response <= take_response;
        end

    // output register
    // exp_tready drives only these hold selects and the skid valid, so the
    // queue and the arbitration see registered state alone
    reg  exp_response;

    wire output_load = exp_tready | ~exp_tvalid;
    wire output_fill = output_load & (skid_valid | stage_valid);

    always @(posedge clk)
        if (!rst_n) begin
            exp_tvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (output_load)
                exp_tvalid <= skid_valid | stage_valid;
            skid_valid <= output_load ? 1'b0 : (skid_valid | stage_valid);
        end

    always @(posedge clk)
        if (output_fill)
            exp_tdata <= skid_valid ? skid_data : stage_data;

    always @(posedge clk)
        if (!rst_n) begin
            exp_tkeep <= 32'd0;
            exp_tlast <= 1'b0;
            exp_response <= 1'b0;
        end else if (output_fill) begin
            exp_tkeep <= skid_valid ? skid_keep : stage_keep;
            exp_tlast <= skid_valid ? skid_last : stage_last;
            exp_response <= skid_valid ? skid_response : take_response;
        end

    // response leaving the port
    reg ready_held;
    reg response_offered;

    always @(posedge clk)
        if (!rst_n) begin
            ready_held <= 1'b0;
            response_offered <= 1'b0;
        end else begin
            ready_held <= exp_tready;
            response_offered <= exp_tvalid & exp_response;
        end

    assign rsp_sent = ready_held & response_offered;

`ifndef SYNTHESIS
    // a random power-up state is not judged before the first reset
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk)
        if (rst_n === 1'b0)
            reset_seen <= 1'b1;

    // protocol checks
    queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 |-> !(wk_valid && queue_count == 4'd8));
`endif

endmodule
