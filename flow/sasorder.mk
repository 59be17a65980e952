# Release 2.4, SAS byte order mended in the RTL and both levels laid out again

# The 2.4 sources are those of release 2.3 with the patches in eco/sasorder
# applied last. Both levels are laid out again with the flow of release 2.3
# and its settings, spare cell islands included, and two settings of their
# own: the lane's area recovery (RECOVER_MARGIN) and the top's output-port
# hold left to the ECO (PORT_HOLD_AT_ECO).
SASORDER := $(BUILD)/sasorder
SASORDER_PATCHES ?= $(sort $(wildcard eco/sasorder/*.patch))
SASORDER_BASE_PATCHES := $(FIXES_BASE_PATCHES) $(FIXES_PATCHES)
SASORDER_SOURCE := $(SASORDER)/src
SASORDER_LANE := $(SASORDER)/lane
SASORDER_LAYOUT := $(SASORDER_LANE)/layout
SASORDER_VIEWS := $(SASORDER_LANE)/views
SASORDER_FINAL := $(SASORDER_LANE)/final
SASORDER_NETLIST := $(SASORDER_LANE)/synth.v
SASORDER_LANE_RTL = $$(LC_ALL=C ls $(SASORDER_SOURCE)/rtl/common/*.sv) $$(LC_ALL=C ls $(SASORDER_SOURCE)/rtl/lane/*.sv)
SASORDER_JAMMER_RTL = $(SASORDER_LANE_RTL) $$(LC_ALL=C ls $(SASORDER_SOURCE)/rtl/top/*.sv)

# Patched copy of the sources
$(SASORDER)/source.inputs: FORCE
	$(call stamp,patch -p1 $(SASORDER_BASE_PATCHES) $(SASORDER_PATCHES),$(SASORDER_BASE_PATCHES) $(SASORDER_PATCHES) $(ECO_SOURCE_FILES))

$(SASORDER_SOURCE)/patched: $(SASORDER)/source.inputs
	@echo "sasorder: sources patched by the 2.3 patches and $(SASORDER_PATCHES)"
	@if [ -z "$(SASORDER_PATCHES)" ]; then echo "sasorder: FAIL no patch in eco/sasorder"; exit 1; fi
	@outside=$$(cat $(SASORDER_PATCHES) | grep -E '^\+\+\+ ' | grep -vE '^\+\+\+ b/(rtl|tb)/' || true); \
	if [ -n "$$outside" ]; then echo "sasorder: FAIL a patch in eco/sasorder changes files outside rtl/ and tb/: $$outside"; exit 1; fi
	@rm -rf $(SASORDER_SOURCE)
	@mkdir -p $(SASORDER_SOURCE)
	@cp -r rtl tb $(SASORDER_SOURCE)/
	@for patch in $(SASORDER_BASE_PATCHES) $(SASORDER_PATCHES); do \
	    patch -p1 -s -d $(SASORDER_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

sasorder-source: $(SASORDER_SOURCE)/patched

# 2.3 sources with the 2.4 bench alone, on which the new cases must fail
SASORDER_OLD_SOURCE := $(SASORDER)/src23

$(SASORDER_OLD_SOURCE)/patched: $(SASORDER)/source.inputs
	@rm -rf $(SASORDER_OLD_SOURCE)
	@mkdir -p $(SASORDER_OLD_SOURCE)
	@cp -r rtl tb $(SASORDER_OLD_SOURCE)/
	@for patch in $(SASORDER_BASE_PATCHES) eco/sasorder/bench.patch; do \
	    patch -p1 -s -d $(SASORDER_OLD_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# Testbench runs of the 2.4 bench on its patched copy
sasorder-bench-sim: sasorder-source
	@$(MAKE) --no-print-directory bench-sim BENCH_SIM_DIR=$(SASORDER)/bench-sim BENCH_SOURCE=$(SASORDER_SOURCE) \
	    SRAM=$(SPARES_SRAM)

.PHONY: sasorder-source sasorder-bench-sim

# Lane synthesis, with the script and settings of the released lane
$(SASORDER_LANE)/synth.inputs: $(SASORDER_SOURCE)/patched FORCE
	$(call stamp,$(SYNTH) lane,$(SASORDER_LANE_RTL) constraints/lane.sdc $(LANE_FLOW_SDC) tools/synth.tcl)

$(SASORDER_NETLIST): $(SASORDER_LANE)/synth.inputs
	@echo "synthesis: lane of release 2.4"
	@rm -rf $(SASORDER_LANE)/synth
	@SYNTH_TOP=lane SYNTH_OUT=$(SASORDER_LANE)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(LANE_FLOW_SDC) \
	    SYNTH_SOURCES="$(SASORDER_LANE_RTL)" SYNTH_RESETS=rst_n SYNTH_BLACKBOX= SYNTH_BOX_LIBS= \
	    SYNTH_SRAM=$(SPARES_SRAM) \
	    $(SYNTH) > $(SASORDER_LANE)/synth.log 2>&1 || { tail -20 $(SASORDER_LANE)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SASORDER_LANE)/synth.log

sasorder-lane-synth: $(SASORDER_NETLIST)

# One stage of a 2.4 level
#
# $(1) level, $(2) stage, $(3) script, $(4) database it starts from, $(5)
# other inputs, $(6) environment of the run
define sasorder_stage
$(SASORDER)/$(1)/layout/$(2).inputs: $(4) $(5) FORCE
	$$(call stamp,$$(ROUTER) $(3) $(6),$(3) $$(LAYOUT_COMMON) $(4) $(5))

$(SASORDER)/$(1)/layout/$(2).odb: $(SASORDER)/$(1)/layout/$(2).inputs
	@echo "layout: sasorder $(1) $(2)"
	@start=$$$$(date +%s); \
	INPUT=$(4) OUTPUT=$$@ THREADS=$$(THREADS) $(6) \
	    $$(ROUTER) $(3) > $(SASORDER)/$(1)/layout/$(2).log 2>&1 \
	    || { tail -20 $(SASORDER)/$(1)/layout/$(2).log; rm -f $$@; exit 1; }; \
	grep -E "^(lane|jammer|scan|spares|[a-z]+ placed)[ :]" $(SASORDER)/$(1)/layout/$(2).log || true; \
	echo "layout: sasorder $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

# Lane stages, on the released lane floorplan with a utilization stop of
# their own (Link jammer specification, section "Release 2.4"). The byte
# order's selects add 50 cells to the 2.3 netlist and bring it with its
# islands to 62.23% of the core, above the 2.3 stop of 62.2%.
SASORDER_ENV := NETLIST=$(SASORDER_NETLIST) SDC=$(LANE_FLOW_SDC)
SASORDER_ROUTE_ENV := $(SASORDER_ENV) CORNERS="slow fast"
SASORDER_STAGE_INPUTS := $(LANE_FLOW_SDC) constraints/lane.sdc
$(eval $(call sasorder_stage,lane,floorplan,flow/spares/lane_floorplan.tcl,,$(SASORDER_NETLIST) $(POWER_LAYOUT)/released_floorplan.def flow/store64/lane_floorplan.tcl $(SPARES_ISLANDS) $(SASORDER_STAGE_INPUTS),$(SASORDER_ENV) FLOORPLAN_DEF=$(POWER_LAYOUT)/released_floorplan.def UTILIZATION_LIMIT=62.3))
$(eval $(call sasorder_stage,lane,scan_swap,flow/lane/scan_swap.tcl,$(SASORDER_LAYOUT)/floorplan.odb,,$(SASORDER_ENV)))
$(eval $(call sasorder_stage,lane,pdn,flow/lane/pdn.tcl,$(SASORDER_LAYOUT)/scan_swap.odb,,$(SASORDER_ENV)))
#
# The lane's placement keeps none of the placer's trial buffers and sizes
# (PLACE_REPAIR=0): the repair stage buffers and sizes the placed netlist.
# The 2.3 runs behind these settings are in runs/fixes-2.rst.
$(eval $(call sasorder_stage,lane,place,flow/lane/place.tcl,$(SASORDER_LAYOUT)/pdn.odb,$(SASORDER_STAGE_INPUTS),$(SASORDER_ENV) PLACE_REPAIR=0))
$(eval $(call sasorder_stage,lane,scan_stitch,flow/lane/scan_stitch.tcl,$(SASORDER_LAYOUT)/place.odb,,$(SASORDER_ENV)))
#
# The repair stage gives back area and power on paths that keep 0.2 ns of
# setup slack (RECOVER_MARGIN). Without it the 2.4 lane fills 64.05% of its
# rows after repair, above the 64% of the floorplan check.
$(eval $(call sasorder_stage,lane,repair,flow/lane/repair.tcl,$(SASORDER_LAYOUT)/scan_stitch.odb,$(SASORDER_STAGE_INPUTS),$(SASORDER_ENV) RECOVER_MARGIN=0.2))
$(eval $(call sasorder_stage,lane,cts,flow/lane/cts.tcl,$(SASORDER_LAYOUT)/repair.odb,$(SASORDER_STAGE_INPUTS),$(SASORDER_ROUTE_ENV)))
$(eval $(call sasorder_stage,lane,groute,flow/lane/groute.tcl,$(SASORDER_LAYOUT)/cts.odb,$(SASORDER_STAGE_INPUTS),$(SASORDER_ROUTE_ENV)))
$(eval $(call sasorder_stage,lane,droute,flow/lane/droute.tcl,$(SASORDER_LAYOUT)/groute.odb,$(SASORDER_STAGE_INPUTS),$(SASORDER_ROUTE_ENV)))

# Routed lane timed by the final extraction before its ECO
SASORDER_LANE_DROUTE_SPEFS := $(foreach corner,$(CORNER_NAMES),$(SASORDER_LAYOUT)/droute_$(corner).spef)

$(SASORDER_LAYOUT)/droute.def: $(SASORDER_LAYOUT)/droute.odb flow/jammer/eco_start.tcl
	@INPUT=$< OUTPUT=$@ $(ROUTER) flow/jammer/eco_start.tcl > $(SASORDER_LAYOUT)/droute_def.log 2>&1 \
	    || { tail -20 $(SASORDER_LAYOUT)/droute_def.log; rm -f $@; exit 1; }

$(SASORDER_LANE_DROUTE_SPEFS) &: $(SASORDER_LAYOUT)/droute.def $(LAYOUT_COMMON)
	@echo "layout: sasorder lane extraction before the ECO"
	@DEF=$< MACRO_LEFS= OUTPUT_PREFIX=$(SASORDER_LAYOUT)/droute THREADS=$(THREADS) \
	    $(EXTRACTOR) flow/common/extract.tcl > $(SASORDER_LAYOUT)/droute_extract.log 2>&1 \
	    || { tail -20 $(SASORDER_LAYOUT)/droute_extract.log; rm -f $(SASORDER_LANE_DROUTE_SPEFS); exit 1; }

$(eval $(call sasorder_stage,lane,eco,flow/spares/eco.tcl,$(SASORDER_LAYOUT)/droute.odb,$(SASORDER_LANE_DROUTE_SPEFS) $(SASORDER_STAGE_INPUTS),$(SASORDER_ROUTE_ENV) SPEF_PREFIX=$(SASORDER_LAYOUT)/droute))
$(eval $(call sasorder_stage,lane,final,flow/lane/final.tcl,$(SASORDER_LAYOUT)/eco.odb,$(SASORDER_STAGE_INPUTS),$(SASORDER_ROUTE_ENV)))

sasorder-lane-place: $(SASORDER_LAYOUT)/repair.odb
	@cat $(SASORDER_LAYOUT)/repair_timing.rpt

# Lane extraction and final timing, as for the released lane
SASORDER_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(SASORDER_LAYOUT)/final_$(corner).spef)
SASORDER_SPEFS := $(foreach corner,$(CORNER_NAMES),$(SASORDER_FINAL)_$(corner).spef)

$(SASORDER_LAYOUT_SPEFS) &: $(SASORDER_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: sasorder lane extraction"
	@DEF=$(SASORDER_LAYOUT)/final.def MACRO_LEFS= OUTPUT_PREFIX=$(SASORDER_LAYOUT)/final THREADS=$(THREADS) \
	    $(EXTRACTOR) flow/common/extract.tcl > $(SASORDER_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(SASORDER_LAYOUT)/extract.log; rm -f $(SASORDER_LAYOUT_SPEFS); exit 1; }
	@grep -E "^lane extraction:" $(SASORDER_LAYOUT)/extract.log

$(SASORDER_LAYOUT)/final_timing.rpt: $(SASORDER_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(SASORDER_STAGE_INPUTS)
	@echo "layout: sasorder lane final timing"
	@INPUT=$(SASORDER_LAYOUT)/final.odb SPEF_PREFIX=$(SASORDER_LAYOUT)/final THREADS=$(THREADS) $(SASORDER_ROUTE_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(SASORDER_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(SASORDER_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^lane final:" $(SASORDER_LAYOUT)/final_timing.log

# Routed 2.4 lane for sign-off and the top
$(SASORDER_FINAL).def $(SASORDER_FINAL).v $(SASORDER_SPEFS) &: $(SASORDER_LAYOUT)/final.odb $(SASORDER_LAYOUT_SPEFS)
	cp $(SASORDER_LAYOUT)/final.def $(SASORDER_FINAL).def
	cp $(SASORDER_LAYOUT)/final.v $(SASORDER_FINAL).v
	cp $(SASORDER_LAYOUT_SPEFS) $(SASORDER_LANE)/

$(SASORDER_FINAL).gds: $(SASORDER_FINAL).def scripts/gds_merge.py
	@echo "layout: sasorder lane GDS"
	@DESIGN=lane DEF=$< LEFS="$(KIT_LEFS)" GDS_FILES="$(KIT_GDS)" OUTPUT=$@ \
	    $(GDS_MERGE) > $(SASORDER_LANE)/gds.log 2>&1 || { tail -20 $(SASORDER_LANE)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(SASORDER_LANE)/gds.log

# Lane abstract, one timing view per corner, each in a run of its own
SASORDER_LANE_LEF := $(SASORDER_VIEWS)/lane.lef
SASORDER_LANE_LIBS := $(foreach corner,$(CORNER_NAMES),$(SASORDER_VIEWS)/lane_$(corner).lib)
SASORDER_LANE_SLOW_LIB := $(SASORDER_VIEWS)/lane_slow_1p08V_125C.lib

$(SASORDER_VIEWS)/views.inputs: $(SASORDER_LAYOUT)/final.odb $(SASORDER_SPEFS) FORCE
	$(call stamp,$(ROUTER) flow/lane/abstract.tcl,flow/lane/abstract.tcl $(LAYOUT_COMMON) $(SASORDER_LAYOUT)/final.odb $(SASORDER_SPEFS) constraints/lane_views.sdc constraints/lane.sdc)

$(SASORDER_VIEWS)/lane_%.lib: $(SASORDER_VIEWS)/views.inputs
	@mkdir -p $(SASORDER_VIEWS)
	@echo "layout: sasorder lane view $*"
	@corner=$(firstword $(subst _, ,$*)); \
	INPUT=$(SASORDER_LAYOUT)/final.odb SPEF=$(SASORDER_FINAL)_$*.spef OUTPUT_DIR=$(SASORDER_VIEWS) CORNER=$$corner \
	    THREADS=$(THREADS) SDC=constraints/lane_views.sdc \
	    $(ROUTER) flow/lane/abstract.tcl > $(SASORDER_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(SASORDER_VIEWS)/abstract_$$corner.log; exit 1; }

$(SASORDER_LANE_LEF): $(SASORDER_LANE_SLOW_LIB)

sasorder-lane-final: $(SASORDER_FINAL).gds $(SASORDER_FINAL).v $(SASORDER_SPEFS) $(SASORDER_LAYOUT)/final_timing.rpt
	@cat $(SASORDER_LAYOUT)/final_timing.rpt

sasorder-lane-views: $(SASORDER_LANE_LEF) $(SASORDER_LANE_LIBS)

# Top synthesis, the 2.4 lane a black box timed by its slow view
SASORDER_JAMMER := $(SASORDER)/jammer
SASORDER_JAMMER_NETLIST := $(SASORDER_JAMMER)/synth.v

$(SASORDER_JAMMER)/synth.inputs: $(SASORDER_SOURCE)/patched $(SASORDER_LANE_SLOW_LIB) FORCE
	$(call stamp,$(SYNTH) jammer,$(SASORDER_JAMMER_RTL) constraints/jammer.sdc $(JAMMER_FLOW_SDC) tools/synth.tcl $(SASORDER_LANE_SLOW_LIB))

$(SASORDER_JAMMER_NETLIST): $(SASORDER_JAMMER)/synth.inputs
	@echo "synthesis: jammer of release 2.4"
	@rm -rf $(SASORDER_JAMMER)/synth
	@SYNTH_TOP=jammer SYNTH_OUT=$(SASORDER_JAMMER)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(JAMMER_FLOW_SDC) \
	    SYNTH_SOURCES="$(SASORDER_JAMMER_RTL)" SYNTH_RESETS="core_rst_n apb_rst_n" SYNTH_BLACKBOX=lane \
	    SYNTH_BOX_LIBS="$(SASORDER_LANE_SLOW_LIB)" SYNTH_SRAM=$(SPARES_SRAM) \
	    $(SYNTH) > $(SASORDER_JAMMER)/synth.log 2>&1 || { tail -20 $(SASORDER_JAMMER)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SASORDER_JAMMER)/synth.log

sasorder-jammer-synth: $(SASORDER_JAMMER_NETLIST)

# Top stages
#
# The floorplan and power grid are the derivative's own, since they find the
# banks by query and place the released pins from the released 1.2 top. Every
# later stage runs the released top's script.
SASORDER_JAMMER_LAYOUT := $(SASORDER_JAMMER)/layout
SASORDER_RELEASED_DEF := $(POWER_JAMMER)/final.def
SASORDER_JAMMER_MACRO_LEFS := $(PLATFORM_DIR)/lef/$(SPARES_SRAM).lef $(SASORDER_LANE_LEF)
SASORDER_JAMMER_MACRO_LIBS := $(PLATFORM_DIR)/lib/$(SPARES_SRAM)_slow_1p08V_125C.lib $(SASORDER_LANE_SLOW_LIB)
SASORDER_JAMMER_NETLIST_USED ?= $(SASORDER_JAMMER_NETLIST)
SASORDER_JAMMER_ENV := NETLIST=$(SASORDER_JAMMER_NETLIST_USED) SDC=$(JAMMER_FLOW_SDC) MACRO_LEFS="$(SASORDER_JAMMER_MACRO_LEFS)" \
    MACRO_LIBS="$(SASORDER_JAMMER_MACRO_LIBS)"
#
# The top's ECO also repairs a setup miss on the final extraction, to +0.1 ns
# (ECO_SETUP_MARGIN), and gives hold cells only to ends under its floor
# (ECO_HOLD_MISSED_ONLY). The global route's estimate reads the descriptor
# table's long read wires at about half the capacitance that the final
# extraction gives, so the routed top can miss setup there before its ECO.
# The clock tree and global route stages leave the output ports' hold to the
# ECO (PORT_HOLD_AT_ECO), since their estimates put the register that the
# output budgets refer to up to 0.35 ns later than the extraction does.
SASORDER_JAMMER_ROUTE_ENV := $(SASORDER_JAMMER_ENV) CORNERS="slow fast" ECO_SETUP_MARGIN=0.1 ECO_HOLD_MISSED_ONLY=1 PORT_HOLD_AT_ECO=1
SASORDER_JAMMER_VIEWS := $(SASORDER_LANE_LEF) $(SASORDER_LANE_LIBS)
SASORDER_JAMMER_INPUTS := $(JAMMER_FLOW_SDC) constraints/jammer.sdc $(SASORDER_JAMMER_VIEWS)
$(eval $(call sasorder_stage,jammer,floorplan,flow/spares/jammer_floorplan.tcl,,$(SASORDER_JAMMER_NETLIST_USED) $(SASORDER_RELEASED_DEF) flow/store64/jammer_floorplan.tcl $(SPARES_ISLANDS) $(SASORDER_JAMMER_INPUTS),$(SASORDER_JAMMER_ENV) RELEASED_DEF=$(SASORDER_RELEASED_DEF)))
$(eval $(call sasorder_stage,jammer,scan_swap,flow/jammer/scan_swap.tcl,$(SASORDER_JAMMER_LAYOUT)/floorplan.odb,$(SASORDER_JAMMER_VIEWS),$(SASORDER_JAMMER_ENV)))
$(eval $(call sasorder_stage,jammer,pdn,flow/store64/jammer_pdn.tcl,$(SASORDER_JAMMER_LAYOUT)/scan_swap.odb,$(SASORDER_JAMMER_VIEWS),$(SASORDER_JAMMER_ENV)))
#
# Registers placed farther than 280 um from every island's middle are moved
# within it (ISLAND_REACH), 20 um inside the specification's reach of 300 um
# for the moves of legalization and repair that follow.
$(eval $(call sasorder_stage,jammer,place,flow/spares/jammer_place.tcl,$(SASORDER_JAMMER_LAYOUT)/pdn.odb,$(SPARES_ISLANDS) $(SASORDER_JAMMER_INPUTS),$(SASORDER_JAMMER_ENV) ISLAND_REACH=280))
$(eval $(call sasorder_stage,jammer,scan_stitch,flow/store64/jammer_scan_stitch.tcl,$(SASORDER_JAMMER_LAYOUT)/place.odb,$(SASORDER_JAMMER_VIEWS),$(SASORDER_JAMMER_ENV)))
$(eval $(call sasorder_stage,jammer,repair,flow/jammer/repair.tcl,$(SASORDER_JAMMER_LAYOUT)/scan_stitch.odb,$(SASORDER_JAMMER_INPUTS),$(SASORDER_JAMMER_ENV)))
$(eval $(call sasorder_stage,jammer,cts,flow/jammer/cts.tcl,$(SASORDER_JAMMER_LAYOUT)/repair.odb,$(SASORDER_JAMMER_INPUTS),$(SASORDER_JAMMER_ROUTE_ENV)))
$(eval $(call sasorder_stage,jammer,groute,flow/spares/jammer_groute.tcl,$(SASORDER_JAMMER_LAYOUT)/cts.odb,$(SPARES_ISLANDS) $(SASORDER_JAMMER_INPUTS),$(SASORDER_JAMMER_ROUTE_ENV)))
$(eval $(call sasorder_stage,jammer,droute,flow/jammer/droute.tcl,$(SASORDER_JAMMER_LAYOUT)/groute.odb,$(SASORDER_JAMMER_INPUTS),$(SASORDER_JAMMER_ROUTE_ENV)))

# Routed top timed by the final extraction before its ECO
SASORDER_DROUTE_SPEFS := $(foreach corner,$(CORNER_NAMES),$(SASORDER_JAMMER_LAYOUT)/droute_$(corner).spef)

$(SASORDER_JAMMER_LAYOUT)/droute.def: $(SASORDER_JAMMER_LAYOUT)/droute.odb flow/jammer/eco_start.tcl
	@INPUT=$< OUTPUT=$@ $(ROUTER) flow/jammer/eco_start.tcl > $(SASORDER_JAMMER_LAYOUT)/droute_def.log 2>&1 \
	    || { tail -20 $(SASORDER_JAMMER_LAYOUT)/droute_def.log; rm -f $@; exit 1; }

$(SASORDER_DROUTE_SPEFS) &: $(SASORDER_JAMMER_LAYOUT)/droute.def $(LAYOUT_COMMON)
	@echo "layout: sasorder jammer extraction before the ECO"
	@DEF=$< MACRO_LEFS="$(SASORDER_JAMMER_MACRO_LEFS)" OUTPUT_PREFIX=$(SASORDER_JAMMER_LAYOUT)/droute \
	    THREADS=$(THREADS) $(EXTRACTOR) flow/common/extract.tcl > $(SASORDER_JAMMER_LAYOUT)/droute_extract.log 2>&1 \
	    || { tail -20 $(SASORDER_JAMMER_LAYOUT)/droute_extract.log; rm -f $(SASORDER_DROUTE_SPEFS); exit 1; }
	@grep -E "^jammer extraction:" $(SASORDER_JAMMER_LAYOUT)/droute_extract.log

$(eval $(call sasorder_stage,jammer,eco,flow/spares/eco.tcl,$(SASORDER_JAMMER_LAYOUT)/droute.odb,$(SASORDER_DROUTE_SPEFS) $(SASORDER_JAMMER_INPUTS),$(SASORDER_JAMMER_ROUTE_ENV) SPEF_PREFIX=$(SASORDER_JAMMER_LAYOUT)/droute))

# Second ECO round, timed by the final extraction of the first round's routes
#
# The first round times its new cells and wires by the router's own
# extraction, which can read a repaired path better than the final
# extraction does. This round repairs
# what the final extraction still shows, and keeps the database as it is
# where nothing is left.
SASORDER_ECO_SPEFS := $(foreach corner,$(CORNER_NAMES),$(SASORDER_JAMMER_LAYOUT)/eco_routed_$(corner).spef)

$(SASORDER_JAMMER_LAYOUT)/eco.def: $(SASORDER_JAMMER_LAYOUT)/eco.odb flow/jammer/eco_start.tcl
	@INPUT=$< OUTPUT=$@ $(ROUTER) flow/jammer/eco_start.tcl > $(SASORDER_JAMMER_LAYOUT)/eco_def.log 2>&1 \
	    || { tail -20 $(SASORDER_JAMMER_LAYOUT)/eco_def.log; rm -f $@; exit 1; }

$(SASORDER_ECO_SPEFS) &: $(SASORDER_JAMMER_LAYOUT)/eco.def $(LAYOUT_COMMON)
	@echo "layout: sasorder jammer extraction after the first ECO round"
	@DEF=$< MACRO_LEFS="$(SASORDER_JAMMER_MACRO_LEFS)" OUTPUT_PREFIX=$(SASORDER_JAMMER_LAYOUT)/eco_routed \
	    THREADS=$(THREADS) $(EXTRACTOR) flow/common/extract.tcl > $(SASORDER_JAMMER_LAYOUT)/eco_extract.log 2>&1 \
	    || { tail -20 $(SASORDER_JAMMER_LAYOUT)/eco_extract.log; rm -f $(SASORDER_ECO_SPEFS); exit 1; }
	@grep -E "^jammer extraction:" $(SASORDER_JAMMER_LAYOUT)/eco_extract.log

$(eval $(call sasorder_stage,jammer,eco2,flow/spares/eco.tcl,$(SASORDER_JAMMER_LAYOUT)/eco.odb,$(SASORDER_ECO_SPEFS) $(SASORDER_JAMMER_INPUTS),$(SASORDER_JAMMER_ROUTE_ENV) SPEF_PREFIX=$(SASORDER_JAMMER_LAYOUT)/eco_routed))
$(eval $(call sasorder_stage,jammer,final,flow/jammer/final.tcl,$(SASORDER_JAMMER_LAYOUT)/eco2.odb,$(SASORDER_JAMMER_INPUTS),$(SASORDER_JAMMER_ROUTE_ENV)))

sasorder-jammer-place: $(SASORDER_JAMMER_LAYOUT)/repair.odb
	@cat $(SASORDER_JAMMER_LAYOUT)/repair_timing.rpt

sasorder-jammer-groute: $(SASORDER_JAMMER_LAYOUT)/groute.odb
	@cat $(SASORDER_JAMMER_LAYOUT)/groute_timing.rpt

# Top extraction and final timing
SASORDER_JAMMER_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(SASORDER_JAMMER_LAYOUT)/final_$(corner).spef)

$(SASORDER_JAMMER_LAYOUT_SPEFS) &: $(SASORDER_JAMMER_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: sasorder jammer extraction"
	@DEF=$(SASORDER_JAMMER_LAYOUT)/final.def MACRO_LEFS="$(SASORDER_JAMMER_MACRO_LEFS)" OUTPUT_PREFIX=$(SASORDER_JAMMER_LAYOUT)/final \
	    THREADS=$(THREADS) $(EXTRACTOR) flow/common/extract.tcl > $(SASORDER_JAMMER_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(SASORDER_JAMMER_LAYOUT)/extract.log; rm -f $(SASORDER_JAMMER_LAYOUT_SPEFS); exit 1; }
	@grep -E "^jammer extraction:" $(SASORDER_JAMMER_LAYOUT)/extract.log

$(SASORDER_JAMMER_LAYOUT)/final_timing.rpt: $(SASORDER_JAMMER_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(SASORDER_JAMMER_INPUTS)
	@echo "layout: sasorder jammer final timing"
	@INPUT=$(SASORDER_JAMMER_LAYOUT)/final.odb SPEF_PREFIX=$(SASORDER_JAMMER_LAYOUT)/final THREADS=$(THREADS) $(SASORDER_JAMMER_ROUTE_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(SASORDER_JAMMER_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(SASORDER_JAMMER_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^jammer final:" $(SASORDER_JAMMER_LAYOUT)/final_timing.log

# Top for sign-off, with the 2.4 lane's GDS in each lane
SASORDER_JAMMER_FINAL := $(SASORDER_JAMMER)/final
SASORDER_JAMMER_SPEFS := $(foreach corner,$(CORNER_NAMES),$(SASORDER_JAMMER_FINAL)_$(corner).spef)

$(SASORDER_JAMMER_FINAL).def $(SASORDER_JAMMER_FINAL).v $(SASORDER_JAMMER_SPEFS) &: $(SASORDER_JAMMER_LAYOUT)/final.odb $(SASORDER_JAMMER_LAYOUT_SPEFS)
	cp $(SASORDER_JAMMER_LAYOUT)/final.def $(SASORDER_JAMMER_FINAL).def
	cp $(SASORDER_JAMMER_LAYOUT)/final.v $(SASORDER_JAMMER_FINAL).v
	cp $(SASORDER_JAMMER_LAYOUT_SPEFS) $(SASORDER_JAMMER)/

$(SASORDER_JAMMER_FINAL).gds: $(SASORDER_JAMMER_FINAL).def $(SASORDER_FINAL).gds scripts/gds_merge.py
	@echo "layout: sasorder jammer GDS"
	@DESIGN=jammer DEF=$< LEFS="$(KIT_LEFS) $(SASORDER_JAMMER_MACRO_LEFS)" GDS_FILES="$(KIT_GDS) $(PLATFORM_DIR)/gds/$(SPARES_SRAM).gds" \
	    BLOCK_GDS=$(SASORDER_FINAL).gds OUTPUT=$@ \
	    $(GDS_MERGE) > $(SASORDER_JAMMER)/gds.log 2>&1 || { tail -20 $(SASORDER_JAMMER)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(SASORDER_JAMMER)/gds.log

sasorder-jammer-final: $(SASORDER_JAMMER_FINAL).gds $(SASORDER_JAMMER_FINAL).v $(SASORDER_JAMMER_SPEFS) \
    $(SASORDER_JAMMER_LAYOUT)/final_timing.rpt $(STORE64_FINAL).def $(STORE64_JAMMER_FINAL).def
	@cat $(SASORDER_JAMMER_LAYOUT)/final_timing.rpt

# Both levels of release 2.4
sasorder-final: sasorder-lane-final sasorder-lane-views sasorder-jammer-final

# Equivalence of the 2.4 lane with its synthesis
sasorder-lane-equiv: $(SASORDER_FINAL).v $(SASORDER_NETLIST)
	CLOCKS=core_clk CONSTANTS="scan_en=0" REMOVE=scan_out $(EQUIV_NETLISTS) lane $(SASORDER_NETLIST) $(SASORDER_FINAL).v $(SASORDER_LANE)/equiv

.PHONY: sasorder-source sasorder-lane-synth sasorder-lane-place sasorder-lane-final sasorder-lane-views sasorder-jammer-synth \
    sasorder-jammer-place sasorder-jammer-groute sasorder-jammer-final sasorder-final sasorder-lane-equiv

# Picture of the routed 2.4 top
sasorder-jammer-picture: $(SASORDER_JAMMER_FINAL).def
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(SASORDER_JAMMER)/final.png MACRO_LEFS="$(SASORDER_JAMMER_MACRO_LEFS)" \
	    openroad -exit scripts/layout_picture.tcl

.PHONY: sasorder-jammer-picture

# Store paths of the routed 2.4 top at the slow corner (flow/store64/paths.tcl)
sasorder-paths: $(SASORDER_JAMMER_LAYOUT)/final_timing.rpt
	@INPUT=$(SASORDER_JAMMER_LAYOUT)/final.odb SPEF_PREFIX=$(SASORDER_JAMMER_LAYOUT)/final THREADS=$(THREADS) CORNERS=slow \
	    SDC=constraints/jammer_func.sdc MACRO_LIBS="$(SASORDER_JAMMER_MACRO_LIBS)" \
	    $(ROUTER) flow/store64/paths.tcl > $(SASORDER_JAMMER)/paths.log 2>&1 \
	    || { tail -20 $(SASORDER_JAMMER)/paths.log; exit 1; }
	@n=$$(grep -c "^paths: " $(SASORDER_JAMMER)/paths.log); \
	if [ "$$n" -ne 4 ]; then tail -20 $(SASORDER_JAMMER)/paths.log; echo "paths: FAIL $$n of 4 path classes reported"; exit 1; fi
	@grep "^paths: " $(SASORDER_JAMMER)/paths.log

.PHONY: sasorder-paths

# Free tracks and ungated clock leaves beside the islands of the routed 2.4 levels
sasorder-room: $(SASORDER_FINAL).def $(SASORDER_JAMMER_FINAL).def scripts/island_room.py
	@python3 scripts/island_room.py $(SASORDER_FINAL).def --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --layers Metal2 Metal3 Metal4 --clocks core_clk
	@python3 scripts/island_room.py $(SASORDER_JAMMER_FINAL).def --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --layers Metal2 Metal3 Metal4 Metal5 --clocks core_clk apb_clk

.PHONY: sasorder-room

# The new cases on the 2.3 RTL, where each must fail
#
# Each entry names the bench run that holds a case and the tag of the case's
# MISMATCH lines. The check passes when every such run ends in BENCH FAIL with
# at least one MISMATCH line of each of its cases, and fails when a case
# passes or a run gives no verdict.
SASORDER_CASES ?= sas:sas_order
SASORDER_CASE_SOURCE ?= $(SASORDER_OLD_SOURCE)
SASORDER_CASE_DIR ?= $(SASORDER)/bench-on-2.3

sasorder-bench-on-2.3: $(SASORDER_OLD_SOURCE)/patched
	@mkdir -p $(SASORDER_CASE_DIR)
	@runs=$$(for entry in $(SASORDER_CASES); do echo $${entry%%:*}; done | sort -u | tr '\n' ' '); \
	$(MAKE) --no-print-directory bench-sim BENCH_SIM_DIR=$(SASORDER_CASE_DIR) BENCH_SOURCE=$(SASORDER_CASE_SOURCE) \
	    SRAM=$(SPARES_SRAM) BENCH_TESTS="$$runs" || true
	@missed=0; \
	for entry in $(SASORDER_CASES); do \
	    run=$${entry%%:*}; tag=$${entry#*:}; log=$(SASORDER_CASE_DIR)/$$run.log; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
	    mismatches=$$(grep -c "MISMATCH.*case $$tag\b" $$log 2>/dev/null || true); \
	    echo "bench on 2.3: case $$tag in run $$run: $${verdict:-no verdict}, $${mismatches:-0} mismatch lines"; \
	    grep -m3 "MISMATCH.*case $$tag\b" $$log 2>/dev/null | sed 's/^/    /' || true; \
	    if [ "$$verdict" != "BENCH FAIL" ] || [ "$${mismatches:-0}" -eq 0 ]; then \
	        echo "bench on 2.3: FAIL case $$tag does not fail on the 2.3 RTL"; missed=$$((missed + 1)); fi; \
	done; \
	if [ $$missed -gt 0 ]; then exit 1; fi; \
	echo "bench on 2.3: PASS, every new case fails on the 2.3 RTL"

# The same check on the 2.4 RTL, where the cases pass and the check must fail
sasorder-bench-on-2.3-case: $(SASORDER_SOURCE)/patched $(SASORDER_OLD_SOURCE)/patched
	@echo "cases: the check of the new cases on the 2.4 RTL"
	@if $(MAKE) --no-print-directory sasorder-bench-on-2.3 SASORDER_CASE_SOURCE=$(SASORDER_SOURCE) \
	    SASORDER_CASE_DIR=$(SASORDER)/bench-on-2.4 > $(SASORDER)/bench-on-2.4.log 2>&1; then \
	    echo "cases: FAIL the check passed with the cases run on the 2.4 RTL"; exit 1; \
	fi
	@grep -E "^bench on 2.3: FAIL" $(SASORDER)/bench-on-2.4.log | sed 's/^/    /'
	@n=$$(grep -cE "^bench on 2.3: FAIL case " $(SASORDER)/bench-on-2.4.log || true); \
	if [ "$$n" -ne $(words $(SASORDER_CASES)) ]; then \
	    echo "cases: FAIL the check named $$n of $(words $(SASORDER_CASES)) cases"; exit 1; fi
	@echo "cases: PASS, the check failed on each case run on the 2.4 RTL"

.PHONY: sasorder-bench-on-2.3 sasorder-bench-on-2.3-case
