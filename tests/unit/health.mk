HEALTH_UNIT  := $(BUILD)/health/unit
HEALTH_RTL   := rtl/path_health.v
HEALTH_SEEDS ?= 1 2 3

.PHONY: unit-health unit-health-planted lint-health

unit-health: lint-health
	@mkdir -p $(HEALTH_UNIT)
	iverilog -g2012 -Wall -Wno-timescale -Irtl -o $(HEALTH_UNIT)/tb_health tests/unit/health/tb_health.v $(HEALTH_RTL)
	@for seed in $(HEALTH_SEEDS); do \
	    vvp -n $(HEALTH_UNIT)/tb_health +seed=$$seed > $(HEALTH_UNIT)/tb_health_$$seed.log 2>&1; \
	    status=$$?; grep -E '^(INFO|FAIL|DONE|PASS|FATAL)' $(HEALTH_UNIT)/tb_health_$$seed.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_health' $(HEALTH_UNIT)/tb_health_$$seed.log || exit 1; \
	done

lint-health:
	verilator --lint-only -Wall -Irtl $(HEALTH_RTL) --top-module path_health

# Each copy of the RTL with a planted bug must fail the testbench.
unit-health-planted:
	python3 tests/unit/health/planted.py $(HEALTH_UNIT)/planted tests/unit/health/planted.txt
