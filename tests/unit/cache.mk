CACHE_OUT := $(BUILD)/cache/unit

.PHONY: unit-cache unit-cache-planted

unit-cache:
	@mkdir -p $(CACHE_OUT)
	iverilog -g2005 -Irtl -o $(CACHE_OUT)/tb_conn_cache \
	    tests/unit/cache/tb_conn_cache.v rtl/conn_cache.v rtl/conn_walker.v rtl/slot_decide.v rtl/secded.v
	vvp -n $(CACHE_OUT)/tb_conn_cache > $(CACHE_OUT)/tb_conn_cache.log 2>&1; \
	    status=$$?; cat $(CACHE_OUT)/tb_conn_cache.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_conn_cache' $(CACHE_OUT)/tb_conn_cache.log
	vvp -n $(CACHE_OUT)/tb_conn_cache +ideal > $(CACHE_OUT)/tb_conn_cache_ideal.log 2>&1; \
	    status=$$?; cat $(CACHE_OUT)/tb_conn_cache_ideal.log; \
	    test $$status -eq 0 && grep -q '^PASS tb_conn_cache' $(CACHE_OUT)/tb_conn_cache_ideal.log

# Each copy of the RTL with a planted bug must fail the testbench.
unit-cache-planted:
	python3 tests/unit/cache/planted.py $(CACHE_OUT)/planted tests/unit/cache/planted.txt
