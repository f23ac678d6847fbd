`timescale 1ps / 1ps

module fourstate_tb;

    // PINS
    reg         ref_clk = 1'b0;
    reg         reset_n = 1'b0;
    reg  [3:0]  rx_clk_p = 4'b0000;
    reg  [19:0] rx_lane_p = 20'd0;
    wire [3:0]  tx_clk_p;
    wire [7:0]  tx_lane_p;
    wire        sram_k;
    wire [20:0] sram_addr;
    wire [35:0] sram_dq;
    wire [3:0]  sram_bw_n;
    wire        sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cen_n, sram_zz;
    wire [3:0]  qspi_io;
    wire        irq_n;

    tracker_top dut (
        .rx_clk_p(rx_clk_p), .rx_lane_p(rx_lane_p), .tx_clk_p(tx_clk_p), .tx_lane_p(tx_lane_p),
        .sram_k(sram_k), .sram_addr(sram_addr), .sram_dq(sram_dq), .sram_bw_n(sram_bw_n),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
        .sram_oe_n(sram_oe_n), .sram_cen_n(sram_cen_n), .sram_zz(sram_zz),
        .ref_clk(ref_clk), .reset_n(reset_n), .qspi_sck(1'b0), .qspi_cs_n(1'b1), .qspi_io(qspi_io),
        .irq_n(irq_n)
    );

    // The board holds the SRAM data lines low while nothing drives them, so reads return zero words
    // and the bus is never left floating into the design.
    genvar dq;
    generate
        for (dq = 0; dq < 36; dq = dq + 1) begin : g_dq_pull
            pulldown (sram_dq[dq]);
        end
    endgenerate

    // REFERENCE CLOCK AND RESET
    localparam realtime RESET_RELEASE = 1000000.0;

    always #20000 ref_clk = ~ref_clk;

    initial #(RESET_RELEASE) reset_n = 1'b1;

    // ENGINE TRANSMITTERS
    // Every lane repeats the 16-bit training pattern, bit 0 first, on a 250 MHz forwarded
    // clock. Data changes half a bit after each clock edge, and each link starts at its own
    // phase.
    localparam [15:0] TRAIN_LANE = 16'h0F35;

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_engine
            integer bit_index = 0;

            initial begin
                #(300 + 700 * link);
                forever begin
                    rx_clk_p[link] = ~rx_clk_p[link];
                    #1000;
                    rx_lane_p[5*link +: 5] = {5{TRAIN_LANE[bit_index % 16]}};
                    bit_index = bit_index + 1;
                    #1000;
                end
            end
        end
    endgenerate

    // FAILURE LOG
    integer failures = 0;

    task report_unknown(input [8*32-1:0] name, input [255:0] value);
        begin
            failures = failures + 1;
            if (failures <= 20)
                $display("FAIL: %0s is %0h at %0.3f us", name, value, $realtime / 1.0e6);
        end
    endtask

    task known(input [8*32-1:0] name, input [255:0] value);
        if (^value === 1'bx)
            report_unknown(name, value);
    endtask

    // PIN CHECK
    // From the end of RESET_N, every output pin and the SRAM data bus must be 0 or 1, and the host
    // port, whose CS_N stays high, must leave qspi_io floating.
    reg pins_armed = 1'b0;

    always @(posedge reset_n) #40000 pins_armed = 1'b1;

    wire [44:0] control_pins = {tx_clk_p, tx_lane_p, sram_k, sram_addr, sram_bw_n, sram_ce_n, sram_we_n,
                                sram_adv_ld_n, sram_oe_n, sram_cen_n, sram_zz, irq_n};

    always @(control_pins or pins_armed)
        if (pins_armed) begin
            known("tx_clk_p", tx_clk_p);
            known("tx_lane_p", tx_lane_p);
            known("sram_k", sram_k);
            known("sram_addr", sram_addr);
            known("sram_bw_n", sram_bw_n);
            known("sram_ce_n", sram_ce_n);
            known("sram_we_n", sram_we_n);
            known("sram_adv_ld_n", sram_adv_ld_n);
            known("sram_oe_n", sram_oe_n);
            known("sram_cen_n", sram_cen_n);
            known("sram_zz", sram_zz);
            known("irq_n", irq_n);
        end

    always @(sram_dq or pins_armed)
        if (pins_armed)
            known("sram_dq", sram_dq);

    always @(qspi_io or pins_armed)
        if (pins_armed && qspi_io !== 4'bzzzz)
            report_unknown("qspi_io (must float)", qspi_io);

`ifndef NETLIST
    // CORE HANDSHAKES
    // Valid, ready and monitor strobes of every unit are sampled half a cycle after each
    // rising edge of their own clock, once the domain's reset has ended.
    wire core_clk = dut.u_core.core_clk;
    wire core_rst = dut.u_core.core_rst;

    always @(negedge core_clk)
        if (core_rst === 1'b0) begin
            known("ev_valid", dut.u_core.ev_valid);
            known("ev_ready", dut.u_core.ev_ready);
            known("link_up", dut.u_core.link_up);
            known("link_lost", dut.u_core.link_lost);
            known("peer_xoff", dut.u_core.peer_xoff);
            known("peer_retrain", dut.u_core.peer_retrain);
            known("fifo_xoff", dut.u_core.fifo_xoff);
            known("send_training", dut.u_core.send_training);
            known("bank_valid", dut.u_core.bank_valid);
            known("bank_ready", dut.u_core.bank_ready);
            known("edge_valid", dut.u_core.edge_valid);
            known("alloc_valid", dut.u_core.steer_alloc_valid);
            known("miss_xoff", dut.u_core.miss_xoff);
            known("scan_rd", dut.u_core.scan_rd);
            known("ack_valid", dut.u_core.ack_valid);
            known("release_valid", dut.u_core.release_valid);
            known("upd_valid", dut.u_core.upd_valid);
            known("upd_ready", dut.u_core.upd_ready);
            known("tx_upd_valid", dut.u_core.tx_upd_valid);
            known("tx_upd_ready", dut.u_core.tx_upd_ready);
            known("tx_req_valid", dut.u_core.tx_req_valid);
            known("tx_req_ready", dut.u_core.tx_req_ready);
            known("mon_steer_take", dut.u_core.mon_steer_take);
            known("mon_bank_valid", dut.u_core.mon_bank_valid);
            known("mon_scan_read", dut.u_core.mon_scan_read);
            known("mon_sweep", dut.u_core.mon_sweep);
            known("mon_route", dut.u_core.mon_route);
            known("tick", dut.u_core.tick);
            known("age_tick", dut.u_core.age_tick);
            known("take_valid", dut.u_core.take_valid);
            known("need_room", dut.u_core.need_room);
            known("cand_valid", dut.u_core.cand_valid);
            known("cand_ready", dut.u_core.cand_ready);
            known("rw_valid", dut.u_core.rw_valid);
            known("rw_ready", dut.u_core.rw_ready);
            known("mb_valid", dut.u_core.mb_valid);
            known("mb_ready", dut.u_core.mb_ready);
            known("map_remove_valid", dut.u_core.map_remove_valid);
            known("map_insert_valid", dut.u_core.map_insert_valid);
            known("park_xoff", dut.u_core.park_xoff);
            known("ref_valid", dut.u_core.ref_valid);
            known("sp_mon_valid", dut.u_core.sp_mon_valid);
            known("sram_cmd_valid", dut.u_core.sram_cmd_valid);
            known("sram_rd_valid", dut.u_core.sram_rd_valid);
            known("chk_valid", dut.u_core.chk_valid);
            known("mon_check", dut.u_core.mon_check);
            known("mon_ring_take", dut.u_core.mon_ring_take);
            known("mon_ring_release", dut.u_core.mon_ring_release);
            known("lost_walk", dut.u_core.lost_walk);
            known("host_answer_toggle", dut.u_core.host_answer_toggle);
            known("irq_n", dut.u_core.irq_n);
        end

    // Receive side strobes, from the end of core reset.
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_rx_check
            localparam [1:0] LINK = link;
            wire rx_clk = dut.u_core.rx_clk[link];
            wire [2:0] strobes = {dut.u_core.mon_rx_frame_valid[link], dut.u_core.mon_rx_frame_good[link],
                                  dut.u_core.mon_rx_frame_event[link]};

            always @(negedge rx_clk)
                if (core_rst === 1'b0)
                    known(LINK == 0 ? "u_rx0 mon_frame_valid/good/event" : LINK == 1 ? "u_rx1 mon_frame_valid/good/event" :
                          LINK == 2 ? "u_rx2 mon_frame_valid/good/event" : "u_rx3 mon_frame_valid/good/event", strobes);
        end
    endgenerate

    // Transmit side strobes and the frame they mark.
    wire [1:0] tx_clk = {dut.u_core.tx_clk_right, dut.u_core.tx_clk_left};
    wire [1:0] tx_rst = {dut.u_core.tx_rst_right, dut.u_core.tx_rst_left};

    generate
        for (link = 0; link < 4; link = link + 1) begin : g_tx_check
            localparam [1:0] LINK = link;
            wire        valid = dut.u_core.mon_tx_frame_valid[link];
            wire [47:0] frame = dut.u_core.mon_tx_frame[48*link +: 48];
            wire        discard = dut.u_core.mon_tx_req_discard[link];

            always @(negedge tx_clk[link / 2])
                if (tx_rst[link / 2] === 1'b0) begin
                    known(LINK == 0 ? "u_tx0 mon_frame_valid" : LINK == 1 ? "u_tx1 mon_frame_valid" :
                          LINK == 2 ? "u_tx2 mon_frame_valid" : "u_tx3 mon_frame_valid", valid);
                    if (valid === 1'b1)
                        known(LINK == 0 ? "u_tx0 mon_frame" : LINK == 1 ? "u_tx1 mon_frame" :
                              LINK == 2 ? "u_tx2 mon_frame" : "u_tx3 mon_frame", frame);
                    known(LINK == 0 ? "u_tx0 mon_req_discard" : LINK == 1 ? "u_tx1 mon_req_discard" :
                          LINK == 2 ? "u_tx2 mon_req_discard" : "u_tx3 mon_req_discard", discard);
                end
        end
    endgenerate
`endif

    // RUN
    // The run ends a fixed time after every receive link is up and every bank, handle ring and
    // connection context has cleared, which lets each transmit link finish its own training
    // frames and send idle frames.
    localparam realtime SETTLE = 5000000.0;
    realtime limit;
    reg [3:0] up_seen = 4'b0000;
    reg [3:0] ready_seen = 4'b0000;
    reg       units_seen = 1'b0;
    realtime done_at = 0.0;

    initial begin
        if (!$value$plusargs("limit_us=%f", limit))
            limit = 300.0;
        #1;
`ifndef NETLIST
        while ((up_seen != 4'hF || ready_seen != 4'hF || units_seen != 1'b1) && $realtime < limit * 1.0e6) begin
            @(negedge core_clk);
            if (core_rst === 1'b0) begin
                up_seen    = up_seen | (dut.u_core.link_up === 4'hF ? 4'hF : 4'h0);
                ready_seen = ready_seen | dut.u_core.bank_ready;
                units_seen = units_seen | (dut.u_core.mon_ring_ready === 4'hF && dut.u_core.mon_cache_ready === 1'b1);
            end
        end
        if (up_seen != 4'hF || ready_seen != 4'hF || units_seen != 1'b1) begin
            $display("FAIL: start-up did not finish in %0.1f us: link_up %b, banks ready %b, rings and cache %b",
                     limit, up_seen, ready_seen, units_seen);
            failures = failures + 1;
        end else begin
            done_at = $realtime;
            $display("start-up done at %0.3f us: every link up, every bank, ring and context cleared",
                     done_at / 1.0e6);
        end
`else
        #(limit * 1.0e6 - SETTLE);
        done_at = $realtime;
`endif
        #(SETTLE);
        summary;
        $finish;
    end

    task summary;
        begin
            $display("output pins at %0.3f us", $realtime / 1.0e6);
            $display("  tx_clk_p       %b", tx_clk_p);
            $display("  tx_lane_p      %b", tx_lane_p);
            $display("  sram_k         %b", sram_k);
            $display("  sram_addr      %b", sram_addr);
            $display("  sram_dq        %b", sram_dq);
            $display("  sram_bw_n      %b", sram_bw_n);
            $display("  sram_ce_n      %b", sram_ce_n);
            $display("  sram_we_n      %b", sram_we_n);
            $display("  sram_adv_ld_n  %b", sram_adv_ld_n);
            $display("  sram_oe_n      %b", sram_oe_n);
            $display("  sram_cen_n     %b", sram_cen_n);
            $display("  sram_zz        %b", sram_zz);
            $display("  qspi_io        %b", qspi_io);
            $display("  irq_n          %b", irq_n);
`ifndef NETLIST
            $display("core at %0.3f us: link_up %b, bank_ready %b, send_training %b, fifo_xoff %b, miss_xoff %b",
                     $realtime / 1.0e6, dut.u_core.link_up, dut.u_core.bank_ready, dut.u_core.send_training,
                     dut.u_core.fifo_xoff, dut.u_core.miss_xoff);
`endif
            if (failures == 0 && done_at > 0.0)
                $display("PASS: no unknown output or handshake after reset");
            else
                $display("FAIL: %0d unknown values after reset", failures);
        end
    endtask

endmodule
