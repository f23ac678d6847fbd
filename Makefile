# Top-level targets. Each area keeps its own rules in a fragment.

BUILD ?= build
export BUILD

.PHONY: all lint test model synth pack pnr ooc release clean ci ci-checks ci-implementation

all: lint test

include flow/flow.mk
include tests/tests.mk
include model/model.mk
include formal/formal.mk
include tests/mutations/mutations.mk

clean:
	rm -rf $(BUILD)/*

# CI: lint, unit tests, model tests, short top-level testbench, four-state start-up, planted bugs,
# synthesis and packing. Synthesis runs on one core, so it goes beside the tests, and each half's
# output is printed whole when it ends.
ci:
	$(MAKE) -k -j2 --output-sync=recurse ci-checks ci-implementation

ci-checks:
	$(MAKE) -k lint model-test test test-fourstate mutants HEALTH_SEEDS=1

ci-implementation:
	$(MAKE) synth pack

# RELEASE: every result from committed files, outside CI.
OOC_CORE_UNITS := slot_bank window_scan steering scheduler

release: ci test-linerate test-coverage test-netlist model model-bugs
	$(MAKE) -k -j4 pnr-seeds
	for unit in $(OOC_CORE_UNITS); do $(MAKE) ooc UNIT=$$unit || exit 1; done
	$(MAKE) -k -j4 ooc-crossings
