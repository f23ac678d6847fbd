`timescale 1ns/1ps
`include "tracker_defs.vh"

module tb_conn_walker;

    localparam TICK_CYCLES = 200;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #6.25 clk = ~clk;

    integer cycle = 0;
    integer errors = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task fail(input [8*80-1:0] text);
        begin
            $display("ERROR at cycle %0d: %0s", cycle, text);
            errors = errors + 1;
        end
    endtask

    // TICKS
    reg  [11:0] tick_now = 12'd0;
    reg  [11:0] age_now  = 12'd0;
    reg         ageing   = 1'b1;
    integer     tick_cycles = TICK_CYCLES;
    integer     tick_phase = 0;
    wire        tick = tick_phase == tick_cycles - 1;

    always @(posedge clk) begin
        tick_phase <= tick_phase == tick_cycles - 1 ? 0 : tick_phase + 1;
        if (tick) begin
            tick_now <= tick_now + 12'd1;
            if (ageing)
                age_now <= age_now + 12'd1;
        end
    end

    // STIMULUS
    reg  [7:0]  trail_timeout   = 8'd10;
    reg  [7:0]  edge_refresh    = 8'd255;
    reg         timeouts_enable = 1'b1;
    reg         edge_write_valid = 1'b0;
    reg  [9:0]  edge_write_conn  = 10'd0;
    reg  [23:0] edge_write_psn   = 24'd0;
    reg         sent_valid = 1'b0;
    reg  [9:0]  sent_conn  = 10'd0;
    reg         evict_valid = 1'b0;
    reg  [9:0]  evict_conn  = 10'd0;
    reg         evict_ahead = 1'b0;
    reg         auto_valid = 1'b0;             // the scheduler routing an offered edge
    reg  [9:0]  auto_conn  = 10'd0;
    reg  [1:0]  auto_link  = 2'd0;
    reg         scan_valid = 1'b0;             // an update of the scan routed
    reg  [9:0]  scan_conn  = 10'd0;
    reg  [1:0]  scan_link  = 2'd0;
    reg         hold_routes = 1'b0;
    wire        route_valid = scan_valid | auto_valid;
    wire [9:0]  route_conn  = scan_valid ? scan_conn : auto_conn;
    wire [1:0]  route_link  = scan_valid ? scan_link : auto_link;
    reg         handover_valid = 1'b0;
    reg  [9:0]  handover_conn  = 10'd0;
    reg  [3:0]  link_live = 4'hf;
    reg  [3:0]  link_dead = 4'h0;
    reg         link_lookup_valid = 1'b0;
    reg  [9:0]  link_lookup_conn  = 10'd0;
    reg         evict_ref_valid = 1'b0;
    reg         bs_ready  = 1'b1;
    reg         ref_ready = 1'b1;

    // LINE MAP
    // Connection 40 is cached. Its four banks' highest PSNs follow the lookup by two cycles, as
    // the line map and the per-bank LUT RAMs of the cache controller give them.
    reg  [23:0] cached_high = 24'hffffff;
    wire [9:0]  lookup_conn;
    reg         lookup_cached = 1'b0;
    reg         high_match    = 1'b0;
    wire [95:0] high_read = high_match ? {4{cached_high}} : {4{24'h5a5a5a}};

    always @(posedge clk) begin
        lookup_cached <= lookup_conn == 10'd40;
        high_match    <= lookup_cached;
    end

    wire        bs_valid;
    wire [83:0] bs_op;
    wire        ref_valid;
    wire [9:0]  ref_conn;
    wire [23:0] ref_psn;
    wire [1:0]  ref_link;
    wire [1:0]  link_lookup;
    wire        evict_ref_take;

    conn_walker dut (
        .clk(clk), .rst(rst),
        .tick(tick), .tick_now(tick_now), .age_now(age_now),
        .trail_timeout(trail_timeout), .edge_refresh(edge_refresh), .timeouts_enable(timeouts_enable),
        .edge_write_valid(edge_write_valid), .edge_write_conn(edge_write_conn), .edge_write_psn(edge_write_psn),
        .sent_valid(sent_valid), .sent_conn(sent_conn),
        .evict_valid(evict_valid), .evict_conn(evict_conn), .evict_ahead(evict_ahead),
        .lookup_conn(lookup_conn), .lookup_cached(lookup_cached),
        .high_read(high_read), .high_taken(1'b0), .map_change(1'b0),
        .hold_valid(1'b0), .hold_old_next(10'd0), .hold_new_next(10'd0),
        .route_valid(route_valid), .route_conn(route_conn), .route_link(route_link),
        .handover_valid(handover_valid), .handover_conn(handover_conn),
        .link_live(link_live), .link_dead(link_dead),
        .link_lookup_valid(link_lookup_valid), .link_lookup_conn(link_lookup_conn), .link_lookup(link_lookup),
        .evict_ref_valid(evict_ref_valid), .evict_ref_conn(10'd0), .evict_ref_psn(24'd0),
        .evict_ref_link(2'd0), .evict_ref_take(evict_ref_take),
        .bs_valid(bs_valid), .bs_op(bs_op), .bs_ready(bs_ready),
        .ref_valid(ref_valid), .ref_conn(ref_conn), .ref_psn(ref_psn), .ref_link(ref_link),
        .ref_ready(ref_ready)
    );

    // MONITORS
    // The bench keeps its own record of each connection's edge, its last routed update and the tick
    // of the last check, and judges every check and every edge offered against them.
    reg  [23:0] edge_model   [0:1023];
    reg  [11:0] moved_age    [0:1023];
    reg  [11:0] update_tick  [0:1023];
    reg  [1:0]  update_link  [0:1023];
    reg         updated      [0:1023];
    reg         sent_model   [0:1023];
    integer     checks    [0:1023];
    integer     offers    [0:1023];
    integer     last_check_cycle [0:1023];
    integer     first_offer_cycle, last_offer_cycle, total_offers, total_checks;
    integer     i;

    initial begin
        for (i = 0; i < 1024; i = i + 1) begin
            edge_model[i]  = 24'd0;
            moved_age[i]   = 12'd0;
            update_tick[i] = 12'd0;
            update_link[i] = 2'd0;
            updated[i]     = 1'b0;
            sent_model[i]  = 1'b0;
            checks[i]      = 0;
            offers[i]      = 0;
            last_check_cycle[i] = -1;
        end
        first_offer_cycle = -1;
        last_offer_cycle  = -1;
        total_offers = 0;
        total_checks = 0;
    end

    reg  [11:0] stall;
    reg  [11:0] since;

    always @(posedge clk) begin
        if (!rst && bs_valid && bs_ready) begin
            total_checks = total_checks + 1;
            checks[bs_op[`OP_CONN]] = checks[bs_op[`OP_CONN]] + 1;
            last_check_cycle[bs_op[`OP_CONN]] = cycle;
            stall = age_now - moved_age[bs_op[`OP_CONN]];
            if (bs_op[`OP_CODE] != `OPC_CHECK)
                fail("backstop is not a CHECK");
            if (bs_op[`OP_PSN] != edge_model[bs_op[`OP_CONN]])
                fail("backstop names a PSN other than the edge");
            if (!sent_model[bs_op[`OP_CONN]])
                fail("backstop for a connection with nothing sent at or beyond its edge");
            if (stall <= trail_timeout)
                fail("backstop before TRAIL_TIMEOUT whole age ticks of a still edge");
            if (bs_op[`OP_LINK] != update_link[bs_op[`OP_CONN]])
                fail("backstop preferred link is not the last update's link");
            moved_age[bs_op[`OP_CONN]] = age_now;
        end
        if (!rst && ref_valid && ref_ready) begin
            total_offers = total_offers + 1;
            offers[ref_conn] = offers[ref_conn] + 1;
            if (first_offer_cycle < 0)
                first_offer_cycle = cycle;
            last_offer_cycle = cycle;
            if (ref_psn != edge_model[ref_conn])
                fail("edge offered is not the connection's edge");
            if (!updated[ref_conn])
                fail("edge offered for a connection that never had an update routed");
            if (ref_link != update_link[ref_conn])
                fail("edge offered with a preferred link other than the last update's");
            if (link_live == 4'd0)
                fail("edge offered while no link is live");
        end
        if (!rst && route_valid) begin
            updated[route_conn]     = 1'b1;
            update_link[route_conn] = route_link;
            update_tick[route_conn] = tick_now;
        end
        if (!rst && edge_write_valid) begin
            edge_model[edge_write_conn] = edge_write_psn;
            moved_age[edge_write_conn]  = age_now;
        end
        if (!rst && sent_valid)
            sent_model[sent_conn] = 1'b1;
    end

    // The scheduler routes every offered edge at once to its preferred link.
    always @(posedge clk) begin
        auto_valid <= !rst && ref_valid && ref_ready && !hold_routes;
        auto_conn  <= ref_conn;
        auto_link  <= ref_link;
    end

    task route(input [9:0] conn, input [1:0] link);
        begin
            @(negedge clk);
            scan_valid = 1'b1;
            scan_conn  = conn;
            scan_link  = link;
            @(negedge clk);
            scan_valid = 1'b0;
        end
    endtask

    task move_edge(input [9:0] conn, input [23:0] psn);
        begin
            @(negedge clk);
            edge_write_valid = 1'b1;
            edge_write_conn  = conn;
            edge_write_psn   = psn;
            @(negedge clk);
            edge_write_valid = 1'b0;
        end
    endtask

    task send(input [9:0] conn);
        begin
            @(negedge clk);
            sent_valid = 1'b1;
            sent_conn  = conn;
            @(negedge clk);
            sent_valid = 1'b0;
        end
    endtask

    task wait_ticks(input integer count);
        begin
            repeat (count * tick_cycles) @(posedge clk);
        end
    endtask

    integer t0, start, before;

    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        repeat (1100) @(posedge clk);

        // BACKSTOP OF AN UNCACHED CONNECTION
        // Connection 7 moves its edge to 300 and sends once. Its CHECK comes no sooner than
        // TRAIL_TIMEOUT age ticks after the move and, the edge still, once per TRAIL_TIMEOUT.
        move_edge(10'd7, 24'd300);
        send(10'd7);
        t0 = cycle;
        wait_ticks(trail_timeout * 3 + 4);
        $display("backstop: connection 7 checked %0d times in %0d ticks of a still edge", checks[7],
                 trail_timeout * 3 + 4);
        if (checks[7] < 2 || checks[7] > 3)
            fail("backstop not repeated once per TRAIL_TIMEOUT");
        if (last_check_cycle[7] < 0 || last_check_cycle[7] - t0 > (trail_timeout * 3 + 1) * TICK_CYCLES + 1100)
            fail("backstop later than one tick and one walker pass after it was due");

        // An edge move restarts the still time, and the next CHECK names the new edge.
        before = checks[7];
        move_edge(10'd7, 24'd305);
        wait_ticks(trail_timeout - 2);
        if (checks[7] != before)
            fail("backstop sooner than TRAIL_TIMEOUT after an edge move");
        wait_ticks(4);
        repeat (1100) @(posedge clk);
        if (checks[7] != before + 1)
            fail("no backstop of the moved edge one pass after TRAIL_TIMEOUT");

        // A connection that never sent, or whose sends are all behind its edge after an
        // eviction, is never checked.
        @(negedge clk) begin
            evict_valid = 1'b1;
            evict_conn  = 10'd8;
            evict_ahead = 1'b0;
        end
        @(negedge clk) evict_valid = 1'b0;
        move_edge(10'd8, 24'd50);
        wait_ticks(trail_timeout * 2 + 4);
        if (checks[8] != 0 || checks[9] != 0)
            fail("backstop of a connection with nothing sent at or beyond its edge");

        // A cached connection is judged by its banks' highest PSNs: none at or beyond the edge,
        // then one at it.
        move_edge(10'd40, 24'd1000);
        cached_high = 24'd999;
        wait_ticks(trail_timeout + 4);
        repeat (1100) @(posedge clk);
        if (checks[40] != 0)
            fail("backstop of a cached connection whose highest PSN is behind its edge");
        cached_high = 24'd1000;
        sent_model[40] = 1'b1;
        repeat (1100) @(posedge clk);
        $display("cached connection 40: %0d checks once a bank's highest PSN reached the edge", checks[40]);
        if (checks[40] != 1)
            fail("no backstop of a cached connection with a send at its edge");

        // A CHECK waits while the rewind arbiter is busy, and is withdrawn if the edge moves.
        // Connections 7 and 40 stop asking first: 7 is evicted with nothing beyond its edge.
        @(negedge clk) begin
            evict_valid = 1'b1;
            evict_conn  = 10'd7;
            evict_ahead = 1'b0;
        end
        @(negedge clk) evict_valid = 1'b0;
        sent_model[7] = 1'b0;
        cached_high = 24'd999;
        repeat (1100) @(posedge clk);
        @(negedge clk) bs_ready = 1'b0;
        move_edge(10'd11, 24'd77);
        send(10'd11);
        wait_ticks(trail_timeout + 2);
        repeat (1100) @(posedge clk);
        if (!(bs_valid && bs_op[`OP_CONN] == 10'd11))
            fail("no backstop of connection 11 waiting");
        move_edge(10'd11, 24'd78);
        @(posedge clk);
        if (bs_valid)
            fail("a waiting backstop was not withdrawn when its edge moved");

        // A CHECK that waits longer than a walk holds the walk at its own connection, which is
        // issued again every few cycles. Once the CHECK is taken, a visit that read the still
        // time before the restart must not check again. Each of five rounds moves the take on by
        // one cycle.
        for (i = 0; i < 5; i = i + 1) begin
            move_edge(10'd11, 24'd80 + i);
            wait_ticks(trail_timeout + 2);
            repeat (1100) @(posedge clk);
            if (!(bs_valid && bs_op[`OP_CONN] == 10'd11))
                fail("no backstop of connection 11 waiting");
            repeat (1100) @(posedge clk);
            before = checks[11];
            repeat (i) @(posedge clk);
            @(negedge clk) bs_ready = 1'b1;
            repeat (40) @(posedge clk);
            @(negedge clk) bs_ready = 1'b0;
            if (checks[11] != before + 1)
                fail("a backstop taken after a wait of a walk was issued again");
        end
        $display("long wait: connection 11 checked %0d times after five waits", checks[11]);
        move_edge(10'd11, 24'd90);
        @(negedge clk) bs_ready = 1'b1;
        checks[7] = 0;
        checks[40] = 0;
        timeouts_enable = 1'b0;
        repeat (1200) @(posedge clk);
        total_checks = 0;

        // EDGE REFRESH
        // Connection 3 had an update routed on link 2. Its edge is sent again after EDGE_REFRESH
        // ticks, no sooner, on link 2. Connection 4 never had an update and is never refreshed.
        timeouts_enable = 1'b1;
        edge_refresh    = 8'd20;
        trail_timeout   = 8'd255;
        move_edge(10'd3, 24'd42);
        route(10'd3, 2'd2);
        start = cycle;
        wait_ticks(19);
        if (offers[3] != 0)
            fail("refresh sooner than EDGE_REFRESH ticks after the last update");
        wait_ticks(3);
        repeat (1100) @(posedge clk);
        $display("refresh: connection 3 offered %0d times, connection 4 %0d times", offers[3], offers[4]);
        if (offers[3] != 1)
            fail("no refresh one tick and one pass after EDGE_REFRESH");
        if (offers[4] != 0)
            fail("refresh of a connection that never had an update");

        // An update handed over by the scan while a refresh waits makes it unneeded.
        @(negedge clk) ref_ready = 1'b0;
        wait_ticks(22);
        repeat (1100) @(posedge clk);
        @(negedge clk) begin
            handover_valid = 1'b1;
            handover_conn  = 10'd3;
        end
        @(negedge clk) handover_valid = 1'b0;
        route(10'd3, 2'd2);
        before = offers[3];
        @(negedge clk) ref_ready = 1'b1;
        repeat (20) @(posedge clk);
        if (offers[3] != before)
            fail("a refresh was offered after a newer update of its connection was handed over");
        edge_refresh = 8'd255;
        repeat (100) @(posedge clk);

        // RESENT EDGES
        // Connections 100 to 199 had their last update routed on link 1, 200 to 299 on link 3.
        // An engine's XOFF on link 1 (link_live falls, no link_dead) resends nothing. The death of
        // link 1 resends each of 100 to 199 once, within one walk of 1,024 cycles, preferring
        // link 1, and no other connection. An update routed on link 1 after its death is not owed.
        for (i = 100; i < 300; i = i + 1)
            route(i[9:0], i < 200 ? 2'd1 : 2'd3);
        for (i = 0; i < 1024; i = i + 1)
            offers[i] = 0;
        total_offers = 0;
        @(negedge clk) link_live = 4'b1101;
        repeat (2200) @(posedge clk);
        if (total_offers != 0)
            fail("an engine's XOFF alone resent edges");
        @(negedge clk) hold_routes = 1'b1;
        @(negedge clk) link_dead = 4'b0010;
        @(negedge clk) link_dead = 4'b0000;
        route(10'd150, 2'd1);
        first_offer_cycle = -1;
        start = cycle;
        repeat (2200) @(posedge clk);
        t0 = 0;
        for (i = 0; i < 1024; i = i + 1)
            if (offers[i] != ((i >= 100 && i < 200 && i != 150) ? 1 : 0))
                t0 = t0 + 1;
        $display("link 1 dead: %0d edges resent from cycle %0d to %0d after the death, %0d connections wrong",
                 total_offers, first_offer_cycle - start, last_offer_cycle - start, t0);
        if (t0 != 0)
            fail("resent edges differ from the last updates routed to the dead link");
        if (last_offer_cycle - start > 1100)
            fail("resent edges took longer than one walk");

        // With no link live nothing is offered, and the resends wait for a live link.
        @(negedge clk) hold_routes = 1'b0;
        for (i = 0; i < 1024; i = i + 1)
            offers[i] = 0;
        total_offers = 0;
        route(10'd500, 2'd0);
        @(negedge clk) link_live = 4'b0000;
        @(negedge clk) link_dead = 4'b0001;
        @(negedge clk) link_dead = 4'b0000;
        repeat (1500) @(posedge clk);
        if (total_offers != 0)
            fail("an edge offered while no link is live");
        @(negedge clk) link_live = 4'b0100;
        repeat (50) @(posedge clk);
        if (offers[500] != 1)
            fail("a resent edge did not leave once a link was live again");

        // The sequencer's link lookup reads the last update's link two cycles later.
        @(negedge clk) begin
            link_lookup_valid = 1'b1;
            link_lookup_conn  = 10'd250;
        end
        @(negedge clk) link_lookup_valid = 1'b0;
        @(posedge clk);
        #1;
        if (link_lookup != 2'd3)
            fail("link lookup does not give the last update's link");

        // WHOLE TICKS
        // With ticks longer than a walk, a backstop that counted the tick after the edge move as a
        // whole one would come within TRAIL_TIMEOUT ticks. Connection 60 is checked only after the
        // next tick.
        tick_cycles   = 2000;
        trail_timeout = 8'd3;
        wait_ticks(1);
        move_edge(10'd60, 24'd900);
        send(10'd60);
        wait_ticks(3);
        if (checks[60] != 0)
            fail("backstop within TRAIL_TIMEOUT ticks of the edge move");
        wait_ticks(1);
        repeat (1200) @(posedge clk);
        $display("whole ticks: connection 60 checked %0d times after %0d ticks of %0d cycles", checks[60],
                 trail_timeout + 1, tick_cycles);
        if (checks[60] != 1)
            fail("no backstop one tick and one walk after TRAIL_TIMEOUT");
        trail_timeout = 8'd255;

        // ROUTE IN THE CYCLE OF A TICK
        // Connection 5 has an update routed in the cycle of a tick, which ends no part of a tick
        // after the route. With ticks longer than a walk, a refresh that counted that tick would
        // come a tick before EDGE_REFRESH whole ticks have passed.
        edge_refresh = 8'd3;
        @(negedge clk);
        while (!tick)
            @(negedge clk);
        scan_valid = 1'b1;
        scan_conn  = 10'd5;
        scan_link  = 2'd1;
        @(negedge clk) scan_valid = 1'b0;
        before = offers[5];
        wait_ticks(3);
        repeat (tick_cycles - 100) @(posedge clk);
        if (offers[5] != before)
            fail("refresh counted the tick in the cycle of its update");
        wait_ticks(1);
        repeat (1200) @(posedge clk);
        $display("tick in the route's cycle: connection 5 offered %0d times", offers[5] - before);
        if (offers[5] != before + 1)
            fail("no refresh one tick and one walk after EDGE_REFRESH");
        edge_refresh = 8'd255;
        tick_cycles  = TICK_CYCLES;

        // OLD ROUTE STAMP
        // Connection 20 had its last update 4,100 ticks before refreshes are enabled again. Its
        // stamp has been kept from wrapping, so it is refreshed within the next pass. Ageing
        // stops, because the bench's own 12-bit still times would wrap, and the tick phase starts
        // again, because it may be past the shorter tick.
        @(negedge clk) begin
            ageing      = 1'b0;
            tick_cycles = 8;
            tick_phase  = 0;
        end
        timeouts_enable = 1'b0;
        route(10'd20, 2'd2);
        wait_ticks(4100);
        for (i = 0; i < 1024; i = i + 1)
            offers[i] = 0;
        edge_refresh    = 8'd250;
        timeouts_enable = 1'b1;
        repeat (1500) @(posedge clk);
        $display("old route stamp: connection 20 offered %0d times", offers[20]);
        if (offers[20] != 1)
            fail("no refresh within a pass of an update 4,100 ticks old");
        edge_refresh = 8'd255;
        tick_cycles  = TICK_CYCLES;
        ageing       = 1'b1;

        $display("%0d checks, %0d edges offered in the last part", total_checks, total_offers);
        if (errors != 0) begin
            $display("FAIL tb_conn_walker: %0d errors", errors);
            $fatal(1, "FAIL");
        end
        $display("PASS tb_conn_walker");
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL tb_conn_walker: time-out");
        $fatal(1, "FAIL");
    end

endmodule
