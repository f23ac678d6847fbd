LOST_UNIT := $(BUILD)/lost/unit

.PHONY: unit-lost unit-lost-planted

unit-lost:
	@mkdir -p $(LOST_UNIT)
	iverilog -g2012 -Irtl -o $(LOST_UNIT)/tb_lost_reports tests/unit/lost/tb_lost_reports.v rtl/lost_reports.v \
	    rtl/steer_fifo.v
	vvp -n $(LOST_UNIT)/tb_lost_reports > $(LOST_UNIT)/tb_lost_reports.log 2>&1; \
	    status=$$?; grep -E '^(INFO|FAIL|PASS|ERROR)' $(LOST_UNIT)/tb_lost_reports.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_lost_reports' $(LOST_UNIT)/tb_lost_reports.log

# Each copy of the RTL with a planted bug must fail the testbench.
unit-lost-planted:
	python3 tests/unit/lost/planted.py $(LOST_UNIT)/planted tests/unit/lost/planted.txt
