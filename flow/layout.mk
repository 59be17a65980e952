# Layout flow

# Tool threads, held at 4 for every layout run
override THREADS := 4

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
LAYOUT_COMMON := $(sort $(wildcard flow/common/*.tcl)) $(LAYOUT_HOOKS)
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
GDS_MERGE := klayout -b -r scripts/gds_merge.py

LANE_LAYOUT := $(BUILD)/lane/layout
LANE_PLACED_DEF ?= $(BUILD)/lane/placed.def
LANE_PLACED_NETLIST ?= $(BUILD)/lane/placed.v
LANE_VIEWS := $(BUILD)/lane/views
LANE_LEF := $(LANE_VIEWS)/lane.lef
CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LANE_CORNER_LIBS := $(foreach corner,$(CORNER_NAMES),$(LANE_VIEWS)/lane_$(corner).lib)
JAMMER_LAYOUT := $(BUILD)/jammer/layout
JAMMER_PLACED_DEF := $(BUILD)/jammer/placed.def
JAMMER_PLACED_NETLIST := $(BUILD)/jammer/placed.v

# Macro views at the top
JAMMER_MACRO_LEFS := $(PLATFORM_DIR)/lef/$(SRAM).lef $(LANE_LEF)
JAMMER_MACRO_LIBS := $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(LANE_SLOW_LIB)

# One layout stage
#
# $(1) level, $(2) stage, $(3) checkpoint it starts from, $(4) other inputs,
# $(5) environment of the run. The stage reruns when the content of its
# script, the shared scripts, its start or its other inputs changes.
define layout_stage
$$(BUILD)/$(1)/layout/$(2).inputs: $(3) $(4) FORCE
	$$(call stamp,$$(ROUTER) flow/$(1)/$(2).tcl $(5),flow/$(1)/$(2).tcl $$(LAYOUT_COMMON) $(3) $(4))

$$(BUILD)/$(1)/layout/$(2).odb: $$(BUILD)/$(1)/layout/$(2).inputs
	@echo "layout: $(1) $(2)"
	@start=$$$$(date +%s); \
	INPUT=$(3) OUTPUT=$$@ THREADS=$$(THREADS) $(5) \
	    $$(ROUTER) flow/$(1)/$(2).tcl > $$(BUILD)/$(1)/layout/$(2).log 2>&1 \
	    || { tail -20 $$(BUILD)/$(1)/layout/$(2).log; rm -f $$@; exit 1; }; \
	grep -E "^(lane|jammer|scan|[a-z]+ placed)[ :]" $$(BUILD)/$(1)/layout/$(2).log || true; \
	echo "layout: $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

# Final extraction and timing of one level
#
# $(1) level, $(2) macro LEFs, $(3) constraints and views, $(4) environment
# of the timing run. The extractor reads the final DEF, as sign-off does, and
# writes one SPEF for each corner. The router then times the final database
# with those files.
define final_timing
$(1)_LAYOUT_SPEFS := $$(foreach corner,$$(CORNER_NAMES),$$(BUILD)/$(1)/layout/final_$$(corner).spef)

$$($(1)_LAYOUT_SPEFS) &: $$(BUILD)/$(1)/layout/final.odb $$(LAYOUT_COMMON)
	@echo "layout: $(1) extraction"
	@start=$$$$(date +%s); \
	DEF=$$(BUILD)/$(1)/layout/final.def MACRO_LEFS="$(2)" OUTPUT_PREFIX=$$(BUILD)/$(1)/layout/final THREADS=$$(THREADS) \
	    $$(EXTRACTOR) flow/common/extract.tcl > $$(BUILD)/$(1)/layout/extract.log 2>&1 \
	    || { tail -20 $$(BUILD)/$(1)/layout/extract.log; rm -f $$($(1)_LAYOUT_SPEFS); exit 1; }; \
	grep -E "^$(1) extraction:" $$(BUILD)/$(1)/layout/extract.log; \
	echo "layout: $(1) extraction took $$$$(( $$$$(date +%s) - start )) s"

$$(BUILD)/$(1)/layout/final_timing.rpt: $$($(1)_LAYOUT_SPEFS) $$(LAYOUT_COMMON) $(3)
	@echo "layout: $(1) final timing"
	@INPUT=$$(BUILD)/$(1)/layout/final.odb SPEF_PREFIX=$$(BUILD)/$(1)/layout/final THREADS=$$(THREADS) $(4) \
	    $$(ROUTER) flow/common/final_timing.tcl > $$(BUILD)/$(1)/layout/final_timing.log 2>&1 \
	    || { tail -20 $$(BUILD)/$(1)/layout/final_timing.log; rm -f $$@; exit 1; }
	@grep -E "^$(1) final:" $$(BUILD)/$(1)/layout/final_timing.log
endef

# Lane stages
LANE_ENV := NETLIST=$(LANE_NETLIST) SDC=$(LANE_FLOW_SDC)
$(eval $(call layout_stage,lane,floorplan,,$(LANE_NETLIST) $(LANE_FLOW_SDC) constraints/lane.sdc,$(LANE_ENV)))
$(eval $(call layout_stage,lane,scan_swap,$(LANE_LAYOUT)/floorplan.odb,,$(LANE_ENV)))
$(eval $(call layout_stage,lane,pdn,$(LANE_LAYOUT)/scan_swap.odb,,$(LANE_ENV)))
$(eval $(call layout_stage,lane,place,$(LANE_LAYOUT)/pdn.odb,$(LANE_FLOW_SDC) constraints/lane.sdc,$(LANE_ENV)))
$(eval $(call layout_stage,lane,scan_stitch,$(LANE_LAYOUT)/place.odb,,$(LANE_ENV)))
$(eval $(call layout_stage,lane,repair,$(LANE_LAYOUT)/scan_stitch.odb,$(LANE_FLOW_SDC) constraints/lane.sdc,$(LANE_ENV)))

# Placed lane for the checks that follow
$(LANE_PLACED_DEF) $(LANE_PLACED_NETLIST) &: $(LANE_LAYOUT)/repair.odb
	cp $(LANE_LAYOUT)/repair.def $(LANE_PLACED_DEF)
	cp $(LANE_LAYOUT)/repair.v $(LANE_PLACED_NETLIST)

lane-place: $(LANE_PLACED_DEF) $(LANE_PLACED_NETLIST)
	@cat $(LANE_LAYOUT)/repair_timing.rpt

# Lane from the clock tree to the final database, timed at the slow and fast corners
LANE_ROUTE_ENV := $(LANE_ENV) CORNERS="slow fast"
$(eval $(call layout_stage,lane,cts,$(LANE_LAYOUT)/repair.odb,$(LANE_FLOW_SDC) constraints/lane.sdc,$(LANE_ROUTE_ENV)))
$(eval $(call layout_stage,lane,groute,$(LANE_LAYOUT)/cts.odb,$(LANE_FLOW_SDC) constraints/lane.sdc,$(LANE_ROUTE_ENV)))
$(eval $(call layout_stage,lane,droute,$(LANE_LAYOUT)/groute.odb,$(LANE_FLOW_SDC) constraints/lane.sdc,$(LANE_ROUTE_ENV)))
$(eval $(call layout_stage,lane,final,$(LANE_LAYOUT)/droute.odb,$(LANE_FLOW_SDC) constraints/lane.sdc,$(LANE_ROUTE_ENV)))
$(eval $(call final_timing,lane,,$(LANE_FLOW_SDC) constraints/lane.sdc,$(LANE_ROUTE_ENV)))

# Routed lane for sign-off and the top, with one SPEF for each corner
LANE_FINAL := $(BUILD)/lane/final
LANE_SPEFS := $(foreach corner,$(CORNER_NAMES),$(LANE_FINAL)_$(corner).spef)
$(LANE_FINAL).def $(LANE_FINAL).v $(LANE_SPEFS) &: $(LANE_LAYOUT)/final.odb $(lane_LAYOUT_SPEFS)
	cp $(LANE_LAYOUT)/final.def $(LANE_FINAL).def
	cp $(LANE_LAYOUT)/final.v $(LANE_FINAL).v
	cp $(lane_LAYOUT_SPEFS) $(dir $(LANE_FINAL))

$(LANE_FINAL).gds: $(LANE_FINAL).def scripts/gds_merge.py
	@echo "layout: lane GDS"
	@start=$$(date +%s); \
	DESIGN=lane DEF=$< LEFS="$(KIT_LEFS)" GDS_FILES="$(KIT_GDS)" OUTPUT=$@ \
	    $(GDS_MERGE) > $(BUILD)/lane/gds.log 2>&1 || { tail -20 $(BUILD)/lane/gds.log; rm -f $@; exit 1; }; \
	tail -1 $(BUILD)/lane/gds.log; \
	echo "layout: lane GDS took $$(( $$(date +%s) - start )) s"

lane-final: $(LANE_FINAL).gds $(LANE_FINAL).v $(LANE_SPEFS) $(LANE_LEF) $(LANE_CORNER_LIBS) $(LANE_LAYOUT)/final_timing.rpt
	@cat $(LANE_LAYOUT)/final_timing.rpt

# Lane abstract, one timing view per corner, each in a run of its own with that corner's SPEF
$(LANE_VIEWS)/views.inputs: $(LANE_LAYOUT)/final.odb $(LANE_SPEFS) FORCE
	$(call stamp,$(ROUTER) flow/lane/abstract.tcl,flow/lane/abstract.tcl $(LAYOUT_COMMON) $(LANE_LAYOUT)/final.odb $(LANE_SPEFS) constraints/lane_views.sdc constraints/lane.sdc)

$(LANE_VIEWS)/lane_%.lib: $(LANE_VIEWS)/views.inputs
	@mkdir -p $(LANE_VIEWS)
	@echo "layout: lane view $*"
	@corner=$(firstword $(subst _, ,$*)); \
	INPUT=$(LANE_LAYOUT)/final.odb SPEF=$(LANE_FINAL)_$*.spef OUTPUT_DIR=$(LANE_VIEWS) CORNER=$$corner \
	    THREADS=$(THREADS) SDC=constraints/lane_views.sdc \
	    $(ROUTER) flow/lane/abstract.tcl > $(LANE_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(LANE_VIEWS)/abstract_$$corner.log; exit 1; }

$(LANE_LEF): $(LANE_VIEWS)/lane_slow_1p08V_125C.lib

lane-views: $(LANE_LEF) $(LANE_CORNER_LIBS)

# Jammer stages, with the lane as a macro
JAMMER_ENV := NETLIST=$(JAMMER_NETLIST) SDC=$(JAMMER_FLOW_SDC) MACRO_LEFS="$(JAMMER_MACRO_LEFS)" MACRO_LIBS="$(JAMMER_MACRO_LIBS)"
JAMMER_VIEWS := $(LANE_LEF) $(LANE_CORNER_LIBS)
$(eval $(call layout_stage,jammer,floorplan,,$(JAMMER_NETLIST) $(JAMMER_FLOW_SDC) constraints/jammer.sdc $(JAMMER_VIEWS),$(JAMMER_ENV)))
$(eval $(call layout_stage,jammer,scan_swap,$(JAMMER_LAYOUT)/floorplan.odb,$(JAMMER_VIEWS),$(JAMMER_ENV)))
$(eval $(call layout_stage,jammer,pdn,$(JAMMER_LAYOUT)/scan_swap.odb,$(JAMMER_VIEWS),$(JAMMER_ENV)))
$(eval $(call layout_stage,jammer,place,$(JAMMER_LAYOUT)/pdn.odb,$(JAMMER_FLOW_SDC) constraints/jammer.sdc $(JAMMER_VIEWS),$(JAMMER_ENV)))
$(eval $(call layout_stage,jammer,scan_stitch,$(JAMMER_LAYOUT)/place.odb,$(JAMMER_VIEWS),$(JAMMER_ENV)))
$(eval $(call layout_stage,jammer,repair,$(JAMMER_LAYOUT)/scan_stitch.odb,$(JAMMER_FLOW_SDC) constraints/jammer.sdc $(JAMMER_VIEWS),$(JAMMER_ENV)))

$(JAMMER_PLACED_DEF) $(JAMMER_PLACED_NETLIST) &: $(JAMMER_LAYOUT)/repair.odb
	cp $(JAMMER_LAYOUT)/repair.def $(JAMMER_PLACED_DEF)
	cp $(JAMMER_LAYOUT)/repair.v $(JAMMER_PLACED_NETLIST)

jammer-place: $(JAMMER_PLACED_DEF) $(JAMMER_PLACED_NETLIST)
	@cat $(JAMMER_LAYOUT)/repair_timing.rpt

# Jammer from the clock tree to the final database, timed at the slow and fast corners,
# with an ECO on the routed database for the pins that break a limit at sign-off's slow corner
JAMMER_ROUTE_ENV := $(JAMMER_ENV) CORNERS="slow fast"
$(eval $(call layout_stage,jammer,cts,$(JAMMER_LAYOUT)/repair.odb,$(JAMMER_FLOW_SDC) constraints/jammer.sdc $(JAMMER_VIEWS),$(JAMMER_ROUTE_ENV)))
$(eval $(call layout_stage,jammer,groute,$(JAMMER_LAYOUT)/cts.odb,$(JAMMER_FLOW_SDC) constraints/jammer.sdc $(JAMMER_VIEWS),$(JAMMER_ROUTE_ENV)))
$(eval $(call layout_stage,jammer,droute,$(JAMMER_LAYOUT)/groute.odb,$(JAMMER_FLOW_SDC) constraints/jammer.sdc $(JAMMER_VIEWS),$(JAMMER_ROUTE_ENV)))
$(eval $(call layout_stage,jammer,eco,$(JAMMER_LAYOUT)/droute.odb,$(JAMMER_FLOW_SDC) constraints/jammer.sdc $(JAMMER_VIEWS),$(JAMMER_ROUTE_ENV)))
$(eval $(call layout_stage,jammer,final,$(JAMMER_LAYOUT)/eco.odb,$(JAMMER_FLOW_SDC) constraints/jammer.sdc $(JAMMER_VIEWS),$(JAMMER_ROUTE_ENV)))
$(eval $(call final_timing,jammer,$(JAMMER_MACRO_LEFS),$(JAMMER_FLOW_SDC) constraints/jammer.sdc $(JAMMER_VIEWS),$(JAMMER_ROUTE_ENV)))

# Routed top, with the lane's own GDS in each lane and one SPEF for each corner
JAMMER_FINAL := $(BUILD)/jammer/final
JAMMER_SPEFS := $(foreach corner,$(CORNER_NAMES),$(JAMMER_FINAL)_$(corner).spef)
$(JAMMER_FINAL).def $(JAMMER_FINAL).v $(JAMMER_SPEFS) &: $(JAMMER_LAYOUT)/final.odb $(jammer_LAYOUT_SPEFS)
	cp $(JAMMER_LAYOUT)/final.def $(JAMMER_FINAL).def
	cp $(JAMMER_LAYOUT)/final.v $(JAMMER_FINAL).v
	cp $(jammer_LAYOUT_SPEFS) $(dir $(JAMMER_FINAL))

$(JAMMER_FINAL).gds: $(JAMMER_FINAL).def $(LANE_FINAL).gds scripts/gds_merge.py
	@echo "layout: jammer GDS"
	@start=$$(date +%s); \
	DESIGN=jammer DEF=$< LEFS="$(KIT_LEFS) $(JAMMER_MACRO_LEFS)" GDS_FILES="$(KIT_GDS) $(PLATFORM_DIR)/gds/$(SRAM).gds" \
	    BLOCK_GDS=$(LANE_FINAL).gds OUTPUT=$@ \
	    $(GDS_MERGE) > $(BUILD)/jammer/gds.log 2>&1 || { tail -20 $(BUILD)/jammer/gds.log; rm -f $@; exit 1; }; \
	tail -1 $(BUILD)/jammer/gds.log; \
	echo "layout: jammer GDS took $$(( $$(date +%s) - start )) s"

jammer-final: $(JAMMER_FINAL).gds $(JAMMER_FINAL).v $(JAMMER_SPEFS) $(JAMMER_LAYOUT)/final_timing.rpt
	@cat $(JAMMER_LAYOUT)/final_timing.rpt

# Floorplan and scan targets of both placed levels
floorplan-check: lane-place jammer-place
	LEVEL=lane DEF=$(LANE_PLACED_DEF) $(ROUTER) scripts/check_floorplan.tcl
	LEVEL=jammer DEF=$(JAMMER_PLACED_DEF) MACRO_LEFS="$(JAMMER_MACRO_LEFS)" $(ROUTER) scripts/check_floorplan.tcl

# Pictures of the routed levels
lane-picture: $(LANE_FINAL).def
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(BUILD)/lane/final.png openroad -exit scripts/layout_picture.tcl

jammer-picture: $(JAMMER_FINAL).def
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(BUILD)/jammer/final.png MACRO_LEFS="$(JAMMER_MACRO_LEFS)" \
	    openroad -exit scripts/layout_picture.tcl

# The flow's final slack with the scan controls held as in mode func, to read
# beside sign-off's (scripts/flow_func_slack.tcl)
lane-func-slack: $(LANE_LAYOUT)/final_timing.rpt
	@INPUT=$(LANE_LAYOUT)/final.odb SPEF_PREFIX=$(LANE_LAYOUT)/final THREADS=$(THREADS) $(LANE_ROUTE_ENV) \
	    $(ROUTER) scripts/flow_func_slack.tcl 2>&1 | grep -E "^func slack:" | sed 's/^/lane /'

jammer-func-slack: $(JAMMER_LAYOUT)/final_timing.rpt
	@INPUT=$(JAMMER_LAYOUT)/final.odb SPEF_PREFIX=$(JAMMER_LAYOUT)/final THREADS=$(THREADS) $(JAMMER_ROUTE_ENV) \
	    $(ROUTER) scripts/flow_func_slack.tcl 2>&1 | grep -E "^func slack:" | sed 's/^/jammer /'

.PHONY: lane-place lane-views jammer-place lane-final jammer-final floorplan-check lane-picture jammer-picture \
    lane-func-slack jammer-func-slack
