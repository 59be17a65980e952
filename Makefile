# Link jammer build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

BUILD := build
THREADS ?= 4
export THREADS

include tools/tools.mk

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
JAMMER_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))

# Netlists and constraints for the layout
LANE_NETLIST := $(BUILD)/lane/synth.v
JAMMER_NETLIST := $(BUILD)/jammer/synth.v
LANE_FLOW_SDC := constraints/lane_flow.sdc
JAMMER_FLOW_SDC := constraints/jammer_flow.sdc
LANE_SLOW_LIB := $(BUILD)/lane/views/lane_slow_1p08V_125C.lib

# Stamp of a stage's inputs
#
# The stamp holds the stage's command and the sha256 of its input files, and
# is rewritten only when that content changes. A stage that depends on it is
# then redone for new content, never for a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(1))'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

-include flow/layout.mk
include checks/checks.mk
include flow/handoff.mk
include flow/eco.mk

# Placed lane, as the layout flow writes it
LANE_PLACED_DEF ?= $(BUILD)/lane/placed.def
LANE_PLACED_NETLIST ?= $(BUILD)/lane/placed.v

# Stand in for the layout targets until the layout flow is there
ifeq ($(wildcard flow/layout.mk),)
lane-place lane-final jammer-place jammer-final floorplan-check:
	@echo "layout: flow/layout.mk is missing, so $@ cannot run"
	@exit 1
endif

# Synthesis
#
# The lane stays a black box at the top. Where the layout flow is present, the
# top waits for the lane's slow view, so that the box is timed by it and every
# build of the top sees the same inputs.
ifneq ($(wildcard flow/layout.mk),)
JAMMER_BOX_VIEWS := $(LANE_SLOW_LIB)
endif
LANE_SYNTH_INPUTS := $(LANE_RTL) constraints/lane.sdc $(LANE_FLOW_SDC) tools/synth.tcl
JAMMER_SYNTH_INPUTS := $(JAMMER_RTL) constraints/jammer.sdc $(JAMMER_FLOW_SDC) tools/synth.tcl $(JAMMER_BOX_VIEWS)

synth: lane-synth jammer-synth
lane-synth: $(LANE_NETLIST)
jammer-synth: $(JAMMER_NETLIST)

$(BUILD)/lane/synth.inputs: FORCE
	$(call stamp,$(SYNTH) lane,$(LANE_SYNTH_INPUTS))

$(BUILD)/jammer/synth.inputs: $(JAMMER_BOX_VIEWS) FORCE
	$(call stamp,$(SYNTH) jammer,$(JAMMER_SYNTH_INPUTS))

