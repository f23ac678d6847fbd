`verilator_config

// cdc_sync.v holds the three synchronizer modules together
lint_off -rule DECLFILENAME -file "*cdc_sync.v"

// LINK is part of the fixed port list and is kept for a later per-link setting
lint_off -rule UNUSEDPARAM -file "*rx_link.v" -match "*'LINK'*"
lint_off -rule UNUSEDPARAM -file "*tx_link.v" -match "*'LINK'*"

// the transmit queues need neither a fill level nor an idle flag
lint_off -rule PINCONNECTEMPTY -file "*tx_link.v" -match "*rd_level*"
lint_off -rule PINCONNECTEMPTY -file "*tx_link.v" -match "*rd_idle*"
