// Handle ring of one plane, with the request check and the timeout, silence, lost-link and early walks.

`include "tracker_defs.vh"

module timeout_manager #(
    parameter PLANE      = 0,
    parameter EARLY_FREE = 192           // free positions at which early rewinds start, 0 = only need_room
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         take_valid,
    input  wire [9:0]   take_conn,
    input  wire [10:0]  take_slot,
    input  wire [3:0]   take_path,
    input  wire         take_rewind,
    output wire [13:0]  head,
    output reg          room_send,          // at least 64 free positions
    output reg          room_rewind,        // at least 2 free positions

    input  wire [5:0]   rel_valid,
    input  wire [83:0]  rel_handle,         // source k in [14k+13:14k]

    input  wire         chk_valid,
    input  wire [13:0]  chk_handle,
    output wire         chk_ready,
    output reg          chk_done,           // answer strobe, four cycles after the accept
    output reg          chk_live,
    output reg          chk_rewind,
    output reg  [9:0]   chk_conn,
    output reg  [10:0]  chk_slot,

    output wire         cand_valid,
    input  wire         cand_ready,
    output wire [13:0]  cand_handle,
    output wire [9:0]   cand_conn,
    output wire [10:0]  cand_slot,
    output wire [5:0]   cand_path,
    output wire         cand_whole,
    output wire [1:0]   cand_reason,

    input  wire         age_tick,
    input  wire [7:0]   handle_timeout,
    input  wire [7:0]   path_silence,
    input  wire [15:0]  path_ack,
    input  wire [15:0]  path_send,
    input  wire         lost_walk,
    input  wire         need_room,
    input  wire         early_done,         // commit of the early rewind in flight seen
    output wire         early_pending,      // early rewind issued, its commit not yet seen
    output wire [13:0]  early_handle,

    input  wire         orphan_valid,
    input  wire [13:0]  orphan_handle,
    output wire         orphan_ready,

    output wire         mon_take_valid,
    output wire [13:0]  mon_take_handle,
    output wire [25:0]  mon_take_entry,     // rewind flag, path, connection, slot
    output wire [1:0]   mon_release_valid,
    output wire [27:0]  mon_release_handle,
    output wire         mon_cand_valid,
    output wire [13:0]  mon_head,
    output wire [13:0]  mon_tail,
    output wire [1:0]   mon_walk,           // lost-link walk running, silence walk running
    output wire         mon_silence_start,  // silence walk starts, to the head of this cycle
    output wire [15:0]  mon_silence_paths,  // paths of the walk that starts
    output wire         mon_orphan_accept,
    output wire         mon_orphan_refuse,
    output wire         mon_ready,
    output reg          mon_overflow
);

    localparam [13:0] SEND_LIMIT   = `HANDLES - 64;
    localparam [13:0] REWIND_LIMIT = `HANDLES - 2;
    localparam [13:0] LOW_LIMIT    = `HANDLES - EARLY_FREE;
    localparam        CAND_DEPTH = 8;

    localparam [2:0] READ_NONE    = 3'd0;
    localparam [2:0] READ_CHECK   = 3'd1;
    localparam [2:0] READ_EARLY   = 3'd2;
    localparam [2:0] READ_LOST    = 3'd3;
    localparam [2:0] READ_TIMEOUT = 3'd4;
    localparam [2:0] READ_SILENCE = 3'd5;
    localparam [2:0] READ_ORPHAN  = 3'd6;

    localparam [1:0] REASON_TIMEOUT = 2'd0;
    localparam [1:0] REASON_SILENCE = 2'd1;
    localparam [1:0] REASON_LOST    = 2'd2;
    localparam [1:0] REASON_EARLY   = 2'd3;

    // A ring position is its 14-bit handle. Every walk, the tail and the head lie within one ring
    // of each other, so positions are ordered by equality tests and distances modulo the ring. The
    // lap bit of a position is what a release writes into the done bit, so a position is live while
    // its done bit differs from the lap in which it was taken, and a take needs no write.
    // The ring is three times 4,096 entries, so a step carries out of the low 12 bits into a
    // count of thirds.
    function [13:0] step;
        input [13:0] point;
        reg   [12:0] low;
        begin
            low  = {1'b0, point[11:0]} + 13'd1;
            step = {low[12] ? (point[13] ? 2'd0 : point[13:12] + 2'd1) : point[13:12], low[11:0]};
        end
    endfunction

    // Small counts and comparisons are built from LUTs. A carry chain of four or five cells costs
    // more than the logic once its ends are packed.
    function [7:0] count_up;
        input [7:0] count;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                count_up[bit_index] = count[bit_index] ^ (&(count | ~((8'd1 << bit_index) - 8'd1)));
        end
    endfunction

    // Ages count to 256, one past the largest timer value, so that a handle or path taken or
    // reset just before a tick has waited at least the full timer when its age passes it.
    function [8:0] age_up;
        input [8:0] count;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1)
                age_up[bit_index] = count[bit_index] ^ (&(count | ~((9'd1 << bit_index) - 9'd1)));
        end
    endfunction

    function [8:0] age_down;
        input [8:0] count;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1)
                age_down[bit_index] = count[bit_index] ^ ~|(count & ((9'd1 << bit_index) - 9'd1));
        end
    endfunction

    function at_least;                      // a >= b
        input [13:0] a;
        input [13:0] b;
        integer bit_index;
        reg     greater, equal;
        begin
            greater = 1'b0;
            equal   = 1'b1;
            for (bit_index = 13; bit_index >= 0; bit_index = bit_index - 1) begin
                greater = greater | equal & a[bit_index] & ~b[bit_index];
                equal   = equal & (a[bit_index] ~^ b[bit_index]);
            end
            at_least = greater | equal;
        end
    endfunction

    function [13:0] distance;               // from a forward to b, modulo the ring
        input [13:0] a;
        input [13:0] b;
        reg   [14:0] raw;
        begin
            raw      = {1'b0, b} - {1'b0, a};
            distance = {raw[13:12] + {2{raw[14]}}, raw[11:0]};
        end
    endfunction

    // CLEAR AFTER RESET
    // Every done bit is set to 1, the lap before the first, so that no position reads as live. Both
    // ports write, which takes 6,144 cycles.
    reg  [12:0] clear_count;
    reg         ready;

    always @(posedge clk)
        if (rst) begin
            clear_count <= 13'd0;
            ready       <= 1'b0;
        end else if (!ready) begin
            clear_count <= clear_count + 13'd1;
            ready       <= clear_count == 13'd6143;
        end

    assign mon_ready = ready;

    // HEAD
    // head_seq counts takes. The tick table records it, so that orphan ages are exact over more
    // than one ring.
    reg  [13:0] head_pos;
    reg         head_lap;
    reg  [15:0] head_seq;
    reg         take_held;                  // take of the last cycle, not yet in occupancy
    wire        take = take_valid & ready;

    always @(posedge clk)
        if (rst) begin
            head_pos <= 14'd0;
            head_lap <= 1'b0;
            head_seq <= 16'd0;
        end else if (take) begin
            head_pos <= step(head_pos);
            head_lap <= head_lap ^ (head_pos == `HANDLES - 1);
            head_seq <= head_seq + 16'd1;
        end

    // The take comes from steering across the die, so only the head moves on it. Occupancy and the
    // room flags follow from the registered copy.
    always @(posedge clk)
        take_held <= take & ~rst;

    assign head = head_pos;

    function lap_of;
        input [13:0] pos;
        lap_of = head_lap ^ (pos >= head_pos);
    endfunction

    // ENTRY RAM
    // 6 rows of three 2K x 9 blocks, each its own array so that it maps to one DP16KD.
    reg         take_write;
    reg  [13:0] take_pos;
    reg  [26:0] take_entry;

    always @(posedge clk) begin
        take_write <= take & ~rst;
        take_pos   <= head_pos;
        take_entry <= {1'b0, take_rewind, take_path, take_conn, take_slot};
    end

    reg  [13:0] read_pos;                   // port B address, from the command registers below
    wire [161:0] row_q;

    genvar row, col;
    generate
        for (row = 0; row < 6; row = row + 1) begin : g_row
            for (col = 0; col < 3; col = col + 1) begin : g_col
                reg [8:0] mem [0:2047];
                reg [8:0] q;

                always @(posedge clk)
                    if (take_write && take_pos[13:11] == row)
                        mem[take_pos[10:0]] <= take_entry[9*col +: 9];

                always @(posedge clk)
                    q <= mem[read_pos[10:0]];

                assign row_q[27*row + 9*col +: 9] = q;
            end
        end
    endgenerate

    // DONE RAM
    // Read during write is never used: a port that writes ignores its own output, and a read that
    // meets a write of the other port on the same address is marked done by the bypass flags.
    (* no_rw_check *)
    reg         done_mem [0:16383];
    reg         done_qa, done_qb;

    // PORT COMMANDS
    // Ports are granted a cycle ahead, and both RAMs are driven from these registers. Reads carry a
    // two-bit generation of their walk, so up to three restarts can pass while they are in flight.
    reg         cmd_a_write, cmd_a_read, cmd_a_data, cmd_a_lap, cmd_a_release;
    reg  [1:0]  cmd_a_gen, cmd_b_gen;
    reg  [13:0] cmd_a_address;
    reg         cmd_b_write, cmd_b_data, cmd_b_lap, cmd_b_release;
    reg  [2:0]  cmd_b_kind;
    reg  [13:0] cmd_b_point;

    always @(posedge clk) begin
        if (cmd_a_write)
            done_mem[cmd_a_address] <= cmd_a_data;
        done_qa <= done_mem[cmd_a_address];
    end

    always @(posedge clk) begin
        if (cmd_b_write)
            done_mem[cmd_b_point] <= cmd_b_data;
        done_qb <= done_mem[cmd_b_point];
    end

    always @* read_pos = cmd_b_point;

    // RELEASE QUEUES
    // 16 entries each in LUT RAM. The head is read from the RAM without a register, because it feeds
    // only the port registers. A queue refuses in the cycle after reset.
    wire [5:0]  queue_valid;
    wire [83:0] queue_handle;
    wire [5:0]  queue_ready;
    reg  [5:0]  queue_pop;
    reg         queue_open;

    always @(posedge clk)
        queue_open <= ~rst;

    genvar source;
    generate
        for (source = 0; source < 6; source = source + 1) begin : g_release
            wire [13:0] handle = rel_handle[14*source +: 14];
            wire        push   = rel_valid[source] && handle < `HANDLES;

            (* ram_style = "distributed" *)
            reg  [13:0] store [0:15];
            reg  [4:0]  write_ptr, read_ptr;

            assign queue_valid[source] = write_ptr != read_ptr;
            assign queue_ready[source] = queue_open && write_ptr != {~read_ptr[4], read_ptr[3:0]};
            assign queue_handle[14*source +: 14] = store[read_ptr[3:0]];

            always @(posedge clk)
                if (push && queue_ready[source])
                    store[write_ptr[3:0]] <= handle;

            always @(posedge clk)
                if (rst) begin
                    write_ptr <= 5'd0;
                    read_ptr  <= 5'd0;
                end else begin
                    if (push && queue_ready[source])
                        write_ptr <= write_ptr ^ {&write_ptr[3:0], &write_ptr[2:0], &write_ptr[1:0], write_ptr[0], 1'b1};
                    if (queue_pop[source])
                        read_ptr <= read_ptr ^ {&read_ptr[3:0], &read_ptr[2:0], &read_ptr[1:0], read_ptr[0], 1'b1};
                end

`ifndef SYNTHESIS
            always @(posedge clk)
                if (!rst && push && !queue_ready[source]) begin
                    $display("ERROR timeout_manager %0d: release queue %0d overflows", PLANE, source);
                    $fatal(1);
                end
`endif
        end
    endgenerate

    always @(posedge clk)
        if (rst)
            mon_overflow <= 1'b0;
        else if (|(rel_valid & ~queue_ready))
            mon_overflow <= 1'b1;

    // Sources are split in two groups, each with one port: banks 0 and 1 and the SRAM path on port A,
    // banks 2 and 3 and steering on port B. Each group takes one head per cycle in rotating order.
    // Port B writes when no read needs it, and ahead of the walks while one of its queues backs up.
    function [1:0] pick3;
        input [2:0] valid;
        input [1:0] turn;
        begin
            case (turn)
                2'd1:    pick3 = valid[1] ? 2'd1 : valid[2] ? 2'd2 : 2'd0;
                2'd2:    pick3 = valid[2] ? 2'd2 : valid[0] ? 2'd0 : 2'd1;
                default: pick3 = valid[0] ? 2'd0 : valid[1] ? 2'd1 : 2'd2;
            endcase
        end
    endfunction

    wire [2:0]  group_a_valid = {queue_valid[4], queue_valid[1], queue_valid[0]};
    wire [2:0]  group_b_valid = {queue_valid[5], queue_valid[3], queue_valid[2]};
    wire [41:0] group_a_handle = {queue_handle[69:56], queue_handle[27:0]};
    wire [41:0] group_b_handle = {queue_handle[83:70], queue_handle[55:28]};
    reg  [1:0]  turn_a, turn_b;

    wire        found_a  = |group_a_valid;
    wire        found_b  = |group_b_valid;
    wire [1:0]  pick_a   = pick3(group_a_valid, turn_a);
    wire [1:0]  pick_b   = pick3(group_b_valid, turn_b);
    wire [13:0] handle_a = group_a_handle[14*pick_a +: 14];
    wire [13:0] handle_b = group_b_handle[14*pick_b +: 14];

    // A check waits until no release is queued, so that it sees every release committed before
    // the edge that accepts it. Releases drain two per cycle, so the wait is short.
    assign chk_ready = ready & ~found_a & ~found_b;

    // WALK STATE
    reg  [13:0] tail_point, tail_issue;
    reg  [1:0]  tail_gen;
    reg         tail_more, tail_filled;
    reg  [13:0] occupancy;                  // head minus tail, less a held take
    reg  [13:0] walk_point, walk_issue;
    reg  [15:0] walk_seq;                   // take count of walk_point
    reg  [1:0]  walk_gen;
    reg         walk_blocked, walk_more, poll_ok;
    reg  [2:0]  poll_wait;
    reg         lost_on, lost_any;
    reg  [13:0] lost_point, lost_end;
    reg  [1:0]  lost_gen;
    reg         silence_on, silence_any;
    reg  [13:0] silence_point, silence_end;
    reg  [1:0]  silence_gen;
    reg  [15:0] silence_mask;
    reg         early_wait, early_busy;
    reg         fair_turn;
    reg  [3:0]  cand_used;
    reg  [2:0]  kind1, kind2;

    wire        cand_room = cand_used < CAND_DEPTH;
    wire [15:0] path_fire;
    wire        lost_start    = ready && lost_walk && !lost_on;
    wire        silence_start = ready && !silence_on && path_fire != 16'd0;
    wire        full_start    = lost_start || silence_start;

    // ORPHAN STATE
    // One orphan at a time: a read of its done bit and entry on port B, then, if accepted, a
    // write of the done bit ahead of the walks.
    reg         orphan_busy, orphan_write;
    reg  [13:0] orphan_pos;
    reg         orphan_lap;
    wire        orphan_result = kind2 == READ_ORPHAN;

    assign orphan_ready = ready & ~(chk_valid & ~found_a & ~found_b) & ~orphan_busy;

    // PORT GRANT
    wire orphan_read   = orphan_valid & orphan_ready;
    // Early rewinds start while 192 positions are still free, so that a ring held full by one old
    // live handle frees it before a send has to wait for room, and a lane holding ACKs behind that
    // send does not stall.
    reg  room_low;
    wire early_request = (need_room | room_low) & ~early_wait & ~early_busy & tail_filled & cand_room;
    wire lost_request  = lost_on & lost_any & cand_room;
    wire full_request  = lost_request | (silence_on & silence_any & cand_room);
    wire walk_request  = (~walk_blocked & walk_more | walk_blocked & poll_ok & poll_wait == 3'd0)
                         & cand_room;
    wire release_a     = ready & found_a;
    wire tail_read     = ready & ~found_a & tail_more;

    reg  [2:0]  grant;
    reg         release_b;
    reg  [13:0] grant_point;
    reg         grant_lap;

    // Each candidate's lap is compared with the head beside the grant, so that only a one-bit
    // select follows the grant's priority chain. The compares are written out rather than calls of
    // lap_of, because a simulator re-evaluates a continuous assignment only when a function's
    // arguments change, not when head_pos does.
    wire walk_lap        = head_lap ^ (walk_issue >= head_pos);
    wire check_lap       = head_lap ^ (chk_handle >= head_pos);
    wire orphan_read_lap = head_lap ^ (orphan_handle >= head_pos);
    wire tail_lap        = head_lap ^ (tail_point >= head_pos);
    wire lost_lap        = head_lap ^ (lost_point >= head_pos);
    wire silence_lap     = head_lap ^ (silence_point >= head_pos);

    always @* begin
        grant       = READ_NONE;
        release_b   = 1'b0;
        grant_point = walk_issue;
        grant_lap   = walk_lap;
        if (!ready) begin
            grant = READ_NONE;
        end else if (chk_valid && !found_a && !found_b) begin
            grant       = READ_CHECK;
            grant_point = chk_handle;
            grant_lap   = check_lap;
        end else if (orphan_write) begin
            grant       = READ_NONE;
        end else if (orphan_read) begin
            grant       = READ_ORPHAN;
            grant_point = orphan_handle;
            grant_lap   = orphan_read_lap;
        end else if (found_b) begin
            release_b   = 1'b1;
        end else if (early_request) begin
            grant       = READ_EARLY;
            grant_point = tail_point;
            grant_lap   = tail_lap;
        end else if (full_request && (!walk_request || fair_turn)) begin
            grant       = lost_request ? READ_LOST : READ_SILENCE;
            grant_point = lost_request ? lost_point : silence_point;
            grant_lap   = lost_request ? lost_lap : silence_lap;
        end else if (walk_request) begin
            grant       = READ_TIMEOUT;
        end

        queue_pop = {release_b && pick_b == 2'd2, release_a && pick_a == 2'd2,
                     release_b && pick_b == 2'd1, release_b && pick_b == 2'd0,
                     release_a && pick_a == 2'd1, release_a && pick_a == 2'd0};
    end

    // The orphan's write gives way only to a check that is granted. A check held while releases are
    // queued must not hold the write, or port B would wait on itself.
    wire check_granted  = chk_valid & ~found_a & ~found_b;
    wire orphan_granted = ready & ~check_granted & orphan_write;

    // Port A either releases or reads the tail, so one lap serves both.
    wire [13:0] address_a = release_a ? handle_a : tail_issue;
    wire        lap_a     = head_lap ^ (address_a >= head_pos);

    always @(posedge clk) begin
        if (!ready || rst) begin
            cmd_a_write   <= 1'b1;
            cmd_a_read    <= 1'b0;
            cmd_a_address <= {1'b0, clear_count};
            cmd_a_data    <= 1'b1;
            cmd_a_release <= 1'b0;
            cmd_b_write   <= 1'b1;
            cmd_b_kind    <= READ_NONE;
            cmd_b_point   <= {1'b0, clear_count} + 14'd6144;
            cmd_b_data    <= 1'b1;
            cmd_b_release <= 1'b0;
        end else begin
            cmd_a_write   <= release_a;
            cmd_a_read    <= tail_read;
            cmd_a_address <= address_a;
            cmd_a_data    <= lap_a;
            cmd_a_release <= release_a;
            cmd_b_write   <= release_b | orphan_granted;
            cmd_b_kind    <= grant;
            cmd_b_point   <= orphan_granted ? orphan_pos : release_b ? handle_b : grant_point;
            cmd_b_data    <= orphan_granted ? orphan_lap : lap_of(handle_b);
            cmd_b_release <= release_b | orphan_granted;
        end
        cmd_a_lap <= lap_a;
        cmd_a_gen <= tail_gen;
        cmd_b_lap <= grant_lap;
        cmd_b_gen <= grant == READ_LOST ? lost_gen : grant == READ_SILENCE ? silence_gen : walk_gen;
    end

    always @(posedge clk)
        if (rst) begin
            turn_a <= 2'd0;
            turn_b <= 2'd0;
        end else begin
            if (release_a)
                turn_a <= pick_a == 2'd2 ? 2'd0 : pick_a + 2'd1;
            if (release_b)
                turn_b <= pick_b == 2'd2 ? 2'd0 : pick_b + 2'd1;
        end

    assign mon_release_valid  = {cmd_b_release, cmd_a_release};
    assign mon_release_handle = {cmd_b_point, cmd_a_address};

    // TAIL PIPELINE
    reg         tail1_valid, tail2_valid;
    reg  [1:0]  tail1_gen, tail2_gen;
    reg         tail1_lap, tail2_lap;
    reg         tail1_hit, tail2_hit;
    reg         tail2_q;

    always @(posedge clk) begin
        tail1_valid <= cmd_a_read & ~rst;
        tail1_gen   <= cmd_a_gen;
        tail1_lap   <= cmd_a_lap;
        tail1_hit   <= cmd_b_write && cmd_b_point == cmd_a_address;
        tail2_valid <= tail1_valid & ~rst;
        tail2_gen   <= tail1_gen;
        tail2_lap   <= tail1_lap;
        tail2_hit   <= tail1_hit;
        tail2_q     <= done_qa;
    end

    // The tail reads done bits on port A up to the timeout walk and, while one runs, the silence or
    // lost-link walk, which have both passed them. Reads are issued back to back, and the ones
    // behind a live result are dropped.
    wire        tail_result = tail2_valid && tail2_gen == tail_gen;
    wire        tail_done   = tail2_hit || tail2_q == tail2_lap;
    wire        tail_stop   = tail_result && !tail_done;
    wire        tail_step   = tail_result && tail_done;
    // The tail reads never pass a walk, so one and two positions of room are equality tests.
    wire [13:0] tail_issue_step = step(tail_issue);
    wire        tail_room1  = tail_issue != walk_point
                              && (!lost_on || tail_issue != lost_point)
                              && (!silence_on || tail_issue != silence_point);
    wire        tail_room2  = tail_room1 && tail_issue_step != walk_point
                              && (!lost_on || tail_issue_step != lost_point)
                              && (!silence_on || tail_issue_step != silence_point);
    wire        tail_flush  = tail_stop || full_start;
    wire [13:0] tail_point_next = tail_step ? step(tail_point) : tail_point;
    wire [13:0] tail_issue_next = tail_flush ? tail_point_next : tail_read ? tail_issue_step : tail_issue;

    // PORT B PIPELINE
    reg  [13:0] point1, point2;
    reg         lap1, lap2;
    reg         hit1, hit2;
    reg         invalid1, invalid2;
    reg  [1:0]  gen1, gen2;
    reg  [2:0]  row1;
    reg  [26:0] entry2;
    reg         done2;

    always @(posedge clk) begin
        kind1    <= rst || cmd_b_write ? READ_NONE : cmd_b_kind;
        point1   <= cmd_b_point;
        lap1     <= cmd_b_lap;
        hit1     <= cmd_a_write && cmd_a_address == cmd_b_point;
        invalid1 <= cmd_b_point >= `HANDLES;
        gen1     <= cmd_b_gen;
        row1     <= cmd_b_point[13:11];

        kind2    <= rst ? READ_NONE : kind1;
        point2   <= point1;
        lap2     <= lap1;
        hit2     <= hit1;
        invalid2 <= invalid1;
        gen2     <= gen1;
        done2    <= done_qb;
        case (row1)
            3'd0:    entry2 <= row_q[26:0];
            3'd1:    entry2 <= row_q[53:27];
            3'd2:    entry2 <= row_q[80:54];
            3'd3:    entry2 <= row_q[107:81];
            3'd4:    entry2 <= row_q[134:108];
            default: entry2 <= row_q[161:135];
        endcase
    end

    wire [10:0] slot2    = entry2[10:0];
    wire [9:0]  conn2    = entry2[20:11];
    wire [3:0]  path2    = entry2[24:21];
    wire        rewind2  = entry2[25];
    wire        live2    = !invalid2 && !hit2 && done2 != lap2;

    // CHECK ANSWER
    always @(posedge clk) begin
        chk_done   <= kind2 == READ_CHECK && !rst;
        chk_live   <= live2;
        chk_rewind <= rewind2;
        chk_conn   <= conn2;
        chk_slot   <= slot2;
    end

    // TICK TABLE
    // Take count at each age tick. The timeout walk keeps the tick in which its current handle was
    // taken by stepping through the table as it passes each recorded count, and an orphan is aged
    // against the count of the tick handle_timeout ticks back.
    // The orphan takes the read for one cycle, in which the walk's bound holds. A walk result never
    // uses a bound read within three cycles of a restart, and only a restart changes walk_tick or
    // the table, so the held bound is never stale.
    (* ram_style = "distributed" *)
    reg  [15:0] tick_table [0:255];
    reg  [7:0]  now_tick;
    reg  [7:0]  walk_tick;
    reg  [8:0]  walk_age;                   // age ticks since walk_tick, saturating at 256
    reg  [15:0] bound, aged_bound;
    reg         table_orphan;

    wire [7:0]  table_index = table_orphan ? now_tick - handle_timeout : count_up(walk_tick);
    wire [15:0] table_q     = tick_table[table_index];

    always @(posedge clk) begin
        if (age_tick)
            tick_table[count_up(now_tick)] <= head_seq;
        table_orphan <= grant == READ_ORPHAN;
        if (table_orphan)
            aged_bound <= table_q;
        else
            bound <= table_q;
    end

    // TIMEOUT WALK
    wire walk_result = kind2 == READ_TIMEOUT && gen2 == walk_gen;
    wire caught_up   = walk_age == 9'd0 || bound != walk_seq;
    // The age is registered. It only changes where the walk restarts. A handle taken within tick
    // walk_tick has waited at least walk_age - 1 whole ticks, so it is aged only beyond the timeout.
    reg  aged;

    always @(posedge clk)
        aged <= !at_least({6'd0, handle_timeout}, {5'd0, walk_age});

    wire walk_catch  = walk_result && !caught_up;
    wire walk_pass   = walk_result && caught_up && (!live2 || aged);
    wire walk_stop   = walk_result && caught_up && live2 && !aged;
    wire walk_emit   = walk_pass && live2;

    // The walk restarts from its own handle after a table step, a young handle and every age tick.
    // The last keeps the registered table bound from being used while stale. While it waits at a
    // young handle it reads that handle again every eight cycles, so the tail moves on soon after
    // the handle is released.
    wire        walk_flush      = walk_catch || walk_stop || age_tick;
    wire [13:0] walk_issue_step = step(walk_issue);
    wire        walk_room1      = walk_issue != head_pos;
    wire        walk_room2      = walk_room1 && walk_issue_step != head_pos;
    wire [13:0] walk_point_next = walk_pass ? step(walk_point) : walk_point;
    wire [13:0] walk_issue_next = walk_flush ? walk_point_next :
                                  grant == READ_TIMEOUT ? walk_issue_step : walk_issue;

    always @(posedge clk)
        if (rst) begin
            walk_point   <= 14'd0;
            walk_issue   <= 14'd0;
            walk_seq     <= 16'd0;
            walk_gen     <= 2'd0;
            walk_blocked <= 1'b0;
            walk_more    <= 1'b0;
            poll_wait    <= 3'd0;
            poll_ok      <= 1'b0;
            now_tick     <= 8'd0;
            walk_tick    <= 8'd0;
            walk_age     <= 9'd0;
            tail_point   <= 14'd0;
            tail_issue   <= 14'd0;
            occupancy    <= 14'd0;
            tail_gen     <= 2'd0;
            tail_more    <= 1'b0;
            tail_filled  <= 1'b0;
        end else begin
            walk_point <= walk_point_next;
            walk_issue <= walk_issue_next;
            if (walk_pass)
                walk_seq <= walk_seq + 16'd1;
            if (walk_flush)
                walk_gen <= walk_gen + 2'd1;
            // Both request flags come from this cycle's registers, which a restart and a take only
            // move the safe way. A read issued now needs a second position before the head.
            walk_more <= ready && (grant == READ_TIMEOUT ? walk_room2 : walk_room1);
            poll_ok   <= ready && walk_issue == walk_point && walk_point != head_pos;

            tail_point  <= tail_point_next;
            tail_issue  <= tail_issue_next;
            occupancy   <= occupancy + {13'd0, take_held} - {13'd0, tail_step};
            if (tail_flush)
                tail_gen <= tail_gen + 2'd1;
            // The bound of the tail reads is taken from this cycle's registers. A read issued now
            // needs a second free position, and the walks and a restart only move it the safe way.
            tail_more   <= ready && !full_start && (tail_read ? tail_room2 : tail_room1);
            tail_filled <= ready && tail_point_next != head_pos;

            if (age_tick)
                walk_blocked <= 1'b0;
            else if (walk_stop)
                walk_blocked <= 1'b1;
            else if (walk_pass)
                walk_blocked <= 1'b0;

            if (age_tick)
                now_tick <= count_up(now_tick);
            if (grant == READ_TIMEOUT)
                poll_wait <= 3'd7;
            else if (poll_wait != 3'd0)
                poll_wait <= poll_wait - 3'd1;

            if (walk_catch) begin
                walk_tick <= count_up(walk_tick);
                if (!age_tick)
                    walk_age <= age_down(walk_age);
            end else if (age_tick) begin
                if (walk_age == 9'd256)
                    walk_tick <= count_up(walk_tick);
                else
                    walk_age <= age_up(walk_age);
            end
        end

    // PATH SILENCE
    // Per path, a send since the last ACK and the age ticks since the first such send or since the
    // path's last silence walk started. Counting from the first send keeps a path that was idle for
    // longer than path_silence from being walked as soon as it sends again. A path fires while it
    // has a send and its count is above path_silence, which is at least path_silence whole ticks,
    // and the walk that starts next takes every path firing at that moment.
    // The comparison is kept in path_due for the count of the next cycle, so the walk start sees a
    // flag and not a comparator. An age tick lowers the threshold by one instead of raising the
    // count, so that each path needs a single comparator.
    reg  [15:0] path_flag;
    reg  [15:0] path_due;
    reg  [143:0] path_quiet;                // 9 bits per path, saturating at 256

    wire       silence_zero      = path_silence == 8'd0;
    wire [7:0] silence_threshold = path_silence - {7'd0, age_tick};

    genvar path;
    generate
        for (path = 0; path < 16; path = path + 1) begin : g_path
            wire [8:0] quiet      = path_quiet[9*path +: 9];
            wire       quiet_zero = path_ack[path] || (path_send[path] && !path_flag[path])
                                    || (silence_start && path_fire[path]);
            wire       quiet_step = age_tick && quiet != 9'd256;

            assign path_fire[path] = ready && path_flag[path] && !path_ack[path] && path_due[path];

            always @(posedge clk)
                if (rst) begin
                    path_flag[path]         <= 1'b0;
                    path_due[path]          <= 1'b0;
                    path_quiet[9*path +: 9] <= 9'd0;
                end else begin
                    path_flag[path] <= path_send[path] | (path_flag[path] & ~path_ack[path]);
                    if (quiet_zero) begin
                        path_quiet[9*path +: 9] <= 9'd0;
                        path_due[path]          <= silence_zero;
                    end else begin
                        if (quiet_step)
                            path_quiet[9*path +: 9] <= age_up(quiet);
                        path_due[path]          <= silence_zero || !at_least({6'd0, silence_threshold}, {5'd0, quiet});
                    end
                end
        end
    endgenerate

    // SILENCE AND LOST-LINK WALKS
    // Each walks from the tail to the head at its start, the lost-link walk first when both can
    // read. A second lost_walk during a lost-link walk moves its end to the new head. The tail never
    // passes either walk, so neither reads a position that a take may reuse.
    wire lost_result    = kind2 == READ_LOST && gen2 == lost_gen;
    wire silence_result = kind2 == READ_SILENCE && gen2 == silence_gen;
    wire lost_emit      = lost_result && live2;
    wire silence_emit   = silence_result && live2 && !rewind2 && silence_mask[path2];
    wire lost_flight    = cmd_b_kind == READ_LOST || kind1 == READ_LOST || kind2 == READ_LOST;
    wire silence_flight = cmd_b_kind == READ_SILENCE || kind1 == READ_SILENCE || kind2 == READ_SILENCE;

    // Each walk ends at the head recorded at its start. Whether a read is left for the next cycle
    // is worked out for every case from registers, and the grant and the tail step arrive late and
    // only select among them. The tail is at the head when occupancy is 0 and no take is held.
    wire        lost_read     = grant == READ_LOST;
    wire        silence_read  = grant == READ_SILENCE;
    wire        start_any     = take_held || occupancy != 14'd0;
    wire        start_more    = take_held ? occupancy != 14'd0 : occupancy != 14'd1;
    wire [13:0] lost_step     = step(lost_point);
    wire [13:0] silence_step  = step(silence_point);

    reg         lost_any_next, silence_any_next;

    always @* begin
        if (lost_start)
            lost_any_next = tail_step ? start_more : start_any;
        else if (lost_walk && ready)
            lost_any_next = lost_read ? lost_step != head_pos : lost_point != head_pos;
        else
            lost_any_next = lost_read ? lost_step != lost_end : lost_point != lost_end;

        if (silence_start)
            silence_any_next = tail_step ? start_more : start_any;
        else
            silence_any_next = silence_read ? silence_step != silence_end : silence_point != silence_end;
    end

    always @(posedge clk)
        if (rst) begin
            lost_on        <= 1'b0;
            lost_point     <= 14'd0;
            lost_end       <= 14'd0;
            lost_any       <= 1'b0;
            lost_gen       <= 2'd0;
            silence_on     <= 1'b0;
            silence_point  <= 14'd0;
            silence_end    <= 14'd0;
            silence_any    <= 1'b0;
            silence_gen    <= 2'd0;
            silence_mask   <= 16'd0;
        end else begin
            lost_any     <= lost_any_next;
            silence_any  <= silence_any_next;
            if (lost_walk && ready)
                lost_end <= head_pos;
            if (silence_start)
                silence_end <= head_pos;

            if (lost_start) begin
                lost_on    <= 1'b1;
                lost_point <= tail_point_next;
                lost_gen   <= lost_gen + 2'd1;
            end else begin
                if (lost_read)
                    lost_point <= lost_step;
                if (lost_on && !lost_any && !lost_flight && !(lost_walk && ready))
                    lost_on <= 1'b0;
            end

            if (silence_start) begin
                silence_on    <= 1'b1;
                silence_point <= tail_point_next;
                silence_gen   <= silence_gen + 2'd1;
                silence_mask  <= path_fire;
            end else begin
                if (silence_read)
                    silence_point <= silence_step;
                if (silence_on && !silence_any && !silence_flight)
                    silence_on <= 1'b0;
            end
        end

    assign mon_walk           = {lost_on, silence_on};
    assign mon_silence_start  = silence_start;
    assign mon_silence_paths  = path_fire;

    // EARLY REWIND
    // The next early rewind waits for the commit of the last one (early_done) and for its effect
    // here: the tail has passed the handle (acted, or released otherwise) or its orphan has been
    // decided. A refused orphan leaves the handle at the tail, so the next one repeats it.
    // The early read is of the tail, so the tail has passed it once the tail has stepped since
    // the grant.
    wire early_result = kind2 == READ_EARLY;
    wire early_emit   = early_result && live2;
    reg  [13:0] early_pos;
    reg         early_committed, early_settled, early_passed;
    wire        early_orphan = orphan_result && point2 == early_pos;

    always @(posedge clk)
        if (rst) begin
            early_wait      <= 1'b0;
            early_busy      <= 1'b0;
            early_committed <= 1'b0;
            early_settled   <= 1'b0;
            early_passed    <= 1'b0;
            early_pos       <= 14'd0;
        end else begin
            if (grant == READ_EARLY)
                early_busy <= 1'b1;
            else if (early_result)
                early_busy <= 1'b0;

            if (grant == READ_EARLY)
                early_passed <= tail_step;
            else if (tail_step)
                early_passed <= 1'b1;

            if (early_emit) begin
                early_wait      <= 1'b1;
                early_committed <= 1'b0;
                early_settled   <= 1'b0;
                early_pos       <= point2;
            end else if (early_wait) begin
                if (early_done)
                    early_committed <= 1'b1;
                if (early_orphan || early_passed)
                    early_settled <= 1'b1;
                if (early_committed && early_settled)
                    early_wait <= 1'b0;
            end
        end

    // ORPHANS
    // A handle is aged when it was taken before the tick handle_timeout ticks back, whose take
    // count comes from the tick table. That tick exists once more than handle_timeout age ticks
    // have passed since the reset. The count has 16 bits, which is exact while a ring takes fewer
    // than 53,248 handles within handle_timeout + 1 ticks.
    reg  [8:0]  ticks_seen;                 // saturating at 256
    reg         ticks_enough, timeout_zero;
    reg  [13:0] orphan_back;
    reg  [15:0] orphan_span;

    always @(posedge clk) begin
        ticks_enough <= !at_least({6'd0, handle_timeout}, {5'd0, ticks_seen});
        timeout_zero <= handle_timeout == 8'd0;
    end

    always @(posedge clk)
        if (rst)
            ticks_seen <= 9'd0;
        else if (age_tick && ticks_seen != 9'd256)
            ticks_seen <= age_up(ticks_seen);

    always @(posedge clk) begin
        orphan_back <= distance(point1, head_pos);
        orphan_span <= head_seq - aged_bound;
    end

    wire orphan_aged   = timeout_zero || ticks_enough && {2'd0, orphan_back} > orphan_span;
    wire orphan_accept = orphan_result && live2 && orphan_aged;

    // The write carries the lap read with the done bit, so a position released and taken again
    // meanwhile stays live.
    always @(posedge clk)
        if (rst) begin
            orphan_busy  <= 1'b0;
            orphan_write <= 1'b0;
            orphan_pos   <= 14'd0;
            orphan_lap   <= 1'b0;
        end else begin
            if (grant == READ_ORPHAN)
                orphan_busy <= 1'b1;
            else if (orphan_result && !orphan_accept || orphan_granted)
                orphan_busy <= 1'b0;
            if (orphan_accept) begin
                orphan_write <= 1'b1;
                orphan_pos   <= point2;
                orphan_lap   <= lap2;
            end else if (orphan_granted)
                orphan_write <= 1'b0;
        end

    assign early_pending = early_wait & ~early_committed;
    assign early_handle  = early_pos;

    assign mon_orphan_accept = orphan_accept;
    assign mon_orphan_refuse = orphan_result && !orphan_accept;

    always @(posedge clk)
        if (rst)
            fair_turn <= 1'b0;
        else if (grant == READ_LOST || grant == READ_SILENCE)
            fair_turn <= 1'b0;
        else if (grant == READ_TIMEOUT)
            fair_turn <= 1'b1;

    // CANDIDATES
    // cand_used counts queue entries and reads in flight that may add one, so the queue never
    // refuses a push.
    wire        cand_push = walk_emit | lost_emit | silence_emit | early_emit;
    wire [1:0]  push_reason = early_emit ? REASON_EARLY :
                              walk_emit  ? REASON_TIMEOUT :
                              lost_emit  ? REASON_LOST : REASON_SILENCE;
    wire        push_whole  = silence_emit;
    wire [5:0]  push_path   = {PLANE[1:0], path2};
    wire        cand_accept;
    wire [43:0] cand_data;
    wire        cand_take = cand_valid & cand_ready;

    wire issue_cand = grant != READ_NONE && grant != READ_CHECK && grant != READ_ORPHAN;
    wire end_cand   = kind2 != READ_NONE && kind2 != READ_CHECK && kind2 != READ_ORPHAN && !cand_push;

    always @(posedge clk)
        if (rst)
            cand_used <= 4'd0;
        else
            cand_used <= cand_used + {3'd0, issue_cand} - {3'd0, end_cand} - {3'd0, cand_take};

    steer_fifo #(.WIDTH(44), .DEPTH(CAND_DEPTH)) u_cand (
        .clk(clk), .rst(rst),
        .in_valid(cand_push),
        .in_data({push_reason, push_whole, push_path, slot2, conn2, point2}),
        .in_ready(cand_accept),
        .out_valid(cand_valid), .out_data(cand_data), .out_ready(cand_ready)
    );

    assign {cand_reason, cand_whole, cand_path, cand_slot, cand_conn, cand_handle} = cand_data;

    // ROOM
    // Takes of this cycle and the last are counted at once, and a tail step only a cycle later, so
    // both levels hold in the cycle they are high. The limits are compared for each count of
    // pending takes, and the take only picks one.
    wire send_fit0    = occupancy <= SEND_LIMIT;
    wire send_fit1    = occupancy <= SEND_LIMIT - 14'd1;
    wire send_fit2    = occupancy <= SEND_LIMIT - 14'd2;
    wire rewind_fit0  = occupancy <= REWIND_LIMIT;
    wire rewind_fit1  = occupancy <= REWIND_LIMIT - 14'd1;
    wire rewind_fit2  = occupancy <= REWIND_LIMIT - 14'd2;
    wire send_idle    = ready && (take_held ? send_fit1 : send_fit0);
    wire send_taken   = ready && (take_held ? send_fit2 : send_fit1);
    wire rewind_idle  = ready && (take_held ? rewind_fit1 : rewind_fit0);
    wire rewind_taken = ready && (take_held ? rewind_fit2 : rewind_fit1);

    always @(posedge clk)
        if (rst) begin
            room_send   <= 1'b0;
            room_rewind <= 1'b0;
            room_low    <= 1'b0;
        end else begin
            room_low    <= ready && EARLY_FREE != 0
                           && (take_held ? occupancy >= LOW_LIMIT : occupancy > LOW_LIMIT);
            room_send   <= take ? send_taken : send_idle;
            room_rewind <= take ? rewind_taken : rewind_idle;
        end

    // MONITOR
    assign mon_take_valid  = take;
    assign mon_take_handle = head_pos;
    assign mon_take_entry  = {take_rewind, take_path, take_conn, take_slot};
    assign mon_cand_valid  = cand_take;
    assign mon_head        = head_pos;
    assign mon_tail        = tail_point;

`ifndef SYNTHESIS
    // CHECKS
    // Take counts of the tail, the tail reads and the walks order them over any number of laps.
    function precedes;                      // a before b, within half the count range
        input [15:0] a;
        input [15:0] b;
        reg   [15:0] difference;
        begin
            difference = b - a;
            precedes = difference != 16'd0 && !difference[15];
        end
    endfunction

    reg  [15:0] walk_last, tail_seq, tail_issue_seq, lost_seq, silence_seq;
    wire [15:0] tail_seq_next = tail_seq + {15'd0, tail_step};

    always @(posedge clk)
        if (rst) begin
            tail_seq       <= 16'd0;
            tail_issue_seq <= 16'd0;
            lost_seq       <= 16'd0;
            silence_seq    <= 16'd0;
        end else begin
            tail_seq       <= tail_seq_next;
            tail_issue_seq <= tail_flush ? tail_seq_next : tail_issue_seq + {15'd0, tail_read};
            lost_seq       <= lost_start ? tail_seq_next : lost_seq + {15'd0, lost_read};
            silence_seq    <= silence_start ? tail_seq_next : silence_seq + {15'd0, silence_read};
        end

    always @(posedge clk)
        walk_last <= walk_seq;

    always @(posedge clk)
        if (!rst) begin
            if (take_valid && !room_rewind || take_valid && !take_rewind && !room_send) begin
                $display("ERROR timeout_manager %0d: take without room", PLANE);
                $fatal(1);
            end
            if (precedes(walk_seq, walk_last)) begin
                $display("ERROR timeout_manager %0d: timeout walk moved back", PLANE);
                $fatal(1);
            end
            if (cand_push && !cand_accept) begin
                $display("ERROR timeout_manager %0d: candidate queue overflows", PLANE);
                $fatal(1);
            end
            if (precedes(walk_seq, tail_seq)) begin
                $display("ERROR timeout_manager %0d: tail passed the timeout walk", PLANE);
                $fatal(1);
            end
            if (lost_on && precedes(lost_seq, tail_seq) ||
                silence_on && precedes(silence_seq, tail_seq)) begin
                $display("ERROR timeout_manager %0d: tail passed the silence or lost-link walk", PLANE);
                $fatal(1);
            end
            if (precedes(walk_seq, tail_issue_seq) || lost_on && precedes(lost_seq, tail_issue_seq) ||
                silence_on && precedes(silence_seq, tail_issue_seq)) begin
                $display("ERROR timeout_manager %0d: tail reads passed a walk", PLANE);
                $fatal(1);
            end
            if (walk_result && point2 != walk_point) begin
                $display("ERROR timeout_manager %0d: timeout walk out of order", PLANE);
                $fatal(1);
            end
        end
`endif

endmodule
