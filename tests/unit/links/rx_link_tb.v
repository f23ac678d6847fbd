// Unit testbench of rx_link with a frame source, drifting clocks and an event scoreboard.

`timescale 1ps/1fs
`include "tracker_defs.vh"

module rx_link_tb;

    localparam LANES = 5;
    localparam QSIZE = 1024;             // bits per lane queue
    localparam SENT_MAX = 16384;

    localparam MODE_TRAIN = 0;
    localparam MODE_DATA  = 1;
    localparam MODE_BAD   = 2;           // data frames with a broken CRC
    localparam MODE_NOISE = 3;

    integer seed;
    integer failures;

    // CLOCKS
    reg  core_clk   = 1'b0;
    reg  rx_clk     = 1'b0;
    reg  rx_running = 1'b1;
    real core_ppm;
    real rx_ppm;

    always #(6250.0 * (1.0 + core_ppm * 1.0e-6)) core_clk = ~core_clk;

    always begin
        #(4000.0 * (1.0 + rx_ppm * 1.0e-6));
        if (rx_running)
            rx_clk = ~rx_clk;
    end

    // random walk, rx_clk within 80 ppm and core_clk within 20 ppm of nominal
    always begin
        #2000000;
        rx_ppm   = rx_ppm + ($random(seed) % 11);
        core_ppm = core_ppm + ($random(seed) % 5);
        if (rx_ppm > 80.0)    rx_ppm = 80.0;
        if (rx_ppm < -80.0)   rx_ppm = -80.0;
        if (core_ppm > 20.0)  core_ppm = 20.0;
        if (core_ppm < -20.0) core_ppm = -20.0;
    end

    // DEVICE UNDER TEST
    reg         core_rst = 1'b1;
    reg  [19:0] rx_data  = 20'd0;
    reg         ev_ready = 1'b0;
    reg         reset_request = 1'b0;
    reg         relock_hold = 1'b0;
    reg         mark_req = 1'b0;
    wire        ev_valid;
    wire [63:0] ev_data;
    wire        link_up;
    wire        peer_xoff;
    wire        peer_retrain;
    wire        fifo_xoff;
    wire        link_lost;
    wire        mark_done;
    wire        mon_frame_valid;
    wire        mon_frame_good;
    wire        mon_frame_event;

    rx_link #(.LINK(0)) dut (
        .rx_clk(rx_clk), .rx_data(rx_data), .core_clk(core_clk), .core_rst(core_rst),
        .ev_valid(ev_valid), .ev_data(ev_data), .ev_ready(ev_ready),
        .link_up(link_up), .peer_xoff(peer_xoff), .peer_retrain(peer_retrain), .fifo_xoff(fifo_xoff),
        .reset_request(reset_request), .relock_hold(relock_hold), .link_lost(link_lost),
        .mark_req(mark_req), .mark_done(mark_done),
        .mon_frame_valid(mon_frame_valid), .mon_frame_good(mon_frame_good), .mon_frame_event(mon_frame_event)
    );

    // CHECK BOOKKEEPING
    task fail;
        input [8*16-1:0] check;
        input [8*96-1:0] text;
        begin
            $display("FAIL %0s: %0s at %0t ps", check, text, $time);
            failures = failures + 1;
        end
    endtask

    task pass;
        input [8*16-1:0] check;
        begin
            $display("PASS %0s at %0t ps", check, $time);
        end
    endtask

    function [7:0] crc8;
        input [71:0] bits;
        input integer count;
        integer i;
        reg [7:0] crc;
        reg feedback;
        begin
            crc = 8'hFF;
            for (i = 0; i < count; i = i + 1) begin
                feedback = crc[7] ^ bits[i];
                crc = {crc[6:0], 1'b0};
                if (feedback)
                    crc = crc ^ 8'h07;
            end
            crc8 = crc;
        end
    endfunction

    // FRAME SOURCE
    reg     lane_bits [0:LANES*QSIZE-1];
    integer lane_head [0:LANES-1];
    integer lane_tail [0:LANES-1];

    integer mode = MODE_TRAIN;
    integer events_to_send = 0;          // events still to send in MODE_DATA
    integer bad_frames_left = 0;         // frames still to send in MODE_BAD
    integer corrupt_every = 0;           // in MODE_DATA, corrupt one frame in this many
    reg     engine_xoff = 1'b0;
    reg     engine_retrain = 1'b0;
    integer event_serial = 0;
    integer frames_sent = 0;
    integer bad_sent = 0;
    integer data_frames_sent = 0;
    integer first_data_frame = 0;        // frame number of the next data frame, for the first-frame check
    reg     mark_first = 1'b0;
    reg [63:0] first_event;

    reg  [63:0] sent_good [0:SENT_MAX-1];
    integer     sent_count = 0;

    // Skews are drawn from -spread..spread. A draw with every lane on one of two
    // positions 8 bits apart is drawn again, because training cannot resolve it.
    task set_lanes;
        input integer base;               // 0..15
        input integer spread;
        integer l, b, delay, low, high, middle;
        integer delays [0:LANES-1];
        begin
            middle = 0;
            while (!middle) begin
                low = 99;
                high = -99;
                for (l = 0; l < LANES; l = l + 1) begin
                    delays[l] = base + 4 + ($random(seed) % (spread + 1));
                    if (delays[l] < low)  low  = delays[l];
                    if (delays[l] > high) high = delays[l];
                end
                middle = high - low < 8;
                for (l = 0; l < LANES; l = l + 1)
                    if (delays[l] != low && delays[l] != high)
                        middle = 1;
            end
            for (l = 0; l < LANES; l = l + 1) begin
                delay = delays[l];
                lane_head[l] = 0;
                lane_tail[l] = 0;
                for (b = 0; b < delay; b = b + 1) begin
                    lane_bits[l*QSIZE + lane_tail[l] % QSIZE] = $random(seed);
                    lane_tail[l] = lane_tail[l] + 1;
                end
                $display("INFO lane %0d delay %0d bits", l, delay);
            end
        end
    endtask

    function [63:0] random_event;
        input integer serial;
        reg [63:0] e;
        begin
            e = 64'd0;
            e[`EV_TYPE] = 2'd1 + ({$random(seed)} % 3);
            e[`EV_CONN] = $random(seed);
            e[`EV_PSN]  = serial;
            e[`EV_PATH] = $random(seed);
            random_event = e;
        end
    endfunction

    task append_frame;
        reg [79:0] f;
        reg [63:0] e;
        reg        bad;
        integer    l, b, r, flip;
        begin
            f = 80'd0;
            bad = 1'b0;
            if (mode == MODE_TRAIN) begin
                for (l = 0; l < LANES; l = l + 1)
                    f[16*l +: 16] = `RX_TRAIN_LANE;
            end else if (mode == MODE_NOISE) begin
                f = {$random(seed), $random(seed), $random(seed)};
                bad = 1'b1;
            end else begin
                e = 64'd0;
                if (mode == MODE_DATA && events_to_send > 0) begin
                    e = random_event(event_serial);
                    event_serial = event_serial + 1;
                    events_to_send = events_to_send - 1;
                end
                f[`RXF_SYNC]    = `RXF_SYNC_DATA;
                f[`RXF_XOFF]    = engine_xoff;
                f[`RXF_RETRAIN] = engine_retrain;
                f[`RXF_EVENT]   = e;
                f[`RXF_CRC]     = crc8(f[71:0], 72);
                if (mode == MODE_BAD || (corrupt_every != 0 && {$random(seed)} % corrupt_every == 0)) begin
                    bad = 1'b1;
                    r = {$random(seed)} % 3;
                    flip = {$random(seed)} % 72;
                    if (r == 0)
                        f[`RXF_CRC] = f[`RXF_CRC] ^ (8'd1 << ({$random(seed)} % 8));
                    else if (r == 1)
                        f[flip] = ~f[flip];
                    else
                        f[`RXF_SYNC] = 4'b0101;
                    if (f[`RXF_CRC] == crc8(f[71:0], 72) && f[`RXF_SYNC] == `RXF_SYNC_DATA)
                        f[`RXF_CRC] = ~f[`RXF_CRC];
                    if (mode == MODE_BAD)
                        bad_frames_left = bad_frames_left - 1;
                end
                if (!bad && e[`EV_TYPE] != `EV_IDLE) begin
                    sent_good[sent_count % SENT_MAX] = e;
                    sent_count = sent_count + 1;
                    if (mark_first) begin
                        first_event = e;
                        mark_first  = 1'b0;
                    end
                end
                data_frames_sent = data_frames_sent + 1;
                if (mode == MODE_BAD && bad_frames_left == 0)
                    mode = MODE_DATA;
            end
            if (bad)
                bad_sent = bad_sent + 1;
            frames_sent = frames_sent + 1;

            for (l = 0; l < LANES; l = l + 1)
                for (b = 0; b < 16; b = b + 1) begin
                    lane_bits[l*QSIZE + lane_tail[l] % QSIZE] = f[16*l + b];
                    lane_tail[l] = lane_tail[l] + 1;
                end
        end
    endtask

    function integer fill_min;
        input integer unused;
        integer l, m;
        begin
            m = QSIZE;
            for (l = 0; l < LANES; l = l + 1)
                if (lane_tail[l] - lane_head[l] < m)
                    m = lane_tail[l] - lane_head[l];
            fill_min = m;
        end
    endfunction

    reg [19:0] next_data;
    integer    nl, ni;

    always @(posedge rx_clk) begin
        while (fill_min(0) < 4)
            append_frame;
        for (nl = 0; nl < LANES; nl = nl + 1)
            for (ni = 0; ni < 4; ni = ni + 1) begin
                next_data[4*nl + ni] = lane_bits[nl*QSIZE + lane_head[nl] % QSIZE];
                lane_head[nl] = lane_head[nl] + 1;
            end
        rx_data <= next_data;
    end

    // CORE SIDE
    integer ready_mode = 1;              // 0 low, 1 high, 2 random

    always @(posedge core_clk) begin
        case (ready_mode)
            0: ev_ready <= 1'b0;
            1: ev_ready <= 1'b1;
            default: ev_ready <= $random(seed);
        endcase
    end

    // SCOREBOARD
    // Events of one segment (from a link-up to the end of its reset handshake) must
    // reach the core as exactly the written prefix of the good events sent in it.
    integer segment_start = 0;           // index into sent_good
    integer written = 0;                 // in this segment, from the write monitor
    integer delivered = 0;
    integer written_total = 0;
    integer delivered_total = 0;
    integer mon_bad = 0;
    integer mon_frames = 0;

    always @(posedge rx_clk) begin
        if (mon_frame_event) begin
            written = written + 1;
            written_total = written_total + 1;
        end
        if (mon_frame_valid) begin
            mon_frames = mon_frames + 1;
            if (!mon_frame_good)
                mon_bad = mon_bad + 1;
        end
    end

    always @(posedge core_clk) begin
        if (ev_valid && ev_ready) begin
            if (delivered >= written)
                fail("DATA", "event delivered that the write monitor never saw");
            else if (segment_start + delivered >= sent_count)
                fail("DATA", "event delivered that was never sent");
            else if (ev_data !== sent_good[(segment_start + delivered) % SENT_MAX]) begin
                $display("INFO got %h expected %h", ev_data, sent_good[(segment_start + delivered) % SENT_MAX]);
                fail("DATA", "event differs from the next good event sent");
            end
            delivered = delivered + 1;
            delivered_total = delivered_total + 1;
        end
        if (ev_valid && dut.rd_reset)
            fail("RESETPORT", "ev_valid high while the read side is in reset");
        if (!core_rst && (^ev_valid === 1'bx || ^link_up === 1'bx || ^fifo_xoff === 1'bx ||
                          ^link_lost === 1'bx || ^peer_xoff === 1'bx || ^peer_retrain === 1'bx ||
                          ^mark_done === 1'bx))
            fail("UNKNOWN", "control output unknown after reset");
    end

    integer lost_pulses = 0;
    time    lost_time = 0;

    always @(posedge core_clk) begin
        if (link_lost) begin
            lost_pulses = lost_pulses + 1;
            lost_time   = $time;
        end
    end

    task close_segment;
        input integer must_write;            // events that must have been written
        begin
            if (delivered != written)
                fail("HANDSHAKE", "written and delivered counts differ after the handshake");
            if (written < must_write) begin
                $display("INFO written %0d, at least %0d expected", written, must_write);
                fail("HANDSHAKE", "events written before the stop were lost");
            end
            $display("INFO segment closed: %0d events written and delivered", written);
            segment_start = sent_count;
            written   = 0;
            delivered = 0;
        end
    endtask

    // TEST STEPS
    task wait_core;
        input integer cycles;
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                @(posedge core_clk);
        end
    endtask

    task wait_up;
        input [8*16-1:0] check;
        input integer limit_ns;
        integer waited;
        begin
            waited = 0;
            while (!link_up && waited < limit_ns) begin
                #1000;
                waited = waited + 1;
            end
            if (link_up)
                pass(check);
            else
                fail(check, "link did not come up");
        end
    endtask

    task wait_sent;
        input integer limit_ns;
        integer waited;
        begin
            waited = 0;
            while ((events_to_send > 0 || mode == MODE_BAD) && waited < limit_ns) begin
                #1000;
                waited = waited + 1;
            end
            if (events_to_send > 0 || mode == MODE_BAD)
                fail("SOURCE", "frames were not sent in time");
        end
    endtask

    task wait_drained;
        input integer limit_ns;
        integer waited;
        begin
            waited = 0;
            while ((delivered < written || ev_valid) && waited < limit_ns) begin
                #1000;
                waited = waited + 1;
            end
            #2000000;
        end
    endtask

    task check_all_written;
        begin
            if (written != sent_count - segment_start || delivered != written) begin
                $display("INFO sent %0d written %0d delivered %0d", sent_count - segment_start, written, delivered);
                fail("DATA", "a good event of a link that stayed up was not delivered");
            end else begin
                pass("DATA");
            end
        end
    endtask

    integer base, expected_bad, before, i, level, must, first_failures, seed_given;
    reg     seen;
    time    t0;

    initial begin
        failures = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        seed_given = seed;
        seed = seed * 7919 + 104729;
        for (i = 0; i < 16; i = i + 1)
            base = $random(seed);
        rx_ppm   = ($random(seed) % 81);
        core_ppm = ($random(seed) % 21);
        $display("INFO seed %0d, rx_clk %0.0f ppm, core_clk %0.0f ppm", seed, rx_ppm, core_ppm);

        if (crc8(72'h000000000000000001, 72) == crc8(72'h000000000000000002, 72))
            fail("CRC", "testbench CRC function is degenerate");
        begin : crc_vector
            reg [7:0] expected;
            if ($value$plusargs("crc_vector=%h", expected)) begin
                if (crc8({64'h0123456789ABCDEF, 8'h0A}, 72) !== expected)
                    fail("CRC", "testbench CRC disagrees with the reference vector");
            end else begin
                fail("CRC", "no reference CRC vector given");
            end
        end

        base = {$random(seed)} % 16;
        set_lanes(base, 4);

        // RESET AND TRAINING
        wait_core(20);
        @(posedge core_clk) core_rst <= 1'b0;
        wait_up("TRAIN", 20000);
        close_segment(0);

        // TRAFFIC WITH CRC ERRORS
        mode = MODE_DATA;
        #200000;
        before = bad_sent;
        mon_bad = 0;
        ready_mode = 2;
        corrupt_every = 6;
        events_to_send = 600;
        wait_sent(100000);
        corrupt_every = 0;
        expected_bad = bad_sent - before;
        wait_drained(100000);
        check_all_written;
        if (mon_bad != expected_bad || expected_bad == 0) begin
            $display("INFO bad frames sent %0d, counted %0d", expected_bad, mon_bad);
            fail("CRC", "bad frame count differs");
        end else begin
            $display("INFO %0d bad frames counted", mon_bad);
            pass("CRC");
        end
        if (lost_pulses != 0)
            fail("LOSS16", "link lost during ordinary traffic");

        // MARK
        // A mark is done only after every event written before it has been read, and it is done
        // at once on a quiet link.
        first_failures = failures;
        if (mark_done !== 1'b0)
            fail("MARK", "mark_done high before any mark");
        ready_mode = 0;
        events_to_send = 40;
        wait_sent(100000);
        #1000000;
        must = written_total;
        @(posedge core_clk) mark_req <= 1'b1;
        @(posedge core_clk) mark_req <= 1'b0;
        wait_core(50);
        if (mark_done)
            fail("MARK", "mark done while marked events were unread");
        ready_mode = 2;
        t0 = $time;
        while (!mark_done && $time - t0 < 2000000)
            @(posedge core_clk);
        if (!mark_done)
            fail("MARK", "mark not done after its events were read");
        else if (delivered_total < must) begin
            $display("INFO mark done with %0d of %0d marked events read", delivered_total, must);
            fail("MARK", "mark done before its events were read");
        end
        wait_drained(100000);
        @(posedge core_clk) mark_req <= 1'b1;
        @(posedge core_clk) mark_req <= 1'b0;
        wait_core(10);
        if (!mark_done)
            fail("MARK", "mark of a quiet link not done within 10 cycles");

        // under traffic, everything written 400 ns before the mark counts as marked
        events_to_send = 300;
        #2000000;
        must = written_total;
        #400000;
        @(posedge core_clk) mark_req <= 1'b1;
        @(posedge core_clk) mark_req <= 1'b0;
        @(posedge core_clk);
        if (mark_done)
            fail("MARK", "mark_done did not fall at a new mark");
        t0 = $time;
        while (!mark_done && $time - t0 < 20000000)
            @(posedge core_clk);
        if (!mark_done)
            fail("MARK", "mark under traffic not done within 20 us");
        else if (delivered_total < must)
            fail("MARK", "mark under traffic done before its events were read");
        wait_sent(100000);
        wait_drained(100000);
        check_all_written;
        if (failures == first_failures)
            pass("MARK");

        // PEER FLAGS
        first_failures = failures;
        engine_xoff = 1'b1;
        #500000;
        if (!peer_xoff) fail("FLAGS", "peer_xoff did not follow a good frame");
        engine_xoff = 1'b0;
        bad_frames_left = 12;
        mode = MODE_BAD;
        t0 = $time;
        while (bad_frames_left > 2 && $time - t0 < 2000000)
            @(posedge core_clk);
        if (!peer_xoff) fail("FLAGS", "peer_xoff followed a bad frame");
        wait_sent(10000);
        #500000;
        if (peer_xoff) fail("FLAGS", "peer_xoff did not clear");
        engine_retrain = 1'b1;
        #500000;
        if (!peer_retrain || peer_xoff) fail("FLAGS", "peer_retrain did not follow a good frame");
        engine_retrain = 1'b0;
        #500000;
        if (peer_retrain) fail("FLAGS", "peer_retrain did not clear");
        if (failures == first_failures)
            pass("FLAGS");

        // XOFF LEVEL
        first_failures = failures;
        ready_mode = 0;
        events_to_send = 430;
        seen = 1'b0;
        while (!seen && events_to_send > 0) begin
            @(posedge core_clk);
            if (fifo_xoff) begin
                seen = 1'b1;
                level = written_total - delivered_total;
                $display("INFO fifo_xoff on at %0d entries", level);
                if (level < 384 || level > 392)
                    fail("XOFF", "fifo_xoff rose at the wrong level");
            end
        end
        if (!seen)
            fail("XOFF", "fifo_xoff never rose");
        wait_sent(100000);
        #1000000;
        ready_mode = 1;
        seen = 1'b0;
        while (!seen && delivered < written) begin
            @(posedge core_clk);
            if (!fifo_xoff) begin
                seen = 1'b1;
                level = written_total - delivered_total;
                $display("INFO fifo_xoff off at %0d entries", level);
                if (level < 248 || level > 258)
                    fail("XOFF", "fifo_xoff fell at the wrong level");
            end
        end
        if (!seen)
            fail("XOFF", "fifo_xoff never fell");
        wait_drained(100000);
        if (failures == first_failures)
            pass("XOFF");

        // FIFTEEN BAD FRAMES ARE NOT A LOSS
        check_all_written;
        ready_mode = 2;
        bad_frames_left = 15;
        mode = MODE_BAD;
        wait_sent(100000);
        events_to_send = 20;
        wait_sent(100000);
        wait_drained(100000);
        check_all_written;
        if (lost_pulses != 0 || !link_up)
            fail("LOSS16", "link lost after 15 bad frames");

        // SIXTEEN ARE
        bad_frames_left = 16;
        mode = MODE_BAD;
        wait_sent(100000);
        t0 = $time;
        while (lost_pulses == 0 && $time - t0 < 2000000)
            @(posedge core_clk);
        if (lost_pulses != 1)
            fail("LOSS16", "link not lost after 16 bad frames");
        else if (link_up)
            fail("LOSS16", "link_up still high after the loss");
        else
            pass("LOSS16");
        mode = MODE_TRAIN;
        wait_up("RETRAIN", 20000);
        close_segment(0);
        lost_pulses = 0;

        // RESET HANDSHAKE IN MID-TRAFFIC
        first_failures = failures;
        mode = MODE_DATA;
        ready_mode = 0;
        events_to_send = 100000;
        t0 = $time;
        while (written < 250 && $time - t0 < 30000000)
            @(posedge core_clk);
        ready_mode = 2;
        wait_core(30);
        must = written;
        @(posedge core_clk) reset_request <= 1'b1;
        @(posedge core_clk) reset_request <= 1'b0;
        ready_mode = 1;
        #1000000;
        if (link_up) fail("HANDSHAKE", "link_up high during the handshake");
        t0 = $time;
        while (!dut.rx_rst && $time - t0 < 20000000)
            @(posedge core_clk);
        if (!dut.rx_rst)
            fail("HANDSHAKE", "write side not reset while frames kept arriving");
        events_to_send = 0;
        mode = MODE_TRAIN;
        base = {$random(seed)} % 16;
        set_lanes(base, 4);
        wait_up("RETRAIN", 40000);
        if (lost_pulses != 0)
            fail("HANDSHAKE", "a host reset was reported as a loss");
        close_segment(must);

        // FIRST FRAME AFTER THE HANDSHAKE
        mark_first = 1'b1;
        events_to_send = 1;
        mode = MODE_DATA;
        wait_sent(10000);
        #2000000;
        if (delivered != 1 || written != 1 || sent_good[segment_start % SENT_MAX] !== first_event)
            fail("FIRST", "event of the first frame after the handshake not delivered");
        else
            pass("FIRST");
        if (sent_count - segment_start != 1)
            fail("FIRST", "frame source sent more than one event");
        if (failures == first_failures)
            pass("HANDSHAKE");

        // CLOCK STOP WITH EVENTS IN THE FIFO
        first_failures = failures;
        ready_mode = 0;
        events_to_send = 60;
        wait_sent(100000);
        #1000000;
        must = written;
        @(posedge rx_clk);
        #1000 rx_running = 1'b0;
        t0 = $time;
        while (lost_pulses == 0 && $time - t0 < 3000000)
            @(posedge core_clk);
        if (lost_pulses != 1 || link_up)
            fail("CLOCKSTOP", "no loss declared after the clock stopped");
        else if (lost_time - t0 > 1000000 || lost_time - t0 < 760000) begin
            $display("INFO loss declared %0t ps after the stop", lost_time - t0);
            fail("CLOCKSTOP", "loss declared outside 760 to 1000 ns after the stop");
        end else
            $display("INFO loss declared %0t ps after the stop", lost_time - t0);
        ready_mode = 2;
        #3000000;
        if (delivered != written)
            fail("CLOCKSTOP", "events in the FIFO not drained while the clock was stopped");
        mode = MODE_TRAIN;
        base = {$random(seed)} % 16;
        set_lanes(base, 4);
        rx_running = 1'b1;
        wait_up("RETRAIN", 40000);
        close_segment(must);
        events_to_send = 100;
        mode = MODE_DATA;
        wait_sent(100000);
        wait_drained(100000);
        check_all_written;
        if (failures == first_failures)
            pass("CLOCKSTOP");

        // RELOCK HELD AFTER A LOSS
        // The link stays in reset while relock_hold is high, though training frames arrive.
        first_failures = failures;
        lost_pulses = 0;
        relock_hold = 1'b1;
        @(posedge rx_clk);
        #1000 rx_running = 1'b0;
        #3000000;
        if (lost_pulses != 1)
            fail("RELOCKHOLD", "no loss declared after the clock stopped");
        mode = MODE_TRAIN;
        base = {$random(seed)} % 16;
        set_lanes(base, 4);
        rx_running = 1'b1;
        #5000000;
        if (link_up || !dut.rx_rst)
            fail("RELOCKHOLD", "link left reset while relock_hold was high");
        relock_hold = 1'b0;
        wait_up("RETRAIN", 40000);
        close_segment(0);
        if (failures == first_failures)
            pass("RELOCKHOLD");

        // CLOCK STOP DURING A HOST RESET
        // The request meets a dead clock, so no acknowledge comes, and the link must be declared
        // lost when the clock is found dead.
        first_failures = failures;
        lost_pulses = 0;
        @(posedge rx_clk);
        #1000 rx_running = 1'b0;
        t0 = $time;
        #300000;
        @(posedge core_clk) reset_request <= 1'b1;
        @(posedge core_clk) reset_request <= 1'b0;
        while (lost_pulses == 0 && $time - t0 < 3000000)
            @(posedge core_clk);
        if (lost_pulses != 1)
            fail("RESETSTOP", "no loss declared when the clock stopped during a host reset");
        else
            $display("INFO loss declared %0t ps after the stop", lost_time - t0);
        mode = MODE_TRAIN;
        base = {$random(seed)} % 16;
        set_lanes(base, 4);
        rx_running = 1'b1;
        wait_up("RETRAIN", 40000);
        close_segment(0);
        if (lost_pulses != 1)
            fail("RESETSTOP", "more than one loss declared for one stop");
        if (failures == first_failures)
            pass("RESETSTOP");

        if (failures == 0)
            $display("DONE rx_link_tb seed %0d: all checks passed", seed_given);
        else
            $display("DONE rx_link_tb seed %0d: %0d failures", seed_given, failures);
        $finish;
    end

    initial begin
        #300000000;
        $display("FAIL TIMEOUT: simulation did not finish");
        $display("DONE rx_link_tb: timeout");
        $finish;
    end

endmodule
