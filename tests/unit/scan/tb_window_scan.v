`timescale 1ns / 1ps
`include "tracker_defs.vh"

module tb_window_scan;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #6.25 clk = ~clk;               // 80 MHz, so 40 cycles are 0.5 us

    // BANKS AND SCAN
    reg  [3:0]    bank_valid = 4'd0;
    reg  [335:0]  bank_op = 336'd0;
    wire [3:0]    bank_ready;
    wire          scan_rd;
    wire [8:0]    scan_addr;
    wire [127:0]  scan_data;
    wire [1535:0] word_ones, word_zeros;
    wire [3:0]    ack_valid;
    wire [19:0]   ack_line;
    wire [7:0]    ack_link;
    wire [3:0]    mon_bank_valid;
    wire [335:0]  mon_bank_op;
    wire [15:0]   mon_bank_decision;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            slot_bank #(.BANK(b)) u_bank (
                .clk(clk), .rst(rst),
                .in_valid(bank_valid[b]), .in_op(bank_op[84*b +: 84]), .in_ready(bank_ready[b]),
                .aux_valid(1'b0), .aux_op(84'd0), .aux_ready(),
                .scan_rd(scan_rd), .scan_addr(scan_addr), .scan_data(scan_data[32*b +: 32]),
                .word_ones(word_ones[384*b +: 384]), .word_zeros(word_zeros[384*b +: 384]),
                .ack_valid(ack_valid[b]), .ack_line(ack_line[5*b +: 5]), .ack_link(ack_link[2*b +: 2]),
                .release_valid(), .release_ring(), .release_handle(),
                .req_valid(), .req_conn(), .req_psn(), .req_ring(), .req_handle(), .req_link(),
                .ret_valid(), .ret_line(), .ret_psn(), .ret_data(), .ret_bad(),
                .mon_valid(mon_bank_valid[b]), .mon_op(mon_bank_op[84*b +: 84]),
                .mon_decision(mon_bank_decision[4*b +: 4]),
                .mon_old(), .mon_new(), .mon_ecc()
            );
        end
    endgenerate

    reg          alloc_valid = 1'b0;
    reg  [4:0]   alloc_line = 5'd0;
    reg  [9:0]   alloc_conn = 10'd0;
    reg  [23:0]  alloc_edge = 24'd0;
    reg          alloc_pending = 1'b0;
    reg          evict_valid = 1'b0;
    reg  [4:0]   evict_line = 5'd0;
    wire         evict_done;
    wire         edge_valid;
    wire [4:0]   edge_line;
    wire [23:0]  edge_psn;
    wire         upd_valid;
    wire [9:0]   upd_conn;
    wire [23:0]  upd_psn;
    wire [1:0]   upd_link;
    reg          upd_ready = 1'b1;
    wire         mon_read;
    wire [4:0]   mon_read_line;
    wire         mon_sweep;
    wire [4:0]   mon_sweep_line;
    wire [23:0]  mon_sweep_old, mon_sweep_new;
    wire [1:0]   mon_sweep_link;

    window_scan dut (
        .clk(clk), .rst(rst),
        .alloc_valid(alloc_valid), .alloc_line(alloc_line), .alloc_conn(alloc_conn),
        .alloc_edge(alloc_edge), .alloc_pending(alloc_pending),
        .evict_valid(evict_valid), .evict_line(evict_line), .evict_done(evict_done),
        .ack_valid(ack_valid), .ack_line(ack_line), .ack_link(ack_link),
        .scan_rd(scan_rd), .scan_addr(scan_addr), .scan_data(scan_data),
        .word_ones(word_ones), .word_zeros(word_zeros),
        .edge_valid(edge_valid), .edge_line(edge_line), .edge_psn(edge_psn),
        .upd_valid(upd_valid), .upd_conn(upd_conn), .upd_psn(upd_psn), .upd_link(upd_link),
        .upd_ready(upd_ready),
        .mon_read(mon_read), .mon_read_line(mon_read_line),
        .mon_sweep(mon_sweep), .mon_sweep_line(mon_sweep_line),
        .mon_sweep_old(mon_sweep_old), .mon_sweep_new(mon_sweep_new), .mon_sweep_link(mon_sweep_link)
    );

    integer errors = 0;
    integer cycle = 0;

    task fail;
        input [8*80-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, what);
        end
    endtask

    // REFERENCE
    // acked_at holds the commit edge of the ACK that first acknowledged a PSN of a line.
    localparam SPAN  = 8192;
    localparam NEVER = 32'h7fffffff;
    integer acked_at [0:24*SPAN-1];
    integer last_read [0:23];
    integer reads_in_sweep [0:23];
    integer reads_of_last_sweep [0:23];
    reg [1:0] link_model [0:23];
    reg [1:0] link_history [0:24*64-1];    // link as of each of the last 64 edges
    reg [23:0] edge_model [0:23];          // edge from the sweeps seen so far
    integer sweep_edge [0:23];             // edge of the latest sweep that moved the edge
    integer update_edge [0:23];            // edge of the latest update handshake
    integer i, line, bank;
    reg     evicted [0:23];
    integer evicted_at [0:23];

    // expected updates, in order
    reg [35:0] expect_update [0:4095];
    integer    expect_head = 0, expect_tail = 0;
    integer    sweeps = 0, moves = 0, merges = 0, max_fifo = 0, same_edge_acks = 0;
    integer    group_reads = 0, again_reads = 0, multi_read_sweeps = 0, held_by_credit = 0;

    function [9:0] conn_of;
        input [4:0] which;
        conn_of = 10'd300 + {5'd0, which};
    endfunction

    // BANK DRIVERS
    localparam QUEUE = 8192;
    reg [83:0] queue_op [0:4*QUEUE-1];
    integer    queue_head [0:3];
    integer    queue_tail [0:3];

    task issue;
        input [2:0]  code;
        input [4:0]  which;
        input [23:0] psn;
        input [1:0]  link;
        reg   [83:0] op;
        begin
            op = 84'd0;
            op[`OP_CODE]   = code;
            op[`OP_LINE]   = which;
            op[`OP_PSN]    = psn;
            op[`OP_PATH]   = {link, psn[5:2]};
            op[`OP_LINK]   = link;
            op[`OP_CONN]   = conn_of(which);
            op[`OP_HANDLE] = psn[13:0];
            op[`OP_RING]   = link;
            queue_op[QUEUE * psn[1:0] + queue_tail[psn[1:0]] % QUEUE] = op;
            queue_tail[psn[1:0]] = queue_tail[psn[1:0]] + 1;
        end
    endtask

    integer lane;

    always @(negedge clk)
        for (lane = 0; lane < 4; lane = lane + 1)
            if (queue_head[lane] != queue_tail[lane]) begin
                bank_valid[lane] <= 1'b1;
                bank_op[84*lane +: 84] <= queue_op[QUEUE * lane + queue_head[lane] % QUEUE];
            end else
                bank_valid[lane] <= 1'b0;

    // CHECKS AT EVERY EDGE
    reg [23:0] expect_new;
    reg [83:0] op;
    reg [23:0] psn;
    reg [3:0]  decision;
    reg [1:0]  expect_link;
    reg [35:0] entry;
    integer    slot_index, step, read_edge, which, port;
    reg        hit;

    always @(posedge clk) begin
        cycle = cycle + 1;

        for (port = 0; port < 4; port = port + 1)
            if (bank_valid[port] && bank_ready[port])
                queue_head[port] = queue_head[port] + 1;

        // ACK commits at this edge
        for (port = 0; port < 4; port = port + 1)
            if (!rst && mon_bank_valid[port]) begin
                op       = mon_bank_op[84*port +: 84];
                psn      = op[`OP_PSN];
                decision = mon_bank_decision[4*port +: 4];
                if (decision == `DEC_ACKED || decision == `DEC_EARLY_ACK) begin
                    slot_index = SPAN * op[`OP_LINE] + psn;
                    if (acked_at[slot_index] == NEVER)
                        acked_at[slot_index] = cycle;
                end
            end
        for (port = 0; port < 4; port = port + 1)
            if (ack_valid[port])
                link_model[ack_line[5*port +: 5]] = ack_link[2*port +: 2];
        if ((ack_valid[0] && ack_valid[1] && ack_line[4:0] == ack_line[9:5])
            || (ack_valid[0] && ack_valid[2] && ack_line[4:0] == ack_line[14:10])
            || (ack_valid[0] && ack_valid[3] && ack_line[4:0] == ack_line[19:15])
            || (ack_valid[1] && ack_valid[2] && ack_line[9:5] == ack_line[14:10])
            || (ack_valid[1] && ack_valid[3] && ack_line[9:5] == ack_line[19:15])
            || (ack_valid[2] && ack_valid[3] && ack_line[14:10] == ack_line[19:15]))
            same_edge_acks = same_edge_acks + 1;
        for (which = 0; which < 24; which = which + 1)
            link_history[64 * which + cycle % 64] = link_model[which];

        // a scan read on the edge of a port's bitmap write to the same word
        if (scan_rd && (
                (g_bank[0].u_bank.bitmap_we && g_bank[0].u_bank.bitmap_waddr == scan_addr) ||
                (g_bank[1].u_bank.bitmap_we && g_bank[1].u_bank.bitmap_waddr == scan_addr) ||
                (g_bank[2].u_bank.bitmap_we && g_bank[2].u_bank.bitmap_waddr == scan_addr) ||
                (g_bank[3].u_bank.bitmap_we && g_bank[3].u_bank.bitmap_waddr == scan_addr)))
            merges = merges + 1;

        if (mon_read) begin
            if (evicted[mon_read_line] && cycle > evicted_at[mon_read_line])
                fail("an evicted line was read");
            last_read[mon_read_line] = cycle;
            reads_in_sweep[mon_read_line] = reads_in_sweep[mon_read_line] + 1;
            group_reads = group_reads + (dut.t0_mode == 2'd1);
            again_reads = again_reads + (dut.t0_mode == 2'd2);
            if (scan_rd !== 1'b1 || scan_addr[8:4] !== mon_read_line)
                fail("mon_read does not match the scan read");
        end

        // sweep done: recompute its answer from the commits up to its last read edge
        if (mon_sweep) begin
            sweeps = sweeps + 1;
            which = mon_sweep_line;
            read_edge = last_read[which];
            reads_of_last_sweep[which] = reads_in_sweep[which];
            if (reads_in_sweep[which] > 1)
                multi_read_sweeps = multi_read_sweeps + 1;
            reads_in_sweep[which] = 0;
            if (mon_sweep_old !== edge_model[which])
                fail("sweep started from a stale edge");
            hit = 1'b0;
            expect_new = mon_sweep_old + 24'd2048;
            for (step = 0; step < 2048; step = step + 1)
                if (!hit && acked_at[SPAN * which + mon_sweep_old + step] > read_edge) begin
                    hit = 1'b1;
                    expect_new = mon_sweep_old + step;
                end
            expect_link = link_history[64 * which + read_edge % 64];
            if (mon_sweep_new !== expect_new) begin
                fail("sweep result differs from the snapshot at its last read");
                $display("      which %0d old %0d new %0d expected %0d, last read at %0d",
                         which, mon_sweep_old, mon_sweep_new, expect_new, read_edge);
            end
            if (mon_sweep_link !== expect_link)
                fail("sweep link differs from the last ACK link at its last read");
            if (edge_valid !== (mon_sweep_new != mon_sweep_old)
                || (edge_valid && (edge_line !== which || edge_psn !== mon_sweep_new)))
                fail("edge broadcast does not match the sweep");
            if (mon_sweep_new != mon_sweep_old) begin
                moves = moves + 1;
                sweep_edge[which] = cycle;
                edge_model[which] = mon_sweep_new;
                expect_update[expect_tail % 4096] = {mon_sweep_link, conn_of(which), mon_sweep_new};
                expect_tail = expect_tail + 1;
            end
        end else if (edge_valid) begin
            fail("edge broadcast without a sweep");
        end

        // updates leave in sweep order
        if (upd_valid && upd_ready) begin
            if (expect_head == expect_tail) begin
                fail("update without a sweep");
            end else begin
                entry = expect_update[expect_head % 4096];
                expect_head = expect_head + 1;
                if ({upd_link, upd_conn, upd_psn} !== entry)
                    fail("update differs from its sweep");
                for (which = 0; which < 24; which = which + 1)
                    if (conn_of(which) == upd_conn)
                        update_edge[which] = cycle;
            end
        end

        if (dut.fifo_count > 16 || dut.reserved > 16 || dut.reserved < dut.fifo_count)
            fail("update FIFO credit broken");
        if (dut.fifo_count > max_fifo)
            max_fifo = dut.fifo_count;
        if (dut.reserved == 16 && (dut.line_valid & dut.line_pending & ~dut.line_busy) != 24'd0)
            held_by_credit = held_by_credit + 1;
    end

    // HELPERS
    integer order [0:4095];
    integer trailing [0:23];
    integer first_trailing, last_update, n, k, t, swap, base, psn_pick, p;
    reg     found;

    task wait_quiet;
        integer quiet;
        begin
            quiet = 0;
            while (quiet < 40) begin
                @(posedge clk);
                if (queue_head[0] == queue_tail[0] && queue_head[1] == queue_tail[1]
                    && queue_head[2] == queue_tail[2] && queue_head[3] == queue_tail[3]
                    && !mon_read && !upd_valid && (dut.line_pending & dut.line_valid) == 24'd0 && dut.line_busy == 24'd0)
                    quiet = quiet + 1;
                else
                    quiet = 0;
            end
        end
    endtask

    task wait_drain;
        begin
            while (queue_tail[0] - queue_head[0] > 32 || queue_tail[1] - queue_head[1] > 32
                   || queue_tail[2] - queue_head[2] > 32 || queue_tail[3] - queue_head[3] > 32)
                @(posedge clk);
        end
    endtask

    // every line's edge must have caught up with every ACK
    task check_caught_up;
        begin
            for (line = 0; line < 24; line = line + 1) begin
                found = 1'b0;
                expect_new = edge_model[line] + 24'd2048;
                for (p = 0; p < 2048; p = p + 1)
                    if (!found && acked_at[SPAN * line + edge_model[line] + p] == NEVER) begin
                        found = 1'b1;
                        expect_new = edge_model[line] + p;
                    end
                if (expect_new != edge_model[line]) begin
                    fail("a line's edge stopped short of its first unacked PSN");
                    $display("      line %0d edge %0d, first unacked %0d", line, edge_model[line], expect_new);
                end
            end
        end
    endtask

    reg [23:0] target;
    reg [23:0] target_edge [0:23];
    integer    line_delay = 10;
    integer    release_at = -1;
    integer    evictions_held = 0;

    always @(posedge clk)
        if (release_at >= 0 && cycle >= release_at) begin
            upd_ready  <= 1'b1;
            release_at = -1;
        end

    initial begin
        for (i = 0; i < 24 * SPAN; i = i + 1)
            acked_at[i] = NEVER;
        for (line = 0; line < 24; line = line + 1) begin
            evicted[line] = 1'b0;
            evicted_at[line] = 0;
            last_read[line] = 0;
            reads_in_sweep[line] = 0;
            link_model[line] = 2'd0;
            edge_model[line] = 24'd0;
        end
        for (i = 0; i < 24 * 64; i = i + 1)
            link_history[i] = 2'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            queue_head[bank] = 0;
            queue_tail[bank] = 0;
        end

        repeat (3) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        while (bank_ready == 4'd0) @(posedge clk);

        // LINE ALLOCATION
        for (line = 0; line < 24; line = line + 1) begin
            @(negedge clk);
            alloc_valid = 1'b1;
            alloc_line  = line;
            alloc_conn  = conn_of(line);
        end
        @(negedge clk) alloc_valid = 1'b0;

        // LONG SWEEP, SET-UP
        // Line L waits at edge 128 + 45 L (offsets 0..107, trailing slots spread over the banks),
        // with every other PSN of its window acked, the upper ones in the next epoch.
        for (line = 0; line < 24; line = line + 1) begin
            base = 128 + 45 * line;
            for (k = 0; k < base; k = k + 1)
                order[k] = k;
            for (k = base - 1; k > 0; k = k - 1) begin
                t = $urandom % (k + 1);
                swap = order[k]; order[k] = order[t]; order[t] = swap;
            end
            for (k = 0; k < base; k = k + 1) begin
                issue($urandom % 4 == 0 ? `OPC_SEND : `OPC_ACK, line, order[k], $urandom);
                if (k % 8 == 0)
                    issue(`OPC_ACK, line, order[k], $urandom);
                wait_drain;
            end
        end
        wait_quiet;
        for (line = 0; line < 24; line = line + 1) begin
            base = 128 + 45 * line;
            for (k = 0; k < base; k = k + 1)
                if (acked_at[SPAN * line + k] == NEVER)
                    issue(`OPC_ACK, line, k, $urandom);
        end
        wait_quiet;
        for (line = 0; line < 24; line = line + 1)
            if (edge_model[line] != 128 + 45 * line)
                fail("set-up edge not reached");

        for (line = 0; line < 24; line = line + 1) begin
            base = 128 + 45 * line;
            for (k = 0; k < 2047; k = k + 1)
                order[k] = base + 1 + k;
            for (k = 2046; k > 0; k = k - 1) begin
                t = $urandom % (k + 1);
                swap = order[k]; order[k] = order[t]; order[t] = swap;
            end
            for (k = 0; k < 2047; k = k + 1) begin
                issue(`OPC_SEND, line, order[k], $urandom);
                issue(`OPC_ACK, line, order[k], $urandom);
                wait_drain;
            end
        end
        wait_quiet;
        for (line = 0; line < 24; line = line + 1)
            if (edge_model[line] != 128 + 45 * line)
                fail("edge moved past its unacked trailing slot");
        $display("long sweep set-up done at cycle %0d, %0d sweeps so far", cycle, sweeps);

        // LONG SWEEP: the 24 trailing ACKs
        @(negedge clk);
        first_trailing = cycle + 1;
        for (line = 0; line < 24; line = line + 1)
            issue(`OPC_ACK, line, 128 + 45 * line, line[1:0]);
        wait_quiet;
        last_update = 0;
        $display("line  trailing PSN  ACK commit  sweep done  update taken  ACK to update");
        for (line = 0; line < 24; line = line + 1) begin
            base = 128 + 45 * line;
            trailing[line] = acked_at[SPAN * line + base];
            $display("%4d  %12d  %10d  %10d  %12d  %13d", line, base, trailing[line] - first_trailing,
                     sweep_edge[line] - first_trailing, update_edge[line] - first_trailing,
                     update_edge[line] - trailing[line]);
            if (edge_model[line] != base + 2048)
                fail("long sweep did not reach edge + 2048");
            if (reads_of_last_sweep[line] != 1)
                fail("long sweep took more than one read");
            if (update_edge[line] > last_update)
                last_update = update_edge[line];
            if (trailing[line] - first_trailing > 40)
                fail("trailing ACKs not committed within 0.5 us");
        end
        $display("long sweep: last update taken %0d cycles (%0d ns) after the first trailing ACK was offered",
                 last_update - first_trailing, (last_update - first_trailing) * 25 / 2);

        // SECOND READ OF THE EDGE'S GROUP, AND ANSWERS BELOW THE OFFSET
        // Lines 1 to 6 get every PSN of their window acked except the trailing one (E). Lines 1 to 4
        // also keep one PSN of the next group (X = E + 129) and lines 3 to 6 one PSN of the edge's
        // group below the offset (Y = E + 2048 - offset + 3). X is acked a few cycles after E, after
        // the first read has taken the summary flags and before the next group is read, so those
        // sweeps end with a second read of g0. Lines 5 and 6 answer Y from their single read.
        for (line = 1; line < 7; line = line + 1) begin
            target = edge_model[line];
            for (k = 1; k < 2048; k = k + 1)
                if (!(line < 5 && k == 129) && !(line > 2 && k == 2048 - target[6:0] + 3)) begin
                    issue(`OPC_ACK, line, target + k, $urandom);
                    wait_drain;
                end
        end
        wait_quiet;
        for (line = 1; line < 7; line = line + 1) begin
            target = edge_model[line];
            issue(`OPC_ACK, line, target, 2'd1);
            if (line < 5) begin
                repeat (2 * line + 1) @(negedge clk);
                issue(`OPC_ACK, line, target + 129, 2'd2);
            end
            wait_quiet;
            if (edge_model[line] != (line > 2 ? target + 2048 - target[6:0] + 3 : target + 2048))
                fail("edge wrong after the ACKs around the edge's own group");
        end

        // RANDOM TRAFFIC with out-of-order, duplicate and early ACKs and a stalling scheduler
        for (n = 0; n < 40000; n = n + 1) begin
            line = $urandom % 24;
            psn_pick = edge_model[line] + ($urandom % ($urandom % 4 == 0 ? 2048 : 96));
            if (psn_pick < SPAN - 2048) begin
                case ($urandom % 5)
                    0, 1:    issue(`OPC_SEND, line, psn_pick, $urandom);
                    2:       issue(`OPC_RESEND, line, psn_pick, $urandom);
                    default: issue(`OPC_ACK, line, psn_pick, $urandom);
                endcase
            end
            if (n % 3 == 0)
                @(negedge clk) upd_ready = ($urandom % 100) < 40;
            wait_drain;
        end
        @(negedge clk) upd_ready = 1'b1;
        wait_quiet;
        check_caught_up;

        // SCHEDULER STALLED while all 24 lines move their edges, more updates than the FIFO holds
        @(negedge clk) upd_ready = 1'b0;
        for (line = 0; line < 24; line = line + 1)
            issue(`OPC_ACK, line, edge_model[line], $urandom);
        repeat (600) @(posedge clk);
        if (dut.fifo_count != 16 || held_by_credit == 0)
            fail("a stalled scheduler did not fill the FIFO and hold new sweeps");
        @(negedge clk) upd_ready = 1'b1;
        wait_quiet;
        check_caught_up;

        // EVICTION AND FILL
        // ACKs of lines 7 to 12 (one of them on the trailing slot) commit, and each line is asked
        // to leave while their sweeps may still be pending or in flight. evict_done must come only
        // after the line's edge has caught up with them, and no read of the line may follow it.
        // After more ACKs that the evicted lines must not sweep, each is allocated again with its
        // edge and pending set, as after a fill of the same table, and its first sweep catches up.
        // The scheduler stalls while the other lines move their edges, so the update FIFO fills and
        // the sweeps of lines 7 to 12 stay pending; their evictions must wait for them.
        @(negedge clk) upd_ready = 1'b0;
        for (line = 0; line < 24; line = line + 1)
            if (line < 7 || line > 12)
                issue(`OPC_ACK, line, edge_model[line], $urandom);
        k = cycle;
        while (dut.reserved != 16 && cycle - k < 2000)
            @(posedge clk);
        for (line = 7; line < 13; line = line + 1) begin
            issue(`OPC_ACK, line, edge_model[line] + 1 + (line % 3), $urandom);
            issue(`OPC_ACK, line, edge_model[line], $urandom);
        end
        while (queue_head[0] != queue_tail[0] || queue_head[1] != queue_tail[1]
               || queue_head[2] != queue_tail[2] || queue_head[3] != queue_tail[3])
            @(posedge clk);
        repeat (line_delay) @(negedge clk);
        release_at = cycle + 200;
        for (line = 7; line < 13; line = line + 1) begin
            @(negedge clk) begin
                evict_valid = 1'b1;
                evict_line  = line;
            end
            k = cycle;
            @(negedge clk) evict_valid = 1'b0;
            while (!evict_done) @(posedge clk);
            if (cycle - k > 20)
                evictions_held = evictions_held + 1;
            // at evict_done the line's edge must already be past every ACK committed so far
            found = 1'b0;
            expect_new = edge_model[line] + 24'd2048;
            for (p = 0; p < 2048; p = p + 1)
                if (!found && acked_at[SPAN * line + edge_model[line] + p] == NEVER) begin
                    found = 1'b1;
                    expect_new = edge_model[line] + p;
                end
            if (expect_new != edge_model[line])
                fail("evict_done before the line's committed ACKs were swept");
            evicted[line] = 1'b1;
            evicted_at[line] = cycle;
            if (dut.line_pending[line] || dut.line_busy[line] || dut.line_valid[line])
                fail("evict_done while the line was still pending, sweeping or valid");
        end
        if (evictions_held == 0)
            fail("no eviction had to wait for a pending sweep");
        wait_quiet;
        check_caught_up;
        for (line = 7; line < 13; line = line + 1)
            target_edge[line] = edge_model[line];
        for (line = 7; line < 13; line = line + 1)
            for (k = 0; k < 40; k = k + 1)
                issue(`OPC_ACK, line, target_edge[line] + k, $urandom);
        wait_quiet;
        for (line = 7; line < 13; line = line + 1)
            if (dut.line_valid[line] || edge_model[line] != target_edge[line])
                fail("evicted line still valid or sweeping");
        for (line = 7; line < 13; line = line + 1) begin
            @(negedge clk);
            alloc_valid   = 1'b1;
            alloc_line    = line;
            alloc_conn    = conn_of(line);
            alloc_edge    = edge_model[line];
            alloc_pending = 1'b1;
            evicted[line] = 1'b0;
        end
        @(negedge clk) begin
            alloc_valid   = 1'b0;
            alloc_pending = 1'b0;
        end
        wait_quiet;
        check_caught_up;
        for (line = 7; line < 13; line = line + 1)
            if (edge_model[line] == target_edge[line])
                fail("a filled line with pending set did not sweep");

        $display("%0d sweeps, %0d moved the edge, %0d reads merged with a bank write on their edge",
                 sweeps, moves, merges);
        $display("%0d sweeps with more than one read, %0d later-group reads, %0d second reads of the edge's group",
                 multi_read_sweeps, group_reads, again_reads);
        $display("update FIFO peak %0d, %0d cycles with a sweep held by the credit", max_fifo, held_by_credit);
        if (multi_read_sweeps == 0 || group_reads == 0 || again_reads < 2)
            fail("multi-read sweeps not exercised");
        $display("%0d edges with ACKs of one line from two banks", same_edge_acks);
        if (merges == 0)
            fail("no scan read met a bank write to the same word");
        if (same_edge_acks == 0)
            fail("no edge carried ACKs of one line from two banks");
        if (expect_head != expect_tail)
            fail("updates left behind");
        if (errors != 0) begin
            $display("FAIL tb_window_scan: %0d errors", errors);
            $fatal(1, "FAIL");
        end
        $display("PASS tb_window_scan");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL tb_window_scan: time-out");
        $fatal(1, "FAIL");
    end

endmodule
