// SRAM controller and its pins as tracker_top connects them, for the unit testbench.

module sram_unit_top (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        sram_clk,
    input  wire        sram_dq_clk,
    input  wire        sram_rst,

    input  wire        cmd_valid,
    input  wire        cmd_write,
    input  wire [20:0] cmd_addr,
    input  wire [35:0] cmd_data,
    input  wire [3:0]  cmd_tag,
    input  wire        cmd2_valid,
    input  wire        cmd2_write,
    input  wire [20:0] cmd2_addr,
    input  wire [35:0] cmd2_data,
    input  wire [3:0]  cmd2_tag,
    output wire        cmd_ready,
    output wire        rd_valid,
    output wire [35:0] rd_data,
    output wire [3:0]  rd_tag,
    output wire        sram_up,
    output wire        mon_restart,

    output wire        sram_k,
    output wire [20:0] sram_addr,
    inout  wire [35:0] sram_dq,
    output wire [3:0]  sram_bw_n,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_adv_ld_n,
    output wire        sram_oe_n,
    output wire        sram_cen_n,
    output wire        sram_zz
);

    wire [20:0] pin_addr;
    wire        pin_select, pin_write, pin_output_enable, pin_drive;
    wire [35:0] pin_wr_data, pin_rd_data;

    sram_ctrl u_ctrl (
        .core_clk(core_clk), .core_rst(core_rst),
        .cmd_valid(cmd_valid), .cmd_write(cmd_write), .cmd_addr(cmd_addr), .cmd_data(cmd_data),
        .cmd_tag(cmd_tag), .cmd2_valid(cmd2_valid), .cmd2_write(cmd2_write), .cmd2_addr(cmd2_addr),
        .cmd2_data(cmd2_data), .cmd2_tag(cmd2_tag), .cmd_ready(cmd_ready),
        .rd_valid(rd_valid), .rd_data(rd_data), .rd_tag(rd_tag),
        .sram_up(sram_up), .mon_restart(mon_restart),
        .sram_clk(sram_clk), .sram_rst(sram_rst),
        .pin_addr(pin_addr), .pin_select(pin_select), .pin_write(pin_write), .pin_output_enable(pin_output_enable),
        .pin_wr_data(pin_wr_data), .pin_drive(pin_drive), .pin_rd_data(pin_rd_data)
    );

    sram_phy u_phy (
        .sram_clk(sram_clk), .sram_dq_clk(sram_dq_clk),
        .pin_addr(pin_addr), .pin_select(pin_select), .pin_write(pin_write), .pin_output_enable(pin_output_enable),
        .pin_wr_data(pin_wr_data), .pin_drive(pin_drive), .pin_rd_data(pin_rd_data),
        .sram_k(sram_k), .sram_addr(sram_addr), .sram_dq(sram_dq), .sram_bw_n(sram_bw_n),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
        .sram_oe_n(sram_oe_n), .sram_cen_n(sram_cen_n), .sram_zz(sram_zz)
    );

endmodule
