// Unit testbench of event_trace: triggers, split, readout, full-rate recording and reset.

`timescale 1ns/1ps
`include "tracker_defs.vh"

`ifndef ROLL
`define ROLL 17
`endif

module tb_event_trace;

    localparam ROLL    = `ROLL;
    localparam LOG_MAX = 200000;
    localparam LATENCY = 100;           // bound on commit-to-pick delay used by the checks

    localparam [7:0] A_CONTROL          = 8'h00;
    localparam [7:0] A_STATUS           = 8'h01;
    localparam [7:0] A_TRIGGER_ENABLE   = 8'h02;
    localparam [7:0] A_RECORD           = 8'h03;
    localparam [7:0] A_MATCH            = 8'h04;
    localparam [7:0] A_MATCH_MASK       = 8'h05;
    localparam [7:0] A_PRE              = 8'h06;
    localparam [7:0] A_TRIGGER_POSITION = 8'h07;
    localparam [7:0] A_START            = 8'h08;
    localparam [7:0] A_COUNT            = 8'h09;
    localparam [7:0] A_TRIGGER_TIME     = 8'h0A;
    localparam [7:0] A_TRIGGER_TIME_HI  = 8'h0B;
    localparam [7:0] A_WRITE_POINTER    = 8'h0C;
    localparam [7:0] A_READ_POINTER     = 8'h0D;
    localparam [7:0] A_DROPS            = 8'h10;
    localparam [7:0] A_WINDOW           = 8'h80;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg  [4:0]   commit_valid = 5'd0;
    reg  [419:0] commit_op = 420'd0;
    reg  [19:0]  commit_decision = 20'd0;
    reg  [3:0]   link_lost = 4'd0;
    reg          threshold_hit = 1'b0;
    reg          ext_valid = 1'b0;
    reg          ext_write = 1'b0;
    reg  [7:0]   ext_address = 8'd0;
    reg  [31:0]  ext_write_data = 32'd0;
    wire [31:0]  ext_read_data;
    wire         capture_done;

    event_trace #(.ROLL_BITS(ROLL)) dut (
        .clk(clk), .rst(rst),
        .commit_valid(commit_valid), .commit_op(commit_op), .commit_decision(commit_decision),
        .link_lost(link_lost), .threshold_hit(threshold_hit),
        .ext_valid(ext_valid), .ext_write(ext_write), .ext_address(ext_address),
        .ext_write_data(ext_write_data), .ext_read_data(ext_read_data), .capture_done(capture_done)
    );

    always #6.25 clk = ~clk;

    integer seed, seed_given;
    integer failures = 0;
    integer checks = 0;

    task fail;
        input [8*120-1:0] message;
        begin
            $display("FAIL %0s at %0t", message, $time);
            failures = failures + 1;
        end
    endtask

    // COMMIT LOG
    // Every commit driven is logged with its cycle, which is the unit's own time count.
    reg  [63:0] log_time     [0:LOG_MAX-1];
    reg  [2:0]  log_source   [0:LOG_MAX-1];
    reg  [24:0] log_key      [0:LOG_MAX-1];
    reg  [23:0] log_psn      [0:LOG_MAX-1];
    reg         log_found    [0:LOG_MAX-1];
    integer     log_count;

    // Record filter and capture window as the testbench set them.
    reg  [4:0]  expect_sources;
    reg  [7:0]  expect_opcodes;
    reg  [63:0] arm_time;               // commits after this cycle are recorded

    function eligible;
        input integer k;
        eligible = log_time[k] > arm_time && expect_sources[log_source[k]]
                   && expect_opcodes[log_key[k][18:16]];
    endfunction

    // TRAFFIC
    // mode 0: idle; 1: random at one chance in `rate` per source; 2: banks together on even
    // cycles and the SRAM path every cycle; 3: all five sources every cycle
    integer     mode = 0;
    integer     rate = 4;
    reg         avoid_conn_enable = 1'b0;
    reg  [9:0]  avoid_conn = 10'd0;
    reg  [63:0] cycle = 64'd0;

    // A scripted commit for the next cycle, on top of the traffic
    reg         inject = 1'b0;
    reg  [2:0]  inject_source;
    reg  [24:0] inject_key;
    reg  [23:0] inject_psn;
    integer     inject_log;

    reg  [83:0] op;
    reg  [24:0] key;
    reg  [23:0] psn;
    integer     src;

    always @(negedge clk) begin
        cycle = dut.time_now;
        commit_valid = 5'd0;
        for (src = 0; src < 5; src = src + 1) begin
            case (mode)
                1: commit_valid[src] = ($random(seed) % rate) == 0;
                2: commit_valid[src] = src == 4 ? 1'b1 : cycle[0] == 1'b0;
                3: commit_valid[src] = 1'b1;
                default: commit_valid[src] = 1'b0;
            endcase
            key = $random(seed);
            psn = $random(seed);
            if (avoid_conn_enable && key[9:0] == avoid_conn)
                key[9:0] = avoid_conn ^ 10'h001;
            if (inject && inject_source == src) begin
                commit_valid[src] = 1'b1;
                key = inject_key;
                psn = inject_psn;
            end
            op = $random(seed);
            op[83:50] = {$random(seed), $random(seed)};
            op[`OP_CODE] = key[18:16];
            op[`OP_PSN]  = psn;
            op[`OP_PATH] = key[15:10];
            op[`OP_LINK] = key[20:19];
            op[`OP_CONN] = key[9:0];
            commit_op[84*src +: 84] = op;
            commit_decision[4*src +: 4] = key[24:21];
            if (commit_valid[src]) begin
                if (log_count >= LOG_MAX) begin
                    $display("FAIL commit log full");
                    $finish;
                end
                log_time[log_count]   = cycle;
                log_source[log_count] = src;
                log_key[log_count]    = key;
                log_psn[log_count]    = psn;
                log_found[log_count]  = 1'b0;
                if (inject && inject_source == src)
                    inject_log = log_count;
                log_count = log_count + 1;
            end
        end
        inject = 1'b0;
    end

    // Deepest source queue seen, per traffic mode
    integer deepest [0:3];
    integer q;

    initial
        for (q = 0; q < 4; q = q + 1)
            deepest[q] = 0;

    always @(posedge clk)
        for (q = 0; q < 5; q = q + 1)
            if (dut.recording && dut.queue_used[5*q +: 5] > deepest[mode])
                deepest[mode] = dut.queue_used[5*q +: 5];

    // HOST ACCESS
    // Accesses are twelve cycles apart or more, as the QSPI port delivers them.
    reg        read_last = 1'b0;
    reg        idle_seen_nonzero = 1'b0;

    always @(posedge clk)
        read_last <= ext_valid & ~ext_write;

    always @(negedge clk)
        if (!read_last && ext_read_data != 32'd0 && !rst && $time > 100)
            idle_seen_nonzero = 1'b1;

    task host_write;
        input [7:0]  address;
        input [31:0] data;
        begin
            @(negedge clk);
            ext_valid = 1'b1;
            ext_write = 1'b1;
            ext_address = address;
            ext_write_data = data;
            @(negedge clk);
            ext_valid = 1'b0;
            ext_write = 1'b0;
            repeat (11) @(negedge clk);
        end
    endtask

    // Read data is taken during the cycle after the access cycle.
    task host_read;
        input  [7:0]  address;
        output [31:0] data;
        begin
            @(negedge clk);
            ext_valid = 1'b1;
            ext_write = 1'b0;
            ext_address = address;
            @(negedge clk);
            ext_valid = 1'b0;
            data = ext_read_data;
            repeat (11) @(negedge clk);
        end
    endtask

    task expect_register;
        input [7:0]       address;
        input [31:0]      value;
        input [8*40-1:0]  name;
        reg   [31:0]      got;
        begin
            host_read(address, got);
            checks = checks + 1;
            if (got !== value) begin
                $display("FAIL %0s read 0x%08h, expected 0x%08h", name, got, value);
                failures = failures + 1;
            end
        end
    endtask

    task arm;
        begin
            @(negedge clk);
            ext_valid = 1'b1;
            ext_write = 1'b1;
            ext_address = A_CONTROL;
            ext_write_data = 32'd1;
            arm_time = dut.time_now;
            @(negedge clk);
            ext_valid = 1'b0;
            ext_write = 1'b0;
            repeat (11) @(negedge clk);
        end
    endtask

    task set_record;
        input [4:0] sources;
        input [7:0] opcodes;
        begin
            expect_sources = sources;
            expect_opcodes = opcodes;
            host_write(A_RECORD, {16'd0, opcodes, 3'd0, sources});
        end
    endtask

    task wait_done;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while (!dut.done && waited < limit) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!dut.done)
                fail("capture never finished");
        end
    endtask

    // CAPTURE CHECK
    // Reads the whole capture through the window and matches it against the commit log.
    reg  [71:0] entry      [0:1023];
    reg  [63:0] entry_time [0:1023];
    integer     entry_log  [0:1023];
    reg  [31:0] status, start, count, position, time_low, time_high, write_pointer;
    reg  [31:0] drops [0:4];
    reg  [63:0] trigger_time;

    function [63:0] full_time;
        input integer k;                // capture index
        integer j;
        reg   [63:0] block, low, mark;
        reg   found;
        begin
            low   = entry[k][ROLL:0];
            found = 1'b0;
            block = 64'd0;
            for (j = k; j >= 0 && !found; j = j - 1)
                if (entry[j][20:18] == 3'd7) begin
                    mark  = entry[j][71:48];
                    block = low[ROLL] == mark[0] ? mark : mark - 1;
                    found = 1'b1;
                end
            for (j = k + 1; j < count && !found; j = j + 1)
                if (entry[j][20:18] == 3'd7) begin
                    mark  = entry[j][71:48];
                    block = low[ROLL] == mark[0] ? mark - 2 : mark - 1;
                    found = 1'b1;
                end
            if (found) begin
                full_time = (block << ROLL) | low[ROLL-1:0];
            end else begin
                // no mark in the capture: the nearest time to the trigger with these low bits
                full_time = ((trigger_time >> (ROLL + 1)) << (ROLL + 1)) | low;
                if (full_time > trigger_time + (64'd1 << ROLL))
                    full_time = full_time - (64'd1 << (ROLL + 1));
                else if (full_time + (64'd1 << ROLL) < trigger_time)
                    full_time = full_time + (64'd1 << (ROLL + 1));
            end
        end
    endfunction

    task read_capture;
        integer k, w;
        reg [31:0] word;
        reg [7:0]  address;
        begin
            host_read(A_STATUS, status);
            host_read(A_START, start);
            host_read(A_COUNT, count);
            host_read(A_TRIGGER_POSITION, position);
            host_read(A_TRIGGER_TIME, time_low);
            host_read(A_TRIGGER_TIME_HI, time_high);
            host_read(A_WRITE_POINTER, write_pointer);
            for (k = 0; k < 5; k = k + 1)
                host_read(A_DROPS + k, drops[k]);
            trigger_time = {time_high, time_low};
            $display("INFO capture: status 0x%05h, start %0d, trigger position %0d, %0d entries, drops %0d %0d %0d %0d %0d",
                     status, start, position, count, drops[0], drops[1], drops[2], drops[3], drops[4]);
            host_write(A_READ_POINTER, start);
            // The window is read as one long burst would, wrapping at the top of the window.
            address = A_WINDOW;
            for (k = 0; k < count; k = k + 1) begin
                for (w = 0; w < 4; w = w + 1) begin
                    host_read(address, word);
                    address = address == 8'hFF ? A_WINDOW : address + 8'd1;
                    case (w)
                        0: begin
                            entry[k][17:0]  = word[17:0];
                            entry[k][20:18] = word[22:20];
                            entry[k][23:21] = word[26:24];
                            entry[k][24]    = word[30];
                            entry[k][25]    = word[31];
                        end
                        1: begin
                            entry[k][35:26] = word[9:0];
                            entry[k][41:36] = word[21:16];
                            entry[k][43:42] = word[25:24];
                            entry[k][47:44] = word[31:28];
                        end
                        2: entry[k][71:48] = word[23:0];
                        default: begin
                            checks = checks + 1;
                            if (word[9:0] != ((start + k) & 32'h3FF) || word[31:10] != 22'd0) begin
                                $display("FAIL window address %0d for capture entry %0d", word, k);
                                failures = failures + 1;
                            end
                        end
                    endcase
                end
            end
        end
    endtask

    // Matches every entry to its commit, source by source in order. skipped counts eligible
    // commits of the source passed over since its previous entry.
    integer next_of  [0:4];
    integer first_of [0:4];
    integer last_of  [0:4];
    integer skipped_total [0:4];
    integer gaps_seen;

    task match_capture;
        input integer trigger_log;      // log index of the trigger commit, or -1
        input         lossless;
        input         from_arm;         // the capture starts at the first entry after ARM
        integer k, j, s, skipped, pre_part;
        reg     matched;
        reg [24:0] entry_key;
        begin
            gaps_seen = 0;
            for (s = 0; s < 5; s = s + 1) begin
                next_of[s] = 0;
                first_of[s] = -1;
                last_of[s] = -1;
                skipped_total[s] = 0;
            end
            pre_part = (position - start) & 32'h3FF;
            if (status[1] == 1'b0)
                pre_part = count;
            for (k = 0; k < count; k = k + 1) begin
                entry_time[k] = full_time(k);
                entry_log[k] = -1;
                s = entry[k][20:18];
                checks = checks + 1;
                if (s == 7) begin
                    if (entry[k][47:21] != 27'd0 || entry[k][ROLL-1:0] != 0 && ((start + k) & 32'h3FF) != 0) begin
                        $display("FAIL mark entry %0d malformed: %h", k, entry[k]);
                        failures = failures + 1;
                    end
                    if (k < pre_part && status[1] && entry_time[k] > trigger_time) begin
                        $display("FAIL mark %0d before the trigger position is later than the trigger", k);
                        failures = failures + 1;
                    end
                end else if (s > 4) begin
                    $display("FAIL entry %0d has source %0d", k, s);
                    failures = failures + 1;
                end else begin
                    entry_key = {entry[k][47:44], entry[k][43:42], entry[k][23:21], entry[k][41:36],
                                 entry[k][35:26]};
                    matched = 1'b0;
                    skipped = 0;
                    for (j = next_of[s]; j < log_count && !matched; j = j + 1)
                        if (log_source[j] == s && eligible(j)) begin
                            if (log_time[j] == entry_time[k] && log_key[j] == entry_key
                                && log_psn[j] == entry[k][71:48]) begin
                                matched = 1'b1;
                                entry_log[k] = j;
                                log_found[j] = 1'b1;
                                next_of[s] = j + 1;
                            end else begin
                                skipped = skipped + 1;
                            end
                        end
                    if (!matched) begin
                        $display("FAIL entry %0d (source %0d, time %0d) matches no commit in order: %h",
                                 k, s, entry_time[k], entry[k]);
                        failures = failures + 1;
                        for (j = 0; j < log_count; j = j + 1)
                            if (log_source[j] == s && log_time[j] + 3 >= entry_time[k]
                                && log_time[j] <= entry_time[k] + 3)
                                $display("INFO   commit %0d of source %0d: time %0d key %h PSN %h", j, s,
                                         log_time[j], log_key[j], log_psn[j]);
                        k = count;
                    end else begin
                        if (first_of[s] < 0) begin
                            first_of[s] = k;
                            if (from_arm)
                                skipped_total[s] = skipped;
                            if (from_arm && (skipped != 0) != entry[k][25]) begin
                                $display("FAIL first entry %0d of source %0d skips %0d, gap bit %0d",
                                         k, s, skipped, entry[k][25]);
                                failures = failures + 1;
                            end
                        end else begin
                            skipped_total[s] = skipped_total[s] + skipped;
                            if ((skipped != 0) != entry[k][25]) begin
                                $display("FAIL entry %0d of source %0d skips %0d, gap bit %0d",
                                         k, s, skipped, entry[k][25]);
                                failures = failures + 1;
                            end
                        end
                        if (entry[k][25])
                            gaps_seen = gaps_seen + 1;
                        last_of[s] = k;
                        if (lossless && entry[k][25]) begin
                            $display("FAIL entry %0d has its gap bit set in a lossless run", k);
                            failures = failures + 1;
                        end
                        // split: the pre part is older than the trigger, the post part not much
                        if (status[1] && k < pre_part && log_time[entry_log[k]] >= trigger_time) begin
                            $display("FAIL entry %0d before the trigger position is from cycle %0d, trigger %0d",
                                     k, log_time[entry_log[k]], trigger_time);
                            failures = failures + 1;
                        end
                        if (status[1] && k >= pre_part && log_time[entry_log[k]] + LATENCY < trigger_time) begin
                            $display("FAIL entry %0d after the trigger position is from cycle %0d, trigger %0d",
                                     k, log_time[entry_log[k]], trigger_time);
                            failures = failures + 1;
                        end
                        if (entry[k][24] != (trigger_log >= 0 && log_time[entry_log[k]] == trigger_time
                                             && log_key[entry_log[k]] == log_key[trigger_log])) begin
                            $display("FAIL entry %0d trigger bit %0d", k, entry[k][24]);
                            failures = failures + 1;
                        end
                    end
                end
            end
            j = 0;
            for (k = 0; k < count; k = k + 1)
                if (entry[k][20:18] == 3'd7)
                    j = j + 1;
            $display("INFO %0d time marks, %0d gap bits", j, gaps_seen);
            if (lossless)
                for (s = 0; s < 5; s = s + 1) begin
                    checks = checks + 1;
                    if (drops[s] != 0) begin
                        $display("FAIL source %0d dropped %0d commits in a lossless run", s, drops[s]);
                        failures = failures + 1;
                    end
                end
            if (trigger_log >= 0) begin
                checks = checks + 1;
                if (trigger_time != log_time[trigger_log]) begin
                    $display("FAIL trigger time %0d, trigger commit at %0d", trigger_time, log_time[trigger_log]);
                    failures = failures + 1;
                end
                if (lossless && expect_sources[log_source[trigger_log]] && !log_found[trigger_log]) begin
                    $display("FAIL the trigger commit is not in the capture");
                    failures = failures + 1;
                end
            end
        end
    endtask

    // Every eligible commit within `span` cycles of the trigger must be in the capture.
    task expect_around;
        input integer span;
        integer j, missing;
        begin
            missing = 0;
            for (j = 0; j < log_count; j = j + 1)
                if (eligible(j) && log_time[j] + span >= trigger_time && log_time[j] <= trigger_time + span
                    && !log_found[j])
                    missing = missing + 1;
            checks = checks + 1;
            if (missing != 0) begin
                $display("FAIL %0d commits within %0d cycles of the trigger are missing", missing, span);
                failures = failures + 1;
            end
        end
    endtask

    task expect_split;
        input integer pre;
        input integer pre_kept;
        begin
            checks = checks + 1;
            if (count != pre_kept + 1024 - pre || ((position - start) & 32'h3FF) != pre_kept) begin
                $display("FAIL split: start %0d position %0d count %0d, expected %0d before and %0d after",
                         start, position, count, pre_kept, 1024 - pre);
                failures = failures + 1;
            end
        end
    endtask

    task expect_status;
        input [31:0] value;
        input [31:0] mask;
        begin
            checks = checks + 1;
            if ((status & mask) != value) begin
                $display("FAIL status 0x%08h, expected 0x%08h under mask 0x%08h", status, value, mask);
                failures = failures + 1;
            end
        end
    endtask

    // Clears the found flags and the log before a new capture.
    task new_log;
        begin
            log_count = 0;
        end
    endtask

    integer trigger_log, j, waited;
    reg [31:0] value;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        seed_given = seed;
        log_count = 0;
        expect_sources = 5'h1F;
        expect_opcodes = 8'hFF;
        arm_time = 64'd0;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (4) @(negedge clk);

        // RESET VALUES
        expect_register(A_STATUS, 32'd0, "STATUS after reset");
        expect_register(A_TRIGGER_ENABLE, 32'd0, "TRIGGER_ENABLE after reset");
        expect_register(A_RECORD, 32'h0000FF1F, "RECORD after reset");
        expect_register(A_MATCH, 32'd0, "MATCH after reset");
        expect_register(A_MATCH_MASK, 32'd0, "MATCH_MASK after reset");
        expect_register(A_PRE, 32'd512, "PRE after reset");
        expect_register(A_COUNT, 32'd0, "COUNT after reset");
        expect_register(A_WRITE_POINTER, 32'd0, "WRITE_POINTER after reset");
        host_write(A_MATCH, 32'hFFFFFFFF);
        expect_register(A_MATCH, 32'h0F37FFFF, "MATCH written with ones");

        // MATCH TRIGGER, FULL PRE-TRIGGER PART
        // Connection 0x155 on plane 2 with an ACK fires. The same connection on plane 1 just
        // before must not.
        $display("INFO match trigger");
        set_record(5'h1F, 8'hFF);
        host_write(A_MATCH, {4'd0, 4'd0, 2'd0, 2'd0, 1'b0, `OPC_ACK, 6'b100000, 10'h155});
        host_write(A_MATCH_MASK, {4'd0, 4'd0, 2'd0, 2'd0, 1'b0, 3'b111, 6'b110000, 10'h3FF});
        host_write(A_PRE, 300);
        host_write(A_TRIGGER_ENABLE, 32'h1);
        avoid_conn_enable = 1'b1;
        avoid_conn = 10'h155;
        new_log;
        mode = 1;
        rate = 4;
        arm;
        repeat (1200) @(negedge clk);
        inject_source = 3'd2;
        inject_key = {4'd4, 2'd3, `OPC_ACK, 6'b010111, 10'h155};
        inject_psn = 24'h0ABCDE;
        inject = 1'b1;
        repeat (7) @(negedge clk);
        inject_source = 3'd4;
        inject_key = {4'd4, 2'd1, `OPC_ACK, 6'b101001, 10'h155};
        inject_psn = 24'h123456;
        inject = 1'b1;
        repeat (2) @(negedge clk);
        trigger_log = inject_log;
        wait_done(5000);
        mode = 0;
        repeat (20) @(negedge clk);
        read_capture;
        expect_status(32'h0000101E, 32'h000F1FFF);
        match_capture(trigger_log, 1'b1, 1'b0);
        expect_split(300, 300);
        expect_around(40);

        // LINK LOSS TRIGGER, NO PRE-TRIGGER PART, BANKS AT FULL RATE
        // The SRAM path commits every cycle but is left out of the recording, so the banks alone
        // fill the buffer at two entries per cycle and nothing may be dropped.
        $display("INFO link loss trigger at full bank rate");
        set_record(5'h0F, 8'hFF);
        host_write(A_PRE, 0);
        host_write(A_TRIGGER_ENABLE, 32'h40);
        avoid_conn_enable = 1'b0;
        new_log;
        mode = 2;
        arm;
        repeat (700) @(negedge clk);
        link_lost = 4'b0010;
        @(negedge clk);
        link_lost = 4'b0000;
        repeat (50) @(negedge clk);
        link_lost = 4'b0100;
        trigger_time = dut.time_now;
        @(negedge clk);
        link_lost = 4'b0000;
        wait_done(5000);
        mode = 0;
        value = trigger_time;
        repeat (20) @(negedge clk);
        read_capture;
        expect_status(32'h0004002E, 32'h000F1FFF);
        checks = checks + 1;
        if (trigger_time != value) begin
            $display("FAIL link loss trigger time %0d, pulse at %0d", trigger_time, value);
            failures = failures + 1;
        end
        match_capture(-1, 1'b1, 1'b0);
        expect_split(0, 0);

        // THRESHOLD TRIGGER BEFORE THE PRE-TRIGGER PART IS FULL
        // Check commits are left out by the opcode filter.
        $display("INFO early threshold trigger");
        set_record(5'h1F, 8'hEF);
        host_write(A_PRE, 700);
        host_write(A_TRIGGER_ENABLE, 32'h2);
        new_log;
        mode = 1;
        rate = 4;
        arm;
        repeat (60) @(negedge clk);
        threshold_hit = 1'b1;
        trigger_time = dut.time_now;
        @(negedge clk);
        threshold_hit = 1'b0;
        wait_done(5000);
        mode = 0;
        repeat (20) @(negedge clk);
        read_capture;
        expect_status(32'h00000046, 32'h000F1FFF);
        match_capture(-1, 1'b1, 1'b1);
        checks = checks + 1;
        if (start != 0 || position >= 700 || position == 0) begin
            $display("FAIL early trigger: start %0d position %0d", start, position);
            failures = failures + 1;
        end
        expect_split(700, position);
        expect_around(40);
        for (j = 0; j < count; j = j + 1)
            if (entry[j][20:18] != 7 && entry[j][23:21] == `OPC_CHECK) begin
                $display("FAIL entry %0d holds a filtered opcode", j);
                failures = failures + 1;
                j = count;
            end

        // FIVE COMMITS PER CYCLE
        // Sustained commits above the write rate are dropped, counted and marked. Every entry
        // kept must match its commit in order, and the gap bits and counters must add up.
        $display("INFO five commits per cycle");
        set_record(5'h1F, 8'hFF);
        host_write(A_PRE, 512);
        host_write(A_TRIGGER_ENABLE, 32'h1);
        host_write(A_MATCH_MASK, {4'd0, 4'd0, 2'd0, 2'd0, 1'b0, 3'b000, 6'b000000, 10'h3FF});
        host_write(A_MATCH, 32'h155);
        avoid_conn_enable = 1'b1;
        new_log;
        mode = 3;
        arm;
        repeat (100) @(negedge clk);
        inject_source = 3'd0;
        inject_key = {4'd2, 2'd0, `OPC_SEND, 6'b000001, 10'h155};
        inject_psn = 24'h000777;
        inject = 1'b1;
        repeat (2) @(negedge clk);
        trigger_log = inject_log;
        wait_done(5000);
        mode = 0;
        repeat (20) @(negedge clk);
        read_capture;
        expect_status(32'h00000116, 32'h000F1FFF);
        match_capture(trigger_log, 1'b0, 1'b1);
        checks = checks + 1;
        if (gaps_seen == 0 || drops[0] + drops[1] + drops[2] + drops[3] + drops[4] == 0) begin
            $display("FAIL no drop at five commits per cycle");
            failures = failures + 1;
        end
        for (j = 0; j < 5; j = j + 1) begin
            checks = checks + 1;
            waited = 0;
            for (src = 0; src < log_count; src = src + 1)
                if (log_source[src] == j && eligible(src) && last_of[j] >= 0
                    && log_time[src] > entry_time[last_of[j]])
                    waited = waited + 1;
            if (skipped_total[j] > drops[j] || drops[j] - skipped_total[j] > waited) begin
                $display("FAIL source %0d: %0d skipped in the capture, %0d counted, %0d after its last entry",
                         j, skipped_total[j], drops[j], waited);
                failures = failures + 1;
            end
        end

        // FORCED TRIGGER AND STOP
        $display("INFO forced trigger, stop and re-arm");
        host_write(A_PRE, 1023);
        host_write(A_TRIGGER_ENABLE, 32'h0);
        avoid_conn_enable = 1'b0;
        new_log;
        mode = 1;
        rate = 4;
        arm;
        repeat (900) @(negedge clk);
        // a re-arm in mid-capture starts over
        arm;
        repeat (900) @(negedge clk);
        host_write(A_CONTROL, 32'h2);
        wait_done(100);
        mode = 0;
        repeat (20) @(negedge clk);
        read_capture;
        expect_status(32'h0000008E, 32'h000F1FFF);
        match_capture(-1, 1'b1, 1'b0);
        expect_split(1023, 1023);

        new_log;
        mode = 1;
        arm;
        repeat (200) @(negedge clk);
        host_write(A_CONTROL, 32'h4);
        mode = 0;
        repeat (20) @(negedge clk);
        read_capture;
        expect_status(32'h00000004, 32'h000F1FFF);
        match_capture(-1, 1'b1, 1'b1);
        checks = checks + 1;
        if (start != 0 || count != write_pointer || entry[0][20:18] != 7) begin
            $display("FAIL stopped capture: start %0d count %0d write pointer %0d", start, count, write_pointer);
            failures = failures + 1;
        end

        // RESET IN MID-CAPTURE
        $display("INFO reset while recording");
        new_log;
        mode = 3;
        arm;
        repeat (100) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        mode = 0;
        repeat (5) @(negedge clk);
        checks = checks + 1;
        if (dut.time_now > 64'd6) begin
            $display("FAIL time count not restarted by reset");
            failures = failures + 1;
        end
        expect_register(A_STATUS, 32'd0, "STATUS after reset in capture");
        expect_register(A_RECORD, 32'h0000FF1F, "RECORD after reset in capture");
        expect_register(A_PRE, 32'd512, "PRE after reset in capture");
        expect_register(A_COUNT, 32'd0, "COUNT after reset in capture");
        expect_register(A_DROPS, 32'd0, "DROPS after reset in capture");
        expect_register(A_READ_POINTER, 32'd0, "READ_POINTER after reset in capture");
        expect_sources = 5'h1F;
        expect_opcodes = 8'hFF;
        host_write(A_TRIGGER_ENABLE, 32'h2);
        new_log;
        mode = 1;
        rate = 3;
        arm;
        repeat (40) @(negedge clk);
        threshold_hit = 1'b1;
        @(negedge clk);
        threshold_hit = 1'b0;
        wait_done(5000);
        mode = 0;
        repeat (20) @(negedge clk);
        read_capture;
        expect_status(32'h00000046, 32'h000F1FFF);
        match_capture(-1, 1'b1, 1'b1);
        expect_split(512, position);

        checks = checks + 1;
        if (idle_seen_nonzero) begin
            $display("FAIL read data not zero outside a read");
            failures = failures + 1;
        end

        $display("INFO deepest source queue: %0d random, %0d banks at full rate, %0d five per cycle",
                 deepest[1], deepest[2], deepest[3]);
        if (failures == 0)
            $display("PASS tb_event_trace roll %0d seed %0d, %0d checks", ROLL, seed_given, checks);
        else
            $display("DONE tb_event_trace with %0d failures", failures);
        $finish;
    end

    initial begin
        #(12.5 * 2000000);
        $display("FAIL time-out");
        $finish;
    end

endmodule
