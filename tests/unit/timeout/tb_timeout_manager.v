// Unit testbench of one path timeout manager against a small model of its ring.

`timescale 1ns / 1ps
`include "tracker_defs.vh"

module tb_timeout_manager;

    localparam PLANE = 2;
    localparam [1:0] PLANE_ID = 2;
    localparam N     = `HANDLES;

    reg clk = 1'b0;
    always #6.25 clk = ~clk;

    reg         rst = 1'b1;
    reg         take_valid = 1'b0;
    reg  [9:0]  take_conn = 10'd0;
    reg  [10:0] take_slot = 11'd0;
    reg  [3:0]  take_path = 4'd0;
    reg         take_rewind = 1'b0;
    reg  [5:0]  rel_task_valid = 6'd0;
    reg  [83:0] rel_task_handle = 84'd0;
    reg         rel_mon_valid = 1'b0;
    reg  [13:0] rel_mon_handle = 14'd0;
    wire [5:0]  rel_valid  = rel_task_valid | {rel_mon_valid, 5'd0};
    wire [83:0] rel_handle = rel_mon_valid ? {rel_mon_handle, rel_task_handle[69:0]} : rel_task_handle;
    reg         chk_valid = 1'b0;
    reg  [13:0] chk_handle = 14'd0;
    reg         cand_ready = 1'b1;
    reg         age_tick = 1'b0;
    reg  [7:0]  handle_timeout = 8'd255;
    reg  [7:0]  path_silence = 8'd255;
    reg  [15:0] path_ack = 16'd0;
    reg  [15:0] path_send = 16'd0;
    reg         lost_walk = 1'b0;
    reg         need_room = 1'b0;
    reg         early_done = 1'b0;
    wire        early_pending;
    wire [13:0] early_handle;
    reg         orphan_valid = 1'b0;
    reg  [13:0] orphan_handle = 14'd0;

    wire [13:0] head;
    wire        room_send, room_rewind, orphan_ready, mon_orphan_accept, mon_orphan_refuse;
    wire        chk_ready, chk_done, chk_live, chk_rewind;
    wire [9:0]  chk_conn, cand_conn;
    wire [10:0] chk_slot, cand_slot;
    wire        cand_valid, cand_whole;
    wire [13:0] cand_handle;
    wire [5:0]  cand_path;
    wire [1:0]  cand_reason;
    wire        mon_take_valid, mon_cand_valid, mon_ready, mon_overflow;
    wire [13:0] mon_take_handle, mon_head, mon_tail;
    wire [25:0] mon_take_entry;
    wire [1:0]  mon_release_valid, mon_walk;
    wire        mon_silence_start;
    wire [15:0] mon_silence_paths;
    wire [27:0] mon_release_handle;

    timeout_manager #(.PLANE(PLANE), .EARLY_FREE(0)) dut (   // early rewinds by need_room alone here
        .clk(clk), .rst(rst),
        .take_valid(take_valid), .take_conn(take_conn), .take_slot(take_slot), .take_path(take_path),
        .take_rewind(take_rewind), .head(head), .room_send(room_send), .room_rewind(room_rewind),
        .rel_valid(rel_valid), .rel_handle(rel_handle),
        .chk_valid(chk_valid), .chk_handle(chk_handle), .chk_ready(chk_ready),
        .chk_done(chk_done), .chk_live(chk_live), .chk_rewind(chk_rewind), .chk_conn(chk_conn),
        .chk_slot(chk_slot),
        .cand_valid(cand_valid), .cand_ready(cand_ready), .cand_handle(cand_handle),
        .cand_conn(cand_conn), .cand_slot(cand_slot), .cand_path(cand_path), .cand_whole(cand_whole),
        .cand_reason(cand_reason),
        .age_tick(age_tick), .handle_timeout(handle_timeout), .path_silence(path_silence),
        .path_ack(path_ack), .path_send(path_send), .lost_walk(lost_walk), .need_room(need_room),
        .early_done(early_done), .early_pending(early_pending), .early_handle(early_handle),
        .orphan_valid(orphan_valid), .orphan_handle(orphan_handle), .orphan_ready(orphan_ready),
        .mon_orphan_accept(mon_orphan_accept), .mon_orphan_refuse(mon_orphan_refuse),
        .mon_take_valid(mon_take_valid), .mon_take_handle(mon_take_handle), .mon_take_entry(mon_take_entry),
        .mon_release_valid(mon_release_valid), .mon_release_handle(mon_release_handle),
        .mon_cand_valid(mon_cand_valid), .mon_head(mon_head), .mon_tail(mon_tail), .mon_walk(mon_walk),
        .mon_silence_start(mon_silence_start), .mon_silence_paths(mon_silence_paths),
        .mon_ready(mon_ready), .mon_overflow(mon_overflow)
    );

    // MODEL
    reg         live      [0:N-1];
    reg  [25:0] entry     [0:N-1];
    integer     taken_at  [0:N-1];          // tick count at the take
    integer     emitted   [0:N-1];          // candidates seen since the phase began
    integer     head_seq = 0;
    integer     ticks = 0;
    integer     errors = 0;
    integer     cycle = 0;
    integer     i, j;

    always @(posedge clk) cycle <= cycle + 1;

    task fail;
        input [8*96-1:0] text;
        begin
            $display("FAIL cycle %0d: %0s", cycle, text);
            errors = errors + 1;
        end
    endtask

    function integer oldest_live;
        input integer dummy;
        integer seq, pos;
        begin
            oldest_live = -1;
            for (seq = head_seq - N; seq < head_seq && oldest_live < 0; seq = seq + 1)
                if (seq >= 0) begin
                    pos = seq % N;
                    if (live[pos]) oldest_live = pos;
                end
        end
    endfunction

    // DRIVERS
    task take;
        input [9:0]  conn;
        input [10:0] slot;
        input [3:0]  path;
        input        rewind;
        begin
            if (!room_rewind || !rewind && !room_send) fail("take without room");
            if (head != head_seq % N) fail("head differs from the model");
            take_valid  <= 1'b1;
            take_conn   <= conn;
            take_slot   <= slot;
            take_path   <= path;
            take_rewind <= rewind;
            live[head_seq % N]     = 1'b1;
            entry[head_seq % N]    = {rewind, path, conn, slot};
            taken_at[head_seq % N] = ticks;
            emitted[head_seq % N]  = 0;
            head_seq = head_seq + 1;
            @(posedge clk) #1;
            take_valid <= 1'b0;
        end
    endtask

    task release_now;                       // one release on one source, for one cycle
        input integer source;
        input integer handle;
        begin
            rel_task_valid[source] <= 1'b1;
            rel_task_handle[14*source +: 14] <= handle;
            live[handle] = 1'b0;
            @(posedge clk) #1;
            rel_task_valid <= 6'd0;
        end
    endtask

    task tick;
        begin
            age_tick <= 1'b1;
            ticks = ticks + 1;
            @(posedge clk) #1;
            age_tick <= 1'b0;
        end
    endtask

    task idle;
        input integer cycles;
        integer c;
        begin
            for (c = 0; c < cycles; c = c + 1) @(posedge clk) #1;
        end
    endtask

    task clear_emitted;
        integer h;
        begin
            for (h = 0; h < N; h = h + 1) emitted[h] = 0;
        end
    endtask

    // CANDIDATE CHECKS
    // Every candidate must name a live handle with the entry the model holds, and follow the rule
    // of its reason. release_emitted makes the testbench act as the bank that rewinds it.
    integer last_timeout = -1;
    integer last_lost    = -1;
    integer lost_end     = 0;
    integer count_reason [0:3];
    reg     release_emitted = 1'b0;
    reg [15:0] silent_paths = 16'd0;
    integer last_cand_cycle = 0;

    function integer seq_of;                // sequence number of a live position
        input integer pos;
        integer s;
        begin
            s = head_seq - (head_seq % N) + pos;
            if (s >= head_seq) s = s - N;
            seq_of = s;
        end
    endfunction

    always @(posedge clk) begin
        rel_mon_valid <= 1'b0;
        if (cand_valid && cand_ready) begin
            last_cand_cycle = cycle;
            count_reason[cand_reason] = count_reason[cand_reason] + 1;
            emitted[cand_handle] = emitted[cand_handle] + 1;
            if (!live[cand_handle])
                fail("candidate for a handle that is not live");
            if ({cand_conn, cand_slot} != entry[cand_handle][20:0] || cand_path != {PLANE_ID, entry[cand_handle][24:21]})
                fail("candidate fields differ from the entry");
            case (cand_reason)
                2'd0: begin
                    if (ticks - taken_at[cand_handle] <= handle_timeout) fail("timeout candidate too young");
                    if (seq_of(cand_handle) <= last_timeout) fail("timeout candidates out of send order");
                    last_timeout = seq_of(cand_handle);
                    if (cand_whole) fail("timeout candidate marked whole");
                end
                2'd1: begin
                    if (!cand_whole) fail("silence candidate not marked whole");
                    if (entry[cand_handle][25]) fail("silence candidate for a rewind-flagged handle");
                    if (!silent_paths[entry[cand_handle][24:21]]) fail("silence candidate of another path");
                end
                2'd2: begin
                    if (seq_of(cand_handle) <= last_lost) fail("lost-link candidates out of send order");
                    if (seq_of(cand_handle) >= lost_end) fail("lost-link candidate beyond the recorded head");
                    last_lost = seq_of(cand_handle);
                end
                2'd3: begin
                    if (cand_handle != oldest_live(0)) fail("early candidate is not the tail");
                end
            endcase
            // The testbench rewinds the handle, releasing it on source 5 in the next cycle.
            if (release_emitted) begin
                rel_mon_valid  <= 1'b1;
                rel_mon_handle <= cand_handle;
                live[cand_handle] = 1'b0;
            end
        end
    end

    // SILENCE WALK STARTS
    integer silence_starts = 0;
    integer silence_from = 0;               // tick count of the last ACK of the silent paths
    always @(posedge clk)
        if (mon_silence_start) begin
            silence_starts = silence_starts + 1;
            if (mon_silence_paths != silent_paths) fail("silence walk of other paths");
            if (ticks - silence_from <= path_silence) fail("silence walk before the path was silent");
            if (ticks - silence_from > path_silence + 1) fail("silence walk a tick late");
        end

    // RELEASE SCOREBOARD
    integer released_applied = 0;
    always @(posedge clk) begin
        if (mon_release_valid[0]) released_applied = released_applied + 1;
        if (mon_release_valid[1]) released_applied = released_applied + 1;
        if (mon_overflow) fail("release queue overflow");
    end

    // CHECK PORT SCOREBOARD
    // Expected answers are taken at the accept and compared four cycles later.
    reg  [22:0] chk_expect [0:3];
    reg  [3:0]  chk_pipe = 4'd0;         // accepted checks, one bit per cycle since
    integer     chk_answers = 0;

    always @(posedge clk) begin
        chk_pipe <= {chk_pipe[2:0], chk_valid && chk_ready};
        chk_expect[1] <= chk_expect[0];
        chk_expect[2] <= chk_expect[1];
        chk_expect[3] <= chk_expect[2];
        if (chk_valid && chk_ready)
            chk_expect[0] <= chk_handle < N ? {live[chk_handle], entry[chk_handle][25], entry[chk_handle][20:0]}
                                            : 23'd0;
        if (!rst && chk_done !== chk_pipe[3])
            fail("check answer not four cycles after the accept");
        if (chk_done) begin
            chk_answers = chk_answers + 1;
            if (chk_live !== chk_expect[3][22] ||
                (chk_live && {chk_rewind, chk_conn, chk_slot} !== chk_expect[3][21:0]))
                fail("check answer differs from the model");
        end
    end

    // A check waits while releases are queued, so the task holds it until it is taken.
    reg accepted_last = 1'b0;
    always @(posedge clk) accepted_last <= chk_valid && chk_ready;

    task check_handle;
        input integer handle;
        begin
            chk_valid  <= 1'b1;
            chk_handle <= handle;
            @(posedge clk) #1;
            while (!accepted_last) @(posedge clk) #1;
            chk_valid  <= 1'b0;
        end
    endtask

    // Every live handle older than the timeout must have been emitted once, and no other. A take
    // counts the tick after it as a whole one, so a handle is due one tick past the timeout.
    task expect_timeouts;
        integer h, due, seen;
        begin
            due = 0;
            seen = 0;
            for (h = 0; h < N; h = h + 1) begin
                if (emitted[h] > 1) fail("handle emitted twice");
                if (emitted[h] == 1) seen = seen + 1;
            end
            for (h = 0; h < N; h = h + 1)
                if (live[h] && ticks - taken_at[h] > handle_timeout && emitted[h] == 0) due = due + 1;
            if (due != 0) begin
                $display("  %0d aged handles not emitted", due);
                fail("timeout walk missed aged handles");
            end
        end
    endtask

    // ROOM MODEL
    integer free_count;

    task check_room;
        integer oldest;
        begin
            oldest = oldest_live(0);
            free_count = oldest < 0 ? N : N - (head_seq - seq_of(oldest));
            if (room_send !== (free_count >= 64) || room_rewind !== (free_count >= 2)) begin
                $display("  %0d free, room_send %0d room_rewind %0d", free_count, room_send, room_rewind);
                fail("room levels differ from the free count");
            end
        end
    endtask

    // ORPHAN AND EARLY REWIND DRIVERS
    integer orphan_accepts = 0;
    integer orphan_refusals = 0;
    integer orphans_expected = 0;
    integer accepts_expected = 0;
    integer early_first = -1;
    integer early_last = -1;

    always @(posedge clk) begin
        if (mon_orphan_accept) orphan_accepts = orphan_accepts + 1;
        if (mon_orphan_refuse) orphan_refusals = orphan_refusals + 1;
        if (cand_valid && cand_ready && cand_reason == 2'd3) begin
            if (early_first < 0) early_first = cand_handle;
            early_last = cand_handle;
        end
    end

    task orphan_expect;
        input integer handle;
        input         accept;
        integer       c, accepts_before;
        begin
            accepts_before = orphan_accepts;
            if (handle < N && accept !== (live[handle] && ticks - taken_at[handle] > handle_timeout))
                fail("orphan case does not match the model");
            orphan_valid  <= 1'b1;
            orphan_handle <= handle;
            @(posedge clk) #1;
            while (!dut.orphan_busy) @(posedge clk) #1;
            orphan_valid <= 1'b0;
            for (c = 0; c < 8; c = c + 1) @(posedge clk) #1;
            orphans_expected = orphans_expected + 1;
            if (accept) begin
                accepts_expected = accepts_expected + 1;
                live[handle] = 1'b0;
            end
            if ((orphan_accepts - accepts_before) != accept) fail("orphan accepted or refused against its age");
        end
    endtask

    task pulse_early_done;
        begin
            if (early_last >= 0 && (early_pending !== 1'b1 || early_handle != early_last))
                fail("early_pending or early_handle does not name the early rewind");
            early_done <= 1'b1;
            @(posedge clk) #1;
            early_done <= 1'b0;
        end
    endtask

    // PHASES
    integer phase_start, lost_cycles, live_count, expected, h, n, source;
    integer rewound [0:63];

    initial begin
        for (i = 0; i < N; i = i + 1) begin
            live[i] = 1'b0;
            entry[i] = 26'd0;
            taken_at[i] = 0;
            emitted[i] = 0;
        end
        for (i = 0; i < 4; i = i + 1) count_reason[i] = 0;

        idle(4);
        rst <= 1'b0;
        phase_start = cycle;
        while (!mon_ready) begin
            if (room_send || room_rewind || orphan_ready) fail("room or orphan port high during the clear");
            @(posedge clk) #1;
        end
        idle(2);
        $display("INFO ready %0d cycles after reset", cycle - phase_start);
        if (!room_send || !room_rewind || !chk_ready) fail("not ready after the clear");

        // TIMEOUT WALK
        // 40 handles over four ticks, some released early. Timeout 6 ticks. The testbench rewinds
        // each candidate by releasing it, as a bank commit would.
        handle_timeout  = 8'd6;
        release_emitted = 1'b1;
        for (i = 0; i < 4; i = i + 1) begin
            if (i != 0) tick;
            for (j = 0; j < 10; j = j + 1)
                take(10'd10 + j, 11'd100 + 10 * i + j, 4'd5, 1'b0);
        end
        release_now(0, 3);
        release_now(1, 4);
        release_now(4, 11);
        release_now(3, 25);
        idle(20);
        if (count_reason[0] != 0) fail("timeout candidate before any handle aged");
        for (i = 0; i < 7; i = i + 1) begin
            tick;
            idle(60);
            expect_timeouts;
        end
        if (count_reason[0] != 36) fail("timeout walk did not emit exactly the 36 aged handles");
        idle(10);
        if (mon_tail != head_seq % N) fail("tail did not reach the head");
        $display("INFO timeout walk: %0d candidates, tail %0d head %0d", count_reason[0], mon_tail, head);

        // Request repeat: rewind-flagged handles time out the same way.
        for (j = 0; j < 4; j = j + 1)
            take(10'd20, 11'd300 + j, 4'd6, 1'b1);
        for (i = 0; i < 7; i = i + 1) begin
            tick;
            idle(40);
        end
        expect_timeouts;
        if (count_reason[0] != 40) fail("rewind-flagged handles did not time out");
        release_emitted = 1'b0;
        handle_timeout  = 8'd255;

        // PATH SILENCE
        // Every path is ACKed once, a tick later paths 0 to 3 send, and then every path but 1 gets
        // ACKs. The walk must start on the fifth tick after path 1's first send, not its ACK, and
        // emit each live path 1 entry without the rewind flag once as a whole-path candidate.
        clear_emitted;
        path_silence = 8'd4;
        silent_paths = 16'h0002;
        path_ack <= 16'hFFFF;
        silence_from = ticks;
        @(posedge clk) #1;
        path_ack <= 16'd0;
        tick;
        silence_from = ticks;
        for (j = 0; j < 32; j = j + 1) begin
            path_send <= 16'd1 << (j % 4);
            take(10'd40 + j, 11'd500 + j, j % 4, j % 8 == 5);
        end
        path_send <= 16'd0;
        release_now(2, (head_seq - 31) % N);        // a path-1 handle
        for (i = 0; i < 5; i = i + 1) begin
            path_ack <= 16'b1101;
            @(posedge clk) #1;
            path_ack <= 16'd0;
            tick;
            idle(30);
        end
        idle(100);
        expected = 0;
        for (h = 0; h < N; h = h + 1) begin
            if (live[h] && !entry[h][25] && entry[h][24:21] == 4'd1) begin
                expected = expected + 1;
                if (emitted[h] != 1) fail("silent path handle not emitted exactly once");
            end else if (emitted[h] != 0)
                fail("silence walk emitted a handle it must skip");
        end
        $display("INFO silence walk: %0d candidates, %0d expected", count_reason[1], expected);
        if (count_reason[1] != expected || expected != 3) fail("silence walk count");
        if (silence_starts != 1) fail("not exactly one silence walk");
        path_ack <= 16'h0002;
        @(posedge clk) #1;
        path_ack <= 16'd0;
        silent_paths = 16'd0;
        for (h = 0; h < N; h = h + 1)
            if (live[h]) release_now(h % 4, h);
        idle(100);
        if (mon_tail != head) begin
            $display("  tail %0d head %0d walk %0d blocked %0d issue %0d used %0d tail_issue %0d",
                     mon_tail, head, dut.walk_point[13:0], dut.walk_blocked, dut.walk_issue[13:0],
                     dut.cand_used, dut.tail_issue[13:0]);
            fail("tail did not reach the head after the silence phase");
        end

        // RELEASE BURSTS
        // 720 handles, then bursts in which the four banks release together on alternate cycles
        // and the SRAM path and steering release on every cycle, 4 per cycle on average.
        phase_start = head_seq;
        for (j = 0; j < 720; j = j + 1)
            take(10'd7, j[10:0], 4'd2, 1'b0);
        released_applied = 0;
        n = 0;
        for (i = 0; i < 15; i = i + 1) begin
            for (j = 0; j < 12; j = j + 1) begin
                rel_task_valid <= 6'd0;
                for (source = 0; source < 6; source = source + 1)
                    if ((source >= 4 || j % 2 == 0) && n < 720) begin
                        rel_task_valid[source] <= 1'b1;
                        rel_task_handle[14*source +: 14] <= (phase_start + n) % N;
                        live[(phase_start + n) % N] = 1'b0;
                        n = n + 1;
                    end
                @(posedge clk) #1;
            end
            rel_task_valid <= 6'd0;
            idle(24);
        end
        idle(1000);
        $display("INFO release bursts: %0d released, %0d applied", n, released_applied);
        if (n != 720 || released_applied != 720) fail("releases lost or duplicated");
        if (mon_tail != head) fail("tail did not reach the head after the bursts");

        // CHECK PORT
        // Live, released, rewind-flagged, beyond the head and NO_HANDLE, back to back and during a
        // lost-link walk below.
        for (j = 0; j < 8; j = j + 1)
            take(10'd900 + j, 11'd1000 + j, 4'd3, j[0]);
        release_now(2, (head_seq - 3) % N);
        idle(5);
        for (j = 1; j <= 8; j = j + 1)
            check_handle((head_seq - j) % N);
        check_handle(head);
        check_handle(`NO_HANDLE);
        check_handle((head + 100) % N);
        idle(6);

        // A release written on port A in the cycle that a check reads the same handle on port B.
        release_now(0, (head_seq - 1) % N);
        check_handle((head_seq - 1) % N);
        idle(6);
        if (chk_answers != 12) fail("check answers missing");
        for (j = 1; j <= 8; j = j + 1)
            if (live[(head_seq - j) % N]) release_now(0, (head_seq - j) % N);

        // ORPHANS
        // Timeout 2 ticks. Group A is taken three ticks back, group B two. An orphan is accepted
        // only for a live handle older than the timeout, and then reads as released.
        handle_timeout = 8'd2;
        phase_start = head_seq;
        for (j = 0; j < 6; j = j + 1)
            take(10'd600 + j, 11'd600 + j, 4'd9, 1'b0);
        tick;
        for (j = 0; j < 6; j = j + 1)
            take(10'd610 + j, 11'd610 + j, 4'd9, 1'b1);
        tick;
        tick;
        release_now(4, (phase_start + 1) % N);
        orphan_expect((phase_start + 0) % N, 1'b1);           // A, age 3
        orphan_expect((phase_start + 6) % N, 1'b0);           // B, age 2
        orphan_expect((phase_start + 1) % N, 1'b0);           // released
        orphan_expect(`NO_HANDLE, 1'b0);
        orphan_expect((phase_start + 40) % N, 1'b0);          // never taken
        orphan_expect((phase_start + 0) % N, 1'b0);           // accepted before
        check_handle((phase_start + 0) % N);
        check_handle((phase_start + 6) % N);
        tick;
        orphan_expect((phase_start + 6) % N, 1'b1);           // B, now age 3
        orphan_expect((phase_start + 11) % N, 1'b1);
        // An orphan read on port B in the cycle that port A writes its release.
        rel_task_valid[0] <= 1'b1;
        rel_task_handle[13:0] <= (phase_start + 8) % N;
        live[(phase_start + 8) % N] = 1'b0;
        @(posedge clk) #1;
        rel_task_valid <= 6'd0;
        orphan_expect((phase_start + 8) % N, 1'b0);
        // orphans back to back against checks on every other cycle
        for (j = 2; j < 6; j = j + 1) begin
            orphan_valid  <= 1'b1;
            orphan_handle <= (phase_start + j) % N;
            chk_valid     <= 1'b1;
            chk_handle    <= (phase_start + 7) % N;
            @(posedge clk) #1;
            while (!accepted_last) @(posedge clk) #1;
            chk_valid     <= 1'b0;
            while (!dut.orphan_busy) @(posedge clk) #1;
            orphan_valid  <= 1'b0;
            live[(phase_start + j) % N] = 1'b0;
            orphans_expected = orphans_expected + 1;
            accepts_expected = accepts_expected + 1;
            idle(8);
        end
        idle(20);
        $display("INFO orphans: %0d accepted, %0d refused", orphan_accepts, orphan_refusals);
        if (orphan_accepts != accepts_expected || orphan_accepts + orphan_refusals != orphans_expected)
            fail("orphan counts differ from the model");
        for (h = 0; h < N; h = h + 1)
            if (live[h]) release_now(h % 4, h);
        idle(40);
        if (mon_tail != head) fail("tail did not reach the head after the orphans");
        handle_timeout = 8'd255;

        // TOP OF THE RANGE
        // HANDLE_TIMEOUT and PATH_SILENCE at 255. One handle on path 3, sent with the path's first
        // send, is neither a timeout candidate, nor a silence candidate, nor an aged orphan after 255
        // ticks, and is all three on the 256th.
        clear_emitted;
        count_reason[0] = 0;
        count_reason[1] = 0;
        silence_starts  = 0;
        path_silence    = 8'd255;
        silent_paths    = 16'h0008;
        silence_from    = ticks;
        path_send <= 16'h0008;
        take(10'd700, 11'd700, 4'd3, 1'b0);
        path_send <= 16'd0;
        phase_start = (head_seq - 1) % N;
        for (i = 0; i < 255; i = i + 1) begin
            tick;
            idle(4);
        end
        idle(100);
        if (count_reason[0] != 0 || count_reason[1] != 0 || silence_starts != 0)
            fail("timeout or silence at 255 ticks of a 255-tick timer");
        orphan_expect(phase_start, 1'b0);
        tick;
        idle(100);
        $display("INFO top of the range: %0d timeout, %0d silence candidates, %0d silence walks",
                 count_reason[0], count_reason[1], silence_starts);
        if (count_reason[0] != 1 || count_reason[1] != 1 || silence_starts != 1)
            fail("no timeout or silence on the 256th tick of a 255-tick timer");
        orphan_expect(phase_start, 1'b1);
        path_ack <= 16'h0008;
        @(posedge clk) #1;
        path_ack <= 16'd0;
        silent_paths = 16'd0;
        idle(40);
        if (mon_tail != head) fail("tail did not reach the head after the top of the range");

        // ROOM LEVELS
        // Sends fill the ring until room_send falls, rewind takes until room_rewind falls. Then
        // the tail is released one position at a time, and both levels must follow the free count.
        clear_emitted;
        while (room_send) take(head_seq % 1024, head_seq % 2048, head_seq % 16, 1'b0);
        idle(4);
        check_room;
        if (free_count != 63) begin
            $display("  %0d free", free_count);
            fail("room_send fell at another free count than 63");
        end
        while (room_rewind) take(head_seq % 1024, head_seq % 2048, head_seq % 16, 1'b1);
        idle(4);
        check_room;
        live_count = 0;
        for (h = 0; h < N; h = h + 1) if (live[h]) live_count = live_count + 1;
        $display("INFO ring at %0d live handles, %0d free, room_rewind low", live_count, free_count);
        for (j = 0; j < 4; j = j + 1) begin
            release_now(j % 4, oldest_live(0));
            idle(24);
            check_room;
        end
        if (!room_rewind || room_send) fail("room levels at a few free positions");

        // EARLY REWIND
        // One early rewind of the tail while need_room is high. The next waits for early_done and
        // for the handle to be settled here: a refused orphan repeats it, a release moves on.
        early_last = -1;
        need_room <= 1'b1;
        idle(200);
        if (count_reason[3] != 1) fail("not exactly one early rewind");
        pulse_early_done;
        idle(100);
        if (count_reason[3] != 1) fail("early rewind before the last one settled");
        if (early_pending) fail("early_pending high after early_done");
        orphan_expect(early_last, 1'b0);                     // too young, refused
        idle(100);
        if (count_reason[3] != 2) fail("early rewind not repeated after a refused orphan");
        if (early_last != early_first) fail("repeated early rewind of another handle");
        release_now(5, early_last);                           // acted
        idle(100);
        if (count_reason[3] != 2) fail("early rewind before the commit was seen");
        pulse_early_done;
        idle(100);
        if (count_reason[3] != 3) fail("no early rewind after the commit and the release");
        if (early_last == early_first) fail("early rewind of a released handle");
        need_room <= 1'b0;
        release_now(1, early_last);
        pulse_early_done;
        idle(200);
        if (count_reason[3] != 3) fail("early rewind while need_room is low");

        // room_send back at 64 free positions
        while (free_count < 66) begin
            release_now(j % 6, oldest_live(0));
            idle(24);
            check_room;
            j = j + 1;
        end

        // LOST-LINK WALK
        // Release 300 handles spread over the ring, then walk every live one up to the head
        // recorded at the pulse, with the check port busy in parallel.
        for (j = 0; j < 300; j = j + 1) begin
            h = (head_seq - 1 - 41 * j) % N;
            if (live[h]) release_now(j % 5, h);
        end
        take(10'd1, 11'd1, 4'd1, 1'b0);
        idle(10);
        clear_emitted;
        live_count = 0;
        for (h = 0; h < N; h = h + 1) if (live[h]) live_count = live_count + 1;
        lost_end  = head_seq;
        last_lost = -1;
        count_reason[2] = 0;
        phase_start = cycle;
        lost_walk <= 1'b1;
        @(posedge clk) #1;
        lost_walk <= 1'b0;
        for (j = 0; j < 200; j = j + 1) begin
            idle(20);
            check_handle((head_seq - 1 - 57 * j) % N);
        end
        while (mon_walk != 2'd0) @(posedge clk) #1;
        idle(10);
        lost_cycles = last_cand_cycle - phase_start;
        $display("INFO lost-link walk: %0d live handles, %0d candidates, %0d cycles to the last",
                 live_count, count_reason[2], lost_cycles);
        if (count_reason[2] != live_count) fail("lost-link walk count differs from the live handles");
        for (h = 0; h < N; h = h + 1)
            if (live[h] && emitted[h] != 1) fail("live handle not walked exactly once");

        // Second lost-link walk, paced to one candidate in four cycles, with every candidate
        // rewound (released) and ACKs releasing handles well ahead of the walk. The tail must
        // follow, and every handle must be either ACKed or walked once.
        clear_emitted;
        release_emitted = 1'b1;
        lost_end  = head_seq;
        last_lost = -1;
        count_reason[2] = 0;
        live_count = 0;
        for (h = 0; h < N; h = h + 1) if (live[h]) live_count = live_count + 1;
        n = 0;
        phase_start = cycle;
        lost_walk <= 1'b1;
        @(posedge clk) #1;
        lost_walk <= 1'b0;
        while (mon_walk != 2'd0) begin
            cand_ready <= cycle % 4 == 0;
            h = (dut.lost_point[13:0] + 3000) % N;
            if (cycle % 3 == 0 && live[h] && emitted[h] == 0) begin
                release_now(cycle % 5, h);
                n = n + 1;
            end else
                @(posedge clk) #1;
        end
        cand_ready <= 1'b1;
        idle(200);
        $display("INFO paced lost-link walk: %0d live, %0d ACKed ahead, %0d walked, %0d cycles, tail %0d head %0d",
                 live_count, n, count_reason[2], cycle - phase_start, mon_tail, head);
        if (count_reason[2] + n != live_count) fail("paced walk: handles neither ACKed nor walked");
        if (mon_tail != head) begin
            $display("  walk %0d blocked %0d issue %0d tail_issue %0d more %0d full %0d mode %0d used %0d age %0d",
                     dut.walk_point[13:0], dut.walk_blocked, dut.walk_issue[13:0], dut.tail_issue[13:0],
                     dut.tail_more, dut.lost_point[13:0], mon_walk, dut.cand_used, dut.walk_age);
            fail("paced walk: tail did not follow the releases");
        end
        release_emitted = 1'b0;

        if (errors == 0) begin
            $display("PASS tb_timeout_manager");
            $finish;
        end else begin
            $display("FAIL tb_timeout_manager: %0d errors", errors);
            $fatal(1);
        end
    end

    initial begin
        #20000000;
        $display("FAIL tb_timeout_manager: time-out");
        $fatal(1);
    end

endmodule
