# TOP-LEVEL TESTBENCH
TB_BUILD     := $(BUILD)/tb
TB_OBJ       ?= $(TB_BUILD)/obj
TB_SIM       := $(TB_OBJ)/tb_sim
TB_RTL_DIR   ?= rtl
TB_RTL       := $(wildcard $(TB_RTL_DIR)/*.v)
TB_CELLS     := $(wildcard tests/cells/*.v)
TB_CELL_INCLUDES := $(wildcard tests/cells/*.vh)
TB_CXX       := $(wildcard tests/tb/*.cpp) tests/cases/trace_reader.cpp
TB_HEADERS   := $(wildcard tests/tb/*.h) tests/cases/trace_reader.h $(wildcard model/include/*.h)
TB_JOBS      ?= 8
VERILATOR    ?= verilator

TB_CASES     := spray_64paths early_dup_ack resend crc_errors xoff_stall one_conn_aggregate lines_24 \
                conn_25_parked long_sweep_24 xoff_one_link reset_n_mid_traffic core_pll_unlock refresh_behind_update
# Timeout, request, cache, SRAM and host traces that pass, longest first so that the parallel run
# ends early
TB_CASES     += drain_wait_own_eviction full_rings_lost_plane drain_wait_lost_link drain_wait_thrash \
                bank_double_error_orphan pinned_handle_early_rewind sram_reset_keeps_tables host_registers \
                sram_double_error_fill acks_in_other_fifos_at_loss backstop_lost_send_record idle_after_reset \
                silent_path_rewound idle_connection_never_requested tx_reset_full_window single_drops_busy_path \
                tx_pll_unlock tx_pll_unlock_right two_demands_one_idle_line request_discarded_after_ack \
                event_trace_triggers path_health_counters request_on_link_down \
                link_reset_host rx_reset_mid_traffic quiet_25th sram_scrub ack_after_bad_frames ack_before_clock_stop \
                link_reset_dead_engine evict_idle_255 evict_idle_254 handle_timeout_phase fill_zeroed_table \
                evict_fill_line_rate second_demand_age_100 second_demand_age_200 \
                last_send_before_clock_stop sends_after_bad_frames send_before_stop_trail_255
# Traces that fail on this RTL. Each is a listed known issue with its first error, and runs outside
# CI with make test-open until its cause is fixed.
TB_OPEN      := cache_thrash_40 lost_link_full cache_thrash_short sram_errors ageing_frozen_in_xoff
# The updates of a line flagged parked-behind miss the 1.5 us bound
TB_OPEN      += parked_behind_acks lost_link_under_thrash
# An eviction at the miss buffer's event limit, under ACKs at the full frame rate: the updates of the
# lines filled while their entries were parked miss the 1.5 us bound
TB_OPEN      += evict_at_event_limit
TB_TRACES    := $(addprefix tests/cases/,$(addsuffix .trace,$(TB_CASES))) \
                $(sort $(wildcard tests/cases/murphi_*.trace))
TB_OPEN_TRACES := $(addprefix tests/cases/,$(addsuffix .trace,$(TB_OPEN)))
TB_LINERATE  := tests/cases/linerate.trace

# Unit-test fragments written for each area. Every one listed here must exist and give the
# target unit-<name>, with underscores turned into dashes.
UNIT_FRAGMENTS := links steer bank_scan decide timeout ringtest cache sram host trace walker health lost
UNIT_MISSING   := $(filter-out $(wildcard tests/unit/*.mk),$(addprefix tests/unit/,$(addsuffix .mk,$(UNIT_FRAGMENTS))))
-include $(wildcard tests/unit/*.mk)

.PHONY: lint tb-sim tb-sim-vcd test-tb test-open test-unit test-linerate test-coverage test-random

lint:
	$(VERILATOR) --lint-only -Wall -I$(TB_RTL_DIR) --top-module tracker_top tests/lint_waivers.vlt $(TB_RTL) $(TB_CELLS)

tb-sim: $(TB_SIM)

# The model library is defined in a fragment included after this one.
.SECONDEXPANSION:
$(TB_SIM): tests/tb/tb_top.sv $(TB_RTL) $(TB_CELLS) $(TB_CELL_INCLUDES) $(TB_CXX) $(TB_HEADERS) $$(MODEL_LIB)
	@mkdir -p $(TB_OBJ)
	$(VERILATOR) --cc --exe --build -j $(TB_JOBS) --Mdir $(TB_OBJ) -o tb_sim --top-module tb_top $(TB_TRACE) \
	    --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -I$(TB_RTL_DIR) --x-assign fast --x-initial fast \
	    --pins-inout-enables -DSLOT_BANK_INJECT \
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

# The failing traces of the known-issues list, expected to fail until their causes are fixed.
test-open: $(TB_SIM)
	python3 tests/tb/run_cases.py --sim $(TB_SIM) --out $(TB_BUILD)/open $(TB_OPEN_TRACES)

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

# FOUR-STATE START-UP
# Icarus runs tracker_top from RESET_N through the bank clear and link training, with the
# event-driven PLL model in place of the scheduler-driven one, and fails on any unknown value.
FOURSTATE_BUILD := $(BUILD)/fourstate
FOURSTATE_CELLS := tests/cells/icarus/EHXPLLL.v $(filter-out tests/cells/EHXPLLL.v,$(TB_CELLS))

.PHONY: test-fourstate test-netlist

test-fourstate:
	@mkdir -p $(FOURSTATE_BUILD)
	iverilog -g2012 -o $(FOURSTATE_BUILD)/fourstate.vvp -I$(TB_RTL_DIR) -s fourstate_tb tests/tb/fourstate_tb.v \
	    $(FOURSTATE_CELLS) $(TB_RTL)
	vvp -n $(FOURSTATE_BUILD)/fourstate.vvp +limit_us=300 > $(FOURSTATE_BUILD)/fourstate.log 2>&1; \
	    status=$$?; cat $(FOURSTATE_BUILD)/fourstate.log; test $$status -eq 0
	@grep -q '^PASS' $(FOURSTATE_BUILD)/fourstate.log && ! grep -q '^FAIL' $(FOURSTATE_BUILD)/fourstate.log

# NETLIST SMOKE TEST
# The synthesized netlist runs one CI trace in Verilator with pin-level checks only, then its
# start-up in Icarus for unknown values at the pins. Yosys ships DP16KD only as a blackbox, so
# the project's model is read first in Verilator, which keeps the first of two modules of one
# name, and takes another name in Icarus, which refuses the second. The same goes for the
# two-state TRELLIS_IO, which Verilator needs at the top-level pins.
NETLIST_BUILD  := $(BUILD)/netlist
NETLIST_V      := $(NETLIST_BUILD)/tracker_top_netlist.v
NETLIST_ICARUS := $(NETLIST_BUILD)/tracker_top_icarus.v
NETLIST_SIM    := $(NETLIST_BUILD)/obj/netlist_sim
NETLIST_TRACE  ?= tests/cases/spray_64paths.trace
ECP5_CELLS     := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_sim.v
NETLIST_CELLS  := tests/cells/netlist/DP16KD.v tests/tb/netlist/trellis_io.v tests/tb/netlist/tbuf.v $(ECP5_CELLS) \
                  $(TB_CELLS)
NETLIST_CXX    := tests/tb/netlist/netlist_main.cpp tests/tb/link_model.cpp tests/tb/fabric.cpp tests/tb/frames.cpp \
                  tests/tb/sram_model.cpp tests/cases/trace_reader.cpp

$(NETLIST_V): $(SYNTH_JSON)
	@mkdir -p $(@D)
	yosys -q -p 'read_json $(SYNTH_JSON); write_verilog -noattr $@'
	@! grep -E '\.INITVAL_[0-9A-F]{2}\(' $@ | grep -qvE "320'h0+\)" || (echo "FAIL: a DP16KD has contents"; exit 1)

$(NETLIST_ICARUS): $(SYNTH_JSON)
	@mkdir -p $(@D)
	yosys -q -p 'read_json $(SYNTH_JSON); chtype -map DP16KD DP16KD_MODEL; write_verilog -noattr $@'

$(NETLIST_SIM): $(NETLIST_V) tests/tb/netlist/netlist_top.sv $(NETLIST_CXX) $(TB_CELLS) $(TB_CELL_INCLUDES) tests/cells/netlist/DP16KD.v \
                tests/tb/netlist/tbuf.v tests/tb/netlist/trellis_io.v
	@test -f $(ECP5_CELLS) || (echo "FAIL: no ECP5 cell models at $(ECP5_CELLS)"; exit 1)
	@mkdir -p $(@D)
	$(VERILATOR) --cc --exe --build -j $(TB_JOBS) --Mdir $(@D) -o netlist_sim --top-module tb_netlist \
	    --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --x-assign fast --x-initial fast \
	    --pins-inout-enables \
	    -I$(dir $(ECP5_CELLS)) -CFLAGS "-std=c++17 -O1 -I$(CURDIR)/tests/tb -I$(CURDIR)/tests/cases" \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" tests/tb/netlist/netlist_top.sv $(NETLIST_CELLS) $(NETLIST_V) \
	    $(addprefix $(CURDIR)/,$(NETLIST_CXX)) > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; exit 1)

test-netlist: $(NETLIST_SIM) $(NETLIST_ICARUS)
	$(NETLIST_SIM) --trace $(NETLIST_TRACE) --report $(NETLIST_BUILD)/netlist.report
	iverilog -g2012 -DNETLIST -DNO_INCLUDES -DDP16KD_NAME=DP16KD_MODEL -o $(NETLIST_BUILD)/fourstate.vvp \
	    -I$(dir $(ECP5_CELLS)) -s fourstate_tb tests/tb/fourstate_tb.v $(FOURSTATE_CELLS) \
	    tests/cells/netlist/DP16KD.v tests/tb/netlist/tbuf.v $(ECP5_CELLS) $(NETLIST_ICARUS)
	vvp -n $(NETLIST_BUILD)/fourstate.vvp +limit_us=45 > $(NETLIST_BUILD)/fourstate.log 2>&1; \
	    status=$$?; cat $(NETLIST_BUILD)/fourstate.log; test $$status -eq 0
	@grep -q '^PASS' $(NETLIST_BUILD)/fourstate.log && ! grep -q '^FAIL' $(NETLIST_BUILD)/fourstate.log
