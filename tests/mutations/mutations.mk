# PLANTED BUGS
# Each row of tests/mutations/table.tsv is applied to its own copy of the project, where
# mutant-check must fail. A mutant that verilator cannot elaborate does not build and leaves the table.
.PHONY: mutants mutant-check mutant-build-check

mutants:
	python3 tests/mutations/run.py

mutant-build-check:
	@$(VERILATOR) --lint-only -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module tracker_top \
	    $(TB_RTL) $(TB_CELLS) > /dev/null 2>&1 || { echo MUTANT-DOES-NOT-BUILD; exit 1; }

mutant-check: mutant-build-check
	$(MAKE) -k pins-check test-tb unit-links LINKS_SEEDS=1
