`timescale 1ns/1ps

module scheduler_tb #(
    parameter LATENCY = 2
);

    // DUT
    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         upd_valid = 1'b0;
    logic [9:0]   upd_conn = '0;
    logic [23:0]  upd_psn = '0;
    logic [1:0]   upd_link = '0;
    wire          upd_ready;
    logic         ref_valid = 1'b0;
    logic [9:0]   ref_conn = '0;
    logic [23:0]  ref_psn = '0;
    logic [1:0]   ref_link = '0;
    wire          ref_ready;
    logic [4:0]   req_valid = '0;
    logic [49:0]  req_conn = '0;
    logic [119:0] req_psn = '0;
    logic [9:0]   req_ring = '0;
    logic [69:0]  req_handle = '0;
    logic [9:0]   req_link = '0;
    wire          req_done_valid;
    wire  [1:0]   req_done_link;
    logic [3:0]   link_up = 4'b0000;
    wire  [3:0]   chk_valid;
    wire  [55:0]  chk_handle;
    logic [3:0]   chk_ready = '0;
    logic [3:0]   chk_done = '0;
    logic [3:0]   chk_live = '0;
    logic [3:0]   chk_rewind = '0;
    logic [39:0]  chk_conn = '0;
    logic [43:0]  chk_slot = '0;
    wire  [3:0]   tx_upd_valid;
    wire  [143:0] tx_upd_payload;
    logic [3:0]   tx_upd_ready = '0;
    wire  [3:0]   tx_req_valid;
    wire  [143:0] tx_req_payload;
    logic [3:0]   tx_req_ready = '0;
    logic [19:0]  tx_req_level = '0;
    wire          record_valid;
    wire  [9:0]   record_conn;
    wire  [1:0]   record_link;
    wire          mon_route;
    wire  [1:0]   mon_route_link;
    wire  [35:0]  mon_route_payload;
    wire  [1:0]   mon_route_ring;
    wire  [13:0]  mon_route_handle;
    wire          mon_route_moved;
    wire  [1:0]   mon_route_from;
    wire          mon_check;
    wire  [1:0]   mon_check_link;
    wire          mon_check_keep;
    wire  [35:0]  mon_check_payload;
    wire  [1:0]   mon_check_ring;
    wire  [13:0]  mon_check_handle;

    scheduler #(.CHECK_LATENCY(LATENCY)) dut (.*);

    always #6.25 clk = ~clk;

    // SETTINGS
    typedef enum int {KEEP, DEAD, PLAIN, OTHER_CONN, OTHER_SLOT} category_t;

    int           errors = 0;
    int           cycle = 0;
    int           ready_percent = 100;       // transmit queue ready flags
    int           pop_percent = 30;          // transmit request queue takes per cycle
    int           check_ready_percent = 80;
    int           keep_percent = 100;        // otherwise a random discard category
    bit [3:0]     hold_link = '0;            // transmit link sends nothing
    bit           all_sources_now = 1'b0;    // five pulses in the next cycle
    int           only_source = -1;          // pulse from this source alone
    int           scan_gap_percent = 0;      // cycles in which the scan offers nothing new

    task automatic fail(string text);
        errors++;
        if (errors <= 20)
            $display("FAIL cycle %0d: %s", cycle, text);
    endtask

    // REFERENCE STATE
    // Update items are {preferred link, PSN, connection}. Requests are the 52-bit record
    // {origin link, handle, ring, PSN, connection}. Queue entries are {origin link, handle, ring,
    // payload}. Every request PSN is a fresh serial, so a request payload names its item. Updates
    // carry edges that move forward per connection, and a refresh may repeat an update's edge.
    logic [35:0]  offer [2][$];             // updates and refreshes still to offer
    bit           offer_fixed [$];          // refresh edge set by the case, else read at its offer
    logic [35:0]  accepted [2][$];           // taken and not yet routed or dropped
    int           taken_cycle [$];           // edge at which each scan update in accepted[0] was taken
    logic [51:0]  plan [$];                  // requests still to pulse
    logic [54:0]  pulsed [$];                // {source, request} pulsed, not yet routed
    logic [53:0]  link_expect [2][4][$];     // per kind and link, routed and still queued
    logic [53:0]  move_pending [2][4][$];    // per kind, taken off a link, not yet routed again
    logic [53:0]  move_seen [4];
    logic [35:0]  tx_expect [4][$];          // kept requests per link
    logic [3:0]   link_history [int];
    logic [51:0]  record [int];              // by {ring, handle}
    category_t    category [int];
    bit           answered [int];            // expected verdict of the last answer
    logic [63:0]  answers [$];               // {due cycle, ring, handle}
    int           serial = 0;
    int           handle_next [4];
    int           in_flight = 0;
    int           bank_busy [5];
    int           routed [4];
    int           detours = 0;
    int           moved = 0;
    int           outcome [5][2];
    int           occupancy [4];
    int           writes [4];
    int           pops [4];
    int           pop_history [4][$];
    int           at_limit = 0;
    int           start_cycle [int];         // by request PSN, edge at which the scheduler took it
    int           request_fastest = 1 << 30;
    int           update_fastest = 1 << 30;
    bit           hold_check [4];
    logic [13:0]  held_handle [4];

    // Edges per connection. found is the last edge given to a scan update, context the edge of the
    // last scan update offered, which is what a refresh reads.
    logic [23:0]  found [int];
    logic [23:0]  context_edge [int];
    logic [1:0]   favourite [int];
    int           filler_next = 960;         // connections 960 to 1023 fill link queues
    int           case_conn = 768;           // connections 768 to 959 for the directed cases

    // Handover and drop bookkeeping
    bit           offered [int];             // upd_valid by cycle
    bit           handover_seen = 1'b0;      // a scan update taken at the edge before
    logic [9:0]   handover_conn;
    logic [23:0]  handover_psn;
    int           upd_taken_last = -1;
    int           ref_taken_last = -1;
    int           refresh_routed = 0;
    int           refresh_dropped = 0;
    int           refresh_withdrawn = 0;

    // Edge order per link. A note {moved, decision epoch, start cycle} follows every update queued
    // on a link. The epoch counts the changes of link_up.
    logic [63:0]  update_note [4][$];
    int           epoch = 0;
    int           epoch_history [int];
    logic [23:0]  order_edge [int];           // last edge by stream, link and connection
    int           order_epoch [int];
    int           order_checked = 0;

    function automatic int rule(int preferred, logic [3:0] up);
        for (int step = 0; step < 4; step++)
            if (up[(preferred + step) % 4])
                return (preferred + step) % 4;
        return -1;
    endfunction

    function automatic int key(logic [1:0] ring, logic [13:0] handle);
        return {ring, handle};
    endfunction

    // Serial order of 24-bit edges, as the scheduler compares them
    function automatic bit at_or_beyond(logic [23:0] edge_a, logic [23:0] edge_b);
        logic [23:0] distance = edge_a - edge_b;
        return distance < 24'h800000;
    endfunction

    // Half of the connections start just below the wrap of the edge.
    function automatic void know(int conn);
        if (found.exists(conn))
            return;
        found[conn] = $urandom_range(1) ? 24'hFFFFFF - 24'($urandom_range(300)) : 24'($urandom);
        context_edge[conn] = found[conn];
    endfunction

    // The preferred link is the link of the connection's last ACK, so it changes now and then.
    function automatic int favourite_link(int conn);
        if (!favourite.exists(conn) || $urandom_range(9) == 0)
            favourite[conn] = 2'($urandom_range(3));
        return favourite[conn];
    endfunction

    task automatic add_update(int conn, int preferred);
        know(conn);
        found[conn] = found[conn] + 24'($urandom_range(4, 1));
        offer[0].push_back({preferred[1:0], found[conn], conn[9:0]});
    endtask

    // The edge of a refresh is read from the context when it is first offered.
    task automatic add_refresh(int conn, int preferred);
        know(conn);
        offer[1].push_back({preferred[1:0], 24'd0, conn[9:0]});
        offer_fixed.push_back(1'b0);
    endtask

    task automatic offer_update(int conn, logic [23:0] psn, int preferred);
        offer[0].push_back({preferred[1:0], psn, conn[9:0]});
    endtask

    task automatic offer_refresh(int conn, logic [23:0] psn, int preferred);
        offer[1].push_back({preferred[1:0], psn, conn[9:0]});
        offer_fixed.push_back(1'b1);
    endtask

    task automatic add_request(int conn, int preferred, category_t kind);
        logic [23:0] psn = serial[23:0];
        logic [1:0]  ring = 2'($urandom_range(3));
        logic [13:0] handle = handle_next[ring][13:0];
        logic [51:0] item = {preferred[1:0], handle, ring, psn, conn[9:0]};
        serial++;
        handle_next[ring] = (handle_next[ring] + 1) % 12288;
        record[key(ring, handle)]   = item;
        category[key(ring, handle)] = kind;
        plan.push_back(item);
    endtask

    function automatic category_t random_category();
        if ($urandom_range(99) < keep_percent)
            return KEEP;
        return category_t'($urandom_range(4, 1));
    endfunction

    // UPDATE DRIVERS
    // A refresh on offer can still be taken at the edge after the handover of a scan update of its
    // connection at or beyond its edge, and is withdrawn at that edge otherwise, as the cache
    // controller's refresh queue drops it. A refresh offered later carries the context edge, which
    // is never behind a handed update.
    task automatic drive_updates();
        bit handed    = upd_valid && upd_ready;
        bit withdrawn = 1'b0;
        offered[cycle] = upd_valid;
        if (handed) begin
            taken_cycle.push_back(cycle);
            accepted[0].push_back(offer[0].pop_front());
            upd_taken_last = cycle;
            upd_valid <= 1'b0;
        end
        if (ref_valid && ref_ready) begin
            accepted[1].push_back(offer[1].pop_front());
            void'(offer_fixed.pop_front());
            ref_taken_last = cycle;
            ref_valid <= 1'b0;
        end else if (ref_valid && handover_seen && ref_conn == handover_conn
                     && at_or_beyond(handover_psn, ref_psn)) begin
            void'(offer[1].pop_front());
            void'(offer_fixed.pop_front());
            refresh_withdrawn++;
            withdrawn = 1'b1;
            ref_valid <= 1'b0;
        end

        // The scheduler registers the handover and drops at the next edge every refresh taken
        // by then and not routed, one taken at that edge too.
        if (handover_seen)
            for (int n = accepted[1].size() - 1; n >= 0; n--)
                if (accepted[1][n][9:0] == handover_conn && at_or_beyond(handover_psn, accepted[1][n][33:10])) begin
                    accepted[1].delete(n);
                    refresh_dropped++;
                end
        handover_seen = handed;
        handover_conn = upd_conn;
        handover_psn  = upd_psn;

        if (!(upd_valid && !upd_ready)) begin
            bit go = offer[0].size() != 0 && $urandom_range(99) >= scan_gap_percent;
            upd_valid <= go;
            if (go) begin
                {upd_link, upd_psn, upd_conn} <= offer[0][0];
                context_edge[offer[0][0][9:0]] = offer[0][0][33:10];
                if (!found.exists(offer[0][0][9:0]) || at_or_beyond(offer[0][0][33:10], found[offer[0][0][9:0]]))
                    found[offer[0][0][9:0]] = offer[0][0][33:10];
            end
        end
        if (!(ref_valid && !ref_ready) || withdrawn) begin
            ref_valid <= offer[1].size() != 0;
            if (offer[1].size() != 0) begin
                if (!offer_fixed[0])
                    offer[1][0][33:10] = context_edge[offer[1][0][9:0]];
                {ref_link, ref_psn, ref_conn} <= offer[1][0];
            end
        end
        for (int k = 0; k < 4; k++)
            tx_upd_ready[k] <= !rst && !hold_link[k] && $urandom_range(99) < ready_percent;
    endtask

    // REQUEST PULSES
    // A bank pulses at most every other cycle and the SRAM path in any cycle. The rewind credits
    // keep at most 32 requests between the pulse and the credit return.
    task automatic drive_requests();
        logic [4:0] pulse = '0;
        for (int s = 0; s < 5; s++) begin
            bit go = plan.size() != 0 && in_flight < 32 && !rst;
            if (all_sources_now)
                go = go && plan.size() >= 5 - s;
            else
                go = go && bank_busy[s] == 0 && (only_source < 0 ? $urandom_range(99) < 40 : s == only_source);
            if (go) begin
                logic [51:0] item = plan.pop_front();
                pulse[s] = 1'b1;
                req_conn[10*s +: 10]   <= item[9:0];
                req_psn[24*s +: 24]    <= item[33:10];
                req_ring[2*s +: 2]     <= item[35:34];
                req_handle[14*s +: 14] <= item[49:36];
                req_link[2*s +: 2]     <= item[51:50];
                pulsed.push_back({3'(s), item});
                start_cycle[item[33:10]] = cycle + 1;
                in_flight++;
                bank_busy[s] = s < 4 ? 2 : 1;
            end
            if (bank_busy[s] != 0)
                bank_busy[s]--;
        end
        all_sources_now = 1'b0;
        req_valid <= pulse;
    endtask

    // TIMEOUT MANAGERS
    // An accepted check is answered CHECK_LATENCY edges after the accepting edge, from the
    // category given to the handle when its request was made.
    task automatic drive_managers();
        logic [3:0] done = '0;
        for (int r = 0; r < 4; r++) begin
            if (hold_check[r] && !chk_valid[r])
                fail($sformatf("check to manager %0d withdrawn before it was taken", r));
            else if (hold_check[r] && chk_handle[14*r +: 14] !== held_handle[r])
                fail($sformatf("check to manager %0d changed its handle while waiting", r));
            hold_check[r]  = chk_valid[r] && !chk_ready[r];
            held_handle[r] = chk_handle[14*r +: 14];
            if (chk_valid[r] && chk_ready[r])
                answers.push_back({32'(cycle + LATENCY - 1), 16'd0, 2'(r), chk_handle[14*r +: 14]});
        end
        for (int n = 0; n < answers.size(); n++) begin
            if (answers[n][63:32] == 32'(cycle)) begin
                logic [1:0]  ring = answers[n][15:14];
                logic [13:0] handle = answers[n][13:0];
                int          id = key(ring, handle);
                logic [51:0] item;
                logic [9:0]  conn;
                logic [10:0] slot;
                bit          live = 1'b1;
                bit          rewind = 1'b1;
                if (!record.exists(id)) begin
                    fail($sformatf("check of unknown handle %0d in ring %0d", handle, ring));
                    continue;
                end
                if (done[ring])
                    fail("two answers due from one manager in one cycle");
                item = record[id];
                conn = item[9:0];
                slot = item[20:10];
                case (category[id])
                    DEAD:       live = 1'b0;
                    PLAIN:      rewind = 1'b0;
                    OTHER_CONN: conn = conn ^ (10'd1 << $urandom_range(9));
                    OTHER_SLOT: slot = slot ^ (11'd1 << $urandom_range(10));
                    default: ;
                endcase
                done[ring] = 1'b1;
                chk_live[ring]          <= live;
                chk_rewind[ring]        <= rewind;
                chk_conn[10*ring +: 10] <= conn;
                chk_slot[11*ring +: 11] <= slot;
                answered[id] = category[id] == KEEP;
            end
        end
        while (answers.size() != 0 && answers[0][63:32] <= 32'(cycle))
            void'(answers.pop_front());
        chk_done <= done;
        for (int r = 0; r < 4; r++)
            chk_ready[r] <= !rst && $urandom_range(99) < check_ready_percent;
    endtask

    // TRANSMIT REQUEST QUEUES
    // Each queue takes a write when ready and is emptied at pop_percent per cycle. The level seen
    // by the scheduler lags the takes by three cycles, as across the crossing.
    task automatic drive_transmit();
        for (int k = 0; k < 4; k++) begin
            int level;
            if (tx_req_valid[k] && tx_req_ready[k]) begin
                if (tx_expect[k].size() == 0)
                    fail($sformatf("link %0d wrote a request that was never kept for it", k));
                else if (tx_req_payload[36*k +: 36] !== tx_expect[k].pop_front())
                    fail($sformatf("link %0d wrote a request out of order", k));
                else if (cycle - start_cycle[tx_req_payload[36*k + 12 +: 24]] < request_fastest)
                    request_fastest = cycle - start_cycle[tx_req_payload[36*k + 12 +: 24]];
                occupancy[k]++;
                writes[k]++;
            end
            if (occupancy[k] + (tx_req_valid[k] && !tx_req_ready[k]) > 2)
                fail($sformatf("link %0d holds %0d checked requests", k,
                               occupancy[k] + (tx_req_valid[k] && !tx_req_ready[k])));
            if (occupancy[k] == 2)
                at_limit++;
            if (occupancy[k] != 0 && !hold_link[k] && $urandom_range(99) < pop_percent) begin
                occupancy[k]--;
                pops[k]++;
            end
            pop_history[k].push_back(pops[k]);
            if (pop_history[k].size() > 3)
                void'(pop_history[k].pop_front());
            level = writes[k] - pop_history[k][0];
            tx_req_level[5*k +: 5] <= 5'(level);
            tx_req_ready[k] <= !rst && $urandom_range(99) < ready_percent;
        end
    endtask

    // ROUTE MONITOR
    // A route reported at edge n was decided on the link_up sampled at edge n - 2.
    task automatic watch_routes();
        logic [3:0]  up;
        logic [53:0] entry;
        int          kind;
        int          want;
        int          start = -1;
        if (!mon_route)
            return;
        kind = mon_route_payload[1:0];
        if (kind != 1 && kind != 2) begin
            fail($sformatf("route of payload type %0d", kind));
            return;
        end
        up = link_history.exists(cycle - 2) ? link_history[cycle - 2] : 4'b0000;
        entry = {dut.route_tag, mon_route_payload};
        if (mon_route_moved) begin
            if (move_pending[kind - 1][mon_route_from].size() == 0) begin
                fail($sformatf("move from link %0d that was never taken off it", mon_route_from));
                return;
            end
            if (move_pending[kind - 1][mon_route_from].pop_front() !== entry)
                fail($sformatf("moved item from link %0d out of order", mon_route_from));
            want = rule(mon_route_from + 1, up);
            moved++;
        end else if (kind == 1) begin
            // The decision was taken in the cycle before the last edge. A scan update taken at the
            // last edge was not in the input queue yet, and a refresh is held while one was. So a
            // refresh and a scan update with the same edge are told apart by when the update was taken.
            logic [35:0] item;
            bit          scan    = accepted[0].size() != 0 && accepted[0][0][33:0] == mon_route_payload[35:2]
                                   && taken_cycle[0] <= cycle - 2;
            bit          refresh = accepted[1].size() != 0 && accepted[1][0][33:0] == mon_route_payload[35:2];
            if (scan) begin
                item = accepted[0].pop_front();
                start = taken_cycle.pop_front();
            end else if (refresh) begin
                item = accepted[1].pop_front();
                refresh_routed++;
                if (taken_cycle.size() != 0 && taken_cycle[0] <= cycle - 2)
                    fail($sformatf("refresh %h routed while scan update %h waited in the input queue",
                                   mon_route_payload, accepted[0][0]));
                else if (offered.exists(cycle - 2) && offered[cycle - 2])
                    fail($sformatf("refresh %h routed in the cycle after the scan offered an update",
                                   mon_route_payload));
            end else begin
                fail($sformatf("routed update %h is not the next update or refresh", mon_route_payload));
                return;
            end
            want = rule(item[35:34], up);
        end else begin
            // Requests of one source are routed in the order of their pulses.
            logic [51:0] item;
            int          found = -1;
            foreach (pulsed[n])
                if (found < 0 && pulsed[n][49:34] == {mon_route_handle, mon_route_ring})
                    found = n;
            if (found < 0) begin
                fail($sformatf("routed request ring %0d handle %0d was never pulsed", mon_route_ring,
                               mon_route_handle));
                return;
            end
            for (int n = 0; n < found; n++)
                if (pulsed[n][54:52] == pulsed[found][54:52])
                    fail($sformatf("request of source %0d routed ahead of an earlier one", pulsed[n][54:52]));
            item = pulsed[found][51:0];
            pulsed.delete(found);
            if (mon_route_payload[35:2] !== item[33:0] || {dut.route_tag[17:16]} !== item[51:50])
                fail($sformatf("routed request %h from link %0d, pulsed as PSN %0d from link %0d",
                               mon_route_payload, dut.route_tag[17:16], item[33:10], item[51:50]));
            want = rule(item[51:50], up);
        end
        if (want != mon_route_link)
            fail($sformatf("%s of kind %0d with links up %b went to link %0d, expected %0d",
                           mon_route_moved ? "move" : "route", kind, up, mon_route_link, want));
        if (!mon_route_moved && kind == 2 && mon_route_link != entry[53:52])
            detours++;
        link_expect[kind - 1][mon_route_link].push_back(entry);
        if (kind == 1)
            update_note[mon_route_link].push_back({mon_route_moved, 31'(decision_epoch()), 32'(start)});
        routed[mon_route_link]++;
    endtask

    function automatic int decision_epoch();
        return epoch_history.exists(cycle - 2) ? epoch_history[cycle - 2] : 0;
    endfunction

    // EDGE ORDER MONITOR
    // While link_up stays as it was since the earlier update was routed, the edge of a connection
    // never goes back on a link, in the route records (stream 0) and at the transmit outputs
    // (stream 1). A moved item is appended behind newer edges, so it is not checked itself but
    // is the edge the next update is compared with.
    task automatic check_order(int stream, int link_index, logic [9:0] conn, logic [23:0] psn, bit moved,
                               int routed_epoch, int now_epoch);
        int    slot = 4096 * stream + 1024 * link_index + int'(conn);
        string where;
        where = stream == 0 ? "route record" : "transmit output";
        if (!moved && order_edge.exists(slot) && order_epoch[slot] == now_epoch) begin
            order_checked++;
            if (!at_or_beyond(psn, order_edge[slot]))
                fail($sformatf("%s of connection %0d on link %0d: edge %h behind %h", where, conn, link_index, psn,
                               order_edge[slot]));
        end
        order_edge[slot]  = psn;
        order_epoch[slot] = routed_epoch;
    endtask

    // An item taken into a link's move register leaves that link's queue in order.
    task automatic watch_moves();
        for (int k = 0; k < 4; k++) begin
            if (dut.move_valid[k] && dut.move_item[k] !== move_seen[k]) begin
                logic [53:0] item = dut.move_item[k];
                int          kind = item[1:0] == 2'd2;
                move_seen[k] = item;
                if (link_expect[kind][k].size() == 0)
                    fail($sformatf("link %0d moved an item it never held", k));
                else if (link_expect[kind][k].pop_front() !== item)
                    fail($sformatf("link %0d moved an item out of order", k));
                if (kind == 0 && update_note[k].size() != 0)
                    void'(update_note[k].pop_front());
                move_pending[kind][k].push_back(item);
            end
            // A granted move register is cleared or reloaded at this edge, so the same item seen
            // again later is a new move.
            if (dut.move_grant[k])
                move_seen[k] = 'x;
        end
    endtask

    // CHECK MONITOR
    task automatic watch_checks();
        logic [53:0] head;
        int          id;
        if (req_done_valid !== mon_check)
            fail("credit return and check record differ");
        if (!mon_check)
            return;
        id = key(mon_check_ring, mon_check_handle);
        if (link_expect[1][mon_check_link].size() == 0) begin
            fail($sformatf("check on link %0d with no request queued", mon_check_link));
            return;
        end
        head = link_expect[1][mon_check_link].pop_front();
        if (head[51:0] !== {mon_check_handle, mon_check_ring, mon_check_payload})
            fail($sformatf("check on link %0d is not its head request", mon_check_link));
        if (!answered.exists(id))
            fail($sformatf("verdict for handle %0d of ring %0d that was never answered",
                           mon_check_handle, mon_check_ring));
        else if (mon_check_keep !== answered[id])
            fail($sformatf("handle %0d of ring %0d with category %s %s", mon_check_handle,
                           mon_check_ring, category[id].name(), mon_check_keep ? "kept" : "discarded"));
        if (record.exists(id)) begin
            if (req_done_link !== record[id][51:50])
                fail($sformatf("credit returned to link %0d, request came from link %0d", req_done_link,
                               record[id][51:50]));
            outcome[category[id]][mon_check_keep]++;
        end
        answered.delete(id);
        in_flight--;
        if (mon_check_keep)
            tx_expect[mon_check_link].push_back(mon_check_payload);
    endtask

    task automatic watch_updates();
        for (int k = 0; k < 4; k++) begin
            if (tx_upd_valid[k] && tx_upd_ready[k]) begin
                logic [63:0] note;
                int          start;
                note = '0;
                if (update_note[k].size() != 0)
                    note = update_note[k].pop_front();
                start = int'(note[31:0]);
                if (link_expect[0][k].size() == 0)
                    fail($sformatf("link %0d sent an update that was never routed there", k));
                else if (tx_upd_payload[36*k +: 36] !== link_expect[0][k].pop_front()[35:0])
                    fail($sformatf("link %0d update out of order", k));
                else if (start >= 0 && cycle - start < update_fastest)
                    update_fastest = cycle - start;
                check_order(1, k, tx_upd_payload[36*k + 2 +: 10], tx_upd_payload[36*k + 12 +: 24], note[63],
                            int'(note[62:32]), epoch);
            end
            if (tx_upd_valid[k] && link_history.exists(cycle - 1) && !link_history[cycle - 1][k])
                fail($sformatf("link %0d offered an update while not live", k));
        end
    endtask

    // Every update, refresh or moved update written to a link queue gives one route record with
    // its connection and link, and nothing else does.
    task automatic watch_records();
        bit update = mon_route && mon_route_payload[1:0] == 2'd1;     // PL_UPDATE
        if (record_valid != update)
            fail($sformatf("route record %0d for a route of an update %0d", record_valid, update));
        else if (update && (record_conn != mon_route_payload[11:2] || record_link != mon_route_link))
            fail($sformatf("route record conn %0d link %0d, the route was conn %0d link %0d", record_conn,
                           record_link, mon_route_payload[11:2], mon_route_link));
        else if (update)
            check_order(0, record_link, record_conn, mon_route_payload[35:12], mon_route_moved,
                        decision_epoch(), decision_epoch());
    endtask

    always @(posedge clk) begin
        if (link_history.exists(cycle - 1) && link_history[cycle - 1] !== link_up)
            epoch++;
        link_history[cycle] = link_up;
        epoch_history[cycle] = epoch;
        if (!rst) begin
            watch_records();
            watch_routes();
            watch_moves();
            watch_checks();
            watch_updates();
        end
        drive_updates();
        drive_requests();
        drive_managers();
        drive_transmit();
        cycle <= cycle + 1;
    end

    // HELPERS
    task automatic set_links(logic [3:0] up);
        @(negedge clk);
        link_up = up;
    endtask

    function automatic bit idle();
        if (offer[0].size() + offer[1].size() + accepted[0].size() + accepted[1].size() != 0)
            return 1'b0;
        if (plan.size() + pulsed.size() != 0 || in_flight != 0)
            return 1'b0;
        for (int k = 0; k < 4; k++)
            if (link_expect[0][k].size() + link_expect[1][k].size() + move_pending[0][k].size() +
                move_pending[1][k].size() + tx_expect[k].size() != 0)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic drain(int limit);
        int waited = 0;
        while (!idle() && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit) begin
            int moving = 0;
            for (int k = 0; k < 4; k++)
                moving += move_pending[0][k].size() + move_pending[1][k].size();
            fail($sformatf("items still queued at the end of the drain: %0d to pulse, %0d pulsed, %0d in flight, %0d updates and %0d refreshes taken and not routed, %0d moved items not routed again",
                           plan.size(), pulsed.size(), in_flight, accepted[0].size(), accepted[1].size(), moving));
        end
    endtask

    // Updates and refreshes of a burst share 16 connections, so that refreshes meet scan updates
    // of their own connection.
    task automatic burst(int count, bit with_requests);
        int pool [16];
        foreach (pool[n])
            pool[n] = $urandom_range(767);
        for (int n = 0; n < count; n++) begin
            int conn = pool[$urandom_range(15)];
            add_update(conn, favourite_link(conn));
            if (with_requests) begin
                conn = pool[$urandom_range(15)];
                add_refresh(conn, favourite_link(conn));
                add_request($urandom_range(1023), $urandom_range(3), random_category());
            end
        end
    endtask

    // Hold link k and route fillers to it until its room flag falls.
    task automatic fill_link(int k);
        int count = 0;
        hold_link[k] = 1'b1;
        repeat (8) @(posedge clk);
        while (dut.upd_room[k] && count < 8) begin
            @(negedge clk);
            add_update(filler_next, k);
            filler_next = filler_next == 1023 ? 960 : filler_next + 1;
            count++;
            repeat (10) @(posedge clk);
        end
        if (dut.upd_room[k])
            fail($sformatf("link %0d still has room after %0d fillers", k, count));
    endtask

    // Offer fillers preferring link k, whose queue is full, until the scan input queue holds
    // count of them.
    task automatic block_scan(int k, int count);
        repeat (count) begin
            @(negedge clk);
            add_update(filler_next, k);
            filler_next = filler_next == 1023 ? 960 : filler_next + 1;
        end
        repeat (8) @(posedge clk);
        if (accepted[0].size() != count || offer[0].size() != 0)
            fail($sformatf("%0d fillers in the scan input queue and %0d offered, %0d intended", accepted[0].size(),
                           offer[0].size(), count));
    endtask

    // A random case must have routed and dropped refreshes and compared edges on a link.
    task automatic expect_mix(string name, int routed_before, int dropped_before, int checked_before);
        if (refresh_routed == routed_before || refresh_dropped == dropped_before || order_checked == checked_before)
            fail($sformatf("%s: %0d refreshes routed, %0d dropped, %0d edge order pairs compared", name,
                           refresh_routed - routed_before, refresh_dropped - dropped_before,
                           order_checked - checked_before));
    endtask

    // CASES
    task automatic fixed_patterns();
        logic [3:0] patterns [7] = '{4'b1111, 4'b1101, 4'b1001, 4'b0001, 4'b1000, 4'b0110, 4'b1011};
        int         routed_before  = refresh_routed;
        int         dropped_before = refresh_dropped;
        int         checked_before = order_checked;
        scan_gap_percent = 30;
        foreach (patterns[p]) begin
            set_links(patterns[p]);
            repeat (4) @(posedge clk);
            burst(60, 1'b1);
            drain(4000);
        end
        scan_gap_percent = 0;
        expect_mix("patterns", routed_before, dropped_before, checked_before);
    endtask

    task automatic none_up();
        int routed_before = routed[0] + routed[1] + routed[2] + routed[3];
        int link2_before  = routed[2];
        int gone_before   = refresh_dropped + refresh_withdrawn;
        set_links(4'b0000);
        repeat (4) @(posedge clk);
        burst(10, 1'b1);
        repeat (200) @(posedge clk);
        if (routed[0] + routed[1] + routed[2] + routed[3] != routed_before)
            fail("routed with no link up");
        set_links(4'b0100);
        drain(4000);
        if (routed[2] - link2_before != 30 - (refresh_dropped + refresh_withdrawn - gone_before))
            fail($sformatf("%0d items left on link 2 once it came up, %0d refreshes dropped, 30 offered",
                           routed[2] - link2_before, refresh_dropped + refresh_withdrawn - gone_before));
    endtask

    // Five sources pulse in one cycle, six cycles running, 30 requests in all.
    task automatic merge_five();
        int routed_before = routed[0] + routed[1] + routed[2] + routed[3];
        set_links(4'b1111);
        repeat (4) @(posedge clk);
        for (int n = 0; n < 30; n++)
            add_request($urandom_range(1023), $urandom_range(3), KEEP);
        for (int n = 0; n < 6; n++) begin
            @(negedge clk);
            all_sources_now = 1'b1;
            @(posedge clk);
        end
        drain(4000);
        if (routed[0] + routed[1] + routed[2] + routed[3] - routed_before != 30)
            fail("five simultaneous pulses were not all routed");

        // All 32 requests in flight from one source, held while no link is live.
        set_links(4'b0000);
        only_source = 3;
        for (int n = 0; n < 32; n++)
            add_request($urandom_range(1023), $urandom_range(3), KEEP);
        repeat (100) @(posedge clk);
        if (in_flight != 32)
            fail($sformatf("%0d requests in flight from one source, 32 intended", in_flight));
        only_source = -1;
        set_links(4'b1111);
        drain(4000);
    endtask

    task automatic check_rule();
        int start [5][2] = outcome;
        set_links(4'b1111);
        keep_percent = 20;
        for (int n = 0; n < 400; n++)
            add_request($urandom_range(1023), $urandom_range(3), random_category());
        drain(20000);
        keep_percent = 100;
        for (int c = 0; c < 5; c++) begin
            int seen = outcome[c][0] + outcome[c][1] - start[c][0] - start[c][1];
            category_t kind = category_t'(c);
            if (seen < 20)
                fail($sformatf("only %0d checks of category %s", seen, kind.name()));
        end
    endtask

    task automatic two_limit();
        int limit_before = at_limit;
        set_links(4'b1111);
        pop_percent = 3;
        for (int n = 0; n < 200; n++)
            add_request($urandom_range(1023), $urandom_range(3), KEEP);
        drain(40000);
        pop_percent = 30;
        if (at_limit - limit_before < 100)
            fail("the transmit request queues never held two requests");
    endtask

    // Link 1 holds updates and requests, its first request waiting in the check, then it stops
    // being live. Its queues must move to link 2, or to link 3 while link 2 is down too, except
    // the request in the check, which moves only if the check keeps it.
    task automatic move_off(logic [3:0] after, category_t first);
        int moved_before = moved;
        set_links(4'b1111);
        repeat (4) @(posedge clk);
        hold_link[1] = 1'b1;
        check_ready_percent = 0;
        for (int n = 0; n < 12; n++) begin
            add_update(n, 1);
            add_request(n, 1, n == 0 ? first : random_category());
        end
        repeat (200) @(posedge clk);
        set_links(after);
        repeat (100) @(posedge clk);
        check_ready_percent = 80;
        repeat (300) @(posedge clk);
        if (moved - moved_before < 7)
            fail($sformatf("only %0d items moved off link 1", moved - moved_before));
        hold_link[1] = 1'b0;
        drain(8000);
        set_links(4'b1111);
    endtask

    task automatic toggling();
        int routed_before  = refresh_routed;
        int dropped_before = refresh_dropped;
        int checked_before = order_checked;
        ready_percent = 60;
        keep_percent = 60;
        scan_gap_percent = 30;
        burst(1500, 1'b1);
        while (!idle() && cycle < 400000) begin
            set_links(4'($urandom_range(15)));
            repeat ($urandom_range(30)) @(posedge clk);
        end
        set_links(4'b1111);
        drain(10000);
        ready_percent = 100;
        keep_percent = 100;
        scan_gap_percent = 0;
        expect_mix("toggling", routed_before, dropped_before, checked_before);
    endtask

    // A refresh taken in the cycle of the handover of a newer update of its connection, or in the
    // cycle after, is dropped. One that carries the handed edge and is taken two cycles later is
    // kept. Round 1 crosses the wrap of the edge.
    task automatic same_cycle_handover();
        int delay [4] = '{0, 0, 1, 2};
        set_links(4'b1111);
        repeat (4) @(posedge clk);
        foreach (delay[round]) begin
            int          conn           = case_conn++;
            int          dropped_before = refresh_dropped;
            int          routed_before  = refresh_routed;
            logic [23:0] edge_now       = round == 1 ? 24'hFFFFFF : 24'($urandom);
            bit          kept           = round == 3;
            @(negedge clk);
            offer_update(conn, edge_now + 24'd2, round);
            repeat (delay[round]) @(negedge clk);
            offer_refresh(conn, kept ? edge_now + 24'd2 : edge_now, round);
            drain(400);
            if (ref_taken_last - upd_taken_last != delay[round])
                fail($sformatf("same_cycle_handover round %0d: refresh taken %0d cycles after the update, %0d intended",
                               round, ref_taken_last - upd_taken_last, delay[round]));
            if (refresh_dropped - dropped_before != !kept || refresh_routed - routed_before != kept)
                fail($sformatf("same_cycle_handover round %0d: %0d refreshes dropped and %0d routed", round,
                               refresh_dropped - dropped_before, refresh_routed - routed_before));
        end
    endtask

    // A scan update of the connection waits in the scan path behind a filler blocked by the full
    // queue of link 0, in the input queue (round 0) or on upd_valid with upd_ready low (rounds 1
    // and 2), while link 1 has room. A refresh with a newer edge must not reach link 1 ahead of
    // it. In round 2 a second update at or beyond the refresh's edge follows and drops it.
    task automatic refresh_overtakes_scan();
        set_links(4'b1111);
        repeat (4) @(posedge clk);
        for (int round = 0; round < 3; round++) begin
            int          conn           = case_conn++;
            int          dropped_before = refresh_dropped;
            int          routed_before  = refresh_routed;
            logic [23:0] edge_now       = 24'($urandom);
            fill_link(0);
            block_scan(0, round == 0 ? 1 : 2);
            @(negedge clk);
            offer_update(conn, edge_now, 1);
            if (round == 2)
                offer_update(conn, edge_now + 24'd5, 1);
            repeat (6) @(posedge clk);
            if (round == 0 ? accepted[0].size() != 2 : !(upd_valid && !upd_ready && upd_conn == conn[9:0]))
                fail($sformatf("refresh_overtakes_scan round %0d: the update does not wait where intended", round));
            @(negedge clk);
            offer_refresh(conn, edge_now + 24'd3, 1);
            repeat (40) @(posedge clk);
            if (offer[1].size() != 0 || ref_taken_last < upd_taken_last)
                fail($sformatf("refresh_overtakes_scan round %0d: the refresh was not taken while the update waited", round));
            hold_link[0] = 1'b0;
            drain(1000);
            if (refresh_dropped - dropped_before != (round == 2) || refresh_routed - routed_before != (round != 2))
                fail($sformatf("refresh_overtakes_scan round %0d: %0d refreshes dropped and %0d routed", round,
                               refresh_dropped - dropped_before, refresh_routed - routed_before));
        end
    endtask

    // A refresh queued on link 1 is moved off it when link 1 goes down and waits at the update
    // side head, because link 2 is full. An unmoved refresh of the same edge waits behind it when
    // a newer update of the connection is handed over. The moved one is kept, the other dropped.
    task automatic moved_kept();
        int          conn           = case_conn++;
        int          dropped_before = refresh_dropped;
        int          moved_before   = moved;
        logic [23:0] edge_now       = 24'($urandom);
        set_links(4'b1111);
        repeat (4) @(posedge clk);
        fill_link(2);
        hold_link[1] = 1'b1;
        @(negedge clk);
        offer_refresh(conn, edge_now, 1);
        repeat (12) @(posedge clk);
        if (link_expect[0][1].size() != 1)
            fail("moved_kept: the refresh is not queued on link 1");

        set_links(4'b1101);
        repeat (12) @(posedge clk);
        if (move_pending[0][1].size() != 1)
            fail("moved_kept: the refresh does not wait after its move off link 1");
        @(negedge clk);
        offer_refresh(conn, edge_now, 3);
        repeat (8) @(posedge clk);
        if (accepted[1].size() != 1)
            fail("moved_kept: the second refresh is not waiting");
        @(negedge clk);
        offer_update(conn, edge_now + 24'd2, 3);
        repeat (12) @(posedge clk);
        if (refresh_dropped - dropped_before != 1 || move_pending[0][1].size() != 1)
            fail($sformatf("moved_kept: %0d refreshes dropped, %0d moved items waiting", refresh_dropped - dropped_before,
                           move_pending[0][1].size()));

        hold_link[2] = 1'b0;
        drain(1000);
        set_links(4'b1111);
        hold_link[1] = 1'b0;
        drain(1000);
        if (moved - moved_before != 1)
            fail($sformatf("moved_kept: %0d items moved, 1 intended", moved - moved_before));
    endtask

    // Four refreshes wait for the full queue of link 1 when a scan update of their connection
    // with edge E + 2 is handed over. E and E + 2 of the connection are dropped, E + 4 of the
    // connection and E of another connection are kept. An eviction can move the edge beyond the
    // scan's last update, so a refresh may carry an edge beyond a waiting update. Round 0 crosses
    // the wrap of the edge, round 1 swaps the drops and keeps between the places in the queues.
    task automatic beyond_kept();
        set_links(4'b1111);
        repeat (4) @(posedge clk);
        for (int round = 0; round < 2; round++) begin
            int          conn           = case_conn++;
            int          other          = case_conn++;
            int          dropped_before = refresh_dropped;
            int          routed_before  = refresh_routed;
            logic [23:0] edge_now       = round == 0 ? 24'hFFFFFD : 24'($urandom);
            logic [23:0] edges [4];
            int          conns [4];
            if (round == 0) begin
                edges = '{edge_now, edge_now + 24'd4, edge_now + 24'd2, edge_now};
                conns = '{conn, conn, conn, other};
            end else begin
                edges = '{edge_now + 24'd4, edge_now, edge_now, edge_now + 24'd2};
                conns = '{conn, conn, other, conn};
            end
            fill_link(1);
            @(negedge clk);
            foreach (edges[n])
                offer_refresh(conns[n], edges[n], 1);
            repeat (12) @(posedge clk);
            if (accepted[1].size() != 4 || offer[1].size() != 0)
                fail($sformatf("beyond_kept round %0d: %0d refreshes waiting, 4 intended", round, accepted[1].size()));
            @(negedge clk);
            offer_update(conn, edge_now + 24'd2, 1);
            repeat (12) @(posedge clk);
            if (refresh_dropped - dropped_before != 2)
                fail($sformatf("beyond_kept round %0d: %0d refreshes dropped, 2 intended", round,
                               refresh_dropped - dropped_before));
            hold_link[1] = 1'b0;
            drain(1000);
            if (refresh_routed - routed_before != 2)
                fail($sformatf("beyond_kept round %0d: %0d refreshes routed, 2 intended", round,
                               refresh_routed - routed_before));
        end
    endtask

    string name;

    initial begin
        if (!$value$plusargs("case=%s", name))
            name = "all";
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        @(posedge clk);
        if (upd_ready !== 1'b0 || ref_ready !== 1'b0)
            fail("ready high in the first cycle after reset");
        if (name == "all" || name == "patterns") begin
            fixed_patterns();
            none_up();
        end
        if (name == "all" || name == "merge")
            merge_five();
        if (name == "all" || name == "check")
            check_rule();
        if (name == "all" || name == "limit")
            two_limit();
        if (name == "all" || name == "move") begin
            move_off(4'b1101, DEAD);
            move_off(4'b1001, KEEP);
        end
        if (name == "all" || name == "toggling")
            toggling();
        if (name == "all" || name == "same_cycle_handover")
            same_cycle_handover();
        if (name == "all" || name == "refresh_overtakes_scan")
            refresh_overtakes_scan();
        if (name == "all" || name == "moved_kept")
            moved_kept();
        if (name == "all" || name == "beyond_kept")
            beyond_kept();
        $display("INFO checks kept/discarded: keep %0d/%0d dead %0d/%0d plain %0d/%0d other conn %0d/%0d other slot %0d/%0d",
                 outcome[KEEP][1], outcome[KEEP][0], outcome[DEAD][1], outcome[DEAD][0],
                 outcome[PLAIN][1], outcome[PLAIN][0], outcome[OTHER_CONN][1], outcome[OTHER_CONN][0],
                 outcome[OTHER_SLOT][1], outcome[OTHER_SLOT][0]);
        $display("INFO %0d moved, %0d cycles with two checked requests queued on a link", moved, at_limit);
        $display("INFO fastest update %0d cycles from input to transmit queue write, fastest request %0d cycles from pulse",
                 update_fastest, request_fastest);
        $display("INFO refreshes: %0d routed, %0d dropped by a handover, %0d withdrawn at the offer; %0d edge order pairs compared",
                 refresh_routed, refresh_dropped, refresh_withdrawn, order_checked);
        $display("%s scheduler %s latency %0d: routed %0d %0d %0d %0d per link, %0d requests away from their link, %0d errors",
                 errors == 0 ? "PASS" : "FAIL", name, LATENCY, routed[0], routed[1], routed[2], routed[3],
                 detours, errors);
        if (errors != 0)
            $fatal(1, "scheduler failed");
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "scheduler testbench timed out");
    end

endmodule
