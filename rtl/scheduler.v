// Routing of window updates and retransmit requests onto the transmit links.

`include "tracker_defs.vh"

module scheduler (
    input  wire         clk,
    input  wire         rst,

    input  wire         upd_valid,
    input  wire [9:0]   upd_conn,
    input  wire [23:0]  upd_psn,
    input  wire [1:0]   upd_link,
    output wire         upd_ready,

    input  wire         req_valid,
    input  wire [9:0]   req_conn,
    input  wire [23:0]  req_psn,
    input  wire [1:0]   req_link,
    output wire         req_ready,

    input  wire [3:0]   link_up,

    output wire [3:0]   tx_upd_valid,
    output wire [143:0] tx_upd_payload,     // link k in [36k+35:36k]
    input  wire [3:0]   tx_upd_ready,

    output wire [3:0]   tx_req_valid,
    output wire [143:0] tx_req_payload,
    input  wire [3:0]   tx_req_ready,

    output reg          mon_route,
    output reg  [1:0]   mon_route_link,
    output wire [35:0]  mon_route_payload
);

    localparam [2:0] QUEUE_DEPTH = 3'd5;

    // Preferred link if up, else the next up link in the order k+1, k+2, k+3.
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

    // LINK STATUS
    reg  [3:0]   link_live;

    always @(posedge clk) begin
        if (rst)
            link_live <= 4'd0;
        else
            link_live <= link_up;
    end

    wire         any_live = |link_live;

    // INPUT STAGES
    wire         upd_head_valid;
    wire [35:0]  upd_head;                  // preferred link, PSN, connection
    wire         req_head_valid;
    wire [35:0]  req_head;
    wire         upd_route;
    wire         req_route;

    steer_fifo #(.WIDTH(36), .DEPTH(2)) u_upd_in (
        .clk(clk), .rst(rst),
        .in_valid(upd_valid), .in_data({upd_link, upd_psn, upd_conn}), .in_ready(upd_ready),
        .out_valid(upd_head_valid), .out_data(upd_head), .out_ready(upd_route)
    );

    steer_fifo #(.WIDTH(36), .DEPTH(2)) u_req_in (
        .clk(clk), .rst(rst),
        .in_valid(req_valid), .in_data({req_link, req_psn, req_conn}), .in_ready(req_ready),
        .out_valid(req_head_valid), .out_data(req_head), .out_ready(req_route)
    );

    // ROUTING
    // One item is routed per cycle and updates go first, so the monitor sees every route.
    wire [1:0]   upd_target  = route_link(upd_head[35:34], link_live);
    wire [1:0]   req_target  = route_link(req_head[35:34], link_live);
    wire [35:0]  upd_payload = {upd_head[33:0], `PL_UPDATE};
    wire [35:0]  req_payload = {req_head[33:0], `PL_REQUEST};

    wire [3:0]   upd_room;
    wire [3:0]   req_room;

    assign upd_route = upd_head_valid & any_live & upd_room[upd_target];
    assign req_route = req_head_valid & any_live & req_room[req_target] & ~upd_route;

    // ROUTE STAGE
    // The link queues sit next to their transmit links at the die edges, so each queue is written
    // from this register one cycle after the decision and never from the decision itself.
    reg  [3:0]   route_upd;
    reg  [3:0]   route_req;
    reg  [35:0]  route_payload;

    always @(posedge clk) begin
        if (rst) begin
            route_upd      <= 4'd0;
            route_req      <= 4'd0;
            route_payload  <= 36'd0;
            mon_route      <= 1'b0;
            mon_route_link <= 2'd0;
        end else begin
            route_upd <= {4{upd_route}} & (4'd1 << upd_target);
            route_req <= {4{req_route}} & (4'd1 << req_target);
            mon_route <= upd_route | req_route;
            if (upd_route) begin
                route_payload  <= upd_payload;
                mon_route_link <= upd_target;
            end else if (req_route) begin
                route_payload  <= req_payload;
                mon_route_link <= req_target;
            end
        end
    end

    assign mon_route_payload = route_payload;

    // LINK QUEUES
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : link
            // Each queue's fill is counted here from its writes and pops. The flag demands two free
            // entries because the route stage may still hold a write that the count has not seen.
            reg  [2:0]  upd_used;
            reg  [2:0]  req_used;
            reg         upd_space;
            reg         req_space;
            wire        upd_pop       = tx_upd_valid[k] & tx_upd_ready[k];
            wire        req_pop       = tx_req_valid[k] & tx_req_ready[k];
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
                    upd_space <= upd_used_next < QUEUE_DEPTH - 3'd1;
                    req_space <= req_used_next < QUEUE_DEPTH - 3'd1;
                end
            end

            assign upd_room[k] = upd_space;
            assign req_room[k] = req_space;

            // The flag above already guarantees room, so the ready flags of the queues stay open.
            /* verilator lint_off PINCONNECTEMPTY */
            steer_fifo #(.WIDTH(36), .DEPTH(QUEUE_DEPTH)) u_upd (
                .clk(clk), .rst(rst),
                .in_valid(route_upd[k]), .in_data(route_payload), .in_ready(),
                .out_valid(tx_upd_valid[k]), .out_data(tx_upd_payload[36*k +: 36]),
                .out_ready(tx_upd_ready[k])
            );

            wire        request_valid;
            wire [35:0] request_payload;

            steer_fifo #(.WIDTH(36), .DEPTH(QUEUE_DEPTH)) u_req (
                .clk(clk), .rst(rst),
                .in_valid(route_req[k]), .in_data(route_payload), .in_ready(),
                .out_valid(request_valid), .out_data(request_payload), .out_ready(tx_req_ready[k])
            );
            /* verilator lint_on PINCONNECTEMPTY */

            // REQUEST CHECK
            // The request will be checked against its handle here, just before the transmit link
            // takes it, and dropped unless the handle is still live for the same connection and slot.
            assign tx_req_valid[k]            = request_valid;
            assign tx_req_payload[36*k +: 36] = request_payload;
        end
    endgenerate

endmodule
