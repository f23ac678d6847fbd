// Clock generation from the 25 MHz reference and per-domain reset release.

module clock_reset (
    input  wire ref_clk,          // 25 MHz
    input  wire reset_n,

    output wire core_clk,         // 80 MHz
    output wire core_rst,

    output wire tx_eclk_left,     // 250 MHz, to the ECLKSYNCB of banks 7 and 6
    output wire tx_clk_left,      // 125 MHz, phase aligned with tx_eclk_left
    output wire tx_rst_left,
    output wire tx_eclk_right,    // 250 MHz, to the ECLKSYNCB of banks 2 and 3
    output wire tx_clk_right,
    output wire tx_rst_right,

    output wire sram_clk,         // 125 MHz
    output wire sram_dq_clk,      // 125 MHz, 6.5 ns after sram_clk, SRAM data I/O registers
    output wire sram_rst
);

    /* verilator lint_off PINCONNECTEMPTY */

    // CORE PLL
    // VCO 560 MHz. An 80 MHz output cannot share a VCO with 250 MHz in the
    // 400 to 800 MHz range, so the core clock has a PLL of its own.
    wire core_lock;
    wire core_feedback;

    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"),
        .CLKI_DIV(5), .CLKFB_DIV(16), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(6), .CLKOP_FPHASE(0)
    ) u_core_pll (
        .CLKI(ref_clk), .CLKFB(core_feedback), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_lock), .INTLOCK(),
        .REFCLK(), .CLKINTFB(core_feedback)
    );

    // LEFT TRANSMIT PLL
    // VCO 500 MHz. CPHASE = DIV - 1 is the zero-phase setting of each output
    // divider, so tx_clk_left rises with every other edge of tx_eclk_left.
    // sram_dq_clk is 3.25 VCO periods (CPHASE 3 more, FPHASE 2) behind sram_clk, the
    // read capture point of the SRAM budget.
    wire left_lock;
    wire left_feedback;

    (* BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(10), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(3), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(4), .CLKOS3_CPHASE(6), .CLKOS3_FPHASE(2)
    ) u_left_pll (
        .CLKI(ref_clk), .CLKFB(left_feedback), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_eclk_left), .CLKOS(tx_clk_left), .CLKOS2(sram_clk), .CLKOS3(sram_dq_clk),
        .LOCK(left_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(left_feedback)
    );

    // RIGHT TRANSMIT PLL
    wire right_lock;
    wire right_feedback;

    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .CLKI_DIV(1), .CLKFB_DIV(10), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0)
    ) u_right_pll (
        .CLKI(ref_clk), .CLKFB(right_feedback), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_eclk_right), .CLKOS(tx_clk_right), .CLKOS2(), .CLKOS3(), .LOCK(right_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB(right_feedback)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // RESET RELEASE
    wire board_reset = ~reset_n;

    cdc_reset u_core_reset  (.clk(core_clk),     .rst_in(board_reset | ~core_lock),  .rst_out(core_rst));
    cdc_reset u_sram_reset  (.clk(sram_clk),     .rst_in(board_reset | ~left_lock),  .rst_out(sram_rst));

    // TRANSMIT RESETS
    // While the core runs, a transmit PLL that loses lock resets its side on a core_clk edge,
    // because the transmit queues' core side takes the same reset as a level. The path from
    // left_lost through the asynchronous sets to the scheduler must settle within that core_clk
    // cycle, and no timing run covers it. While the core is in reset, the loss resets the side at
    // once.
    (* async_reg = "true" *) reg [1:0] left_lost;
    (* async_reg = "true" *) reg [1:0] right_lost;

    initial begin
        left_lost  = 2'b11;
        right_lost = 2'b11;
    end

    always @(posedge core_clk) begin
        left_lost  <= {left_lost[0], ~left_lock};
        right_lost <= {right_lost[0], ~right_lock};
    end

    cdc_reset u_left_reset  (.clk(tx_clk_left),  .rst_in(board_reset | left_lost[1] | (core_rst & ~left_lock)),
                             .rst_out(tx_rst_left));
    cdc_reset u_right_reset (.clk(tx_clk_right), .rst_in(board_reset | right_lost[1] | (core_rst & ~right_lock)),
                             .rst_out(tx_rst_right));

endmodule
