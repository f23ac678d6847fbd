// Window-advance scan: sweeps the acked bitmaps of each cache line from its trailing edge.

`include "tracker_defs.vh"

module window_scan (
    input  wire          clk,
    input  wire          rst,

    input  wire          alloc_valid,
    input  wire [4:0]    alloc_line,
    input  wire [9:0]    alloc_conn,
    input  wire [23:0]   alloc_edge,
    input  wire          alloc_pending,

    input  wire          evict_valid,
    input  wire [4:0]    evict_line,
    output reg           evict_done,

    input  wire [3:0]    ack_valid,
    input  wire [19:0]   ack_line,
    input  wire [7:0]    ack_link,

    output wire          scan_rd,
    output wire [8:0]    scan_addr,
    input  wire [127:0]  scan_data,

    input  wire [1535:0] word_ones,
    input  wire [1535:0] word_zeros,

    output wire          edge_valid,
    output wire [4:0]    edge_line,
    output wire [23:0]   edge_psn,

    output wire          upd_valid,
    output wire [9:0]    upd_conn,
    output wire [23:0]   upd_psn,
    output wire [1:0]    upd_link,
    input  wire          upd_ready,

    output wire          mon_read,
    output wire [4:0]    mon_read_line,
    output wire          mon_sweep,
    output wire [4:0]    mon_sweep_line,
    output wire [23:0]   mon_sweep_old,
    output wire [23:0]   mon_sweep_new,
    output wire [1:0]    mon_sweep_link
);

    localparam LINES = `LINES;
    localparam DEPTH = 16;                 // update FIFO entries

    localparam [1:0] MODE_FIRST = 2'd0;    // the edge's own group, from the offset up
    localparam [1:0] MODE_GROUP = 2'd1;    // a later group not known to be complete
    localparam [1:0] MODE_AGAIN = 2'd2;    // the edge's own group again, below the offset

    // FIND-FIRST HELPERS
    function [4:0] first_of16;             // {found, index}
        input [15:0] bits;
        integer i;
        begin
            first_of16 = 5'd0;
            for (i = 15; i >= 0; i = i - 1)
                if (bits[i])
                    first_of16 = {1'b1, i[3:0]};
        end
    endfunction

    function [5:0] first_of24;             // {found, index}
        input [23:0] bits;
        integer i;
        begin
            first_of24 = 6'd0;
            for (i = 23; i >= 0; i = i - 1)
                if (bits[i])
                    first_of24 = {1'b1, i[4:0]};
        end
    endfunction

    // LINE STATE
    reg [LINES-1:0]    line_valid;
    reg [LINES-1:0]    line_pending;
    reg [LINES-1:0]    line_busy;          // picked and not yet completed
    reg [10*LINES-1:0] line_conn;
    reg [24*LINES-1:0] line_edge;
    reg [2*LINES-1:0]  line_link;          // link of the latest ACK commit

    // Completion stage, declared ahead of its users.
    reg        done_valid;
    reg        done_change;
    reg [4:0]  done_line;
    reg [23:0] done_old;
    reg [23:0] done_new;
    reg [1:0]  done_link;
    reg [9:0]  done_conn;

    // Read issue stage, declared ahead of its users.
    reg        t0_valid;
    reg [4:0]  t0_line;
    reg [1:0]  t0_mode;
    reg [3:0]  t0_group;

    // ACK COMMITS
    // Banks are taken in index order so that the higher bank gives the link on a shared edge.
    reg [LINES-1:0]   ack_hit;
    reg [2*LINES-1:0] link_next;
    integer ack_bank, ack_entry;

    always @* begin
        ack_hit   = {LINES{1'b0}};
        link_next = line_link;
        for (ack_entry = 0; ack_entry < LINES; ack_entry = ack_entry + 1)
            for (ack_bank = 0; ack_bank < 4; ack_bank = ack_bank + 1)
                if (ack_valid[ack_bank] && ack_line[5*ack_bank +: 5] == ack_entry[4:0]) begin
                    ack_hit[ack_entry]             = 1'b1;
                    link_next[2*ack_entry +: 2]    = ack_link[2*ack_bank +: 2];
                end
    end

    // Pick stage signals, declared ahead of the line state update.
    wire        pick_fire;
    wire [23:0] grant;

    integer line;

    // EVICTION
    // A line asked to leave stays valid until it has no pending ACK and no sweep in flight, so every
    // commit of the old connection has reached the edge. It then turns invalid and evict_done pulses.
    // A line without pending cannot be picked in the same cycle, so the pick is not consulted.
    reg       evict_wait;
    reg [4:0] evict_target;
    wire      evict_fire = evict_wait && !line_pending[evict_target] && !line_busy[evict_target]
                           && !ack_hit[evict_target];

    always @(posedge clk) begin
        if (rst) begin
            evict_wait <= 1'b0;
            evict_done <= 1'b0;
        end else begin
            evict_done <= evict_fire;
            if (evict_valid)
                evict_wait <= 1'b1;
            else if (evict_fire)
                evict_wait <= 1'b0;
        end
        if (evict_valid)
            evict_target <= evict_line;
    end

    // The first read of a sweep clears pending. An ACK committed on that same edge is covered by the
    // read, because the bank merges its own write on the read edge.
    always @(posedge clk) begin
        for (line = 0; line < LINES; line = line + 1) begin
            if (rst) begin
                line_valid[line]   <= 1'b0;
                line_pending[line] <= 1'b0;
                line_busy[line]    <= 1'b0;
            end else if (alloc_valid && alloc_line == line[4:0]) begin
                line_valid[line]          <= 1'b1;
                line_pending[line]        <= alloc_pending;
                line_busy[line]           <= 1'b0;
                line_conn[10*line +: 10]  <= alloc_conn;
                line_edge[24*line +: 24]  <= alloc_edge;
            end else begin
                if (evict_fire && evict_target == line[4:0])
                    line_valid[line] <= 1'b0;
                line_pending[line] <= (line_pending[line] | ack_hit[line])
                                      & ~(t0_valid && t0_mode == MODE_FIRST && t0_line == line[4:0]);
                line_busy[line]    <= (line_busy[line] | (pick_fire && grant[line]))
                                      & ~(done_valid && done_line == line[4:0]);
                if (done_valid && done_change && done_line == line[4:0])
                    line_edge[24*line +: 24] <= done_new;
            end
        end
        line_link <= link_next;
    end

    // CREDIT
    // reserved counts FIFO entries plus sweeps in flight, so every sweep started has a free entry
    // waiting for its update and never holds the pipeline.
    reg  [4:0] reserved;
    reg  [4:0] fifo_count;
    wire       fifo_pop  = upd_valid & upd_ready;
    wire       fifo_push = done_valid & done_change;

    always @(posedge clk)
        if (rst)
            reserved <= 5'd0;
        else
            reserved <= reserved + {4'd0, pick_fire} - {4'd0, fifo_pop}
                        - {4'd0, done_valid & ~done_change};

    // PICK
    // The grant is one-hot, taken as the lowest set bit (x & -x on the carry chain) of the eligible
    // lines above the last pick, else of all eligible lines. Busy is set from the grant directly.
    reg        pick_valid;
    reg [4:0]  pick_line;
    reg        pick_new;
    reg [23:0] pick_grant;
    reg [23:0] rr_mask;                    // lines above the last pick
    reg        re_valid;                   // re-read wanted by a sweep in flight

    wire [23:0] eligible     = line_valid & line_pending & ~line_busy;
    wire [23:0] eligible_up  = eligible & rr_mask;
    wire [23:0] lowest_up    = eligible_up & (~eligible_up + 24'd1);
    wire [23:0] lowest_any   = eligible & (~eligible + 24'd1);
    assign      grant        = |eligible_up ? lowest_up : lowest_any;

    reg  [4:0]  grant_line;
    integer index;

    always @* begin
        grant_line = 5'd0;
        for (index = 0; index < LINES; index = index + 1)
            grant_line = grant_line | ({5{grant[index]}} & index[4:0]);
    end

    assign pick_fire = |eligible && reserved < DEPTH && (!pick_valid || !re_valid);

    always @(posedge clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
            pick_new   <= 1'b0;
            rr_mask    <= 24'd0;
        end else begin
            pick_valid <= pick_fire | (pick_valid & re_valid);
            pick_new   <= pick_fire;
            if (pick_new)
                rr_mask <= ~(pick_grant | (pick_grant - 24'd1));
        end
        if (pick_fire) begin
            pick_line  <= grant_line;
            pick_grant <= grant;
        end
    end

    // ISSUE
    // A re-read of a sweep in flight always wins over a new sweep, so no sweep waits mid-pipeline.
    reg [4:0]  re_line;
    reg [23:0] re_edge;
    reg [1:0]  re_mode;
    reg [3:0]  re_group;
    reg [3:0]  re_step;
    reg [15:0] re_complete;

    reg [23:0] t0_edge;
    reg [3:0]  t0_step;
    reg [15:0] t0_complete;

    wire [23:0] pick_edge = line_edge[24*pick_line +: 24];

    always @(posedge clk) begin
        t0_valid <= ~rst & (re_valid | pick_valid);
        if (re_valid) begin
            t0_line     <= re_line;
            t0_edge     <= re_edge;
            t0_mode     <= re_mode;
            t0_group    <= re_group;
            t0_step     <= re_step;
            t0_complete <= re_complete;
        end else begin
            t0_line     <= pick_line;
            t0_edge     <= pick_edge;
            t0_mode     <= MODE_FIRST;
            t0_group    <= pick_edge[10:7];
            t0_step     <= 4'd0;
            t0_complete <= 16'd0;
        end
    end

    assign scan_rd       = t0_valid;
    assign scan_addr     = {t0_line, t0_group};
    assign mon_read      = t0_valid;
    assign mon_read_line = t0_line;

    // STAGE 1: SUMMARY CAPTURE (read edge)
    // A group is complete for one bitmap parity when all four banks flag their word all ones
    // (parity 0) or all zeros (parity 1).
    wire [383:0] all_ones  = word_ones[383:0] & word_ones[767:384]
                             & word_ones[1151:768] & word_ones[1535:1152];
    wire [383:0] all_zeros = word_zeros[383:0] & word_zeros[767:384]
                             & word_zeros[1151:768] & word_zeros[1535:1152];

    reg        t1_valid;
    reg [4:0]  t1_line;
    reg [23:0] t1_edge;
    reg [1:0]  t1_mode;
    reg [3:0]  t1_group;
    reg [3:0]  t1_step;
    reg [15:0] t1_complete;
    reg [15:0] t1_ones;
    reg [15:0] t1_zeros;

    always @(posedge clk) begin
        t1_valid    <= t0_valid & ~rst;
        t1_line     <= t0_line;
        t1_edge     <= t0_edge;
        t1_mode     <= t0_mode;
        t1_group    <= t0_group;
        t1_step     <= t0_step;
        t1_complete <= t0_complete;
        t1_ones     <= all_ones[16*t0_line +: 16];
        t1_zeros    <= all_zeros[16*t0_line +: 16];
    end

    // STAGE 2: COMPLETE GROUPS AND LINK
    // Groups from g0 up hold PSNs of the edge's parity, groups below g0 the other one. The group
    // being read is marked complete ahead of its result, which only matters if it turns out so.
    wire [3:0]  g0_1 = t1_edge[10:7];
    reg  [15:0] summary_complete;
    reg  [15:0] marked;
    reg  [15:1] rotated;                   // bit j is group g0 + j
    integer group, step;

    always @* begin
        for (group = 0; group < 16; group = group + 1)
            summary_complete[group] = ((group[3:0] >= g0_1) ~^ t1_edge[11]) ? t1_zeros[group]
                                                                            : t1_ones[group];
        marked = (t1_mode == MODE_FIRST ? summary_complete : t1_complete) | (16'd1 << t1_group);
        for (step = 1; step < 16; step = step + 1)
            rotated[step] = marked[g0_1 + step[3:0]];
    end

    reg        t2_valid;
    reg [4:0]  t2_line;
    reg [23:0] t2_edge;
    reg [1:0]  t2_mode;
    reg [3:0]  t2_group;
    reg [3:0]  t2_step;
    reg [15:0] t2_complete;
    reg [15:1] t2_rotated;
    reg [1:0]  t2_link;

    always @(posedge clk) begin
        t2_valid    <= t1_valid & ~rst;
        t2_line     <= t1_line;
        t2_edge     <= t1_edge;
        t2_mode     <= t1_mode;
        t2_group    <= t1_group;
        t2_step     <= t1_step;
        t2_complete <= marked;
        t2_rotated  <= rotated;
        t2_link     <= line_link[2*t1_line +: 2];
    end

    // STAGE 3: DATA CAPTURE AND GROUP FIND-FIRST
    // The ranges of positions searched are registered here as 128-bit vectors, so that the mask
    // stage is one LUT per position. The offset thermometer (position >= offset) is built from an
    // 8-way and a 16-way decode rather than 128 comparators, which would map to carry chains.
    wire [4:0]  next_group = first_of16({~t2_rotated, 1'b0});
    wire [2:0]  offset_high = t2_edge[6:4];
    wire [3:0]  offset_low  = t2_edge[3:0];
    reg  [7:0]  block_above;               // block of 16 positions above the offset's block
    reg  [7:0]  block_at;                  // the offset's own block
    reg  [15:0] within_at;                 // position in block >= offset within block
    reg  [127:0] at_or_above;
    reg  [127:0] high_range;
    reg  [127:0] low_range;
    integer block, position;

    always @* begin
        for (block = 0; block < 8; block = block + 1) begin
            block_above[block] = block[2:0] > offset_high;
            block_at[block]    = block[2:0] == offset_high;
        end
        for (position = 0; position < 16; position = position + 1)
            within_at[position] = position[3:0] >= offset_low;
        for (position = 0; position < 128; position = position + 1) begin
            at_or_above[position] = block_above[position / 16]
                                    | (block_at[position / 16] & within_at[position % 16]);
            high_range[position]  = t2_mode == MODE_GROUP || (t2_mode == MODE_FIRST && at_or_above[position]);
            low_range[position]   = t2_mode != MODE_GROUP && !at_or_above[position];
        end
    end

    reg         t3_valid;
    reg [4:0]   t3_line;
    reg [23:0]  t3_edge;
    reg [1:0]   t3_mode;
    reg [3:0]   t3_step;
    reg [15:0]  t3_complete;
    reg [1:0]   t3_link;
    reg         t3_next_found;
    reg [3:0]   t3_next_step;
    reg [127:0] t3_data;
    reg         t3_high_parity;
    reg [127:0] t3_high_range;
    reg [127:0] t3_low_range;

    always @(posedge clk) begin
        t3_valid       <= t2_valid & ~rst;
        t3_line        <= t2_line;
        t3_edge        <= t2_edge;
        t3_mode        <= t2_mode;
        t3_step        <= t2_step;
        t3_complete    <= t2_complete;
        t3_link        <= t2_link;
        t3_next_found  <= next_group[4];
        t3_next_step   <= next_group[3:0];
        t3_data        <= scan_data;
        t3_high_parity <= t2_edge[11] ^ (t2_mode == MODE_GROUP && t2_group < t2_edge[10:7]);
        t3_high_range  <= high_range;
        t3_low_range   <= low_range;
    end

    // STAGE 4: UNACKED MASKS
    // Position i of a group is bit i/4 of bank i%4. High positions have the parity of the read
    // group, low ones (below the offset, in the edge's group) the other parity of the edge.
    reg [127:0] high_mask;
    reg [127:0] low_mask;
    integer     place;

    always @* begin
        for (place = 0; place < 128; place = place + 1) begin
            high_mask[place] = t3_high_range[place]
                               && !(t3_data[32*place[1:0] + place[6:2]] ^ t3_high_parity);
            low_mask[place]  = t3_low_range[place]
                               && (t3_data[32*place[1:0] + place[6:2]] ^ t3_edge[11]);
        end
    end

    reg         t4_valid;
    reg [4:0]   t4_line;
    reg [23:0]  t4_edge;
    reg [1:0]   t4_mode;
    reg [3:0]   t4_step;
    reg [15:0]  t4_complete;
    reg [1:0]   t4_link;
    reg         t4_next_found;
    reg [3:0]   t4_next_step;
    reg [127:0] t4_high;
    reg [127:0] t4_low;

    always @(posedge clk) begin
        t4_valid      <= t3_valid & ~rst;
        t4_line       <= t3_line;
        t4_edge       <= t3_edge;
        t4_mode       <= t3_mode;
        t4_step       <= t3_step;
        t4_complete   <= t3_complete;
        t4_link       <= t3_link;
        t4_next_found <= t3_next_found;
        t4_next_step  <= t3_next_step;
        t4_high       <= high_mask;
        t4_low        <= low_mask;
    end

    // STAGE 5: FIND-FIRST IN 16-BIT CHUNKS
    reg [39:0] high_chunks;                // 8 x {found, index}
    reg [39:0] low_chunks;
    integer chunk;

    always @* begin
        for (chunk = 0; chunk < 8; chunk = chunk + 1) begin
            high_chunks[5*chunk +: 5] = first_of16(t4_high[16*chunk +: 16]);
            low_chunks[5*chunk +: 5]  = first_of16(t4_low[16*chunk +: 16]);
        end
    end

    reg        t5_valid;
    reg [4:0]  t5_line;
    reg [23:0] t5_edge;
    reg [1:0]  t5_mode;
    reg [3:0]  t5_step;
    reg [15:0] t5_complete;
    reg [1:0]  t5_link;
    reg        t5_next_found;
    reg [3:0]  t5_next_step;
    reg [39:0] t5_high_chunks;
    reg [39:0] t5_low_chunks;

    always @(posedge clk) begin
        t5_valid       <= t4_valid & ~rst;
        t5_line        <= t4_line;
        t5_edge        <= t4_edge;
        t5_mode        <= t4_mode;
        t5_step        <= t4_step;
        t5_complete    <= t4_complete;
        t5_link        <= t4_link;
        t5_next_found  <= t4_next_found;
        t5_next_step   <= t4_next_step;
        t5_high_chunks <= high_chunks;
        t5_low_chunks  <= low_chunks;
    end

    // STAGE 6: FIND-FIRST ACROSS CHUNKS
    reg       high_found;
    reg [6:0] high_position;
    reg       low_found;
    reg [6:0] low_position;
    integer   chunk_index;

    always @* begin
        high_found    = 1'b0;
        high_position = 7'd0;
        low_found     = 1'b0;
        low_position  = 7'd0;
        for (chunk_index = 7; chunk_index >= 0; chunk_index = chunk_index - 1) begin
            if (t5_high_chunks[5*chunk_index + 4]) begin
                high_found    = 1'b1;
                high_position = {chunk_index[2:0], t5_high_chunks[5*chunk_index +: 4]};
            end
            if (t5_low_chunks[5*chunk_index + 4]) begin
                low_found    = 1'b1;
                low_position = {chunk_index[2:0], t5_low_chunks[5*chunk_index +: 4]};
            end
        end
    end

    reg        t6_valid;
    reg [4:0]  t6_line;
    reg [23:0] t6_edge;
    reg [1:0]  t6_mode;
    reg [3:0]  t6_step;
    reg [15:0] t6_complete;
    reg [1:0]  t6_link;
    reg        t6_next_found;
    reg [3:0]  t6_next_step;
    reg        t6_high_found;
    reg [6:0]  t6_high_position;
    reg        t6_low_found;
    reg [6:0]  t6_low_position;

    always @(posedge clk) begin
        t6_valid         <= t5_valid & ~rst;
        t6_line          <= t5_line;
        t6_edge          <= t5_edge;
        t6_mode          <= t5_mode;
        t6_step          <= t5_step;
        t6_complete      <= t5_complete;
        t6_link          <= t5_link;
        t6_next_found    <= t5_next_found;
        t6_next_step     <= t5_next_step;
        t6_high_found    <= high_found;
        t6_high_position <= high_position;
        t6_low_found     <= low_found;
        t6_low_position  <= low_position;
    end

    // STAGE 7: DECIDE
    // The sweep ends in its high positions, or in the low positions of the edge's group, or at
    // E + 2048 when every position is acked. Otherwise it re-reads the next group that is not known
    // complete, and after the last such group it reads the edge's group again for its low part.
    wire [3:0]  g0_6 = t6_edge[10:7];
    wire        end_high = t6_mode != MODE_AGAIN && t6_high_found;
    wire        go_group = t6_mode != MODE_AGAIN && !t6_high_found && t6_next_found;
    wire        go_again = t6_mode == MODE_GROUP && !t6_high_found && !t6_next_found;
    wire        finish   = !go_group && !go_again;

    wire [4:0]  step_add = t6_mode == MODE_GROUP && t6_high_found ? {1'b0, t6_step} :
                           end_high                               ? 5'd0 :
                                                                    5'd16;
    wire [16:0] base_new = t6_edge[23:7] + {12'd0, step_add};
    wire [6:0]  offset_new = end_high     ? t6_high_position :
                             t6_low_found ? t6_low_position :
                                            t6_edge[6:0];

    always @(posedge clk) begin
        if (rst) begin
            re_valid   <= 1'b0;
            done_valid <= 1'b0;
        end else begin
            re_valid   <= t6_valid & ~finish;
            done_valid <= t6_valid & finish;
        end

        re_line     <= t6_line;
        re_edge     <= t6_edge;
        re_mode     <= go_group ? MODE_GROUP : MODE_AGAIN;
        re_group    <= go_group ? g0_6 + t6_next_step : g0_6;
        re_step     <= t6_next_step;
        re_complete <= t6_complete;

        done_line   <= t6_line;
        done_old    <= t6_edge;
        done_new    <= {base_new, offset_new};
        done_change <= !(t6_mode == MODE_FIRST && t6_high_found && t6_high_position == t6_edge[6:0]);
        done_link   <= t6_link;
        done_conn   <= line_conn[10*t6_line +: 10];
    end

    assign edge_valid     = done_valid & done_change;
    assign edge_line      = done_line;
    assign edge_psn       = done_new;

    assign mon_sweep      = done_valid;
    assign mon_sweep_line = done_line;
    assign mon_sweep_old  = done_old;
    assign mon_sweep_new  = done_new;
    assign mon_sweep_link = done_link;

    // UPDATE FIFO
    reg [35:0] fifo [0:DEPTH-1];
    reg [3:0]  fifo_head;
    reg [3:0]  fifo_tail;

    always @(posedge clk) begin
        if (rst) begin
            fifo_head  <= 4'd0;
            fifo_tail  <= 4'd0;
            fifo_count <= 5'd0;
        end else begin
            if (fifo_push)
                fifo_tail <= fifo_tail + 4'd1;
            if (fifo_pop)
                fifo_head <= fifo_head + 4'd1;
            fifo_count <= fifo_count + {4'd0, fifo_push} - {4'd0, fifo_pop};
        end
        if (fifo_push)
            fifo[fifo_tail] <= {done_link, done_conn, done_new};
    end

    wire [35:0] fifo_out = fifo[fifo_head];

    assign upd_valid = fifo_count != 5'd0;
    assign upd_psn   = fifo_out[23:0];
    assign upd_conn  = fifo_out[33:24];
    assign upd_link  = fifo_out[35:34];

endmodule
