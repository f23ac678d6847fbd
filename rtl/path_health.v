// Per-path send, ACK, timeout and rewind counters, ACK age and silence threshold, in core_clk.

`include "tracker_defs.vh"

module path_health (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,              // pulse, restarts counters and ages
    input  wire         tick,               // coarse tick, at least 80 cycles apart

    // COUNTED EVENTS
    input  wire [3:0]   ev_valid,
    input  wire [3:0]   ev_ready,
    input  wire [255:0] ev_data,            // lane l in [64l+63:64l]
    input  wire [3:0]   cand_valid,
    input  wire [3:0]   cand_ready,
    input  wire [23:0]  cand_path,
    input  wire [7:0]   cand_reason,
    input  wire [4:0]   commit_valid,       // banks 0 to 3, SRAM path
    input  wire [19:0]  commit_decision,
    input  wire [419:0] commit_op,

    // HOST REGISTERS
    input  wire         ext_valid,
    input  wire         ext_write,
    input  wire [15:0]  ext_address,
    input  wire [31:0]  ext_write_data,
    output reg  [31:0]  ext_read_data,      // the cycle after ext_valid, zero outside our range

    output reg          threshold_hit
);

    localparam [1:0] REASON_TIMEOUT = 2'd0;
    localparam COUNT  = 8;                  // pending count bits, see the assumptions below
    localparam GEN    = 4;                  // clear generation bits
    localparam LANE   = 2*COUNT + GEN;      // {generation, ACKs, sends}
    localparam SINGLE = COUNT + GEN;        // {generation, count}, timeouts 0 to 3, rewinds 4 to 8

    integer l, m, s, q;

    // INPUT REGISTERS
    reg  [3:0]  send_in;
    reg  [3:0]  ack_in;
    reg  [23:0] lane_path_in;
    reg  [8:0]  single_in;
    reg  [53:0] single_path_in;
    reg         tick_in;
    reg         clear_in;

    always @(posedge clk) begin
        for (l = 0; l < 4; l = l + 1) begin
            send_in[l] <= !rst && ev_valid[l] && ev_ready[l] &&
                          (ev_data[64*l +: 2] == `EV_SEND || ev_data[64*l +: 2] == `EV_RESEND);
            ack_in[l]  <= !rst && ev_valid[l] && ev_ready[l] && ev_data[64*l +: 2] == `EV_ACK;
            lane_path_in[6*l +: 6] <= ev_data[64*l + 36 +: 6];
        end
        for (m = 0; m < 4; m = m + 1) begin
            single_in[m] <= !rst && cand_valid[m] && cand_ready[m] &&
                            cand_reason[2*m +: 2] == REASON_TIMEOUT;
            single_path_in[6*m +: 6] <= cand_path[6*m +: 6];
        end
        for (s = 0; s < 5; s = s + 1) begin
            single_in[4 + s] <= !rst && commit_valid[s] && commit_decision[4*s +: 4] == `DEC_REWOUND;
            single_path_in[6*(4 + s) +: 6] <= commit_op[84*s + 32 +: 6];
        end
        tick_in  <= !rst && tick;
        clear_in <= !rst && clear;
    end

    // TICK COUNT
    reg  [31:0] now;
    reg  [31:0] clear_stamp;            // ages of paths not yet rewritten count from here

    always @(posedge clk) begin
        if (rst) begin
            now         <= 32'd0;
            clear_stamp <= 32'd0;
        end else begin
            now <= now + {31'd0, tick_in};
            if (clear_in)
                clear_stamp <= now + {31'd0, tick_in};
        end
    end

    // CLEAR GENERATION
    // Every stored word carries the generation it was written in and counts as zero in any other.
    // A clear or the start of a reset moves to the next generation, so nothing is zeroed at once.
    // Events taken in the cycle of a clear already belong to the new one.
    reg  [GEN-1:0] generation;
    reg  [GEN-1:0] gen_now;             // generation plus clear_in
    reg            rst_last;
    wire [GEN-1:0] gen_held = rst && !rst_last ? generation + 1'b1 : gen_now;
    wire [GEN-1:0] gen_next = gen_held + {{(GEN-1){1'b0}}, !rst && clear};

    initial begin
        generation = {GEN{1'b0}};
        gen_now    = {GEN{1'b0}};
        rst_last   = 1'b0;
    end

    always @(posedge clk) begin
        rst_last   <= rst;
        generation <= gen_held;
        gen_now    <= gen_next;
    end

    // HOST DECODE
    wire        path_region = ext_address[15:9] == 7'h05;       // 0x0A00 to 0x0BFF
    wire        reg_region  = ext_address[15:8] == 8'h09;       // 0x0900 to 0x09FF
    wire [5:0]  host_path   = ext_address[8:3];
    wire [2:0]  host_field  = ext_address[2:0];
    wire        host_read   = ext_valid && !ext_write;
    wire        count_read  = host_read && path_region && !host_field[2];
    wire        age_read    = host_read && path_region && host_field == 3'd4;

    // PENDING BANKS
    // Each source counts into one of two LUT RAM banks per cycle, bank 0 while phase is low, and
    // the sweep takes an entry of the other bank and writes it back empty, so each bank sees one
    // access per cycle. A counter read looks at both banks of its path without emptying them. The
    // source's own event of that cycle waits a cycle and goes into the bank that is idle then,
    // because the sweep stops for the cycle.
    reg            phase;
    reg  [5:0]     sweep_path;
    reg  [5:0]     sweep_after;         // sweep_path + 1
    reg  [1:0]     sweep_done;          // banks of sweep_path taken
    reg            take_ready;          // idle bank of sweep_path not taken yet
    reg            step_ready;          // and the other one taken
    reg            read_second;         // cycle after a counter read
    reg  [GEN-1:0] read_gen;            // generation of the events held back by a read

    // Generation each bank writes with: the current one while it counts, that of the held-back
    // events while it takes them in.
    reg  [GEN-1:0] gen0;
    reg  [GEN-1:0] gen1;
    wire [GEN-1:0] read_gen_next = count_read ? gen_now : read_gen;

    initial begin
        gen0     = {GEN{1'b0}};
        gen1     = {GEN{1'b0}};
        read_gen = {GEN{1'b0}};
    end

    always @(posedge clk) begin
        gen0 <= !rst && !phase ? read_gen_next : gen_next;
        gen1 <= !rst && !phase ? gen_next : read_gen_next;
    end

    // The sweep's decisions fan out to every bank, so their parts that do not wait for a read are
    // registered a cycle early.
    wire           sweep_take = take_ready && !count_read && !read_second;
    wire           sweep_step = step_ready && !count_read && !read_second;
    wire [5:0]     sweep_next = sweep_step ? sweep_after : sweep_path;
    wire [1:0]     done_next  = sweep_step ? 2'd0 :
                                sweep_take ? sweep_done | (!phase ? 2'd2 : 2'd1) : sweep_done;

    always @(posedge clk) begin
        if (rst) begin
            phase       <= 1'b0;
            sweep_path  <= 6'd0;
            sweep_after <= 6'd1;
            sweep_done  <= 2'd0;
            take_ready  <= 1'b1;
            step_ready  <= 1'b0;
            read_second <= 1'b0;
        end else begin
            phase       <= !phase;
            read_second <= count_read;
            sweep_path  <= sweep_next;
            sweep_after <= sweep_next + 6'd1;
            sweep_done  <= done_next;
            take_ready  <= !done_next[phase];
            step_ready  <= !done_next[phase] && done_next[!phase];
        end
        read_gen <= read_gen_next;
    end

    // Per source, the path each bank is addressed with in the next cycle unless a read comes.
    function [5:0] next_address;
        input       counting;               // bank counts in the next cycle
        input [5:0] arriving;               // path of the event arriving now
        input [5:0] held;                   // path of the event held back by this read
        begin
            if (counting)
                next_address = arriving;
            else if (count_read)
                next_address = held;
            else
                next_address = sweep_next;
        end
    endfunction

    wire [4*COUNT-1:0] swept_sends;
    wire [4*COUNT-1:0] swept_acks;
    wire [9*COUNT-1:0] swept_singles;
    wire [4*COUNT+3:0] lane_pairs;          // field of a counter read, both banks added
    wire [9*COUNT+8:0] single_pairs;

    function [COUNT-1:0] count_or_restart;
        input             current;
        input [COUNT-1:0] count;
        input             step;
        reg   [COUNT-1:0] stepped;
        begin
            stepped          = count + {{(COUNT-1){1'b0}}, step};
            count_or_restart = current ? stepped : {{(COUNT-1){1'b0}}, step};
        end
    endfunction

    function [COUNT:0] pair_of;
        input [COUNT-1:0] first;
        input [COUNT-1:0] second;
        pair_of = {1'b0, first} + {1'b0, second};
    endfunction

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_lane
            reg  [LANE-1:0] bank0 [0:63];
            reg  [LANE-1:0] bank1 [0:63];
            reg  [5:0]      next0;
            reg  [5:0]      next1;
            reg             held_send;
            reg             held_ack;

            integer e;
            initial begin
                for (e = 0; e < 64; e = e + 1) begin
                    bank0[e] = {LANE{1'b0}};
                    bank1[e] = {LANE{1'b0}};
                end
            end

            always @(posedge clk) begin
                next0     <= next_address(phase, ev_data[64*g + 36 +: 6], lane_path_in[6*g +: 6]);
                next1     <= next_address(!phase, ev_data[64*g + 36 +: 6], lane_path_in[6*g +: 6]);
                held_send <= count_read && send_in[g];
                held_ack  <= count_read && ack_in[g];
            end

            wire [5:0]      address0 = count_read ? host_path : next0;
            wire [5:0]      address1 = count_read ? host_path : next1;
            wire [LANE-1:0] word0    = bank0[address0];
            wire [LANE-1:0] word1    = bank1[address1];

            // Counting, or taking in what the read held back.
            wire            add_send = !count_read && send_in[g];
            wire            add_ack  = !count_read && ack_in[g];
            wire            late     = read_second && (held_send || held_ack);
            wire            send0    = phase ? held_send : add_send;
            wire            send1    = phase ? add_send : held_send;
            wire            ack0     = phase ? held_ack : add_ack;
            wire            ack1     = phase ? add_ack : held_ack;
            wire            current0 = word0[2*COUNT +: GEN] == gen0;
            wire            current1 = word1[2*COUNT +: GEN] == gen1;

            // The sums are formed before the generation check, which only picks them.
            wire [COUNT-1:0] sends0 = count_or_restart(current0, word0[0 +: COUNT], send0);
            wire [COUNT-1:0] acks0  = count_or_restart(current0, word0[COUNT +: COUNT], ack0);
            wire [COUNT-1:0] sends1 = count_or_restart(current1, word1[0 +: COUNT], send1);
            wire [COUNT-1:0] acks1  = count_or_restart(current1, word1[COUNT +: COUNT], ack1);
            wire [LANE-1:0]  empty  = {gen_now, {(2*COUNT){1'b0}}};

            always @(posedge clk) begin
                if (phase ? late || sweep_take : add_send || add_ack)
                    bank0[address0] <= phase && !read_second ? empty : {gen0, acks0, sends0};
                if (phase ? add_send || add_ack : late || sweep_take)
                    bank1[address1] <= !phase && !read_second ? empty : {gen1, acks1, sends1};
            end

            wire             live0 = word0[2*COUNT +: GEN] == gen_now;
            wire             live1 = word1[2*COUNT +: GEN] == gen_now;
            wire [2*COUNT-1:0] swept = phase ? word0[0 +: 2*COUNT] : word1[0 +: 2*COUNT];
            wire               live  = phase ? live0 : live1;
            wire             asked = !host_field[1];
            wire [COUNT-1:0] read0 = !live0 || !asked ? {COUNT{1'b0}} :
                                     host_field[0] ? word0[COUNT +: COUNT] : word0[0 +: COUNT];
            wire [COUNT-1:0] read1 = !live1 || !asked ? {COUNT{1'b0}} :
                                     host_field[0] ? word1[COUNT +: COUNT] : word1[0 +: COUNT];

            assign swept_sends[COUNT*g +: COUNT] = live ? swept[0 +: COUNT] : {COUNT{1'b0}};
            assign swept_acks[COUNT*g +: COUNT]  = live ? swept[COUNT +: COUNT] : {COUNT{1'b0}};
            assign lane_pairs[(COUNT+1)*g +: COUNT+1] = pair_of(read0, read1);

`ifndef SYNTHESIS
            always @(posedge clk)
                if ((current0 && ((send0 && &word0[0 +: COUNT]) || (ack0 && &word0[COUNT +: COUNT]))) ||
                    (current1 && ((send1 && &word1[0 +: COUNT]) || (ack1 && &word1[COUNT +: COUNT]))))
                    $fatal(1, "path_health: a count of lane %0d overflows", g);
