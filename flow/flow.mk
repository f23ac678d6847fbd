# SOURCES AND DEVICE
FLOW_OUT ?= $(BUILD)/flow
RTL      ?= $(sort $(wildcard rtl/*.v))
RTL_INCLUDES := $(wildcard rtl/*.vh)
LPF      := constraints/tracker.lpf
DEVICE   := --85k --package CABGA554 --speed 8

.PHONY: pins pins-check pnr-seeds flow-force

# Each stage keys on a digest of its inputs and its command. The digest file is
# rewritten only when that content changes, so make's date check sees content.
define digest
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

flow-force:

# PIN PLAN
pins:
	python3 flow/pinplan.py

pins-check:
	@mkdir -p $(FLOW_OUT)/pins
	python3 flow/pinplan.py --lpf $(FLOW_OUT)/pins/tracker.lpf --rst $(FLOW_OUT)/pins/pins.rst
	diff -u $(LPF) $(FLOW_OUT)/pins/tracker.lpf
	diff -u doc/pins.rst $(FLOW_OUT)/pins/pins.rst

# SYNTHESIS
SYNTH_DIR    := $(FLOW_OUT)/synth
SYNTH_JSON   := $(SYNTH_DIR)/tracker_top.json
SYNTH_SCRIPT  = read_verilog -Irtl $(RTL); synth_ecp5 -nowidelut -top tracker_top -json $(SYNTH_JSON); tee -q -o $(SYNTH_DIR)/utilization.txt stat

synth: $(SYNTH_JSON)

$(SYNTH_DIR)/inputs.sha: flow-force
	$(call digest,$(RTL) $(RTL_INCLUDES),$(SYNTH_SCRIPT))

$(SYNTH_JSON): $(SYNTH_DIR)/inputs.sha
	yosys -q -l $(SYNTH_DIR)/synth.log -p '$(SYNTH_SCRIPT)'
	@grep -A40 "=== tracker_top ===" $(SYNTH_DIR)/utilization.txt | grep -E "cells|LUT4|TRELLIS_FF|DP16KD|CCU2C|EHXPLLL" || true

# PACKING
# The clock check runs before the packed netlist is kept, so a pack whose edge
# clocks break the plan never counts as done.
PACK_DIR := $(FLOW_OUT)/pack

pack: pins-check $(PACK_DIR)/packed.json

$(PACK_DIR)/inputs.sha: $(SYNTH_JSON) flow-force
	$(call digest,$(SYNTH_JSON) $(LPF) flow/clock_check.py,$(DEVICE))

$(PACK_DIR)/packed.json: $(PACK_DIR)/inputs.sha
	nextpnr-ecp5 $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --pack-only --write $@.new -q -l $(PACK_DIR)/pack.log
	python3 flow/clock_check.py $@.new $(PACK_DIR)/pack.log > $(PACK_DIR)/clocks.txt
	@cat $(PACK_DIR)/clocks.txt
	@grep -A30 "Device utilisation" $(PACK_DIR)/pack.log | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|EHXPLLL|CLKDIVF|ECLKSYNCB|TRELLIS_IO"
	mv $@.new $@

# PLACE AND ROUTE
# The committed seed is PNR_SEED. The other seeds run side by side with
# make -k -j4 pnr-seeds, each in its own folder. Clock pairs are left to
# --ignore-rel-clk because every crossing is asynchronous and bounded by its
# own check, and --timing-allow-fail is never used, so a miss fails the run.
# FLOORPLAN=flow/floorplan.py keeps steering and each manager to its region of the middle RAM
# rows, and stops the run if a region is too small. It is off by default, because the placer's
# estimate of core_clk was lower with it on the runs of runs/pnr-inter-unit.md.
PNR_SEED    := 1
OTHER_SEEDS := 2 3 4
FLOORPLAN   ?=
PNR_FLAGS   := $(DEVICE) --placer static --ignore-rel-clk $(if $(FLOORPLAN),--pre-place $(FLOORPLAN))
# Routed delay into every synchronizer's first flop. 8 ns is the tightest bound of the crossing
# list, and 1 ns of it is left for clock-to-out and setup.
CROSSING_BOUND_NS := 7.0
# Data crossings of the crossing list: 30 per receive link, 28 per transmit link, 27 for the SRAM
# controller and 3 for the host port.
CROSSING_MIN      := 262
# Held-data crossings of the crossing list and their copies, each bounded by the check itself
CROSSING_HELD     := sram_command=1 sram_completion=1 tx_update=4 tx_request=4 host_request=1 host_read=1
CLOCKS      := core_clk=80 rx_clk[0]=125 rx_clk[1]=125 rx_clk[2]=125 rx_clk[3]=125 \
               tx_clk_left=125 tx_clk_right=125 sram_clk=125 qspi_sck=50
EXPECT      := $(foreach clock,$(CLOCKS),--expect '$(clock)')

pnr: $(FLOW_OUT)/pnr-seed$(PNR_SEED)/done

pnr-seeds: $(foreach seed,$(PNR_SEED) $(OTHER_SEEDS),$(FLOW_OUT)/pnr-seed$(seed)/done)
	@grep -H RESULT $(foreach seed,$(PNR_SEED) $(OTHER_SEEDS),$(FLOW_OUT)/pnr-seed$(seed)/summary.txt)

.PRECIOUS: $(FLOW_OUT)/pnr-seed%/inputs.sha $(FLOW_OUT)/pnr-seed%/done

$(FLOW_OUT)/pnr-seed%/inputs.sha: $(SYNTH_JSON) flow-force
	$(call digest,$(SYNTH_JSON) $(LPF) $(FLOORPLAN) flow/report.py flow/clock_check.py flow/crossings.py flow/phase_paths.py flow/post_route.py,$(PNR_FLAGS) --seed $* $(CLOCKS) $(CROSSING_BOUND_NS) $(CROSSING_MIN) $(CROSSING_HELD))

$(FLOW_OUT)/pnr-seed%/done: $(FLOW_OUT)/pnr-seed%/inputs.sha
	@rm -f $@ $(@D)/report.json $(@D)/routed.json
	CROSSING_BOUND_NS=$(CROSSING_BOUND_NS) CROSSING_MIN=$(CROSSING_MIN) CROSSING_REPORT=$(@D)/crossings.txt \
	CROSSING_HELD='$(CROSSING_HELD)' \
	PHASE_REPORT=$(@D)/phase_paths.txt \
	nextpnr-ecp5 $(PNR_FLAGS) --seed $* --json $(SYNTH_JSON) --lpf $(LPF) -q -l $(@D)/pnr.log \
	    --report $(@D)/report.json --write $(@D)/routed.json --textcfg $(@D)/tracker_top.config \
	    --post-route flow/post_route.py; \
	status=$$?; \
	python3 flow/report.py $(@D)/report.json $(@D)/pnr.log $(EXPECT) > $(@D)/summary.txt; \
	result=$$?; \
	cat $(@D)/summary.txt; \
	test ! -s $(@D)/routed.json || python3 flow/placement_png.py $(@D)/routed.json $(@D)/placement.png --title "seed $*"; \
	head -1 $(@D)/crossings.txt; \
	head -1 $(@D)/phase_paths.txt; \
	test $$status -eq 0 -a $$result -eq 0 && grep -q '^RESULT pass' $(@D)/crossings.txt \
	    && grep -q '^RESULT pass' $(@D)/phase_paths.txt
	python3 flow/clock_check.py $(@D)/routed.json $(@D)/pnr.log > $(@D)/clocks.txt
	ecppack --compress $(@D)/tracker_top.config $(@D)/tracker_top.bit
	touch $@

# OUT-OF-CONTEXT UNITS
OOC_MHZ ?= 107

ifeq ($(UNIT),)
ooc:
	@echo "usage: make ooc UNIT=<module> [OOC_MHZ=107]"; exit 1
else
ooc: $(FLOW_OUT)/ooc/$(UNIT)/done

$(FLOW_OUT)/ooc/$(UNIT)/inputs.sha: flow-force
	$(call digest,$(RTL) $(RTL_INCLUDES) flow/ooc.sh flow/timing_summary.py,$(UNIT) $(OOC_MHZ))

$(FLOW_OUT)/ooc/$(UNIT)/done: $(FLOW_OUT)/ooc/$(UNIT)/inputs.sha
	@rm -f $@
	flow/ooc.sh $(UNIT) $(@D) $(OOC_MHZ) $(RTL)
	touch $@
endif

# TWO-CLOCK UNITS
# Every unit that holds a crossing is placed and routed with both of its clocks, a third above
# their nominal rates, and the crossing check runs on the routed unit. Each unit must show the
# synchronizers and held crossings of one copy in the full design.
CROSSING_UNITS := rx_link tx_link sram_ctrl host_port

rx_link_CLOCKS   := rx_clk=167 core_clk=107
rx_link_FILES    := rtl/rx_link.v rtl/async_fifo.v rtl/cdc_sync.v
rx_link_SYNCS    := 30
rx_link_HELD     :=

tx_link_CLOCKS   := tx_clk=167 core_clk=107
tx_link_FILES    := rtl/tx_link.v rtl/async_fifo.v rtl/cdc_sync.v
tx_link_SYNCS    := 28
tx_link_HELD     := tx_update=1 tx_request=1

sram_ctrl_CLOCKS := sram_clk=167 core_clk=107
sram_ctrl_FILES  := rtl/sram_ctrl.v rtl/cdc_sync.v
sram_ctrl_SYNCS  := 27
sram_ctrl_HELD   := sram_command=1 sram_completion=1

host_port_CLOCKS := qspi_sck=67 core_clk=107
host_port_FILES  := tests/unit/host/host_port.v rtl/qspi_target.v rtl/host_regs.v rtl/cdc_sync.v
host_port_SYNCS  := 3
host_port_HELD   := host_request=1 host_read=1

.PHONY: ooc-crossings
.PRECIOUS: $(FLOW_OUT)/ooc-crossings/%/inputs.sha

ooc-crossings: $(foreach unit,$(CROSSING_UNITS),$(FLOW_OUT)/ooc-crossings/$(unit)/done)
	@grep -H -E "^(crossings|held|RESULT)" $(foreach unit,$(CROSSING_UNITS),$(FLOW_OUT)/ooc-crossings/$(unit)/crossings.txt)

$(FLOW_OUT)/ooc-crossings/%/inputs.sha: flow-force
	$(call digest,$($*_FILES) $(RTL_INCLUDES) flow/ooc.sh flow/crossings.py flow/timing_summary.py,$* $($*_CLOCKS) $($*_SYNCS) $($*_HELD) $(CROSSING_BOUND_NS))

$(FLOW_OUT)/ooc-crossings/%/done: $(FLOW_OUT)/ooc-crossings/%/inputs.sha
	@rm -f $@
	CROSSING_BOUND_NS=$(CROSSING_BOUND_NS) CROSSING_MIN=$($*_SYNCS) CROSSING_HELD='$($*_HELD)' \
	    flow/ooc.sh $* $(@D) "$($*_CLOCKS)" $($*_FILES)
	touch $@
