TRACE_UNIT  := $(BUILD)/trace/unit
TRACE_RTL   := rtl/event_trace.v
TRACE_BENCH := tests/unit/trace/tb_event_trace.v

.PHONY: unit-trace unit-trace-planted lint-trace

# The default time-mark period and a short one (ROLL_BITS = 9), so that the marks appear in
# every capture, each with its own seed.
unit-trace: lint-trace
	@mkdir -p $(TRACE_UNIT)
	iverilog -g2012 -Wall -Wno-timescale -Irtl -o $(TRACE_UNIT)/tb_roll17 $(TRACE_BENCH) $(TRACE_RTL)
	iverilog -g2012 -Wall -Wno-timescale -Irtl -DROLL=9 -o $(TRACE_UNIT)/tb_roll9 $(TRACE_BENCH) $(TRACE_RTL)
	@status=0; \
	vvp -n $(TRACE_UNIT)/tb_roll17 +seed=1 > $(TRACE_UNIT)/tb_roll17.log 2>&1 & first=$$!; \
	vvp -n $(TRACE_UNIT)/tb_roll9 +seed=2 > $(TRACE_UNIT)/tb_roll9.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	for run in roll17 roll9; do \
	    grep -E '^(INFO|FAIL|DONE|PASS)' $(TRACE_UNIT)/tb_$$run.log; \
	    grep -q '^PASS tb_event_trace' $(TRACE_UNIT)/tb_$$run.log || status=1; \
	done; \
	exit $$status

lint-trace:
	verilator --lint-only -Wall -Irtl tests/unit/trace/lint.vlt $(TRACE_RTL) --top-module event_trace

# Each copy of the RTL with a planted bug must fail the testbench.
unit-trace-planted:
	python3 tests/unit/trace/planted.py $(TRACE_UNIT)/planted tests/unit/trace/planted.txt
