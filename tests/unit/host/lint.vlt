`verilator_config

// cdc_sync.v holds the three synchronizer modules together
lint_off -rule DECLFILENAME -file "*cdc_sync.v"

// the write-drop flag is kept through every reset and starts from its configuration value
lint_off -rule PROCASSINIT -file "*qspi_target.v" -match "*write_dropped*"

// the output enable and output nibble also carry their configuration value, released before the
// first CS_N edge
lint_off -rule PROCASSINIT -file "*qspi_target.v" -match "*'io_o*"
