DECIDE_OUT := $(BUILD)/decide/unit

.PHONY: unit-decide unit-slot-decide unit-bank-ops unit-decide-planted

unit-decide: unit-slot-decide unit-bank-ops

unit-slot-decide:
	@mkdir -p $(DECIDE_OUT)
	iverilog -g2012 -Irtl -Itests/unit/decide -o $(DECIDE_OUT)/tb_slot_decide \
	    tests/unit/decide/tb_slot_decide.v rtl/slot_decide.v
	vvp -n $(DECIDE_OUT)/tb_slot_decide > $(DECIDE_OUT)/tb_slot_decide.log 2>&1; \
	    status=$$?; cat $(DECIDE_OUT)/tb_slot_decide.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_slot_decide' $(DECIDE_OUT)/tb_slot_decide.log

unit-bank-ops:
	@mkdir -p $(DECIDE_OUT)
	iverilog -g2012 -DSLOT_BANK_INJECT -Irtl -Itests/unit/decide -o $(DECIDE_OUT)/tb_bank_ops \
	    tests/unit/decide/tb_bank_ops.v rtl/slot_bank.v rtl/slot_decide.v rtl/secded.v
	vvp -n $(DECIDE_OUT)/tb_bank_ops > $(DECIDE_OUT)/tb_bank_ops.log 2>&1; \
	    status=$$?; cat $(DECIDE_OUT)/tb_bank_ops.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_bank_ops' $(DECIDE_OUT)/tb_bank_ops.log

# Each copy of the RTL with a planted bug must fail a testbench with errors of its own.
unit-decide-planted:
	python3 tests/unit/decide/planted.py $(DECIDE_OUT)/planted tests/unit/decide/planted.txt
