RINGTEST_UNIT  := $(BUILD)/ringtest/unit
RINGTEST_PLANE := 2
RINGTEST_SEEDS ?= 1 2
RINGTEST_BUILD  = verilator --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique \
                  --x-initial unique -GPLANE=$(RINGTEST_PLANE) --top-module timeout_manager \
                  -CFLAGS "-O1 -DTB_PLANE=$(RINGTEST_PLANE)"

.PHONY: unit-ringtest unit-ringtest-planted

unit-ringtest:
	@mkdir -p $(RINGTEST_UNIT)
	$(RINGTEST_BUILD) -Irtl -Mdir $(RINGTEST_UNIT)/obj -o tb_ringtest \
	    rtl/timeout_manager.v rtl/steer_fifo.v $(CURDIR)/tests/unit/ringtest/tb_ringtest.cpp \
	    > $(RINGTEST_UNIT)/build.log 2>&1 || (tail -30 $(RINGTEST_UNIT)/build.log; exit 1)
	@for seed in $(RINGTEST_SEEDS); do \
	    $(RINGTEST_UNIT)/obj/tb_ringtest +seed=$$seed > $(RINGTEST_UNIT)/seed$$seed.log 2>&1; status=$$?; \
	    grep -E '^(INFO|ERROR|FAIL|PASS)' $(RINGTEST_UNIT)/seed$$seed.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS tb_ringtest' $(RINGTEST_UNIT)/seed$$seed.log || \
	        { echo "unit-ringtest: seed $$seed failed, see $(RINGTEST_UNIT)/seed$$seed.log"; exit 1; }; \
	done

# Each copy of the RTL with a planted bug must fail the bench.
unit-ringtest-planted:
	python3 tests/unit/ringtest/planted.py $(RINGTEST_UNIT)/planted tests/unit/ringtest/planted.txt
