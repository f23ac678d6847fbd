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

    // Orphans come only from skipped rewinds, and at most 32 rewinds are in flight, so a
    // 32-entry queue per ring cannot fill. Each ring takes one source per cycle, the lowest one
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
            reg  [13:0]        fifo [0:31];
            reg  [5:0]         write_count;
            reg  [5:0]         read_count;
            wire [5:0]         level = write_count - read_count;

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
                    hold_valid  <= {SOURCES{1'b0}};
                    write_count <= 6'd0;
                end else begin
                    for (t = 0; t < SOURCES; t = t + 1)
                        if (in_valid[t] && in_ring[2*t +: 2] == r) begin
                            hold_valid[t]  <= 1'b1;
                            hold_handle[t] <= in_handle[14*t +: 14];
                        end else if (pick_mask[t] && level != 6'd32) begin
                            hold_valid[t] <= 1'b0;
                        end
                    if (pick_valid && level != 6'd32) begin
                        fifo[write_count[4:0]] <= pick_handle;
                        write_count            <= write_count + 6'd1;
                    end
                end
            end

            always @(posedge clk)
                if (rst)
                    read_count <= 6'd0;
                else if (out_valid[r] && out_ready[r])
                    read_count <= read_count + 6'd1;

            // A new orphan into a holding register that is not emptied in this cycle loses a handle
            wire [SOURCES-1:0] arrive;
            genvar a;
            for (a = 0; a < SOURCES; a = a + 1) begin : g_arrive
                assign arrive[a] = in_valid[a] && in_ring[2*a +: 2] == r;
            end
            wire emptied_ok = level != 6'd32;
            assign lost[r]  = |(arrive & hold_valid & ~(pick_mask & {SOURCES{emptied_ok}}));

            assign out_valid[r]           = level != 6'd0;
            assign out_handle[14*r +: 14] = fifo[read_count[4:0]];
        end
    endgenerate

endmodule
