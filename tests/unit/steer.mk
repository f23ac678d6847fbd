STEER_UNIT      := $(BUILD)/steer/unit
STEER_VERILATOR := verilator --binary --timing -Wno-lint -Wno-style -Irtl
STEER_CASES     := same_cycle window parked rate_striped one_conn lines_24 stress takes rewind mbuf map mixed churn remove_flagged room direct cap

STEERING_TB := $(STEER_UNIT)/steering/steering_tb
SCHEDULER_TB := $(STEER_UNIT)/scheduler/scheduler_tb
SCHEDULER_TB_SLOW := $(STEER_UNIT)/scheduler_slow/scheduler_tb

.PHONY: unit-steer unit-steer-plant

$(STEERING_TB): tests/unit/steer/steering_tb.sv rtl/steering.v rtl/steer_fifo.v rtl/tracker_defs.vh
	@mkdir -p $(@D)
	$(STEER_VERILATOR) --top-module steering_tb -DSTEERING_ALONE -Mdir $(@D) -o $(@F) \
	    tests/unit/steer/steering_tb.sv rtl/steering.v rtl/steer_fifo.v > $(@D).log

$(SCHEDULER_TB): tests/unit/steer/scheduler_tb.sv rtl/scheduler.v rtl/drop_fifo.v rtl/steer_fifo.v rtl/tracker_defs.vh
	@mkdir -p $(@D)
	$(STEER_VERILATOR) --top-module scheduler_tb -Mdir $(@D) -o $(@F) \
	    tests/unit/steer/scheduler_tb.sv rtl/scheduler.v rtl/drop_fifo.v rtl/steer_fifo.v > $(@D).log

# The same bench with the managers answering four cycles after a check is taken.
$(SCHEDULER_TB_SLOW): tests/unit/steer/scheduler_tb.sv rtl/scheduler.v rtl/drop_fifo.v rtl/steer_fifo.v rtl/tracker_defs.vh
	@mkdir -p $(@D)
	$(STEER_VERILATOR) --top-module scheduler_tb -GLATENCY=4 -Mdir $(@D) -o $(@F) \
	    tests/unit/steer/scheduler_tb.sv rtl/scheduler.v rtl/drop_fifo.v rtl/steer_fifo.v > $(@D).log

unit-steer: $(STEERING_TB) $(SCHEDULER_TB) $(SCHEDULER_TB_SLOW)
	@for name in $(STEER_CASES); do \
	    $(STEERING_TB) +case=$$name > $(STEER_UNIT)/$$name.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|RATE|PARKED|WINDOW|TAKES|REWIND|MBUF|MAP|MIXED|CHURN|REMOVE|ROOM|DIRECT|CAP)' $(STEER_UNIT)/$$name.log; \
	    [ $$status -eq 0 ] || { echo "unit-steer: $$name failed, see $(STEER_UNIT)/$$name.log"; exit 1; }; \
	done
	@$(SCHEDULER_TB) > $(STEER_UNIT)/scheduler.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|ERROR)' $(STEER_UNIT)/scheduler.log; \
	    ! grep -q '^ERROR' $(STEER_UNIT)/scheduler.log || status=1; \
	    [ $$status -eq 0 ] || { echo "unit-steer: scheduler failed, see $(STEER_UNIT)/scheduler.log"; exit 1; }
	@$(SCHEDULER_TB_SLOW) > $(STEER_UNIT)/scheduler_slow.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|ERROR)' $(STEER_UNIT)/scheduler_slow.log; \
	    ! grep -q '^ERROR' $(STEER_UNIT)/scheduler_slow.log || status=1; \
	    [ $$status -eq 0 ] || { echo "unit-steer: scheduler failed, see $(STEER_UNIT)/scheduler_slow.log"; exit 1; }

unit-steer-plant:
	tests/unit/steer/plant.sh $(STEER_UNIT)/plant
