SRAM_UNIT     := $(BUILD)/sram/unit
SRAM_UNIT_SIM := $(SRAM_UNIT)/obj/sram_unit
SRAM_SEEDS    ?= 1 2 3
SRAM_RTL      := rtl/sram_ctrl.v rtl/sram_phy.v rtl/cdc_sync.v
SRAM_CELLS    := tests/cells/ODDRX1F.v tests/cells/OFS1P3DX.v tests/cells/OFS1P3BX.v tests/cells/IFS1P3DX.v \
                 tests/cells/BB.v
SRAM_CXX      := tests/unit/sram/sram_unit.cpp tests/tb/sram_model.cpp

.PHONY: unit-sram unit-sram-phase unit-sram-plant lint-sram

$(SRAM_UNIT_SIM): tests/unit/sram/sram_unit_top.sv $(SRAM_RTL) $(SRAM_CELLS) $(SRAM_CXX) tests/tb/sram_model.h
	@mkdir -p $(@D)
	$(VERILATOR) --cc --exe --build -j 4 --Mdir $(@D) -o sram_unit --top-module sram_unit_top --pins-inout-enables \
	    --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl \
	    -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/tests/tb" \
	    tests/unit/sram/sram_unit_top.sv $(SRAM_RTL) $(SRAM_CELLS) $(addprefix $(CURDIR)/,$(SRAM_CXX)) \
	    > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; exit 1)

# Random, read-modify-write, SRAM reset and core reset streams on each seed, the throughput of five streams, and
# two runs that must fail: sram_k seen in phase with the launch, and the capture clock moved
# out of the read window.
unit-sram: $(SRAM_UNIT_SIM)
	@mkdir -p $(SRAM_UNIT)/runs
	@for seed in $(SRAM_SEEDS); do \
	    for test in random rmw reset corereset; do \
	        log=$(SRAM_UNIT)/runs/$$test-$$seed.log; \
	        $(SRAM_UNIT_SIM) --test $$test --seed $$seed > $$log 2>&1; status=$$?; \
	        grep -E '^(PASS|FAIL|RESET|CORERESET)' $$log; \
	        [ $$status -eq 0 ] || { echo "unit-sram: $$test seed $$seed failed, see $$log"; exit 1; }; \
	    done; \
	done
	@for pattern in mix alternate batch reads writes; do \
	    log=$(SRAM_UNIT)/runs/throughput-$$pattern.log; \
	    $(SRAM_UNIT_SIM) --test throughput --pattern $$pattern --cycles 40000 > $$log 2>&1; status=$$?; \
	    grep -E '^(RATE|FAIL)' $$log; \
	    [ $$status -eq 0 ] || { echo "unit-sram: throughput $$pattern failed, see $$log"; exit 1; }; \
	done
	@python3 tests/unit/sram/rate_check.py $(SRAM_UNIT)/runs/throughput-mix.log $(SRAM_UNIT)/runs/throughput-batch.log
	@log=$(SRAM_UNIT)/runs/k-in-phase.log; \
	    $(SRAM_UNIT_SIM) --test random --cycles 2000 --k-in-phase > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q 'hold needs' $$log; then \
	        echo "unit-sram: the timing check did not fail with sram_k in phase, see $$log"; exit 1; fi; \
	    echo "EXPECTED FAIL sram_k in phase: $$(grep -m1 'hold needs' $$log)"
	@log=$(SRAM_UNIT)/runs/capture-early.log; \
	    $(SRAM_UNIT_SIM) --test random --cycles 2000 --dq-phase-ps 3000 > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q 'differ from the reference' $$log; then \
	        echo "unit-sram: a capture clock outside the read window was not caught, see $$log"; exit 1; fi; \
	    echo "EXPECTED FAIL capture at 3.0 ns: $$(grep -m1 'differ from the reference' $$log)"

# Capture phase sweep in 0.25 ns steps, showing the read window the model gives.
unit-sram-phase: $(SRAM_UNIT_SIM)
	@mkdir -p $(SRAM_UNIT)/phase
	@for ps in $$(seq 0 250 7750); do \
	    $(SRAM_UNIT_SIM) --test random --cycles 3000 --dq-phase-ps $$ps > $(SRAM_UNIT)/phase/$$ps.log 2>&1; \
	    grep -E '^(PASS|FAIL) ' $(SRAM_UNIT)/phase/$$ps.log; \
	done

# Planted bug: one deselect cycle between a read and a write instead of two. The SRAM model's
# contention check must fail the run.
SRAM_PLANT_SIM := $(SRAM_UNIT)/plant/obj/sram_unit

$(SRAM_PLANT_SIM): tests/unit/sram/sram_unit_top.sv $(SRAM_RTL) $(SRAM_CELLS) $(SRAM_CXX) tests/tb/sram_model.h
	@mkdir -p $(@D)
	sed -e "s/READ_TO_WRITE = 2'd3;/READ_TO_WRITE = 2'd2;/" -e "s/since_read + 1'b1 == READ_TO_WRITE/since_read + 1'b1 >= READ_TO_WRITE/" \
	    rtl/sram_ctrl.v > $(@D)/../sram_ctrl.v
	grep -q "READ_TO_WRITE = 2'd2" $(@D)/../sram_ctrl.v
	$(VERILATOR) --cc --exe --build -j 4 --Mdir $(@D) -o sram_unit --top-module sram_unit_top --pins-inout-enables \
	    --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl \
	    -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/tests/tb" \
	    tests/unit/sram/sram_unit_top.sv $(@D)/../sram_ctrl.v rtl/sram_phy.v rtl/cdc_sync.v $(SRAM_CELLS) \
	    $(addprefix $(CURDIR)/,$(SRAM_CXX)) > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; exit 1)

unit-sram-plant: $(SRAM_PLANT_SIM)
	@log=$(SRAM_UNIT)/plant/run.log; \
	    $(SRAM_PLANT_SIM) --test random --cycles 3000 > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q 'bus contention' $$log; then \
	        echo "unit-sram-plant: one deselect cycle was not caught, see $$log"; exit 1; fi; \
	    echo "EXPECTED FAIL one deselect cycle: $$(grep -m1 'bus contention' $$log)"

lint-sram:
	$(VERILATOR) --lint-only -Wall -Irtl tests/lint_waivers.vlt --top-module sram_ctrl rtl/sram_ctrl.v rtl/cdc_sync.v
