`timescale 1ns / 1ps
`include "tracker_defs.vh"

module tb_bank_ops;

    localparam BANK = 2;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg         in_valid = 1'b0;
    reg  [83:0] in_op = 84'd0;
    wire        in_ready;
    reg         aux_valid = 1'b0;
    reg  [83:0] aux_op = 84'd0;
    wire        aux_ready;
    reg         scan_rd = 1'b0;
    reg  [8:0]  scan_addr = 9'd0;
    wire [31:0] scan_data;
    wire [383:0] word_ones, word_zeros;
    wire        ack_valid;
    wire [4:0]  ack_line;
    wire [1:0]  ack_link;
    wire        release_valid;
    wire [1:0]  release_ring;
    wire [13:0] release_handle;
    wire        orphan_valid;
    wire [1:0]  orphan_ring;
    wire [13:0] orphan_handle;
    wire        req_valid;
    wire [9:0]  req_conn;
    wire [23:0] req_psn;
    wire [1:0]  req_ring, req_link;
    wire [13:0] req_handle;
    wire        ret_valid;
    wire [4:0]  ret_line;
    wire [10:0] ret_psn;
    wire [28:0] ret_data;
    wire        ret_bad;
    wire        mon_valid;
    wire [83:0] mon_op;
    wire [3:0]  mon_decision;
    wire [28:0] mon_old, mon_new;
    wire [1:0]  mon_ecc;

    slot_bank #(.BANK(BANK)) dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_op(in_op), .in_ready(in_ready),
        .aux_valid(aux_valid), .aux_op(aux_op), .aux_ready(aux_ready),
        .scan_rd(scan_rd), .scan_addr(scan_addr), .scan_data(scan_data),
        .word_ones(word_ones), .word_zeros(word_zeros),
        .ack_valid(ack_valid), .ack_line(ack_line), .ack_link(ack_link),
        .release_valid(release_valid), .release_ring(release_ring), .release_handle(release_handle),
        .orphan_valid(orphan_valid), .orphan_ring(orphan_ring), .orphan_handle(orphan_handle),
        .req_valid(req_valid), .req_conn(req_conn), .req_psn(req_psn), .req_ring(req_ring),
        .req_handle(req_handle), .req_link(req_link),
        .ret_valid(ret_valid), .ret_line(ret_line), .ret_psn(ret_psn), .ret_data(ret_data),
        .ret_bad(ret_bad),
        .mon_valid(mon_valid), .mon_op(mon_op), .mon_decision(mon_decision),
        .mon_old(mon_old), .mon_new(mon_new), .mon_ecc(mon_ecc)
    );

