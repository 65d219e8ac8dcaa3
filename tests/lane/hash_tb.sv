`timescale 1ns / 1ps

module hash_tb;

logic clk = 1'b0;
logic rst_n = 1'b0;

logic         check_valid = 1'b0;
logic [71:0]  check_data = '0;
logic         check_out_valid;
logic         check_out_flag;
logic [31:0]  check_hash;

logic         block_valid = 1'b0;
logic [255:0] block_data = '0;
logic         block_out_valid;
logic         block_out_flag;
logic [31:0]  block_hash;

logic         tuple_valid = 1'b0;
logic         tuple_flag = 1'b0;
logic [295:0] tuple_data = '0;
logic         tuple_out_valid;
logic         tuple_out_flag;
logic [31:0]  tuple_hash;

int errors = 0;
int checked = 0;
bit corrupt = 1'b0;

always #0.5 clk = !clk;

cap_lane_hash #(.BYTES(9)) u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (check_valid),
    .in_flag   (1'b0),
    .in_data   (check_data),
    .out_valid (check_out_valid),
    .out_flag  (check_out_flag),
    .out_hash  (check_hash)
);

cap_lane_hash #(.BYTES(32)) u_block (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (block_valid),
    .in_flag   (1'b0),
    .in_data   (block_data),
    .out_valid (block_out_valid),
    .out_flag  (block_out_flag),
    .out_hash  (block_hash)
);

cap_lane_hash u_tuple (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tuple_valid),
    .in_flag   (tuple_flag),
    .in_data   (tuple_data),
    .out_valid (tuple_out_valid),
    .out_flag  (tuple_out_flag),
    .out_hash  (tuple_hash)
);

// bitwise reference, reflected, over the bytes most significant first
function automatic logic [31:0] crc32c(input logic [295:0] data, input int bytes);
    logic [31:0] value = 32'hFFFFFFFF;
    for (int b = bytes - 1; b >= 0; b--) begin
        value ^= 32'(data[8*b +: 8]);
        for (int j = 0; j < 8; j++)
            value = value[0] ? (value >> 1) ^ 32'h82F63B78 : value >> 1;
    end
    return ~value;
endfunction

task automatic expect_equal(input string name, input logic [31:0] got, input logic [31:0] want);
    checked++;
    if (got !== (corrupt ? want ^ 32'd1 : want)) begin
        errors++;
        if (errors <= 10)
            $display("MISMATCH %s: got %08x, want %08x", name, got, want);
    end
endtask

// two cycles from input to output
task automatic run_check(input logic [71:0] data, input logic [31:0] want);
    @(negedge clk);
    check_data = data;
    check_valid = 1'b1;
    @(negedge clk);
    check_valid = 1'b0;
    @(negedge clk);
    if (!check_out_valid)
        begin errors++; $display("check instance: no valid after two cycles"); end
    expect_equal("check value", check_hash, want);
endtask

task automatic run_block(input logic [255:0] data, input logic [31:0] want);
    @(negedge clk);
    block_data = data;
    block_valid = 1'b1;
    @(negedge clk);
    block_valid = 1'b0;
    @(negedge clk);
    if (!block_out_valid)
        begin errors++; $display("block instance: no valid after two cycles"); end
    expect_equal("32-byte vector", block_hash, want);
endtask

// random tuples back to back, one per cycle, with the flag beside them
task automatic run_tuples(input int count);
    logic [295:0] sent[$];
    logic         flags[$];
    int           received = 0;
    fork
        begin
            for (int n = 0; n < count; n++) begin
                @(negedge clk);
                for (int w = 0; w < 10; w++)
                    tuple_data[32*w +: 32] = $urandom;
                if (n == 0)
                    tuple_data = '0;
                if (n == 1)
                    tuple_data = '1;
                tuple_flag = 1'($urandom);
                tuple_valid = 1'b1;
                sent.push_back(tuple_data);
                flags.push_back(tuple_flag);
            end
            @(negedge clk);
            tuple_valid = 1'b0;
        end
        begin
            while (received < count) begin
                @(posedge clk);
                #0.1;
                if (tuple_out_valid) begin
                    logic [295:0] data = sent.pop_front();
                    logic         flag = flags.pop_front();
                    expect_equal("tuple", tuple_hash, crc32c(data, 37));
                    if (tuple_out_flag !== flag) begin
                        errors++;
                        $display("MISMATCH flag at tuple %0d", received);
                    end
                    received++;
                end
            end
        end
    join
endtask

initial begin
    if ($test$plusargs("corrupt"))
        corrupt = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // reference against the check value of the specification
    expect_equal("reference", crc32c({216'd0, "123456789"}, 9), 32'hE3069283);

    run_check("123456789", 32'hE3069283);
    run_block('0, 32'h8A9136AA);
    run_block('1, 32'h62A8AB43);
    run_block(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f, 32'h46DD794E);
    run_tuples(500);

    $display("hash: %0d checks, %0d errors", checked, errors);
    if (errors != 0)
        $display("FAIL");
    else
        $display("PASS");
    $finish;
end

endmodule
