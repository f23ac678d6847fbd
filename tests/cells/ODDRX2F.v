// Behavioural 4:1 output gearbox, D0 first out.

module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D3,
    input  wire D2,
    input  wire D1,
    input  wire D0,
    output wire Q
);

    // LOAD
    reg [3:0] held = 4'b0000;
    reg       loaded = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            held   <= 4'b0000;
            loaded <= 1'b0;
        end else begin
            held   <= {D3, D2, D1, D0};
            loaded <= ~loaded;
        end
    end

    // SHIFT
    // A new word is taken on the first rising ECLK edge that sees the load toggle, which
    // gives the same output whether SCLK is evaluated before or after ECLK in a time step.
    reg [3:0] shift = 4'b0000;
    reg [2:0] sent = 3'd4;
    reg       taken = 1'b0;
    reg       out_bit = 1'b0;

    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            shift   <= 4'b0000;
            sent    <= 3'd4;
            taken   <= 1'b0;
            out_bit <= 1'b0;
        end else if (ECLK && loaded != taken) begin
            shift   <= held;
            taken   <= loaded;
            out_bit <= held[0];
            sent    <= 3'd1;
        end else if (sent < 3'd4) begin
            out_bit <= shift[sent[1:0]];
            sent    <= sent + 3'd1;
        end else begin
            out_bit <= 1'b0;
        end
    end

    assign Q = out_bit;

endmodule
