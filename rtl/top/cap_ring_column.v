module cap_ring_column (
    input              clk,
    input              rst_n,

    input              wr_valid,
    input      [8:0]   wr_addr,
    input      [255:0] wr_data,

    input              rd_valid,
    input      [8:0]   rd_addr,

    output reg         ring_phase,

    output reg         col_valid,
    output reg [255:0] col_data
);

reg phase;
reg read_pending;

wire [255:0] bank0_rdata;
wire [255:0] bank1_rdata;

// bank slots by phase
wire read_now = rd_valid & (rd_addr[0] == phase);
wire bank0_ce = phase ? wr_valid & ~wr_addr[0] : rd_valid & ~rd_addr[0];
wire bank1_ce = phase ? rd_valid & rd_addr[0] : wr_valid & wr_addr[0];
wire [7:0] bank0_addr = phase ? wr_addr[8:1] : rd_addr[8:1];
wire [7:0] bank1_addr = phase ? rd_addr[8:1] : wr_addr[8:1];

cap_ring_bank u_bank0 (
    .clk   (clk),
    .ce    (bank0_ce),
    .we    (phase),
    .addr  (bank0_addr),
    .wdata (wr_data),
    .rdata (bank0_rdata)
);

cap_ring_bank u_bank1 (
    .clk   (clk),
    .ce    (bank1_ce),
    .we    (~phase),
    .addr  (bank1_addr),
    .wdata (wr_data),
    .rdata (bank1_rdata)
);

// ring_phase leads the partition's write by its input and output registers, so it runs inverted to phase
always @(posedge clk) begin
    if (!rst_n) begin
        phase <= 1'b0;
        ring_phase <= 1'b1;
        read_pending <= 1'b0;
        col_valid <= 1'b0;
    end else begin
        phase <= ~phase;
        ring_phase <= phase;
        read_pending <= read_now;
        col_valid <= read_pending;
    end
end

// column register, zero without a read
wire take_bank0 = read_pending & phase;
wire take_bank1 = read_pending & ~phase;

always @(posedge clk)
    col_data <= ({256{take_bank0}} & bank0_rdata) | ({256{take_bank1}} & bank1_rdata);

`ifndef SYNTHESIS
// a random power-up state is not judged before the first reset
reg reset_seen;

initial reset_seen = 1'b0;

always @(posedge clk)
    if (rst_n === 1'b0)
        reset_seen <= 1'b1;

// a write outside its slot would meet the read of that bank, or be dropped when there is none
write_in_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 |-> !(wr_valid && wr_addr[0] == phase));
`endif

endmodule
