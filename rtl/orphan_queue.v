// Possible orphan handles from the bank and SRAM-path commits, queued toward the ring that owns each.

module orphan_queue #(
    parameter SOURCES = 5
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire [SOURCES-1:0]    in_valid,
    input  wire [2*SOURCES-1:0]  in_ring,        // source s in [2s+1:2s]
    input  wire [14*SOURCES-1:0] in_handle,

    output wire [3:0]            out_valid,      // ring r
    output wire [55:0]           out_handle,
    input  wire [3:0]            out_ready,

    output reg                   overflow        // sticky, never expected
);

    // Orphans come only from skipped rewinds, and at most 32 rewinds are in flight, so a queue of
    // 32 entries behind its head cannot fill. Each ring takes one source per cycle, the lowest one
    // held, and the others wait in their holding registers.
    wire [3:0] lost;

    always @(posedge clk)
        if (rst)
            overflow <= 1'b0;
        else if (|lost)
            overflow <= 1'b1;

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_ring
            reg  [SOURCES-1:0] hold_valid;
            reg  [13:0]        hold_handle [0:SOURCES-1];
            wire               queue_room;

            // Pick the lowest holding register
            reg                pick_valid;
            reg  [13:0]        pick_handle;
            reg  [SOURCES-1:0] pick_mask;
            integer            s;

            always @* begin
                pick_valid  = 1'b0;
                pick_handle = 14'd0;
                pick_mask   = {SOURCES{1'b0}};
                for (s = SOURCES - 1; s >= 0; s = s - 1)
                    if (hold_valid[s]) begin
                        pick_valid  = 1'b1;
                        pick_handle = hold_handle[s];
                        pick_mask   = {{(SOURCES-1){1'b0}}, 1'b1} << s;
                    end
            end

            integer t;
            always @(posedge clk) begin
                if (rst) begin
                    hold_valid <= {SOURCES{1'b0}};
                end else begin
                    for (t = 0; t < SOURCES; t = t + 1)
                        if (in_valid[t] && in_ring[2*t +: 2] == r) begin
                            hold_valid[t]  <= 1'b1;
                            hold_handle[t] <= in_handle[14*t +: 14];
                        end else if (pick_mask[t] && queue_room) begin
                            hold_valid[t] <= 1'b0;
                        end
                end
            end

            // The head is a register, because the manager's port grant decodes it in the cycle
            // it appears and a LUT RAM read would add to that path.
            steer_fifo #(.WIDTH(14), .DEPTH(33)) u_queue (
                .clk(clk), .rst(rst),
                .in_valid(pick_valid), .in_data(pick_handle), .in_ready(queue_room),
                .out_valid(out_valid[r]), .out_data(out_handle[14*r +: 14]), .out_ready(out_ready[r])
            );

            // A new orphan into a holding register that is not emptied in this cycle loses a handle
            wire [SOURCES-1:0] arrive;
            genvar a;
            for (a = 0; a < SOURCES; a = a + 1) begin : g_arrive
                assign arrive[a] = in_valid[a] && in_ring[2*a +: 2] == r;
            end
            assign lost[r] = |(arrive & hold_valid & ~(pick_mask & {SOURCES{queue_room}}));
        end
    endgenerate

endmodule
