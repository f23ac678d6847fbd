// SRAM pins: I/O registers, the forwarded clock and the data bus buffers.

module sram_phy (
    input  wire        sram_clk,
    input  wire        sram_dq_clk,    // left PLL, 6.5 ns after sram_clk

    input  wire [20:0] pin_addr,
    input  wire        pin_select,
    input  wire        pin_write,
    input  wire        pin_output_enable,
    input  wire [35:0] pin_wr_data,
    input  wire        pin_drive,
    output reg  [35:0] pin_rd_data,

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

    // FORWARDED CLOCK
    // Inverted, so the SRAM samples half a period after the I/O registers launch. It keeps
    // running through resets, which give deselect cycles.
    ODDRX1F u_clock_oddr (
        .SCLK(sram_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_k)
    );

    // ADDRESS AND CONTROL
    // The select, write and output enable registers power up high, so the SRAM is deselected
    // until the first command.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1) begin : g_addr
            OFS1P3DX u_addr_reg (
                .SCLK(sram_clk), .CD(1'b0), .SP(1'b1), .D(pin_addr[bit_index]), .Q(sram_addr[bit_index])
            );
        end
    endgenerate

    OFS1P3BX u_ce_reg (.SCLK(sram_clk), .PD(1'b0), .SP(1'b1), .D(~pin_select), .Q(sram_ce_n));
    OFS1P3BX u_we_reg (.SCLK(sram_clk), .PD(1'b0), .SP(1'b1), .D(~pin_write), .Q(sram_we_n));
    OFS1P3BX u_oe_reg (.SCLK(sram_clk), .PD(1'b0), .SP(1'b1), .D(~pin_output_enable), .Q(sram_oe_n));

    assign sram_bw_n     = 4'b0000;
    assign sram_adv_ld_n = 1'b0;
    assign sram_cen_n    = 1'b0;
    assign sram_zz       = 1'b0;

    // DATA BUS
    // An I/O cell has a single clock for its input, output and tristate registers, so all three
    // run on sram_dq_clk. Each bit has its own tristate register, which powers up released.
    wire [35:0] capture;

    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : g_dq
            wire data_out;
            wire release_n;
            wire data_in;

            OFS1P3DX u_data_reg (
                .SCLK(sram_dq_clk), .CD(1'b0), .SP(1'b1), .D(pin_wr_data[bit_index]), .Q(data_out)
            );
            OFS1P3BX u_release_reg (
                .SCLK(sram_dq_clk), .PD(1'b0), .SP(1'b1), .D(~pin_drive), .Q(release_n)
            );
            IFS1P3DX u_capture_reg (
                .SCLK(sram_dq_clk), .CD(1'b0), .SP(1'b1), .D(data_in), .Q(capture[bit_index])
            );
            BB u_pad (
                .I(data_out), .T(release_n), .O(data_in), .B(sram_dq[bit_index])
            );
        end
    endgenerate

    // READ DATA INTO SRAM_CLK
    // The capture register changes 6.5 ns after a sram_clk edge, 1.5 ns before the next one,
    // so the word passes through a falling-edge stage (5.5 ns) and then a rising-edge one.
    reg [35:0] dq_fall;

    always @(negedge sram_clk)
        dq_fall <= capture;

    always @(posedge sram_clk)
        pin_rd_data <= dq_fall;

endmodule
