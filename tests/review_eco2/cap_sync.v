module cap_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

// core and lane periods share a phase pattern every 1,882 ns
localparam longint PATTERN = 1882000;

reg [WIDTH-1:0] stage1;
reg [WIDTH-1:0] stage2;
reg [WIDTH-1:0] late;
int             salt;

integer i;

// The choice is a hash of the time within the clocks' pattern, the bit and a salt drawn from the seed, so
// two trials that start at the same phase of the pattern resolve their synchronizers alike.
function automatic bit resolves_late(input longint moment, input int number, input int bit_index);
    longint unsigned mix;
    mix = (moment % PATTERN) * 64'h9e3779b97f4a7c15;
    mix = mix ^ ({32'd0, number} * 64'hc2b2ae3d27d4eb4f) ^ ({32'd0, bit_index} * 64'h165667b19e3779f9);
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hbf58476d1ce4e5b9;
    mix = mix ^ (mix >> 32);
    return mix[0];
endfunction

initial salt = $urandom;

// A bit that changes may resolve to its old value at the first edge and take the new one at the next,
// so each bit arrives two or three cycles after it changes.
always @(posedge clk) begin
    for (i = 0; i < WIDTH; i = i + 1) begin
        if (d[i] != stage1[i] && !late[i] && resolves_late($time, salt, i)) begin
            late[i] <= 1'b1;
        end else begin
            stage1[i] <= d[i];
            late[i] <= 1'b0;
        end
    end
    stage2 <= stage1;
end

assign q = stage2;

endmodule
