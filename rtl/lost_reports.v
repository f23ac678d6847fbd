// Lost send reports: the honour window of each plane, the take from the receive FIFOs and the held queue.

`include "tracker_defs.vh"

module lost_reports (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   ev_valid,           // receive FIFO heads, link k in [64k+63:64k]
    input  wire [255:0] ev_data,
    input  wire         rings_ready,
    output reg  [3:0]   lost_head,          // the head is an honoured report, hidden from steering
    output reg  [3:0]   lost_take,          // the head is taken this cycle

    input  wire [3:0]   link_lost,
    input  wire [3:0]   link_up,
    input  wire [3:0]   walk_waiting,       // plane lost, its walk not yet started
    output wire [3:0]   lost_window,
    output wire [3:0]   lost_stuck,         // the head waits behind a full queue held for a walk

    output wire         lost_valid,
    input  wire         lost_ready,
    output reg  [83:0]  lost_op
);

    localparam [12:0] LAST_UP_CYCLE = 13'd8191;   // 102.4 us

    // WINDOW
    reg  [3:0]  window_open;
    reg  [51:0] up_cycles;                  // 13 bits per plane

    assign lost_window = window_open | link_lost;

    integer     plane;
    always @(posedge clk)
        for (plane = 0; plane < 4; plane = plane + 1)
            if (rst) begin
                window_open[plane]        <= 1'b0;
                up_cycles[13*plane +: 13] <= 13'd0;
            end else if (link_lost[plane]) begin
                window_open[plane]        <= 1'b1;
                up_cycles[13*plane +: 13] <= 13'd0;
            end else if (!link_up[plane]) begin
                up_cycles[13*plane +: 13] <= 13'd0;
            end else if (window_open[plane]) begin
                up_cycles[13*plane +: 13] <= up_cycles[13*plane +: 13] + 13'd1;
                if (up_cycles[13*plane +: 13] == LAST_UP_CYCLE)
                    window_open[plane]    <= 1'b0;
            end

    // HONOURED HEADS
    integer     link;
    always @*
        for (link = 0; link < 4; link = link + 1)
            lost_head[link] = ev_valid[link] && ev_data[64*link + 42]
                              && (ev_data[64*link +: 2] == `EV_SEND || ev_data[64*link +: 2] == `EV_RESEND)
                              && lost_window[ev_data[64*link + 40 +: 2]];

    // TAKE
    wire        room;
    reg  [1:0]  turn;
    reg  [35:0] report;                     // {plane, PSN, connection}
    reg  [1:0]  probe;
    integer     step;

    always @* begin
        lost_take = 4'd0;
        report    = 36'd0;
        for (step = 3; step >= 0; step = step - 1) begin
            probe = turn + step[1:0];
            if (lost_head[probe] && room && rings_ready) begin
                lost_take        = 4'd0;
                lost_take[probe] = 1'b1;
            end
        end
        for (step = 0; step < 4; step = step + 1)
            if (lost_take[step])
                report = {ev_data[64*step + 40 +: 2], ev_data[64*step + 12 +: 24], ev_data[64*step + 2 +: 10]};
    end

    always @(posedge clk)
        if (rst)
            turn <= 2'd0;
        else if (|lost_take)
            turn <= {lost_take[3] | lost_take[2], lost_take[3] | lost_take[1]} + 2'd1;

    // QUEUE
    wire        head_valid;
    wire [35:0] head;
    wire [1:0]  head_plane = head[35:34];

    steer_fifo #(.WIDTH(36), .DEPTH(32)) u_queue (
        .clk(clk), .rst(rst),
        .in_valid(|lost_take), .in_data(report), .in_ready(room),
        .out_valid(head_valid), .out_data(head), .out_ready(lost_valid & lost_ready)
    );

    assign lost_valid = head_valid && !walk_waiting[head_plane];
    assign lost_stuck = lost_head & {4{!room && head_valid && walk_waiting[head_plane]}};

    always @* begin
        lost_op           = {`OP_W{1'b0}};
        lost_op[`OP_CODE] = `OPC_CHECK;
        lost_op[`OP_PSN]  = head[33:10];
        lost_op[`OP_LINK] = head_plane;
        lost_op[`OP_CONN] = head[9:0];
    end

endmodule
