// Behavioural sysCLOCK PLL whose outputs are timed by the testbench scheduler.

`include "tests/cells/ehxplll_interface.vh"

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
