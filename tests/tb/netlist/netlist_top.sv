module tb_netlist (
    input  wire        ref_clk,
    input  wire        reset_n,
    input  wire [3:0]  rx_clk_p,
    input  wire [19:0] rx_lane_p,
    output wire [3:0]  tx_clk_p,
    output wire [7:0]  tx_lane_p,
    output wire        irq_n,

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

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io
);

    tracker_top u_top (
        .rx_clk_p(rx_clk_p), .rx_lane_p(rx_lane_p), .tx_clk_p(tx_clk_p), .tx_lane_p(tx_lane_p),
        .sram_k(sram_k), .sram_addr(sram_addr), .sram_dq(sram_dq), .sram_bw_n(sram_bw_n),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
        .sram_oe_n(sram_oe_n), .sram_cen_n(sram_cen_n), .sram_zz(sram_zz),
        .ref_clk(ref_clk), .reset_n(reset_n), .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io),
        .irq_n(irq_n)
    );

endmodule
