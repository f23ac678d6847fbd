// SECDED code of the slot word: Hamming over 29 data bits, six check bits and an overall parity bit.

// CODE LAYOUT
// Data bit i sits at Hamming position p(i), the positions from 3 up that are not powers of two.
// Check bit k (word bit 29+k, k = 0..5) is the XOR of the data bits whose position has bit k set,
// and sits at position 2^k. Word bit 35 is the XOR of word bits 34:0, so every codeword has even
// overall parity and the all-zero word is a codeword.
//
//   data bit  0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28
//   p(i)      3  5  6  7  9 10 11 12 13 14 15 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 33 34 35
//
//   check bit          0            1            2            3            4            5
//   data bits covered  29'h16aaad5b 29'h1b33366d 29'h03c3c78e 29'h03fc07f0 29'h03fff800 29'h1c000000

module secded (
    input  wire [28:0] encode_data,
    output wire [35:0] encode_word,

    input  wire [35:0] decode_word,
    output wire [28:0] decode_data,
    output wire [1:0]  decode_status     // 0 clean, 1 corrected, 2 uncorrectable
);

    localparam [173:0] POSITION = {
        6'd35, 6'd34, 6'd33, 6'd31, 6'd30, 6'd29, 6'd28, 6'd27, 6'd26, 6'd25,
        6'd24, 6'd23, 6'd22, 6'd21, 6'd20, 6'd19, 6'd18, 6'd17, 6'd15, 6'd14,
        6'd13, 6'd12, 6'd11, 6'd10, 6'd9,  6'd7,  6'd6,  6'd5,  6'd3
    };

    // ENCODE
    wire [5:0] check;
    wire [5:0] syndrome;

    genvar k, i;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_check
            wire [28:0] covered;
            for (i = 0; i < 29; i = i + 1) begin : g_covered
                assign covered[i] = POSITION[6*i + k];
            end
            assign check[k]    = ^(encode_data & covered);
            assign syndrome[k] = decode_word[29 + k] ^ ^(decode_word[28:0] & covered);
        end
    endgenerate

    assign encode_word = {^{check, encode_data}, check, encode_data};

    // DECODE
    wire parity_error = ^decode_word;

    generate
        for (i = 0; i < 29; i = i + 1) begin : g_correct
            assign decode_data[i] = decode_word[i] ^ (parity_error && syndrome == POSITION[6*i +: 6]);
        end
    endgenerate

    // An odd error count whose syndrome points past position 35 is at least three errors.
    wire clean  = !parity_error && syndrome == 6'd0;
    wire single = parity_error && syndrome <= 6'd35;

    assign decode_status = clean ? 2'd0 : single ? 2'd1 : 2'd2;

endmodule
