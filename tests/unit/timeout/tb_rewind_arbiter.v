// Unit testbench of the rewind arbiter: link choice, PSN from the edge, pacing, credit return and lost-report window.

`timescale 1ns / 1ps
`include "tracker_defs.vh"

module tb_rewind_arbiter;

    reg clk = 1'b0;
    always #6.25 clk = ~clk;

    reg         rst = 1'b1;
    reg  [3:0]  cand_valid = 4'd0;
    reg  [55:0] cand_handle = 56'd0;
    reg  [39:0] cand_conn = 40'd0;
    reg  [43:0] cand_slot = 44'd0;
    reg  [23:0] cand_path = 24'd0;
    reg  [3:0]  cand_whole = 4'd0;
    reg  [7:0]  cand_reason = 8'd0;
    reg         bs_valid = 1'b0;
    reg  [83:0] bs_op = 84'd0;
    reg         bs_lost = 1'b0;
    reg  [3:0]  link_live = 4'b1111;
    reg  [23:0] ctx_rd_edge = 24'd0;
    reg  [4:0]  commit_valid = 5'd0;
    reg  [19:0] commit_decision = 20'd0;
    reg  [9:0]  commit_link = 10'd0;
    reg         replay_take_valid = 1'b0;
    reg  [1:0]  replay_take_link = 2'd0;
    integer     take_used;
    reg         park_credit_valid = 1'b0;
    reg  [1:0]  park_credit_link = 2'd0;
    reg  [7:0]  parked_count = 8'd0;
    reg  [9:0]  miss_count = 10'd0;
    integer     take_gap = 0;
    integer     room_held = 0;                 // cycles the room inputs have been over their limit
    reg         req_done_valid = 1'b0;
    reg  [1:0]  req_done_link = 2'd0;
    reg         rw_ready = 1'b0;

    wire [3:0]  cand_ready;
    wire        bs_ready, rw_valid, mon_issue_valid;
    wire [9:0]  ctx_rd_conn;
    wire [83:0] rw_op;
    wire [7:0]  rw_ring_order;
    wire [2:0]  mon_issue_source;
    wire [1:0]  mon_issue_link;
    wire [31:0] mon_in_flight;
    wire [3:0]  replay_ok;
    wire        lost_drop;
    wire [83:0] lost_drop_op;

    rewind_arbiter dut (
        .clk(clk), .rst(rst),
        .cand_valid(cand_valid), .cand_ready(cand_ready), .cand_handle(cand_handle), .cand_conn(cand_conn),
        .cand_slot(cand_slot), .cand_path(cand_path), .cand_whole(cand_whole), .cand_reason(cand_reason),
        .bs_valid(bs_valid), .bs_ready(bs_ready), .bs_op(bs_op), .bs_lost(bs_lost),
        .lost_drop(lost_drop), .lost_drop_behind(), .lost_drop_op(lost_drop_op),
        .link_live(link_live),
        .ctx_rd_conn(ctx_rd_conn), .ctx_rd_edge(ctx_rd_edge),
        .commit_valid(commit_valid), .commit_decision(commit_decision), .commit_link(commit_link),
        .park_credit_valid(park_credit_valid), .park_credit_link(park_credit_link),
        .parked_count(parked_count), .miss_count(miss_count),
        .replay_ok(replay_ok), .replay_take_valid(replay_take_valid), .replay_take_link(replay_take_link),
        .req_done_valid(req_done_valid), .req_done_link(req_done_link),
        .rw_valid(rw_valid), .rw_ready(rw_ready), .rw_op(rw_op), .rw_ring_order(rw_ring_order),
        .mon_issue_valid(mon_issue_valid), .mon_issue_source(mon_issue_source),
        .mon_issue_link(mon_issue_link), .mon_in_flight(mon_in_flight)
    );

    integer cycle = 0;
    integer errors = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task fail;
        input [8*96-1:0] text;
        begin
            $display("FAIL cycle %0d: %0s", cycle, text);
            errors = errors + 1;
        end
    endtask

    // CONTEXT
    // Edge of connection c is 24'h7FF000 + 37 c, read with a latency of two cycles.
    function [23:0] edge_of;
        input [9:0] conn;
        edge_of = 24'h7FF000 + 37 * conn;
    endfunction

    function [23:0] check_psn;
        input integer number;
        begin
            check_psn = edge_of(number % 1024);
            if (number % 3 == 1)
                case (number % 4)
                    0: check_psn = check_psn + 24'd2048;
                    1: check_psn = check_psn + 24'd2047;
                    2: check_psn = check_psn - 24'd1;
                    default: check_psn = check_psn + 24'd5;
                endcase
        end
    endfunction

    function check_beyond;
        input integer number;
        check_beyond = number % 3 == 1 && number % 4 % 2 == 0;
    endfunction

    reg [9:0] ctx_delay;
    always @(posedge clk) begin
        ctx_delay   <= ctx_rd_conn;
        ctx_rd_edge <= edge_of(ctx_delay);
    end

    // SOURCES
    // Each plane offers a numbered stream: handle = number, connection and slot derived from it.
    // Check n is a lost report when n mod 3 is 1, and its PSN then lies at the edge plus 2,048,
    // 2,047, -1 or 5 for n mod 4 = 0 to 3. The other checks carry the edge.
    integer sent [0:4];
    integer limit [0:4];
    reg [1:0] reason_of [0:3];
    integer k;

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (cand_valid[k] && cand_ready[k]) sent[k] = sent[k] + 1;
            cand_valid[k]            <= sent[k] < limit[k];
            cand_handle[14*k +: 14]  <= sent[k];
            cand_conn[10*k +: 10]    <= (sent[k] * 7 + k) % 1024;
            cand_slot[11*k +: 11]    <= (sent[k] * 13 + 1000) % 2048;
            cand_path[6*k +: 6]      <= {k[1:0], sent[k][3:0]};
            cand_whole[k]            <= reason_of[k] == 2'd1;
            cand_reason[2*k +: 2]    <= reason_of[k];
        end
        if (bs_valid && bs_ready) sent[4] = sent[4] + 1;
        bs_valid <= sent[4] < limit[4];
        bs_lost  <= sent[4] % 3 == 1;
        bs_op    <= 84'd0;
        bs_op[`OP_CODE] <= `OPC_CHECK;
        bs_op[`OP_CONN] <= sent[4] % 1024;
        bs_op[`OP_PSN]  <= check_psn(sent[4]);
        bs_op[`OP_LINK] <= 2'd2;
    end

    // STEERING AND BANK MODEL
    // Each accepted op commits after a delay. Even numbers skip (credit back at once), odd ones
    // make a request that the scheduler finishes later. With parking on, every third op is parked:
    // its credit comes back on the park port a few cycles after the accept, its skip is replayed
    // without a credit, and its request takes a credit again until the scheduler is done with it.
    integer received [0:4];
    integer on_link [0:3];
    integer lost_on [0:3];
    integer out [0:3];                      // count the arbiter must hold
    integer credited [0:3];                 // issued ops still holding their own credit
    integer max_out = 0;
    integer parked_ops = 0;
    integer early_ops = 0;
    reg        parking = 1'b0;
    reg [1:0]  pending_link [0:2047];
    reg        pending_skip [0:2047];
    reg        pending_park [0:2047];       // 1 parked, not yet reported on the park port
    reg        pending_replay [0:2047];
    reg        pending_charged [0:2047];    // request of a replayed rewind, credit taken again
    integer    pending_time [0:2047];
    integer    park_time [0:2047];
    integer    pending_count = 0;
    integer    park_used;
    integer    p, source, number, expect_link, commit_used, done_used;
    integer    last_lost = 3;
    integer    dropped = 0;
    reg [23:0] expect_psn;
    reg [10:0] slot;
    reg [9:0]  conn;

    always @(posedge clk) begin
        rw_ready <= ($random & 3) != 0;
        commit_valid   <= 5'd0;
        req_done_valid <= 1'b0;

        if (rw_valid && rw_ready) begin
            source = rw_op[`OP_CODE] == `OPC_CHECK ? 4 : rw_op[`OP_OLD_RING];
            number = source == 4 ? rw_op[`OP_CONN] : received[source];
            received[source] = received[source] + 1;
            on_link[rw_op[`OP_LINK]] = on_link[rw_op[`OP_LINK]] + 1;
            if (source < 4) begin
                conn = (number * 7 + source) % 1024;
                slot = (number * 13 + 1000) % 2048;
                expect_psn = edge_of(conn) + ((slot - edge_of(conn)) & 11'h7FF);
                if (rw_op[`OP_CODE] != `OPC_REWIND || rw_op[`OP_OLD_HANDLE] != number ||
                    rw_op[`OP_CONN] != conn || rw_op[`OP_PSN] != expect_psn ||
                    rw_op[`OP_PSN] - edge_of(conn) >= 2048 || rw_op[18:8] != slot ||
                    rw_op[`OP_PATH] != {source[1:0], number[3:0]} ||
                    rw_op[`OP_WHOLE] != (reason_of[source] == 2'd1))
                    fail("rewind op differs from its candidate");
                if (reason_of[source] == 2'd2) begin
                    lost_on[rw_op[`OP_LINK]] = lost_on[rw_op[`OP_LINK]] + 1;
                    if (!link_live[rw_op[`OP_LINK]]) fail("lost-link rewind on a link that is down");
                end else begin
                    expect_link = source;
                    while (!link_live[expect_link % 4]) expect_link = expect_link + 1;
                    if (rw_op[`OP_LINK] != expect_link % 4) fail("rewind not on the link of the link rule");
                end
            end else begin
                if (rw_op[`OP_PSN] != check_psn(number) || rw_op[`OP_LINK] != 2'd3)
                    fail("check op differs from its input");
                if (check_beyond(number))
                    fail("lost report outside its window reached steering");
            end
            if (source < 4 && reason_of[source] == 2'd3) begin
                early_ops = early_ops + 1;
                if (rw_ring_order != {source[1:0], source[1:0] + 2'd3, source[1:0] + 2'd2, source[1:0] + 2'd1})
                    fail("early rewind does not try its own ring last");
            end else if (rw_ring_order != {rw_op[`OP_LINK] + 2'd3, rw_op[`OP_LINK] + 2'd2,
                                           rw_op[`OP_LINK] + 2'd1, rw_op[`OP_LINK]})
                fail("ring order");
            pending_link[pending_count]    = rw_op[`OP_LINK];
            pending_skip[pending_count]    = number % 2 == 0;
            pending_park[pending_count]    = parking && number % 3 == 2;
            pending_replay[pending_count]  = parking && number % 3 == 2;
            pending_charged[pending_count] = 1'b0;
            park_time[pending_count]       = cycle + 2 + ($random & 7);
            pending_time[pending_count]    = cycle + 40 + ($random & 63);
            pending_count = pending_count + 1;
        end

        // one commit, one park and one scheduler completion per cycle at most, oldest first
        commit_used = 0;
        done_used   = 0;
        park_used   = 0;
        park_credit_valid <= 1'b0;
        replay_take_valid <= 1'b0;
        take_used = take_gap > 0;
        if (take_gap > 0) take_gap = take_gap - 1;
        for (p = 0; p < pending_count; p = p + 1) begin
            if (pending_park[p] && park_time[p] <= cycle && !park_used) begin
                park_used = 1;
                park_credit_valid <= 1'b1;
                park_credit_link  <= pending_link[p];
                out[pending_link[p]] = out[pending_link[p]] - 1;
                credited[pending_link[p]] = credited[pending_link[p]] - 1;
                pending_park[p] = 1'b0;
                parked_ops = parked_ops + 1;
            end
            if (pending_time[p] <= cycle && pending_time[p] >= 0 && !pending_park[p]) begin
                if (pending_replay[p] && !pending_charged[p]) begin
                    // a parked op takes its credit again before the drain replays it
                    if (replay_ok[pending_link[p]] && !take_used) begin
                        take_used = 1;
                        take_gap  = 2;
                        replay_take_valid <= 1'b1;
                        replay_take_link  <= pending_link[p];
                        out[pending_link[p]] = out[pending_link[p]] + 1;
                        credited[pending_link[p]] = credited[pending_link[p]] + 1;
                        pending_charged[p] = 1'b1;
                        pending_time[p]    = cycle + 4 + ($random & 7);
                    end
                end else if (pending_replay[p] && !commit_used) begin
                    commit_used = 1;
                    commit_valid[p % 5] <= 1'b1;
                    commit_link <= {5{pending_link[p]}};
                    if (pending_skip[p]) begin
                        commit_decision <= {5{p % 4 == 0 ? `DEC_CHECK_LIVE : `DEC_REWIND_SKIP}};
                        out[pending_link[p]] = out[pending_link[p]] - 1;
                        credited[pending_link[p]] = credited[pending_link[p]] - 1;
                        pending_time[p] = -1;
                    end else begin
                        commit_decision <= {5{p % 4 == 1 ? `DEC_BACKSTOP : `DEC_REWOUND}};
                        pending_replay[p]  = 1'b0;
                        pending_time[p]    = cycle + 10 + ($random & 15);
                    end
                end else if (pending_skip[p] && !pending_replay[p] && !commit_used) begin
                    commit_used = 1;
                    commit_valid[p % 5] <= 1'b1;
                    commit_decision <= {5{p % 4 == 0 ? `DEC_CHECK_LIVE : `DEC_REWIND_SKIP}};
                    commit_link <= {5{pending_link[p]}};
                    out[pending_link[p]] = out[pending_link[p]] - 1;
                    credited[pending_link[p]] = credited[pending_link[p]] - 1;
                    pending_time[p] = -1;
                end else if (!pending_skip[p] && !pending_replay[p] && !done_used) begin
                    done_used = 1;
                    req_done_valid <= 1'b1;
                    req_done_link  <= pending_link[p];
                    out[pending_link[p]] = out[pending_link[p]] - 1;
                    credited[pending_link[p]] = credited[pending_link[p]] - 1;
                    pending_time[p] = -1;
                end
            end
        end

        // A dropped lost report returns its credit on its carrying link, which is link 3 here.
        if (lost_drop) begin
            number = lost_drop_op[`OP_CONN];
            dropped = dropped + 1;
            if (!check_beyond(number) || lost_drop_op[`OP_CODE] != `OPC_CHECK
                || lost_drop_op[`OP_PSN] != check_psn(number) || lost_drop_op[`OP_LINK] != 2'd2)
                fail("lost report dropped that is inside its window, or its op differs");
            out[3] = out[3] - 1;
            credited[3] = credited[3] - 1;
        end
        if (mon_issue_valid && mon_issue_source == 3'd4 && bs_lost
            || mon_issue_valid && mon_issue_source == 3'd5 && !bs_lost)
            fail("issue source does not tell a lost report from a backstop");

        // Lost-link rewinds rotate: each goes to the first live link with credit after the last one.
        if (mon_issue_valid && mon_issue_source < 4 && reason_of[mon_issue_source] == 2'd2) begin
            expect_link = -1;
            for (p = 4; p >= 1; p = p - 1)
                if (link_live[(last_lost + p) % 4] && mon_in_flight[8 * ((last_lost + p) % 4) +: 8] < 6)
                    expect_link = (last_lost + p) % 4;
            if (mon_issue_link != expect_link) fail("lost-link rewinds do not rotate over the live links");
            last_lost = mon_issue_link;
        end

        if (mon_issue_valid) begin
            out[mon_issue_link] = out[mon_issue_link] + 1;
            credited[mon_issue_link] = credited[mon_issue_link] + 1;
            if (credited[mon_issue_link] > max_out) max_out = credited[mon_issue_link];
            if (out[mon_issue_link] > 8) fail("more than 8 rewinds in flight on one link");
            if (mon_in_flight[8 * mon_issue_link +: 8] >= 6) fail("issue on a link with 6 or more in flight");
            if (room_held >= 4) fail("issue while the parked count or the miss buffer leaves no room");
        end
        for (p = 0; p < 4; p = p + 1)
            if (out[p] > 8) fail("more than 8 credits in flight on one link");
    end

    // PARK ROOM
    // In round 1 the parked count and the miss buffer fill stand, in turn, at one above the room
    // they allow for no credit in flight. Issues must stop once the arbiter has seen that.
    always @(posedge clk) begin
        parked_count <= parking && cycle % 300 >= 100 && cycle % 300 < 160 ? 8'd125 : 8'd3;
        miss_count   <= parking && cycle % 300 >= 200 && cycle % 300 < 260 ? 10'd501 : 10'd40;
        room_held = parked_count == 8'd125 || miss_count == 10'd501 ? room_held + 1 : 0;
    end

    integer i, total, round;

    initial begin
        for (i = 0; i < 5; i = i + 1) begin
            sent[i] = 0;
            limit[i] = 0;
            received[i] = 0;
        end
        for (i = 0; i < 4; i = i + 1) begin
            on_link[i] = 0;
            lost_on[i] = 0;
            out[i] = 0;
            reason_of[i] = 2'd0;
        end

        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // Round 0 runs without parking, round 1 parks every third op.
        for (round = 0; round < 2; round = round + 1) begin
            parking = round == 1;
            for (i = 0; i < 4; i = i + 1) credited[i] = 0;
            for (i = 0; i < 5; i = i + 1) begin
                sent[i] = 0;
                received[i] = 0;
            end
            for (i = 0; i < 4; i = i + 1) begin
                on_link[i] = 0;
                lost_on[i] = 0;
            end
            max_out = 0;
            early_ops = 0;
            dropped = 0;

            // Link 2 lost: plane 2 walks 300 lost-link candidates, plane 0 has 40 timeouts, plane 1
            // 40 silence candidates, plane 3 20 early ones, and 30 backstops prefer link 2.
            link_live    = 4'b1011;
            reason_of[0] = 2'd0;
            reason_of[1] = 2'd1;
            reason_of[2] = 2'd2;
            reason_of[3] = 2'd3;
            limit[0] = 40;
            limit[1] = 40;
            limit[2] = 300;
            limit[3] = 20;
            limit[4] = 30;

            i = 0;
            while (i < 20000 && (received[0] + received[1] + received[2] + received[3] + received[4]
                                 + dropped != 430 || out[0] + out[1] + out[2] + out[3] != 0))
            begin
                @(posedge clk);
                i = i + 1;
            end
            repeat (200) @(posedge clk);

            total = received[0] + received[1] + received[2] + received[3] + received[4];
            $display("INFO %0d ops and %0d lost reports dropped, lost-link rewinds on links 0/1/2/3: %0d/%0d/%0d/%0d, at most %0d in flight",
                     total, dropped, lost_on[0], lost_on[1], lost_on[2], lost_on[3], max_out);
            if (total + dropped != 430) fail("ops missing");
            if (dropped != 5) fail("lost reports outside their window not all dropped");
            if (lost_on[2] != 0 || lost_on[0] < 60 || lost_on[1] < 60 || lost_on[3] < 60)
                fail("lost-link rewinds not spread over the live links");
            if (max_out < 6) fail("pacing never reached 6 in flight");
            if (early_ops != 20) fail("early rewinds missing");
            if (mon_in_flight != 32'd0) fail("credits not all returned");
            if (parking) begin
                $display("INFO with parking: %0d ops parked", parked_ops);
                if (parked_ops < 100) fail("too few parked ops");
            end
        end

        // ONE BUSY PLANE
        // Only plane 3 offers candidates. After each of its issues the turn passes the last source,
        // and the round robin must still come back to plane 3.
        for (i = 0; i < 5; i = i + 1) begin
            sent[i] = 0;
            received[i] = 0;
            limit[i] = 0;
        end
        for (i = 0; i < 4; i = i + 1) credited[i] = 0;
        parking = 1'b0;
        link_live = 4'b1111;
        reason_of[3] = 2'd0;
        limit[3] = 40;
        i = 0;
        while (i < 5000 && (received[3] != 40 || out[0] + out[1] + out[2] + out[3] != 0)) begin
            @(posedge clk);
            i = i + 1;
        end
        $display("INFO plane 3 alone: %0d of 40 candidates issued", received[3]);
        if (received[3] != 40) fail("a plane alone stops after its first candidate");

        if (errors == 0) begin
            $display("PASS tb_rewind_arbiter");
            $finish;
        end else begin
            $display("FAIL tb_rewind_arbiter: %0d errors", errors);
            $fatal(1);
        end
    end

endmodule
