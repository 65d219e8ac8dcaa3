`timescale 1ns / 1ps

module fifo_tb;

parameter int DEPTH = 4;

localparam int WIDTH = 32;
localparam int LENGTH = 2 * DEPTH;
localparam int PW = (LENGTH > 8) ? 4 : 3;
localparam int WORDS = 3000;

logic             write_clk = 1'b0;
logic             read_clk = 1'b0;
logic             write_rst_n = 1'b0;
logic             read_rst_n = 1'b0;
logic             write_enable = 1'b0;
logic [WIDTH-1:0] write_data = '0;
logic             write_full;
logic             read_enable;
logic [WIDTH-1:0] read_data;
logic             read_valid;

realtime write_half;
realtime read_half;
int      write_gap;
int      read_gap;
int      errors = 0;
int      written;
int      taken;
int      full_cycles;
int      write_wraps;
int      read_wraps;
bit      running = 1'b0;
logic    [PW-1:0] codes [LENGTH];

cap_lane_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
) dut (
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .write_enable (write_enable),
    .write_data   (write_data),
    .write_full   (write_full),
    .scan_en      (1'b0),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .read_enable  (read_enable),
    .read_data    (read_data),
    .read_valid   (read_valid)
);

// expected codes, built by reflection
initial begin
    logic [PW-1:0] full_code [1 << PW];
    int size;
    full_code[0] = 0;
    full_code[1] = 1;
    size = 2;
    while (size < (1 << PW)) begin
        for (int i = 0; i < size; i++)
            full_code[2 * size - 1 - i] = full_code[i] | PW'(size);
        size = 2 * size;
    end
    for (int i = 0; i < LENGTH; i++)
        codes[i] = full_code[((1 << PW) - LENGTH) / 2 + i];
end

function automatic int decode(logic [PW-1:0] code);
    for (int i = 0; i < LENGTH; i++)
        if (codes[i] == code)
            return i;
    return -1;
endfunction

task automatic fail(string message);
    errors++;
    if (errors <= 40)
        $display("ERROR depth %0d at %0t: %s", DEPTH, $realtime, message);
endtask

always #(write_half) write_clk = ~write_clk;
always #(read_half) read_clk = ~read_clk;

// producer holds each word until the fifo takes it
always @(posedge write_clk) begin
    if (write_rst_n && running) begin
        if (write_enable && !write_full)
            written <= written + 1;
        if (write_enable && !write_full && written + 1 == WORDS)
            write_enable <= 1'b0;
        else if (!write_enable || !write_full) begin
            write_enable <= ($urandom_range(99) >= write_gap) && (written + (write_enable && !write_full) < WORDS);
            write_data <= written + (write_enable && !write_full);
        end
    end
end

// consumer pops in the cycle after an entry appears, with random stalls
logic seen;
logic stall;

assign read_enable = seen && read_valid && !stall;

always @(posedge read_clk) begin
    if (!read_rst_n) begin
        seen <= 1'b0;
        stall <= 1'b0;
    end else begin
        seen <= read_valid && !read_enable;
        stall <= $urandom_range(99) < read_gap;
        if (read_enable) begin
            if (read_data !== WIDTH'(taken))
                fail($sformatf("read %0d, expected %0d", read_data, taken));
            taken <= taken + 1;
        end
    end
end

// one bit per pointer step, wrap included
logic [PW-1:0] write_gray_last;
logic [PW-1:0] read_gray_last;

always @(posedge write_clk) begin
    write_gray_last <= dut.write_gray;
    if (write_rst_n && dut.write_gray != write_gray_last) begin
        if ($countones(dut.write_gray ^ write_gray_last) != 1)
            fail($sformatf("write pointer %b to %b", write_gray_last, dut.write_gray));
        if (decode(dut.write_gray) != (decode(write_gray_last) + 1) % LENGTH)
            fail($sformatf("write pointer %b does not follow %b", dut.write_gray, write_gray_last));
        if (decode(dut.write_gray) == 0)
            write_wraps++;
    end
end

always @(posedge read_clk) begin
    read_gray_last <= dut.read_gray;
    if (read_rst_n && dut.read_gray != read_gray_last) begin
        if ($countones(dut.read_gray ^ read_gray_last) != 1)
            fail($sformatf("read pointer %b to %b", read_gray_last, dut.read_gray));
        if (decode(dut.read_gray) != (decode(read_gray_last) + 1) % LENGTH)
            fail($sformatf("read pointer %b does not follow %b", dut.read_gray, read_gray_last));
        if (decode(dut.read_gray) == 0)
            read_wraps++;
    end
end

// full and empty against the pointers each side sees
always @(posedge write_clk) begin
    if (write_rst_n) begin
        int seen_reads;
        int level;
        seen_reads = decode(dut.read_gray_sync);
        level = (written % LENGTH - seen_reads + LENGTH) % LENGTH;
        if (seen_reads < 0)
            fail($sformatf("synchronized read pointer %b is no code", dut.read_gray_sync));
        else if (level > DEPTH)
            fail($sformatf("write side holds %0d entries", level));
        else if (write_full != (level == DEPTH))
            fail($sformatf("full %b with %0d entries", write_full, level));
        if (write_full)
            full_cycles++;
    end
end

always @(posedge read_clk) begin
    if (read_rst_n) begin
        int seen_writes;
        seen_writes = decode(dut.write_gray_sync);
        if (seen_writes < 0)
            fail($sformatf("synchronized write pointer %b is no code", dut.write_gray_sync));
        else if (read_valid != (seen_writes != taken % LENGTH))
            fail($sformatf("valid %b with write pointer %0d and read pointer %0d", read_valid, seen_writes, taken % LENGTH));
    end
end

task automatic run_ratio(realtime write_period, realtime read_period, int write_stall, int read_stall);
    int timeout;
    int words_before;
    int full_before;
    running = 1'b0;
    write_rst_n = 1'b0;
    read_rst_n = 1'b0;
    write_enable = 1'b0;
    write_half = write_period / 2.0;
    read_half = read_period / 2.0;
    write_gap = write_stall;
    read_gap = read_stall;
    repeat (4) @(posedge write_clk);
    repeat (4) @(posedge read_clk);
    written = 0;
    taken = 0;
    words_before = errors;
    full_before = full_cycles;
    #($urandom_range(1000) * 0.001);
    @(posedge write_clk);
    write_rst_n <= 1'b1;
    @(posedge read_clk);
    read_rst_n <= 1'b1;
    running = 1'b1;
    timeout = 0;
    while ((taken < WORDS || read_valid) && timeout < 200 * WORDS) begin
        @(posedge read_clk);
        timeout++;
    end
    repeat (8) @(posedge write_clk);
    if (taken != WORDS)
        fail($sformatf("%0d of %0d words taken", taken, WORDS));
    if (read_valid)
        fail("valid after the last word");
    if (write_full)
        fail("full after the last word");
    if (dut.write_gray != dut.read_gray)
        fail("pointers differ after the last word");
    $display("ratio write %0.3f ns read %0.3f ns: %0d words, full in %0d write cycles, errors %0d",
             write_period, read_period, taken, full_cycles - full_before, errors - words_before);
endtask

initial begin
    write_half = 1.0;
    read_half = 0.4705;
    full_cycles = 0;
    write_wraps = 0;
    read_wraps = 0;
    run_ratio(2.0, 0.941, 0, 0);
    run_ratio(2.0, 0.941, 20, 50);
    run_ratio(2.0, 3.1, 0, 0);
    run_ratio(2.0, 5.3, 10, 30);
    run_ratio(0.941, 0.977, 0, 20);
    if (full_cycles == 0)
        fail("the fifo never filled");
    if (write_wraps < 10 || read_wraps < 10)
        fail("too few pointer wraps");
    if (errors == 0)
        $display("RESULT depth %0d pass wraps %0d full %0d", DEPTH, write_wraps, full_cycles);
    else
        $fatal(1, "RESULT depth %0d fail errors %0d", DEPTH, errors);
    $finish;
end

endmodule
