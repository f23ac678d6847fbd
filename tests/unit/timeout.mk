TIMEOUT_UNIT := $(BUILD)/timeout/unit

.PHONY: unit-timeout unit-timeout-manager unit-rewind-arbiter unit-timeout-planted

unit-timeout: unit-timeout-manager unit-rewind-arbiter

unit-timeout-manager:
	@mkdir -p $(TIMEOUT_UNIT)
	iverilog -g2012 -Irtl -o $(TIMEOUT_UNIT)/tb_timeout_manager \
	    tests/unit/timeout/tb_timeout_manager.v rtl/timeout_manager.v rtl/steer_fifo.v
	vvp -n $(TIMEOUT_UNIT)/tb_timeout_manager > $(TIMEOUT_UNIT)/tb_timeout_manager.log 2>&1; \
	    status=$$?; grep -E '^(INFO|FAIL|PASS|ERROR)' $(TIMEOUT_UNIT)/tb_timeout_manager.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_timeout_manager' $(TIMEOUT_UNIT)/tb_timeout_manager.log

unit-rewind-arbiter:
	@mkdir -p $(TIMEOUT_UNIT)
	iverilog -g2012 -Irtl -o $(TIMEOUT_UNIT)/tb_rewind_arbiter \
	    tests/unit/timeout/tb_rewind_arbiter.v rtl/rewind_arbiter.v rtl/steer_fifo.v
	vvp -n $(TIMEOUT_UNIT)/tb_rewind_arbiter > $(TIMEOUT_UNIT)/tb_rewind_arbiter.log 2>&1; \
	    status=$$?; grep -E '^(INFO|FAIL|PASS|ERROR)' $(TIMEOUT_UNIT)/tb_rewind_arbiter.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_rewind_arbiter' $(TIMEOUT_UNIT)/tb_rewind_arbiter.log

# Each copy of the RTL with a planted bug must fail its testbench.
unit-timeout-planted:
	python3 tests/unit/timeout/planted.py $(TIMEOUT_UNIT)/planted tests/unit/timeout/planted.txt
