// Transmit gearing of one outbound link: two lanes and the forwarded clock at 500 Mb/s.

module tx_phy (
    input  wire       tx_eclk,        // 250 MHz from the side's PLL
    input  wire       tx_clk,         // 125 MHz from the same PLL, phase aligned
    input  wire       tx_rst,
    input  wire [7:0] tx_data,        // lane l in [4l+3:4l], bit 4l first on the wire
    output wire [1:0] lane_pad,
    output wire       clk_pad
);

    // EDGE CLOCK
    // An ECLKSYNCB drives the edge clock of its own bank only, so each link
    // has one even where two links share the PLL output.
    wire eclk;

    ECLKSYNCB u_eclk_sync (
        .ECLKI(tx_eclk), .STOP(1'b0), .ECLKO(eclk)
    );

    // LANES
    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            ODDRX2F u_oddr (
                .ECLK(eclk), .SCLK(tx_clk), .RST(tx_rst),
                .D0(tx_data[4*lane]), .D1(tx_data[4*lane+1]),
                .D2(tx_data[4*lane+2]), .D3(tx_data[4*lane+3]),
                .Q(lane_pad[lane])
            );
        end
    endgenerate

    // FORWARDED CLOCK
    ODDRX2F u_clock_oddr (
        .ECLK(eclk), .SCLK(tx_clk), .RST(tx_rst),
        .D0(1'b0), .D1(1'b1), .D2(1'b0), .D3(1'b1),
        .Q(clk_pad)
    );

endmodule
