// Device top level: pins, I/O gearing, clocks and resets around tracker_core.

module tracker_top (
    // LINKS
    input  wire [3:0]  rx_clk_p,       // forwarded clock of link k
    input  wire [19:0] rx_lane_p,      // link k in [5k+4:5k]
    output wire [3:0]  tx_clk_p,
    output wire [7:0]  tx_lane_p,      // link k in [2k+1:2k]

    // SRAM
    output wire        sram_k,
    output wire [20:0] sram_addr,
    inout  wire [35:0] sram_dq,
    output wire [3:0]  sram_bw_n,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_adv_ld_n,
    output wire        sram_oe_n,
    output wire        sram_cen_n,
    output wire        sram_zz,

    // HOST AND BOARD
    input  wire        ref_clk,        // 25 MHz
    input  wire        reset_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        qspi_sck,       // host port not built
    input  wire        qspi_cs_n,
    /* verilator lint_on UNUSEDSIGNAL */
    inout  wire [3:0]  qspi_io,
    output wire        irq_n
);

    // CLOCKS AND RESETS
    wire core_clk, core_rst;
    wire tx_eclk_left, tx_clk_left, tx_rst_left;
    wire tx_eclk_right, tx_clk_right, tx_rst_right;
    wire sram_clk, sram_rst;

    clock_reset u_clock_reset (
        .ref_clk(ref_clk), .reset_n(reset_n),
        .core_clk(core_clk), .core_rst(core_rst),
        .tx_eclk_left(tx_eclk_left), .tx_clk_left(tx_clk_left), .tx_rst_left(tx_rst_left),
        .tx_eclk_right(tx_eclk_right), .tx_clk_right(tx_clk_right), .tx_rst_right(tx_rst_right),
        .sram_clk(sram_clk), .sram_rst(sram_rst)
    );

    // LINK GEARING
    // The packer hands out a bank's two edge clocks in the name order of their
    // users, so each instance name starts with the ECLK index it must take. The
    // receive links of a side need different indices because CLKDIV0 serves
    // only ECLK0 and CLKDIV1 only ECLK1.
    wire [3:0]  rx_clk;
    wire [79:0] rx_data;
    wire [31:0] tx_data;

    rx_phy u_eclk0_rx0 (
        .clk_pad(rx_clk_p[0]), .lane_pad(rx_lane_p[4:0]),
        .rx_clk(rx_clk[0]), .rx_data(rx_data[19:0])
    );
    tx_phy u_eclk1_tx0 (
        .tx_eclk(tx_eclk_left), .tx_clk(tx_clk_left), .tx_rst(tx_rst_left),
        .tx_data(tx_data[7:0]), .lane_pad(tx_lane_p[1:0]), .clk_pad(tx_clk_p[0])
    );

    rx_phy u_eclk1_rx1 (
        .clk_pad(rx_clk_p[1]), .lane_pad(rx_lane_p[9:5]),
        .rx_clk(rx_clk[1]), .rx_data(rx_data[39:20])
    );
    tx_phy u_eclk0_tx1 (
        .tx_eclk(tx_eclk_left), .tx_clk(tx_clk_left), .tx_rst(tx_rst_left),
        .tx_data(tx_data[15:8]), .lane_pad(tx_lane_p[3:2]), .clk_pad(tx_clk_p[1])
    );

    rx_phy u_eclk0_rx2 (
        .clk_pad(rx_clk_p[2]), .lane_pad(rx_lane_p[14:10]),
        .rx_clk(rx_clk[2]), .rx_data(rx_data[59:40])
    );
    tx_phy u_eclk1_tx2 (
        .tx_eclk(tx_eclk_right), .tx_clk(tx_clk_right), .tx_rst(tx_rst_right),
        .tx_data(tx_data[23:16]), .lane_pad(tx_lane_p[5:4]), .clk_pad(tx_clk_p[2])
    );

    rx_phy u_eclk1_rx3 (
        .clk_pad(rx_clk_p[3]), .lane_pad(rx_lane_p[19:15]),
        .rx_clk(rx_clk[3]), .rx_data(rx_data[79:60])
    );
    tx_phy u_eclk0_tx3 (
        .tx_eclk(tx_eclk_right), .tx_clk(tx_clk_right), .tx_rst(tx_rst_right),
        .tx_data(tx_data[31:24]), .lane_pad(tx_lane_p[7:6]), .clk_pad(tx_clk_p[3])
    );

    // TRACKER
    tracker_core u_core (
        .core_clk(core_clk), .core_rst(core_rst),
        .rx_clk(rx_clk), .rx_data(rx_data),
        .tx_clk_left(tx_clk_left), .tx_rst_left(tx_rst_left),
        .tx_clk_right(tx_clk_right), .tx_rst_right(tx_rst_right),
        .tx_data(tx_data)
    );

    // SRAM IDLE
    // The cache controller is not built. The SRAM is deselected on a running
    // clock, and neither side drives the data bus.
    ODDRX1F u_sram_clock (
        .SCLK(sram_clk), .RST(sram_rst), .D0(1'b1), .D1(1'b0), .Q(sram_k)
    );

    assign sram_addr     = 21'd0;
    assign sram_dq       = {36{1'bz}};
    assign sram_bw_n     = 4'b1111;
    assign sram_ce_n     = 1'b1;
    assign sram_we_n     = 1'b1;
    assign sram_adv_ld_n = 1'b0;
    assign sram_oe_n     = 1'b1;
    assign sram_cen_n    = 1'b0;
    assign sram_zz       = 1'b0;

    // HOST PORT IDLE
    // The host register port is not built. QSPI data stays tristated and the
    // interrupt is never raised.
    assign qspi_io = 4'bzzzz;
    assign irq_n   = 1'b1;

endmodule
