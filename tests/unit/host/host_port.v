// Both halves of the host port joined as tracker_top will join them, for the out-of-context run.

module host_port #(
    parameter EVENTS = 60
) (
    input  wire              qspi_sck,
    input  wire              qspi_cs_n,
    input  wire [3:0]        io_in,
    output wire [3:0]        io_out,
    output wire              io_oe,

    input  wire              core_clk,
    input  wire              core_rst,
    input  wire              banks_ready,
    input  wire [3:0]        link_up,
    input  wire [3:0]        peer_xoff,
    input  wire [3:0]        our_xoff,
    input  wire              miss_xoff,
    input  wire              park_xoff,
    input  wire              sram_up,
    input  wire [EVENTS-1:0] count_event,
    input  wire [2:0]        irq_extra,
    output wire              ext_valid,
    output wire              ext_write,
    output wire [15:0]       ext_address,
    output wire [31:0]       ext_write_data,
    input  wire [31:0]       ext_read_data,
    output wire              timeouts_enable,
    output wire [7:0]        control_upper,
    output wire [5:0]        tick_us,
    output wire [7:0]        handle_timeout,
    output wire [7:0]        path_silence,
    output wire [7:0]        trail_timeout,
    output wire [7:0]        edge_refresh,
    output wire [7:0]        park_age,
    output wire [7:0]        evict_idle,
    input  wire [31:0]       scrub_corrected,
    input  wire [31:0]       scrub_uncorrectable,
    input  wire [20:0]       scrub_error_address,
    input  wire [20:0]       scrub_position,
    input  wire [31:0]       scrub_passes,
    output wire [7:0]        scrub_interval,
    output wire [3:0]        xoff_request,
    output wire [3:0]        link_reset,
    output wire              irq_n
);

    wire        request_toggle, request_write, answer_toggle, core_ready, irq_active;
    wire [15:0] request_address;
    wire [31:0] request_data, answer_data;

    qspi_target u_target (
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .io_in(io_in), .io_out(io_out), .io_oe(io_oe),
        .core_ready(core_ready), .irq_active(irq_active),
        .request_toggle(request_toggle), .request_write(request_write),
        .request_address(request_address), .request_data(request_data),
        .answer_toggle(answer_toggle), .answer_data(answer_data)
    );

    host_regs #(.EVENTS(EVENTS)) u_regs (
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
        .scrub_interval(scrub_interval), .xoff_request(xoff_request), .link_reset(link_reset),
        .irq_n(irq_n)
    );

endmodule
