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
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    output wire        irq_n
);

    // CLOCKS AND RESETS
    wire core_clk, core_rst;
    wire tx_eclk_left, tx_clk_left, tx_rst_left;
    wire tx_eclk_right, tx_clk_right, tx_rst_right;
    wire sram_clk, sram_dq_clk, sram_rst;

    clock_reset u_clock_reset (
        .ref_clk(ref_clk), .reset_n(reset_n),
        .core_clk(core_clk), .core_rst(core_rst),
        .tx_eclk_left(tx_eclk_left), .tx_clk_left(tx_clk_left), .tx_rst_left(tx_rst_left),
        .tx_eclk_right(tx_eclk_right), .tx_clk_right(tx_clk_right), .tx_rst_right(tx_rst_right),
        .sram_clk(sram_clk), .sram_dq_clk(sram_dq_clk), .sram_rst(sram_rst)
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

    // SRAM
    wire        sram_cmd_valid, sram_cmd_write, sram_cmd2_valid, sram_cmd2_write, sram_cmd_ready;
    wire [20:0] sram_cmd_addr, sram_cmd2_addr;
    wire [35:0] sram_cmd_data, sram_cmd2_data;
    wire [3:0]  sram_cmd_tag, sram_cmd2_tag;
    wire        sram_rd_valid;
    wire [35:0] sram_rd_data;
    wire [3:0]  sram_rd_tag;
    wire        sram_up, sram_mon_restart;

    wire [20:0] sram_pin_addr;
    wire        sram_pin_select, sram_pin_write, sram_pin_output_enable, sram_pin_drive;
    wire [35:0] sram_pin_wr_data, sram_pin_rd_data;

    sram_ctrl u_sram_ctrl (
        .core_clk(core_clk), .core_rst(core_rst),
        .cmd_valid(sram_cmd_valid), .cmd_write(sram_cmd_write), .cmd_addr(sram_cmd_addr),
        .cmd_data(sram_cmd_data), .cmd_tag(sram_cmd_tag),
        .cmd2_valid(sram_cmd2_valid), .cmd2_write(sram_cmd2_write), .cmd2_addr(sram_cmd2_addr),
        .cmd2_data(sram_cmd2_data), .cmd2_tag(sram_cmd2_tag), .cmd_ready(sram_cmd_ready),
        .rd_valid(sram_rd_valid), .rd_data(sram_rd_data), .rd_tag(sram_rd_tag),
        .sram_up(sram_up), .mon_restart(sram_mon_restart),
        .sram_clk(sram_clk), .sram_rst(sram_rst),
        .pin_addr(sram_pin_addr), .pin_select(sram_pin_select), .pin_write(sram_pin_write),
        .pin_output_enable(sram_pin_output_enable), .pin_wr_data(sram_pin_wr_data),
        .pin_drive(sram_pin_drive), .pin_rd_data(sram_pin_rd_data)
    );

    sram_phy u_sram_phy (
        .sram_clk(sram_clk), .sram_dq_clk(sram_dq_clk),
        .pin_addr(sram_pin_addr), .pin_select(sram_pin_select), .pin_write(sram_pin_write),
        .pin_output_enable(sram_pin_output_enable), .pin_wr_data(sram_pin_wr_data),
        .pin_drive(sram_pin_drive), .pin_rd_data(sram_pin_rd_data),
        .sram_k(sram_k), .sram_addr(sram_addr), .sram_dq(sram_dq), .sram_bw_n(sram_bw_n),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
        .sram_oe_n(sram_oe_n), .sram_cen_n(sram_cen_n), .sram_zz(sram_zz)
    );

    // HOST PORT
    wire [3:0]  qspi_out;
    wire [3:0]  qspi_in;
    wire        qspi_oe;
    wire        host_request_toggle, host_request_write, host_answer_toggle;
    wire        host_core_ready, host_irq_active;
    wire [15:0] host_request_address;
    wire [31:0] host_request_data, host_answer_data;

    genvar io_bit;
    generate
        for (io_bit = 0; io_bit < 4; io_bit = io_bit + 1) begin : g_qspi_io
            BB u_qspi_buffer (.I(qspi_out[io_bit]), .T(~qspi_oe), .O(qspi_in[io_bit]), .B(qspi_io[io_bit]));
        end
    endgenerate

    qspi_target u_qspi (
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .io_in(qspi_in), .io_out(qspi_out), .io_oe(qspi_oe),
        .core_ready(host_core_ready), .irq_active(host_irq_active),
        .request_toggle(host_request_toggle), .request_write(host_request_write),
        .request_address(host_request_address), .request_data(host_request_data),
        .answer_toggle(host_answer_toggle), .answer_data(host_answer_data)
    );

    // TRACKER
    tracker_core u_core (
        .core_clk(core_clk), .core_rst(core_rst),
        .rx_clk(rx_clk), .rx_data(rx_data),
        .tx_clk_left(tx_clk_left), .tx_rst_left(tx_rst_left),
        .tx_clk_right(tx_clk_right), .tx_rst_right(tx_rst_right),
        .tx_data(tx_data),
        .sram_cmd_valid(sram_cmd_valid), .sram_cmd_write(sram_cmd_write),
        .sram_cmd_addr(sram_cmd_addr), .sram_cmd_data(sram_cmd_data), .sram_cmd_tag(sram_cmd_tag),
        .sram_cmd2_valid(sram_cmd2_valid), .sram_cmd2_write(sram_cmd2_write),
        .sram_cmd2_addr(sram_cmd2_addr), .sram_cmd2_data(sram_cmd2_data),
        .sram_cmd2_tag(sram_cmd2_tag), .sram_cmd_ready(sram_cmd_ready),
        .sram_rd_valid(sram_rd_valid), .sram_rd_data(sram_rd_data), .sram_rd_tag(sram_rd_tag),
        .sram_up(sram_up),
        .host_request_toggle(host_request_toggle), .host_request_write(host_request_write),
        .host_request_address(host_request_address), .host_request_data(host_request_data),
        .host_answer_toggle(host_answer_toggle), .host_answer_data(host_answer_data),
        .host_core_ready(host_core_ready), .host_irq_active(host_irq_active),
        .irq_n(irq_n)
    );

endmodule
