# Top-level targets. Each area keeps its own rules in a fragment.

BUILD ?= build
export BUILD

.PHONY: all lint test model synth pack pnr ooc release clean

all: lint test

include flow/flow.mk
include tests/tests.mk
include model/model.mk
include formal/formal.mk

clean:
	rm -rf $(BUILD)/*

# CI: lint, unit tests, model tests, short top-level testbench, synthesis and packing.
ci: lint unit model-test test synth pack