`include "decide_reference.vh"

    integer seed = 32'h0BA2_C0DE;
    integer errors = 0;
    integer edge_count = 0;

    task fail;
        input [8*48-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 40)
                $display("ERROR edge %0d: %0s", edge_count, message);
        end
    endtask

    // REFERENCE STATE
    reg [35:0] model_word   [0:16383];  // stored codeword per slot address
    reg [31:0] model_bitmap [0:511];    // acked bitmap per word address {line, group}
    integer i;
    initial begin
        for (i = 0; i < 16384; i = i + 1)
            model_word[i] = 36'd0;
        for (i = 0; i < 512; i = i + 1)
            model_bitmap[i] = 32'd0;
    end

    // Expected commits, in acceptance order
    localparam DEPTH = 64;
    integer    commit_due      [0:DEPTH-1];
    reg [83:0] commit_op       [0:DEPTH-1];
    reg        commit_ignored  [0:DEPTH-1];
    reg [54:0] commit_result   [0:DEPTH-1];
    reg [28:0] commit_old      [0:DEPTH-1];
    reg [1:0]  commit_status   [0:DEPTH-1];
    integer    commit_head = 0, commit_tail = 0;

    // COVERAGE
    integer decision_seen [0:15];
    integer orphans_seen = 0, requests_seen = 0, returns_bad_seen = 0;
    integer ecc_seen [0:3];
    integer aux_lost = 0, aux_won_idle = 0, forward_near = 0, forward_far = 0, cross_port_near = 0;
    initial begin
        for (i = 0; i < 16; i = i + 1)
            decision_seen[i] = 0;
        for (i = 0; i < 4; i = i + 1)
            ecc_seen[i] = 0;
    end

    // ACCEPT AND PREDICT
    function [13:0] slot_address;
        input [83:0] op;
        begin
            slot_address = {op[7:3], op[8 + 10:8 + 2]};
        end
    endfunction

    reg [13:0] address;
    reg [30:0] decoded;
    reg [54:0] result;
    reg        ignored;
    reg [83:0] taken_op;
    reg        taken_port;
    integer    last_accept = -10;
    reg [13:0] address_near, address_far;
    reg        port_near;
    integer    accept_near = -10, accept_far = -10;
    integer    accepted_count = 0;
    reg        in_taken = 1'b0, aux_taken = 1'b0;
    reg        monitor_on = 1'b0;

    task predict;
        begin
            ignored = taken_op[7:3] > 5'd23 || taken_op[9:8] != BANK;
            address = slot_address(taken_op);
            decoded = reference_decode(model_word[address]);
            result  = reference_decide(taken_op, decoded[28:0], decoded[30:29] == 2'd2);

            commit_due[commit_tail % DEPTH]     = edge_count + 6;
            commit_op[commit_tail % DEPTH]      = taken_op;
            commit_ignored[commit_tail % DEPTH] = ignored;
            commit_result[commit_tail % DEPTH]  = result;
            commit_old[commit_tail % DEPTH]     = decoded[30:29] == 2'd2 ? 29'd0 : decoded[28:0];
            commit_status[commit_tail % DEPTH]  = decoded[30:29];
            commit_tail = commit_tail + 1;

            if (!ignored && result[`RD_WRITE]) begin
                model_word[address] = reference_encode(result[`RD_NEW]);
                model_bitmap[{taken_op[7:3], taken_op[8 + 10:8 + 7]}][taken_op[8 + 6:8 + 2]] =
                    result[21 + 25] ^ (result[22:21] == `ST_ACKED);
            end

            // same slot two and four edges back, for the forwarding coverage
            if (!ignored && accept_near == edge_count - 2 && address_near == address) begin
                forward_near = forward_near + 1;
                if (port_near != taken_port)
                    cross_port_near = cross_port_near + 1;
            end
            if (!ignored && accept_far == edge_count - 4 && address_far == address)
                forward_far = forward_far + 1;
            address_far  = address_near;
            accept_far   = accept_near;
            address_near = address;
            accept_near  = edge_count;
            port_near    = taken_port;
        end
    endtask

    integer later;
    reg     overtaken;
    task resync;
        input [83:0] op;
        input [28:0] written;
        begin
            overtaken = 1'b0;
            for (later = commit_head + 1; later < commit_tail; later = later + 1)
                if (slot_address(commit_op[later % DEPTH]) == slot_address(op))
                    overtaken = 1'b1;
            if (!overtaken) begin
                model_word[slot_address(op)] = reference_encode(written);
                model_bitmap[{op[7:3], op[8 + 10:8 + 7]}][op[8 + 6:8 + 2]] =
                    written[`SLOT_EPOCH] ^ (written[`SLOT_STATE] == `ST_ACKED);
            end
        end
    endtask

    // COMMIT CHECK
    reg [83:0] expected_op;
    reg [54:0] expected;
    reg        expect_commit;

    always @(posedge clk) begin
        edge_count = edge_count + 1;
        in_taken   = 1'b0;
        aux_taken  = 1'b0;

        if (monitor_on) begin
            expect_commit = commit_head != commit_tail && commit_due[commit_head % DEPTH] == edge_count;

            if (!expect_commit) begin
                if (mon_valid !== 1'b0 || release_valid !== 1'b0 || orphan_valid !== 1'b0
                    || req_valid !== 1'b0 || ret_valid !== 1'b0 || ack_valid !== 1'b0)
                    fail("commit output without a commit due");
            end else begin
                expected_op = commit_op[commit_head % DEPTH];
                expected    = commit_result[commit_head % DEPTH];
                if (commit_ignored[commit_head % DEPTH])
                    expected = {`DEC_IGNORED, 51'd0};

                if (mon_valid !== 1'b1)
                    fail("no commit at a+6");
                if (mon_op !== expected_op)
                    fail("mon_op");
                if (mon_decision !== expected[`RD_DECISION]) begin
                    fail("mon_decision");
                    $display("      op %h want decision %0d got %0d", expected_op,
                             expected[`RD_DECISION], mon_decision);
                end
                decision_seen[expected[`RD_DECISION]] = decision_seen[expected[`RD_DECISION]] + 1;

                if (!commit_ignored[commit_head % DEPTH]) begin
                    if (mon_old !== commit_old[commit_head % DEPTH])
                        fail("mon_old");
                    if (mon_new !== (expected[`RD_WRITE] ? expected[`RD_NEW] : commit_old[commit_head % DEPTH])) begin
                        fail("mon_new");
                        $display("      op %h want %h got %h", expected_op, expected[`RD_NEW], mon_new);
                    end
                    if (mon_ecc !== commit_status[commit_head % DEPTH])
                        fail("mon_ecc");
                    ecc_seen[commit_status[commit_head % DEPTH]] = ecc_seen[commit_status[commit_head % DEPTH]] + 1;
                end else if (mon_ecc !== 2'd0) begin
                    fail("mon_ecc of an ignored op");
                end

                if (release_valid !== expected[`RD_RELEASE])
                    fail("release_valid");
                else if (release_valid && {release_ring, release_handle} !== expected[19:4])
                    fail("release ring or handle");

                if (orphan_valid !== expected[`RD_ORPHAN])
                    fail("orphan_valid");
                else if (orphan_valid && {orphan_ring, orphan_handle} !==
                         {expected_op[`OP_OLD_RING], expected_op[`OP_OLD_HANDLE]})
                    fail("orphan ring or handle");
                if (expected[`RD_ORPHAN])
                    orphans_seen = orphans_seen + 1;

                if (req_valid !== expected[`RD_REQUEST])
                    fail("req_valid");
                else if (req_valid && {req_conn, req_psn, req_ring, req_handle, req_link} !==
                         {expected_op[`OP_CONN], expected_op[`OP_PSN], expected_op[`OP_RING],
                          expected_op[`OP_HANDLE], expected_op[`OP_LINK]})
                    fail("request fields");
                if (expected[`RD_REQUEST])
                    requests_seen = requests_seen + 1;

                if (ret_valid !== expected[`RD_RETURNED])
                    fail("ret_valid");
                else if (ret_valid && {ret_line, ret_psn, ret_data, ret_bad} !==
                         {expected_op[`OP_LINE], expected_op[8 + 10:8], commit_old[commit_head % DEPTH],
                          commit_status[commit_head % DEPTH] == 2'd2})
                    fail("returned line, psn, data or bad");
                if (expected[`RD_RETURNED] && commit_status[commit_head % DEPTH] == 2'd2)
                    returns_bad_seen = returns_bad_seen + 1;

                if (ack_valid !== expected[`RD_ACK])
                    fail("ack_valid");
                else if (ack_valid && {ack_line, ack_link} !== {expected_op[`OP_LINE], expected_op[`OP_LINK]})
                    fail("ack line or link");

                // After a wrong decision the reference takes the word the bank wrote, so one
                // disagreement does not turn every later op on that slot into an error.
                if (!commit_ignored[commit_head % DEPTH] && mon_valid === 1'b1
                    && (mon_decision !== expected[`RD_DECISION] || mon_new !== expected[`RD_NEW]))
                    resync(expected_op, mon_new);

                commit_head = commit_head + 1;
            end

            // accept slots
            if (in_valid && in_ready && aux_valid && aux_ready)
                fail("in and aux taken on one edge");
            if ((in_valid && in_ready) || (aux_valid && aux_ready)) begin
                if (last_accept == edge_count - 1)
                    fail("ops taken on adjacent edges");
                last_accept = edge_count;
            end
            if (in_ready && !in_valid && aux_valid && !aux_ready)
                fail("aux lost an idle accept slot");
            if (in_ready && in_valid && aux_valid)
                aux_lost = aux_lost + 1;
            if (in_ready && !in_valid && aux_valid && aux_ready)
                aux_won_idle = aux_won_idle + 1;

            if (in_valid && in_ready) begin
                taken_op   = in_op;
                taken_port = 1'b0;
                in_taken   = 1'b1;
                predict;
                accepted_count = accepted_count + 1;
            end else if (aux_valid && aux_ready) begin
                taken_op   = aux_op;
                taken_port = 1'b1;
                aux_taken  = 1'b1;
                predict;
                accepted_count = accepted_count + 1;
            end
        end
    end

    // PORT DRIVERS
    // An ordered entry is presented only after every entry pushed before it was taken, so a script
    // runs one op per accept slot in push order. An unordered entry waits its delay in cycles.
    reg [83:0] queue_op      [0:1][0:4095];
    integer    queue_seq     [0:1][0:4095];
    integer    queue_delay   [0:1][0:4095];
    integer    queue_head    [0:1];
    integer    queue_tail    [0:1];
    integer    queue_wait    [0:1];
    integer    pushed = 0;
    integer    port;
    initial begin
        for (port = 0; port < 2; port = port + 1) begin
            queue_head[port] = 0;
            queue_tail[port] = 0;
            queue_wait[port] = 0;
        end
    end

    task push;
        input          to_aux;
        input [83:0]   op;
        input integer  delay;                // -1: ordered
        begin
            queue_op[to_aux][queue_tail[to_aux] % 4096]    = op;
            queue_seq[to_aux][queue_tail[to_aux] % 4096]   = pushed;
            queue_delay[to_aux][queue_tail[to_aux] % 4096] = delay;
            queue_tail[to_aux] = queue_tail[to_aux] + 1;
            pushed = pushed + 1;
        end
    endtask

    reg present;
    integer head_index;
    always @(negedge clk) begin
        if (in_taken)
            queue_head[0] = queue_head[0] + 1;
        if (aux_taken)
            queue_head[1] = queue_head[1] + 1;
        if (in_taken)
            queue_wait[0] = 0;
        if (aux_taken)
            queue_wait[1] = 0;
        for (port = 0; port < 2; port = port + 1) begin
            present = 1'b0;
            if (queue_head[port] != queue_tail[port]) begin
                head_index = queue_head[port] % 4096;
                if (queue_delay[port][head_index] < 0)
                    present = queue_head[1 - port] == queue_tail[1 - port]
                              || queue_seq[1 - port][queue_head[1 - port] % 4096] > queue_seq[port][head_index];
                else
                    present = queue_wait[port] >= queue_delay[port][head_index];
                if (!present)
                    queue_wait[port] = queue_wait[port] + 1;
            end
            if (port == 0) begin
                in_valid = present;
                in_op    = present ? queue_op[0][head_index] : {$random(seed), $random(seed), $random(seed)};
            end else begin
                aux_valid = present;
                aux_op    = present ? queue_op[1][head_index] : {$random(seed), $random(seed), $random(seed)};
            end
        end
    end

    // HELPERS
    function [83:0] make_op;
        input [2:0]  code;
        input [4:0]  line;
        input [23:0] psn;
        input [5:0]  path;
        input [1:0]  link;
        input [9:0]  conn;
        input [13:0] handle;
        input [1:0]  ring;
        input [13:0] old_handle;
        input [1:0]  old_ring;
        input        whole;
        begin
            make_op = {1'b0, whole, old_ring, old_handle, ring, handle, conn, link, path, psn, line, code};
        end
    endfunction

    function [83:0] make_fill;
        input [4:0]  line;
        input [23:0] psn;
        input [9:0]  conn;
        input [28:0] fill_data;
        input        whole;
        begin
            make_fill = {1'b0, whole, 2'd0, 1'b0, fill_data[28:16], fill_data[15:14], fill_data[13:0],
                         conn, 2'd0, 6'd0, psn, line, `OPC_FILL};
        end
    endfunction

    // PSN of slot k of the bank in window epoch e
    function [23:0] slot_psn;
        input integer k;
        input integer e;
        begin
            slot_psn = BANK + 4 * k + 2048 * e;
        end
    endfunction

    // the slot word the reference holds now (decoded)
    function [28:0] held;
        input [4:0]  line;
        input [23:0] psn;
        reg [30:0] word;
        begin
            word = reference_decode(model_word[{line, psn[10:2]}]);
            held = word[28:0];
        end
    endfunction

    task wait_idle;
        begin
            while (queue_head[0] != queue_tail[0] || queue_head[1] != queue_tail[1]
                   || commit_head != commit_tail)
                @(posedge clk);
            repeat (3) @(posedge clk);
        end
    endtask

    task inject;
        input [13:0] address_in;
        input [35:0] mask;
        begin
            wait_idle;
            @(negedge clk);
            dut.inject_addr  = address_in;
            dut.inject_mask  = mask;
            dut.inject_valid = 1'b1;
            model_word[address_in] = model_word[address_in] ^ mask;
            @(negedge clk);
            dut.inject_valid = 1'b0;
        end
    endtask

    // Summary flags and scan reads of every bitmap word, while the bank is idle
    integer word_index;
    task check_bitmap;
        begin
            wait_idle;
            for (word_index = 0; word_index < 384; word_index = word_index + 1) begin
                if (word_ones[word_index] !== (model_bitmap[word_index] == 32'hffff_ffff)
                    || word_zeros[word_index] !== (model_bitmap[word_index] == 32'd0)) begin
                    fail("summary flags");
                    $display("      word %0d bitmap %h ones %b zeros %b", word_index,
                             model_bitmap[word_index], word_ones[word_index], word_zeros[word_index]);
                end
                @(negedge clk);
                scan_rd   = 1'b1;
                scan_addr = word_index;
                @(negedge clk);
                scan_rd   = 1'b0;
                @(posedge clk);
                #1;
                if (scan_data !== model_bitmap[word_index]) begin
                    fail("bitmap word");
                    $display("      word %0d want %h got %h", word_index, model_bitmap[word_index], scan_data);
                end
            end
        end
    endtask

    // SCRIPTS
    localparam LINE = 5'd5;
    localparam CONN = 10'd321;
    reg [28:0] word;
    reg [83:0] op;
    integer k, n, count, slot_choice, code_choice;
    reg [4:0]  line_choice;
    reg [23:0] psn_choice;

    initial begin
        repeat (4) @(posedge clk);
        rst = 1'b0;
        while (!in_ready)
            @(posedge clk);
        @(negedge clk);
        monitor_on = 1'b1;

        // live slots k = 0..9 of LINE, epoch 0, ring 1, handles 100 + k
        for (k = 0; k < 10; k = k + 1)
            push(0, make_op(`OPC_SEND, LINE, slot_psn(k, 0), 6'd10 + k, 2'd1, CONN,
                            14'd100 + k, 2'd1, 14'd0, 2'd0, 1'b0), -1);
        wait_idle;

        // REWIND acted, then stale, whole-path, epoch and NO_HANDLE skips
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(0, 0), 6'd0, 2'd3, CONN, 14'd2000, 2'd2, 14'd100, 2'd1, 1'b0), -1);
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(0, 0), 6'd0, 2'd3, CONN, 14'd2001, 2'd0, 14'd100, 2'd1, 1'b0), -1);
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(0, 0), 6'd11, 2'd0, CONN, 14'd2002, 2'd3, 14'd2000, 2'd2, 1'b1), -1);
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(0, 0), 6'd10, 2'd2, CONN, 14'd2003, 2'd3, 14'd2000, 2'd2, 1'b1), -1);
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(1, 1), 6'd0, 2'd0, CONN, 14'd2004, 2'd0, 14'd101, 2'd1, 1'b0), -1);
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(2, 0), 6'd0, 2'd0, CONN, 14'd2005, 2'd0, `NO_HANDLE, 2'd1, 1'b0), -1);
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(3, 0), 6'd0, 2'd1, CONN, `NO_HANDLE, 2'd0, 14'd103, 2'd1, 1'b0), -1);
        push(1, make_op(`OPC_ACK, LINE, slot_psn(4, 0), 6'd14, 2'd2, CONN, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        push(1, make_op(`OPC_REWIND, LINE, slot_psn(4, 0), 6'd0, 2'd2, CONN, 14'd2006, 2'd1, 14'd104, 2'd1, 1'b0), -1);
        push(1, make_op(`OPC_REWIND, LINE, slot_psn(100, 0), 6'd0, 2'd2, CONN, 14'd2007, 2'd1, 14'd555, 2'd3, 1'b0), -1);
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(5, 0), 6'd0, 2'd1, CONN, 14'd2008, 2'd3, 14'd105, 2'd2, 1'b0), -1);
        wait_idle;

        // CHECK: free, live, older epoch, acked, rebuilt with NO_HANDLE, newer
        push(1, make_op(`OPC_CHECK, LINE, slot_psn(200, 0), 6'd0, 2'd1, CONN, 14'd3000, 2'd1, 14'd0, 2'd0, 1'b0), -1);
        push(1, make_op(`OPC_CHECK, LINE, slot_psn(200, 0), 6'd0, 2'd1, CONN, 14'd3001, 2'd2, 14'd0, 2'd0, 1'b0), -1);
        push(1, make_op(`OPC_CHECK, LINE, slot_psn(6, 1), 6'd0, 2'd3, CONN, 14'd3002, 2'd3, 14'd0, 2'd0, 1'b0), -1);
        push(1, make_op(`OPC_CHECK, LINE, slot_psn(4, 0), 6'd0, 2'd0, CONN, 14'd3003, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        push(1, make_fill(LINE, slot_psn(300, 1), CONN, 29'd0, 1'b1), -1);
        push(1, make_op(`OPC_CHECK, LINE, slot_psn(300, 1), 6'd0, 2'd2, CONN, 14'd3004, 2'd2, 14'd0, 2'd0, 1'b0), -1);
        push(1, make_op(`OPC_CHECK, LINE, slot_psn(6, 0), 6'd0, 2'd2, CONN, 14'd3005, 2'd2, 14'd0, 2'd0, 1'b0), -1);
        push(1, make_op(`OPC_CHECK, LINE, slot_psn(7, 3), 6'd0, 2'd2, CONN, 14'd3006, 2'd1, 14'd0, 2'd0, 1'b0), -1);
        wait_idle;

        // REWIND naming NO_HANDLE on a rebuilt slot that holds NO_HANDLE: never matched, no orphan
        push(1, make_fill(LINE, slot_psn(301, 0), CONN, 29'd0, 1'b1), -1);
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(301, 0), 6'd0, 2'd2, CONN, 14'd3007, 2'd1, `NO_HANDLE, 2'd0, 1'b0), -1);
        wait_idle;

        // FILL: whole group 3 of line 7 acked in epoch 0, then epoch 1 outstanding words, then rebuilds
        for (k = 96; k < 128; k = k + 1)
            push(1, make_fill(5'd7, slot_psn(k, 0), 10'd7, {2'd1, 2'd0, 3'd2, 14'd400 + k, 6'd33, `ST_ACKED}, 1'b0), -1);
        check_bitmap;
        for (k = 96; k < 128; k = k + 1)
            push(1, make_fill(5'd7, slot_psn(k, 1), 10'd7, {2'd2, 2'd1, 3'd0, 14'd500 + k, 6'd34, `ST_OUTSTANDING}, 1'b0), -1);
        check_bitmap;
        push(1, make_fill(5'd7, slot_psn(96, 1), 10'd7, 29'd0, 1'b1), -1);
        push(1, make_fill(5'd7, slot_psn(97, 2), 10'd7, 29'd0, 1'b1), -1);
        push(1, make_fill(5'd7, slot_psn(98, 3), 10'd7, 29'd0, 1'b1), -1);
        for (k = 0; k < 40; k = k + 1)
            push(1, make_fill(5'd9, slot_psn(k, 0), 10'd9, $random(seed), k[0]), -1);
        check_bitmap;

        // EVICT and CLEAR of live, acked and free slots
        for (k = 96; k < 104; k = k + 1)
            push(1, make_op(`OPC_EVICT, 5'd7, slot_psn(k, 0), 6'd0, 2'd0, 10'd7, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        for (k = 104; k < 112; k = k + 1)
            push(1, make_op(`OPC_CLEAR, 5'd7, slot_psn(k, 1), 6'd0, 2'd0, 10'd7, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        push(1, make_op(`OPC_EVICT, LINE, slot_psn(0, 0), 6'd0, 2'd0, CONN, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        push(1, make_op(`OPC_CLEAR, LINE, slot_psn(1, 0), 6'd0, 2'd0, CONN, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        push(1, make_op(`OPC_EVICT, 5'd23, slot_psn(511, 0), 6'd0, 2'd0, CONN, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        check_bitmap;

        // new ops for line 24 and for another bank's PSN
        push(1, make_fill(5'd24, slot_psn(3, 0), 10'd1, 29'h1234567, 1'b0), -1);
        push(1, make_op(`OPC_REWIND, LINE, slot_psn(2, 0) + 1, 6'd0, 2'd0, CONN, 14'd9, 2'd0, 14'd102, 2'd1, 1'b0), -1);
        push(0, make_op(`OPC_CHECK, 5'd31, slot_psn(2, 0), 6'd0, 2'd0, CONN, 14'd9, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        push(1, make_op(`OPC_EVICT, LINE, slot_psn(2, 0) + 3, 6'd0, 2'd0, CONN, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(2, 0) + 2, 6'd0, 2'd0, CONN, 14'd9, 2'd0, 14'd999, 2'd1, 1'b0), -1);
        push(1, make_op(`OPC_REWIND, 5'd26, slot_psn(2, 0), 6'd0, 2'd0, CONN, 14'd9, 2'd0, 14'd999, 2'd1, 1'b0), -1);
        wait_idle;

        // one slot through both ports on adjacent accept slots, then with another slot between
        for (n = 0; n < 3; n = n + 1) begin
            push(0, make_op(`OPC_SEND, 5'd11, slot_psn(50, n), 6'd5, 2'd0, 10'd11, 14'd600 + n, 2'd0, 14'd0, 2'd0, 1'b0), -1);
            push(1, make_op(`OPC_REWIND, 5'd11, slot_psn(50, n), 6'd5, 2'd1, 10'd11, 14'd610 + n, 2'd3, 14'd600 + n, 2'd0, 1'b0), -1);
            push(0, make_op(`OPC_REWIND, 5'd11, slot_psn(50, n), 6'd5, 2'd1, 10'd11, 14'd620 + n, 2'd2, 14'd610 + n, 2'd3, 1'b1), -1);
            push(1, make_op(`OPC_CHECK, 5'd11, slot_psn(50, n), 6'd0, 2'd1, 10'd11, 14'd630 + n, 2'd1, 14'd0, 2'd0, 1'b0), -1);
            push(0, make_op(`OPC_ACK, 5'd11, slot_psn(50, n), 6'd5, 2'd1, 10'd11, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
            push(1, make_op(`OPC_CHECK, 5'd11, slot_psn(50, n), 6'd0, 2'd1, 10'd11, 14'd640 + n, 2'd1, 14'd0, 2'd0, 1'b0), -1);
            push(1, make_fill(5'd11, slot_psn(50, n), 10'd11, {2'd1, n[1:0], 3'd1, 14'd650 + n, 6'd7, `ST_OUTSTANDING}, 1'b0), -1);
            push(0, make_op(`OPC_REWIND, 5'd11, slot_psn(50, n), 6'd7, 2'd2, 10'd11, 14'd660 + n, 2'd0, 14'd650 + n, 2'd1, 1'b0), -1);
            push(1, make_op(`OPC_SEND, 5'd11, slot_psn(51, n), 6'd5, 2'd0, 10'd11, 14'd670 + n, 2'd0, 14'd0, 2'd0, 1'b0), -1);
            push(0, make_op(`OPC_REWIND, 5'd11, slot_psn(50, n), 6'd7, 2'd2, 10'd11, 14'd680 + n, 2'd1, 14'd660 + n, 2'd0, 1'b0), -1);
            push(1, make_op(`OPC_EVICT, 5'd11, slot_psn(50, n), 6'd0, 2'd0, 10'd11, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
            push(0, make_op(`OPC_REWIND, 5'd11, slot_psn(50, n), 6'd7, 2'd2, 10'd11, 14'd690 + n, 2'd1, 14'd680 + n, 2'd1, 1'b0), -1);
            push(1, make_op(`OPC_CLEAR, 5'd11, slot_psn(51, n), 6'd0, 2'd0, 10'd11, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
            push(1, make_op(`OPC_CHECK, 5'd11, slot_psn(51, n), 6'd0, 2'd0, 10'd11, 14'd700 + n, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        end
        wait_idle;

        // SECDED: single-bit errors (data, check, parity) and double-bit errors in stored words
        for (k = 20; k < 32; k = k + 1)
            push(0, make_op(`OPC_SEND, LINE, slot_psn(k, 0), 6'd9, 2'd1, CONN, 14'd800 + k, 2'd2, 14'd0, 2'd0, 1'b0), -1);
        wait_idle;
        inject({LINE, 9'd20}, 36'h1 << 10);
        push(1, make_op(`OPC_REWIND, LINE, slot_psn(20, 0), 6'd0, 2'd1, CONN, 14'd900, 2'd0, 14'd820, 2'd2, 1'b0), -1);
        inject({LINE, 9'd21}, 36'h1 << 31);
        push(1, make_op(`OPC_CHECK, LINE, slot_psn(21, 0), 6'd0, 2'd1, CONN, 14'd901, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        push(1, make_op(`OPC_CHECK, LINE, slot_psn(21, 0), 6'd0, 2'd1, CONN, 14'd902, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        inject({LINE, 9'd22}, 36'h1 << 35);
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(22, 0), 6'd9, 2'd1, CONN, 14'd903, 2'd0, 14'd822, 2'd2, 1'b1), -1);
        inject({LINE, 9'd23}, (36'h1 << 9) | (36'h1 << 16));
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(23, 0), 6'd0, 2'd1, CONN, 14'd904, 2'd0, 14'd823, 2'd2, 1'b0), -1);
        inject({LINE, 9'd24}, (36'h1 << 1) | (36'h1 << 30));
        push(1, make_op(`OPC_CHECK, LINE, slot_psn(24, 0), 6'd0, 2'd1, CONN, 14'd905, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        inject({LINE, 9'd25}, (36'h1 << 2) | (36'h1 << 3));
        push(1, make_fill(LINE, slot_psn(25, 0), CONN, {2'd1, 2'd0, 3'd0, 14'd77, 6'd1, `ST_OUTSTANDING}, 1'b0), -1);
        inject({LINE, 9'd26}, 36'h1 << 20);
        push(1, make_op(`OPC_EVICT, LINE, slot_psn(26, 0), 6'd0, 2'd0, CONN, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        inject({LINE, 9'd27}, (36'h1 << 25) | (36'h1 << 33));
        push(1, make_op(`OPC_EVICT, LINE, slot_psn(27, 0), 6'd0, 2'd0, CONN, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        inject({LINE, 9'd28}, (36'h1 << 12) | (36'h1 << 13));
        push(1, make_op(`OPC_CLEAR, LINE, slot_psn(28, 0), 6'd0, 2'd0, CONN, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        inject({LINE, 9'd29}, (36'h1 << 4) | (36'h1 << 5));
        push(1, make_fill(LINE, slot_psn(29, 0), CONN, 29'd0, 1'b1), -1);
        inject({LINE, 9'd30}, 36'h1 << 0);
        push(1, make_op(`OPC_ACK, LINE, slot_psn(30, 0), 6'd9, 2'd3, CONN, 14'd0, 2'd0, 14'd0, 2'd0, 1'b0), -1);
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(30, 0), 6'd9, 2'd3, CONN, 14'd906, 2'd1, 14'd830, 2'd2, 1'b0), -1);
        inject({LINE, 9'd31}, (36'h1 << 14) | (36'h1 << 21));
        push(1, make_op(`OPC_REWIND, LINE, slot_psn(31, 0), 6'd0, 2'd1, CONN, 14'd907, 2'd0, 14'd831, 2'd2, 1'b0), -1);
        push(0, make_op(`OPC_REWIND, LINE, slot_psn(31, 0), 6'd0, 2'd1, CONN, 14'd908, 2'd0, 14'd907, 2'd0, 1'b0), -1);
        check_bitmap;

        // random ops on a few slots through both ports, some ordered and some contending
        for (n = 0; n < 3000; n = n + 1) begin
            slot_choice = ($random(seed) & 32'h7fff_ffff) % 6;
            line_choice = slot_choice < 3 ? 5'd13 : 5'd23;
            psn_choice  = slot_psn(slot_choice % 3, ($random(seed) & 32'h7fff_ffff) % 3);
            word        = held(line_choice, psn_choice);
            op = {$random(seed), $random(seed), $random(seed)};
            op[`OP_LINE] = line_choice;
            op[`OP_PSN]  = psn_choice;
            op[`OP_HANDLE] = (($random(seed) & 32'h7fff_ffff) % 40 == 0) ? `NO_HANDLE
                             : (($random(seed) & 32'h7fff_ffff) % `HANDLES);
            code_choice = ($random(seed) & 32'h7fff_ffff) % 10;
            op[`OP_CODE] = code_choice < 8 ? code_choice : `OPC_REWIND;
            if (op[`OP_CODE] == `OPC_REWIND && ($random(seed) & 3) != 0) begin
                op[`OP_OLD_HANDLE] = word[`SLOT_HANDLE];
                op[`OP_OLD_RING]   = word[`SLOT_RING];
                if ($random(seed) & 1)
                    op[`OP_PATH] = word[`SLOT_PATH];
            end
            if (op[`OP_CODE] == `OPC_FILL)
                op[`OP_OLD_RING] = 2'd0;
            if (($random(seed) & 32'h7fff_ffff) % 50 == 0)
                op[`OP_LINE] = 5'd24 + (($random(seed) & 32'h7fff_ffff) % 8);
            if (($random(seed) & 32'h7fff_ffff) % 50 == 0)
                op[9:8] = BANK + 1 + (($random(seed) & 32'h7fff_ffff) % 3);
            if ((n / 500) % 2 == 0)
                push($random(seed) & 1, op, -1);
            else
                push($random(seed) & 1, op, ($random(seed) & 32'h7fff_ffff) % 4);
            if ((n % 200) == 199)
                wait_idle;
        end
        check_bitmap;

        // COVERAGE
        $display("decisions seen:");
        for (k = 0; k < 16; k = k + 1)
            if (decision_seen[k] != 0)
                $display("  %2d: %0d", k, decision_seen[k]);
        $display("orphans %0d, requests %0d, bad returns %0d, ecc 0/1/2 %0d/%0d/%0d",
                 orphans_seen, requests_seen, returns_bad_seen, ecc_seen[0], ecc_seen[1], ecc_seen[2]);
        $display("aux lost to in %0d, aux won idle slot %0d, same slot at a-2 %0d (other port %0d), at a-4 %0d",
                 aux_lost, aux_won_idle, forward_near, cross_port_near, forward_far);
        count = 0;
        for (k = `DEC_REWOUND; k <= `DEC_CHECK_LIVE; k = k + 1)
            if (decision_seen[k] < 5)
                count = count + 1;
        if (count != 0 || decision_seen[`DEC_IGNORED] < 4 || orphans_seen < 5 || requests_seen < 5 || returns_bad_seen < 2
            || ecc_seen[1] < 4 || ecc_seen[2] < 4 || aux_lost < 20 || aux_won_idle < 20
            || cross_port_near < 20 || forward_far < 20)
            fail("coverage goal missed");

        if (errors == 0)
            $display("PASS tb_bank_ops");
        else
            $display("FAIL tb_bank_ops: %0d errors", errors);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("ERROR time-out");
        $display("FAIL tb_bank_ops: time-out");
        $finish;
    end

endmodule
