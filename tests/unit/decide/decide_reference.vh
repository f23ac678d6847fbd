// SECDED CODE
function [28:0] reference_check_mask;
    input integer k;
    begin
        case (k)
            0: reference_check_mask = 29'h16aaad5b;
            1: reference_check_mask = 29'h1b33366d;
            2: reference_check_mask = 29'h03c3c78e;
            3: reference_check_mask = 29'h03fc07f0;
            4: reference_check_mask = 29'h03fff800;
            default: reference_check_mask = 29'h1c000000;
        endcase
    end
endfunction

// Hamming position of data bit i: the i-th position from 3 up that is not a power of two
function [5:0] reference_position;
    input integer i;
    integer p, n;
    begin
        n = -1;
        reference_position = 6'd0;
        for (p = 3; p < 36; p = p + 1)
            if ((p & (p - 1)) != 0) begin
                n = n + 1;
                if (n == i)
                    reference_position = p;
            end
    end
endfunction

function [35:0] reference_encode;
    input [28:0] data;
    integer k;
    reg [34:0] word;
    begin
        word[28:0] = data;
        for (k = 0; k < 6; k = k + 1)
            word[29 + k] = ^(data & reference_check_mask(k));
        reference_encode = {^word, word};
    end
endfunction

// Result: {status[1:0], data[28:0]}, status 0 clean, 1 corrected, 2 uncorrectable
function [30:0] reference_decode;
    input [35:0] word;
    reg [5:0] syndrome;
    reg [28:0] data;
    integer k, i;
    begin
        data = word[28:0];
        for (k = 0; k < 6; k = k + 1)
            syndrome[k] = word[29 + k] ^ ^(data & reference_check_mask(k));
        if (!(^word)) begin
            if (syndrome == 6'd0)
                reference_decode = {2'd0, data};
            else
                reference_decode = {2'd2, 29'd0};
        end else if (syndrome > 6'd35) begin
            reference_decode = {2'd2, 29'd0};
        end else begin
            for (i = 0; i < 29; i = i + 1)
                if (reference_position(i) == syndrome)
                    data[i] = ~data[i];
            reference_decode = {2'd1, data};
        end
    end
endfunction

// SLOT DECISIONS
// Result: {decision[3:0], write, new_data[28:0], release_valid, release_ring[1:0],
//          release_handle[13:0], request, orphan, ack, returned}
`define RD_DECISION   54:51
`define RD_WRITE      50
`define RD_NEW        49:21
`define RD_RELEASE    20
`define RD_REL_RING   19:18
`define RD_REL_HANDLE 17:4
`define RD_REQUEST    3
`define RD_ORPHAN     2
`define RD_ACK        1
`define RD_RETURNED   0

function [54:0] reference_decide;
    input [`OP_W-1:0] op;
    input [28:0]      data;
    input             uncorrectable;
    reg [28:0] slot;
    reg [1:0]  state, op_epoch, distance;
    reg        older, same, live, holds;
    reg [3:0]  decision;
    reg        write, release_valid, request, orphan;
    reg [28:0] new_data;
    reg [1:0]  release_ring;
    reg [13:0] release_handle;
    begin
        slot     = uncorrectable ? 29'd0 : data;
        state    = slot[`SLOT_STATE];
        op_epoch = op[8 + 12:8 + 11];
        distance = slot[`SLOT_EPOCH] - op_epoch;
        older    = state == `ST_FREE || distance[1];
        same     = state != `ST_FREE && distance == 2'd0;
        live     = state == `ST_OUTSTANDING || state == `ST_REWOUND;
        holds    = same && live && slot[`SLOT_RING] == op[`OP_OLD_RING]
                   && slot[`SLOT_HANDLE] == op[`OP_OLD_HANDLE] && op[`OP_OLD_HANDLE] != `NO_HANDLE;

        decision       = `DEC_IGNORED;
        write          = 1'b0;
        new_data       = slot;
        release_valid  = 1'b0;
        release_ring   = op[`OP_RING];
        release_handle = op[`OP_HANDLE];
        request        = 1'b0;
        orphan         = 1'b0;

        case (op[`OP_CODE])
            `OPC_SEND, `OPC_RESEND:
                if (older) begin
                    decision = `DEC_NEW;
                    write    = 1'b1;
                    new_data = {op[`OP_RING], op_epoch, 3'd0, op[`OP_HANDLE], op[`OP_PATH], `ST_OUTSTANDING};
                end else if (same && live) begin
                    decision       = `DEC_RESENT;
                    write          = 1'b1;
                    new_data       = {op[`OP_RING], op_epoch,
                                      slot[`SLOT_RETRIES] == 3'd7 ? 3'd7 : slot[`SLOT_RETRIES] + 3'd1,
                                      op[`OP_HANDLE], op[`OP_PATH], `ST_OUTSTANDING};
                    release_valid  = 1'b1;
                    release_ring   = slot[`SLOT_RING];
                    release_handle = slot[`SLOT_HANDLE];
                end else begin
                    decision      = same ? `DEC_LATE_SEND : `DEC_STALE_SEND;
                    release_valid = 1'b1;
                end

            `OPC_ACK:
                if (older) begin
                    decision = `DEC_EARLY_ACK;
                    write    = 1'b1;
                    new_data = {2'd0, op_epoch, 3'd0, 14'd0, op[`OP_PATH], `ST_ACKED};
                end else if (same && live) begin
                    decision       = `DEC_ACKED;
                    write          = 1'b1;
                    new_data       = {slot[28:2], `ST_ACKED};
                    release_valid  = 1'b1;
                    release_ring   = slot[`SLOT_RING];
                    release_handle = slot[`SLOT_HANDLE];
                end else begin
                    decision = `DEC_DUP_ACK;
                end

            `OPC_REWIND:
                if (holds && (!op[`OP_WHOLE] || slot[`SLOT_PATH] == op[`OP_PATH])) begin
                    decision       = `DEC_REWOUND;
                    write          = 1'b1;
                    new_data       = {op[`OP_RING], slot[26:22], op[`OP_HANDLE], slot[`SLOT_PATH], `ST_REWOUND};
                    release_valid  = 1'b1;
                    release_ring   = op[`OP_OLD_RING];
                    release_handle = op[`OP_OLD_HANDLE];
                    request        = 1'b1;
                end else begin
                    decision      = `DEC_REWIND_SKIP;
                    release_valid = 1'b1;
                    orphan        = !holds && op[`OP_OLD_HANDLE] != `NO_HANDLE;
                end

            `OPC_CHECK:
                if (older || (same && live && slot[`SLOT_HANDLE] == `NO_HANDLE)) begin
                    decision = `DEC_BACKSTOP;
                    write    = 1'b1;
                    new_data = {op[`OP_RING], op_epoch, 3'd0, op[`OP_HANDLE], 6'd0, `ST_REWOUND};
                    request  = 1'b1;
                end else begin
                    decision      = `DEC_CHECK_LIVE;
                    release_valid = 1'b1;
                end

            `OPC_FILL: begin
                decision = `DEC_FILLED;
                write    = 1'b1;
                new_data = op[`OP_WHOLE] ? {2'd0, op_epoch, 3'd0, `NO_HANDLE, 6'd0, `ST_REWOUND}
                                         : op[`OP_FILL_DATA];
            end

            `OPC_EVICT: begin
                decision = `DEC_EVICTED;
                write    = 1'b1;
                new_data = 29'd0;
            end

            default: begin
                decision = `DEC_CLEARED;
                write    = 1'b1;
                new_data = 29'd0;
            end
        endcase

        // a release of NO_HANDLE is suppressed
        if (release_handle == `NO_HANDLE)
            release_valid = 1'b0;

        reference_decide = {decision, write, new_data, release_valid, release_ring, release_handle,
                            request, orphan,
                            decision == `DEC_ACKED || decision == `DEC_EARLY_ACK,
                            op[`OP_CODE] == `OPC_FILL || op[`OP_CODE] == `OPC_EVICT};
    end
endfunction
