BANK_SCAN_OUT := $(BUILD)/bankscan/unit

.PHONY: unit-bank-scan unit-slot-bank unit-window-scan unit-bank-scan-planted

unit-bank-scan: unit-slot-bank unit-window-scan

unit-slot-bank:
	@mkdir -p $(BANK_SCAN_OUT)
	iverilog -g2005 -DSLOT_BANK_INJECT -Irtl -o $(BANK_SCAN_OUT)/tb_slot_bank \
	    tests/unit/bank/tb_slot_bank.v rtl/slot_bank.v rtl/slot_decide.v rtl/secded.v
	vvp -n $(BANK_SCAN_OUT)/tb_slot_bank > $(BANK_SCAN_OUT)/tb_slot_bank.log 2>&1; \
	    status=$$?; cat $(BANK_SCAN_OUT)/tb_slot_bank.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_slot_bank' $(BANK_SCAN_OUT)/tb_slot_bank.log

unit-window-scan:
	@mkdir -p $(BANK_SCAN_OUT)
	iverilog -g2005 -Irtl -o $(BANK_SCAN_OUT)/tb_window_scan \
	    tests/unit/scan/tb_window_scan.v rtl/window_scan.v rtl/slot_bank.v rtl/slot_decide.v rtl/secded.v
	vvp -n $(BANK_SCAN_OUT)/tb_window_scan > $(BANK_SCAN_OUT)/tb_window_scan.log 2>&1; \
	    status=$$?; cat $(BANK_SCAN_OUT)/tb_window_scan.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_window_scan' $(BANK_SCAN_OUT)/tb_window_scan.log

# Each copy of the RTL with a planted bug must fail its testbench.
unit-bank-scan-planted:
	python3 tests/unit/bank/planted.py $(BANK_SCAN_OUT)/planted \
	    tests/unit/bank/planted.txt tests/unit/scan/planted.txt
