// Behavioural edge clock divider, divide by two only.

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output wire CDIVX
);

    reg divided = 1'b0;
    reg align_last = 1'b0;

    initial begin
        if (DIV != "2.0")
            $fatal(1, "%m: DIV %s is not modelled", DIV);
    end

    // A rising ALIGNWD holds the output for one CLKI cycle, which slips the word by two bits.
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            divided    <= 1'b0;
            align_last <= 1'b0;
        end else begin
            align_last <= ALIGNWD;
            if (!(ALIGNWD && !align_last))
                divided <= ~divided;
        end
    end

    assign CDIVX = divided;

endmodule
