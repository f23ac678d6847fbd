// Behavioural sysCLOCK PLL for event-driven simulators, timed by its own delays.

`timescale 1ps / 1ps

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

    // LOCK raises this long after the outputs start, far sooner than the device.
    localparam realtime LOCK_DELAY = 2000000.0;

    reg [3:0] clock_level = 4'b0000;
    reg       locked = 1'b0;

    assign CLKOP    = clock_level[0];
    assign CLKOS    = clock_level[1];
    assign CLKOS2   = clock_level[2];
    assign CLKOS3   = clock_level[3];
    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = clock_level[FEEDBACK_INDEX];

    initial begin
        if (FEEDBACK_DIV == 0) begin
            $display("FAIL: %m: FEEDBK_PATH %0s is not modelled", FEEDBK_PATH);
            $finish;
        end
        if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128) begin
            $display("FAIL: %m: CLKI_DIV or CLKFB_DIV out of range");
            $finish;
        end
        if (DPHASE_SOURCE != "DISABLED") begin
            $display("FAIL: %m: dynamic phase adjustment is not modelled");
            $finish;
        end
    end

    // REFERENCE MEASUREMENT
    // The outputs start once four consecutive CLKI periods agree to 0.1 %. RST and a lost
    // CLKI are not modelled.
    localparam integer STABLE_PERIODS = 4;

    realtime last_edge = 0.0;
    realtime period = 0.0;
    realtime start = 0.0;
    real     unit = 0.0;                   // a sixteenth of a VCO period
    integer  stable = 0;
    reg      running = 1'b0;

    always @(posedge CLKI) begin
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
            unit = period * CLKI_DIV / (16.0 * CLKFB_DIV * FEEDBACK_DIV);
            start = $realtime;
            running = 1'b1;
        end
    end

    always @(posedge running) begin
        #(LOCK_DELAY);
        locked = 1'b1;
    end

    // OUTPUTS
    // Edge k of an output falls at start + (2 x phase + 8 k x divider) sixteenths of a VCO
    // period, computed from the start each time so that rounding does not accumulate.
    task automatic drive(input integer index, input integer divider, input integer phase);
        integer  k;
        realtime next;
        begin
            k = 0;
            forever begin
                next = start + (2.0 * phase + 8.0 * k * divider) * unit;
                #(next - $realtime);
                clock_level[index] = ~clock_level[index];
                k = k + 1;
            end
        end
    endtask

    always @(posedge running) if (ENABLED[0]) drive(0, CLKOP_DIV,  PHASE_OP);
    always @(posedge running) if (ENABLED[1]) drive(1, CLKOS_DIV,  PHASE_OS);
    always @(posedge running) if (ENABLED[2]) drive(2, CLKOS2_DIV, PHASE_OS2);
    always @(posedge running) if (ENABLED[3]) drive(3, CLKOS3_DIV, PHASE_OS3);

endmodule
