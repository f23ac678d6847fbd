// Event and rewind steering from the receive links into the slot-table bank queues and the miss buffer.

`include "tracker_defs.vh"

module steering (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   ev_valid,
    input  wire [255:0] ev_data,        // link k in [64k+63:64k]
    output wire [3:0]   ev_ready,

    input  wire         rw_valid,
    input  wire [83:0]  rw_op,
    input  wire [7:0]   rw_ring_order,  // i-th ring to try in [2i+1:2i]
    output wire         rw_ready,

    output wire [3:0]   bank_valid,
    output wire [335:0] bank_op,        // bank b in [84b+83:84b]
    input  wire [3:0]   bank_ready,

    input  wire [55:0]  head,           // ring r in [14r+13:14r]
    input  wire [3:0]   room_send,
    input  wire [3:0]   room_rewind,
    output wire [3:0]   take_valid,
    output wire [39:0]  take_conn,
    output wire [43:0]  take_slot,
    output wire [15:0]  take_path,
    output wire [3:0]   take_rewind,
    output reg  [3:0]   need_room,
    output reg  [3:0]   release_valid,  // handle handed back to ring r
    output reg  [55:0]  release_handle,

    output wire         drw_valid,
    output wire [83:0]  drw_op,
    input  wire         drw_ready,
    output wire         park_credit_valid,
    output wire [1:0]   park_credit_link,
    output reg  [7:0]   parked_count,   // parked rewinds the drain has not finished

    output wire         mb_valid,
    output wire [83:0]  mb_op,
    output wire [9:0]   mb_index,
    input  wire         mb_ready,
    input  wire [9:0]   mb_read_index,  // entries the drain has finished
    output wire [9:0]   mb_count,       // entries the drain has not taken
    output reg          miss_xoff,

    input  wire         edge_valid,
    input  wire [4:0]   edge_line,
    input  wire [23:0]  edge_psn,

    output reg          alloc_valid,
    output reg  [4:0]   alloc_line,
    output reg  [9:0]   alloc_conn,

    input  wire         map_remove_valid,
    input  wire [4:0]   map_remove_line,
    input  wire         map_insert_valid,
    input  wire [4:0]   map_insert_line,
    input  wire [9:0]   map_insert_conn,
    input  wire [23:0]  map_insert_edge,
    output reg          insert_done,
    output reg          insert_behind,
    output wire [23:0]  line_busy,

    output reg  [63:0]  path_ack,
    output reg  [63:0]  path_send,

    output wire [3:0]   mon_take,
    output wire [7:0]   mon_outcome,
    output wire [95:0]  mon_edge,
    output wire [19:0]  mon_line,
    output wire         mon_rw_valid,
    output wire         mon_rw_parked,
    output wire         mon_rw_direct,
    output wire [83:0]  mon_rw_op,
    output wire         mon_park_valid,
    output wire [2:0]   mon_park_lane,
    output wire [9:0]   mon_park_index,
    output wire [83:0]  mon_park_op,
    output wire [23:0]  mon_behind,
    output wire [3:0]   mon_nohandle         // a send accepted without a handle
);

    localparam OUT_DISPATCH = 2'd0;
    localparam OUT_BEHIND   = 2'd1;
    localparam OUT_ERROR    = 2'd2;
    localparam OUT_PARKED   = 2'd3;

    localparam ISSUE_W      = 2 + 2 + 24 + `OP_W;      // flags, outcome, edge used, bank operation
    localparam ISSUE_DEPTH  = 4;
    localparam BANK_DEPTH   = 8;
    localparam MISS_DEPTH   = 512;
    localparam XOFF_ON      = 256;
    localparam XOFF_OFF     = 128;
    localparam EVENT_ROOM   = 472;
    localparam DIRECT_DEPTH = 32;
    localparam PARKED_MAX   = 128;

    // Round robin, starting from the lane after the one granted last.
    function [3:0] round_robin;
        input [3:0] r;
        input [1:0] turn;
        case (turn)
            2'd0: round_robin = {r[3] & ~r[2] & ~r[1] & ~r[0], r[2] & ~r[1] & ~r[0], r[1] & ~r[0], r[0]};
            2'd1: round_robin = {r[3] & ~r[2] & ~r[1], r[2] & ~r[1], r[1], r[0] & ~r[3] & ~r[2] & ~r[1]};
            2'd2: round_robin = {r[3] & ~r[2], r[2], r[1] & ~r[0] & ~r[3] & ~r[2], r[0] & ~r[3] & ~r[2]};
            default: round_robin = {r[3], r[2] & ~r[1] & ~r[0] & ~r[3], r[1] & ~r[0] & ~r[3], r[0] & ~r[3]};
        endcase
    endfunction

    function [1:0] turn_after;
        input [3:0] grant;
        case (grant)
            4'b0001: turn_after = 2'd1;
            4'b0010: turn_after = 2'd2;
            4'b0100: turn_after = 2'd3;
            default: turn_after = 2'd0;
        endcase
    endfunction

    function [2:0] ones4;
        input [3:0] bits;
        ones4 = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    endfunction

    // A miss-buffer index is still waiting when it lies between the drain's index and the write index.
    reg  [9:0]    miss_write;                // entries ever written, mod 1024, also the next index
    reg  [9:0]    drain_index;
    reg           record_valid;              // a park in the cycle before
    reg  [9:0]    record_conn;

    function waiting;
        input [9:0] index;
        input [9:0] written;
        input [9:0] drained;
        waiting = (index - drained) < (written - drained);
    endfunction

    // The rewind lane compares 18-bit park serials, so that the last park of a connection that
    // has not parked for a long time cannot alias into the current window. Serials start at
    // 2^17, far from the zero that the block RAM holds after configuration.
    reg  [7:0]    write_epoch;               // miss_write wraps
    reg  [7:0]    drain_epoch;
    wire [17:0]   write_serial = {write_epoch, miss_write};
    wire [17:0]   drain_serial = {drain_epoch, drain_index};

    function waiting_serial;
        input [17:0] index;
        input [17:0] written;
        input [17:0] drained;
        waiting_serial = (index - drained) < (written - drained);
    endfunction

    // CONNECTION MAP
    reg  [23:0]   line_used;                 // allocated or inserted once, never free again
    reg  [23:0]   line_valid;                // in the map
    reg  [239:0]  line_conn;                 // line i in [10i+9:10i]
    reg  [23:0]   alloc_onehot;

    reg  [23:0]   free_first;                // lowest free line
    reg           free_any;
    reg           free_two;                  // a free line besides free_first
    reg  [4:0]    free_index;

    wire          insert_fire;
    wire [4:0]    insert_line;
    wire [9:0]    insert_conn;
    wire [23:0]   insert_onehot = insert_fire ? (24'd1 << insert_line) : 24'd0;
    wire [23:0]   remove_onehot = map_remove_valid ? (24'd1 << map_remove_line) : 24'd0;

    integer i;
    always @* begin
        free_index = 5'd0;
        for (i = 0; i < 24; i = i + 1)
            free_index = free_index | ({5{free_first[i]}} & i[4:0]);
    end

    // Allocation goes to the lowest lane. It cannot starve a lane for long, because only the first
    // 24 connections after reset ever find a free line. The winner is registered and its line
    // written in the next cycle, to keep the lane compare out of the map's enables. Lanes holding
    // the picked connection wait for the allocation broadcast instead of asking again.
    wire [3:0]    alloc_request;
    wire [39:0]   resolve_conn;              // lane k in [10k+9:10k]
    wire [3:0]    alloc_grant = alloc_request
                                & {~|alloc_request[2:0], ~|alloc_request[1:0], ~alloc_request[0], 1'b1};
    wire          alloc_fire  = |alloc_request;
    reg           alloc_pick;
    reg  [9:0]    alloc_pick_conn;
    wire [23:0]   alloc_new   = alloc_pick ? free_first : 24'd0;
    wire          free_left   = alloc_pick ? free_two : free_any;
    reg  [9:0]    winner_conn;

    always @* begin
        winner_conn = 10'd0;
        for (i = 0; i < 4; i = i + 1)
            winner_conn = winner_conn | ({10{alloc_grant[i]}} & resolve_conn[10*i +: 10]);
    end

    // FREE LINE SEARCH
    // The search runs on the next value of line_used and its result is registered, so that the
    // lanes' allocation requests start from flip-flops. Lines are searched in six groups of four
    // rather than by an increment, which maps to a carry chain. Both outcomes of this cycle's
    // insert are searched and the insert only selects one. insert_hot is decoded a cycle after the
    // insert loads, which is in time because an insert fires from its third cycle on.
    function [25:0] free_search;               // {two free, any free, lowest free}
        input [23:0] free;
        reg   [5:0]  group_any;
        reg   [5:0]  group_two;
        reg   [5:0]  group_below;
        integer      g;
        begin
            for (g = 0; g < 6; g = g + 1) begin
                group_any[g] = |free[4*g +: 4];
                group_two[g] = free[4*g] & |free[4*g+1 +: 3] | free[4*g+1] & |free[4*g+2 +: 2]
                               | free[4*g+2] & free[4*g+3];
                group_below[g] = |(group_any & ((6'd1 << g) - 6'd1));
                free_search[4*g]   = free[4*g] & ~group_below[g];
                free_search[4*g+1] = free[4*g+1] & ~free[4*g] & ~group_below[g];
                free_search[4*g+2] = free[4*g+2] & ~|free[4*g +: 2] & ~group_below[g];
                free_search[4*g+3] = free[4*g+3] & ~|free[4*g +: 3] & ~group_below[g];
            end
            free_search[24] = |group_any;
            free_search[25] = |group_two | |(group_any & group_below);
        end
    endfunction

    reg  [23:0]   insert_hot;
    wire [23:0]   free_kept   = ~line_used & ~alloc_new;
    wire [25:0]   search_kept = free_search(free_kept);
    wire [25:0]   search_hit  = free_search(free_kept & ~insert_hot);
    wire [25:0]   search_next = insert_fire ? search_hit : search_kept;
    wire [23:0]   free_next   = ~(line_used | alloc_new | insert_onehot);

    always @(posedge clk)
        insert_hot <= 24'd1 << insert_line;

    always @(posedge clk) begin
        if (rst) begin
            line_used    <= 24'd0;
            free_first   <= 24'd1;
            free_any     <= 1'b1;
            free_two     <= 1'b1;
            line_valid   <= 24'd0;
            alloc_pick   <= 1'b0;
            alloc_valid  <= 1'b0;
            alloc_line   <= 5'd0;
            alloc_conn   <= 10'd0;
            alloc_onehot <= 24'd0;
        end else begin
            line_used   <= ~free_next;
            free_first  <= search_next[23:0];
            free_any    <= search_next[24];
            free_two    <= search_next[25];
            line_valid  <= (line_valid & ~remove_onehot) | alloc_new | insert_onehot;
            alloc_pick  <= alloc_fire;
            alloc_valid <= alloc_pick;
            if (alloc_pick) begin
                alloc_line   <= free_index;
                alloc_conn   <= alloc_pick_conn;
                alloc_onehot <= free_first;
            end
        end
    end

    always @(posedge clk) begin
        if (alloc_fire)
            alloc_pick_conn <= winner_conn;
    end

    genvar n;
    generate
        for (n = 0; n < 24; n = n + 1) begin : line
            always @(posedge clk) begin
                if (alloc_new[n])
                    line_conn[10*n +: 10] <= alloc_pick_conn;
                else if (insert_onehot[n])
                    line_conn[10*n +: 10] <= insert_conn;
            end
        end
    endgenerate

    // EDGE COPIES
    // The LUT RAM has one write port. A scan broadcast takes it first, and an inserted line waits
    // for a cycle without one. A line is marked fresh at allocation and reads as edge 0 until its
    // first broadcast.
    reg  [23:0]   edge_copy [0:31];
    reg  [23:0]   line_fresh;
    wire [23:0]   insert_edge;
    wire [23:0]   edge_written = edge_valid ? (24'd1 << edge_line) : 24'd0;
    wire          edge_write   = edge_valid | insert_fire;
    wire [4:0]    edge_address = edge_valid ? edge_line : insert_line;
    wire [23:0]   edge_value   = edge_valid ? edge_psn : insert_edge;

    always @(posedge clk) begin
        if (edge_write)
            edge_copy[edge_address] <= edge_value;
    end

    always @(posedge clk) begin
        if (rst)
            line_fresh <= 24'd0;
        else
            line_fresh <= (line_fresh & ~edge_written & ~insert_onehot) | alloc_new;
    end

    // PARKED-BEHIND FLAGS
    // A flagged line parks its connection's events and rewinds until the drain has finished the
    // last parked entry of that connection. Hold keeps the flag up after an insert until every op
    // that was already in a lane has left it, because an earlier miss of the same connection may
    // still be on its way to the buffer.
    reg  [23:0]   line_blocked;
    reg  [23:0]   line_hold;
    reg  [239:0]  line_last;                 // last parked index, line i in [10i+9:10i]
    wire [23:0]   line_behind = line_blocked | line_hold;

    // LANES
    wire [3:0]    issue_valid;
    wire [3:0]    issue_take;
    wire [23:0]   issue_route;               // lane k in [6k+5:6k], bit 4 park, bit 5 drop
    wire [7:0]    issue_outcome;
    wire [95:0]   issue_edge;
    wire [335:0]  issue_op;
    wire [19:0]   issue_line;                // lane k in [5k+4:5k], zero while empty
    wire [55:0]   issue_handle;              // lane k in [14k+13:14k], zero while empty
    wire [3:0]    issue_send;                // carries a handle of its own ring
    wire [3:0]    issue_flag_park;           // parked because its line is flagged

    wire [3:0]    lane_take;                 // send take on ring k
    wire [3:0]    lane_nohandle;
    wire [3:0]    lane_send_held;            // a send waits in the resolve stage of link k
    wire [39:0]   lane_take_conn;
    wire [43:0]   lane_take_slot;
    wire [15:0]   lane_take_path;
    wire [3:0]    lane_room_wait;
    wire [3:0]    lane_ack_path;
    wire [23:0]   lane_path;
    wire [3:0]    lane_send_path;
    wire [3:0]    lane_flag_park_in;
    wire [11:0]   lane_occupancy;            // lane k in [3k+2:3k]

    wire [3:0]    check_cached;
    wire [19:0]   check_line_all;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : lane
            localparam [1:0] LINK = k;
            wire [21:0] unused_reserved = ev_data[64*k+42 +: 22];

            // input skid
            wire        head_valid;
            wire [41:0] head_event;
            wire        head_take;

            steer_fifo #(.WIDTH(42), .DEPTH(2)) u_input (
                .clk(clk), .rst(rst),
                .in_valid(ev_valid[k]), .in_data(ev_data[64*k +: 42]), .in_ready(ev_ready[k]),
                .out_valid(head_valid), .out_data(head_event), .out_ready(head_take)
            );

            // lookup
            reg  [23:0] head_match;
            integer     j;
            always @* begin
                for (j = 0; j < 24; j = j + 1)
                    head_match[j] = line_valid[j] & (line_conn[10*j +: 10] == head_event[`EV_CONN]);
            end

            // resolve
            // A held event takes the allocation broadcast in this cycle, because its own lookup
            // could not see it. A send leaves this stage only with a handle from its own ring.
            reg         res_valid;
            reg  [41:0] res_event;
            reg  [23:0] res_match;
            reg  [4:0]  res_line;
            reg         res_hit;
            reg         res_idle;
            reg         res_park;
            reg         res_send;

            wire        check_free;
            wire        res_fix    = alloc_valid & (alloc_conn == res_event[`EV_CONN]);
            wire        res_picked = alloc_pick & (alloc_pick_conn == res_event[`EV_CONN]);
            wire        res_want   = res_valid & ~res_hit & ~res_idle & ~res_park & ~res_fix & ~res_picked;
            wire        res_ready = res_valid & (res_hit | res_idle | res_park) & check_free;
            // A send that has waited 256 cycles for room goes on without a handle, so that a lane
            // never blocks the ACKs behind it while every ring is full. Its slot then holds
            // NO_HANDLE and the trailing-slot backstop covers it.
            reg  [8:0]  room_wait;
            wire        res_escape = room_wait[8];
            wire        res_move  = res_ready & (~res_send | room_send[k] | res_escape);
            wire        res_take  = res_send & room_send[k];

            always @(posedge clk)
                if (rst || !(res_valid && res_send && !room_send[k]) || res_move)
                    room_wait <= 9'd0;
                else if (!res_escape)
                    room_wait <= room_wait + 9'd1;
            wire        res_load  = ~res_valid | res_move;

            assign head_take        = head_valid & res_load;
            assign alloc_request[k] = res_want & free_left;
            assign resolve_conn[10*k +: 10] = res_event[`EV_CONN];

            assign lane_take[k]               = res_move & res_take;
            assign lane_nohandle[k]           = res_move & res_send & ~room_send[k];
            assign lane_send_held[k]          = res_valid & res_send;
            assign lane_take_conn[10*k +: 10] = res_event[`EV_CONN];
            assign lane_take_slot[11*k +: 11] = res_event[22:12];          // PSN[10:0]
            assign lane_take_path[4*k +: 4]   = res_event[39:36];          // path within the plane
            assign lane_room_wait[k]          = res_valid & res_send & ~room_send[k];
            assign lane_ack_path[k]           = res_move & (res_event[`EV_TYPE] == `EV_ACK);
            assign lane_send_path[k]          = res_move & res_send;
            assign lane_path[6*k +: 6]        = res_event[`EV_PATH];

            always @(posedge clk) begin
                if (rst)
                    res_valid <= 1'b0;
                else if (res_load)
                    res_valid <= head_valid;
            end

            always @(posedge clk) begin
                if (res_load) begin
                    res_event <= head_event;
                    res_match <= head_match;
                    res_hit   <= |head_match;
                    res_idle  <= head_event[`EV_TYPE] == `EV_IDLE;
                    res_park  <= 1'b0;
                    res_send  <= head_event[`EV_TYPE] == `EV_SEND || head_event[`EV_TYPE] == `EV_RESEND;
                end else begin
                    if (res_fix) begin
                        res_match <= alloc_onehot;
                        res_hit   <= 1'b1;
                    end
                    if (res_want && !free_left)
                        res_park <= 1'b1;
                end
            end

            // The line is encoded from the registered match, to keep the encoder out of the
            // lookup's cycle.
            always @* begin
                res_line = 5'd0;
                for (j = 0; j < 24; j = j + 1)
                    res_line = res_line | ({5{res_match[j]}} & j[4:0]);
            end

            wire        res_fresh = |(res_match & line_fresh);
            wire [23:0] res_edge  = (res_hit && !res_fresh) ? edge_copy[res_line] : 24'd0;

            // window check
            reg         check_valid;
            reg  [41:0] check_event;
            reg  [4:0]  check_line;
            reg  [23:0] check_match;
            reg  [23:0] check_edge;
            reg  [23:0] check_distance;
            reg         check_idle;
            reg         check_park;
            reg         check_hit;
            reg         check_send;
            reg  [13:0] check_handle;

            wire        issue_room;
            wire        check_move = check_valid & issue_room;
            assign      check_free = ~check_valid | check_move;

            always @(posedge clk) begin
                if (rst)
                    check_valid <= 1'b0;
                else if (check_free)
                    check_valid <= res_move;
            end

            always @(posedge clk) begin
                if (check_free) begin
                    check_event    <= res_event;
                    check_line     <= res_line;
                    check_match    <= res_match;
                    check_edge     <= res_edge;
                    check_distance <= res_event[`EV_PSN] - res_edge;
                    check_idle     <= res_idle;
                    check_park     <= res_park;
                    check_hit      <= res_hit;
                    check_send     <= res_send;
                    check_handle   <= res_take ? head[14*k +: 14] : `NO_HANDLE;
                end
            end

            assign check_cached[k]          = check_valid & check_hit;
            assign check_line_all[5*k +: 5] = check_line;

            wire [10:0] unused_offset = check_distance[10:0];
            wire [1:0]  check_type = check_event[`EV_TYPE];
            wire        in_window  = ~|check_distance[23:11];
            // The flag is read through the one-hot match rather than a mux on the line number,
            // which would take two more levels of logic. Both agree for every event that can
            // reach this stage without check_park or check_idle, because it has a line.
            wire        flagged    = |(check_match & line_behind);
            reg  [1:0]  outcome;
            always @* begin
                if (check_park)
                    outcome = OUT_PARKED;
                else if (check_idle)
                    outcome = OUT_ERROR;
                else if (flagged)
                    outcome = OUT_PARKED;
                else if (check_distance[23])
                    outcome = OUT_BEHIND;
                else if (in_window)
                    outcome = OUT_DISPATCH;
                else
                    outcome = OUT_ERROR;
            end

            wire [1:0]  check_bank = check_event[13:12];   // PSN[1:0]
            wire [5:0]  route = {outcome == OUT_BEHIND || outcome == OUT_ERROR,
                                 outcome == OUT_PARKED,
                                 (outcome == OUT_DISPATCH) ? (4'd1 << check_bank) : 4'd0};
            wire        flag_park = ~check_park & ~check_idle & flagged;

            assign lane_flag_park_in[k] = check_move & flag_park;

            wire [2:0]  opcode = (check_type == `EV_ACK)    ? `OPC_ACK :
                                 (check_type == `EV_RESEND) ? `OPC_RESEND : `OPC_SEND;
            wire [`OP_W-1:0] check_op = {
                1'b0,                                  // replay
                1'b0,                                  // whole
                2'd0,                                  // old ring
                14'd0,                                 // old handle
                check_send ? LINK : 2'd0,
                check_send ? check_handle : 14'd0,
                check_event[`EV_CONN],
                LINK,
                check_event[`EV_PATH],
                check_event[`EV_PSN],
                check_line,
                opcode
            };

            // issue
            // Only the route waits in the queue. The grants return to its pop in the cycle they are
            // made, so the rest of the entry stays out of that loop in LUT RAM at the same
            // position, read at the queue's head.
            reg  [ISSUE_W-1:0] issue_store [0:ISSUE_DEPTH-1];
            reg  [1:0]         issue_write;
            reg  [1:0]         issue_read;
            reg  [2:0]         issue_count;

            steer_fifo #(.WIDTH(6), .DEPTH(ISSUE_DEPTH)) u_issue (
                .clk(clk), .rst(rst),
                .in_valid(check_valid), .in_data(route), .in_ready(issue_room),
                .out_valid(issue_valid[k]), .out_data(issue_route[6*k +: 6]), .out_ready(issue_take[k])
            );

            always @(posedge clk) begin
                if (check_move)
                    issue_store[issue_write] <= {check_send, flag_park, outcome, check_edge, check_op};
            end

            always @(posedge clk) begin
                if (rst) begin
                    issue_write <= 2'd0;
                    issue_read  <= 2'd0;
                    issue_count <= 3'd0;
                end else begin
                    issue_write <= issue_write + {1'b0, check_move};
                    issue_read  <= issue_read + {1'b0, issue_take[k]};
                    issue_count <= issue_count + {2'd0, check_move} - {2'd0, issue_take[k]};
                end
            end

            wire [ISSUE_W-1:0] issue_data = issue_store[issue_read];

            assign lane_occupancy[3*k +: 3] = issue_count + {2'd0, res_valid} + {2'd0, check_valid};

`ifndef SYNTHESIS
            // The entry's fields follow the route queue only if nothing takes an empty head, and
            // the flag read needs a line for every event that can dispatch or park behind it.
            always @(posedge clk) begin
                if (!rst && issue_take[k] && !issue_valid[k]) begin
                    $display("ERROR steering: lane %0d takes from an empty issue queue", k);
                    $fatal(1);
                end
                if (!rst && check_valid && !check_hit && !check_park && !check_idle) begin
                    $display("ERROR steering: lane %0d checks an event without a line", k);
                    $fatal(1);
                end
            end
`endif

            // The taps and the hand-back read zero while the queue is empty.
            assign issue_send[k]            = issue_data[ISSUE_W-1];
            assign issue_flag_park[k]       = issue_data[ISSUE_W-2];
            assign issue_outcome[2*k +: 2]  = {2{issue_valid[k]}} & issue_data[`OP_W + 24 +: 2];
            assign issue_edge[24*k +: 24]   = {24{issue_valid[k]}} & issue_data[`OP_W +: 24];
            assign issue_op[84*k +: 84]     = issue_data[`OP_W-1:0];
            assign issue_line[5*k +: 5]     = {5{issue_valid[k]}} & issue_data[`OP_LINE];
            assign issue_handle[14*k +: 14] = {14{issue_valid[k]}} & issue_data[`OP_HANDLE];
        end
    endgenerate

    // REWIND LANE
    // A rewind takes its new handle on leaving the resolve stage, from the first ring in its order
    // that has room_rewind and whose link holds no send with room_send in its resolve stage. Testing
    // the held send rather than its take keeps the lane's issue logic out of the rewind's path, and
    // it can only give a send more priority. A send that waits for room_send leaves the ring's
    // reserve to rewinds, which would otherwise deadlock behind full rings. The resolve stage
    // reloads only when empty, so rewinds pass at one per two cycles.
    //
    // A rewind that cannot go to its bank (connection not cached, or line flagged) parks only while
    // its connection has an unfinished entry in the buffer, and otherwise goes to the cache
    // controller's direct port. The test is made when the handle is taken, from the last park read
    // at the load and from every park recorded since. The block RAM read is registered before its
    // compare, because the RAM's clock-to-out alone is 4.3 ns, so such a rewind spends at least
    // three cycles in the stage. Events parked after the take may overtake a direct rewind, as they
    // may overtake one sent to a bank.
    wire          rw_head_valid;
    wire [91:0]   rw_head;
    wire          rw_head_take;

    steer_fifo #(.WIDTH(92), .DEPTH(2)) u_rewind (
        .clk(clk), .rst(rst),
        .in_valid(rw_valid), .in_data({rw_ring_order, rw_op}), .in_ready(rw_ready),
        .out_valid(rw_head_valid), .out_data(rw_head), .out_ready(rw_head_take)
    );

    reg  [23:0]   rw_match;
    reg  [4:0]    rw_match_line;
    always @* begin
        rw_match_line = 5'd0;
        for (i = 0; i < 24; i = i + 1) begin
            rw_match[i]   = line_valid[i] & (line_conn[10*i +: 10] == rw_head[`OP_CONN]);
            rw_match_line = rw_match_line | ({5{rw_match[i]}} & i[4:0]);
        end
    end

    reg           rres_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [83:0]   rres_op;                   // replay, handle, ring and line are replaced
    /* verilator lint_on UNUSEDSIGNAL */
    reg           rres_hit;
    reg  [4:0]    rres_line;
    reg  [17:0]   rres_last;                 // last park serial of the connection, read at the load
    reg  [17:0]   rres_last_q;
    reg  [1:0]    rres_age;                  // cycles in the stage, up to 2
    reg           rres_wait;                 // rres_last_q is still in the buffer
    reg           rres_seen;                 // the connection parked after that read

    reg           rchk_valid;
    reg  [83:0]   rchk_op;
    reg           rchk_hit;
    reg  [4:0]    rchk_line;
    reg  [3:0]    rchk_bank;
    reg           rchk_park;
    reg           rchk_direct;

    wire          rchk_leave;
    wire          rchk_free = ~rchk_valid | rchk_leave;

    // The ring order is turned into a precedence matrix at the load, so that the room flags of
    // the managers reach the takes through a few gates and no ring index. A ring that is not in
    // the order is never used, and a repeated ring counts at its first place.
    reg  [3:0]    order_listed;
    reg  [15:0]   order_ahead;               // ring r in [4r+3:4r], rings tried before r
    reg  [3:0]    rres_listed;
    reg  [15:0]   rres_ahead;
    reg  [1:0]    order_ring;

    always @* begin
        order_listed = 4'd0;
        order_ahead  = 16'd0;
        for (i = 0; i < 4; i = i + 1) begin
            order_ring = rw_head[84 + 2*i +: 2];
            if (!order_listed[order_ring]) begin
                order_ahead[4*order_ring +: 4] = order_listed;
                order_listed[order_ring]       = 1'b1;
            end
        end
    end

    wire [3:0]    ring_open = rres_listed & room_rewind & ~(lane_send_held & room_send);
    reg  [3:0]    ring_first;
    reg  [1:0]    rw_ring;
    always @* begin
        rw_ring = 2'd0;
        for (i = 0; i < 4; i = i + 1) begin
            ring_first[i] = ring_open[i] & ~|(ring_open & rres_ahead[4*i +: 4]);
            rw_ring       = rw_ring | ({2{ring_first[i]}} & i[1:0]);
        end
    end

    wire          rw_ring_found = |ring_open;
    wire          rres_miss = ~rres_hit | line_behind[rres_line];
    wire          rres_ready = rres_valid & rchk_free & (rres_age[1] | ~rres_miss);
    wire          rres_move = rres_ready & rw_ring_found;
    wire          rres_load = ~rres_valid;
    wire [3:0]    rw_take   = {4{rres_ready}} & ring_first;
    wire [13:0]   rw_handle = head[14*rw_ring +: 14];
    wire          rres_recent  = record_valid & (record_conn == rres_op[`OP_CONN]);
    wire          rres_entries = rres_wait | rres_seen | rres_recent;
    wire [1:0]    rres_bank = rres_op[9:8];                // PSN[1:0]

    assign rw_head_take = rw_head_valid & rres_load;

    always @(posedge clk) begin
        if (rst) begin
            rres_valid <= 1'b0;
            rchk_valid <= 1'b0;
        end else begin
            if (rres_load)
                rres_valid <= rw_head_valid;
            else if (rres_move)
                rres_valid <= 1'b0;
            if (rchk_free)
                rchk_valid <= rres_move;
        end
    end

    always @(posedge clk) begin
        if (rres_load) begin
            rres_op     <= rw_head[83:0];
            rres_listed <= order_listed;
            rres_ahead  <= order_ahead;
            rres_hit    <= |rw_match;
            rres_line   <= rw_match_line;
        end
        if (rres_load)
            rres_seen <= 1'b0;
        else
            rres_seen <= rres_seen | rres_recent;
        if (rres_load)
            rres_age <= 2'd0;
        else if (!rres_age[1])
            rres_age <= rres_age + 2'd1;
        rres_last_q <= rres_last;
        rres_wait   <= waiting_serial(rres_last_q, write_serial, drain_serial);
        if (rchk_free) begin
            rchk_op     <= {1'b0, rres_op[82:66], rw_ring, rw_handle, rres_op[49:8],
                            rres_hit ? rres_line : 5'd0, rres_op[2:0]};
            rchk_hit    <= rres_hit;
            rchk_line   <= rres_line;
            rchk_bank   <= rres_miss ? 4'd0 : (4'd1 << rres_bank);
            rchk_park   <= rres_miss & rres_entries;
            rchk_direct <= rres_miss & ~rres_entries;
        end
    end

    // DIRECT REWINDS
    // The queue holds as many rewinds as can be in flight, so the lane never waits for the port.
    wire          direct_room;
    wire          rw_direct_push = rchk_valid & rchk_direct & direct_room;

    steer_fifo #(.WIDTH(`OP_W), .DEPTH(DIRECT_DEPTH)) u_direct (
        .clk(clk), .rst(rst),
        .in_valid(rw_direct_push), .in_data({rchk_op[83:8], 5'd0, rchk_op[2:0]}), .in_ready(direct_room),
        .out_valid(drw_valid), .out_data(drw_op), .out_ready(drw_ready)
    );

    // PARKED REWINDS
    // Keeps the buffer index of every parked rewind until the drain has finished it, 128 at most.
    // The rewind arbiter keeps room here and in the buffer for every credit in flight, so a
    // rewind never waits to park.
    wire          parked_room;
    wire          parked_any;
    wire [9:0]    parked_oldest;
    wire          parked_drained = parked_any & ~waiting(parked_oldest, miss_write, drain_index);
    wire          rw_park_grant;

    steer_fifo #(.WIDTH(10), .DEPTH(PARKED_MAX)) u_parked (
        .clk(clk), .rst(rst),
        .in_valid(rw_park_grant), .in_data(miss_write), .in_ready(parked_room),
        .out_valid(parked_any), .out_data(parked_oldest), .out_ready(parked_drained)
    );

    assign park_credit_valid = rw_park_grant;
    assign park_credit_link  = rchk_op[`OP_LINK];

    always @(posedge clk)
        if (rst)
            parked_count <= 8'd0;
        else
            parked_count <= parked_count + {7'd0, rw_park_grant} - {7'd0, parked_drained};

    // RING TAKES
    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : ring
            assign take_valid[r]         = lane_take[r] | rw_take[r];
            assign take_rewind[r]        = rw_take[r];
            assign take_conn[10*r +: 10] = lane_take[r] ? lane_take_conn[10*r +: 10] : rres_op[`OP_CONN];
            assign take_slot[11*r +: 11] = lane_take[r] ? lane_take_slot[11*r +: 11] : rres_op[18:8];
            assign take_path[4*r +: 4]   = lane_take[r] ? lane_take_path[4*r +: 4]   : rres_op[35:32];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            need_room <= 4'd0;
        else
            need_room <= lane_room_wait;
    end

    // PATH EVENTS
    reg  [63:0]   ack_seen;
    reg  [63:0]   send_seen;
    always @* begin
        ack_seen  = 64'd0;
        send_seen = 64'd0;
        for (i = 0; i < 4; i = i + 1) begin
            ack_seen  = ack_seen  | ({64{lane_ack_path[i]}}  & (64'd1 << lane_path[6*i +: 6]));
            send_seen = send_seen | ({64{lane_send_path[i]}} & (64'd1 << lane_path[6*i +: 6]));
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            path_ack  <= 64'd0;
            path_send <= 64'd0;
        end else begin
            path_ack  <= ack_seen;
            path_send <= send_seen;
        end
    end

    // BANK QUEUES
    // The rewind lane gets a bank queue only when no event lane asks for it.
    wire [15:0]   bank_grant;                // bank b in [4b+3:4b], one bit per lane
    wire [3:0]    bank_granted;              // per lane
    wire [3:0]    bank_rw_grant;             // per bank
    wire [3:0]    bank_push;
    wire [15:0]   bank_count_all;            // bank b in [4b+3:4b]

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            reg  [3:0]  request;
            reg  [83:0] chosen_op;
            reg  [1:0]  turn;
            reg  [3:0]  count;
            wire        room;
            integer     j;

            always @* begin
                for (j = 0; j < 4; j = j + 1)
                    request[j] = issue_route[6*j + b];
            end

            wire [3:0]  grant    = room ? round_robin(request, turn) : 4'd0;
            wire        rw_grant = room & rchk_valid & rchk_bank[b] & ~|request;
            assign bank_grant[4*b +: 4] = grant;
            assign bank_rw_grant[b]     = rw_grant;
            assign bank_push[b]         = room & (|request | rchk_valid & rchk_bank[b]);

            always @* begin
                chosen_op = {84{rw_grant}} & rchk_op;
                for (j = 0; j < 4; j = j + 1)
                    chosen_op = chosen_op | ({84{grant[j]}} & issue_op[84*j +: 84]);
            end

            always @(posedge clk) begin
                if (rst) begin
                    turn  <= 2'd0;
                    count <= 4'd0;
                end else begin
                    if (|grant)
                        turn <= turn_after(grant);
                    count <= count + {3'd0, bank_push[b]} - {3'd0, bank_valid[b] & bank_ready[b]};
                end
            end

            assign bank_count_all[4*b +: 4] = count;

            steer_fifo #(.WIDTH(`OP_W), .DEPTH(BANK_DEPTH)) u_queue (
                .clk(clk), .rst(rst),
                .in_valid(bank_push[b]), .in_data(chosen_op), .in_ready(room),
                .out_valid(bank_valid[b]), .out_data(bank_op[84*b +: 84]), .out_ready(bank_ready[b])
            );
        end
    endgenerate

    assign bank_granted = bank_grant[3:0] | bank_grant[7:4] | bank_grant[11:8] | bank_grant[15:12];

    // MISS BUFFER
    // Entries are whole operations, marked as replays, with the line cleared. One is parked per
    // cycle, round robin among the event lanes, and the rewind lane parks only when no event lane
    // parks. Events park only below 472 entries, so the last 40 are kept for the rewinds that hold
    // credits (32 at most) and the rewind arbiter's margin. The read side is a two-register
    // prefetch in front of the block RAM.
    reg  [83:0]   miss_store [0:MISS_DEPTH-1];
    reg  [9:0]    miss_read;                 // entries read from the RAM
    reg  [9:0]    miss_count;                // entries not yet taken by the drain
    reg  [1:0]    park_turn;
    reg  [3:0]    park_request;
    reg  [83:0]   park_entry;

    always @* begin
        for (i = 0; i < 4; i = i + 1)
            park_request[i] = issue_route[6*i + 4];
    end

    reg           event_room;

    // Whether an event lane parks is taken from the requests alone, without the turn, because it
    // reaches the buffer count and the rewind lane in the same cycle. The bank pushes are formed
    // the same way.
    wire          park_event    = event_room & |park_request;
    wire [3:0]    park_grant    = event_room ? round_robin(park_request, park_turn) : 4'd0;
    assign        rw_park_grant = ~miss_count[9] & rchk_valid & rchk_park & ~park_event & parked_room;
    wire          park_write    = park_event | rw_park_grant;
    wire [83:0]   park_op       = {1'b1, park_entry[82:8], 5'd0, park_entry[2:0]};
    wire [9:0]    park_conn     = park_entry[`OP_CONN];

    always @* begin
        park_entry = {84{rw_park_grant}} & rchk_op;
        for (i = 0; i < 4; i = i + 1)
            park_entry = park_entry | ({84{park_grant[i]}} & issue_op[84*i +: 84]);
    end

    always @(posedge clk) begin
        if (park_write)
            miss_store[miss_write[8:0]] <= park_op;
    end

    reg           word_valid;
    reg  [83:0]   word_op;
    reg  [9:0]    word_index;
    reg           out_valid;
    reg  [83:0]   out_op;
    reg  [9:0]    out_index;

    wire          mb_pop    = out_valid & mb_ready;
    wire          word_move = word_valid & (~out_valid | mb_ready);
    wire          ram_read  = (miss_read != miss_write) & (~word_valid | word_move);
    // The count's three possible next values and their thresholds are formed from registers, so
    // that the park and the pop only select among them.
    function [2:0] miss_levels;            // {xoff on, xoff off, event room}
        input [9:0] count;
        miss_levels = {count >= XOFF_ON, count >= XOFF_OFF, count < EVENT_ROOM};
    endfunction

    wire [9:0]    miss_up     = miss_count + 10'd1;
    wire [9:0]    miss_down   = miss_count - 10'd1;
    wire [2:0]    levels_up   = miss_levels(miss_up);
    wire [2:0]    levels_down = miss_levels(miss_down);
    wire [2:0]    levels_hold = miss_levels(miss_count);
    reg  [9:0]    miss_count_next;
    reg           xoff_on_next;
    reg           xoff_off_next;
    reg           event_room_next;

    always @*
        case ({park_write, mb_pop})
            2'b10:   {miss_count_next, xoff_on_next, xoff_off_next, event_room_next} = {miss_up, levels_up};
            2'b01:   {miss_count_next, xoff_on_next, xoff_off_next, event_room_next} = {miss_down, levels_down};
            default: {miss_count_next, xoff_on_next, xoff_off_next, event_room_next} = {miss_count, levels_hold};
        endcase

    always @(posedge clk) begin
        if (ram_read)
            word_op <= miss_store[miss_read[8:0]];
    end

    always @(posedge clk) begin
        if (ram_read)
            word_index <= miss_read;
        if (word_move) begin
            out_op    <= word_op;
            out_index <= word_index;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            miss_write  <= 10'd0;
            write_epoch <= 8'h80;
            drain_epoch <= 8'h80;
            miss_read   <= 10'd0;
            miss_count  <= 10'd0;
            word_valid  <= 1'b0;
            out_valid   <= 1'b0;
            park_turn   <= 2'd0;
            miss_xoff   <= 1'b0;
            event_room  <= 1'b0;
            drain_index <= 10'd0;
        end else begin
            if (park_write)
                miss_write <= miss_write + 10'd1;
            if (park_write && &miss_write)
                write_epoch <= write_epoch + 8'd1;
            miss_count  <= miss_count_next;
            drain_index <= mb_read_index;
            drain_epoch <= drain_epoch + {7'd0, mb_read_index < drain_index};
            if (ram_read)
                miss_read <= miss_read + 10'd1;
            if (ram_read)
                word_valid <= 1'b1;
            else if (word_move)
                word_valid <= 1'b0;
            if (word_move)
                out_valid <= 1'b1;
            else if (mb_ready)
                out_valid <= 1'b0;
            if (|park_grant)
                park_turn <= turn_after(park_grant);
            miss_xoff <= xoff_on_next | (miss_xoff & xoff_off_next);
            event_room <= event_room_next;
        end
    end

    assign mb_valid = out_valid;
    assign mb_op    = out_op;
    assign mb_index = out_index;
    assign mb_count = miss_count;

    // The rewind arbiter's room rule makes this wait impossible. A testbench of steering alone
    // (STEERING_ALONE) drives rewinds without that rule and may hold the lane here.
`ifndef SYNTHESIS
`ifndef STEERING_ALONE
    always @(posedge clk)
        if (!rst && rchk_valid && rchk_park && (!parked_room || miss_count[9])) begin
            $display("ERROR steering: a rewind waits for room to park (%0d parked, %0d in the buffer)",
                     parked_count, miss_count);
            $fatal(1);
        end
`endif
`endif

    // LAST PARK PER CONNECTION
    // The block RAMs are not cleared by reset. A stale index can only make a connection look as if
    // it had entries in the buffer, which parks its events after an insert, or a rewind, until the
    // drain passes that index. A connection that parked since the reset reads its own last index.
    // The rewind lane reads its own copy, because inserts use the read port of the first.
    reg  [9:0]    last_park [0:1023];
    reg  [9:0]    park_lookup;
    wire          insert_load;
    wire [9:0]    insert_next_conn;

    integer entry;
    initial begin
        for (entry = 0; entry < 1024; entry = entry + 1)
            last_park[entry] = 10'd0;
    end

    always @(posedge clk) begin
        if (park_write)
            last_park[park_conn] <= miss_write;
    end

    always @(posedge clk) begin
        if (insert_load)
            park_lookup <= last_park[insert_next_conn];
    end

    reg  [17:0]   last_park_rewind [0:1023];

    initial begin
        for (entry = 0; entry < 1024; entry = entry + 1)
            last_park_rewind[entry] = 18'd0;
    end

    always @(posedge clk) begin
        if (park_write)
            last_park_rewind[park_conn] <= write_serial;
    end

    always @(posedge clk) begin
        if (rres_load)
            rres_last <= last_park_rewind[rw_head[`OP_CONN]];
    end

    // PARK RECORD
    // Every parked entry of a connection that is in the map flags its line one cycle later. An
    // entry parked behind a flag also flags the line it was resolved to, even if that line has
    // left the map since, because later ops of its link may still carry that line.
    reg  [9:0]    record_index;
    reg           record_flagged;
    reg  [4:0]    record_line;
    reg  [23:0]   record_match;
    wire          park_flagged = |(park_grant & issue_flag_park) | (rw_park_grant & rchk_hit);

    always @(posedge clk) begin
        if (rst)
            record_valid <= 1'b0;
        else
            record_valid <= park_write;
        record_conn    <= park_conn;
        record_index   <= miss_write;
        record_flagged <= park_flagged;
        record_line    <= park_entry[`OP_LINE];
    end

    always @* begin
        for (i = 0; i < 24; i = i + 1)
            record_match[i] = record_valid & ((line_valid[i] & (line_conn[10*i +: 10] == record_conn)) |
                                              (record_flagged & record_line == i[4:0]));
    end

    // MAP INSERT
    // An insert waits in a small queue and reads last_park when it enters the stage. The index is
    // registered, because the block RAM's clock-to-out alone takes 4.3 ns, and compared in the
    // next cycle. The insert completes from its third cycle on, in a cycle without a broadcast for
    // another line. Parks of the connection after the read are caught from the park record, and a
    // stale compare only errs toward waiting.
    wire          insert_queued;
    wire [38:0]   insert_head;
    reg           insert_valid;
    reg  [1:0]    insert_step;
    reg           lookup_waiting;
    reg  [9:0]    lookup_index;
    reg  [4:0]    insert_line_r;
    reg  [9:0]    insert_conn_r;
    reg  [23:0]   insert_edge_r;
    reg           insert_bypass;
    reg  [9:0]    insert_bypass_index;
    wire          insert_room;
    /* verilator lint_off UNUSEDSIGNAL */
    reg           insert_overflow;           // testbench tap, an insert arrived with the queue full
    /* verilator lint_on UNUSEDSIGNAL */

    steer_fifo #(.WIDTH(39), .DEPTH(8)) u_insert (
        .clk(clk), .rst(rst),
        .in_valid(map_insert_valid), .in_data({map_insert_line, map_insert_conn, map_insert_edge}),
        .in_ready(insert_room),
        .out_valid(insert_queued), .out_data(insert_head), .out_ready(insert_load)
    );

    assign insert_fire      = insert_valid & insert_step[1] & (~edge_valid | edge_line == insert_line_r);
    assign insert_load      = insert_queued & (~insert_valid | insert_fire);
    assign insert_next_conn = insert_head[33:24];
    assign insert_line      = insert_line_r;
    assign insert_conn      = insert_conn_r;
    assign insert_edge      = insert_edge_r;

    wire          insert_record = record_valid & (record_conn == insert_conn_r);
    wire          insert_pend   = insert_record | insert_bypass | lookup_waiting;
    wire [9:0]    insert_index  = insert_record ? record_index :
                                  insert_bypass ? insert_bypass_index : lookup_index;

    always @(posedge clk) begin
        if (rst) begin
            insert_valid    <= 1'b0;
            insert_done     <= 1'b0;
            insert_behind   <= 1'b0;
            insert_overflow <= 1'b0;
        end else begin
            if (insert_load)
                insert_valid <= 1'b1;
            else if (insert_fire)
                insert_valid <= 1'b0;
            insert_done   <= insert_fire;
            insert_behind <= insert_fire & insert_pend;
            if (map_insert_valid && !insert_room)
                insert_overflow <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (insert_load)
            insert_step <= 2'd0;
        else if (!insert_step[1])
            insert_step <= insert_step + 2'd1;
        if (insert_step == 2'd0)
            lookup_index <= park_lookup;
        if (insert_step == 2'd1)
            lookup_waiting <= waiting(lookup_index, miss_write, drain_index);

        if (insert_load) begin
            insert_line_r <= insert_head[38:34];
            insert_conn_r <= insert_head[33:24];
            insert_edge_r <= insert_head[23:0];
            insert_bypass <= 1'b0;
        end else if (insert_record) begin
            insert_bypass       <= 1'b1;
            insert_bypass_index <= record_index;
        end
    end

    // SETTLING
    // After a map change, counts the ops that were in each lane until they have all left it.
    // Removed lines then wait for the bank queues to pass what they held at that moment.
    reg           settle_arm;
    reg  [11:0]   settle_count;              // lane k in [3k+2:3k]
    reg  [1:0]    settle_rewind;
    reg  [15:0]   bank_settle;               // bank b in [4b+3:4b]
    reg  [23:0]   remove_lanes;
    reg  [23:0]   remove_banks;

    wire [1:0]    rewind_occupancy = {1'b0, rres_valid} + {1'b0, rchk_valid};
    wire          settled = ~settle_arm & ~|settle_count & ~|settle_rewind;
    wire          remove_move = settled & |remove_lanes;

    always @(posedge clk) begin
        if (rst) begin
            settle_arm    <= 1'b0;
            settle_rewind <= 2'd0;
            remove_lanes  <= 24'd0;
            remove_banks  <= 24'd0;
        end else begin
            settle_arm <= insert_fire | map_remove_valid;
            if (settle_arm)
                settle_rewind <= rewind_occupancy - {1'b0, rchk_leave};
            else if (settle_rewind != 2'd0)
                settle_rewind <= settle_rewind - {1'b0, rchk_leave};

            remove_lanes <= (remove_move ? 24'd0 : remove_lanes) | remove_onehot;
            if (remove_move)
                remove_banks <= remove_banks | remove_lanes;
            else if (~|bank_settle)
                remove_banks <= 24'd0;
        end
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : settle
            wire lane_exit = issue_take[k];
            wire bank_exit = bank_valid[k] & bank_ready[k];

            always @(posedge clk) begin
                if (rst) begin
                    settle_count[3*k +: 3] <= 3'd0;
                    bank_settle[4*k +: 4]  <= 4'd0;
                end else begin
                    if (settle_arm)
                        settle_count[3*k +: 3] <= lane_occupancy[3*k +: 3] - {2'd0, lane_exit};
                    else if (settle_count[3*k +: 3] != 3'd0)
                        settle_count[3*k +: 3] <= settle_count[3*k +: 3] - {2'd0, lane_exit};
                    if (remove_move)
                        bank_settle[4*k +: 4] <= bank_count_all[4*k +: 4] - {3'd0, bank_exit};
                    else if (bank_settle[4*k +: 4] != 4'd0)
                        bank_settle[4*k +: 4] <= bank_settle[4*k +: 4] - {3'd0, bank_exit};
                end
            end

            always @(posedge clk) begin
                release_handle[14*k +: 14] <= issue_handle[14*k +: 14];
            end
        end
    endgenerate

    // A mapped line always reads busy, because an op may reach it in any cycle.
    assign line_busy = line_valid | remove_lanes | remove_banks;

    // FLAG SWEEP
    // One line per cycle may clear its flag, in three steps: read the line's last index, compare
    // it with the drain, decide. A line whose index was written during the first two steps is
    // skipped until the next round. Those writes are taken from a copy registered one cycle late,
    // to keep the park record's map compare out of the sweep. Nothing clears while a lane still
    // carries an op that was parked behind a flag, or while a stage holds an op of the swept line
    // that may yet read the flag, so that no later op of a link overtakes one routed to the
    // buffer.
    reg  [4:0]    sweep_line;
    reg  [4:0]    flag_parks;                // flagged ops between the check stage and the buffer
    reg  [9:0]    sweep_pick;
    reg  [4:0]    sweep_read_line;
    reg  [9:0]    sweep_read_last;
    reg  [4:0]    sweep_line_c;
    reg           sweep_passed;
    reg           sweep_dirty;
    reg           sweep_held;

    wire [23:0]   last_written = insert_onehot | record_match;
    reg  [23:0]   written_late;

    always @* begin
        sweep_pick = 10'd0;
        for (i = 0; i < 24; i = i + 1)
            sweep_pick = sweep_pick | ({10{sweep_line == i[4:0]}} & line_last[10*i +: 10]);
        sweep_held = (rres_valid & rres_hit & rres_line == sweep_line_c) |
                     (rchk_valid & rchk_hit & rchk_line == sweep_line_c);
        for (i = 0; i < 4; i = i + 1)
            sweep_held = sweep_held | (check_cached[i] & check_line_all[5*i +: 5] == sweep_line_c);
    end

    wire          sweep_clear = line_blocked[sweep_line_c] & ~line_hold[sweep_line_c] & ~sweep_held &
                                flag_parks == 5'd0 & sweep_passed & ~sweep_dirty &
                                ~written_late[sweep_line_c];
    wire [2:0]    flag_parks_in  = ones4(lane_flag_park_in);
    wire          flag_parks_out = |(park_grant & issue_flag_park);

    always @(posedge clk) begin
        if (rst) begin
            sweep_line <= 5'd0;
            flag_parks <= 5'd0;
        end else begin
            sweep_line <= (sweep_line == 5'd23) ? 5'd0 : sweep_line + 5'd1;
            flag_parks <= flag_parks + {2'd0, flag_parks_in} - {4'd0, flag_parks_out};
        end
        sweep_read_line  <= sweep_line;
        sweep_read_last  <= sweep_pick;
        written_late     <= last_written;
        sweep_line_c     <= sweep_read_line;
        sweep_passed     <= ~waiting(sweep_read_last, miss_write, drain_index);
        sweep_dirty      <= written_late[sweep_read_line];
    end

    generate
        for (n = 0; n < 24; n = n + 1) begin : flag
            always @(posedge clk) begin
                if (rst) begin
                    line_blocked[n] <= 1'b0;
                    line_hold[n]    <= 1'b0;
                end else if (insert_onehot[n]) begin
                    line_blocked[n] <= insert_pend;
                    line_hold[n]    <= 1'b1;
                end else begin
                    if (record_match[n])
                        line_blocked[n] <= 1'b1;
                    else if (sweep_clear && sweep_line_c == n)
                        line_blocked[n] <= 1'b0;
                    if (settled)
                        line_hold[n] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (insert_onehot[n])
                    line_last[10*n +: 10] <= insert_index;
                else if (record_match[n])
                    line_last[10*n +: 10] <= record_index;
            end
        end
    endgenerate

    // TAKE, DROP AND HAND-BACK
    reg  [3:0]    drop_take;
    reg  [3:0]    behind_take;
    reg  [3:0]    error_take;
    reg  [31:0]   count_behind;
    reg  [31:0]   count_error;

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            drop_take[i]   = issue_route[6*i + 5];
            behind_take[i] = issue_valid[i] && issue_outcome[2*i +: 2] == OUT_BEHIND;
            error_take[i]  = issue_valid[i] && issue_outcome[2*i +: 2] == OUT_ERROR;
        end
    end

    assign issue_take = drop_take | park_grant | bank_granted;
    assign rchk_leave = |bank_rw_grant | rw_park_grant | rw_direct_push;

    always @(posedge clk) begin
        if (rst) begin
            count_behind  <= 32'd0;
            count_error   <= 32'd0;
            release_valid <= 4'd0;
        end else begin
            count_behind  <= count_behind + {29'd0, ones4(behind_take)};
            count_error   <= count_error + {29'd0, ones4(error_take)};
            release_valid <= drop_take & issue_send;
        end
    end

    // MONITOR
    reg  [2:0]    park_lane;
    always @* begin
        park_lane = 3'd4;
        for (i = 3; i >= 0; i = i - 1)
            if (park_grant[i])
                park_lane = i[2:0];
    end

    assign mon_take       = issue_take;
    assign mon_outcome    = issue_outcome;
    assign mon_edge       = issue_edge;
    assign mon_line       = issue_line;
    assign mon_rw_valid   = rchk_leave;
    assign mon_rw_parked  = rw_park_grant;
    assign mon_rw_direct  = rw_direct_push;
    assign mon_rw_op      = rchk_op;
    assign mon_park_valid = park_write;
    assign mon_park_lane  = park_lane;
    assign mon_park_index = miss_write;
    assign mon_park_op    = park_op;
    assign mon_behind     = line_behind;
    assign mon_nohandle   = lane_nohandle;

endmodule
