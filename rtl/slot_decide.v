// Slot decision: the new slot word, release, request and return of one operation on one slot.

`include "tracker_defs.vh"

module slot_decide (
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`OP_W-1:0] op,                 // line, connection, link and replay are not decided on
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [28:0]      data,               // corrected slot data
    input  wire             slot_uncorrectable,

    output reg  [3:0]       decision,
    output reg              write,
    output reg  [28:0]      new_data,
    output reg              release_valid,
    output reg  [1:0]       release_ring,
    output reg  [13:0]      release_handle,
    output reg              request_valid,
    output wire             orphan_valid,       // rewind skipped because the slot lost its old handle
    output wire             ack,
    output wire             returned_valid
);

    // An uncorrectable word is decided as a free slot of epoch 0. A fill does not read it.
    wire [28:0] old = slot_uncorrectable ? 29'd0 : data;

    // OPERATION FIELDS
    wire [2:0]  code       = op[`OP_CODE];
    wire [1:0]  op_epoch   = op[20:19];         // PSN[12:11]
    wire [5:0]  op_path    = op[`OP_PATH];
    wire [13:0] op_handle  = op[`OP_HANDLE];
    wire [1:0]  op_ring    = op[`OP_RING];
    wire [13:0] old_handle = op[`OP_OLD_HANDLE];
    wire [1:0]  old_ring   = op[`OP_OLD_RING];
    wire        whole      = op[`OP_WHOLE];

    // SLOT FIELDS
    wire [1:0]  state       = old[`SLOT_STATE];
    wire [5:0]  slot_path   = old[`SLOT_PATH];
    wire [13:0] slot_handle = old[`SLOT_HANDLE];
    wire [2:0]  retries     = old[`SLOT_RETRIES];
    wire [1:0]  slot_epoch  = old[`SLOT_EPOCH];
    wire [1:0]  slot_ring   = old[`SLOT_RING];

    // EPOCH COMPARISON
    // Distance 2 cannot occur in a correct flow and is taken as older.
    wire [1:0] distance   = slot_epoch - op_epoch;
    wire       slot_free  = state == `ST_FREE;
    wire       slot_older = slot_free | distance[1];
    wire       slot_same  = ~slot_free & distance == 2'd0;
    wire       slot_acked = state == `ST_ACKED;
    wire       slot_live  = state == `ST_OUTSTANDING || state == `ST_REWOUND;

    // REWIND AND CHECK MATCHES
    wire rewind_match = slot_live && slot_epoch == op_epoch && old_handle != `NO_HANDLE
                        && slot_ring == old_ring && slot_handle == old_handle
                        && (!whole || slot_path == op_path);
    wire holds_old    = slot_live && slot_epoch == op_epoch && old_handle != `NO_HANDLE
                        && slot_ring == old_ring && slot_handle == old_handle;
    wire check_empty  = slot_older || (slot_same && slot_live && slot_handle == `NO_HANDLE);

    // DECISION AND NEW WORD
    reg release_slot;           // release the handle the slot holds
    reg release_own;            // hand back the operation's new handle

    always @* begin
        decision      = `DEC_IGNORED;
        write         = 1'b0;
        new_data      = old;
        release_slot  = 1'b0;
        release_own   = 1'b0;
        request_valid = 1'b0;

        case (code)
            `OPC_SEND, `OPC_RESEND:
                if (slot_older) begin
                    decision               = `DEC_NEW;
                    write                  = 1'b1;
                    new_data[`SLOT_STATE]   = `ST_OUTSTANDING;
                    new_data[`SLOT_PATH]    = op_path;
                    new_data[`SLOT_HANDLE]  = op_handle;
                    new_data[`SLOT_RETRIES] = 3'd0;
                    new_data[`SLOT_EPOCH]   = op_epoch;
                    new_data[`SLOT_RING]    = op_ring;
                end else if (slot_same && !slot_acked) begin
                    decision               = `DEC_RESENT;
                    write                  = 1'b1;
                    release_slot           = 1'b1;
                    new_data[`SLOT_STATE]   = `ST_OUTSTANDING;
                    new_data[`SLOT_PATH]    = op_path;
                    new_data[`SLOT_HANDLE]  = op_handle;
                    new_data[`SLOT_RETRIES] = retries == 3'd7 ? 3'd7 : retries + 3'd1;
                    new_data[`SLOT_RING]    = op_ring;
                end else begin
                    decision               = slot_same ? `DEC_LATE_SEND : `DEC_STALE_SEND;
                    release_own            = 1'b1;
                end

            `OPC_ACK:
                if (slot_older) begin
                    decision               = `DEC_EARLY_ACK;
                    write                  = 1'b1;
                    new_data[`SLOT_STATE]   = `ST_ACKED;
                    new_data[`SLOT_PATH]    = op_path;
                    new_data[`SLOT_HANDLE]  = 14'd0;
                    new_data[`SLOT_RETRIES] = 3'd0;
                    new_data[`SLOT_EPOCH]   = op_epoch;
                    new_data[`SLOT_RING]    = 2'd0;
                end else if (slot_same && !slot_acked) begin
                    decision               = `DEC_ACKED;
                    write                  = 1'b1;
                    release_slot           = 1'b1;
                    new_data[`SLOT_STATE]   = `ST_ACKED;
                end else begin
                    decision               = `DEC_DUP_ACK;
                end

            `OPC_REWIND:
                if (rewind_match) begin
                    decision               = `DEC_REWOUND;
                    write                  = 1'b1;
                    release_slot           = 1'b1;
                    request_valid          = 1'b1;
                    new_data[`SLOT_STATE]   = `ST_REWOUND;
                    new_data[`SLOT_HANDLE]  = op_handle;
                    new_data[`SLOT_RING]    = op_ring;
                end else begin
                    decision               = `DEC_REWIND_SKIP;
                    release_own            = 1'b1;
                end

            `OPC_CHECK:
                if (check_empty) begin
                    decision               = `DEC_BACKSTOP;
                    write                  = 1'b1;
                    request_valid          = 1'b1;
                    new_data[`SLOT_STATE]   = `ST_REWOUND;
                    new_data[`SLOT_PATH]    = 6'd0;
                    new_data[`SLOT_HANDLE]  = op_handle;
                    new_data[`SLOT_RETRIES] = 3'd0;
                    new_data[`SLOT_EPOCH]   = op_epoch;
                    new_data[`SLOT_RING]    = op_ring;
                end else begin
                    decision               = `DEC_CHECK_LIVE;
                    release_own            = 1'b1;
                end

            `OPC_FILL: begin
                decision = `DEC_FILLED;
                write    = 1'b1;
                // A word the cache controller could not decode is rebuilt as rewound without a
                // handle, so the next backstop check of the slot asks for it again.
                if (whole)
                    new_data = {2'd0, op_epoch, 3'd0, `NO_HANDLE, 6'd0, `ST_REWOUND};
                else
                    new_data = op[`OP_FILL_DATA];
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
    end

    // RELEASE
    // NO_HANDLE never reaches a ring. Both handles are compared ahead of the select to keep the
    // compare off the decision path.
    always @* begin
        release_ring   = release_own ? op_ring : slot_ring;
        release_handle = release_own ? op_handle : slot_handle;
        release_valid  = release_slot && slot_handle != `NO_HANDLE
                         || release_own && op_handle != `NO_HANDLE;
    end

    // A skipped rewind whose slot no longer holds the old handle may have lost it to an
    // uncorrectable word. The ring decides from the handle's age whether it is really orphaned.
    assign orphan_valid   = code == `OPC_REWIND && !holds_old && old_handle != `NO_HANDLE;

    assign ack            = decision == `DEC_ACKED || decision == `DEC_EARLY_ACK;
    assign returned_valid = code == `OPC_FILL || code == `OPC_EVICT;

endmodule
