module tb_top (
    // PINS
    input  wire         ref_clk,
    input  wire         reset_n,
    input  wire [3:0]   rx_clk_p,
    input  wire [19:0]  rx_lane_p,
    output wire [3:0]   tx_clk_p,
    output wire [7:0]   tx_lane_p,
    output wire         irq_n,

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
    output wire [3:0]   link_lost,
    output wire [3:0]   fifo_xoff,
    output wire [3:0]   peer_xoff,
    output wire [3:0]   peer_retrain,
    output wire         miss_xoff,
    output wire [3:0]   send_training,
    output wire [3:0]   bank_ready,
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

    // BANKS
    output wire [3:0]   mon_bank_valid,
    output wire [263:0] mon_bank_op,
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
    output wire         req_ready,

    // TRANSMIT LINKS
    output wire [3:0]   mon_tx_frame_valid,
    output wire [191:0] mon_tx_frame,
    output wire [3:0]   tx_upd_valid,
    output wire [3:0]   tx_upd_ready,
    output wire [143:0] tx_upd_payload,
    output wire [3:0]   tx_req_valid,
    output wire [3:0]   tx_req_ready,
    output wire [3:0]   tx_queue_rst
);

    wire [35:0] sram_dq;
    wire [3:0]  qspi_io;

    /* verilator lint_off PINCONNECTEMPTY */
    tracker_top u_top (
        .rx_clk_p(rx_clk_p), .rx_lane_p(rx_lane_p), .tx_clk_p(tx_clk_p), .tx_lane_p(tx_lane_p),
        .sram_k(), .sram_addr(), .sram_dq(sram_dq), .sram_bw_n(), .sram_ce_n(), .sram_we_n(),
        .sram_adv_ld_n(), .sram_oe_n(), .sram_cen_n(), .sram_zz(),
        .ref_clk(ref_clk), .reset_n(reset_n), .qspi_sck(1'b0), .qspi_cs_n(1'b1), .qspi_io(qspi_io),
        .irq_n(irq_n)
    );
    /* verilator lint_on PINCONNECTEMPTY */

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
    assign link_lost          = u_top.u_core.link_lost;
    assign fifo_xoff          = u_top.u_core.fifo_xoff;
    assign peer_xoff          = u_top.u_core.peer_xoff;
    assign peer_retrain       = u_top.u_core.peer_retrain;
    assign miss_xoff          = u_top.u_core.miss_xoff;
    assign send_training      = u_top.u_core.send_training;
    assign bank_ready         = u_top.u_core.bank_ready;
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
    assign alloc_valid        = u_top.u_core.alloc_valid;
    assign alloc_line         = u_top.u_core.alloc_line;
    assign alloc_conn         = u_top.u_core.alloc_conn;
    assign edge_valid         = u_top.u_core.edge_valid;
    assign edge_line          = u_top.u_core.edge_line;
    assign edge_psn           = u_top.u_core.edge_psn;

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
    assign req_ready          = u_top.u_core.req_ready;

    assign mon_tx_frame_valid = u_top.u_core.mon_tx_frame_valid;
    assign mon_tx_frame       = u_top.u_core.mon_tx_frame;
    assign tx_upd_valid       = u_top.u_core.tx_upd_valid;
    assign tx_upd_ready       = u_top.u_core.tx_upd_ready;
    assign tx_upd_payload     = u_top.u_core.tx_upd_payload;
    assign tx_req_valid       = u_top.u_core.tx_req_valid;
    assign tx_req_ready       = u_top.u_core.tx_req_ready;
    assign tx_queue_rst       = {u_top.u_core.u_tx3.queue_rst_core, u_top.u_core.u_tx2.queue_rst_core,
                                 u_top.u_core.u_tx1.queue_rst_core, u_top.u_core.u_tx0.queue_rst_core};

endmodule
