// Core side of the connection cache: connection contexts, evict and fill, miss-buffer drain and SRAM path.

`include "tracker_defs.vh"

module conn_cache #(
    parameter CYCLES_PER_US = 80
) (
    input  wire          clk,
    input  wire          rst,
    output reg           ready,

    input  wire          tick,
    input  wire          age_tick,
    input  wire [7:0]    trail_timeout,
    input  wire [7:0]    edge_refresh,
    input  wire [7:0]    park_age,
    input  wire [7:0]    evict_idle,
    input  wire          timeouts_enable,

    // steering
    input  wire          alloc_valid,
    input  wire [4:0]    alloc_line,
    input  wire [9:0]    alloc_conn,
    input  wire [3:0]    take_valid,
    input  wire [7:0]    take_outcome,
    input  wire [19:0]   take_line,
    input  wire [23:0]   line_busy,
    output reg           map_remove_valid,
    output reg  [4:0]    map_remove_line,
    output reg           map_insert_valid,
    output reg  [4:0]    map_insert_line,
    output reg  [9:0]    map_insert_conn,
    output reg  [23:0]   map_insert_edge,
    input  wire          mb_valid,
    input  wire [83:0]   mb_op,
    output wire          mb_ready,
    input  wire          drw_valid,
    input  wire [83:0]   drw_op,
    output wire          drw_ready,
    output reg  [9:0]    mb_done_index,
    output reg           park_xoff,

    // window scan
    input  wire          edge_valid,
    input  wire [4:0]    edge_line,
    input  wire [23:0]   edge_psn,
    input  wire          upd_valid,
    input  wire          upd_ready,
    input  wire [9:0]    upd_conn,
    output wire          scan_alloc_valid,
    output wire [4:0]    scan_alloc_line,
    output wire [9:0]    scan_alloc_conn,
    output wire [23:0]   scan_alloc_edge,
    output wire          scan_alloc_pending,
    output reg           scan_evict_valid,
    output reg  [4:0]    scan_evict_line,
    input  wire          scan_evict_done,

    // banks
    input  wire [3:0]    mon_valid,
    input  wire [335:0]  mon_op,
    input  wire [15:0]   mon_decision,
    input  wire [7:0]    mon_ecc,
    output wire [3:0]    aux_valid,
    output wire [335:0]  aux_op,
    input  wire [3:0]    aux_ready,
    input  wire [3:0]    ret_valid,
    input  wire [19:0]   ret_line,
    input  wire [43:0]   ret_psn,
    input  wire [115:0]  ret_data,
    input  wire [3:0]    ret_bad,

    // rewind arbiter
    input  wire [9:0]    ctx_rd_conn,
    output reg  [23:0]   ctx_rd_edge,
    output wire          bs_valid,
    output wire [83:0]   bs_op,
    input  wire          bs_ready,
    input  wire [3:0]    replay_ok,
    output reg           replay_take_valid,
    output reg  [1:0]    replay_take_link,

    // scheduler
    output wire          ref_valid,
    output wire [9:0]    ref_conn,
    output wire [23:0]   ref_psn,
    output wire [1:0]    ref_link,
    input  wire          ref_ready,
    input  wire          route_valid,
    input  wire [9:0]    route_conn,
    input  wire [1:0]    route_link,
    input  wire [3:0]    link_live,
    input  wire [3:0]    link_dead,

    // SRAM path, like a bank
    output reg           rel_valid,
    output reg  [1:0]    rel_ring,
    output reg  [13:0]   rel_handle,
    output reg           orphan_valid,
    output reg  [1:0]    orphan_ring,
    output reg  [13:0]   orphan_handle,
    output reg           req_valid,
    output reg  [9:0]    req_conn,
    output reg  [23:0]   req_psn,
    output reg  [1:0]    req_ring,
    output reg  [13:0]   req_handle,
    output reg  [1:0]    req_link,

    // SRAM controller
    output reg           cmd_valid,
    output reg           cmd_write,
    output reg  [20:0]   cmd_addr,
    output reg  [35:0]   cmd_data,
    output reg  [3:0]    cmd_tag,
    output reg           cmd2_valid,
    output reg           cmd2_write,
    output reg  [20:0]   cmd2_addr,
    output reg  [35:0]   cmd2_data,
    output reg  [3:0]    cmd2_tag,
    input  wire          cmd_ready,
    input  wire          rd_valid,
    input  wire [35:0]   rd_data,
    input  wire [3:0]    rd_tag,

    // counters
    output reg  [31:0]   cnt_fill_corrected,
    output reg  [31:0]   cnt_fill_uncorrectable,
    output reg  [31:0]   cnt_evict_corrected,
    output reg  [31:0]   cnt_evict_uncorrectable,
    output reg  [31:0]   cnt_rmw_corrected,
    output reg  [31:0]   cnt_rmw_uncorrectable,
    output reg  [31:0]   cnt_evictions,
    output reg  [31:0]   cnt_behind,
    output reg  [31:0]   cnt_beyond,

    // SRAM scrub
    input  wire          scrub_enable,
    input  wire [7:0]    scrub_interval,     // microseconds per word read
    output reg  [31:0]   scrub_corrected,
    output reg  [31:0]   scrub_uncorrectable,
    output reg  [20:0]   scrub_error_address,
    output reg  [20:0]   scrub_position,     // next word to visit
    output reg  [31:0]   scrub_passes,
    output reg           scrub_error,        // pulse per uncorrectable word

    // monitors
    output reg           mon_sp_valid,
    output reg  [83:0]   mon_sp_op,
    output reg  [3:0]    mon_sp_decision,
    output reg  [28:0]   mon_sp_old,
    output reg  [28:0]   mon_sp_new,
    output reg  [1:0]    mon_sp_ecc,
    output reg  [1:0]    mon_sp_window,
    output wire          mon_replay,
    output reg           mon_evict_start,
    output reg           mon_evict_end,
    output reg  [4:0]    mon_evict_line,
    output reg  [9:0]    mon_evict_old,
    output reg  [9:0]    mon_evict_new,
    output reg           mon_demand,
    output reg  [9:0]    mon_demand_conn,
    output reg           mon_zero,
    output reg  [9:0]    mon_zero_conn
);

    localparam LINES = `LINES;

    // Signals used ahead of the section that drives them.
    reg         seq_rd_new;                // sequencer reads the incoming connection
    wire        moving;                    // slot move in progress
    wire [3:0]  fill_ready;                // bank b's fill queue has a FILL op it may load
    wire [335:0] fill_ops;                 // head FILL op of each bank's queue
    wire        ref_seq_take;
    wire        insert_fire;
    wire        remove_fire;
    wire        drain_holds;
    wire        drain_take;
    wire        take_direct;
    wire [9:0]  take_conn;
    reg         demand_ready;              // demand head valid and its map lookup current
    wire [1:0]  walk_link_lookup;          // last update link of the sequencer's read
    wire        scrub_accept;              // a scrub word takes a free RMW entry
    reg         c_valid;                   // drain issue stage holds an entry

    // (a - b) mod 2^24 in [1, 2^23): a is later than b
    function later;
        input [23:0] a;
        input [23:0] b;
        reg   [23:0] d;
        begin
            d     = a - b;
            later = d != 24'd0 && !d[23];
        end
    endfunction

    function [4:0] encode24;
        input [23:0] onehot;
        integer i;
        begin
            encode24 = 5'd0;
            for (i = 0; i < 24; i = i + 1)
                encode24 = encode24 | ({5{onehot[i]}} & i[4:0]);
        end
    endfunction

    // CLEAR AFTER RESET
    // Every context RAM is written with its reset value, one connection per cycle.
    reg  [10:0] clear_count;
    wire        clearing = ~clear_count[10];
    reg         clear_done;

    always @(posedge clk) begin
        if (rst) begin
            clear_count <= 11'd0;
            clear_done  <= 1'b0;
            ready       <= 1'b0;
        end else begin
            if (clearing)
                clear_count <= clear_count + 11'd1;
            clear_done <= ~clearing;
            ready      <= clear_done;
        end
    end

    // TICK COUNTERS
    reg [11:0] tick_now;
    reg [11:0] age_now;

    always @(posedge clk)
        if (rst) begin
            tick_now <= 12'd0;
            age_now  <= 12'd0;
        end else begin
            tick_now <= tick_now + {11'd0, tick};
            age_now  <= age_now + {11'd0, age_tick};
        end

    // ============================================================================================
    // LINE MAP
    // ============================================================================================
    reg [LINES-1:0]    line_valid;         // connection cached on the line
    reg [10*LINES-1:0] line_conn;
    reg [9*LINES-1:0]  line_idle;          // ticks since the last event, saturating at 256

    // Sequencer outputs used by the map, declared ahead.
    reg [4:0]  seq_line;
    reg [9:0]  seq_old;                    // connection leaving the line
    reg [9:0]  seq_new;                    // connection filled in
    reg [23:0] seq_new_edge;
    reg [23:0] seq_new_high;
    reg        seq_leaving;                // old connection off the map, up to the insert
    reg        seq_hold;                   // drain holds both connections, up to the insert
    reg        seq_hold_held;              // one cycle longer, so the drain's map lookup catches up

    // LRU TOUCHES
    reg [LINES-1:0] touched;
    reg [LINES-1:0] replay_touch;
    integer lane;

    always @* begin
        touched = replay_touch;
        for (lane = 0; lane < 4; lane = lane + 1)
            if (take_valid[lane] && take_outcome[2*lane +: 2] == 2'd0)
                touched = touched | (24'd1 << take_line[5*lane +: 5]);
    end

    // HIGHEST PSN SENT FROM THE BANK COMMITS
    // Each bank's commits keep their own per-line highest in LUT RAM: read in one cycle, compared in
    // the next and written in the third. The compare takes the pending write and the write just
    // made when they hit its line, because its read could not see them.
    // The line's highest is the latest of the four, which only the walker and the eviction need.
    // An allocation or a fill sets all four copies.
    reg  [3:0]  evict_corrected;
    reg  [4:0]  high_read_line;            // second read port: walker or sequencer
    wire [95:0] high_read;                 // bank b in [24b+23:24b]
    wire        high_set;
    wire [4:0]  high_set_line;
    wire [23:0] high_set_value;
    integer sb, ll, ml, ab, rb, et;

    genvar gb;
    generate
        for (gb = 0; gb < 4; gb = gb + 1) begin : g_high
            reg        sent_valid;
            reg [4:0]  sent_line;
            reg [23:0] sent_psn;
            reg        check_valid;
            reg [4:0]  check_line;
            reg [23:0] check_psn;
            reg [23:0] check_current;
            reg        write_valid;
            reg [4:0]  write_line;
            reg [23:0] write_psn;
            reg        done_valid;
            reg [23:0] done_psn;
            reg        check_on_write;     // check_line equals write_line
            reg        check_on_done;      // check_line equals the line of done_psn
            reg [23:0] high_mem [0:LINES-1];

            // The line matches are registered a stage early, and the PSN is compared with each of
            // the three candidates at once, so the forwarding only selects a compare result.
            wire later_write   = later(check_psn, write_psn);
            wire later_done    = later(check_psn, done_psn);
            wire later_current = later(check_psn, check_current);
            wire check_later   = write_valid && check_on_write ? later_write
                               : done_valid && check_on_done   ? later_done
                               :                                 later_current;

            always @(posedge clk) begin
                sent_valid     <= ~rst && mon_valid[gb] && mon_decision[4*gb +: 4] <= `DEC_STALE_SEND
                                  && (mon_op[84*gb +: 3] == `OPC_SEND || mon_op[84*gb +: 3] == `OPC_RESEND);
                sent_line      <= mon_op[84*gb + 3 +: 5];
                sent_psn       <= mon_op[84*gb + 8 +: 24];
                check_valid    <= ~rst & sent_valid;
                check_line     <= sent_line;
                check_psn      <= sent_psn;
                check_current  <= high_mem[sent_line];
                check_on_write <= sent_line == check_line;
                check_on_done  <= sent_line == write_line;
                write_valid    <= ~rst && check_valid && check_later;
                write_line     <= check_line;
                write_psn      <= check_psn;
                done_valid     <= ~rst & write_valid & ~high_set;
                done_psn       <= write_psn;
                if (high_set)
                    high_mem[high_set_line] <= high_set_value;
                else if (write_valid)
                    high_mem[write_line] <= write_psn;
            end

            assign high_read[24*gb +: 24] = high_mem[high_read_line];
        end
    endgenerate

    always @(posedge clk)
        for (sb = 0; sb < 4; sb = sb + 1)
            evict_corrected[sb] <= ~rst && mon_valid[sb] && mon_decision[4*sb +: 4] == `DEC_FILLED
                                   && mon_ecc[2*sb +: 2] == 2'd1;

    assign high_set       = alloc_valid | insert_fire;
    assign high_set_line  = alloc_valid ? alloc_line : seq_line;
    assign high_set_value = alloc_valid ? 24'hffffff : seq_new_high;

    // LINE STATE
    always @(posedge clk) begin
        for (ll = 0; ll < LINES; ll = ll + 1) begin
            if (rst) begin
                line_valid[ll]        <= 1'b0;
                line_idle[9*ll +: 9]  <= 9'd0;
            end else if (alloc_valid && alloc_line == ll[4:0]) begin
                line_valid[ll]          <= 1'b1;
                line_conn[10*ll +: 10]  <= alloc_conn;
                line_idle[9*ll +: 9]    <= 9'd0;
            end else if (insert_fire && seq_line == ll[4:0]) begin
                line_valid[ll]          <= 1'b1;
                line_conn[10*ll +: 10]  <= seq_new;
                line_idle[9*ll +: 9]    <= 9'd0;
            end else begin
                if (remove_fire && seq_line == ll[4:0])
                    line_valid[ll] <= 1'b0;
                if (touched[ll])
                    line_idle[9*ll +: 9] <= 9'd0;
                else if (tick && line_idle[9*ll +: 9] != 9'd256)
                    line_idle[9*ll +: 9] <= line_idle[9*ll +: 9] + 9'd1;
            end
        end
    end

    // MAP LOOKUPS (registered), for the drain head, the walker and the demand head
    reg  [9:0]  drain_conn;
    wire [9:0]  walk_conn;
    reg  [9:0]  demand_conn;
    reg  [LINES-1:0] drain_match;
    reg  [LINES-1:0] walk_match;
    reg  [LINES-1:0] demand_match;

    always @(posedge clk)
        for (ml = 0; ml < LINES; ml = ml + 1) begin
            drain_match[ml]  <= line_valid[ml] && line_conn[10*ml +: 10] == drain_conn;
            walk_match[ml]   <= line_valid[ml] && line_conn[10*ml +: 10] == walk_conn;
            demand_match[ml] <= line_valid[ml] && line_conn[10*ml +: 10] == demand_conn;
        end

    wire       walk_cached   = |walk_match;
    wire [4:0] walk_line     = encode24(walk_match);
    wire       demand_cached = |demand_match;

    // ============================================================================================
    // CONTEXT RAMS
    // ============================================================================================
    // edge_mem {edge}, written by the scan's edge broadcast and at the end of an eviction
    // high_mem {zeroed, table_valid, highest sent}, written by the drain and at the end of an
    // eviction. While the table is not valid, its slots below zeroed hold real words and the
    // others have never been written.
    // The walker keeps its own records of the last update and of when each edge last moved.
    reg [23:0] edge_mem [0:1023];
    reg [35:0] high_mem [0:1023];

    // Write requests, declared ahead.
    reg        seq_edge_req;
    reg [23:0] seq_edge_data;
    reg        seq_high_req;
    reg [35:0] seq_high_data;
    reg        drain_high_req;
    reg [9:0]  drain_high_conn;
    reg [35:0] drain_high_data;

    // EDGE BROADCAST AND UPDATE HANDSHAKE
    reg        bc_valid;
    reg [9:0]  bc_conn;
    reg [23:0] bc_edge;
    reg        uh_valid;
    reg [9:0]  uh_conn;

    always @(posedge clk) begin
        bc_valid <= ~rst & edge_valid;
        bc_conn  <= line_conn[10*edge_line +: 10];
        bc_edge  <= edge_psn;
        uh_valid <= ~rst & upd_valid & upd_ready;
        uh_conn  <= upd_conn;
    end

    // WRITE PORTS
    wire        seq_edge_grant   = ~clearing & ~bc_valid & seq_edge_req;
    wire        seq_high_grant   = ~clearing & ~drain_high_req & seq_high_req;

    wire        edge_we   = clearing | bc_valid | seq_edge_req;
    wire [9:0]  edge_wa   = clearing ? clear_count[9:0] : bc_valid ? bc_conn : seq_old;
    wire [23:0] edge_wd   = clearing ? 24'd0 : bc_valid ? bc_edge : seq_edge_data;
    // The drain writes first: its entries that read the context before the write take the value
    // from drain_last, which holds only the most recent write.
    wire        high_we   = clearing | seq_high_req | drain_high_req;
    wire [9:0]  high_wa   = clearing ? clear_count[9:0] : drain_high_req ? drain_high_conn : seq_old;
    wire [35:0] high_wd   = clearing ? {12'd0, 24'hffffff} : drain_high_req ? drain_high_data : seq_high_data;

    always @(posedge clk) begin
        if (edge_we) edge_mem[edge_wa] <= edge_wd;
        if (high_we) high_mem[high_wa] <= high_wd;
    end

    // Copy of the table valid bit for the scrub, which has no read port of high_mem.
    reg table_mem [0:1023];

    always @(posedge clk)
        if (high_we) table_mem[high_wa] <= high_wd[24];

    // REWIND ARBITER READ PORT
    // A read on the edge of a write to the same connection returns the written edge.
    reg [23:0] arb_q;
    reg        arb_collide;
    reg [23:0] arb_written;

    always @(posedge clk)
        arb_q <= edge_mem[ctx_rd_conn];

    always @(posedge clk) begin
        arb_collide <= edge_we && edge_wa == ctx_rd_conn;
        arb_written <= edge_wd;
        ctx_rd_edge <= ~ready ? 24'd0 : arb_collide ? arb_written : arb_q;
    end

    // INTERNAL READ PORT
    // Shared by the sequencer and the drain in that priority. Data is valid two cycles after the
    // grant, marked by int_owner2.
    reg        seq_rd_req;
    wire       seq_rd_grant   = seq_rd_req;
    wire       drain_rd_grant = drain_take;
    wire [9:0] int_addr       = seq_rd_req ? (seq_rd_new ? seq_new : seq_old) : take_conn;

    reg [23:0] edge_q;
    reg [35:0] high_q;
    reg [1:0]  collide;
    reg [23:0] edge_written;
    reg [35:0] high_written;
    reg [1:0]  int_owner1;                 // {drain, sequencer}
    reg [1:0]  int_owner2;
    reg [23:0] int_edge;
    reg [35:0] int_high;

    always @(posedge clk) begin
        edge_q <= edge_mem[int_addr];
        high_q <= high_mem[int_addr];
    end

    // The write collision is compared for each reader and chosen by the grant, so that the
    // drain's take decision only selects the result.
    wire [9:0] seq_rd_conn    = seq_rd_new ? seq_new : seq_old;
    wire [9:0] direct_conn    = drw_op[`OP_CONN];
    wire [9:0] head_conn      = mb_op[`OP_CONN];
    wire [1:0] collide_seq    = {high_we && high_wa == seq_rd_conn, edge_we && edge_wa == seq_rd_conn};
    wire [1:0] collide_direct = {high_we && high_wa == direct_conn, edge_we && edge_wa == direct_conn};
    wire [1:0] collide_head   = {high_we && high_wa == head_conn, edge_we && edge_wa == head_conn};

    always @(posedge clk) begin
        collide      <= seq_rd_req ? collide_seq : take_direct ? collide_direct : collide_head;
        edge_written <= edge_wd;
        high_written <= high_wd;
        int_edge     <= collide[0] ? edge_written : edge_q;
        int_high     <= collide[1] ? high_written : high_q;
        if (rst) begin
            int_owner1 <= 2'd0;
            int_owner2 <= 2'd0;
        end else begin
            int_owner1 <= {drain_rd_grant, seq_rd_grant};
            int_owner2 <= int_owner1;
        end
    end

    // ============================================================================================
    // BANK AUX PORTS
    // ============================================================================================
    // One register per bank, loaded by the drain's replay or by the bank's own fill queue. One replay
    // waits at a time, which keeps replays in drain order. A fill stays out of a bank a replay is
    // offered to, so the offer alone picks the data and the replay never waits behind the queue.
    reg [3:0]   aux_full;
    reg [3:0]   aux_fill;                  // the register holds a fill
    reg [335:0] aux_reg;
    reg [15:0]  aux_seq;                   // drain sequence number of a replay

    wire        replay_offer;
    wire [1:0]  replay_bank;
    wire [83:0] replay_op;
    wire [3:0]  replay_seq;

    wire [3:0] aux_take      = aux_full & aux_ready;
    wire [3:0] aux_open      = ~aux_full | aux_take;
    wire       replay_taken  = |(aux_take & ~aux_fill);
    wire       replay_in_aux = |(aux_full & ~aux_fill);
    wire [3:0] replay_aim    = {4{replay_offer}} & (4'd1 << replay_bank);
    wire       replay_load   = replay_offer && (!replay_in_aux || replay_taken) && aux_open[replay_bank];
    wire [3:0] fill_load     = fill_ready & aux_open & ~replay_aim;
    wire [3:0] aux_load      = fill_load | ({4{replay_load}} & replay_aim);

    always @(posedge clk) begin
        for (ab = 0; ab < 4; ab = ab + 1) begin
            if (rst)
                aux_full[ab] <= 1'b0;
            else if (aux_load[ab])
                aux_full[ab] <= 1'b1;
            else if (aux_take[ab])
                aux_full[ab] <= 1'b0;
            if (aux_load[ab]) begin
                aux_fill[ab]         <= ~replay_aim[ab];
                aux_reg[84*ab +: 84] <= replay_aim[ab] ? replay_op : fill_ops[84*ab +: 84];
                aux_seq[4*ab +: 4]   <= replay_seq;
            end
        end
    end

    assign aux_valid = aux_full;
    assign aux_op    = aux_reg;

    reg  [3:0] replay_done_seq;

    always @* begin
        replay_done_seq = 4'd0;
        for (rb = 0; rb < 4; rb = rb + 1)
            if (aux_take[rb] && !aux_fill[rb])
                replay_done_seq = aux_seq[4*rb +: 4];
    end

    // A replay marks its line used at its commit, not when the bank takes it, so that a tick
    // between the two never makes the line look idle for one tick longer than it has been.
    reg [LINES-1:0] replay_commit;
    integer rt;

    always @* begin
        replay_commit = 24'd0;
        for (rt = 0; rt < 4; rt = rt + 1)
            if (mon_valid[rt] && mon_op[84*rt + `OP_REPLAY] && mon_op[84*rt +: 3] < `OPC_FILL)
                replay_commit = replay_commit | (24'd1 << mon_op[84*rt + 3 +: 5]);
    end

    always @(posedge clk)
        replay_touch <= rst ? 24'd0 : replay_commit;

    assign mon_replay = replay_taken;

    // ============================================================================================
    // SRAM READ-MODIFY-WRITE
    // ============================================================================================
    // Eight entries, enough to cover the SRAM latency at one entry every three cycles. An entry is
    // taken only when no entry holds its address, and it is freed when its write has been passed
    // to the command register (or at its commit if it writes nothing), so the SRAM sees every
    // read after the write before it. The ops wait in LUT RAM, the addresses in registers.
    reg [7:0]   entry_valid;
    reg [7:0]   entry_fresh;               // slot never written, its read counts as a zero word
    reg [7:0]   entry_scrub;               // scrub word, commits nothing
    reg [20:0]  entry_addr [0:7];          // {connection, PSN[10:0]}
    reg [111:0] entry_mem  [0:7];          // {sequence, edge, op}
    wire        rmw_offer;
    wire [83:0] rmw_op;
    wire [23:0] rmw_edge;
    wire [3:0]  rmw_seq;
    wire        rmw_fresh;

    wire [20:0] rmw_addr = {rmw_op[`OP_CONN], rmw_op[18:8]};
    wire [7:0]  entry_clash;               // entries on the offered address, from the issue stage
    reg  [2:0]  entry_free;
    reg         entry_any_free;
    integer     e;

    always @* begin
        entry_any_free = 1'b0;
        entry_free     = 3'd0;
        for (e = 7; e >= 0; e = e - 1)
            if (!entry_valid[e]) begin
                entry_any_free = 1'b1;
                entry_free     = e[2:0];
            end
    end

    wire rmw_accept = rmw_offer && entry_any_free && entry_clash == 8'd0;

    // A scrub word is taken only while the issue stage is empty, so the stage picks the source.
    // A scrub entry keeps only the address in its op, and the rest of the op is never used.
    wire        entry_load = rmw_accept | scrub_accept;
    wire [20:0] entry_load_addr = c_valid ? rmw_addr : scrub_position;

    always @(posedge clk)
        if (entry_load) begin
            entry_mem[entry_free]   <= {rmw_seq, rmw_edge, rmw_op[83:50], entry_load_addr[20:11], rmw_op[39:19],
                                        entry_load_addr[10:0], rmw_op[7:0]};
            entry_fresh[entry_free] <= c_valid & rmw_fresh;
            entry_scrub[entry_free] <= ~c_valid;
        end

    // Command grants, declared ahead.
    wire       cmd_load;
    reg        grant_write;
    reg        grant_read;
    reg [2:0]  grant_read_entry;
    reg        grant_evict;
    reg        wb_pair;                    // a write-back pair, from two banks
    reg        grant_fill;
    reg        grant_zero;

    // RETURN PIPELINE
    reg        r1_valid;
    reg [2:0]  r1_entry;
    reg [35:0] r1_word;
    reg        r1_fresh;
    reg        r1_scrub;

    // A read that no entry waits for (one sent before a core reset) is ignored.
    always @(posedge clk) begin
        r1_valid <= ~rst & rd_valid & ~rd_tag[3] & entry_valid[rd_tag[2:0]];
        r1_entry <= rd_tag[2:0];
        r1_word  <= rd_data;
        r1_fresh <= entry_fresh[rd_tag[2:0]];
        r1_scrub <= entry_scrub[rd_tag[2:0]];
    end

    wire [28:0] r1_data;
    wire [1:0]  r1_status;

    secded u_rmw_decode (
        .encode_data(29'd0), .encode_word(),
        .decode_word(r1_word), .decode_data(r1_data), .decode_status(r1_status)
    );

    reg        r2_valid;
    reg [2:0]  r2_entry;
    reg [28:0] r2_data;
    reg [1:0]  r2_status;
    reg [83:0] r2_op;
    reg [23:0] r2_edge;
    reg [3:0]  r2_seq;
    reg        r2_scrub;

    wire [111:0] r1_entry_word = entry_mem[r1_entry];

    always @(posedge clk) begin
        r2_valid  <= ~rst & r1_valid;
        r2_scrub  <= r1_scrub;
        r2_entry  <= r1_entry;
        r2_data   <= r1_status == 2'd2 || r1_fresh ? 29'd0 : r1_data;
        r2_status <= r1_fresh ? 2'd0 : r1_status;
        r2_op     <= r1_entry_word[83:0];
        r2_edge   <= r1_entry_word[107:84];
        r2_seq    <= r1_entry_word[111:108];
    end

    // An uncorrectable word is zeroed ahead of the decision, which then reads it as a free slot of
    // epoch 0, as the bank does. It keeps the zeroing out of the decision's path.
    wire [3:0]  decide_decision;
    wire        decide_write;
    wire [28:0] decide_new;
    wire        decide_release;
    wire [1:0]  decide_release_ring;
    wire [13:0] decide_release_handle;
    wire        decide_request;
    wire        decide_orphan;
    wire        decide_ack;

    slot_decide u_decide (
        .op(r2_op), .data(r2_data), .slot_uncorrectable(1'b0),
        .decision(decide_decision), .write(decide_write), .new_data(decide_new),
        .release_valid(decide_release), .release_ring(decide_release_ring),
        .release_handle(decide_release_handle), .request_valid(decide_request),
        .orphan_valid(decide_orphan), .ack(decide_ack), .returned_valid()
    );

    reg        r3_valid;
    reg [2:0]  r3_entry;
    reg [83:0] r3_op;
    reg [23:0] r3_edge;
    reg [3:0]  r3_seq;
    reg [3:0]  r3_decision;
    reg        r3_write;
    reg [28:0] r3_old;
    reg [28:0] r3_new;
    reg [1:0]  r3_status;
    reg        r3_release;
    reg [1:0]  r3_release_ring;
    reg [13:0] r3_release_handle;
    reg        r3_request;
    reg        r3_orphan;
    reg        r3_ack;
    reg        r3_scrub;                   // scrub word back, r3_valid stays low
    reg        r3_scrub_write;             // corrected scrub word to write back

    always @(posedge clk) begin
        r3_valid          <= ~rst & r2_valid & ~r2_scrub;
        r3_scrub          <= ~rst & r2_valid & r2_scrub;
        r3_scrub_write    <= ~rst & r2_valid & r2_scrub & r2_status == 2'd1;
        r3_entry          <= r2_entry;
        r3_op             <= r2_op;
        r3_edge           <= r2_edge;
        r3_seq            <= r2_seq;
        r3_decision       <= decide_decision;
        r3_write          <= decide_write;
        r3_old            <= r2_data;
        r3_new            <= decide_new;
        r3_status         <= r2_status;
        r3_release        <= decide_release;
        r3_release_ring   <= decide_release_ring;
        r3_release_handle <= decide_release_handle;
        r3_request        <= decide_request;
        r3_orphan         <= decide_orphan;
        r3_ack            <= decide_ack;
    end

    wire [35:0] r3_word;

    secded u_rmw_encode (
        .encode_data(r3_scrub ? r3_old : r3_new), .encode_word(r3_word),
        .decode_word(36'd0), .decode_data(), .decode_status()
    );

    // WRITE QUEUE, eight entries, at most one per RMW entry
    reg [2:0]  wq_entry [0:7];
    reg [35:0] wq_word  [0:7];
    reg [20:0] wq_addr  [0:7];
    reg [2:0]  wq_head;
    reg [2:0]  wq_tail;
    reg [3:0]  wq_count;
    wire       wq_push = (r3_valid & r3_write) | r3_scrub_write;

    always @(posedge clk) begin
        if (rst) begin
            wq_head  <= 3'd0;
            wq_tail  <= 3'd0;
            wq_count <= 4'd0;
        end else begin
            if (wq_push)
                wq_tail <= wq_tail + 3'd1;
            if (grant_write)
                wq_head <= wq_head + 3'd1;
            wq_count <= wq_count + {3'd0, wq_push} - {3'd0, grant_write};
        end
        if (wq_push) begin
            wq_entry[wq_tail] <= r3_entry;
            wq_word[wq_tail]  <= r3_word;
            wq_addr[wq_tail]  <= {r3_op[`OP_CONN], r3_op[18:8]};
        end
    end

    // ENTRY TABLE
    always @(posedge clk) begin
        for (et = 0; et < 8; et = et + 1) begin
            if (rst) begin
                entry_valid[et] <= 1'b0;
            end else begin
                if (entry_load && entry_free == et[2:0])
                    entry_valid[et] <= 1'b1;
                if ((((r3_valid && !r3_write) || (r3_scrub && !r3_scrub_write)) && r3_entry == et[2:0])
                    || (grant_write && wq_entry[wq_head] == et[2:0]))
                    entry_valid[et] <= 1'b0;
            end
            if (entry_load && entry_free == et[2:0])
                entry_addr[et] <= entry_load_addr;
        end
    end

    // COMMIT OUTPUTS
    // A window drop of the drain commits here too, in a cycle without an RMW commit.
    reg        drop_fire;
    reg [83:0] drop_op;
    reg [1:0]  drop_window;
    reg [3:0]  drop_seq;
    reg        walk_sent;                  // the monitored op is a send the walker records
    wire       drop_handle = drop_op[2:0] != `OPC_ACK && drop_op[`OP_HANDLE] != `NO_HANDLE;

    always @(posedge clk) begin
        if (rst) begin
            mon_sp_valid <= 1'b0;
            rel_valid    <= 1'b0;
            req_valid    <= 1'b0;
        end else if (r3_valid) begin
            mon_sp_valid <= 1'b1;
            rel_valid    <= r3_release;
            req_valid    <= r3_request;
        end else begin
            mon_sp_valid <= drop_fire;
            rel_valid    <= drop_fire & drop_handle;
            req_valid    <= 1'b0;
        end
        if (r3_valid) begin
            mon_sp_op       <= r3_op;
            mon_sp_decision <= r3_decision;
            mon_sp_old      <= r3_old;
            mon_sp_new      <= r3_write ? r3_new : r3_old;
            mon_sp_ecc      <= r3_status;
            mon_sp_window   <= 2'd0;
            rel_ring        <= r3_release_ring;
            rel_handle      <= r3_release_handle;
        end else begin
            mon_sp_op       <= drop_op;
            mon_sp_decision <= `DEC_IGNORED;
            mon_sp_old      <= 29'd0;
            mon_sp_new      <= 29'd0;
            mon_sp_ecc      <= 2'd0;
            mon_sp_window   <= drop_window;
            rel_ring        <= drop_op[`OP_RING];
            rel_handle      <= drop_op[`OP_HANDLE];
        end
        walk_sent     <= ~rst && r3_valid && r3_decision <= `DEC_STALE_SEND
                         && (r3_op[2:0] == `OPC_SEND || r3_op[2:0] == `OPC_RESEND);
        orphan_valid  <= ~rst & r3_valid & r3_orphan;
        orphan_ring   <= r3_op[`OP_OLD_RING];
        orphan_handle <= r3_op[`OP_OLD_HANDLE];
        req_conn   <= r3_op[`OP_CONN];
        req_psn    <= r3_op[`OP_PSN];
        req_ring   <= r3_op[`OP_RING];
        req_handle <= r3_op[`OP_HANDLE];
        req_link   <= r3_op[`OP_LINK];
    end

    // FILL DEMAND
    // An ACK applied in the SRAM to a connection's trailing slot means only a fill can move its edge.
    wire demand_push = r3_valid && r3_ack && r3_op[`OP_PSN] == r3_edge;

    always @(posedge clk) begin
        mon_demand      <= ~rst & demand_push;
        mon_demand_conn <= r3_op[`OP_CONN];
    end

    // ============================================================================================
    // DEMAND FIFO AND PARK XOFF
    // ============================================================================================
    reg [17:0] demand_mem [0:1023];        // {tick, connection}
    reg [10:0] demand_wr;
    reg [10:0] demand_rd;
    reg [17:0] demand_q;
    reg        demand_fetch;
    reg        demand_valid;
    reg [8:0]  demand_age;
    wire       demand_pop;

    // AGE POINTERS
    // A stamp holds only the low 8 bits of the tick. Demands enter in tick order, so the entries
    // that have waited 128 ticks or more lie ahead of demand_half, and those that have waited 256
    // or more ahead of demand_full. A scan reads the entry at each pointer in turn, in cycles the
    // head does not read, and moves the pointer past it once its stamp distance says so. Between
    // the two pointers a distance below 128 therefore means 256 or more. While a pointer has an
    // entry to pass it moves at least once every 8 cycles, so it crosses a full queue well within
    // the 128 ticks (10,240 cycles at the shortest tick) in which a stamp stays unambiguous.
    reg [10:0] demand_half;
    reg [10:0] demand_full;
    reg [1:0]  scan_step;                  // 0 read, 1 compare, 2 move
    reg        scan_pick;                  // the full pointer, else the half pointer
    reg [10:0] scan_index;
    reg        scan_pass;
    reg        head_half;                  // the head is ahead of demand_half
    reg        head_full;

    wire       head_read  = !demand_valid && !demand_fetch && demand_rd != demand_wr;
    wire       scan_entry = scan_pick ? demand_full != demand_half : demand_half != demand_wr;
    wire       scan_read  = scan_step == 2'd0 && !head_read && scan_entry;
    wire [10:0] scan_point = scan_pick ? demand_full : demand_half;
    wire [9:0] demand_addr = head_read ? demand_rd[9:0] : scan_point[9:0];
    wire [7:0] stamp_ticks = tick_now[7:0] - demand_q[17:10];
    wire       scan_move  = scan_step == 2'd2 && scan_pass;
    wire       half_pop   = demand_pop && demand_half == demand_rd;
    wire       full_pop   = demand_pop && demand_full == demand_rd;

    always @(posedge clk) begin
        if (demand_push)
            demand_mem[demand_wr[9:0]] <= {tick_now[7:0], r3_op[`OP_CONN]};
        demand_q <= demand_mem[demand_addr];
    end

    always @(posedge clk) begin
        if (rst) begin
            demand_half <= 11'd0;
            demand_full <= 11'd0;
            scan_step   <= 2'd0;
            scan_pick   <= 1'b0;
        end else begin
            if (half_pop || (scan_move && !scan_pick && demand_half == scan_index))
                demand_half <= demand_half + 11'd1;
            if (full_pop || (scan_move && scan_pick && demand_full == scan_index))
                demand_full <= demand_full + 11'd1;
            case (scan_step)
                2'd0:
                    if (scan_read)
                        scan_step <= 2'd1;
                    else if (!head_read)
                        scan_pick <= ~scan_pick;
                2'd1:
                    scan_step <= 2'd2;
                default: begin
                    scan_step <= 2'd0;
                    scan_pick <= ~scan_pick;
                end
            endcase
        end
        if (scan_read)
            scan_index <= scan_point;
        scan_pass <= scan_pick ? !stamp_ticks[7] : stamp_ticks[7];
        head_half <= demand_half != demand_rd;
        head_full <= demand_full != demand_rd;
    end

    always @(posedge clk) begin
        if (rst) begin
            demand_wr    <= 11'd0;
            demand_rd    <= 11'd0;
            demand_fetch <= 1'b0;
            demand_valid <= 1'b0;
        end else begin
            if (demand_push)
                demand_wr <= demand_wr + 11'd1;
            demand_fetch <= 1'b0;
            if (demand_pop) begin
                demand_valid <= 1'b0;
                demand_rd    <= demand_rd + 11'd1;
            end else if (head_read) begin
                demand_fetch <= 1'b1;
            end else if (demand_fetch) begin
                demand_valid <= 1'b1;
                demand_conn  <= demand_q[9:0];
                demand_age   <= head_full || (head_half && !stamp_ticks[7]) ? 9'd256 : {1'b0, stamp_ticks};
            end
            if (demand_valid && tick && !demand_age[8])
                demand_age <= demand_age + 9'd1;
        end
        demand_ready <= ~rst & demand_valid & ~demand_pop;
    end

    // ============================================================================================
    // EVICT AND FILL SEQUENCER
    // ============================================================================================
    localparam [3:0] S_IDLE   = 4'd0,
                     S_PICK   = 4'd1,
                     S_REMOVE = 4'd2,
                     S_QUIET  = 4'd3,
                     S_READ   = 4'd4,
                     S_MOVE   = 4'd5,
                     S_STORE  = 4'd6,
                     S_INSERT = 4'd7,
                     S_HIGH   = 4'd8,
                     S_LATEST = 4'd9,
                     S_ADDRESS = 4'd10,
                     S_PAIR   = 4'd11,
                     S_SCAN   = 4'd12;

    reg  [3:0]  seq_state;
    reg  [4:0]  pick_index;
    reg         pick_found;
    reg  [8:0]  pick_idle;
    reg  [5:0]  quiet_count;
    reg  [1:0]  seq_reads;                 // reads granted
    reg  [1:0]  seq_answers;               // reads returned
    reg  [23:0] old_edge;
    reg  [1:0]  old_link;
    reg         new_valid;                 // table of the incoming connection is valid
    reg  [10:0] new_zeroed;                // otherwise its slots below this one hold real words
    reg  [11:0] read_count;                // fill reads sent and zero words made
    reg  [11:0] return_count;              // old words written back
    reg  [95:0] high_capture;
    reg  [47:0] high_pair;
    reg  [47:0] lead;                      // offset from the old edge of the first unacked word, per bank
    reg  [23:0] lead_pair;                 // the lower of banks 0 and 1, and of banks 2 and 3
    wire [11:0] lead_low = lead_pair[11:0] < lead_pair[23:12] ? lead_pair[11:0] : lead_pair[23:12];
    reg         ref_seq_offer;
    reg  [23:0] ref_seq_psn;

    reg  [7:0] entry_holds;
    integer    eh;

    always @*
        for (eh = 0; eh < 8; eh = eh + 1)
            entry_holds[eh] = entry_valid[eh]
                              && (entry_addr[eh][20:11] == seq_new || entry_addr[eh][20:11] == seq_old);

    wire seq_quiet = seq_hold
                     && !line_busy[seq_line]
                     && !(replay_in_aux && ((aux_full[0] && !aux_fill[0] && aux_reg[3 +: 5] == seq_line)
                                         || (aux_full[1] && !aux_fill[1] && aux_reg[84 + 3 +: 5] == seq_line)
                                         || (aux_full[2] && !aux_fill[2] && aux_reg[168 + 3 +: 5] == seq_line)
                                         || (aux_full[3] && !aux_fill[3] && aux_reg[252 + 3 +: 5] == seq_line)))
                     && !drain_holds
                     && entry_holds == 8'd0;

    // The line at pick_index is registered first and compared in the next cycle. A count above
    // EVICT_IDLE is at least that many whole ticks, so the count reaches 256 for the top of the range.
    reg  [8:0] pick_candidate;
    reg        pick_candidate_valid;

    always @(posedge clk) begin
        pick_candidate       <= pick_index < LINES ? line_idle[9*pick_index +: 9] : 9'd0;
        pick_candidate_valid <= pick_index < LINES && line_valid[pick_index];
    end

    wire       pick_ok = pick_index != 5'd0 && pick_candidate_valid && pick_candidate > {1'b0, evict_idle}
                         && (!pick_found || pick_candidate > pick_idle);

    wire       move_done;

    assign demand_pop  = (seq_state == S_IDLE && demand_ready && ready && demand_cached)
                         || remove_fire;
    assign remove_fire = seq_state == S_REMOVE;
    assign insert_fire = seq_state == S_INSERT && !alloc_valid;

    // Next values of seq_old and seq_new, for compares that are registered a cycle ahead
    wire [9:0] seq_old_next = !rst && remove_fire ? line_conn[10*seq_line +: 10] : seq_old;
    wire [9:0] seq_new_next = !rst && seq_state == S_IDLE && demand_ready && ready ? demand_conn : seq_new;

    always @(posedge clk) begin
        map_remove_valid <= 1'b0;
        map_insert_valid <= 1'b0;
        scan_evict_valid <= 1'b0;
        mon_evict_start  <= 1'b0;
        mon_evict_end    <= 1'b0;
        seq_hold_held    <= seq_hold;

        if (rst) begin
            seq_state     <= S_IDLE;
            seq_leaving   <= 1'b0;
            seq_hold      <= 1'b0;
            seq_rd_req    <= 1'b0;
            seq_edge_req  <= 1'b0;
            seq_high_req  <= 1'b0;
            ref_seq_offer <= 1'b0;
            park_xoff     <= 1'b0;
        end else begin
            if (demand_ready && !demand_cached && demand_age > {1'b0, park_age}
                && (seq_state == S_IDLE || seq_state == S_PICK))
                park_xoff <= 1'b1;

            case (seq_state)
                S_IDLE:
                    if (demand_ready && ready) begin
                        seq_state  <= demand_cached ? S_IDLE : S_PICK;
                        seq_new    <= seq_new_next;
                        pick_index <= 5'd0;
                        pick_found <= 1'b0;
                    end

                S_PICK: begin
                    if (pick_ok) begin
                        pick_found <= 1'b1;
                        pick_idle  <= pick_candidate;
                        seq_line   <= pick_index - 5'd1;
                    end
                    if (pick_index == LINES)
                        seq_state <= (pick_ok || pick_found) ? S_REMOVE : S_IDLE;
                    else
                        pick_index <= pick_index + 5'd1;
                end

                S_REMOVE: begin
                    seq_old          <= seq_old_next;
                    seq_leaving      <= 1'b1;
                    map_remove_valid <= 1'b1;
                    map_remove_line  <= seq_line;
                    mon_evict_start  <= 1'b1;
                    mon_evict_line   <= seq_line;
                    mon_evict_old    <= line_conn[10*seq_line +: 10];
                    mon_evict_new    <= seq_new;
                    park_xoff        <= 1'b0;
                    quiet_count      <= 6'd0;
                    seq_state        <= S_QUIET;
                end

                // Everything for the line must have left steering and the bank pipelines, and the
                // drain and the SRAM path must hold nothing of either connection. The scan then
                // sweeps what is pending of the line before it lets the line go.
                // The drain passes entries of both connections until line_busy has been seen low,
                // because a lane that keeps the line busy may wait for room that only the drain
                // frees. Only then does it hold them, and the quiet count starts.
                S_QUIET: begin
                    if (!line_busy[seq_line])
                        seq_hold <= 1'b1;
                    quiet_count <= seq_quiet ? quiet_count + 6'd1 : 6'd0;
                    if (quiet_count == 6'd16) begin
                        seq_state        <= S_SCAN;
                        scan_evict_valid <= 1'b1;
                        scan_evict_line  <= seq_line;
                    end
                end

                S_SCAN:
                    if (scan_evict_done) begin
                        seq_state   <= S_READ;
                        seq_rd_req  <= 1'b1;
                        seq_rd_new  <= 1'b0;
                        seq_reads   <= 2'd0;
                        seq_answers <= 2'd0;
                    end

                S_READ: begin
                    if (seq_rd_req) begin
                        seq_reads  <= seq_reads + 2'd1;
                        seq_rd_new <= 1'b1;
                        if (seq_reads == 2'd1)
                            seq_rd_req <= 1'b0;
                    end
                    if (int_owner2[0]) begin
                        seq_answers <= seq_answers + 2'd1;
                        if (seq_answers == 2'd0) begin
                            old_edge <= int_edge;
                            old_link <= walk_link_lookup;
                        end else begin
                            seq_new_edge <= int_edge;
                            seq_new_high <= int_high[23:0];
                            new_valid    <= int_high[24];
                            new_zeroed   <= int_high[35:25];
                            seq_state    <= S_MOVE;
                        end
                    end
                end

                S_MOVE:
                    if (move_done) begin
                        seq_state     <= S_ADDRESS;
                        seq_edge_data <= old_edge + {12'd0, lead_low};
                    end

                // the latest of the four banks' highest PSNs
                S_ADDRESS:
                    seq_state <= S_HIGH;

                S_HIGH: begin
                    high_capture <= high_read;
                    seq_state    <= S_PAIR;
                end

                S_PAIR: begin
                    high_pair[23:0]  <= later(high_capture[47:24], high_capture[23:0]) ? high_capture[47:24]
                                                                                       : high_capture[23:0];
                    high_pair[47:24] <= later(high_capture[95:72], high_capture[71:48]) ? high_capture[95:72]
                                                                                        : high_capture[71:48];
                    seq_state        <= S_LATEST;
                end

                S_LATEST: begin
                    seq_high_data <= {12'd1, later(high_pair[47:24], high_pair[23:0]) ? high_pair[47:24]
                                                                                    : high_pair[23:0]};
                    seq_edge_req  <= 1'b1;
                    seq_high_req  <= 1'b1;
                    seq_state     <= S_STORE;
                end

                S_STORE: begin
                    if (seq_edge_grant)
                        seq_edge_req <= 1'b0;
                    if (seq_high_grant)
                        seq_high_req <= 1'b0;
                    if (!seq_edge_req && !seq_high_req && !ref_seq_offer)
                        seq_state <= S_INSERT;
                end

                S_INSERT:
                    if (insert_fire) begin
                        seq_leaving      <= 1'b0;
                        seq_hold         <= 1'b0;
                        map_insert_valid <= 1'b1;
                        map_insert_line  <= seq_line;
                        map_insert_conn  <= seq_new;
                        map_insert_edge  <= seq_new_edge;
                        mon_evict_end    <= 1'b1;
                        ref_seq_offer    <= seq_edge_data != old_edge;
                        ref_seq_psn      <= seq_edge_data;
                        seq_state        <= S_IDLE;
                    end

                default:
                    seq_state <= S_IDLE;
            endcase

            if (ref_seq_offer && ref_seq_take)
                ref_seq_offer <= 1'b0;
        end
    end

    // Steering's own allocation passes straight through, and a fill waits for a cycle without one.
    assign scan_alloc_valid   = alloc_valid | insert_fire;
    assign scan_alloc_line    = alloc_valid ? alloc_line : seq_line;
    assign scan_alloc_conn    = alloc_valid ? alloc_conn : seq_new;
    assign scan_alloc_edge    = alloc_valid ? 24'd0 : seq_new_edge;
    assign scan_alloc_pending = ~alloc_valid;

    always @(posedge clk)
        if (rst)
            cnt_evictions <= 32'd0;
        else if (seq_state == S_REMOVE)
            cnt_evictions <= cnt_evictions + 32'd1;

    // SLOT MOVER
    // Slot s runs from the old edge's position up. A slot of the incoming table that holds a real
    // word is read from the SRAM, the others are made as zero words. Reads go to the SRAM in pairs.
    // Every bank has its own fill queue and write-back FIFO, so a fill waits only for a free accept
    // edge of its own bank.
    localparam [4:0] BANK_CREDIT = 5'd16;  // slots per bank from read to aux load, and aux load to write-back

    assign moving = seq_state == S_MOVE;

    reg  [10:0] read_slot;                 // next slot to read or zero
    reg  [10:0] read_next;                 // read_slot + 1
    reg         read_real;                 // read_slot holds a real word
    reg         next_real;                 // read_next holds a real word
    reg  [3:0]  fill_room;                 // per bank, room for one more word, registered
    reg  [6:0]  fill_pending;              // reads sent and not yet returned
    wire [1:0]  read_bank  = read_slot[1:0];
    wire [1:0]  next_bank  = read_next[1:0];
    reg         move_started;              // the read flags hold the incoming table's
    wire        read_left  = moving && move_started && !read_count[11];
    wire        fill_want  = read_left && read_real && fill_room[read_bank];
    wire        fill_pair  = next_real && fill_room[next_bank] && read_count[10:0] != 11'h7ff;
    // A zero word waits until every read before it has returned, so the words stay in slot order.
    wire        zero_make  = read_left && !read_real && fill_room[read_bank] && fill_pending == 7'd0;

    // fill words in slot order: SRAM data, or zero words
    reg  [10:0] result_slot;
    wire        fill_return = moving && rd_valid && rd_tag[3];

    // The word is decoded from the f1 register on its way into its bank's fill queue.
    reg         f1_valid;
    reg  [35:0] f1_word;
    reg         f1_zero;
    reg  [10:0] f1_slot;

    wire [28:0] f1_data;
    wire [1:0]  f1_decoded;
    wire [1:0]  f1_status = f1_zero ? 2'd0 : f1_decoded;

    secded u_fill_decode (
        .encode_data(29'd0), .encode_word(),
        .decode_word(f1_word), .decode_data(f1_data), .decode_status(f1_decoded)
    );

    // f2 entry {wrap, slot[10:2], rebuild, data}. Wrap marks a slot below the incoming edge's
    // position, whose window PSN lies in the next 2,048. The data of a rebuilt word is zeroed at
    // the queue output, to keep the uncorrectable test off the reset inputs of f2_entry.
    reg         f2_valid;
    reg  [1:0]  f2_bank;
    reg  [39:0] f2_entry;
    reg  [1:0]  f2_status;
    reg  [12:0] new_edge_up;               // seq_new_edge[23:11] + 1

    always @(posedge clk) begin
        if (rst || !moving) begin
            f1_valid    <= 1'b0;
            f2_valid    <= 1'b0;
            result_slot <= old_edge[10:0];
        end else begin
            f1_valid <= fill_return | zero_make;
            f2_valid <= f1_valid;
            if (fill_return | zero_make)
                result_slot <= result_slot + 11'd1;
        end
        f1_word     <= zero_make ? 36'd0 : rd_data;
        f1_zero     <= zero_make;
        f1_slot     <= result_slot;
        f2_bank     <= f1_slot[1:0];
        f2_entry    <= {f1_slot < seq_new_edge[10:0], f1_slot[10:2], f1_status == 2'd2, f1_data};
        f2_status   <= f1_status;
        new_edge_up <= seq_new_edge[23:11] + 13'd1;
    end

    // counted as the word enters its queue
    always @(posedge clk)
        if (rst) begin
            cnt_fill_corrected     <= 32'd0;
            cnt_fill_uncorrectable <= 32'd0;
        end else if (f2_valid) begin
            cnt_fill_corrected     <= cnt_fill_corrected + {31'd0, f2_status == 2'd1};
            cnt_fill_uncorrectable <= cnt_fill_uncorrectable + {31'd0, f2_status == 2'd2};
        end

    // RETURNED OLD WORDS
    // A bank returns at most one old word every other cycle, and each bank has its own encoder and
    // write-back FIFO.
    reg  [3:0]   e1_valid;
    reg  [43:0]  e1_slot;
    reg  [115:0] e1_data;
    reg  [3:0]   e1_bad;

    always @(posedge clk) begin
        e1_valid <= {4{~rst & moving}} & ret_valid;
        e1_slot  <= ret_psn;
        e1_data  <= ret_data;
        e1_bad   <= ret_bad;
    end

    reg  [3:0]   e2_valid;
    reg  [43:0]  e2_slot;
    reg  [115:0] e2_data;
    reg  [3:0]   e2_bad;
    reg  [43:0]  e2_offset;
    reg  [7:0]   e2_upper;                 // PSN bits 12:11 of each word

    always @(posedge clk) begin
        e2_valid <= {4{~rst & moving}} & e1_valid;
        e2_slot  <= e1_slot;
        e2_data  <= e1_data;
        e2_bad   <= e1_bad;
    end

    // mover credits, per bank
    reg  [3:0]  fill_grant;                // a word of bank b read or made in this cycle
    reg  [3:0]  fill_granted;              // fill_grant one cycle later
    wire [3:0]  wb_grant;                  // write-backs of bank b granted in this cycle
    reg  [19:0] fill_credit;               // words between the read and the aux load
    reg  [19:0] evict_credit;              // fills between the aux load and the write-back
    reg  [3:0]  wb_nonempty;
    wire [46:0] wb_front [0:3];            // {slot, word}

    genvar gk;
    generate
        for (gk = 0; gk < 4; gk = gk + 1) begin : g_mover
            // fill queue
            reg  [39:0] fill_mem [0:15];
            reg  [3:0]  fill_head;
            reg  [3:0]  fill_tail;
            reg  [4:0]  fill_count;
            reg         fill_queued;       // fill_count != 0
            reg         evict_open;        // evict credit below BANK_CREDIT
            wire        fill_push  = f2_valid && f2_bank == gk;
            wire [39:0] fill_front = fill_mem[fill_head];
            reg  [83:0] op;

            always @(posedge clk) begin
                if (rst || !moving) begin
                    fill_head   <= 4'd0;
                    fill_tail   <= 4'd0;
                    fill_count  <= 5'd0;
                    fill_queued <= 1'b0;
                end else begin
                    if (fill_push)
                        fill_tail <= fill_tail + 4'd1;
                    if (fill_load[gk])
                        fill_head <= fill_head + 4'd1;
                    fill_count  <= fill_count + {4'd0, fill_push} - {4'd0, fill_load[gk]};
                    fill_queued <= fill_push || fill_count[4:1] != 4'd0 || (fill_count[0] && !fill_load[gk]);
                end
                if (fill_push)
                    fill_mem[fill_tail] <= f2_entry;
            end

            // The FILL op of slot s carries the incoming connection's window PSN of that slot.
            always @* begin
                op                = 84'd0;
                op[`OP_CODE]      = `OPC_FILL;
                op[`OP_LINE]      = seq_line;
                op[`OP_PSN]       = {fill_front[39] ? new_edge_up : seq_new_edge[23:11], fill_front[38:30],
                                     gk[1:0]};
                op[`OP_CONN]      = seq_new;
                op[`OP_FILL_DATA] = fill_front[29] ? 29'd0 : fill_front[28:0];
                op[`OP_WHOLE]     = fill_front[29];
            end

            assign fill_ops[84*gk +: 84] = op;
            assign fill_ready[gk]        = fill_queued && evict_open;

            // old word
            wire [10:0] slot   = e1_slot[11*gk +: 11];
            wire [10:0] offset = slot - old_edge[10:0];
            wire [23:0] psn    = old_edge + {13'd0, offset};

            always @(posedge clk) begin
                e2_offset[11*gk +: 11] <= offset;
                e2_upper[2*gk +: 2]    <= psn[12:11];
            end

            // An uncorrectable old word is stored rebuilt as rewound without a handle, as a fill
            // would rebuild it, so it never reads as acknowledged.
            wire [1:0]  upper  = e2_upper[2*gk +: 2];
            wire [28:0] data   = e2_data[29*gk +: 29];
            wire [28:0] word   = e2_bad[gk] ? {2'd0, upper, 3'd0, `NO_HANDLE, 6'd0, `ST_REWOUND} : data;
            wire        acked  = (word[25] ^ (word[1:0] == `ST_ACKED)) ^ upper[0];
            wire [35:0] code;

            secded u_evict_encode (
                .encode_data(word), .encode_word(code),
                .decode_word(36'd0), .decode_data(), .decode_status()
            );

            // write-back FIFO
            reg  [46:0] wb_mem [0:15];     // {slot, word}
            reg  [3:0]  wb_head;
            reg  [3:0]  wb_tail;
            reg  [4:0]  wb_count;
            always @(posedge clk) begin
                if (rst || !moving) begin
                    wb_head         <= 4'd0;
                    wb_tail         <= 4'd0;
                    wb_count        <= 5'd0;
                    wb_nonempty[gk] <= 1'b0;
                end else begin
                    if (e2_valid[gk])
                        wb_tail <= wb_tail + 4'd1;
                    if (wb_grant[gk])
                        wb_head <= wb_head + 4'd1;
                    wb_count        <= wb_count + {4'd0, e2_valid[gk]} - {4'd0, wb_grant[gk]};
                    wb_nonempty[gk] <= e2_valid[gk] || wb_count[4:1] != 4'd0
                                       || (wb_count[0] && !wb_grant[gk]);
                end
                if (e2_valid[gk])
                    wb_mem[wb_tail] <= {e2_slot[11*gk +: 11], code};
            end

            assign wb_front[gk] = wb_mem[wb_head];

            // credits
            // A grant is counted one cycle late, to keep the grant out of the adder. The room flag
            // therefore assumes a grant in the cycle not yet counted. The fill load and the
            // write-back grant only select between sums and limit tests made from registers.
            wire [4:0] fill_sum   = fill_credit[5*gk +: 5] + {4'd0, fill_granted[gk]};
            wire [4:0] evict_used = evict_credit[5*gk +: 5];
            wire       evict_step = fill_load[gk] != wb_grant[gk];

            always @(posedge clk) begin
                if (moving) begin
                    fill_credit[5*gk +: 5]  <= fill_load[gk] ? fill_sum - 5'd1 : fill_sum;
                    fill_room[gk]           <= fill_load[gk] ? fill_sum != 5'd0 && fill_sum < BANK_CREDIT
                                                             : fill_sum < BANK_CREDIT - 5'd1;
                    evict_credit[5*gk +: 5] <= evict_used + {4'd0, fill_load[gk]} - {4'd0, wb_grant[gk]};
                    evict_open              <= !(evict_step ? (fill_load[gk] ? evict_used == BANK_CREDIT - 5'd1
                                                                             : evict_used == BANK_CREDIT + 5'd1)
                                                            : evict_used == BANK_CREDIT);
                    if (e2_valid[gk] && !acked && {1'b0, e2_offset[11*gk +: 11]} < lead[12*gk +: 12])
                        lead[12*gk +: 12] <= {1'b0, e2_offset[11*gk +: 11]};
                end else begin
                    fill_credit[5*gk +: 5]  <= 5'd0;
                    fill_room[gk]           <= 1'b1;
                    evict_credit[5*gk +: 5] <= 5'd0;
                    evict_open              <= 1'b1;
                    lead[12*gk +: 12]       <= 12'd2048;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        lead_pair[11:0]  <= lead[11:0] < lead[23:12] ? lead[11:0] : lead[23:12];
        lead_pair[23:12] <= lead[35:24] < lead[47:36] ? lead[35:24] : lead[47:36];
    end

    wire [3:0] evict_bad = e2_valid & e2_bad;

    always @(posedge clk) begin
        if (rst) begin
            cnt_evict_uncorrectable <= 32'd0;
            cnt_evict_corrected     <= 32'd0;
        end else begin
            cnt_evict_uncorrectable <= cnt_evict_uncorrectable + {29'd0, 3'd0 + evict_bad[0] + evict_bad[1]
                                       + evict_bad[2] + evict_bad[3]};
            cnt_evict_corrected     <= cnt_evict_corrected + {29'd0, 3'd0 + evict_corrected[0]
                                       + evict_corrected[1] + evict_corrected[2] + evict_corrected[3]};
        end
    end

    // mover counters
    wire [1:0] read_step  = grant_fill ? (fill_pair ? 2'd2 : 2'd1) : {1'b0, zero_make};
    wire [1:0] fill_reads = grant_fill ? (fill_pair ? 2'd2 : 2'd1) : 2'd0;
    wire [1:0] write_step = grant_evict ? (wb_pair ? 2'd2 : 2'd1) : 2'd0;

    always @* begin
        fill_grant = 4'd0;
        if (grant_fill || zero_make)
            fill_grant[read_bank] = 1'b1;
        if (grant_fill && fill_pair)
            fill_grant[next_bank] = 1'b1;
    end

    // Whether the slots two and three ahead hold real words is found from the registers, so that
    // the step only picks the flags of the next cycle.
    wire [10:0] read_third = read_slot + 11'd2;
    wire [10:0] read_fourth = read_slot + 11'd3;
    wire        third_real  = new_valid || read_third < new_zeroed;
    wire        fourth_real = new_valid || read_fourth < new_zeroed;
    wire        first_real  = new_valid || old_edge[10:0] < new_zeroed;
    wire        second_real = new_valid || old_edge[10:0] + 11'd1 < new_zeroed;

    always @(posedge clk) begin
        move_started <= ~rst & moving;
        fill_granted <= {4{moving}} & fill_grant;
        if (moving && move_started) begin
            read_count   <= read_count + {10'd0, read_step};
            read_slot    <= read_slot + {9'd0, read_step};
            read_next    <= read_next + {9'd0, read_step};
            read_real    <= read_step == 2'd2 ? third_real : read_step == 2'd1 ? next_real : read_real;
            next_real    <= read_step == 2'd2 ? fourth_real : read_step == 2'd1 ? third_real : next_real;
            return_count <= return_count + {10'd0, write_step};
            fill_pending <= fill_pending + {5'd0, fill_reads} - {6'd0, fill_return};
        end else begin
            read_count   <= 12'd0;
            read_slot    <= old_edge[10:0];
            read_next    <= old_edge[10:0] + 11'd1;
            read_real    <= first_real;
            next_real    <= second_real;
            return_count <= 12'd0;
            fill_pending <= 7'd0;
        end
    end

    assign move_done = return_count[11];

    // ============================================================================================
    // DRAIN ENGINE
    // ============================================================================================
    // An entry passes three registers: A while its context is read, B for the decision and C to be
    // handed to a bank's aux register, to an RMW entry or to a window drop. A register takes an
    // entry only when it is empty, or (A) when its entry moves on, so a new entry is taken at most
    // every other cycle. The miss-buffer head and the direct port are popped when taken.
    localparam [1:0] C_REPLAY = 2'd0,
                     C_RMW    = 2'd1,
                     C_DROP   = 2'd2,
                     C_ZERO   = 2'd3;

    // FINISH ORDER
    // Every taken entry gets the next sequence number. Entries finish out of order (aux taken, SRAM
    // commit or drop), and mb_done_index counts miss-buffer entries finished in order.
    reg  [15:0] finished;
    reg  [15:0] fin_direct;
    reg  [3:0]  fin_head;
    reg  [3:0]  fin_tail;
    reg  [4:0]  fin_count;
    wire        fin_retire = fin_count != 5'd0 && finished[fin_head];

    // A rewind on the direct port goes ahead of the miss buffer unless the drain holds its
    // connection for an eviction or fill. The miss-buffer head waits in the same case.
    // The blocked tests are registered, and an op is taken only after one cycle at the port, so
    // that the test belongs to it. The ports hold an op while it waits, and a take leaves at least
    // one cycle before the next. A take one cycle after the hold rises is held by the quiet wait.
    wire        seq_holds      = seq_hold | seq_hold_held;
    wire        seq_moving     = seq_leaving | seq_hold_held;   // removal to one cycle past the insert
    reg         direct_blocked;
    reg         head_blocked;
    reg         direct_stable;
    reg         head_stable;

    always @(posedge clk) begin
        direct_blocked <= seq_holds && (drw_op[`OP_CONN] == seq_old || drw_op[`OP_CONN] == seq_new);
        head_blocked   <= seq_holds && (mb_op[`OP_CONN] == seq_old || mb_op[`OP_CONN] == seq_new);
        direct_stable  <= ~rst & drw_valid & ~drw_ready;
        head_stable    <= ~rst & mb_valid & ~mb_ready;
    end

    assign      take_direct    = drw_valid && direct_stable && !direct_blocked;
    wire        take_head      = mb_valid && head_stable && !head_blocked;
    wire [83:0] take_op        = take_direct ? drw_op : mb_op;
    assign      take_conn      = take_op[`OP_CONN];

    // stage A
    reg         a_valid;
    reg  [83:0] a_op;
    reg         a_direct;
    reg  [3:0]  a_seq;
    reg         a_have;                    // context captured in A
    reg  [23:0] a_edge;
    reg  [35:0] a_high;
    reg  [LINES-1:0] a_match;
    wire        a_arrive = a_valid && int_owner2[1];

    // stage B
    reg         b_valid;
    reg  [83:0] b_op;
    reg         b_direct;
    reg  [3:0]  b_seq;
    reg  [23:0] b_edge;
    reg  [35:0] b_high;
    reg  [LINES-1:0] b_match;
    reg         b_cached;
    reg         b_behind;
    reg         b_beyond;
    reg         b_forward;                 // drain_last holds this connection
    reg         b_later_last;              // PSN beyond drain_last_high
    reg         b_later_read;              // PSN beyond the context read in A
    reg         b_old;                     // b_conn is seq_old

    // stage C
    reg  [1:0]  c_kind;
    reg  [83:0] c_op;
    reg  [23:0] c_edge;
    reg  [3:0]  c_seq;
    reg  [1:0]  c_window;
    reg  [10:0] zero_count;                // next slot to zero
    reg  [10:0] zero_left;                 // slots still to zero after zero_count
    reg         c_fresh;
    reg  [7:0]  c_clash;

    // the latest highest-sent record the drain wrote
    reg         drain_last_valid;
    reg  [9:0]  drain_last_conn;
    reg  [35:0] drain_last_high;

    wire        a_move  = a_valid && (a_have || int_owner2[1]) && !b_valid;

    // The window test and the compares with the highest sent are made as the entry moves into B.
    // drain_last cannot change then, because B is empty.
    wire [9:0]  a_conn       = a_op[`OP_CONN];
    wire [23:0] a_psn        = a_op[`OP_PSN];
    wire [23:0] a_edge_now   = a_have ? a_edge : int_edge;
    wire [35:0] a_high_now   = a_have ? a_high : int_high;
    wire [LINES-1:0] a_match_now = a_have ? a_match : drain_match;
    wire [23:0] a_dist       = a_psn - a_edge_now;
    wire        a_event      = a_op[2:0] <= `OPC_ACK;
    wire        last_cleared = seq_high_grant && seq_old == drain_last_conn;
    assign drain_take   = ready && (!a_valid || a_move) && !seq_rd_req && !fin_count[4]
                          && (take_direct || take_head);

    assign mb_ready  = drain_take && !take_direct;
    assign drw_ready = drain_take && take_direct;

    // DECISION (stage B)
    // A connection leaving its line keeps replaying into the line until the insert, so its entries
    // never reach its stale SRAM table. The drain holds it before the words move.
    wire [9:0]  b_conn     = b_op[`OP_CONN];
    wire [2:0]  b_code     = b_op[2:0];
    wire [23:0] b_psn      = b_op[`OP_PSN];
    wire [35:0] b_context  = b_forward ? drain_last_high : b_high;
    wire        b_drop     = b_behind | b_beyond;
    wire        b_leaving  = seq_leaving && b_old;
    wire        b_bank     = b_cached | b_leaving;
    wire [4:0]  b_line     = b_cached ? encode24(b_match) : seq_line;
    wire        b_send     = b_code == `OPC_SEND || b_code == `OPC_RESEND;
    wire        b_later    = b_send && (b_forward ? b_later_last : b_later_read);
    wire        b_high_write = !b_drop && !b_bank && (!b_context[24] || b_later);

    // A table that is not valid is zeroed lazily, from its zeroed mark up to the slot below the
    // entry's own, so that a connection's first read-modify-write waits for a few words rather
    // than 2,048. The entry's own slot is read as a zero word and then written.
    wire [10:0] b_zeroed   = b_context[35:25];
    wire        b_gap      = !b_context[24] && b_psn[10:0] >= b_zeroed;
    wire        b_hole     = b_gap && b_psn[10:0] != b_zeroed;      // slots below the entry's to zero
    wire [35:0] b_record   = {b_gap ? b_psn[10:0] + 11'd1 : b_zeroed,
                              b_context[24] || (b_gap && b_psn[10:0] == 11'h7ff),
                              b_later ? b_psn : b_context[23:0]};
    // Replay takes are at least three cycles apart, because the rewind arbiter's credit flags see
    // a take that late, and its bound on the credits in flight allows one unseen take.
    reg  [1:0]  credit_gap;
    wire        b_credit   = !b_direct && !b_drop && (b_code == `OPC_REWIND || b_code == `OPC_CHECK);
    wire        b_advance  = b_valid && !c_valid
                             && (!b_credit || (replay_ok[b_op[`OP_LINK]] && credit_gap == 2'd0));

    // ISSUE (stage C)
    wire        c_drop_ok;
    wire        zero_pair  = zero_left != 11'd0;
    wire        zero_last  = grant_zero && zero_left[10:1] == 10'd0;
    wire        c_advance  = c_valid && (c_kind == C_REPLAY ? replay_load
                                         : c_kind == C_DROP ? c_drop_ok : rmw_accept);

    assign replay_offer = c_valid && c_kind == C_REPLAY;
    assign replay_bank  = c_op[9:8];
    assign replay_op    = c_op;
    assign replay_seq   = c_seq;
    // An entry whose last zero write is granted may enter the RMW table at once, because its read
    // leaves in a later transfer.
    assign rmw_offer    = c_valid && (c_kind == C_RMW || zero_last);
    assign rmw_op       = c_op;
    assign rmw_edge     = c_edge;
    assign rmw_seq      = c_seq;
    assign rmw_fresh    = c_fresh;

    // A drop commits after the SRAM operations of its connection and in a cycle without an RMW
    // commit (r2_valid now is r3_valid then).
    reg  [7:0]  entry_same;
    integer     es;

    always @*
        for (es = 0; es < 8; es = es + 1)
            entry_same[es] = entry_valid[es] && entry_addr[es][20:11] == c_op[`OP_CONN];

    assign c_drop_ok = entry_same == 8'd0 && !r2_valid;

    // The address test against the RMW entries is made as the op enters the issue stage. No entry
    // is taken while the stage is empty, and entries only leave while it waits.
    reg  [7:0]  b_clash;
    integer     bc;

    always @*
        for (bc = 0; bc < 8; bc = bc + 1)
            b_clash[bc] = entry_valid[bc] && entry_addr[bc] == {b_conn, b_psn[10:0]};

    assign entry_clash = c_clash & entry_valid;

    function holds;
        input        valid;
        input [83:0] op;
        holds = valid && (op[`OP_CONN] == seq_old || op[`OP_CONN] == seq_new);
    endfunction

    assign drain_holds = holds(a_valid, a_op) || holds(b_valid, b_op) || holds(c_valid, c_op);

    always @(posedge clk) begin
        drop_fire         <= 1'b0;
        mon_zero          <= 1'b0;
        drain_high_req    <= 1'b0;
        replay_take_valid <= 1'b0;

        if (rst) begin
            a_valid          <= 1'b0;
            b_valid          <= 1'b0;
            c_valid          <= 1'b0;
            drain_last_valid <= 1'b0;
            credit_gap       <= 2'd0;
        end else begin
            if (b_advance && b_credit)
                credit_gap <= 2'd2;
            else if (credit_gap != 2'd0)
                credit_gap <= credit_gap - 2'd1;

            if (drain_take)
                a_valid <= 1'b1;
            else if (a_move)
                a_valid <= 1'b0;

            if (a_move)
                b_valid <= 1'b1;
            else if (b_advance)
                b_valid <= 1'b0;

            if (b_advance)
                c_valid <= 1'b1;
            else if (c_advance)
                c_valid <= 1'b0;

            if (b_advance && b_high_write) begin
                drain_last_valid <= 1'b1;
                drain_last_conn  <= b_conn;
            end else if (last_cleared) begin
                drain_last_valid <= 1'b0;
            end

            if (a_move)
                b_forward <= drain_last_valid && !last_cleared && drain_last_conn == a_conn;
            else if (last_cleared)
                b_forward <= 1'b0;

            if (c_valid && c_kind == C_DROP && c_drop_ok)
                drop_fire <= 1'b1;

            if (b_advance) begin
                drain_high_req    <= b_high_write;
                replay_take_valid <= b_credit;
                mon_zero          <= !b_drop && !b_bank && b_hole;
            end
        end

        // stage A
        if (drain_take) begin
            a_op       <= take_op;
            a_direct   <= take_direct;
            a_seq      <= fin_tail;
            a_have     <= 1'b0;
            drain_conn <= take_conn;
        end else if (a_arrive && !a_have) begin
            a_have  <= 1'b1;
            a_edge  <= int_edge;
            a_high  <= int_high;
            a_match <= drain_match;
        end

        // stage B
        if (a_move) begin
            b_op     <= a_op;
            b_direct <= a_direct;
            b_seq    <= a_seq;
            b_edge   <= a_edge_now;
            b_high   <= a_high_now;
            b_match  <= a_match_now;
            b_cached <= |a_match_now;
            // Rewinds and checks are never window-dropped, because their PSN may be one the edge
            // has passed.
            b_behind <= a_event && a_dist[23];
            b_beyond <= a_event && !a_dist[23] && a_dist[22:11] != 12'd0;
            b_later_last <= later(a_psn, drain_last_high[23:0]);
            b_later_read <= later(a_psn, a_high_now[23:0]);
        end
        b_old <= (a_move ? a_conn : b_conn) == seq_old_next;

        // stage C
        if (b_advance) begin
            c_kind   <= b_drop ? C_DROP : b_bank ? C_REPLAY : b_hole ? C_ZERO : C_RMW;
            c_fresh  <= b_gap;
            c_op     <= b_op;
            if (b_bank && !b_drop) begin
                c_op[`OP_LINE]   <= b_line;
                c_op[`OP_REPLAY] <= ~b_direct;
            end
            c_edge   <= b_edge;
            c_seq    <= b_seq;
            c_clash  <= b_clash;
            c_window <= b_behind ? 2'd1 : 2'd2;
            zero_count <= b_zeroed;
            zero_left  <= b_psn[10:0] + ~b_zeroed;
        end else if (grant_zero) begin
            zero_count <= zero_count + (zero_pair ? 11'd2 : 11'd1);
            zero_left  <= zero_left - (zero_pair ? 11'd2 : 11'd1);
            if (zero_last)
                c_kind <= C_RMW;
        end

        if (b_advance && b_high_write)
            drain_last_high <= b_record;

        if (b_advance) begin
            drain_high_conn   <= b_conn;
            drain_high_data   <= b_record;
            replay_take_link  <= b_op[`OP_LINK];
            mon_zero_conn     <= b_conn;
        end

        if (c_valid && c_kind == C_DROP && c_drop_ok) begin
            drop_op     <= c_op;
            drop_window <= c_window;
            drop_seq    <= c_seq;
        end
    end

    // finish order
    always @(posedge clk) begin
        if (rst) begin
            fin_head      <= 4'd0;
            fin_tail      <= 4'd0;
            fin_count     <= 5'd0;
            mb_done_index <= 10'd0;
        end else begin
            if (drain_take) begin
                finished[fin_tail]   <= 1'b0;
                fin_direct[fin_tail] <= take_direct;
                fin_tail             <= fin_tail + 4'd1;
            end
            if (replay_taken)
                finished[replay_done_seq] <= 1'b1;
            if (r3_valid)
                finished[r3_seq] <= 1'b1;
            if (drop_fire)
                finished[drop_seq] <= 1'b1;
            if (fin_retire) begin
                fin_head      <= fin_head + 4'd1;
                mb_done_index <= mb_done_index + {9'd0, ~fin_direct[fin_head]};
            end
            fin_count <= fin_count + {4'd0, drain_take} - {4'd0, fin_retire};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cnt_behind <= 32'd0;
            cnt_beyond <= 32'd0;
        end else if (drop_fire) begin
            cnt_behind <= cnt_behind + {31'd0, drop_window == 2'd1};
            cnt_beyond <= cnt_beyond + {31'd0, drop_window == 2'd2};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cnt_rmw_corrected     <= 32'd0;
            cnt_rmw_uncorrectable <= 32'd0;
        end else if (r3_valid) begin
            cnt_rmw_corrected     <= cnt_rmw_corrected + {31'd0, r3_status == 2'd1};
            cnt_rmw_uncorrectable <= cnt_rmw_uncorrectable + {31'd0, r3_status == 2'd2};
        end
    end

    // ============================================================================================
    // SRAM SCRUB
    // ============================================================================================
    // The pointer walks {connection, slot}. A word of a connection that is cached, held by an
    // eviction or fill, or whose table is not valid is skipped in one cycle, and so is a word an
    // RMW entry holds. Any other word waits for its interval and a quiet drain, and then takes an
    // RMW entry of its own.
    wire [9:0]  scrub_conn = scrub_position[20:11];
    reg         scrub_cached;
    reg         scrub_held;
    reg         scrub_table_read;
    reg         scrub_table;
    reg  [1:0]  scrub_conn_settle;         // cycles until the tests above belong to scrub_conn
    reg  [7:0]  scrub_clash;
    reg         scrub_word_known;          // scrub_clash belongs to scrub_position
    reg  [LINES-1:0] scrub_match;
    integer     sl, sc;

    always @*
        for (sl = 0; sl < LINES; sl = sl + 1)
            scrub_match[sl] = line_valid[sl] && line_conn[10*sl +: 10] == scrub_conn;

    always @(posedge clk) begin
        scrub_cached <= |scrub_match;
        scrub_held   <= seq_moving && (scrub_conn == seq_old || scrub_conn == seq_new);
        scrub_table_read <= table_mem[scrub_conn];
        scrub_table      <= scrub_table_read;
        for (sc = 0; sc < 8; sc = sc + 1)
            scrub_clash[sc] <= entry_valid[sc] && entry_addr[sc] == scrub_position;
    end

    // pacing
    reg  [6:0]  scrub_prescale;
    reg  [7:0]  scrub_wait;                // microseconds before the next read
    reg         scrub_due;                 // scrub_wait is zero
    wire        scrub_us = scrub_prescale == CYCLES_PER_US - 1;

    always @(posedge clk)
        if (rst) begin
            scrub_prescale <= 7'd0;
            scrub_wait     <= 8'd0;
            scrub_due      <= 1'b1;
        end else if (scrub_accept) begin
            scrub_prescale <= 7'd2;         // the accept is decided one cycle ahead
            scrub_wait     <= scrub_interval;
            scrub_due      <= 1'b0;
        end else begin
            scrub_prescale <= scrub_us ? 7'd0 : scrub_prescale + 7'd1;
            if (scrub_us && scrub_wait != 8'd0)
                scrub_wait <= scrub_wait - 8'd1;
            scrub_due <= scrub_wait == 8'd0 || (scrub_wait == 8'd1 && scrub_us);
        end

    // The quiet test is registered. The drain needs at least two cycles from a take to its issue
    // stage, so an empty drain seen one cycle ago still has nothing to offer the entries now.
    // The other registered tests can only be stale towards waiting, because the scrub word just
    // taken is kept out by scrub_word_known and entry_taken.
    reg         scrub_quiet;
    reg         scrub_room;                // at least four entries free
    reg         entry_taken;               // an entry was taken in the last cycle
    reg         scrub_in_flight;

    always @(posedge clk) begin
        scrub_quiet <= ~rst && !mb_valid && !drw_valid && !bs_valid && !a_valid && !b_valid && !c_valid
                       && !seq_moving;
        scrub_room  <= {3'd0, entry_valid[0]} + {3'd0, entry_valid[1]} + {3'd0, entry_valid[2]}
                       + {3'd0, entry_valid[3]} + {3'd0, entry_valid[4]} + {3'd0, entry_valid[5]}
                       + {3'd0, entry_valid[6]} + {3'd0, entry_valid[7]} <= 4'd4;
        entry_taken <= ~rst & entry_load;
        scrub_in_flight <= |(entry_valid & entry_scrub);
    end

    wire scrub_run       = scrub_enable && ready && scrub_conn_settle == 2'd0;
    wire scrub_skip_conn = scrub_cached || scrub_held || !scrub_table;
    wire scrub_word_test = scrub_run && !scrub_skip_conn && scrub_word_known && !entry_taken;
    wire scrub_skip_word = scrub_word_test && scrub_clash != 8'd0;

    // The take is decided a cycle ahead and registered, so that it reaches the entry table from a
    // flip-flop. Nothing else takes an entry in between, because the drain is quiet.
    reg  scrub_go;

    always @(posedge clk)
        scrub_go <= ~rst && scrub_word_test && scrub_clash == 8'd0 && scrub_due && scrub_quiet && scrub_room
                    && !scrub_in_flight && !scrub_go;

    assign scrub_accept = scrub_go;

    wire scrub_step = (scrub_run && scrub_skip_conn) || scrub_skip_word || scrub_go;

    always @(posedge clk)
        if (rst) begin
            scrub_position    <= 21'd0;
            scrub_passes      <= 32'd0;
            scrub_conn_settle <= 2'd2;
            scrub_word_known  <= 1'b0;
        end else begin
            if (scrub_step) begin
                scrub_position <= scrub_position + 21'd1;
                if (scrub_position == 21'h1fffff)
                    scrub_passes <= scrub_passes + 32'd1;
            end
            if (scrub_step && scrub_position[10:0] == 11'h7ff)
                scrub_conn_settle <= 2'd2;
            else if (scrub_conn_settle != 2'd0)
                scrub_conn_settle <= scrub_conn_settle - 2'd1;
            scrub_word_known <= !scrub_step;
        end

    // results
    always @(posedge clk)
        if (rst) begin
            scrub_corrected     <= 32'd0;
            scrub_uncorrectable <= 32'd0;
            scrub_error_address <= 21'd0;
            scrub_error         <= 1'b0;
        end else begin
            scrub_error <= r3_scrub && r3_status == 2'd2;
            if (r3_scrub_write)
                scrub_corrected <= scrub_corrected + 32'd1;
            if (r3_scrub && r3_status == 2'd2) begin
                scrub_uncorrectable <= scrub_uncorrectable + 32'd1;
                scrub_error_address <= {r3_op[`OP_CONN], r3_op[18:8]};
            end
        end

    // ============================================================================================
    // SRAM COMMAND PORT
    // ============================================================================================
    // A transfer carries up to two commands, the second only beside a first. The zeroing of the
    // slots below a drain entry goes first, because the drain waits for it, and it never touches
    // a word of an RMW in flight. Then RMW traffic: the oldest write with a read beside it. Then
    // the slot mover, which sends pairs of reads or pairs of write-backs in groups of up to four
    // transfers, because the SRAM controller reaches its rate only with reads and writes grouped.
    localparam [1:0] GROUP_LAST = 2'd3;

    // The two write-backs of a transfer come from an even and an odd bank. Banks 0 and 2 take turns
    // when both have a word waiting, and so do banks 1 and 3.
    reg  [1:0] wb_turn;                    // {odd, even}, set when the higher bank goes next
    wire       even_any  = wb_nonempty[0] | wb_nonempty[2];
    wire       odd_any   = wb_nonempty[1] | wb_nonempty[3];
    wire [1:0] even_bank = wb_nonempty[2] && (!wb_nonempty[0] || wb_turn[0]) ? 2'd2 : 2'd0;
    wire [1:0] odd_bank  = wb_nonempty[3] && (!wb_nonempty[1] || wb_turn[1]) ? 2'd3 : 2'd1;
    wire       wb_any    = even_any | odd_any;
    wire [1:0] wb_first  = even_any ? even_bank : odd_bank;
    wire [1:0] wb_second = odd_bank;

    always @*
        wb_pair = even_any & odd_any;

    assign wb_grant = {4{grant_evict}} & ((4'd1 << wb_first) | ({4{wb_pair}} & (4'd1 << wb_second)));

    always @(posedge clk)
        if (rst) begin
            wb_turn <= 2'd0;
        end else begin
            if (wb_grant[0] | wb_grant[2])
                wb_turn[0] <= wb_grant[0];
            if (wb_grant[1] | wb_grant[3])
                wb_turn[1] <= wb_grant[1];
        end

    reg  [3:0] read_waiting;               // entries whose read is still to be sent
    reg  [2:0] read_first;
    reg        mover_phase;                // 0 reads, 1 write-backs
    reg  [1:0] mover_group;                // transfers of the phase so far, minus one

    // Reads leave in the order the entries were taken, so that commits of a connection keep the
    // drain order.
    reg  [2:0] read_order [0:7];
    reg  [2:0] read_head;
    reg  [2:0] read_tail;

    always @(posedge clk) begin
        if (rst) begin
            read_head    <= 3'd0;
            read_tail    <= 3'd0;
            read_waiting <= 4'd0;
        end else begin
            if (entry_load)
                read_tail <= read_tail + 3'd1;
            if (grant_read)
                read_head <= read_head + 3'd1;
            read_waiting <= read_waiting + {3'd0, entry_load} - {3'd0, grant_read};
        end
        if (entry_load)
            read_order[read_tail] <= entry_free;
    end

    always @*
        read_first = read_order[read_head];

    assign cmd_load = ready && (!cmd_valid || cmd_ready);

    always @* begin
        grant_write      = 1'b0;
        grant_read       = 1'b0;
        grant_read_entry = read_first;
        grant_evict      = 1'b0;
        grant_fill       = 1'b0;
        grant_zero       = 1'b0;
        if (cmd_load) begin
            if (c_valid && c_kind == C_ZERO) begin
                grant_zero = 1'b1;
                grant_read = !zero_pair && read_waiting != 4'd0;
            end else if (wq_count != 4'd0) begin
                grant_write = 1'b1;
                grant_read  = read_waiting != 4'd0;
            end else if (read_waiting != 4'd0)
                grant_read = 1'b1;
            else if (fill_want && (!mover_phase || !wb_any))
                grant_fill = 1'b1;
            else if (wb_any)
                grant_evict = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst || !moving) begin
            mover_phase <= 1'b0;
            mover_group <= 2'd0;
        end else if (grant_fill || grant_evict) begin
            if (mover_phase != grant_evict) begin
                mover_phase <= grant_evict;
                mover_group <= 2'd1;
            end else if (mover_group == GROUP_LAST) begin
                mover_phase <= ~mover_phase;
                mover_group <= 2'd0;
            end else
                mover_group <= mover_group + 2'd1;
        end
    end

    wire [46:0] evict_first  = wb_front[wb_first];
    wire [46:0] evict_second = wb_front[wb_second];

    always @(posedge clk) begin
        if (rst) begin
            cmd_valid  <= 1'b0;
            cmd2_valid <= 1'b0;
        end else if (cmd_load) begin
            cmd_valid  <= grant_write | grant_read | grant_evict | grant_fill | grant_zero;
            cmd2_valid <= ((grant_write | grant_zero) & grant_read) | (grant_evict & wb_pair)
                          | (grant_fill & fill_pair) | (grant_zero & zero_pair);
        end
        if (cmd_load) begin
            cmd_write <= grant_zero | (~(grant_read & ~grant_write) & ~grant_fill);
            cmd_tag   <= grant_fill ? 4'b1000 : {1'b0, grant_read_entry};
            cmd_data  <= grant_write ? wq_word[wq_head] : grant_evict ? evict_first[35:0] : 36'd0;
            cmd_addr  <= grant_zero  ? {c_op[`OP_CONN], zero_count}
                       : grant_write ? wq_addr[wq_head]
                       : grant_read  ? entry_addr[read_first]
                       : grant_evict ? {seq_old, evict_first[46:36]}
                       : grant_fill  ? {seq_new, read_slot}
                       :               {c_op[`OP_CONN], zero_count};
            cmd2_write <= ~grant_write & ~grant_fill & ~grant_read;
            cmd2_tag   <= grant_fill ? 4'b1000 : {1'b0, grant_read_entry};
            cmd2_data  <= grant_evict ? evict_second[35:0] : 36'd0;
            cmd2_addr  <= grant_read  ? entry_addr[read_first]
                        : grant_evict ? {seq_old, evict_second[46:36]}
                        : grant_fill  ? {seq_new, read_next}
                        :               {c_op[`OP_CONN], zero_count + 11'd1};
        end
    end

    // ============================================================================================
    // WALKER
    // ============================================================================================
    // The eviction's edge write comes at least two cycles after seq_edge_data is set, so the
    // compare with the old edge is registered.
    reg         seq_edge_moved;

    always @(posedge clk) begin
        high_read_line <= seq_state == S_ADDRESS ? seq_line : walk_line;
        seq_edge_moved <= seq_edge_data != old_edge;
    end

    conn_walker u_walker (
        .clk(clk), .rst(rst),
        .tick(tick), .tick_now(tick_now), .age_now(age_now),
        .trail_timeout(trail_timeout), .edge_refresh(edge_refresh), .timeouts_enable(timeouts_enable),
        .edge_write_valid(bc_valid | (seq_edge_grant & seq_edge_moved)),
        .edge_write_conn(edge_wa), .edge_write_psn(edge_wd),
        .sent_valid(walk_sent), .sent_conn(mon_sp_op[`OP_CONN]),
        .evict_valid(seq_high_grant), .evict_conn(seq_old), .evict_ahead(!later(seq_edge_data, seq_high_data[23:0])),
        .lookup_conn(walk_conn), .lookup_cached(walk_cached),
        .high_read(high_read), .high_taken(seq_state == S_HIGH),
        .map_change(alloc_valid | insert_fire | remove_fire),
        .hold_valid(seq_leaving), .hold_old_next(seq_old_next), .hold_new_next(seq_new_next),
        .route_valid(route_valid), .route_conn(route_conn), .route_link(route_link),
        .handover_valid(uh_valid), .handover_conn(uh_conn),
        .link_live(link_live), .link_dead(link_dead),
        .link_lookup_valid(seq_rd_grant), .link_lookup_conn(seq_rd_conn), .link_lookup(walk_link_lookup),
        .evict_ref_valid(ref_seq_offer), .evict_ref_conn(seq_old), .evict_ref_psn(ref_seq_psn),
        .evict_ref_link(old_link), .evict_ref_take(ref_seq_take),
        .bs_valid(bs_valid), .bs_op(bs_op), .bs_ready(bs_ready),
        .ref_valid(ref_valid), .ref_conn(ref_conn), .ref_psn(ref_psn), .ref_link(ref_link),
        .ref_ready(ref_ready)
    );

endmodule
