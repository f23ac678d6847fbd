`timescale 1ns / 1ps
`include "tracker_defs.vh"

module tb_slot_decide;

    reg  [`OP_W-1:0] op = {`OP_W{1'b0}};
    reg  [28:0]      data = 29'd0;
    reg              uncorrectable = 1'b0;

    wire [3:0]  decision;
    wire        write;
    wire [28:0] new_data;
    wire        release_valid;
    wire [1:0]  release_ring;
    wire [13:0] release_handle;
    wire        request_valid;
    wire        orphan_valid;
    wire        ack;
    wire        returned_valid;

    slot_decide dut (
        .op(op), .data(data), .slot_uncorrectable(uncorrectable),
        .decision(decision), .write(write), .new_data(new_data),
        .release_valid(release_valid), .release_ring(release_ring), .release_handle(release_handle),
        .request_valid(request_valid), .orphan_valid(orphan_valid),
        .ack(ack), .returned_valid(returned_valid)
    );

`include "decide_reference.vh"

    // CHECKING
    integer seed = 32'h5EED_0D1C;
    integer cases = 0;
    integer errors = 0;
    integer field_errors [0:7][0:9];        // per op code and output field
    integer decision_count [0:15];
    integer orphan_count = 0;
    integer suppressed_count = 0;
    integer code_index, field_index;

    // Labels of the structured cases, for the error messages
    integer label_state, label_distance, label_match, label_path, label_whole, label_no_handle;
    reg     structured = 1'b0;

    reg [54:0] expected;
    reg [54:0] actual;

    task report_field;
        input integer field;
        input [8*14-1:0] name;
        input [31:0] want;
        input [31:0] got;
        begin
            errors = errors + 1;
            field_errors[op[`OP_CODE]][field] = field_errors[op[`OP_CODE]][field] + 1;
            if (field_errors[op[`OP_CODE]][field] <= 3) begin
                $display("ERROR op %0d %0s: want %h got %h (op %h data %h uncorrectable %0d)",
                         op[`OP_CODE], name, want, got, op, data, uncorrectable);
                if (structured)
                    $display("      state %0d distance %0d match %0d path %0d whole %0d no_handle %0d",
                             label_state, label_distance, label_match, label_path, label_whole,
                             label_no_handle);
            end
        end
    endtask

    task check;
        begin
            #1;
            cases    = cases + 1;
            expected = reference_decide(op, data, uncorrectable);
            actual   = {decision, write, new_data, release_valid, release_ring, release_handle,
                        request_valid, orphan_valid, ack, returned_valid};
            decision_count[expected[`RD_DECISION]] = decision_count[expected[`RD_DECISION]] + 1;
            if (expected[`RD_ORPHAN])
                orphan_count = orphan_count + 1;

            if (actual[`RD_DECISION] !== expected[`RD_DECISION])
                report_field(0, "decision", expected[`RD_DECISION], actual[`RD_DECISION]);
            if (actual[`RD_WRITE] !== expected[`RD_WRITE])
                report_field(1, "write", expected[`RD_WRITE], actual[`RD_WRITE]);
            if (expected[`RD_WRITE] && actual[`RD_NEW] !== expected[`RD_NEW])
                report_field(2, "new_data", expected[`RD_NEW], actual[`RD_NEW]);
            if (actual[`RD_RELEASE] !== expected[`RD_RELEASE])
                report_field(3, "release_valid", expected[`RD_RELEASE], actual[`RD_RELEASE]);
            if (expected[`RD_RELEASE] && actual[`RD_REL_RING] !== expected[`RD_REL_RING])
                report_field(4, "release_ring", expected[`RD_REL_RING], actual[`RD_REL_RING]);
            if (expected[`RD_RELEASE] && actual[`RD_REL_HANDLE] !== expected[`RD_REL_HANDLE])
                report_field(5, "release_handle", expected[`RD_REL_HANDLE], actual[`RD_REL_HANDLE]);
            if (actual[`RD_REQUEST] !== expected[`RD_REQUEST])
                report_field(6, "request_valid", expected[`RD_REQUEST], actual[`RD_REQUEST]);
            if (actual[`RD_ORPHAN] !== expected[`RD_ORPHAN])
                report_field(7, "orphan_valid", expected[`RD_ORPHAN], actual[`RD_ORPHAN]);
            if (actual[`RD_ACK] !== expected[`RD_ACK])
                report_field(8, "ack", expected[`RD_ACK], actual[`RD_ACK]);
            if (actual[`RD_RETURNED] !== expected[`RD_RETURNED])
                report_field(9, "returned_valid", expected[`RD_RETURNED], actual[`RD_RETURNED]);
        end
    endtask

    // CASE BUILDING
    function [13:0] random_handle;
        input integer value;
        begin
            random_handle = (value & 32'h7fff_ffff) % `HANDLES;
        end
    endfunction

    reg [23:0] psn;
    reg [1:0]  op_epoch;
    reg [5:0]  slot_path;
    reg [13:0] slot_handle;
    reg [1:0]  slot_ring;
    reg [13:0] old_handle, new_handle;
    reg [1:0]  old_ring;
    reg [5:0]  op_path;

    task build_case;
        input integer code, state, distance, match, path_differs, whole, no_handle, bad;
        begin
            psn         = $random(seed);
            op_epoch    = psn[12:11];
            slot_path   = $random(seed);
            slot_handle = random_handle($random(seed));
            slot_ring   = $random(seed);
            new_handle  = random_handle($random(seed));

            if (no_handle == 1 || no_handle == 4)
                slot_handle = `NO_HANDLE;

            old_ring   = match == 1 ? slot_ring ^ (2'd1 + (($random(seed) & 32'h7fff_ffff) % 3)) : slot_ring;
            old_handle = slot_handle;
            if (match == 2)
                while (old_handle == slot_handle || old_handle == `NO_HANDLE)
                    old_handle = random_handle($random(seed));
            if (no_handle == 2)
                old_handle = `NO_HANDLE;
            if (no_handle == 3 || no_handle == 4)
                new_handle = `NO_HANDLE;

            op_path = path_differs ? slot_path ^ (6'd1 + (($random(seed) & 32'h7fff_ffff) % 63)) : slot_path;

            data = $random(seed);
            data[`SLOT_STATE]  = state;
            data[`SLOT_PATH]   = slot_path;
            data[`SLOT_HANDLE] = slot_handle;
            data[`SLOT_EPOCH]  = op_epoch + distance;
            data[`SLOT_RING]   = slot_ring;
            uncorrectable = bad;

            op = {$random(seed), $random(seed), $random(seed)};
            op[`OP_CODE]       = code;
            op[`OP_LINE]       = ($random(seed) & 32'h7fff_ffff) % `LINES;
            op[`OP_PSN]        = psn;
            op[`OP_PATH]       = op_path;
            op[`OP_HANDLE]     = new_handle;
            op[`OP_OLD_HANDLE] = old_handle;
            op[`OP_OLD_RING]   = old_ring;
            op[`OP_WHOLE]      = whole;
            if (code == `OPC_FILL) begin
                op[`OP_FILL_DATA] = {$random(seed)};
                op[`OP_OLD_RING]  = 2'd0;
            end
        end
    endtask

    integer code, state, distance, match, path_differs, whole, no_handle, bad, repeat_index, n;

    initial begin
        for (code_index = 0; code_index < 8; code_index = code_index + 1)
            for (field_index = 0; field_index < 10; field_index = field_index + 1)
                field_errors[code_index][field_index] = 0;
        for (n = 0; n < 16; n = n + 1)
            decision_count[n] = 0;

        // every op over every slot state, epoch distance and handle variant
        structured = 1'b1;
        for (code = 0; code < 8; code = code + 1)
        for (state = 0; state < 4; state = state + 1)
        for (distance = 0; distance < 4; distance = distance + 1)
        for (match = 0; match < 3; match = match + 1)
        for (path_differs = 0; path_differs < 2; path_differs = path_differs + 1)
        for (whole = 0; whole < 2; whole = whole + 1)
        for (no_handle = 0; no_handle < 5; no_handle = no_handle + 1)
        for (bad = 0; bad < 2; bad = bad + 1)
        for (repeat_index = 0; repeat_index < 4; repeat_index = repeat_index + 1) begin
            label_state = state; label_distance = distance; label_match = match;
            label_path = path_differs; label_whole = whole; label_no_handle = no_handle;
            build_case(code, state, distance, match, path_differs, whole, no_handle, bad);
            check;
            if (expected[`RD_RELEASE] == 1'b0 && release_handle_would_be_suppressed(expected))
                suppressed_count = suppressed_count + 1;
        end

        // random words and ops, every field free
        structured = 1'b0;
        for (n = 0; n < 100000; n = n + 1) begin
            op   = {$random(seed), $random(seed), $random(seed)};
            data = $random(seed);
            op[`OP_LINE] = ($random(seed) & 32'h7fff_ffff) % `LINES;
            uncorrectable = ($random(seed) & 7) == 0;
            if ($random(seed) & 1) begin
                op[`OP_OLD_HANDLE] = data[`SLOT_HANDLE];
                op[`OP_OLD_RING]   = data[`SLOT_RING];
                op[8 + 12:8 + 11]  = data[`SLOT_EPOCH];
            end
            check;
        end

        $display("%0d cases, %0d mismatches, %0d orphans, %0d releases suppressed",
                 cases, errors, orphan_count, suppressed_count);
        for (n = 0; n < 16; n = n + 1)
            if (decision_count[n] != 0)
                $display("  decision %2d: %0d cases", n, decision_count[n]);
        for (code_index = 0; code_index < 8; code_index = code_index + 1)
            for (field_index = 0; field_index < 10; field_index = field_index + 1)
                if (field_errors[code_index][field_index] != 0)
                    $display("  op %0d field %0d: %0d mismatches", code_index, field_index,
                             field_errors[code_index][field_index]);

        // every decision except DEC_IGNORED, orphans and suppressed releases
        code = 0;
        for (n = 0; n < 14; n = n + 1)
            if (decision_count[n] < 100)
                code = code + 1;
        if (code != 0 || orphan_count < 100 || suppressed_count < 100) begin
            $display("ERROR coverage goal missed");
            errors = errors + 1;
        end

        if (errors == 0)
            $display("PASS tb_slot_decide");
        else
            $display("FAIL tb_slot_decide: %0d errors", errors);
        $finish;
    end

    // A release the tables call for but whose handle is NO_HANDLE
    function release_handle_would_be_suppressed;
        input [54:0] result;
        begin
            release_handle_would_be_suppressed = result[`RD_REL_HANDLE] == `NO_HANDLE
                && result[`RD_DECISION] != `DEC_NEW && result[`RD_DECISION] != `DEC_EARLY_ACK
                && result[`RD_DECISION] != `DEC_DUP_ACK && result[`RD_DECISION] < `DEC_FILLED;
        end
    endfunction

endmodule
