// Unit testbench of the lost-report queue: window, diversion, round robin, backpressure and hold.

`timescale 1ns / 1ps
`include "tracker_defs.vh"

module tb_lost_reports;

    reg clk = 1'b0;
    always #6.25 clk = ~clk;

    integer cycle = 0;
    integer errors = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task fail;
        input [8*80-1:0] text;
        begin
            $display("FAIL cycle %0d: %0s", cycle, text);
            errors = errors + 1;
        end
    endtask

    reg         rst = 1'b1;
    reg  [3:0]  link_lost = 4'd0;
    reg  [3:0]  link_up = 4'hF;
    reg  [3:0]  walk_waiting = 4'd0;
    reg         lost_ready = 1'b0;
    reg  [3:0]  steer_ready = 4'd0;

    wire [3:0]   ev_valid;
    wire [255:0] ev_data;
    wire [3:0]   lost_head, lost_take, lost_window, lost_stuck;
    wire         lost_valid;
    wire [83:0]  lost_op;

    lost_reports dut (
        .clk(clk), .rst(rst),
        .ev_valid(ev_valid), .ev_data(ev_data), .rings_ready(1'b1),
        .lost_head(lost_head), .lost_take(lost_take),
        .link_lost(link_lost), .link_up(link_up), .walk_waiting(walk_waiting),
        .lost_window(lost_window), .lost_stuck(lost_stuck),
        .lost_valid(lost_valid), .lost_ready(lost_ready), .lost_op(lost_op)
    );

    // RECEIVE FIFOS
    // Each link holds a list of events. Steering takes a head that is not diverted when its
    // ready is up, the queue takes a diverted one.
    reg  [63:0] fifo [0:1023];              // link k at 256 k
    integer     fifo_head [0:3];
    integer     fifo_tail [0:3];
    integer     steered = 0;
    integer     taken = 0;
    integer     k;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_fifo
            assign ev_valid[g]          = fifo_head[g] != fifo_tail[g];
            assign ev_data[64*g +: 64]  = ev_valid[g] ? fifo[256*g + fifo_head[g]] : 64'd0;
        end
    endgenerate

    function [63:0] event_word;
        input [1:0]  kind;
        input        lost;
        input [1:0]  plane;
        input [9:0]  conn;
        input [23:0] psn;
        event_word = {21'd0, lost, plane, 4'd5, psn, conn, kind};
    endfunction

    task push;
        input integer link;
        input [63:0]  word;
        begin
            fifo[256*link + fifo_tail[link]] = word;
            fifo_tail[link] = fifo_tail[link] + 1;
        end
    endtask

    // expected queue order, as {plane, PSN, connection}
    reg  [35:0] expected [0:255];
    integer     expect_in = 0;
    integer     expect_out = 0;
    reg  [63:0] word;
    reg  [83:0] expect_op;

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (lost_take[k] && !lost_head[k]) fail("take of a head that is not honoured");
            if (ev_valid[k] && lost_take[k]) begin
                word = fifo[256*k + fifo_head[k]];
                expected[expect_in] = {word[41:40], word[35:12], word[11:2]};
                expect_in = expect_in + 1;
                fifo_head[k] = fifo_head[k] + 1;
                taken = taken + 1;
            end else if (ev_valid[k] && steer_ready[k] && !lost_head[k]) begin
                word = fifo[256*k + fifo_head[k]];
                if (word[42] && word[1:0] != `EV_ACK && lost_window[word[41:40]])
                    fail("steering took a report inside its window");
                fifo_head[k] = fifo_head[k] + 1;
                steered = steered + 1;
            end
        end
        if (lost_take[0] + lost_take[1] + lost_take[2] + lost_take[3] > 1) fail("two takes in one cycle");

        if (lost_valid && lost_ready) begin
            if (walk_waiting[lost_op[`OP_LINK]]) fail("report left before the walk of its plane");
            expect_op            = 84'd0;
            expect_op[`OP_CODE]  = `OPC_CHECK;
            expect_op[`OP_PSN]   = expected[expect_out][33:10];
            expect_op[`OP_LINK]  = expected[expect_out][35:34];
            expect_op[`OP_CONN]  = expected[expect_out][9:0];
            if (expect_out >= expect_in) fail("report out that was never taken");
            else if (lost_op != expect_op) fail("report op differs from the event taken");
            expect_out = expect_out + 1;
        end
    end

    integer i, open_cycles, first_take;
    reg [3:0] first_links;

    initial begin
        for (k = 0; k < 4; k = k + 1) begin
            fifo_head[k] = 0;
            fifo_tail[k] = 0;
        end
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        steer_ready <= 4'hF;
        lost_ready <= 1'b1;
        repeat (4) @(posedge clk);

        // WINDOW CLOSED
        // A report with the lost bit is an ordinary send while no loss has opened its plane.
        push(1, event_word(`EV_SEND, 1'b1, 2'd0, 10'd7, 24'd100));
        repeat (10) @(posedge clk);
        if (steered != 1 || taken != 0) fail("a report outside every window was diverted");

        // LOSS OF PLANE 0
        @(negedge clk);
        link_lost[0] = 1'b1;
        link_up[0] = 1'b0;
        walk_waiting[0] = 1'b1;
        @(negedge clk);
        link_lost[0] = 1'b0;
        if (lost_window != 4'b0001) fail("window of plane 0 not open after its loss");

        // Steering stops, so the first reports wait together and the round robin shows.
        steer_ready = 4'd0;
        for (i = 0; i < 14; i = i + 1) begin
            push(1 + i % 3, event_word(i % 2 ? `EV_RESEND : `EV_SEND, 1'b1, 2'd0, 10'd100 + i, 24'd1000 + i));
            if (i % 5 == 4) push(1 + i % 3, event_word(`EV_ACK, 1'b1, 2'd0, 10'd200 + i, 24'd50 + i));
            if (i % 5 == 2) push(1 + i % 3, event_word(`EV_SEND, 1'b1, 2'd2, 10'd300 + i, 24'd60 + i));
        end
        first_links = 4'd0;
        for (i = 0; i < 3; i = i + 1) begin
            @(negedge clk);
            first_links = first_links | lost_take;
        end
        if (first_links != 4'b1110) fail("the first three takes do not visit three links");
        steer_ready = 4'hF;

        repeat (100) @(posedge clk);
        if (taken != 14) fail("reports of the lost plane not all taken");
        if (steered != 1 + 2 + 3) fail("events outside the window did not reach steering");
        if (expect_out != 0) fail("a report left while its walk was waiting");

        // BACKPRESSURE
        // 40 more reports with the walk still waiting fill the queue's 32 places. The rest stay at
        // the FIFO heads, which count as stuck, and the ordinary sends behind them wait.
        for (i = 0; i < 40; i = i + 1)
            push(i % 4, event_word(`EV_SEND, 1'b1, 2'd0, 10'd400 + i, 24'd2000 + i));
        push(0, event_word(`EV_SEND, 1'b0, 2'd0, 10'd500, 24'd3000));
        repeat (100) @(posedge clk);
        if (taken != 32) fail("the queue did not stop at 32 reports");
        if (steered != 6) fail("an event behind a waiting report reached steering");
        if (lost_stuck != 4'b1111) fail("waiting heads behind a full held queue are not stuck");

        // WALK STARTS
        @(negedge clk);
        walk_waiting[0] = 1'b0;
        i = 0;
        while (i < 300 && (expect_out != 54 || taken != 54)) begin
            @(negedge clk);
            lost_ready = ($random & 3) != 0;
            i = i + 1;
        end
        if (expect_out != 54) fail("reports missing after the walk started");
        repeat (10) @(posedge clk);
        $display("INFO %0d events to steering, %0d reports taken, %0d left the queue", steered, taken, expect_out);
        if (steered != 7) fail("the send behind the reports did not reach steering");
        if (lost_stuck != 4'd0) fail("stuck without a waiting report");

        // WINDOW END
        // Plane 0 is up again. Its window closes after 8,192 cycles with link_up high. Plane 3 is
        // lost twice while its link stays up, so its window runs from the second loss pulse for
        // that pulse's cycle and 8,192 more.
        @(negedge clk);
        link_up[0] = 1'b1;
        open_cycles = 0;
        while (lost_window[0] && open_cycles < 9000) begin
            @(negedge clk);
            open_cycles = open_cycles + 1;
        end
        $display("INFO window of plane 0 open %0d cycles after link up", open_cycles);
        if (open_cycles != 8192) fail("window does not close 8,192 cycles after link up");
        push(2, event_word(`EV_SEND, 1'b1, 2'd0, 10'd9, 24'd9));
        repeat (10) @(posedge clk);
        if (steered != 8 || taken != 54) fail("a report after the window was diverted");

        @(negedge clk);
        link_lost[3] = 1'b1;
        @(negedge clk);
        link_lost[3] = 1'b0;
        repeat (5000) @(negedge clk);
        link_lost[3] = 1'b1;
        @(negedge clk);
        link_lost[3] = 1'b0;
        open_cycles = 1;
        while (lost_window[3] && open_cycles < 9000) begin
            @(negedge clk);
            open_cycles = open_cycles + 1;
        end
        $display("INFO window of plane 3 open %0d cycles from its second loss", open_cycles);
        if (open_cycles != 8193) fail("a second loss does not restart the window");

        if (errors == 0) begin
            $display("PASS tb_lost_reports");
            $finish;
        end else begin
            $display("FAIL tb_lost_reports: %0d errors", errors);
            $fatal(1);
        end
    end

endmodule
