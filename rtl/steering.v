// Event steering from the four receive links into the four slot-table bank queues.

`include "tracker_defs.vh"

module steering (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   ev_valid,
    input  wire [255:0] ev_data,        // link k in [64k+63:64k]
    output wire [3:0]   ev_ready,

    output wire [3:0]   bank_valid,
    output wire [263:0] bank_op,        // bank b in [66b+65:66b]
    input  wire [3:0]   bank_ready,

    input  wire         edge_valid,
    input  wire [4:0]   edge_line,
    input  wire [23:0]  edge_psn,

    output reg          alloc_valid,
    output reg  [4:0]   alloc_line,
    output reg  [9:0]   alloc_conn,

    output reg          miss_xoff,

    output wire [3:0]   mon_take,
    output wire [7:0]   mon_outcome,
    output wire [95:0]  mon_edge,
    output wire [19:0]  mon_line
);

    localparam OUT_DISPATCH = 2'd0;
    localparam OUT_BEHIND   = 2'd1;
    localparam OUT_ERROR    = 2'd2;
    localparam OUT_PARKED   = 2'd3;

    localparam ISSUE_W      = 6 + 2 + 24 + `OP_W;    // route, outcome, edge used, bank operation
    localparam ISSUE_DEPTH  = 4;
    localparam MISS_DEPTH   = 512;
    localparam XOFF_ON      = 256;
    localparam XOFF_OFF     = 128;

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

    // CONNECTION MAP
    reg  [23:0]   line_valid;
    reg  [239:0]  line_conn;                 // line i in [10i+9:10i]
    reg  [23:0]   alloc_onehot;

    wire [23:0]   line_free  = ~line_valid;
    wire [23:0]   free_first = line_free & (~line_free + 24'd1);
    wire          free_any   = |line_free;
    reg  [4:0]    free_index;

    integer i;
    always @* begin
        free_index = 5'd0;
        for (i = 0; i < 24; i = i + 1)
            free_index = free_index | ({5{free_first[i]}} & i[4:0]);
    end

    // Allocation goes to the lowest lane. It cannot starve a lane for long, because lines are never
    // freed in this build and at most 24 allocations ever happen.
    wire [3:0]    alloc_request;
    wire [39:0]   resolve_conn;              // lane k in [10k+9:10k]
    wire [3:0]    alloc_grant = alloc_request & (~alloc_request + 4'd1);
    wire          alloc_fire  = |alloc_request;
    reg  [9:0]    winner_conn;

    always @* begin
        winner_conn = 10'd0;
        for (i = 0; i < 4; i = i + 1)
            winner_conn = winner_conn | ({10{alloc_grant[i]}} & resolve_conn[10*i +: 10]);
    end

    always @(posedge clk) begin
        if (rst) begin
            line_valid   <= 24'd0;
            alloc_valid  <= 1'b0;
            alloc_line   <= 5'd0;
            alloc_conn   <= 10'd0;
            alloc_onehot <= 24'd0;
        end else begin
            alloc_valid <= alloc_fire;
            if (alloc_fire) begin
                line_valid   <= line_valid | free_first;
                alloc_line   <= free_index;
                alloc_conn   <= winner_conn;
                alloc_onehot <= free_first;
            end
        end
    end

    genvar n;
    generate
        for (n = 0; n < 24; n = n + 1) begin : line
            always @(posedge clk) begin
                if (alloc_fire && free_first[n])
                    line_conn[10*n +: 10] <= winner_conn;
            end
        end
    endgenerate

    // EDGE COPIES
    // The LUT RAM has one write port, which the scan's broadcast owns. A line is marked fresh at
    // allocation instead and reads as edge 0 until its first broadcast.
    reg  [23:0]   edge_copy [0:31];
    reg  [23:0]   line_fresh;
    wire [23:0]   edge_written = edge_valid ? (24'd1 << edge_line) : 24'd0;

    always @(posedge clk) begin
        if (edge_valid)
            edge_copy[edge_line] <= edge_psn;
    end

    always @(posedge clk) begin
        if (rst)
            line_fresh <= 24'd0;
        else
            line_fresh <= (line_fresh & ~edge_written) | (alloc_fire ? free_first : 24'd0);
    end

    // LANES
    wire [3:0]    issue_valid;
    wire [3:0]    issue_take;
    wire [23:0]   issue_route;               // lane k in [6k+5:6k], bit 4 park, bit 5 drop
    wire [7:0]    issue_outcome;
    wire [95:0]   issue_edge;
    wire [263:0]  issue_op;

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
            reg  [4:0]  head_line;
            integer     j;
            always @* begin
                head_line = 5'd0;
                for (j = 0; j < 24; j = j + 1) begin
                    head_match[j] = line_valid[j] & (line_conn[10*j +: 10] == head_event[`EV_CONN]);
                    head_line     = head_line | ({5{head_match[j]}} & j[4:0]);
                end
            end

            // resolve
            // A held event takes the allocation made in the cycle before, because its own lookup
            // could not see it. Lines are never freed in this build, so the map only grows.
            reg         res_valid;
            reg  [41:0] res_event;
            reg  [23:0] res_match;
            reg  [4:0]  res_line;
            reg         res_hit;
            reg         res_idle;
            reg         res_park;

            wire        check_free;
            wire        res_fix  = alloc_valid & (alloc_conn == res_event[`EV_CONN]);
            wire        res_want = res_valid & ~res_hit & ~res_idle & ~res_park & ~res_fix;
            wire        res_move = res_valid & (res_hit | res_idle | res_park) & check_free;
            wire        res_load = ~res_valid | res_move;

            assign head_take        = head_valid & res_load;
            assign alloc_request[k] = res_want & free_any;
            assign resolve_conn[10*k +: 10] = res_event[`EV_CONN];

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
                    res_line  <= head_line;
                    res_hit   <= |head_match;
                    res_idle  <= head_event[`EV_TYPE] == `EV_IDLE;
                    res_park  <= 1'b0;
                end else begin
                    if (res_fix) begin
                        res_match <= alloc_onehot;
                        res_line  <= alloc_line;
                        res_hit   <= 1'b1;
                    end
                    if (res_want && !free_any)
                        res_park <= 1'b1;
                end
            end

            wire        res_fresh = |(res_match & line_fresh);
            wire [23:0] res_edge  = (res_hit && !res_fresh) ? edge_copy[res_line] : 24'd0;

            // window check
            reg         check_valid;
            reg  [41:0] check_event;
            reg  [4:0]  check_line;
            reg  [23:0] check_edge;
            reg  [23:0] check_distance;
            reg         check_idle;
            reg         check_park;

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
                    check_edge     <= res_edge;
                    check_distance <= res_event[`EV_PSN] - res_edge;
                    check_idle     <= res_idle;
                    check_park     <= res_park;
                end
            end

            wire [10:0] unused_offset = check_distance[10:0];
            wire [1:0]  check_type = check_event[`EV_TYPE];
            wire        in_window  = ~|check_distance[23:11];
            reg  [1:0]  outcome;
            always @* begin
                if (check_park)
                    outcome = OUT_PARKED;
                else if (check_idle)
                    outcome = OUT_ERROR;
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

            // handle stamp
            // Only sends and resends that go to a bank take a handle. ACKs carry handle and ring 0.
            reg  [13:0] handle_next;
            wire        stamp = (outcome == OUT_DISPATCH) &&
                                (check_type == `EV_SEND || check_type == `EV_RESEND);

            always @(posedge clk) begin
                if (rst)
                    handle_next <= 14'd0;
                else if (check_move && stamp)
                    handle_next <= (handle_next == `HANDLES - 1) ? 14'd0 : handle_next + 14'd1;
            end

            wire [2:0]  opcode = (check_type == `EV_ACK)    ? `OPC_ACK :
                                 (check_type == `EV_RESEND) ? `OPC_RESEND : `OPC_SEND;
            wire [65:0] check_op = {
                stamp ? LINK : 2'd0,
                stamp ? handle_next : 14'd0,
                check_event[`EV_CONN],
                LINK,
                check_event[`EV_PATH],
                check_event[`EV_PSN],
                check_line,
                opcode
            };

            // issue
            wire [ISSUE_W-1:0] issue_data;

            steer_fifo #(.WIDTH(ISSUE_W), .DEPTH(ISSUE_DEPTH)) u_issue (
                .clk(clk), .rst(rst),
                .in_valid(check_valid), .in_data({route, outcome, check_edge, check_op}),
                .in_ready(issue_room),
                .out_valid(issue_valid[k]), .out_data(issue_data), .out_ready(issue_take[k])
            );

            assign issue_route[6*k +: 6]   = issue_data[ISSUE_W-1 -: 6];
            assign issue_outcome[2*k +: 2] = issue_data[`OP_W + 24 +: 2];
            assign issue_edge[24*k +: 24]  = issue_data[`OP_W +: 24];
            assign issue_op[66*k +: 66]    = issue_data[`OP_W-1:0];
        end
    endgenerate

    // BANK QUEUES
    wire [15:0]   bank_grant;                // bank b in [4b+3:4b], one bit per lane
    wire [3:0]    bank_granted;              // per lane

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            reg  [3:0]  request;
            reg  [65:0] chosen_op;
            reg  [1:0]  turn;
            wire        room;
            integer     j;

            always @* begin
                for (j = 0; j < 4; j = j + 1)
                    request[j] = issue_route[6*j + b];
            end

            wire [3:0]  grant = room ? round_robin(request, turn) : 4'd0;
            assign bank_grant[4*b +: 4] = grant;

            always @* begin
                chosen_op = 66'd0;
                for (j = 0; j < 4; j = j + 1)
                    chosen_op = chosen_op | ({66{grant[j]}} & issue_op[66*j +: 66]);
            end

            always @(posedge clk) begin
                if (rst)
                    turn <= 2'd0;
                else if (|grant)
                    turn <= turn_after(grant);
            end

            steer_fifo #(.WIDTH(`OP_W), .DEPTH(8)) u_queue (
                .clk(clk), .rst(rst),
                .in_valid(|grant), .in_data(chosen_op), .in_ready(room),
                .out_valid(bank_valid[b]), .out_data(bank_op[66*b +: 66]), .out_ready(bank_ready[b])
            );
        end
    endgenerate

    assign bank_granted = bank_grant[3:0] | bank_grant[7:4] | bank_grant[11:8] | bank_grant[15:12];

    // MISS BUFFER
    // Nothing reads the buffer until eviction exists, so its fill level is also the write address.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [44:0]   miss_store [0:MISS_DEPTH-1];   // bank operation without line, handle and ring
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [9:0]    miss_count;
    reg  [1:0]    park_turn;
    reg  [3:0]    park_request;
    reg  [44:0]   park_entry;

    always @* begin
        for (i = 0; i < 4; i = i + 1)
            park_request[i] = issue_route[6*i + 4];
    end

    wire [3:0]    park_grant = miss_count[9] ? 4'd0 : round_robin(park_request, park_turn);
    wire          park_write = |park_grant;
    wire [9:0]    miss_count_next = miss_count + {9'd0, park_write};

    always @* begin
        park_entry = 45'd0;
        for (i = 0; i < 4; i = i + 1)
            park_entry = park_entry | ({45{park_grant[i]}} &
                                       {issue_op[66*i + 8 +: 42], issue_op[66*i +: 3]});
    end

    always @(posedge clk) begin
        if (park_write)
            miss_store[miss_count[8:0]] <= park_entry;
    end

    always @(posedge clk) begin
        if (rst) begin
            miss_count <= 10'd0;
            park_turn  <= 2'd0;
            miss_xoff  <= 1'b0;
        end else begin
            miss_count <= miss_count_next;
            if (park_write)
                park_turn <= turn_after(park_grant);
            miss_xoff <= (miss_count_next >= XOFF_ON) | (miss_xoff & (miss_count_next >= XOFF_OFF));
        end
    end

    // TAKE AND DROP COUNTERS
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

    always @(posedge clk) begin
        if (rst) begin
            count_behind <= 32'd0;
            count_error  <= 32'd0;
        end else begin
            count_behind <= count_behind + {29'd0, ones4(behind_take)};
            count_error  <= count_error + {29'd0, ones4(error_take)};
        end
    end

    // MONITOR
    assign mon_take    = issue_take;
    assign mon_outcome = issue_outcome;
    assign mon_edge    = issue_edge;
    assign mon_line    = {issue_op[66*3 + 3 +: 5], issue_op[66*2 + 3 +: 5],
                          issue_op[66*1 + 3 +: 5], issue_op[3 +: 5]};

endmodule
