// Random traffic on every counted source of path_health, checked against counts kept here.

`timescale 1ns/1ps
`include "tracker_defs.vh"

module tb_health;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          clear = 1'b0;
    reg          tick = 1'b0;
    reg  [3:0]   ev_valid = 4'd0;
    reg  [3:0]   ev_ready = 4'd0;
    reg  [255:0] ev_data = 256'd0;
    reg  [3:0]   cand_valid = 4'd0;
    reg  [3:0]   cand_ready = 4'd0;
    reg  [23:0]  cand_path = 24'd0;
    reg  [7:0]   cand_reason = 8'd0;
    reg  [4:0]   commit_valid = 5'd0;
    reg  [19:0]  commit_decision = 20'd0;
    reg  [419:0] commit_op = 420'd0;
    reg          ext_valid = 1'b0;
    reg          ext_write = 1'b0;
    reg  [15:0]  ext_address = 16'd0;
    reg  [31:0]  ext_write_data = 32'd0;
    wire [31:0]  ext_read_data;
    wire         threshold_hit;

    path_health dut (
        .clk(clk), .rst(rst), .clear(clear), .tick(tick),
        .ev_valid(ev_valid), .ev_ready(ev_ready), .ev_data(ev_data),
        .cand_valid(cand_valid), .cand_ready(cand_ready), .cand_path(cand_path), .cand_reason(cand_reason),
        .commit_valid(commit_valid), .commit_decision(commit_decision), .commit_op(commit_op),
        .ext_valid(ext_valid), .ext_write(ext_write), .ext_address(ext_address),
        .ext_write_data(ext_write_data), .ext_read_data(ext_read_data),
        .threshold_hit(threshold_hit)
    );

    always #5 clk = ~clk;

    integer seed = 1;
    integer seed_given;
    integer failures = 0;
    integer cycle = 0;

    task fail(input [8*80-1:0] what, input integer a, input integer b, input integer c);
        begin
            failures = failures + 1;
            if (failures <= 20)
                $display("FAIL %0s (%0d %0d %0d) at cycle %0d", what, a, b, c, cycle);
        end
    endtask

    // MODEL
    // Events of cycle c are applied on the edge that ends cycle c+1, the edge on which the unit
    // counts them.
    reg  [31:0] count [0:3][0:63];      // sends, ACKs, timeouts, rewinds
    reg  [31:0] now;
    reg  [31:0] last_ack [0:63];
    reg         waiting [0:63];
    reg  [31:0] wait_start [0:63];
    reg         fired [0:63];
    reg  [31:0] threshold;
    integer     due_cycles [0:63];      // cycles the threshold has been due without a hit
    reg         due_before [0:63];      // due one cycle earlier, as the unit saw it
    reg         acked_late [0:63];      // ACK in the cycle applied last

    reg  [255:0] late_ev_data;
    reg  [3:0]   late_send, late_ack, late_timeout;
    reg  [4:0]   late_rewind;
    reg  [23:0]  late_cand_path;
    reg  [419:0] late_commit_op;
    reg          late_tick, late_clear;
    reg  [3:0]   seen_send, seen_ack, seen_timeout;
    reg  [4:0]   seen_rewind;
    reg  [255:0] seen_ev_data;
    reg  [23:0]  seen_cand_path;
    reg  [419:0] seen_commit_op;
    reg          seen_tick, seen_clear;

    integer i, j, path;

    task apply_late;
        begin
            if (late_clear) begin
                for (i = 0; i < 64; i = i + 1) begin
                    for (j = 0; j < 4; j = j + 1)
                        count[j][i] = 32'd0;
                    last_ack[i] = now + late_tick;
                    waiting[i] = 1'b0;
                    fired[i] = 1'b0;
                end
            end
            for (i = 0; i < 64; i = i + 1)
                acked_late[i] = 1'b0;
            for (i = 0; i < 4; i = i + 1) begin
                path = late_ev_data[64*i + 36 +: 6];
                if (late_ack[i]) begin
                    acked_late[path] = 1'b1;
                    count[1][path] = count[1][path] + 1;
                    last_ack[path] = now;
                    waiting[path] = 1'b0;
                    fired[path] = 1'b0;
                end
            end
            for (i = 0; i < 4; i = i + 1) begin
                path = late_ev_data[64*i + 36 +: 6];
                if (late_send[i]) begin
                    count[0][path] = count[0][path] + 1;
                    if (!waiting[path]) begin
                        waiting[path] = 1'b1;
                        wait_start[path] = now;
                    end
                end
                path = late_cand_path[6*i +: 6];
                if (late_timeout[i])
                    count[2][path] = count[2][path] + 1;
            end
            for (i = 0; i < 5; i = i + 1) begin
                path = late_commit_op[84*i + 32 +: 6];
                if (late_rewind[i])
                    count[3][path] = count[3][path] + 1;
            end
            now = now + late_tick;
        end
    endtask

    function [31:0] age_of(input integer p);
        reg [31:0] age;
        begin
            age = now - last_ack[p];
            age_of = age > 32'h8000_0000 ? 32'h8000_0000 : age;
        end
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst) begin
            for (i = 0; i < 64; i = i + 1) begin
                for (j = 0; j < 4; j = j + 1)
                    count[j][i] = 32'd0;
                last_ack[i] = 32'd0;
                waiting[i] = 1'b0;
                fired[i] = 1'b0;
                due_cycles[i] = 0;
                due_before[i] = 1'b0;
                acked_late[i] = 1'b0;
            end
            now = 32'd0;
            threshold = 32'd0;
            late_send = 0; late_ack = 0; late_timeout = 0; late_rewind = 0; late_tick = 0; late_clear = 0;
            seen_send = 0; seen_ack = 0; seen_timeout = 0; seen_rewind = 0; seen_tick = 0; seen_clear = 0;
        end else begin
            late_send = seen_send; late_ack = seen_ack; late_timeout = seen_timeout;
            late_rewind = seen_rewind; late_tick = seen_tick; late_clear = seen_clear;
            late_ev_data = seen_ev_data; late_cand_path = seen_cand_path; late_commit_op = seen_commit_op;
            apply_late;
            for (i = 0; i < 4; i = i + 1) begin
                seen_send[i] = ev_valid[i] && ev_ready[i] &&
                               (ev_data[64*i +: 2] == `EV_SEND || ev_data[64*i +: 2] == `EV_RESEND);
                seen_ack[i] = ev_valid[i] && ev_ready[i] && ev_data[64*i +: 2] == `EV_ACK;
                seen_timeout[i] = cand_valid[i] && cand_ready[i] && cand_reason[2*i +: 2] == 2'd0;
            end
            for (i = 0; i < 5; i = i + 1)
                seen_rewind[i] = commit_valid[i] && commit_decision[4*i +: 4] == `DEC_REWOUND;
            seen_ev_data = ev_data; seen_cand_path = cand_path; seen_commit_op = commit_op;
            seen_tick = tick; seen_clear = clear;
        end
    end

    // THRESHOLD CHECK
    // A hit must find its path due in the model one cycle before, when the unit took the path's
    // flags, and a path that stays due must be hit within one visit interval (192 cycles) and
    // the pipeline. An ACK in the cycle between re-arms the path.
    integer hits = 0;
    integer pulses = 0;

    function due(input integer p);
        begin
            due = threshold != 0 && waiting[p] && !fired[p] && now - wait_start[p] >= threshold;
        end
    endfunction

    always @(negedge clk) begin
        if (!rst) begin
            if (threshold_hit)
                pulses = pulses + 1;
            if (dut.hit) begin
                hits = hits + 1;
                if (!due_before[dut.hit_path])
                    fail("hit on a path that is not due", dut.hit_path, now - wait_start[dut.hit_path],
                         waiting[dut.hit_path]);
                if (!acked_late[dut.hit_path])
                    fired[dut.hit_path] = 1'b1;
            end
            for (i = 0; i < 64; i = i + 1) begin
                due_before[i] = due(i);
                due_cycles[i] = due(i) ? due_cycles[i] + 1 : 0;
                if (due_cycles[i] == 200)
                    fail("path due without a hit", i, now - wait_start[i], threshold);
            end
        end
    end

    // HOST ACCESS
    reg  [31:0] value;
    reg  [31:0] low, high;
    integer     reads = 0;

    task host_write(input [15:0] address, input [31:0] data);
        begin
            @(negedge clk);
            ext_valid = 1'b1; ext_write = 1'b1; ext_address = address; ext_write_data = data;
            @(negedge clk);
            ext_valid = 1'b0; ext_write = 1'b0;
        end
    endtask

    // A read lies between the model's value when the request is made and when the answer is taken.
    task host_read(input [15:0] address, output [31:0] data);
        begin
            @(negedge clk);
            ext_valid = 1'b1; ext_write = 1'b0; ext_address = address;
            low = expected(address);
            @(negedge clk);
            ext_valid = 1'b0;
            data = ext_read_data;
            high = expected(address);
            reads = reads + 1;
        end
    endtask

    function [31:0] expected(input [15:0] address);
        begin
            if (address[15:9] == 7'h05 && address[2:0] < 4)
                expected = count[address[2:0]][address[8:3]];
            else if (address[15:9] == 7'h05 && address[2:0] == 4)
                expected = age_of(address[8:3]);
            else
                expected = 32'd0;
        end
    endfunction

    task check_read(input [15:0] address);
        begin
            host_read(address, value);
            if (^value === 1'bx) begin
                fail("read with unknown bits", address, 0, 0);
            end else if (address[15:9] == 7'h05 && address[2:0] == 4) begin
                if (value != low && value != high)
                    fail("ACK age", address[8:3], value, low);
            end else if (value - low > high - low) begin
                fail("counter read outside the counts at request and answer", address, value, low);
            end
        end
    endtask

    // TRAFFIC
    integer rate;                       // percent of cycles a source is active
    integer hot;                        // percent of events sent to path hot_path
    integer hot_path;
    integer path_low, path_span;        // paths drawn from path_low to path_low + path_span - 1
    integer ack_share;                  // percent of lane events that are ACKs
    integer silent_low, silent_span;    // paths that see no ACK
    integer tick_wait = 80;
    reg     traffic = 1'b0;
    reg     directed = 1'b0;            // the scenario drives lane 0 itself
    reg     clear_request = 1'b0;

    function integer pick_path(input integer unused);
        begin
            if ($urandom % 100 < hot)
                pick_path = hot_path;
            else
                pick_path = path_low + $urandom % path_span;
        end
    endfunction

    always @(negedge clk) begin
        if (traffic) begin
            for (i = 0; i < 4; i = i + 1) begin
                ev_valid[i] = $urandom % 100 < rate;
                ev_ready[i] = $urandom % 8 != 0;
                ev_data[64*i +: 64] = {$urandom, $urandom};
                path = pick_path(0);
                ev_data[64*i + 36 +: 6] = path;
                if ($urandom % 100 < ack_share && !(path >= silent_low && path < silent_low + silent_span))
                    ev_data[64*i +: 2] = `EV_ACK;
                else
                    ev_data[64*i +: 2] = $urandom % 8 == 0 ? `EV_IDLE : $urandom % 4 == 0 ? `EV_RESEND : `EV_SEND;
                cand_valid[i] = $urandom % 100 < rate;
                cand_ready[i] = $urandom % 4 != 0;
                cand_reason[2*i +: 2] = $urandom % 3 == 0 ? $urandom : 2'd0;
                cand_path[6*i +: 6] = pick_path(0);
            end
            for (i = 0; i < 5; i = i + 1) begin
                commit_valid[i] = $urandom % 100 < rate;
                commit_decision[4*i +: 4] = $urandom % 3 == 0 ? $urandom : `DEC_REWOUND;
                commit_op[84*i +: 84] = {$urandom, $urandom, $urandom};
                commit_op[84*i + 32 +: 6] = pick_path(0);
            end
        end else if (!directed) begin
            ev_valid = 4'd0; cand_valid = 4'd0; commit_valid = 5'd0;
        end
    end

    // Ticks 80 to 100 cycles apart, clears now and then when asked.
    integer since_tick = 0;
    integer clear_chance = 0;           // per mille per cycle

    always @(negedge clk) begin
        tick = 1'b0;
        clear = 1'b0;
        if (!rst) begin
            since_tick = since_tick + 1;
            if (since_tick >= tick_wait) begin
                tick = 1'b1;
                since_tick = 0;
                tick_wait = 80 + $urandom % 21;
            end
            if ($urandom % 1000 < clear_chance || clear_request)
                clear = 1'b1;
            clear_request = 1'b0;
        end
    end

    // SCENARIOS
    integer n, round, f, gap, start_pulses, start_hits, read_path, read_field, read_number;
    reg [63:0] status;

    task random_reads(input integer total, input integer max_gap);
        begin
            for (read_number = 0; read_number < total; read_number = read_number + 1) begin
                gap = 1 + $urandom % max_gap;
                repeat (gap) @(negedge clk);
                f = $urandom % 16;
                if (f == 15)
                    check_read(16'h0800 + $urandom % 256);
                else if (f == 14)
                    check_read(16'h0A00 + 8 * ($urandom % 64) + 5 + $urandom % 3);
                else
                    check_read(16'h0A00 + 8 * pick_path(0) + $urandom % 5);
            end
        end
    endtask

    task read_all;
        begin
            for (read_path = 0; read_path < 64; read_path = read_path + 1)
                for (read_field = 0; read_field < 5; read_field = read_field + 1) begin
                    check_read(16'h0A00 + 8 * read_path + read_field);
                    if (value != low)
                        fail("quiet read differs from the count", 8 * read_path + read_field, value, low);
                    repeat (2) @(negedge clk);
                end
        end
    endtask

    task read_status;
        begin
            host_read(16'h0901, value); status[31:0] = value;
            repeat (2) @(negedge clk);
            host_read(16'h0902, value); status[63:32] = value;
            repeat (2) @(negedge clk);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        seed_given = seed;
        n = $urandom(seed);
        rate = 100; hot = 0; hot_path = 0; path_low = 0; path_span = 64; ack_share = 40;
        silent_low = 0; silent_span = 0;

        repeat (5) @(negedge clk);
        rst = 1'b0;

        // Reads during the clear that follows reset, then every source at full rate.
        traffic = 1'b1;
        random_reads(60, 3);
        $display("INFO full rate, uniform paths");
        random_reads(1500, 8);

        $display("INFO full rate, every source on one path, reads 3 cycles apart");
        hot = 100;
        for (round = 0; round < 8; round = round + 1) begin
            hot_path = $urandom % 64;
            random_reads(300, 1);
        end
        hot = 30;

        $display("INFO full rate with clears");
        clear_chance = 2;
        random_reads(1500, 8);
        clear_chance = 0;

        traffic = 1'b0;
        repeat (300) @(negedge clk);
        read_all;
        $display("INFO quiet read of every register, %0d reads so far", reads);

        // Threshold: paths 24 to 39 send without ACKs, the others up to 47 are acknowledged. The
        // clear first leaves no path waiting.
        $display("INFO threshold 5 ticks, 16 silent paths");
        clear_request = 1'b1;
        repeat (300) @(negedge clk);
        host_write(16'h0900, 32'd5);
        threshold = 32'd5;
        host_read(16'h0900, value);
        if (value != 32'd5)
            fail("THRESHOLD read back", value, 5, 0);
        start_pulses = pulses;
        rate = 100; hot = 0; path_low = 0; path_span = 48; ack_share = 50; silent_low = 24; silent_span = 16;
        traffic = 1'b1;
        repeat (80 * 12) @(negedge clk);
        ack_share = 100;
        repeat (400) @(negedge clk);
        traffic = 1'b0;
        repeat (300) @(negedge clk);
        read_status;
        if (status != 64'h0000_00FF_FF00_0000)
            fail("status after the silent paths", status[63:32], status[31:0], 0);
        if (pulses - start_pulses != 16)
            fail("threshold pulses", pulses - start_pulses, 16, 0);

        host_write(16'h0901, 32'hFFFF_FFFF);
        read_status;
        if (status != 64'h0000_00FF_0000_0000)
            fail("status after clearing the low half", status[63:32], status[31:0], 0);
        host_write(16'h0902, 32'h0000_0002);
        read_status;
        if (status != 64'h0000_00FD_0000_0000)
            fail("status after clearing path 33", status[63:32], status[31:0], 0);
        host_write(16'h0902, 32'hFFFF_FFFF);
        read_status;
        if (status != 64'd0)
            fail("status after clearing all", status[63:32], status[31:0], 0);

        // Path 33 acknowledged once, then silent again, fires again.
        directed = 1'b1;
        @(negedge clk);
        ev_valid = 4'b0001; ev_ready = 4'b0001;
        ev_data[0 +: 64] = 64'd0; ev_data[0 +: 2] = `EV_ACK; ev_data[36 +: 6] = 6'd33;
        @(negedge clk);
        ev_data[0 +: 2] = `EV_SEND;
        @(negedge clk);
        ev_valid = 4'd0;
        directed = 1'b0;
        repeat (80 * 8) @(negedge clk);
        read_status;
        if (status != 64'h0000_0002_0000_0000)
            fail("status after path 33 fell silent again", status[63:32], status[31:0], 0);
        host_write(16'h0902, 32'hFFFF_FFFF);

        $display("INFO sparse random traffic, threshold 2 ticks, status cleared at random");
        clear_request = 1'b1;
        repeat (300) @(negedge clk);
        host_write(16'h0900, 32'd2);
        threshold = 32'd2;
        start_hits = hits;
        rate = 3; path_low = 0; path_span = 64; ack_share = 50; silent_span = 0;
        traffic = 1'b1;
        for (round = 0; round < 20; round = round + 1) begin
            random_reads(60, 12);
            host_write(16'h0901 + $urandom % 2, $urandom);
        end
        traffic = 1'b0;
        if (hits - start_hits < 10)
            fail("too few threshold hits in sparse traffic", hits - start_hits, 10, 0);
        repeat (300) @(negedge clk);
        read_all;

        $display("INFO clear in quiet, then read during the clear");
        clear_request = 1'b1;
        random_reads(40, 3);
        repeat (300) @(negedge clk);
        read_all;

        $display("INFO %0d reads, %0d threshold hits, %0d pulses", reads, hits, pulses);
        if (hits != pulses)
            fail("hits and pulses differ", hits, pulses, 0);
        if (failures == 0)
            $display("PASS tb_health seed %0d", seed_given);
        else
            $display("DONE tb_health seed %0d with %0d failures", seed_given, failures);
        $finish;
    end

endmodule
