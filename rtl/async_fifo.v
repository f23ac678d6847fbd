// Asynchronous FIFO with Gray-coded pointers and a first-word-fall-through read port.

module async_fifo #(
    parameter WIDTH = 64,
    parameter ADDR  = 9,       // depth is 2**ADDR
    parameter BLOCK = 1        // 1 block RAM, 0 LUT RAM
) (
    input  wire             wr_clk,
    input  wire             wr_rst,     // asynchronous assertion, release synchronous to wr_clk
    input  wire             wr_valid,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_ready,

    input  wire             rd_clk,
    input  wire             rd_rst,     // asynchronous assertion, release synchronous to rd_clk
    output wire             rd_valid,
    output wire [WIDTH-1:0] rd_data,
    input  wire             rd_ready,
    output reg  [ADDR:0]    rd_level,   // entries in the RAM, from the synchronized write pointer
    output wire             rd_idle     // RAM and output stages empty
);

    // Each pointer keeps its successor in a register as well, so that the full and
    // empty flags only choose between two ready comparisons.
    reg  [ADDR-1:0] wr_addr;
    reg  [ADDR:0]   wr_bin_plus1;
    reg  [ADDR:0]   wr_gray;
    reg  [ADDR:0]   wr_gray_plus1;
    reg             wr_full;
    wire [ADDR:0]   rd_gray_synced;

    reg  [ADDR:0]   rd_bin;
    reg  [ADDR:0]   rd_bin_plus1;
    reg  [ADDR:0]   rd_gray;
    reg  [ADDR:0]   rd_gray_plus1;
    reg             rd_empty;
    wire [ADDR:0]   wr_gray_synced;

    function [ADDR:0] gray;
        input [ADDR:0] value;
        begin
            gray = (value >> 1) ^ value;
        end
    endfunction

    // WRITE SIDE
    wire          wr_push   = wr_valid & wr_ready;
    wire [ADDR:0] full_gray = {~rd_gray_synced[ADDR:ADDR-1], rd_gray_synced[ADDR-2:0]};
    wire [ADDR:0] wr_bin_plus2 = wr_bin_plus1 + {{ADDR{1'b0}}, 1'b1};

    assign wr_ready = ~wr_full & ~wr_rst;

    cdc_sync #(.WIDTH(ADDR + 1)) u_rd_gray_sync (
        .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_synced)
    );

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_addr       <= {ADDR{1'b0}};
            wr_bin_plus1  <= {{ADDR{1'b0}}, 1'b1};
            wr_gray       <= {(ADDR + 1){1'b0}};
            wr_gray_plus1 <= {{ADDR{1'b0}}, 1'b1};
            wr_full       <= 1'b0;
        end else begin
            wr_full <= wr_push ? wr_gray_plus1 == full_gray : wr_gray == full_gray;
            if (wr_push) begin
                wr_addr       <= wr_bin_plus1[ADDR-1:0];
                wr_bin_plus1  <= wr_bin_plus2;
                wr_gray       <= wr_gray_plus1;
                wr_gray_plus1 <= gray(wr_bin_plus2);
            end
        end
    end

    // STORAGE
    wire [ADDR-1:0]  rd_addr = rd_bin[ADDR-1:0];
    wire             ram_read;
    reg  [WIDTH-1:0] ram_word;

    generate
        if (BLOCK) begin : g_block
            (* ram_style = "block" *) reg [WIDTH-1:0] mem [0:(1 << ADDR) - 1];

            always @(posedge wr_clk) begin
                if (wr_push)
                    mem[wr_addr] <= wr_data;
            end

            always @(posedge rd_clk) begin
                if (ram_read)
                    ram_word <= mem[rd_addr];
            end
        end else begin : g_lut
            (* ram_style = "distributed" *) reg [WIDTH-1:0] mem [0:(1 << ADDR) - 1];

            always @(posedge wr_clk) begin
                if (wr_push)
                    mem[wr_addr] <= wr_data;
            end

            always @(posedge rd_clk) begin
                if (ram_read)
                    ram_word <= mem[rd_addr];
            end
        end
    endgenerate

    // READ SIDE
    // The empty flag is registered. The synchronized write pointer only moves
    // forward, so a flag one cycle old can delay a read but never allow a bad one.
    reg              word_valid;     // ram_word holds an entry
    reg              out_valid;
    reg  [WIDTH-1:0] out_data;

    cdc_sync #(.WIDTH(ADDR + 1)) u_wr_gray_sync (
        .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_synced)
    );

    wire          word_move    = word_valid & (~out_valid | rd_ready);
    assign        ram_read     = ~rd_empty & (~word_valid | word_move);
    wire [ADDR:0] rd_bin_plus2 = rd_bin_plus1 + {{ADDR{1'b0}}, 1'b1};
    wire          empty_now    = rd_gray == wr_gray_synced;

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_bin        <= {(ADDR + 1){1'b0}};
            rd_bin_plus1  <= {{ADDR{1'b0}}, 1'b1};
            rd_gray       <= {(ADDR + 1){1'b0}};
            rd_gray_plus1 <= {{ADDR{1'b0}}, 1'b1};
            rd_empty      <= 1'b1;
            word_valid    <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            rd_empty <= ram_read ? rd_gray_plus1 == wr_gray_synced : empty_now;
            if (ram_read) begin
                rd_bin        <= rd_bin_plus1;
                rd_bin_plus1  <= rd_bin_plus2;
                rd_gray       <= rd_gray_plus1;
                rd_gray_plus1 <= gray(rd_bin_plus2);
            end

            if (ram_read)
                word_valid <= 1'b1;
            else if (word_move)
                word_valid <= 1'b0;

            if (word_move)
                out_valid <= 1'b1;
            else if (rd_ready)
                out_valid <= 1'b0;
        end
    end

    always @(posedge rd_clk) begin
        if (word_move)
            out_data <= ram_word;
    end

    assign rd_valid = out_valid;
    assign rd_data  = out_data;
    assign rd_idle  = empty_now & ~word_valid & ~out_valid;

    // FILL LEVEL
    reg [ADDR:0] wr_bin_synced;
    integer i;

    always @(*) begin
        wr_bin_synced[ADDR] = wr_gray_synced[ADDR];
        for (i = ADDR - 1; i >= 0; i = i - 1)
            wr_bin_synced[i] = wr_bin_synced[i + 1] ^ wr_gray_synced[i];
    end

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst)
            rd_level <= {(ADDR + 1){1'b0}};
        else
            rd_level <= wr_bin_synced - rd_bin;
    end

endmodule
