// Host register file, event counters, link reset sequence and interrupt, in core_clk.

module host_regs #(
    parameter CYCLES_PER_US   = 80,
    parameter LINK_RESET_WAIT = 112,    // cycles of XOFF before a host link reset, 1.4 us
    parameter EVENTS          = 60
) (
    input  wire              core_clk,
    input  wire              core_rst,

    // QSPI TARGET
    input  wire              request_toggle,     // qspi_sck
    input  wire              request_write,      // held with the toggle
    input  wire [15:0]       request_address,
    input  wire [31:0]       request_data,
    output reg               answer_toggle,
    output reg  [31:0]       answer_data,
    output reg               core_ready,
    output reg               irq_active,

    // CORE STATE AND EVENTS
    input  wire              banks_ready,
    input  wire [3:0]        link_up,
    input  wire [3:0]        peer_xoff,
    input  wire [3:0]        our_xoff,
    input  wire              miss_xoff,
    input  wire              park_xoff,
    input  wire              sram_up,
    input  wire [EVENTS-1:0] count_event,
    input  wire [2:0]        irq_extra,
    input  wire [31:0]       scrub_corrected,
    input  wire [31:0]       scrub_uncorrectable,
    input  wire [20:0]       scrub_error_address,
    input  wire [20:0]       scrub_position,
    input  wire [31:0]       scrub_passes,
    output wire              counters_clear,     // pulse, CONTROL.CLEAR_COUNTERS

    // REGISTERS OF LATER UNITS
    output wire              ext_valid,
    output wire              ext_write,
    output wire [15:0]       ext_address,
    output wire [31:0]       ext_write_data,
    input  wire [31:0]       ext_read_data,      // registered, the cycle after ext_valid

    // CONTROLS
    output reg               timeouts_enable,
    output reg  [7:0]        control_upper,
    output reg  [5:0]        tick_us,            // TICK - 1
    output reg  [7:0]        handle_timeout,
    output reg  [7:0]        path_silence,
    output reg  [7:0]        trail_timeout,
    output reg  [7:0]        edge_refresh,
    output reg  [7:0]        park_age,
    output reg  [7:0]        evict_idle,
    output reg  [7:0]        scrub_interval,
    output reg  [3:0]        xoff_request,
    output reg  [3:0]        link_reset,
    output reg               irq_n
);

    localparam [31:0] DESIGN_ID = 32'h54524B01;
    localparam [31:0] VERSION   = 32'h00010000;

    localparam [15:0] A_ID             = 16'h0000;
    localparam [15:0] A_CONTROL        = 16'h0001;
    localparam [15:0] A_STATUS         = 16'h0002;
    localparam [15:0] A_IRQ_STATUS     = 16'h0003;
    localparam [15:0] A_IRQ_ENABLE     = 16'h0004;
    localparam [15:0] A_VERSION        = 16'h0005;
    localparam [15:0] A_TICK           = 16'h0010;
    localparam [15:0] A_HANDLE_TIMEOUT = 16'h0011;
    localparam [15:0] A_PATH_SILENCE   = 16'h0012;
    localparam [15:0] A_TRAIL_TIMEOUT  = 16'h0013;
    localparam [15:0] A_EDGE_REFRESH   = 16'h0014;
    localparam [15:0] A_PARK_AGE       = 16'h0015;
    localparam [15:0] A_EVICT_IDLE     = 16'h0016;
    localparam [15:0] A_SCRUB_INTERVAL = 16'h0017;

    localparam [15:0] A_SCRUB_CORRECTED     = 16'h0030;
    localparam [15:0] A_SCRUB_UNCORRECTABLE = 16'h0031;
    localparam [15:0] A_SCRUB_ERROR_ADDRESS = 16'h0032;
    localparam [15:0] A_SCRUB_POSITION      = 16'h0033;
    localparam [15:0] A_SCRUB_PASSES        = 16'h0034;

    localparam COUNTERS = 48;           // 8 per link at 0x0100 + 16k, 16 global at 0x0200

    // REQUEST FROM QSPI_SCK
    // The payload has been stable for the two cycles the toggle takes through its synchronizer,
    // so it is captured directly when the toggle is seen.
    wire request_seen;
    reg  request_last;

    cdc_sync u_request_sync (.clk(core_clk), .rst(core_rst), .d(request_toggle), .q(request_seen));

    wire request_new = request_seen ^ request_last;

    reg         access_valid;
    reg         access_toggle;
    reg         access_write;
    reg  [15:0] access_address;
    reg  [31:0] access_data;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            request_last  <= 1'b0;
            access_valid  <= 1'b0;
            access_toggle <= 1'b0;
        end else begin
            request_last <= request_seen;
            access_valid <= request_new;
            if (request_new)
                access_toggle <= request_seen;
        end
    end

    always @(posedge core_clk) begin
        if (request_new) begin
            access_write   <= request_write;
            access_address <= request_address;
            access_data    <= request_data;
        end
    end

    wire do_write = access_valid & access_write;

    assign ext_valid      = access_valid && access_address[15:11] != 5'd0;
    assign ext_write      = access_write;
    assign ext_address    = access_address;
    assign ext_write_data = access_data;

    // CORE READY
    // Set once the banks have cleared and held until the next core reset, which clears it
    // asynchronously so the host side stops at once.
    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            core_ready <= 1'b0;
        else if (banks_ready)
            core_ready <= 1'b1;

    // TIMERS
    function [7:0] clamp8;
        input [31:0] value;
        input [7:0]  low;
        begin
            if (value[31:8] != 24'd0)
                clamp8 = 8'd255;
            else if (value[7:0] < low)
                clamp8 = low;
            else
                clamp8 = value[7:0];
        end
    endfunction

    wire [5:0] tick_written = access_data == 32'd0  ? 6'd0  :
                              access_data > 32'd64  ? 6'd63 : access_data[5:0] - 6'd1;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            timeouts_enable <= 1'b1;
            control_upper   <= 8'd0;
            tick_us         <= 6'd3;
            handle_timeout  <= 8'd25;
            path_silence    <= 8'd50;
            trail_timeout   <= 8'd50;
            edge_refresh    <= 8'd250;
            park_age        <= 8'd25;
            evict_idle      <= 8'd11;
            scrub_interval  <= 8'd1;
        end else if (do_write) begin
            case (access_address)
                A_CONTROL: begin
                    timeouts_enable <= access_data[0];
                    control_upper   <= access_data[15:8];
                end
                A_TICK:           tick_us        <= tick_written;
                A_HANDLE_TIMEOUT: handle_timeout <= clamp8(access_data, 8'd2);
                A_PATH_SILENCE:   path_silence   <= clamp8(access_data, 8'd2);
                A_TRAIL_TIMEOUT:  trail_timeout  <= clamp8(access_data, 8'd2);
                A_EDGE_REFRESH:   edge_refresh   <= clamp8(access_data, 8'd2);
                A_PARK_AGE:       park_age       <= clamp8(access_data, 8'd1);
                A_EVICT_IDLE:     evict_idle     <= clamp8(access_data, 8'd1);
                A_SCRUB_INTERVAL: scrub_interval <= clamp8(access_data, 8'd1);
                default: ;
            endcase
        end
    end

    wire control_write   = do_write && access_address == A_CONTROL;
    reg  clear_counters;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            clear_counters <= 1'b0;
        else
            clear_counters <= control_write && access_data[1];

    assign counters_clear = clear_counters;

    // EVENT COUNTERS
    reg  [EVENTS-1:0] event_now;
    reg  [3:0]        link_up_last;
    reg  [27:0]       xoff_cycles;      // 7 bits per link, our xoff
    reg  [27:0]       held_cycles;      // 7 bits per link, the engine's xoff
    reg  [3:0]        xoff_us;
    reg  [3:0]        held_us;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            event_now    <= {EVENTS{1'b0}};
            link_up_last <= 4'd0;
        end else begin
            event_now    <= count_event;
            link_up_last <= link_up;
        end
    end

    wire [3:0] relock = link_up & ~link_up_last;

    // Time in XOFF is counted in core cycles and carried into the counter once per 80 cycles,
    // so intervals shorter than a microsecond still add up.
    integer k;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            xoff_cycles <= 28'd0;
            held_cycles <= 28'd0;
            xoff_us     <= 4'd0;
            held_us     <= 4'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                xoff_us[k] <= our_xoff[k] && xoff_cycles[7*k +: 7] == CYCLES_PER_US - 1;
                held_us[k] <= peer_xoff[k] && held_cycles[7*k +: 7] == CYCLES_PER_US - 1;
                if (clear_counters)
                    xoff_cycles[7*k +: 7] <= 7'd0;
                else if (our_xoff[k])
                    xoff_cycles[7*k +: 7] <= xoff_cycles[7*k +: 7] == CYCLES_PER_US - 1 ?
                                             7'd0 : xoff_cycles[7*k +: 7] + 7'd1;
                if (clear_counters)
                    held_cycles[7*k +: 7] <= 7'd0;
                else if (peer_xoff[k])
                    held_cycles[7*k +: 7] <= held_cycles[7*k +: 7] == CYCLES_PER_US - 1 ?
                                             7'd0 : held_cycles[7*k +: 7] + 7'd1;
            end
        end
    end

    // Increment of each counter. Sources that can pulse in the same cycle have their own bits
    // and are added here.
    reg [3*COUNTERS-1:0] increment;

    function [2:0] ones;
        input [4:0] bits;
        begin
            ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]} +
                   {2'b00, bits[4]};
        end
    endfunction

    integer n;

    always @(*) begin
        for (n = 0; n < 4; n = n + 1) begin
            increment[3*(8*n + 0) +: 3] = {2'b00, event_now[n]};         // events
            increment[3*(8*n + 1) +: 3] = {2'b00, event_now[4 + n]};     // CRC errors
            increment[3*(8*n + 2) +: 3] = {2'b00, event_now[8 + n]};     // losses
            increment[3*(8*n + 3) +: 3] = {2'b00, relock[n]};
            increment[3*(8*n + 4) +: 3] = {2'b00, xoff_us[n]};
            increment[3*(8*n + 5) +: 3] = {2'b00, held_us[n]};
            increment[3*(8*n + 6) +: 3] = {2'b00, event_now[12 + n]};    // updates sent
            increment[3*(8*n + 7) +: 3] = {2'b00, event_now[16 + n]};    // requests sent
        end
        increment[3*32 +: 3] = {2'b00, event_now[20]};                   // rewinds
        increment[3*33 +: 3] = ones({1'b0, event_now[24:21]});           // early rewinds
        increment[3*34 +: 3] = ones(event_now[29:25]);                   // orphan releases
        increment[3*35 +: 3] = {2'b00, event_now[30]};                   // requests discarded
        increment[3*36 +: 3] = {2'b00, event_now[31]};                   // window updates
        increment[3*37 +: 3] = {2'b00, event_now[32]};                   // evictions
        increment[3*38 +: 3] = {2'b00, event_now[33]};                   // fills
        increment[3*39 +: 3] = {2'b00, event_now[34]};                   // events parked
        increment[3*40 +: 3] = {2'b00, event_now[35]};                   // parked-age limit
        increment[3*41 +: 3] = ones({1'b0, event_now[39:36]});           // bank ECC corrected
        increment[3*42 +: 3] = ones({1'b0, event_now[43:40]});           // bank ECC uncorrectable
        increment[3*43 +: 3] = ones({2'b00, event_now[46:44]});          // SRAM ECC corrected
        increment[3*44 +: 3] = ones({2'b00, event_now[49:47]});          // SRAM ECC uncorrectable
        increment[3*45 +: 3] = ones({event_now[59], event_now[53:50]});  // protocol errors
        increment[3*46 +: 3] = ones({1'b0, event_now[57:54]});           // behind the edge
        increment[3*47 +: 3] = {2'b00, event_now[58]};                   // miss buffer full
    end

    // PENDING PULSES
    // Each counter gathers its pulses here until the update engine next visits it. The engine
    // takes the counters in turn, and in the cycle of a register access it takes the counter
    // addressed instead and holds the rotation. qspi_target sends a request only after it has
    // seen the answer to the last, so accesses are at least 5 cycles apart and two visits of a
    // counter at most 60 cycles apart (48 in rotation and 12 held). That is at most 60 pulses from
    // one source (6 bits), 240 from four (8 bits) and 300 from five (9 bits).
    localparam [COUNTERS-1:0] SEVERAL = 48'h5E06_0000_0000;     // three or four sources
    localparam [COUNTERS-1:0] FIVE    = 48'h2004_0000_0000;     // orphan releases, protocol errors

    reg  [5:0] visit;                   // rotation
    wire [8:0] pending [0:COUNTERS-1];
    wire [5:0] counter_index = access_address[9] ? {2'b10, access_address[3:0]}
                                                 : {1'b0, access_address[5:4], access_address[2:0]};
    wire [5:0] target        = access_valid ? counter_index : visit;

    genvar c, b;
    generate
        for (c = 0; c < COUNTERS; c = c + 1) begin : g_pending
            localparam WIDTH = FIVE[c] ? 9 : SEVERAL[c] ? 8 : 6;

            reg  [WIDTH-1:0] count;
            wire [WIDTH-1:0] added = {{(WIDTH-3){1'b0}}, increment[3*c +: 3]};
            wire [WIDTH-1:0] sum;

            // A single source is added by a ripple in LUTs, which costs less than the carry
            // chain with the restart gate it would need in front of every bit.
            if (SEVERAL[c] || FIVE[c]) begin : g_add
                assign sum = count + added;
            end else begin : g_ripple
                wire [WIDTH-1:0] carry;

                assign carry[0] = increment[3*c];
                for (b = 1; b < WIDTH; b = b + 1) begin : g_bit
                    assign carry[b] = carry[b-1] & count[b-1];
                end
                assign sum = count ^ carry;
            end

            always @(posedge core_clk or posedge core_rst)
                if (core_rst)
                    count <= {WIDTH{1'b0}};
                else if (clear_counters)
                    count <= {WIDTH{1'b0}};
                else if (target == c)
                    count <= added;
                else
                    count <= sum;

            assign pending[c] = {{(9-WIDTH){1'b0}}, count};
        end
    endgenerate

    // UPDATE ENGINE
    // The first stage takes the stored word and the pending count of the target, the second
    // writes their sum back. Both change on the same edge, so the sum is the counter's value on
    // that edge and serves reads too. A clear marks every stored word void instead of writing it,
    // which also voids a sum still in the second stage.
    reg  [31:0]         stored [0:COUNTERS-1];
    reg  [COUNTERS-1:0] cleared;        // stored word void
    reg  [5:0]          written;        // target of the second stage
    reg  [31:0]         base;
    reg  [8:0]          taken;

    wire [31:0] total = base + {23'd0, taken};

    always @(posedge core_clk)
        stored[written] <= total;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            visit   <= 6'd0;
            cleared <= {COUNTERS{1'b1}};
            written <= 6'd0;
            base    <= 32'd0;
            taken   <= 9'd0;
        end else begin
            if (!access_valid)
                visit <= visit == COUNTERS - 1 ? 6'd0 : visit + 6'd1;

            if (clear_counters)
                cleared <= {COUNTERS{1'b1}};
            else
                cleared[target] <= 1'b0;

            written <= target;
            taken   <= pending[target];
            if (cleared[target])
                base <= 32'd0;
            else if (target == written)     // still being written
                base <= total;
            else
                base <= stored[target];
        end
    end

    // INTERRUPT
    reg  [15:0] irq_status;
    reg  [15:0] irq_enable;
    wire [15:0] irq_set = {irq_extra,
                           event_now[58],
                           |event_now[24:21],
                           event_now[35],
                           |event_now[53:50] | event_now[59],
                           |event_now[43:40] | |event_now[49:47],
                           relock,
                           event_now[11:8]};
    wire [15:0] irq_clear = do_write && access_address == A_IRQ_STATUS ? access_data[15:0] : 16'd0;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            irq_status <= 16'd0;
            irq_enable <= 16'd0;
            irq_active <= 1'b0;
            irq_n      <= 1'b1;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            if (do_write && access_address == A_IRQ_ENABLE)
                irq_enable <= access_data[15:0];
            irq_active <= |(irq_status & irq_enable);
            irq_n      <= ~|(irq_status & irq_enable);
        end
    end

    // LINK RESET SEQUENCE
    // The engine is held in XOFF for its reaction time and the last frame in flight before the
    // receive link is reset, so no good event is lost to the reset. XOFF stays on until the link
    // is up again.
    localparam [2:0] L_IDLE = 3'd0;
    localparam [2:0] L_XOFF = 3'd1;
    localparam [2:0] L_FIRE = 3'd2;
    localparam [2:0] L_DOWN = 3'd3;
    localparam [2:0] L_UP   = 3'd4;

    integer m;

    reg [11:0] sequence_state;          // 3 bits per link
    reg [27:0] sequence_wait;           // 7 bits per link
    wire [3:0] reset_asked = control_write ? access_data[7:4] : 4'd0;
    wire [3:0] reset_busy;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            sequence_state <= {4{L_IDLE}};
            sequence_wait  <= 28'd0;
            xoff_request   <= 4'd0;
            link_reset     <= 4'd0;
        end else begin
            for (m = 0; m < 4; m = m + 1) begin
                link_reset[m] <= 1'b0;
                if (reset_asked[m]) begin
                    sequence_state[3*m +: 3] <= L_XOFF;
                    sequence_wait[7*m +: 7]  <= 7'd0;
                    xoff_request[m]          <= 1'b1;
                end else begin
                    case (sequence_state[3*m +: 3])
                        L_XOFF: begin
                            sequence_wait[7*m +: 7] <= sequence_wait[7*m +: 7] + 7'd1;
                            if (sequence_wait[7*m +: 7] == LINK_RESET_WAIT - 1)
                                sequence_state[3*m +: 3] <= L_FIRE;
                        end
                        L_FIRE: begin
                            link_reset[m]            <= 1'b1;
                            sequence_state[3*m +: 3] <= L_DOWN;
                        end
                        L_DOWN: begin
                            if (!link_up[m])
                                sequence_state[3*m +: 3] <= L_UP;
                        end
                        L_UP: begin
                            if (link_up[m]) begin
                                xoff_request[m]          <= 1'b0;
                                sequence_state[3*m +: 3] <= L_IDLE;
                            end
                        end
                        default: ;
                    endcase
                end
            end
        end
    end

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_busy
            assign reset_busy[l] = sequence_state[3*l +: 3] != L_IDLE;
        end
    endgenerate

    // READ, FIRST STAGE
    // A counter is read through the update engine, which takes the counter addressed in this
    // stage.
    reg  [31:0]  local_pick;
    reg  [2:0]   source;
    wire         counter_hit = (access_address[15:6] == 10'h004 && !access_address[3]) ||
                               access_address[15:4] == 12'h020;

    localparam [2:0] S_ZERO = 3'd0;
    localparam [2:0] S_LOCAL = 3'd1;
    localparam [2:0] S_COUNTER = 3'd2;
    localparam [2:0] S_EXTERNAL = 3'd3;

    reg [31:0] local_value;
    reg        local_hit;

    always @(*) begin
        local_hit   = 1'b1;
        local_value = 32'd0;
        case (access_address)
            A_ID:             local_value = DESIGN_ID;
            A_CONTROL:        local_value = {16'd0, control_upper, 7'd0, timeouts_enable};
            A_STATUS:         local_value = {12'd0, reset_busy, sram_up, core_ready, park_xoff,
                                             miss_xoff, our_xoff, peer_xoff, link_up};
            A_IRQ_STATUS:     local_value = {16'd0, irq_status};
            A_IRQ_ENABLE:     local_value = {16'd0, irq_enable};
            A_VERSION:        local_value = VERSION;
            A_TICK:           local_value = {25'd0, {1'b0, tick_us} + 7'd1};
            A_HANDLE_TIMEOUT: local_value = {24'd0, handle_timeout};
            A_PATH_SILENCE:   local_value = {24'd0, path_silence};
            A_TRAIL_TIMEOUT:  local_value = {24'd0, trail_timeout};
            A_EDGE_REFRESH:   local_value = {24'd0, edge_refresh};
            A_PARK_AGE:       local_value = {24'd0, park_age};
            A_EVICT_IDLE:     local_value = {24'd0, evict_idle};
            A_SCRUB_INTERVAL: local_value = {24'd0, scrub_interval};
            A_SCRUB_CORRECTED:     local_value = scrub_corrected;
            A_SCRUB_UNCORRECTABLE: local_value = scrub_uncorrectable;
            A_SCRUB_ERROR_ADDRESS: local_value = {11'd0, scrub_error_address};
            A_SCRUB_POSITION:      local_value = {11'd0, scrub_position};
            A_SCRUB_PASSES:        local_value = scrub_passes;
            default:          local_hit   = 1'b0;
        endcase
    end

    always @(posedge core_clk) begin
        local_pick <= local_value;

        if (ext_valid)
            source <= S_EXTERNAL;
        else if (counter_hit)
            source <= S_COUNTER;
        else if (local_hit)
            source <= S_LOCAL;
        else
            source <= S_ZERO;
    end

    // READ, SECOND STAGE AND ANSWER
    reg        answer_valid;
    reg        answer_next;
    reg [31:0] answer_value;

    always @(*) begin
        case (source)
            S_LOCAL:    answer_value = local_pick;
            S_COUNTER:  answer_value = total;
            S_EXTERNAL: answer_value = ext_read_data;
            default:    answer_value = 32'd0;
        endcase
    end

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            answer_valid  <= 1'b0;
            answer_next   <= 1'b0;
            answer_toggle <= 1'b0;
        end else begin
            answer_valid <= access_valid;
            if (access_valid)
                answer_next <= access_toggle;
            if (answer_valid)
                answer_toggle <= answer_next;
        end
    end

    // The answer word has no reset, so it holds still while the QSPI side stops on core_ready,
    // which lands on an SCK edge at any point.
    always @(posedge core_clk)
        if (answer_valid)
            answer_data <= answer_value;

endmodule
