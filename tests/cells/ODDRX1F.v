// Behavioural 2:1 output register, D0 while SCLK is high.

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first = 1'b0;
    reg second = 1'b0;
    reg out_bit = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    always @(*) out_bit = SCLK ? first : second;

    assign Q = out_bit;

endmodule
