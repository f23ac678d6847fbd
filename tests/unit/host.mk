HOST_UNIT  := $(BUILD)/host/unit
HOST_RTL   := rtl/qspi_target.v rtl/host_regs.v rtl/cdc_sync.v rtl/core_timers.v
HOST_SEEDS ?= 1 2 3

.PHONY: unit-host unit-host-planted lint-host

unit-host: lint-host
	@mkdir -p $(HOST_UNIT)
	iverilog -g2012 -Wall -Wno-timescale -Irtl -o $(HOST_UNIT)/tb_host tests/unit/host/tb_host.v $(HOST_RTL)
	@for seed in $(HOST_SEEDS); do \
	    vvp -n $(HOST_UNIT)/tb_host +seed=$$seed > $(HOST_UNIT)/tb_host_$$seed.log 2>&1; \
	    status=$$?; grep -E '^(INFO|FAIL|DONE|PASS)' $(HOST_UNIT)/tb_host_$$seed.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_host' $(HOST_UNIT)/tb_host_$$seed.log || exit 1; \
	done

lint-host:
	verilator --lint-only -Wall -Irtl tests/unit/host/lint.vlt rtl/qspi_target.v rtl/cdc_sync.v --top-module qspi_target
	verilator --lint-only -Wall -Irtl tests/unit/host/lint.vlt rtl/host_regs.v rtl/cdc_sync.v --top-module host_regs

# Each copy of the RTL with a planted bug must fail the testbench.
unit-host-planted:
	python3 tests/unit/host/planted.py $(HOST_UNIT)/planted tests/unit/host/planted.txt
