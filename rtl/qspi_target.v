// QSPI target of the host port, clocked by the host's gated SCK.

module qspi_target (
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  io_in,
    output reg  [3:0]  io_out = 4'h0,
    output reg         io_oe = 1'b0,      // released from configuration, before any CS_N edge

    // core_clk side, in host_regs
    input  wire        core_ready,
    input  wire        irq_active,
    output reg         request_toggle,
    output reg         request_write,
    output reg  [15:0] request_address,
    output reg  [31:0] request_data,
    input  wire        answer_toggle,
    input  wire [31:0] answer_data      // held while answer_toggle is stable
);

    localparam [7:0] OP_READ   = 8'hEB;
    localparam [7:0] OP_WRITE  = 8'h38;
    localparam [7:0] OP_STATUS = 8'h05;

    localparam [2:0] P_OPCODE     = 3'd0;
    localparam [2:0] P_ADDRESS    = 3'd1;
    localparam [2:0] P_DUMMY      = 3'd2;
    localparam [2:0] P_RESPONSE   = 3'd3;
    localparam [2:0] P_READ_DATA  = 3'd4;
    localparam [2:0] P_WRITE_DATA = 3'd5;
    localparam [2:0] P_STATUS     = 3'd6;
    localparam [2:0] P_IGNORE     = 3'd7;

    localparam [1:0] C_READ   = 2'd0;
    localparam [1:0] C_WRITE  = 2'd1;
    localparam [1:0] C_STATUS = 2'd2;

    // CORE STATE
    // The request toggle and the answer synchronizer are held in reset while the core is not
    // ready, on both sides, so the two toggles agree again when it returns.
    //
    // The stop acts at once rather than through a synchronizer, because SCK may not be running,
    // so it can land on an SCK edge. answer_data holds still through a core reset, each word takes
    // its valid flag from one flop, so a stop never splices the register into a word of ones or
    // zeros, and it clears the fetch flag at once, so no later word of the burst is taken.
    wire link_rst;
    wire host_ready = ~link_rst;
    wire answer_seen;
    wire irq_seen;

    cdc_reset u_ready_reset (.clk(qspi_sck), .rst_in(~core_ready), .rst_out(link_rst));

    cdc_sync #(.WIDTH(2)) u_answer_sync (
        .clk(qspi_sck), .rst(link_rst), .d({answer_toggle, irq_active}), .q({answer_seen, irq_seen})
    );

    wire request_busy = request_toggle ^ answer_seen;

    // TRANSACTION
    reg  [2:0]  phase;
    reg  [2:0]  count;
    reg  [1:0]  command;
    reg  [6:0]  opcode_shift;
    reg  [11:0] address_shift;
    reg  [27:0] data_shift;
    reg  [15:0] address;            // next register of the burst
    reg  [31:0] read_word;
    reg         word_valid;         // read_word holds an answer, else the word reads as ones
    reg         fetch_issued;       // a fetch for the next word was sent
    reg         response_ok;
    reg  [3:0]  status_low;
    reg         write_dropped = 1'b0;

    wire [7:0]  opcode_now  = {opcode_shift, io_in[0]};
    wire [15:0] address_now = {address_shift, io_in};
    wire [31:0] word_now    = {data_shift, io_in};

    wire address_end   = phase == P_ADDRESS && count == 3'd3;
    wire capture_word  = count == 3'd7 &&
                         ((phase == P_DUMMY && command == C_READ) || phase == P_READ_DATA);
    wire word_ok       = fetch_issued & ~request_busy & host_ready;
    wire write_end     = phase == P_WRITE_DATA && count == 3'd7;
    wire write_ok      = host_ready & ~request_busy;
    wire status_sample = (phase == P_DUMMY && command == C_STATUS && count == 3'd1) ||
                         (phase == P_STATUS && count[0]);

    wire issue_read  = (address_end && command == C_READ && host_ready && !request_busy) ||
                       (capture_word && word_ok);
    wire issue_write = write_end && write_ok;
    wire drop_write  = write_end && !write_ok;

    always @(posedge qspi_sck or posedge qspi_cs_n) begin
        if (qspi_cs_n) begin
            phase        <= P_OPCODE;
            count        <= 3'd0;
            command      <= C_READ;
            io_out       <= 4'h0;
            io_oe        <= 1'b0;
            response_ok  <= 1'b0;
        end else begin
            count <= count + 3'd1;

            case (phase)
                P_OPCODE: begin
                    opcode_shift <= opcode_now[6:0];
                    if (count == 3'd7) begin
                        case (opcode_now)
                            OP_READ:   begin command <= C_READ;   phase <= P_ADDRESS; end
                            OP_WRITE:  begin command <= C_WRITE;  phase <= P_ADDRESS; end
                            OP_STATUS: begin command <= C_STATUS; phase <= P_DUMMY;   end
                            default:   phase <= P_IGNORE;
                        endcase
                    end
                end

                P_ADDRESS: begin
                    address_shift <= address_now[11:0];
                    if (address_end) begin
                        count <= 3'd0;
                        if (command == C_READ) begin
                            address      <= address_now + 16'd1;
                            phase        <= P_DUMMY;
                        end else begin
                            address <= address_now;
                            phase   <= P_WRITE_DATA;
                        end
                    end
                end

                // Output starts on the rising edge that ends the last dummy cycle, and the host
                // samples each nibble on the rising edge after its launch.
                P_DUMMY: begin
                    if (command == C_STATUS && count == 3'd1) begin
                        count  <= 3'd0;
                        io_out <= 4'h0;
                        io_oe  <= 1'b1;
                        phase  <= P_STATUS;
                    end
                    if (capture_word) begin
                        io_out      <= word_ok ? 4'h0 : 4'hF;
                        io_oe       <= 1'b1;
                        response_ok <= word_ok;
                        phase       <= P_RESPONSE;
                    end
                end

                P_RESPONSE: begin
                    io_out <= response_ok ? 4'h0 : 4'hF;
                    count  <= 3'd0;
                    phase  <= P_READ_DATA;
                end

                P_READ_DATA: begin
                    io_out <= word_valid ? read_word[{~count, 2'b00} +: 4] : 4'hF;
                end

                P_WRITE_DATA: begin
                    data_shift <= word_now[27:0];
                    if (write_end)
                        address <= address + 16'd1;
                end

                P_STATUS: begin
                    io_out <= count[0] ? 4'h0 : status_low;
                end

                default: ;
            endcase

            // NEXT WORD
            // A word whose fetch is missing sends no further fetch, so every later word of the
            // burst reads as ones.
            if (capture_word) begin
                read_word  <= answer_data;
                word_valid <= word_ok;
                if (word_ok)
                    address <= address + 16'd1;
            end
        end
    end

    wire fetch_clear = qspi_cs_n | link_rst;

    always @(posedge qspi_sck or posedge fetch_clear) begin
        if (fetch_clear)
            fetch_issued <= 1'b0;
        else if (address_end && command == C_READ)
            fetch_issued <= issue_read;
        else if (capture_word)
            fetch_issued <= word_ok;
    end

    // STATUS BYTE
    always @(posedge qspi_sck)
        if (status_sample)
            status_low <= {1'b0, irq_seen, write_dropped, host_ready};

    // The drop flag has no reset, because drops happen while the core is in reset. It starts at
    // zero from the configuration and is cleared by the STATUS byte that reports it.
    always @(posedge qspi_sck)
        if (drop_write)
            write_dropped <= 1'b1;
        else if (status_sample)
            write_dropped <= 1'b0;

    // REQUEST TO CORE_CLK
    // The payload is loaded with the toggle and held until the answer returns, which is the only
    // time a new request may be sent.
    always @(posedge qspi_sck or posedge link_rst)
        if (link_rst)
            request_toggle <= 1'b0;
        else if (issue_read || issue_write)
            request_toggle <= ~request_toggle;

    always @(posedge qspi_sck) begin
        if (issue_read || issue_write) begin
            request_write   <= issue_write;
            request_address <= address_end ? address_now : address;
            request_data    <= word_now;
        end
    end

endmodule
