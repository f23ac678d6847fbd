// Receive gearing of one inbound link: five lanes at 500 Mb/s to 20 bits per rx_clk.

module rx_phy (
    input  wire        clk_pad,       // forwarded 250 MHz clock, PCLKT pin
    input  wire [4:0]  lane_pad,
    output wire        rx_clk,        // 125 MHz
    output wire [19:0] rx_data        // lane l in [4l+3:4l], bit 4l first on the wire
);

    // EDGE CLOCK AND DIVIDER
    // The packer gives this ECLKSYNCB the bank's ECLK index, and CLKDIVF z must
    // match it. The two links of a side therefore end on CLKDIV0 and CLKDIV1.
    wire rx_eclk;

    ECLKSYNCB u_eclk_sync (
        .ECLKI(clk_pad), .STOP(1'b0), .ECLKO(rx_eclk)
    );

    CLKDIVF #(.DIV("2.0")) u_clock_divider (
        .CLKI(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_clk)
    );

    // LANES
    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : g_lane
            IDDRX2F u_iddr (
                .D(lane_pad[lane]), .ECLK(rx_eclk), .SCLK(rx_clk), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(rx_data[4*lane]), .Q1(rx_data[4*lane+1]),
                .Q2(rx_data[4*lane+2]), .Q3(rx_data[4*lane+3])
            );
        end
    endgenerate

endmodule
