// Tracker logic between the I/O cells: links, steering, banks, scan, timeouts, cache and scheduler.

`include "tracker_defs.vh"

module tracker_core (
    input  wire         core_clk,
    input  wire         core_rst,

    input  wire [3:0]   rx_clk,
    input  wire [79:0]  rx_data,        // link k in [20k+19:20k]

    input  wire         tx_clk_left,    // links 0 and 1
    input  wire         tx_rst_left,
    input  wire         tx_clk_right,   // links 2 and 3
    input  wire         tx_rst_right,
    output wire [31:0]  tx_data,        // link k in [8k+7:8k]

    // SRAM CONTROLLER, CORE SIDE
    output wire         sram_cmd_valid,
    output wire         sram_cmd_write,
    output wire [20:0]  sram_cmd_addr,
    output wire [35:0]  sram_cmd_data,
    output wire [3:0]   sram_cmd_tag,
    output wire         sram_cmd2_valid,
    output wire         sram_cmd2_write,
    output wire [20:0]  sram_cmd2_addr,
    output wire [35:0]  sram_cmd2_data,
    output wire [3:0]   sram_cmd2_tag,
    input  wire         sram_cmd_ready,
    input  wire         sram_rd_valid,
    input  wire [35:0]  sram_rd_data,
    input  wire [3:0]   sram_rd_tag,
    input  wire         sram_up,

    // HOST PORT, QSPI TARGET SIDE
    input  wire         host_request_toggle,
    input  wire         host_request_write,
    input  wire [15:0]  host_request_address,
    input  wire [31:0]  host_request_data,
    output wire         host_answer_toggle,
    output wire [31:0]  host_answer_data,
    output wire         host_core_ready,
    output wire         host_irq_active,
    output wire         irq_n
);

    // TIMERS
    wire [5:0]   tick_us;
    wire [7:0]   handle_timeout;
    wire [7:0]   path_silence;
    wire [7:0]   trail_timeout;
    wire [7:0]   edge_refresh;
    wire [7:0]   park_age;
    wire [7:0]   evict_idle;
    wire         timeouts_enable;

    wire         tick;
    wire         age_tick;
    wire [3:0]   xoff_to_peer;
    wire [3:0]   link_up;
    reg          xoff_held;

    // A link that is down carries no events, so our xoff toward it holds back no ACK and does not
    // stop ageing. A host link reset keeps that xoff up until the link relocks.
    always @(posedge core_clk)
        xoff_held <= |(xoff_to_peer & link_up);

    core_timers u_timers (
        .clk(core_clk), .rst(core_rst),
        .tick_us(tick_us), .xoff_held(xoff_held),
        .tick(tick), .age_tick(age_tick)
    );

    // RECEIVE LINKS
    wire [3:0]   ev_valid;
    wire [255:0] ev_data;
    wire [3:0]   ev_ready;
    wire [3:0]   peer_xoff;
    wire [3:0]   peer_retrain;
    wire [3:0]   fifo_xoff;
    wire [3:0]   link_lost;
    wire [3:0]   reset_request;
    wire [3:0]   mark_req;
    wire [3:0]   mark_done;
    wire [3:0]   rx_bad_frame;
    reg  [3:0]   loss_waiting;                 // lost, walk not yet started

    wire [3:0]   mon_rx_frame_valid;
    wire [3:0]   mon_rx_frame_good;
    wire [3:0]   mon_rx_frame_event;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_rx
            rx_link #(.LINK(k)) u_rx (
                .rx_clk(rx_clk[k]), .rx_data(rx_data[20*k +: 20]),
                .core_clk(core_clk), .core_rst(core_rst),
                .ev_valid(ev_valid[k]), .ev_data(ev_data[64*k +: 64]), .ev_ready(ev_ready[k]),
                .link_up(link_up[k]), .peer_xoff(peer_xoff[k]), .peer_retrain(peer_retrain[k]),
                .fifo_xoff(fifo_xoff[k]), .reset_request(reset_request[k]), .relock_hold(loss_waiting[k]),
                .link_lost(link_lost[k]),
                .mark_req(mark_req[k]), .mark_done(mark_done[k]), .bad_frame(rx_bad_frame[k]),
                .mon_frame_valid(mon_rx_frame_valid[k]), .mon_frame_good(mon_rx_frame_good[k]),
                .mon_frame_event(mon_rx_frame_event[k])
            );
        end
    endgenerate

    // LOST-LINK WALK START
    // A loss marks every receive FIFO at its write pointer. The lost plane's walk starts when all
    // four have been read past their marks and steering has given an outcome for every event read
    // before that, so every ACK that reached the pins before the loss is in a bank queue or the
    // miss buffer ahead of the first rewind. The lost link is marked as well, because it is down
    // from the start of its drain, and its events still in the FIFO are read by the drain. A link in
    // reset is idle and finishes its mark at once. The mark waits 24 cycles after the loss for the
    // frames still in the receive pipelines. A lost link stays in reset until its walk starts.
    // A FIFO whose head is a lost report that waits for this walk behind a full queue counts as
    // past its mark, because everything behind that head reached the pins after the engine saw a
    // loss, and the queue only empties once the walk has started.
    reg  [4:0]   mark_delay;
    reg          mark_pulse;
    reg          marks_pending;
    reg          outcomes_pending;
    reg  [3:0]   lost_walk;
    reg  [39:0]  popped;                       // events read from FIFO k, 10 bits each
    reg  [39:0]  decided;                      // steering outcomes of lane k
    reg  [39:0]  popped_at_mark;
    wire [3:0]   steer_ev_valid;
    wire [3:0]   steer_ev_ready;
    wire [3:0]   lane_pop = steer_ev_valid & steer_ev_ready;
    wire [3:0]   lane_decided;
    reg  [3:0]   lane_behind;
    wire [3:0]   lost_stuck;                   // head is a lost report that cannot move

    integer      lane;
    always @* begin
        for (lane = 0; lane < 4; lane = lane + 1)
            lane_behind[lane] = (popped_at_mark[10*lane +: 10] - decided[10*lane +: 10]) != 10'd0
                                && !(popped_at_mark[10*lane +: 10] - decided[10*lane +: 10] > 10'd512);
    end

    integer      count_lane;
    always @(posedge core_clk) begin
        if (core_rst) begin
            popped  <= 40'd0;
            decided <= 40'd0;
        end else
            for (count_lane = 0; count_lane < 4; count_lane = count_lane + 1) begin
                popped[10*count_lane +: 10]  <= popped[10*count_lane +: 10] + {9'd0, lane_pop[count_lane]};
                decided[10*count_lane +: 10] <= decided[10*count_lane +: 10] + {9'd0, lane_decided[count_lane]};
            end
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            loss_waiting     <= 4'd0;
            mark_delay       <= 5'd0;
            mark_pulse       <= 1'b0;
            marks_pending    <= 1'b0;
            outcomes_pending <= 1'b0;
            lost_walk        <= 4'd0;
        end else begin
            mark_pulse <= 1'b0;
            lost_walk  <= 4'd0;
            if (|link_lost) begin
                loss_waiting     <= loss_waiting | link_lost;
                mark_delay       <= 5'd24;
                marks_pending    <= 1'b0;
                outcomes_pending <= 1'b0;
            end else if (mark_delay != 5'd0) begin
                mark_delay <= mark_delay - 5'd1;
                if (mark_delay == 5'd1) begin
                    mark_pulse    <= 1'b1;
                    marks_pending <= 1'b1;
                end
            end else if (marks_pending && !mark_pulse && &(mark_done | lost_stuck)) begin
                marks_pending    <= 1'b0;
                outcomes_pending <= 1'b1;
                popped_at_mark   <= popped;
            end else if (outcomes_pending && lane_behind == 4'd0) begin
                outcomes_pending <= 1'b0;
                lost_walk        <= loss_waiting;
                loss_waiting     <= 4'd0;
            end
        end
    end

    assign mark_req = {4{mark_pulse}};

    // LOST SEND REPORTS
    // An honoured report is hidden from steering, and its FIFO is read only by the queue's take.
    wire         rings_ready;
    wire [3:0]   lost_window;
    wire [3:0]   lost_head;
    wire [3:0]   lost_take;
    wire         lost_valid;
    wire         lost_ready;
    wire [83:0]  lost_op;

    lost_reports u_lost (
        .clk(core_clk), .rst(core_rst),
        .ev_valid(ev_valid), .ev_data(ev_data), .rings_ready(rings_ready),
        .lost_head(lost_head), .lost_take(lost_take),
        .link_lost(link_lost), .link_up(link_up), .walk_waiting(loss_waiting),
        .lost_window(lost_window), .lost_stuck(lost_stuck),
        .lost_valid(lost_valid), .lost_ready(lost_ready), .lost_op(lost_op)
    );

    // STEERING
    // Steering takes no event until every ring has cleared its done bits after reset, so that no
    // send goes on without a handle. The receive FIFOs hold the events meanwhile.
    assign steer_ev_valid = ev_valid & ~lost_head & {4{rings_ready}};
    assign ev_ready       = steer_ev_ready & ~lost_head & {4{rings_ready}} | lost_take;

    wire [3:0]   bank_valid;
    wire [335:0] bank_op;
    wire [3:0]   bank_ready;
    wire         edge_valid;
    wire [4:0]   edge_line;
    wire [23:0]  edge_psn;
    wire         steer_alloc_valid;
    wire [4:0]   steer_alloc_line;
    wire [9:0]   steer_alloc_conn;
    wire         miss_xoff;

    wire         rw_valid;
    wire [83:0]  rw_op;
    wire [7:0]   rw_ring_order;
    wire         rw_ready;

    wire [55:0]  ring_head;
    wire [3:0]   room_send;
    wire [3:0]   room_rewind;
    wire [3:0]   take_valid;
    wire [39:0]  take_conn;
    wire [43:0]  take_slot;
    wire [15:0]  take_path;
    wire [3:0]   take_rewind;
    wire [3:0]   need_room;
    wire [3:0]   handback_valid;
    wire [55:0]  handback_handle;

    wire         mb_valid;
    wire [83:0]  mb_op;
    wire [9:0]   mon_mb_index;
    wire         mb_ready;
    wire [9:0]   mb_read_index;

    wire         map_remove_valid;
    wire [4:0]   map_remove_line;
    wire         map_insert_valid;
    wire [4:0]   map_insert_line;
    wire [9:0]   map_insert_conn;
    wire [23:0]  map_insert_edge;
    wire         mon_insert_done;
    wire         mon_insert_behind;
    wire [23:0]  line_busy;
    wire [63:0]  path_ack;
    wire [63:0]  path_send;

    wire [3:0]   mon_steer_take;
    wire [7:0]   mon_steer_outcome;
    wire [95:0]  mon_steer_edge;
    wire [19:0]  mon_steer_line;
    wire         mon_rw_valid;
    wire         mon_rw_parked;
    wire         mon_rw_direct;
    wire         drw_valid;
    wire [83:0]  drw_op;
    wire         drw_ready;
    wire         park_credit_valid;
    wire [1:0]   park_credit_link;
    wire [7:0]   parked_count;
    wire [9:0]   mb_count;
    wire [83:0]  mon_rw_op;
    wire         mon_park_valid;
    wire [2:0]   mon_park_lane;
    wire [9:0]   mon_park_index;
    wire [83:0]  mon_park_op;
    wire [23:0]  mon_behind;
    wire [3:0]   mon_nohandle;

    assign lane_decided = mon_steer_take;

    steering u_steering (
        .clk(core_clk), .rst(core_rst),
        .ev_valid(steer_ev_valid), .ev_data(ev_data), .ev_ready(steer_ev_ready),
        .rw_valid(rw_valid), .rw_op(rw_op), .rw_ring_order(rw_ring_order), .rw_ready(rw_ready),
        .bank_valid(bank_valid), .bank_op(bank_op), .bank_ready(bank_ready),
        .head(ring_head), .room_send(room_send), .room_rewind(room_rewind),
        .take_valid(take_valid), .take_conn(take_conn), .take_slot(take_slot), .take_path(take_path),
        .take_rewind(take_rewind), .need_room(need_room),
        .release_valid(handback_valid), .release_handle(handback_handle),
        .drw_valid(drw_valid), .drw_op(drw_op), .drw_ready(drw_ready),
        .park_credit_valid(park_credit_valid), .park_credit_link(park_credit_link),
        .parked_count(parked_count),
        .mb_valid(mb_valid), .mb_op(mb_op), .mb_index(mon_mb_index), .mb_ready(mb_ready),
        .mb_read_index(mb_read_index), .mb_count(mb_count), .miss_xoff(miss_xoff),
        .edge_valid(edge_valid), .edge_line(edge_line), .edge_psn(edge_psn),
        .alloc_valid(steer_alloc_valid), .alloc_line(steer_alloc_line), .alloc_conn(steer_alloc_conn),
        .map_remove_valid(map_remove_valid), .map_remove_line(map_remove_line),
        .map_insert_valid(map_insert_valid), .map_insert_line(map_insert_line),
        .map_insert_conn(map_insert_conn), .map_insert_edge(map_insert_edge),
        .insert_done(mon_insert_done), .insert_behind(mon_insert_behind), .line_busy(line_busy),
        .path_ack(path_ack), .path_send(path_send),
        .mon_take(mon_steer_take), .mon_outcome(mon_steer_outcome),
        .mon_edge(mon_steer_edge), .mon_line(mon_steer_line),
        .mon_rw_valid(mon_rw_valid), .mon_rw_parked(mon_rw_parked), .mon_rw_direct(mon_rw_direct),
        .mon_rw_op(mon_rw_op),
        .mon_park_valid(mon_park_valid), .mon_park_lane(mon_park_lane),
        .mon_park_index(mon_park_index), .mon_park_op(mon_park_op), .mon_behind(mon_behind),
        .mon_nohandle(mon_nohandle)
    );

    // SLOT-TABLE BANKS
    wire         sp_mon_valid;                 // SRAM-path commits of the cache controller
    wire [83:0]  sp_mon_op;
    wire [3:0]   sp_mon_decision;
    wire         scan_rd;
    wire [8:0]   scan_addr;
    wire [127:0] scan_data;
    wire [1535:0] word_ones;
    wire [1535:0] word_zeros;
    wire [3:0]   ack_valid;
    wire [19:0]  ack_line;
    wire [7:0]   ack_link;
    wire [3:0]   release_valid;
    wire [7:0]   release_ring;
    wire [55:0]  release_handle;
    wire [3:0]   orphan_valid;
    wire [7:0]   orphan_ring;
    wire [55:0]  orphan_handle;
    wire [3:0]   bank_req_valid;
    wire [39:0]  bank_req_conn;
    wire [95:0]  bank_req_psn;
    wire [7:0]   bank_req_ring;
    wire [55:0]  bank_req_handle;
    wire [7:0]   bank_req_link;
    wire [3:0]   aux_valid;
    wire [335:0] aux_op;
    wire [3:0]   aux_ready;
    wire [3:0]   ret_valid;
    wire [19:0]  ret_line;
    wire [43:0]  ret_psn;
    wire [115:0] ret_data;
    wire [3:0]   ret_bad;

    wire [3:0]   mon_bank_valid;
    wire [335:0] mon_bank_op;
    wire [15:0]  mon_bank_decision;
    wire [115:0] mon_bank_old;
    wire [115:0] mon_bank_new;
    wire [7:0]   mon_bank_ecc;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank
            slot_bank #(.BANK(k)) u_bank (
                .clk(core_clk), .rst(core_rst),
                .in_valid(bank_valid[k]), .in_op(bank_op[84*k +: 84]), .in_ready(bank_ready[k]),
                .aux_valid(aux_valid[k]), .aux_op(aux_op[84*k +: 84]), .aux_ready(aux_ready[k]),
                .scan_rd(scan_rd), .scan_addr(scan_addr), .scan_data(scan_data[32*k +: 32]),
                .word_ones(word_ones[384*k +: 384]), .word_zeros(word_zeros[384*k +: 384]),
                .ack_valid(ack_valid[k]), .ack_line(ack_line[5*k +: 5]), .ack_link(ack_link[2*k +: 2]),
                .release_valid(release_valid[k]), .release_ring(release_ring[2*k +: 2]),
                .release_handle(release_handle[14*k +: 14]),
                .orphan_valid(orphan_valid[k]), .orphan_ring(orphan_ring[2*k +: 2]),
                .orphan_handle(orphan_handle[14*k +: 14]),
                .req_valid(bank_req_valid[k]), .req_conn(bank_req_conn[10*k +: 10]),
                .req_psn(bank_req_psn[24*k +: 24]), .req_ring(bank_req_ring[2*k +: 2]),
                .req_handle(bank_req_handle[14*k +: 14]), .req_link(bank_req_link[2*k +: 2]),
                .ret_valid(ret_valid[k]), .ret_line(ret_line[5*k +: 5]), .ret_psn(ret_psn[11*k +: 11]),
                .ret_data(ret_data[29*k +: 29]), .ret_bad(ret_bad[k]),
                .mon_valid(mon_bank_valid[k]), .mon_op(mon_bank_op[84*k +: 84]),
                .mon_decision(mon_bank_decision[4*k +: 4]), .mon_old(mon_bank_old[29*k +: 29]),
                .mon_new(mon_bank_new[29*k +: 29]), .mon_ecc(mon_bank_ecc[2*k +: 2])
            );
        end
    endgenerate

    // WINDOW-ADVANCE SCAN
    wire         upd_valid;
    wire [9:0]   upd_conn;
    wire [23:0]  upd_psn;
    wire [1:0]   upd_link;
    wire         upd_ready;
    wire         scan_alloc_valid;
    wire [4:0]   scan_alloc_line;
    wire [9:0]   scan_alloc_conn;
    wire [23:0]  scan_alloc_edge;
    wire         scan_alloc_pending;
    wire         scan_evict_valid;
    wire [4:0]   scan_evict_line;
    wire         scan_evict_done;

    wire         mon_scan_read;
    wire [4:0]   mon_scan_read_line;
    wire         mon_sweep;
    wire [4:0]   mon_sweep_line;
    wire [23:0]  mon_sweep_old;
    wire [23:0]  mon_sweep_new;
    wire [1:0]   mon_sweep_link;

    window_scan u_scan (
        .clk(core_clk), .rst(core_rst),
        .alloc_valid(scan_alloc_valid), .alloc_line(scan_alloc_line), .alloc_conn(scan_alloc_conn),
        .alloc_edge(scan_alloc_edge), .alloc_pending(scan_alloc_pending),
        .evict_valid(scan_evict_valid), .evict_line(scan_evict_line), .evict_done(scan_evict_done),
        .ack_valid(ack_valid), .ack_line(ack_line), .ack_link(ack_link),
        .scan_rd(scan_rd), .scan_addr(scan_addr), .scan_data(scan_data),
        .word_ones(word_ones), .word_zeros(word_zeros),
        .edge_valid(edge_valid), .edge_line(edge_line), .edge_psn(edge_psn),
        .upd_valid(upd_valid), .upd_conn(upd_conn), .upd_psn(upd_psn), .upd_link(upd_link),
        .upd_ready(upd_ready),
        .mon_read(mon_scan_read), .mon_read_line(mon_scan_read_line),
        .mon_sweep(mon_sweep), .mon_sweep_line(mon_sweep_line),
        .mon_sweep_old(mon_sweep_old), .mon_sweep_new(mon_sweep_new), .mon_sweep_link(mon_sweep_link)
    );

    // PATH TIMEOUT MANAGERS
    wire [3:0]   cand_valid;
    wire [3:0]   cand_ready;
    wire [55:0]  cand_handle;
    wire [39:0]  cand_conn;
    wire [43:0]  cand_slot;
    wire [23:0]  cand_path;
    wire [3:0]   cand_whole;
    wire [7:0]   cand_reason;

    wire [3:0]   chk_valid;
    wire [55:0]  chk_handle;
    wire [3:0]   chk_ready;
    wire [3:0]   chk_done;
    wire [3:0]   chk_live;
    wire [3:0]   chk_rewind;
    wire [39:0]  chk_conn;
    wire [43:0]  chk_slot;

    wire [3:0]   ring_orphan_valid;
    wire [55:0]  ring_orphan_handle;
    wire [3:0]   ring_orphan_ready;
    wire [3:0]   early_done;
    wire [3:0]   early_pending;
    wire [55:0]  early_handle;

    wire         sp_rel_valid;
    wire [1:0]   sp_rel_ring;
    wire [13:0]  sp_rel_handle;

    wire [3:0]   mon_ring_take;
    wire [55:0]  mon_ring_take_handle;
    wire [103:0] mon_ring_take_entry;
    wire [7:0]   mon_ring_release;
    wire [111:0] mon_ring_release_handle;
    wire [3:0]   mon_ring_cand;
    wire [55:0]  mon_ring_head;
    wire [55:0]  mon_ring_tail;
    wire [7:0]   mon_ring_walk;
    wire [3:0]   mon_ring_silence_start;
    wire [63:0]  mon_ring_silence_paths;
    wire [3:0]   mon_ring_ready;

    assign rings_ready = &mon_ring_ready;
    wire [3:0]   mon_ring_overflow;
    wire [3:0]   mon_ring_orphan_accept;
    wire [3:0]   mon_ring_orphan_refuse;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_ring
            // Release sources: banks 0 to 3, the SRAM path and steering's hand-back
            wire [5:0]  rel_valid;
            wire [83:0] rel_handle;
            genvar b;
            for (b = 0; b < 4; b = b + 1) begin : g_source
                assign rel_valid[b]          = release_valid[b] && release_ring[2*b +: 2] == k;
                assign rel_handle[14*b +: 14] = release_handle[14*b +: 14];
            end
            assign rel_valid[4]       = sp_rel_valid && sp_rel_ring == k;
            assign rel_handle[69:56]  = sp_rel_handle;
            assign rel_valid[5]       = handback_valid[k];
            assign rel_handle[83:70]  = handback_handle[14*k +: 14];

            timeout_manager #(.PLANE(k)) u_manager (
                .clk(core_clk), .rst(core_rst),
                .take_valid(take_valid[k]), .take_conn(take_conn[10*k +: 10]),
                .take_slot(take_slot[11*k +: 11]), .take_path(take_path[4*k +: 4]),
                .take_rewind(take_rewind[k]), .head(ring_head[14*k +: 14]),
                .room_send(room_send[k]), .room_rewind(room_rewind[k]),
                .rel_valid(rel_valid), .rel_handle(rel_handle),
                .orphan_valid(ring_orphan_valid[k]), .orphan_handle(ring_orphan_handle[14*k +: 14]),
                .orphan_ready(ring_orphan_ready[k]),
                .chk_valid(chk_valid[k]), .chk_handle(chk_handle[14*k +: 14]), .chk_ready(chk_ready[k]),
                .chk_done(chk_done[k]), .chk_live(chk_live[k]), .chk_rewind(chk_rewind[k]),
                .chk_conn(chk_conn[10*k +: 10]), .chk_slot(chk_slot[11*k +: 11]),
                .cand_valid(cand_valid[k]), .cand_ready(cand_ready[k]),
                .cand_handle(cand_handle[14*k +: 14]), .cand_conn(cand_conn[10*k +: 10]),
                .cand_slot(cand_slot[11*k +: 11]), .cand_path(cand_path[6*k +: 6]),
                .cand_whole(cand_whole[k]), .cand_reason(cand_reason[2*k +: 2]),
                .age_tick(age_tick), .handle_timeout(handle_timeout), .path_silence(path_silence),
                .path_ack(path_ack[16*k +: 16]), .path_send(path_send[16*k +: 16]),
                .lost_walk(lost_walk[k]), .need_room(need_room[k]), .early_done(early_done[k]),
                .early_pending(early_pending[k]), .early_handle(early_handle[14*k +: 14]),
                .mon_take_valid(mon_ring_take[k]), .mon_take_handle(mon_ring_take_handle[14*k +: 14]),
                .mon_take_entry(mon_ring_take_entry[26*k +: 26]),
                .mon_release_valid(mon_ring_release[2*k +: 2]),
                .mon_release_handle(mon_ring_release_handle[28*k +: 28]),
                .mon_cand_valid(mon_ring_cand[k]), .mon_head(mon_ring_head[14*k +: 14]),
                .mon_tail(mon_ring_tail[14*k +: 14]), .mon_walk(mon_ring_walk[2*k +: 2]),
                .mon_silence_start(mon_ring_silence_start[k]),
                .mon_silence_paths(mon_ring_silence_paths[16*k +: 16]),
                .mon_ready(mon_ring_ready[k]), .mon_overflow(mon_ring_overflow[k]),
                .mon_orphan_accept(mon_ring_orphan_accept[k]),
                .mon_orphan_refuse(mon_ring_orphan_refuse[k])
            );
        end
    endgenerate

    // ORPHAN HANDLES
    wire         sp_orphan_valid;
    wire [1:0]   sp_orphan_ring;
    wire [13:0]  sp_orphan_handle;
    wire         mon_orphan_overflow;

    orphan_queue #(.SOURCES(5)) u_orphans (
        .clk(core_clk), .rst(core_rst),
        .in_valid({sp_orphan_valid, orphan_valid}),
        .in_ring({sp_orphan_ring, orphan_ring}),
        .in_handle({sp_orphan_handle, orphan_handle}),
        .out_valid(ring_orphan_valid), .out_handle(ring_orphan_handle), .out_ready(ring_orphan_ready),
        .overflow(mon_orphan_overflow)
    );

    // EARLY REWIND COMMITS
    // A manager issues its next early rewind only after the commit of the one before, acted or
    // skipped, which it cannot see from releases alone.
    wire [419:0] commit_op    = {sp_mon_op, mon_bank_op};
    wire [4:0]   commit_valid = {sp_mon_valid, mon_bank_valid};
    reg  [3:0]   early_seen;
    integer      ring_index, source;

    always @* begin
        early_seen = 4'd0;
        for (ring_index = 0; ring_index < 4; ring_index = ring_index + 1)
            for (source = 0; source < 5; source = source + 1)
                if (commit_valid[source] && early_pending[ring_index]
                    && commit_op[84*source +: 3] == `OPC_REWIND
                    && commit_op[84*source + 80 +: 2] == ring_index[1:0]
                    && commit_op[84*source + 66 +: 14] == early_handle[14*ring_index +: 14])
                    early_seen[ring_index] = 1'b1;
    end

    reg  [3:0]   early_done_reg;

    always @(posedge core_clk)
        early_done_reg <= core_rst ? 4'd0 : early_seen;

    assign early_done = early_done_reg;

    // REWIND ARBITER
    wire [9:0]   ctx_rd_conn;
    wire [23:0]  ctx_rd_edge;
    wire         bs_valid;
    wire [83:0]  bs_op;
    wire         bs_ready;
    wire         req_done_valid;
    wire [1:0]   req_done_link;
    wire [3:0]   replay_ok;
    wire         replay_take_valid;
    wire [1:0]   replay_take_link;
    wire [3:0]   route_live;


    wire         mon_issue_valid;
    wire [2:0]   mon_issue_source;
    wire [1:0]   mon_issue_link;
    wire [31:0]  mon_in_flight;

    // The walker's backstop and the lost reports share the check input and take turns when both
    // wait. A backstop may be withdrawn before it is taken.
    reg          lost_first;
    wire         check_lost  = lost_valid && (!bs_valid || lost_first);
    wire         check_valid = bs_valid || lost_valid;
    wire [83:0]  check_op    = check_lost ? lost_op : bs_op;
    wire         check_ready;
    wire         lost_drop;
    wire [83:0]  lost_drop_op;
    wire         lost_drop_behind;

    assign bs_ready   = check_ready & ~check_lost;
    assign lost_ready = check_ready & check_lost;

    always @(posedge core_clk)
        if (core_rst)
            lost_first <= 1'b0;
        else if (check_valid && check_ready)
            lost_first <= !check_lost;

    rewind_arbiter u_rewinds (
        .clk(core_clk), .rst(core_rst),
        .cand_valid(cand_valid), .cand_ready(cand_ready), .cand_handle(cand_handle),
        .cand_conn(cand_conn), .cand_slot(cand_slot), .cand_path(cand_path),
        .cand_whole(cand_whole), .cand_reason(cand_reason),
        .bs_valid(check_valid), .bs_ready(check_ready), .bs_op(check_op), .bs_lost(check_lost),
        .lost_drop(lost_drop), .lost_drop_behind(lost_drop_behind), .lost_drop_op(lost_drop_op),
        .link_live(route_live),
        .ctx_rd_conn(ctx_rd_conn), .ctx_rd_edge(ctx_rd_edge),
        .commit_valid({sp_mon_valid, mon_bank_valid}),
        .commit_decision({sp_mon_decision, mon_bank_decision}),
        .commit_link({sp_mon_op[`OP_LINK], mon_bank_op[84*3+39 -: 2], mon_bank_op[84*2+39 -: 2],
                      mon_bank_op[84*1+39 -: 2], mon_bank_op[39:38]}),
        .req_done_valid(req_done_valid), .req_done_link(req_done_link),
        .park_credit_valid(park_credit_valid), .park_credit_link(park_credit_link),
        .parked_count(parked_count), .miss_count(mb_count),
        .replay_ok(replay_ok), .replay_take_valid(replay_take_valid), .replay_take_link(replay_take_link),
        .rw_valid(rw_valid), .rw_ready(rw_ready), .rw_op(rw_op), .rw_ring_order(rw_ring_order),
        .mon_issue_valid(mon_issue_valid), .mon_issue_source(mon_issue_source),
        .mon_issue_link(mon_issue_link), .mon_in_flight(mon_in_flight)
    );

    // CONNECTION CACHE
    wire         mon_cache_ready;
    wire         park_xoff;
    wire         ref_valid;
    wire [9:0]   ref_conn;
    wire [23:0]  ref_psn;
    wire [1:0]   ref_link;
    wire         ref_ready;
    wire [3:0]   link_dead;
    wire         record_valid;
    wire [9:0]   record_conn;
    wire [1:0]   record_link;

    wire         sp_req_valid;
    wire [9:0]   sp_req_conn;
    wire [23:0]  sp_req_psn;
    wire [1:0]   sp_req_ring;
    wire [13:0]  sp_req_handle;
    wire [1:0]   sp_req_link;

    wire [28:0]  mon_sp_old;
    wire [28:0]  mon_sp_new;
    wire [1:0]   mon_sp_ecc;
    wire [1:0]   mon_sp_window;
    wire         mon_replay;
    wire         mon_evict_start;
    wire         mon_evict_end;
    wire [4:0]   mon_evict_line;
    wire [9:0]   mon_evict_old;
    wire [9:0]   mon_evict_new;
    wire         mon_demand;
    wire [9:0]   mon_demand_conn;
    wire         mon_zero;
    wire [9:0]   mon_zero_conn;

    wire [31:0]  cnt_fill_corrected;
    wire [31:0]  cnt_fill_uncorrectable;
    wire [31:0]  cnt_evict_corrected;
    wire [31:0]  cnt_evict_uncorrectable;
    wire [31:0]  cnt_rmw_corrected;
    wire [31:0]  cnt_rmw_uncorrectable;
    wire [31:0]  mon_cnt_evictions;
    wire [31:0]  mon_cnt_behind;
    wire [31:0]  mon_cnt_beyond;

    wire [7:0]   control_upper;
    wire [7:0]   scrub_interval;
    wire [31:0]  scrub_corrected;
    wire [31:0]  scrub_uncorrectable;
    wire [20:0]  scrub_error_address;
    wire [20:0]  scrub_position;
    wire [31:0]  scrub_passes;
    wire         scrub_error;

    conn_cache u_cache (
        .clk(core_clk), .rst(core_rst), .ready(mon_cache_ready),
        .tick(tick), .age_tick(age_tick),
        .trail_timeout(trail_timeout), .edge_refresh(edge_refresh), .park_age(park_age),
        .evict_idle(evict_idle),
        .alloc_valid(steer_alloc_valid), .alloc_line(steer_alloc_line), .alloc_conn(steer_alloc_conn),
        .take_valid(mon_steer_take), .take_outcome(mon_steer_outcome), .take_line(mon_steer_line),
        .line_busy(line_busy),
        .map_remove_valid(map_remove_valid), .map_remove_line(map_remove_line),
        .map_insert_valid(map_insert_valid), .map_insert_line(map_insert_line),
        .map_insert_conn(map_insert_conn), .map_insert_edge(map_insert_edge),
        .mb_valid(mb_valid), .mb_op(mb_op), .mb_ready(mb_ready), .mb_done_index(mb_read_index),
        .park_xoff(park_xoff), .timeouts_enable(timeouts_enable),
        .replay_ok(replay_ok), .replay_take_valid(replay_take_valid), .replay_take_link(replay_take_link),
        .edge_valid(edge_valid), .edge_line(edge_line), .edge_psn(edge_psn),
        .upd_valid(upd_valid), .upd_ready(upd_ready), .upd_conn(upd_conn),
        .scan_alloc_valid(scan_alloc_valid), .scan_alloc_line(scan_alloc_line),
        .scan_alloc_conn(scan_alloc_conn), .scan_alloc_edge(scan_alloc_edge),
        .scan_alloc_pending(scan_alloc_pending),
        .scan_evict_valid(scan_evict_valid), .scan_evict_line(scan_evict_line),
        .scan_evict_done(scan_evict_done),
        .mon_valid(mon_bank_valid), .mon_op(mon_bank_op), .mon_decision(mon_bank_decision),
        .mon_ecc(mon_bank_ecc),
        .aux_valid(aux_valid), .aux_op(aux_op), .aux_ready(aux_ready),
        .ret_valid(ret_valid), .ret_line(ret_line), .ret_psn(ret_psn), .ret_data(ret_data),
        .ret_bad(ret_bad),
        .ctx_rd_conn(ctx_rd_conn), .ctx_rd_edge(ctx_rd_edge),
        .bs_valid(bs_valid), .bs_op(bs_op), .bs_ready(bs_ready),
        .drw_valid(drw_valid), .drw_op(drw_op), .drw_ready(drw_ready),
        .ref_valid(ref_valid), .ref_conn(ref_conn), .ref_psn(ref_psn), .ref_link(ref_link),
        .ref_ready(ref_ready), .route_valid(record_valid), .route_conn(record_conn),
        .route_link(record_link), .link_live(route_live), .link_dead(link_dead),
        .rel_valid(sp_rel_valid), .rel_ring(sp_rel_ring), .rel_handle(sp_rel_handle),
        .orphan_valid(sp_orphan_valid), .orphan_ring(sp_orphan_ring), .orphan_handle(sp_orphan_handle),
        .req_valid(sp_req_valid), .req_conn(sp_req_conn), .req_psn(sp_req_psn), .req_ring(sp_req_ring),
        .req_handle(sp_req_handle), .req_link(sp_req_link),
        .cmd_valid(sram_cmd_valid), .cmd_write(sram_cmd_write), .cmd_addr(sram_cmd_addr),
        .cmd_data(sram_cmd_data), .cmd_tag(sram_cmd_tag),
        .cmd2_valid(sram_cmd2_valid), .cmd2_write(sram_cmd2_write), .cmd2_addr(sram_cmd2_addr),
        .cmd2_data(sram_cmd2_data), .cmd2_tag(sram_cmd2_tag), .cmd_ready(sram_cmd_ready),
        .rd_valid(sram_rd_valid), .rd_data(sram_rd_data), .rd_tag(sram_rd_tag),
        .cnt_fill_corrected(cnt_fill_corrected), .cnt_fill_uncorrectable(cnt_fill_uncorrectable),
        .cnt_evict_corrected(cnt_evict_corrected), .cnt_evict_uncorrectable(cnt_evict_uncorrectable),
        .cnt_rmw_corrected(cnt_rmw_corrected), .cnt_rmw_uncorrectable(cnt_rmw_uncorrectable),
        .cnt_evictions(mon_cnt_evictions), .cnt_behind(mon_cnt_behind), .cnt_beyond(mon_cnt_beyond),
        .scrub_enable(control_upper[0]), .scrub_interval(scrub_interval),
        .scrub_corrected(scrub_corrected), .scrub_uncorrectable(scrub_uncorrectable),
        .scrub_error_address(scrub_error_address), .scrub_position(scrub_position),
        .scrub_passes(scrub_passes), .scrub_error(scrub_error),
        .mon_sp_valid(sp_mon_valid), .mon_sp_op(sp_mon_op), .mon_sp_decision(sp_mon_decision),
        .mon_sp_old(mon_sp_old), .mon_sp_new(mon_sp_new), .mon_sp_ecc(mon_sp_ecc),
        .mon_sp_window(mon_sp_window), .mon_replay(mon_replay),
        .mon_evict_start(mon_evict_start), .mon_evict_end(mon_evict_end),
        .mon_evict_line(mon_evict_line), .mon_evict_old(mon_evict_old), .mon_evict_new(mon_evict_new),
        .mon_demand(mon_demand), .mon_demand_conn(mon_demand_conn),
        .mon_zero(mon_zero), .mon_zero_conn(mon_zero_conn)
    );

    // SCHEDULER
    wire [3:0]   tx_upd_valid;
    wire [143:0] tx_upd_payload;
    wire [3:0]   tx_upd_ready;
    wire [3:0]   tx_req_valid;
    wire [143:0] tx_req_payload;
    wire [3:0]   tx_req_ready;
    wire [19:0]  tx_req_level;

    wire         mon_route;
    wire [1:0]   mon_route_link;
    wire [35:0]  mon_route_payload;
    wire [1:0]   mon_route_ring;
    wire [13:0]  mon_route_handle;
    wire         mon_route_moved;
    wire [1:0]   mon_route_from;
    wire         mon_check;
    wire [1:0]   mon_check_link;
    wire         mon_check_keep;
    wire [35:0]  mon_check_payload;
    wire [1:0]   mon_check_ring;
    wire [13:0]  mon_check_handle;

    // A plane takes updates and requests only while its receive link is up, its transmit queues
    // are out of reset and its engine does not hold it in XOFF. Otherwise its full queue would
    // hold the scheduler's input queue, and the updates of the other planes with it.
    wire [3:0]   tx_queue_ready;
    wire [3:0]   link_alive = link_up & tx_queue_ready;
    reg  [3:0]   link_alive_last;

    assign route_live = link_alive & ~peer_xoff;

    // A link that stops being alive may have lost updates with its queues, so the cache
    // controller sends those edges again.
    always @(posedge core_clk)
        if (core_rst)
            link_alive_last <= 4'd0;
        else
            link_alive_last <= link_alive;

    assign link_dead = link_alive_last & ~link_alive;

    scheduler #(.CHECK_LATENCY(4)) u_scheduler (
        .clk(core_clk), .rst(core_rst),
        .upd_valid(upd_valid), .upd_conn(upd_conn), .upd_psn(upd_psn), .upd_link(upd_link),
        .upd_ready(upd_ready),
        .ref_valid(ref_valid), .ref_conn(ref_conn), .ref_psn(ref_psn), .ref_link(ref_link),
        .ref_ready(ref_ready),
        .req_valid({sp_req_valid, bank_req_valid}),
        .req_conn({sp_req_conn, bank_req_conn}),
        .req_psn({sp_req_psn, bank_req_psn}),
        .req_ring({sp_req_ring, bank_req_ring}),
        .req_handle({sp_req_handle, bank_req_handle}),
        .req_link({sp_req_link, bank_req_link}),
        .req_done_valid(req_done_valid), .req_done_link(req_done_link),
        .link_up(route_live),
        .chk_valid(chk_valid), .chk_handle(chk_handle), .chk_ready(chk_ready),
        .chk_done(chk_done), .chk_live(chk_live), .chk_rewind(chk_rewind),
        .chk_conn(chk_conn), .chk_slot(chk_slot),
        .tx_upd_valid(tx_upd_valid), .tx_upd_payload(tx_upd_payload), .tx_upd_ready(tx_upd_ready),
        .tx_req_valid(tx_req_valid), .tx_req_payload(tx_req_payload), .tx_req_ready(tx_req_ready),
        .tx_req_level(tx_req_level),
        .record_valid(record_valid), .record_conn(record_conn), .record_link(record_link),
        .mon_route(mon_route), .mon_route_link(mon_route_link), .mon_route_payload(mon_route_payload),
        .mon_route_ring(mon_route_ring), .mon_route_handle(mon_route_handle),
        .mon_route_moved(mon_route_moved), .mon_route_from(mon_route_from),
        .mon_check(mon_check), .mon_check_link(mon_check_link), .mon_check_keep(mon_check_keep),
        .mon_check_payload(mon_check_payload), .mon_check_ring(mon_check_ring),
        .mon_check_handle(mon_check_handle)
    );

    // TRANSMIT LINKS
    // A plane trains both directions together: our transmit link sends training frames while our
    // receive link of that plane is down, so the engine relocks its receiver at the same time.
    wire [3:0]   xoff_request;

    assign xoff_to_peer = fifo_xoff | {4{miss_xoff | park_xoff}} | xoff_request;
    wire [3:0]   send_training = ~link_up | peer_retrain;

    wire [3:0]   mon_tx_frame_valid;
    wire [191:0] mon_tx_frame;
    wire [3:0]   mon_tx_req_discard;
    wire [143:0] mon_tx_req_discard_payload;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_tx
            tx_link #(.LINK(k)) u_tx (
                .core_clk(core_clk), .core_rst(core_rst),
                .upd_valid(tx_upd_valid[k]), .upd_payload(tx_upd_payload[36*k +: 36]),
                .upd_ready(tx_upd_ready[k]),
                .req_valid(tx_req_valid[k]), .req_payload(tx_req_payload[36*k +: 36]),
                .req_ready(tx_req_ready[k]),
                .xoff_to_peer(xoff_to_peer[k]), .peer_xoff(peer_xoff[k]),
                .send_training(send_training[k]),
                .tx_clk(k < 2 ? tx_clk_left : tx_clk_right), .tx_rst(k < 2 ? tx_rst_left : tx_rst_right),
                .tx_data(tx_data[8*k +: 8]),
                .queue_ready(tx_queue_ready[k]), .req_level(tx_req_level[5*k +: 5]),
                .mon_frame_valid(mon_tx_frame_valid[k]), .mon_frame(mon_tx_frame[48*k +: 48]),
                .mon_req_discard(mon_tx_req_discard[k]),
                .mon_req_discard_payload(mon_tx_req_discard_payload[36*k +: 36])
            );
        end
    endgenerate

    // HOST REGISTERS
    wire         ext_valid;
    wire         ext_write;
    wire [15:0]  ext_address;
    wire [31:0]  ext_write_data;

    reg          park_xoff_last;
    reg          miss_full_last;
    wire         miss_full = 1'b0;

    always @(posedge core_clk) begin
        park_xoff_last <= park_xoff;
        miss_full_last <= miss_full;
    end

    function [3:0] lane_outcome_is;
        input [3:0] take;
        input [7:0] outcomes;
        input [1:0] outcome;
        integer     index;
        for (index = 0; index < 4; index = index + 1)
            lane_outcome_is[index] = take[index] && outcomes[2*index +: 2] == outcome;
    endfunction

    // The cache controller keeps its own SECDED counts, and the host counts one pulse a cycle per
    // counter. An eviction can step a count by up to four in a cycle, so the steps wait in a backlog
    // and leave as one pulse a cycle. A count steps at most once per returned or read word, at most
    // 2,048 per eviction, which takes longer than 2,048 cycles, so 12 bits never overflow.
    reg  [5:0]   sram_ecc_pulse;
    wire [71:0]  ecc_count = {cnt_rmw_uncorrectable[11:0], cnt_evict_uncorrectable[11:0],
                              cnt_fill_uncorrectable[11:0], cnt_rmw_corrected[11:0],
                              cnt_evict_corrected[11:0], cnt_fill_corrected[11:0]};

    genvar ecc_index;
    generate
        for (ecc_index = 0; ecc_index < 6; ecc_index = ecc_index + 1) begin : g_ecc_pulse
            wire [11:0] count = ecc_count[12*ecc_index +: 12];
            reg  [11:0] count_last;
            reg  [11:0] backlog;

            always @(posedge core_clk)
                if (core_rst) begin
                    count_last                <= 12'd0;
                    backlog                   <= 12'd0;
                    sram_ecc_pulse[ecc_index] <= 1'b0;
                end else begin
                    count_last                <= count;
                    backlog                   <= backlog + (count - count_last) - {11'd0, backlog != 12'd0};
                    sram_ecc_pulse[ecc_index] <= backlog != 12'd0;
                end
        end
    endgenerate

    wire [59:0]  count_event = {
        lost_drop & ~lost_drop_behind,                                // 59 lost report beyond the window
        miss_full & ~miss_full_last,                                  // 58 miss buffer full
        lane_outcome_is(mon_steer_take, mon_steer_outcome, 2'd1),     // 57:54 behind edge per lane
        lane_outcome_is(mon_steer_take, mon_steer_outcome, 2'd2),     // 53:50 protocol errors per lane
        sram_ecc_pulse,                                               // 49:44 SRAM ECC
        {mon_bank_valid[3] & mon_bank_ecc[7:6] == 2'd2, mon_bank_valid[2] & mon_bank_ecc[5:4] == 2'd2,
         mon_bank_valid[1] & mon_bank_ecc[3:2] == 2'd2, mon_bank_valid[0] & mon_bank_ecc[1:0] == 2'd2},
        {mon_bank_valid[3] & mon_bank_ecc[7:6] == 2'd1, mon_bank_valid[2] & mon_bank_ecc[5:4] == 2'd1,
         mon_bank_valid[1] & mon_bank_ecc[3:2] == 2'd1, mon_bank_valid[0] & mon_bank_ecc[1:0] == 2'd1},
        park_xoff & ~park_xoff_last,                                  // 35 park-age limit
        mon_park_valid,                                               // 34 parked
        mon_evict_end,                                                // 33 fills
        mon_evict_end,                                                // 32 evictions
        upd_valid & upd_ready,                                        // 31 scan updates
        mon_check & ~mon_check_keep,                                  // 30 requests discarded
        1'b0, mon_ring_orphan_accept,                                 // 29:25 orphans released
        {cand_valid[3] & cand_ready[3] & cand_reason[7:6] == 2'd3, cand_valid[2] & cand_ready[2] & cand_reason[5:4] == 2'd3,
         cand_valid[1] & cand_ready[1] & cand_reason[3:2] == 2'd3, cand_valid[0] & cand_ready[0] & cand_reason[1:0] == 2'd3},
        rw_valid & rw_ready,                                          // 20 rewinds
        tx_req_valid & tx_req_ready,                                  // 19:16 requests per link
        tx_upd_valid & tx_upd_ready,                                  // 15:12 updates per link
        link_lost,                                                    // 11:8 losses
        rx_bad_frame,                                                 // 7:4 CRC errors
        ev_valid & ev_ready                                           // 3:0 events
    };

    // PATH HEALTH AND EVENT TRACE
    // Both only watch the lanes, candidates and commits, and answer outside their range with 0.
    wire         counters_clear;
    wire         threshold_hit;
    wire         capture_done;
    wire [31:0]  health_read_data;
    wire [31:0]  trace_read_data;
    wire [31:0]  ext_read_data = health_read_data | trace_read_data;

    path_health u_health (
        .clk(core_clk), .rst(core_rst), .clear(counters_clear), .tick(tick),
        .ev_valid(ev_valid), .ev_ready(ev_ready), .ev_data(ev_data),
        .cand_valid(cand_valid), .cand_ready(cand_ready), .cand_path(cand_path),
        .cand_reason(cand_reason),
        .commit_valid(commit_valid), .commit_decision({sp_mon_decision, mon_bank_decision}),
        .commit_op(commit_op),
        .ext_valid(ext_valid), .ext_write(ext_write), .ext_address(ext_address),
        .ext_write_data(ext_write_data), .ext_read_data(health_read_data),
        .threshold_hit(threshold_hit)
    );

    event_trace u_trace (
        .clk(core_clk), .rst(core_rst),
        .commit_valid(commit_valid), .commit_op(commit_op),
        .commit_decision({sp_mon_decision, mon_bank_decision}),
        .link_lost(link_lost), .threshold_hit(threshold_hit),
        .ext_valid(ext_valid && ext_address[15:8] == 8'h08), .ext_write(ext_write),
        .ext_address(ext_address[7:0]), .ext_write_data(ext_write_data),
        .ext_read_data(trace_read_data), .capture_done(capture_done)
    );

    host_regs u_host (
        .core_clk(core_clk), .core_rst(core_rst),
        .request_toggle(host_request_toggle), .request_write(host_request_write),
        .request_address(host_request_address), .request_data(host_request_data),
        .answer_toggle(host_answer_toggle), .answer_data(host_answer_data),
        .core_ready(host_core_ready), .irq_active(host_irq_active),
        .banks_ready(bank_ready[0]), .link_up(link_up), .peer_xoff(peer_xoff), .our_xoff(xoff_to_peer),
        .miss_xoff(miss_xoff), .park_xoff(park_xoff), .sram_up(sram_up),
        .count_event(count_event), .irq_extra({capture_done, scrub_error, threshold_hit}),
        .scrub_corrected(scrub_corrected), .scrub_uncorrectable(scrub_uncorrectable),
        .scrub_error_address(scrub_error_address), .scrub_position(scrub_position),
        .scrub_passes(scrub_passes),
        .counters_clear(counters_clear),
        .ext_valid(ext_valid), .ext_write(ext_write), .ext_address(ext_address),
        .ext_write_data(ext_write_data), .ext_read_data(ext_read_data),
        .timeouts_enable(timeouts_enable), .control_upper(control_upper), .tick_us(tick_us),
        .handle_timeout(handle_timeout), .path_silence(path_silence), .trail_timeout(trail_timeout),
        .edge_refresh(edge_refresh), .park_age(park_age), .evict_idle(evict_idle),
        .scrub_interval(scrub_interval), .xoff_request(xoff_request), .link_reset(reset_request), .irq_n(irq_n)
    );

endmodule
