// Coarse tick of every programmable timer, and the ageing tick that stops while we hold a live link in XOFF.

module core_timers #(
    parameter CYCLES_PER_US = 80
) (
    input  wire       clk,
    input  wire       rst,

    input  wire [5:0] tick_us,          // TICK - 1, so 0 is 1 us and 63 is 64 us
    input  wire       xoff_held,        // we hold in XOFF at least one engine whose link is up

    output reg        tick,
    output reg        age_tick
);

    // MICROSECOND PRESCALER
    reg  [6:0] prescale;
    wire       us_pulse = prescale == CYCLES_PER_US - 1;

    always @(posedge clk)
        if (rst || us_pulse)
            prescale <= 7'd0;
        else
            prescale <= prescale + 7'd1;

    // TICK
    // A new TICK value takes effect at the next tick, which rescales running timers from there on.
    reg  [5:0] us_count;
    reg  [5:0] tick_limit;

    always @(posedge clk) begin
        if (rst) begin
            us_count   <= 6'd0;
            tick_limit <= 6'd3;
            tick       <= 1'b0;
            age_tick   <= 1'b0;
        end else begin
            tick     <= 1'b0;
            age_tick <= 1'b0;
            if (us_pulse) begin
                if (us_count == tick_limit) begin
                    us_count   <= 6'd0;
                    tick_limit <= tick_us;
                    tick       <= 1'b1;
                    age_tick   <= ~xoff_held;
                end else begin
                    us_count <= us_count + 6'd1;
                end
            end
        end
    end

endmodule
