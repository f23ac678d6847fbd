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
// The control bits kept for the SRAM scrub have no reader in this build.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker_core.v" -match "*'control_upper'*"

// EVENT TRACE FIELDS
// Register words leave some bits unassigned, and only some fields of each commit are recorded.
lint_off -rule UNUSEDSIGNAL -file "*rtl/event_trace.v" -match "*ext_write_data*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/event_trace.v" -match "*'op'*"

// MONITOR WIRES
// The testbench reads every mon_* wire of the core, the lost-report windows and the op of a
// dropped lost report through a hierarchical reference.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker_core.v" -match "*'mon_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker_core.v" -match "*'lost_window'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker_core.v" -match "*'lost_drop_op'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker_top.v" -match "*'sram_mon_restart'*"

// POWER-UP VALUES
// The QSPI target's only reset is a CS_N edge, so its output enable and sticky flag also carry
// the value they power up with, to be released before the first transaction.
lint_off -rule PROCASSINIT -file "*rtl/qspi_target.v"

// LINK NUMBER
// LINK is part of the fixed port list of both link units, and neither needs it yet.
lint_off -rule UNUSEDPARAM -file "*rtl/rx_link.v" -match "*'LINK'*"
lint_off -rule UNUSEDPARAM -file "*rtl/tx_link.v" -match "*'LINK'*"

// RESET STYLE
// core_rst is asserted asynchronously and released on core_clk, so units that use it as a
// synchronous reset and units that use it as an asynchronous one both see a clean release.
lint_off -rule SYNCASYNCNET -file "*rtl/cdc_sync.v" -match "*'tracker_top.u_clock_reset.u_core_reset.sync_out'*"

// SYNCHRONIZER LIBRARY
// cdc_sync.v holds the level, pulse and reset synchronizers together.
lint_off -rule DECLFILENAME -file "*rtl/cdc_sync.v"

// SHARED DECODE MODULES
// The cache controller instantiates secded and slot_decide for one direction or one answer each
// and leaves the other outputs open.
lint_off -rule PINCONNECTEMPTY -file "*rtl/conn_cache.v"

// PARTIAL BUSES
// The cache controller reads only the fields it needs of the bank monitors and of the returned
// words, and only the sign bit of its wrapping distances.
lint_off -rule UNUSEDSIGNAL -file "*rtl/conn_cache.v" -match "*'mon_op'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/conn_cache.v" -match "*'ret_line'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/conn_cache.v" -match "*'int_owner2'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/conn_cache.v" -match "*'psn'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/conn_cache.v" -match "*'op'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/conn_cache.v" -match "*'a_dist'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/conn_cache.v" -match "*'gap*"

// RING RAM COLUMNS
// The ring's read position selects the row only through its low bits per block, and the third
// 2K x 9 column leaves one bit of the 27 unused.
lint_off -rule UNUSEDSIGNAL -file "*rtl/timeout_manager.v" -match "*'read_pos'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/timeout_manager.v" -match "*'entry2'*"

// SECDED COUNT STEPS
// The core turns the cache controller's SECDED counts into pulses from their low 12 bits only.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker_core.v" -match "*'cnt_*"