$(LANE_NETLIST): $(BUILD)/lane/synth.inputs
	@echo "synthesis: lane"
	@rm -rf $(BUILD)/lane/synth
	@SYNTH_TOP=lane SYNTH_OUT=$(BUILD)/lane/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(LANE_FLOW_SDC) \
	    SYNTH_SOURCES="$(LANE_RTL)" SYNTH_RESETS=rst_n SYNTH_BLACKBOX= SYNTH_BOX_LIBS= \
	    $(SYNTH) > $(BUILD)/lane/synth.log 2>&1 || { tail -20 $(BUILD)/lane/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/lane/synth.log

$(JAMMER_NETLIST): $(BUILD)/jammer/synth.inputs
	@echo "synthesis: jammer"
	@rm -rf $(BUILD)/jammer/synth
	@SYNTH_TOP=jammer SYNTH_OUT=$(BUILD)/jammer/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(JAMMER_FLOW_SDC) \
	    SYNTH_SOURCES="$(JAMMER_RTL)" SYNTH_RESETS="core_rst_n apb_rst_n" SYNTH_BLACKBOX=lane \
	    SYNTH_BOX_LIBS="$(JAMMER_BOX_VIEWS)" \
	    $(SYNTH) > $(BUILD)/jammer/synth.log 2>&1 || { tail -20 $(BUILD)/jammer/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/jammer/synth.log

# Equivalence with the RTL
EQUIV_LANE = CLOCKS=core_clk CONSTANTS="scan_en=0" REMOVE=scan_out $(EQUIV)

lane-synth-equiv: $(LANE_NETLIST)
	$(EQUIV_LANE) lane $(LANE_NETLIST) $(BUILD)/lane/synth/stages $(BUILD)/lane/equiv-synth $(LANE_RTL)

lane-equiv: lane-place
	$(EQUIV_LANE) lane $(LANE_PLACED_NETLIST) $(BUILD)/lane/synth/stages $(BUILD)/lane/equiv $(LANE_RTL)

# Placed design against its constraints
lane-place-check: lane-place
	LEVEL=lane DEF=$(LANE_PLACED_DEF) SDC=$(LANE_FLOW_SDC) $(ROUTER) scripts/check_place.tcl

# Sign-off
#
# SIGNOFF_FLAGS passes more options to the whole runs of make signoff, such as
# --record to write the figures to runs/signoff.csv, or --release.
SIGNOFF := signoff run -j $(THREADS)
SIGNOFF_FLAGS ?=

lock:
	signoff lock

lane-function:
	$(SIGNOFF) signoff/lane.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/lane-function

jammer-function:
	$(SIGNOFF) signoff/jammer.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/jammer-function

lane-early: lane-place
	$(SIGNOFF) signoff/lane.toml --early $(LANE_PLACED_DEF) --out $(BUILD)/ci/lane-early

jammer-early: $(JAMMER_NETLIST) lane-views
	$(SIGNOFF) signoff/jammer.toml --early $(JAMMER_NETLIST) --out $(BUILD)/ci/jammer-early

# Every part runs even where one before it failed, and each prints its time.
signoff: lane-final jammer-final
	@failed=""; \
	for part in "lane:$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/lane.toml" \
	            "jammer:$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/jammer.toml" \
	            "checks:$(MAKE) --no-print-directory checks" \
	            "handoff:$(MAKE) --no-print-directory handoff"; do \
	    name=$${part%%:*}; command=$${part#*:}; \
	    echo "signoff: $$name: $$command, started $$(date -u +%H:%M:%S)"; \
	    start=$$(date +%s); \
	    if $$command; then result=passed; else result=FAILED; failed="$$failed $$name"; fi; \
	    echo "signoff: $$name $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# Testbench runs in the simulator, four states, kit cell and SRAM models
BENCH_TESTS := fc sas sata errors apb fifo slots prim desc reset_core reset_apb workload

bench-sim:
	@mkdir -p $(BUILD)/bench-sim
	@failed=0; for test in $(BENCH_TESTS); do \
	    $(SIM) $(SIM_THREADS) $(SIM_GATES) -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(JAMMER_RTL) \
	        tb/model/jammer_model_pkg.sv tb/jammer_tb_pkg.sv tb/jammer_tb.sv $(SIM_TOP) jammer_tb \
	        +test=$$test +period_ns=9.411 > $(BUILD)/bench-sim/$$test.log 2>&1 || true; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/bench-sim/$$test.log | tail -1); \
	    echo "bench-sim: $$test $${verdict:-no verdict}"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# Continuous integration
#
# CI routes no top, so its latency runs stop at the synthesized netlists.
TESTS := lock bench-sim bench-latency lane-function jammer-function lane-place lane-place-check lane-equiv lane-early jammer-early floorplan-check

test: export LATENCY_LEVELS := rtl synth
test:
	@passed=0; failed=0; failures=""; \
	for step in $(TESTS); do \
	    echo "test: $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; failures="$$failures $$step"; \
	    fi; \
	    echo "test: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failures" ]; then echo "test: failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Design descriptions from the source folders
designs:
	tclsh scripts/design_lists.tcl

clean:
	rm -rf $(BUILD)/lane $(BUILD)/jammer $(BUILD)/ci

FORCE:

.PHONY: bench-sim synth lane-synth jammer-synth lane-synth-equiv lane-equiv lane-place-check lock lane-function \
    jammer-function lane-early jammer-early signoff test designs clean FORCE
