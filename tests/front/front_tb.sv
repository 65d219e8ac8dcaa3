`timescale 1ns / 1ps

module front_tb;

parameter int DEPTH = 4;

logic         core_clk = 1'b0;
logic         core_rst_n = 1'b0;
logic         lane_fclk = 1'b0;
logic         lane_rst_n = 1'b0;
logic [15:0]  lane_data = '0;
logic         lane_frame = 1'b0;
logic         flow_ready = 1'b0;
logic         fifo_valid;
logic         fifo_pop;
logic [255:0] fifo_data;
logic [5:0]   fifo_bytes;
logic         fifo_sop;
logic         fifo_eop;
logic         fifo_cut;
logic         fifo_req;
logic         core_run;
logic         lane_up;
logic [15:0]  discard_count;
logic [3:0]   drop_count;
logic         early_cut;
int           early_cuts = 0;

bit lane_clock_on = 1'b1;
int errors = 0;
int dropped = 0;

cap_lane_front #(
    .FIFO_DEPTH (DEPTH)
) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_fclk     (lane_fclk),
    .lane_rst_n    (lane_rst_n),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .lane_data     (lane_data),
    .lane_frame    (lane_frame),
    .fifo_valid    (fifo_valid),
    .fifo_pop      (fifo_pop),
    .fifo_data     (fifo_data),
    .fifo_bytes    (fifo_bytes),
    .fifo_sop      (fifo_sop),
    .fifo_eop      (fifo_eop),
    .fifo_cut      (fifo_cut),
    .fifo_req      (fifo_req),
    .core_run      (core_run),
    .lane_up       (lane_up),
    .discard_count (discard_count),
    .drop_count    (drop_count),
    .count_hold    (),
    .early_cut     (early_cut),
    .early_taken   (early_cut && !core_run),
    .sop_taken     (fifo_pop && fifo_sop),
    .flow_ready    (flow_ready)
);

// packets cut before their first word, taken one a cycle as the writer would
always @(posedge core_clk)
    if (early_cut && !core_run)
        early_cuts++;

task automatic fail(string message);
    errors++;
    if (errors <= 20)
        $display("ERROR at %0t: %s", $realtime, message);
endtask

always #0.4705 core_clk = ~core_clk;

always begin
    #1.0;
    if (lane_clock_on)
        lane_fclk = ~lane_fclk;
end

// packet content follows from its number and length
function automatic logic [7:0] packet_byte(int number, int length, int index);
    if (index == 0)
        return 8'(number >> 8);
    if (index == 1)
        return 8'(number);
    if (index == 2)
        return 8'(length >> 8);
    if (index == 3)
        return 8'(length);
    return 8'(number * 29 + index * 7);
endfunction

// lane pins, centre aligned
task automatic send(int number, int length);
    for (int half = 0; half < length / 2; half++) begin
        if (half % 2 == 0)
            @(negedge lane_fclk);
        else
            @(posedge lane_fclk);
        #0.5;
        lane_data = {packet_byte(number, length, 2 * half), packet_byte(number, length, 2 * half + 1)};
        lane_frame = 1'b1;
    end
    if ((length / 2) % 2 == 1) begin
        @(posedge lane_fclk);
        #0.5;
        lane_frame = 1'b0;
    end
    @(negedge lane_fclk);
    #0.5;
    lane_frame = 1'b0;
endtask

task automatic idle(int cycles);
    repeat (cycles) @(negedge lane_fclk);
endtask

// core side consumer, pops in the cycle after an entry appears
logic seen;
bit   hold_pop = 1'b0;
assign fifo_pop = seen && fifo_valid && !hold_pop;

int          received [$];
int          received_cut [$];
logic [7:0]  bytes [$];
bit          open_packet;
int          entries;
int          open_requests [$];
int          requests;
int          mark_only;

always @(posedge core_clk) begin
    if (!core_run) begin
        seen <= 1'b0;
        open_packet = 1'b0;
        open_requests.delete();
    end else begin
        seen <= fifo_valid && !fifo_pop;
        if (fifo_pop) begin
            if (fifo_sop) begin
                if (open_packet)
                    fail("start of packet inside a packet");
                open_packet = 1'b1;
                bytes.delete();
                entries = 0;
                open_requests.push_back(0);
            end
            if (fifo_bytes != 0 && !open_packet)
                fail("data outside a packet");
            if (fifo_bytes > 32)
                fail($sformatf("%0d bytes in one entry", fifo_bytes));
            if (fifo_bytes == 0 && (fifo_sop || fifo_eop || fifo_cut))
                fail("mark-only entry with packet marks");
            if (fifo_bytes == 0 && !fifo_req)
                fail("empty entry without a mark");
            if (!fifo_eop && fifo_bytes != 0 && fifo_bytes != 32)
                fail("short word inside a packet");
            for (int k = 0; k < fifo_bytes; k++)
                bytes.push_back(fifo_data[8*k +: 8]);
            if (fifo_bytes != 0)
                entries++;
            if (fifo_req) begin
                requests++;
                if (fifo_bytes == 0)
                    mark_only++;
                if (open_requests.size() == 0)
                    fail("request mark with no packet waiting");
                else begin
                    if (open_requests[0] >= 96 && open_requests[0] != 96)
                        fail("request mark after the third word");
                    void'(open_requests.pop_front());
                end
                if (open_packet && fifo_bytes != 0 && bytes.size() < 96 && !fifo_eop)
                    fail($sformatf("request mark after %0d bytes", bytes.size()));
            end
            if (open_packet && fifo_bytes != 0 && !fifo_req && bytes.size() >= 96 && bytes.size() - fifo_bytes < 96
                && open_requests.size() == 1)
                fail("third word without request mark");
            if (fifo_eop && open_packet) begin
                int number;
                int length;
                number = {bytes[0], bytes[1]};
                length = bytes.size() < 4 ? bytes.size() : {bytes[2], bytes[3]};
                if (fifo_cut != (length > 9224))
                    fail($sformatf("packet %0d of %0d bytes has cut %b", number, length, fifo_cut));
                if (bytes.size() != (length > 9224 ? 9224 : length))
                    fail($sformatf("packet %0d of %0d bytes arrived with %0d", number, length, bytes.size()));
                for (int k = 4; k < bytes.size(); k++)
                    if (bytes[k] != packet_byte(number, length, k)) begin
                        fail($sformatf("packet %0d byte %0d", number, k));
                        break;
                    end
                received.push_back(number);
                received_cut.push_back(fifo_cut);
                open_packet = 1'b0;
            end
        end
    end
end

// entries that met a full fifo since the lane side's last reset, against the drop count, which wraps at its width
int full_entries = 0;

function automatic bit drops_agree();
    return drop_count == (full_entries & ((1 << $bits(drop_count)) - 1));
endfunction

always @(posedge dut.lane_clk) begin
    if (!dut.lane_reset_n)
        full_entries = 0;
    else if (dut.entry_valid && dut.u_fifo.write_full) begin
        dropped++;
        full_entries++;
    end
end

function automatic bit got(int number);
    foreach (received[i])
        if (received[i] == number)
            return 1'b1;
    return 1'b0;
endfunction

task automatic expect_packets(int first, int last, string phase);
    for (int n = first; n <= last; n++)
        if (!got(n))
            fail($sformatf("%s: packet %0d missing", phase, n));
endtask

task automatic check_drops(string phase);
    if (dropped != 0)
        fail($sformatf("%s: %0d entries met a full fifo", phase, dropped));
    dropped = 0;
endtask

int lengths [] = '{68, 96, 94, 92, 100, 2, 6, 128, 1500, 130, 4, 9224, 9300, 9226, 70};
int discards;
realtime started;

initial begin
    #20;
    lane_rst_n = 1'b1;
    #10;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    flow_ready = 1'b1;
    started = $realtime;
    wait (core_run);
    $display("core_run after %0.1f ns", $realtime - started);
    if (!lane_up)
        #5;
    if (!lane_up)
        fail("lane_up low while running");

    // packet formats
    foreach (lengths[i]) begin
        send(100 + i, lengths[i]);
        idle(i % 3);
    end
    idle(60);
    expect_packets(100, 100 + lengths.size() - 1, "formats");
    if (received_cut.sum() != 2)
        fail("cut packets");
    check_drops("formats");

    // minimum packets back to back
    for (int n = 0; n < 40; n++)
        send(200 + n, 68);
    idle(60);
    expect_packets(200, 239, "back to back");
    check_drops("back to back");
    if (requests != received.size())
        fail($sformatf("%0d request marks for %0d packets", requests, received.size()));

    // discard while flow_ready is low
    discards = discard_count;
    @(posedge core_clk);
    flow_ready <= 1'b0;
    idle(4);
    send(300, 200);
    send(301, 68);
    flow_ready <= 1'b1;
    idle(4);
    send(302, 68);
    idle(60);
    if (got(300) || got(301) || !got(302))
        fail("discard while flow_ready low");
    if (discard_count != discards + 2)
        fail($sformatf("discard count %0d, expected %0d", discard_count, discards + 2));

    // core reset alone in mid traffic
    fork
        send(400, 1500);
        begin
            idle(100);
            @(posedge core_clk);
            core_rst_n <= 1'b0;
            repeat (3) @(posedge core_clk);
            core_rst_n <= 1'b1;
        end
    join
    send(401, 68);
    idle(60);
    if (got(400) || !got(401))
        fail("core reset in mid traffic");
    check_drops("core reset");

    // lane reset alone in mid traffic
    fork
        send(500, 1500);
        begin
            idle(100);
            lane_rst_n = 1'b0;
            idle(3);
            lane_rst_n = 1'b1;
        end
    join
    idle(30);
    send(501, 68);
    idle(60);
    if (got(500) || !got(501))
        fail("lane reset in mid traffic");
    check_drops("lane reset");

    // lane reset with the lane clock stopped
    lane_clock_on = 1'b0;
    #20;
    lane_rst_n = 1'b0;
    #20;
    lane_rst_n = 1'b1;
    #10;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (3) @(posedge core_clk);
    core_rst_n <= 1'b1;
    #400;
    if (core_run)
        fail("core_run high with the lane clock stopped");
    lane_clock_on = 1'b1;
    started = $realtime;
    wait (core_run);
    $display("core_run %0.1f ns after the lane clock restarted", $realtime - started);
    send(600, 68);
    idle(60);
    if (!got(600))
        fail("first packet after the lane clock restarted");

    // runts back to back
    dropped = 0;
    for (int n = 0; n < 20; n++)
        send(700 + n, 2);
    idle(60);
    $display("runts: %0d entries met a full fifo", dropped);
    check_drops("runts");

    // the drop count at the output follows the lane side's count since its last reset
    idle(10);
    if (!drops_agree())
        fail($sformatf("drop count %0d, %0d entries met a full fifo since the lane reset", drop_count, full_entries));

    // a core side that takes nothing for a while, so the fifo fills and later entries are dropped
    hold_pop = 1'b1;
    for (int n = 0; n < DEPTH + 4; n++)
        send(800 + n, 2);
    idle(60);
    hold_pop = 1'b0;
    idle(20);
    $display("held fifo: %0d entries met a full fifo, drop count %0d", full_entries, drop_count);
    if (full_entries == 0)
        fail("no entry met a full fifo while the core side took nothing");
    if (!drops_agree())
        fail($sformatf("drop count %0d after the held fifo, %0d entries met a full fifo since the lane reset", drop_count, full_entries));

    $display("packets %0d, request marks %0d (%0d mark-only), discards %0d", received.size(), requests, mark_only, discard_count);
    if (errors == 0)
        $display("RESULT depth %0d pass", DEPTH);
    else
        $fatal(1, "RESULT depth %0d fail errors %0d", DEPTH, errors);
    $finish;
end

initial begin
    #300000;
    $fatal(1, "RESULT depth %0d fail time-out", DEPTH);
end

endmodule
