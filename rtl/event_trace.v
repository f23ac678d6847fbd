// Triggered trace of the bank and SRAM-path commits, read through the host registers.

`include "tracker_defs.vh"

module event_trace #(
    parameter ROLL_BITS = 17            // a time mark every 2^ROLL_BITS cycles, 9 to 17
) (
    input  wire         clk,
    input  wire         rst,

    // COMMITS, BANKS 0 TO 3 THEN THE SRAM PATH
    input  wire [4:0]   commit_valid,
    input  wire [419:0] commit_op,      // source s in [84s+83:84s]
    input  wire [19:0]  commit_decision,
    input  wire [3:0]   link_lost,
    input  wire         threshold_hit,

    // HOST REGISTERS
    input  wire         ext_valid,      // decoded to 0x0800 to 0x08FF by the caller
    input  wire         ext_write,
    input  wire [7:0]   ext_address,
    input  wire [31:0]  ext_write_data,
    output reg  [31:0]  ext_read_data,  // zero unless read in the cycle before
    output reg          capture_done
);

    localparam SOURCES    = 5;
    localparam KEY_W      = 25;         // {decision, link, opcode, path, connection}
    localparam QUEUED_W   = 69;         // entry without its source
    localparam TIME_W     = ROLL_BITS + 24;
    localparam [2:0] MARK = 3'd7;

    localparam [7:0] A_CONTROL          = 8'h00;
    localparam [7:0] A_STATUS           = 8'h01;
    localparam [7:0] A_TRIGGER_ENABLE   = 8'h02;
    localparam [7:0] A_RECORD           = 8'h03;
    localparam [7:0] A_MATCH            = 8'h04;
    localparam [7:0] A_MATCH_MASK       = 8'h05;
    localparam [7:0] A_PRE              = 8'h06;
    localparam [7:0] A_TRIGGER_POSITION = 8'h07;
    localparam [7:0] A_START            = 8'h08;
    localparam [7:0] A_COUNT            = 8'h09;
    localparam [7:0] A_TRIGGER_TIME     = 8'h0A;
    localparam [7:0] A_TRIGGER_TIME_HI  = 8'h0B;
    localparam [7:0] A_WRITE_POINTER    = 8'h0C;
    localparam [7:0] A_READ_POINTER     = 8'h0D;

    integer s, c, r;

    // HOST WRITES
    wire host_write   = ext_valid & ext_write;
    wire control_hit  = host_write && ext_address == A_CONTROL;
    wire arm          = control_hit & ext_write_data[0];
    wire force_asked  = control_hit & ext_write_data[1];
    wire stop_asked   = control_hit & ext_write_data[2];

    reg                match_enable;
    reg                threshold_enable;
    reg  [3:0]         loss_enable;
    reg  [4:0]         record_sources;
    reg  [7:0]         record_opcodes;
    reg  [KEY_W-1:0]   match_key;
    reg  [KEY_W-1:0]   match_mask;
    reg  [9:0]         pre;

    // Register fields are laid out as 9:0 connection, 15:10 path, 18:16 opcode, 21:20 link,
    // 27:24 decision.
    wire [KEY_W-1:0] written_key = {ext_write_data[27:24], ext_write_data[21:20],
                                    ext_write_data[18:16], ext_write_data[15:0]};

    function [31:0] word_of_key;
        input [KEY_W-1:0] key;
        word_of_key = {4'd0, key[24:21], 2'd0, key[20:19], 1'b0, key[18:16], key[15:10], key[9:0]};
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            match_enable     <= 1'b0;
            threshold_enable <= 1'b0;
            loss_enable      <= 4'd0;
            record_sources   <= 5'h1F;
            record_opcodes   <= 8'hFF;
            match_key        <= {KEY_W{1'b0}};
            match_mask       <= {KEY_W{1'b0}};
            pre              <= 10'd512;
        end else if (host_write) begin
            case (ext_address)
                A_TRIGGER_ENABLE: begin
                    match_enable     <= ext_write_data[0];
                    threshold_enable <= ext_write_data[1];
                    loss_enable      <= ext_write_data[7:4];
                end
                A_RECORD: begin
                    record_sources <= ext_write_data[4:0];
                    record_opcodes <= ext_write_data[15:8];
                end
                A_MATCH:      match_key  <= written_key;
                A_MATCH_MASK: match_mask <= written_key;
                A_PRE:        pre        <= ext_write_data[9:0];
                default: ;
            endcase
        end
    end

    // FREE-RUNNING TIME
    reg  [TIME_W-1:0] time_now;
    wire              roll = time_now[ROLL_BITS-1:0] == {ROLL_BITS{1'b0}};

    always @(posedge clk)
        time_now <= rst ? {TIME_W{1'b0}} : time_now + 1'b1;

    // CAPTURE STAGE
    reg                      recording;
    reg                      triggered;
    reg                      done;
    reg  [SOURCES-1:0]       seen;          // committed while recording
    reg  [SOURCES-1:0]       keep;          // and selected for recording
    reg  [KEY_W*SOURCES-1:0] seen_key;
    reg  [24*SOURCES-1:0]    seen_psn;
    reg  [TIME_W-1:0]        seen_time;
    reg  [3:0]               seen_lost;
    reg                      seen_threshold;
    reg                      seen_force;

    wire [KEY_W*SOURCES-1:0] commit_key;
    wire [24*SOURCES-1:0]    commit_psn;

    genvar f;
    generate
        for (f = 0; f < SOURCES; f = f + 1) begin : g_fields
            wire [83:0] op = commit_op[84*f +: 84];

            assign commit_key[KEY_W*f +: KEY_W] = {commit_decision[4*f +: 4], op[`OP_LINK],
                                                   op[`OP_CODE], op[`OP_PATH], op[`OP_CONN]};
            assign commit_psn[24*f +: 24] = op[`OP_PSN];
        end
    endgenerate

    always @(posedge clk) begin
        seen_key  <= commit_key;
        seen_psn  <= commit_psn;
        seen_time <= time_now;

        // Commits in the cycle of ARM belong to the previous capture and are dropped here.
        if (rst || arm) begin
            seen           <= {SOURCES{1'b0}};
            keep           <= {SOURCES{1'b0}};
            seen_lost      <= 4'd0;
            seen_threshold <= 1'b0;
            seen_force     <= 1'b0;
        end else begin
            for (s = 0; s < SOURCES; s = s + 1) begin
                seen[s] <= recording & commit_valid[s];
                keep[s] <= recording & commit_valid[s] & record_sources[s]
                           & record_opcodes[commit_key[KEY_W*s + 16 +: 3]];
            end
            seen_lost      <= recording ? link_lost : 4'd0;
            seen_threshold <= recording & threshold_hit;
            seen_force     <= recording & force_asked;
        end
    end

    // TRIGGER
    reg  [SOURCES-1:0] match_hit;

    always @(*)
        for (c = 0; c < SOURCES; c = c + 1)
            match_hit[c] = seen[c] && ((seen_key[KEY_W*c +: KEY_W] ^ match_key) & match_mask) == 0;

    wire [SOURCES-1:0] match_fire = match_enable ? match_hit : {SOURCES{1'b0}};
    wire [3:0]         loss_fire  = seen_lost & loss_enable;
    wire               threshold_fire = seen_threshold & threshold_enable;
    wire               fire = recording & ~triggered &
                              (|match_fire | |loss_fire | threshold_fire | seen_force);

    // SOURCE QUEUES
    // A commit that finds its queue full is dropped, counted, and marked by the gap bit of the
    // next entry of its source.
    reg  [5*SOURCES-1:0]        queue_used;
    reg  [4*SOURCES-1:0]        queue_write;
    reg  [4*SOURCES-1:0]        queue_read;
    reg  [SOURCES-1:0]          queue_ready;    // one entry or more
    reg  [SOURCES-1:0]          queue_several;  // two or more
    reg  [4*SOURCES-1:0]        fetch_at;       // head address when last picked
    reg  [SOURCES-1:0]          gap;
    reg  [32*SOURCES-1:0]       drops;
    wire [SOURCES-1:0]          queue_full;
    wire [SOURCES-1:0]          push = keep & ~queue_full & {SOURCES{recording}};
    wire [SOURCES-1:0]          pop;
    wire [QUEUED_W*SOURCES-1:0] fetched;
    wire [17:0]                 seen_stamp = {{(17 - ROLL_BITS){1'b0}}, seen_time[ROLL_BITS:0]};

    genvar q;
    generate
        for (q = 0; q < SOURCES; q = q + 1) begin : g_queue
            reg  [QUEUED_W-1:0] store [0:15];
            wire [4:0]          used = queue_used[5*q +: 5];

            assign queue_full[q] = used[4];
            assign fetched[QUEUED_W*q +: QUEUED_W] = store[fetch_at[4*q +: 4]];

            always @(posedge clk)
                if (push[q])
                    store[queue_write[4*q +: 4]] <= {seen_psn[24*q +: 24], seen_key[KEY_W*q + 19 +: 6],
                                                     seen_key[KEY_W*q +: 16], gap[q],
                                                     match_fire[q] & fire,
                                                     seen_key[KEY_W*q + 16 +: 3], seen_stamp};

            always @(posedge clk) begin
                fetch_at[4*q +: 4] <= queue_read[4*q +: 4];
                if (rst || arm) begin
                    queue_used[5*q +: 5]  <= 5'd0;
                    queue_write[4*q +: 4] <= 4'd0;
                    queue_read[4*q +: 4]  <= 4'd0;
                    queue_ready[q]        <= 1'b0;
                    queue_several[q]      <= 1'b0;
                    gap[q]                <= 1'b0;
                    drops[32*q +: 32]     <= 32'd0;
                end else begin
                    if (push[q])
                        queue_write[4*q +: 4] <= queue_write[4*q +: 4] + 4'd1;
                    if (pop[q])
                        queue_read[4*q +: 4] <= queue_read[4*q +: 4] + 4'd1;
                    queue_used[5*q +: 5] <= used + {4'd0, push[q]} - {4'd0, pop[q]};
                    queue_ready[q]       <= push[q] | queue_several[q] | (queue_ready[q] & ~pop[q]);
                    queue_several[q]     <= used >= 5'd3 || (used == 5'd2 && !(pop[q] && !push[q]))
                                            || (used == 5'd1 && push[q] && !pop[q]);
                    if (recording && keep[q] && queue_full[q]) begin
                        gap[q]            <= 1'b1;
                        drops[32*q +: 32] <= drops[32*q +: 32] + 32'd1;
                    end else if (push[q]) begin
                        gap[q] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // TIME MARKS
    // A mark is queued at ARM and whenever the low time bits roll over. It takes the first write
    // slot of the next cycle, ahead of every entry committed at or after the roll-over.
    reg               mark_waiting;
    reg  [TIME_W-1:0] mark_time;

    // WRITE SELECTION
    // Up to two entries are picked per cycle, one per source, starting from a turn that moves on
    // every cycle, so no source waits more than five cycles while its queue holds an entry.
    reg  [2:0]  turn;
    reg  [2:0]  first, second, index;
    reg  [3:0]  index_sum;
    reg         first_ok, second_ok;
    reg  [10:0] remaining;              // entries still to write after the trigger
    integer     n;

    always @(*) begin
        first     = 3'd0;
        second    = 3'd0;
        first_ok  = 1'b0;
        second_ok = 1'b0;
        for (n = 0; n < SOURCES; n = n + 1) begin
            index_sum = {1'b0, turn} + {1'b0, n[2:0]};
            index     = index_sum >= SOURCES ? index_sum[2:0] - 3'd5 : index_sum[2:0];
            if (queue_ready[index]) begin
                if (!first_ok) begin
                    first    = index;
                    first_ok = 1'b1;
                end else if (!second_ok) begin
                    second    = index;
                    second_ok = 1'b1;
                end
            end
        end
    end

    wire [1:0] allowance = !recording          ? 2'd0 :
                           !triggered          ? 2'd2 :
                           remaining >= 11'd2  ? 2'd2 : {1'b0, remaining[0]};

    wire       slot0_valid = allowance != 2'd0 && (mark_waiting || first_ok);
    wire       slot1_valid = allowance == 2'd2 && (mark_waiting ? first_ok : second_ok);
    wire [1:0] taken       = {1'b0, slot0_valid} + {1'b0, slot1_valid};
    wire [2:0] slot0_source = mark_waiting ? MARK : first;
    wire [2:0] slot1_source = mark_waiting ? first : second;

    assign pop = (((mark_waiting ? slot1_valid : slot0_valid) ? 5'd1 : 5'd0) << first)
               | ((!mark_waiting && slot1_valid ? 5'd1 : 5'd0) << second);

    reg  [9:0]  write_pointer;
    reg         wrapped;
    wire [10:0] write_sum = {1'b0, write_pointer} + {9'd0, taken};

    reg         pick0_valid, pick1_valid;
    reg  [2:0]  pick0_source, pick1_source;
    reg  [9:0]  pick_pointer;

    always @(posedge clk) begin
        pick0_valid  <= ~rst & slot0_valid;
        pick1_valid  <= ~rst & slot1_valid;
        pick0_source <= slot0_source;
        pick1_source <= slot1_source;
        pick_pointer <= write_pointer;
    end

    // Entry layout: 17:0 stamp, 20:18 source, 23:21 opcode, 24 trigger, 25 gap, 35:26 connection,
    // 41:36 path, 43:42 link, 47:44 decision, 71:48 PSN. A mark holds the time bits from ROLL_BITS
    // up in the PSN field.
    function [71:0] entry_of;
        input [2:0]          source;
        input [QUEUED_W-1:0] queued;
        entry_of = {queued[68:18], source, queued[17:0]};
    endfunction

    wire [71:0] mark_entry  = {mark_time[ROLL_BITS +: 24], 27'd0, MARK,
                               {(17 - ROLL_BITS){1'b0}}, mark_time[ROLL_BITS:0]};
    wire [71:0] pick0_entry = pick0_source == MARK ? mark_entry :
                              entry_of(pick0_source, fetched[QUEUED_W*pick0_source +: QUEUED_W]);
    wire [71:0] pick1_entry = entry_of(pick1_source, fetched[QUEUED_W*pick1_source +: QUEUED_W]);

    // BUFFER WRITE
    // Entry e sits in half e[0] at row e[9:1]. Two blocks of 512 x 36 make each half, so the two
    // entries of one cycle always go to different halves.
    reg         even_write, odd_write;
    reg  [8:0]  even_row, odd_row;
    reg  [71:0] even_data, odd_data;

    always @(posedge clk) begin
        if (rst) begin
            even_write <= 1'b0;
            odd_write  <= 1'b0;
        end else if (pick_pointer[0]) begin
            odd_write  <= pick0_valid;
            even_write <= pick1_valid;
        end else begin
            even_write <= pick0_valid;
            odd_write  <= pick1_valid;
        end
        if (pick_pointer[0]) begin
            odd_row   <= pick_pointer[9:1];
            odd_data  <= pick0_entry;
            even_row  <= pick_pointer[9:1] + 9'd1;
            even_data <= pick1_entry;
        end else begin
            even_row  <= pick_pointer[9:1];
            even_data <= pick0_entry;
            odd_row   <= pick_pointer[9:1];
            odd_data  <= pick1_entry;
        end
    end

    reg [71:0] even_half [0:511];
    reg [71:0] odd_half  [0:511];
    reg [71:0] even_read, odd_read;
    reg [9:0]  read_pointer;

    always @(posedge clk) begin
        if (even_write)
            even_half[even_row] <= even_data;
        even_read <= even_half[read_pointer[9:1]];
    end

    always @(posedge clk) begin
        if (odd_write)
            odd_half[odd_row] <= odd_data;
        odd_read <= odd_half[read_pointer[9:1]];
    end

    // CAPTURE CONTROL
    // The trigger position and the kept pre-trigger count are taken one cycle after the trigger,
    // from the write pointer that already holds the entries picked in the trigger cycle.
    reg  [9:0]        trigger_position;
    reg  [9:0]        pre_count;        // entries before the trigger that are kept
    reg  [10:0]       after;            // entries picked from the trigger on
    reg               fire_last;
    reg  [TIME_W-1:0] trigger_time;
    reg  [3:0]        cause;            // match, link loss, threshold, forced
    reg  [4:0]        cause_sources;
    reg  [3:0]        cause_links;

    wire post_filled = recording && triggered && remaining == {9'd0, taken};

    always @(posedge clk) begin
        if (rst) begin
            recording        <= 1'b0;
            triggered        <= 1'b0;
            done             <= 1'b0;
            capture_done     <= 1'b0;
            mark_waiting     <= 1'b0;
            fire_last        <= 1'b0;
            turn             <= 3'd0;
            write_pointer    <= 10'd0;
            wrapped          <= 1'b0;
            remaining        <= 11'd0;
            after            <= 11'd0;
            trigger_position <= 10'd0;
            pre_count        <= 10'd0;
            cause            <= 4'd0;
            cause_sources    <= 5'd0;
            cause_links      <= 4'd0;
        end else if (arm) begin
            recording        <= 1'b1;
            triggered        <= 1'b0;
            done             <= 1'b0;
            capture_done     <= 1'b0;
            mark_waiting     <= 1'b1;
            fire_last        <= 1'b0;
            write_pointer    <= 10'd0;
            wrapped          <= 1'b0;
            after            <= 11'd0;
            trigger_position <= 10'd0;
            pre_count        <= 10'd0;
            cause            <= 4'd0;
            cause_sources    <= 5'd0;
            cause_links      <= 4'd0;
        end else begin
            turn          <= turn == SOURCES - 1 ? 3'd0 : turn + 3'd1;
            write_pointer <= write_sum[9:0];
            wrapped       <= wrapped | write_sum[10];
            if (recording && roll)
                mark_waiting <= 1'b1;
            else if (slot0_valid)
                mark_waiting <= 1'b0;
            if (triggered) begin
                remaining <= remaining - {9'd0, taken};
                after     <= after + {9'd0, taken};
            end

            fire_last <= fire;
            if (fire) begin
                triggered     <= 1'b1;
                remaining     <= 11'd1024 - {1'b0, pre};
                cause         <= {seen_force, threshold_fire, |loss_fire, |match_fire};
                cause_sources <= match_fire;
                cause_links   <= loss_fire;
            end
            if (fire_last) begin
                trigger_position <= write_pointer;
                pre_count        <= wrapped || write_pointer > pre ? pre : write_pointer;
            end

            capture_done <= 1'b0;
            if (post_filled || (recording && stop_asked)) begin
                recording    <= 1'b0;
                done         <= 1'b1;
                capture_done <= 1'b1;
            end
        end
    end

    always @(posedge clk)
        if (arm || (recording && roll))
            mark_time <= time_now;

    always @(posedge clk)
        if (fire)
            trigger_time <= seen_time;

    // CAPTURE EXTENT
    wire [9:0]  start = triggered ? trigger_position - pre_count :
                        wrapped ? write_pointer : 10'd0;
    wire [10:0] count = triggered ? {1'b0, pre_count} + after :
                        wrapped ? 11'd1024 : {1'b0, write_pointer};

    // READ WINDOW
    // The window follows READ_POINTER two cycles behind. Host accesses arrive far more than two
    // cycles apart, so a read after a pointer write or an advance always sees the new entry.
    reg         read_odd;
    reg  [9:0]  window_pointer, read_delayed;
    reg  [71:0] window;

    wire window_hit = ext_valid && ext_address[7];
    wire advance    = window_hit && !ext_write && ext_address[1:0] == 2'd3;

    always @(posedge clk) begin
        if (rst)
            read_pointer <= 10'd0;
        else if (host_write && ext_address == A_READ_POINTER)
            read_pointer <= ext_write_data[9:0];
        else if (advance)
            read_pointer <= read_pointer + 10'd1;
        read_odd       <= read_pointer[0];
        read_delayed   <= read_pointer;
        window         <= read_odd ? odd_read : even_read;
        window_pointer <= read_delayed;
    end

    // REGISTER READ
    wire [31:0] status = {12'd0, cause_links, 3'd0, cause_sources, cause,
                          wrapped, done, triggered, recording};

    always @(posedge clk) begin
        ext_read_data <= 32'd0;
        if (ext_valid && !ext_write) begin
            if (ext_address[7]) begin
                case (ext_address[1:0])
                    2'd0: ext_read_data <= {window[25], window[24], 3'd0, window[23:21], 1'b0,
                                            window[20:18], 2'd0, window[17:0]};
                    2'd1: ext_read_data <= {window[47:44], 2'd0, window[43:42], 2'd0,
                                            window[41:36], 6'd0, window[35:26]};
                    2'd2: ext_read_data <= {8'd0, window[71:48]};
                    default: ext_read_data <= {22'd0, window_pointer};
                endcase
            end else if (ext_address[7:4] == 4'h1) begin
                for (r = 0; r < SOURCES; r = r + 1)
                    if (ext_address[3:0] == r[3:0])
                        ext_read_data <= drops[32*r +: 32];
            end else begin
                case (ext_address)
                    A_STATUS:           ext_read_data <= status;
                    A_TRIGGER_ENABLE:   ext_read_data <= {24'd0, loss_enable, 2'd0, threshold_enable,
                                                          match_enable};
                    A_RECORD:           ext_read_data <= {16'd0, record_opcodes, 3'd0, record_sources};
                    A_MATCH:            ext_read_data <= word_of_key(match_key);
                    A_MATCH_MASK:       ext_read_data <= word_of_key(match_mask);
                    A_PRE:              ext_read_data <= {22'd0, pre};
                    A_TRIGGER_POSITION: ext_read_data <= {22'd0, trigger_position};
                    A_START:            ext_read_data <= {22'd0, start};
                    A_COUNT:            ext_read_data <= {21'd0, count};
                    A_TRIGGER_TIME:     ext_read_data <= trigger_time[31:0];
                    A_TRIGGER_TIME_HI:  ext_read_data <= {{(64 - TIME_W){1'b0}}, trigger_time[TIME_W-1:32]};
                    A_WRITE_POINTER:    ext_read_data <= {22'd0, write_pointer};
                    A_READ_POINTER:     ext_read_data <= {22'd0, read_pointer};
                    default: ;
                endcase
            end
        end
    end

endmodule
