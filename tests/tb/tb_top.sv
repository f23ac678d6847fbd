module tb_top (
    // PINS
    input  wire         ref_clk,
    input  wire         reset_n,
    input  wire [3:0]   rx_clk_p,
    input  wire [19:0]  rx_lane_p,
    output wire [3:0]   tx_clk_p,
    output wire [7:0]   tx_lane_p,
    output wire         irq_n,

    output wire         sram_k,
    output wire [20:0]  sram_addr,
    inout  wire [35:0]  sram_dq,
    output wire [3:0]   sram_bw_n,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_adv_ld_n,
    output wire         sram_oe_n,
    output wire         sram_cen_n,
    output wire         sram_zz,

    input  wire         qspi_sck,
    input  wire         qspi_cs_n,
    inout  wire [3:0]   qspi_io,

    // BANK WORD INJECTION (SLOT_BANK_INJECT)
    input  wire [3:0]   inject_valid,
    input  wire [13:0]  inject_addr,
    input  wire [35:0]  inject_mask,

    // CLOCKS AND STATUS
    output wire         core_clk,
    output wire         core_rst,
    output wire [3:0]   rx_clk,
    output wire         tx_clk_left,
    output wire         tx_clk_right,
    output wire         tx_rst_left,
    output wire         tx_rst_right,
    output wire [3:0]   link_up,
    output wire [3:0]   route_live,     // links the scheduler may route to
    output wire [3:0]   link_dead,      // a link stopped being alive, pulse
    output wire [3:0]   link_lost,
    output wire [3:0]   fifo_xoff,
    output wire [3:0]   peer_xoff,
    output wire [3:0]   peer_retrain,
    output wire         miss_xoff,
    output wire         park_xoff,
    output wire [3:0]   xoff_to_peer,
    output wire [3:0]   send_training,
    output wire [3:0]   bank_ready,
    output wire         units_ready,    // rings and cache context cleared
    output wire [9:0]   miss_count,

    // RECEIVE LINKS
    output wire [3:0]   ev_valid,
    output wire [3:0]   ev_ready,
    output wire [255:0] ev_data,
    output wire [3:0]   mon_rx_frame_valid,
    output wire [3:0]   mon_rx_frame_good,
    output wire [3:0]   mon_rx_frame_event,

    // STEERING
    output wire [3:0]   mon_steer_take,
    output wire [7:0]   mon_steer_outcome,
    output wire [95:0]  mon_steer_edge,
    output wire [19:0]  mon_steer_line,
    output wire [3:0]   steer_bank_valid,
    output wire         alloc_valid,
    output wire [4:0]   alloc_line,
    output wire [9:0]   alloc_conn,
    output wire         edge_valid,
    output wire [4:0]   edge_line,
    output wire [23:0]  edge_psn,
    output wire [3:0]   need_room,
    output wire [3:0]   send_held,      // a send with room_send waits in link k's resolve stage
    output wire [23:0]  line_behind,
    output wire         mon_rw_valid,
    output wire         mon_rw_parked,
    output wire         mon_rw_direct,
    output wire [83:0]  mon_rw_op,
    output wire         check_issue,    // the rewind arbiter takes the walker's CHECK
    output wire [3:0]   lost_take,      // FIFO k's head goes into the lost-report queue
    output wire         lost_valid,
    output wire         lost_ready,
    output wire [83:0]  lost_op,
    output wire         lost_drop,      // a lost report outside its window, pulse
    output wire [83:0]  lost_drop_op,
    output wire [3:0]   lost_window,    // reports of plane p are honoured
    output wire         mb_pop,
    output wire [83:0]  mb_pop_op,
    output wire         drain_decide,   // a miss-buffer entry is decided by the drain engine
    output wire         direct_pop,
    output wire [83:0]  direct_pop_op,
    output wire         direct_decide,  // a rewind of the direct port is decided likewise
    output wire [83:0]  drain_op,
    output wire [1:0]   drain_action,

    // BANKS AND SRAM PATH
    output wire [3:0]   mon_bank_valid,
    output wire [335:0] mon_bank_op,
    output wire [15:0]  mon_bank_decision,
    output wire [115:0] mon_bank_old,
    output wire [115:0] mon_bank_new,
    output wire [7:0]   mon_bank_ecc,
    output wire [3:0]   ack_valid,
    output wire [19:0]  ack_line,
    output wire [7:0]   ack_link,
    output wire [3:0]   release_valid,
    output wire [7:0]   release_ring,
    output wire [55:0]  release_handle,
    output wire         sp_mon_valid,
    output wire [83:0]  sp_mon_op,
    output wire [3:0]   sp_mon_decision,
    output wire [28:0]  sp_mon_old,
    output wire [28:0]  sp_mon_new,
    output wire [1:0]   sp_mon_ecc,
    output wire [1:0]   sp_mon_window,

    // TIMEOUT MANAGERS AND REWIND ARBITER
    output wire         tick,
    output wire         age_tick,
    output wire [3:0]   take_valid,
    output wire [55:0]  ring_head,
    output wire [39:0]  take_conn,
    output wire [43:0]  take_slot,
    output wire [15:0]  take_path,
    output wire [3:0]   take_rewind,
    output wire [7:0]   ring_release,
    output wire [111:0] ring_release_handle,
    output wire [3:0]   cand_take,
    output wire [3:0]   cand_push,
    output wire [55:0]  cand_handle,
    output wire [39:0]  cand_conn,
    output wire [43:0]  cand_slot,
    output wire [23:0]  cand_path,
    output wire [3:0]   cand_whole,
    output wire [7:0]   cand_reason,
    output wire [3:0]   silence_start,
    output wire [63:0]  silence_paths,
    output wire [63:0]  path_send,
    output wire [63:0]  path_ack,
    output wire [3:0]   lost_walk,
    output wire [3:0]   rx_write_reset,
    output wire         mark_pulse,

    // CONNECTION CACHE
    output wire         map_remove_valid,
    output wire [4:0]   map_remove_line,
    output wire         map_insert_valid,
    output wire [4:0]   map_insert_line,
    output wire [9:0]   map_insert_conn,
    output wire [23:0]  map_insert_edge,
    output wire         mon_evict_start,
    output wire         mon_evict_end,
    output wire [4:0]   mon_evict_line,

    // SCAN AND SCHEDULER
    output wire         mon_scan_read,
    output wire [4:0]   mon_scan_read_line,
    output wire         mon_sweep,
    output wire [4:0]   mon_sweep_line,
    output wire [23:0]  mon_sweep_old,
    output wire [23:0]  mon_sweep_new,
    output wire [1:0]   mon_sweep_link,
    output wire         upd_valid,
    output wire         upd_ready,
    output wire [9:0]   upd_conn,
    output wire [23:0]  upd_psn,
    output wire [1:0]   upd_link,
    output wire         mon_route,
    output wire [1:0]   mon_route_link,
    output wire [35:0]  mon_route_payload,
    output wire [1:0]   mon_route_ring,
    output wire [13:0]  mon_route_handle,
    output wire         mon_route_moved,
    output wire [1:0]   mon_route_from,
    output reg          route_refresh,
    output wire         ref_take,
    output wire [9:0]   ref_conn,
    output wire [23:0]  ref_psn,
    output reg  [1:0]   route_preferred,
    output wire         mon_check,
    output wire [1:0]   mon_check_link,
    output wire         mon_check_keep,
    output wire [35:0]  mon_check_payload,
    output wire [1:0]   mon_check_ring,
    output wire [13:0]  mon_check_handle,

    // TRANSMIT LINKS
    output wire [3:0]   mon_tx_frame_valid,
    output wire [191:0] mon_tx_frame,
    output wire [3:0]   mon_tx_req_discard,
    output wire [143:0] mon_tx_req_discard_payload,
    output wire [3:0]   tx_upd_valid,
    output wire [3:0]   tx_upd_ready,
    output wire [143:0] tx_upd_payload,
    output wire [3:0]   tx_req_valid,
    output wire [3:0]   tx_req_ready,
    output wire [3:0]   tx_queue_rst
);

    tracker_top u_top (
        .rx_clk_p(rx_clk_p), .rx_lane_p(rx_lane_p), .tx_clk_p(tx_clk_p), .tx_lane_p(tx_lane_p),
        .sram_k(sram_k), .sram_addr(sram_addr), .sram_dq(sram_dq), .sram_bw_n(sram_bw_n),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
        .sram_oe_n(sram_oe_n), .sram_cen_n(sram_cen_n), .sram_zz(sram_zz),
        .ref_clk(ref_clk), .reset_n(reset_n), .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io),
        .irq_n(irq_n)
    );

    // BANK WORD INJECTION
    // The hook XORs the mask into the stored word on the bank's next clock edge.
    always @* begin
        u_top.u_core.g_bank[0].u_bank.inject_valid = inject_valid[0];
        u_top.u_core.g_bank[1].u_bank.inject_valid = inject_valid[1];
        u_top.u_core.g_bank[2].u_bank.inject_valid = inject_valid[2];
        u_top.u_core.g_bank[3].u_bank.inject_valid = inject_valid[3];
        u_top.u_core.g_bank[0].u_bank.inject_addr  = inject_addr;
        u_top.u_core.g_bank[1].u_bank.inject_addr  = inject_addr;
        u_top.u_core.g_bank[2].u_bank.inject_addr  = inject_addr;
        u_top.u_core.g_bank[3].u_bank.inject_addr  = inject_addr;
        u_top.u_core.g_bank[0].u_bank.inject_mask  = inject_mask;
        u_top.u_core.g_bank[1].u_bank.inject_mask  = inject_mask;
        u_top.u_core.g_bank[2].u_bank.inject_mask  = inject_mask;
        u_top.u_core.g_bank[3].u_bank.inject_mask  = inject_mask;
    end

    // MONITOR TAPS
    assign core_clk           = u_top.u_core.core_clk;
    assign core_rst           = u_top.u_core.core_rst;
    assign rx_clk             = u_top.u_core.rx_clk;
    assign tx_clk_left        = u_top.u_core.tx_clk_left;
    assign tx_clk_right       = u_top.u_core.tx_clk_right;
    assign tx_rst_left        = u_top.u_core.tx_rst_left;
    assign tx_rst_right       = u_top.u_core.tx_rst_right;
    assign link_up            = u_top.u_core.link_up;
    assign route_live         = u_top.u_core.route_live;
    assign link_dead          = u_top.u_core.link_dead;
    assign link_lost          = u_top.u_core.link_lost;
    assign fifo_xoff          = u_top.u_core.fifo_xoff;
    assign peer_xoff          = u_top.u_core.peer_xoff;
    assign peer_retrain       = u_top.u_core.peer_retrain;
    assign miss_xoff          = u_top.u_core.miss_xoff;
    assign park_xoff          = u_top.u_core.park_xoff;
    assign xoff_to_peer       = u_top.u_core.xoff_to_peer;
    assign send_training      = u_top.u_core.send_training;
    assign bank_ready         = u_top.u_core.bank_ready;
    assign units_ready        = &u_top.u_core.mon_ring_ready & u_top.u_core.mon_cache_ready;
    assign miss_count         = u_top.u_core.u_steering.miss_count;

    assign ev_valid           = u_top.u_core.ev_valid;
    assign ev_ready           = u_top.u_core.ev_ready;
    assign ev_data            = u_top.u_core.ev_data;
    assign mon_rx_frame_valid = u_top.u_core.mon_rx_frame_valid;
    assign mon_rx_frame_good  = u_top.u_core.mon_rx_frame_good;
    assign mon_rx_frame_event = u_top.u_core.mon_rx_frame_event;

    assign mon_steer_take     = u_top.u_core.mon_steer_take;
    assign mon_steer_outcome  = u_top.u_core.mon_steer_outcome;
    assign mon_steer_edge     = u_top.u_core.mon_steer_edge;
    assign mon_steer_line     = u_top.u_core.mon_steer_line;
    assign steer_bank_valid   = u_top.u_core.bank_valid;
    assign alloc_valid        = u_top.u_core.steer_alloc_valid;
    assign alloc_line         = u_top.u_core.steer_alloc_line;
    assign alloc_conn         = u_top.u_core.steer_alloc_conn;
    assign edge_valid         = u_top.u_core.edge_valid;
    assign edge_line          = u_top.u_core.edge_line;
    assign edge_psn           = u_top.u_core.edge_psn;
    assign need_room          = u_top.u_core.need_room;
    assign send_held          = u_top.u_core.u_steering.lane_send_held & u_top.u_core.u_steering.room_send;
    assign line_behind        = u_top.u_core.u_steering.mon_behind;
    assign mon_rw_valid       = u_top.u_core.u_steering.mon_rw_valid;
    assign mon_rw_parked      = u_top.u_core.u_steering.mon_rw_parked;
    assign mon_rw_direct      = u_top.u_core.u_steering.mon_rw_direct;
    assign mon_rw_op          = u_top.u_core.u_steering.mon_rw_op;
    assign check_issue        = u_top.u_core.bs_valid && u_top.u_core.bs_ready;
    assign lost_take          = u_top.u_core.lost_take;
    assign lost_valid         = u_top.u_core.lost_valid;
    assign lost_ready         = u_top.u_core.lost_ready;
    assign lost_op            = u_top.u_core.lost_op;
    assign lost_drop          = u_top.u_core.lost_drop;
    assign lost_drop_op       = u_top.u_core.lost_drop_op;
    assign lost_window        = u_top.u_core.lost_window;

    // The drain engine pops the miss buffer before it has read the connection's context, so its
    // choice is taken from the decision stage, two or more cycles after the pop and not always in
    // pop order, and for miss-buffer entries only (the direct rewind port shares the pipeline).
    assign mb_pop             = u_top.u_core.mb_valid && u_top.u_core.mb_ready;
    assign mb_pop_op          = u_top.u_core.mb_op;
    assign drain_decide       = u_top.u_core.u_cache.b_advance && !u_top.u_core.u_cache.b_direct;
    assign direct_pop         = u_top.u_core.drw_valid && u_top.u_core.drw_ready;
    assign direct_pop_op      = u_top.u_core.drw_op;
    assign direct_decide      = u_top.u_core.u_cache.b_advance && u_top.u_core.u_cache.b_direct;
    assign drain_op           = u_top.u_core.u_cache.b_op;
    assign drain_action       = u_top.u_core.u_cache.b_drop ? (u_top.u_core.u_cache.b_behind ? 2'd2 : 2'd3)
                              : u_top.u_core.u_cache.b_bank ? 2'd0 : 2'd1;

    assign mon_bank_valid     = u_top.u_core.mon_bank_valid;
    assign mon_bank_op        = u_top.u_core.mon_bank_op;
    assign mon_bank_decision  = u_top.u_core.mon_bank_decision;
    assign mon_bank_old       = u_top.u_core.mon_bank_old;
    assign mon_bank_new       = u_top.u_core.mon_bank_new;
    assign mon_bank_ecc       = u_top.u_core.mon_bank_ecc;
    assign ack_valid          = u_top.u_core.ack_valid;
    assign ack_line           = u_top.u_core.ack_line;
    assign ack_link           = u_top.u_core.ack_link;
    assign release_valid      = u_top.u_core.release_valid;
    assign release_ring       = u_top.u_core.release_ring;
    assign release_handle     = u_top.u_core.release_handle;
    assign sp_mon_valid       = u_top.u_core.sp_mon_valid;
    assign sp_mon_op          = u_top.u_core.sp_mon_op;
    assign sp_mon_decision    = u_top.u_core.sp_mon_decision;
    assign sp_mon_old         = u_top.u_core.mon_sp_old;
    assign sp_mon_new         = u_top.u_core.mon_sp_new;
    assign sp_mon_ecc         = u_top.u_core.mon_sp_ecc;
    assign sp_mon_window      = u_top.u_core.mon_sp_window;

    assign tick               = u_top.u_core.tick;
    assign age_tick           = u_top.u_core.age_tick;
    assign take_valid         = u_top.u_core.take_valid;
    assign ring_head          = u_top.u_core.ring_head;
    assign take_conn          = u_top.u_core.take_conn;
    assign take_slot          = u_top.u_core.take_slot;
    assign take_path          = u_top.u_core.take_path;
    assign take_rewind        = u_top.u_core.take_rewind;
    assign ring_release       = u_top.u_core.mon_ring_release;
    assign ring_release_handle = u_top.u_core.mon_ring_release_handle;
    assign cand_take          = u_top.u_core.cand_valid & u_top.u_core.cand_ready;
    assign cand_push          = {u_top.u_core.g_ring[3].u_manager.cand_push,
                                 u_top.u_core.g_ring[2].u_manager.cand_push,
                                 u_top.u_core.g_ring[1].u_manager.cand_push,
                                 u_top.u_core.g_ring[0].u_manager.cand_push};
    assign cand_handle        = u_top.u_core.cand_handle;
    assign cand_conn          = u_top.u_core.cand_conn;
    assign cand_slot          = u_top.u_core.cand_slot;
    assign cand_path          = u_top.u_core.cand_path;
    assign cand_whole         = u_top.u_core.cand_whole;
    assign cand_reason        = u_top.u_core.cand_reason;
    assign silence_start      = {u_top.u_core.g_ring[3].u_manager.mon_silence_start,
                                 u_top.u_core.g_ring[2].u_manager.mon_silence_start,
                                 u_top.u_core.g_ring[1].u_manager.mon_silence_start,
                                 u_top.u_core.g_ring[0].u_manager.mon_silence_start};
    assign path_send          = u_top.u_core.u_steering.path_send;
    assign path_ack           = u_top.u_core.u_steering.path_ack;
    assign silence_paths      = {u_top.u_core.g_ring[3].u_manager.mon_silence_paths,
                                 u_top.u_core.g_ring[2].u_manager.mon_silence_paths,
                                 u_top.u_core.g_ring[1].u_manager.mon_silence_paths,
                                 u_top.u_core.g_ring[0].u_manager.mon_silence_paths};
    assign lost_walk          = u_top.u_core.lost_walk;
    assign rx_write_reset     = {u_top.u_core.g_rx[3].u_rx.wr_reset, u_top.u_core.g_rx[2].u_rx.wr_reset,
                                 u_top.u_core.g_rx[1].u_rx.wr_reset, u_top.u_core.g_rx[0].u_rx.wr_reset};
    assign mark_pulse         = u_top.u_core.mark_pulse;

    assign map_remove_valid   = u_top.u_core.map_remove_valid;
    assign map_remove_line    = u_top.u_core.map_remove_line;
    assign map_insert_valid   = u_top.u_core.map_insert_valid;
    assign map_insert_line    = u_top.u_core.map_insert_line;
    assign map_insert_conn    = u_top.u_core.map_insert_conn;
    assign map_insert_edge    = u_top.u_core.map_insert_edge;
    assign mon_evict_start    = u_top.u_core.mon_evict_start;
    assign mon_evict_end      = u_top.u_core.mon_evict_end;
    assign mon_evict_line     = u_top.u_core.mon_evict_line;

    assign mon_scan_read      = u_top.u_core.mon_scan_read;
    assign mon_scan_read_line = u_top.u_core.mon_scan_read_line;
    assign mon_sweep          = u_top.u_core.mon_sweep;
    assign mon_sweep_line     = u_top.u_core.mon_sweep_line;
    assign mon_sweep_old      = u_top.u_core.mon_sweep_old;
    assign mon_sweep_new      = u_top.u_core.mon_sweep_new;
    assign mon_sweep_link     = u_top.u_core.mon_sweep_link;
    assign upd_valid          = u_top.u_core.upd_valid;
    assign upd_ready          = u_top.u_core.upd_ready;
    assign upd_conn           = u_top.u_core.upd_conn;
    assign upd_psn            = u_top.u_core.upd_psn;
    assign upd_link           = u_top.u_core.upd_link;
    assign mon_route          = u_top.u_core.mon_route;
    assign mon_route_link     = u_top.u_core.mon_route_link;
    assign mon_route_payload  = u_top.u_core.mon_route_payload;
    assign mon_route_ring     = u_top.u_core.mon_route_ring;
    assign mon_route_handle   = u_top.u_core.mon_route_handle;
    assign mon_route_moved    = u_top.u_core.mon_route_moved;
    assign mon_route_from     = u_top.u_core.mon_route_from;
    assign ref_take           = u_top.u_core.ref_valid & u_top.u_core.ref_ready;
    assign ref_conn           = u_top.u_core.ref_conn;
    assign ref_psn            = u_top.u_core.ref_psn;
    assign mon_check          = u_top.u_core.mon_check;
    assign mon_check_link     = u_top.u_core.mon_check_link;
    assign mon_check_keep     = u_top.u_core.mon_check_keep;
    assign mon_check_payload  = u_top.u_core.mon_check_payload;
    assign mon_check_ring     = u_top.u_core.mon_check_ring;
    assign mon_check_handle   = u_top.u_core.mon_check_handle;

    // The route monitor does not say which input an update came from or which link it preferred,
    // so both are registered here from the scheduler's route decision, in step with mon_route.
    always @(posedge core_clk) begin
        route_refresh <= !u_top.u_core.u_scheduler.upd_go && u_top.u_core.u_scheduler.side_upd_go
                         && !u_top.u_core.u_scheduler.side_upd[40];
        route_preferred <= u_top.u_core.u_scheduler.upd_go ? u_top.u_core.u_scheduler.upd_head[35:34]
                         : u_top.u_core.u_scheduler.side_upd_go ? u_top.u_core.u_scheduler.side_upd[37:36]
                         : u_top.u_core.u_scheduler.side_req[55:54];
    end

    assign mon_tx_frame_valid = u_top.u_core.mon_tx_frame_valid;
    assign mon_tx_frame       = u_top.u_core.mon_tx_frame;
    assign mon_tx_req_discard = u_top.u_core.mon_tx_req_discard;
    assign mon_tx_req_discard_payload = u_top.u_core.mon_tx_req_discard_payload;
    assign tx_upd_valid       = u_top.u_core.tx_upd_valid;
    assign tx_upd_ready       = u_top.u_core.tx_upd_ready;
    assign tx_upd_payload     = u_top.u_core.tx_upd_payload;
    assign tx_req_valid       = u_top.u_core.tx_req_valid;
    assign tx_req_ready       = u_top.u_core.tx_req_ready;
    assign tx_queue_rst       = {u_top.u_core.g_tx[3].u_tx.queue_rst_core, u_top.u_core.g_tx[2].u_tx.queue_rst_core,
                                 u_top.u_core.g_tx[1].u_tx.queue_rst_core, u_top.u_core.g_tx[0].u_tx.queue_rst_core};

endmodule
