// Behavioural I/O output register with asynchronous preset, powering up at 1.

module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire SP,
    input  wire PD,
    input  wire D,
    output wire Q
);

    reg state = 1'b1;

    always @(posedge SCLK or posedge PD) begin
        if (PD)
            state <= 1'b1;
        else if (SP)
            state <= D;
    end

    assign Q = state;

endmodule