`endif
        end

        for (g = 0; g < 9; g = g + 1) begin : g_single
            reg  [SINGLE-1:0] bank0 [0:63];
            reg  [SINGLE-1:0] bank1 [0:63];
            reg  [5:0]        next0;
            reg  [5:0]        next1;
            reg               held;

            wire [5:0] arriving;

            if (g < 4) begin : g_timeout
                assign arriving = cand_path[6*g +: 6];
            end else begin : g_rewind
                assign arriving = commit_op[84*(g - 4) + 32 +: 6];
            end

            integer e;
            initial begin
                for (e = 0; e < 64; e = e + 1) begin
                    bank0[e] = {SINGLE{1'b0}};
                    bank1[e] = {SINGLE{1'b0}};
                end
            end

            always @(posedge clk) begin
                next0 <= next_address(phase, arriving, single_path_in[6*g +: 6]);
                next1 <= next_address(!phase, arriving, single_path_in[6*g +: 6]);
                held  <= count_read && single_in[g];
            end

            wire [5:0]        address0 = count_read ? host_path : next0;
            wire [5:0]        address1 = count_read ? host_path : next1;
            wire [SINGLE-1:0] word0    = bank0[address0];
            wire [SINGLE-1:0] word1    = bank1[address1];

            wire              add      = !count_read && single_in[g];
            wire              late     = read_second && held;
            wire              current0 = word0[COUNT +: GEN] == gen0;
            wire              current1 = word1[COUNT +: GEN] == gen1;
            wire [COUNT-1:0]  total0   = count_or_restart(current0, word0[0 +: COUNT], 1'b1);
            wire [COUNT-1:0]  total1   = count_or_restart(current1, word1[0 +: COUNT], 1'b1);
            wire [SINGLE-1:0] empty    = {gen_now, {COUNT{1'b0}}};

            always @(posedge clk) begin
                if (phase ? late || sweep_take : add)
                    bank0[address0] <= phase && !read_second ? empty : {gen0, total0};
                if (phase ? add : late || sweep_take)
                    bank1[address1] <= !phase && !read_second ? empty : {gen1, total1};
            end

            wire              live0 = word0[COUNT +: GEN] == gen_now;
            wire              live1 = word1[COUNT +: GEN] == gen_now;
            wire [COUNT-1:0]  swept = phase ? word0[0 +: COUNT] : word1[0 +: COUNT];
            wire              live  = phase ? live0 : live1;

            assign swept_singles[COUNT*g +: COUNT] = live ? swept[0 +: COUNT] : {COUNT{1'b0}};

            wire asked = host_field[1] && host_field[0] == (g >= 4);

            wire [COUNT-1:0] read0 = live0 && asked ? word0[0 +: COUNT] : {COUNT{1'b0}};
            wire [COUNT-1:0] read1 = live1 && asked ? word1[0 +: COUNT] : {COUNT{1'b0}};

            assign single_pairs[(COUNT+1)*g +: COUNT+1] = pair_of(read0, read1);

`ifndef SYNTHESIS
            always @(posedge clk)
                if ((current0 && (phase ? late : add) && &word0[0 +: COUNT]) ||
                    (current1 && (phase ? add : late) && &word1[0 +: COUNT]))
                    $fatal(1, "path_health: a count of source %0d overflows", g);
