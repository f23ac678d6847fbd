`timescale 1ns/1ps

module steering_tb;

    // DUT
    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic [3:0]   ev_valid = '0;
    logic [255:0] ev_data = '0;
    wire  [3:0]   ev_ready;
    wire  [3:0]   bank_valid;
    wire  [263:0] bank_op;
    logic [3:0]   bank_ready = '0;
    logic         edge_valid = 1'b0;
    logic [4:0]   edge_line = '0;
    logic [23:0]  edge_psn = '0;
    wire          alloc_valid;
    wire  [4:0]   alloc_line;
    wire  [9:0]   alloc_conn;
    wire          miss_xoff;
    wire  [3:0]   mon_take;
    wire  [7:0]   mon_outcome;
    wire  [95:0]  mon_edge;
    wire  [19:0]  mon_line;

    steering dut (.*);

    always #6.25 clk = ~clk;

    // SETTINGS
    string      test_case;
    int         seed = 1;
    int         bank_mode = 1;          // 0 always ready, 1 one op per two cycles, 2 random stalls
    int         gap_percent = 0;        // chance that a lane leaves a cycle empty
    int         edge_period = 32;
    bit         gate_enabled = 1'b1;
    int         errors = 0;
    int         cycle = 0;

    localparam int WINDOW = 2048;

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

    // LANE STREAMS
    logic [63:0] lane_list [4][$];      // still to offer
    logic [63:0] lane_sent [4][$];      // accepted, not yet taken
    int          gate_stalls = 0;

    // REFERENCE STATE
    int          line_of [int];         // connection -> line
    int          conn_of [32];          // 32 entries, because Verilator loses queue pushes on arrays of 24
    bit          line_used [32];
    int          line_count = 0;
    int          tb_edge [32];
    int          edge_history [32][$];
    int          pending [longint];     // {connection, PSN} -> events not yet taken
    int          low_psn [int];         // lowest PSN of a connection that may still be pending
    int          top_psn [int];
    int          handle_next [4];
    logic [65:0] bank_expect [4][$];
    logic [44:0] park_expect [$];
    int          parked = 0;
    int          taken = 0;
    int          dispatched = 0;
    int          behind = 0;
    int          errored = 0;
    int          lane_taken [4];
    int          allocs = 0;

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

    // DRIVERS
    bit run_lanes = 1'b0;

    task automatic drive_lanes();
        for (int k = 0; k < 4; k++) begin
            if (ev_valid[k] && ev_ready[k]) begin
                lane_sent[k].push_back(lane_list[k].pop_front());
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

    // BANK MODEL
    task automatic bank_model();
        for (int b = 0; b < 4; b++) begin
            if (bank_valid[b] && bank_ready[b]) begin
                if (bank_expect[b].size() == 0)
                    fail($sformatf("bank %0d got op %h that steering never dispatched", b, bank_op[66*b +: 66]));
                else begin
                    logic [65:0] want = bank_expect[b].pop_front();
                    if (bank_op[66*b +: 66] !== want)
                        fail($sformatf("bank %0d got op %h, expected %h", b, bank_op[66*b +: 66], want));
                end
            end
            case (bank_mode)
                0: bank_ready[b] <= !rst;
                1: bank_ready[b] <= !rst && !(bank_valid[b] && bank_ready[b]);
                default: bank_ready[b] <= !rst && $urandom_range(99) < 40;
            endcase
        end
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

    // TAKE MONITOR
    task automatic watch_takes();
        if (!rst && miss_xoff !== (parked >= 256))
            fail($sformatf("miss_xoff %b with %0d parked", miss_xoff, parked));
        for (int k = 0; k < 4; k++) begin
            if (mon_take[k]) begin
                logic [63:0] word;
                int outcome = mon_outcome[2*k +: 2];
                int used    = mon_edge[24*k +: 24];
                int line    = mon_line[5*k +: 5];
                int kind, conn, psn, path, want;
                if (lane_sent[k].size() == 0) begin
                    fail($sformatf("lane %0d take with no event accepted", k));
                    continue;
                end
                word = lane_sent[k].pop_front();
                kind = word[1:0];
                conn = word[11:2];
                psn  = word[35:12];
                path = word[41:36];
                taken++;
                lane_taken[k]++;
                if (pending.exists(key(conn, psn)))
                    pending[key(conn, psn)]--;

                if (kind == 0)
                    want = 2;
                else if (!conn_known(conn))
                    want = (line_count == 24) ? 3 : -1;
                else begin
                    int d = distance(psn, used);
                    want = (d < WINDOW) ? 0 : (d >= 24'h800000) ? 1 : 2;
                    if (line != line_of[conn])
                        fail($sformatf("lane %0d conn %0d used line %0d, mapped to %0d", k, conn, line, line_of[conn]));
                    if (!was_broadcast(line_of[conn], used))
                        fail($sformatf("lane %0d conn %0d used edge %0d never broadcast (history %p)", k, conn, used, edge_history[line_of[conn]]));
                end
                if (outcome != want) begin
                    fail($sformatf("lane %0d conn %0d psn %0d type %0d edge %0d: outcome %0d, expected %0d",
                                   k, conn, psn, kind, used, outcome, want));
                    continue;
                end

                case (outcome)
                    0: begin
                        logic [65:0] op = '0;
                        bit stamped = (kind == 1 || kind == 2);
                        op[2:0]   = (kind == 3) ? 3'd2 : (kind == 2) ? 3'd1 : 3'd0;
                        op[7:3]   = line[4:0];
                        op[31:8]  = psn[23:0];
                        op[37:32] = path[5:0];
                        op[39:38] = k[1:0];
                        op[49:40] = conn[9:0];
                        op[63:50] = stamped ? handle_next[k][13:0] : 14'd0;
                        op[65:64] = stamped ? k[1:0] : 2'd0;
                        if (stamped)
                            handle_next[k] = (handle_next[k] == 12287) ? 0 : handle_next[k] + 1;
                        bank_expect[psn & 3].push_back(op);
                        dispatched++;
                    end
                    1: behind++;
                    2: errored++;
                    3: begin
                        logic [44:0] entry;
                        entry[2:0]   = (kind == 3) ? 3'd2 : (kind == 2) ? 3'd1 : 3'd0;
                        entry[26:3]  = psn[23:0];
                        entry[32:27] = path[5:0];
                        entry[34:33] = k[1:0];
                        entry[44:35] = conn[9:0];
                        if (used != 0)
                            fail($sformatf("parked event reports edge %0d", used));
                        park_expect.push_back(entry);
                        parked++;
                    end
                endcase
            end
        end
    endtask

    // SCAN STAND-IN
    // Each line's edge follows its oldest PSN still pending, a few cycles late.
    bit run_scan = 1'b0;

    task automatic scan_edges();
        edge_valid <= 1'b0;
        if (run_scan && cycle % edge_period < 24) begin
            int l = cycle % edge_period;
            if (line_used[l]) begin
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

    // One clocked process keeps the order of the reference updates fixed within a cycle.
    always @(posedge clk) begin
        watch_alloc();
        watch_takes();
        bank_model();
        drive_lanes();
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

    function automatic bit lanes_idle();
        for (int k = 0; k < 4; k++)
            if (lane_list[k].size() != 0 || lane_sent[k].size() != 0)
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit banks_idle();
        for (int b = 0; b < 4; b++)
            if (bank_expect[b].size() != 0)
                return 1'b0;
        return 1'b1;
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

    // TRAFFIC
    // Every PSN gets a send and an ACK; some sends are resent. Events land on random lanes, or on
    // lane PSN mod 4 when striped.
    task automatic spray(int connections, int psns, bit striped);
        int conns [$];
        int next_psn [int];
        for (int c = 0; c < connections; c++) begin
            conns.push_back(37 * c + 5);
            next_psn[37 * c + 5] = 0;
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

    // A 25th connection parks until the buffer is full, while cached traffic keeps moving.
    task automatic case_parked();
        int stuck_dispatches;
        run_lanes = 1'b1;
        for (int c = 0; c < 24; c++)
            add_event(c % 4, 1, 3 * c + 1, 0, 0);
        drain(400);
        for (int n = 0; n < 600; n++) begin
            add_event(0, (n % 3 == 2) ? 3 : 1, 999, n, n % 64);
            if (n < 100)
                add_event(1 + n % 3, 1, 999, 1000 + n, 7);
        end
        for (int n = 0; n < 300; n++)
            add_event(1 + n % 3, 3, 3 * (n % 24) + 1, n / 24, 1);
        repeat (3000) @(posedge clk);
        stuck_dispatches = dispatched;
        if (parked != 512)
            fail($sformatf("%0d events parked, expected 512 (buffer full)", parked));
        if (dut.miss_count != 512)
            fail($sformatf("miss buffer holds %0d, expected 512", dut.miss_count));
        if (lane_list[0].size() + lane_sent[0].size() != 188)
            fail($sformatf("lane 0 still holds %0d events, expected 188", lane_list[0].size() + lane_sent[0].size()));
        if (lane_list[1].size() + lane_list[2].size() + lane_list[3].size() != 0)
            fail("cached traffic on lanes 1 to 3 did not pass the parked connection");
        if (!banks_idle())
            fail("dispatched events did not reach their banks");
        for (int i = 0; i < 512; i++)
            if (dut.miss_store[i] !== park_expect[i])
                fail($sformatf("miss buffer entry %0d holds %h, expected %h", i, dut.miss_store[i], park_expect[i]));
        if (ev_ready[0])
            fail("lane 0 still ready with a full miss buffer");
        $display("PARKED: %0d parked, xoff %b, %0d dispatched past the parked connection",
                 parked, miss_xoff, stuck_dispatches);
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
        $display("WINDOW: %0d dispatched, %0d behind, %0d protocol errors, counters %0d and %0d",
                 dispatched, behind, errored, dut.count_behind, dut.count_error);
    endtask

    // MAIN
    initial begin
        if (!$value$plusargs("case=%s", test_case))
            test_case = "one_conn";
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        @(posedge clk);
        if (ev_ready !== 4'b0000)
            fail("ev_ready high in the first cycle after reset");
        case (test_case)
            "rate_striped": case_rate_striped();
            "one_conn":     case_one_conn();
            "lines_24":     case_lines_24();
            "stress":       case_stress();
            "same_cycle":   case_same_cycle();
            "parked":       case_parked();
            "window":       case_window();
            default:        fail($sformatf("unknown case %s", test_case));
        endcase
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
