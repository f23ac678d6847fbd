// Unit testbench of tx_link with a frame deserializer, drifting clocks and queue scoreboards.

`timescale 1ps/1fs
`include "tracker_defs.vh"

module tx_link_tb;

    localparam QMAX = 8192;
    localparam [47:0] TRAIN_FRAME = {`TX_TRAIN_LANE, `TX_TRAIN_LANE};
    localparam PRIORITY_WINDOW = 160000;   // ps from core acceptance to the frame that must carry it

    integer seed;
    integer seed_given;
    integer failures;

    // CLOCKS
    reg  core_clk = 1'b0;
    reg  tx_clk   = 1'b0;
    real core_ppm;
    real tx_ppm;

    always #(6250.0 * (1.0 + core_ppm * 1.0e-6)) core_clk = ~core_clk;
    always #(4000.0 * (1.0 + tx_ppm * 1.0e-6))   tx_clk   = ~tx_clk;

    always begin
        #2000000;
        tx_ppm   = tx_ppm + ($random(seed) % 11);
        core_ppm = core_ppm + ($random(seed) % 5);
        if (tx_ppm > 80.0)    tx_ppm = 80.0;
        if (tx_ppm < -80.0)   tx_ppm = -80.0;
        if (core_ppm > 20.0)  core_ppm = 20.0;
        if (core_ppm < -20.0) core_ppm = -20.0;
    end

    // DEVICE UNDER TEST
    reg         core_rst = 1'b1;
    reg         tx_rst   = 1'b1;
    reg         upd_valid = 1'b0;
    reg  [35:0] upd_payload = 36'd0;
    reg         req_valid = 1'b0;
    reg  [35:0] req_payload = 36'd0;
    reg         xoff_to_peer = 1'b0;
    reg         peer_xoff = 1'b0;
    reg         send_training = 1'b0;
    wire        upd_ready;
    wire        req_ready;
    wire [7:0]  tx_data;
    wire        queue_ready;
    wire [4:0]  req_level;
    wire        mon_frame_valid;
    wire [47:0] mon_frame;
    wire        mon_req_discard;
    wire [35:0] mon_req_discard_payload;

    tx_link #(.LINK(0)) dut (
        .core_clk(core_clk), .core_rst(core_rst),
        .upd_valid(upd_valid), .upd_payload(upd_payload), .upd_ready(upd_ready),
        .req_valid(req_valid), .req_payload(req_payload), .req_ready(req_ready),
        .xoff_to_peer(xoff_to_peer), .peer_xoff(peer_xoff), .send_training(send_training),
        .tx_clk(tx_clk), .tx_rst(tx_rst), .tx_data(tx_data),
        .queue_ready(queue_ready), .req_level(req_level),
        .mon_frame_valid(mon_frame_valid), .mon_frame(mon_frame),
        .mon_req_discard(mon_req_discard), .mon_req_discard_payload(mon_req_discard_payload)
    );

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
        input [39:0] bits;
        integer i;
        reg [7:0] crc;
        reg feedback;
        begin
            crc = 8'hFF;
            for (i = 0; i < 40; i = i + 1) begin
                feedback = crc[7] ^ bits[i];
                crc = {crc[6:0], 1'b0};
                if (feedback)
                    crc = crc ^ 8'h07;
            end
            crc8 = crc;
        end
    endfunction

    // QUEUE SOURCES
    // Each source keeps valid and payload steady until the transfer is taken.
    integer    upd_rate = 0;             // percent of cycles offering a new entry
    integer    req_rate = 0;
    reg [35:0] upd_log [0:QMAX-1];
    reg [35:0] req_log [0:QMAX-1];
    time       upd_time [0:QMAX-1];
    reg        upd_droppable [0:QMAX-1];
    reg        req_droppable [0:QMAX-1];
    reg        req_discarded [0:QMAX-1];
    integer    upd_count = 0;
    integer    req_count = 0;
    integer    serial = 0;
    reg        force_update = 1'b0;      // offer one entry now, whatever the rate
    reg        force_taken = 1'b0;

    function [35:0] make_payload;
        input [1:0]   kind;
        input integer number;
        reg [35:0] p;
        begin
            p = 36'd0;
            p[`PL_TYPE] = kind;
            p[`PL_CONN] = $random(seed);
            p[`PL_PSN]  = number;
            make_payload = p;
        end
    endfunction

    always @(posedge core_clk) begin
        if (upd_valid && upd_ready) begin
            upd_log[upd_count % QMAX]       = upd_payload;
            upd_time[upd_count % QMAX]      = $time;
            upd_droppable[upd_count % QMAX] = 1'b0;
            upd_count = upd_count + 1;
            if (force_taken == 1'b0 && force_update)
                force_taken = 1'b1;
        end
        if (req_valid && req_ready) begin
            req_log[req_count % QMAX]       = req_payload;
            req_droppable[req_count % QMAX] = 1'b0;
            req_discarded[req_count % QMAX] = 1'b0;
            req_count = req_count + 1;
        end

        if (!upd_valid || upd_ready) begin
            if ((force_update && !force_taken) || {$random(seed)} % 100 < upd_rate) begin
                upd_valid   <= 1'b1;
                upd_payload <= make_payload(`PL_UPDATE, serial);
                serial = serial + 1;
            end else begin
                upd_valid <= 1'b0;
            end
        end
        if (!req_valid || req_ready) begin
            if ({$random(seed)} % 100 < req_rate) begin
                req_valid   <= 1'b1;
                req_payload <= make_payload(`PL_REQUEST, serial);
                serial = serial + 1;
            end else begin
                req_valid <= 1'b0;
            end
        end

        if ((core_rst || dut.queue_rst_core) && (upd_ready || req_ready))
            fail("RESETPORT", "queue ready while its write side is in reset");
        if (!core_rst && (^upd_ready === 1'bx || ^req_ready === 1'bx))
            fail("UNKNOWN", "ready unknown after reset");
    end

    // DESERIALIZER
    reg  [47:0] frame;
    reg  [47:0] frame_mon;
    integer     beat = -1;
    integer     cycles_since_start = 0;
    time        frame_start;
    integer     frames_seen = 0;
    integer     training_seen = 0;       // consecutive, since the last tx reset
    reg         counting_training = 1'b0;
    integer     upd_next = 0;            // oldest update not yet seen on the wire
    integer     req_next = 0;
    integer     upd_seen = 0;
    integer     req_seen = 0;
    integer     payload_frames_in_xoff = 0;
    integer     stale_limit = 0;         // last frame that may still carry an entry from before a reset
    time        xoff_change = 0;
    time        peer_xoff_change = 0;
    time        training_change = 0;
    time        core_reset_change = 0;      // the link trains while the core is in reset
    integer     l, b;

    always @(xoff_to_peer)  xoff_change      = $time;
    always @(peer_xoff)     peer_xoff_change = $time;
    always @(send_training) training_change  = $time;
    always @(core_rst)      core_reset_change = $time;

    task take_frame;
        reg [1:0] kind;
        begin
            frames_seen = frames_seen + 1;
            if (frame !== frame_mon)
                fail("GEARING", "lanes differ from the monitored frame");

            if (frame == TRAIN_FRAME) begin
                if (counting_training)
                    training_seen = training_seen + 1;
                if (!send_training && !core_rst && $time - training_change > 200000 &&
                    $time - core_reset_change > 300000 && !counting_training)
                    fail("TRAINING", "training frame with send_training low");
            end else begin
                if (counting_training) begin
                    counting_training = 1'b0;
                    $display("INFO %0d training frames after tx reset", training_seen);
                    if (training_seen != 64)
                        fail("TRAIN64", "training frame count after tx reset is not 64");
                end
                if (send_training && $time - training_change > 200000)
                    fail("TRAINING", "data frame with send_training high");
                if (frame[`TXF_SYNC] != `TXF_SYNC_DATA)
                    fail("CRC", "data frame sync is wrong");
                if (frame[`TXF_CRC] != crc8(frame[39:0]))
                    fail("CRC", "data frame CRC is wrong");
                if ($time - xoff_change > 200000 && frame[`TXF_XOFF] != xoff_to_peer)
                    fail("XBIT", "xoff bit differs from xoff_to_peer");
                if ($time - training_change > 200000 && frame[`TXF_RETRAIN] != send_training)
                    fail("XBIT", "retrain bit differs from send_training");

                kind = frame[4 + 1:4];
                if (kind != `PL_IDLE && peer_xoff && $time - peer_xoff_change > 200000) begin
                    payload_frames_in_xoff = payload_frames_in_xoff + 1;
                    fail("PEERXOFF", "payload frame sent while peer_xoff is high");
                end

                if (kind == `PL_UPDATE) begin
                    while (upd_next < upd_count && upd_droppable[upd_next % QMAX] &&
                           upd_log[upd_next % QMAX] != frame[`TXF_PAYLOAD])
                        upd_next = upd_next + 1;
                    if (upd_next >= upd_count || upd_log[upd_next % QMAX] != frame[`TXF_PAYLOAD])
                        fail("ORDER", "update frame is not the next update queued");
                    else begin
                        if (upd_droppable[upd_next % QMAX] && frames_seen > stale_limit)
                            fail("ORDER", "update queued before a reset was sent after it");
                        upd_next = upd_next + 1;
                    end
                    upd_seen = upd_seen + 1;
                end else if (kind == `PL_REQUEST) begin
                    while (req_next < req_count &&
                           (req_droppable[req_next % QMAX] || req_discarded[req_next % QMAX]) &&
                           req_log[req_next % QMAX] != frame[`TXF_PAYLOAD])
                        req_next = req_next + 1;
                    if (req_next >= req_count || req_log[req_next % QMAX] != frame[`TXF_PAYLOAD])
                        fail("ORDER", "request frame is not the next request queued");
                    else begin
                        if (req_droppable[req_next % QMAX] && frames_seen > stale_limit)
                            fail("ORDER", "request queued before a reset was sent after it");
                        req_next = req_next + 1;
                    end
                    req_seen = req_seen + 1;
                    if (upd_next < upd_count && !upd_droppable[upd_next % QMAX] &&
                        frame_start > upd_time[upd_next % QMAX] + PRIORITY_WINDOW)
                        begin $display("INFO update waited %0t ps", frame_start - upd_time[upd_next % QMAX]); fail("PRIO", "request sent while an update was waiting"); end
                end else if (kind != `PL_IDLE) begin
                    fail("CRC", "unknown payload type");
                end
            end
        end
    endtask

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            beat = -1;
            counting_training = 1'b1;
            training_seen = 0;
        end else begin
            cycles_since_start = cycles_since_start + 1;
            if (mon_frame_valid) begin
                if (beat != -1 && cycles_since_start != 6)
                    fail("GEARING", "frame did not start six cycles after the last one");
                beat = 0;
                cycles_since_start = 0;
                frame_mon = mon_frame;
                frame_start = $time;
            end
            if (beat >= 0 && beat < 6) begin
                for (l = 0; l < 2; l = l + 1)
                    for (b = 0; b < 4; b = b + 1)
                        frame[24*l + 4*beat + b] = tx_data[4*l + b];
                beat = beat + 1;
                if (beat == 6)
                    take_frame;
            end
        end
    end

    // REQUEST DISCARDS
    // A discard must name the next request in queue order that has not been taken for a frame.
    // Up to two taken requests may still be in the frame pipeline, not yet seen on the wire.
    // Discards happen only while peer_xoff or send_training is high, allowing 200 ns for the
    // levels to cross.
    integer     discarded = 0;
    integer     d, skipped;

    always @(posedge tx_clk) begin
        if (!tx_rst && mon_req_discard) begin
            discarded = discarded + 1;
            d = req_next;
            skipped = 0;
            while (d < req_count && req_log[d % QMAX] != mon_req_discard_payload &&
                   (req_droppable[d % QMAX] || req_discarded[d % QMAX] || skipped < 2)) begin
                if (!req_droppable[d % QMAX] && !req_discarded[d % QMAX])
                    skipped = skipped + 1;
                d = d + 1;
            end
            if (d >= req_count || req_log[d % QMAX] != mon_req_discard_payload) begin
                fail("DISCARD", "discarded request is not the next request queued");
            end else begin
                req_discarded[d % QMAX] = 1'b1;
                while (req_next < req_count && req_discarded[req_next % QMAX])
                    req_next = req_next + 1;
            end
            if (!peer_xoff && !send_training && !core_rst && $time - peer_xoff_change > 200000 &&
                $time - training_change > 200000 && $time - core_reset_change > 300000)
                fail("DISCARD", "request discarded with peer_xoff and send_training low");
        end
    end

    // REQUEST LEVEL
    // req_level may lag a take by the crossing, so it may exceed the queue's true content but never
    // fall below it, and it must equal it once the queue has been quiet for 100 ns.
    integer     level_written = 0;       // since the last core-side queue reset
    integer     level_taken = 0;         // since the last tx-side queue reset
    time        level_reset = 0;
    time        level_activity = 0;
    integer     level_checks = 0;

    always @(posedge tx_clk) begin
        if (dut.queue_rst_tx) begin
            level_taken = 0;
            level_reset = $time;
        end else if (dut.u_request_fifo.rd_valid && dut.u_request_fifo.rd_ready) begin
            level_taken = level_taken + 1;
            level_activity = $time;
        end
    end

    always @(posedge core_clk) begin
        if (dut.queue_rst_core) begin
            level_written = 0;
            level_reset = $time;
        end else begin
            if ($time - level_reset > 1000000) begin
                level_checks = level_checks + 1;
                if (req_level < level_written - level_taken)
                    fail("LEVEL", "req_level below the requests queued");
                if ($time - level_activity > 100000 && req_level != level_written - level_taken)
                    fail("LEVEL", "req_level differs from the requests queued on a quiet queue");
            end
            if (req_valid && req_ready) begin
                level_written = level_written + 1;
                level_activity = $time;
            end
        end
    end

    // TEST STEPS
    task wait_ns;
        input integer ns;
        begin
            #(ns * 1000);
        end
    endtask

    // Entries queued before a reset are lost, except those already taken into the
    // frame pipeline, which a core reset alone lets through in the next frames.
    task drop_queued;
        input integer allowance;
        integer i;
        begin
            stale_limit = frames_seen + allowance;
            for (i = upd_next; i < upd_count; i = i + 1)
                upd_droppable[i % QMAX] = 1'b1;
            for (i = req_next; i < req_count; i = i + 1)
                req_droppable[i % QMAX] = 1'b1;
        end
    endtask

    task check_drained;
        input [8*16-1:0] check;
        integer i;
        begin
            for (i = upd_next; i < upd_count; i = i + 1)
                if (!upd_droppable[i % QMAX])
                    fail(check, "queued update never sent");
            for (i = req_next; i < req_count; i = i + 1)
                if (!req_droppable[i % QMAX] && !req_discarded[i % QMAX])
                    fail(check, "queued request never sent");
        end
    endtask

    task first_access;
        input [8*16-1:0] check;
        input integer settle_ns;
        integer before;
        begin
            before = upd_count;
            force_taken = 1'b0;
            force_update = 1'b1;
            @(posedge core_clk);
            while (!force_taken)
                @(posedge core_clk);
            force_update = 1'b0;
            wait_ns(settle_ns);
            if (upd_next <= before || (upd_count > before && upd_droppable[before % QMAX]))
                fail(check, "first update after the reset was not sent");
        end
    endtask

    integer i, j, first_failures;

    initial begin
        failures = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        seed_given = seed;
        seed = seed * 7919 + 104729;
        for (i = 0; i < 16; i = i + 1)
            first_failures = $random(seed);
        tx_ppm   = ($random(seed) % 81);
        core_ppm = ($random(seed) % 21);
        $display("INFO seed %0d, tx_clk %0.0f ppm, core_clk %0.0f ppm", seed_given, tx_ppm, core_ppm);

        begin : crc_vector
            reg [7:0] expected;
            if ($value$plusargs("tx_crc_vector=%h", expected)) begin
                if (crc8(40'h0123456789) !== expected)
                    fail("CRC", "testbench CRC disagrees with the reference vector");
            end else begin
                fail("CRC", "no reference CRC vector given");
            end
        end

        // RESET AND TRAINING
        #100000;
        @(posedge tx_clk) tx_rst <= 1'b0;
        @(posedge core_clk) core_rst <= 1'b0;
        upd_rate = 20;
        req_rate = 30;
        wait_ns(64 * 48 + 2000);
        if (counting_training)
            fail("TRAIN64", "training did not end after tx reset");
        else
            pass("TRAIN64");

        // MIXED TRAFFIC
        first_failures = failures;
        xoff_to_peer = 1'b1;
        wait_ns(10000);
        upd_rate = 5;
        req_rate = 60;
        wait_ns(10000);
        xoff_to_peer = 1'b0;
        upd_rate = 60;
        req_rate = 60;
        wait_ns(10000);
        upd_rate = 0;
        req_rate = 0;
        wait_ns(3000);
        check_drained("ORDER");
        $display("INFO %0d updates and %0d requests sent", upd_seen, req_seen);
        if (upd_seen < 100 || req_seen < 100)
            fail("ORDER", "too little traffic to judge");
        if (failures == first_failures) begin
            pass("ORDER");
            pass("PRIO");
            pass("CRC");
            pass("XBIT");
        end

        // UPDATES HELD AND REQUESTS DISCARDED UNDER PEER XOFF, THEN UPDATES FIRST
        first_failures = failures;
        peer_xoff = 1'b1;
        wait_ns(200);
        i = discarded;
        upd_rate = 100;
        req_rate = 100;
        wait_ns(1000);
        upd_rate = 0;
        req_rate = 0;
        wait_ns(1000);
        if (upd_next != upd_count - 18)
            fail("PEERXOFF", "update queue did not hold 18 entries under peer_xoff");
        if (req_next != req_count)
            fail("DISCARD", "requests still queued under peer_xoff");
        $display("INFO %0d requests discarded under peer_xoff", discarded - i);
        if (discarded - i < 40)
            fail("DISCARD", "too few requests discarded under peer_xoff to judge");
        if (failures == first_failures)
            pass("DISCARD");
        i = req_seen;
        j = upd_count;
        peer_xoff = 1'b0;
        req_rate = 100;
        while (upd_next < j) begin
            @(posedge tx_clk);
            if (req_seen != i)
                fail("PRIO", "request sent before the queued updates");
        end
        req_rate = 0;
        wait_ns(2000);
        check_drained("PRIO");
        if (req_seen - i < 5)
            fail("PRIO", "too few requests after the release to judge");
        if (failures == first_failures)
            pass("PEERXOFF");

        // TRAINING ON REQUEST
        first_failures = failures;
        upd_rate = 10;
        req_rate = 30;
        wait_ns(2000);
        i = discarded;
        send_training = 1'b1;
        wait_ns(3000);
        req_rate = 0;
        wait_ns(500);
        if (req_next != req_count)
            fail("DISCARD", "requests still queued while training");
        if (discarded - i < 10)
            fail("DISCARD", "too few requests discarded while training to judge");
        $display("INFO %0d requests discarded while training", discarded - i);
        send_training = 1'b0;
        req_rate = 30;
        wait_ns(2000);
        if (failures == first_failures)
            pass("TRAINING");

        // CORE RESET ALONE
        first_failures = failures;
        upd_rate = 50;
        req_rate = 50;
        wait_ns(1000);
        @(posedge core_clk) core_rst <= 1'b1;
        #1 drop_queued(2);
        repeat (10) @(posedge core_clk);
        core_rst <= 1'b0;
        upd_rate = 0;
        first_access("RESETCORE", 3000);
        upd_rate = 30;
        wait_ns(3000);
        upd_rate = 0;
        req_rate = 0;
        wait_ns(3000);
        check_drained("RESETCORE");
        if (failures == first_failures)
            pass("RESETCORE");

        // TX RESET ALONE
        first_failures = failures;
        upd_rate = 50;
        req_rate = 50;
        wait_ns(1000);
        @(posedge tx_clk) tx_rst <= 1'b1;
        #1 drop_queued(0);
        repeat (10) @(posedge tx_clk);
        tx_rst <= 1'b0;
        upd_rate = 0;
        first_access("RESETTX", 64 * 48 + 3000);
        upd_rate = 30;
        req_rate = 30;
        wait_ns(64 * 48 + 2000);
        if (counting_training)
            fail("TRAIN64", "training did not end after the second tx reset");
        upd_rate = 0;
        req_rate = 0;
        wait_ns(3000);
        check_drained("RESETTX");
        if (failures == first_failures)
            pass("RESETTX");

        if (level_checks < 1000)
            fail("LEVEL", "too few level checks");
        else if (failures == 0)
            pass("LEVEL");

        if (failures == 0)
            $display("DONE tx_link_tb seed %0d: all checks passed", seed_given);
        else
            $display("DONE tx_link_tb seed %0d: %0d failures", seed_given, failures);
        $finish;
    end

    initial begin
        #300000000;
        $display("FAIL TIMEOUT: simulation did not finish");
        $display("DONE tx_link_tb: timeout");
        $finish;
    end

endmodule
