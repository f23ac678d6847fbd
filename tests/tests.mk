# TOP-LEVEL TESTBENCH
TB_BUILD     := $(BUILD)/tb
TB_OBJ       ?= $(TB_BUILD)/obj
TB_SIM       := $(TB_OBJ)/tb_sim
TB_RTL_DIR   ?= rtl
TB_RTL       := $(wildcard $(TB_RTL_DIR)/*.v)
TB_CELLS     := $(wildcard tests/cells/*.v)
TB_CXX       := $(wildcard tests/tb/*.cpp) tests/cases/trace_reader.cpp
TB_HEADERS   := $(wildcard tests/tb/*.h) tests/cases/trace_reader.h $(wildcard model/include/*.h)
TB_JOBS      ?= 8
VERILATOR    ?= verilator

TB_CASES     := spray_64paths early_dup_ack resend crc_errors xoff_stall rx_reset_mid_traffic \
                one_conn_aggregate lines_24 conn_25_parked
TB_TRACES    := $(addprefix tests/cases/,$(addsuffix .trace,$(TB_CASES))) \
                $(sort $(wildcard tests/cases/murphi_*.trace))
TB_LINERATE  := tests/cases/linerate.trace

# Unit-test fragments written for each area. Every one listed here must exist and give the
# target unit-<name>, with underscores turned into dashes.
UNIT_FRAGMENTS := links steer bank_scan
UNIT_MISSING   := $(filter-out $(wildcard tests/unit/*.mk),$(addprefix tests/unit/,$(addsuffix .mk,$(UNIT_FRAGMENTS))))
-include $(wildcard tests/unit/*.mk)

.PHONY: lint tb-sim tb-sim-vcd test-tb test-unit test-linerate test-coverage test-random

lint:
	$(VERILATOR) --lint-only -Wall -I$(TB_RTL_DIR) --top-module tracker_top tests/lint_waivers.vlt $(TB_RTL) $(TB_CELLS)

tb-sim: $(TB_SIM)

# The model library is defined in a fragment included after this one.
.SECONDEXPANSION:
$(TB_SIM): tests/tb/tb_top.sv $(TB_RTL) $(TB_CELLS) $(TB_CXX) $(TB_HEADERS) $$(MODEL_LIB)
	@mkdir -p $(TB_OBJ)
	$(VERILATOR) --cc --exe --build -j $(TB_JOBS) --Mdir $(TB_OBJ) -o tb_sim --top-module tb_top $(TB_TRACE) \
	    --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -I$(TB_RTL_DIR) --x-assign fast --x-initial fast \
	    -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/tests/tb -I$(CURDIR)/tests/cases" \
	    -LDFLAGS "$(abspath $(MODEL_LIB))" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
	    tests/tb/tb_top.sv $(TB_CELLS) $(TB_RTL) $(addprefix $(CURDIR)/,$(TB_CXX)) > $(TB_OBJ)/build.log 2>&1 \
	    || (tail -40 $(TB_OBJ)/build.log; exit 1)

# A second build with waveform dumping (--vcd) for debugging. It is slower and not used by the tests.
tb-sim-vcd:
	$(MAKE) $(TB_BUILD)/vcd/tb_sim TB_OBJ=$(TB_BUILD)/vcd TB_TRACE=--trace

# Line coverage of the RTL over the CI traces, from a third build. Case failures are reported by
# test-tb, so here they do not stop the count.
test-coverage:
	$(MAKE) $(TB_BUILD)/coverage/tb_sim TB_OBJ=$(TB_BUILD)/coverage TB_TRACE=--coverage-line
	rm -rf $(TB_BUILD)/coverage/runs && mkdir -p $(TB_BUILD)/coverage/runs
	python3 tests/tb/run_cases.py --sim $(TB_BUILD)/coverage/tb_sim --out $(TB_BUILD)/coverage/runs --coverage \
	    $(TB_TRACES) || true
	verilator_coverage --write $(TB_BUILD)/coverage/merged.dat $(TB_BUILD)/coverage/runs/*.dat
	python3 tests/tb/coverage_summary.py --dat $(TB_BUILD)/coverage/merged.dat --out $(TB_BUILD)/coverage/annotated \
	    $(TB_RTL)

test-tb: $(TB_SIM)
	python3 tests/tb/run_cases.py --sim $(TB_SIM) --out $(TB_BUILD)/runs $(TB_TRACES)

test-unit:
ifneq ($(UNIT_MISSING),)
	@echo "missing unit-test fragments: $(UNIT_MISSING)"; exit 1
else
	$(MAKE) $(addprefix unit-,$(subst _,-,$(UNIT_FRAGMENTS)))
endif

# Both halves run even when the other fails, so one failure does not hide another.
test:
	$(MAKE) -k test-unit test-tb

# Random traffic outside CI. RANDOM_SEED picks another set.
RANDOM_COUNT ?= 24
RANDOM_SEED  ?= 1
test-random: $(TB_SIM)
	rm -rf $(TB_BUILD)/random
	python3 tests/cases/generate.py --random $(RANDOM_COUNT) --seed $(RANDOM_SEED) --out $(TB_BUILD)/random/traces > /dev/null
	python3 tests/tb/run_cases.py --sim $(TB_SIM) --out $(TB_BUILD)/random $(TB_BUILD)/random/traces/*.trace

test-linerate: $(TB_SIM)
	python3 tests/tb/run_cases.py --sim $(TB_SIM) --out $(TB_BUILD)/linerate --timeout 3000 $(TB_LINERATE)
