// Behavioural 1:4 input gearbox, D sampled on both ECLK edges.

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output wire Q3,
    output wire Q2,
    output wire Q1,
    output wire Q0
);

    // CAPTURE
    reg [3:0] samples = 4'b0000;    // newest bit in bit 3

    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST)
            samples <= 4'b0000;
        else
            samples <= {D, samples[3:1]};
    end

    // GEARBOX
    // SCLK comes from CLKDIVF of the same ECLK, so its rising edge follows the ECLK rising
    // edge in the same time step and sees the bit captured there.
    reg [3:0] word = 4'b0000;

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            word <= 4'b0000;
        else
            word <= samples;
    end

    always @(posedge SCLK) begin
        if (ALIGNWD)
            $fatal(1, "%m: ALIGNWD is not modelled");
    end

    assign {Q3, Q2, Q1, Q0} = word;

endmodule
