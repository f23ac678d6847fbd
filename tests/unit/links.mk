BUILD            ?= build
LINKS_UNIT_BUILD := $(BUILD)/links/unit
LINKS_SEEDS      ?= 1,2,3
LINKS_RTL        := rtl/cdc_sync.v rtl/async_fifo.v rtl/rx_link.v rtl/tx_link.v

.PHONY: unit-links unit-links-plants lint-links

unit-links:
	python3 tests/unit/links/run.py --build $(LINKS_UNIT_BUILD) --seeds $(LINKS_SEEDS)

unit-links-plants:
	python3 tests/unit/links/run.py --build $(LINKS_UNIT_BUILD) --seeds 1 --plants tests/unit/links/plants.txt

lint-links:
	verilator --lint-only -Wall -Irtl tests/unit/links/lint.vlt $(LINKS_RTL) --top-module rx_link
	verilator --lint-only -Wall -Irtl tests/unit/links/lint.vlt $(LINKS_RTL) --top-module tx_link
