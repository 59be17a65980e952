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

# RTL of a copy of the sources, in the same order
source_rtl = $(foreach folder,common lane top,$(sort $(wildcard $(1)/rtl/$(folder)/*.sv)))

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
#
# The new stamp is written under a name of its own, so that makes running side
# by side can check the same stamp.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo '$(strip $(1))'; sha256sum $(2); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "stamp: $@ changed"; fi
endef

-include flow/layout.mk

# Release 1.1, the lane's CRC hold ECO on the 1.0 databases
include flow/eco.mk
include flow/eco_jammer.mk

# Release 1.2, the lane's delay ring
include flow/power.mk

# Release 2.0, the 64 KiB store
include flow/store64.mk

# Release 2.1, the metal-fix base with spare cells
include flow/spares.mk

# Release 2.2, a metal-only fix of the lane's delimiter decode on 2.1
include flow/delimiters.mk

# Release 2.3, four lane defects fixed in the RTL and laid out again
include flow/fixes.mk
include flow/sasorder.mk

include checks/checks.mk
include flow/handoff.mk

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

lane-crc-function: eco-source
	$(SIGNOFF) signoff/lane_crc.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/lane-crc-function

lane-power-function: power-source
	$(SIGNOFF) signoff/lane_power.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/lane-power-function

lane-store64-function: store64-source
	$(SIGNOFF) signoff/lane_store64.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/lane-store64-function

jammer-store64-function: store64-source
	$(SIGNOFF) signoff/jammer_store64.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/jammer-store64-function

lane-spares-function: spares-source
	$(SIGNOFF) signoff/lane_spares.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/lane-spares-function

jammer-spares-function: spares-source
	$(SIGNOFF) signoff/jammer_spares.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/jammer-spares-function

lane-delimiters-function: delimiters-source
	$(SIGNOFF) signoff/lane_delimiters.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/lane-delimiters-function

jammer-delimiters-function: delimiters-source
	$(SIGNOFF) signoff/jammer_delimiters.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/jammer-delimiters-function

lane-fixes-function: fixes-source
	$(SIGNOFF) signoff/lane_fixes.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/lane-fixes-function

jammer-fixes-function: fixes-source
	$(SIGNOFF) signoff/jammer_fixes.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/jammer-fixes-function

lane-sasorder-function: sasorder-source
	$(SIGNOFF) signoff/lane_sasorder.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/lane-sasorder-function

jammer-sasorder-function: sasorder-source
	$(SIGNOFF) signoff/jammer_sasorder.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/jammer-sasorder-function

lane-early: lane-place
	$(SIGNOFF) signoff/lane.toml --early $(LANE_PLACED_DEF) --out $(BUILD)/ci/lane-early

jammer-early: $(JAMMER_NETLIST) lane-views
	$(SIGNOFF) signoff/jammer.toml --early $(JAMMER_NETLIST) --out $(BUILD)/ci/jammer-early

# Release 2.4 is built and signed off: its lane runs before its top, whose
# levels check reads the lane's report, and its checks follow. Every part
# runs even where one before it failed, and the hand-off runs last. Each
# part prints its time, and each line carries its release. Releases 1.0 to
# 2.2 keep their targets, and this target built and signed them all off at
# 8037667; release 2.3 keeps its targets too, and this target signed it off
# at b8848b1.
#
# A top's sign-off run holds up to about 14 GB, so four at once do not fit in
# 47 GB: in the first release run of 2.0 the kernel killed one of four.
# The tops and the checks, which time the top flat with its four lanes, take
# one of SIGNOFF_HEAVY slots (scripts/slot_run.sh) and wait for a free one;
# the lanes run side by side without a slot.
SIGNOFF_LOGS := $(BUILD)/signoff-logs
SIGNOFF_HEAVY ?= 2
SIGNOFF_RELEASES ?= 2.4:lane_sasorder,jammer_sasorder,sasorder-checks

signoff: sasorder-final sasorder-lane-synth sasorder-jammer-synth
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.failed
	@for release in $(SIGNOFF_RELEASES); do \
	    name=$${release%%:*}; \
	    ( for part in $$(echo $${release#*:} | tr , ' '); do \
	        case $$part in \
	            *checks) command="scripts/slot_run.sh $(SIGNOFF_HEAVY) $(SIGNOFF_LOGS)/slots $(MAKE) --no-print-directory $$part" ;; \
	            jammer*) command="scripts/slot_run.sh $(SIGNOFF_HEAVY) $(SIGNOFF_LOGS)/slots $(SIGNOFF) $(SIGNOFF_FLAGS) signoff/$$part.toml" ;; \
	            *) command="$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/$$part.toml" ;; \
	        esac; \
	        echo "signoff: $$part: $$command, started $$(date -u +%H:%M:%S)"; \
	        start=$$(date +%s); \
	        if $$command; then result=passed; else result=FAILED; touch $(SIGNOFF_LOGS)/$$part.failed; fi; \
	        echo "signoff: $$part $$result in $$(( $$(date +%s) - start )) s"; \
	    done ) 2>&1 | sed -u "s/^/[$$name] /" | tee $(SIGNOFF_LOGS)/$$name.log & \
	done; \
	wait
	@echo "signoff: handoff: $(MAKE) --no-print-directory handoff, started $$(date -u +%H:%M:%S)"; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory handoff; then result=passed; else result=FAILED; touch $(SIGNOFF_LOGS)/handoff.failed; fi; \
	echo "signoff: handoff $$result in $$(( $$(date +%s) - start )) s"
	@failed=$$(cd $(SIGNOFF_LOGS) && { ls *.failed 2>/dev/null || true; } | sed 's/\.failed$$//' | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# Testbench runs in the simulator, four states, kit cell and SRAM models
BENCH_TESTS := fc sas sata errors apb fifo slots prim desc reset_core reset_apb workload

BENCH_SIM_DIR ?= $(BUILD)/bench-sim
BENCH_SOURCE ?= .
BENCH_TB := tb/model/jammer_model_pkg.sv tb/jammer_tb_pkg.sv tb/jammer_tb.sv
ifeq ($(BENCH_SOURCE),.)
BENCH_FILES := $(JAMMER_RTL) $(BENCH_TB)
else
BENCH_FILES = $(call source_rtl,$(BENCH_SOURCE)) $(addprefix $(BENCH_SOURCE)/,tb/model/jammer_model_pkg.sv tb/jammer_tb_pkg.sv) \
    $(filter-out %/lane_read_probe.sv %/jammer_tb_pkg.sv %/jammer_tb.sv,$(sort $(wildcard $(BENCH_SOURCE)/tb/*.sv))) $(BENCH_SOURCE)/tb/jammer_tb.sv
endif

bench-sim:
	@mkdir -p $(BENCH_SIM_DIR)
	@echo "bench-sim: sources in $(BENCH_SOURCE)"
	@failed=0; for test in $(BENCH_TESTS); do \
	    $(SIM) $(SIM_THREADS) $(SIM_GATES) -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(BENCH_FILES) $(SIM_TOP) jammer_tb \
	        +test=$$test +period_ns=9.411 > $(BENCH_SIM_DIR)/$$test.log 2>&1 || true; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_SIM_DIR)/$$test.log | tail -1); \
	    echo "bench-sim: $$test $${verdict:-no verdict}"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# Testbench runs on the ECO's patched copy of the sources
eco-bench-sim: eco-source
	@$(MAKE) --no-print-directory bench-sim BENCH_SIM_DIR=$(BUILD)/eco/bench-sim BENCH_SOURCE=$(ECO_SOURCE)

# Testbench runs of release 1.1's bench on release 1.2's patched copy
power-bench-sim: power-source
	@$(MAKE) --no-print-directory bench-sim BENCH_SIM_DIR=$(POWER)/bench-sim BENCH_SOURCE=$(POWER_SOURCE)

# Testbench runs of release 2.0's bench on its patched copy, with its banks
store64-bench-sim: store64-source
	@$(MAKE) --no-print-directory bench-sim BENCH_SIM_DIR=$(STORE64)/bench-sim BENCH_SOURCE=$(STORE64_SOURCE) \
	    SRAM=$(STORE64_SRAM)

# Testbench runs of release 2.1's bench on its patched copy, with its banks
spares-bench-sim: spares-source
	@$(MAKE) --no-print-directory bench-sim BENCH_SIM_DIR=$(SPARES)/bench-sim BENCH_SOURCE=$(SPARES_SOURCE) \
	    SRAM=$(SPARES_SRAM)

# Store read latency of release 2.0 on its RTL, with its banks
store64-bench-latency-rtl: store64-source
	@$(MAKE) --no-print-directory bench-latency LATENCY_LEVELS=rtl SRAM=$(STORE64_SRAM) LATENCY=$(STORE64)/bench-latency-rtl \
	    LATENCY_BENCH_DIR=$(STORE64_SOURCE)/tb LATENCY_RTL="$(call source_rtl,$(STORE64_SOURCE))"

# Continuous integration
#
# CI routes no top, so its latency runs stop at the synthesized netlists. The
# function runs of sign-off (lock, design, bench, mutants and coverage) go
# side by side, one for each level of releases 1.0 and 2.4. The benches of
# releases 1.1 to 2.1 and 2.3, whose patches 2.4 is built on, run in the
# simulator. The 2.2 bench is part of the 2.3 bench, whose new cases must
# also fail on the 2.2 RTL, and the 2.3 bench is part of the 2.4 bench,
# whose new case must fail on the 2.3 RTL.
FUNCTION_RUNS := lane-function jammer-function lane-sasorder-function jammer-sasorder-function

functions: eco-source power-source store64-source spares-source fixes-source sasorder-source
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/*.function-failed
	@for run in $(FUNCTION_RUNS); do \
	    ( start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$run > $(BUILD)/ci/$$run.log 2>&1; then result=passed; \
	      else result=FAILED; touch $(BUILD)/ci/$$run.function-failed; fi; \
	      grep -E "^SIGNOFF " $(BUILD)/ci/$$run.log | sed "s/^/functions: $$run: /" || true; \
	      echo "functions: $$run $$result in $$(( $$(date +%s) - start )) s" ) & \
	done; \
	wait; \
	failed=$$(cd $(BUILD)/ci && { ls *.function-failed 2>/dev/null || true; } | sed 's/\.function-failed$$//' | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "functions: failed: $$failed, logs in $(BUILD)/ci"; exit 1; fi

TESTS := lock bench-sim bench-latency functions lane-place lane-place-check lane-equiv lane-early jammer-early \
    floorplan-check eco-bench-sim power-bench-sim store64-bench-sim store64-bench-latency-rtl spares-bench-sim \
    fixes-bench-sim fixes-bench-on-2.2 sasorder-bench-sim sasorder-bench-on-2.3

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

# Design descriptions from the source folders, the ECO's patched copy included
designs: eco-source power-source store64-source spares-source delimiters-source fixes-source sasorder-source
	tclsh scripts/design_lists.tcl

# Frozen exceptions of the ECO lane, from the list that its ECO stage writes
ECO_LANE_CHANGES ?= $(ECO_LANE)/frozen_except.toml

eco-frozen-except: $(ECO_LANE_CHANGES)
	python3 scripts/eco_frozen_except.py $(ECO_LANE_CHANGES) signoff/lane_crc.toml

clean:
	rm -rf $(BUILD)/lane $(BUILD)/jammer $(BUILD)/ci

FORCE:

.PHONY: functions lane-sasorder-function jammer-sasorder-function lane-fixes-function jammer-fixes-function lane-delimiters-function jammer-delimiters-function lane-spares-function jammer-spares-function spares-bench-sim store64-bench-sim store64-bench-latency-rtl lane-store64-function jammer-store64-function power-bench-sim lane-power-function eco-bench-sim lane-crc-function eco-frozen-except bench-sim synth lane-synth jammer-synth lane-synth-equiv lane-equiv lane-place-check lock lane-function \
    jammer-function lane-early jammer-early signoff test designs clean FORCE
