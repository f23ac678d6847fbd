`timescale 1ns/1ps

module steering_tb;

    // DUT
    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic [3:0]   ev_valid = '0;
    logic [255:0] ev_data = '0;
    wire  [3:0]   ev_ready;
    logic         rw_valid = 1'b0;
    logic [83:0]  rw_op = '0;
    logic [7:0]   rw_ring_order = '0;
    wire          rw_ready;
    wire  [3:0]   bank_valid;
    wire  [335:0] bank_op;
    logic [3:0]   bank_ready = '0;
    logic [55:0]  head = '0;
    logic [3:0]   room_send = 4'hF;
    logic [3:0]   room_rewind = 4'hF;
    wire  [3:0]   take_valid;
    wire  [39:0]  take_conn;
    wire  [43:0]  take_slot;
    wire  [15:0]  take_path;
    wire  [3:0]   take_rewind;
    wire  [3:0]   need_room;
    wire  [3:0]   release_valid;
    wire  [55:0]  release_handle;
    wire          drw_valid;
    wire  [83:0]  drw_op;
    logic         drw_ready = 1'b0;
    wire          park_credit_valid;
    wire  [1:0]   park_credit_link;
    wire  [7:0]   parked_count;
    wire          mb_valid;
    wire  [83:0]  mb_op;
    wire  [9:0]   mb_index;
    logic         mb_ready = 1'b0;
    logic [9:0]   mb_read_index = '0;
    wire  [9:0]   mb_count;
    wire          miss_xoff;
    logic         edge_valid = 1'b0;
    logic [4:0]   edge_line = '0;
    logic [23:0]  edge_psn = '0;
    wire          alloc_valid;
    wire  [4:0]   alloc_line;
    wire  [9:0]   alloc_conn;
    logic         map_remove_valid = 1'b0;
    logic [4:0]   map_remove_line = '0;
    logic         map_insert_valid = 1'b0;
    logic [4:0]   map_insert_line = '0;
    logic [9:0]   map_insert_conn = '0;
    logic [23:0]  map_insert_edge = '0;
    wire          insert_done;
    wire          insert_behind;
    wire  [23:0]  line_busy;
    wire  [63:0]  path_ack;
    wire  [63:0]  path_send;
    wire  [3:0]   mon_take;
    wire  [7:0]   mon_outcome;
    wire  [95:0]  mon_edge;
    wire  [19:0]  mon_line;
    wire          mon_rw_valid;
    wire          mon_rw_parked;
    wire          mon_rw_direct;
    wire  [83:0]  mon_rw_op;
    wire          mon_park_valid;
    wire  [2:0]   mon_park_lane;
    wire  [9:0]   mon_park_index;
    wire  [83:0]  mon_park_op;
    wire  [23:0]  mon_behind;
    wire  [3:0]   mon_nohandle;

    steering dut (.*);

    always #6.25 clk = ~clk;

    // SETTINGS
    string      test_case;
    int         seed = 1;
    int         bank_mode = 1;          // 0 always ready, 1 one op per two cycles, 2 random stalls, 3 stopped
    int         gap_percent = 0;        // chance that a lane leaves a cycle empty
    int         edge_period = 32;
    bit         gate_enabled = 1'b1;
    int         drain_mode = 0;         // 0 never reads, 1 always, 2 random
    int         drain_delay = 0;        // cycles up to which an entry stays unfinished after its read
    int         drain_limit = 1 << 30;  // the reader stops after this many entries
    int         room_mode = 0;          // 0 fixed, 1 random drops of room_send and room_rewind
    int         direct_mode = 0;        // 0 direct port always ready, 1 random, 2 stopped
    int         errors = 0;
    int         cycle = 0;

    localparam int WINDOW = 2048;
    localparam int HANDLES = 12288;
    localparam int EVENT_ROOM = 472;             // events park only below this fill

    task automatic fail(string text);
        errors++;
        if (errors <= 20)
            $display("FAIL cycle %0d: %s", cycle, text);
    endtask

    function automatic logic [63:0] event_word(int kind, int conn, int psn, int path);
        logic [63:0] word = '0;
        word[1:0]   = kind[1:0];
        word[11:2]  = conn[9:0];
        word[35:12] = psn[23:0];
        word[41:36] = path[5:0];
        return word;
    endfunction

    function automatic logic [83:0] event_op(logic [63:0] word, int lane, int line, int handle);
        logic [83:0] op = '0;
        int kind = word[1:0];
        bit stamped = (kind == 1 || kind == 2);
        op[2:0]   = (kind == 3) ? 3'd2 : (kind == 2) ? 3'd1 : 3'd0;
        op[7:3]   = line[4:0];
        op[31:8]  = word[35:12];
        op[37:32] = word[41:36];
        op[39:38] = lane[1:0];
        op[49:40] = word[11:2];
        op[63:50] = stamped ? handle[13:0] : 14'd0;
        op[65:64] = stamped ? lane[1:0] : 2'd0;
        return op;
    endfunction

    function automatic logic [83:0] as_parked(logic [83:0] op);
        op[7:3] = 5'd0;
        op[83]  = 1'b1;
        return op;
    endfunction

    // LANE STREAMS
    logic [63:0] lane_list [4][$];      // still to offer
    logic [63:0] lane_sent [4][$];      // accepted, not yet taken
    int          lane_accepted [4][$];  // cycle of acceptance, alongside lane_sent
    bit          lane_known [4][$];     // connection mapped at acceptance, alongside lane_sent
    logic [63:0] lane_untaken [4][$];   // sends accepted, no handle yet
    int          lane_handles [4][$];   // handles of sends, in lane order
    int          gate_stalls = 0;

    // REFERENCE STATE
    int          line_of [int];         // connection -> line
    int          removed_line_of [int]; // connection -> line it was removed from
    int          conn_of [32];          // 32 entries, because Verilator loses queue pushes on arrays of 24
    bit          line_used [32];
    int          line_count = 0;
    int          tb_edge [32];
    int          edge_history [32][$];
    int          pending [longint];     // {connection, PSN} -> events not yet taken
    int          low_psn [int];         // lowest PSN of a connection that may still be pending
    int          top_psn [int];
    logic [83:0] bank_expect [4][$];
    logic [83:0] park_expect [$];       // every parked entry, in park order
    logic [83:0] mb_expect [$];         // parked entries not yet read from the port
    int          mb_expect_index [$];
    int          parked = 0;
    int          taken = 0;
    int          dispatched = 0;
    int          behind = 0;
    int          errored = 0;
    int          lane_taken [4];
    int          allocs = 0;

    // RINGS, HAND-BACK, PATHS, DRAIN
    int          ring_head [4];
    int          ring_takes [4];
    int          rewind_takes = 0;
    int          release_due [4][$];    // cycle by which a hand-back must have appeared
    int          release_want [4][$];
    int          handed_back = 0;
    int          credits [4];
    int          ack_events [64];
    int          ack_pulses [64];
    int          send_events [64];
    int          send_pulses [64];
    int          mb_read = 0;           // entries read from the port
    int          finished = 0;          // entries the drain stand-in has finished
    int          finish_at [$];
    int          park_seqs [int][$];    // connection -> park numbers not yet known finished
    int          park_cycles [int][$];  // alongside, cycle of the park
    int          park_lanes [int][$];   // alongside, lane 0-3 or 4 for rewinds
    bit          park_known [int][$];   // alongside, connection mapped when parked
    int          behind_high [32];      // last cycle the line was flagged
    int          behind_low [32];       // last cycle the line was not flagged
    bit          line_gone [32];        // removed and seen idle, no op may appear
    int          room_low_cycle [4];
    bit          tb_xoff = 1'b0;

    // REWIND LANE
    logic [83:0] rw_list [$];
    logic [7:0]  rw_order_list [$];
    logic [83:0] rw_untaken [$];        // accepted, no handle yet
    logic [7:0]  rw_untaken_order [$];
    int          rw_untaken_cycle [$];
    int          rw_taken_cycle [$];
    bit          rw_untaken_known [$];
    bit          rw_taken_known [$];
    int          rw_lookup_cycle [$];   // rewinds in order, cycle of the lookup in the resolve stage
    logic [83:0] rw_taken [$];          // with its new ring and handle
    int          rw_accepted = 0;
    int          rw_to_bank = 0;
    int          rw_parked = 0;
    int          rw_direct = 0;
    int          rw_direct_flagged = 0; // direct with the line of a cached connection flagged
    int          rw_taken_direct = 0;   // read from the direct port
    logic [83:0] direct_expect [$];
    int          parked_rewinds [$];    // park numbers of rewinds not yet known finished
    int          parked_rewinds_peak = 0;
    bit          run_rewinds = 1'b0;

    function automatic longint key(int conn, int psn);
        return (longint'(conn) << 24) | longint'(psn);
    endfunction

    function automatic bit was_broadcast(int line, int value);
        foreach (edge_history[line][n])
            if (edge_history[line][n] == value)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit conn_known(int conn);
        return line_of.exists(conn);
    endfunction

    function automatic int distance(int psn, int edge_value);
        return (psn - edge_value) & 24'hFFFFFF;
    endfunction

    // An event is offered only while it lies inside the window of the last broadcast edge, as the
    // engine's own window limit would ensure.
    function automatic bit gate_open(logic [63:0] word);
        int conn = word[11:2];
        int psn  = word[35:12];
        if (!gate_enabled)
            return 1'b1;
        if (!conn_known(conn))
            return (line_count == 24) || psn < WINDOW;
        return distance(psn, tb_edge[line_of[conn]]) < WINDOW;
    endfunction

    task automatic add_event(int lane, int kind, int conn, int psn, int path);
        lane_list[lane].push_back(event_word(kind, conn, psn, path));
        if (!pending.exists(key(conn, psn)))
            pending[key(conn, psn)] = 0;
        pending[key(conn, psn)]++;
        if (!low_psn.exists(conn)) begin
            low_psn[conn] = psn;
            top_psn[conn] = psn;
        end
        if (psn > top_psn[conn])
            top_psn[conn] = psn;
    endtask

    task automatic add_rewind(int conn, int psn, int path, int link, int old_ring, int old_handle,
                              bit whole, logic [7:0] order, int code = 3);
        logic [83:0] op = '0;
        op[2:0]   = code[2:0];
        op[31:8]  = psn[23:0];
        op[37:32] = path[5:0];
        op[39:38] = link[1:0];
        op[49:40] = conn[9:0];
        op[79:66] = old_handle[13:0];
        op[81:80] = old_ring[1:0];
        op[82]    = whole;
        rw_list.push_back(op);
        rw_order_list.push_back(order);
    endtask

    // DRIVERS
    bit run_lanes = 1'b0;

    task automatic drive_lanes();
        for (int k = 0; k < 4; k++) begin
            if (ev_valid[k] && ev_ready[k]) begin
                logic [63:0] word = lane_list[k].pop_front();
                lane_sent[k].push_back(word);
                lane_accepted[k].push_back(cycle);
                lane_known[k].push_back(conn_known(word[11:2]));
                if (word[1:0] == 1 || word[1:0] == 2)
                    lane_untaken[k].push_back(word);
                ev_valid[k] <= 1'b0;
            end
            if (!(ev_valid[k] && !ev_ready[k])) begin
                if (run_lanes && lane_list[k].size() != 0 && $urandom_range(99) >= gap_percent) begin
                    if (gate_open(lane_list[k][0])) begin
                        ev_valid[k] <= 1'b1;
                        ev_data[64*k +: 64] <= lane_list[k][0];
                    end else begin
                        gate_stalls++;
                        ev_valid[k] <= 1'b0;
                    end
                end else begin
                    ev_valid[k] <= 1'b0;
                end
            end
        end
    endtask

    task automatic drive_rewinds();
        if (dut.rw_head_take)
            rw_lookup_cycle.push_back(cycle);
        if (rw_valid && rw_ready) begin
            rw_untaken.push_back(rw_list.pop_front());
            rw_untaken_order.push_back(rw_order_list.pop_front());
            rw_untaken_cycle.push_back(cycle);
            rw_untaken_known.push_back(conn_known(rw_op[49:40]));
            rw_accepted++;
            rw_valid <= 1'b0;
        end
        if (!(rw_valid && !rw_ready)) begin
            if (run_rewinds && rw_list.size() != 0 && $urandom_range(99) < 50 &&
                (conn_known(rw_list[0][49:40]) || line_count == 24)) begin
                rw_valid      <= 1'b1;
                rw_op         <= rw_list[0];
                rw_ring_order <= rw_order_list[0];
            end else begin
                rw_valid <= 1'b0;
            end
        end
    endtask

    // RING MANAGER STAND-IN
    // head follows every take in the next cycle. A rewind must take the first ring of its order
    // with room_rewind and no send in the resolve stage of that link that has room_send.
    wire [3:0] send_held = {dut.lane[3].res_valid & dut.lane[3].res_send, dut.lane[2].res_valid & dut.lane[2].res_send,
                            dut.lane[1].res_valid & dut.lane[1].res_send, dut.lane[0].res_valid & dut.lane[0].res_send};

    task automatic ring_model();
        for (int r = 0; r < 4; r++) begin
            if (!room_send[r])
                room_low_cycle[r] = cycle;
            if (need_room[r] && room_low_cycle[r] < cycle - 1)
                fail($sformatf("need_room[%0d] high with room_send high in the cycle before", r));
            if (!take_valid[r])
                continue;
            if (!take_rewind[r] && !room_send[r])
                fail($sformatf("send take on ring %0d without room_send", r));
            if (take_rewind[r] && !room_rewind[r])
                fail($sformatf("rewind take on ring %0d without room_rewind", r));
            ring_takes[r]++;
            if (!take_rewind[r]) begin
                logic [63:0] word;
                if (lane_untaken[r].size() == 0) begin
                    fail($sformatf("send take on ring %0d with no send accepted on link %0d", r, r));
                end else begin
                    word = lane_untaken[r].pop_front();
                    if (take_conn[10*r +: 10] != word[11:2] || take_slot[11*r +: 11] != word[22:12] ||
                        take_path[4*r +: 4] != word[39:36])
                        fail($sformatf("ring %0d take record conn %0d slot %0d path %0d, event %h",
                                       r, take_conn[10*r +: 10], take_slot[11*r +: 11], take_path[4*r +: 4], word));
                    lane_handles[r].push_back(ring_head[r]);
                end
            end else begin
                logic [83:0] op;
                logic [7:0]  order;
                int          want = -1;
                if (rw_untaken.size() == 0) begin
                    fail($sformatf("rewind take on ring %0d with no rewind accepted", r));
                    continue;
                end
                op    = rw_untaken.pop_front();
                order = rw_untaken_order.pop_front();
                for (int n = 3; n >= 0; n--) begin
                    int c = order[2*n +: 2];
                    if (room_rewind[c] && !(send_held[c] && room_send[c]))
                        want = c;
                end
                if (want != r)
                    fail($sformatf("rewind took ring %0d, order %h, room %b and held sends %b give ring %0d", r, order, room_rewind, send_held, want));
                if (take_conn[10*r +: 10] != op[49:40] || take_slot[11*r +: 11] != op[18:8] ||
                    take_path[4*r +: 4] != op[35:32])
                    fail($sformatf("ring %0d rewind take record differs from op %h", r, op));
                op[63:50] = ring_head[r][13:0];
                op[65:64] = r[1:0];
                rw_taken.push_back(op);
                void'(rw_untaken_cycle.pop_front());
                rw_taken_cycle.push_back(cycle);
                rw_taken_known.push_back(rw_untaken_known.pop_front());
                rewind_takes++;
            end
            ring_head[r] = (ring_head[r] + 1) % HANDLES;
            head[14*r +: 14] <= ring_head[r][13:0];
        end
        case (room_mode)
            1: for (int r = 0; r < 4; r++) begin
                   bit reserve = $urandom_range(99) >= 5;
                   room_rewind[r] <= reserve;
                   room_send[r]   <= reserve && $urandom_range(99) >= 15;
               end
            default: ;
        endcase
    endtask

    // BANK MODEL
    task automatic bank_model();
        for (int b = 0; b < 4; b++) begin
            if (bank_valid[b] && bank_ready[b]) begin
                int line = bank_op[84*b + 3 +: 5];
                if (line_gone[line])
                    fail($sformatf("bank %0d got an op of line %0d after line_busy fell", b, line));
                if (bank_expect[b].size() == 0)
                    fail($sformatf("bank %0d got op %h that steering never dispatched", b, bank_op[84*b +: 84]));
                else begin
                    logic [83:0] want = bank_expect[b].pop_front();
                    if (bank_op[84*b +: 84] !== want)
                        fail($sformatf("bank %0d got op %h, expected %h", b, bank_op[84*b +: 84], want));
                end
            end
            case (bank_mode)
                0: bank_ready[b] <= !rst;
                1: bank_ready[b] <= !rst && !(bank_valid[b] && bank_ready[b]);
                2: bank_ready[b] <= !rst && $urandom_range(99) < 40;
                default: bank_ready[b] <= 1'b0;
            endcase
        end
    endtask

    // MISS BUFFER READER AND DRAIN STAND-IN
    task automatic drain_model();
        if (mb_valid && mb_ready) begin
            if (mb_expect.size() == 0)
                fail($sformatf("miss buffer gave %h that was never parked", mb_op));
            else begin
                logic [83:0] want = mb_expect.pop_front();
                int index = mb_expect_index.pop_front();
                if (mb_op !== want || mb_index != index[9:0])
                    fail($sformatf("miss buffer gave %h index %0d, expected %h index %0d",
                                   mb_op, mb_index, want, index % 1024));
            end
            mb_read++;
            finish_at.push_back(cycle + $urandom_range(drain_delay));
        end
        while (finish_at.size() != 0 && finish_at[0] <= cycle) begin
            void'(finish_at.pop_front());
            finished++;
        end
        mb_read_index <= finished[9:0];
        case (drain_mode)
            1: mb_ready <= !rst && mb_read + (mb_valid && mb_ready) < drain_limit;
            2: mb_ready <= !rst && mb_read + (mb_valid && mb_ready) < drain_limit && $urandom_range(99) < 50;
            default: mb_ready <= 1'b0;
        endcase
    endtask

    // DIRECT PORT STAND-IN
    logic        drw_held = 1'b0;
    logic [83:0] drw_held_op;

    task automatic direct_model();
        if (drw_held && (!drw_valid || drw_op !== drw_held_op))
            fail($sformatf("direct port dropped or changed %h before it was taken", drw_held_op));
        if (drw_valid && drw_ready) begin
            if (direct_expect.size() == 0)
                fail($sformatf("direct port gave %h that was never sent there", drw_op));
            else begin
                logic [83:0] want = direct_expect.pop_front();
                if (drw_op !== want)
                    fail($sformatf("direct port gave %h, expected %h", drw_op, want));
            end
            rw_taken_direct++;
        end
        drw_held    = drw_valid && !drw_ready;
        drw_held_op = drw_op;
        case (direct_mode)
            0: drw_ready <= !rst;
            1: drw_ready <= !rst && $urandom_range(99) < 30;
            default: drw_ready <= 1'b0;
        endcase
    endtask

    // ALLOCATION MONITOR
    task automatic watch_alloc();
        if (alloc_valid) begin
            int lowest = -1;
            for (int l = 23; l >= 0; l--)
                if (!line_used[l])
                    lowest = l;
            if (conn_known(alloc_conn))
                fail($sformatf("connection %0d allocated a second line %0d (has %0d)",
                               alloc_conn, alloc_line, line_of[alloc_conn]));
            else if (alloc_line != lowest)
                fail($sformatf("line %0d allocated, lowest free is %0d", alloc_line, lowest));
            else begin
                line_of[alloc_conn] = alloc_line;
                conn_of[alloc_line] = alloc_conn;
                line_used[alloc_line] = 1'b1;
                line_count++;
                tb_edge[alloc_line] = 0;
                edge_history[alloc_line].delete();
                edge_history[alloc_line].push_back(0);
            end
            allocs++;
        end
    endtask

    task automatic note_park(logic [83:0] entry, int lane, int conn);
        if (!mon_park_valid || mon_park_lane != lane || mon_park_op !== entry || mon_park_index != parked % 1024)
            fail($sformatf("park record %b lane %0d index %0d op %h, expected lane %0d index %0d op %h",
                           mon_park_valid, mon_park_lane, mon_park_index, mon_park_op, lane, parked % 1024, entry));
        park_expect.push_back(entry);
        mb_expect.push_back(entry);
        mb_expect_index.push_back(parked);
        park_seqs[conn].push_back(parked);
        park_cycles[conn].push_back(cycle);
        park_lanes[conn].push_back(lane);
        park_known[conn].push_back(conn_known(conn));
        parked++;
    endtask

    // A later op of a link must not reach a bank queue while a parked op of its connection from
    // the same link is unfinished. A rewind must not go to a bank when an entry of its connection
    // is still unfinished that was parked before the rewind's lookup, or before its route was
    // decided while the connection was mapped. A direct rewind (lane 5) must not leave an entry of
    // its connection behind that was parked before its route was decided.
    function automatic bit overtakes(int conn, int lane, int decided, int looked = 0);
        if (!park_seqs.exists(conn))
            return 1'b0;
        while (park_seqs[conn].size() != 0 && park_seqs[conn][0] < finished) begin
            void'(park_seqs[conn].pop_front());
            void'(park_cycles[conn].pop_front());
            void'(park_lanes[conn].pop_front());
            void'(park_known[conn].pop_front());
        end
        for (int n = 0; n < park_seqs[conn].size(); n++)
            if (lane == 5 ? park_cycles[conn][n] < decided :
                lane == 4 ? park_cycles[conn][n] < decided && (park_cycles[conn][n] < looked || park_known[conn][n])
                          : park_lanes[conn][n] == lane)
                return 1'b1;
        return 1'b0;
    endfunction

    // TAKE MONITOR
    task automatic watch_takes();
        tb_xoff = !rst && (dut.miss_count >= 256 || (tb_xoff && dut.miss_count >= 128));
        if (!rst && miss_xoff !== tb_xoff)
            fail($sformatf("miss_xoff %b with %0d in the buffer", miss_xoff, dut.miss_count));
        for (int l = 0; l < 24; l++) begin
            if (mon_behind[l])
                behind_high[l] = cycle;
            else
                behind_low[l] = cycle;
        end
        if (mon_park_valid && mon_take == 0 && !mon_rw_parked)
            fail("park record without a take");
        if (park_credit_valid !== (mon_rw_valid && mon_rw_parked))
            fail($sformatf("park_credit_valid %b with a rewind park %b", park_credit_valid, mon_rw_valid && mon_rw_parked));
        else if (park_credit_valid) begin
            if (park_credit_link != mon_rw_op[39:38])
                fail($sformatf("park credit for link %0d, rewind carried by link %0d", park_credit_link, mon_rw_op[39:38]));
            credits[park_credit_link]++;
        end
        if (mon_rw_direct && (!mon_rw_valid || mon_rw_parked))
            fail($sformatf("mon_rw_direct with valid %b and parked %b", mon_rw_valid, mon_rw_parked));
        for (int k = 0; k < 4; k++) begin
            if (mon_take[k]) begin
                logic [63:0] word;
                int outcome = mon_outcome[2*k +: 2];
                int used    = mon_edge[24*k +: 24];
                int line    = mon_line[5*k +: 5];
                int kind, conn, psn, path, want, accepted;
                int handle = 0;
                bit known;
                if (lane_sent[k].size() == 0) begin
                    fail($sformatf("lane %0d take with no event accepted", k));
                    continue;
                end
                word     = lane_sent[k].pop_front();
                accepted = lane_accepted[k].pop_front();
                known    = lane_known[k].pop_front();
                kind = word[1:0];
                conn = word[11:2];
                psn  = word[35:12];
                path = word[41:36];
                taken++;
                lane_taken[k]++;
                if (pending.exists(key(conn, psn)))
                    pending[key(conn, psn)]--;
                if (kind == 1 || kind == 2) begin
                    if (lane_handles[k].size() == 0) begin
                        fail($sformatf("lane %0d send left without a handle", k));
                        continue;
                    end
                    handle = lane_handles[k].pop_front();
                end

                if (kind == 0)
                    want = 2;
                else if (!conn_known(conn) && known && outcome != 3) begin
                    want = outcome;        // looked up before its line was removed
                    if (line != removed_line_of[conn])
                        fail($sformatf("lane %0d conn %0d used line %0d, removed from %0d", k, conn, line, removed_line_of[conn]));
                end else if (!conn_known(conn))
                    want = (line_count == 24) ? 3 : -1;
                else if (!known && outcome == 3)
                    want = 3;              // inserted while the event was in the lane
                else begin
                    int d = distance(psn, used);
                    int l = line_of[conn];
                    want = (d < WINDOW) ? 0 : (d >= 24'h800000) ? 1 : 2;
                    if (outcome == 3 && behind_high[l] >= accepted)
                        want = 3;
                    else if (outcome != 3 && behind_low[l] < accepted)
                        fail($sformatf("lane %0d conn %0d not parked, line %0d flagged since acceptance", k, conn, l));
                    if (line != l)
                        fail($sformatf("lane %0d conn %0d used line %0d, mapped to %0d", k, conn, line, l));
                    if (want != 3 && !was_broadcast(l, used))
                        fail($sformatf("lane %0d conn %0d used edge %0d never broadcast (history %p)", k, conn, used, edge_history[l]));
                end
                if (outcome != want) begin
                    fail($sformatf("lane %0d conn %0d psn %0d type %0d edge %0d: outcome %0d, expected %0d",
                                   k, conn, psn, kind, used, outcome, want));
                    continue;
                end

                case (outcome)
                    0: begin
                        if (overtakes(conn, k, cycle))
                            fail($sformatf("lane %0d conn %0d psn %0d dispatched past its own unfinished parked event", k, conn, psn));
                        bank_expect[psn & 3].push_back(event_op(word, k, line, handle));
                        dispatched++;
                    end
                    1, 2: begin
                        if (outcome == 1)
                            behind++;
                        else
                            errored++;
                        if (kind == 1 || kind == 2) begin
                            release_due[k].push_back(cycle + 1);
                            release_want[k].push_back(handle);
                        end
                    end
                    3: begin
                        if (!known && !conn_known(conn) && used != 0)
                            fail($sformatf("parked event reports edge %0d", used));
                        note_park(as_parked(event_op(word, k, line, handle)), k, conn);
                    end
                endcase
            end
        end
        if (mon_rw_valid) begin
            logic [83:0] op;
            int conn, accepted, looked;
            bit known;
            if (rw_taken.size() == 0) begin
                fail("rewind lane outcome with no rewind taken");
            end else begin
                op       = rw_taken.pop_front();
                accepted = rw_taken_cycle.pop_front();      // the cycle its route was decided
                known    = rw_taken_known.pop_front();
                looked   = rw_lookup_cycle.pop_front();
                conn = op[49:40];
                if (conn_known(conn))
                    op[7:3] = line_of[conn][4:0];
                else if (known && !mon_rw_parked)
                    op[7:3] = removed_line_of[conn][4:0];
                if ((mon_rw_parked || mon_rw_direct) && known != conn_known(conn))
                    op[7:3] = mon_rw_op[7:3];      // map changed while the rewind was in the lane
                if (mon_rw_op !== op)
                    fail($sformatf("rewind lane op %h, expected %h", mon_rw_op, op));
                if (mon_rw_parked) begin
                    if (known && conn_known(conn) && behind_high[line_of[conn]] < accepted)
                        fail($sformatf("rewind of cached conn %0d parked with its line not flagged", conn));
                    while (parked_rewinds.size() != 0 && parked_rewinds[0] < finished)
                        void'(parked_rewinds.pop_front());
                    parked_rewinds.push_back(parked);
                    if (parked_rewinds.size() > 128)
                        fail($sformatf("%0d parked rewinds in the buffer", parked_rewinds.size()));
                    if (parked_rewinds.size() > parked_rewinds_peak)
                        parked_rewinds_peak = parked_rewinds.size();
                    note_park(as_parked(op), 4, conn);
                    rw_parked++;
                end else if (mon_rw_direct) begin
                    if (known && conn_known(conn) && behind_high[line_of[conn]] < accepted)
                        fail($sformatf("rewind of cached conn %0d went direct with its line not flagged", conn));
                    else if (overtakes(conn, 5, accepted))
                        fail($sformatf("rewind of conn %0d went direct past its unfinished parked entries", conn));
                    if (known && conn_known(conn))
                        rw_direct_flagged++;
                    op[7:3] = 5'd0;
                    direct_expect.push_back(op);
                    rw_direct++;
                end else begin
                    if (!conn_known(conn) && !known)
                        fail($sformatf("rewind of uncached conn %0d went to a bank", conn));
                    else if (overtakes(conn, 4, accepted, looked))
                        fail($sformatf("rewind of conn %0d went to a bank past its unfinished parked entries", conn));
                    bank_expect[op[9:8]].push_back(op);
                    rw_to_bank++;
                end
            end
        end
    endtask

    // HAND-BACK, PATHS AND BUSY LINES
    task automatic watch_misc();
        for (int k = 0; k < 4; k++) begin
            if (release_valid[k]) begin
                if (release_want[k].size() == 0)
                    fail($sformatf("hand-back on ring %0d with no dropped send", k));
                else begin
                    int want = release_want[k].pop_front();
                    void'(release_due[k].pop_front());
                    if (release_handle[14*k +: 14] != want)
                        fail($sformatf("hand-back on ring %0d of handle %0d, expected %0d", k, release_handle[14*k +: 14], want));
                    handed_back++;
                end
            end
            if (release_due[k].size() != 0 && release_due[k][0] < cycle) begin
                fail($sformatf("hand-back on ring %0d missing", k));
                void'(release_due[k].pop_front());
                void'(release_want[k].pop_front());
            end
        end
        for (int p = 0; p < 64; p++) begin
            ack_pulses[p]  += path_ack[p];
            send_pulses[p] += path_send[p];
        end
        for (int l = 0; l < 24; l++)
            if (!line_busy[l] && line_used[l] && !conn_known(conn_of[l]))
                line_gone[l] = 1'b1;
    endtask

    // SCAN STAND-IN
    // Each line's edge follows its oldest PSN still pending, a few cycles late.
    bit run_scan = 1'b0;

    task automatic scan_edges();
        edge_valid <= 1'b0;
        if (run_scan && cycle % edge_period < 24) begin
            int l = cycle % edge_period;
            if (line_used[l] && conn_known(conn_of[l]) && line_of[conn_of[l]] == l) begin
                int conn = conn_of[l];
                while (low_psn[conn] < top_psn[conn] && !(pending.exists(key(conn, low_psn[conn])) &&
                                                          pending[key(conn, low_psn[conn])] != 0))
                    low_psn[conn]++;
                if (low_psn[conn] != tb_edge[l]) begin
                    tb_edge[l] = low_psn[conn];
                    edge_history[l].push_back(tb_edge[l]);
                    edge_valid <= 1'b1;
                    edge_line  <= l[4:0];
                    edge_psn   <= tb_edge[l][23:0];
                end
            end
        end
    endtask

    // Path pulses are counted against the events that left the resolve stage.
    task automatic count_path_event(logic moved, logic [41:0] word);
        if (moved) begin
            int p = word[41:36];
            if (word[1:0] == 3) ack_events[p]++;
            if (word[1:0] == 1 || word[1:0] == 2) send_events[p]++;
        end
    endtask

    task automatic count_path_events();
        count_path_event(dut.lane[0].res_move, dut.lane[0].res_event);
        count_path_event(dut.lane[1].res_move, dut.lane[1].res_event);
        count_path_event(dut.lane[2].res_move, dut.lane[2].res_event);
        count_path_event(dut.lane[3].res_move, dut.lane[3].res_event);
    endtask

    // One clocked process keeps the order of the reference updates fixed within a cycle.
    always @(posedge clk) begin
        watch_alloc();
        ring_model();
        watch_takes();
        watch_misc();
        count_path_events();
        bank_model();
        drain_model();
        direct_model();
        drive_lanes();
        drive_rewinds();
        scan_edges();
        cycle <= cycle + 1;
    end

    // HELPERS
    // Drives from the initial block change at the falling edge, clear of the DUT's sampling.
    task automatic set_edge(int line, int psn);
        @(negedge clk);
        tb_edge[line] = psn & 24'hFFFFFF;
        edge_history[line].push_back(tb_edge[line]);
        edge_valid = 1'b1;
        edge_line  = line[4:0];
        edge_psn   = psn[23:0];
        @(negedge clk);
        edge_valid = 1'b0;
        repeat (2) @(posedge clk);
    endtask

    task automatic map_remove(int line);
        @(negedge clk);
        map_remove_valid = 1'b1;
        map_remove_line  = line[4:0];
        removed_line_of[conn_of[line]] = line;
        line_of.delete(conn_of[line]);
        @(negedge clk);
        map_remove_valid = 1'b0;
    endtask

    // Returns insert_behind.
    task automatic map_insert(int line, int conn, int edge_value, output bit behind_flag);
        int waited = 0;
        @(negedge clk);
        map_insert_valid = 1'b1;
        map_insert_line  = line[4:0];
        map_insert_conn  = conn[9:0];
        map_insert_edge  = edge_value[23:0];
        @(negedge clk);
        map_insert_valid = 1'b0;
        while (!insert_done && waited < 20) begin
            @(negedge clk);
            waited++;
        end
        if (!insert_done)
            fail("no insert_done within 20 cycles");
        behind_flag = insert_behind;
        line_of[conn]  = line;
        conn_of[line]  = conn;
        line_gone[line] = 1'b0;
        tb_edge[line]  = edge_value;
        edge_history[line].delete();
        edge_history[line].push_back(edge_value);
        low_psn[conn] = edge_value;
    endtask

    function automatic bit lanes_idle();
        for (int k = 0; k < 4; k++)
            if (lane_list[k].size() != 0 || lane_sent[k].size() != 0)
                return 1'b0;
        return rw_list.size() == 0 && rw_untaken.size() == 0 && rw_taken.size() == 0 && !rw_valid;
    endfunction

    function automatic bit banks_idle();
        for (int b = 0; b < 4; b++)
            if (bank_expect[b].size() != 0)
                return 1'b0;
        return direct_expect.size() == 0 || direct_mode == 2;
    endfunction

    task automatic drain(int limit);
        int waited = 0;
        while (!(lanes_idle() && banks_idle()) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail("events still in flight at the end of the drain");
    endtask

    task automatic wait_buffer_read(int limit);
        int waited = 0;
        while ((mb_expect.size() != 0 || finished != mb_read) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail("miss buffer not read and finished in time");
    endtask

    // TRAFFIC
    // Every PSN gets a send and an ACK; some sends are resent. Events land on random lanes, or on
    // lane PSN mod 4 when striped.
    function automatic int spray_conn(int c);
        return (37 * c + 5) % 1024;
    endfunction

    task automatic spray(int connections, int psns, bit striped);
        int conns [$];
        int next_psn [int];
        for (int c = 0; c < connections; c++) begin
            conns.push_back(spray_conn(c));
            next_psn[spray_conn(c)] = 0;
        end
        for (int n = 0; n < psns * connections; n++) begin
            int conn = conns[$urandom_range(connections - 1)];
            int psn  = next_psn[conn]++;
            int path = $urandom_range(63);
            int send_lane = striped ? psn % 4 : $urandom_range(3);
            int ack_lane  = striped ? psn % 4 : $urandom_range(3);
            add_event(send_lane, 1, conn, psn, path);
            if (!striped && $urandom_range(99) < 3)
                add_event($urandom_range(3), 2, conn, psn, $urandom_range(63));
            add_event(ack_lane, 3, conn, psn, path);
            if (run_rewinds && $urandom_range(99) < 20)
                add_rewind(conn, psn, path, $urandom_range(3), $urandom_range(3), $urandom_range(12287),
                           $urandom_range(1), {$urandom_range(3), $urandom_range(3), $urandom_range(3),
                                               $urandom_range(3)}, ($urandom_range(9) == 0) ? 4 : 3);
        end
    endtask

    task automatic measure(string label, real floor);
        int start_cycle, start_taken, end_cycle, end_taken;
        real rate;
        repeat (200) @(posedge clk);
        start_cycle = cycle;
        start_taken = taken;
        while (lane_list[0].size() != 0 && lane_list[1].size() != 0 &&
               lane_list[2].size() != 0 && lane_list[3].size() != 0)
            @(posedge clk);
        end_cycle = cycle;
        end_taken = taken;
        rate = real'(end_taken - start_taken) / real'(end_cycle - start_cycle);
        $display("RATE %s: %0d events in %0d cycles, %.3f events per cycle (%.1f M/s at 80 MHz), floor %.2f, gate stalls %0d",
                 label, end_taken - start_taken, end_cycle - start_cycle, rate, rate * 80.0, floor, gate_stalls);
        if (rate < floor)
            fail($sformatf("%s sustained %.3f events per cycle, below %.2f", label, rate, floor));
    endtask

    task automatic check_counters();
        if (dut.count_behind != behind)
            fail($sformatf("behind counter %0d, expected %0d", dut.count_behind, behind));
        if (dut.count_error != errored)
            fail($sformatf("error counter %0d, expected %0d", dut.count_error, errored));
        for (int p = 0; p < 64; p++) begin
            if ((ack_events[p] == 0) != (ack_pulses[p] == 0) || ack_pulses[p] > ack_events[p])
                fail($sformatf("path %0d: %0d ACK pulses for %0d ACKs", p, ack_pulses[p], ack_events[p]));
            if ((send_events[p] == 0) != (send_pulses[p] == 0) || send_pulses[p] > send_events[p])
                fail($sformatf("path %0d: %0d send pulses for %0d sends", p, send_pulses[p], send_events[p]));
        end
        for (int k = 0; k < 4; k++)
            if (lane_untaken[k].size() != 0 || lane_handles[k].size() != 0)
                fail($sformatf("lane %0d: %0d sends without a take, %0d handles unused", k,
                               lane_untaken[k].size(), lane_handles[k].size()));
        if (dut.insert_overflow)
            fail("an insert was lost");
        if (direct_mode != 2 && rw_taken_direct != rw_direct)
            fail($sformatf("%0d rewinds sent direct, %0d taken from the port", rw_direct, rw_taken_direct));
        if (credits[0] + credits[1] + credits[2] + credits[3] != rw_parked)
            fail($sformatf("%p park credits for %0d parked rewinds", credits, rw_parked));
    endtask

    // Lines 0 to 23 go to connections 3c + 1 with one send each.
    task automatic fill_map();
        for (int c = 0; c < 24; c++)
            add_event(c % 4, 1, 3 * c + 1, 0, 0);
        drain(400);
    endtask

    // CASES
    task automatic case_rate_striped();
        bank_mode = 0;
        run_scan  = 1'b1;
        spray(1, 60000, 1'b1);
        run_lanes = 1'b1;
        measure("one connection, striped lanes, banks always ready", 3.9);
        drain(2000);
    endtask

    task automatic case_one_conn();
        run_scan = 1'b1;
        spray(1, 20000, 1'b0);
        run_lanes = 1'b1;
        measure("one connection, random lanes, banks at one op per two cycles", 1.22);
        drain(2000);
    endtask

    task automatic case_lines_24();
        run_scan = 1'b1;
        spray(24, 1000, 1'b0);
        run_lanes = 1'b1;
        measure("24 connections, random lanes, banks at one op per two cycles", 1.22);
        drain(2000);
        if (line_count != 24 || allocs != 24)
            fail($sformatf("%0d lines in use after %0d allocations, expected 24", line_count, allocs));
    endtask

    task automatic case_stress();
        bank_mode   = 2;
        gap_percent = 30;
        run_scan    = 1'b1;
        spray(24, 400, 1'b0);
        run_lanes = 1'b1;
        drain(200000);
        if (line_count != 24)
            fail($sformatf("%0d lines in use, expected 24", line_count));
    endtask

    // Thirty connections, so six park, with rewinds, rings that run out of room and a slow drain.
    task automatic case_mixed();
        bank_mode   = 2;
        gap_percent = 30;
        run_scan    = 1'b1;
        drain_mode  = 2;
        drain_delay = 20;
        room_mode   = 1;
        run_rewinds = 1'b1;
        spray(30, 200, 1'b0);
        run_lanes = 1'b1;
        drain(300000);
        wait_buffer_read(5000);
        if (line_count != 24 || parked == 0 || rw_to_bank == 0 || rw_parked == 0)
            fail($sformatf("%0d lines, %0d parked, %0d rewinds to banks, %0d parked", line_count, parked, rw_to_bank, rw_parked));
        if (rewind_takes != rw_accepted)
            fail($sformatf("%0d rewinds accepted, %0d took a handle", rw_accepted, rewind_takes));
        $display("MIXED: %0d parked, %0d rewinds (%0d to banks, %0d direct, %0d parked), %0d hand-backs, takes %p",
                 parked, rw_accepted, rw_to_bank, rw_direct, rw_parked, handed_back, ring_takes);
    endtask

    // First events of new connections reach all four lanes in one cycle.
    task automatic case_same_cycle();
        int room;
        int groups [4][4] = '{'{77, 77, 77, 77}, '{90, 91, 90, 91}, '{100, 101, 102, 103},
                              '{77, 104, 104, 77}};
        run_lanes = 1'b1;
        foreach (groups[g]) begin
            int base_allocs = allocs;
            int distinct [$];
            for (int k = 0; k < 4; k++) begin
                int conn = groups[g][k];
                add_event(k, 1, conn, k + 8 * g, k);
                if (!conn_known(conn) && !(conn inside {distinct}))
                    distinct.push_back(conn);
            end
            drain(200);
            if (allocs - base_allocs != distinct.size())
                fail($sformatf("group %0d made %0d allocations, expected %0d", g, allocs - base_allocs, distinct.size()));
        end
        room = 24 - line_count;
        for (int c = 0; c < room; c++)
            add_event(c % 4, 1, c + 200, 0, 0);
        drain(400);
        // four new connections on a full map all park
        for (int k = 0; k < 4; k++)
            add_event(k, 3, 300 + k, 0, 0);
        drain(200);
        if (parked != 4 || line_count != 24)
            fail($sformatf("%0d parked with %0d lines, expected 4 parked and 24 lines", parked, line_count));
    endtask

    // A 25th connection parks until the buffer reaches its event limit, while cached traffic keeps
    // moving. The buffer is then read through its port in park order.
    task automatic case_parked();
        int stuck_dispatches;
        run_lanes = 1'b1;
        fill_map();
        for (int n = 0; n < 600; n++) begin
            add_event(0, (n % 3 == 2) ? 3 : 1, 999, n, n % 64);
            if (n < 100)
                add_event(1 + n % 3, 1, 999, 1000 + n, 7);
        end
        for (int n = 0; n < 300; n++)
            add_event(1 + n % 3, 3, 3 * (n % 24) + 1, n / 24, 1);
        repeat (3000) @(posedge clk);
        stuck_dispatches = dispatched;
        if (parked != EVENT_ROOM)
            fail($sformatf("%0d events parked, expected %0d (event limit)", parked, EVENT_ROOM));
        if (dut.miss_count != EVENT_ROOM)
            fail($sformatf("miss buffer holds %0d, expected %0d", dut.miss_count, EVENT_ROOM));
        if (lane_list[0].size() + lane_sent[0].size() != 700 - EVENT_ROOM)
            fail($sformatf("lane 0 still holds %0d events, expected %0d", lane_list[0].size() + lane_sent[0].size(),
                           700 - EVENT_ROOM));
        if (lane_list[1].size() + lane_list[2].size() + lane_list[3].size() != 0)
            fail("cached traffic on lanes 1 to 3 did not pass the parked connection");
        if (!banks_idle())
            fail("dispatched events did not reach their banks");
        if (ev_ready[0])
            fail("lane 0 still ready with the miss buffer at its event limit");
        if (!mb_valid || mb_index != 0 || mb_op !== park_expect[0])
            fail($sformatf("miss buffer head %b index %0d op %h, expected the first parked entry", mb_valid, mb_index, mb_op));
        $display("PARKED: %0d parked, xoff %b, %0d dispatched past the parked connection",
                 parked, miss_xoff, stuck_dispatches);
        drain_mode = 2;
        drain(20000);
        wait_buffer_read(20000);
        if (parked != 700 || mb_read != 700 || miss_xoff)
            fail($sformatf("%0d parked and %0d read after the drain, xoff %b, expected 700 and 700", parked, mb_read, miss_xoff));
    endtask

    // Window edges: behind the edge, inside, beyond edge + 2047, and across the PSN wrap.
    task automatic case_window();
        int line;
        int cases [13][3] = '{
            '{1000, 1000, 0}, '{1000, 3047, 0}, '{1000, 3048, 2}, '{1000, 999, 1},
            '{1000, 1000 + 24'h7FFFFF, 2}, '{1000, 1000 + 24'h800000, 1}, '{1000, 0, 1},
            '{24'hFFFFF0, 24'hFFFFFF, 0}, '{24'hFFFFF0, 5, 0}, '{24'hFFFFF0, 2031, 0},
            '{24'hFFFFF0, 2032, 2}, '{24'hFFFFF0, 24'hFFFFEF, 1}, '{5, 24'hFFFFFF, 1}};
        run_lanes    = 1'b1;
        gate_enabled = 1'b0;
        add_event(2, 1, 42, 0, 3);
        drain(100);
        line = line_of[42];
        foreach (cases[n]) begin
            int before_taken = taken;
            int before_dispatched = dispatched;
            int before_behind = behind;
            int before_error = errored;
            if (tb_edge[line] != cases[n][0])
                set_edge(line, cases[n][0]);
            add_event(n % 4, 1 + n % 3, 42, cases[n][1], 9);
            drain(100);
            case (cases[n][2])
                0: if (dispatched != before_dispatched + 1) fail($sformatf("window case %0d not dispatched", n));
                1: if (behind != before_behind + 1) fail($sformatf("window case %0d not dropped as behind", n));
                2: if (errored != before_error + 1) fail($sformatf("window case %0d not dropped as error", n));
            endcase
            if (taken != before_taken + 1)
                fail($sformatf("window case %0d taken %0d times", n, taken - before_taken));
        end
        add_event(1, 0, 42, 5, 0);
        drain(100);
        if (errored != 4 || behind != 5)
            fail($sformatf("%0d errors and %0d behind, expected 4 and 5", errored, behind));
        if (allocs != 1)
            fail($sformatf("%0d allocations, expected 1", allocs));
        if (handed_back != 5)
            fail($sformatf("%0d hand-backs, expected 5 (the dropped sends and resends)", handed_back));
        $display("WINDOW: %0d dispatched, %0d behind, %0d protocol errors, counters %0d and %0d, %0d hand-backs",
                 dispatched, behind, errored, dut.count_behind, dut.count_error, handed_back);
    endtask

    // Handles per ring, the stall without room, hand-back and parked sends.
    task automatic case_takes();
        int earlier;
        run_lanes    = 1'b1;
        gate_enabled = 1'b0;
        for (int r = 0; r < 4; r++) begin
            ring_head[r] = HANDLES - 3 + r;
            head[14*r +: 14] = ring_head[r][13:0];
        end
        for (int n = 0; n < 8; n++)
            for (int k = 0; k < 4; k++)
                add_event(k, (n % 4 == 3) ? 3 : 1 + n % 2, 10 + k, n, 16 * k + n);
        drain(200);
        for (int r = 0; r < 4; r++)
            if (ring_takes[r] != 6 || ring_head[r] != (HANDLES - 3 + r + 6) % HANDLES)
                fail($sformatf("ring %0d made %0d takes, head %0d", r, ring_takes[r], ring_head[r]));

        // no room on ring 1: its sends wait with need_room, and the ACK behind them too
        @(negedge clk);
        room_send[1] = 1'b0;
        earlier = lane_taken[1];
        add_event(1, 1, 11, 100, 17);
        add_event(1, 3, 11, 8, 17);
        add_event(2, 1, 12, 100, 33);
        repeat (40) @(posedge clk);
        if (!need_room[1] || need_room[2] || lane_taken[1] != earlier || ring_takes[1] != 6)
            fail($sformatf("without room: need_room %b, lane 1 took %0d, ring 1 takes %0d",
                           need_room, lane_taken[1] - earlier, ring_takes[1]));
        if (lane_list[2].size() != 0 || lane_sent[2].size() != 0)
            fail("lane 2 held up by the full ring 1");
        @(negedge clk);
        room_send[1] = 1'b1;
        drain(100);
        if (need_room != 0 || lane_taken[1] != earlier + 2)
            fail($sformatf("after room: need_room %b, lane 1 took %0d", need_room, lane_taken[1] - earlier));

        // hand-back of a send behind the edge and of a protocol error
        earlier = handed_back;
        set_edge(line_of[13], 50);
        add_event(3, 1, 13, 20, 5);
        add_event(3, 2, 13, 50 + 4000, 5);
        add_event(3, 3, 13, 10, 5);
        drain(100);
        repeat (3) @(posedge clk);
        if (handed_back != earlier + 2)
            fail($sformatf("%0d hand-backs, expected 2", handed_back - earlier));

        // sends of an uncached connection take handles and park with them
        for (int c = 0; c < 20; c++)
            add_event(c % 4, 3, 200 + c, 0, 0);
        drain(400);
        earlier = parked;
        for (int k = 0; k < 4; k++)
            add_event(k, 1, 500, 60 + k, k);
        drain(100);
        if (parked != earlier + 4)
            fail($sformatf("%0d parked sends, expected 4", parked - earlier));
        for (int k = 0; k < 4; k++)
            if (park_expect[earlier + k][65:64] != park_expect[earlier + k][39:38] ||
                park_expect[earlier + k][63:50] != (ring_head[park_expect[earlier + k][39:38]] + HANDLES - 1) % HANDLES)
                fail($sformatf("parked send %h does not carry its ring's last handle", park_expect[earlier + k]));
        $display("TAKES: takes per ring %p, %0d hand-backs, %0d parked", ring_takes, handed_back, parked);
    endtask

    // The rewind lane: ring order and room, cached to its bank, uncached without parked entries to
    // the direct port, and a rewind waits while no ring of its order has room_rewind.
    task automatic case_rewind();
        int earlier;
        run_lanes   = 1'b1;
        run_rewinds = 1'b1;
        drain_mode  = 1;
        fill_map();
        add_rewind(1, 0, 5, 0, 0, 0, 0, 8'b11_10_01_00);
        add_rewind(4, 0, 6, 1, 1, 0, 1, 8'b00_11_01_10);
        add_rewind(7, 0, 7, 2, 2, 0, 0, 8'b01_00_11_10, 4);
        drain(100);
        if (rw_to_bank != 3 || ring_takes[0] != 7 || ring_takes[2] != 8)
            fail($sformatf("%0d rewinds to banks, ring takes %p", rw_to_bank, ring_takes));

        @(negedge clk);
        room_rewind = 4'b1010;
        add_rewind(10, 0, 8, 3, 0, 0, 0, 8'b11_10_01_00);
        add_rewind(700, 9, 8, 3, 0, 0, 0, 8'b00_01_10_11);
        drain(100);
        if (rw_to_bank != 4 || rw_direct != 1 || rw_parked != 0 || ring_takes[1] != 7 || ring_takes[3] != 7)
            fail($sformatf("%0d to banks, %0d direct, %0d parked, ring takes %p", rw_to_bank, rw_direct, rw_parked, ring_takes));

        // no ring of the order has room
        @(negedge clk);
        room_rewind = 4'b0011;
        earlier = rewind_takes;
        add_rewind(13, 0, 9, 3, 0, 0, 0, 8'b11_11_10_10);
        repeat (30) @(posedge clk);
        if (rewind_takes != earlier || rw_untaken.size() != 1)
            fail("rewind took a handle from a ring without room");
        @(negedge clk);
        room_rewind = 4'b1111;
        drain(100);

        // sends on ring 0 in every cycle while rewinds prefer ring 0
        for (int n = 0; n < 40; n++) begin
            add_event(0, 1, 16, 10 + n, 0);
            add_rewind(19, n, 1, 0, 0, 0, 0, 8'b11_10_01_00);
        end
        drain(400);
        wait_buffer_read(100);
        $display("REWIND: %0d to banks, %0d direct, %0d parked, ring takes %p", rw_to_bank, rw_direct, rw_parked, ring_takes);
    endtask

    // Miss-buffer port: entries come out in park order with their index, through wraps of the
    // index and a stalling reader.
    task automatic case_mbuf();
        run_lanes   = 1'b1;
        drain_mode  = 2;
        drain_delay = 5;
        fill_map();
        for (int n = 0; n < 1500; n++)
            add_event(n % 4, 1 + n % 3, 600 + n % 7, n, n % 64);
        drain(20000);
        wait_buffer_read(2000);
        if (parked != 1500 || mb_read != 1500)
            fail($sformatf("%0d parked and %0d read, expected 1500", parked, mb_read));
        $display("MBUF: %0d parked and read in order", mb_read);
    endtask

    // Map remove and insert: line_busy follows the ops of a removed line, an insert with parked
    // entries flags the line until the drain has finished them, and one without does not.
    task automatic case_map();
        bit flagged;
        int line;
        int waited;
        run_lanes   = 1'b1;
        run_rewinds = 1'b1;
        drain_mode  = 0;
        fill_map();
        if (line_busy != 24'hFFFFFF)
            fail($sformatf("line_busy %h with every line mapped", line_busy));

        // ops of line 5 wait in its bank queue, then the line is removed
        bank_mode = 3;
        line = line_of[16];
        for (int n = 1; n < 9; n++)
            add_event(n % 4, 3, 16, n, 2);
        repeat (30) @(posedge clk);
        map_remove(line);
        repeat (20) @(posedge clk);
        if (!line_busy[line])
            fail("line_busy fell while ops of the removed line were queued");
        bank_mode = 1;
        waited = 0;
        while (line_busy[line] && waited < 100) begin
            @(posedge clk);
            waited++;
        end
        if (line_busy[line])
            fail("line_busy of the removed line did not fall");
        if (!banks_idle())
            fail("line_busy fell earlier the queued ops left");

        // connection 16 now parks, connection 800 too
        for (int n = 9; n < 15; n++)
            add_event(n % 4, 1, 16, n, 2);
        for (int n = 0; n < 6; n++)
            add_event(n % 4, 1, 800, n, 3);
        drain(200);
        if (parked != 12)
            fail($sformatf("%0d parked, expected 12", parked));

        // 800 goes in with entries behind it; its new events and rewinds park
        map_insert(line, 800, 0, flagged);
        if (!flagged)
            fail("insert of a connection with parked entries did not report insert_behind");
        for (int n = 6; n < 12; n++)
            add_event(n % 4, 1, 800, n, 3);
        add_rewind(800, 2, 3, 0, 0, 0, 0, 8'b11_10_01_00);
        drain(200);
        if (parked != 19 || !mon_behind[line])
            fail($sformatf("%0d parked with flag %b, expected 19 and flagged", parked, mon_behind[line]));

        // the drain finishes everything, the flag clears and the connection goes to its bank
        drain_mode  = 1;
        drain_delay = 3;
        wait_buffer_read(300);
        repeat (60) @(posedge clk);
        if (mon_behind[line])
            fail("flag still set after the drain finished every entry");
        for (int n = 12; n < 18; n++)
            add_event(n % 4, 3, 800, n, 3);
        add_rewind(800, 13, 3, 1, 0, 0, 0, 8'b11_10_01_00);
        drain(200);
        if (parked != 19 || rw_to_bank != 1)
            fail($sformatf("%0d parked and %0d rewinds to banks after the flag cleared", parked, rw_to_bank));

        // a connection with nothing parked goes straight to its bank after the insert settles
        line = line_of[19];
        map_remove(line);
        repeat (40) @(posedge clk);
        map_insert(line, 801, 5000, flagged);
        if (flagged)
            fail("insert of a connection without parked entries reported insert_behind");
        repeat (10) @(posedge clk);
        for (int n = 0; n < 8; n++)
            add_event(n % 4, 1, 801, 5000 + n, 4);
        drain(200);
        if (parked != 19)
            fail($sformatf("events of a clean insert parked (%0d parked)", parked));

        // flag while the connection keeps parking on one link: order must hold
        drain_mode  = 2;
        drain_delay = 30;
        line = line_of[22];
        map_remove(line);
        for (int n = 0; n < 40; n++)
            add_event(0, 1, 802, n, 5);
        repeat (60) @(posedge clk);
        map_insert(line, 802, 0, flagged);
        for (int n = 40; n < 200; n++)
            add_event(n % 2, 3, 802, n - 40, 5);
        drain(5000);
        wait_buffer_read(2000);
        $display("MAP: %0d parked, %0d rewinds to banks, %0d direct, %0d parked rewinds", parked, rw_to_bank, rw_direct, rw_parked);
    endtask

    // Random traffic on 30 connections while lines are evicted and refilled with connections that
    // have parked entries, as the cache controller would.
    task automatic case_churn();
        bank_mode   = 2;
        gap_percent = 20;
        run_scan    = 1'b1;
        drain_mode  = 2;
        drain_delay = 20;
        run_rewinds = 1'b1;
        spray(30, 300, 1'b0);
        run_lanes = 1'b1;
        repeat (800) @(posedge clk);
        for (int round = 0; round < 12 && !lanes_idle(); round++) begin
            int line, conn, edge_value, waited;
            int free_conns [$];
            bit flagged;
            repeat ($urandom_range(300, 900)) @(posedge clk);
            line = $urandom_range(23);
            map_remove(line);
            waited = 0;
            while (line_busy[line] && waited < 5000) begin
                @(posedge clk);
                waited++;
            end
            if (line_busy[line])
                fail($sformatf("line_busy[%0d] stayed high after its removal", line));
            repeat (8) @(posedge clk);
            for (int c = 0; c < 30; c++)
                if (!conn_known(spray_conn(c)) && spray_conn(c) != conn_of[line])
                    free_conns.push_back(spray_conn(c));
            conn = free_conns[$urandom_range(free_conns.size() - 1)];
            if (!low_psn.exists(conn)) begin
                low_psn[conn] = 0;
                top_psn[conn] = 0;
            end
            while (low_psn[conn] < top_psn[conn] && !(pending.exists(key(conn, low_psn[conn])) &&
                                                      pending[key(conn, low_psn[conn])] != 0))
                low_psn[conn]++;
            edge_value = low_psn[conn];
            map_insert(line, conn, edge_value, flagged);
            $display("CHURN: round %0d line %0d to conn %0d at edge %0d, behind %b, %0d parked so far",
                     round, line, conn, edge_value, flagged, parked);
        end
        drain(400000);
        wait_buffer_read(5000);
        $display("CHURN: %0d parked, %0d rewinds (%0d to banks, %0d direct of which %0d flagged, %0d parked), %0d hand-backs",
                 parked, rw_accepted, rw_to_bank, rw_direct, rw_direct_flagged, rw_parked, handed_back);
    endtask

    // A line is removed while a flagged event of its connection waits for room in the buffer and a
    // later event of that link, looked up before the removal, waits behind cached traffic. Both
    // must park, in order, and nothing of the removed line may reach a bank after line_busy fell.
    task automatic case_remove_flagged();
        int line, conn_x, conn_y, earlier;
        bit flagged;
        run_lanes  = 1'b1;
        drain_mode = 0;
        fill_map();
        conn_x = 16;
        conn_y = 19;
        line   = line_of[conn_x];

        // X goes out and back in with entries behind it
        map_remove(line);
        repeat (20) @(posedge clk);
        for (int n = 1; n < 4; n++)
            add_event(2, 3, conn_x, n, 1);
        drain(100);
        map_insert(line, conn_x, 0, flagged);
        if (!flagged)
            fail("insert with parked entries did not report insert_behind");

        // fill the buffer with an uncached connection
        for (int n = 0; n < EVENT_ROOM - parked; n++)
            add_event(1, 3, 900, n, 2);
        drain(2000);
        if (dut.miss_count != EVENT_ROOM)
            fail($sformatf("buffer holds %0d, expected %0d", dut.miss_count, EVENT_ROOM));

        // the bank queues fill up with Y, then E1 of X waits for room, four events of Y wait
        // behind it, and E2 of X is looked up behind them
        bank_mode = 3;
        for (int n = 0; n < 40; n++)
            add_event(3, 3, conn_y, 100 + n, 4);
        repeat (80) @(posedge clk);
        add_event(0, 1, conn_x, 10, 3);
        for (int n = 0; n < 4; n++)
            add_event(0, 3, conn_y, 20 + n, 4);
        add_event(0, 3, conn_x, 10, 3);
        repeat (30) @(posedge clk);
        map_remove(line);
        repeat (5) @(posedge clk);

        // the drain makes room for E1 and finishes everything before it
        earlier = parked;
        drain_limit = 1;
        drain_mode  = 1;
        while (parked == earlier)
            @(posedge clk);
        drain_limit = parked - 1;
        repeat (drain_limit + 100) @(posedge clk);
        if (finished != parked - 1)
            fail($sformatf("%0d finished, expected all but the last of %0d", finished, parked));
        bank_mode = 1;
        drain(400);
        drain_limit = 1 << 30;
        wait_buffer_read(2000);
        $display("REMOVE: %0d parked, flag of line %0d %b", parked, line, mon_behind[line]);
    endtask

    // A send that waits for room_send holds need_room while rewinds still take handles from the
    // reserve of its ring, and a ring without room_rewind is passed over.
    task automatic case_room();
        int earlier, earlier_ring;
        run_lanes   = 1'b1;
        run_rewinds = 1'b1;
        drain_mode  = 1;
        fill_map();

        @(negedge clk);
        room_send[1] = 1'b0;
        earlier = lane_taken[1];
        add_event(1, 1, 4, 50, 17);
        repeat (10) @(posedge clk);
        earlier_ring = ring_takes[1];
        for (int n = 0; n < 3; n++)
            add_rewind(7, n, 5, 1, 1, 100 + n, 0, 8'b00_11_10_01);
        repeat (40) @(posedge clk);
        if (!need_room[1] || lane_taken[1] != earlier)
            fail($sformatf("send without room_send: need_room %b, lane 1 took %0d", need_room, lane_taken[1] - earlier));
        if (ring_takes[1] != earlier_ring + 3 || rw_untaken.size() != 0)
            fail($sformatf("rewinds took %0d handles of ring 1 while its send waited, %0d untaken",
                           ring_takes[1] - earlier_ring, rw_untaken.size()));

        // no reserve left on ring 1: the next ring of the order
        @(negedge clk);
        room_rewind[1] = 1'b0;
        earlier_ring = ring_takes[2];
        add_rewind(10, 4, 5, 1, 1, 104, 0, 8'b00_11_10_01);
        repeat (30) @(posedge clk);
        if (ring_takes[2] != earlier_ring + 1)
            fail("rewind did not pass over ring 1 without room_rewind");

        // no reserve anywhere: the rewind waits
        @(negedge clk);
        room_rewind = 4'b0000;
        earlier_ring = rewind_takes;
        add_rewind(13, 5, 5, 1, 1, 105, 0, 8'b00_11_10_01);
        repeat (30) @(posedge clk);
        if (rewind_takes != earlier_ring || rw_untaken.size() != 1)
            fail("rewind took a handle without room_rewind");
        if (!need_room[1] || lane_taken[1] != earlier)
            fail("send moved without room_send");

        @(negedge clk);
        room_rewind = 4'b1111;
        room_send   = 4'b1111;
        drain(200);
        if (need_room != 0 || lane_taken[1] != earlier + 1 || rewind_takes != earlier_ring + 1)
            fail($sformatf("after room: need_room %b, lane 1 took %0d", need_room, lane_taken[1] - earlier));
        $display("ROOM: ring takes %p, %0d rewinds to banks", ring_takes, rw_to_bank);
    endtask

    // Rewinds that miss: an uncached connection without parked entries goes to the direct port, one
    // with parked entries parks and returns its credit, and a flagged line routes the same way.
    task automatic case_direct();
        int line, earlier, tries;
        bit flagged;
        run_lanes   = 1'b1;
        run_rewinds = 1'b1;
        direct_mode = 1;
        fill_map();

        // never parked
        add_rewind(900, 5, 3, 2, 0, 10, 0, 8'b11_10_01_00);
        add_rewind(903, 6, 3, 3, 0, 11, 0, 8'b11_10_01_00, 4);
        drain(100);
        if (rw_direct != 2 || rw_parked != 0)
            fail($sformatf("never parked: %0d direct, %0d parked, expected 2 and 0", rw_direct, rw_parked));

        // 901 has parked events, 902 has none
        for (int n = 0; n < 6; n++)
            add_event(n % 4, 1, 901, n, 3);
        drain(100);
        add_rewind(901, 2, 3, 1, 0, 12, 0, 8'b11_10_01_00);
        add_rewind(902, 2, 3, 0, 0, 13, 0, 8'b11_10_01_00);
        add_rewind(901, 3, 3, 3, 0, 14, 0, 8'b11_10_01_00, 4);
        drain(200);
        if (rw_direct != 3 || rw_parked != 2 || credits[1] != 1 || credits[3] != 1)
            fail($sformatf("parked entries: %0d direct, %0d parked, credits %p", rw_direct, rw_parked, credits));

        // the drain finishes every entry of 901
        drain_mode = 1;
        wait_buffer_read(500);
        repeat (5) @(posedge clk);
        add_rewind(901, 4, 3, 2, 0, 15, 0, 8'b11_10_01_00);
        drain(200);
        if (rw_direct != 4 || rw_parked != 2)
            fail($sformatf("after the drain: %0d direct, %0d parked", rw_direct, rw_parked));

        // a flagged line with entries parks the rewind of its connection
        drain_mode = 0;
        line = line_of[16];
        map_remove(line);
        for (int n = 1; n < 4; n++)
            add_event(n % 4, 3, 16, n, 2);
        drain(100);
        map_insert(line, 16, 0, flagged);
        add_rewind(16, 1, 2, 0, 0, 16, 0, 8'b11_10_01_00);
        drain(200);
        if (!flagged || rw_parked != 3)
            fail($sformatf("flagged line: insert_behind %b, %0d parked, expected 3", flagged, rw_parked));

        // once the drain is through, a rewind sent while the flag is still up goes direct
        earlier = rw_direct_flagged;
        drain_mode = 1;
        wait_buffer_read(500);
        add_rewind(16, 2, 2, 0, 0, 17, 0, 8'b11_10_01_00);
        drain(200);
        for (tries = 0; tries < 8 && rw_direct_flagged == earlier; tries++) begin
            drain_mode = 0;
            map_remove(line);
            add_event(tries % 4, 3, 16, 10 + tries, 2);
            drain(100);
            map_insert(line, 16, 0, flagged);
            drain_mode = 1;
            wait_buffer_read(500);
            add_rewind(16, 3 + tries, 2, 0, 0, 18 + tries, 0, 8'b11_10_01_00);
            drain(200);
        end
        if (rw_direct_flagged == earlier)
            fail("no rewind of a flagged line without entries went direct");
        $display("DIRECT: %0d direct (%0d of a flagged line), %0d parked, %0d to banks, credits %p",
                 rw_direct, rw_direct_flagged, rw_parked, rw_to_bank, credits);
    endtask

    // At most 128 parked rewinds: with the drain stopped, rewinds of a connection with parked
    // entries park up to 128 and then hold the lane, also for a rewind that would go to a bank.
    task automatic case_cap();
        run_lanes   = 1'b1;
        run_rewinds = 1'b1;
        fill_map();
        add_event(0, 1, 950, 0, 1);
        drain(100);
        for (int n = 0; n < 160; n++)
            add_rewind(950, n + 1, 1, n % 4, 0, n, 0, 8'b11_10_01_00, (n % 5 == 0) ? 4 : 3);
        add_rewind(1, 0, 1, 0, 0, 200, 0, 8'b11_10_01_00);
        repeat (1000) @(posedge clk);
        if (rw_parked != 128 || parked_rewinds.size() != 128 || rw_to_bank != 0 || rw_direct != 0)
            fail($sformatf("stopped drain: %0d parked rewinds (%0d in the buffer), %0d to banks, %0d direct",
                           rw_parked, parked_rewinds.size(), rw_to_bank, rw_direct));
        if (dut.u_parked.count != 128 || rw_ready)
            fail($sformatf("count %0d, rw_ready %b at the limit", dut.u_parked.count, rw_ready));

        // the drain makes room one entry at a time
        drain_mode  = 2;
        drain_delay = 5;
        drain(20000);
        wait_buffer_read(5000);
        if (rw_parked + rw_direct != 160 || rw_to_bank != 1 || parked_rewinds_peak != 128)
            fail($sformatf("%0d parked, %0d direct, %0d to banks, peak %0d", rw_parked, rw_direct, rw_to_bank,
                           parked_rewinds_peak));
        repeat (10) @(posedge clk);
        if (dut.u_parked.count != 0)
            fail($sformatf("count %0d after the drain", dut.u_parked.count));
        $display("CAP: peak %0d parked rewinds, %0d parked, %0d direct, %0d to banks, credits %p",
                 parked_rewinds_peak, rw_parked, rw_direct, rw_to_bank, credits);
    endtask

    // MAIN
    initial begin
        if (!$value$plusargs("case=%s", test_case))
            test_case = "one_conn";
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int r = 0; r < 4; r++)
            head[14*r +: 14] = '0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        @(posedge clk);
        if (ev_ready !== 4'b0000 || rw_ready !== 1'b0)
            fail("ev_ready or rw_ready high in the first cycle after reset");
        case (test_case)
            "rate_striped": case_rate_striped();
            "one_conn":     case_one_conn();
            "lines_24":     case_lines_24();
            "stress":       case_stress();
            "mixed":        case_mixed();
            "same_cycle":   case_same_cycle();
            "parked":       case_parked();
            "window":       case_window();
            "takes":        case_takes();
            "rewind":       case_rewind();
            "mbuf":         case_mbuf();
            "map":          case_map();
            "churn":        case_churn();
            "remove_flagged": case_remove_flagged();
            "room":         case_room();
            "direct":       case_direct();
            "cap":          case_cap();
            default:        fail($sformatf("unknown case %s", test_case));
        endcase
        repeat (5) @(posedge clk);
        check_counters();
        if (test_case != "parked" && !lanes_idle())
            fail("events left in the lanes");
        $display("%s %s: %0d taken (%0d dispatched, %0d behind, %0d errors, %0d parked), %0d lines, %0d errors",
                 errors == 0 ? "PASS" : "FAIL", test_case, taken, dispatched, behind, errored, parked,
                 line_count, errors);
        if (errors != 0)
            $fatal(1, "steering %s failed", test_case);
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "steering testbench timed out");
    end

endmodule
