// Transmit link of one plane: update and request queues into tx_clk, framing and lane gearing.

`include "tracker_defs.vh"

module tx_link #(
    parameter LINK = 0
) (
    input  wire        core_clk,
    input  wire        core_rst,

    input  wire        upd_valid,
    input  wire [35:0] upd_payload,
    output wire        upd_ready,

    input  wire        req_valid,
    input  wire [35:0] req_payload,
    output wire        req_ready,

    input  wire        xoff_to_peer,
    input  wire        peer_xoff,
    input  wire        send_training,

    input  wire        tx_clk,
    input  wire        tx_rst,
    output reg  [7:0]  tx_data,
    output wire        queue_ready,     // core domain, both queues out of reset
    output reg  [4:0]  req_level,       // core domain, requests written and not yet seen taken

    output reg         mon_frame_valid,
    output reg  [47:0] mon_frame,
    output reg         mon_req_discard,     // tx_clk
    output reg  [35:0] mon_req_discard_payload
);

    localparam TRAIN_AFTER_RESET = 7'd64;
    localparam [47:0] TRAIN_FRAME = {`TX_TRAIN_LANE, `TX_TRAIN_LANE};

    localparam K_IDLE     = 2'd0;
    localparam K_TRAIN    = 2'd1;
    localparam K_UPDATE   = 2'd2;
    localparam K_REQUEST  = 2'd3;

    // QUEUE RESETS
    // The reset of each side's own domain clears that side at once, together with the logic that
    // reads the queue there. tx_rst is asserted on a core_clk edge while the core runs (see
    // clock_reset), so the core side also takes it at once. A core reset reaches the tx_clk side
    // through two tx_clk flops, so that the frame choice never sees a queue head vanish between
    // edges. The write pointer that jumps back in the meantime needs three more edges to show an
    // entry, by which time the tx_clk side is held.
    wire queue_rst_core;
    wire queue_rst_tx;
    wire core_down;

    cdc_reset u_core_reset (.clk(core_clk), .rst_in(core_rst | tx_rst), .rst_out(queue_rst_core));
    cdc_reset u_core_down  (.clk(core_clk), .rst_in(core_rst),          .rst_out(core_down));

    cdc_sync #(.RESET_VALUE(1)) u_tx_reset (.clk(tx_clk), .rst(tx_rst), .d(core_down), .q(queue_rst_tx));

    assign queue_ready = ~queue_rst_core;

    // QUEUES
    wire        upd_queued;
    wire [35:0] upd_head;
    wire        req_queued;
    wire [35:0] req_head;
    reg         take_update;
    reg         take_request;
    wire        pop_request;

    async_fifo #(.WIDTH(36), .ADDR(4), .BLOCK(0)) u_update_fifo (
        .wr_clk(core_clk), .wr_rst(queue_rst_core),
        .wr_valid(upd_valid), .wr_data(upd_payload), .wr_ready(upd_ready),
        .rd_clk(tx_clk), .rd_rst(queue_rst_tx),
        .rd_valid(upd_queued), .rd_data(upd_head), .rd_ready(take_update),
        .rd_level(), .rd_idle()
    );

    async_fifo #(.WIDTH(36), .ADDR(4), .BLOCK(0)) u_request_fifo (
        .wr_clk(core_clk), .wr_rst(queue_rst_core),
        .wr_valid(req_valid), .wr_data(req_payload), .wr_ready(req_ready),
        .rd_clk(tx_clk), .rd_rst(queue_rst_tx),
        .rd_valid(req_queued), .rd_data(req_head), .rd_ready(pop_request),
        .rd_level(), .rd_idle()
    );

    // CONTROL LEVELS INTO TX_CLK
    // The levels are registered in core_clk first, because they may come from
    // gates and a glitch must never reach a synchronizer.
    reg  [2:0] levels_core;
    wire xoff_tx;
    wire peer_xoff_tx;
    wire training_tx;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            levels_core <= 3'b011;
        else
            levels_core <= {xoff_to_peer, peer_xoff, send_training};
    end

    cdc_sync #(.WIDTH(3), .RESET_VALUE(3'b011)) u_level_sync (
        .clk(tx_clk), .rst(tx_rst), .d(levels_core), .q({xoff_tx, peer_xoff_tx, training_tx})
    );

    // FRAME CHOICE
    // The choice is made at beat 3, so the CRC has a cycle of its own before the
    // frame starts at beat 0. Queue entries that arrive later wait one more frame.
    reg  [2:0]  beat;                    // 0 to 5, beat 0 is the first of a frame
    reg  [6:0]  train_left;
    reg  [1:0]  kind;
    reg  [35:0] payload;
    reg         header_xoff;
    reg         header_retrain;
    reg  [47:0] next_frame;

    wire        choose = beat == 3'd3;
    wire        train  = train_left != 7'd0 || training_tx;

    always @(*) begin
        take_update  = 1'b0;
        take_request = 1'b0;
        if (choose && !train && !peer_xoff_tx) begin
            if (upd_queued)
                take_update = 1'b1;
            else if (req_queued)
                take_request = 1'b1;
        end
    end

    // REQUEST DISCARD
    // While the peer holds us in XOFF or we train, queued requests are taken and dropped, one per
    // cycle. A request checked before the pause may name a packet acknowledged since, and its
    // handle stays live, so the timeout walk asks again.
    wire        drop_request = req_queued & (peer_xoff_tx | training_tx);
    reg  [31:0] count_discarded;

    assign pop_request = take_request | drop_request;

    always @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst) begin
            mon_req_discard <= 1'b0;
            count_discarded <= 32'd0;
        end else begin
            mon_req_discard <= drop_request;
            if (drop_request)
                count_discarded <= count_discarded + 32'd1;
        end
    end

    always @(posedge tx_clk) begin
        if (drop_request)
            mon_req_discard_payload <= req_head;
    end

    // REQUEST LEVEL IN CORE_CLK
    // The queue's own read pointer runs up to two entries ahead of the requests actually taken,
    // because of its output stages, so the takes are counted here and crossed in Gray code. Both
    // counters are cleared by the queue resets, together with the queue.
    reg  [4:0]  taken_count;
    reg  [4:0]  taken_gray;
    wire [4:0]  taken_gray_core;
    reg  [4:0]  taken_core;
    reg  [4:0]  written_count;
    integer     n;

    always @(posedge tx_clk or posedge queue_rst_tx) begin
        if (queue_rst_tx) begin
            taken_count <= 5'd0;
            taken_gray  <= 5'd0;
        end else if (pop_request) begin
            taken_count <= taken_count + 5'd1;
            taken_gray  <= (taken_count + 5'd1) ^ ((taken_count + 5'd1) >> 1);
        end
    end

    cdc_sync #(.WIDTH(5)) u_taken_sync (
        .clk(core_clk), .rst(queue_rst_core), .d(taken_gray), .q(taken_gray_core)
    );

    always @(*) begin
        taken_core[4] = taken_gray_core[4];
        for (n = 3; n >= 0; n = n - 1)
            taken_core[n] = taken_core[n + 1] ^ taken_gray_core[n];
    end

    wire [4:0]  written_next = written_count + {4'd0, req_valid & req_ready};

    always @(posedge core_clk or posedge queue_rst_core) begin
        if (queue_rst_core) begin
            written_count <= 5'd0;
            req_level     <= 5'd0;
        end else begin
            written_count <= written_next;
            req_level     <= written_next - taken_core;
        end
    end

    always @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst) begin
            beat           <= 3'd0;
            train_left     <= TRAIN_AFTER_RESET;
            kind           <= K_TRAIN;
            payload        <= 36'd0;
            header_xoff    <= 1'b1;
            header_retrain <= 1'b1;
        end else begin
            beat <= beat == 3'd5 ? 3'd0 : beat + 3'd1;

            // The retrain bit carries send_training as sampled for the frame. Training
            // frames win while it is high, so data and idle frames carry it as 0.
            if (choose) begin
                header_xoff    <= xoff_tx;
                header_retrain <= training_tx;
                payload        <= 36'd0;

                if (train) begin
                    kind <= K_TRAIN;
                    if (train_left != 7'd0)
                        train_left <= train_left - 7'd1;
                end else if (take_update) begin
                    kind    <= K_UPDATE;
                    payload <= upd_head;
                end else if (take_request) begin
                    kind    <= K_REQUEST;
                    payload <= req_head;
                end else begin
                    kind <= K_IDLE;
                end
            end
        end
    end

    // FRAME ASSEMBLY
    // Each CRC bit is a masked XOR of the frame body plus the CRC of an all-zero
    // body, which synthesis builds as a balanced tree.
    localparam [7:0] CRC_OF_ZEROS = 8'h39;     // crc8(8'hFF, 40'd0)

    function [7:0] crc8;
        input [7:0]  start;
        input [39:0] bits;
        integer i;
        reg [7:0] crc;
        begin
            crc = start;
            for (i = 0; i < 40; i = i + 1)
                crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
            crc8 = crc;
        end
    endfunction

    function [39:0] crc_mask;
        input [2:0] out_bit;
        integer i;
        reg [7:0] crc;
        begin
            for (i = 0; i < 40; i = i + 1) begin
                crc = crc8(8'h00, 40'd1 << i);
                crc_mask[i] = crc[out_bit];
            end
        end
    endfunction

    wire [39:0] frame_body = {payload, header_retrain, header_xoff, `TXF_SYNC_DATA};
    wire [7:0]  crc_terms;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_crc
            localparam [39:0] MASK = crc_mask(j);
            assign crc_terms[j] = ^(frame_body & MASK);
        end
    endgenerate

    always @(posedge tx_clk) begin
        if (beat == 3'd4) begin
            if (kind == K_TRAIN)
                next_frame <= TRAIN_FRAME;
            else
                next_frame <= {crc_terms ^ CRC_OF_ZEROS, frame_body};
        end
    end

    // LANE GEARING
    // Lane l sends frame bits 24l+23..24l, four per cycle, lowest bit first.
    reg [19:0] lane0_rest;
    reg [19:0] lane1_rest;

    always @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst) begin
            tx_data         <= 8'd0;
            lane0_rest      <= 20'd0;
            lane1_rest      <= 20'd0;
            mon_frame_valid <= 1'b0;
            mon_frame       <= 48'd0;
        end else begin
            mon_frame_valid <= beat == 3'd5;

            if (beat == 3'd5) begin
                tx_data    <= {next_frame[27:24], next_frame[3:0]};
                lane0_rest <= next_frame[23:4];
                lane1_rest <= next_frame[47:28];
                mon_frame  <= next_frame;
            end else begin
                tx_data    <= {lane1_rest[3:0], lane0_rest[3:0]};
                lane0_rest <= {4'd0, lane0_rest[19:4]};
                lane1_rest <= {4'd0, lane1_rest[19:4]};
            end
        end
    end

endmodule
