# Top-level targets. Each area keeps its own rules in a fragment.

BUILD ?= build
export BUILD

.PHONY: all lint test model synth pack pnr ooc release clean

all: lint test

include flow/flow.mk
include tests/tests.mk
include model/model.mk
include formal/formal.mk
include tests/mutations/mutations.mk

clean:
	rm -rf $(BUILD)/*

# CI: lint, unit tests, model tests, short top-level testbench, planted bugs, synthesis and packing.
ci: lint model-test test mutants synth pack
