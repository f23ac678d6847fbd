// Behavioural sysCLOCK PLL for event-driven simulators, timed by its own delays.

`timescale 1ps / 1ps

`include "tests/cells/ehxplll_interface.vh"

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
