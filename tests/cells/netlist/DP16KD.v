// Behavioural 16 kb block RAM for netlist simulation, in the shapes synth_ecp5 gives this design.

// Icarus refuses a second module of one name, so there the model takes another name and the
// netlist's block RAMs are renamed to match.
`ifndef DP16KD_NAME
`define DP16KD_NAME DP16KD
`endif

module `DP16KD_NAME #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter [319:0] INITVAL_00 = 320'd0, INITVAL_01 = 320'd0, INITVAL_02 = 320'd0, INITVAL_03 = 320'd0,
    parameter [319:0] INITVAL_04 = 320'd0, INITVAL_05 = 320'd0, INITVAL_06 = 320'd0, INITVAL_07 = 320'd0,
    parameter [319:0] INITVAL_08 = 320'd0, INITVAL_09 = 320'd0, INITVAL_0A = 320'd0, INITVAL_0B = 320'd0,
    parameter [319:0] INITVAL_0C = 320'd0, INITVAL_0D = 320'd0, INITVAL_0E = 320'd0, INITVAL_0F = 320'd0,
    parameter [319:0] INITVAL_10 = 320'd0, INITVAL_11 = 320'd0, INITVAL_12 = 320'd0, INITVAL_13 = 320'd0,
    parameter [319:0] INITVAL_14 = 320'd0, INITVAL_15 = 320'd0, INITVAL_16 = 320'd0, INITVAL_17 = 320'd0,
    parameter [319:0] INITVAL_18 = 320'd0, INITVAL_19 = 320'd0, INITVAL_1A = 320'd0, INITVAL_1B = 320'd0,
    parameter [319:0] INITVAL_1C = 320'd0, INITVAL_1D = 320'd0, INITVAL_1E = 320'd0, INITVAL_1F = 320'd0,
    parameter [319:0] INITVAL_20 = 320'd0, INITVAL_21 = 320'd0, INITVAL_22 = 320'd0, INITVAL_23 = 320'd0,
    parameter [319:0] INITVAL_24 = 320'd0, INITVAL_25 = 320'd0, INITVAL_26 = 320'd0, INITVAL_27 = 320'd0,
    parameter [319:0] INITVAL_28 = 320'd0, INITVAL_29 = 320'd0, INITVAL_2A = 320'd0, INITVAL_2B = 320'd0,
    parameter [319:0] INITVAL_2C = 320'd0, INITVAL_2D = 320'd0, INITVAL_2E = 320'd0, INITVAL_2F = 320'd0,
    parameter [319:0] INITVAL_30 = 320'd0, INITVAL_31 = 320'd0, INITVAL_32 = 320'd0, INITVAL_33 = 320'd0,
    parameter [319:0] INITVAL_34 = 320'd0, INITVAL_35 = 320'd0, INITVAL_36 = 320'd0, INITVAL_37 = 320'd0,
    parameter [319:0] INITVAL_38 = 320'd0, INITVAL_39 = 320'd0, INITVAL_3A = 320'd0, INITVAL_3B = 320'd0,
    parameter [319:0] INITVAL_3C = 320'd0, INITVAL_3D = 320'd0, INITVAL_3E = 320'd0, INITVAL_3F = 320'd0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // The shapes modelled: true dual port with both ports of one width (1, 2, 4, 9 or 18 bits),
    // and 512 x 36 with port A writing under four byte enables (ADA3..ADA0) and port B reading.
    // At 18 bits ADA1 and ADA0 are the byte enables. Chip selects, output registers and clock
    // inversion are not modelled, and the contents start at zero, so the make target checks that
    // every INITVAL of the netlist is zero.
    localparam WIDE  = DATA_WIDTH_A == 36;
    localparam WIDTH = DATA_WIDTH_A;
    localparam SHIFT = WIDTH == 1 ? 0 : WIDTH == 2 ? 1 : WIDTH == 4 ? 2 : WIDTH == 9 ? 3 : 4;
    localparam DEPTH = 16384 >> SHIFT;

    function mode_ok;
        input [8*15-1:0] mode;
        mode_ok = mode == "NORMAL" || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE";
    endfunction

    initial begin
        if (!(WIDE && DATA_WIDTH_B == 36) &&
            !((WIDTH == 1 || WIDTH == 2 || WIDTH == 4 || WIDTH == 9 || WIDTH == 18) && DATA_WIDTH_B == WIDTH &&
              mode_ok(WRITEMODE_A) && mode_ok(WRITEMODE_B)))
            $fatal(1, "%m: DATA_WIDTH %0d/%0d with WRITEMODE %s/%s is not modelled", DATA_WIDTH_A, DATA_WIDTH_B,
                   WRITEMODE_A, WRITEMODE_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
            CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "%m: output registers, clock inversion and chip select decoding are not modelled");
    end

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        cs_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire        cs_b = {CSB2, CSB1, CSB0} == 3'b000;

    reg [17:0] doa = 18'd0;
    reg [17:0] dob = 18'd0;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

    integer i;

    generate
        if (WIDE) begin : g_wide
            // 512 x 36
            reg [35:0] mem [0:511];

            initial for (i = 0; i < 512; i = i + 1) mem[i] = 36'd0;

            always @(posedge CLKA)
                if (CEA && WEA && cs_a) begin
                    if (ada[0]) mem[ada[13:5]][8:0]   <= dia[8:0];
                    if (ada[1]) mem[ada[13:5]][17:9]  <= dia[17:9];
                    if (ada[2]) mem[ada[13:5]][26:18] <= dib[8:0];
                    if (ada[3]) mem[ada[13:5]][35:27] <= dib[17:9];
                end

            always @(posedge CLKB or posedge RSTB)
                if (RSTB)
                    {dob, doa} <= 36'd0;
                else if (CEB && cs_b)
                    {dob, doa} <= mem[adb[13:5]];
        end else begin : g_narrow
            reg [WIDTH-1:0] mem [0:DEPTH-1];

            initial for (i = 0; i < DEPTH; i = i + 1) mem[i] = {WIDTH{1'b0}};

            wire [13:0]      word_a  = ada >> SHIFT;
            wire [13:0]      word_b  = adb >> SHIFT;
            wire [WIDTH-1:0] old_a   = mem[word_a];
            wire [WIDTH-1:0] old_b   = mem[word_b];
            wire [17:0]      bytes_a = WIDTH == 18 ? {{9{ada[1]}}, {9{ada[0]}}} : 18'h3FFFF;
            wire [17:0]      bytes_b = WIDTH == 18 ? {{9{adb[1]}}, {9{adb[0]}}} : 18'h3FFFF;
            wire [WIDTH-1:0] new_a   = (old_a & ~bytes_a[WIDTH-1:0]) | (dia[WIDTH-1:0] & bytes_a[WIDTH-1:0]);
            wire [WIDTH-1:0] new_b   = (old_b & ~bytes_b[WIDTH-1:0]) | (dib[WIDTH-1:0] & bytes_b[WIDTH-1:0]);

            // NORMAL keeps the output during a write, WRITETHROUGH shows the new word
            always @(posedge CLKA or posedge RSTA)
                if (RSTA) begin
                    doa <= 18'd0;
                end else if (CEA && cs_a) begin
                    if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                        doa <= {{(18 - WIDTH){1'b0}}, old_a};
                    else if (WRITEMODE_A == "WRITETHROUGH")
                        doa <= {{(18 - WIDTH){1'b0}}, new_a};
                    if (WEA)
                        mem[word_a] <= new_a;
                end

            always @(posedge CLKB or posedge RSTB)
                if (RSTB) begin
                    dob <= 18'd0;
                end else if (CEB && cs_b) begin
                    if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                        dob <= {{(18 - WIDTH){1'b0}}, old_b};
                    else if (WRITEMODE_B == "WRITETHROUGH")
                        dob <= {{(18 - WIDTH){1'b0}}, new_b};
                    if (WEB)
                        mem[word_b] <= new_b;
                end
        end
    endgenerate

endmodule
