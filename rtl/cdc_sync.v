// Clock-domain crossing primitives: level, toggle-pulse and reset synchronizers.

// Two-flop level synchronizer. Each bit is synchronized on its own, so a bus
// crossing through it must change one bit at a time (Gray code).
module cdc_sync #(
    parameter WIDTH       = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst,          // destination domain, asynchronous
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] sync_meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] sync_out;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sync_meta <= RESET_VALUE[WIDTH-1:0];
            sync_out  <= RESET_VALUE[WIDTH-1:0];
        end else begin
            sync_meta <= d;
            sync_out  <= sync_meta;
        end
    end

    assign q = sync_out;

endmodule


// Toggle synchronizer. Source pulses must be at least three destination
// cycles apart, because each one is carried as a single toggle.
module cdc_pulse (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output reg  dst_pulse
);

    reg  src_toggle;
    wire dst_toggle;
    reg  dst_toggle_last;

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst)
            src_toggle <= 1'b0;
        else if (src_pulse)
            src_toggle <= ~src_toggle;
    end

    cdc_sync u_toggle_sync (.clk(dst_clk), .rst(dst_rst), .d(src_toggle), .q(dst_toggle));

    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
            dst_toggle_last <= 1'b0;
            dst_pulse       <= 1'b0;
        end else begin
            dst_toggle_last <= dst_toggle;
            dst_pulse       <= dst_toggle ^ dst_toggle_last;
        end
    end

endmodule


// Reset synchronizer, asserted asynchronously and released on the second
// clock edge after rst_in falls.
module cdc_reset (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    (* async_reg = "true" *) reg sync_meta;
    (* async_reg = "true" *) reg sync_out;

    always @(posedge clk or posedge rst_in) begin
        if (rst_in) begin
            sync_meta <= 1'b1;
            sync_out  <= 1'b1;
        end else begin
            sync_meta <= 1'b0;
            sync_out  <= sync_meta;
        end
    end

    assign rst_out = sync_out;

endmodule
