`timescale 1ns / 1ps
`include "tracker_defs.vh"

// Bank stand-in: aux port on alternate cycles with random stalls, commit six cycles after the take.
module tb_bank_stub #(
    parameter BANK = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        aux_valid,
    input  wire [83:0] aux_op,
    output reg         aux_ready,
    output reg         mon_valid,
    output reg  [83:0] mon_op,
    output reg  [3:0]  mon_decision,
    output reg  [1:0]  mon_ecc,
    output reg         ret_valid,
    output reg  [4:0]  ret_line,
    output reg  [10:0] ret_psn,
    output reg  [28:0] ret_data,
    output reg         ret_bad
);

    reg [28:0] slot [0:12287];             // {line, PSN[10:2]}
    reg        bad  [0:12287];             // old word reads as uncorrectable
    reg [83:0] pipe [0:5];
    reg [5:0]  pipe_valid;
    reg        phase;
    integer    i;

    initial begin
        for (i = 0; i < 12288; i = i + 1) begin
            slot[i] = 29'd0;
            bad[i]  = 1'b0;
        end
    end

    wire [83:0] commit_op   = pipe[5];
    wire [13:0] commit_addr = {commit_op[7:3], commit_op[18:10]};
    wire [3:0]  decision;
    wire        write;
    wire [28:0] new_data;

    slot_decide u_decide (
        .op(commit_op), .data(slot[commit_addr]), .slot_uncorrectable(bad[commit_addr]),
        .decision(decision), .write(write), .new_data(new_data),
        .release_valid(), .release_ring(), .release_handle(), .request_valid(),
        .ack(), .returned_valid()
    );

    always @(posedge clk) begin
        if (rst) begin
            phase      <= 1'b0;
            aux_ready  <= 1'b0;
            pipe_valid <= 6'd0;
            mon_valid  <= 1'b0;
            ret_valid  <= 1'b0;
        end else begin
            phase     <= ~phase;
            aux_ready <= ~phase && (tb_conn_cache.ideal || $urandom % 4 != 0);
            pipe_valid <= {pipe_valid[4:0], aux_valid & aux_ready};
            pipe[0] <= aux_op;
            for (i = 1; i < 6; i = i + 1)
                pipe[i] <= pipe[i-1];
            mon_valid <= pipe_valid[5];
            ret_valid <= 1'b0;
            if (pipe_valid[5]) begin
                if (commit_op[9:8] != BANK)
                    $display("ERROR bank %0d got an op of bank %0d", BANK, commit_op[9:8]);
                mon_op       <= commit_op;
                mon_decision <= decision;
                mon_ecc      <= bad[commit_addr] ? 2'd2 : 2'd0;
                ret_valid    <= commit_op[2:0] == `OPC_FILL;
                ret_line     <= commit_op[7:3];
                ret_psn      <= commit_op[18:8];
                ret_data     <= bad[commit_addr] ? 29'd0 : slot[commit_addr];
                ret_bad      <= bad[commit_addr];
                if (write) begin
                    slot[commit_addr] <= new_data;
                    bad[commit_addr]  <= 1'b0;
                end
            end
        end
    end

endmodule

module tb_conn_cache;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #6.25 clk = ~clk;

    localparam TICK_CYCLES = 40;
    localparam SRAM_LATENCY = 14;

    integer cycle = 0;
    integer errors = 0;

    // +ideal: the SRAM takes a command in every cycle and no event competes for the banks
    reg ideal;
    initial ideal = $test$plusargs("ideal");

    task fail;
        input [8*96-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("ERROR cycle %0d: %0s", cycle, what);
        end
    endtask

    // ---------------------------------------------------------------------------------------------
    // DUT WIRING
    // ---------------------------------------------------------------------------------------------
    wire        ready;
    reg         tick = 1'b0;
    reg  [7:0]  trail_timeout = 8'd6;
    reg  [7:0]  edge_refresh  = 8'd250;
    reg  [7:0]  park_age      = 8'd5;
    reg  [7:0]  evict_idle    = 8'd3;

    reg         alloc_valid = 1'b0;
    reg  [4:0]  alloc_line = 5'd0;
    reg  [9:0]  alloc_conn = 10'd0;
    reg  [3:0]  take_valid = 4'd0;
    reg  [7:0]  take_outcome = 8'd0;
    reg  [19:0] take_line = 20'd0;
    reg  [23:0] line_busy = 24'd0;
    wire        map_remove_valid, map_insert_valid;
    wire [4:0]  map_remove_line, map_insert_line;
    wire [9:0]  map_insert_conn;
    wire [23:0] map_insert_edge;
    wire        mb_valid;
    wire [83:0] mb_op;
    wire        mb_ready;
    wire        park_xoff;

    reg         edge_valid = 1'b0;
    reg  [4:0]  edge_line = 5'd0;
    reg  [23:0] edge_psn = 24'd0;
    wire        scan_alloc_valid, scan_alloc_pending, scan_evict_valid;
    reg         scan_evict_done = 1'b0;
    reg         drw_valid = 1'b0;
    reg  [83:0] drw_op = 84'd0;
    wire        drw_ready;
    wire        orphan_valid;
    wire [1:0]  orphan_ring;
    wire [13:0] orphan_handle;
    wire [4:0]  scan_alloc_line, scan_evict_line;
    wire [9:0]  scan_alloc_conn;
    wire [23:0] scan_alloc_edge;

    wire [3:0]   mon_valid;
    wire [335:0] mon_op;
    wire [15:0]  mon_decision;
    wire [7:0]   mon_ecc;
    wire [3:0]   aux_valid;
    wire [335:0] aux_op;
    wire [3:0]   aux_ready;
    wire [3:0]   ret_valid;
    wire [19:0]  ret_line;
    wire [43:0]  ret_psn;
    wire [115:0] ret_data;
    wire [3:0]   ret_bad;

    reg  [9:0]  ctx_rd_conn = 10'd0;
    wire [23:0] ctx_rd_edge;
    wire        bs_valid;
    wire [83:0] bs_op;
    reg         bs_ready = 1'b1;

    wire        ref_valid;
    wire [9:0]  ref_conn;
    wire [23:0] ref_psn;
    wire [1:0]  ref_link;
    reg         ref_ready = 1'b1;
    reg  [3:0]  link_live = 4'hf;
    reg         upd_valid = 1'b0;
    reg  [9:0]  upd_conn  = 10'd0;
    reg         route_valid = 1'b0;
    reg  [9:0]  route_conn  = 10'd0;
    reg  [1:0]  route_link  = 2'd0;
    reg         resent_unrouted = 1'b0;
    reg         resent_routed   = 1'b0;
    reg         resent_tagged   = 1'b0;
    reg  [1:0]  resent_link     = 2'd0;
    reg  [3:0]  link_dead = 4'd0;

    wire        rel_valid, req_valid;
    wire [1:0]  rel_ring, req_ring, req_link;
    wire [13:0] rel_handle, req_handle;
    wire [9:0]  req_conn;
    wire [23:0] req_psn;

    wire        cmd_valid, cmd_write, cmd2_valid, cmd2_write;
    wire [20:0] cmd_addr, cmd2_addr;
    wire [35:0] cmd_data, cmd2_data;
    wire [3:0]  cmd_tag, cmd2_tag;
    wire [9:0]  mb_done_index;
    reg  [3:0]  replay_ok = 4'hf;
    wire        replay_take_valid;
    wire [1:0]  replay_take_link;
    reg         timeouts_enable = 1'b1;
    reg         cmd_ready = 1'b0;
    reg         rd_valid = 1'b0;
    reg  [35:0] rd_data = 36'd0;
    reg  [3:0]  rd_tag = 4'd0;

    wire [31:0] cnt_fill_corrected, cnt_fill_uncorrectable, cnt_evict_corrected, cnt_evict_uncorrectable;
    wire [31:0] cnt_rmw_corrected, cnt_rmw_uncorrectable, cnt_evictions, cnt_behind, cnt_beyond;

    reg         scrub_enable = 1'b0;
    reg  [7:0]  scrub_interval = 8'd1;
    wire [31:0] scrub_corrected, scrub_uncorrectable, scrub_passes;
    wire [20:0] scrub_error_address, scrub_position;
    wire        scrub_error;

    wire        mon_sp_valid;
    wire [83:0] mon_sp_op;
    wire [3:0]  mon_sp_decision;
    wire [28:0] mon_sp_old, mon_sp_new;
    wire [1:0]  mon_sp_ecc, mon_sp_window;
    wire        mon_replay, mon_evict_start, mon_evict_end, mon_demand, mon_zero;
    wire [4:0]  mon_evict_line;
    wire [9:0]  mon_evict_old, mon_evict_new, mon_demand_conn, mon_zero_conn;

    conn_cache dut (
        .clk(clk), .rst(rst), .ready(ready),
        .tick(tick), .age_tick(tick), .trail_timeout(trail_timeout), .edge_refresh(edge_refresh),
        .park_age(park_age), .evict_idle(evict_idle), .timeouts_enable(timeouts_enable),
        .alloc_valid(alloc_valid), .alloc_line(alloc_line), .alloc_conn(alloc_conn),
        .take_valid(take_valid), .take_outcome(take_outcome), .take_line(take_line),
        .line_busy(line_busy),
        .map_remove_valid(map_remove_valid), .map_remove_line(map_remove_line),
        .map_insert_valid(map_insert_valid), .map_insert_line(map_insert_line),
        .map_insert_conn(map_insert_conn), .map_insert_edge(map_insert_edge),
        .mb_valid(mb_valid), .mb_op(mb_op), .mb_ready(mb_ready),
        .drw_valid(drw_valid), .drw_op(drw_op), .drw_ready(drw_ready),
        .mb_done_index(mb_done_index), .park_xoff(park_xoff),
        .edge_valid(edge_valid), .edge_line(edge_line), .edge_psn(edge_psn),
        .upd_valid(upd_valid), .upd_ready(upd_valid), .upd_conn(upd_conn),
        .scan_alloc_valid(scan_alloc_valid), .scan_alloc_line(scan_alloc_line),
        .scan_alloc_conn(scan_alloc_conn), .scan_alloc_edge(scan_alloc_edge),
        .scan_alloc_pending(scan_alloc_pending),
        .scan_evict_valid(scan_evict_valid), .scan_evict_line(scan_evict_line),
        .scan_evict_done(scan_evict_done),
        .mon_valid(mon_valid), .mon_op(mon_op), .mon_decision(mon_decision), .mon_ecc(mon_ecc),
        .aux_valid(aux_valid), .aux_op(aux_op), .aux_ready(aux_ready),
        .ret_valid(ret_valid), .ret_line(ret_line), .ret_psn(ret_psn), .ret_data(ret_data),
        .ret_bad(ret_bad),
        .ctx_rd_conn(ctx_rd_conn), .ctx_rd_edge(ctx_rd_edge),
        .bs_valid(bs_valid), .bs_op(bs_op), .bs_ready(bs_ready),
        .replay_ok(replay_ok), .replay_take_valid(replay_take_valid), .replay_take_link(replay_take_link),
        .ref_valid(ref_valid), .ref_conn(ref_conn), .ref_psn(ref_psn), .ref_link(ref_link),
        .ref_ready(ref_ready), .route_valid(route_valid), .route_conn(route_conn), .route_link(route_link),
        .link_live(link_live), .link_dead(link_dead),
        .rel_valid(rel_valid), .rel_ring(rel_ring), .rel_handle(rel_handle),
        .orphan_valid(orphan_valid), .orphan_ring(orphan_ring), .orphan_handle(orphan_handle),
        .req_valid(req_valid), .req_conn(req_conn), .req_psn(req_psn), .req_ring(req_ring),
        .req_handle(req_handle), .req_link(req_link),
        .cmd_valid(cmd_valid), .cmd_write(cmd_write), .cmd_addr(cmd_addr), .cmd_data(cmd_data),
        .cmd_tag(cmd_tag), .cmd2_valid(cmd2_valid), .cmd2_write(cmd2_write), .cmd2_addr(cmd2_addr),
        .cmd2_data(cmd2_data), .cmd2_tag(cmd2_tag), .cmd_ready(cmd_ready),
        .rd_valid(rd_valid), .rd_data(rd_data), .rd_tag(rd_tag),
        .cnt_fill_corrected(cnt_fill_corrected), .cnt_fill_uncorrectable(cnt_fill_uncorrectable),
        .cnt_evict_corrected(cnt_evict_corrected), .cnt_evict_uncorrectable(cnt_evict_uncorrectable),
        .cnt_rmw_corrected(cnt_rmw_corrected), .cnt_rmw_uncorrectable(cnt_rmw_uncorrectable),
        .cnt_evictions(cnt_evictions), .cnt_behind(cnt_behind), .cnt_beyond(cnt_beyond),
        .scrub_enable(scrub_enable), .scrub_interval(scrub_interval),
        .scrub_corrected(scrub_corrected), .scrub_uncorrectable(scrub_uncorrectable),
        .scrub_error_address(scrub_error_address), .scrub_position(scrub_position),
        .scrub_passes(scrub_passes), .scrub_error(scrub_error),
        .mon_sp_valid(mon_sp_valid), .mon_sp_op(mon_sp_op), .mon_sp_decision(mon_sp_decision),
        .mon_sp_old(mon_sp_old), .mon_sp_new(mon_sp_new), .mon_sp_ecc(mon_sp_ecc),
        .mon_sp_window(mon_sp_window), .mon_replay(mon_replay),
        .mon_evict_start(mon_evict_start), .mon_evict_end(mon_evict_end),
        .mon_evict_line(mon_evict_line), .mon_evict_old(mon_evict_old), .mon_evict_new(mon_evict_new),
        .mon_demand(mon_demand), .mon_demand_conn(mon_demand_conn),
        .mon_zero(mon_zero), .mon_zero_conn(mon_zero_conn)
    );

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_bank
            tb_bank_stub #(.BANK(g)) u_bank (
                .clk(clk), .rst(rst),
                .aux_valid(aux_valid[g]), .aux_op(aux_op[84*g +: 84]), .aux_ready(aux_ready[g]),
                .mon_valid(mon_valid[g]), .mon_op(mon_op[84*g +: 84]),
                .mon_decision(mon_decision[4*g +: 4]), .mon_ecc(mon_ecc[2*g +: 2]),
                .ret_valid(ret_valid[g]), .ret_line(ret_line[5*g +: 5]), .ret_psn(ret_psn[11*g +: 11]),
                .ret_data(ret_data[29*g +: 29]), .ret_bad(ret_bad[g])
            );
        end
    endgenerate

    // SECDED, written out again from the code's definition
    reg [5:0] position_table [0:28];       // Hamming position of data bit i
    integer   position_bit, position_next;

    initial begin
        position_bit = 0;
        for (position_next = 3; position_next < 36; position_next = position_next + 1)
            if (position_next != 4 && position_next != 8 && position_next != 16 && position_next != 32) begin
                position_table[position_bit] = position_next;
                position_bit = position_bit + 1;
            end
    end

    function [5:0] position;
        input integer i;
        position = position_table[i];
    endfunction

    function [35:0] encode;
        input [28:0] data;
        reg   [5:0]  check;
        integer      i, k;
        begin
            check = 6'd0;
            for (i = 0; i < 29; i = i + 1)
                for (k = 0; k < 6; k = k + 1)
                    if (position(i) & (6'd1 << k))
                        check[k] = check[k] ^ data[i];
            encode = {^{check, data}, check, data};
        end
    endfunction

    reg [28:0] dec_out;
    reg [1:0]  dec_status;

    task decode;
        input [35:0] code;
        reg   [5:0]  syndrome;
        integer      i, k;
        begin
            syndrome = code[34:29];
            for (i = 0; i < 29; i = i + 1)
                for (k = 0; k < 6; k = k + 1)
                    if (position(i) & (6'd1 << k))
                        syndrome[k] = syndrome[k] ^ code[i];
            dec_out = code[28:0];
            if (!(^code) && syndrome == 6'd0)
                dec_status = 2'd0;
            else if ((^code) && syndrome <= 6'd35) begin
                dec_status = 2'd1;
                for (i = 0; i < 29; i = i + 1)
                    if (position(i) == syndrome)
                        dec_out[i] = ~dec_out[i];
            end else
                dec_status = 2'd2;
        end
    endtask

    // ---------------------------------------------------------------------------------------------
    // SRAM MODEL
    // ---------------------------------------------------------------------------------------------
    // In-order command queue. A command is executed SRAM_LATENCY cycles after it was taken, up to two
    // a cycle with at most one read, which is returned in that cycle.
    reg  [35:0] sram [0:2097151];
    reg  [61:0] sram_queue [0:255];        // {write, tag, addr, data}
    integer     sram_taken [0:255];
    integer     sram_head = 0, sram_tail = 0;
    integer     sram_reads = 0, sram_writes = 0;
    reg  [61:0] command;
    integer     executed, read_done, transfers_paired = 0;

    reg         sram_hold = 1'b0;          // the SRAM takes no command

    always @(negedge clk)
        cmd_ready <= !rst && !sram_hold && (ideal || $urandom % 8 != 0) && (sram_tail - sram_head < 64);

    // An RMW entry owns its word from its read until its write, or until it commits without one.
    // No other command may touch the word in between. Each command keeps the entry whose write it
    // is, 8 for none.
    reg  [3:0]  cmd_owner = 4'd8;
    reg  [3:0]  sram_owner [0:255];
    reg         open_valid [0:7];
    reg  [20:0] open_addr  [0:7];
    reg         open_scrub [0:7];
    integer     owner_index;
    initial for (owner_index = 0; owner_index < 8; owner_index = owner_index + 1) open_valid[owner_index] = 1'b0;

    always @(posedge clk)
        if (dut.cmd_load)
            cmd_owner <= dut.grant_write ? {1'b0, dut.wq_entry[dut.wq_head]} : 4'd8;

    always @(posedge clk)
        if ((dut.r3_valid && !dut.r3_write) || (dut.r3_scrub && !dut.r3_scrub_write))
            open_valid[dut.r3_entry] = 1'b0;

    task own_read;
        input [2:0]  entry;
        input [20:0] address;
        integer      f;
        begin
            for (f = 0; f < 8; f = f + 1)
                if (f != entry && open_valid[f] && open_addr[f] == address)
                    fail(open_scrub[f] || dut.entry_scrub[entry] ? "scrub and another entry read one word at once"
                                                                : "two entries read one word at once");
            open_valid[entry] = 1'b1;
            open_addr[entry]  = address;
            open_scrub[entry] = dut.entry_scrub[entry];
        end
    endtask

    task own_write;
        input [3:0]  owner;
        input [20:0] address;
        integer      f;
        begin
            for (f = 0; f < 8; f = f + 1)
                if (f != owner && open_valid[f] && open_addr[f] == address)
                    fail(owner < 8 && dut.entry_scrub[owner[2:0]] ? "scrub write between another entry's read and write"
                         : "write between an entry's read and write of its word");
            if (owner < 8 && open_valid[owner[2:0]] && open_addr[owner[2:0]] == address)
                open_valid[owner[2:0]] = 1'b0;
        end
    endtask

    // writes to the scrub test words of connection 2, slots 0 to 63
    integer     zone_writes = 0;
    // fill reads of connection 601's table
    integer     fill_reads_601 = 0;
    // write-backs of the slot move in progress, by slot of the connection leaving the line
    reg         move_written [0:2047];
    integer     move_writes = 0, move_twice = 0;
    reg         move_checking = 1'b0;    // from the move's start to the map insert

    always @(posedge clk) begin
        rd_valid <= 1'b0;
        if (!rst && cmd_valid && cmd_ready) begin
            sram_queue[sram_tail % 256] = {cmd_write, cmd_tag, cmd_addr, cmd_data};
            sram_taken[sram_tail % 256] = cycle;
            sram_owner[sram_tail % 256] = cmd_owner;
            sram_tail = sram_tail + 1;
            if (move_checking && cmd_write && cmd_addr[20:11] == dut.seq_old) begin
                move_twice = move_twice + move_written[cmd_addr[10:0]];
                move_written[cmd_addr[10:0]] = 1'b1;
                move_writes = move_writes + 1;
            end
            if (move_checking && cmd2_valid && cmd2_write && cmd2_addr[20:11] == dut.seq_old) begin
                move_twice = move_twice + move_written[cmd2_addr[10:0]];
                move_written[cmd2_addr[10:0]] = 1'b1;
                move_writes = move_writes + 1;
            end
            if (cmd2_valid) begin
                sram_queue[sram_tail % 256] = {cmd2_write, cmd2_tag, cmd2_addr, cmd2_data};
                sram_taken[sram_tail % 256] = cycle;
                sram_owner[sram_tail % 256] = 4'd8;
                sram_tail = sram_tail + 1;
                transfers_paired = transfers_paired + 1;
            end
            if (!ready)
                fail("SRAM command before the clear ended");
        end
        if (!rst && cmd2_valid && !cmd_valid)
            fail("cmd2_valid without cmd_valid");
        executed = 0;
        read_done = 0;
        while (executed < 2 && sram_head != sram_tail && cycle - sram_taken[sram_head % 256] >= SRAM_LATENCY
               && !(read_done && !sram_queue[sram_head % 256][61])) begin
            command = sram_queue[sram_head % 256];
            if (command[61])
                own_write(sram_owner[sram_head % 256], command[56:36]);
            else if (!command[60])
                own_read(command[59:57], command[56:36]);
            sram_head = sram_head + 1;
            executed = executed + 1;
            if (command[61]) begin
                sram[command[56:36]] = command[35:0];
                sram_writes = sram_writes + 1;
                if (command[56:42] == {10'd2, 5'd0})
                    zone_writes = zone_writes + 1;
            end else begin
                rd_valid <= 1'b1;
                rd_data  <= sram[command[56:36]];
                rd_tag   <= command[60:57];
                sram_reads = sram_reads + 1;
                if (command[60] && command[56:47] == 10'd601)
                    fill_reads_601 = fill_reads_601 + 1;
                read_done = 1;
            end
        end
    end

    // ---------------------------------------------------------------------------------------------
    // MISS BUFFER
    // ---------------------------------------------------------------------------------------------
    reg [83:0] mb_queue [0:1023];
    integer    mb_head = 0, mb_tail = 0;

    assign mb_valid = mb_head != mb_tail;
    assign mb_op    = mb_queue[mb_head % 1024];

    always @(posedge clk)
        if (mb_ready) begin
            if (!mb_valid)
                fail("mb_ready without an entry");
            mb_head = mb_head + 1;
        end

    task park;
        input [2:0]  code;
        input [9:0]  conn;
        input [23:0] psn;
        input [13:0] handle;
        reg   [83:0] op;
        begin
            op = 84'd0;
            op[`OP_CODE]   = code;
            op[`OP_PSN]    = psn;
            op[`OP_PATH]   = {psn[1:0], psn[5:2]};
            op[`OP_LINK]   = psn[1:0];
            op[`OP_CONN]   = conn;
            op[`OP_HANDLE] = code == `OPC_ACK ? 14'd0 : handle;
            op[`OP_RING]   = code == `OPC_ACK ? 2'd0 : psn[1:0];
            mb_queue[mb_tail % 1024] = op;
            mb_tail = mb_tail + 1;
        end
    endtask

    // ---------------------------------------------------------------------------------------------
    // REFERENCE AND CHECKS
    // ---------------------------------------------------------------------------------------------
    // line_of / conn_of: the map as the testbench sees it; expected edges per connection; the words
    // the SRAM should hold for connections in the SRAM (golden), taken from the commit monitor.
    integer    line_of [0:1023];
    reg [23:0] sent_model [0:1023];        // highest PSN sent through the banks
    integer    evictions_checked = 0;

    function later_psn;
        input [23:0] a;
        input [23:0] b;
        reg   [23:0] d;
        begin
            d = a - b;
            later_psn = d != 24'd0 && !d[23];
        end
    endfunction

    reg [9:0]  conn_of [0:23];
    reg [23:0] edge_model [0:1023];
    integer    edge_changed [0:1023];
    reg [28:0] golden [0:4095];            // SRAM words of the test connections 500 to 501
    reg        golden_known [0:4095];
    integer    i, k, n, b, c;

    // Drained entries, matched per connection in arrival order. Replays are seen when the bank takes
    // them and SRAM commits later, so only the order within a connection is fixed.
    reg [83:0] expect_op [0:1023];
    integer    expect_mb [0:1023];         // miss-buffer index, -1 for the direct port
    reg        mb_finished [0:1023];
    integer    done_model = 0, done_lag_max = 0;
    reg        expect_done [0:1023];
    integer    expect_head = 0, expect_tail = 0, j;
    reg        matched;

    task match_entry;
        input [83:0] seen;
        input        replayed;
        begin
            matched = 1'b0;
            for (j = expect_head; j < expect_tail && !matched; j = j + 1)
                if (!expect_done[j % 1024] && expect_op[j % 1024][`OP_CONN] == seen[`OP_CONN]) begin
                    matched = 1'b1;
                    expect_done[j % 1024] = 1'b1;
                    if (expect_mb[j % 1024] >= 0)
                        mb_finished[expect_mb[j % 1024] % 1024] = 1'b1;
                    if (replayed ? {seen[82:8], seen[2:0]} !== {expect_op[j % 1024][82:8], expect_op[j % 1024][2:0]}
                                 : seen !== expect_op[j % 1024])
                        fail("drained entry out of order within its connection, or changed");
                end
            if (!matched)
                fail("drained entry that was never parked");
            while (expect_head < expect_tail && expect_done[expect_head % 1024])
                expect_head = expect_head + 1;
        end
    endtask
    integer    replays = 0, sram_commits = 0, drops = 0, releases = 0, requests = 0;
    integer    fills_seen = 0, fill_whole = 0, fills_before_quiet = 0;
    integer    backstops = 0, backstop_cycle = -1, refs = 0;
    reg [83:0] last_bs;
    reg [9:0]  ref_conn_seen [0:63];
    reg [23:0] ref_psn_seen [0:63];
    integer    evict_start_cycle = -1, evict_end_cycle = -1, busy_release_cycle = -1;
    integer    xoff_rise = -1, xoff_fall = -1, demand_cycle = -1;
    integer    fill_psn_next, fill_ahead;
    reg        fill_taken [0:2047];
    initial for (fill_ahead = 0; fill_ahead < 2048; fill_ahead = fill_ahead + 1) fill_taken[fill_ahead] = 1'b0;
    reg        scan_alloc_ok;
    reg        insert_ok;
    reg [83:0] op;
    reg [10:0] slot;
    integer    addr;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst) begin
            // drained entries leave in arrival order, either as a replay or an SRAM commit
            if (mon_replay) begin
                replays = replays + 1;
                for (b = 0; b < 4; b = b + 1)
                    if (aux_valid[b] && aux_ready[b] && aux_op[84*b +: 3] != `OPC_FILL) begin
                        op = aux_op[84*b +: 84];
                        match_entry(op, 1'b1);
                        if (op[`OP_LINE] !== line_of[op[`OP_CONN]])
                            fail("replay on the wrong line");
                    end
            end
            if (mon_sp_valid) begin
                if (mon_sp_window != 2'd0)
                    drops = drops + 1;
                else
                    sram_commits = sram_commits + 1;
                match_entry(mon_sp_op, 1'b0);
                // A send applied in the SRAM moves the connection's highest PSN sent too.
                if (mon_sp_window == 2'd0 && (mon_sp_op[2:0] == `OPC_SEND || mon_sp_op[2:0] == `OPC_RESEND)
                    && later_psn(mon_sp_op[`OP_PSN], sent_model[mon_sp_op[`OP_CONN]]))
                    sent_model[mon_sp_op[`OP_CONN]] = mon_sp_op[`OP_PSN];
                if (mon_sp_window == 2'd0) begin
                    addr = 2048 * (mon_sp_op[`OP_CONN] - 500) + mon_sp_op[18:8];
                    if (mon_sp_op[`OP_CONN] >= 500 && mon_sp_op[`OP_CONN] <= 501) begin
                        if (golden_known[addr] && mon_sp_ecc != 2'd2 && mon_sp_old !== golden[addr])
                            fail("SRAM read-modify-write read a stale word");
                        // Neither table is valid, so a slot's first read-modify-write finds a
                        // zeroed word or a slot above the zeroed mark, which reads as free.
                        if (!golden_known[addr] && mon_sp_old !== 29'd0)
                            fail("first read-modify-write of a slot did not read a free word");
                        golden[addr] = mon_sp_new;
                        golden_known[addr] = 1'b1;
                    end
                end
            end
            if (rel_valid)
                releases = releases + 1;
            if (req_valid)
                requests = requests + 1;

            // fills
            for (b = 0; b < 4; b = b + 1)
                if (aux_valid[b] && aux_ready[b] && aux_op[84*b +: 3] == `OPC_FILL) begin
                    op = aux_op[84*b +: 84];
                    fills_seen = fills_seen + 1;
                    if (op[`OP_WHOLE])
                        fill_whole = fill_whole + 1;
                    // every slot once, and no bank's queue more than 16 slots of its own ahead
                    fill_ahead = (op[`OP_PSN] - fill_psn_next) % 2048;
                    if (fill_ahead > 63 || fill_taken[op[`OP_PSN] % 2048])
                        fail("fill of a slot twice, or more than 64 slots ahead of the oldest slot not filled");
                    fill_taken[op[`OP_PSN] % 2048] = 1'b1;
                    while (fill_taken[fill_psn_next]) begin
                        fill_taken[fill_psn_next] = 1'b0;
                        fill_psn_next = (fill_psn_next + 1) % 2048;
                    end
                    if (busy_release_cycle < 0 || cycle < busy_release_cycle + 8)
                        fills_before_quiet = fills_before_quiet + 1;
                end

            if (mon_evict_start) begin
                evict_start_cycle = cycle;
                fill_psn_next = edge_model[mon_evict_old] % 2048;
            end
            for (b = 0; b < 4; b = b + 1)
                if (mon_valid[b] && mon_decision[4*b +: 4] <= `DEC_STALE_SEND
                    && (mon_op[84*b +: 3] == `OPC_SEND || mon_op[84*b +: 3] == `OPC_RESEND)
                    && later_psn(mon_op[84*b + 8 +: 24], sent_model[mon_op[84*b + 40 +: 10]]))
                    sent_model[mon_op[84*b + 40 +: 10]] = mon_op[84*b + 8 +: 24];
            if (mon_evict_end) begin
                evict_end_cycle = cycle;
                evictions_checked = evictions_checked + 1;
                $display("eviction of line %0d: connection %0d out (edge %0d, highest sent %0h), %0d in",
                         mon_evict_line, mon_evict_old, dut.seq_edge_data, sent_model[mon_evict_old], mon_evict_new);
                if (dut.high_mem[mon_evict_old] !== {1'b1, sent_model[mon_evict_old]})
                    fail("evicted connection's highest PSN sent not kept");
                line_of[mon_evict_old] = -1;
                line_of[mon_evict_new] = mon_evict_line;
                conn_of[mon_evict_line] = mon_evict_new;
                edge_model[mon_evict_old] = dut.seq_edge_data;
                edge_changed[mon_evict_old] = cycle;
            end
            if (map_insert_valid)
                insert_ok = map_insert_line == mon_evict_line && map_insert_conn == mon_evict_new;
            if (scan_alloc_valid && scan_alloc_pending)
                scan_alloc_ok = scan_alloc_line == mon_evict_line && scan_alloc_conn == mon_evict_new
                                && scan_alloc_edge == edge_model[mon_evict_new];
            if (mon_demand && demand_cycle < 0)
                demand_cycle = cycle;

            if (park_xoff && xoff_rise < 0) xoff_rise = cycle;
            if (!park_xoff && xoff_rise >= 0 && xoff_fall < 0) xoff_fall = cycle;

            if (bs_valid && bs_ready) begin
                backstops = backstops + 1;
                last_bs = bs_op;
                if (bs_op[`OP_CONN] == 10'd102 && backstop_cycle < 0)
                    backstop_cycle = cycle;
                if (bs_op[`OP_CODE] != `OPC_CHECK || bs_op[`OP_PSN] !== edge_model[bs_op[`OP_CONN]])
                    fail("backstop is not a CHECK of the edge");
                if (bs_op[`OP_CONN] == 10'd110)
                    fail("backstop for a connection that sent nothing");
            end
            if (ref_valid && ref_ready) begin
                if (ref_conn == 10'd7)
                    resent_unrouted = 1'b1;
                if (ref_conn == 10'd8) begin
                    resent_routed = 1'b1;
                    resent_link   = ref_link;
                end
                if (ref_conn == 10'd9)
                    resent_tagged = 1'b1;
                if (refs < 64) begin
                    ref_conn_seen[refs] = ref_conn;
                    ref_psn_seen[refs]  = ref_psn;
                end
                refs = refs + 1;
            end

            if (dut.seq_state != 0)
                edge_changed[dut.seq_old] = cycle;
            if (edge_valid) begin
                edge_model[conn_of[edge_line]] = edge_psn;
                edge_changed[conn_of[edge_line]] = cycle;
            end
        end
    end

    // MB_DONE_INDEX: miss-buffer entries finished in buffer order; the port may lag, never lead
    integer tb_takes = 0, tb_take_rewinds = 0;
    initial for (j = 0; j < 1024; j = j + 1) mb_finished[j] = 1'b0;

    always @(negedge clk) begin
        while (mb_finished[done_model % 1024]) begin
            mb_finished[done_model % 1024] = 1'b0;
            done_model = done_model + 1;
        end
        if (!rst) begin
            if (((done_model - mb_done_index) & 1023) >= 512)
                fail("mb_done_index ahead of the entries finished in order");
            else if (((done_model - mb_done_index) & 1023) > done_lag_max)
                done_lag_max = (done_model - mb_done_index) & 1023;
        end
    end

    always @(posedge clk)
        if (replay_take_valid) begin
            tb_takes = tb_takes + 1;
            if (!replay_ok[replay_take_link])
                fail("replay credit taken on a link without replay_ok");
        end

    // scan: the line leaves 60 cycles after it is asked to; no fill may come before
    reg line_busy_seen_low = 1'b1;
    always @(posedge clk)
        line_busy_seen_low <= line_busy == 24'd0;

    integer scan_evict_at = -1;
    integer scan_done_cycle = -1;

    always @(posedge clk) begin
        scan_evict_done <= 1'b0;
        if (scan_evict_valid) begin
            scan_evict_at = cycle;
            scan_done_cycle = -1;
            if (evict_start_cycle < 0 || !line_busy_seen_low)
                fail("scan evict before the line left steering");
        end
        if (scan_evict_at >= 0 && cycle == scan_evict_at + 60) begin
            scan_evict_done <= 1'b1;
            scan_done_cycle = cycle;
        end
        for (b = 0; b < 4; b = b + 1)
            if (aux_valid[b] && aux_ready[b] && aux_op[84*b +: 3] == `OPC_FILL && scan_done_cycle < 0)
                fail("fill before the scan let the line go");
    end

    // context read port: latency 2
    reg [9:0] ctx_conn_d1, ctx_conn_d2;
    integer   ctx_checks = 0;

    always @(posedge clk) begin
        ctx_conn_d1 <= ctx_rd_conn;
        ctx_conn_d2 <= ctx_conn_d1;
        if (ready && cycle > 4 && cycle - edge_changed[ctx_conn_d2] > 6) begin
            ctx_checks = ctx_checks + 1;
            if (ctx_rd_edge !== edge_model[ctx_conn_d2])
                fail("context read port returned a wrong edge");
        end
    end

    always @(negedge clk)
        ctx_rd_conn <= 10'd100 + ($urandom % 8);

    // ticks
    integer tick_count = 0;

    always @(posedge clk) begin
        tick_count <= tick_count == TICK_CYCLES - 1 ? 0 : tick_count + 1;
        tick       <= !rst && tick_count == 0;
    end

    // scrub words taken: address order and spacing
    integer    scrub_takes = 0, scrub_take_cycle = -1, scrub_gap = 0, scrub_gap_wrong = 0, scrub_pulses = 0;
    reg [20:0] scrub_take_address = 21'd0;
    reg        scrub_pacing = 1'b1;        // words taken one SCRUB_INTERVAL apart
    reg        scrub_paced_last = 1'b0;
    integer    scrub_take_interval = 1;

    always @(posedge clk)
        if (!rst) begin
            if (dut.scrub_accept) begin
                if (scrub_takes > 0 && scrub_position <= scrub_take_address)
                    fail("scrub words not taken in address order");
                scrub_gap = cycle - scrub_take_cycle;
                // A backstop or a drain entry in between may hold a word back a little.
                if (scrub_pacing && scrub_paced_last
                    && (scrub_gap < 80 * scrub_take_interval || scrub_gap > 80 * scrub_take_interval + 16))
                    scrub_gap_wrong = scrub_gap_wrong + 1;
                scrub_take_interval = scrub_interval;
                scrub_paced_last   = scrub_pacing;
                scrub_takes        = scrub_takes + 1;
                scrub_take_cycle   = cycle;
                scrub_take_address = scrub_position;
                if (scrub_position[20:11] != 10'd2)
                    fail("scrub read a word outside connection 2's table");
            end
            if (scrub_error)
                scrub_pulses = scrub_pulses + 1;
        end

    task scrub_wait_take;              // the next scrub word taken, at a negative edge after it
        input [20:0] address;
        integer      limit;
        begin
            limit = cycle + 400;
            @(posedge clk);
            while (!dut.scrub_accept && cycle < limit)
                @(posedge clk);
            if (!dut.scrub_accept || scrub_position != address)
                fail("scrub did not take the expected word");
            @(negedge clk);
        end
    endtask

    task scrub_wait_for;               // a scrub word taken at the address, at a negative edge after it
        input [20:0] address;
        integer      limit;
        begin
            limit = cycle + 2000;
            @(posedge clk);
            while (!(dut.scrub_accept && scrub_position == address) && cycle < limit)
                @(posedge clk);
            if (!dut.scrub_accept)
                fail("scrub did not take the expected word");
            @(negedge clk);
        end
    endtask

    task rmw_quiet;                    // drain empty and no RMW entry but the scrub's
        integer quiet;
        begin
            quiet = 0;
            while (quiet < 20) begin
                @(posedge clk);
                if (mb_head == mb_tail && !dut.a_valid && !dut.b_valid && !dut.c_valid
                    && (dut.entry_valid & ~dut.entry_scrub) == 8'd0)
                    quiet = quiet + 1;
                else
                    quiet = 0;
            end
        end
    endtask

    // ---------------------------------------------------------------------------------------------
    // STIMULUS HELPERS
    // ---------------------------------------------------------------------------------------------
    reg [28:0] word;
    reg [28:0] line_before [0:2047];       // words of the evicted line before the eviction
    reg [28:0] fill_source [0:2047];       // words of the incoming table
    reg        touching = 1'b0;
    reg [23:0] touch_mask = 24'hffffff;

    // Ticks since each line's last dispatch, as the controller counts them
    integer idle_model [0:23];
    integer idle_line, idle_lane, idle_at_evict = -1;
    reg     line_touched;

    always @(posedge clk) begin
        for (idle_line = 0; idle_line < 24; idle_line = idle_line + 1) begin
            line_touched = 1'b0;
            for (idle_lane = 0; idle_lane < 4; idle_lane = idle_lane + 1)
                if (take_valid[idle_lane] && take_outcome[2*idle_lane +: 2] == 2'd0
                    && take_line[5*idle_lane +: 5] == idle_line)
                    line_touched = 1'b1;
            if (rst || line_touched)
                idle_model[idle_line] = 0;
            else if (tick)
                idle_model[idle_line] = idle_model[idle_line] + 1;
        end
        if (mon_evict_start)
            idle_at_evict = idle_model[mon_evict_line];
    end

    // steering dispatches: every line in touch_mask gets an event every few cycles on one of the
    // four lanes
    integer touch_line, touch_lane;
    always @(negedge clk)
        for (touch_lane = 0; touch_lane < 4; touch_lane = touch_lane + 1) begin
            touch_line = $urandom % 24;
            take_valid[touch_lane]             <= touching && touch_mask[touch_line];
            take_outcome[2*touch_lane +: 2]    <= 2'd0;
            take_line[5*touch_lane +: 5]       <= touch_line[4:0];
        end

    task slot_put;                         // bank stub slot of a line and PSN
        input [4:0]  which;
        input [10:0] psn;
        input [28:0] data;
        input        bad_word;
        begin
            case (psn[1:0])
                2'd0: begin g_bank[0].u_bank.slot[{which, psn[10:2]}] = data; g_bank[0].u_bank.bad[{which, psn[10:2]}] = bad_word; end
                2'd1: begin g_bank[1].u_bank.slot[{which, psn[10:2]}] = data; g_bank[1].u_bank.bad[{which, psn[10:2]}] = bad_word; end
                2'd2: begin g_bank[2].u_bank.slot[{which, psn[10:2]}] = data; g_bank[2].u_bank.bad[{which, psn[10:2]}] = bad_word; end
                default: begin g_bank[3].u_bank.slot[{which, psn[10:2]}] = data; g_bank[3].u_bank.bad[{which, psn[10:2]}] = bad_word; end
            endcase
        end
    endtask

    function [28:0] slot_get;
        input [4:0]  which;
        input [10:0] psn;
        begin
            case (psn[1:0])
                2'd0: slot_get = g_bank[0].u_bank.slot[{which, psn[10:2]}];
                2'd1: slot_get = g_bank[1].u_bank.slot[{which, psn[10:2]}];
                2'd2: slot_get = g_bank[2].u_bank.slot[{which, psn[10:2]}];
                default: slot_get = g_bank[3].u_bank.slot[{which, psn[10:2]}];
            endcase
        end
    endfunction

    // a slot word: state, path, handle, retries, epoch, ring
    function [28:0] make_word;
        input [1:0]  state;
        input [13:0] handle;
        input [1:0]  epoch;
        input [1:0]  ring;
        begin
            make_word = {ring, epoch, 3'd1, handle, 6'd9, state};
        end
    endfunction

    task wait_drained;
        integer quiet;
        begin
            quiet = 0;
            while (quiet < 60) begin
                @(posedge clk);
                if (mb_head == mb_tail && !dut.a_valid && !dut.b_valid && !dut.c_valid && dut.entry_valid == 8'd0
                    && sram_head == sram_tail && aux_valid == 4'd0)
                    quiet = quiet + 1;
                else
                    quiet = 0;
            end
        end
    endtask

    task expect_entry;
        input [83:0] entry;
        begin
            expect_op[expect_tail % 1024] = entry;
            expect_done[expect_tail % 1024] = 1'b0;
            expect_mb[expect_tail % 1024] = -1;
            expect_tail = expect_tail + 1;
        end
    endtask

    task park_expect;
        input [2:0]  code;
        input [9:0]  conn;
        input [23:0] psn;
        input [13:0] handle;
        begin
            park(code, conn, psn, handle);
            expect_entry(mb_queue[(mb_tail - 1) % 1024]);
            expect_mb[(expect_tail - 1) % 1024] = mb_tail - 1;
        end
    endtask

    integer clear_cycles, start_cycle, move_cycles, t0;
    real    rate_drain, rate_direct;
    integer slot_move_start = -1, slot_move_cycles = 0;

    // slot moves of an eviction: first cycle of the move to its last write-back command
    integer mw;

    always @(posedge clk) begin
        if (dut.seq_state == 5 && slot_move_start < 0) begin
            slot_move_start = cycle;
            for (mw = 0; mw < 2048; mw = mw + 1)
                move_written[mw] = 1'b0;
            move_writes = 0;
            move_twice  = 0;
            move_checking = 1'b1;
        end
        // The last write-back can reach the command port after the move's last grant, so the
        // count runs until the map insert.
        if (move_checking && dut.seq_state == 0) begin
            if (move_writes != 2048 || move_twice != 0)
                fail("slot move did not write back every slot of the old connection once");
            move_checking = 1'b0;
        end
        if (dut.seq_state != 5 && slot_move_start >= 0) begin
            if (cycle - slot_move_start > slot_move_cycles)
                slot_move_cycles = cycle - slot_move_start;
            $display("slot moves: %0d cycles for 4,096 SRAM words (%0d two-command transfers since reset)",
                     cycle - slot_move_start, transfers_paired);
            slot_move_start = -1;
        end
    end
    integer zero_ok, zero_mark, fill_ok, evict_ok;
    reg [28:0] scrub_word [0:63];
    reg [35:0] scrub_bad;
    reg [28:0] commit_old, commit_new;
    reg [1:0]  commit_ecc;
    integer    commit_seen;
    reg [20:0] scrub_at;

    // commit of the drain's read-modify-write at scrub_at
    always @(posedge clk)
        if (mon_sp_valid && mon_sp_window == 2'd0 && {mon_sp_op[`OP_CONN], mon_sp_op[18:8]} == scrub_at) begin
            commit_seen = commit_seen + 1;
            commit_old  = mon_sp_old;
            commit_new  = mon_sp_new;
            commit_ecc  = mon_sp_ecc;
        end
    integer old_edge_c;
    reg [23:0] psn_pick;

    // ---------------------------------------------------------------------------------------------
    // SEQUENCE
    // ---------------------------------------------------------------------------------------------
    initial begin
        for (i = 0; i < 2097152; i = i + 1)
            sram[i] = 36'd0;
        for (i = 0; i < 1024; i = i + 1) begin
            line_of[i] = -1;
            edge_model[i] = 24'd0;
            edge_changed[i] = -100;
            sent_model[i] = 24'hffffff;
        end
        for (i = 0; i < 4096; i = i + 1)
            golden_known[i] = 1'b0;

        repeat (4) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        start_cycle = cycle;
        while (!ready) begin
            @(posedge clk);
            if (mb_ready || cmd_valid || aux_valid != 4'd0 || bs_valid || ref_valid)
                fail("a port moved before the context clear ended");
        end
        clear_cycles = cycle - start_cycle;
        $display("context clear: ready %0d cycles after reset", clear_cycles);

        // LINES 0 TO 23 FOR CONNECTIONS 100 TO 123
        for (k = 0; k < 24; k = k + 1) begin
            @(negedge clk);
            alloc_valid = 1'b1;
            alloc_line  = k;
            alloc_conn  = 100 + k;
            line_of[100 + k] = k;
            conn_of[k] = 100 + k;
        end
        @(negedge clk) alloc_valid = 1'b0;

        // line 5 (connection 105) at edge 3000
        @(negedge clk);
        edge_valid = 1'b1; edge_line = 5'd5; edge_psn = 24'd3000;
        @(negedge clk) edge_valid = 1'b0;
        repeat (10) @(posedge clk);

        // DRAIN: cached and uncached entries mixed, with lazy zeroing of connection 500
        // Connection 500's table holds stale words that the zeroing must clear.
        for (i = 0; i < 2048; i = i + 1)
            sram[{10'd500, i[10:0]}] = encode(make_word(`ST_ACKED, 14'd55, 2'd0, 2'd0));
        for (n = 0; n < 120; n = n + 1) begin
            c = $urandom % 3;
            psn_pick = 1 + $urandom % 63;
            case (c)
                0: park_expect(`OPC_SEND, 10'd101, psn_pick, 14'd1000 + n);
                1: park_expect($urandom % 2 ? `OPC_SEND : `OPC_ACK, 10'd500, psn_pick, 14'd2000 + n);
                default: park_expect($urandom % 2 ? `OPC_ACK : `OPC_RESEND, 10'd501, psn_pick + 64, 14'd3000 + n);
            endcase
        end
        // behind the edge (connection 105 at 3000) and beyond (connection 500 at 0)
        park_expect(`OPC_SEND, 10'd105, 24'd100, 14'd77);
        park_expect(`OPC_SEND, 10'd500, 24'd5000, 14'd78);
        wait_drained;
        // Every slot up to the highest one committed is zeroed or holds its commit, and every slot
        // above it still holds its stale word.
        zero_mark = 0;
        for (i = 0; i < 2048; i = i + 1)
            if (golden_known[i])
                zero_mark = i + 1;
        zero_ok = zero_mark != 0;
        for (i = 0; i < 2048; i = i + 1) begin
            decode(sram[{10'd500, i[10:0]}]);
            if (i >= zero_mark ? sram[{10'd500, i[10:0]}] !== encode(make_word(`ST_ACKED, 14'd55, 2'd0, 2'd0))
                : golden_known[i] ? dec_out !== golden[i] : sram[{10'd500, i[10:0]}] !== 36'd0)
                zero_ok = 0;
        end
        if (!zero_ok)
            fail("connection 500's table not zeroed or not matching its commits");
        for (i = 0; i < 2048; i = i + 1) begin
            decode(sram[{10'd501, i[10:0]}]);
            if (golden_known[2048 + i] && dec_out !== golden[2048 + i])
                fail("connection 501's table does not match its commits");
        end
        if (cnt_behind != 1 || cnt_beyond != 1)
            fail("window drops not counted");
        $display("drain: %0d replays, %0d SRAM commits, %0d drops, %0d releases, %0d SRAM reads, %0d writes",
                 replays, sram_commits, drops, releases, sram_reads, sram_writes);
        if (expect_head != expect_tail)
            fail("entries left undrained");

        // EVICTION AND FILL
        // Connection 600's table: random words, a single-bit error at 200 and a double-bit error at
        // 100. Its trailing slot (PSN 0) is outstanding, so the ACK parked for it raises the demand.
        park_expect(`OPC_SEND, 10'd600, 24'd2047, 14'd500);  // zeroes the whole table, marks it valid
        wait_drained;
        for (i = 0; i < 2048; i = i + 1) begin
            word = make_word($urandom % 4, $urandom % 12288, i[11] ? 2'd3 : 2'd0, $urandom % 4);
            if (i == 0)
                word = make_word(`ST_OUTSTANDING, 14'd900, 2'd0, 2'd1);
            fill_source[i] = word;
            sram[{10'd600, i[10:0]}] = encode(word);
        end
        fill_source[0] = make_word(`ST_ACKED, 14'd900, 2'd0, 2'd1);      // after the parked ACK
        sram[{10'd600, 11'd200}] = sram[{10'd600, 11'd200}] ^ 36'h000000400;
        sram[{10'd600, 11'd100}] = sram[{10'd600, 11'd100}] ^ 36'h000030000;
        // Two sends of connection 105 go through its bank, so its highest PSN sent is 3777.
        park_expect(`OPC_SEND, 10'd105, 24'd3777, 14'd501);
        park_expect(`OPC_RESEND, 10'd105, 24'd3500, 14'd502);
        wait_drained;
        // Line 5's words: positions 3000 to 3009 acked in their epoch, 3010 outstanding, a bad
        // word at 3300.
        for (i = 0; i < 2048; i = i + 1) begin
            psn_pick = 3000 + i;
            word = make_word(i < 10 ? `ST_ACKED : `ST_OUTSTANDING, $urandom % 12288, psn_pick[12:11], 2'd0);
            line_before[psn_pick[10:0]] = word;
            slot_put(5'd5, psn_pick[10:0], word, i == 300);
        end

        // Every line but 5 stays busy; line 5 is held busy in steering for a while after removal.
        touch_mask = 24'hffffdf;
        touching = 1'b1;
        repeat (300) @(posedge clk);
        fill_psn_next = 0;
        park_expect(`OPC_ACK, 10'd600, 24'd0, 14'd0);
        t0 = cycle;
        while (!map_remove_valid && cycle - t0 < 20000)
            @(negedge clk);
        if (!map_remove_valid || map_remove_line != 5'd5)
            fail("line 5 not chosen for eviction");
        line_busy[5] = 1'b1;
        repeat (50) @(negedge clk);
        line_busy[5] = 1'b0;
        busy_release_cycle = cycle;
        t0 = cycle;
        while (evict_end_cycle < 0 && cycle - t0 < 40000)
            @(posedge clk);
        move_cycles = evict_end_cycle - evict_start_cycle;
        $display("evict and fill of line 5: %0d cycles from map_remove to map_insert, %0d from the end of line_busy",
                 move_cycles, evict_end_cycle - busy_release_cycle);
        repeat (10) @(posedge clk);
        if (fills_seen != 2048 || fills_before_quiet != 0)
            fail("fill count wrong or fills before the line was quiet");
        if (fill_whole != 1)
            fail("uncorrectable word not rebuilt with OP_WHOLE");
        if (!insert_ok || !scan_alloc_ok)
            fail("map insert or scan allocation wrong");
        fill_ok = 1;
        for (i = 0; i < 2048; i = i + 1) begin
            word = slot_get(5'd5, i[10:0]);
            if (i == 100) begin
                if (word !== {2'd0, 2'd0, 3'd0, `NO_HANDLE, 6'd0, `ST_REWOUND})
                    fill_ok = 0;
            end else if (word !== fill_source[i])
                fill_ok = 0;
        end
        if (!fill_ok)
            fail("filled line does not hold the incoming table");
        evict_ok = 1;
        for (i = 0; i < 2048; i = i + 1) begin
            decode(sram[{10'd105, i[10:0]}]);
            psn_pick = 3000 + ((i - 3000) & 2047);
            if (i == (3300 & 2047)) begin
                if (dec_out !== {2'd0, psn_pick[12:11], 3'd0, `NO_HANDLE, 6'd0, `ST_REWOUND})
                    evict_ok = 0;
            end else if (dec_status != 2'd0 || dec_out !== line_before[i])
                evict_ok = 0;
        end
        if (!evict_ok)
            fail("evicted words in the SRAM differ from the line");
        if (edge_model[105] != 24'd3010)
            fail("edge of the evicted connection not advanced over its acked slots");
        if (cnt_fill_corrected != 1 || cnt_fill_uncorrectable != 1 || cnt_evict_uncorrectable != 1
            || cnt_evictions != 1)
            fail("SECDED or eviction counters wrong");
        repeat (20) @(posedge clk);
        if (refs == 0 || ref_conn_seen[refs - 1] != 10'd105 || ref_psn_seen[refs - 1] != 24'd3010)
            fail("edge found at eviction not sent");

        // entries of the filled connection now replay into line 5
        park_expect(`OPC_ACK, 10'd600, 24'd5, 14'd0);
        park_expect(`OPC_SEND, 10'd105, 24'd3011, 14'd503);
        wait_drained;
        if (expect_head != expect_tail)
            fail("entries left after the fill");

        // PARK_AGE: a demand for connection 601 while every line stays busy
        park_expect(`OPC_SEND, 10'd601, 24'd0, 14'd600);
        wait_drained;
        // stale words above connection 601's zeroed mark, which its fill must not take
        for (i = 1; i < 2048; i = i + 1)
            sram[{10'd601, i[10:0]}] = encode(make_word(`ST_ACKED, 14'd77, 2'd0, 2'd0));
        touch_mask = 24'hffffff;
        demand_cycle = -1;
        xoff_rise = -1;
        xoff_fall = -1;
        evict_start_cycle = -1;
        fill_psn_next = 0;
        fills_seen = 0;
        fill_whole = 0;
        park_expect(`OPC_ACK, 10'd601, 24'd0, 14'd0);
        t0 = cycle;
        while (xoff_rise < 0 && cycle - t0 < 30 * TICK_CYCLES)
            @(posedge clk);
        if (xoff_rise < 0)
            fail("park_xoff not raised");
        else if (xoff_rise - demand_cycle < park_age * TICK_CYCLES || xoff_rise - demand_cycle > (park_age + 2) * TICK_CYCLES)
            fail("park_xoff not raised at PARK_AGE");
        repeat (3 * TICK_CYCLES) @(posedge clk);
        if (!park_xoff || evict_start_cycle >= 0)
            fail("eviction while every line was busy");
        touching = 1'b0;                  // the engines stop, lines go idle
        t0 = cycle;
        while (evict_start_cycle < 0 && cycle - t0 < 30 * TICK_CYCLES)
            @(posedge clk);
        if (xoff_fall != evict_start_cycle)
            fail("park_xoff not released when the eviction started");
        $display("park_xoff: raised %0d cycles after the demand (PARK_AGE %0d ticks of %0d), released at the eviction start",
                 xoff_rise - demand_cycle, park_age, TICK_CYCLES);
        // The fill makes free words without reads. In the run with random stalls the SRAM takes no
        // command for 300 cycles of the slot move, so the old words back up behind the banks.
        if (!ideal) begin
            while (dut.seq_state != 5) @(negedge clk);
            repeat (200) @(negedge clk);
            sram_hold = 1'b1;
            repeat (300) @(negedge clk);
            sram_hold = 1'b0;
        end
        while (!mon_evict_end) @(posedge clk);
        wait_drained;
        fill_ok = 1;
        for (i = 1; i < 2048; i = i + 1)
            if (slot_get(mon_evict_line, i[10:0]) !== 29'd0)
                fill_ok = 0;
        if (!fill_ok)
            fail("fill of a table zeroed below slot 1 took stale SRAM words");
        if (fill_reads_601 != 1)
            fail("fill of a table zeroed below slot 1 did not read slot 0 alone from the SRAM");
        $display("fill of connection 601, zeroed below slot 1: %0d SRAM reads", fill_reads_601);

        // BACKSTOP: connection 102 sends PSN 40 with its edge at 0, and nothing moves the edge
        backstop_cycle = -1;
        park_expect(`OPC_SEND, 10'd102, 24'd0, 14'd700);
        wait_drained;
        t0 = cycle;
        while (backstop_cycle < 0 && cycle - t0 < 3 * 256 * TICK_CYCLES)
            @(posedge clk);
        if (backstop_cycle < 0)
            fail("no backstop check for a stalled trailing slot");
        $display("backstop: CHECK of connection 102 at its edge %0d, %0d cycles after the send",
                 last_bs[`OP_PSN], backstop_cycle - t0);

        // SRAM WORD ERRORS IN READ-MODIFY-WRITES: one bit flipped at PSN 20 of connection 501, two
        // at PSN 21
        park_expect(`OPC_SEND, 10'd501, 24'd20, 14'd1100);
        park_expect(`OPC_SEND, 10'd501, 24'd21, 14'd1101);
        wait_drained;
        sram[{10'd501, 11'd20}] = sram[{10'd501, 11'd20}] ^ 36'h000000010;
        sram[{10'd501, 11'd21}] = sram[{10'd501, 11'd21}] ^ 36'h000300000;
        golden_known[2048 + 21] = 1'b0;
        park_expect(`OPC_ACK, 10'd501, 24'd20, 14'd0);
        park_expect(`OPC_ACK, 10'd501, 24'd21, 14'd0);
        wait_drained;
        if (cnt_rmw_corrected != 1 || cnt_rmw_uncorrectable != 1)
            fail("SRAM read-modify-write SECDED counts wrong");
        decode(sram[{10'd501, 11'd21}]);
        if (dec_status != 2'd0 || dec_out !== {2'd0, 2'd0, 3'd0, 14'd0, 6'b010101, `ST_ACKED})
            fail("uncorrectable word not decided as a free slot and written back");
        $display("SRAM read-modify-write: %0d corrected, %0d uncorrectable", cnt_rmw_corrected, cnt_rmw_uncorrectable);

        // REWIND IN THE SRAM: the slot of connection 500 at PSN 9 holds a live handle after a send
        park_expect(`OPC_SEND, 10'd500, 24'd9, 14'd1234);
        wait_drained;
        requests = 0;
        releases = 0;
        begin : rewind_case
            reg [83:0] rewind;
            rewind = 84'd0;
            rewind[`OP_CODE]       = `OPC_REWIND;
            rewind[`OP_PSN]        = 24'd9;
            rewind[`OP_PATH]       = 6'd0;
            rewind[`OP_LINK]       = 2'd2;
            rewind[`OP_CONN]       = 10'd500;
            rewind[`OP_HANDLE]     = 14'd4321;
            rewind[`OP_RING]       = 2'd3;
            rewind[`OP_OLD_HANDLE] = golden[9][`SLOT_HANDLE];
            rewind[`OP_OLD_RING]   = golden[9][`SLOT_RING];
            mb_queue[mb_tail % 1024] = rewind;
            mb_tail = mb_tail + 1;
            expect_entry(rewind);
            expect_mb[(expect_tail - 1) % 1024] = mb_tail - 1;
            t0 = cycle;
            while (!req_valid && cycle - t0 < 2000)
                @(posedge clk);
            if (!req_valid || req_conn != 10'd500 || req_psn != 24'd9 || req_ring != 2'd3
                || req_handle != 14'd4321 || req_link != 2'd2 || mon_sp_decision != `DEC_REWOUND
                || !rel_valid || rel_handle != 14'd1234)
                fail("SRAM-path rewind did not act, request and release the old handle");
        end
        wait_drained;

        // DIRECT REWIND PORT: a rewind of connection 500 whose old handle the slot no longer holds
        // skips, hands its new handle back and reports the old one as a possible orphan. A rewind of
        // cached connection 103 goes to its bank, not marked as a replay.
        begin : direct_case
            reg [83:0] rewind;
            rewind = 84'd0;
            rewind[`OP_CODE]       = `OPC_REWIND;
            rewind[`OP_PSN]        = 24'd9;
            rewind[`OP_LINK]       = 2'd1;
            rewind[`OP_CONN]       = 10'd500;
            rewind[`OP_HANDLE]     = 14'd4400;
            rewind[`OP_RING]       = 2'd1;
            rewind[`OP_OLD_HANDLE] = 14'd1234;     // replaced by the rewind above
            rewind[`OP_OLD_RING]   = 2'd1;
            expect_entry(rewind);
            @(negedge clk) begin
                drw_valid = 1'b1;
                drw_op    = rewind;
            end
            t0 = cycle;
            while (!drw_ready && cycle - t0 < 200) @(posedge clk);
            @(negedge clk) drw_valid = 1'b0;
            t0 = cycle;
            while (!orphan_valid && cycle - t0 < 2000) @(posedge clk);
            if (!orphan_valid || orphan_handle != 14'd1234 || orphan_ring != 2'd1
                || mon_sp_decision != `DEC_REWIND_SKIP || !rel_valid || rel_handle != 14'd4400)
                fail("skipped rewind did not hand back its handle and report the orphan");
            wait_drained;
            rewind[`OP_CONN]       = 10'd103;
            rewind[`OP_PSN]        = 24'd2;
            expect_entry(rewind);
            @(negedge clk) begin
                drw_valid = 1'b1;
                drw_op    = rewind;
            end
            t0 = cycle;
            while (!drw_ready && cycle - t0 < 200) @(posedge clk);
            @(negedge clk) drw_valid = 1'b0;
            while (!aux_valid[2] && cycle - t0 < 200) @(posedge clk);
            if (!aux_valid[2] || aux_op[84*2 + `OP_REPLAY] || aux_op[84*2 + 3 +: 5] != line_of[103])
                fail("direct rewind of a cached connection not sent to its bank as it came");
            wait_drained;
        end

        // REPLAY CREDIT: a parked rewind of cached connection 103 waits for replay_ok of its link
        @(negedge clk) replay_ok = 4'b1101;
        t0 = tb_takes;
        k = replays;
        begin : credit_case
            reg [83:0] rewind;
            rewind = 84'd0;
            rewind[`OP_CODE]   = `OPC_REWIND;
            rewind[`OP_PSN]    = 24'd6;
            rewind[`OP_LINK]   = 2'd1;
            rewind[`OP_CONN]   = 10'd103;
            rewind[`OP_HANDLE] = 14'd4500;
            rewind[`OP_REPLAY] = 1'b1;
            mb_queue[mb_tail % 1024] = rewind;
            mb_tail = mb_tail + 1;
            expect_entry(rewind);
            expect_mb[(expect_tail - 1) % 1024] = mb_tail - 1;
        end
        park_expect(`OPC_SEND, 10'd104, 24'd7, 14'd4501);
        repeat (200) @(posedge clk);
        if (replays != k || tb_takes != t0)
            fail("parked rewind replayed or credit taken without replay_ok");
        @(negedge clk) replay_ok = 4'hf;
        wait_drained;
        if (replays != k + 2 || tb_takes != t0 + 1)
            fail("parked rewind not replayed with one credit taken");
        $display("replay credit: rewind held 200 cycles without replay_ok, %0d credit taken on link 1", tb_takes - t0);

        // DRAIN RATE: 256 uncached entries of connections 500 and 501 in the window. A send above
        // the window first zeroes the words below it, so that the rate is that of slots which
        // have been written, and not that of the zeroing.
        park_expect(`OPC_SEND, 10'd500, 24'd600, 14'd4998);
        park_expect(`OPC_SEND, 10'd501, 24'd600, 14'd4999);
        wait_drained;
        k = sram_commits;
        for (n = 0; n < 256; n = n + 1)
            park_expect(n % 3 == 2 ? `OPC_ACK : `OPC_SEND, n % 2 ? 10'd501 : 10'd500, 24'd300 + n, 14'd5000 + n);
        t0 = cycle;
        while (sram_commits - k < 256 && cycle - t0 < 20000) @(posedge clk);
        rate_drain = 256.0 * 80.0 / (cycle - t0);
        $display("drain rate: 256 uncached entries in %0d cycles, %0.2f M/s", cycle - t0, rate_drain);
        if (ideal && rate_drain < 25.88)
            fail("drain rate below 25.88 M/s with the SRAM free");
        wait_drained;

        // DIRECT REWIND RATE: 256 rewinds of connection 500 on the direct port, each skips
        k = sram_commits;
        t0 = cycle;
        for (n = 0; n < 256; n = n + 1) begin : direct_stream
            reg [83:0] rewind;
            rewind = 84'd0;
            rewind[`OP_CODE]       = `OPC_REWIND;
            rewind[`OP_PSN]        = 24'd600 + n;
            rewind[`OP_LINK]       = n % 4;
            rewind[`OP_CONN]       = 10'd500;
            rewind[`OP_HANDLE]     = 14'd6000 + n;
            rewind[`OP_RING]       = n % 4;
            rewind[`OP_OLD_HANDLE] = 14'd3;
            expect_entry(rewind);
            @(negedge clk) begin
                drw_valid = 1'b1;
                drw_op    = rewind;
            end
            @(posedge clk);
            while (!drw_ready) @(posedge clk);
        end
        @(negedge clk) drw_valid = 1'b0;
        while (sram_commits - k < 256 && cycle - t0 < 20000) @(posedge clk);
        rate_direct = 256.0 * 80.0 / (cycle - t0);
        $display("direct rewind rate: 256 rewinds in %0d cycles, %0.2f M/s", cycle - t0, rate_direct);
        if (ideal && rate_direct < 25.88)
            fail("direct rewind rate below 25.88 M/s with the SRAM free");
        wait_drained;
        repeat (10) @(posedge clk);
        if (mb_done_index != done_model % 1024)
            fail("mb_done_index short of the entries finished");
        $display("mb_done_index: %0d entries, at most %0d behind the finished entries", done_model, done_lag_max);
        if (ideal && slot_move_cycles > 3744)
            fail("slot moves of a line took more than 3,744 cycles");

        // R3-5: the scheduler routed the last updates of connections 7 and 8 to link 1 and of
        // connection 9 to link 2. Link 1 then dies, and one walker pass resends 7 and 8 preferring
        // link 1, and nothing else.
        @(negedge clk) begin
            route_valid = 1'b1;
            route_conn  = 10'd7;
            route_link  = 2'd1;
        end
        @(negedge clk) route_conn = 10'd8;
        @(negedge clk) begin
            route_conn = 10'd9;
            route_link = 2'd2;
        end
        @(negedge clk) route_valid = 1'b0;
        repeat (4) @(posedge clk);
        resent_unrouted = 1'b0;
        resent_routed   = 1'b0;
        resent_tagged   = 1'b0;
        t0 = refs;
        @(negedge clk) begin
            link_live = 4'b1101;
            link_dead = 4'b0010;
        end
        @(negedge clk) link_dead = 4'b0000;
        repeat (1100) @(posedge clk);
        $display("link 1 dead: %0d edges resent, connections 7 %0d, 8 %0d (link %0d), 9 %0d", refs - t0,
                 resent_unrouted, resent_routed, resent_link, resent_tagged);
        if (!resent_unrouted || !resent_routed || resent_link != 2'd1)
            fail("a last update routed to the dead link was not resent from that link within one pass");
        if (resent_tagged || refs - t0 != 2)
            fail("an edge was resent whose last update did not go to the dead link");

        // SRAM SCRUB
        // Connections 2 and 3 get valid tables by a send at their last slot, which zeroes the
        // slots below. An ACK of connection 3's outstanding trailing slot then fills it into a line.
        scrub_at = {10'd2, 11'd2047};
        park_expect(`OPC_SEND, 10'd2, 24'd2047, 14'd7000);
        park_expect(`OPC_SEND, 10'd3, 24'd2047, 14'd7001);
        park_expect(`OPC_SEND, 10'd3, 24'd0, 14'd7002);
        wait_drained;
        evict_end_cycle = -1;
        park_expect(`OPC_ACK, 10'd3, 24'd0, 14'd0);
        t0 = cycle;
        while (evict_end_cycle < 0 && cycle - t0 < 20000)
            @(posedge clk);
        wait_drained;
        if (line_of[3] < 0 || dut.table_mem[3] !== 1'b1)
            fail("connection 3 not cached with a valid table");

        // Connection 2's first 64 words are written, slot 5 with one bit flipped and slot 9 with
        // two. Connections 0 and 1 have no valid table, so the scrub starts at slot 0 of
        // connection 2 after 4,096 skipped words.
        for (i = 0; i < 64; i = i + 1) begin
            scrub_word[i] = make_word(`ST_FREE, 14'd100 + i, i[1:0], i[3:2]);
            sram[{10'd2, i[10:0]}] = encode(scrub_word[i]);
        end
        sram[{10'd2, 11'd5}] = sram[{10'd2, 11'd5}] ^ 36'h000000080;
        sram[{10'd2, 11'd9}] = sram[{10'd2, 11'd9}] ^ 36'h000060000;
        scrub_bad = sram[{10'd2, 11'd9}];
        sram[{10'd2, 11'd21}] = sram[{10'd2, 11'd21}] ^ 36'h000000004;
        sram[{10'd2, 11'd26}] = sram[{10'd2, 11'd26}] ^ 36'h000400000;
        zone_writes = 0;
        k = sram_commits;
        n = releases + requests;
        @(negedge clk) scrub_enable = 1'b1;
        t0 = cycle;
        begin : scrub_first
            while (!dut.scrub_accept && cycle - t0 < 4400)
                @(posedge clk);
            if (!dut.scrub_accept || scrub_position != {10'd2, 11'd0})
                fail("scrub did not start at connection 2");
            else if (cycle - t0 < 4096 || cycle - t0 > 4110)
                fail("skipped words did not take one cycle each");
            $display("scrub: first word of connection 2 taken %0d cycles after the enable", cycle - t0);
        end
        for (i = 1; i < 16; i = i + 1)
            scrub_wait_take({10'd2, i[10:0]});
        repeat (40) @(posedge clk);
        if (scrub_corrected != 1 || sram[{10'd2, 11'd5}] !== encode(scrub_word[5]))
            fail("scrub did not write back the corrected word");
        if (scrub_uncorrectable != 1 || scrub_error_address != {10'd2, 11'd9} || scrub_pulses != 1
            || sram[{10'd2, 11'd9}] !== scrub_bad)
            fail("uncorrectable word not counted and reported, or written");
        if (zone_writes != 1)
            fail("scrub wrote a word it read clean");
        if (sram_commits != k || releases + requests != n)
            fail("scrub words committed, released or requested");
        $display("scrub: 16 words read, %0d corrected, %0d uncorrectable at %0h, %0d writes",
                 scrub_corrected, scrub_uncorrectable, scrub_error_address, zone_writes);

        // three words at SCRUB_INTERVAL 3
        @(negedge clk) scrub_interval = 8'd3;
        scrub_wait_take({10'd2, 11'd16});
        scrub_wait_take({10'd2, 11'd17});
        scrub_wait_take({10'd2, 11'd18});
        scrub_interval = 8'd1;
        scrub_wait_take({10'd2, 11'd19});
        scrub_pacing = 1'b0;
        if (scrub_gap_wrong != 0)
            fail("scrub words not one SCRUB_INTERVAL apart");

        // A drain entry holds slot 20 while the SRAM is stalled. The scrub must skip the word,
        // so its write-back of slot 21 lands after the drain's own write of slot 20.
        while (dut.entry_valid != 8'd0) @(negedge clk);
        sram_hold = 1'b1;
        scrub_at = {10'd2, 11'd20};
        commit_seen = 0;
        park_expect(`OPC_ACK, 10'd2, 24'd20, 14'd0);
        scrub_wait_take({10'd2, 11'd21});
        repeat (100) @(negedge clk);
        sram_hold = 1'b0;
        rmw_quiet;
        decode(sram[{10'd2, 11'd20}]);
        if (commit_seen != 1 || dec_status != 2'd0 || dec_out !== commit_new)
            fail("drain's read-modify-write of a skipped scrub word lost");

        // The scrub holds slot 26, with one bit flipped, while the SRAM is stalled. A drain entry
        // for the same word waits until the corrected word is written, and reads it clean.
        scrub_wait_for({10'd2, 11'd26});
        sram_hold = 1'b1;
        scrub_at = {10'd2, 11'd26};
        commit_seen = 0;
        park_expect(`OPC_ACK, 10'd2, 24'd26, 14'd0);
        repeat (100) @(negedge clk);
        sram_hold = 1'b0;
        rmw_quiet;
        decode(sram[{10'd2, 11'd26}]);
        if (commit_seen != 1 || commit_ecc != 2'd0 || commit_old !== scrub_word[26]
            || dec_status != 2'd0 || dec_out !== commit_new)
            fail("drain's read-modify-write of a word held by the scrub did not wait for it");
        if (scrub_corrected != 3)
            fail("scrub corrections of slots 21 and 26 not counted");

        // skips of cached connection 3, whose table is valid, and the end of a pass
        @(negedge clk) scrub_enable = 1'b0;
        while (dut.entry_valid != 8'd0) @(negedge clk);
        k = scrub_takes;
        dut.scrub_position = {10'd3, 11'd2000};
        repeat (3) @(negedge clk);
        scrub_enable = 1'b1;
        repeat (100) @(negedge clk);
        scrub_enable = 1'b0;
        if (scrub_takes != k)
            fail("scrub read a word of a cached connection");
        if (scrub_position < {10'd4, 11'd40} || scrub_position > {10'd4, 11'd60})
            fail("scrub did not skip a cached connection at one word a cycle");
        dut.scrub_position = {10'd1023, 11'd2040};
        repeat (3) @(negedge clk);
        scrub_enable = 1'b1;
        repeat (20) @(negedge clk);
        scrub_enable = 1'b0;
        @(negedge clk);
        k = scrub_position;
        repeat (20) @(negedge clk);
        if (scrub_passes != 1 || scrub_position[20:11] != 10'd0 || scrub_position == 21'd0)
            fail("scrub pass not counted at the end of the address range");
        if (scrub_position != k)
            fail("scrub moved while disabled");
        $display("scrub: %0d words taken, %0d corrected, pass %0d, position %0h", scrub_takes, scrub_corrected,
                 scrub_passes, scrub_position);

        // EVICT_IDLE AT THE TOP OF ITS RANGE
        // A demand for connection 602 while every line is busy. With EVICT_IDLE 255 a line becomes
        // evictable on the 256th tick after its last event, which is at least 255 whole ticks.
        evict_idle = 8'd255;
        touch_mask = 24'hffffff;
        touching = 1'b1;
        park_expect(`OPC_SEND, 10'd602, 24'd0, 14'd800);
        wait_drained;
        evict_start_cycle = -1;
        fill_psn_next = 0;
        park_expect(`OPC_ACK, 10'd602, 24'd0, 14'd0);
        wait_drained;
        @(negedge clk) touching = 1'b0;
        t0 = cycle;
        while (evict_start_cycle < 0 && cycle - t0 < 300 * TICK_CYCLES)
            @(posedge clk);
        if (evict_start_cycle < 0)
            fail("no line evictable 300 ticks after the last event with EVICT_IDLE 255");
        else begin
            $display("EVICT_IDLE 255: line %0d evicted %0d ticks after its last event", mon_evict_line,
                     idle_at_evict);
            // The line's own count starts when the bank reports the touch, a few cycles after the
            // testbench's count, so a tick in between shows here as the 257th.
            if (idle_at_evict < 256 || idle_at_evict > 257)
                fail("eviction not on the 256th tick after the line's last event");
            while (!mon_evict_end) @(posedge clk);
            wait_drained;
        end
        evict_idle = 8'd3;

        $display("%0d context reads checked, %0d backstops, %0d refresh-port updates, %0d evictions",
                 ctx_checks, backstops, refs, evictions_checked);
        if (errors != 0) begin
            $display("FAIL tb_conn_cache: %0d errors", errors);
            $fatal(1, "FAIL");
        end
        $display("PASS tb_conn_cache");
        $finish;
    end

    initial begin
        #40_000_000;
        $display("ERROR time-out");
        $display("FAIL tb_conn_cache: time-out");
        $fatal(1, "FAIL");
    end

endmodule
