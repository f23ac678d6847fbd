// Slot-table bank: the slot words and acked bitmap of one PSN residue, updated by read-modify-write.

`include "tracker_defs.vh"

module slot_bank #(
    parameter BANK = 0
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         in_valid,
    input  wire [83:0]  in_op,
    output wire         in_ready,

    input  wire         aux_valid,
    input  wire [83:0]  aux_op,
    output wire         aux_ready,

    input  wire         scan_rd,
    input  wire [8:0]   scan_addr,
    output wire [31:0]  scan_data,

    output wire [383:0] word_ones,
    output wire [383:0] word_zeros,

    output wire         ack_valid,
    output wire [4:0]   ack_line,
    output wire [1:0]   ack_link,

    output wire         release_valid,
    output wire [1:0]   release_ring,
    output wire [13:0]  release_handle,

    output wire         orphan_valid,
    output wire [1:0]   orphan_ring,
    output wire [13:0]  orphan_handle,

    output wire         req_valid,
    output wire [9:0]   req_conn,
    output wire [23:0]  req_psn,
    output wire [1:0]   req_ring,
    output wire [13:0]  req_handle,
    output wire [1:0]   req_link,

    output wire         ret_valid,
    output wire [4:0]   ret_line,
    output wire [10:0]  ret_psn,
    output wire [28:0]  ret_data,
    output wire         ret_bad,

    output wire         mon_valid,
    output wire [83:0]  mon_op,
    output wire [3:0]   mon_decision,
    output wire [28:0]  mon_old,
    output wire [28:0]  mon_new,
    output wire [1:0]   mon_ecc
);

    // An op whose PSN belongs to another bank or whose line is above 23 is committed as DEC_IGNORED
    // and changes nothing.

`ifdef SLOT_BANK_INJECT
    // Simulation only: the testbench XORs inject_mask into the stored word at inject_addr.
    reg        inject_valid = 1'b0;
    reg [13:0] inject_addr  = 14'd0;
    reg [35:0] inject_mask  = 36'd0;
