// Receive link of one plane: lane alignment, frame checks and the event FIFO into core_clk.

`include "tracker_defs.vh"

module rx_link #(
    parameter LINK = 0
) (
    input  wire        rx_clk,
    input  wire [19:0] rx_data,
    input  wire        core_clk,
    input  wire        core_rst,

    output wire        ev_valid,
    output wire [63:0] ev_data,
    input  wire        ev_ready,

    output reg         link_up,
    output reg         peer_xoff,
    output reg         peer_retrain,
    output reg         fifo_xoff,

    input  wire        reset_request,
    input  wire        relock_hold,         // stay in reset after a loss
    output reg         link_lost,

    input  wire        mark_req,
    output reg         mark_done,

    output reg         bad_frame,           // core_clk pulse per frame failing sync or CRC while up

    output reg         mon_frame_valid,
    output reg         mon_frame_good,
    output reg         mon_frame_event
);

    localparam LANES         = 5;
    localparam LOCK_MATCHES  = 3'd4;     // same offset seen this many words in a row
    localparam TRAIN_FRAMES  = 3'd7;     // eight aligned training frames, counted from zero
    localparam LOSS_FRAMES   = 5'd16;
    localparam CLOCK_TIMEOUT = 7'd64;    // core cycles without an rx_clk heartbeat
    localparam XOFF_ON       = 10'd384;
    localparam XOFF_OFF      = 10'd256;

    localparam S_HUNT   = 3'd0;
    localparam S_DESKEW = 3'd1;
    localparam S_PHASE  = 3'd2;
    localparam S_CHECK  = 3'd3;
    localparam S_UP     = 3'd4;

    localparam C_RESET = 3'd0;           // write side held in reset
    localparam C_START = 3'd1;           // write side released, waiting for it
    localparam C_RUN   = 3'd2;
    localparam C_HOLD  = 3'd3;           // writes stopped, waiting for the acknowledge
    localparam C_DRAIN = 3'd4;

    reg  [2:0]  control;
    reg         wr_reset;                // core_clk flop, resets the rx_clk side
    reg         rd_reset;
    reg         hold;
    wire        rx_rst;

    // WRITE-SIDE RESET
    cdc_reset u_rx_reset (.clk(rx_clk), .rst_in(wr_reset), .rst_out(rx_rst));

    // INPUT REGISTER
    reg  [19:0] data_in;
    reg  [1:0]  phase;                   // rx_clk cycle count, modulo one frame
    reg  [1:0]  phase_seen;

    always @(posedge rx_clk) begin
        data_in <= rx_data;
    end

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            phase      <= 2'd0;
            phase_seen <= 2'd0;
        end else begin
            phase      <= phase + 2'd1;
            phase_seen <= phase;
        end
    end

    // PER-LANE ALIGNMENT
    reg  [2:0]          state;
    wire [LANES*4-1:0]  lane_offset;     // word start, in bits modulo 16
    reg  [LANES*3-1:0]  lane_delay;      // nibbles, 0 to 2
    wire [LANES*16-1:0] word;
    wire [LANES-1:0]    lane_locked;
    wire [LANES-1:0]    lane_training;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            reg  [19:0] history;         // oldest bit at the bottom
            reg  [3:0]  match;
            reg  [1:0]  match_position;
            reg  [2:0]  match_count;
            reg  [2:0]  match_age;
            reg  [3:0]  offset;
            reg  [3:0]  rotated;
            reg  [7:0]  delayed;
            reg  [3:0]  aligned;
            reg  [15:0] lane_word;
            reg         lane_is_training;

            always @(posedge rx_clk) begin
                history <= {data_in[4*l +: 4], history[19:4]};
            end

            // training pattern search, four bit offsets per cycle
            always @(posedge rx_clk or posedge rx_rst) begin
                if (rx_rst) begin
                    match          <= 4'd0;
                    match_position <= 2'd0;
                end else begin
                    match[0] <= history[15:0] == `RX_TRAIN_LANE;
                    match[1] <= history[16:1] == `RX_TRAIN_LANE;
                    match[2] <= history[17:2] == `RX_TRAIN_LANE;
                    match[3] <= history[18:3] == `RX_TRAIN_LANE;
                    match_position <= history[15:0] == `RX_TRAIN_LANE ? 2'd0 :
                                      history[16:1] == `RX_TRAIN_LANE ? 2'd1 :
                                      history[17:2] == `RX_TRAIN_LANE ? 2'd2 : 2'd3;
                end
            end

            wire [3:0] found_offset = {phase_seen, match_position};

            always @(posedge rx_clk or posedge rx_rst) begin
                if (rx_rst) begin
                    offset      <= 4'd0;
                    match_count <= 3'd0;
                    match_age   <= 3'd0;
                end else if (state != S_HUNT) begin
                    match_count <= 3'd0;
                    match_age   <= 3'd0;
                end else if (|match) begin
                    if (found_offset == offset && match_age == 3'd3)
                        match_count <= match_count == LOCK_MATCHES ? LOCK_MATCHES : match_count + 3'd1;
                    else
                        match_count <= 3'd1;
                    offset    <= found_offset;
                    match_age <= 3'd0;
                end else begin
                    if (match_age != 3'd7)
                        match_age <= match_age + 3'd1;
                    if (match_age >= 3'd3)
                        match_count <= 3'd0;
                end
            end

            assign lane_offset[4*l +: 4] = offset;
            assign lane_locked[l]        = match_count == LOCK_MATCHES;

            // bit rotation, nibble delay and word assembly
            always @(posedge rx_clk) begin
                case (offset[1:0])
                    2'd0: rotated <= history[3:0];
                    2'd1: rotated <= history[4:1];
                    2'd2: rotated <= history[5:2];
                    default: rotated <= history[6:3];
                endcase

                delayed <= {delayed[3:0], rotated};

                case (lane_delay[3*l +: 3])
                    3'd0: aligned <= rotated;
                    3'd1: aligned <= delayed[3:0];
                    default: aligned <= delayed[7:4];
                endcase

                lane_word <= {aligned, lane_word[15:4]};

                // Compared on the word being loaded, so the register equals
                // lane_word == RX_TRAIN_LANE and the compare leaves the frame path.
                lane_is_training <= {aligned, lane_word[15:4]} == `RX_TRAIN_LANE;
            end

            assign word[16*l +: 16]  = lane_word;
            assign lane_training[l]  = lane_is_training;
        end
    endgenerate

    // LANE DESKEW
    // Training gives each word start only modulo 16 bits. The earliest lane is the
    // occupied offset whose window of nine offsets holds every lane. It is unique
    // for spreads up to 7 bits, and for 8 bits unless all lanes sit on just two
    // offsets, which no training pattern can tell apart. Every step is registered
    // because the offsets are static once the lanes lock.
    reg  [15:0]        occupied;
    reg  [15:0]        window_holds;
    reg  [3:0]         earliest_offset;
    reg  [LANES*3-1:0] lane_quad;       // word start in nibbles from the earliest nibble boundary
    reg  [8:0]         quad_pairs;
    reg  [2:0]         quad_max;
    reg  [15:0]        occupancy;
    reg  [15:0]        window;
    reg  [3:0]         earliest;
    wire [31:0]        occupied_twice = {occupied, occupied};
    integer            p, k, n;

    function [2:0] larger;
        input [2:0] a;
        input [2:0] b;
        begin
            larger = a > b ? a : b;
        end
    endfunction

    always @(*) begin
        occupancy = 16'd0;
        for (k = 0; k < LANES; k = k + 1)
            occupancy = occupancy | (16'd1 << lane_offset[4*k +: 4]);

        for (p = 0; p < 16; p = p + 1)
            window[p] = occupied[p] && occupied_twice[p + 9 +: 7] == 7'd0;

        earliest = 4'd0;
        for (p = 15; p >= 0; p = p - 1)
            if (window_holds[p])
                earliest = p[3:0];
    end

    always @(posedge rx_clk) begin
        occupied        <= occupancy;
        window_holds    <= window;
        earliest_offset <= earliest;

        for (n = 0; n < LANES; n = n + 1)
            lane_quad[3*n +: 3] <= {lane_offset[4*n +: 4] < earliest_offset, lane_offset[4*n + 2 +: 2]};

        quad_pairs <= {lane_quad[14:12], larger(lane_quad[11:9], lane_quad[8:6]), larger(lane_quad[5:3], lane_quad[2:0])};
        quad_max   <= larger(quad_pairs[8:6], larger(quad_pairs[5:3], quad_pairs[2:0]));

        for (n = 0; n < LANES; n = n + 1)
            lane_delay[3*n +: 3] <= quad_max - lane_quad[3*n +: 3];
    end

    // FRAME CAPTURE AND CHECKS
    reg  [1:0]  frame_phase;
    reg  [79:0] frame;
    reg         frame_valid;
    reg         frame_training;

    reg         part_valid;
    reg  [23:0] part_crc;                // CRC terms of bits 23:0, 47:24 and 71:48
    reg         part_training;
    reg         part_sync;
    reg  [7:0]  part_received;
    reg  [63:0] part_event;
    reg         part_xoff;
    reg         part_retrain;

    reg         check_valid;
    reg         check_training;
    reg         check_data;              // sync and CRC good
    reg  [63:0] check_event;
    reg         check_xoff;
    reg         check_retrain;

    wire        frame_tick = (state == S_CHECK || state == S_UP) && phase == frame_phase;

    function [7:0] crc8;
        input [7:0]  start;
        input [71:0] bits;
        integer i;
        reg [7:0] crc;
        begin
            crc = start;
            for (i = 0; i < 72; i = i + 1)
                crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
            crc8 = crc;
        end
    endfunction

    // The CRC is linear, so it is taken in two stages to meet timing: three
    // 24-bit terms from a zero start, then their sum with the all-zero CRC. Each
    // term bit is written as a masked XOR so that synthesis builds a balanced tree.
    localparam [7:0] CRC_OF_ZEROS = 8'h0F;     // crc8(8'hFF, 72'd0)

    function [71:0] crc_mask;
        input [2:0] out_bit;
        integer i;
        reg [7:0] crc;
        begin
            for (i = 0; i < 72; i = i + 1) begin
                crc = crc8(8'h00, 72'd1 << i);
                crc_mask[i] = crc[out_bit];
            end
        end
    endfunction

    wire [23:0] crc_terms;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_crc
            localparam [71:0] MASK = crc_mask(j);
            assign crc_terms[j]      = ^(frame[71:0] & MASK & {48'd0, 24'hFFFFFF});
            assign crc_terms[8 + j]  = ^(frame[71:0] & MASK & {24'd0, 24'hFFFFFF, 24'd0});
            assign crc_terms[16 + j] = ^(frame[71:0] & MASK & {24'hFFFFFF, 48'd0});
        end
    endgenerate

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            frame_valid <= 1'b0;
            part_valid  <= 1'b0;
            check_valid <= 1'b0;
        end else begin
            frame_valid <= frame_tick;
            part_valid  <= frame_valid;
            check_valid <= part_valid;
        end
    end

    always @(posedge rx_clk) begin
        if (frame_tick) begin
            frame          <= word;
            frame_training <= &lane_training;
        end

        part_crc        <= crc_terms;
        part_training   <= frame_training;
        part_sync       <= frame[`RXF_SYNC] == `RXF_SYNC_DATA;
        part_received   <= frame[`RXF_CRC];
        part_event      <= frame[`RXF_EVENT];
        part_xoff       <= frame[`RXF_XOFF];
        part_retrain    <= frame[`RXF_RETRAIN];

        check_training  <= part_training;
        check_data      <= part_sync && part_received == (part_crc[7:0] ^ part_crc[15:8] ^ part_crc[23:16] ^ CRC_OF_ZEROS);
        check_event     <= part_event;
        check_xoff      <= part_xoff;
        check_retrain   <= part_retrain;
    end

    // LINK STATE
    wire        hold_rx;
    reg         up_level;
    reg         hold_ack;
    reg         rx_ready;
    reg  [4:0]  state_timer;
    reg  [2:0]  train_count;
    reg  [4:0]  bad_count;
    reg         lost;
    reg         xoff_level;
    reg         retrain_level;
    wire        fifo_ready;

    wire        active      = state == S_UP && !lost && !hold_rx;
    wire        frame_good  = check_training || check_data;
    wire        write_event = active && check_valid && check_data && check_event[`EV_TYPE] != `EV_IDLE;

    cdc_sync #(.RESET_VALUE(1)) u_hold_sync (.clk(rx_clk), .rst(rx_rst), .d(hold), .q(hold_rx));

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            state       <= S_HUNT;
            state_timer <= 5'd0;
            train_count <= 3'd0;
            frame_phase <= 2'd0;
        end else begin
            case (state)
                S_HUNT: begin
                    state_timer <= 5'd0;
                    if (&lane_locked)
                        state <= S_DESKEW;
                end

                // wait for the delay settings and the nibble pipeline
                S_DESKEW: begin
                    state_timer <= state_timer + 5'd1;
                    if (state_timer == 5'd31) begin
                        state_timer <= 5'd0;
                        state       <= S_PHASE;
                    end
                end

                S_PHASE: begin
                    state_timer <= state_timer + 5'd1;
                    train_count <= 3'd0;
                    if (&lane_training) begin
                        frame_phase <= phase;
                        state       <= S_CHECK;
                    end else if (state_timer == 5'd15) begin
                        state <= S_HUNT;
                    end
                end

                S_CHECK: begin
                    if (check_valid) begin
                        if (!check_training)
                            state <= S_HUNT;
                        else if (train_count == TRAIN_FRAMES)
                            state <= S_UP;
                        else
                            train_count <= train_count + 3'd1;
                    end
                end

                default: ;
            endcase
        end
    end

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            bad_count     <= 5'd0;
            lost          <= 1'b0;
            xoff_level    <= 1'b0;
            retrain_level <= 1'b0;
        end else if (active && check_valid) begin
            if (frame_good) begin
                bad_count <= 5'd0;
            end else begin
                bad_count <= bad_count + 5'd1;
                if (bad_count == LOSS_FRAMES - 5'd1)
                    lost <= 1'b1;
            end
            if (check_data) begin
                xoff_level    <= check_xoff;
                retrain_level <= check_retrain;
            end
        end else if (lost) begin
            xoff_level    <= 1'b0;
            retrain_level <= 1'b0;
        end
    end

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            up_level        <= 1'b0;
            hold_ack        <= 1'b0;
            rx_ready        <= 1'b0;
            mon_frame_valid <= 1'b0;
            mon_frame_good  <= 1'b0;
            mon_frame_event <= 1'b0;
        end else begin
            up_level        <= state == S_UP && !lost;
            hold_ack        <= hold_rx;
            rx_ready        <= 1'b1;
            mon_frame_valid <= active && check_valid;
            mon_frame_good  <= active && check_valid && frame_good;
            mon_frame_event <= write_event && fifo_ready;
        end
    end

    // HEARTBEAT
    reg  [2:0] beat_count;
    wire       heartbeat;

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst)
            beat_count <= 3'd0;
        else
            beat_count <= beat_count + 3'd1;
    end

    cdc_pulse u_heartbeat (
        .src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(beat_count == 3'd7),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(heartbeat)
    );

    // BAD FRAMES
    // Counted in a 2-bit Gray count and stepped into core_clk. Frames are at least 4 rx_clk cycles
    // apart, longer than two core cycles, so the count moves at most one step between two core
    // samples and each step gives one pulse.
    reg  [1:0] bad_gray;
    wire [1:0] bad_gray_core;
    reg  [1:0] bad_gray_last;

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst)
            bad_gray <= 2'd0;
        else if (active && check_valid && !frame_good)
            bad_gray <= {bad_gray[0], !bad_gray[1]};
    end

    cdc_sync #(.WIDTH(2)) u_bad_sync (.clk(core_clk), .rst(core_rst), .d(bad_gray), .q(bad_gray_core));

    // The write-side reset clears the Gray count, so the core side starts again from zero while the
    // handshake holds it. wr_reset itself only feeds the reset synchronizer.
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            bad_gray_last <= 2'd0;
            bad_frame     <= 1'b0;
        end else if (control == C_RESET) begin
            bad_gray_last <= 2'd0;
            bad_frame     <= 1'b0;
        end else begin
            bad_gray_last <= bad_gray_core;
            bad_frame     <= bad_gray_core != bad_gray_last;
        end
    end

    // EVENT FIFO
    wire [9:0] fifo_level;
    wire       fifo_idle;

    async_fifo #(.WIDTH(64), .ADDR(9), .BLOCK(1)) u_fifo (
        .wr_clk(rx_clk), .wr_rst(rx_rst),
        .wr_valid(write_event), .wr_data(check_event), .wr_ready(fifo_ready),
        .rd_clk(core_clk), .rd_rst(rd_reset),
        .rd_valid(ev_valid), .rd_data(ev_data), .rd_ready(ev_ready),
        .rd_level(fifo_level), .rd_idle(fifo_idle)
    );

    // STATUS INTO CORE_CLK
    wire up_core;
    wire xoff_core;
    wire retrain_core;
    wire lost_core;
    wire hold_ack_core;
    wire ready_core;

    cdc_sync #(.WIDTH(6)) u_status_sync (
        .clk(core_clk), .rst(core_rst),
        .d({up_level, xoff_level, retrain_level, lost, hold_ack, rx_ready}),
        .q({up_core, xoff_core, retrain_core, lost_core, hold_ack_core, ready_core})
    );

    // RESET HANDSHAKE
    reg  [6:0] silent_count;
    reg  [1:0] settle_count;
    reg        declared;                 // this reset has pulsed link_lost
    wire       clock_dead = silent_count == CLOCK_TIMEOUT;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            control      <= C_RESET;
            wr_reset     <= 1'b1;
            rd_reset     <= 1'b1;
            hold         <= 1'b1;
            link_lost    <= 1'b0;
            settle_count <= 2'd0;
            declared     <= 1'b0;
        end else begin
            link_lost <= 1'b0;

            case (control)
                // A lost link waits here until its plane's walk has started, so that no send
                // after the relock can take a handle that the walk would rewind.
                C_RESET: begin
                    if (!ready_core && !relock_hold) begin
                        wr_reset <= 1'b0;
                        control  <= C_START;
                    end
                end

                C_START: begin
                    if (ready_core) begin
                        rd_reset <= 1'b0;
                        hold     <= 1'b0;
                        control  <= C_RUN;
                    end
                end

                C_RUN: begin
                    settle_count <= 2'd0;
                    declared     <= lost_core || clock_dead;
                    if (lost_core || clock_dead || reset_request) begin
                        link_lost <= lost_core || clock_dead;
                        hold      <= 1'b1;
                        control   <= C_HOLD;
                    end
                end

                // The write pointer may reach core_clk a cycle after the acknowledge,
                // so wait four cycles before trusting the empty flag.
                // A clock that dies during a host reset is a loss as well. Without the acknowledge
                // the write side was never held, and a clock that restarts before the write-side
                // reset can write an event that the reset then discards, so the plane is walked.
                C_HOLD: begin
                    if (hold_ack_core || clock_dead) begin
                        settle_count <= settle_count + 2'd1;
                        if (settle_count == 2'd3)
                            control <= C_DRAIN;
                    end
                    if (clock_dead && !declared) begin
                        link_lost <= 1'b1;
                        declared  <= 1'b1;
                    end
                end

                C_DRAIN: begin
                    if (fifo_idle) begin
                        rd_reset <= 1'b1;
                        wr_reset <= 1'b1;
                        control  <= C_RESET;
                    end
                end

                default: control <= C_RESET;
            endcase
        end
    end

    // CLOCK LOSS
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            silent_count <= 7'd0;
        else if ((control != C_RUN && control != C_HOLD) || heartbeat)
            silent_count <= 7'd0;
        else if (!clock_dead)
            silent_count <= silent_count + 7'd1;
    end

    // MARK
    // The read side sees neither its two output stages nor the pointer that is still crossing, so
    // a mark owes the RAM level plus three reads. It also ends when the FIFO is idle, so a mark of
    // a quiet link does not wait for more events.
    reg  [9:0] mark_left;
    reg        mark_busy;
    wire       mark_pop = ev_valid & ev_ready;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            mark_left <= 10'd0;
            mark_busy <= 1'b0;
            mark_done <= 1'b0;
        end else if (mark_req) begin
            mark_left <= fifo_level + 10'd3;
            mark_busy <= 1'b1;
            mark_done <= 1'b0;
        end else if (mark_busy) begin
            if (fifo_idle || mark_left == 10'd0 || (mark_left == 10'd1 && mark_pop)) begin
                mark_busy <= 1'b0;
                mark_done <= 1'b1;
            end
            if (mark_pop && mark_left != 10'd0)
                mark_left <= mark_left - 10'd1;
        end
    end

    // CORE OUTPUTS
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            link_up      <= 1'b0;
            peer_xoff    <= 1'b0;
            peer_retrain <= 1'b0;
            fifo_xoff    <= 1'b0;
        end else begin
            link_up      <= control == C_RUN && up_core && !lost_core && !clock_dead;
            peer_xoff    <= control == C_RUN && xoff_core;
            peer_retrain <= control == C_RUN && retrain_core;

            if (fifo_level >= XOFF_ON)
                fifo_xoff <= 1'b1;
            else if (fifo_level < XOFF_OFF)
                fifo_xoff <= 1'b0;
        end
    end

endmodule
