// Routing of window updates and checked retransmit requests onto the transmit links.

`include "tracker_defs.vh"

module scheduler #(
    parameter CHECK_LATENCY = 2             // accepting edge to the edge that samples the answer
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         upd_valid,
    input  wire [9:0]   upd_conn,
    input  wire [23:0]  upd_psn,
    input  wire [1:0]   upd_link,
    output wire         upd_ready,

    input  wire         ref_valid,
    input  wire [9:0]   ref_conn,
    input  wire [23:0]  ref_psn,
    input  wire [1:0]   ref_link,
    output wire         ref_ready,

    input  wire [4:0]   req_valid,          // source s (banks 0 to 3, SRAM path 4)
    input  wire [49:0]  req_conn,           // source s in [10s+9:10s]
    input  wire [119:0] req_psn,
    input  wire [9:0]   req_ring,
    input  wire [69:0]  req_handle,
    input  wire [9:0]   req_link,

    output reg          req_done_valid,
    output reg  [1:0]   req_done_link,

    input  wire [3:0]   link_up,

    output wire [3:0]   chk_valid,          // manager r
    output wire [55:0]  chk_handle,
    input  wire [3:0]   chk_ready,
    input  wire [3:0]   chk_done,
    input  wire [3:0]   chk_live,
    input  wire [3:0]   chk_rewind,
    input  wire [39:0]  chk_conn,
    input  wire [43:0]  chk_slot,

    output wire [3:0]   tx_upd_valid,
    output wire [143:0] tx_upd_payload,     // link k in [36k+35:36k]
    input  wire [3:0]   tx_upd_ready,

    output wire [3:0]   tx_req_valid,
    output wire [143:0] tx_req_payload,
    input  wire [3:0]   tx_req_ready,
    input  wire [19:0]  tx_req_level,       // link k in [5k+4:5k]

    output wire         record_valid,       // an update written to a link queue
    output wire [9:0]   record_conn,
    output wire [1:0]   record_link,

    output reg          mon_route,
    output reg  [1:0]   mon_route_link,
    output wire [35:0]  mon_route_payload,
    output wire [1:0]   mon_route_ring,
    output wire [13:0]  mon_route_handle,
    output reg          mon_route_moved,
    output reg  [1:0]   mon_route_from,

    output reg          mon_check,
    output reg  [1:0]   mon_check_link,
    output reg          mon_check_keep,
    output reg  [35:0]  mon_check_payload,
    output reg  [1:0]   mon_check_ring,
    output reg  [13:0]  mon_check_handle
);

    localparam [2:0] QUEUE_DEPTH = 3'd6;
    localparam       LAST_STAGE  = CHECK_LATENCY - 1;

    // Request record {origin link 2, handle 14, ring 2, PSN 24, connection 10}
    localparam R_CONN   = 0;
    localparam R_PSN    = 10;
    localparam R_RING   = 34;
    localparam R_HANDLE = 36;
    localparam R_LINK   = 50;

    // Preferred link if live, else the next live link in the order k+1, k+2, k+3.
    function [1:0] route_link;
        input [1:0] preferred;
        input [3:0] up;
        integer     step;
        reg   [1:0] candidate;
        begin
            route_link = preferred;
            for (step = 3; step >= 0; step = step - 1) begin
                candidate = preferred + step[1:0];
                if (up[candidate])
                    route_link = candidate;
            end
        end
    endfunction

    // Room flag of the routed link for each preferred link p, never while no link is live.
    function [3:0] route_fit;
        input [3:0] up;
        input [3:0] room;
        integer     p;
        reg   [1:0] target;
        begin
            for (p = 0; p < 4; p = p + 1) begin
                target       = route_link(p[1:0], up);
                route_fit[p] = up[target] & room[target];
            end
        end
    endfunction

    // LINK STATUS
    reg  [3:0]   link_live;

    always @(posedge clk) begin
        if (rst)
            link_live <= 4'd0;
        else
            link_live <= link_up;
    end

    // UPDATE INPUTS
    wire         upd_head_valid;
    wire [35:0]  upd_head;                  // preferred link, PSN, connection
    wire         ref_head_valid;
    wire [35:0]  ref_head;
    wire         upd_take;
    wire         ref_take;

    steer_fifo #(.WIDTH(36), .DEPTH(2)) u_upd_in (
        .clk(clk), .rst(rst),
        .in_valid(upd_valid), .in_data({upd_link, upd_psn, upd_conn}), .in_ready(upd_ready),
        .out_valid(upd_head_valid), .out_data(upd_head), .out_ready(upd_take)
    );

    // The scan's handover is registered as in the cache controller. It drops the refreshes of its
    // connection that wait here with an edge not beyond its own. A refresh written in the cycle of a
    // handover is compared with it one cycle later, so that the walker's output reaches only the
    // queue registers.
    reg          handed_valid;
    reg  [9:0]   handed_conn;
    reg  [23:0]  handed_psn;
    reg          late_valid;
    reg  [9:0]   late_conn;
    reg  [23:0]  late_psn;
    wire         ref_head_drop;

    always @(posedge clk) begin
        handed_valid <= ~rst & upd_valid & upd_ready;
        handed_conn  <= upd_conn;
        handed_psn   <= upd_psn;
        late_valid   <= ~rst & handed_valid;
        late_conn    <= handed_conn;
        late_psn     <= handed_psn;
    end

    drop_fifo #(.WIDTH(36), .CONN_LSB(0), .PSN_LSB(10)) u_ref_in (
        .clk(clk), .rst(rst),
        .in_valid(ref_valid), .in_data({ref_link, ref_psn, ref_conn}), .in_keep(1'b0), .in_drop(1'b0),
        .in_ready(ref_ready),
        .out_valid(ref_head_valid), .out_data(ref_head), .out_drop(ref_head_drop), .out_ready(ref_take),
        .handed_valid(handed_valid), .handed_conn(handed_conn), .handed_psn(handed_psn),
        .late_valid(late_valid), .late_conn(late_conn), .late_psn(late_psn)
    );

    // REQUEST MERGE
    // Each source writes its own 32-entry FIFO in LUT RAM, because the credits allow all 32
    // requests in flight to come from one source. A single queue with five write ports cost
    // about 1,500 LUTs more in its write multiplexers. The heads are read round robin into one
    // register. A spare register behind the head takes a pop while the head waits, so the pops
    // follow the spare's own flag and never the side queue's take of the head.
    reg  [4:0]   pulse_valid;
    reg  [51:0]  pulse_record [0:4];
    integer      s;

    always @(posedge clk) begin
        if (rst)
            pulse_valid <= 5'd0;
        else
            pulse_valid <= req_valid;
        for (s = 0; s < 5; s = s + 1)
            pulse_record[s] <= {req_link[2*s +: 2], req_handle[14*s +: 14], req_ring[2*s +: 2],
                                req_psn[24*s +: 24], req_conn[10*s +: 10]};
    end

    reg          merge_valid;
    reg  [51:0]  merge_head;
    reg          spare_valid;               // only while merge_valid
    reg  [51:0]  spare_head;
    reg  [4:0]   merge_after;               // sources after the one served last
    wire         merge_take;
    wire [4:0]   source_queued;
    wire [51:0]  source_head [0:4];
    wire [5:0]   source_count [0:4];

    // Round robin from the source after the last one served: the lowest queued source above it,
    // else the lowest queued source. The grant is one-hot, so it selects a head by AND and OR.
    wire [4:0]   merge_later = source_queued & merge_after;
    wire [4:0]   merge_grant = |merge_later ? merge_later & ~(merge_later - 5'd1) :
                                               source_queued & ~(source_queued - 5'd1);
    wire         merge_any   = |source_queued;
    reg  [51:0]  merge_chosen;
    integer      source_index;

    always @(*) begin
        merge_chosen = 52'd0;
        for (source_index = 0; source_index < 5; source_index = source_index + 1)
            merge_chosen = merge_chosen | ({52{merge_grant[source_index]}} & source_head[source_index]);
    end

    wire         merge_load   = ~merge_valid | merge_take;
    wire         merge_refill = ~spare_valid & merge_any;

    genvar q;
    generate
        for (q = 0; q < 5; q = q + 1) begin : source
            // The pointers keep their successors in registers and the queued flag is registered,
            // so the round robin and the pop only select between prepared values.
            (* ram_style = "distributed" *) reg [51:0] entry [0:31];
            reg  [5:0]  write;
            reg  [5:0]  write_plus1;
            reg  [5:0]  read;
            reg  [5:0]  read_plus1;
            reg         queued;
            wire        pop        = merge_refill & merge_grant[q];
            wire [5:0]  write_next = pulse_valid[q] ? write_plus1 : write;
            wire [5:0]  read_next  = pop ? read_plus1 : read;

            always @(posedge clk) begin
                if (pulse_valid[q])
                    entry[write[4:0]] <= pulse_record[q];
            end

            always @(posedge clk) begin
                if (rst) begin
                    write       <= 6'd0;
                    write_plus1 <= 6'd1;
                    read        <= 6'd0;
                    read_plus1  <= 6'd1;
                    queued      <= 1'b0;
                end else begin
                    write       <= write_next;
                    read        <= read_next;
                    if (pulse_valid[q])
                        write_plus1 <= write_plus1 + 6'd1;
                    if (pop)
                        read_plus1 <= read_plus1 + 6'd1;
                    queued      <= write_next != read_next;
                end
            end

            assign source_queued[q] = queued;
            assign source_head[q]   = entry[read[4:0]];
            assign source_count[q]  = write - read;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            merge_valid <= 1'b0;
            spare_valid <= 1'b0;
            merge_after <= 5'd0;
        end else begin
            if (merge_load) begin
                merge_valid <= spare_valid | merge_refill;
                spare_valid <= 1'b0;
            end else if (merge_refill) begin
                spare_valid <= 1'b1;
            end
            if (merge_refill)
                merge_after <= ~(merge_grant | (merge_grant - 5'd1));
        end
        if (merge_load)
            merge_head <= spare_valid ? spare_head : merge_chosen;
        if (!spare_valid)
            spare_head <= merge_chosen;
    end

`ifndef SYNTHESIS
    // The rewind credits allow at most 32 requests in flight.
    always @(posedge clk) begin
        if (!rst && {3'd0, source_count[0]} + {3'd0, source_count[1]} + {3'd0, source_count[2]} +
                    {3'd0, source_count[3]} + {3'd0, source_count[4]} + {8'd0, spare_valid} +
                    {8'd0, merge_valid} > 9'd32) begin
            $display("ERROR scheduler: request merge queue overflow at %0t", $time);
            $fatal(1, "request merge queue overflow");
        end
    end
`endif

    // SIDE QUEUES
    // Items moved off a link that is not live and refreshes wait in a side queue for updates,
    // moved requests and new requests in a side queue for requests, so that the route decision
    // only chooses among three heads. Moved items go first. A moved item from link k is routed
    // as if it preferred k+1, so it never returns to k behind that link's later items.
    wire [3:0]   move_valid;
    wire [53:0]  move_item [0:3];           // {origin link, handle, ring, payload}
    reg  [3:0]   move_grant;                // granted last cycle, the link clears it now
    wire [3:0]   move_request;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : move_kind
            assign move_request[m] = move_item[m][1:0] == `PL_REQUEST;
        end
    endgenerate

    wire [3:0]   move_open     = move_valid & ~move_grant;
    wire [3:0]   move_upd      = move_open & ~move_request;
    wire [3:0]   move_req      = move_open & move_request;
    wire [3:0]   move_upd_pick = move_upd & ~(move_upd - 4'd1);          // lowest link first
    wire [3:0]   move_req_pick = move_req & ~(move_req - 4'd1);

    function [1:0] encode;
        input [3:0] onehot;
        integer     bit_index;
        begin
            encode = 2'd0;
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
                if (onehot[bit_index])
                    encode = bit_index[1:0];
        end
    endfunction

    wire [1:0]   move_upd_from = encode(move_upd_pick);
    wire [1:0]   move_req_from = encode(move_req_pick);

    wire         side_upd_ready;
    wire         side_req_ready;
    wire         side_upd_write = side_upd_ready & ((|move_upd) | ref_head_valid);
    wire         side_req_write = side_req_ready & ((|move_req) | merge_valid);
    wire [3:0]   move_upd_grant = side_upd_ready ? move_upd_pick : 4'd0;
    wire [3:0]   move_req_grant = side_req_ready ? move_req_pick : 4'd0;

    assign ref_take   = side_upd_ready & ~|move_upd & ref_head_valid;
    assign merge_take = side_req_ready & ~|move_req & merge_valid;

    // {moved, from link, preferred link, payload}
    wire [40:0]  side_upd_in = |move_upd ?
                               {1'b1, move_upd_from, move_upd_from + 2'd1, move_item[move_upd_from][35:0]} :
                               {1'b0, 2'd0, ref_head[35:34], ref_head[33:0], `PL_UPDATE};
    // {moved, from link, preferred link, origin link, handle, ring, payload}
    wire [58:0]  side_req_in = |move_req ?
                               {1'b1, move_req_from, move_req_from + 2'd1, move_item[move_req_from]} :
                               {1'b0, 2'd0, merge_head[R_LINK +: 2], merge_head[R_RING +: 18],
                                merge_head[R_PSN +: 24], merge_head[R_CONN +: 10], `PL_REQUEST};

    always @(posedge clk) begin
        if (rst)
            move_grant <= 4'd0;
        else
            move_grant <= move_upd_grant | move_req_grant;
    end

    wire         side_upd_valid;
    wire [40:0]  side_upd;
    wire         side_req_valid;
    wire [58:0]  side_req;
    wire         side_upd_take;
    wire         side_req_take;

    /* verilator lint_off PINCONNECTEMPTY */
    drop_fifo #(.WIDTH(41), .CONN_LSB(2), .PSN_LSB(12)) u_side_upd (
        .clk(clk), .rst(rst),
        .in_valid(side_upd_write), .in_data(side_upd_in), .in_keep(|move_upd),
        .in_drop(~|move_upd & ref_head_drop), .in_ready(side_upd_ready),
        .out_valid(side_upd_valid), .out_data(side_upd), .out_drop(), .out_ready(side_upd_take),
        .handed_valid(handed_valid), .handed_conn(handed_conn), .handed_psn(handed_psn),
        .late_valid(1'b0), .late_conn(10'd0), .late_psn(24'd0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    steer_fifo #(.WIDTH(59), .DEPTH(2)) u_side_req (
        .clk(clk), .rst(rst),
        .in_valid(side_req_write), .in_data(side_req_in), .in_ready(side_req_ready),
        .out_valid(side_req_valid), .out_data(side_req), .out_ready(side_req_take)
    );

    // ROUTING
    // One item is routed per cycle: a scan update, else the head of the update side queue, else
    // the head of the request side queue. A refresh at the side head waits while the scan path
    // holds an update, which may be older than the edge the refresh carries. The scan's offer is
    // taken from the cycle before to keep the decision on registers.
    // The link rule is looked up ahead. For every preferred link, registers beside the decision
    // hold the link it goes to and the room in that link's queue, so a head's preferred link only
    // selects prepared values. They are loaded from link_up at the edge that loads link_live, and
    // from the room flags of the cycle before.
    wire [3:0]   upd_room;
    wire [3:0]   req_room;
    reg  [7:0]   route_table;               // link for preferred link p in [2p+1:2p]
    reg  [3:0]   upd_fit;                   // room on that link for preferred link p
    reg  [3:0]   req_fit;
    integer      preference;

    always @(posedge clk) begin
        if (rst) begin
            upd_fit <= 4'd0;
            req_fit <= 4'd0;
        end else begin
            upd_fit <= route_fit(link_up, upd_room);
            req_fit <= route_fit(link_up, req_room);
        end
        for (preference = 0; preference < 4; preference = preference + 1)
            route_table[2*preference +: 2] <= route_link(preference[1:0], link_up);
    end

    wire [1:0]   upd_target      = route_table[2*upd_head[35:34] +: 2];
    wire [1:0]   side_upd_target = route_table[2*side_upd[37:36] +: 2];
    wire [1:0]   side_req_target = route_table[2*side_req[55:54] +: 2];

    reg          scan_offered;

    always @(posedge clk)
        scan_offered <= ~rst & upd_valid;

    wire         scan_idle   = ~upd_head_valid & ~scan_offered;
    wire         upd_ok      = upd_head_valid & upd_fit[upd_head[35:34]];
    wire         side_upd_ok = side_upd_valid & upd_fit[side_upd[37:36]] & (side_upd[40] | scan_idle);
    wire         side_req_ok = side_req_valid & req_fit[side_req[55:54]];

    wire         upd_go      = upd_ok;
    wire         side_upd_go = side_upd_ok & ~upd_ok;
    wire         side_req_go = side_req_ok & ~upd_ok & ~side_upd_ok;

`ifndef SYNTHESIS
    // The scan holds its offer for the cycle of its handover, so a refresh dropped by a handover is
    // never routed in that cycle.
    always @(posedge clk)
        if (!rst && side_upd_go && !side_upd[40] && handed_valid && handed_conn == side_upd[11:2]
            && handed_psn - side_upd[35:12] < 24'h800000)
            $display("ERROR scheduler: refresh of connection %0d routed as a newer update dropped it at %0t",
                     handed_conn, $time);
`endif

    assign upd_take      = upd_go;
    assign side_upd_take = side_upd_go;
    assign side_req_take = side_req_go;

    // ROUTE STAGE
    // The link queues sit next to their transmit links at the die edges, so each queue is written
    // from this register one cycle after the decision and never from the decision itself.
    reg  [3:0]   route_upd;
    reg  [3:0]   route_req;
    reg  [35:0]  route_payload;
    reg  [17:0]  route_tag;                 // {origin link, handle, ring} of a request

    always @(posedge clk) begin
        if (rst) begin
            route_upd       <= 4'd0;
            route_req       <= 4'd0;
            route_payload   <= 36'd0;
            route_tag       <= 18'd0;
            mon_route       <= 1'b0;
            mon_route_link  <= 2'd0;
            mon_route_moved <= 1'b0;
            mon_route_from  <= 2'd0;
        end else begin
            mon_route <= upd_go | side_upd_go | side_req_go;
            if (upd_go) begin
                route_upd       <= 4'd1 << upd_target;
                route_req       <= 4'd0;
                route_payload   <= {upd_head[33:0], `PL_UPDATE};
                route_tag       <= 18'd0;
                mon_route_link  <= upd_target;
                mon_route_moved <= 1'b0;
            end else if (side_upd_go) begin
                route_upd       <= 4'd1 << side_upd_target;
                route_req       <= 4'd0;
                route_payload   <= side_upd[35:0];
                route_tag       <= 18'd0;
                mon_route_link  <= side_upd_target;
                mon_route_moved <= side_upd[40];
                mon_route_from  <= side_upd[39:38];
            end else begin
                route_upd       <= 4'd0;
                route_req       <= {4{side_req_go}} & (4'd1 << side_req_target);
                route_payload   <= side_req[35:0];
                route_tag       <= side_req[53:36];
                mon_route_link  <= side_req_target;
                mon_route_moved <= side_req[58];
                mon_route_from  <= side_req[57:56];
            end
        end
    end

    // ROUTE RECORD
    // Every update, refresh and moved update as it is written to its link queue, so that the
    // cache controller knows the link of each connection's last update.
    assign record_valid = |route_upd;
    assign record_conn  = route_payload[11:2];
    assign record_link  = encode(route_upd);

    assign mon_route_payload = route_payload;
    assign mon_route_ring    = route_tag[1:0];
    assign mon_route_handle  = route_tag[15:2];

    // REQUEST CHECK
    // One check is in flight per link and one is issued per cycle, so at most one answer and one
    // credit return arrive per cycle. A link asks only while its transmit queue, its write
    // register and the check together stay within two requests.
    wire [3:0]   check_want;
    wire [51:0]  check_head [0:3];          // request record of the head
    wire [3:0]   checking;
    reg  [3:0]   check_after;               // links after the one served last

    // Round robin from the link after the last one served, one-hot as in the merge.
    wire [3:0]   check_later = check_want & check_after;
    wire [3:0]   check_grant = |check_later ? check_later & ~(check_later - 4'd1) :
                                              check_want & ~(check_want - 4'd1);
    wire         pick_any    = |check_want;
    wire [1:0]   pick_link   = encode(check_grant);
    reg  [51:0]  pick_head;
    integer      link_index;

    always @(*) begin
        pick_head = 52'd0;
        for (link_index = 0; link_index < 4; link_index = link_index + 1)
            pick_head = pick_head | ({52{check_grant[link_index]}} & check_head[link_index]);
    end

    // The slot presents the check to its manager. A check picked while the slot waits goes to the
    // spare, so a manager's ready only advances the slot and never reaches the pick.
    reg          slot_valid;
    reg  [3:0]   slot_target;               // one-hot manager, drives chk_valid
    reg  [1:0]   slot_link;
    reg  [51:0]  slot_record;
    reg          spare_check;
    reg  [1:0]   spare_link;
    reg  [51:0]  spare_record;

    wire         slot_accept = |(slot_target & chk_ready);
    wire         slot_load   = ~slot_valid | slot_accept;
    wire         issue       = ~spare_check & pick_any;
    wire         slot_fill   = spare_check | issue;
    wire [51:0]  fill_record = spare_check ? spare_record : pick_head;
    wire [1:0]   fill_ring   = fill_record[R_RING +: 2];

    always @(posedge clk) begin
        if (rst) begin
            slot_valid  <= 1'b0;
            slot_target <= 4'd0;
            spare_check <= 1'b0;
            check_after <= 4'd0;
        end else begin
            if (slot_load) begin
                slot_valid  <= slot_fill;
                slot_target <= {4{slot_fill}} & (4'd1 << fill_ring);
            end
            spare_check <= spare_check ? ~slot_accept : issue & ~slot_load;
            if (issue)
                check_after <= ~(check_grant | (check_grant - 4'd1));
        end
        if (slot_load) begin
            slot_link   <= spare_check ? spare_link : pick_link;
            slot_record <= fill_record;
        end
        if (!spare_check) begin
            spare_link   <= pick_link;
            spare_record <= pick_head;
        end
    end

    assign chk_valid  = slot_target;
    assign chk_handle = {4{slot_record[R_HANDLE +: 14]}};

    // Answer pipeline, CHECK_LATENCY stages from the accepting edge.
    reg  [CHECK_LATENCY-1:0] stage_valid;
    reg  [1:0]   stage_link   [0:CHECK_LATENCY-1];
    reg  [51:0]  stage_record [0:CHECK_LATENCY-1];
    integer      i;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= {CHECK_LATENCY{1'b0}};
        end else begin
            stage_valid[0] <= slot_accept;
            for (i = 1; i < CHECK_LATENCY; i = i + 1)
                stage_valid[i] <= stage_valid[i - 1];
        end
        stage_link[0]   <= slot_link;
        stage_record[0] <= slot_record;
        for (i = 1; i < CHECK_LATENCY; i = i + 1) begin
            stage_link[i]   <= stage_link[i - 1];
            stage_record[i] <= stage_record[i - 1];
        end
    end

    wire [51:0]  answer_record = stage_record[LAST_STAGE];
    wire [1:0]   answer_ring   = answer_record[R_RING +: 2];
    wire         answer_valid  = stage_valid[LAST_STAGE];
    wire         answer_keep   = chk_done[answer_ring] & chk_live[answer_ring] & chk_rewind[answer_ring] &
                                 chk_conn[10*answer_ring +: 10] == answer_record[R_CONN +: 10] &
                                 chk_slot[11*answer_ring +: 11] == answer_record[R_PSN +: 11];

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && answer_valid && !chk_done[answer_ring])
            $display("ERROR scheduler: no check answer from manager %0d at %0t", answer_ring, $time);
        if (!rst && (chk_done & ~({4{answer_valid}} & (4'd1 << answer_ring))) != 4'd0)
            $display("ERROR scheduler: check answer %b without a check at %0t", chk_done, $time);
    end
`endif

    // Verdict register, read by the links in the next cycle.
    reg          verdict_valid;
    reg          verdict_keep;
    reg  [1:0]   verdict_link;
    reg  [51:0]  verdict_record;

    always @(posedge clk) begin
        if (rst)
            verdict_valid <= 1'b0;
        else
            verdict_valid <= answer_valid;
        verdict_keep   <= answer_keep;
        verdict_link   <= stage_link[LAST_STAGE];
        verdict_record <= answer_record;
    end

    // A kept request whose link stopped being live stays queued, unchecked again, and is moved.
    wire         verdict_leaves = verdict_valid & (~verdict_keep | link_live[verdict_link]);
    reg  [31:0]  count_discarded;

    always @(posedge clk) begin
        if (rst) begin
            req_done_valid  <= 1'b0;
            req_done_link   <= 2'd0;
            mon_check       <= 1'b0;
            mon_check_link  <= 2'd0;
            mon_check_keep  <= 1'b0;
            count_discarded <= 32'd0;
        end else begin
            req_done_valid  <= verdict_leaves;
            req_done_link   <= verdict_record[R_LINK +: 2];
            mon_check       <= verdict_leaves;
            mon_check_link  <= verdict_link;
            mon_check_keep  <= verdict_keep;
            if (verdict_valid && !verdict_keep)
                count_discarded <= count_discarded + 32'd1;
        end
        mon_check_payload <= {verdict_record[R_PSN +: 24], verdict_record[R_CONN +: 10], `PL_REQUEST};
        mon_check_ring    <= verdict_record[R_RING +: 2];
        mon_check_handle  <= verdict_record[R_HANDLE +: 14];
    end

    // LINK QUEUES
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : link
            localparam [1:0] LINK = k;
            // Each queue's fill is counted here from its writes and pops. The flag demands three free
            // entries, because the decision reads it one cycle late through the route tables and
            // the route stage may still hold a write that the count has not seen.
            reg  [2:0]  upd_used;
            reg  [2:0]  req_used;
            reg         upd_space;
            reg         req_space;
            wire        upd_queued;
            wire [35:0] upd_head_k;
            wire        req_queued;
            wire [53:0] req_head_k;
            wire        upd_pop;
            wire        req_pop;
            wire [2:0]  upd_used_next = upd_used + {2'd0, route_upd[k]} - {2'd0, upd_pop};
            wire [2:0]  req_used_next = req_used + {2'd0, route_req[k]} - {2'd0, req_pop};

            always @(posedge clk) begin
                if (rst) begin
                    upd_used  <= 3'd0;
                    req_used  <= 3'd0;
                    upd_space <= 1'b0;
                    req_space <= 1'b0;
                end else begin
                    upd_used  <= upd_used_next;
                    req_used  <= req_used_next;
                    upd_space <= upd_used_next < QUEUE_DEPTH - 3'd2;
                    req_space <= req_used_next < QUEUE_DEPTH - 3'd2;
                end
            end

            assign upd_room[k] = upd_space;
            assign req_room[k] = req_space;

            // The flag above already guarantees room, so the ready flags of the queues stay open.
            /* verilator lint_off PINCONNECTEMPTY */
            steer_fifo #(.WIDTH(36), .DEPTH(QUEUE_DEPTH)) u_upd (
                .clk(clk), .rst(rst),
                .in_valid(route_upd[k]), .in_data(route_payload), .in_ready(),
                .out_valid(upd_queued), .out_data(upd_head_k), .out_ready(upd_pop)
            );

            steer_fifo #(.WIDTH(54), .DEPTH(QUEUE_DEPTH)) u_req (
                .clk(clk), .rst(rst),
                .in_valid(route_req[k]), .in_data({route_tag, route_payload}), .in_ready(),
                .out_valid(req_queued), .out_data(req_head_k), .out_ready(req_pop)
            );
            /* verilator lint_on PINCONNECTEMPTY */

            // MOVE OFF A LINK THAT IS NOT LIVE
            // Updates first, then requests that are not being checked, head first.
            reg         move_full;
            reg  [53:0] move_held;
            wire        move_free     = ~move_full | move_grant[k];
            wire        move_take_upd = ~link_live[k] & move_free & upd_queued;
            wire        move_take_req = ~link_live[k] & move_free & ~upd_queued & req_queued & ~checking[k];

            always @(posedge clk) begin
                if (rst)
                    move_full <= 1'b0;
                else if (move_take_upd || move_take_req)
                    move_full <= 1'b1;
                else if (move_grant[k])
                    move_full <= 1'b0;
                if (move_take_upd)
                    move_held <= {18'd0, upd_head_k};
                else if (move_take_req)
                    move_held <= req_head_k;
            end

            assign move_valid[k] = move_full;
            assign move_item[k]  = move_held;

            // TRANSMIT UPDATES
            assign tx_upd_valid[k]            = upd_queued & link_live[k];
            assign tx_upd_payload[36*k +: 36] = upd_head_k;
            assign upd_pop = upd_queued & (link_live[k] ? tx_upd_ready[k] : move_take_upd);

            // CHECKED REQUESTS
            reg         write_valid;
            reg  [35:0] write_payload;
            wire [4:0]  level       = tx_req_level[5*k +: 5];
            wire        verdict_own = verdict_valid & verdict_link == LINK;
            wire        kept        = verdict_own & verdict_keep & link_live[k];

            assign check_want[k] = link_live[k] & req_queued & ~checking[k] & ~write_valid & level < 5'd2;
            assign check_head[k] = {req_head_k[53:36], req_head_k[35:2]};
            assign req_pop       = req_queued & ((verdict_own & (~verdict_keep | link_live[k])) | move_take_req);

            reg         in_check;

            always @(posedge clk) begin
                if (rst)
                    in_check <= 1'b0;
                else if (issue && check_grant[k])
                    in_check <= 1'b1;
                else if (verdict_own)
                    in_check <= 1'b0;
            end

            assign checking[k] = in_check;

            // A kept request is written even if its link has stopped being live since. The
            // transmit link then drops it while it trains or is held in XOFF.
            always @(posedge clk) begin
                if (rst)
                    write_valid <= 1'b0;
                else if (kept)
                    write_valid <= 1'b1;
                else if (tx_req_ready[k])
                    write_valid <= 1'b0;
                if (kept)
                    write_payload <= req_head_k[35:0];
            end

            assign tx_req_valid[k]            = write_valid;
            assign tx_req_payload[36*k +: 36] = write_payload;
        end
    endgenerate

endmodule
