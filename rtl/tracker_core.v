// Tracker logic between the I/O cells: links, steering, banks, scan and scheduler.

`include "tracker_defs.vh"

module tracker_core (
    input  wire        core_clk,
    input  wire        core_rst,

    input  wire [3:0]  rx_clk,
    input  wire [79:0] rx_data,        // link k in [20k+19:20k]

    input  wire        tx_clk_left,    // links 0 and 1
    input  wire        tx_rst_left,
    input  wire        tx_clk_right,   // links 2 and 3
    input  wire        tx_rst_right,
    output wire [31:0] tx_data         // link k in [8k+7:8k]
);

    // RECEIVE LINKS
    wire [3:0]   ev_valid;
    wire [255:0] ev_data;
    wire [3:0]   ev_ready;
    wire [3:0]   link_up;
    wire [3:0]   peer_xoff;
    wire [3:0]   peer_retrain;
    wire [3:0]   fifo_xoff;
    wire [3:0]   link_lost;
    wire [3:0]   reset_request = 4'b0000;   // host command, not built

    wire [3:0]   mon_rx_frame_valid;
    wire [3:0]   mon_rx_frame_good;
    wire [3:0]   mon_rx_frame_event;

    rx_link #(.LINK(0)) u_rx0 (
        .rx_clk(rx_clk[0]), .rx_data(rx_data[19:0]),
        .core_clk(core_clk), .core_rst(core_rst),
        .ev_valid(ev_valid[0]), .ev_data(ev_data[63:0]), .ev_ready(ev_ready[0]),
        .link_up(link_up[0]), .peer_xoff(peer_xoff[0]), .peer_retrain(peer_retrain[0]),
        .fifo_xoff(fifo_xoff[0]), .reset_request(reset_request[0]), .link_lost(link_lost[0]),
        .mon_frame_valid(mon_rx_frame_valid[0]), .mon_frame_good(mon_rx_frame_good[0]),
        .mon_frame_event(mon_rx_frame_event[0])
    );

    rx_link #(.LINK(1)) u_rx1 (
        .rx_clk(rx_clk[1]), .rx_data(rx_data[39:20]),
        .core_clk(core_clk), .core_rst(core_rst),
        .ev_valid(ev_valid[1]), .ev_data(ev_data[127:64]), .ev_ready(ev_ready[1]),
        .link_up(link_up[1]), .peer_xoff(peer_xoff[1]), .peer_retrain(peer_retrain[1]),
        .fifo_xoff(fifo_xoff[1]), .reset_request(reset_request[1]), .link_lost(link_lost[1]),
        .mon_frame_valid(mon_rx_frame_valid[1]), .mon_frame_good(mon_rx_frame_good[1]),
        .mon_frame_event(mon_rx_frame_event[1])
    );

    rx_link #(.LINK(2)) u_rx2 (
        .rx_clk(rx_clk[2]), .rx_data(rx_data[59:40]),
        .core_clk(core_clk), .core_rst(core_rst),
        .ev_valid(ev_valid[2]), .ev_data(ev_data[191:128]), .ev_ready(ev_ready[2]),
        .link_up(link_up[2]), .peer_xoff(peer_xoff[2]), .peer_retrain(peer_retrain[2]),
        .fifo_xoff(fifo_xoff[2]), .reset_request(reset_request[2]), .link_lost(link_lost[2]),
        .mon_frame_valid(mon_rx_frame_valid[2]), .mon_frame_good(mon_rx_frame_good[2]),
        .mon_frame_event(mon_rx_frame_event[2])
    );

    rx_link #(.LINK(3)) u_rx3 (
        .rx_clk(rx_clk[3]), .rx_data(rx_data[79:60]),
        .core_clk(core_clk), .core_rst(core_rst),
        .ev_valid(ev_valid[3]), .ev_data(ev_data[255:192]), .ev_ready(ev_ready[3]),
        .link_up(link_up[3]), .peer_xoff(peer_xoff[3]), .peer_retrain(peer_retrain[3]),
        .fifo_xoff(fifo_xoff[3]), .reset_request(reset_request[3]), .link_lost(link_lost[3]),
        .mon_frame_valid(mon_rx_frame_valid[3]), .mon_frame_good(mon_rx_frame_good[3]),
        .mon_frame_event(mon_rx_frame_event[3])
    );

    // STEERING
    wire [3:0]   bank_valid;
    wire [263:0] bank_op;
    wire [3:0]   bank_ready;
    wire         edge_valid;
    wire [4:0]   edge_line;
    wire [23:0]  edge_psn;
    wire         alloc_valid;
    wire [4:0]   alloc_line;
    wire [9:0]   alloc_conn;
    wire         miss_xoff;

    wire [3:0]   mon_steer_take;
    wire [7:0]   mon_steer_outcome;
    wire [95:0]  mon_steer_edge;
    wire [19:0]  mon_steer_line;

    steering u_steering (
        .clk(core_clk), .rst(core_rst),
        .ev_valid(ev_valid), .ev_data(ev_data), .ev_ready(ev_ready),
        .bank_valid(bank_valid), .bank_op(bank_op), .bank_ready(bank_ready),
        .edge_valid(edge_valid), .edge_line(edge_line), .edge_psn(edge_psn),
        .alloc_valid(alloc_valid), .alloc_line(alloc_line), .alloc_conn(alloc_conn),
        .miss_xoff(miss_xoff),
        .mon_take(mon_steer_take), .mon_outcome(mon_steer_outcome),
        .mon_edge(mon_steer_edge), .mon_line(mon_steer_line)
    );

    // SLOT-TABLE BANKS
    wire         scan_rd;
    wire [8:0]   scan_addr;
    wire [127:0] scan_data;
    wire [1535:0] word_ones;
    wire [1535:0] word_zeros;
    wire [3:0]   ack_valid;
    wire [19:0]  ack_line;
    wire [7:0]   ack_link;
    wire [3:0]   release_valid;            // to the path timeout managers, not built
    wire [7:0]   release_ring;
    wire [55:0]  release_handle;

    wire [3:0]   mon_bank_valid;
    wire [263:0] mon_bank_op;
    wire [15:0]  mon_bank_decision;
    wire [115:0] mon_bank_old;
    wire [115:0] mon_bank_new;
    wire [7:0]   mon_bank_ecc;

    slot_bank #(.BANK(0)) u_bank0 (
        .clk(core_clk), .rst(core_rst),
        .in_valid(bank_valid[0]), .in_op(bank_op[65:0]), .in_ready(bank_ready[0]),
        .scan_rd(scan_rd), .scan_addr(scan_addr), .scan_data(scan_data[31:0]),
        .word_ones(word_ones[383:0]), .word_zeros(word_zeros[383:0]),
        .ack_valid(ack_valid[0]), .ack_line(ack_line[4:0]), .ack_link(ack_link[1:0]),
        .release_valid(release_valid[0]), .release_ring(release_ring[1:0]),
        .release_handle(release_handle[13:0]),
        .mon_valid(mon_bank_valid[0]), .mon_op(mon_bank_op[65:0]), .mon_decision(mon_bank_decision[3:0]),
        .mon_old(mon_bank_old[28:0]), .mon_new(mon_bank_new[28:0]), .mon_ecc(mon_bank_ecc[1:0])
    );

    slot_bank #(.BANK(1)) u_bank1 (
        .clk(core_clk), .rst(core_rst),
        .in_valid(bank_valid[1]), .in_op(bank_op[131:66]), .in_ready(bank_ready[1]),
        .scan_rd(scan_rd), .scan_addr(scan_addr), .scan_data(scan_data[63:32]),
        .word_ones(word_ones[767:384]), .word_zeros(word_zeros[767:384]),
        .ack_valid(ack_valid[1]), .ack_line(ack_line[9:5]), .ack_link(ack_link[3:2]),
        .release_valid(release_valid[1]), .release_ring(release_ring[3:2]),
        .release_handle(release_handle[27:14]),
        .mon_valid(mon_bank_valid[1]), .mon_op(mon_bank_op[131:66]), .mon_decision(mon_bank_decision[7:4]),
        .mon_old(mon_bank_old[57:29]), .mon_new(mon_bank_new[57:29]), .mon_ecc(mon_bank_ecc[3:2])
    );

    slot_bank #(.BANK(2)) u_bank2 (
        .clk(core_clk), .rst(core_rst),
        .in_valid(bank_valid[2]), .in_op(bank_op[197:132]), .in_ready(bank_ready[2]),
        .scan_rd(scan_rd), .scan_addr(scan_addr), .scan_data(scan_data[95:64]),
        .word_ones(word_ones[1151:768]), .word_zeros(word_zeros[1151:768]),
        .ack_valid(ack_valid[2]), .ack_line(ack_line[14:10]), .ack_link(ack_link[5:4]),
        .release_valid(release_valid[2]), .release_ring(release_ring[5:4]),
        .release_handle(release_handle[41:28]),
        .mon_valid(mon_bank_valid[2]), .mon_op(mon_bank_op[197:132]), .mon_decision(mon_bank_decision[11:8]),
        .mon_old(mon_bank_old[86:58]), .mon_new(mon_bank_new[86:58]), .mon_ecc(mon_bank_ecc[5:4])
    );

    slot_bank #(.BANK(3)) u_bank3 (
        .clk(core_clk), .rst(core_rst),
        .in_valid(bank_valid[3]), .in_op(bank_op[263:198]), .in_ready(bank_ready[3]),
        .scan_rd(scan_rd), .scan_addr(scan_addr), .scan_data(scan_data[127:96]),
        .word_ones(word_ones[1535:1152]), .word_zeros(word_zeros[1535:1152]),
        .ack_valid(ack_valid[3]), .ack_line(ack_line[19:15]), .ack_link(ack_link[7:6]),
        .release_valid(release_valid[3]), .release_ring(release_ring[7:6]),
        .release_handle(release_handle[55:42]),
        .mon_valid(mon_bank_valid[3]), .mon_op(mon_bank_op[263:198]), .mon_decision(mon_bank_decision[15:12]),
        .mon_old(mon_bank_old[115:87]), .mon_new(mon_bank_new[115:87]), .mon_ecc(mon_bank_ecc[7:6])
    );

    // WINDOW-ADVANCE SCAN
    wire         upd_valid;
    wire [9:0]   upd_conn;
    wire [23:0]  upd_psn;
    wire [1:0]   upd_link;
    wire         upd_ready;

    wire         mon_scan_read;
    wire [4:0]   mon_scan_read_line;
    wire         mon_sweep;
    wire [4:0]   mon_sweep_line;
    wire [23:0]  mon_sweep_old;
    wire [23:0]  mon_sweep_new;
    wire [1:0]   mon_sweep_link;

    window_scan u_scan (
        .clk(core_clk), .rst(core_rst),
        .alloc_valid(alloc_valid), .alloc_line(alloc_line), .alloc_conn(alloc_conn),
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

    // SCHEDULER
    // Retransmit requests come from the path timeout managers, which are not built.
    wire         req_valid = 1'b0;
    wire [9:0]   req_conn  = 10'd0;
    wire [23:0]  req_psn   = 24'd0;
    wire [1:0]   req_link  = 2'd0;
    wire         req_ready;

    wire [3:0]   tx_upd_valid;
    wire [143:0] tx_upd_payload;
    wire [3:0]   tx_upd_ready;
    wire [3:0]   tx_req_valid;
    wire [143:0] tx_req_payload;
    wire [3:0]   tx_req_ready;

    wire         mon_route;
    wire [1:0]   mon_route_link;
    wire [35:0]  mon_route_payload;

    // A plane takes updates only while its receive link is up, its transmit queues are out of reset
    // and its engine does not hold it in XOFF. Otherwise its full queue would hold the scheduler's
    // input queue, and the updates of the other planes with it.
    wire [3:0]   tx_queue_ready;
    wire [3:0]   route_live = link_up & tx_queue_ready & ~peer_xoff;

    scheduler u_scheduler (
        .clk(core_clk), .rst(core_rst),
        .upd_valid(upd_valid), .upd_conn(upd_conn), .upd_psn(upd_psn), .upd_link(upd_link),
        .upd_ready(upd_ready),
        .req_valid(req_valid), .req_conn(req_conn), .req_psn(req_psn), .req_link(req_link),
        .req_ready(req_ready),
        .link_up(route_live),
        .tx_upd_valid(tx_upd_valid), .tx_upd_payload(tx_upd_payload), .tx_upd_ready(tx_upd_ready),
        .tx_req_valid(tx_req_valid), .tx_req_payload(tx_req_payload), .tx_req_ready(tx_req_ready),
        .mon_route(mon_route), .mon_route_link(mon_route_link), .mon_route_payload(mon_route_payload)
    );

    // TRANSMIT LINKS
    // A plane trains both directions together: our transmit link sends training frames while our
    // receive link of that plane is down, so the engine relocks its receiver at the same time.
    wire [3:0]   xoff_to_peer  = fifo_xoff | {4{miss_xoff}};
    wire [3:0]   send_training = ~link_up | peer_retrain;

    wire [3:0]   mon_tx_frame_valid;
    wire [191:0] mon_tx_frame;

    tx_link #(.LINK(0)) u_tx0 (
        .core_clk(core_clk), .core_rst(core_rst),
        .upd_valid(tx_upd_valid[0]), .upd_payload(tx_upd_payload[35:0]), .upd_ready(tx_upd_ready[0]),
        .req_valid(tx_req_valid[0]), .req_payload(tx_req_payload[35:0]), .req_ready(tx_req_ready[0]),
        .xoff_to_peer(xoff_to_peer[0]), .peer_xoff(peer_xoff[0]), .send_training(send_training[0]),
        .tx_clk(tx_clk_left), .tx_rst(tx_rst_left), .tx_data(tx_data[7:0]),
        .queue_ready(tx_queue_ready[0]),
        .mon_frame_valid(mon_tx_frame_valid[0]), .mon_frame(mon_tx_frame[47:0])
    );

    tx_link #(.LINK(1)) u_tx1 (
        .core_clk(core_clk), .core_rst(core_rst),
        .upd_valid(tx_upd_valid[1]), .upd_payload(tx_upd_payload[71:36]), .upd_ready(tx_upd_ready[1]),
        .req_valid(tx_req_valid[1]), .req_payload(tx_req_payload[71:36]), .req_ready(tx_req_ready[1]),
        .xoff_to_peer(xoff_to_peer[1]), .peer_xoff(peer_xoff[1]), .send_training(send_training[1]),
        .tx_clk(tx_clk_left), .tx_rst(tx_rst_left), .tx_data(tx_data[15:8]),
        .queue_ready(tx_queue_ready[1]),
        .mon_frame_valid(mon_tx_frame_valid[1]), .mon_frame(mon_tx_frame[95:48])
    );

    tx_link #(.LINK(2)) u_tx2 (
        .core_clk(core_clk), .core_rst(core_rst),
        .upd_valid(tx_upd_valid[2]), .upd_payload(tx_upd_payload[107:72]), .upd_ready(tx_upd_ready[2]),
        .req_valid(tx_req_valid[2]), .req_payload(tx_req_payload[107:72]), .req_ready(tx_req_ready[2]),
        .xoff_to_peer(xoff_to_peer[2]), .peer_xoff(peer_xoff[2]), .send_training(send_training[2]),
        .tx_clk(tx_clk_right), .tx_rst(tx_rst_right), .tx_data(tx_data[23:16]),
        .queue_ready(tx_queue_ready[2]),
        .mon_frame_valid(mon_tx_frame_valid[2]), .mon_frame(mon_tx_frame[143:96])
    );

    tx_link #(.LINK(3)) u_tx3 (
        .core_clk(core_clk), .core_rst(core_rst),
        .upd_valid(tx_upd_valid[3]), .upd_payload(tx_upd_payload[143:108]), .upd_ready(tx_upd_ready[3]),
        .req_valid(tx_req_valid[3]), .req_payload(tx_req_payload[143:108]), .req_ready(tx_req_ready[3]),
        .xoff_to_peer(xoff_to_peer[3]), .peer_xoff(peer_xoff[3]), .send_training(send_training[3]),
        .tx_clk(tx_clk_right), .tx_rst(tx_rst_right), .tx_data(tx_data[31:24]),
        .queue_ready(tx_queue_ready[3]),
        .mon_frame_valid(mon_tx_frame_valid[3]), .mon_frame(mon_tx_frame[191:144])
    );

endmodule
