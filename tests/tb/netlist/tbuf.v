// Yosys leaves a tristate driver that is not an I/O cell as its generic $_TBUF_.
module \$_TBUF_ (input wire A, input wire E, output wire Y);
    assign Y = E ? A : 1'bz;
endmodule
