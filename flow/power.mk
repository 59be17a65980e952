# Release 1.2, the delay ring of the 1.1 lane

# The lane is laid out again from the patched copy, on the released lane
# floorplan: its outline, rows, tracks and pins come from the released
# floorplan database, and every later stage runs the released lane's scripts.
# The top is routed again on its released floorplan with the 1.2 lane's
# views.
POWER := $(BUILD)/power
POWER_PATCH ?= eco/delay_ring/delay_ring.patch
POWER_SOURCE := $(POWER)/src
POWER_LANE := $(POWER)/lane
POWER_LAYOUT := $(POWER_LANE)/layout
POWER_VIEWS := $(POWER_LANE)/views
POWER_FINAL := $(POWER_LANE)/final
POWER_NETLIST := $(POWER_LANE)/synth.v
POWER_LANE_RTL = $$(LC_ALL=C ls $(POWER_SOURCE)/rtl/common/*.sv) $$(LC_ALL=C ls $(POWER_SOURCE)/rtl/lane/*.sv)

# Patched copy of the sources
#
# The CRC hold patch goes first and the delay ring after it. The second patch
# may change rtl/ alone, because release 1.2 runs the bench of release 1.1.
$(POWER)/source.inputs: FORCE
	$(call stamp,patch -p1 $(ECO_PATCH) $(POWER_PATCH),$(ECO_PATCH) $(POWER_PATCH) $(ECO_SOURCE_FILES))

$(POWER_SOURCE)/patched: $(POWER)/source.inputs
	@echo "power: sources patched by $(ECO_PATCH) and $(POWER_PATCH)"
	@outside=$$(grep -E '^\+\+\+ ' $(POWER_PATCH) | grep -vE '^\+\+\+ b/rtl/' || true); \
	if [ -n "$$outside" ]; then echo "power: FAIL $(POWER_PATCH) changes files outside rtl/: $$outside"; exit 1; fi
	@rm -rf $(POWER_SOURCE)
	@mkdir -p $(POWER_SOURCE)
	@cp -r rtl tb $(POWER_SOURCE)/
	@patch -p1 -s -d $(POWER_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	@patch -p1 -d $(POWER_SOURCE) --no-backup-if-mismatch < $(POWER_PATCH)
	@touch $@

power-source: $(POWER_SOURCE)/patched

# Lane synthesis, with the script and settings of the released lane
$(POWER_LANE)/synth.inputs: $(POWER_SOURCE)/patched FORCE
	$(call stamp,$(SYNTH) lane,$(POWER_LANE_RTL) constraints/lane.sdc $(LANE_FLOW_SDC) tools/synth.tcl)

$(POWER_NETLIST): $(POWER_LANE)/synth.inputs
	@echo "synthesis: lane of release 1.2"
	@rm -rf $(POWER_LANE)/synth
	@SYNTH_TOP=lane SYNTH_OUT=$(POWER_LANE)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(LANE_FLOW_SDC) \
	    SYNTH_SOURCES="$(POWER_LANE_RTL)" SYNTH_RESETS=rst_n SYNTH_BLACKBOX= SYNTH_BOX_LIBS= \
	    $(SYNTH) > $(POWER_LANE)/synth.log 2>&1 || { tail -20 $(POWER_LANE)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(POWER_LANE)/synth.log

power-lane-synth: $(POWER_NETLIST)

# Released lane floorplan as a DEF
$(POWER_LAYOUT)/released_floorplan.def: $(LANE_LAYOUT)/floorplan.odb flow/jammer/eco_start.tcl
	@mkdir -p $(dir $@)
	@INPUT=$< OUTPUT=$@ $(ROUTER) flow/jammer/eco_start.tcl > $(POWER_LAYOUT)/released_floorplan.log 2>&1 \
	    || { tail -20 $(POWER_LAYOUT)/released_floorplan.log; rm -f $@; exit 1; }

# One stage of the 1.2 lane
#
# $(1) stage, $(2) script, $(3) database it starts from, $(4) other inputs,
# $(5) environment of the run
define power_lane_stage
$(POWER_LAYOUT)/$(1).inputs: $(3) $(4) FORCE
	$$(call stamp,$$(ROUTER) $(2) $(5),$(2) $$(LAYOUT_COMMON) $(3) $(4))

$(POWER_LAYOUT)/$(1).odb: $(POWER_LAYOUT)/$(1).inputs
	@echo "layout: power lane $(1)"
	@start=$$$$(date +%s); \
	INPUT=$(3) OUTPUT=$$@ THREADS=$$(THREADS) $(5) \
	    $$(ROUTER) $(2) > $(POWER_LAYOUT)/$(1).log 2>&1 \
	    || { tail -20 $(POWER_LAYOUT)/$(1).log; rm -f $$@; exit 1; }; \
	grep -E "^(lane|scan|[a-z]+ placed)[ :]" $(POWER_LAYOUT)/$(1).log || true; \
	echo "layout: power lane $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

POWER_ENV := NETLIST=$(POWER_NETLIST) SDC=$(LANE_FLOW_SDC)
POWER_ROUTE_ENV := $(POWER_ENV) CORNERS="slow fast"
POWER_STAGE_INPUTS := $(LANE_FLOW_SDC) constraints/lane.sdc
$(eval $(call power_lane_stage,floorplan,flow/lane/power_floorplan.tcl,,$(POWER_NETLIST) $(POWER_LAYOUT)/released_floorplan.def $(POWER_STAGE_INPUTS),$(POWER_ENV) FLOORPLAN_DEF=$(POWER_LAYOUT)/released_floorplan.def))
$(eval $(call power_lane_stage,scan_swap,flow/lane/scan_swap.tcl,$(POWER_LAYOUT)/floorplan.odb,,$(POWER_ENV)))
$(eval $(call power_lane_stage,pdn,flow/lane/pdn.tcl,$(POWER_LAYOUT)/scan_swap.odb,,$(POWER_ENV)))
$(eval $(call power_lane_stage,place,flow/lane/place.tcl,$(POWER_LAYOUT)/pdn.odb,$(POWER_STAGE_INPUTS),$(POWER_ENV)))
$(eval $(call power_lane_stage,scan_stitch,flow/lane/scan_stitch.tcl,$(POWER_LAYOUT)/place.odb,,$(POWER_ENV)))
$(eval $(call power_lane_stage,repair,flow/lane/repair.tcl,$(POWER_LAYOUT)/scan_stitch.odb,$(POWER_STAGE_INPUTS),$(POWER_ENV)))
$(eval $(call power_lane_stage,cts,flow/lane/cts.tcl,$(POWER_LAYOUT)/repair.odb,$(POWER_STAGE_INPUTS),$(POWER_ROUTE_ENV)))
$(eval $(call power_lane_stage,groute,flow/lane/groute.tcl,$(POWER_LAYOUT)/cts.odb,$(POWER_STAGE_INPUTS),$(POWER_ROUTE_ENV)))
$(eval $(call power_lane_stage,droute,flow/lane/droute.tcl,$(POWER_LAYOUT)/groute.odb,$(POWER_STAGE_INPUTS),$(POWER_ROUTE_ENV)))
$(eval $(call power_lane_stage,final,flow/lane/final.tcl,$(POWER_LAYOUT)/droute.odb,$(POWER_STAGE_INPUTS),$(POWER_ROUTE_ENV)))

# Extraction and final timing, as for the released lane
POWER_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(POWER_LAYOUT)/final_$(corner).spef)
POWER_SPEFS := $(foreach corner,$(CORNER_NAMES),$(POWER_FINAL)_$(corner).spef)

$(POWER_LAYOUT_SPEFS) &: $(POWER_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: power lane extraction"
	@start=$$(date +%s); \
	DEF=$(POWER_LAYOUT)/final.def MACRO_LEFS= OUTPUT_PREFIX=$(POWER_LAYOUT)/final THREADS=$(THREADS) \
	    $(EXTRACTOR) flow/common/extract.tcl > $(POWER_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(POWER_LAYOUT)/extract.log; rm -f $(POWER_LAYOUT_SPEFS); exit 1; }; \
	grep -E "^lane extraction:" $(POWER_LAYOUT)/extract.log; \
	echo "layout: power lane extraction took $$(( $$(date +%s) - start )) s"

$(POWER_LAYOUT)/final_timing.rpt: $(POWER_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(POWER_STAGE_INPUTS)
	@echo "layout: power lane final timing"
	@INPUT=$(POWER_LAYOUT)/final.odb SPEF_PREFIX=$(POWER_LAYOUT)/final THREADS=$(THREADS) $(POWER_ROUTE_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(POWER_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(POWER_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^lane final:" $(POWER_LAYOUT)/final_timing.log

# Routed 1.2 lane for sign-off and the top
$(POWER_FINAL).def $(POWER_FINAL).v $(POWER_SPEFS) &: $(POWER_LAYOUT)/final.odb $(POWER_LAYOUT_SPEFS)
	cp $(POWER_LAYOUT)/final.def $(POWER_FINAL).def
	cp $(POWER_LAYOUT)/final.v $(POWER_FINAL).v
	cp $(POWER_LAYOUT_SPEFS) $(POWER_LANE)/

$(POWER_FINAL).gds: $(POWER_FINAL).def scripts/gds_merge.py
	@echo "layout: power lane GDS"
	@start=$$(date +%s); \
	DESIGN=lane DEF=$< LEFS="$(KIT_LEFS)" GDS_FILES="$(KIT_GDS)" OUTPUT=$@ \
	    $(GDS_MERGE) > $(POWER_LANE)/gds.log 2>&1 || { tail -20 $(POWER_LANE)/gds.log; rm -f $@; exit 1; }; \
	tail -1 $(POWER_LANE)/gds.log; \
	echo "layout: power lane GDS took $$(( $$(date +%s) - start )) s"

# Lane abstract, one timing view per corner, each in a run of its own
POWER_LANE_LEF := $(POWER_VIEWS)/lane.lef
POWER_LANE_LIBS := $(foreach corner,$(CORNER_NAMES),$(POWER_VIEWS)/lane_$(corner).lib)
POWER_LANE_SLOW_LIB := $(POWER_VIEWS)/lane_slow_1p08V_125C.lib

$(POWER_VIEWS)/views.inputs: $(POWER_LAYOUT)/final.odb $(POWER_SPEFS) FORCE
	$(call stamp,$(ROUTER) flow/lane/abstract.tcl,flow/lane/abstract.tcl $(LAYOUT_COMMON) $(POWER_LAYOUT)/final.odb $(POWER_SPEFS) constraints/lane_views.sdc constraints/lane.sdc)

$(POWER_VIEWS)/lane_%.lib: $(POWER_VIEWS)/views.inputs
	@mkdir -p $(POWER_VIEWS)
	@echo "layout: power lane view $*"
	@corner=$(firstword $(subst _, ,$*)); \
	INPUT=$(POWER_LAYOUT)/final.odb SPEF=$(POWER_FINAL)_$*.spef OUTPUT_DIR=$(POWER_VIEWS) CORNER=$$corner \
	    THREADS=$(THREADS) SDC=constraints/lane_views.sdc \
	    $(ROUTER) flow/lane/abstract.tcl > $(POWER_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(POWER_VIEWS)/abstract_$$corner.log; exit 1; }

$(POWER_LANE_LEF): $(POWER_LANE_SLOW_LIB)

power-lane-final: $(POWER_FINAL).gds $(POWER_FINAL).v $(POWER_SPEFS) $(POWER_LAYOUT)/final_timing.rpt
	@cat $(POWER_LAYOUT)/final_timing.rpt

power-lane-views: $(POWER_LANE_LEF) $(POWER_LANE_LIBS)

# Top of release 1.2, routed again on its released floorplan
#
# The 1.2 lane's abstract covers other wires near its edges than the
# released one, and the released top has wires there, so the top is laid out
# again with the released netlist and scripts and the 1.2 lane's views. Its
# floorplan script places the same outline, lanes, banks and pins.
POWER_JAMMER := $(POWER)/jammer
POWER_JAMMER_LAYOUT := $(POWER_JAMMER)/layout
POWER_JAMMER_MACRO_LEFS := $(PLATFORM_DIR)/lef/$(SRAM).lef $(POWER_LANE_LEF)
POWER_JAMMER_MACRO_LIBS := $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(POWER_LANE_SLOW_LIB)
POWER_JAMMER_ENV := NETLIST=$(JAMMER_NETLIST) SDC=$(JAMMER_FLOW_SDC) MACRO_LEFS="$(POWER_JAMMER_MACRO_LEFS)" \
    MACRO_LIBS="$(POWER_JAMMER_MACRO_LIBS)"
POWER_JAMMER_ROUTE_ENV := $(POWER_JAMMER_ENV) CORNERS="slow fast"
POWER_JAMMER_VIEWS := $(POWER_LANE_LEF) $(POWER_LANE_LIBS)
POWER_JAMMER_INPUTS := $(JAMMER_FLOW_SDC) constraints/jammer.sdc $(POWER_JAMMER_VIEWS)

# One stage of the 1.2 top
#
# $(1) stage, $(2) database it starts from, $(3) other inputs, $(4) environment
define power_jammer_stage
$(POWER_JAMMER_LAYOUT)/$(1).inputs: $(2) $(3) FORCE
	$$(call stamp,$$(ROUTER) flow/jammer/$(1).tcl $(4),flow/jammer/$(1).tcl $$(LAYOUT_COMMON) $(2) $(3))

$(POWER_JAMMER_LAYOUT)/$(1).odb: $(POWER_JAMMER_LAYOUT)/$(1).inputs
	@echo "layout: power jammer $(1)"
	@start=$$$$(date +%s); \
	INPUT=$(2) OUTPUT=$$@ THREADS=$$(THREADS) $(4) \
	    $$(ROUTER) flow/jammer/$(1).tcl > $(POWER_JAMMER_LAYOUT)/$(1).log 2>&1 \
	    || { tail -20 $(POWER_JAMMER_LAYOUT)/$(1).log; rm -f $$@; exit 1; }; \
	grep -E "^(jammer|scan|[a-z]+ placed)[ :]" $(POWER_JAMMER_LAYOUT)/$(1).log || true; \
	echo "layout: power jammer $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call power_jammer_stage,floorplan,,$(JAMMER_NETLIST) $(POWER_JAMMER_INPUTS),$(POWER_JAMMER_ENV)))
$(eval $(call power_jammer_stage,scan_swap,$(POWER_JAMMER_LAYOUT)/floorplan.odb,$(POWER_JAMMER_VIEWS),$(POWER_JAMMER_ENV)))
$(eval $(call power_jammer_stage,pdn,$(POWER_JAMMER_LAYOUT)/scan_swap.odb,$(POWER_JAMMER_VIEWS),$(POWER_JAMMER_ENV)))
$(eval $(call power_jammer_stage,place,$(POWER_JAMMER_LAYOUT)/pdn.odb,$(POWER_JAMMER_INPUTS),$(POWER_JAMMER_ENV)))
$(eval $(call power_jammer_stage,scan_stitch,$(POWER_JAMMER_LAYOUT)/place.odb,$(POWER_JAMMER_VIEWS),$(POWER_JAMMER_ENV)))
$(eval $(call power_jammer_stage,repair,$(POWER_JAMMER_LAYOUT)/scan_stitch.odb,$(POWER_JAMMER_INPUTS),$(POWER_JAMMER_ENV)))
$(eval $(call power_jammer_stage,cts,$(POWER_JAMMER_LAYOUT)/repair.odb,$(POWER_JAMMER_INPUTS),$(POWER_JAMMER_ROUTE_ENV)))
$(eval $(call power_jammer_stage,groute,$(POWER_JAMMER_LAYOUT)/cts.odb,$(POWER_JAMMER_INPUTS),$(POWER_JAMMER_ROUTE_ENV)))
$(eval $(call power_jammer_stage,droute,$(POWER_JAMMER_LAYOUT)/groute.odb,$(POWER_JAMMER_INPUTS),$(POWER_JAMMER_ROUTE_ENV)))
$(eval $(call power_jammer_stage,eco,$(POWER_JAMMER_LAYOUT)/droute.odb,$(POWER_JAMMER_INPUTS),$(POWER_JAMMER_ROUTE_ENV)))
$(eval $(call power_jammer_stage,final,$(POWER_JAMMER_LAYOUT)/eco.odb,$(POWER_JAMMER_INPUTS),$(POWER_JAMMER_ROUTE_ENV)))

POWER_JAMMER_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(POWER_JAMMER_LAYOUT)/final_$(corner).spef)

$(POWER_JAMMER_LAYOUT_SPEFS) &: $(POWER_JAMMER_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: power jammer extraction"
	@DEF=$(POWER_JAMMER_LAYOUT)/final.def MACRO_LEFS="$(POWER_JAMMER_MACRO_LEFS)" OUTPUT_PREFIX=$(POWER_JAMMER_LAYOUT)/final \
	    THREADS=$(THREADS) $(EXTRACTOR) flow/common/extract.tcl > $(POWER_JAMMER_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(POWER_JAMMER_LAYOUT)/extract.log; rm -f $(POWER_JAMMER_LAYOUT_SPEFS); exit 1; }
	@grep -E "^jammer extraction:" $(POWER_JAMMER_LAYOUT)/extract.log

$(POWER_JAMMER_LAYOUT)/final_timing.rpt: $(POWER_JAMMER_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(POWER_JAMMER_INPUTS)
	@echo "layout: power jammer final timing"
	@INPUT=$(POWER_JAMMER_LAYOUT)/final.odb SPEF_PREFIX=$(POWER_JAMMER_LAYOUT)/final THREADS=$(THREADS) $(POWER_JAMMER_ROUTE_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(POWER_JAMMER_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(POWER_JAMMER_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^jammer final:" $(POWER_JAMMER_LAYOUT)/final_timing.log

# Top for sign-off, with the 1.2 lane's GDS in each lane
POWER_JAMMER_FINAL := $(POWER_JAMMER)/final
POWER_JAMMER_SPEFS := $(foreach corner,$(CORNER_NAMES),$(POWER_JAMMER_FINAL)_$(corner).spef)

$(POWER_JAMMER_FINAL).def $(POWER_JAMMER_FINAL).v $(POWER_JAMMER_SPEFS) &: $(POWER_JAMMER_LAYOUT)/final.odb $(POWER_JAMMER_LAYOUT_SPEFS)
	cp $(POWER_JAMMER_LAYOUT)/final.def $(POWER_JAMMER_FINAL).def
	cp $(POWER_JAMMER_LAYOUT)/final.v $(POWER_JAMMER_FINAL).v
	cp $(POWER_JAMMER_LAYOUT_SPEFS) $(POWER_JAMMER)/

$(POWER_JAMMER_FINAL).gds: $(POWER_JAMMER_FINAL).def $(POWER_FINAL).gds scripts/gds_merge.py
	@echo "layout: power jammer GDS"
	@start=$$(date +%s); \
	DESIGN=jammer DEF=$< LEFS="$(KIT_LEFS) $(POWER_JAMMER_MACRO_LEFS)" GDS_FILES="$(KIT_GDS) $(PLATFORM_DIR)/gds/$(SRAM).gds" \
	    BLOCK_GDS=$(POWER_FINAL).gds OUTPUT=$@ \
	    $(GDS_MERGE) > $(POWER_JAMMER)/gds.log 2>&1 || { tail -20 $(POWER_JAMMER)/gds.log; rm -f $@; exit 1; }; \
	tail -1 $(POWER_JAMMER)/gds.log; \
	echo "layout: power jammer GDS took $$(( $$(date +%s) - start )) s"

power-jammer-final: $(POWER_JAMMER_FINAL).gds $(POWER_JAMMER_FINAL).v $(POWER_JAMMER_SPEFS) \
    $(POWER_JAMMER_LAYOUT)/final_timing.rpt
	@cat $(POWER_JAMMER_LAYOUT)/final_timing.rpt

# Both levels of release 1.2
power-final: power-lane-final power-lane-views power-jammer-final

# Equivalence of the 1.2 lane with its synthesis
power-lane-equiv: $(POWER_FINAL).v $(POWER_NETLIST)
	CLOCKS=core_clk CONSTANTS="scan_en=0" REMOVE=scan_out $(EQUIV_NETLISTS) lane $(POWER_NETLIST) $(POWER_FINAL).v $(POWER_LANE)/equiv

.PHONY: power-source power-lane-synth power-lane-final power-lane-views power-jammer-final power-final power-lane-equiv

# Power by unit and class, from sign-off's power runs of releases 1.1 and 1.2
#
# Each table adds up to sign-off's class figures, or the script fails. The top
# counts each lane with the power of the lane's own run.
POWER_BREAKDOWN := $(POWER)/breakdown
power_lane_mw = $$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(1))
power_breakdown_run = python3 scripts/power_breakdown.py --level $(1) --label $(2) \
    --instances $(3)/power/instances.tsv --activity $(3)/activity/activity.tcl --netlist $(4) \
    --figures $(3)/report.json $(5) --tsv $(POWER_BREAKDOWN)/$(2).tsv > $(POWER_BREAKDOWN)/$(2).txt

power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN)
	@status=0; \
	for entry in lane:lane_crc:$(ECO_LANE)/final.v: jammer:jammer_crc:$(ECO_JAMMER)/final.v:lane_crc \
	             lane:lane_power:$(POWER_FINAL).v: jammer:jammer_power:$(POWER_JAMMER_FINAL).v:lane_power; do \
	    IFS=: read -r level name netlist lane <<< "$$entry"; \
	    run=$(BUILD)/signoff/$$name; lane_option=""; \
	    if [ -n "$$lane" ]; then lane_option="--lane-mw $(call power_lane_mw,$(BUILD)/signoff/$$lane/report.json)"; fi; \
	    if $(call power_breakdown_run,$$level,$$name,$$run,$$netlist,$$lane_option); then \
	        cat $(POWER_BREAKDOWN)/$$name.txt; \
	    else \
	        cat $(POWER_BREAKDOWN)/$$name.txt; echo "power breakdown: FAIL $$name"; status=1; \
	    fi; \
	done; \
	exit $$status

.PHONY: power-breakdown

# The breakdown on a cut activity table and on a table whose sum is off,
# both of which it must refuse
POWER_BREAKDOWN_CASES := $(POWER_BREAKDOWN)/cases

power-breakdown-case:
	@mkdir -p $(POWER_BREAKDOWN_CASES)
	@python3 tests/cases/bad_inputs.py short-activity $(BUILD)/signoff/lane_power/activity/activity.tcl \
	    $(POWER_BREAKDOWN_CASES)/short_activity.tcl
	@python3 tests/cases/bad_inputs.py raised-instance $(BUILD)/signoff/lane_power/power/instances.tsv \
	    $(POWER_BREAKDOWN_CASES)/raised_instances.tsv
	@unexpected=0; \
	for pair in "short_activity:--activity $(POWER_BREAKDOWN_CASES)/short_activity.tcl --instances $(BUILD)/signoff/lane_power/power/instances.tsv:ends before the loop" \
	            "raised_instances:--activity $(BUILD)/signoff/lane_power/activity/activity.tcl --instances $(POWER_BREAKDOWN_CASES)/raised_instances.tsv:differs from sign-off"; do \
	    IFS=: read -r name options message <<< "$$pair"; \
	    echo "cases: power breakdown with $$name"; \
	    if python3 scripts/power_breakdown.py --level lane --label $$name $$options --netlist $(POWER_FINAL).v \
	        --figures $(BUILD)/signoff/lane_power/report.json > $(POWER_BREAKDOWN_CASES)/$$name.log 2>&1; then \
	        echo "cases: FAIL the breakdown passed with $$name"; unexpected=$$((unexpected + 1)); \
	    elif grep -q "^power breakdown: FAIL .*$$message" $(POWER_BREAKDOWN_CASES)/$$name.log; then \
	        grep -m 1 "^power breakdown: FAIL" $(POWER_BREAKDOWN_CASES)/$$name.log | sed 's/^/    /'; \
	    else \
	        tail -3 $(POWER_BREAKDOWN_CASES)/$$name.log; echo "cases: FAIL the breakdown stopped with $$name without its message"; \
	        unexpected=$$((unexpected + 1)); \
	    fi; \
	done; \
	if [ $$unexpected -gt 0 ]; then echo "cases: FAIL $$unexpected breakdown cases"; exit 1; fi; \
	echo "cases: PASS, the breakdown refused both bad inputs"

.PHONY: power-breakdown-case
