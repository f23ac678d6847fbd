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
    output wire [31:0]  ext_read_data,      // the cycle after ext_valid, zero outside our range

    output reg          threshold_hit
);

    localparam [1:0] REASON_TIMEOUT = 2'd0;
    localparam       ACC = 10;              // pending count bits, see the visit bound below

    integer l, m, s, q;

    // INPUT REGISTERS
    reg  [3:0]  send_in;
    reg  [3:0]  ack_in;
    reg  [23:0] lane_path_in;
    reg  [3:0]  timeout_in;
    reg  [23:0] timeout_path_in;
    reg  [4:0]  rewind_in;
    reg  [29:0] rewind_path_in;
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
            timeout_in[m] <= !rst && cand_valid[m] && cand_ready[m] &&
                             cand_reason[2*m +: 2] == REASON_TIMEOUT;
            timeout_path_in[6*m +: 6] <= cand_path[6*m +: 6];
        end
        for (s = 0; s < 5; s = s + 1) begin
            rewind_in[s] <= !rst && commit_valid[s] && commit_decision[4*s +: 4] == `DEC_REWOUND;
            rewind_path_in[6*s +: 6] <= commit_op[84*s + 32 +: 6];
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

    // SWEEP
    // Every path has a counter word (slot 2p) and a state word (slot 2p+1) in block RAM. The
    // sweep reads one slot per cycle and writes it back three cycles later with what the path
    // collected meanwhile. A host read of a path register takes the read port for a cycle and
    // delays the sweep by one slot.
    wire        path_region = ext_address[15:9] == 7'h05;       // 0x0A00 to 0x0BFF
    wire        reg_region  = ext_address[15:8] == 8'h09;       // 0x0900 to 0x09FF
    wire [5:0]  host_path   = ext_address[8:3];
    wire [2:0]  host_field  = ext_address[2:0];
    wire        host_read   = ext_valid && !ext_write && path_region && host_field <= 3'd4;
    wire [6:0]  host_slot   = {host_path, host_field[2]};

    reg  [6:0]  slot;
    reg         s1_valid;
    reg  [6:0]  s1_slot;
    reg         s2_valid;
    reg  [6:0]  s2_slot;
    reg  [129:0] s2_data;
    reg         s3_valid;
    reg  [6:0]  s3_slot;
    reg  [129:0] s3_data;
    reg  [129:0] read_data;
    reg  [129:0] write_data;

    (* ram_style = "block", no_rw_check *)
    reg  [129:0] store [0:127];

    always @(posedge clk) begin
        read_data <= store[host_read ? host_slot : slot];
        if (s3_valid)
            store[s3_slot] <= write_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            slot     <= 7'd0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            if (!host_read)
                slot <= slot + 7'd1;
            s1_valid <= !host_read;
            s2_valid <= s1_valid;
        end
        s1_slot <= slot;
        s2_slot <= s1_slot;
        s2_data <= read_data;
    end

    wire [5:0]  visit_path  = s2_slot[6:1];

    // The path of the next visit is decoded a cycle early, because its select reaches every
    // pending count.
    reg  [63:0] count_take;
    reg  [63:0] state_take;

    always @(posedge clk) begin
        count_take <= !rst && s1_valid && !s1_slot[0] ? 64'd1 << s1_slot[6:1] : 64'd0;
        state_take <= !rst && s1_valid && s1_slot[0] ? 64'd1 << s1_slot[6:1] : 64'd0;
    end

    // PER-PATH INCREMENTS
    reg  [191:0] send_count;            // 3 bits per path
    reg  [191:0] ack_count;
    reg  [191:0] timeout_count;
    reg  [191:0] rewind_count;

    function [191:0] path_hits;
        input [4:0]  valid;
        input [29:0] paths;
        integer      n, r;
        begin
            path_hits = 192'd0;
            for (r = 0; r < 64; r = r + 1)
                for (n = 0; n < 5; n = n + 1)
                    if (valid[n] && paths[6*n +: 6] == r[5:0])
                        path_hits[3*r +: 3] = path_hits[3*r +: 3] + 3'd1;
        end
    endfunction

    always @* begin
        send_count    = path_hits({1'b0, send_in}, {6'd0, lane_path_in});
        ack_count     = path_hits({1'b0, ack_in}, {6'd0, lane_path_in});
        timeout_count = path_hits({1'b0, timeout_in}, {6'd0, timeout_path_in});
        rewind_count  = path_hits(rewind_in, rewind_path_in);
    end

    // PENDING COUNTS AND EVENT FLAGS
    // A visit takes what a path collected and restarts it from the events of the same cycle, so
    // no event is lost. A clear does the same for every path and marks every word as cleared
    // until its next visit, which writes it from zero.
    reg  [64*ACC-1:0] send_pending;     // ACC bits per path
    reg  [64*ACC-1:0] ack_pending;
    reg  [64*ACC-1:0] timeout_pending;
    reg  [64*ACC-1:0] rewind_pending;
    reg  [63:0] count_cleared;
    reg  [63:0] state_cleared;
    reg  [63:0] ack_seen;               // ACK since the last state visit
    reg  [63:0] send_after;             // send since the last ACK, or since the visit
    reg  [127:0] ack_mark;              // now[1:0] at the last ACK
    reg  [127:0] send_mark;             // now[1:0] at the first send after it

    genvar p;
    generate
        for (p = 0; p < 64; p = p + 1) begin : g_path
            wire take_count = clear_in || count_take[p];
            wire take_state = clear_in || state_take[p];
            wire ack_now    = ack_count[3*p +: 3] != 3'd0;
            wire send_now   = send_count[3*p +: 3] != 3'd0;
            wire send_held  = !take_state && send_after[p];

            always @(posedge clk) begin
                if (rst) begin
                    send_pending[ACC*p +: ACC]    <= {ACC{1'b0}};
                    ack_pending[ACC*p +: ACC]     <= {ACC{1'b0}};
                    timeout_pending[ACC*p +: ACC] <= {ACC{1'b0}};
                    rewind_pending[ACC*p +: ACC]  <= {ACC{1'b0}};
                    count_cleared[p]   <= 1'b1;
                    state_cleared[p]   <= 1'b1;
                    ack_seen[p]        <= 1'b0;
                    send_after[p]      <= 1'b0;
                end else begin
                    send_pending[ACC*p +: ACC]    <= (take_count ? {ACC{1'b0}} : send_pending[ACC*p +: ACC]) + {{(ACC-3){1'b0}}, send_count[3*p +: 3]};
                    ack_pending[ACC*p +: ACC]     <= (take_count ? {ACC{1'b0}} : ack_pending[ACC*p +: ACC]) + {{(ACC-3){1'b0}}, ack_count[3*p +: 3]};
                    timeout_pending[ACC*p +: ACC] <= (take_count ? {ACC{1'b0}} : timeout_pending[ACC*p +: ACC]) +
                                          {{(ACC-3){1'b0}}, timeout_count[3*p +: 3]};
                    rewind_pending[ACC*p +: ACC]  <= (take_count ? {ACC{1'b0}} : rewind_pending[ACC*p +: ACC]) +
                                          {{(ACC-3){1'b0}}, rewind_count[3*p +: 3]};
                    count_cleared[p]   <= clear_in || (count_cleared[p] && !take_count);
                    state_cleared[p]   <= clear_in || (state_cleared[p] && !take_state);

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

    // VISIT, FIRST HALF
    // What the path collected is taken on the edge that ends the cycle in which its word leaves
    // the block RAM, and is added in the next cycle.
    reg  [ACC-1:0] taken_send;
    reg  [ACC-1:0] taken_ack;
    reg  [ACC-1:0] taken_timeout;
    reg  [ACC-1:0] taken_rewind;
    reg         taken_cleared;
    reg         taken_acked;
    reg         taken_sent;
    reg  [31:0] taken_now;
    reg  [31:0] taken_clear_stamp;
    reg  [1:0]  taken_ack_ticks;
    reg  [1:0]  taken_send_ticks;
    reg  [31:0] taken_kept_age;         // ticks since the stored first send
    reg         taken_last_old;         // stored last ACK 2^31 ticks old or more
    wire [31:0] stored_last_age = now - s2_data[31:0];

    wire [1:0]  ack_ticks  = now[1:0] - ack_mark[2*visit_path +: 2];
    wire [1:0]  send_ticks = now[1:0] - send_mark[2*visit_path +: 2];

    always @(posedge clk) begin
        s3_valid          <= !rst && s2_valid;
        s3_slot           <= s2_slot;
        s3_data           <= s2_data;
        taken_send        <= send_pending[ACC*visit_path +: ACC];
        taken_ack         <= ack_pending[ACC*visit_path +: ACC];
        taken_timeout     <= timeout_pending[ACC*visit_path +: ACC];
        taken_rewind      <= rewind_pending[ACC*visit_path +: ACC];
        taken_cleared     <= s2_slot[0] ? state_cleared[visit_path] : count_cleared[visit_path];
        taken_acked       <= ack_seen[visit_path];
        taken_sent        <= send_after[visit_path];
        taken_now         <= now;
        taken_clear_stamp <= clear_stamp;
        taken_ack_ticks   <= ack_ticks;
        taken_send_ticks  <= send_ticks;
        taken_kept_age    <= now - s2_data[34 +: 32];
        taken_last_old    <= stored_last_age >= 32'h8000_0000;
    end

    // COUNTER WORD
    // Lanes of 34, 32, 32 and 32 bits, one block RAM each. A cleared word is rewritten from zero.
    wire [127:0] count_base = taken_cleared ? 128'd0 :
                              {s3_data[98 +: 32], s3_data[66 +: 32], s3_data[34 +: 32], s3_data[0 +: 32]};

    wire [129:0] count_word = {
        count_base[96 +: 32] + {{(32-ACC){1'b0}}, taken_rewind},
        count_base[64 +: 32] + {{(32-ACC){1'b0}}, taken_timeout},
        count_base[32 +: 32] + {{(32-ACC){1'b0}}, taken_ack},
        2'd0, count_base[0 +: 32] + {{(32-ACC){1'b0}}, taken_send}
    };

    // STATE WORD
    // Lane 0 holds the tick of the last ACK with the waiting and fired flags in bits 32 and 33,
    // lane 1 the tick of the first send after that ACK, and lanes 2 and 3 are unused. Ticks are
    // rebuilt from the two low bits kept with each event, which is exact while fewer than four
    // ticks fall between two visits of a path. Both are held within 2^31 ticks of now so that
    // the differences never wrap.
    reg  [31:0] threshold;
    reg  [63:0] status;

    wire        old_waiting  = !taken_cleared && s3_data[32];
    wire        old_fired    = !taken_cleared && s3_data[33];
    wire [31:0] old_start    = s3_data[34 +: 32];

    wire        kept_waiting = !taken_acked && old_waiting;
    wire        kept_fired   = !taken_acked && old_fired;
    wire        new_waiting  = kept_waiting || taken_sent;
    wire [31:0] ack_time     = taken_now - {30'd0, taken_ack_ticks};
    wire [31:0] send_time    = taken_now - {30'd0, taken_send_ticks};
    wire        kept_old     = taken_kept_age >= 32'h8000_0000;
    wire [31:0] new_last     = taken_acked ? ack_time : taken_cleared ? taken_clear_stamp :
                               taken_last_old ? taken_now ^ 32'h8000_0000 : s3_data[31:0];
    wire [31:0] new_start    = !new_waiting ? 32'd0 : !kept_waiting ? send_time :
                               kept_old ? taken_now ^ 32'h8000_0000 : old_start;
    wire [31:0] wait_ticks   = !kept_waiting ? {30'd0, taken_send_ticks} :
                               kept_old ? 32'h8000_0000 : taken_kept_age;
    wire        hit          = s3_valid && s3_slot[0] && new_waiting && !kept_fired &&
                               threshold != 32'd0 && wait_ticks >= threshold;
    wire [5:0]  hit_path     = s3_slot[6:1];

    wire [129:0] state_word = {64'd0, new_start, kept_fired || hit, new_waiting, new_last};

    always @* write_data = s3_slot[0] ? state_word : count_word;

    // REGISTERS
    wire        reg_write = ext_valid && ext_write && reg_region;
    wire [63:0] status_clear = {reg_write && ext_address[7:0] == 8'h02 ? ext_write_data : 32'd0,
                                reg_write && ext_address[7:0] == 8'h01 ? ext_write_data : 32'd0};

    always @(posedge clk) begin
        if (rst) begin
            threshold     <= 32'd0;
            status        <= 64'd0;
            threshold_hit <= 1'b0;
        end else begin
            if (reg_write && ext_address[7:0] == 8'h00)
                threshold <= ext_write_data;
            status        <= (status & ~status_clear) | ({63'd0, hit} << hit_path);
            threshold_hit <= hit;
        end
    end

    // READ, FIRST STAGE
    // Stored value and pending count are taken on the same edge. When the sweep writes the word
    // being read on that edge, the word it writes is used instead of the block RAM output.
    reg  [1:0]  read_lane;
    reg         read_forward;
    reg  [31:0] read_forward_data;
    reg         read_mask;
    reg         read_invert;
    reg  [31:0] read_operand;

    wire        host_age      = host_field == 3'd4;
    wire        host_reg_read = ext_valid && !ext_write && reg_region;
    wire [1:0]  host_age_fresh = now[1:0] - ack_mark[2*host_path +: 2];

    always @(posedge clk) begin
        read_lane    <= host_age ? 2'd0 : host_field[1:0];
        read_forward <= s3_valid && s3_slot == host_slot;
        case (host_age ? 2'd0 : host_field[1:0])
            2'd0:    read_forward_data <= write_data[0 +: 32];
            2'd1:    read_forward_data <= write_data[34 +: 32];
            2'd2:    read_forward_data <= write_data[66 +: 32];
            default: read_forward_data <= write_data[98 +: 32];
        endcase
        read_invert  <= host_age;
        read_mask    <= 1'b1;
        read_operand <= 32'd0;
        if (host_read) begin
            case (host_field)
                3'd0: begin
                    read_mask    <= count_cleared[host_path];
                    read_operand <= {{(32-ACC){1'b0}}, send_pending[ACC*host_path +: ACC]};
                end
                3'd1: begin
                    read_mask    <= count_cleared[host_path];
                    read_operand <= {{(32-ACC){1'b0}}, ack_pending[ACC*host_path +: ACC]};
                end
                3'd2: begin
                    read_mask    <= count_cleared[host_path];
                    read_operand <= {{(32-ACC){1'b0}}, timeout_pending[ACC*host_path +: ACC]};
                end
                3'd3: begin
                    read_mask    <= count_cleared[host_path];
                    read_operand <= {{(32-ACC){1'b0}}, rewind_pending[ACC*host_path +: ACC]};
                end
                default: begin
                    read_mask    <= ack_seen[host_path] || state_cleared[host_path];
                    read_operand <= ack_seen[host_path]      ? {30'd0, host_age_fresh} :
                                    state_cleared[host_path] ? now - clear_stamp : now + 32'd1;
                end
            endcase
        end else if (host_reg_read) begin
            case (ext_address[7:0])
                8'h00:   read_operand <= threshold;
                8'h01:   read_operand <= status[31:0];
                8'h02:   read_operand <= status[63:32];
                default: read_operand <= 32'd0;
            endcase
        end
    end

    // READ, SECOND STAGE
    // A counter is the stored word plus its pending count, an age is now minus the stored tick,
    // and both share one adder.
    reg  [31:0] stored;

    always @* begin
        case (read_lane)
            2'd0:    stored = read_data[0 +: 32];
            2'd1:    stored = read_data[34 +: 32];
            2'd2:    stored = read_data[66 +: 32];
            default: stored = read_data[98 +: 32];
        endcase
        if (read_forward)
            stored = read_forward_data;
    end
    wire [31:0] addend = read_mask ? 32'd0 : read_invert ? ~stored : stored;

    assign ext_read_data = addend + read_operand;

    // ASSUMPTIONS
    // The pending counts hold 1,023. A path is visited at least every 192 cycles while host
    // reads of path registers are at least 3 cycles apart, and 5 x 192 = 960.
`ifndef SYNTHESIS
    function overflow;
        input [ACC-1:0] pending;
        input [2:0]     count;
        begin
            overflow = {1'b0, pending} + {{(ACC-2){1'b0}}, count} > {1'b0, {ACC{1'b1}}};
        end
    endfunction

    integer since_read;
    integer since_tick;

    always @(posedge clk) begin
        if (rst) begin
            since_read <= 1000;
            since_tick <= 1000;
        end else begin
            since_read <= host_read ? 1 : since_read + 1;
            since_tick <= tick ? 1 : since_tick + 1;
            if (host_read && since_read < 3)
                $fatal(1, "path_health: host reads %0d cycles apart", since_read);
            if (tick && since_tick < 80)
                $fatal(1, "path_health: ticks %0d cycles apart", since_tick);
            for (q = 0; q < 64; q = q + 1)
                if (overflow(send_pending[ACC*q +: ACC], send_count[3*q +: 3]) ||
                    overflow(ack_pending[ACC*q +: ACC], ack_count[3*q +: 3]) ||
                    overflow(timeout_pending[ACC*q +: ACC], timeout_count[3*q +: 3]) ||
                    overflow(rewind_pending[ACC*q +: ACC], rewind_count[3*q +: 3]))
                    $fatal(1, "path_health: pending count of path %0d overflows", q);
        end
    end
`endif

endmodule
