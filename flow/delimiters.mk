# Release 2.2, a metal-only fix of the Fibre Channel delimiter decode on 2.1

# The 2.2 sources are those of 2.1 with the patches in eco/delimiters applied
# last. The layout starts from copies of the routed 2.1 databases, and only
# spare cells and wires change.
DELIMITERS := $(BUILD)/delimiters
DELIMITERS_PATCHES ?= $(sort $(wildcard eco/delimiters/*.patch))
DELIMITERS_SOURCE := $(DELIMITERS)/src
DELIMITERS_FIX := eco/delimiters/lane_fix.txt
DELIMITERS_LANE := $(DELIMITERS)/lane
DELIMITERS_LAYOUT := $(DELIMITERS_LANE)/layout
DELIMITERS_VIEWS := $(DELIMITERS_LANE)/views
DELIMITERS_FINAL := $(DELIMITERS_LANE)/final
DELIMITERS_NETLIST := $(DELIMITERS_LANE)/synth.v
DELIMITERS_LANE_RTL = $$(LC_ALL=C ls $(DELIMITERS_SOURCE)/rtl/common/*.sv) $$(LC_ALL=C ls $(DELIMITERS_SOURCE)/rtl/lane/*.sv)
DELIMITERS_JAMMER_RTL = $(DELIMITERS_LANE_RTL) $$(LC_ALL=C ls $(DELIMITERS_SOURCE)/rtl/top/*.sv)

# Patched copy of the sources
$(DELIMITERS)/source.inputs: FORCE
	$(call stamp,patch -p1 $(ECO_PATCH) $(POWER_PATCH) $(STORE64_PATCH) $(SPARES_PATCHES) $(DELIMITERS_PATCHES),$(ECO_PATCH) $(POWER_PATCH) $(STORE64_PATCH) $(SPARES_PATCHES) $(DELIMITERS_PATCHES) $(ECO_SOURCE_FILES))

$(DELIMITERS_SOURCE)/patched: $(DELIMITERS)/source.inputs
	@echo "delimiters: sources patched by the 2.1 patches and $(DELIMITERS_PATCHES)"
	@if [ -z "$(DELIMITERS_PATCHES)" ]; then echo "delimiters: FAIL no patch in eco/delimiters"; exit 1; fi
	@outside=$$(cat $(DELIMITERS_PATCHES) | grep -E '^\+\+\+ ' | grep -vE '^\+\+\+ b/(rtl|tb)/' || true); \
	if [ -n "$$outside" ]; then echo "delimiters: FAIL a patch in eco/delimiters changes files outside rtl/ and tb/: $$outside"; exit 1; fi
	@rm -rf $(DELIMITERS_SOURCE)
	@mkdir -p $(DELIMITERS_SOURCE)
	@cp -r rtl tb $(DELIMITERS_SOURCE)/
	@for patch in $(ECO_PATCH) $(POWER_PATCH) $(STORE64_PATCH) $(SPARES_PATCHES) $(DELIMITERS_PATCHES); do \
	    patch -p1 -s -d $(DELIMITERS_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

delimiters-source: $(DELIMITERS_SOURCE)/patched

# 2.1 sources with the 2.2 bench alone, on which the new case must fail
DELIMITERS_OLD_SOURCE := $(DELIMITERS)/src21

$(DELIMITERS_OLD_SOURCE)/patched: $(DELIMITERS)/source.inputs
	@rm -rf $(DELIMITERS_OLD_SOURCE)
	@mkdir -p $(DELIMITERS_OLD_SOURCE)
	@cp -r rtl tb $(DELIMITERS_OLD_SOURCE)/
	@for patch in $(ECO_PATCH) $(POWER_PATCH) $(STORE64_PATCH) $(SPARES_PATCHES) eco/delimiters/bench.patch; do \
	    patch -p1 -s -d $(DELIMITERS_OLD_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# Testbench runs of the 2.2 bench on its patched copy, whose fc run ends with
# the delimiter case
delimiters-bench-sim: delimiters-source
	@$(MAKE) --no-print-directory bench-sim BENCH_SIM_DIR=$(DELIMITERS)/bench-sim BENCH_SOURCE=$(DELIMITERS_SOURCE) \
	    SRAM=$(SPARES_SRAM)

# The new case on the 2.1 RTL, where it must fail
#
# The run passes when the case ends in BENCH FAIL with at least one
# mismatch, and fails when the case passes or gives no verdict.
delimiters-bench-on-2.1: $(DELIMITERS_OLD_SOURCE)/patched
	@mkdir -p $(DELIMITERS)/bench-on-2.1
	@$(MAKE) --no-print-directory bench-sim BENCH_SIM_DIR=$(DELIMITERS)/bench-on-2.1 BENCH_SOURCE=$(DELIMITERS_OLD_SOURCE) \
	    SRAM=$(SPARES_SRAM) BENCH_TESTS=delimiters || true
	@log=$(DELIMITERS)/bench-on-2.1/delimiters.log; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	mismatches=$$(grep -c "MISMATCH" $$log || true); \
	echo "delimiters on 2.1: $${verdict:-no verdict}, $$mismatches mismatch lines"; \
	grep -m5 "MISMATCH" $$log || true; \
	if [ "$$verdict" != "BENCH FAIL" ] || [ "$$mismatches" -eq 0 ]; then \
	    echo "delimiters on 2.1: FAIL the new case does not fail on the 2.1 RTL"; exit 1; fi

.PHONY: delimiters-source delimiters-bench-sim delimiters-bench-on-2.1

# Lane synthesis of the 2.2 RTL, for equivalence with the fixed lane
$(DELIMITERS_LANE)/synth.inputs: $(DELIMITERS_SOURCE)/patched FORCE
	$(call stamp,$(SYNTH) lane,$(DELIMITERS_LANE_RTL) constraints/lane.sdc $(LANE_FLOW_SDC) tools/synth.tcl)

$(DELIMITERS_NETLIST): $(DELIMITERS_LANE)/synth.inputs
	@echo "synthesis: lane of release 2.2"
	@rm -rf $(DELIMITERS_LANE)/synth
	@SYNTH_TOP=lane SYNTH_OUT=$(DELIMITERS_LANE)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(LANE_FLOW_SDC) \
	    SYNTH_SOURCES="$(DELIMITERS_LANE_RTL)" SYNTH_RESETS=rst_n SYNTH_BLACKBOX= SYNTH_BOX_LIBS= \
	    SYNTH_SRAM=$(SPARES_SRAM) \
	    $(SYNTH) > $(DELIMITERS_LANE)/synth.log 2>&1 || { tail -20 $(DELIMITERS_LANE)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(DELIMITERS_LANE)/synth.log

delimiters-lane-synth: $(DELIMITERS_NETLIST)

# The fix against the 2.2 synthesis by simulation, before any layout
delimiters-fix-check: $(DELIMITERS_NETLIST) $(SPARES_FINAL).v
	python3 scripts/eco_fix.py $(SPARES_FINAL).v $(DELIMITERS_NETLIST) $(DELIMITERS_FIX) --count 16384

.PHONY: delimiters-lane-synth delimiters-fix-check

# Lane fix on a copy of the routed 2.1 lane
$(DELIMITERS_LAYOUT)/final.inputs: $(SPARES_LAYOUT)/final.odb $(SPARES_LAYOUT_SPEFS) $(DELIMITERS_FIX) flow/delimiters/lane_eco.tcl FORCE
	$(call stamp,$(ROUTER) flow/delimiters/lane_eco.tcl,flow/delimiters/lane_eco.tcl $(LAYOUT_COMMON) $(SPARES_LAYOUT)/final.odb $(SPARES_LAYOUT_SPEFS) $(SPARES_STAGE_INPUTS) $(DELIMITERS_FIX))

$(DELIMITERS_LAYOUT)/final.odb: $(DELIMITERS_LAYOUT)/final.inputs
	@echo "layout: delimiters lane fix"
	@start=$$(date +%s); \
	INPUT=$(SPARES_LAYOUT)/final.odb SPEF_PREFIX=$(SPARES_LAYOUT)/final OUTPUT=$@ FIX=$(DELIMITERS_FIX) \
	    USED=$(DELIMITERS_LAYOUT)/spares_used.txt THREADS=$(THREADS) $(SPARES_ROUTE_ENV) \
	    $(ROUTER) flow/delimiters/lane_eco.tcl > $(DELIMITERS_LAYOUT)/final.log 2>&1 \
	    || { grep "^lane fix:" $(DELIMITERS_LAYOUT)/final.log | tail -20; tail -5 $(DELIMITERS_LAYOUT)/final.log; rm -f $@; exit 1; }; \
	grep -E "^lane fix: [0-9]|^lane fix: detailed" $(DELIMITERS_LAYOUT)/final.log; \
	echo "layout: delimiters lane fix took $$(( $$(date +%s) - start )) s"

# Lane extraction and final timing
DELIMITERS_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(DELIMITERS_LAYOUT)/final_$(corner).spef)
DELIMITERS_SPEFS := $(foreach corner,$(CORNER_NAMES),$(DELIMITERS_FINAL)_$(corner).spef)

$(DELIMITERS_LAYOUT_SPEFS) &: $(DELIMITERS_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: delimiters lane extraction"
	@DEF=$(DELIMITERS_LAYOUT)/final.def MACRO_LEFS= OUTPUT_PREFIX=$(DELIMITERS_LAYOUT)/final THREADS=$(THREADS) \
	    $(EXTRACTOR) flow/common/extract.tcl > $(DELIMITERS_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(DELIMITERS_LAYOUT)/extract.log; rm -f $(DELIMITERS_LAYOUT_SPEFS); exit 1; }
	@grep -E "^lane extraction:" $(DELIMITERS_LAYOUT)/extract.log

$(DELIMITERS_LAYOUT)/final_timing.rpt: $(DELIMITERS_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(SPARES_STAGE_INPUTS)
	@echo "layout: delimiters lane final timing"
	@INPUT=$(DELIMITERS_LAYOUT)/final.odb SPEF_PREFIX=$(DELIMITERS_LAYOUT)/final THREADS=$(THREADS) $(SPARES_ROUTE_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(DELIMITERS_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(DELIMITERS_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^lane final:" $(DELIMITERS_LAYOUT)/final_timing.log

# Fixed lane for sign-off and the top
$(DELIMITERS_FINAL).def $(DELIMITERS_FINAL).v $(DELIMITERS_SPEFS) &: $(DELIMITERS_LAYOUT)/final.odb $(DELIMITERS_LAYOUT_SPEFS)
	cp $(DELIMITERS_LAYOUT)/final.def $(DELIMITERS_FINAL).def
	cp $(DELIMITERS_LAYOUT)/final.v $(DELIMITERS_FINAL).v
	for corner in $(CORNER_NAMES); do cp $(DELIMITERS_LAYOUT)/final_$$corner.spef $(DELIMITERS_FINAL)_$$corner.spef; done

$(DELIMITERS_FINAL).gds: $(DELIMITERS_FINAL).def scripts/gds_merge.py
	@echo "layout: delimiters lane GDS"
	@DESIGN=lane DEF=$< LEFS="$(KIT_LEFS)" GDS_FILES="$(KIT_GDS)" OUTPUT=$@ \
	    $(GDS_MERGE) > $(DELIMITERS_LANE)/gds.log 2>&1 || { tail -20 $(DELIMITERS_LANE)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(DELIMITERS_LANE)/gds.log

# Lane abstract, one timing view per corner, each in a run of its own
DELIMITERS_LANE_LEF := $(DELIMITERS_VIEWS)/lane.lef
DELIMITERS_LANE_LIBS := $(foreach corner,$(CORNER_NAMES),$(DELIMITERS_VIEWS)/lane_$(corner).lib)
DELIMITERS_LANE_SLOW_LIB := $(DELIMITERS_VIEWS)/lane_slow_1p08V_125C.lib

$(DELIMITERS_VIEWS)/views.inputs: $(DELIMITERS_LAYOUT)/final.odb $(DELIMITERS_SPEFS) FORCE
	$(call stamp,$(ROUTER) flow/lane/abstract.tcl,flow/lane/abstract.tcl $(LAYOUT_COMMON) $(DELIMITERS_LAYOUT)/final.odb $(DELIMITERS_SPEFS) constraints/lane_views.sdc constraints/lane.sdc)

$(DELIMITERS_VIEWS)/lane_%.lib: $(DELIMITERS_VIEWS)/views.inputs
	@mkdir -p $(DELIMITERS_VIEWS)
	@echo "layout: delimiters lane view $*"
	@corner=$(firstword $(subst _, ,$*)); \
	INPUT=$(DELIMITERS_LAYOUT)/final.odb SPEF=$(DELIMITERS_FINAL)_$*.spef OUTPUT_DIR=$(DELIMITERS_VIEWS) CORNER=$$corner \
	    THREADS=$(THREADS) SDC=constraints/lane_views.sdc \
	    $(ROUTER) flow/lane/abstract.tcl > $(DELIMITERS_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(DELIMITERS_VIEWS)/abstract_$$corner.log; exit 1; }

$(DELIMITERS_LANE_LEF): $(DELIMITERS_LANE_SLOW_LIB)

delimiters-lane-final: $(DELIMITERS_FINAL).gds $(DELIMITERS_FINAL).v $(DELIMITERS_SPEFS) $(DELIMITERS_LAYOUT)/final_timing.rpt
	@cat $(DELIMITERS_LAYOUT)/final_timing.rpt

delimiters-lane-views: $(DELIMITERS_LANE_LEF) $(DELIMITERS_LANE_LIBS)

# Equivalence of the fixed lane with the 2.2 synthesis
delimiters-lane-equiv: $(DELIMITERS_FINAL).v $(DELIMITERS_NETLIST)
	CLOCKS=core_clk CONSTANTS="scan_en=0" REMOVE=scan_out $(EQUIV_NETLISTS) lane $(DELIMITERS_NETLIST) $(DELIMITERS_FINAL).v $(DELIMITERS_LANE)/equiv

.PHONY: delimiters-lane-final delimiters-lane-views delimiters-lane-equiv

# Reports and checks of the fixed levels
#
# These run on what the build folder holds and fail where a file is
# missing. They have no prerequisites, since make signoff runs them among a
# release's checks, whose settings (the banks) differ from those that built
# the earlier releases, so that make would otherwise build those again.

# Slack through the fix's moved pins and new nets, before and after the fix
delimiters-changed-paths:
	@for which in before after; do \
	    if [ $$which = before ]; then db=$(SPARES_LAYOUT)/final.odb; spef=$(SPARES_LAYOUT)/final; \
	    else db=$(DELIMITERS_LAYOUT)/final.odb; spef=$(DELIMITERS_LAYOUT)/final; fi; \
	    INPUT=$$db SPEF_PREFIX=$$spef FIX=$(DELIMITERS_FIX) THREADS=$(THREADS) $(SPARES_ROUTE_ENV) \
	        $(ROUTER) flow/delimiters/changed_paths.tcl > $(DELIMITERS_LAYOUT)/changed_paths_$$which.log 2>&1 \
	        || { tail -20 $(DELIMITERS_LAYOUT)/changed_paths_$$which.log; exit 1; }; \
	    echo "changed paths $$which the fix:"; grep "^changed paths:" $(DELIMITERS_LAYOUT)/changed_paths_$$which.log; \
	done

# Masks that the fix changes, layer by layer against 2.1
delimiters-masks:
	$(PYTHON_EXE) scripts/mask_diff.py $(SPARES_FINAL).gds $(DELIMITERS_FINAL).gds

# The mask check on a bad input: the 2.0 and 2.1 lanes differ below Metal1
check-mask-diff-case:
	@if $(PYTHON_EXE) scripts/mask_diff.py $(STORE64_FINAL).gds $(SPARES_FINAL).gds > $(DELIMITERS)/mask_diff_case.log 2>&1; then \
	    cat $(DELIMITERS)/mask_diff_case.log; echo "check-mask-diff-case: FAIL the 2.0 and 2.1 lanes passed"; exit 1; fi
	@grep "FAIL layers below Metal1" $(DELIMITERS)/mask_diff_case.log
	@echo "check-mask-diff-case: the check fails on the 2.0 and 2.1 lanes, as it must"

.PHONY: delimiters-changed-paths delimiters-masks check-mask-diff-case

# Routed wire of the fix's new nets, and the antenna ratios of the longest
delimiters-wires:
	@python3 scripts/net_wires.py $(DELIMITERS_FINAL).def 'new_*' | tee $(DELIMITERS_LANE)/wires.log | tail -4
	@longest=$$(tail -1 $(DELIMITERS_LANE)/wires.log | awk '{print $$6}'); \
	INPUT=$(DELIMITERS_LAYOUT)/final.odb NET=$$longest $(ROUTER) flow/delimiters/antenna_net.tcl > $(DELIMITERS_LANE)/antenna_net.log 2>&1 \
	    || { tail -20 $(DELIMITERS_LANE)/antenna_net.log; exit 1; }; \
	awk -v net=$$longest '/Layer:/ {layer = $$2} /Cumulative area ratio:/ {ratio = $$4} \
	    /Required ratio:.*\(Cumulative area\)/ {if ($$3 > 0) printf "antenna net: %s %s cumulative area ratio %s of %s\n", net, layer, ratio, $$3}' \
	    $(DELIMITERS_LANE)/antenna_net.log | sort -t' ' -k7 -g | tail -3; \
	grep -q "Found 0 net violations" $(DELIMITERS_LANE)/antenna_net.log

.PHONY: delimiters-wires

# Picture of the lane fix: new nets red, spares and freed cells in use yellow
delimiters-picture:
	@{ cat $(DELIMITERS_LAYOUT)/spares_used.txt; \
	    sed -n 's/^lane fix: freed cell \([^ ]*\) serves .*/\1/p' $(DELIMITERS_LAYOUT)/final.log; } > $(DELIMITERS_LANE)/picture_cells.txt
	python3 scripts/fix_picture.py $(DELIMITERS_FINAL).def $(DELIMITERS_LANE)/picture_cells.txt 'new_*' doc/images/lane_delimiters_fix.png 700

.PHONY: delimiters-picture

# Top synthesis of the 2.2 RTL, for equivalence with the fixed top
DELIMITERS_JAMMER := $(DELIMITERS)/jammer
DELIMITERS_JAMMER_NETLIST := $(DELIMITERS_JAMMER)/synth.v

$(DELIMITERS_JAMMER)/synth.inputs: $(DELIMITERS_SOURCE)/patched $(DELIMITERS_LANE_SLOW_LIB) FORCE
	$(call stamp,$(SYNTH) jammer,$(DELIMITERS_JAMMER_RTL) constraints/jammer.sdc $(JAMMER_FLOW_SDC) tools/synth.tcl $(DELIMITERS_LANE_SLOW_LIB))

$(DELIMITERS_JAMMER_NETLIST): $(DELIMITERS_JAMMER)/synth.inputs
	@echo "synthesis: jammer of release 2.2"
	@rm -rf $(DELIMITERS_JAMMER)/synth
	@SYNTH_TOP=jammer SYNTH_OUT=$(DELIMITERS_JAMMER)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(JAMMER_FLOW_SDC) \
	    SYNTH_SOURCES="$(DELIMITERS_JAMMER_RTL)" SYNTH_RESETS="core_rst_n apb_rst_n" SYNTH_BLACKBOX=lane \
	    SYNTH_BOX_LIBS="$(DELIMITERS_LANE_SLOW_LIB)" SYNTH_SRAM=$(SPARES_SRAM) \
	    $(SYNTH) > $(DELIMITERS_JAMMER)/synth.log 2>&1 || { tail -20 $(DELIMITERS_JAMMER)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(DELIMITERS_JAMMER)/synth.log

delimiters-jammer-synth: $(DELIMITERS_JAMMER_NETLIST)

# Revision fix on a copy of the routed 2.1 top, timed with the fixed lane's views
DELIMITERS_JAMMER_LAYOUT := $(DELIMITERS_JAMMER)/layout
DELIMITERS_JAMMER_MACRO_LEFS := $(PLATFORM_DIR)/lef/$(SPARES_SRAM).lef $(DELIMITERS_LANE_LEF)
DELIMITERS_JAMMER_MACRO_LIBS := $(PLATFORM_DIR)/lib/$(SPARES_SRAM)_slow_1p08V_125C.lib $(DELIMITERS_LANE_SLOW_LIB)
DELIMITERS_JAMMER_ROUTE_ENV := NETLIST=$(SPARES_JAMMER_NETLIST) SDC=$(JAMMER_FLOW_SDC) \
    MACRO_LEFS="$(DELIMITERS_JAMMER_MACRO_LEFS)" MACRO_LIBS="$(DELIMITERS_JAMMER_MACRO_LIBS)" CORNERS="slow fast"
DELIMITERS_JAMMER_INPUTS := $(JAMMER_FLOW_SDC) constraints/jammer.sdc $(DELIMITERS_LANE_LEF) $(DELIMITERS_LANE_LIBS)

$(DELIMITERS_JAMMER_LAYOUT)/final.inputs: $(SPARES_JAMMER_LAYOUT)/final.odb flow/delimiters/jammer_eco.tcl FORCE
	$(call stamp,$(ROUTER) flow/delimiters/jammer_eco.tcl REVISION_METAL=1,flow/delimiters/jammer_eco.tcl $(LAYOUT_COMMON) $(SPARES_JAMMER_LAYOUT)/final.odb $(DELIMITERS_JAMMER_INPUTS))

$(DELIMITERS_JAMMER_LAYOUT)/final.odb: $(DELIMITERS_JAMMER_LAYOUT)/final.inputs
	@echo "layout: delimiters top fix"
	@start=$$(date +%s); \
	INPUT=$(SPARES_JAMMER_LAYOUT)/final.odb OUTPUT=$@ REVISION_METAL=1 USED=$(DELIMITERS_JAMMER_LAYOUT)/spares_used.txt \
	    THREADS=$(THREADS) $(DELIMITERS_JAMMER_ROUTE_ENV) \
	    $(ROUTER) flow/delimiters/jammer_eco.tcl > $(DELIMITERS_JAMMER_LAYOUT)/final.log 2>&1 \
	    || { tail -20 $(DELIMITERS_JAMMER_LAYOUT)/final.log; rm -f $@; exit 1; }; \
	grep "^top fix:" $(DELIMITERS_JAMMER_LAYOUT)/final.log; \
	echo "layout: delimiters top fix took $$(( $$(date +%s) - start )) s"

# Top extraction and final timing with the fixed lane's views
DELIMITERS_JAMMER_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(DELIMITERS_JAMMER_LAYOUT)/final_$(corner).spef)

$(DELIMITERS_JAMMER_LAYOUT_SPEFS) &: $(DELIMITERS_JAMMER_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: delimiters jammer extraction"
	@DEF=$(DELIMITERS_JAMMER_LAYOUT)/final.def MACRO_LEFS="$(DELIMITERS_JAMMER_MACRO_LEFS)" OUTPUT_PREFIX=$(DELIMITERS_JAMMER_LAYOUT)/final \
	    THREADS=$(THREADS) $(EXTRACTOR) flow/common/extract.tcl > $(DELIMITERS_JAMMER_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(DELIMITERS_JAMMER_LAYOUT)/extract.log; rm -f $(DELIMITERS_JAMMER_LAYOUT_SPEFS); exit 1; }
	@grep -E "^jammer extraction:" $(DELIMITERS_JAMMER_LAYOUT)/extract.log

$(DELIMITERS_JAMMER_LAYOUT)/final_timing.rpt: $(DELIMITERS_JAMMER_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(DELIMITERS_JAMMER_INPUTS)
	@echo "layout: delimiters jammer final timing"
	@INPUT=$(DELIMITERS_JAMMER_LAYOUT)/final.odb SPEF_PREFIX=$(DELIMITERS_JAMMER_LAYOUT)/final THREADS=$(THREADS) \
	    $(DELIMITERS_JAMMER_ROUTE_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(DELIMITERS_JAMMER_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(DELIMITERS_JAMMER_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^jammer final:" $(DELIMITERS_JAMMER_LAYOUT)/final_timing.log

# Top for sign-off, with the fixed lane's GDS in each lane
DELIMITERS_JAMMER_FINAL := $(DELIMITERS_JAMMER)/final
DELIMITERS_JAMMER_SPEFS := $(foreach corner,$(CORNER_NAMES),$(DELIMITERS_JAMMER_FINAL)_$(corner).spef)

$(DELIMITERS_JAMMER_FINAL).def $(DELIMITERS_JAMMER_FINAL).v $(DELIMITERS_JAMMER_SPEFS) &: $(DELIMITERS_JAMMER_LAYOUT)/final.odb $(DELIMITERS_JAMMER_LAYOUT_SPEFS)
	cp $(DELIMITERS_JAMMER_LAYOUT)/final.def $(DELIMITERS_JAMMER_FINAL).def
	cp $(DELIMITERS_JAMMER_LAYOUT)/final.v $(DELIMITERS_JAMMER_FINAL).v
	for corner in $(CORNER_NAMES); do cp $(DELIMITERS_JAMMER_LAYOUT)/final_$$corner.spef $(DELIMITERS_JAMMER_FINAL)_$$corner.spef; done

$(DELIMITERS_JAMMER_FINAL).gds: $(DELIMITERS_JAMMER_FINAL).def $(DELIMITERS_FINAL).gds scripts/gds_merge.py
	@echo "layout: delimiters jammer GDS"
	@DESIGN=jammer DEF=$< LEFS="$(KIT_LEFS) $(DELIMITERS_JAMMER_MACRO_LEFS)" GDS_FILES="$(KIT_GDS) $(PLATFORM_DIR)/gds/$(SPARES_SRAM).gds" \
	    BLOCK_GDS=$(DELIMITERS_FINAL).gds OUTPUT=$@ \
	    $(GDS_MERGE) > $(DELIMITERS_JAMMER)/gds.log 2>&1 || { tail -20 $(DELIMITERS_JAMMER)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(DELIMITERS_JAMMER)/gds.log

delimiters-jammer-final: $(DELIMITERS_JAMMER_FINAL).gds $(DELIMITERS_JAMMER_FINAL).v $(DELIMITERS_JAMMER_SPEFS) \
    $(DELIMITERS_JAMMER_LAYOUT)/final_timing.rpt
	@cat $(DELIMITERS_JAMMER_LAYOUT)/final_timing.rpt

# Both levels of release 2.2
delimiters-final: delimiters-lane-final delimiters-lane-views delimiters-jammer-final

# Masks that the top's fix changes, against the 2.1 top
delimiters-jammer-masks:
	$(PYTHON_EXE) scripts/mask_diff.py $(SPARES_JAMMER_FINAL).gds $(DELIMITERS_JAMMER_FINAL).gds

.PHONY: delimiters-jammer-synth delimiters-jammer-final delimiters-final delimiters-jammer-masks

# The delimiter case on the fixed lane's netlist under the 2.2 top RTL, and
# on the routed 2.2 top with four fixed lanes, four-state with the kit's
# cell models
DELIMITERS_NETLIST_RUNS := lane:$(DELIMITERS_FINAL).v top:$(DELIMITERS_FINAL).v,$(DELIMITERS_JAMMER_FINAL).v
DELIMITERS_SRAM_MODELS = $(KIT_MODELS)/sg13g2_sram/verilog/$(SPARES_SRAM).v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

delimiters-bench-netlists: $(DELIMITERS_FINAL).v $(DELIMITERS_JAMMER_FINAL).v delimiters-source
	@mkdir -p $(DELIMITERS)/bench-netlists
	@failed=0; \
	for run in $(DELIMITERS_NETLIST_RUNS); do \
	    level=$${run%%:*}; netlists=$$(echo $${run#*:} | tr , ' '); \
	    if [ $$level = lane ]; then \
	        sources="$$(LC_ALL=C ls $(DELIMITERS_SOURCE)/rtl/common/*.sv $(DELIMITERS_SOURCE)/rtl/top/*.sv) $$netlists"; \
	    else \
	        sources="$$(LC_ALL=C ls $(DELIMITERS_SOURCE)/rtl/common/*.sv) $$netlists"; \
	    fi; \
	    log=$(DELIMITERS)/bench-netlists/$$level-delimiters.log; \
	    start=$$(date +%s); \
	    $(SIM) $(SIM_THREADS) $(SIM_GATES) -DFUNCTIONAL $(CELL_MODELS) $(DELIMITERS_SRAM_MODELS) $$sources \
	        $(DELIMITERS_SOURCE)/tb/model/jammer_model_pkg.sv $(DELIMITERS_SOURCE)/tb/jammer_tb_pkg.sv \
	        $(DELIMITERS_SOURCE)/tb/link_checker.sv $(DELIMITERS_SOURCE)/tb/jammer_tb.sv \
	        $(SIM_TOP) jammer_tb +test=delimiters +period_ns=9.411 > $$log 2>&1 || true; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    echo "delimiters on the $$level netlist: $${verdict:-no verdict} in $$(( $$(date +%s) - start )) s"; \
	    [ "$$verdict" = "BENCH PASS" ] || { grep -m5 "MISMATCH\|rror" $$log; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: delimiters-bench-netlists