`endif
        end
    endgenerate

    // SWEEP, TAKEN ENTRIES
    reg                take_valid;
    reg  [5:0]         take_path;
    reg  [GEN-1:0]     take_gen;
    reg  [4*COUNT-1:0] take_sends;
    reg  [4*COUNT-1:0] take_acks;
    reg  [9*COUNT-1:0] take_singles;

    always @(posedge clk) begin
        take_valid   <= !rst && sweep_take;
        take_path    <= sweep_path;
        take_gen     <= gen_now;
        take_sends   <= swept_sends;
        take_acks    <= swept_acks;
        take_singles <= swept_singles;
    end

    // SWEEP, SUMS
    function [COUNT+2:0] sum_of;
        input [5*COUNT-1:0] values;
        integer n;
        begin
            sum_of = {(COUNT+3){1'b0}};
            for (n = 0; n < 5; n = n + 1)
                sum_of = sum_of + {3'd0, values[COUNT*n +: COUNT]};
        end
    endfunction

    localparam ITEM = 4*COUNT + 12;

    wire [ITEM-1:0] taken_sums = {sum_of(take_singles[4*COUNT +: 5*COUNT]),
                                  sum_of({{COUNT{1'b0}}, take_singles[0 +: 4*COUNT]}),
                                  sum_of({{COUNT{1'b0}}, take_acks}),
                                  sum_of({{COUNT{1'b0}}, take_sends})};

    // SWEEP, MAIN COUNTERS
    // The sums wait in pend, and in hold while a counter read has the main read port. A read
    // comes at most every third cycle and stops the sweep for two, so hold empties before the
    // next.
    reg             pend_valid;
    reg  [5:0]      pend_path;
    reg  [GEN-1:0]  pend_gen;
    reg  [ITEM-1:0] pend_sums;
    reg             hold_valid;
    reg  [5:0]      hold_path;
    reg  [GEN-1:0]  hold_gen;
    reg  [ITEM-1:0] hold_sums;

    reg  [5:0]      merge_path;         // hold_path or pend_path, whichever merges next
    wire            merge_valid = hold_valid || pend_valid;
    wire [GEN-1:0]  merge_gen   = hold_valid ? hold_gen : pend_gen;
    wire [ITEM-1:0] merge_sums  = hold_valid ? hold_sums : pend_sums;
    wire            merge_go    = merge_valid && !count_read;

    wire            hold_next = !rst && (merge_go ? hold_valid && pend_valid : hold_valid || pend_valid);
    wire            hold_load = merge_go ? hold_valid : !hold_valid;

    always @(posedge clk) begin
        pend_valid <= !rst && take_valid;
        hold_valid <= hold_next;
        pend_path  <= take_path;
        pend_gen   <= take_gen;
        pend_sums  <= taken_sums;
        if (hold_load) begin
            hold_path <= pend_path;
            hold_gen  <= pend_gen;
            hold_sums <= pend_sums;
        end
        merge_path <= !hold_next ? take_path : hold_load ? pend_path : hold_path;
    end

    // Sends, ACKs, timeouts and rewinds of a path, 32 bits each, and their generation. A merge
    // reads the word in one cycle and writes the sum in the next. When the next merge reads the
    // word being written, it takes the sum instead.
    reg  [GEN+127:0] main [0:63];

    integer w;
    initial begin
        for (w = 0; w < 64; w = w + 1)
            main[w] = {(GEN+128){1'b0}};
    end

    reg              add_valid;
    reg  [5:0]       add_path;
    reg  [ITEM-1:0]  add_sums;
    reg  [GEN+127:0] add_word;
    reg              add_live;          // stored word of this generation
    reg              sums_live;
    reg  [127:0]     added;

    wire [5:0]       main_address = count_read ? host_path : merge_path;
    wire [GEN+127:0] main_word    = main[main_address];
    wire             add_forward  = add_valid && add_path == merge_path;
    wire [GEN+127:0] add_result   = {gen_now, added};

    always @* begin
        for (q = 0; q < 4; q = q + 1)
            added[32*q +: 32] = (add_live ? add_word[32*q +: 32] : 32'd0) +
                                (sums_live ? {{(29-COUNT){1'b0}}, add_sums[(COUNT+3)*q +: COUNT+3]} : 32'd0);
    end

    always @(posedge clk) begin
        add_valid <= !rst && merge_go;
        add_path  <= merge_path;
        add_sums  <= merge_sums;
        add_word  <= add_forward ? add_result : main_word;
        add_live  <= (add_forward ? gen_now : main_word[128 +: GEN]) == gen_next;
        sums_live <= merge_gen == gen_next;
        if (add_valid)
            main[add_path] <= add_result;
    end

    // COUNTER READ
    // A counter is the main word, the sums on their way to it and both banks of its path, all
    // taken on the request edge and added in the next cycle.
    // Only the sources of the counter read give a nonzero pair, so the slots are ORed.
    reg  [4*COUNT+3:0] read_lanes;
    reg  [9*COUNT+8:0] read_singles;
    reg  [31:0]        read_base;
    reg  [5*COUNT+4:0] read_slots;      // lanes 0 to 3, timeouts 0 to 3 or rewinds 0 to 4

    always @* begin
        for (q = 0; q < 5; q = q + 1)
            read_slots[(COUNT+1)*q +: COUNT+1] = q == 4 ? read_singles[(COUNT+1)*8 +: COUNT+1] :
                                                 read_lanes[(COUNT+1)*q +: COUNT+1] |
                                                 read_singles[(COUNT+1)*q +: COUNT+1] |
                                                 read_singles[(COUNT+1)*(4 + q) +: COUNT+1];
    end

    function [COUNT+2:0] sum_field;
        input [1:0]      field;
        input [ITEM-1:0] sums;
        sum_field = sums[(COUNT+3)*field +: COUNT+3];
    endfunction

    // The sums in pend and hold and those of the take in the cycle before are not in the main
    // word yet. The last are summed in pend meanwhile and added from there in the next cycle.
    wire [COUNT+4:0] in_flight =
        (pend_valid && pend_path == host_path && pend_gen == gen_now ?
         {2'd0, sum_field(host_field[1:0], pend_sums)} : {(COUNT+5){1'b0}}) +
        (hold_valid && hold_path == host_path && hold_gen == gen_now ?
         {2'd0, sum_field(host_field[1:0], hold_sums)} : {(COUNT+5){1'b0}});

    reg  [COUNT+4:0] read_flight;
    reg              read_take;
    reg  [1:0]       read_field;
    reg  [COUNT+4:0] pair_total;

    always @(posedge clk) begin
        read_take    <= take_valid && take_path == host_path && take_gen == gen_now;
        read_field   <= host_field[1:0];
        read_lanes   <= lane_pairs;
        read_singles <= single_pairs;
        read_flight <= in_flight;
        if (add_valid && add_path == host_path)
            read_base <= added[32*host_field[1:0] +: 32];
        else
            read_base <= main_word[128 +: GEN] == gen_now ? main_word[32*host_field[1:0] +: 32] : 32'd0;
    end

    always @* begin
        pair_total = read_flight + (read_take ? {2'd0, sum_field(read_field, pend_sums)} : {(COUNT+5){1'b0}});
        for (q = 0; q < 5; q = q + 1)
            pair_total = pair_total + {3'd0, read_slots[(COUNT+1)*q +: COUNT+1]};
    end

    wire [31:0] count_value = read_base + {{(27-COUNT){1'b0}}, pair_total};

    // STATE FLAGS
    // A state visit takes what a path collected and restarts it from the events of the same
    // cycle, so no event is lost. A clear does the same for every path.
    reg  [63:0]  state_take;
    reg  [63:0]  ack_seen;              // ACK since the last state visit
    reg  [63:0]  send_after;            // send since the last ACK, or since the visit
    reg  [127:0] ack_mark;              // now[1:0] at the last ACK
    reg  [127:0] send_mark;             // now[1:0] at the first send after it

    // One-hot path of each lane, low and high halves, gated by the event.
    reg  [31:0] ack_high;
    reg  [31:0] send_high;
    reg  [31:0] lane_low;

    integer     decode_lane;

    always @* begin
        for (decode_lane = 0; decode_lane < 4; decode_lane = decode_lane + 1)
            for (q = 0; q < 8; q = q + 1) begin
                ack_high[8*decode_lane + q]  = ack_in[decode_lane] && lane_path_in[6*decode_lane + 3 +: 3] == q[2:0];
                send_high[8*decode_lane + q] = send_in[decode_lane] && lane_path_in[6*decode_lane + 3 +: 3] == q[2:0];
                lane_low[8*decode_lane + q]  = lane_path_in[6*decode_lane +: 3] == q[2:0];
            end
    end

    genvar p;
    generate
        for (p = 0; p < 64; p = p + 1) begin : g_path
            wire take_state = clear_in || state_take[p];
            wire ack_now    = (ack_high[p/8] && lane_low[p%8]) ||
                              (ack_high[8 + p/8] && lane_low[8 + p%8]) ||
                              (ack_high[16 + p/8] && lane_low[16 + p%8]) ||
                              (ack_high[24 + p/8] && lane_low[24 + p%8]);
            wire send_now   = (send_high[p/8] && lane_low[p%8]) ||
                              (send_high[8 + p/8] && lane_low[8 + p%8]) ||
                              (send_high[16 + p/8] && lane_low[16 + p%8]) ||
                              (send_high[24 + p/8] && lane_low[24 + p%8]);
            wire send_held  = !take_state && send_after[p];

            always @(posedge clk) begin
                if (rst) begin
                    ack_seen[p]   <= 1'b0;
                    send_after[p] <= 1'b0;
                end else begin
                    // An ACK and a send of one path in one cycle are taken ACK first.
                    ack_seen[p] <= ack_now || (!take_state && ack_seen[p]);
                    if (ack_now)
                        ack_mark[2*p +: 2] <= now[1:0];
                    if (ack_now)
                        send_after[p] <= send_now;
                    else
                        send_after[p] <= send_now || send_held;
                    if (send_now && (ack_now || !send_held))
                        send_mark[2*p +: 2] <= now[1:0];
                end
            end
        end
    endgenerate

    // STATE WORDS
    // Per path the tick of the last ACK with the waiting and fired flags in bits 32 and 33, the
    // tick of the first send after that ACK, and the generation. A sweep of its own visits one
    // path per cycle, except when an ACK age read takes the read port. Ticks are rebuilt from the
    // two low bits kept with each event, which is exact while fewer than four ticks fall between
    // two visits of a path. Both are held within 2^31 ticks of now so that the differences never
    // wrap.
    localparam STATE = GEN + 66;

    reg  [STATE-1:0] state [0:63];

    integer v;
    initial begin
        for (v = 0; v < 64; v = v + 1)
            state[v] = {STATE{1'b0}};
    end

    reg  [5:0]       state_path;
    reg              s1_valid;
    reg  [5:0]       s1_path;
    reg  [STATE-1:0] s1_data;
    reg              s2_valid;
    reg  [5:0]       s2_path;
    reg  [31:0]      s2_last;
    reg  [31:0]      s2_start;
    reg  [STATE-1:0] state_write;

    wire [5:0]       state_address = age_read ? host_path : state_path;
    wire [STATE-1:0] state_word    = state[state_address];

    always @(posedge clk) begin
        if (rst) begin
            state_path <= 6'd0;
            s1_valid   <= 1'b0;
            state_take <= 64'd0;
        end else begin
            if (!age_read)
                state_path <= state_path + 6'd1;
            s1_valid   <= !age_read;
            state_take <= !age_read ? 64'd1 << state_path : 64'd0;
        end
        s1_path <= state_address;
        s1_data <= state_word;
    end

    wire [5:0]  visit_path = s1_path;

    // STATE VISIT, FIRST HALF
    // The flags and the stored word are taken together, and the threshold compares are made
    // here, so that the hit in the next cycle is only a few gates.
    reg  [31:0]    threshold;
    reg            threshold_small;     // threshold below 4 ticks
    reg            taken_cleared;
    reg            taken_acked;
    reg            taken_sent;
    reg            kept_waiting;
    reg            kept_fired;
    reg            kept_old;            // stored first send 2^31 ticks old or more
    reg            last_old;            // stored last ACK 2^31 ticks old or more
    reg            kept_due;            // stored first send old enough
    reg            fresh_due;           // a first send in this visit old enough
    reg  [31:0]    taken_now;
    reg  [31:0]    taken_clear_stamp;
    reg  [1:0]     taken_ack_ticks;
    reg  [1:0]     taken_send_ticks;
    reg  [GEN-1:0] taken_gen;

    wire [1:0]     ack_ticks   = now[1:0] - ack_mark[2*visit_path +: 2];
    wire [1:0]     send_ticks  = now[1:0] - send_mark[2*visit_path +: 2];
    wire           cleared_now = s1_data[66 +: GEN] != generation;
    wire           acked_now   = ack_seen[visit_path];
    wire [31:0]    kept_age    = now - s1_data[34 +: 32];
    wire           last_far    = now - s1_data[31:0] >= 32'h8000_0000;

    always @(posedge clk) begin
        s2_valid          <= !rst && s1_valid;
        s2_path           <= s1_path;
        s2_last           <= s1_data[31:0];
        s2_start          <= s1_data[34 +: 32];
        taken_cleared     <= cleared_now;
        taken_acked       <= acked_now;
        taken_sent        <= send_after[visit_path];
        kept_waiting      <= !acked_now && !cleared_now && s1_data[32];
        kept_fired        <= !acked_now && !cleared_now && s1_data[33];
        kept_old          <= kept_age[31];
        last_old          <= last_far;
        kept_due          <= kept_age[31] ? threshold <= 32'h8000_0000 : kept_age >= threshold;
        fresh_due         <= threshold_small && send_ticks >= threshold[1:0];
        taken_now         <= now;
        taken_clear_stamp <= clear_stamp;
        taken_ack_ticks   <= ack_ticks;
        taken_send_ticks  <= send_ticks;
        taken_gen         <= generation;
    end

    // STATE VISIT, SECOND HALF
    reg  [63:0] status;
    reg         threshold_on;
    reg  [5:0]  hit_path_last;

    wire        new_waiting = kept_waiting || taken_sent;
    wire [31:0] ack_time    = taken_now - {30'd0, taken_ack_ticks};
    wire [31:0] send_time   = taken_now - {30'd0, taken_send_ticks};
    wire [31:0] new_last    = taken_acked ? ack_time : taken_cleared ? taken_clear_stamp :
                              last_old ? taken_now ^ 32'h8000_0000 : s2_last;
    wire [31:0] new_start   = !new_waiting ? 32'd0 : !kept_waiting ? send_time :
                              kept_old ? taken_now ^ 32'h8000_0000 : s2_start;
    wire        hit         = s2_valid && new_waiting && !kept_fired && threshold_on &&
                              (kept_waiting ? kept_due : fresh_due);
    wire [5:0]  hit_path    = s2_path;

    always @* state_write = {taken_gen, new_start, kept_fired || hit, new_waiting, new_last};

    always @(posedge clk)
        if (s2_valid)
            state[s2_path] <= state_write;

    // REGISTERS
    // A hit sets its status bit a cycle after the pulse.
    wire        reg_write = ext_valid && ext_write && reg_region;
    wire [63:0] status_clear = {reg_write && ext_address[7:0] == 8'h02 ? ext_write_data : 32'd0,
                                reg_write && ext_address[7:0] == 8'h01 ? ext_write_data : 32'd0};

    always @(posedge clk) begin
        if (rst) begin
            threshold       <= 32'd0;
            threshold_on    <= 1'b0;
            threshold_small <= 1'b1;
            status        <= 64'd0;
            threshold_hit <= 1'b0;
        end else begin
            if (reg_write && ext_address[7:0] == 8'h00) begin
                threshold       <= ext_write_data;
                threshold_on    <= ext_write_data != 32'd0;
                threshold_small <= ext_write_data[31:2] == 30'd0;
            end
            status        <= (status & ~status_clear) | ({63'd0, threshold_hit} << hit_path_last);
            threshold_hit <= hit;
        end
        hit_path_last <= hit_path;
    end

    // AGE AND REGISTER READS
    // The stored word is taken on the request edge. When the state visit writes the word being
    // read on that edge, the word it writes is used instead.
    reg         answer_count;
    reg         answer_age;
    reg  [31:0] read_last;
    reg         read_mask;
    reg  [31:0] read_operand;

    wire [1:0]       host_age_fresh = now[1:0] - ack_mark[2*host_path +: 2];
    wire             age_forward    = s2_valid && s2_path == host_path;
    wire [31:0]      age_last       = age_forward ? state_write[31:0] : state_word[31:0];
    wire             age_cleared    = (age_forward ? taken_gen : state_word[66 +: GEN]) != generation;

    always @(posedge clk) begin
        answer_count <= count_read;
        answer_age   <= age_read;
        read_last    <= age_last;
        read_mask    <= ack_seen[host_path] || age_cleared;
        read_operand <= 32'd0;
        if (age_read)
            read_operand <= ack_seen[host_path] ? {30'd0, host_age_fresh} :
                            age_cleared ? now - clear_stamp : now + 32'd1;
        else if (host_read && reg_region)
            case (ext_address[7:0])
                8'h00:   read_operand <= threshold;
                8'h01:   read_operand <= status[31:0];
                8'h02:   read_operand <= status[63:32];
                default: read_operand <= 32'd0;
            endcase
    end

    always @* begin
        if (answer_count)
            ext_read_data = count_value;
        else if (answer_age)
            ext_read_data = (read_mask ? 32'd0 : ~read_last) + read_operand;
        else
            ext_read_data = read_operand;
    end

    // ASSUMPTIONS
    // A bank entry is taken at least once in 2 x 64 cycles the sweep has. Counter reads at least
    // 3 cycles apart leave it one cycle in three, so an entry is taken within 384 cycles and
    // counts at most 192 events, every other cycle. The generation must not come round between
    // two takes, so at most 15 clears fall in that time.
`ifndef SYNTHESIS
    integer since_read;
    integer since_tick;

    always @(posedge clk) begin
        if (rst) begin
            since_read <= 1000;
            since_tick <= 1000;
        end else begin
            since_read <= count_read || age_read ? 1 : since_read + 1;
            since_tick <= tick ? 1 : since_tick + 1;
            if ((count_read || age_read) && since_read < 3)
                $fatal(1, "path_health: host reads %0d cycles apart", since_read);
            if (tick && since_tick < 80)
                $fatal(1, "path_health: ticks %0d cycles apart", since_tick);
            if (!merge_go && hold_valid && pend_valid)
                $fatal(1, "path_health: sums overrun");
        end
    end

    generate
        for (p = 0; p < 64; p = p + 1) begin : g_wrap_check
            reg [4:0] clears;

            initial clears = 5'd0;

            always @(posedge clk) begin
                if (sweep_take && sweep_done[phase] && sweep_path == p)
                    clears <= 5'd0;
                else if (clear_in || (rst && !rst_last))
                    clears <= clears + 5'd1;
                if (clears >= 5'd16)
                    $fatal(1, "path_health: generation wraps before path %0d is taken", p);
            end
        end
    endgenerate
`endif

endmodule
