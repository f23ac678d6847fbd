// SRAM controller: core command port, the core_clk and sram_clk crossings and the NoBL bus sequencer.

module sram_ctrl #(
    parameter CMD_ADDR = 5,            // command store, 2**CMD_ADDR entries of two commands
    parameter RET_ADDR = 5             // completion queue, 2**RET_ADDR entries of two completions
) (
    // CORE SIDE
    input  wire        core_clk,
    input  wire        core_rst,

    input  wire        cmd_valid,
    input  wire        cmd_write,
    input  wire [20:0] cmd_addr,
    input  wire [35:0] cmd_data,
    input  wire [3:0]  cmd_tag,
    input  wire        cmd2_valid,     // second command of the cycle, after cmd, only with cmd_valid
    input  wire        cmd2_write,
    input  wire [20:0] cmd2_addr,
    input  wire [35:0] cmd2_data,
    input  wire [3:0]  cmd2_tag,
    output reg         cmd_ready,

    output reg         rd_valid,
    output reg  [35:0] rd_data,
    output reg  [3:0]  rd_tag,

    output reg         sram_up,        // commands flow, low from an SRAM reset until the restart
    output reg         mon_restart,    // pulse, the first cycle after a restart

    // SRAM SIDE
    input  wire        sram_clk,
    input  wire        sram_rst,

    output reg  [20:0] pin_addr,       // to the sram_clk I/O registers
    output wire        pin_select,
    output reg         pin_write,
    output reg         pin_output_enable,
    output reg  [35:0] pin_wr_data,    // to the sram_dq_clk I/O registers
    output reg         pin_drive,
    input  wire [35:0] pin_rd_data     // captured word, in sram_clk
);

    localparam CMD_W   = 58;           // write, address, data (a read carries its tag in 3:0)
    localparam ENTRY_W = 2 * CMD_W + 1;
    localparam DONE_W  = 43;           // valid, read, last of entry, tag, data
    localparam RET_W   = 2 * DONE_W - 1;   // the older completion is always valid
    localparam CMD_DEPTH = 1 << CMD_ADDR;
    localparam RET_DEPTH = 1 << RET_ADDR;

    // Issue to completion. Address and control leave through a fabric stage and the I/O register
    // (pins at +1), the SRAM returns data after its second clock edge, the data register on
    // sram_dq_clk captures it 6.5 ns into cycle +4 and two sram_clk stages (falling, then
    // rising) bring it to pin_rd_data at +6. The completion is formed at +7.
    localparam LAT = 7;

    // Conflicts compare only the low address bits. A different word with the same low bits
    // counts as a conflict and only waits (10 bits cost 0.4 M words/s in a random mix).
    localparam MATCH = 10;

    // A write is issued no earlier than the third cycle after a read (two deselect cycles), so
    // the SRAM has released the bus before the data registers drive it.
    localparam [1:0] READ_TO_WRITE = 2'd3;

    function [CMD_ADDR:0] cmd_gray;
        input [CMD_ADDR:0] value;
        cmd_gray = value ^ (value >> 1);
    endfunction

    function [RET_ADDR:0] ret_gray;
        input [RET_ADDR:0] value;
        ret_gray = value ^ (value >> 1);
    endfunction

    // STORAGE
    // Both queues are LUT RAM written in one clock and read in the other. An entry is written a
    // cycle before its pointer moves and is read only after the pointer has crossed.
    reg  [ENTRY_W-1:0] cmd_mem [0:CMD_DEPTH-1];
    reg  [RET_W-1:0]   ret_mem [0:RET_DEPTH-1];

    // CORE SIDE
    // Pointers. The store is freed by completions (retire), not by the SRAM side's reads, so
    // every command that has not completed can be read again after an SRAM reset.
    reg  [CMD_ADDR:0] wr_bin;
    reg  [CMD_ADDR:0] wr_gray;
    reg  [CMD_ADDR:0] retire_bin;
    reg  [CMD_ADDR:0] retire_gray;
    reg               retire_half;     // lane 0 of the entry at retire_bin has completed

    reg  [RET_ADDR:0] ret_rd_bin;
    reg  [RET_ADDR:0] ret_rd_gray;
    (* keep *) wire [RET_ADDR:0] ret_wr_seen;     // Gray

    // Restart handshake
    (* keep *) wire   sram_ready_seen;
    reg               core_ack;
    (* fsm_encoding = "none" *) reg [1:0] settle;

    // Command store write
    wire                 cmd_push = cmd_valid & cmd_ready;
    wire [CMD_W-1:0]     lane0 = {cmd_write, cmd_addr, cmd_write ? cmd_data : {32'd0, cmd_tag}};
    wire [CMD_W-1:0]     lane1 = {cmd2_write, cmd2_addr, cmd2_write ? cmd2_data : {32'd0, cmd2_tag}};
    wire [CMD_ADDR:0]    wr_next = wr_bin + {{CMD_ADDR{1'b0}}, cmd_push};

    always @(posedge core_clk) begin
        if (cmd_push)
            cmd_mem[wr_bin[CMD_ADDR-1:0]] <= {cmd2_valid, lane1, lane0};
    end

    // Completion head. Up to two completions retire per cycle, but only one read is returned.
    reg               head_valid;
    reg               head_second;     // the first completion of the head entry is done
    reg  [RET_W-1:0]  head;

    wire [DONE_W-2:0] first   = head_second ? head[RET_W-2:DONE_W-1] : head[DONE_W-2:0];
    wire [DONE_W-1:0] second  = head[RET_W-1:DONE_W-1];
    wire              first_read   = first[41];
    wire              second_read  = second[41];
    wire              has_second   = ~head_second & second[42];
    wire              take_first   = head_valid;
    wire              take_second  = head_valid & has_second & ~(first_read & second_read);
    wire              head_done    = head_valid & (head_second | ~has_second | take_second);
    wire              ret_empty    = ret_rd_gray == ret_wr_seen;
    wire              head_load    = (~head_valid | head_done) & ~ret_empty;

    // Retire position after the first and the second completion
    wire [CMD_ADDR:0] retire_one   = first[40] ? retire_bin + 1'b1 : retire_bin;
    wire              half_one     = ~first[40];
    wire [CMD_ADDR:0] retire_two   = second[40] ? retire_one + 1'b1 : retire_one;
    wire              half_two     = ~second[40];
    wire [CMD_ADDR:0] retire_next  = take_second ? retire_two : take_first ? retire_one : retire_bin;
    wire              half_next    = take_second ? half_two : take_first ? half_one : retire_half;

    wire [CMD_ADDR:0] used_next    = wr_next - retire_next;
    wire              ack_next     = sram_ready_seen | (core_ack & ~(settle == 2'd3 & ret_empty & ~head_valid));

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            wr_bin      <= {(CMD_ADDR + 1){1'b0}};
            wr_gray     <= {(CMD_ADDR + 1){1'b0}};
            retire_bin  <= {(CMD_ADDR + 1){1'b0}};
            retire_gray <= {(CMD_ADDR + 1){1'b0}};
            retire_half <= 1'b0;
            ret_rd_bin  <= {(RET_ADDR + 1){1'b0}};
            ret_rd_gray <= {(RET_ADDR + 1){1'b0}};
            head_valid  <= 1'b0;
            head_second <= 1'b0;
            rd_valid    <= 1'b0;
            core_ack    <= 1'b0;
            settle      <= 2'd0;
            cmd_ready   <= 1'b0;
            sram_up     <= 1'b0;
            mon_restart <= 1'b0;
        end else begin
            wr_bin      <= wr_next;
            wr_gray     <= cmd_gray(wr_next);
            retire_bin  <= retire_next;
            retire_gray <= cmd_gray(retire_next);
            retire_half <= half_next;

            if (head_load) begin
                ret_rd_bin  <= ret_rd_bin + 1'b1;
                ret_rd_gray <= ret_gray(ret_rd_bin + 1'b1);
                head_valid  <= 1'b1;
                head_second <= 1'b0;
            end else if (head_done) begin
                head_valid  <= 1'b0;
            end else if (take_first) begin
                head_second <= 1'b1;
            end

            rd_valid <= (take_first & first_read) | (take_second & second_read);

            // The SRAM side drops its ready at a reset. The core then waits for the last
            // completions it pushed to cross, takes them, and drops its acknowledge, which lets the
            // SRAM side restart from the retire position.
            if (sram_ready_seen)
                settle <= 2'd0;
            else if (settle != 2'd3)
                settle <= settle + 1'b1;
            core_ack    <= ack_next;
            mon_restart <= ack_next & ~core_ack;
            sram_up     <= ack_next & sram_ready_seen;
            cmd_ready   <= ack_next & sram_ready_seen & used_next != CMD_DEPTH[CMD_ADDR:0];
        end
    end

    always @(posedge core_clk) begin
        if (head_load)
            head <= ret_mem[ret_rd_bin[RET_ADDR-1:0]];
        if (take_first & first_read) begin
            rd_data <= first[35:0];
            rd_tag  <= first[39:36];
        end else begin
            rd_data <= second[35:0];
            rd_tag  <= second[39:36];
        end
    end

    // SRAM SIDE RESETS
    // A core reset clears both sides. An SRAM reset alone stops the sequencer in step with
    // sram_clk and discards what is in flight. The completion queue's write side keeps its
    // pointer, because the core still takes the completions that were pushed before the reset.
    //
    // The core reset reaches everything that sram_clk logic reads as link_stop, asserted at a
    // sram_clk edge, so the sequencer, the crossings and every register that samples the issue
    // decision stop together on the same last command. Only the ready flag and the completion
    // write pointer that the core reads clear at once on link_rst, because the core is in reset
    // then and sram_clk may not run.
    wire link_rst;
    wire stop_request;
    reg  [1:0] link_hold;
    reg  [1:0] sram_rst_seen;

    cdc_reset u_link_reset (.clk(sram_clk), .rst_in(core_rst), .rst_out(link_rst));
    cdc_reset u_stop_reset (.clk(sram_clk), .rst_in(core_rst), .rst_out(stop_request));

    initial link_hold = 2'b11;

    always @(posedge sram_clk)
        link_hold <= {link_hold[0], stop_request};

    wire link_stop = link_hold[1];

    always @(posedge sram_clk or posedge link_stop) begin
        if (link_stop)
            sram_rst_seen <= 2'b11;
        else
            sram_rst_seen <= {sram_rst_seen[0], sram_rst};
    end

    wire engine_rst = sram_rst_seen[1];

    // CROSSINGS
    // Synthesis drops most register names. The synchronizer outputs keep theirs, so that no
    // register behind a synchronizer is named after its first stage, which the crossing check
    // finds by name.
    (* keep *) wire [CMD_ADDR:0] wr_seen_gray;
    (* keep *) wire [CMD_ADDR:0] retire_seen_gray;
    (* keep *) wire              half_seen;
    (* keep *) wire              ack_seen;
    (* keep *) wire [RET_ADDR:0] ret_rd_seen_gray;
    reg  [RET_ADDR:0] ret_wr_bin;
    reg  [RET_ADDR:0] ret_wr_gray;
    reg               sram_ready;

    cdc_sync #(.WIDTH(CMD_ADDR + 1)) u_wr_sync (
        .clk(sram_clk), .rst(link_stop), .d(wr_gray), .q(wr_seen_gray)
    );
    cdc_sync #(.WIDTH(CMD_ADDR + 2)) u_retire_sync (
        .clk(sram_clk), .rst(link_stop), .d({retire_half, retire_gray}), .q({half_seen, retire_seen_gray})
    );
    cdc_sync u_ack_sync (
        .clk(sram_clk), .rst(link_stop), .d(core_ack), .q(ack_seen)
    );
    cdc_sync #(.WIDTH(RET_ADDR + 1)) u_ret_rd_sync (
        .clk(sram_clk), .rst(link_stop), .d(ret_rd_gray), .q(ret_rd_seen_gray)
    );
    cdc_sync #(.WIDTH(RET_ADDR + 1)) u_ret_wr_sync (
        .clk(core_clk), .rst(core_rst), .d(ret_wr_gray), .q(ret_wr_seen)
    );
    cdc_sync u_ready_sync (
        .clk(core_clk), .rst(core_rst), .d(sram_ready), .q(sram_ready_seen)
    );

    // Gray to binary, registered
    reg  [CMD_ADDR:0] wr_seen;
    reg  [CMD_ADDR:0] retire_seen;
    reg  [RET_ADDR:0] ret_rd_seen;
    integer i;

    always @(posedge sram_clk or posedge link_stop) begin
        if (link_stop) begin
            wr_seen     <= {(CMD_ADDR + 1){1'b0}};
            retire_seen <= {(CMD_ADDR + 1){1'b0}};
            ret_rd_seen <= {(RET_ADDR + 1){1'b0}};
        end else begin
            for (i = CMD_ADDR; i >= 0; i = i - 1) begin
                wr_seen[i]     <= ^(wr_seen_gray >> i);
                retire_seen[i] <= ^(retire_seen_gray >> i);
            end
            for (i = RET_ADDR; i >= 0; i = i - 1)
                ret_rd_seen[i] <= ^(ret_rd_seen_gray >> i);
        end
    end

    // SEQUENCER STATE
    localparam S_WAIT  = 2'd0;         // stopped, waiting for the core to take its completions
    localparam S_START = 2'd1;         // restart position loaded, waiting for the acknowledge
    localparam S_RUN   = 2'd2;

    // Kept as plain registers rather than recoded by the FSM pass
    (* fsm_encoding = "none" *) reg [1:0] state;
    (* fsm_encoding = "none" *) reg [1:0] quiet;   // cycles the acknowledge has been seen low
    reg  [CMD_ADDR:0] rd_bin;
    reg  [CMD_ADDR:0] rd_bin_plus1;
    reg               available;       // the entry at rd_bin has been written
    reg               rd_lane;
    wire              run = state == S_RUN;

    // Fetched (Q, two entries, head first), next (P) and current (C) command. Q is loaded
    // whenever it has room at the edge, so the fetch never waits on the issue decision.
    reg  [1:0]        q_count;
    wire              q_valid = q_count != 2'd0;
    reg               q_write;
    reg  [20:0]       q_addr;
    reg  [35:0]       q_data;
    reg               q_last;
    reg  [CMD_W:0]    q_second;        // {last, command}

    reg               p_valid;
    reg               p_write;
    reg  [20:0]       p_addr;
    reg  [35:0]       p_data;
    reg               p_last;

    reg               c_valid;
    reg               c_write;
    reg  [20:0]       c_addr;
    reg  [35:0]       c_data;
    reg               c_last;

    // In-flight commands: issue stages 0 to LAT-1, the formed completion (N), the completion
    // waiting for a partner (H) and a read issued ahead of a write, held until the write's
    // completion is formed (E).
    reg  [LAT-1:0]    f_valid;
    reg  [LAT-1:0]    f_read;
    reg  [LAT-1:0]    f_last;
    reg  [LAT-1:0]    f_early;
    reg  [MATCH*LAT-1:0] f_addr;
    reg  [4*LAT-1:0]  f_tag;

    reg               n_valid;
    reg               n_read;
    reg  [MATCH-1:0]  n_addr;
    reg  [DONE_W-1:0] n_done;
    reg               n_early;
    reg               h_valid;
    reg               h_read;
    reg  [MATCH-1:0]  h_addr;
    reg  [DONE_W-2:0] h_done;
    reg               e_valid;
    reg  [MATCH-1:0]  e_addr;
    reg  [DONE_W-1:0] e_done;

    // N moves to H when H is free, and a pair or a lone H is pushed. A read issued early goes
    // to E, and the completion after it, the write it went ahead of, is pushed with it in
    // command order. No completion is formed between the two, so H is empty then.
    wire              n_normal = n_valid & ~n_early;
    wire              pair_e = n_normal & e_valid;
    wire              fill  = n_normal & ~h_valid & ~e_valid;
    wire              pair  = n_normal & h_valid & ~e_valid;
    wire              alone = h_valid & ~pair;
    wire              push  = pair | alone | pair_e;
    wire [1:0]        pushed = pair | pair_e ? 2'd2 : alone ? 2'd1 : 2'd0;

    reg  [1:0]        since_read;      // issue cycles since the last read, saturating at 3
    reg  [5:0]        issued;          // commands issued and completions pushed, counted apart
    reg  [5:0]        completed;       // so that the issue decision only enables a counter
    wire [5:0]        in_flight = issued - completed;
    reg               credit;

    // FETCH
    wire [ENTRY_W-1:0] entry     = cmd_mem[rd_bin[CMD_ADDR-1:0]];
    wire [CMD_W-1:0]   entry_cmd = rd_lane ? entry[2*CMD_W-1:CMD_W] : entry[CMD_W-1:0];
    wire               entry_last = rd_lane | ~entry[ENTRY_W-1];

    // ISSUE
    // C issues in order. When C is a write held by the turnaround and P is a read of another
    // word, P goes first, once per write. The write then waits out the turnaround behind that
    // read, the three commands end no later, and a second turnaround is saved when another
    // write follows the read.
    localparam SLOTS = LAT + 3;
    localparam N_SLOT = LAT;
    localparam E_SLOT = LAT + 2;

    reg  [SLOTS-1:0] p_hits;
    reg              p_ahead;          // P conflicts with C
    reg  [SLOTS-1:0] c_hits;
    reg              c_conflict;       // from c_hits, registered
    reg              write_ok;         // a write may be issued in this cycle
    reg              swapped;          // a read went ahead of the write in C

    reg  c_ready;                      // c_valid & ~c_conflict & (~c_write | write_ok), kept ahead
    wire c_issue   = run & c_ready & credit;
    wire p_issue   = run & c_valid & c_write & ~write_ok & ~swapped & p_valid & ~p_write & ~p_ahead &
                     ~p_hits[0] & ~p_hits[1] & credit;
    wire issue     = c_issue | p_issue;
    wire c_move    = ~c_valid | c_issue;
    wire p_move    = p_valid & c_move;
    wire q_move    = q_valid & (~p_valid | p_move | p_issue);
    wire q_load    = run & available & ~q_count[1];

    wire        issue_read  = c_issue ? ~c_write : p_issue;
    wire        issue_write = c_issue & c_write;
    wire [20:0] issue_addr  = c_issue ? c_addr : p_addr;
    wire        issue_last  = c_issue ? c_last : p_last;
    wire [3:0]  issue_tag   = c_issue ? c_data[3:0] : p_data[3:0];

    // Conflicts. A write waits while a read of its address is in flight, so that a read that an
    // SRAM reset discards is never reissued after a later write to the same word. A read waits
    // two cycles after a write to its address, so that no read depends on the SRAM forwarding
    // write data it has not yet stored.
    //
    // A command is compared once, when it moves from Q to P, with every command ahead of it.
    // P and C then keep one bit per in-flight position (issue stages, N, H, E) that moves with
    // the entry, and a bit for the command just ahead, which becomes stage 0 when that one
    // issues.
    reg  [SLOTS-1:0] q_hits;
    wire [SLOTS-1:0] slot_valid = {e_valid, h_valid, n_valid, f_valid};
    wire [SLOTS-1:0] slot_read  = {1'b1, h_read, n_read, f_read};
    wire [MATCH*SLOTS-1:0] slot_addr = {e_addr, h_addr, n_addr, f_addr};
    wire [SLOTS-1:0] slot_hit;
    wire             q_vs_c = (q_write != c_write) & q_addr[MATCH-1:0] == c_addr[MATCH-1:0];
    wire             q_vs_p = (q_write != p_write) & q_addr[MATCH-1:0] == p_addr[MATCH-1:0];
    wire             e_stays = e_valid & ~pair_e;
    wire             n_to_e = n_valid & n_early;

    function [SLOTS-1:0] step;
        input [SLOTS-1:0] hits;
        input             entered;
        step = {n_to_e & hits[N_SLOT] | e_stays & hits[E_SLOT], fill & hits[N_SLOT],
                hits[N_SLOT-1:0], entered};
    endfunction

    function conflict_in;
        input             write;
        input [SLOTS-1:0] hits;
        conflict_in = write ? |hits : |hits[1:0];
    endfunction

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            assign slot_hit[slot] = slot_valid[slot] & (q_write == slot_read[slot]) &
                                    slot_addr[MATCH*slot +: MATCH] == q_addr[MATCH-1:0];
        end
    endgenerate

    always @(*) begin
        q_hits = step(slot_hit, (c_issue & q_vs_c) | (p_issue & q_vs_p));
    end

    wire [SLOTS-1:0] p_next_hits = step(p_hits, 1'b0);
    wire [SLOTS-1:0] c_from_p    = step(p_hits, c_issue & p_ahead);
    wire [SLOTS-1:0] c_kept      = step(c_hits, 1'b0);

    // Next values of C, so that its readiness can be registered
    wire c_valid_next    = engine_rst | ~run ? 1'b0 : c_move ? p_valid : c_valid;
    wire c_conflict_next = engine_rst ? 1'b0 : c_move ? conflict_in(p_write, c_from_p) : conflict_in(c_write, c_kept);
    wire c_write_next    = c_move ? p_write : c_write;
    wire write_ok_next   = issue_read ? 1'b0 : since_read != 2'd3 ? since_read + 1'b1 == READ_TO_WRITE : write_ok;

    always @(posedge sram_clk or posedge link_stop) begin
        if (link_stop) begin
            state      <= S_WAIT;
            quiet      <= 2'd0;
            rd_bin     <= {(CMD_ADDR + 1){1'b0}};
            rd_bin_plus1 <= {{CMD_ADDR{1'b0}}, 1'b1};
            available  <= 1'b0;
            rd_lane    <= 1'b0;
            q_count    <= 2'd0;
            p_valid    <= 1'b0;
            c_valid    <= 1'b0;
            p_hits     <= {SLOTS{1'b0}};
            p_ahead    <= 1'b0;
            c_hits     <= {SLOTS{1'b0}};
            c_conflict <= 1'b0;
            c_ready    <= 1'b0;
            swapped    <= 1'b0;
        end else begin
            c_ready <= c_valid_next & ~c_conflict_next & (~c_write_next | write_ok_next);

            case (state)
                S_WAIT: begin
                    // The retire position crosses beside the acknowledge, so it is taken only
                    // after the acknowledge has been low for three cycles.
                    quiet      <= engine_rst || ack_seen ? 2'd0 : quiet + {1'b0, quiet != 2'd3};
                    if (quiet == 2'd3) begin
                        quiet      <= 2'd0;
                        rd_bin     <= retire_seen;
                        rd_bin_plus1 <= retire_seen + 1'b1;
                        rd_lane    <= half_seen;
                        state      <= S_START;
                    end
                end
                S_START: begin
                    if (engine_rst) begin
                        state      <= S_WAIT;
                    end else if (ack_seen) begin
                        state      <= S_RUN;
                    end
                end
                default: begin
                    if (engine_rst)
                        state      <= S_WAIT;
                end
            endcase

            // The flag follows rd_bin without comparing its new value. wr_seen only moves
            // forward, so a flag a cycle old can hold a fetch back but never let one through early.
            if (state == S_WAIT)
                available <= 1'b0;
            else if (q_load & entry_last)
                available <= rd_bin_plus1 != wr_seen;
            else
                available <= rd_bin != wr_seen;

            if (engine_rst || !run) begin
                q_count <= 2'd0;
                p_valid <= 1'b0;
                c_valid <= 1'b0;
            end else begin
                // The move selects between two ready sums, so the issue decision does not
                // feed an adder.
                if (q_move)
                    q_count <= q_load ? q_count : q_count - 1'b1;
                else
                    q_count <= q_load ? q_count + 1'b1 : q_count;
                if (q_load) begin
                    if (entry_last) begin
                        rd_bin  <= rd_bin_plus1;
                        rd_bin_plus1 <= rd_bin_plus1 + 1'b1;
                        rd_lane <= 1'b0;
                    end else begin
                        rd_lane <= 1'b1;
                    end
                end

                if (q_move)
                    p_valid <= 1'b1;
                else if (p_move | p_issue)
                    p_valid <= 1'b0;

                if (c_move)
                    c_valid <= p_valid;
            end

            if (engine_rst || !run)
                swapped <= 1'b0;
            else if (p_issue)
                swapped <= 1'b1;
            else if (c_issue)
                swapped <= 1'b0;

            c_conflict <= c_conflict_next;
            if (engine_rst) begin
                p_hits     <= {SLOTS{1'b0}};
                p_ahead    <= 1'b0;
                c_hits     <= {SLOTS{1'b0}};
            end else begin
                if (q_move) begin
                    p_hits  <= q_hits;
                    p_ahead <= p_move ? q_vs_p : c_valid & ~c_issue & q_vs_c;
                end else begin
                    p_hits  <= p_next_hits;
                end

                c_hits <= c_move ? c_from_p : c_kept;
            end
        end
    end

    always @(posedge sram_clk or posedge link_rst) begin
        if (link_rst)
            sram_ready <= 1'b0;
        else
            sram_ready <= state == S_WAIT ? quiet == 2'd3 : ~engine_rst;
    end

    always @(posedge sram_clk) begin
        if (q_move)
            {q_last, q_write, q_addr, q_data} <= q_count == 2'd2 ? q_second : {entry_last, entry_cmd};
        else if (q_count == 2'd0)
            {q_last, q_write, q_addr, q_data} <= {entry_last, entry_cmd};
        if (q_load)
            q_second <= {entry_last, entry_cmd};
        if (q_move) begin
            p_write <= q_write;
            p_addr  <= q_addr;
            p_data  <= q_data;
            p_last  <= q_last;
        end
        if (c_move) begin
            c_write <= p_write;
            c_addr  <= p_addr;
            c_data  <= p_data;
            c_last  <= p_last;
        end
    end

    // PIN STAGE
    // These registers feed the I/O registers and have no reset. A reset stops the issues in
    // step with sram_clk, and a command already issued runs out to the end: a write drives its
    // data slot and a read keeps its output enable. The registers are active high, so their
    // power-up value of zero asks for nothing.
    reg         pin_read;
    reg  [1:0]  read_history;
    reg         write_history;
    reg  [35:0] write_data0;
    reg  [35:0] write_data1;

    initial begin
        pin_read          = 1'b0;
        pin_write         = 1'b0;
        pin_output_enable = 1'b0;
        pin_drive         = 1'b0;
        read_history      = 2'd0;
        write_history     = 1'b0;
        since_read        = 2'd3;
        write_ok          = 1'b1;
        pin_addr          = 21'd0;
    end

    assign pin_select = pin_read | pin_write;

    always @(posedge sram_clk) begin
        pin_read      <= issue_read;
        pin_write     <= issue_write;
        // The output enable is on at the I/O register from the second to the fourth cycle
        // after a read, so it covers the data slot and the capture.
        pin_output_enable <= pin_read | |read_history;
        read_history  <= {read_history[0], pin_read};
        write_history <= pin_write;
        pin_drive     <= write_history;

        write_ok      <= write_ok_next;
        if (issue_read)
            since_read <= 2'd1;
        else if (since_read != 2'd3)
            since_read <= since_read + 1'b1;
    end

    always @(posedge sram_clk) begin
        if (issue)
            pin_addr <= issue_addr;
        write_data0 <= c_data;
        write_data1 <= write_data0;
        pin_wr_data <= write_data1;
    end

    // COMPLETIONS
    reg  [7:0] queue_room;             // free entries less a reserve, one cycle old

    always @(posedge sram_clk or posedge link_stop) begin
        if (link_stop) begin
            f_valid   <= {LAT{1'b0}};
            n_valid   <= 1'b0;
            h_valid   <= 1'b0;
            e_valid   <= 1'b0;
            issued    <= 6'd0;
            completed <= 6'd0;
            credit    <= 1'b0;
            queue_room <= 8'd0;
        end else if (engine_rst) begin
            f_valid   <= {LAT{1'b0}};
            n_valid   <= 1'b0;
            h_valid   <= 1'b0;
            e_valid   <= 1'b0;
            issued    <= 6'd0;
            completed <= 6'd0;
            credit    <= 1'b0;
        end else begin
            f_valid   <= {f_valid[LAT-2:0], issue};
            n_valid   <= f_valid[LAT-1];
            h_valid   <= fill;
            e_valid   <= n_to_e | e_stays;
            if (issue)
                issued <= issued + 1'b1;
            completed <= completed + {4'd0, pushed};
            // Every command in flight may need an entry of its own. The room and the count are
            // up to two cycles old on either side, so seven entries are kept spare.
            queue_room <= RET_DEPTH[7:0] - 8'd7 - {{(7 - RET_ADDR){1'b0}}, ret_wr_bin - ret_rd_seen};
            credit    <= {2'd0, in_flight} <= queue_room;
        end
    end

    always @(posedge sram_clk) begin
        f_read  <= {f_read[LAT-2:0], issue_read};
        f_last  <= {f_last[LAT-2:0], issue_last};
        f_early <= {f_early[LAT-2:0], p_issue};
        f_addr  <= {f_addr[MATCH*(LAT-1)-1:0], issue_addr[MATCH-1:0]};
        f_tag   <= {f_tag[4*(LAT-1)-1:0], issue_tag};

        n_read  <= f_read[LAT-1];
        n_early <= f_early[LAT-1];
        n_addr <= f_addr[MATCH*LAT-1 -: MATCH];
        n_done <= {1'b1, f_read[LAT-1], f_last[LAT-1], f_tag[4*LAT-1 -: 4],
                   f_read[LAT-1] ? pin_rd_data : 36'd0};
        if (fill) begin
            h_read <= n_read;
            h_addr <= n_addr;
            h_done <= n_done[DONE_W-2:0];
        end
        if (n_to_e) begin
            e_addr <= n_addr;
            e_done <= n_done;
        end
    end

    // Completion queue write side, reset by a core reset only. The Gray copy that the core reads
    // clears at once, and the pushes have stopped on link_stop before link_rst ends.
    always @(posedge sram_clk or posedge link_stop) begin
        if (link_stop)
            ret_wr_bin <= {(RET_ADDR + 1){1'b0}};
        else if (push && !engine_rst)
            ret_wr_bin <= ret_wr_bin + 1'b1;
    end

    always @(posedge sram_clk or posedge link_rst) begin
        if (link_rst)
            ret_wr_gray <= {(RET_ADDR + 1){1'b0}};
        else if (push && !engine_rst)
            ret_wr_gray <= ret_gray(ret_wr_bin + 1'b1);
    end

    always @(posedge sram_clk) begin
        if (push && !engine_rst)
            ret_mem[ret_wr_bin[RET_ADDR-1:0]] <= pair_e ? {e_done, n_done[DONE_W-2:0]} :
                                                 {pair ? n_done : {DONE_W{1'b0}}, h_done};
    end

`ifndef SYNTHESIS
    always @(posedge sram_clk) begin
        if (c_ready != (c_valid & ~c_conflict & (~c_write | write_ok)))
            $fatal(1, "sram_ctrl: registered readiness of C disagrees with its terms at %0t", $time);
    end
`endif

endmodule
