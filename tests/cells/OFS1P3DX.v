// Behavioural I/O output register with asynchronous clear, powering up at 0.

module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire SP,
    input  wire CD,
    input  wire D,
    output wire Q
);

    reg state = 1'b0;

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            state <= 1'b0;
        else if (SP)
            state <= D;
    end

    assign Q = state;

endmodule
