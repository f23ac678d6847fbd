// Walk over every connection context for edge refreshes, resent edges and trailing-slot backstops.

`include "tracker_defs.vh"

module conn_walker (
    input  wire          clk,
    input  wire          rst,

    input  wire          tick,
    input  wire [11:0]   tick_now,
    input  wire [11:0]   age_now,
    input  wire [7:0]    trail_timeout,
    input  wire [7:0]    edge_refresh,
    input  wire          timeouts_enable,

    // context edge moves
    input  wire          edge_write_valid,
    input  wire [9:0]    edge_write_conn,
    input  wire [23:0]   edge_write_psn,

    // sends of uncached connections
    input  wire          sent_valid,
    input  wire [9:0]    sent_conn,
    input  wire          evict_valid,
    input  wire [9:0]    evict_conn,
    input  wire          evict_ahead,

    // line map
    output wire [9:0]    lookup_conn,
    input  wire          lookup_cached,
    input  wire [95:0]   high_read,
    input  wire          high_taken,
    input  wire          map_change,
    input  wire          hold_valid,
    input  wire [9:0]    hold_old_next,     // the held connections as of the next cycle
    input  wire [9:0]    hold_new_next,

    // scheduler
    input  wire          route_valid,
    input  wire [9:0]    route_conn,
    input  wire [1:0]    route_link,
    input  wire          handover_valid,
    input  wire [9:0]    handover_conn,
    input  wire [3:0]    link_live,
    input  wire [3:0]    link_dead,

    input  wire          link_lookup_valid,
    input  wire [9:0]    link_lookup_conn,
    output reg  [1:0]    link_lookup,

    input  wire          evict_ref_valid,
    input  wire [9:0]    evict_ref_conn,
    input  wire [23:0]   evict_ref_psn,
    input  wire [1:0]    evict_ref_link,
    output wire          evict_ref_take,

    output reg           bs_valid,
    output reg  [83:0]   bs_op,
    input  wire          bs_ready,

    output wire          ref_valid,
    output wire [9:0]    ref_conn,
    output wire [23:0]   ref_psn,
    output wire [1:0]    ref_link,
    input  wire          ref_ready
);

    // CLEAR AFTER RESET
    reg  [10:0] clear_count;
    wire        clearing = ~clear_count[10];

    always @(posedge clk)
        if (rst)
            clear_count <= 11'd0;
        else if (clearing)
            clear_count <= clear_count + 11'd1;

    // LINK DEATHS
    // Every death of link k steps its generation. A route record keeps the generation of its link,
    // so a record older than the link's last death owes a resent edge. The mask stays up for one
    // whole walk after the death.
    // A step is taken off dead_left one cycle late, through dead_step, so that step_done reaches
    // only the masks. The last step is found from the count less the step still owed.
    reg  [7:0]  generation;
    reg  [3:0]  dead_mask;
    reg  [43:0] dead_left;                 // walk steps left per link, 11 bits each
    reg  [3:0]  dead_step;                 // a step not yet taken off dead_left
    wire        step_done;
    integer     k;

    always @(posedge clk) begin
        if (rst) begin
            generation <= 8'd0;
            dead_mask  <= 4'd0;
            dead_step  <= 4'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                dead_step[k] <= dead_mask[k] && step_done && !link_dead[k];
                if (link_dead[k]) begin
                    generation[2*k +: 2]  <= generation[2*k +: 2] + 2'd1;
                    dead_mask[k]          <= 1'b1;
                    dead_left[11*k +: 11] <= 11'd1024;
                end else begin
                    if (dead_step[k])
                        dead_left[11*k +: 11] <= dead_left[11*k +: 11] - 11'd1;
                    if (dead_mask[k] && step_done
                        && dead_left[11*k +: 11] == (dead_step[k] ? 11'd2 : 11'd1))
                        dead_mask[k] <= 1'b0;
                end
            end
        end
    end

    // RECORD MEMORIES
    // edge_mem {still tick, edge}, written when the edge moves, and by the walk for a check or to
    // keep an old still tick from wrapping. route_mem {sent, generation, link, tick} of the last
    // update routed, also written by the walk to keep an old tick from wrapping. ahead_mem is set
    // by a send of an uncached connection and written from the line's highest PSN when the
    // connection is evicted.
    // The still tick is the next age tick, the first whole tick the edge stays still, so a
    // distance of TRAIL_TIMEOUT is that many whole ticks. The clear writes 1, the first age tick
    // after the reset.
    reg  [35:0] edge_mem  [0:1023];
    reg  [16:0] route_mem [0:1023];
    (* ram_style = "distributed" *) reg ahead_mem [0:1023];

    reg         own_valid;                 // the walk's pending edge_mem write
    reg  [9:0]  own_conn;
    reg  [35:0] own_data;
    wire        own_write = own_valid & ~clearing & ~edge_write_valid;

    wire        edge_we = clearing | edge_write_valid | own_valid;
    wire [9:0]  edge_wa = clearing ? clear_count[9:0] : edge_write_valid ? edge_write_conn : own_conn;
    wire [11:0] age_next = age_now + 12'd1;
    wire [35:0] edge_wd = clearing ? {12'd1, 24'd0} : edge_write_valid ? {age_next, edge_write_psn} : own_data;

    // A route is stamped with the tick count after its cycle. A tick in that same cycle ends no
    // part of a tick after the route, so it must not count toward EDGE_REFRESH.
    reg         stamp_valid;               // the walk's pending route_mem write
    reg  [9:0]  stamp_conn;
    reg  [16:0] stamp_data;
    wire        stamp_write = stamp_valid & ~clearing & ~route_valid;
    wire [11:0] tick_after = tick_now + {11'd0, tick};

    wire        route_we = clearing | route_valid | stamp_valid;
    wire [9:0]  route_wa = clearing ? clear_count[9:0] : route_valid ? route_conn : stamp_conn;
    wire [16:0] route_wd = clearing    ? 17'd0
                         : route_valid ? {1'b1, generation[2*route_link +: 2], route_link, tick_after}
                         :               stamp_data;

    reg         evict_held;
    reg  [9:0]  evict_held_conn;
    reg         evict_held_ahead;
    wire        evict_write = evict_held & ~clearing & ~sent_valid;

    wire        ahead_we = clearing | sent_valid | evict_held;
    wire [9:0]  ahead_wa = clearing ? clear_count[9:0] : sent_valid ? sent_conn : evict_held_conn;
    wire        ahead_wd = ~clearing & (sent_valid | evict_held_ahead);

    always @(posedge clk) begin
        if (edge_we)  edge_mem[edge_wa]   <= edge_wd;
        if (route_we) route_mem[route_wa] <= route_wd;
        if (ahead_we) ahead_mem[ahead_wa] <= ahead_wd;
    end

    always @(posedge clk) begin
        if (rst || evict_write)
            evict_held <= 1'b0;
        if (evict_valid) begin
            evict_held       <= 1'b1;
            evict_held_conn  <= evict_conn;
            evict_held_ahead <= evict_ahead;
        end
    end

    // ISSUE
    // One connection a cycle. A visit that cannot act yet, or would act on data that moved under
    // it, is issued again in the cycle after, and every visit behind it is dropped. The redo is
    // registered so that the decision does not reach the read addresses. The sequencer's link
    // lookup takes the route_mem read port for one cycle.
    reg  [9:0]  walk_next;
    wire        redo;
    reg         redo_q;
    reg  [9:0]  redo_conn;
    reg         v1_valid, v2_valid, v3_valid, v4_valid;
    reg  [9:0]  v1_conn, v2_conn, v3_conn, v4_conn;
    wire        issue      = ~clearing & ~link_lookup_valid;
    wire [9:0]  issue_conn = redo_q ? redo_conn : walk_next;

    assign lookup_conn = issue_conn;

    always @(posedge clk) begin
        if (rst) begin
            walk_next <= 10'd0;
            redo_q    <= 1'b0;
        end else begin
            redo_q <= redo || (redo_q && !issue);
            if (issue)
                walk_next <= issue_conn + 10'd1;
        end
        if (!redo_q)
            redo_conn <= v4_conn;
    end

    reg  [35:0] edge_q;
    reg  [16:0] route_q;
    reg         lookup_q;

    always @(posedge clk) begin
        edge_q   <= edge_mem[issue_conn];
        route_q  <= route_mem[link_lookup_valid ? link_lookup_conn : issue_conn];
        lookup_q <= link_lookup_valid;
        if (lookup_q)
            link_lookup <= route_q[13:12];
    end

    // STALE DATA
    // An edge move or a map change under a visit is redone if the visit would act, because its
    // edge or its highest PSN may be old. An update routed or handed over under a visit makes its
    // refresh or resend unneeded.
    // The walk's own edge_mem write counts as an edge move. A CHECK that waits longer than a pass
    // holds the walk at its connection, and a visit that read the still time before the take
    // reaches stage 4 after own_valid has fallen, so it would check again.
    function [2:0] hits;
        input [9:0] conn;
        begin
            hits = {map_change,
                    (route_valid && route_conn == conn) || (handover_valid && handover_conn == conn),
                    (edge_write_valid && edge_write_conn == conn) || (own_valid && own_conn == conn)};
        end
    endfunction

    reg  [2:0]  v1_stale, v2_stale, v3_stale, v4_stale;   // {map, route, edge record}

    // STAGE 1: records out of the memories, the line map looked up
    // STAGE 2: the line's four highest PSNs, the timer distances
    // STAGE 3: the decisions
    reg  [23:0] v2_edge, v3_edge, v4_edge;
    reg  [11:0] v2_still, v4_still, v4_tick;
    reg  [16:0] v2_route;
    reg  [4:0]  v3_route;                  // {sent, generation, link}
    reg  [3:0]  v4_route;
    reg         v2_cached, v3_cached;
    reg         v2_ahead;
    reg  [95:0] v3_high;
    reg         v3_sram_ahead;
    reg  [11:0] v3_stall;
    reg  [11:0] v3_since;
    reg         v4_ahead, v4_expired, v4_due, v4_clamp, v4_known, v4_old_route;
    reg         v4_held;                   // v4_conn is one of the held connections

    // (high - edge) mod 2^24 < 2^23: something at or beyond the edge was sent
    function at_or_beyond;
        input [23:0] high;
        input [23:0] edge_psn;
        reg   [23:0] gap;
        begin
            gap          = high - edge_psn;
            at_or_beyond = gap < 24'h800000;
        end
    endfunction

    wire        bank_ahead = at_or_beyond(v3_high[23:0], v3_edge) || at_or_beyond(v3_high[47:24], v3_edge)
                             || at_or_beyond(v3_high[71:48], v3_edge) || at_or_beyond(v3_high[95:72], v3_edge);

    always @(posedge clk) begin
        if (rst || redo || redo_q) begin
            v1_valid <= 1'b0;
            v2_valid <= 1'b0;
            v3_valid <= 1'b0;
            v4_valid <= 1'b0;
        end else begin
            v1_valid <= 1'b0;
            v2_valid <= v1_valid;
            v3_valid <= v2_valid;
            v4_valid <= v3_valid;
        end
        if (!rst && !redo && issue)
            v1_valid <= 1'b1;

        v1_conn  <= issue_conn;
        v1_stale <= hits(issue_conn);

        v2_conn   <= v1_conn;
        v2_stale  <= v1_stale | hits(v1_conn);
        v2_edge   <= edge_q[23:0];
        v2_still  <= edge_q[35:24];
        v2_route  <= route_q;
        v2_cached <= lookup_cached;
        v2_ahead  <= ahead_mem[v1_conn];

        v3_conn       <= v2_conn;
        v3_stale      <= v2_stale | hits(v2_conn) | {v2_cached & high_taken, 2'b00};
        v3_edge       <= v2_edge;
        v3_route      <= v2_route[16:12];
        v3_cached     <= v2_cached;
        v3_high       <= high_read;
        v3_sram_ahead <= v2_ahead;
        v3_stall      <= age_now - v2_still;
        v3_since      <= tick_now - v2_route[11:0];

        v4_conn    <= v3_conn;
        v4_stale   <= v3_stale | hits(v3_conn);
        v4_edge    <= v3_edge;
        v4_route   <= v3_route[3:0];
        v4_ahead   <= v3_cached ? bank_ahead : v3_sram_ahead;
        v4_expired <= v3_stall >= {4'd0, trail_timeout} && !v3_stall[11];
        v4_clamp   <= v3_stall[11:10] == 2'b01;
        v4_still   <= age_now;
        v4_due     <= v3_since > {4'd0, edge_refresh};
        v4_old_route <= v3_since[11:10] == 2'b01;
        v4_tick    <= tick_now;
        v4_known   <= v3_route[4];
        v4_held    <= v3_conn == hold_old_next || v3_conn == hold_new_next;
    end

    // STAGE 4: act
    wire [1:0]  v4_link     = v4_route[1:0];
    wire [1:0]  v4_gen      = v4_route[3:2];
    wire        v4_hold     = hold_valid && v4_held;
    // Written out rather than through hits(), which reads module state, so that every simulator
    // evaluates it when that state changes.
    wire [2:0]  v4_now      = v4_stale
                              | {map_change,
                                 (route_valid && route_conn == v4_conn) || (handover_valid && handover_conn == v4_conn),
                                 edge_write_valid && edge_write_conn == v4_conn};
    wire        want_check  = timeouts_enable && v4_ahead && v4_expired && !v4_hold;
    wire        want_resend = v4_known && dead_mask[v4_link] && v4_gen != generation[2*v4_link +: 2];
    wire        want_fresh  = timeouts_enable && v4_known && v4_due;
    wire        want_update = (want_resend || want_fresh) && !v4_now[1];
    wire        moved_under = v4_now[0] && (want_check || want_update);
    wire        map_under   = v4_now[2] && want_check;

    wire        walk_room;
    wire        check_blocked  = want_check && (bs_valid || own_valid);
    wire        update_blocked = want_update && !walk_room;
    wire        v4_live        = v4_valid && !redo_q;

    assign redo      = v4_live && (moved_under || map_under || check_blocked || update_blocked);
    assign step_done = v4_live && !redo;

    wire        do_check  = step_done && want_check;
    wire        do_update = step_done && want_update;
    wire        do_clamp  = step_done && !want_check && v4_clamp && !v4_now[0] && !own_valid && !bs_valid;
    wire        do_stamp  = step_done && v4_old_route && !v4_now[1] && !stamp_valid;

    // A pending backstop is withdrawn when its edge moves or another update of its connection is
    // routed, because it would then name an old edge or the wrong preferred link.
    wire        bs_stale = (edge_write_valid && edge_write_conn == bs_op[`OP_CONN])
                           || (route_valid && route_conn == bs_op[`OP_CONN]);

    wire        bs_take = bs_valid & bs_ready & ~(edge_write_valid && edge_write_conn == bs_op[`OP_CONN]);

    always @(posedge clk) begin
        if (rst) begin
            bs_valid  <= 1'b0;
            own_valid <= 1'b0;
        end else begin
            if (bs_valid && (bs_ready || bs_stale))
                bs_valid <= 1'b0;
            if (own_write || (own_valid && edge_write_valid && edge_write_conn == own_conn))
                own_valid <= 1'b0;
            if (do_check)
                bs_valid <= 1'b1;
            if (bs_take || do_clamp)
                own_valid <= 1'b1;
        end

        // A route stamp 1,024 to 2,047 ticks old is moved to 512 ticks, still past any
        // EDGE_REFRESH, so that the 12-bit distance never wraps while refreshes are disabled. A
        // route written meanwhile replaces it.
        if (rst || stamp_write || (stamp_valid && route_valid && route_conn == stamp_conn))
            stamp_valid <= 1'b0;
        else if (do_stamp)
            stamp_valid <= 1'b1;
        if (!stamp_valid) begin
            stamp_conn <= v4_conn;
            stamp_data <= {v4_known, v4_route, v4_tick - 12'd512};
        end

        if (do_check) begin
            bs_op           <= 84'd0;
            bs_op[`OP_CODE] <= `OPC_CHECK;
            bs_op[`OP_PSN]  <= v4_edge;
            bs_op[`OP_LINK] <= v4_link;
            bs_op[`OP_CONN] <= v4_conn;
        end

        // A check taken by the rewind arbiter restarts the still time at the next age tick, as an
        // edge move does. A still time ahead of the tick counter reads as a distance of 2,048 or
        // more and never as expired. The clamp keeps an old still time at 512 ticks, past any
        // TRAIL_TIMEOUT, so that the 12-bit distance never wraps.
        // The write is loaded in every cycle it is free, from the backstop while one waits and
        // from the walk otherwise, so that bs_take reaches only own_valid. A take needs bs_valid
        // and a clamp needs it low, and neither can start while own_valid is set.
        if (!own_valid) begin
            if (bs_valid) begin
                own_conn <= bs_op[`OP_CONN];
                own_data <= {age_next, bs_op[`OP_PSN]};
            end else begin
                own_conn <= v4_conn;
                own_data <= {v4_still - 12'd512, v4_edge};
            end
        end
    end

    // REFRESH QUEUE
    // The sequencer's edge found at an eviction goes first. An entry whose connection has an update
    // handed over or routed meanwhile is dropped, and nothing is offered while no link is live, so
    // that an entry never reaches the scheduler behind a newer update of its connection.
    reg  [35:0] ref_entry [0:3];           // {link, connection, edge}
    reg  [3:0]  ref_live;
    reg  [1:0]  ref_head;
    reg  [1:0]  ref_tail;
    reg  [2:0]  ref_count;
    integer     e;

    // The walk keeps the last entry free for the sequencer and stands back while the sequencer
    // offers, so that the two never push in one cycle.
    wire [35:0] ref_front  = ref_entry[ref_head];
    wire        ref_any    = ref_count != 3'd0;
    assign      walk_room  = ref_count < 3'd3 && !evict_ref_valid;
    wire        evict_push = evict_ref_valid & (ref_count < 3'd4);
    assign      evict_ref_take = evict_push;
    wire        ref_push   = evict_push | do_update;
    wire        ref_pop    = ref_any & (~ref_live[ref_head] | (ref_valid & ref_ready));

    assign ref_valid = ref_any & ref_live[ref_head] & |link_live;
    assign ref_psn   = ref_front[23:0];
    assign ref_conn  = ref_front[33:24];
    assign ref_link  = ref_front[35:34];

    always @(posedge clk) begin
        if (rst) begin
            ref_head  <= 2'd0;
            ref_tail  <= 2'd0;
            ref_count <= 3'd0;
            ref_live  <= 4'd0;
        end else begin
            for (e = 0; e < 4; e = e + 1)
                if ((route_valid && route_conn == ref_entry[e][33:24])
                    || (handover_valid && handover_conn == ref_entry[e][33:24]))
                    ref_live[e] <= 1'b0;
            if (ref_push) begin
                ref_tail           <= ref_tail + 2'd1;
                ref_live[ref_tail] <= 1'b1;
            end
            if (ref_pop)
                ref_head <= ref_head + 2'd1;
            ref_count <= ref_count + {2'd0, ref_push} - {2'd0, ref_pop};
        end
        // The free entry at the tail is loaded in every cycle, so that only the pointers wait
        // for the push. The sequencer's offer and the walk's update never come together.
        if (ref_count != 3'd4)
            ref_entry[ref_tail] <= evict_ref_valid ? {evict_ref_link, evict_ref_conn, evict_ref_psn}
                                                   : {v4_link, v4_conn, v4_edge};
    end

endmodule
