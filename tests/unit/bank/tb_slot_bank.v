`timescale 1ns / 1ps
`include "tracker_defs.vh"

module tb_slot_bank;

    localparam BANK = 1;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg         in_valid = 1'b0;
    reg  [65:0] in_op = 66'd0;
    wire        in_ready;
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
    wire        mon_valid;
    wire [65:0] mon_op;
    wire [3:0]  mon_decision;
    wire [28:0] mon_old, mon_new;
    wire [1:0]  mon_ecc;

    slot_bank #(.BANK(BANK)) dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_op(in_op), .in_ready(in_ready),
        .scan_rd(scan_rd), .scan_addr(scan_addr), .scan_data(scan_data),
        .word_ones(word_ones), .word_zeros(word_zeros),
        .ack_valid(ack_valid), .ack_line(ack_line), .ack_link(ack_link),
        .release_valid(release_valid), .release_ring(release_ring), .release_handle(release_handle),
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

    task fail;
        input [8*80-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, what);
        end
    endtask

    // OP FORMAT
    function [65:0] make_op;
        input [2:0]  code;
        input [4:0]  line;
        input [23:0] psn;
        input [5:0]  path;
        input [1:0]  link;
        input [13:0] handle;
        input [1:0]  ring;
        begin
            make_op = 66'd0;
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

    function [13:0] slot_of;
        input [65:0] op;
        reg [23:0] psn;
        begin
            psn     = op[`OP_PSN];
            slot_of = {op[`OP_LINE], psn[10:2]};
        end
    endfunction

    function [8:0] word_of;
        input [65:0] op;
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

    // Decision table, written from the table rather than from the RTL.
    task model_decide;
        input  [65:0] op;
        input  [28:0] old;
        output [3:0]  decision;
        output        write;
        output [28:0] new_word;
        reg [23:0] psn;
        reg [1:0]  ee, se, st, rel;
        reg        older, same, newer, live, send, ack, built;
        begin
            psn   = op[`OP_PSN];
            ee    = psn[12:11];
            se    = old[`SLOT_EPOCH];
            st    = old[`SLOT_STATE];
            rel   = se - ee;
            older = st == `ST_FREE || rel == 2'd3 || rel == 2'd2;
            same  = st != `ST_FREE && rel == 2'd0;
            newer = st != `ST_FREE && rel == 2'd1;
            live  = st == `ST_OUTSTANDING || st == `ST_REWOUND;
            send  = op[`OP_CODE] == `OPC_SEND || op[`OP_CODE] == `OPC_RESEND;
            ack   = op[`OP_CODE] == `OPC_ACK;
            built = (send || ack) && psn[1:0] == BANK && op[`OP_LINE] < 24;
            write = 1'b0;
            new_word = old;
            decision = `DEC_IGNORED;
            if (built && send) begin
                if (older) begin
                    decision = `DEC_NEW; write = 1'b1;
                    new_word = {op[`OP_RING], ee, 3'd0, op[`OP_HANDLE], op[`OP_PATH], `ST_OUTSTANDING};
                end else if (same && live) begin
                    decision = `DEC_RESENT; write = 1'b1;
                    new_word = {op[`OP_RING], se,
                                old[`SLOT_RETRIES] == 3'd7 ? 3'd7 : old[`SLOT_RETRIES] + 3'd1,
                                op[`OP_HANDLE], op[`OP_PATH], `ST_OUTSTANDING};
                end else if (same)
                    decision = `DEC_LATE_SEND;
                else if (newer)
                    decision = `DEC_STALE_SEND;
            end else if (built && ack) begin
                if (older) begin
                    decision = `DEC_EARLY_ACK; write = 1'b1;
                    new_word = {2'd0, ee, 3'd0, 14'd0, op[`OP_PATH], `ST_ACKED};
                end else if (same && live) begin
                    decision = `DEC_ACKED; write = 1'b1;
                    new_word = {old[28:2], `ST_ACKED};
                end else
                    decision = `DEC_DUP_ACK;
            end
        end
    endtask

    // OP QUEUE AND DRIVER
    localparam QUEUE = 4096;
    reg [65:0] queue_op [0:QUEUE-1];
    integer    queue_id [0:QUEUE-1];
    integer    queue_head = 0, queue_tail = 0;
    integer    next_id = 0;
    reg [65:0] flight_op [0:QUEUE-1];     // accepted, waiting for their commit
    integer    flight_id [0:QUEUE-1];
    integer    flight_head = 0, flight_tail = 0;
    reg [3:0]  seen_decision [0:65535];
    reg [1:0]  seen_ecc [0:65535];
    integer    gap_percent = 0;

    task push_op;
        input [65:0] op;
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

    // Drive after the falling edge so the DUT samples stable inputs.
    always @(negedge clk) begin
        if (queue_head != queue_tail && ($urandom % 100) >= gap_percent) begin
            in_valid <= 1'b1;
            in_op    <= queue_op[queue_head % QUEUE];
        end else begin
            in_valid <= 1'b0;
            in_op    <= {$urandom, $urandom, $urandom};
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
    reg [3:0]  decision;
    reg        write;
    reg [28:0] new_word, old_word;
    reg [1:0]  expect_ecc;
    reg [65:0] op;
    integer    id;
    reg [13:0] slot;
    reg [8:0]  word;
    reg [23:0] psn;
    reg        bit_value;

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

        // in_ready alternates, reads and writes never share an edge
        if (in_valid && in_ready) begin
            if (accepted_last)
                fail("ops accepted on adjacent edges");
            if (queue_head == queue_tail)
                fail("accepted op with an empty queue");
            flight_op[flight_tail % QUEUE] = queue_op[queue_head % QUEUE];
            flight_id[flight_tail % QUEUE] = queue_id[queue_head % QUEUE];
            flight_tail = flight_tail + 1;
            queue_head  = queue_head + 1;
        end
        accepted_last = in_valid && in_ready;
        if (dut.valid0 && (|dut.slot_we || dut.bitmap_we))
            fail("RAM read and write on the same edge");

        if (dut.valid3 && dut.built3) begin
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
                model_decide(op, old_word, decision, write, new_word);
                if (decision == `DEC_IGNORED)
                    expect_ecc = 2'd0;
                seen_decision[id] = mon_decision;
                seen_ecc[id] = mon_ecc;
                if (mon_op !== op)                  fail("commit op differs from the accepted op");
                if (mon_decision !== decision)      fail("decision differs from the table");
                if (mon_old !== old_word)           fail("old slot data differs");
                if (mon_new !== new_word)           fail("new slot data differs");
                if (mon_ecc !== expect_ecc)         fail("ECC status differs");
                if (ack_valid !== (decision == `DEC_ACKED || decision == `DEC_EARLY_ACK))
                    fail("ack_valid wrong");
                if (ack_valid && (ack_line !== op[`OP_LINE] || ack_link !== op[`OP_LINK]))
                    fail("ack line or link wrong");
                if (release_valid !== (decision == `DEC_ACKED || decision == `DEC_RESENT))
                    fail("release_valid wrong");
                if (release_valid && (release_ring !== old_word[`SLOT_RING]
                                      || release_handle !== old_word[`SLOT_HANDLE]))
                    fail("released handle wrong");
                if (write) begin
                    model_slot[slot]  = new_word;
                    model_fault[slot] = 2'd0;
                    bit_value = new_word[25] ^ (new_word[`SLOT_STATE] == `ST_ACKED);
                    model_bitmap[word][psn[6:2]] = bit_value;
                    model_ones[word]  = &model_bitmap[word];
                    model_zeros[word] = ~|model_bitmap[word];
                end
            end
        end else if (ack_valid || release_valid) begin
            fail("ack or release without a commit");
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
            while (queue_head != queue_tail || flight_head != flight_tail)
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

    // Each cell takes its own slot: line 1, PSN[10:2] = cell number, PSN[1:0] = BANK.
    function [23:0] cell_psn;
        input [31:0]  number;
        input [1:0]   epoch;
        cell_psn = {11'd0, epoch, number[8:0], BANK[1:0]};
    endfunction

    integer id0, id1, id2, id3, id4;
    integer ready_rise, n, k;
    reg [23:0] p;
    reg [65:0] rand_op;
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

        // ops that are not built, and ops that do not belong here
        for (k = 3; k < 8; k = k + 1) begin
            push_op(make_op(k[2:0], 5'd1, cell_psn(60, 2'd0), 6'd5, 2'd0, 14'd40, 2'd1), id0);
            wait_idle;
            expect_cell("unbuilt op code", id0, `DEC_IGNORED);
        end
        push_op(make_op(`OPC_ACK, 5'd1, cell_psn(61, 2'd0) ^ 24'd1, 6'd5, 2'd0, 14'd0, 2'd0), id0);
        push_op(make_op(`OPC_SEND, 5'd24, cell_psn(61, 2'd0), 6'd5, 2'd0, 14'd41, 2'd1), id1);
        push_op(make_op(`OPC_ACK, 5'd31, cell_psn(61, 2'd0), 6'd5, 2'd0, 14'd0, 2'd0), id2);
        wait_idle;
        expect_cell("op of another bank", id0, `DEC_IGNORED);
        expect_cell("line 24", id1, `DEC_IGNORED);
        expect_cell("line 31", id2, `DEC_IGNORED);
        $display("decision table: %0d cells checked", cells);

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

        // RANDOM TRAFFIC on a few lines, with gaps and scan reads
        gap_percent = 30;
        scan_low = {5'd5, 4'd0}; scan_span = 9'd48; scan_percent = 60;
        for (k = 0; k < 6000; k = k + 1) begin
            rand_code = ($urandom % 16) == 0 ? ($urandom % 8) : ($urandom % 3);
            p = {$urandom} ;
            p = {11'd0, p[12:11], 2'd0, p[6:0] & 7'h13, ($urandom % 24) == 0 ? p[1:0] : BANK[1:0]};
            rand_op = make_op(rand_code, 5'd5 + ($urandom % 3), p, $urandom, $urandom, $urandom,
                              $urandom);
            push_op(rand_op, id0);
            if (queue_tail - queue_head > 64)
                @(posedge clk);
            while (queue_tail - queue_head > 64)
                @(posedge clk);
        end
        wait_idle;
        scan_percent = 0;
        gap_percent = 0;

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

        $display("%0d ops committed, %0d scan reads checked", next_id, scan_checks);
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
