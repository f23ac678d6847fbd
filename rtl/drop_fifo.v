// Two-entry queue of refreshes whose waiting entries are dropped by a newer update of their connection.

module drop_fifo #(
    parameter WIDTH    = 36,
    parameter CONN_LSB = 0,                 // connection [CONN_LSB+9:CONN_LSB]
    parameter PSN_LSB  = 10                 // edge [PSN_LSB+23:PSN_LSB]
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    input  wire             in_keep,        // never dropped
    input  wire             in_drop,        // dropped as it is written
    output wire             in_ready,

    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    output wire             out_drop,       // the head is dropped in this cycle
    input  wire             out_ready,

    input  wire             handed_valid,   // a scan update handed over, registered
    input  wire [9:0]       handed_conn,
    input  wire [23:0]      handed_psn,
    input  wire             late_valid,     // the handover of the cycle before, for entries written then
    input  wire [9:0]       late_conn,
    input  wire [23:0]      late_psn
);

    // Serial order: the handed edge is at or beyond the entry's within half the PSN space.
    function superseded;
        input [9:0]  conn;
        input [23:0] psn;
        input        valid;
        input [9:0]  other_conn;
        input [23:0] other_psn;
        begin
            superseded = valid && conn == other_conn && other_psn - psn < 24'h800000;
        end
    endfunction

    reg             open;                   // low during reset and in the first cycle after it
    reg             head_valid;
    reg             head_keep;
    reg             head_fresh;             // written in the cycle before
    reg [WIDTH-1:0] head_data;
    reg             spare_valid;
    reg             spare_keep;
    reg             spare_fresh;
    reg [WIDTH-1:0] spare_data;

    wire head_drop  = ~head_keep
                      & (superseded(head_data[CONN_LSB +: 10], head_data[PSN_LSB +: 24],
                                    handed_valid, handed_conn, handed_psn)
                         | head_fresh & superseded(head_data[CONN_LSB +: 10], head_data[PSN_LSB +: 24],
                                                   late_valid, late_conn, late_psn));
    wire spare_drop = ~spare_keep
                      & (superseded(spare_data[CONN_LSB +: 10], spare_data[PSN_LSB +: 24],
                                    handed_valid, handed_conn, handed_psn)
                         | spare_fresh & superseded(spare_data[CONN_LSB +: 10], spare_data[PSN_LSB +: 24],
                                                    late_valid, late_conn, late_psn));

    // A head dropped in the cycle it is taken still leaves, so a consumer that forwards it passes
    // out_drop on as the in_drop of what it writes.
    wire push      = in_valid & in_ready;
    wire head_free = ~head_valid | out_ready | head_drop;

    assign in_ready  = open & ~spare_valid;
    assign out_valid = head_valid;
    assign out_data  = head_data;
    assign out_drop  = head_drop;

    always @(posedge clk) begin
        open <= ~rst;
        if (rst) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (head_free) begin
            head_valid  <= spare_valid ? ~spare_drop : push & ~in_drop;
            spare_valid <= 1'b0;
        end else begin
            spare_valid <= spare_valid ? ~spare_drop : push & ~in_drop;
        end

        if (head_free) begin
            head_keep  <= spare_valid ? spare_keep : in_keep;
            head_fresh <= ~spare_valid;
            head_data  <= spare_valid ? spare_data : in_data;
        end else begin
            head_fresh <= 1'b0;
        end
        spare_fresh <= ~spare_valid;
        if (!spare_valid) begin
            spare_keep <= in_keep;
            spare_data <= in_data;
        end
    end

endmodule
