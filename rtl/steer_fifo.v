// Small first-word-fall-through queue whose head and ready flag are registers.

module steer_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 2                  // entries, head register included
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              in_ready,

    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    input  wire             out_ready
);

    localparam STORE = DEPTH - 1;        // entries behind the head
    localparam PW    = (STORE > 1) ? $clog2(STORE) : 1;
    localparam CW    = $clog2(DEPTH + 1);
    localparam [31:0] STORE_LAST = STORE - 1;
    localparam [PW-1:0] LAST    = STORE_LAST[PW-1:0];

    // The store stays in LUT RAM even when deep, because consumers decode the head in the cycle it
    // appears, and a block RAM's clock-to-out would take half of that cycle.
    (* ram_style = "distributed" *)
    reg  [WIDTH-1:0] store [0:STORE-1];
    reg  [PW-1:0]    write_ptr;
    reg  [PW-1:0]    read_ptr;
    reg  [CW-1:0]    stored;             // entries behind the head
    reg  [CW-1:0]    count;              // all entries

    wire push     = in_valid & in_ready;
    wire pop      = out_valid & out_ready;
    wire load     = ~out_valid | out_ready;
    wire filled   = stored != 0;
    wire refill   = load & filled;
    wire bypass   = load & ~filled & push;
    wire to_store = push & ~bypass;

    wire almost_full = count == DEPTH - 1;

    function [PW-1:0] advance;
        input [PW-1:0] ptr;
        advance = (ptr == LAST) ? {PW{1'b0}} : ptr + 1'b1;
    endfunction

    // HEAD
    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else if (load)
            out_valid <= refill | bypass;
    end

    // The head reads as zero while empty, so a consumer can use its flags without out_valid.
    // The source is chosen by the store level alone, so the take only gates the enable.
    always @(posedge clk) begin
        if (load)
            out_data <= filled ? store[read_ptr] : (push ? in_data : {WIDTH{1'b0}});
    end

    // STORE
    // Every push writes the store, also one that goes straight to the head, so that the RAM's
    // write enable does not wait for the consumer's take. A bypassed entry leaves the write
    // pointer where it was, so its copy is overwritten by the next push.
    always @(posedge clk) begin
        if (push)
            store[write_ptr] <= in_data;
    end

    // POINTERS AND ROOM
    // in_ready is low during reset and in the first cycle after it.
    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= {PW{1'b0}};
            read_ptr  <= {PW{1'b0}};
            stored    <= {CW{1'b0}};
            count     <= {CW{1'b0}};
            in_ready  <= 1'b0;
        end else begin
            if (to_store)
                write_ptr <= advance(write_ptr);
            if (refill)
                read_ptr <= advance(read_ptr);
            if (to_store && !refill)
                stored <= stored + 1'b1;
            else if (refill && !to_store)
                stored <= stored - 1'b1;
            if (push && !pop)
                count <= count + 1'b1;
            else if (pop && !push)
                count <= count - 1'b1;
            if (push && !pop)
                in_ready <= !almost_full;
            else if (pop && !push)
                in_ready <= 1'b1;
            else
                in_ready <= count != DEPTH;
        end
    end

endmodule
