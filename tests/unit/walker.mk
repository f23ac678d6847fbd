WALKER_OUT := $(BUILD)/walker/unit

.PHONY: unit-walker unit-walker-planted

unit-walker:
	@mkdir -p $(WALKER_OUT)
	iverilog -g2005 -Irtl -o $(WALKER_OUT)/tb_conn_walker tests/unit/walker/tb_conn_walker.v rtl/conn_walker.v
	vvp -n $(WALKER_OUT)/tb_conn_walker > $(WALKER_OUT)/tb_conn_walker.log 2>&1; \
	    status=$$?; cat $(WALKER_OUT)/tb_conn_walker.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_conn_walker' $(WALKER_OUT)/tb_conn_walker.log

# Each copy of the RTL with a planted bug must fail the testbench.
unit-walker-planted:
	python3 tests/unit/walker/planted.py $(WALKER_OUT)/planted tests/unit/walker/planted.txt
