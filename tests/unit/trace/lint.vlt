`verilator_config

// register words leave some bits unassigned
lint_off -rule UNUSEDSIGNAL -file "*event_trace.v" -match "*ext_write_data*"

// only some fields of each bank operation are recorded
lint_off -rule UNUSEDSIGNAL -file "*event_trace.v" -match "*'op'*"
