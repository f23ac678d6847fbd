`verilator_config

// CELL MODELS
// The ECP5 cells are behavioural testbench models driven through DPI, not design.
lint_off -file "*tests/cells/*"

// OPEN OUTPUTS
// Unused PLL outputs and the FIFO status outputs that the transmit queues do not need are left open.
lint_off -rule PINCONNECTEMPTY -file "*rtl/clock_reset.v"
lint_off -rule PINCONNECTEMPTY -file "*rtl/tx_link.v" -match "*'rd_level'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/tx_link.v" -match "*'rd_idle'*"

// UNITS NOT BUILT
// The host port, the path timeout managers and the counters that take link_lost come later.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker_top.v" -match "*'qspi_sck'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker_top.v" -match "*'qspi_cs_n'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker_core.v" -match "*'req_ready'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker_core.v" -match "*'release_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker_core.v" -match "*'link_lost'*"

// MONITOR WIRES
// The testbench reads every mon_* wire of the core through a hierarchical reference.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker_core.v" -match "*'mon_*"

// LINK NUMBER
// LINK is part of the fixed port list of both link units, and neither needs it yet.
lint_off -rule UNUSEDPARAM -file "*rtl/rx_link.v" -match "*'LINK'*"
lint_off -rule UNUSEDPARAM -file "*rtl/tx_link.v" -match "*'LINK'*"

// RESET STYLE
// core_rst is asserted asynchronously and released on core_clk, so units that use it as a
// synchronous reset and units that use it as an asynchronous one both see a clean release.
lint_off -rule SYNCASYNCNET -file "*rtl/cdc_sync.v"

// SYNCHRONIZER LIBRARY
// cdc_sync.v holds the level, pulse and reset synchronizers together.
lint_off -rule DECLFILENAME -file "*rtl/cdc_sync.v"