`endif

    // CLEAR AFTER RESET
    reg  [11:0] clear_count;
    wire        clearing = ~clear_count[11];

    always @(posedge clk)
        if (rst)
            clear_count <= 12'd0;
        else if (clearing)
            clear_count <= clear_count + 12'd1;

    // INPUT
    // Ops are taken on alternate edges only. Slot and bitmap reads then always fall on the opposite
    // edge parity to writes, and each op reaches the decision stage two cycles after the one before.
    // The aux port gets an accept edge only when in_valid is low on it.
    reg        ready;
    reg        valid0;
    reg [83:0] op0;

    always @(posedge clk) begin
        if (rst) begin
            ready  <= 1'b0;
            valid0 <= 1'b0;
        end else begin
            ready  <= ~clearing & ~ready;
            valid0 <= (in_valid | aux_valid) & ready;
        end
        if (ready)
            op0 <= in_valid ? in_op : aux_op;
    end

    assign in_ready  = ready;
    assign aux_ready = ready & ~in_valid;

    wire [13:0] slot_addr0 = {op0[`OP_LINE], op0[18:10]};   // line, PSN[10:2]
    wire [8:0]  word_addr0 = {op0[`OP_LINE], op0[18:15]};   // line, PSN[10:7]

    // WRITE PORT REGISTERS
    reg  [5:0]   slot_we;           // one enable per row
    reg  [10:0]  slot_waddr;
    reg  [35:0]  slot_wdata;
    reg          bitmap_we;
    reg  [8:0]   bitmap_waddr;
    reg  [31:0]  bitmap_wdata;

    // SLOT RAM
    // Every 2K x 9 block is its own array so that it maps to exactly one DP16KD.
    wire [215:0] row_q;

    genvar row, col;
    generate
        for (row = 0; row < 6; row = row + 1) begin : g_row
            for (col = 0; col < 4; col = col + 1) begin : g_col
                reg [8:0] mem [0:2047];
                reg [8:0] q;

                always @(posedge clk) begin
                    if (slot_we[row])
                        mem[slot_waddr] <= slot_wdata[9*col +: 9];
`ifdef SLOT_BANK_INJECT
                    if (inject_valid && inject_addr[13:11] == row)
                        mem[inject_addr[10:0]] <= mem[inject_addr[10:0]] ^ inject_mask[9*col +: 9];
`endif
                end

                always @(posedge clk)
                    if (valid0)
                        q <= mem[slot_addr0[10:0]];

                assign row_q[36*row + 9*col +: 9] = q;
            end
        end
    endgenerate

    // BITMAP RAMS
    // A DP16KD is 36 bits wide only as a simple dual-port RAM, with one write and one read port. The
    // scan may read every cycle and the bank reads on its own, so the bitmap is kept twice. Both
    // copies take every write, one serves the bank's read and the other the scan.
    reg  [31:0] bitmap_own  [0:511];
    reg  [31:0] bitmap_scan [0:511];
    reg  [31:0] bitmap_qa;
    reg  [31:0] bitmap_qb;

    always @(posedge clk) begin
        if (bitmap_we)
            bitmap_own[bitmap_waddr] <= bitmap_wdata;
        if (valid0)
            bitmap_qa <= bitmap_own[word_addr0];
    end

    always @(posedge clk) begin
        if (bitmap_we)
            bitmap_scan[bitmap_waddr] <= bitmap_wdata;
        if (scan_rd)
            bitmap_qb <= bitmap_scan[scan_addr];
    end

    // STAGE 1: RAM READ
    reg        valid1;
    reg [83:0] op1;
    reg [2:0]  row1;

    always @(posedge clk) begin
        valid1 <= valid0 & ~rst;
        op1    <= op0;
        row1   <= slot_addr0[13:11];
    end

    reg [35:0] row_word;

    always @* begin
        case (row1)
            3'd0:    row_word = row_q[35:0];
            3'd1:    row_word = row_q[71:36];
            3'd2:    row_word = row_q[107:72];
            3'd3:    row_word = row_q[143:108];
            3'd4:    row_word = row_q[179:144];
            3'd5:    row_word = row_q[215:180];
            default: row_word = 36'd0;
        endcase
    end

    // STAGE 2: SECDED DECODE
    reg        valid2;
    reg [83:0] op2;
    reg [35:0] raw2;
    reg [31:0] bits2;
    wire [35:0] word4;

    always @(posedge clk) begin
        valid2 <= valid1 & ~rst;
        op2    <= op1;
        raw2   <= row_word;
        bits2  <= bitmap_qa;
    end

    wire [28:0] corrected2;
    wire [1:0]  status2;
    reg  [28:0] new4;

    secded u_secded (
        .encode_data(new4),
        .encode_word(word4),
        .decode_word(raw2),
        .decode_data(corrected2),
        .decode_status(status2)
    );

    wire [13:0] slot_addr2 = {op2[`OP_LINE], op2[18:10]};   // line, PSN[10:2]
    wire [8:0]  word_addr2 = {op2[`OP_LINE], op2[18:15]};   // line, PSN[10:7]
    wire [1:0]  residue2   = op2[9:8];          // PSN[1:0]
    wire        own2       = residue2 == BANK[1:0] && op2[`OP_LINE] < 5'd24;

    // Bitmap bit of the written word: epoch bit 0 XOR acked. Apart from fill, evict and clear, every
    // op that writes leaves its own PSN[12:11] as the slot's epoch (a resend, ACK or rewind acts on
    // the same epoch only), so the bit follows from the op alone and is taken off the decision path.
    wire [1:0]  fill_state2 = op2[51:50];       // fill data state
    wire        fill_epoch2 = op2[75];          // fill data epoch bit 0
    reg         bit_value2;

    always @* begin
        case (op2[`OP_CODE])
            `OPC_ACK:               bit_value2 = ~op2[19];     // PSN[11]
            `OPC_FILL:              bit_value2 = op2[`OP_WHOLE] ? op2[19] :
                                                 fill_epoch2 ^ (fill_state2 == `ST_ACKED);
            `OPC_EVICT, `OPC_CLEAR: bit_value2 = 1'b0;
            default:                bit_value2 = op2[19];
        endcase
    end

    // FORWARDING
    // The slot RAM is read at the edge after the op is taken, and the decision comes two edges later.
    // Writes at the read edge and at the three edges after it are missing from the word read. With
    // ops on alternate edges only two of them can exist: the op two ahead writes at the third edge
    // after the read (held in the write port registers during the decision), and the op four ahead
    // writes at the first edge after the read (two places down the write history). Both hit tests
    // are made one stage early and registered.
    reg        near_valid;          // write history
    reg [13:0] near_slot;
    reg        far1_valid;
    reg [13:0] far1_slot;
    reg [28:0] far1_data;
    reg [8:0]  far1_word;
    reg [31:0] far1_bits;
    reg [28:0] far2_data;
    reg [31:0] far2_bits;

    reg        valid4;              // decision stage output, declared ahead for the hit tests
    reg        write4;
    reg [83:0] op4;

    wire [13:0] slot_addr4 = {op4[`OP_LINE], op4[18:10]};   // line, PSN[10:2]
    wire [8:0]  word_addr4 = {op4[`OP_LINE], op4[18:15]};   // line, PSN[10:7]

    wire slot_hit_near = valid4 && write4 && slot_addr4 == slot_addr2;
    wire slot_hit_far  = far1_valid && far1_slot == slot_addr2;
    wire word_hit_near = valid4 && write4 && word_addr4 == word_addr2;
    wire word_hit_far  = far1_valid && far1_word == word_addr2;

    // STAGE 3: DECISION
    reg        valid3;
    reg [83:0] op3;
    reg        own3;
    reg        bit_value3;
    reg [28:0] read3;
    reg [1:0]  status3;
    reg [31:0] bits3;
    reg        slot_near3, slot_far3, word_near3, word_far3;

    always @(posedge clk) begin
        valid3     <= valid2 & ~rst;
        op3        <= op2;
        own3       <= own2;
        bit_value3 <= bit_value2;
        read3      <= corrected2;
        status3    <= status2;
        bits3      <= bits2;
        slot_near3 <= slot_hit_near;
        slot_far3  <= slot_hit_far;
        word_near3 <= word_hit_near;
        word_far3  <= word_hit_far;
    end

    // A forwarded word comes from registers and reports clean. An uncorrectable word is taken as a
    // free slot of epoch 0, and the monitor and the returned word show that zero word as the old
    // data. The zero is applied here rather than ahead of read3, because the decode has no time left
    // for it and the select takes it without another logic level.
    wire [28:0] old3 = slot_near3        ? slot_wdata[28:0] :
                       slot_far3         ? far2_data :
                       status3 == 2'd2   ? 29'd0 :
                                           read3;
    wire [31:0] old_bits3 = word_near3 ? bitmap_wdata :
                            word_far3  ? far2_bits :
                                         bits3;
    wire [1:0]  ecc3 = !own3 || slot_near3 || slot_far3 ? 2'd0 : status3;

    wire [3:0]  decided3;
    wire        wrote3;
    wire [28:0] written3;
    wire        freed3;
    wire [1:0]  freed_ring3;
    wire [13:0] freed_handle3;
    wire        request3;
    wire        orphan3;
    wire        acked3;
    wire        returned3;

    slot_decide u_decide (
        .op(op3),
        .data(old3),
        .slot_uncorrectable(1'b0),         // old3 is already zero
        .decision(decided3),
        .write(wrote3),
        .new_data(written3),
        .release_valid(freed3),
        .release_ring(freed_ring3),
        .release_handle(freed_handle3),
        .request_valid(request3),
        .orphan_valid(orphan3),
        .ack(acked3),
        .returned_valid(returned3)
    );

    wire [3:0]  decision3 = own3 ? decided3 : `DEC_IGNORED;
    wire        write3    = own3 & wrote3;
    wire [28:0] new3      = own3 ? written3 : old3;

    // Bitmap word, used only when the op writes
    wire [4:0]  bit3      = op3[14:10];     // PSN[6:2]
    wire [31:0] new_bits3 = (old_bits3 & ~(32'd1 << bit3)) | ({31'd0, bit_value3} << bit3);

    // STAGE 4: ENCODE
    reg [3:0]  decision4;
    reg [28:0] old4;
    reg [1:0]  ecc4;
    reg [31:0] bits4;
    reg        ack4;
    reg        release4;
    reg [1:0]  release_ring4;
    reg [13:0] release_handle4;
    reg        request4;
    reg        orphan4;
    reg        returned4;

    always @(posedge clk) begin
        valid4          <= valid3 & ~rst;
        op4             <= op3;
        write4          <= write3;
        decision4       <= decision3;
        old4            <= old3;
        new4            <= new3;
        ecc4            <= ecc3;
        bits4           <= new_bits3;
        ack4            <= own3 & acked3;
        release4        <= own3 & freed3;
        release_ring4   <= freed_ring3;
        release_handle4 <= freed_handle3;
        request4        <= own3 & request3;
        orphan4         <= own3 & orphan3;
        returned4       <= own3 & returned3;
    end

    wire commit4 = valid4 & write4;

    // STAGE 5: WRITE AND COMMIT
    reg         valid5;
    reg [83:0]  op5;
    reg [3:0]   decision5;
    reg [28:0]  old5;
    reg [28:0]  new5;
    reg [1:0]   ecc5;
    reg         ack5;
    reg         release5;
    reg [1:0]   release_ring5;
    reg [13:0]  release_handle5;
    reg         request5;
    reg         orphan5;
    reg         returned5;
    reg         word_all_ones;
    reg         word_all_zeros;

    always @(posedge clk) begin
        if (rst) begin
            slot_we    <= 6'd0;
            bitmap_we  <= 1'b0;
            near_valid <= 1'b0;
        end else if (clearing) begin
            slot_we    <= 6'b111111;
            bitmap_we  <= clear_count[10:9] == 2'd0;
            near_valid <= 1'b0;
        end else begin
            slot_we    <= {6{commit4}} & (6'd1 << slot_addr4[13:11]);
            bitmap_we  <= commit4;
            near_valid <= commit4;
        end

        if (clearing) begin
            slot_waddr     <= clear_count[10:0];
            slot_wdata     <= 36'd0;
            bitmap_waddr   <= clear_count[8:0];
            bitmap_wdata   <= 32'd0;
            word_all_ones  <= 1'b0;
            word_all_zeros <= 1'b1;
        end else begin
            slot_waddr     <= slot_addr4[10:0];
            slot_wdata     <= word4;
            bitmap_waddr   <= word_addr4;
            bitmap_wdata   <= bits4;
            word_all_ones  <= &bits4;
            word_all_zeros <= ~|bits4;
        end
        near_slot <= slot_addr4;

        valid5          <= valid4 & ~rst;
        op5             <= op4;
        decision5       <= decision4;
        old5            <= old4;
        new5            <= new4;
        ecc5            <= ecc4;
        ack5            <= ack4;
        release5        <= release4;
        release_ring5   <= release_ring4;
        release_handle5 <= release_handle4;
        request5        <= request4;
        orphan5         <= orphan4;
        returned5       <= returned4;
    end

    // WRITE HISTORY
    always @(posedge clk) begin
        if (rst)
            far1_valid <= 1'b0;
        else
            far1_valid <= near_valid;
        far1_slot <= near_slot;
        far1_data <= slot_wdata[28:0];
        far1_word <= bitmap_waddr;
        far1_bits <= bitmap_wdata;
        far2_data <= far1_data;
        far2_bits <= far1_bits;
    end

    // SUMMARY FLAGS
    reg [383:0] ones;
    reg [383:0] zeros;

    always @(posedge clk)
        if (rst) begin
            ones  <= {384{1'b0}};
            zeros <= {384{1'b1}};
        end else if (bitmap_we && bitmap_waddr < 9'd384) begin
            ones[bitmap_waddr]  <= word_all_ones;
            zeros[bitmap_waddr] <= word_all_zeros;
        end

    assign word_ones  = ones;
    assign word_zeros = zeros;

    // SCAN READ PORT
    // A bank write on the scan's read edge is merged here, because port B would return the old word.
    reg        scan_rd1;
    reg        merge1;
    reg [31:0] merge_bits1;
    reg [31:0] scan_q;

    always @(posedge clk) begin
        scan_rd1    <= scan_rd;
        merge1      <= bitmap_we && bitmap_waddr == scan_addr;
        merge_bits1 <= bitmap_wdata;
        if (scan_rd1)
            scan_q <= merge1 ? merge_bits1 : bitmap_qb;
    end

    assign scan_data = scan_q;

    // COMMIT OUTPUTS
    assign ack_valid      = valid5 & ack5;
    assign ack_line       = op5[`OP_LINE];
    assign ack_link       = op5[`OP_LINK];

    assign release_valid  = valid5 & release5;
    assign release_ring   = release_ring5;
    assign release_handle = release_handle5;

    assign orphan_valid   = valid5 & orphan5;
    assign orphan_ring    = op5[`OP_OLD_RING];
    assign orphan_handle  = op5[`OP_OLD_HANDLE];

    // A request carries the new handle the commit placed in the slot.
    assign req_valid      = valid5 & request5;
    assign req_conn       = op5[`OP_CONN];
    assign req_psn        = op5[`OP_PSN];
    assign req_ring       = op5[`OP_RING];
    assign req_handle     = op5[`OP_HANDLE];
    assign req_link       = op5[`OP_LINK];

    assign ret_valid      = valid5 & returned5;
    assign ret_line       = op5[`OP_LINE];
    assign ret_psn        = op5[18:8];      // PSN[10:0]
    assign ret_data       = old5;
    assign ret_bad        = ecc5 == 2'd2;

    assign mon_valid      = valid5;
    assign mon_op         = op5;
    assign mon_decision   = decision5;
    assign mon_old        = old5;
    assign mon_new        = new5;
    assign mon_ecc        = ecc5;

endmodule
