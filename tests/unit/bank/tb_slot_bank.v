`timescale 1ns / 1ps
`include "tracker_defs.vh"

module tb_slot_bank;

    localparam BANK = 1;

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
        .req_valid(req_valid), .req_conn(req_conn), .req_psn(req_psn), .req_ring(req_ring),
        .req_handle(req_handle), .req_link(req_link),
        .ret_valid(ret_valid), .ret_line(ret_line), .ret_psn(ret_psn), .ret_data(ret_data),
        .ret_bad(ret_bad),
        .mon_valid(mon_valid), .mon_op(mon_op), .mon_decision(mon_decision),
        .mon_old(mon_old), .mon_new(mon_new), .mon_ecc(mon_ecc)
    );

    wire [35:0] code_word;
    reg  [28:0] code_data = 29'd0;

    secded u_code (
        .encode_data(code_data), .encode_word(code_word),
        .decode_word(36'd0), .decode_data(), .decode_status()
    );

    integer errors = 0;
    integer cycle = 0;

    // UNCORRECTABLE INPUT OF THE DECISION
    // The bank zeroes an uncorrectable word itself and ties this input low, so it is checked here:
    // any word flagged uncorrectable must decide exactly as the zero word.
    reg  [83:0] alone_op = 84'd0;
    reg  [28:0] alone_data = 29'd0;
    wire [53:0] alone_flagged, alone_zero;
    integer     alone_checks = 0;

    slot_decide u_flagged (
        .op(alone_op), .data(alone_data), .slot_uncorrectable(1'b1),
        .decision(alone_flagged[3:0]), .write(alone_flagged[4]), .new_data(alone_flagged[33:5]),
        .release_valid(alone_flagged[34]), .release_ring(alone_flagged[36:35]),
        .release_handle(alone_flagged[50:37]), .request_valid(alone_flagged[51]),
        .ack(alone_flagged[52]), .returned_valid(alone_flagged[53])
    );

    slot_decide u_zero (
        .op(alone_op), .data(29'd0), .slot_uncorrectable(1'b0),
        .decision(alone_zero[3:0]), .write(alone_zero[4]), .new_data(alone_zero[33:5]),
        .release_valid(alone_zero[34]), .release_ring(alone_zero[36:35]),
        .release_handle(alone_zero[50:37]), .request_valid(alone_zero[51]),
        .ack(alone_zero[52]), .returned_valid(alone_zero[53])
    );

    always @(negedge clk) begin
        alone_op   <= {$urandom, $urandom, $urandom};
        alone_data <= $urandom;
    end

    always @(posedge clk) begin
        alone_checks = alone_checks + 1;
        if (alone_flagged !== alone_zero)
            fail("uncorrectable word decided unlike the zero word");
    end

    task fail;
        input [8*80-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, what);
        end
    endtask

    // OP FORMAT
    function [83:0] make_op;
        input [2:0]  code;
        input [4:0]  line;
        input [23:0] psn;
        input [5:0]  path;
        input [1:0]  link;
        input [13:0] handle;
        input [1:0]  ring;
        begin
            make_op = 84'd0;
            make_op[`OP_CODE]   = code;
            make_op[`OP_LINE]   = line;
            make_op[`OP_PSN]    = psn;
            make_op[`OP_PATH]   = path;
            make_op[`OP_LINK]   = link;
            make_op[`OP_CONN]   = {5'd0, line} + 10'd100;
            make_op[`OP_HANDLE] = handle;
            make_op[`OP_RING]   = ring;
        end
    endfunction

    function [83:0] make_rewind;
        input [4:0]  line;
        input [23:0] psn;
        input [5:0]  path;
        input [1:0]  link;
        input [13:0] handle;
        input [1:0]  ring;
        input [13:0] old_handle;
        input [1:0]  old_ring;
        input        whole;
        begin
            make_rewind = make_op(`OPC_REWIND, line, psn, path, link, handle, ring);
            make_rewind[`OP_OLD_HANDLE] = old_handle;
            make_rewind[`OP_OLD_RING]   = old_ring;
            make_rewind[`OP_WHOLE]      = whole;
        end
    endfunction

    function [83:0] make_fill;
        input [4:0]  line;
        input [23:0] psn;
        input [28:0] data;
        input        whole;
        begin
            make_fill = make_op(`OPC_FILL, line, psn, 6'd0, 2'd0, 14'd0, 2'd0);
            make_fill[`OP_FILL_DATA] = data;
            make_fill[`OP_WHOLE]     = whole;
        end
    endfunction

    function [13:0] slot_of;
        input [83:0] op;
        reg [23:0] psn;
        begin
            psn     = op[`OP_PSN];
            slot_of = {op[`OP_LINE], psn[10:2]};
        end
    endfunction

    function [8:0] word_of;
        input [83:0] op;
        reg [23:0] psn;
        begin
            psn     = op[`OP_PSN];
            word_of = {op[`OP_LINE], psn[10:7]};
        end
    endfunction

    // REFERENCE MODEL
    reg [28:0] model_slot   [0:16383];
    reg [1:0]  model_fault  [0:16383];     // injected and not yet overwritten: 1 single, 2 double
    reg [31:0] model_bitmap [0:511];
    reg [383:0] model_ones, model_zeros;
    integer i;

    task model_clear;
        begin
            for (i = 0; i < 16384; i = i + 1) begin
                model_slot[i]  = 29'd0;
                model_fault[i] = 2'd0;
            end
            for (i = 0; i < 512; i = i + 1)
                model_bitmap[i] = 32'd0;
            model_ones  = {384{1'b0}};
            model_zeros = {384{1'b1}};
        end
    endtask

    // Decision table, written from the tables rather than from the RTL.
    task model_decide;
        input  [83:0] op;
        input  [28:0] old;
        output [3:0]  decision;
        output        write;
        output [28:0] new_word;
        output        frees;
        output [1:0]  release_ring_out;
        output [13:0] release_handle_out;
        output        request;
        output        returned;
        reg [23:0] psn;
        reg [1:0]  ee, se, st, rel;
        reg        older, same, newer, live, own, release_slot, release_own;
        reg [2:0]  code;
        begin
            psn   = op[`OP_PSN];
            code  = op[`OP_CODE];
            ee    = psn[12:11];
            se    = old[`SLOT_EPOCH];
            st    = old[`SLOT_STATE];
            rel   = se - ee;
            older = st == `ST_FREE || rel == 2'd3 || rel == 2'd2;
            same  = st != `ST_FREE && rel == 2'd0;
            newer = st != `ST_FREE && rel == 2'd1;
            live  = st == `ST_OUTSTANDING || st == `ST_REWOUND;
            own   = psn[1:0] == BANK && op[`OP_LINE] < 24;
            write = 1'b0;
            new_word = old;
            decision = `DEC_IGNORED;
            release_slot = 1'b0;
            release_own  = 1'b0;
            request  = 1'b0;
            returned = 1'b0;
            if (own && (code == `OPC_SEND || code == `OPC_RESEND)) begin
                if (older) begin
                    decision = `DEC_NEW; write = 1'b1;
                    new_word = {op[`OP_RING], ee, 3'd0, op[`OP_HANDLE], op[`OP_PATH], `ST_OUTSTANDING};
                end else if (same && live) begin
                    decision = `DEC_RESENT; write = 1'b1; release_slot = 1'b1;
                    new_word = {op[`OP_RING], se,
                                old[`SLOT_RETRIES] == 3'd7 ? 3'd7 : old[`SLOT_RETRIES] + 3'd1,
                                op[`OP_HANDLE], op[`OP_PATH], `ST_OUTSTANDING};
                end else if (same) begin
                    decision = `DEC_LATE_SEND; release_own = 1'b1;
                end else if (newer) begin
                    decision = `DEC_STALE_SEND; release_own = 1'b1;
                end
            end else if (own && code == `OPC_ACK) begin
                if (older) begin
                    decision = `DEC_EARLY_ACK; write = 1'b1;
                    new_word = {2'd0, ee, 3'd0, 14'd0, op[`OP_PATH], `ST_ACKED};
                end else if (same && live) begin
                    decision = `DEC_ACKED; write = 1'b1; release_slot = 1'b1;
                    new_word = {old[28:2], `ST_ACKED};
                end else
                    decision = `DEC_DUP_ACK;
            end else if (own && code == `OPC_REWIND) begin
                if (live && se == ee && old[`SLOT_RING] == op[`OP_OLD_RING]
                    && old[`SLOT_HANDLE] == op[`OP_OLD_HANDLE] && op[`OP_OLD_HANDLE] != `NO_HANDLE
                    && (!op[`OP_WHOLE] || old[`SLOT_PATH] == op[`OP_PATH])) begin
                    decision = `DEC_REWOUND; write = 1'b1; release_slot = 1'b1; request = 1'b1;
                    new_word = {op[`OP_RING], se, old[`SLOT_RETRIES], op[`OP_HANDLE],
                                old[`SLOT_PATH], `ST_REWOUND};
                end else begin
                    decision = `DEC_REWIND_SKIP; release_own = 1'b1;
                end
            end else if (own && code == `OPC_CHECK) begin
                if (older || (same && live && old[`SLOT_HANDLE] == `NO_HANDLE)) begin
                    decision = `DEC_BACKSTOP; write = 1'b1; request = 1'b1;
                    new_word = {op[`OP_RING], ee, 3'd0, op[`OP_HANDLE], 6'd0, `ST_REWOUND};
                end else begin
                    decision = `DEC_CHECK_LIVE; release_own = 1'b1;
                end
            end else if (own && code == `OPC_FILL) begin
                decision = `DEC_FILLED; write = 1'b1; returned = 1'b1;
                new_word = op[`OP_WHOLE] ? {2'd0, ee, 3'd0, `NO_HANDLE, 6'd0, `ST_REWOUND}
                                         : op[`OP_FILL_DATA];
            end else if (own && code == `OPC_EVICT) begin
                decision = `DEC_EVICTED; write = 1'b1; returned = 1'b1;
                new_word = 29'd0;
            end else if (own && code == `OPC_CLEAR) begin
                decision = `DEC_CLEARED; write = 1'b1;
                new_word = 29'd0;
            end
            release_ring_out   = release_own ? op[`OP_RING] : old[`SLOT_RING];
            release_handle_out = release_own ? op[`OP_HANDLE] : old[`SLOT_HANDLE];
            frees = (release_slot || release_own) && release_handle_out != `NO_HANDLE;
        end
    endtask

    // OP QUEUE AND DRIVER
    localparam QUEUE = 4096;
    reg [83:0] queue_op [0:QUEUE-1];
    integer    queue_id [0:QUEUE-1];
    integer    queue_head = 0, queue_tail = 0;
    integer    next_id = 0;
    reg [83:0] flight_op [0:QUEUE-1];     // accepted, waiting for their commit
    integer    flight_id [0:QUEUE-1];
    integer    flight_head = 0, flight_tail = 0;
    reg [3:0]  seen_decision [0:131071];
    reg [1:0]  seen_ecc [0:131071];
    integer    gap_percent = 0;
    reg [83:0] aux_queue_op [0:QUEUE-1];
    integer    aux_queue_id [0:QUEUE-1];
    integer    aux_head = 0, aux_tail = 0;
    integer    aux_gap_percent = 0;

    task push_op;
        input [83:0] op;
        output integer id;
        begin
            queue_op[queue_tail % QUEUE] = op;
            queue_id[queue_tail % QUEUE] = next_id;
            seen_decision[next_id] = 4'hx;
            id = next_id;
            next_id = next_id + 1;
            queue_tail = queue_tail + 1;
        end
    endtask

    task push_aux;
        input [83:0] op;
        output integer id;
        begin
            aux_queue_op[aux_tail % QUEUE] = op;
            aux_queue_id[aux_tail % QUEUE] = next_id;
            seen_decision[next_id] = 4'hx;
            id = next_id;
            next_id = next_id + 1;
            aux_tail = aux_tail + 1;
        end
    endtask

    // Drive after the falling edge so the DUT samples stable inputs.
    always @(negedge clk) begin
        if (queue_head != queue_tail && ($urandom % 100) >= gap_percent) begin
            in_valid <= 1'b1;
            in_op    <= queue_op[queue_head % QUEUE];
        end else begin
            in_valid <= 1'b0;
            in_op    <= {$urandom, $urandom, $urandom};
        end
        if (aux_head != aux_tail && ($urandom % 100) >= aux_gap_percent) begin
            aux_valid <= 1'b1;
            aux_op    <= aux_queue_op[aux_head % QUEUE];
        end else begin
            aux_valid <= 1'b0;
            aux_op    <= {$urandom, $urandom, $urandom};
        end
    end

    // SCAN READS
    integer scan_percent = 0;
    reg     scan_follow_writes = 1'b0;
    reg [8:0] scan_low = 9'd0, scan_span = 9'd1;

    always @(negedge clk) begin
        if (scan_follow_writes && dut.bitmap_we) begin
            scan_rd   <= 1'b1;
            scan_addr <= dut.bitmap_waddr;
        end else if (($urandom % 100) < scan_percent) begin
            scan_rd   <= 1'b1;
            scan_addr <= scan_low + ($urandom % scan_span);
        end else begin
            scan_rd   <= 1'b0;
            scan_addr <= $urandom;
        end
    end

    // CHECKS AT EVERY EDGE
    reg        accepted_last = 1'b0;
    reg [31:0] scan_expect [0:3];
    reg [1:0]  scan_pending = 2'b00;
    reg        scan_rd_last = 1'b0;
    integer    scan_checks = 0, scan_merges = 0;
    integer    hits_slot_near = 0, hits_slot_far = 0, hits_word_near = 0, hits_word_far = 0;
    integer    aux_taken = 0, aux_contended = 0;
    reg [3:0]  decision;
    reg        write;
    reg [28:0] new_word, old_word;
    reg        want_release, want_request, want_return;
    reg [1:0]  want_ring;
    reg [13:0] want_handle;
    reg [1:0]  expect_ecc;
    reg [83:0] op;
    integer    id;
    reg [13:0] slot;
    reg [8:0]  word;
    reg [23:0] psn;
    reg        bit_value;

    // what each commit showed, for the directed checks
    reg [16:0] seen_release [0:131071];     // valid, ring, handle
    reg [39:0] seen_request [0:131071];     // valid, conn, ring, handle, link, PSN[10:0]
    reg [29:0] seen_return  [0:131071];     // bad, data
    reg [28:0] seen_new     [0:131071];
    integer    seen_order   [0:131071];
    integer    commits = 0;
    integer    decision_count [0:15];

    always @(posedge clk) begin
        cycle = cycle + 1;

        // summary flags as of the previous edge
        if (!rst && (word_ones !== model_ones || word_zeros !== model_zeros))
            fail("summary flags differ from the model");

        // scan data of the read two edges back
        if (scan_pending[1]) begin
            scan_checks = scan_checks + 1;
            if (scan_data !== scan_expect[1])
                fail("scan data differs from the model");
        end

        // in_ready alternates, reads and writes never share an edge, in wins over aux
        if (aux_ready && (!in_ready || in_valid))
            fail("aux_ready without a free accept slot");
        if ((in_ready || aux_ready) && (rst || dut.clearing))
            fail("ready during reset or the clear");
        if (in_valid && in_ready) begin
            if (accepted_last)
                fail("ops accepted on adjacent edges");
            if (queue_head == queue_tail)
                fail("accepted op with an empty queue");
            flight_op[flight_tail % QUEUE] = queue_op[queue_head % QUEUE];
            flight_id[flight_tail % QUEUE] = queue_id[queue_head % QUEUE];
            flight_tail = flight_tail + 1;
            queue_head  = queue_head + 1;
            if (aux_valid)
                aux_contended = aux_contended + 1;
        end else if (aux_valid && aux_ready) begin
            if (accepted_last)
                fail("ops accepted on adjacent edges");
            if (aux_head == aux_tail)
                fail("accepted aux op with an empty queue");
            flight_op[flight_tail % QUEUE] = aux_queue_op[aux_head % QUEUE];
            flight_id[flight_tail % QUEUE] = aux_queue_id[aux_head % QUEUE];
            flight_tail = flight_tail + 1;
            aux_head    = aux_head + 1;
            aux_taken   = aux_taken + 1;
        end
        accepted_last = (in_valid && in_ready) || (aux_valid && aux_ready);
        if (dut.valid0 && (|dut.slot_we || dut.bitmap_we))
            fail("RAM read and write on the same edge");

        if (dut.valid3 && dut.own3) begin
            hits_slot_near = hits_slot_near + dut.slot_near3;
            hits_slot_far  = hits_slot_far + dut.slot_far3;
            hits_word_near = hits_word_near + dut.word_near3;
            hits_word_far  = hits_word_far + dut.word_far3;
        end
        if (scan_rd_last && dut.merge1)
            scan_merges = scan_merges + 1;
        scan_rd_last = scan_rd;

        // commit at this edge
        if (rst) begin
            if (mon_valid)
                fail("commit during reset");
        end else if (mon_valid) begin
            if (flight_head == flight_tail) begin
                fail("commit without an accepted op");
            end else begin
                op = flight_op[flight_head % QUEUE];
                id = flight_id[flight_head % QUEUE];
                flight_head = flight_head + 1;
                slot = slot_of(op);
                word = word_of(op);
                psn  = op[`OP_PSN];
                old_word   = model_fault[slot] == 2'd2 ? 29'd0 : model_slot[slot];
                expect_ecc = model_fault[slot];
                model_decide(op, old_word, decision, write, new_word, want_release, want_ring,
                             want_handle, want_request, want_return);
                if (decision == `DEC_IGNORED)
                    expect_ecc = 2'd0;
                seen_decision[id] = mon_decision;
                seen_ecc[id] = mon_ecc;
                seen_release[id] = {release_valid, release_ring, release_handle};
                seen_request[id] = {req_valid, req_conn, req_ring, req_handle, req_link, req_psn[10:0]};
                seen_return[id]  = {ret_bad, ret_data};
                seen_new[id]     = mon_new;
                seen_order[id]   = commits;
                decision_count[mon_decision] = decision_count[mon_decision] + 1;
                commits = commits + 1;
                if (mon_op !== op)                  fail("commit op differs from the accepted op");
                if (mon_decision !== decision)      fail("decision differs from the table");
                if (mon_old !== old_word)           fail("old slot data differs");
                if (mon_new !== new_word)           fail("new slot data differs");
                if (mon_ecc !== expect_ecc)         fail("ECC status differs");
                if (ack_valid !== (decision == `DEC_ACKED || decision == `DEC_EARLY_ACK))
                    fail("ack_valid wrong");
                if (ack_valid && (ack_line !== op[`OP_LINE] || ack_link !== op[`OP_LINK]))
                    fail("ack line or link wrong");
                if (release_valid !== want_release)
                    fail("release_valid wrong");
                if (release_valid && (release_ring !== want_ring
                                      || release_handle !== want_handle))
                    fail("released handle wrong");
                if (req_valid !== want_request)
                    fail("req_valid wrong");
                if (req_valid && (req_conn !== op[`OP_CONN] || req_psn !== op[`OP_PSN]
                                  || req_ring !== op[`OP_RING] || req_handle !== op[`OP_HANDLE]
                                  || req_link !== op[`OP_LINK]))
                    fail("request fields wrong");
                if (ret_valid !== want_return)
                    fail("ret_valid wrong");
                if (ret_valid && (ret_line !== op[`OP_LINE] || ret_psn !== psn[10:0]
                                  || ret_data !== old_word || ret_bad !== (expect_ecc == 2'd2)))
                    fail("returned word wrong");
                if (write) begin
                    model_slot[slot]  = new_word;
                    model_fault[slot] = 2'd0;
                    bit_value = new_word[25] ^ (new_word[`SLOT_STATE] == `ST_ACKED);
                    model_bitmap[word][psn[6:2]] = bit_value;
                    model_ones[word]  = &model_bitmap[word];
                    model_zeros[word] = ~|model_bitmap[word];
                end
            end
        end else if (ack_valid || release_valid || req_valid || ret_valid) begin
            fail("ack, release, request or return without a commit");
        end

        // scan read sampled at this edge sees every commit up to and including it
        scan_expect[1] = scan_expect[0];
        scan_pending[1] = scan_pending[0];
        scan_pending[0] = scan_rd && !rst;
        scan_expect[0] = model_bitmap[scan_addr];
    end

    // DIRECTED HELPERS
    task wait_idle;
        begin
            while (queue_head != queue_tail || aux_head != aux_tail || flight_head != flight_tail)
                @(posedge clk);
            repeat (4) @(posedge clk);
        end
    endtask

    task inject;
        input [13:0] slot_address;
        input [35:0] mask;
        begin
            @(negedge clk);
            dut.inject_addr  = slot_address;
            dut.inject_mask  = mask;
            dut.inject_valid = 1'b1;
            @(negedge clk);
            dut.inject_valid = 1'b0;
        end
    endtask

    integer cells = 0;

    task expect_cell;
        input [8*24-1:0] name;
        input integer    op_id;
        input [3:0]      want;
        begin
            cells = cells + 1;
            if (seen_decision[op_id] !== want) begin
                errors = errors + 1;
                $display("ERROR cell %0s: decision %0d, expected %0d", name, seen_decision[op_id], want);
            end
        end
    endtask

    task expect_release;
        input [8*40-1:0] name;
        input integer    op_id;
        input            valid;
        input [1:0]      ring;
        input [13:0]     handle;
        begin
            if (seen_release[op_id] !== {valid, valid ? {ring, handle} : seen_release[op_id][15:0]}) begin
                errors = errors + 1;
                $display("ERROR %0s: release %h, expected %b %0d %0d", name, seen_release[op_id],
                         valid, ring, handle);
            end
        end
    endtask

    task expect_request;
        input [8*40-1:0] name;
        input integer    op_id;
        input            valid;
        input [1:0]      ring;
        input [13:0]     handle;
        input [1:0]      link;
        begin
            if (seen_request[op_id][39] !== valid
                || valid && seen_request[op_id][28:0] !== {ring, handle, link, seen_request[op_id][10:0]}) begin
                errors = errors + 1;
                $display("ERROR %0s: request %h, expected %b ring %0d handle %0d link %0d", name,
                         seen_request[op_id], valid, ring, handle, link);
            end
        end
    endtask

    task expect_word;
        input [8*40-1:0] name;
        input [28:0]     got;
        input [28:0]     want;
        begin
            if (got !== want) begin
                errors = errors + 1;
                $display("ERROR %0s: word %h, expected %h", name, got, want);
            end
        end
    endtask

    // Each cell takes its own slot: line 1, PSN[10:2] = cell number, PSN[1:0] = BANK.
    function [23:0] cell_psn;
        input [31:0]  number;
        input [1:0]   epoch;
        cell_psn = {11'd0, epoch, number[8:0], BANK[1:0]};
    endfunction

    integer id0, id1, id2, id3, id4, id5, id6;
    integer first_aux, last_in;
    integer ready_rise, n, k;
    reg [23:0] p;
    reg [83:0] rand_op;
    reg [28:0] aim_word;
    reg [2:0]  rand_code;

    initial begin
        model_clear;

        // CLEAR AFTER RESET
        repeat (3) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        n = 0;
        while (!in_ready) begin
            @(posedge clk);
            n = n + 1;
            if (n > 3000) begin
                $display("ERROR in_ready never rose");
                $fatal(1, "FAIL");
            end
        end
        ready_rise = n;
        $display("in_ready rose %0d cycles after reset", ready_rise);
        if (ready_rise < 2048)
            fail("in_ready rose before the clear could finish");

        // every bitmap word reads zero after the clear
        scan_low = 9'd0; scan_span = 9'd384; scan_percent = 100;
        repeat (1200) @(posedge clk);
        scan_percent = 0;

        // DECISION TABLE, SEND COLUMN (send and resend alike)
        for (k = 0; k < 2; k = k + 1) begin : send_column
            reg [2:0] sc;
            integer base;
            sc   = k == 0 ? `OPC_SEND : `OPC_RESEND;
            base = 16 * k;
            // free
            push_op(make_op(sc, 5'd1, cell_psn(base + 0, 2'd0), 6'd5, 2'd0, 14'd11, 2'd1), id0);
            // older by one epoch (rel 3)
            push_op(make_op(`OPC_SEND, 5'd1, cell_psn(base + 1, 2'd0), 6'd5, 2'd0, 14'd12, 2'd1), id1);
            push_op(make_op(sc, 5'd1, cell_psn(base + 1, 2'd1), 6'd6, 2'd0, 14'd13, 2'd2), id1);
            // older by two epochs (rel 2, anomaly)
            push_op(make_op(`OPC_SEND, 5'd1, cell_psn(base + 2, 2'd1), 6'd5, 2'd0, 14'd14, 2'd1), id2);
            push_op(make_op(sc, 5'd1, cell_psn(base + 2, 2'd3), 6'd6, 2'd0, 14'd15, 2'd2), id2);
            // same, outstanding
            push_op(make_op(`OPC_SEND, 5'd1, cell_psn(base + 3, 2'd2), 6'd5, 2'd0, 14'd16, 2'd1), id3);
            push_op(make_op(sc, 5'd1, cell_psn(base + 3, 2'd2), 6'd7, 2'd3, 14'd17, 2'd3), id3);
            wait_idle;
            expect_cell("send free", id0, `DEC_NEW);
            expect_cell("send older rel 3", id1, `DEC_NEW);
            expect_cell("send older rel 2", id2, `DEC_NEW);
            expect_cell("send same outstanding", id3, `DEC_RESENT);

            // same, rewound (state set through the injection hook, which keeps a codeword)
            push_op(make_op(`OPC_SEND, 5'd1, cell_psn(base + 4, 2'd0), 6'd5, 2'd0, 14'd18, 2'd1), id0);
            wait_idle;
            code_data = 29'd3;
            #1 inject({5'd1, base[8:0] + 9'd4}, code_word);
            model_slot[{5'd1, base[8:0] + 9'd4}] = model_slot[{5'd1, base[8:0] + 9'd4}] ^ 29'd3;
            push_op(make_op(sc, 5'd1, cell_psn(base + 4, 2'd0), 6'd8, 2'd1, 14'd19, 2'd0), id4);
            // same, acked
            push_op(make_op(`OPC_ACK, 5'd1, cell_psn(base + 5, 2'd1), 6'd5, 2'd0, 14'd0, 2'd0), id1);
            push_op(make_op(sc, 5'd1, cell_psn(base + 5, 2'd1), 6'd5, 2'd0, 14'd20, 2'd1), id1);
            // newer (rel 1)
            push_op(make_op(`OPC_SEND, 5'd1, cell_psn(base + 6, 2'd1), 6'd5, 2'd0, 14'd21, 2'd1), id2);
            push_op(make_op(sc, 5'd1, cell_psn(base + 6, 2'd0), 6'd5, 2'd0, 14'd22, 2'd1), id2);
            wait_idle;
            expect_cell("send same rewound", id4, `DEC_RESENT);
            expect_cell("send same acked", id1, `DEC_LATE_SEND);
            expect_cell("send newer", id2, `DEC_STALE_SEND);
        end

        // retransmit count saturates at 7
        for (k = 0; k < 10; k = k + 1)
            push_op(make_op(`OPC_RESEND, 5'd1, cell_psn(40, 2'd0), 6'd5, 2'd0, k[13:0], 2'd1), id0);
        wait_idle;
        if (model_slot[{5'd1, 9'd40}][`SLOT_RETRIES] != 3'd7)
            fail("retransmit count did not saturate in the model");

        // DECISION TABLE, ACK COLUMN
        push_op(make_op(`OPC_ACK, 5'd1, cell_psn(50, 2'd0), 6'd9, 2'd2, 14'd0, 2'd0), id0);
        push_op(make_op(`OPC_SEND, 5'd1, cell_psn(51, 2'd0), 6'd5, 2'd0, 14'd30, 2'd1), id1);
        push_op(make_op(`OPC_ACK, 5'd1, cell_psn(51, 2'd1), 6'd9, 2'd2, 14'd0, 2'd0), id1);
        push_op(make_op(`OPC_SEND, 5'd1, cell_psn(52, 2'd2), 6'd5, 2'd0, 14'd31, 2'd1), id2);
        push_op(make_op(`OPC_ACK, 5'd1, cell_psn(52, 2'd0), 6'd9, 2'd2, 14'd0, 2'd0), id2);
        push_op(make_op(`OPC_SEND, 5'd1, cell_psn(53, 2'd3), 6'd5, 2'd0, 14'd32, 2'd2), id3);
        push_op(make_op(`OPC_ACK, 5'd1, cell_psn(53, 2'd3), 6'd9, 2'd3, 14'd0, 2'd0), id3);
        wait_idle;
        expect_cell("ack free", id0, `DEC_EARLY_ACK);
        expect_cell("ack older rel 3", id1, `DEC_EARLY_ACK);
        expect_cell("ack older rel 2", id2, `DEC_EARLY_ACK);
        expect_cell("ack same outstanding", id3, `DEC_ACKED);

        push_op(make_op(`OPC_SEND, 5'd1, cell_psn(54, 2'd1), 6'd5, 2'd0, 14'd33, 2'd3), id0);
        wait_idle;
        code_data = 29'd3;
        #1 inject({5'd1, 9'd54}, code_word);
        model_slot[{5'd1, 9'd54}] = model_slot[{5'd1, 9'd54}] ^ 29'd3;
        push_op(make_op(`OPC_ACK, 5'd1, cell_psn(54, 2'd1), 6'd9, 2'd1, 14'd0, 2'd0), id0);
        push_op(make_op(`OPC_ACK, 5'd1, cell_psn(55, 2'd2), 6'd9, 2'd1, 14'd0, 2'd0), id1);
        push_op(make_op(`OPC_ACK, 5'd1, cell_psn(55, 2'd2), 6'd9, 2'd1, 14'd0, 2'd0), id1);
        push_op(make_op(`OPC_SEND, 5'd1, cell_psn(56, 2'd2), 6'd5, 2'd0, 14'd34, 2'd1), id2);
        push_op(make_op(`OPC_ACK, 5'd1, cell_psn(56, 2'd1), 6'd9, 2'd1, 14'd0, 2'd0), id2);
        wait_idle;
        expect_cell("ack same rewound", id0, `DEC_ACKED);
        expect_cell("ack same acked", id1, `DEC_DUP_ACK);
        expect_cell("ack newer", id2, `DEC_DUP_ACK);

        // ops that do not belong here, every code
        for (k = 0; k < 8; k = k + 1) begin
            push_op(make_op(k[2:0], 5'd1, cell_psn(60, 2'd0) ^ 24'd2, 6'd5, 2'd0, 14'd40, 2'd1), id0);
            push_aux(make_op(k[2:0], 5'd26, cell_psn(60, 2'd0), 6'd5, 2'd0, 14'd40, 2'd1), id1);
            wait_idle;
            expect_cell("any code, other bank", id0, `DEC_IGNORED);
            expect_cell("any code, line 26", id1, `DEC_IGNORED);
            expect_release("ignored op releases nothing", id0, 1'b0, 2'd0, 14'd0);
        end
        push_op(make_op(`OPC_ACK, 5'd1, cell_psn(61, 2'd0) ^ 24'd1, 6'd5, 2'd0, 14'd0, 2'd0), id0);
        push_op(make_op(`OPC_SEND, 5'd24, cell_psn(61, 2'd0), 6'd5, 2'd0, 14'd41, 2'd1), id1);
        push_op(make_op(`OPC_ACK, 5'd31, cell_psn(61, 2'd0), 6'd5, 2'd0, 14'd0, 2'd0), id2);
        wait_idle;
        expect_cell("op of another bank", id0, `DEC_IGNORED);
        expect_cell("line 24", id1, `DEC_IGNORED);
        expect_cell("line 31", id2, `DEC_IGNORED);
        $display("decision table: %0d cells checked", cells);

        // REWIND, line 8
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(0, 2'd1), 6'd5, 2'd0, 14'd100, 2'd1), id0);
        push_op(make_rewind(5'd8, cell_psn(0, 2'd1), 6'd0, 2'd3, 14'd200, 2'd2, 14'd100, 2'd1, 1'b0), id1);
        push_op(make_rewind(5'd8, cell_psn(0, 2'd1), 6'd0, 2'd2, 14'd300, 2'd3, 14'd200, 2'd2, 1'b0), id2);
        push_op(make_op(`OPC_ACK, 5'd8, cell_psn(0, 2'd1), 6'd9, 2'd1, 14'd0, 2'd0), id3);
        wait_idle;
        expect_cell("rewind outstanding", id1, `DEC_REWOUND);
        expect_cell("rewind rewound", id2, `DEC_REWOUND);
        expect_cell("ack after rewinds", id3, `DEC_ACKED);
        expect_release("rewind frees the old handle", id1, 1'b1, 2'd1, 14'd100);
        expect_request("rewind request", id1, 1'b1, 2'd2, 14'd200, 2'd3);
        expect_word("rewound word", seen_new[id1], {2'd2, 2'd1, 3'd0, 14'd200, 6'd5, `ST_REWOUND});
        expect_release("second rewind", id2, 1'b1, 2'd2, 14'd200);
        expect_request("second request", id2, 1'b1, 2'd3, 14'd300, 2'd2);
        expect_release("ack frees the rewind handle", id3, 1'b1, 2'd3, 14'd300);
        p = cell_psn(0, 2'd1);
        if (seen_request[id1][38:29] !== 10'd108 || seen_request[id1][10:0] !== p[10:0])
            fail("request connection or PSN wrong");

        // path and retries kept
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(1, 2'd2), 6'd5, 2'd0, 14'd110, 2'd0), id0);
        push_op(make_op(`OPC_RESEND, 5'd8, cell_psn(1, 2'd2), 6'd6, 2'd1, 14'd111, 2'd1), id0);
        push_op(make_rewind(5'd8, cell_psn(1, 2'd2), 6'd0, 2'd0, 14'd112, 2'd2, 14'd111, 2'd1, 1'b0), id1);
        wait_idle;
        expect_cell("rewind after resend", id1, `DEC_REWOUND);
        expect_word("rewind keeps path and retries", seen_new[id1],
                    {2'd2, 2'd2, 3'd1, 14'd112, 6'd6, `ST_REWOUND});

        // skips
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(2, 2'd1), 6'd5, 2'd0, 14'd120, 2'd1), id0);
        push_op(make_rewind(5'd8, cell_psn(2, 2'd1), 6'd5, 2'd0, 14'd122, 2'd2, 14'd121, 2'd1, 1'b0), id0);
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(3, 2'd1), 6'd5, 2'd0, 14'd130, 2'd1), id1);
        push_op(make_rewind(5'd8, cell_psn(3, 2'd1), 6'd5, 2'd0, 14'd132, 2'd2, 14'd130, 2'd0, 1'b0), id1);
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(4, 2'd1), 6'd5, 2'd0, 14'd140, 2'd1), id2);
        push_op(make_rewind(5'd8, cell_psn(4, 2'd2), 6'd5, 2'd0, 14'd142, 2'd2, 14'd140, 2'd1, 1'b0), id2);
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(5, 2'd1), 6'd5, 2'd0, 14'd150, 2'd1), id3);
        push_op(make_rewind(5'd8, cell_psn(5, 2'd0), 6'd5, 2'd0, 14'd152, 2'd2, 14'd150, 2'd1, 1'b0), id3);
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(6, 2'd1), 6'd5, 2'd0, 14'd160, 2'd1), id4);
        push_op(make_op(`OPC_ACK, 5'd8, cell_psn(6, 2'd1), 6'd5, 2'd0, 14'd0, 2'd0), id4);
        push_op(make_rewind(5'd8, cell_psn(6, 2'd1), 6'd5, 2'd0, 14'd162, 2'd2, 14'd160, 2'd1, 1'b0), id4);
        push_op(make_rewind(5'd8, cell_psn(7, 2'd0), 6'd0, 2'd0, 14'd172, 2'd2, 14'd0, 2'd0, 1'b0), id5);
        push_op(make_rewind(5'd8, cell_psn(7, 2'd0), 6'd0, 2'd0, `NO_HANDLE, 2'd2, 14'd0, 2'd0, 1'b0), id6);
        wait_idle;
        expect_cell("rewind other handle", id0, `DEC_REWIND_SKIP);
        expect_cell("rewind other ring", id1, `DEC_REWIND_SKIP);
        expect_cell("rewind newer epoch", id2, `DEC_REWIND_SKIP);
        expect_cell("rewind older epoch", id3, `DEC_REWIND_SKIP);
        expect_cell("rewind acked", id4, `DEC_REWIND_SKIP);
        expect_cell("rewind free", id5, `DEC_REWIND_SKIP);
        expect_cell("rewind free, no handle", id6, `DEC_REWIND_SKIP);
        expect_release("skip frees the new handle", id0, 1'b1, 2'd2, 14'd122);
        expect_request("skip has no request", id0, 1'b0, 2'd0, 14'd0, 2'd0);
        expect_release("skip frees the new handle", id4, 1'b1, 2'd2, 14'd162);
        expect_release("NO_HANDLE is never released", id6, 1'b0, 2'd0, 14'd0);
        expect_word("skip writes nothing", seen_new[id0], {2'd1, 2'd1, 3'd0, 14'd120, 6'd5, `ST_OUTSTANDING});

        // whole-path rewinds
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(8, 2'd3), 6'd7, 2'd0, 14'd180, 2'd1), id0);
        push_op(make_rewind(5'd8, cell_psn(8, 2'd3), 6'd7, 2'd1, 14'd181, 2'd0, 14'd180, 2'd1, 1'b1), id0);
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(9, 2'd3), 6'd7, 2'd0, 14'd190, 2'd1), id1);
        push_op(make_rewind(5'd8, cell_psn(9, 2'd3), 6'd8, 2'd1, 14'd191, 2'd0, 14'd190, 2'd1, 1'b1), id1);
        push_op(make_rewind(5'd8, cell_psn(9, 2'd3), 6'd8, 2'd1, 14'd192, 2'd0, 14'd190, 2'd1, 1'b0), id2);
        wait_idle;
        expect_cell("whole rewind, same path", id0, `DEC_REWOUND);
        expect_cell("whole rewind, other path", id1, `DEC_REWIND_SKIP);
        expect_cell("rewind, other path", id2, `DEC_REWOUND);
        expect_word("path kept", seen_new[id2], {2'd0, 2'd3, 3'd0, 14'd192, 6'd7, `ST_REWOUND});

        // uncorrectable word
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(10, 2'd0), 6'd5, 2'd0, 14'd200, 2'd1), id0);
        wait_idle;
        inject({5'd8, 9'd10}, (36'h1 << 4) | (36'h1 << 30));
        model_fault[{5'd8, 9'd10}] = 2'd2;
        push_op(make_rewind(5'd8, cell_psn(10, 2'd0), 6'd5, 2'd0, 14'd201, 2'd2, 14'd200, 2'd1, 1'b0), id0);
        wait_idle;
        expect_cell("rewind uncorrectable", id0, `DEC_REWIND_SKIP);
        if (seen_ecc[id0] !== 2'd2)
            fail("uncorrectable word not reported");

        // CHECK, line 8
        push_op(make_op(`OPC_CHECK, 5'd8, cell_psn(20, 2'd1), 6'd0, 2'd1, 14'd400, 2'd2), id0);
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(21, 2'd0), 6'd5, 2'd0, 14'd410, 2'd1), id1);
        push_op(make_op(`OPC_CHECK, 5'd8, cell_psn(21, 2'd1), 6'd0, 2'd2, 14'd411, 2'd3), id1);
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(22, 2'd1), 6'd5, 2'd0, 14'd420, 2'd1), id2);
        push_aux(make_op(`OPC_CHECK, 5'd8, cell_psn(22, 2'd3), 6'd0, 2'd2, 14'd421, 2'd3), id2);
        wait_idle;
        expect_cell("check free", id0, `DEC_BACKSTOP);
        expect_cell("check older rel 3", id1, `DEC_BACKSTOP);
        expect_cell("check older rel 2", id2, `DEC_BACKSTOP);
        expect_word("backstop word", seen_new[id0], {2'd2, 2'd1, 3'd0, 14'd400, 6'd0, `ST_REWOUND});
        expect_release("backstop frees nothing", id1, 1'b0, 2'd0, 14'd0);
        expect_request("backstop request", id0, 1'b1, 2'd2, 14'd400, 2'd1);
        expect_request("backstop request", id1, 1'b1, 2'd3, 14'd411, 2'd2);

        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(23, 2'd1), 6'd5, 2'd0, 14'd430, 2'd1), id0);
        push_op(make_op(`OPC_CHECK, 5'd8, cell_psn(23, 2'd1), 6'd0, 2'd0, 14'd431, 2'd3), id0);
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(24, 2'd1), 6'd5, 2'd0, 14'd440, 2'd1), id1);
        push_op(make_rewind(5'd8, cell_psn(24, 2'd1), 6'd5, 2'd0, 14'd441, 2'd2, 14'd440, 2'd1, 1'b0), id1);
        push_op(make_op(`OPC_CHECK, 5'd8, cell_psn(24, 2'd1), 6'd0, 2'd0, 14'd442, 2'd3), id1);
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(25, 2'd1), 6'd5, 2'd0, 14'd450, 2'd1), id2);
        push_op(make_op(`OPC_ACK, 5'd8, cell_psn(25, 2'd1), 6'd5, 2'd0, 14'd0, 2'd0), id2);
        push_op(make_op(`OPC_CHECK, 5'd8, cell_psn(25, 2'd1), 6'd0, 2'd0, 14'd452, 2'd3), id2);
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(26, 2'd2), 6'd5, 2'd0, 14'd460, 2'd1), id3);
        push_op(make_op(`OPC_CHECK, 5'd8, cell_psn(26, 2'd1), 6'd0, 2'd0, 14'd462, 2'd3), id3);
        wait_idle;
        expect_cell("check outstanding", id0, `DEC_CHECK_LIVE);
        expect_cell("check rewound", id1, `DEC_CHECK_LIVE);
        expect_cell("check acked", id2, `DEC_CHECK_LIVE);
        expect_cell("check newer", id3, `DEC_CHECK_LIVE);
        expect_release("live check frees the new handle", id0, 1'b1, 2'd3, 14'd431);
        expect_request("live check has no request", id0, 1'b0, 2'd0, 14'd0, 2'd0);

        // slots without a handle, as rebuilt by a fill (in wins, so the fills go first)
        push_aux(make_fill(5'd8, cell_psn(27, 2'd1), 29'd0, 1'b1), id0);
        push_aux(make_fill(5'd8, cell_psn(28, 2'd1),
                           {2'd0, 2'd1, 3'd2, `NO_HANDLE, 6'd5, `ST_OUTSTANDING}, 1'b0), id3);
        push_aux(make_fill(5'd8, cell_psn(29, 2'd1), {2'd0, 2'd1, 3'd0, `NO_HANDLE, 6'd5, `ST_ACKED},
                           1'b0), id4);
        wait_idle;
        push_op(make_op(`OPC_CHECK, 5'd8, cell_psn(27, 2'd1), 6'd0, 2'd1, 14'd470, 2'd0), id1);
        push_op(make_op(`OPC_CHECK, 5'd8, cell_psn(27, 2'd1), 6'd0, 2'd1, 14'd471, 2'd0), id2);
        push_op(make_op(`OPC_CHECK, 5'd8, cell_psn(28, 2'd1), 6'd0, 2'd1, 14'd480, 2'd0), id3);
        push_op(make_op(`OPC_CHECK, 5'd8, cell_psn(29, 2'd1), 6'd0, 2'd1, 14'd490, 2'd0), id4);
        push_op(make_op(`OPC_ACK, 5'd8, cell_psn(27, 2'd1), 6'd5, 2'd0, 14'd0, 2'd0), id5);
        wait_idle;
        expect_cell("fill whole", id0, `DEC_FILLED);
        expect_word("rebuilt word", seen_new[id0], {2'd0, 2'd1, 3'd0, `NO_HANDLE, 6'd0, `ST_REWOUND});
        expect_cell("check rewound, no handle", id1, `DEC_BACKSTOP);
        expect_cell("check again", id2, `DEC_CHECK_LIVE);
        expect_cell("check outstanding, no handle", id3, `DEC_BACKSTOP);
        expect_cell("check acked, no handle", id4, `DEC_CHECK_LIVE);
        expect_cell("ack after backstop", id5, `DEC_ACKED);
        expect_release("ack frees the backstop handle", id5, 1'b1, 2'd0, 14'd470);

        push_aux(make_fill(5'd8, cell_psn(30, 2'd1), {2'd3, 2'd1, 3'd0, `NO_HANDLE, 6'd5, `ST_OUTSTANDING},
                           1'b0), id0);
        wait_idle;
        push_op(make_op(`OPC_ACK, 5'd8, cell_psn(30, 2'd1), 6'd5, 2'd0, 14'd0, 2'd0), id0);
        wait_idle;
        expect_cell("ack of a slot without a handle", id0, `DEC_ACKED);
        expect_release("slot NO_HANDLE is never released", id0, 1'b0, 2'd0, 14'd0);

        // FILL, EVICT AND CLEAR through the aux port, line 8
        push_aux(make_fill(5'd8, cell_psn(40, 2'd1), {2'd1, 2'd1, 3'd2, 14'd500, 6'd33, `ST_OUTSTANDING},
                           1'b0), id0);
        wait_idle;
        push_op(make_op(`OPC_RESEND, 5'd8, cell_psn(40, 2'd1), 6'd5, 2'd0, 14'd501, 2'd2), id1);
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(43, 2'd0), 6'd5, 2'd0, 14'd520, 2'd3), id2);
        wait_idle;
        push_aux(make_fill(5'd8, cell_psn(43, 2'd0), {2'd0, 2'd0, 3'd0, 14'd0, 6'd0, `ST_ACKED}, 1'b0), id2);
        wait_idle;
        expect_cell("fill free", id0, `DEC_FILLED);
        if (seen_return[id0] !== 30'd0)
            fail("fill of a free slot returned a word");
        expect_cell("resend after fill", id1, `DEC_RESENT);
        expect_release("resend frees the filled handle", id1, 1'b1, 2'd1, 14'd500);
        expect_word("resend retries", seen_new[id1], {2'd2, 2'd1, 3'd3, 14'd501, 6'd5, `ST_OUTSTANDING});
        expect_cell("fill outstanding", id2, `DEC_FILLED);
        if (seen_return[id2] !== {1'b0, 2'd3, 2'd0, 3'd0, 14'd520, 6'd5, `ST_OUTSTANDING})
            fail("fill returned the wrong old word");
        expect_release("fill frees nothing", id2, 1'b0, 2'd0, 14'd0);

        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(45, 2'd2), 6'd5, 2'd0, 14'd540, 2'd1), id0);
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(46, 2'd2), 6'd5, 2'd0, 14'd541, 2'd1), id0);
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(47, 2'd2), 6'd5, 2'd0, 14'd542, 2'd1), id0);
        wait_idle;
        inject({5'd8, 9'd45}, (36'h1 << 7) | (36'h1 << 8));
        model_fault[{5'd8, 9'd45}] = 2'd2;
        inject({5'd8, 9'd46}, 36'h1 << 12);
        model_fault[{5'd8, 9'd46}] = 2'd1;
        push_aux(make_fill(5'd8, cell_psn(45, 2'd2), {2'd0, 2'd2, 3'd0, 14'd0, 6'd1, `ST_ACKED}, 1'b0), id0);
        push_aux(make_fill(5'd8, cell_psn(46, 2'd2), {2'd0, 2'd2, 3'd0, 14'd0, 6'd1, `ST_ACKED}, 1'b0), id1);
        push_aux(make_op(`OPC_EVICT, 5'd8, cell_psn(47, 2'd0), 6'd0, 2'd0, 14'd0, 2'd0), id2);
        push_aux(make_op(`OPC_EVICT, 5'd8, cell_psn(10, 2'd3), 6'd0, 2'd0, 14'd0, 2'd0), id3);
        push_aux(make_op(`OPC_CLEAR, 5'd8, cell_psn(25, 2'd0), 6'd0, 2'd0, 14'd0, 2'd0), id4);
        wait_idle;
        push_op(make_op(`OPC_SEND, 5'd8, cell_psn(25, 2'd1), 6'd5, 2'd0, 14'd550, 2'd1), id5);
        wait_idle;
        expect_cell("fill uncorrectable", id0, `DEC_FILLED);
        if (seen_return[id0] !== {1'b1, 29'd0} || seen_ecc[id0] !== 2'd2)
            fail("uncorrectable old word not returned as bad zero");
        expect_word("fill data trusted", seen_new[id0], {2'd0, 2'd2, 3'd0, 14'd0, 6'd1, `ST_ACKED});
        if (seen_return[id1] !== {1'b0, 2'd1, 2'd2, 3'd0, 14'd541, 6'd5, `ST_OUTSTANDING}
            || seen_ecc[id1] !== 2'd1)
            fail("corrected old word not returned");
        expect_cell("evict", id2, `DEC_EVICTED);
        expect_word("evict writes zero", seen_new[id2], 29'd0);
        if (seen_return[id2] !== {1'b0, 2'd1, 2'd2, 3'd0, 14'd542, 6'd5, `ST_OUTSTANDING})
            fail("evict returned the wrong old word");
        expect_release("evict frees nothing", id2, 1'b0, 2'd0, 14'd0);
        expect_cell("evict uncorrectable", id3, `DEC_EVICTED);
        if (seen_return[id3] !== {1'b1, 29'd0})
            fail("evict of an uncorrectable word not returned as bad zero");
        expect_cell("clear", id4, `DEC_CLEARED);
        expect_word("clear writes zero", seen_new[id4], 29'd0);
        expect_cell("send after clear", id5, `DEC_NEW);

        // bitmap bits rebuilt from the written word: one word of line 9 filled acked, evicted, cleared
        for (k = 0; k < 32; k = k + 1)
            push_aux(make_fill(5'd9, cell_psn(k, 2'd0), {2'd0, 2'd0, 3'd0, 14'd0, 6'd2, `ST_ACKED}, 1'b0), id0);
        wait_idle;
        if (!word_ones[{5'd9, 4'd0}])
            fail("acked fills did not set the all-ones flag");
        push_aux(make_op(`OPC_EVICT, 5'd9, cell_psn(3, 2'd0), 6'd0, 2'd0, 14'd0, 2'd0), id0);
        wait_idle;
        if (word_ones[{5'd9, 4'd0}] || dut.bitmap_own[{5'd9, 4'd0}] !== 32'hffff_fff7)
            fail("evict did not clear its bitmap bit");
        for (k = 0; k < 32; k = k + 1)
            push_aux(make_op(`OPC_CLEAR, 5'd9, cell_psn(k, 2'd0), 6'd0, 2'd0, 14'd0, 2'd0), id0);
        wait_idle;
        if (!word_zeros[{5'd9, 4'd0}])
            fail("clears did not set the all-zeros flag");

        // AUX PORT: in wins, aux waits for a free accept slot
        aux_contended = 0;
        for (k = 0; k < 20; k = k + 1) begin
            push_aux(make_op(`OPC_SEND, 5'd10, cell_psn(k, 2'd0), 6'd3, 2'd0, k[13:0], 2'd0), id0);
            if (k == 0)
                first_aux = id0;
            push_op(make_op(`OPC_SEND, 5'd10, cell_psn(k + 100, 2'd0), 6'd3, 2'd0, k[13:0], 2'd0), id1);
        end
        last_in = id1;
        wait_idle;
        if (aux_contended == 0)
            fail("in and aux never contended");
        for (k = first_aux; k <= last_in; k = k + 1)
            if ((k - first_aux) % 2 == 0 && seen_order[k] < seen_order[last_in])
                fail("aux op taken while in was offering");
        $display("aux port: %0d accept slots with both offered", aux_contended);

        // back-to-back aux ops on one slot and on one bitmap word
        hits_slot_near = 0; hits_slot_far = 0; hits_word_near = 0; hits_word_far = 0;
        for (k = 0; k < 40; k = k + 1) begin
            p = cell_psn(k < 20 ? 200 : 200 + 8 * (k % 2), k[4:3]);
            case (k % 4)
                0: push_aux(make_fill(5'd10, p, {2'd1, p[12:11], 3'd1, k[13:0], 6'd4, `ST_OUTSTANDING}, 1'b0), id0);
                1: push_aux(make_op(`OPC_CHECK, 5'd10, p, 6'd0, 2'd1, k[13:0], 2'd2), id0);
                2: push_aux(make_fill(5'd10, p, {2'd0, p[12:11], 3'd0, 14'd0, 6'd4, `ST_ACKED}, k[3]), id0);
                default: push_aux(make_op(k[2] ? `OPC_EVICT : `OPC_CLEAR, 5'd10, p, 6'd0, 2'd0, 14'd0, 2'd0), id0);
            endcase
        end
        wait_idle;
        if (hits_slot_near == 0 || hits_slot_far == 0 || hits_word_near == 0 || hits_word_far == 0)
            fail("back-to-back aux ops did not exercise every forwarding path");
        $display("new ops: %0d cells checked, aux forwarding: slot near %0d far %0d, word near %0d far %0d",
                 cells, hits_slot_near, hits_slot_far, hits_word_near, hits_word_far);

        // ECC
        push_op(make_op(`OPC_SEND, 5'd2, cell_psn(1, 2'd1), 6'd12, 2'd0, 14'd1234, 2'd2), id0);
        push_op(make_op(`OPC_SEND, 5'd2, cell_psn(2, 2'd1), 6'd12, 2'd0, 14'd1235, 2'd2), id0);
        push_op(make_op(`OPC_SEND, 5'd2, cell_psn(3, 2'd1), 6'd12, 2'd0, 14'd1236, 2'd2), id0);
        push_op(make_op(`OPC_SEND, 5'd2, cell_psn(4, 2'd1), 6'd12, 2'd0, 14'd1237, 2'd2), id0);
        wait_idle;
        inject({5'd2, 9'd1}, 36'h1 << 13);                      // data bit
        model_fault[{5'd2, 9'd1}] = 2'd1;
        inject({5'd2, 9'd2}, 36'h1 << 31);                      // check bit
        model_fault[{5'd2, 9'd2}] = 2'd1;
        inject({5'd2, 9'd3}, 36'h1 << 35);                      // overall parity bit
        model_fault[{5'd2, 9'd3}] = 2'd1;
        inject({5'd2, 9'd4}, (36'h1 << 3) | (36'h1 << 20));     // two data bits
        model_fault[{5'd2, 9'd4}] = 2'd2;
        // a duplicate send leaves the corrected word unwritten, so the next op sees the error again
        push_op(make_op(`OPC_RESEND, 5'd2, cell_psn(1, 2'd0), 6'd12, 2'd0, 14'd1, 2'd0), id0);
        push_op(make_op(`OPC_ACK, 5'd2, cell_psn(1, 2'd1), 6'd13, 2'd1, 14'd0, 2'd0), id1);
        push_op(make_op(`OPC_ACK, 5'd2, cell_psn(2, 2'd1), 6'd13, 2'd1, 14'd0, 2'd0), id2);
        push_op(make_op(`OPC_ACK, 5'd2, cell_psn(3, 2'd1), 6'd13, 2'd1, 14'd0, 2'd0), id3);
        push_op(make_op(`OPC_ACK, 5'd2, cell_psn(4, 2'd1), 6'd13, 2'd1, 14'd0, 2'd0), id4);
        wait_idle;
        if (seen_ecc[id0] !== 2'd1 || seen_ecc[id1] !== 2'd1 || seen_ecc[id2] !== 2'd1
            || seen_ecc[id3] !== 2'd1)
            fail("single-bit errors not reported as corrected");
        if (seen_decision[id1] !== `DEC_ACKED || seen_decision[id2] !== `DEC_ACKED
            || seen_decision[id3] !== `DEC_ACKED)
            fail("single-bit errors not corrected before the decision");
        if (seen_ecc[id4] !== 2'd2 || seen_decision[id4] !== `DEC_EARLY_ACK)
            fail("double-bit error not treated as an uncorrectable free slot");
        push_op(make_op(`OPC_ACK, 5'd2, cell_psn(4, 2'd1), 6'd13, 2'd1, 14'd0, 2'd0), id0);
        wait_idle;
        if (seen_ecc[id0] !== 2'd0 || seen_decision[id0] !== `DEC_DUP_ACK)
            fail("word not clean after the write that followed a double-bit error");
        $display("ECC: single data, check and parity bit corrected, double counted as uncorrectable");

        // FORWARDING, back to back on one slot and on one bitmap word
        gap_percent = 0;
        for (k = 0; k < 40; k = k + 1) begin
            // one slot for 20 ops, then two slots of one bitmap word in turn
            p = cell_psn(k < 20 ? 100 : 100 + 8 * (k % 2), k[4:3]);
            case (k % 4)
                0: push_op(make_op(`OPC_SEND, 5'd3, p, k[5:0], 2'd0, k[13:0], k[1:0]), id0);
                1: push_op(make_op(`OPC_ACK, 5'd3, p, k[5:0], 2'd1, 14'd0, 2'd0), id0);
                2: push_op(make_op(`OPC_RESEND, 5'd3, p, k[5:0], 2'd2, k[13:0], k[1:0]), id0);
                default: push_op(make_op(`OPC_ACK, 5'd3, p, k[5:0], 2'd3, 14'd0, 2'd0), id0);
            endcase
        end
        wait_idle;
        if (hits_slot_near == 0 || hits_slot_far == 0 || hits_word_near == 0 || hits_word_far == 0)
            fail("back-to-back ops did not exercise every forwarding path");
        $display("forwarding: slot near %0d far %0d, word near %0d far %0d",
                 hits_slot_near, hits_slot_far, hits_word_near, hits_word_far);

        // SCAN READS ON THE BANK'S OWN WRITE EDGE
        scan_follow_writes = 1'b1;
        for (k = 0; k < 64; k = k + 1)
            push_op(make_op(k[0] ? `OPC_ACK : `OPC_SEND, 5'd4, cell_psn(k / 2, 2'd0), 6'd1, 2'd0,
                            k[13:0], 2'd0), id0);
        wait_idle;
        scan_follow_writes = 1'b0;
        if (scan_merges < 32)
            fail("scan reads on the write edge were not merged");
        $display("scan: %0d reads merged with a write on their edge", scan_merges);

        // RANDOM TRAFFIC on a few lines, with gaps, scan reads and the aux port
        for (k = 0; k < 16; k = k + 1)
            decision_count[k] = 0;
        gap_percent = 30;
        aux_gap_percent = 40;
        aux_contended = 0;
        aux_taken = 0;
        scan_low = {5'd5, 4'd0}; scan_span = 9'd48; scan_percent = 60;
        for (k = 0; k < 8000; k = k + 1) begin
            rand_code = ($urandom % 16) == 0 ? ($urandom % 8) : ($urandom % 3);
            p = {$urandom} ;
            p = {11'd0, p[12:11], 2'd0, p[6:0] & 7'h13, ($urandom % 24) == 0 ? p[1:0] : BANK[1:0]};
            rand_op = make_op(rand_code, 5'd5 + ($urandom % 3), p, $urandom, $urandom, $urandom,
                              $urandom);
            // a rewind aimed at what the slot holds now, so that most of them act
            if (($urandom % 6) == 0) begin
                aim_word = model_slot[slot_of(rand_op)];
                rand_op[`OP_CODE]       = `OPC_REWIND;
                rand_op[`OP_OLD_HANDLE] = ($urandom % 8) == 0 ? $urandom : aim_word[`SLOT_HANDLE];
                rand_op[`OP_OLD_RING]   = aim_word[`SLOT_RING];
                rand_op[`OP_WHOLE]      = $urandom;
                if (($urandom % 4) != 0)
                    rand_op[`OP_PATH] = aim_word[`SLOT_PATH];
                if (($urandom % 8) != 0)
                    rand_op[20:19] = aim_word[`SLOT_EPOCH];       // PSN[12:11]
            end
            push_op(rand_op, id0);
            if (($urandom % 2) == 0) begin
                rand_code = $urandom % 8;
                if (rand_code == `OPC_REWIND)
                    rand_code = `OPC_CHECK;
                p = {$urandom} ;
                p = {11'd0, p[12:11], 2'd0, p[6:0] & 7'h13, ($urandom % 24) == 0 ? p[1:0] : BANK[1:0]};
                rand_op = make_op(rand_code, 5'd5 + ($urandom % 3), p, $urandom, $urandom, $urandom,
                                  $urandom);
                if (rand_code == `OPC_FILL) begin
                    rand_op[`OP_FILL_DATA] = {$urandom};
                    rand_op[`OP_WHOLE]     = ($urandom % 8) == 0;
                end
                rand_op[`OP_REPLAY] = rand_code <= `OPC_ACK;
                push_aux(rand_op, id1);
            end
            if (queue_tail - queue_head > 64 || aux_tail - aux_head > 64)
                @(posedge clk);
            while (queue_tail - queue_head > 64 || aux_tail - aux_head > 64)
                @(posedge clk);
        end
        wait_idle;
        scan_percent = 0;
        gap_percent = 0;
        aux_gap_percent = 0;
        if (aux_taken < 2000 || aux_contended == 0)
            fail("random aux traffic too thin");
        $display("random: %0d aux ops, %0d accept slots with both offered", aux_taken, aux_contended);
        $display("random decisions: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d (0 to 13), %0d ignored",
                 decision_count[0], decision_count[1], decision_count[2], decision_count[3],
                 decision_count[4], decision_count[5], decision_count[6], decision_count[7],
                 decision_count[8], decision_count[9], decision_count[10], decision_count[11],
                 decision_count[12], decision_count[13], decision_count[15]);
        for (k = 0; k < 14; k = k + 1)
            if (decision_count[k] < 20)
                fail("a decision was rare in the random traffic");

        // EVERY SLOT WRITTEN, then a reset in mid-traffic
        for (k = 0; k < 12288; k = k + 1) begin
            push_op(make_op(`OPC_SEND, k / 512, cell_psn(k % 512, 2'd2), 6'd1, 2'd0, k[13:0], 2'd0), id0);
            while (queue_tail - queue_head > 64)
                @(posedge clk);
        end
        for (k = 0; k < 20; k = k + 1)
            push_op(make_op(`OPC_ACK, 5'd6, cell_psn(k, 2'd2), 6'd1, 2'd0, 14'd0, 2'd0), id0);
        repeat (15) @(posedge clk);
        @(negedge clk) rst = 1'b1;
        queue_head = queue_tail;
        flight_head = flight_tail;
        model_clear;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        while (!in_ready) @(posedge clk);

        // every slot reads free after the clear, and every bitmap word ends all ones
        for (k = 0; k < 12288; k = k + 1) begin
            push_op(make_op(`OPC_ACK, k / 512, cell_psn(k % 512, 2'd0), 6'd1, 2'd2, 14'd0, 2'd0), id0);
            if (k == 0)
                id1 = id0;
            while (queue_tail - queue_head > 64)
                @(posedge clk);
        end
        wait_idle;
        expect_cell("first op after reset", id1, `DEC_EARLY_ACK);
        for (k = id1; k <= id0; k = k + 1)
            if (seen_decision[k] !== `DEC_EARLY_ACK || seen_ecc[k] !== 2'd0)
                fail("slot not free and clean after the clear");
        if (word_ones !== {384{1'b1}} || word_zeros !== {384{1'b0}})
            fail("summary flags not all ones after every slot was acked");
        scan_low = 9'd0; scan_span = 9'd384; scan_percent = 100;
        repeat (1200) @(posedge clk);
        scan_percent = 0;
        repeat (4) @(posedge clk);

        $display("%0d ops committed, %0d scan reads checked, %0d uncorrectable decisions compared",
                 next_id, scan_checks, alone_checks);
        if (errors != 0) begin
            $display("FAIL tb_slot_bank: %0d errors", errors);
            $fatal(1, "FAIL");
        end
        $display("PASS tb_slot_bank");
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL tb_slot_bank: time-out");
        $fatal(1, "FAIL");
    end

endmodule
