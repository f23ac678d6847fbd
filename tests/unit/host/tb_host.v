// Testbench of the host port: qspi_target and host_regs against a QSPI host model.
`timescale 1ns/1ps

module tb_host;

    localparam EVENTS     = 60;
    localparam COUNTERS   = 48;
    localparam RESET_WAIT = 112;

    localparam [7:0] OP_READ   = 8'hEB;
    localparam [7:0] OP_WRITE  = 8'h38;
    localparam [7:0] OP_STATUS = 8'h05;

    localparam real SCK_INSERTION = 4.0;    // pin to the port's flops
    localparam real OUTPUT_DELAY  = 4.0;    // port flop to the host's pin

    integer failures = 0;
    integer checks   = 0;
    integer seed     = 1;

    task fail(input [8*24-1:0] name, input [8*96-1:0] message);
        begin
            failures = failures + 1;
            $display("FAIL %0s: %0s at %0t", name, message, $time);
        end
    endtask

    // CLOCKS AND RESETS
    reg  core_clk = 1'b0;
    real core_half = 6.25;
    reg  core_rst = 1'b1;
    reg  banks_ready = 1'b0;
    real core_phase;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        core_phase = 1.0 + ($unsigned($random(seed)) % 1000) / 100.0;
        #(core_phase);
        forever #(core_half) core_clk = ~core_clk;
    end

    // HOST PINS
    reg        qspi_sck = 1'b0;
    reg        qspi_cs_n = 1'b0;
    reg  [3:0] host_drive = 4'h0;
    reg  [3:0] host_oe = 4'h0;
    wire [3:0] io_bus;
    wire       sck_port;
    wire [3:0] port_out;
    wire       port_oe;
    wire [3:0] pin_out;
    wire       pin_oe;

    assign #(SCK_INSERTION) sck_port = qspi_sck;
    assign #(OUTPUT_DELAY) pin_out = port_out;
    assign #(OUTPUT_DELAY) pin_oe  = port_oe;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_pin
            assign io_bus[b] = host_oe[b] ? host_drive[b] : 1'bz;
            assign io_bus[b] = pin_oe ? pin_out[b] : 1'bz;
        end
    endgenerate

    // DEVICE
    wire        request_toggle, request_write;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire        answer_toggle, core_ready, irq_active, irq_n;
    wire [31:0] answer_data;

    reg  [3:0]        link_up = 4'h0;
    reg  [3:0]        peer_xoff = 4'h0;
    reg  [3:0]        our_xoff = 4'h0;
    reg               miss_xoff = 1'b0;
    reg               park_xoff = 1'b0;
    reg               sram_up = 1'b0;
    reg  [EVENTS-1:0] count_event = {EVENTS{1'b0}};
    reg  [2:0]        irq_extra = 3'd0;

    wire        ext_valid, ext_write;
    wire [15:0] ext_address;
    wire [31:0] ext_write_data;
    reg  [31:0] ext_read_data = 32'd0;

    wire        timeouts_enable;
    wire [7:0]  control_upper;
    wire [5:0]  tick_us;
    wire [7:0]  handle_timeout, path_silence, trail_timeout, edge_refresh, park_age, evict_idle;
    wire [3:0]  xoff_request, link_reset;
    wire [7:0]  scrub_interval;
    reg  [31:0] scrub_corrected = 32'h00000003, scrub_uncorrectable = 32'h00000002, scrub_passes = 32'h00000005;
    reg  [20:0] scrub_error_address = 21'h1ABCDE, scrub_position = 21'h0F0F0F;

    qspi_target u_target (
        .qspi_sck(sck_port), .qspi_cs_n(qspi_cs_n), .io_in(io_bus), .io_out(port_out), .io_oe(port_oe),
        .core_ready(core_ready), .irq_active(irq_active),
        .request_toggle(request_toggle), .request_write(request_write),
        .request_address(request_address), .request_data(request_data),
        .answer_toggle(answer_toggle), .answer_data(answer_data)
    );

    host_regs #(.LINK_RESET_WAIT(RESET_WAIT), .EVENTS(EVENTS)) u_regs (
        .core_clk(core_clk), .core_rst(core_rst),
        .request_toggle(request_toggle), .request_write(request_write),
        .request_address(request_address), .request_data(request_data),
        .answer_toggle(answer_toggle), .answer_data(answer_data),
        .core_ready(core_ready), .irq_active(irq_active),
        .banks_ready(banks_ready), .link_up(link_up), .peer_xoff(peer_xoff), .our_xoff(our_xoff),
        .miss_xoff(miss_xoff), .park_xoff(park_xoff), .sram_up(sram_up),
        .count_event(count_event), .irq_extra(irq_extra),
        .scrub_corrected(scrub_corrected), .scrub_uncorrectable(scrub_uncorrectable),
        .scrub_error_address(scrub_error_address), .scrub_position(scrub_position),
        .scrub_passes(scrub_passes),
        .ext_valid(ext_valid), .ext_write(ext_write), .ext_address(ext_address),
        .ext_write_data(ext_write_data), .ext_read_data(ext_read_data),
        .timeouts_enable(timeouts_enable), .control_upper(control_upper), .tick_us(tick_us),
        .handle_timeout(handle_timeout), .path_silence(path_silence), .trail_timeout(trail_timeout),
        .edge_refresh(edge_refresh), .park_age(park_age), .evict_idle(evict_idle),
        .scrub_interval(scrub_interval), .xoff_request(xoff_request), .link_reset(link_reset), .irq_n(irq_n)
    );

    wire tick, age_tick;

    core_timers u_timers (
        .clk(core_clk), .rst(core_rst), .tick_us(tick_us), .xoff_held(1'b0),
        .tick(tick), .age_tick(age_tick)
    );

    // LATER UNIT ON THE EXTERNAL PORT
    reg [31:0] ext_memory [0:15];
    integer e;

    initial
        for (e = 0; e < 16; e = e + 1)
            ext_memory[e] = 32'hE0000000 + e;

    always @(posedge core_clk) begin
        if (ext_valid && ext_write)
            ext_memory[ext_address[3:0]] <= ext_write_data;
        if (ext_valid)
            ext_read_data <= ext_address[15:4] == 12'h080 ? ext_memory[ext_address[3:0]] : 32'hDEADBEEF;
    end

    // TRAFFIC AND COUNTER MODEL
    // The model adds every pulse it drives and derives relocks and XOFF time from the levels it
    // drives, in the same order as host_regs, so the counts agree once traffic stops.
    reg  [31:0] expected [0:COUNTERS-1];
    integer     xoff_cycles [0:3];
    integer     held_cycles [0:3];
    reg         traffic = 1'b0;
    reg         traffic_levels = 1'b0;
    integer     pulse_rate = 20;            // percent per event bit and cycle
    integer     c, k, i;

    function integer counter_of_event;
        input integer bit_index;
        begin
            if (bit_index < 4)        counter_of_event = 8 * bit_index + 0;
            else if (bit_index < 8)   counter_of_event = 8 * (bit_index - 4) + 1;
            else if (bit_index < 12)  counter_of_event = 8 * (bit_index - 8) + 2;
            else if (bit_index < 16)  counter_of_event = 8 * (bit_index - 12) + 6;
            else if (bit_index < 20)  counter_of_event = 8 * (bit_index - 16) + 7;
            else if (bit_index == 20) counter_of_event = 32;
            else if (bit_index < 25)  counter_of_event = 33;
            else if (bit_index < 30)  counter_of_event = 34;
            else if (bit_index < 36)  counter_of_event = 35 + (bit_index - 30);
            else if (bit_index < 40)  counter_of_event = 41;
            else if (bit_index < 44)  counter_of_event = 42;
            else if (bit_index < 47)  counter_of_event = 43;
            else if (bit_index < 50)  counter_of_event = 44;
            else if (bit_index < 54)  counter_of_event = 45;
            else if (bit_index < 58)  counter_of_event = 46;
            else if (bit_index == 58) counter_of_event = 47;
            else                      counter_of_event = 45;
        end
    endfunction

    task clear_model;
        begin
            for (c = 0; c < COUNTERS; c = c + 1)
                expected[c] = 32'd0;
            for (k = 0; k < 4; k = k + 1) begin
                xoff_cycles[k] = 0;
                held_cycles[k] = 0;
            end
        end
    endtask

    initial clear_model;

    // The model looks at the inputs on the falling edge, where they hold the values host_regs
    // takes on the next rising edge.
    reg [3:0] link_up_model = 4'h0;

    always @(negedge core_clk) begin
        for (i = 0; i < EVENTS; i = i + 1)
            if (count_event[i])
                expected[counter_of_event(i)] = expected[counter_of_event(i)] + 1;
        for (k = 0; k < 4; k = k + 1) begin
            if (link_up[k] && !link_up_model[k])
                expected[8 * k + 3] = expected[8 * k + 3] + 1;
            link_up_model[k] = link_up[k];
            if (our_xoff[k]) begin
                xoff_cycles[k] = xoff_cycles[k] + 1;
                if (xoff_cycles[k] == 80) begin
                    xoff_cycles[k] = 0;
                    expected[8 * k + 4] = expected[8 * k + 4] + 1;
                end
            end
            if (peer_xoff[k]) begin
                held_cycles[k] = held_cycles[k] + 1;
                if (held_cycles[k] == 80) begin
                    held_cycles[k] = 0;
                    expected[8 * k + 5] = expected[8 * k + 5] + 1;
                end
            end
        end
    end

    integer r;

    always @(posedge core_clk) begin
        if (traffic)
            for (r = 0; r < EVENTS; r = r + 1)
                count_event[r] <= ($unsigned($random(seed)) % 100) < pulse_rate;

        if (traffic_levels) begin
            for (r = 0; r < 4; r = r + 1) begin
                if ($unsigned($random(seed)) % 50 == 0)
                    link_up[r] <= ~link_up[r];
                if ($unsigned($random(seed)) % 40 == 0)
                    our_xoff[r] <= ~our_xoff[r];
                if ($unsigned($random(seed)) % 40 == 0)
                    peer_xoff[r] <= ~peer_xoff[r];
            end
        end
    end

    // QSPI HOST MODEL
    // The host changes its outputs after the falling edge and samples on the rising edge. SCK
    // stops low between transactions.
    real    half = 10.0;
    real    cs_setup = 10.0;
    real    cs_gap = 40.0;
    integer host_edges;
    integer drive_from;                 // first edge at which the port may drive
    reg [31:0] read_buffer [0:63];
    reg [7:0]  last_response;
    reg [7:0]  last_status;
    real       last_data_edge;
    reg        abort_after_address = 1'b0;

    task sck_cycle(input [3:0] drive, input [3:0] enable, output [3:0] sampled);
        begin
            host_drive = drive;
            host_oe    = enable;
            #(half);
            qspi_sck = 1'b1;
            sampled  = io_bus;
            host_edges = host_edges + 1;
            #(half);
            qspi_sck = 1'b0;
        end
    endtask

    task begin_transaction(input [7:0] opcode);
        reg [3:0] sampled;
        integer n;
        begin
            host_edges = 0;
            qspi_cs_n  = 1'b0;
            host_oe    = 4'b0001;
            host_drive = {3'b000, opcode[7]};
            #(cs_setup);
            qspi_sck   = 1'b1;
            host_edges = 1;
            #(half);
            qspi_sck = 1'b0;
            for (n = 6; n >= 0; n = n - 1)
                sck_cycle({3'b000, opcode[n]}, 4'b0001, sampled);
        end
    endtask

    task end_transaction;
        begin
            host_oe = 4'h0;
            #(half);
            qspi_cs_n = 1'b1;
            #(cs_gap);
        end
    endtask

    task qspi_read(input [15:0] address, input integer words);
        reg [3:0]  sampled;
        reg [31:0] word;
        integer n, w;
        begin
            drive_from = 20;
            begin_transaction(OP_READ);
            for (n = 3; n >= 0; n = n - 1)
                sck_cycle(address[4*n +: 4], 4'b1111, sampled);
            for (n = 0; n < 8; n = n + 1)
                sck_cycle(4'h0, 4'h0, sampled);
            sck_cycle(4'h0, 4'h0, sampled);
            last_response[7:4] = sampled;
            sck_cycle(4'h0, 4'h0, sampled);
            last_response[3:0] = sampled;
            for (w = 0; w < words; w = w + 1) begin
                for (n = 0; n < 8; n = n + 1) begin
                    sck_cycle(4'h0, 4'h0, sampled);
                    word = {word[27:0], sampled};
                end
                read_buffer[w] = word;
            end
            end_transaction;
        end
    endtask

    task qspi_write(input [15:0] address, input integer words);
        reg [3:0] sampled;
        integer n, w;
        begin
            drive_from = 1000000;
            begin_transaction(OP_WRITE);
            for (n = 3; n >= 0; n = n - 1)
                sck_cycle(address[4*n +: 4], 4'b1111, sampled);
            for (w = 0; w < words; w = w + 1)
                for (n = 7; n >= 0; n = n - 1) begin
                    sck_cycle(read_buffer[w][4*n +: 4], 4'b1111, sampled);
                    last_data_edge = $realtime - half;
                end
            end_transaction;
        end
    endtask

    task qspi_status;
        reg [3:0] sampled;
        begin
            drive_from = 10;
            begin_transaction(OP_STATUS);
            sck_cycle(4'h0, 4'h0, sampled);
            sck_cycle(4'h0, 4'h0, sampled);
            sck_cycle(4'h0, 4'h0, sampled);
            last_status[7:4] = sampled;
            sck_cycle(4'h0, 4'h0, sampled);
            last_status[3:0] = sampled;
            end_transaction;
        end
    endtask

    task read_one(input [15:0] address, output [31:0] value);
        begin
            qspi_read(address, 1);
            value = read_buffer[0];
        end
    endtask

    task write_one(input [15:0] address, input [31:0] value);
        begin
            read_buffer[0] = value;
            qspi_write(address, 1);
        end
    endtask

    task expect_read(input [15:0] address, input [31:0] value, input [8*24-1:0] name);
        reg [31:0] got;
        begin
            checks = checks + 1;
            read_one(address, got);
            if (last_response !== 8'h00 || got !== value)
                $display("FAIL %0s: address %h response %h read %h, expected %h at %0t",
                         name, address, last_response, got, value, $time);
            if (last_response !== 8'h00 || got !== value)
                failures = failures + 1;
        end
    endtask

    task expect_not_ready(input [15:0] address, input [8*24-1:0] name);
        begin
            checks = checks + 1;
            qspi_read(address, 2);
            if (last_response !== 8'hFF || read_buffer[0] !== 32'hFFFFFFFF ||
                read_buffer[1] !== 32'hFFFFFFFF) begin
                $display("FAIL %0s: response %h data %h %h while not ready at %0t",
                         name, last_response, read_buffer[0], read_buffer[1], $time);
                failures = failures + 1;
            end
        end
    endtask

    // PIN CHECKS
    always @(posedge qspi_sck)
        if (pin_oe === 1'b1 && host_edges < drive_from) begin
            failures = failures + 1;
            $display("FAIL DRIVE: port drives IO before edge %0d (edge %0d) at %0t",
                     drive_from, host_edges, $time);
        end

    always @(*)
        if (pin_oe === 1'b1 && host_oe != 4'h0) begin
            failures = failures + 1;
            $display("FAIL CONTENTION: host and port both drive IO at %0t", $time);
        end

    always @(posedge qspi_cs_n) begin
        #(OUTPUT_DELAY + 0.5);
        if (pin_oe !== 1'b0) begin
            failures = failures + 1;
            $display("FAIL RELEASE: IO still driven after CS_N rose at %0t", $time);
        end
    end

    // ACCESS SPACING
    // The pending counts of host_regs are sized for register accesses at least 5 core cycles
    // apart. The largest count the update engine takes is reported.
    integer access_since = 1000;
    integer access_closest = 1000;
    integer taken_most = 0;

    always @(posedge core_clk) begin
        access_since = access_since + 1;
        if (u_regs.access_valid === 1'b1) begin
            if (access_since < access_closest)
                access_closest = access_since;
            if (access_since < 5) begin
                failures = failures + 1;
                $display("FAIL ACCESS_SPACING: accesses %0d core cycles apart at %0t", access_since,
                         $time);
            end
            access_since = 0;
        end
        if (u_regs.taken > taken_most)
            taken_most = u_regs.taken;
    end

    // FETCH TIME
    // From the request toggle to its answer at 80 MHz. At 50 MHz the answer must reach the port's
    // synchronizer within 6 SCK periods (120 ns) of the request.
    real request_time = 0.0;
    real fetch_longest = 0.0;

    always @(request_toggle)
        request_time = $realtime;

    always @(answer_toggle)
        if (core_half == 6.25 && core_ready === 1'b1 && answer_toggle === request_toggle &&
            $realtime - request_time > fetch_longest)
            fetch_longest = $realtime - request_time;

    // TICK INTERVALS
    real tick_times [0:7];
    integer tick_index = 0;

    always @(posedge core_clk)
        if (tick) begin
            tick_times[tick_index % 8] = $realtime;
            tick_index = tick_index + 1;
        end

    // TESTS
    reg [31:0] value;
    reg [31:0] bound_low, bound_high;
    integer    t, sweep;
    real       periods [0:6];

    task core_cycles(input integer cycles);
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1)
                @(posedge core_clk);
        end
    endtask

    task quiesce;
        begin
            traffic        = 1'b0;
            traffic_levels = 1'b0;
            core_cycles(2);
            count_event <= {EVENTS{1'b0}};
            our_xoff    <= 4'h0;
            peer_xoff   <= 4'h0;
            link_up     <= 4'h0;
            core_cycles(8);
        end
    endtask

    task check_counters(input [8*24-1:0] name);
        begin
            qspi_read(16'h0100, 64);
            for (c = 0; c < 32; c = c + 1) begin
                checks = checks + 1;
                if (last_response !== 8'h00 || read_buffer[(c / 8) * 16 + c % 8] !== expected[c]) begin
                    failures = failures + 1;
                    $display("FAIL %0s: link counter %0d read %h, expected %h at %0t", name, c,
                             read_buffer[(c / 8) * 16 + c % 8], expected[c], $time);
                end
            end
            qspi_read(16'h0200, 16);
            for (c = 32; c < COUNTERS; c = c + 1) begin
                checks = checks + 1;
                if (last_response !== 8'h00 || read_buffer[c - 32] !== expected[c]) begin
                    failures = failures + 1;
                    $display("FAIL %0s: counter 0x%h read %h, expected %h at %0t", name,
                             16'h0200 + c - 32, read_buffer[c - 32], expected[c], $time);
                end
            end
        end
    endtask

    task check_timer(input [15:0] address, input [31:0] written, input [31:0] clamped,
                     input [8*24-1:0] name);
        begin
            write_one(address, written);
            expect_read(address, clamped, name);
        end
    endtask

    initial begin
        periods[0] = 50.0;  periods[1] = 40.0;  periods[2] = 33.3;  periods[3] = 28.6;
        periods[4] = 25.0;  periods[5] = 22.2;  periods[6] = 20.0;

        // The port's flops start from their configuration values in the device. Here the host
        // raises CS_N once to clear them.
        #5 qspi_cs_n = 1'b1;
        #100;

        // NOT READY IN RESET
        expect_not_ready(16'h0000, "RESET_READ");
        write_one(16'h0011, 32'd77);
        qspi_status;
        if (last_status !== 8'h02) fail("RESET_DROP", "STATUS after a write in reset is not 0x02");
        qspi_status;
        if (last_status !== 8'h00) fail("RESET_DROP", "WRITE_DROPPED not cleared by STATUS");

        // BANKS CLEARING
        @(posedge core_clk);
        core_rst <= 1'b0;
        expect_not_ready(16'h0010, "CLEARING_READ");
        write_one(16'h0010, 32'd9);
        qspi_status;
        if (last_status !== 8'h02) fail("CLEARING_DROP", "write while banks clear not flagged");
        core_cycles(20);
        banks_ready <= 1'b1;
        @(posedge core_clk);
        @(posedge core_clk);
        banks_ready <= 1'b0;

        // FIRST ACCESS AFTER CORE RESET
        expect_read(16'h0010, 32'd4, "FIRST_AFTER_CORE");
        qspi_status;
        if (last_status !== 8'h01) fail("READY", "STATUS not READY after the banks cleared");

        // DEFAULTS
        expect_read(16'h0000, 32'h54524B01, "ID");
        expect_read(16'h0005, 32'h00010000, "VERSION");
        expect_read(16'h0001, 32'h00000001, "CONTROL_DEFAULT");
        expect_read(16'h0002, 32'h00004000, "STATUS_DEFAULT");
        expect_read(16'h0003, 32'h00000000, "IRQ_STATUS_DEFAULT");
        expect_read(16'h0004, 32'h00000000, "IRQ_ENABLE_DEFAULT");
        expect_read(16'h0011, 32'd25, "HANDLE_DEFAULT");
        expect_read(16'h0012, 32'd50, "SILENCE_DEFAULT");
        expect_read(16'h0013, 32'd50, "TRAIL_DEFAULT");
        expect_read(16'h0014, 32'd250, "REFRESH_DEFAULT");
        expect_read(16'h0015, 32'd25, "PARK_DEFAULT");
        expect_read(16'h0016, 32'd11, "EVICT_DEFAULT");
        if (tick_us !== 6'd3 || handle_timeout !== 8'd25 || path_silence !== 8'd50 ||
            trail_timeout !== 8'd50 || edge_refresh !== 8'd250 || park_age !== 8'd25 ||
            evict_idle !== 8'd11 || timeouts_enable !== 1'b1 || irq_n !== 1'b1)
            fail("OUTPUT_DEFAULT", "timer outputs differ from the defaults after reset");
        qspi_read(16'h0000, 23);
        if (last_response !== 8'h00 || read_buffer[0] !== 32'h54524B01 || read_buffer[5] !== 32'h00010000 ||
            read_buffer[16] !== 32'd4 || read_buffer[22] !== 32'd11 || read_buffer[8] !== 32'd0)
            fail("BURST", "burst read of 0x0000 to 0x0016 differs");
        checks = checks + 12;

        // READ-ONLY AND UNUSED ADDRESSES
        write_one(16'h0000, 32'h12345678);
        write_one(16'h0005, 32'h12345678);
        write_one(16'h0002, 32'hFFFFFFFF);
        write_one(16'h0040, 32'hFFFFFFFF);
        write_one(16'h0100, 32'hFFFFFFFF);
        expect_read(16'h0000, 32'h54524B01, "ID_WRITE");
        expect_read(16'h0005, 32'h00010000, "VERSION_WRITE");
        expect_read(16'h0002, 32'h00004000, "STATUS_WRITE");
        expect_read(16'h0040, 32'h00000000, "UNUSED");
        expect_read(16'h0100, 32'h00000000, "COUNTER_WRITE");
        expect_read(16'h0017, 32'h00000001, "SCRUB_INTERVAL_DEFAULT");
        expect_read(16'h0018, 32'h00000000, "UNUSED_TIMER");
        expect_read(16'h0030, 32'h00000003, "SCRUB_CORRECTED");
        expect_read(16'h0031, 32'h00000002, "SCRUB_UNCORRECTABLE");
        expect_read(16'h0032, 32'h001ABCDE, "SCRUB_ERROR_ADDRESS");
        expect_read(16'h0033, 32'h000F0F0F, "SCRUB_POSITION");
        expect_read(16'h0034, 32'h00000005, "SCRUB_PASSES");
        write_one(16'h0030, 32'hFFFFFFFF);
        expect_read(16'h0030, 32'h00000003, "SCRUB_CORRECTED_WRITE");
        check_timer(16'h0017, 32'd0, 32'd1, "SCRUB_INTERVAL_LOW");
        check_timer(16'h0017, 32'h100, 32'd255, "SCRUB_INTERVAL_HIGH");
        check_timer(16'h0017, 32'd7, 32'd7, "SCRUB_INTERVAL_MID");
        if (scrub_interval !== 8'd7)
            fail("SCRUB_INTERVAL_OUT", "SCRUB_INTERVAL output differs from the register");
        expect_read(16'h0108, 32'h00000000, "UNUSED_LINK");

        // CONTROL
        write_one(16'h0001, 32'hFFFF_FF0C);
        expect_read(16'h0001, 32'h0000FF00, "CONTROL_RW");
        if (timeouts_enable !== 1'b0 || control_upper !== 8'hFF)
            fail("CONTROL_OUT", "CONTROL outputs differ from the register");
        write_one(16'h0001, 32'h0000_0101);
        expect_read(16'h0001, 32'h00000101, "CONTROL_RW");

        // TIMERS AND CLAMPING
        check_timer(16'h0010, 32'd0, 32'd1, "TICK_LOW");
        check_timer(16'h0010, 32'd65, 32'd64, "TICK_HIGH");
        check_timer(16'h0010, 32'hFFFFFFFF, 32'd64, "TICK_HIGH");
        check_timer(16'h0010, 32'd64, 32'd64, "TICK_MAX");
        check_timer(16'h0010, 32'd1, 32'd1, "TICK_MIN");
        check_timer(16'h0010, 32'd17, 32'd17, "TICK_MID");
        if (tick_us !== 6'd16) fail("TICK_OUT", "tick_us is not TICK - 1");
        check_timer(16'h0011, 32'd1, 32'd2, "HANDLE_LOW");
        check_timer(16'h0011, 32'd256, 32'd255, "HANDLE_HIGH");
        check_timer(16'h0011, 32'd2, 32'd2, "HANDLE_MIN");
        check_timer(16'h0011, 32'd100, 32'd100, "HANDLE_MID");
        check_timer(16'h0012, 32'd0, 32'd2, "SILENCE_LOW");
        check_timer(16'h0012, 32'h100, 32'd255, "SILENCE_HIGH");
        check_timer(16'h0012, 32'd99, 32'd99, "SILENCE_MID");
        check_timer(16'h0013, 32'd1, 32'd2, "TRAIL_LOW");
        check_timer(16'h0013, 32'h80000000, 32'd255, "TRAIL_HIGH");
        check_timer(16'h0013, 32'd98, 32'd98, "TRAIL_MID");
        check_timer(16'h0014, 32'd0, 32'd2, "REFRESH_LOW");
        check_timer(16'h0014, 32'd255, 32'd255, "REFRESH_MAX");
        check_timer(16'h0014, 32'd97, 32'd97, "REFRESH_MID");
        check_timer(16'h0015, 32'd0, 32'd1, "PARK_LOW");
        check_timer(16'h0015, 32'd1, 32'd1, "PARK_MIN");
        check_timer(16'h0015, 32'd300, 32'd255, "PARK_HIGH");
        check_timer(16'h0015, 32'd96, 32'd96, "PARK_MID");
        check_timer(16'h0016, 32'd0, 32'd1, "EVICT_LOW");
        check_timer(16'h0016, 32'd1000, 32'd255, "EVICT_HIGH");
        check_timer(16'h0016, 32'd95, 32'd95, "EVICT_MID");
        if (handle_timeout !== 8'd100 || path_silence !== 8'd99 || trail_timeout !== 8'd98 ||
            edge_refresh !== 8'd97 || park_age !== 8'd96 || evict_idle !== 8'd95)
            fail("TIMER_OUT", "timer outputs differ from the registers");

        // WRITE TIMING
        read_buffer[0] = 32'd42;
        qspi_write(16'h0011, 1);
        if (handle_timeout !== 8'd42) fail("WRITE_LATENCY", "write not applied by the end of the transaction");
        read_buffer[0] = 32'd43;
        fork
            qspi_write(16'h0011, 1);
            begin
                wait (handle_timeout == 8'd43);
                if ($realtime - last_data_edge > 50.0 + SCK_INSERTION)
                    fail("WRITE_LATENCY", "write took effect more than 50 ns after its last data edge");
            end
        join

        // BURST WRITE
        read_buffer[0] = 32'd30; read_buffer[1] = 32'd60; read_buffer[2] = 32'd61;
        read_buffer[3] = 32'd62; read_buffer[4] = 32'd240; read_buffer[5] = 32'd20;
        read_buffer[6] = 32'd12;
        qspi_write(16'h0010, 7);
        qspi_read(16'h0010, 7);
        if (last_response !== 8'h00 || read_buffer[0] !== 32'd30 || read_buffer[1] !== 32'd60 ||
            read_buffer[2] !== 32'd61 || read_buffer[3] !== 32'd62 || read_buffer[4] !== 32'd240 ||
            read_buffer[5] !== 32'd20 || read_buffer[6] !== 32'd12)
            fail("BURST_WRITE", "burst write and read back of the timers differ");
        checks = checks + 7;

        // TICK CHANGED WHILE RUNNING
        write_one(16'h0010, 32'd4);
        t = tick_index;
        wait (tick_index == t + 2);
        t = tick_index;
        #1000;
        write_one(16'h0010, 32'd2);
        wait (tick_index == t + 3);
        if (tick_times[t % 8] - tick_times[(t - 1) % 8] != 4000.0)
            fail("TICK_RUNNING", "tick in progress did not keep its old length");
        if (tick_times[(t + 1) % 8] - tick_times[t % 8] != 2000.0 ||
            tick_times[(t + 2) % 8] - tick_times[(t + 1) % 8] != 2000.0)
            fail("TICK_RUNNING", "new TICK not in effect from the next tick");
        checks = checks + 2;

        // EXTERNAL REGISTERS
        write_one(16'h0803, 32'hCAFEF00D);
        expect_read(16'h0803, 32'hCAFEF00D, "EXTERNAL");
        expect_read(16'h0801, 32'hE0000001, "EXTERNAL");
        expect_read(16'h1000, 32'hDEADBEEF, "EXTERNAL");

        // HOST RESET ALONE AND THE FIRST CYCLE AFTER IT
        // CS_N is high for 6 ns, just longer than the port takes to release IO.
        cs_gap = 6.0;
        cs_setup = half;
        expect_read(16'h0000, 32'h54524B01, "SHORT_CS_HIGH");
        expect_read(16'h0011, 32'd60, "SHORT_CS_HIGH");
        write_one(16'h0016, 32'd33);
        expect_read(16'h0016, 32'd33, "SHORT_CS_HIGH");
        cs_setup = 2.0;
        expect_read(16'h0012, 32'd61, "FIRST_EDGE");
        cs_gap = 40.0;
        cs_setup = 10.0;

        // ABORTED TRANSACTIONS
        begin : abort_read
            reg [3:0] sampled;
            integer n;
            begin_transaction(OP_READ);
            for (n = 3; n >= 0; n = n - 1)
                sck_cycle(4'h1, 4'b1111, sampled);
            sck_cycle(4'h0, 4'h0, sampled);
            end_transaction;
        end
        expect_read(16'h0014, 32'd240, "ABORT_READ");
        begin : abort_write
            reg [3:0] sampled;
            integer n;
            begin_transaction(OP_WRITE);
            for (n = 3; n >= 0; n = n - 1)
                sck_cycle(n == 0 ? 4'h1 : 4'h0, 4'b1111, sampled);
            for (n = 0; n < 7; n = n + 1)
                sck_cycle(4'h0, 4'b1111, sampled);
            end_transaction;
        end
        expect_read(16'h0001, 32'h00000101, "ABORT_WRITE");
        begin : unknown_opcode
            reg [3:0] sampled;
            integer n;
            drive_from = 1000000;
            begin_transaction(8'h9F);
            for (n = 0; n < 40; n = n + 1)
                sck_cycle(4'h0, 4'h0, sampled);
            end_transaction;
        end
        expect_read(16'h0000, 32'h54524B01, "UNKNOWN_OPCODE");

        // COUNTERS
        write_one(16'h0001, 32'h00000003);
        core_cycles(4);
        clear_model;
        check_counters("COUNTER_ZERO");
        traffic = 1'b1;
        traffic_levels = 1'b1;
        core_cycles(3000);
        quiesce;
        check_counters("COUNTER");

        // COUNTER READ UNDER TRAFFIC
        // A value sampled between the request and the answer lies between the model's counts
        // at those two times.
        pulse_rate = 90;
        traffic = 1'b1;
        for (t = 0; t < 20; t = t + 1) begin : under_traffic
            reg [3:0] sampled;
            reg [31:0] word;
            integer n;
            c = 32 + ($unsigned($random(seed)) % 16);
            drive_from = 20;
            begin_transaction(OP_READ);
            for (n = 3; n >= 0; n = n - 1)
                sck_cycle(n == 1 ? 4'h0 : (n == 0 ? c - 32 : (n == 2 ? 4'h2 : 4'h0)), 4'b1111, sampled);
            bound_low = expected[c];
            for (n = 0; n < 8; n = n + 1)
                sck_cycle(4'h0, 4'h0, sampled);
            bound_high = expected[c];
            sck_cycle(4'h0, 4'h0, sampled);
            sck_cycle(4'h0, 4'h0, sampled);
            for (n = 0; n < 8; n = n + 1) begin
                sck_cycle(4'h0, 4'h0, sampled);
                word = {word[27:0], sampled};
            end
            end_transaction;
            checks = checks + 1;
            if (word < bound_low || word > bound_high) begin
                failures = failures + 1;
                $display("FAIL ATOMIC: counter 0x%h read %0d outside %0d to %0d at %0t",
                         16'h0200 + c - 32, word, bound_low, bound_high, $time);
            end
        end
        quiesce;
        pulse_rate = 20;
        check_counters("COUNTER_TRAFFIC");

        // COUNTERS AT FULL RATE
        // Every event bit pulses in every cycle while a burst read holds the rotation, so the
        // orphan releases gather more than 255 pulses between visits.
        pulse_rate = 100;
        traffic = 1'b1;
        qspi_read(16'h0200, 64);
        quiesce;
        pulse_rate = 20;
        check_counters("COUNTER_FULL_RATE");

        // CLEAR
        write_one(16'h0001, 32'h00000003);
        core_cycles(4);
        clear_model;
        check_counters("CLEAR");

        // INTERRUPT
        write_one(16'h0003, 32'h0000FFFF);
        expect_read(16'h0003, 32'h00000000, "IRQ_CLEARED");
        write_one(16'h0004, 32'h0000A5A5);
        expect_read(16'h0004, 32'h0000A5A5, "IRQ_ENABLE");
        @(posedge core_clk) count_event[9] <= 1'b1;     // link 1 lost, bit 1
        @(posedge core_clk) count_event[9] <= 1'b0;
        core_cycles(4);
        expect_read(16'h0003, 32'h00000002, "IRQ_SET");
        if (irq_n !== 1'b1) fail("IRQ_MASKED", "irq_n low for a masked bit");
        qspi_status;
        if (last_status !== 8'h01) fail("IRQ_STATUS_BIT", "STATUS shows IRQ while masked");
        write_one(16'h0004, 32'h0000A5A7);
        core_cycles(3);
        if (irq_n !== 1'b0) fail("IRQ_ENABLED", "irq_n high with an enabled bit set");
        qspi_status;
        if (last_status !== 8'h05) fail("IRQ_STATUS_BIT", "STATUS does not show IRQ");
        @(posedge core_clk) begin
            count_event[41] <= 1'b1;                    // bank uncorrectable, bit 8
            count_event[50] <= 1'b1;                    // protocol error, bit 9
            count_event[35] <= 1'b1;                    // parked-age limit, bit 10
            count_event[22] <= 1'b1;                    // early rewind, bit 11
            count_event[58] <= 1'b1;                    // miss buffer full, bit 12
            irq_extra       <= 3'b101;                  // bits 13 and 15
        end
        @(posedge core_clk) begin
            count_event <= {EVENTS{1'b0}};
            irq_extra   <= 3'b000;
        end
        @(posedge core_clk) link_up[2] <= 1'b1;         // link 2 up, bit 6
        core_cycles(4);
        expect_read(16'h0003, 32'h0000BF42, "IRQ_SOURCES");
        write_one(16'h0003, 32'h00000002);
        expect_read(16'h0003, 32'h0000BF40, "IRQ_W1C");
        core_cycles(3);
        if (irq_n !== 1'b0) fail("IRQ_ENABLED", "irq_n high with enabled bits 6 and 15 set");
        write_one(16'h0004, 32'h00000000);
        core_cycles(3);
        if (irq_n !== 1'b1) fail("IRQ_MASKED", "irq_n low after every bit was masked");
        write_one(16'h0004, 32'h0000FFFF);
        write_one(16'h0003, 32'h0000FFFF);
        core_cycles(3);
        if (irq_n !== 1'b1) fail("IRQ_CLEARED", "irq_n low after every status bit was cleared");
        expect_read(16'h0003, 32'h00000000, "IRQ_CLEARED");
        write_one(16'h0004, 32'h00000000);
        checks = checks + 6;

        // STATUS REGISTER
        @(posedge core_clk) begin
            link_up   <= 4'b0101;
            peer_xoff <= 4'b0011;
            our_xoff  <= 4'b1000;
            miss_xoff <= 1'b1;
            park_xoff <= 1'b0;
            sram_up   <= 1'b1;
        end
        core_cycles(2);
        expect_read(16'h0002, 32'h0000D835, "STATUS_LEVELS");
        @(posedge core_clk) begin
            peer_xoff <= 4'b0000;
            our_xoff  <= 4'b0000;
            miss_xoff <= 1'b0;
            park_xoff <= 1'b1;
        end
        core_cycles(2);
        expect_read(16'h0002, 32'h0000E005, "STATUS_LEVELS");
        park_xoff <= 1'b0;
        write_one(16'h0001, 32'h00000003);
        core_cycles(4);
        clear_model;

        // LINK RESET SEQUENCE
        link_up <= 4'b1111;
        core_cycles(2);
        write_one(16'h0003, 32'h0000FFFF);
        fork
            write_one(16'h0001, 32'h00000041);          // reset link 2
            begin : watch_sequence
                real xoff_time;
                real reset_time;
                wait (xoff_request[2] === 1'b1);
                xoff_time = $realtime;
                if (link_reset !== 4'b0000) fail("LINK_RESET", "reset pulse with the XOFF request");
                wait (link_reset[2] === 1'b1);
                reset_time = $realtime;
                if (reset_time - xoff_time < 112.0 * 12.5 - 0.1)
                    fail("LINK_RESET", "reset issued less than 1.4 us after the XOFF request");
                @(posedge core_clk);
                #1;
                if (link_reset[2] !== 1'b0) fail("LINK_RESET", "reset pulse longer than one cycle");
                if (xoff_request !== 4'b0100) fail("LINK_RESET", "XOFF request dropped at the reset");
                core_cycles(2);
                link_up[2] <= 1'b0;
                core_cycles(40);
                if (xoff_request[2] !== 1'b1) fail("LINK_RESET", "XOFF released while the link is down");
            end
        join
        expect_read(16'h0002, 32'h0004C00B, "LINK_RESET_BUSY");
        @(posedge core_clk) link_up[2] <= 1'b1;
        core_cycles(3);
        if (xoff_request !== 4'b0000) fail("LINK_RESET", "XOFF request kept after the link came up");
        expect_read(16'h0001, 32'h00000001, "CONTROL_W1_READS_0");
        expect_read(16'h0002, 32'h0000C00F, "LINK_RESET_DONE");
        checks = checks + 5;

        // CROSSING SWEEP
        // Every rate is run with a fresh phase against core_clk and with traffic on the counters.
        traffic = 1'b1;
        for (sweep = 0; sweep < 7; sweep = sweep + 1) begin
            half = periods[sweep] / 2.0;
            for (t = 0; t < 12; t = t + 1) begin
                cs_gap = 6.0 + ($unsigned($random(seed)) % 2000) / 100.0;
                expect_read(16'h0000, 32'h54524B01, "SWEEP");
                expect_read(16'h0013, 32'd62, "SWEEP");
                write_one(16'h0015, 32'd10 + t);
                expect_read(16'h0015, 32'd10 + t, "SWEEP");
                qspi_read(16'h0010, 4);
                checks = checks + 1;
                if (last_response !== 8'h00 || read_buffer[0] !== 32'd2 || read_buffer[1] !== 32'd60 ||
                    read_buffer[2] !== 32'd61 || read_buffer[3] !== 32'd62)
                    fail("SWEEP", "burst read differs");
            end
            $display("INFO sweep at %0.1f MHz done", 1000.0 / periods[sweep]);
        end
        half = 10.0;
        cs_gap = 40.0;
        quiesce;
        check_counters("COUNTER_SWEEP");

        // CORE RESET DURING A BURST
        write_one(16'h0011, 32'd88);
        fork
            qspi_read(16'h0010, 12);
            begin
                #(60 * 2 * half);
                core_rst = 1'b1;
            end
        join
        checks = checks + 1;
        if (last_response !== 8'h00 || read_buffer[0] !== 32'd2 || read_buffer[1] !== 32'd88 ||
            read_buffer[11] !== 32'hFFFFFFFF)
            fail("RESET_IN_BURST", "burst across a core reset not answered as documented");
        expect_not_ready(16'h0011, "RESET_AGAIN");
        write_one(16'h0011, 32'd99);
        qspi_status;
        if (last_status !== 8'h02) fail("RESET_AGAIN", "write in the second reset not flagged");
        @(posedge core_clk) begin
            core_rst    <= 1'b0;
            banks_ready <= 1'b1;
        end
        core_cycles(1);
        expect_read(16'h0011, 32'd25, "AFTER_SECOND_RESET");
        clear_model;
        check_counters("AFTER_SECOND_RESET");

        // CORE RESET AND RETURN DURING A BURST
        // Once a word has failed, the rest of the burst stays all ones even if the core is back.
        fork
            qspi_read(16'h0010, 24);
            begin
                #(60 * 2 * half);
                core_rst = 1'b1;
                core_cycles(4);
                core_rst <= 1'b0;
            end
        join
        checks = checks + 1;
        if (last_response !== 8'h00 || read_buffer[0] !== 32'd4 || read_buffer[1] !== 32'd25 ||
            read_buffer[8] !== 32'hFFFFFFFF || read_buffer[23] !== 32'hFFFFFFFF)
            fail("RETURN_IN_BURST", "burst words after a core reset are not all ones");
        expect_read(16'h0011, 32'd25, "AFTER_RETURN");

        // SLOW CORE CLOCK
        // A fetch that is not answered within the dummy cycles gives 0xFF, never the previous word.
        expect_read(16'h0016, 32'd11, "BEFORE_SLOW");
        core_half = 50.0;
        expect_not_ready(16'h0000, "SLOW_CORE");
        core_half = 6.25;
        core_cycles(10);
        expect_read(16'h0000, 32'h54524B01, "AFTER_SLOW");

        $display("INFO longest request to answer %0.2f ns", fetch_longest);
        $display("INFO closest accesses %0d core cycles apart, largest pending count %0d",
                 access_closest, taken_most);
        if (fetch_longest > 62.5 || fetch_longest == 0.0)
            fail("FETCH_TIME", "request to answer outside 0 to 62.5 ns");
        $display("DONE %0d checks, %0d failures", checks, failures);
        if (failures == 0)
            $display("PASS tb_host");
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL TIMEOUT: simulation limit reached");
        $finish;
    end

endmodule
