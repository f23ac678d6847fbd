`timescale 1ns/1ps

module scheduler_tb;

    // DUT
    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         upd_valid = 1'b0;
    logic [9:0]   upd_conn = '0;
    logic [23:0]  upd_psn = '0;
    logic [1:0]   upd_link = '0;
    wire          upd_ready;
    logic         req_valid = 1'b0;
    logic [9:0]   req_conn = '0;
    logic [23:0]  req_psn = '0;
    logic [1:0]   req_link = '0;
    wire          req_ready;
    logic [3:0]   link_up = 4'b0000;
    wire  [3:0]   tx_upd_valid;
    wire  [143:0] tx_upd_payload;
    logic [3:0]   tx_upd_ready = '0;
    wire  [3:0]   tx_req_valid;
    wire  [143:0] tx_req_payload;
    logic [3:0]   tx_req_ready = '0;
    wire          mon_route;
    wire  [1:0]   mon_route_link;
    wire  [35:0]  mon_route_payload;

    scheduler dut (.*);

    always #6.25 clk = ~clk;

    // SETTINGS
    int           errors = 0;
    int           cycle = 0;
    int           ready_percent = 100;

    task automatic fail(string text);
        errors++;
        if (errors <= 20)
            $display("FAIL cycle %0d: %s", cycle, text);
    endtask

    // REFERENCE STATE
    // Items are {kind, preferred link, PSN, connection}, kind 1 update and 2 request.
    logic [37:0]  offer [2][$];          // still to offer, per kind
    logic [37:0]  accepted [2][$];       // accepted, not yet routed
    logic [35:0]  link_expect [8][$];    // per kind and link, routed payloads in order
    logic [3:0]   link_history [int];    // link_up sampled at each edge
    int           routed [4];
    int           detours = 0;

    function automatic int rule(int preferred, logic [3:0] up);
        for (int step = 0; step < 4; step++)
            if (up[(preferred + step) % 4])
                return (preferred + step) % 4;
        return -1;
    endfunction

    task automatic add_item(int kind, int conn, int psn, int preferred);
        logic [37:0] item;
        item = {kind[1:0], preferred[1:0], psn[23:0], conn[9:0]};
        offer[kind - 1].push_back(item);
    endtask

    // DRIVERS
    task automatic drive();
        if (upd_valid && upd_ready) begin
            accepted[0].push_back(offer[0].pop_front());
            upd_valid <= 1'b0;
        end
        if (req_valid && req_ready) begin
            accepted[1].push_back(offer[1].pop_front());
            req_valid <= 1'b0;
        end
        if (!(upd_valid && !upd_ready)) begin
            upd_valid <= offer[0].size() != 0;
            if (offer[0].size() != 0)
                {upd_link, upd_psn, upd_conn} <= offer[0][0][35:0];
        end
        if (!(req_valid && !req_ready)) begin
            req_valid <= offer[1].size() != 0;
            if (offer[1].size() != 0)
                {req_link, req_psn, req_conn} <= offer[1][0][35:0];
        end
        for (int k = 0; k < 4; k++) begin
            tx_upd_ready[k] <= !rst && $urandom_range(99) < ready_percent;
            tx_req_ready[k] <= !rst && $urandom_range(99) < ready_percent;
        end
    endtask

    // ROUTE MONITOR
    // A route reported at edge n was decided on the link_up sampled at edge n - 2.
    task automatic watch_routes();
        if (mon_route) begin
            int kind = mon_route_payload[1:0];
            logic [37:0] item;
            logic [3:0]  up;
            int want;
            if (kind != 1 && kind != 2) begin
                fail($sformatf("route of payload type %0d", kind));
                return;
            end
            if (accepted[kind - 1].size() == 0) begin
                fail("route with nothing accepted");
                return;
            end
            item = accepted[kind - 1].pop_front();
            if (mon_route_payload[35:2] !== {item[33:10], item[9:0]})
                fail($sformatf("routed payload %h, expected PSN %0d connection %0d", mon_route_payload,
                               item[33:10], item[9:0]));
            up = link_history.exists(cycle - 2) ? link_history[cycle - 2] : 4'b0000;
            want = rule(item[35:34], up);
            if (want != mon_route_link)
                fail($sformatf("kind %0d preferring link %0d with links up %b went to link %0d, expected %0d",
                               kind, item[35:34], up, mon_route_link, want));
            if (mon_route_link != item[35:34])
                detours++;
            link_expect[4 * (kind - 1) + mon_route_link].push_back(mon_route_payload);
            routed[mon_route_link]++;
        end
    endtask

    task automatic watch_links();
        for (int k = 0; k < 4; k++) begin
            if (tx_upd_valid[k] && tx_upd_ready[k]) begin
                if (link_expect[k].size() == 0)
                    fail($sformatf("link %0d sent an update that was never routed there", k));
                else if (tx_upd_payload[36*k +: 36] !== link_expect[k].pop_front())
                    fail($sformatf("link %0d update out of order", k));
            end
            if (tx_req_valid[k] && tx_req_ready[k]) begin
                if (link_expect[4 + k].size() == 0)
                    fail($sformatf("link %0d sent a request that was never routed there", k));
                else if (tx_req_payload[36*k +: 36] !== link_expect[4 + k].pop_front())
                    fail($sformatf("link %0d request out of order", k));
            end
        end
    endtask

    always @(posedge clk) begin
        link_history[cycle] = link_up;
        watch_routes();
        watch_links();
        drive();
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
        for (int q = 0; q < 8; q++)
            if (link_expect[q].size() != 0)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic drain(int limit);
        int waited = 0;
        while (!idle() && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail("items still queued at the end of the drain");
    endtask

    task automatic burst(int count, bit with_requests);
        for (int n = 0; n < count; n++) begin
            add_item(1, $urandom_range(1023), $urandom_range(24'hFFFFFF), $urandom_range(3));
            if (with_requests)
                add_item(2, $urandom_range(1023), $urandom_range(24'hFFFFFF), $urandom_range(3));
        end
    endtask

    // CASES
    task automatic fixed_patterns();
        logic [3:0] patterns [7] = '{4'b1111, 4'b1101, 4'b1001, 4'b0001, 4'b1000, 4'b0110, 4'b1011};
        foreach (patterns[p]) begin
            set_links(patterns[p]);
            repeat (4) @(posedge clk);
            burst(60, 1'b1);
            drain(2000);
        end
    endtask

    task automatic none_up();
        int routed_before = routed[0] + routed[1] + routed[2] + routed[3];
        set_links(4'b0000);
        repeat (4) @(posedge clk);
        burst(10, 1'b1);
        repeat (200) @(posedge clk);
        if (routed[0] + routed[1] + routed[2] + routed[3] != routed_before)
            fail("routed with no link up");
        set_links(4'b0100);
        drain(2000);
        if (routed[2] < 20)
            fail("waiting items did not leave on link 2 once it came up");
    endtask

    task automatic toggling();
        ready_percent = 60;
        burst(1500, 1'b1);
        while (!idle() && cycle < 200000) begin
            set_links(4'($urandom_range(15)));
            repeat ($urandom_range(30)) @(posedge clk);
        end
        set_links(4'b1111);
        drain(5000);
    endtask

    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        @(posedge clk);
        if (upd_ready !== 1'b0 || req_ready !== 1'b0)
            fail("ready high in the first cycle after reset");
        fixed_patterns();
        none_up();
        toggling();
        $display("%s scheduler: routed %0d %0d %0d %0d per link, %0d away from the preferred link, %0d errors",
                 errors == 0 ? "PASS" : "FAIL", routed[0], routed[1], routed[2], routed[3], detours, errors);
        if (errors != 0)
            $fatal(1, "scheduler failed");
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "scheduler testbench timed out");
    end

endmodule
