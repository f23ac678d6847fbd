// Behavioural sysCLOCK PLL whose outputs are timed by the testbench scheduler.

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // OUTPUT DIVIDERS
    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? CLKOP_DIV  :
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : 0;

    localparam integer FEEDBACK_INDEX =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;

    localparam [3:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

    // Phase offsets are kept in eighths of a VCO period.
    localparam integer PHASE_OP  = 8 * CLKOP_CPHASE  + CLKOP_FPHASE;
    localparam integer PHASE_OS  = 8 * CLKOS_CPHASE  + CLKOS_FPHASE;
    localparam integer PHASE_OS2 = 8 * CLKOS2_CPHASE + CLKOS2_FPHASE;
    localparam integer PHASE_OS3 = 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;

    // SCHEDULER INTERFACE
    import "DPI-C" context function int tb_pll_register(input string name);
    import "DPI-C" function void tb_pll_start(input int id, input longint period_ps,
        input int clki_div, input int clkfb_div, input int feedback_div,
        input int div_op, input int div_os, input int div_os2, input int div_os3,
        input int phase_op, input int phase_os, input int phase_os2, input int phase_os3,
        input int enabled);
    import "DPI-C" function void tb_pll_stop(input int id);

    export "DPI-C" task tb_pll_drive;

    reg [3:0] clock_level = 4'b0000;
    reg       locked = 1'b0;
    integer   id;

    task tb_pll_drive(input bit [3:0] level, input bit lock_level);
        clock_level = level;
        locked      = lock_level;
    endtask

    assign CLKOP    = clock_level[0];
    assign CLKOS    = clock_level[1];
    assign CLKOS2   = clock_level[2];
    assign CLKOS3   = clock_level[3];
    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = clock_level[FEEDBACK_INDEX];

    initial begin
        if (FEEDBACK_DIV == 0)
            $fatal(1, "%m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
        if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128)
            $fatal(1, "%m: CLKI_DIV or CLKFB_DIV out of range");
        if (DPHASE_SOURCE != "DISABLED")
            $fatal(1, "%m: dynamic phase adjustment is not modelled");
        id = tb_pll_register($sformatf("%m"));
    end

    // REFERENCE MEASUREMENT
    // The outputs start once four consecutive CLKI periods agree to 0.1 % and stop while RST
    // is high. The scheduler raises LOCK after its lock delay. A lost CLKI is not detected.
    localparam integer STABLE_PERIODS = 4;

    realtime last_edge = 0.0;
    realtime period = 0.0;
    integer  stable = 0;
    reg      running = 1'b0;

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            stable = 0;
            last_edge = 0.0;
            if (running) begin
                running = 1'b0;
                tb_pll_stop(id);
            end
        end else begin
            if (last_edge > 0.0) begin
                if (period > 0.0 && ($realtime - last_edge) > 0.999 * period
                                 && ($realtime - last_edge) < 1.001 * period)
                    stable = stable + 1;
                else
                    stable = 0;
                period = $realtime - last_edge;
            end
            last_edge = $realtime;
            if (!running && stable >= STABLE_PERIODS) begin
                running = 1'b1;
                tb_pll_start(id, longint'(period), CLKI_DIV, CLKFB_DIV, FEEDBACK_DIV,
                             CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV,
                             PHASE_OP, PHASE_OS, PHASE_OS2, PHASE_OS3, int'(ENABLED));
            end
        end
    end

endmodule
