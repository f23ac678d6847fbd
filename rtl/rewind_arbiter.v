// Rewind arbiter: merges the candidates of the four timeout managers and the checks, and paces them per link.

`include "tracker_defs.vh"

module rewind_arbiter (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   cand_valid,         // plane p in bit p and in the p-th field below
    output reg  [3:0]   cand_ready,
    input  wire [55:0]  cand_handle,
    input  wire [39:0]  cand_conn,
    input  wire [43:0]  cand_slot,
    input  wire [23:0]  cand_path,
    input  wire [3:0]   cand_whole,
    input  wire [7:0]   cand_reason,

    input  wire         bs_valid,
    output reg          bs_ready,
    input  wire [83:0]  bs_op,
    input  wire         bs_lost,            // the check is a lost send report

    input  wire [3:0]   link_live,

    output wire [9:0]   ctx_rd_conn,
    input  wire [23:0]  ctx_rd_edge,        // edge of ctx_rd_conn two cycles earlier

    input  wire [4:0]   commit_valid,       // banks 0 to 3, SRAM path 4
    input  wire [19:0]  commit_decision,
    input  wire [9:0]   commit_link,        // OP_LINK of the committed op
    input  wire         req_done_valid,
    input  wire [1:0]   req_done_link,
    input  wire         park_credit_valid,
    input  wire [1:0]   park_credit_link,
    input  wire [7:0]   parked_count,       // parked rewinds the drain has not finished
    input  wire [9:0]   miss_count,         // miss-buffer entries the drain has not taken
    output reg  [3:0]   replay_ok,          // the drain may replay a parked op on that link
    input  wire         replay_take_valid,
    input  wire [1:0]   replay_take_link,

    output wire         rw_valid,
    input  wire         rw_ready,
    output wire [83:0]  rw_op,
    output wire [7:0]   rw_ring_order,      // first ring in [1:0]

    output reg          lost_drop,          // a lost report outside its window, pulse
    output reg          lost_drop_behind,   // that report is behind the edge
    output reg  [83:0]  lost_drop_op,       // as offered, OP_LINK the plane

    output wire         mon_issue_valid,
    output wire [2:0]   mon_issue_source,   // 0 to 3 plane, 4 backstop, 5 lost report
    output wire [1:0]   mon_issue_link,
    output wire [31:0]  mon_in_flight       // 8 bits per link
);

    localparam [2:0] OUT_DEPTH = 3'd4;
    localparam [7:0] ISSUE_CREDITS = 8'd6;
    localparam [7:0] REPLAY_LIMIT  = 8'd6;
    localparam [7:0] PARK_LIMIT    = 8'd124;
    localparam [9:0] MISS_LIMIT    = 10'd500;
    localparam [1:0] REASON_LOST  = 2'd2;
    localparam [1:0] REASON_EARLY = 2'd3;

    // Preferred link if live, else the next live link in the order p+1, p+2, p+3.
    function [1:0] route_link;
        input [1:0] preferred;
        input [3:0] live;
        integer     offset;
        reg   [1:0] candidate;
        begin
            route_link = preferred;
            for (offset = 3; offset >= 0; offset = offset - 1) begin
                candidate = preferred + offset[1:0];
                if (live[candidate])
                    route_link = candidate;
            end
        end
    endfunction

    // READY AFTER RESET
    reg ready;

    always @(posedge clk)
        ready <= ~rst;

    // CREDITS
    reg  [31:0] in_flight;                  // 8 bits per link
    reg  [3:0]  live;

    always @(posedge clk)
        live <= rst ? 4'd0 : link_live;

    // PARK ROOM
    // Every issued op may end up parked, so the arbiter issues only while the miss buffer and
    // steering's parked-rewind queue (128) keep room for every credit in flight. A rewind in
    // steering's lane therefore never waits for the drain. The inputs, the sum and the flag are
    // registered, so the flag misses up to three cycles of parks and one issue, and the
    // limits leave that margin.
    reg  [7:0]  parked_seen;
    reg  [9:0]  miss_seen;
    reg  [5:0]  credits_out;
    reg         park_room;

    always @(posedge clk) begin
        parked_seen <= parked_count;
        miss_seen   <= miss_count;
        credits_out <= {1'b0, in_flight[4:0]} + {1'b0, in_flight[12:8]}
                       + {1'b0, in_flight[20:16]} + {1'b0, in_flight[28:24]};
        park_room   <= ~rst && {2'd0, parked_seen} + {4'd0, credits_out} <= {2'd0, PARK_LIMIT}
                       && miss_seen + {4'd0, credits_out} <= MISS_LIMIT;
    end

    // SELECTION
    // Lost-link candidates take the next live link with credit in rotation. Every other source uses
    // the link rule from its plane (or the backstop's preferred link) and waits for that link.
    // An issue is followed by one idle cycle, in which it reaches the credit counters, so the
    // credit flags are exact without a path from the choice to the counters. That allows 40 M
    // rewinds per second, above the 25.88 M/s that three links can carry.
    reg         hold;
    reg  [1:0]  hold_link;
    reg  [7:0]  route_of;                   // carrying link for each preferred link
    reg  [3:0]  route_ok;                   // that link has credit
    reg  [1:0]  lost_turn;
    reg  [2:0]  source_turn;
    reg  [1:0]  lost_link;
    reg         lost_found;
    reg  [4:0]  eligible;
    reg  [9:0]  source_link;
    reg  [2:0]  chosen;
    reg         issue;
    reg  [1:0]  issue_link;
    reg  [2:0]  out_used;
    integer     i;
    reg  [3:0]  turn_sum;                   // one bit wider, so that a turn of 4 plus 4 does not wrap
    reg  [2:0]  slot_index;

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            if (cand_reason[2*i +: 2] == REASON_LOST) begin
                source_link[2*i +: 2] = lost_link;
                eligible[i] = cand_valid[i] && lost_found;
            end else begin
                source_link[2*i +: 2] = route_of[2*i +: 2];
                eligible[i] = cand_valid[i] && route_ok[i];
            end
        end
        source_link[9:8] = route_of[2*bs_op[`OP_LINK] +: 2];
        eligible[4]      = bs_valid && route_ok[bs_op[`OP_LINK]];

        if (!ready || hold || !park_room || live == 4'd0 || out_used >= OUT_DEPTH)
            eligible = 5'd0;

        issue  = 1'b0;
        chosen = 3'd0;
        for (i = 4; i >= 0; i = i - 1) begin
            turn_sum   = {1'b0, source_turn} + {1'b0, i[2:0]};
            slot_index = turn_sum >= 4'd5 ? turn_sum[2:0] - 3'd5 : turn_sum[2:0];
            if (eligible[slot_index]) begin
                issue  = 1'b1;
                chosen = slot_index;
            end
        end
        issue_link = source_link[2*chosen +: 2];

        cand_ready = 4'd0;
        bs_ready   = 1'b0;
        if (issue) begin
            if (chosen == 3'd4)
                bs_ready = 1'b1;
            else
                cand_ready[chosen[1:0]] = 1'b1;
        end
    end

    always @(posedge clk) begin
        hold      <= issue & ~rst;
        hold_link <= issue_link;
    end

    always @(posedge clk)
        if (rst) begin
            lost_turn   <= 2'd0;
            source_turn <= 3'd0;
        end else if (issue) begin
            source_turn <= chosen == 3'd4 ? 3'd0 : chosen + 3'd1;
            if (chosen != 3'd4 && cand_reason[2*chosen +: 2] == REASON_LOST)
                lost_turn <= issue_link + 2'd1;
        end

    // CREDIT COUNTERS
    // A credit is taken at the issue and comes back when the bank or SRAM path skips the op, when
    // the scheduler has written or discarded its request, when steering parks the op in the miss
    // buffer, or when a lost report is dropped. The drain takes a credit again before it replays a
    // parked op.
    // Issues stop at 6 in flight and replays at 7, so the issued ops alone never hold a credit
    // that a replay waits for, and a replay waits only for earlier replays, which leave without
    // the drain. A replay take reaches the issue choice three cycles late and an issue reaches
    // replay_ok two cycles late. The drain spaces its takes three cycles apart and issues come at
    // most every other cycle, so each side misses at most one of the other's and the count never
    // passes 8, which keeps the scheduler's request queues within their bound.
    // Returns and charges are netted and counted a cycle after they arrive, so they keep their
    // order and the count stays exact, one cycle late.
    reg  [3:0]  returns [0:3];
    reg  [2:0]  charges [0:3];
    reg  [4:0]  netted [0:3];               // charges less returns, two's complement
    reg  [7:0]  count_next [0:3];
    reg  [3:0]  credit_next;
    reg  [3:0]  decision;
    reg  [1:0]  drop_link;                  // carrying link of a dropped lost report
    integer     link, source;

    always @* begin
        for (link = 0; link < 4; link = link + 1) begin
            returns[link] = 4'd0;
            charges[link] = 3'd0;
            for (source = 0; source < 5; source = source + 1) begin
                decision = commit_decision[4*source +: 4];
                if (commit_valid[source] && commit_link[2*source +: 2] == link[1:0]
                    && (decision == `DEC_REWIND_SKIP || decision == `DEC_CHECK_LIVE))
                    returns[link] = returns[link] + 4'd1;
            end
            if (replay_take_valid && replay_take_link == link[1:0])
                charges[link] = charges[link] + 3'd1;
            if (req_done_valid && req_done_link == link[1:0])
                returns[link] = returns[link] + 4'd1;
            if (park_credit_valid && park_credit_link == link[1:0])
                returns[link] = returns[link] + 4'd1;
            if (lost_drop && drop_link == link[1:0])
                returns[link] = returns[link] + 4'd1;
            count_next[link] = in_flight[8*link +: 8] + {7'd0, hold && hold_link == link[1:0]}
                               + {{3{netted[link][4]}}, netted[link]};
            credit_next[link] = count_next[link] < ISSUE_CREDITS;
        end
    end

    integer     each;

    always @(posedge clk)
        for (each = 0; each < 4; each = each + 1) begin
            netted[each] <= rst ? 5'd0 : {2'd0, charges[each]} - {1'b0, returns[each]};
        end

    // LOST-LINK ROTATION
    // Worked out a cycle ahead from the next link status and credit flags. The turn only moves at
    // an issue, and the cycle after an issue never issues, so the registered choice is the one the
    // current registers would give.
    reg  [1:0]  lost_next_link;
    reg         lost_next_found;
    reg  [1:0]  probe;
    integer     step;

    always @* begin
        lost_next_found = 1'b0;
        lost_next_link  = 2'd0;
        for (step = 3; step >= 0; step = step - 1) begin
            probe = lost_turn + step[1:0];
            if (link_live[probe] && credit_next[probe]) begin
                lost_next_found = 1'b1;
                lost_next_link  = probe;
            end
        end
    end

    always @(posedge clk) begin
        lost_found <= ~rst & lost_next_found;
        lost_link  <= lost_next_link;
    end

    genvar counter;
    generate
        for (counter = 0; counter < 4; counter = counter + 1) begin : g_credit
            wire [1:0] route = route_link(counter, link_live);

            always @(posedge clk)
                if (rst) begin
                    in_flight[8*counter +: 8] <= 8'd0;
                    replay_ok[counter]        <= 1'b0;
                    route_of[2*counter +: 2]  <= 2'd0;
                    route_ok[counter]         <= 1'b0;
                end else begin
                    in_flight[8*counter +: 8] <= count_next[counter];
                    replay_ok[counter]        <= count_next[counter] <= REPLAY_LIMIT;
                    route_of[2*counter +: 2]  <= route;
                    route_ok[counter]         <= credit_next[route];
                end
        end
    endgenerate

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst)
            for (link = 0; link < 4; link = link + 1)
                if ($signed({1'b0, in_flight[8*link +: 8]}) + $signed({8'd0, hold && hold_link == link[1:0]})
                    + $signed({{4{netted[link][4]}}, netted[link]}) < 9'sd0) begin
                    $display("ERROR rewind_arbiter: credit count of link %0d underflows", link);
                    $fatal(1);
                end else if (in_flight[8*link +: 8] > 8'd8) begin
                    $display("ERROR rewind_arbiter: link %0d has %0d credits in flight", link,
                             in_flight[8*link +: 8]);
                    $fatal(1);
                end
`endif

    // SOURCE CAPTURE
    // Every source's fields are registered unselected, and the choice is applied a cycle later. This
    // keeps the field multiplexer off the path from the credit flags through the choice.
    reg  [55:0] held_handle;
    reg  [39:0] held_conn;
    reg  [43:0] held_slot;
    reg  [23:0] held_path;
    reg  [3:0]  held_whole;
    reg  [7:0]  held_reason;
    reg  [83:0] held_bs;
    reg         held_lost;
    reg  [2:0]  held_chosen;
    reg  [1:0]  held_link;

    always @(posedge clk) begin
        held_handle <= cand_handle;
        held_conn   <= cand_conn;
        held_slot   <= cand_slot;
        held_path   <= cand_path;
        held_whole  <= cand_whole;
        held_reason <= cand_reason;
        held_bs     <= bs_op;
        held_lost   <= bs_lost;
        held_chosen <= chosen;
        held_link   <= issue_link;
    end

    // CONTEXT READ AND PSN
    reg  [3:0]  valid_stage;                // capture, then stages 1 to 3
    reg  [83:0] op1, op2, op3;
    reg  [10:0] slot1, slot2, slot3;
    reg         check1, check2, check3;
    reg         early1, early2, early3;
    reg         lost1, lost2, lost3;
    reg  [1:0]  plane1, plane2, plane3;     // preferred link of a check

    reg  [83:0] chosen_op;
    wire [1:0]  plane = held_chosen[1:0];

    always @* begin
        chosen_op = {`OP_W{1'b0}};
        if (held_chosen == 3'd4) begin
            chosen_op              = held_bs;
            chosen_op[`OP_LINE]    = 5'd0;
            chosen_op[`OP_REPLAY]  = 1'b0;
        end else begin
            chosen_op[`OP_CODE]       = `OPC_REWIND;
            chosen_op[`OP_PATH]       = held_path[6*plane +: 6];
            chosen_op[`OP_CONN]       = held_conn[10*plane +: 10];
            chosen_op[`OP_OLD_HANDLE] = held_handle[14*plane +: 14];
            chosen_op[`OP_OLD_RING]   = plane;
            chosen_op[`OP_WHOLE]      = held_whole[plane];
        end
        chosen_op[`OP_LINK] = held_link;
    end

    always @(posedge clk) begin
        valid_stage <= rst ? 4'd0 : {valid_stage[2:0], issue};

        op1    <= chosen_op;
        slot1  <= held_slot[11*plane +: 11];
        check1 <= held_chosen == 3'd4;
        early1 <= held_chosen != 3'd4 && held_reason[2*plane +: 2] == REASON_EARLY;
        lost1  <= held_chosen == 3'd4 && held_lost;
        plane1 <= held_bs[`OP_LINK];

        op2    <= op1;
        slot2  <= slot1;
        check2 <= check1;
        early2 <= early1;
        lost2  <= lost1;
        plane2 <= plane1;
        op3    <= op2;
        slot3  <= slot2;
        check3 <= check2;
        early3 <= early2;
        lost3  <= lost2;
        plane3 <= plane2;
    end

    assign ctx_rd_conn = op1[`OP_CONN];

    wire [10:0] offset3 = slot3 - ctx_rd_edge[10:0];
    wire [23:0] psn3    = ctx_rd_edge + {13'd0, offset3};

    reg  [83:0] out_op;

    always @* begin
        out_op = op3;
        if (!check3)
            out_op[`OP_PSN] = psn3;
    end

    // LOST REPORT WINDOW
    // A lost report whose PSN is not in [edge, edge + 2,048) is flagged here, where the edge is
    // read anyway, and dropped when it reaches the head of the output queue. It passes the queue
    // so that the flag stays off the queue's push.
    wire [23:0] distance3 = op3[`OP_PSN] - ctx_rd_edge;
    wire        outside3  = lost3 && distance3 >= 24'd2048;
    wire        behind3   = distance3[23];

    // An early rewind must move its handle out of its own ring, so that ring is tried last.
    wire [1:0]  out_link  = out_op[`OP_LINK];
    wire [1:0]  out_plane = out_op[`OP_OLD_RING];
    wire [7:0]  order     = early3 ? {out_plane, out_plane + 2'd3, out_plane + 2'd2, out_plane + 2'd1}
                                   : {out_link + 2'd3, out_link + 2'd2, out_link + 2'd1, out_link};

    // OUTPUT QUEUE
    // out_used counts queue entries and ops in the pipeline, so a push is never refused. A
    // flagged head leaves at once instead of going to steering.
    wire        out_push = valid_stage[3];
    wire        out_accept;
    wire        head_valid;
    wire        head_ready;
    wire        head_outside;
    wire        head_behind;
    wire [1:0]  head_plane;
    wire [95:0] out_data;

    steer_fifo #(.WIDTH(96), .DEPTH(4)) u_out (
        .clk(clk), .rst(rst),
        .in_valid(out_push), .in_data({outside3, behind3, plane3, order, out_op}), .in_ready(out_accept),
        .out_valid(head_valid), .out_data(out_data), .out_ready(head_ready)
    );

    assign {head_outside, head_behind, head_plane, rw_ring_order, rw_op} = out_data;
    assign rw_valid   = head_valid & ~head_outside;
    assign head_ready = rw_ready | head_outside;

    always @(posedge clk)
        if (rst)
            out_used <= 3'd0;
        else
            out_used <= out_used + {2'd0, issue} - {2'd0, head_valid & head_ready};

    // LOST REPORT DROP
    // The drop's credit goes back on the carrying link with the other returns.
    always @(posedge clk) begin
        lost_drop        <= ~rst & head_valid & head_outside;
        lost_drop_behind <= head_behind;
        drop_link        <= rw_op[`OP_LINK];
        lost_drop_op <= rw_op;
        lost_drop_op[`OP_LINK] <= head_plane;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && out_push && !out_accept) begin
            $display("ERROR rewind_arbiter: output queue overflows");
            $fatal(1);
        end
`endif

    // MONITOR
    assign mon_issue_valid  = issue;
    assign mon_issue_source = chosen == 3'd4 && bs_lost ? 3'd5 : chosen;
    assign mon_issue_link   = issue_link;
    assign mon_in_flight    = in_flight;

endmodule
