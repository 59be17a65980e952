# Release 2.3, four lane defects fixed in the RTL and both levels laid out again

# The 2.3 sources are those of release 2.2 with the patches in eco/fixes
# applied last. Both levels are laid out again with the scripts of release
# 2.1, spare cell islands included. The 2.2 RTL patch carries the delimiter
# fix, so the metal-only fix of release 2.2 is not used.
FIXES := $(BUILD)/fixes
FIXES_PATCHES ?= $(sort $(wildcard eco/fixes/*.patch))
FIXES_BASE_PATCHES := $(ECO_PATCH) $(POWER_PATCH) $(STORE64_PATCH) $(SPARES_PATCHES) $(sort $(wildcard eco/delimiters/*.patch))
FIXES_SOURCE := $(FIXES)/src
FIXES_LANE := $(FIXES)/lane
FIXES_LAYOUT := $(FIXES_LANE)/layout
FIXES_VIEWS := $(FIXES_LANE)/views
FIXES_FINAL := $(FIXES_LANE)/final
FIXES_NETLIST := $(FIXES_LANE)/synth.v
FIXES_LANE_RTL = $$(LC_ALL=C ls $(FIXES_SOURCE)/rtl/common/*.sv) $$(LC_ALL=C ls $(FIXES_SOURCE)/rtl/lane/*.sv)
FIXES_JAMMER_RTL = $(FIXES_LANE_RTL) $$(LC_ALL=C ls $(FIXES_SOURCE)/rtl/top/*.sv)

# Patched copy of the sources
$(FIXES)/source.inputs: FORCE
	$(call stamp,patch -p1 $(FIXES_BASE_PATCHES) $(FIXES_PATCHES),$(FIXES_BASE_PATCHES) $(FIXES_PATCHES) $(ECO_SOURCE_FILES))

$(FIXES_SOURCE)/patched: $(FIXES)/source.inputs
	@echo "fixes: sources patched by the 2.2 patches and $(FIXES_PATCHES)"
	@if [ -z "$(FIXES_PATCHES)" ]; then echo "fixes: FAIL no patch in eco/fixes"; exit 1; fi
	@outside=$$(cat $(FIXES_PATCHES) | grep -E '^\+\+\+ ' | grep -vE '^\+\+\+ b/(rtl|tb)/' || true); \
	if [ -n "$$outside" ]; then echo "fixes: FAIL a patch in eco/fixes changes files outside rtl/ and tb/: $$outside"; exit 1; fi
	@rm -rf $(FIXES_SOURCE)
	@mkdir -p $(FIXES_SOURCE)
	@cp -r rtl tb $(FIXES_SOURCE)/
	@for patch in $(FIXES_BASE_PATCHES) $(FIXES_PATCHES); do \
	    patch -p1 -s -d $(FIXES_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

fixes-source: $(FIXES_SOURCE)/patched

# 2.2 sources with the 2.3 bench alone, on which the new cases must fail
FIXES_OLD_SOURCE := $(FIXES)/src22

$(FIXES_OLD_SOURCE)/patched: $(FIXES)/source.inputs
	@rm -rf $(FIXES_OLD_SOURCE)
	@mkdir -p $(FIXES_OLD_SOURCE)
	@cp -r rtl tb $(FIXES_OLD_SOURCE)/
	@for patch in $(FIXES_BASE_PATCHES) eco/fixes/bench.patch; do \
	    patch -p1 -s -d $(FIXES_OLD_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# Testbench runs of the 2.3 bench on its patched copy
fixes-bench-sim: fixes-source
	@$(MAKE) --no-print-directory bench-sim BENCH_SIM_DIR=$(FIXES)/bench-sim BENCH_SOURCE=$(FIXES_SOURCE) \
	    SRAM=$(SPARES_SRAM)

.PHONY: fixes-source fixes-bench-sim

# Lane synthesis, with the script and settings of the released lane
$(FIXES_LANE)/synth.inputs: $(FIXES_SOURCE)/patched FORCE
	$(call stamp,$(SYNTH) lane,$(FIXES_LANE_RTL) constraints/lane.sdc $(LANE_FLOW_SDC) tools/synth.tcl)

$(FIXES_NETLIST): $(FIXES_LANE)/synth.inputs
	@echo "synthesis: lane of release 2.3"
	@rm -rf $(FIXES_LANE)/synth
	@SYNTH_TOP=lane SYNTH_OUT=$(FIXES_LANE)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(LANE_FLOW_SDC) \
	    SYNTH_SOURCES="$(FIXES_LANE_RTL)" SYNTH_RESETS=rst_n SYNTH_BLACKBOX= SYNTH_BOX_LIBS= \
	    SYNTH_SRAM=$(SPARES_SRAM) \
	    $(SYNTH) > $(FIXES_LANE)/synth.log 2>&1 || { tail -20 $(FIXES_LANE)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(FIXES_LANE)/synth.log

fixes-lane-synth: $(FIXES_NETLIST)

# One stage of a 2.3 level
#
# $(1) level, $(2) stage, $(3) script, $(4) database it starts from, $(5)
# other inputs, $(6) environment of the run
define fixes_stage
$(FIXES)/$(1)/layout/$(2).inputs: $(4) $(5) FORCE
	$$(call stamp,$$(ROUTER) $(3) $(6),$(3) $$(LAYOUT_COMMON) $(4) $(5))

$(FIXES)/$(1)/layout/$(2).odb: $(FIXES)/$(1)/layout/$(2).inputs
	@echo "layout: fixes $(1) $(2)"
	@start=$$$$(date +%s); \
	INPUT=$(4) OUTPUT=$$@ THREADS=$$(THREADS) $(6) \
	    $$(ROUTER) $(3) > $(FIXES)/$(1)/layout/$(2).log 2>&1 \
	    || { tail -20 $(FIXES)/$(1)/layout/$(2).log; rm -f $$@; exit 1; }; \
	grep -E "^(lane|jammer|scan|spares|[a-z]+ placed)[ :]" $(FIXES)/$(1)/layout/$(2).log || true; \
	echo "layout: fixes $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

# Lane stages, on the released lane floorplan with a utilization stop of
# their own (Link jammer specification, section "Release 2.3")
FIXES_ENV := NETLIST=$(FIXES_NETLIST) SDC=$(LANE_FLOW_SDC)
FIXES_ROUTE_ENV := $(FIXES_ENV) CORNERS="slow fast"
FIXES_STAGE_INPUTS := $(LANE_FLOW_SDC) constraints/lane.sdc
$(eval $(call fixes_stage,lane,floorplan,flow/spares/lane_floorplan.tcl,,$(FIXES_NETLIST) $(POWER_LAYOUT)/released_floorplan.def flow/store64/lane_floorplan.tcl $(SPARES_ISLANDS) $(FIXES_STAGE_INPUTS),$(FIXES_ENV) FLOORPLAN_DEF=$(POWER_LAYOUT)/released_floorplan.def UTILIZATION_LIMIT=62.2))
$(eval $(call fixes_stage,lane,scan_swap,flow/lane/scan_swap.tcl,$(FIXES_LAYOUT)/floorplan.odb,,$(FIXES_ENV)))
$(eval $(call fixes_stage,lane,pdn,flow/lane/pdn.tcl,$(FIXES_LAYOUT)/scan_swap.odb,,$(FIXES_ENV)))
#
# The lane's placement keeps none of the placer's trial buffers and sizes
# (PLACE_REPAIR=0): the repair stage buffers and sizes the placed netlist.
# Placed so, the lane draws 24.013 mW in place of 24.153 mW and fills 63.9% of
# its rows after repair in place of 64.1% (runs/fixes-2.rst).
$(eval $(call fixes_stage,lane,place,flow/lane/place.tcl,$(FIXES_LAYOUT)/pdn.odb,$(FIXES_STAGE_INPUTS),$(FIXES_ENV) PLACE_REPAIR=0))
$(eval $(call fixes_stage,lane,scan_stitch,flow/lane/scan_stitch.tcl,$(FIXES_LAYOUT)/place.odb,,$(FIXES_ENV)))
$(eval $(call fixes_stage,lane,repair,flow/lane/repair.tcl,$(FIXES_LAYOUT)/scan_stitch.odb,$(FIXES_STAGE_INPUTS),$(FIXES_ENV)))
$(eval $(call fixes_stage,lane,cts,flow/lane/cts.tcl,$(FIXES_LAYOUT)/repair.odb,$(FIXES_STAGE_INPUTS),$(FIXES_ROUTE_ENV)))
$(eval $(call fixes_stage,lane,groute,flow/lane/groute.tcl,$(FIXES_LAYOUT)/cts.odb,$(FIXES_STAGE_INPUTS),$(FIXES_ROUTE_ENV)))
$(eval $(call fixes_stage,lane,droute,flow/lane/droute.tcl,$(FIXES_LAYOUT)/groute.odb,$(FIXES_STAGE_INPUTS),$(FIXES_ROUTE_ENV)))

# Routed lane timed by the final extraction before its ECO
FIXES_LANE_DROUTE_SPEFS := $(foreach corner,$(CORNER_NAMES),$(FIXES_LAYOUT)/droute_$(corner).spef)

$(FIXES_LAYOUT)/droute.def: $(FIXES_LAYOUT)/droute.odb flow/jammer/eco_start.tcl
	@INPUT=$< OUTPUT=$@ $(ROUTER) flow/jammer/eco_start.tcl > $(FIXES_LAYOUT)/droute_def.log 2>&1 \
	    || { tail -20 $(FIXES_LAYOUT)/droute_def.log; rm -f $@; exit 1; }

$(FIXES_LANE_DROUTE_SPEFS) &: $(FIXES_LAYOUT)/droute.def $(LAYOUT_COMMON)
	@echo "layout: fixes lane extraction before the ECO"
	@DEF=$< MACRO_LEFS= OUTPUT_PREFIX=$(FIXES_LAYOUT)/droute THREADS=$(THREADS) \
	    $(EXTRACTOR) flow/common/extract.tcl > $(FIXES_LAYOUT)/droute_extract.log 2>&1 \
	    || { tail -20 $(FIXES_LAYOUT)/droute_extract.log; rm -f $(FIXES_LANE_DROUTE_SPEFS); exit 1; }

$(eval $(call fixes_stage,lane,eco,flow/spares/eco.tcl,$(FIXES_LAYOUT)/droute.odb,$(FIXES_LANE_DROUTE_SPEFS) $(FIXES_STAGE_INPUTS),$(FIXES_ROUTE_ENV) SPEF_PREFIX=$(FIXES_LAYOUT)/droute))
$(eval $(call fixes_stage,lane,final,flow/lane/final.tcl,$(FIXES_LAYOUT)/eco.odb,$(FIXES_STAGE_INPUTS),$(FIXES_ROUTE_ENV)))

fixes-lane-place: $(FIXES_LAYOUT)/repair.odb
	@cat $(FIXES_LAYOUT)/repair_timing.rpt

# Lane extraction and final timing, as for the released lane
FIXES_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(FIXES_LAYOUT)/final_$(corner).spef)
FIXES_SPEFS := $(foreach corner,$(CORNER_NAMES),$(FIXES_FINAL)_$(corner).spef)

$(FIXES_LAYOUT_SPEFS) &: $(FIXES_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: fixes lane extraction"
	@DEF=$(FIXES_LAYOUT)/final.def MACRO_LEFS= OUTPUT_PREFIX=$(FIXES_LAYOUT)/final THREADS=$(THREADS) \
	    $(EXTRACTOR) flow/common/extract.tcl > $(FIXES_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(FIXES_LAYOUT)/extract.log; rm -f $(FIXES_LAYOUT_SPEFS); exit 1; }
	@grep -E "^lane extraction:" $(FIXES_LAYOUT)/extract.log

$(FIXES_LAYOUT)/final_timing.rpt: $(FIXES_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(FIXES_STAGE_INPUTS)
	@echo "layout: fixes lane final timing"
	@INPUT=$(FIXES_LAYOUT)/final.odb SPEF_PREFIX=$(FIXES_LAYOUT)/final THREADS=$(THREADS) $(FIXES_ROUTE_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(FIXES_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(FIXES_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^lane final:" $(FIXES_LAYOUT)/final_timing.log

# Routed 2.3 lane for sign-off and the top
$(FIXES_FINAL).def $(FIXES_FINAL).v $(FIXES_SPEFS) &: $(FIXES_LAYOUT)/final.odb $(FIXES_LAYOUT_SPEFS)
	cp $(FIXES_LAYOUT)/final.def $(FIXES_FINAL).def
	cp $(FIXES_LAYOUT)/final.v $(FIXES_FINAL).v
	cp $(FIXES_LAYOUT_SPEFS) $(FIXES_LANE)/

$(FIXES_FINAL).gds: $(FIXES_FINAL).def scripts/gds_merge.py
	@echo "layout: fixes lane GDS"
	@DESIGN=lane DEF=$< LEFS="$(KIT_LEFS)" GDS_FILES="$(KIT_GDS)" OUTPUT=$@ \
	    $(GDS_MERGE) > $(FIXES_LANE)/gds.log 2>&1 || { tail -20 $(FIXES_LANE)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(FIXES_LANE)/gds.log

# Lane abstract, one timing view per corner, each in a run of its own
FIXES_LANE_LEF := $(FIXES_VIEWS)/lane.lef
FIXES_LANE_LIBS := $(foreach corner,$(CORNER_NAMES),$(FIXES_VIEWS)/lane_$(corner).lib)
FIXES_LANE_SLOW_LIB := $(FIXES_VIEWS)/lane_slow_1p08V_125C.lib

$(FIXES_VIEWS)/views.inputs: $(FIXES_LAYOUT)/final.odb $(FIXES_SPEFS) FORCE
	$(call stamp,$(ROUTER) flow/lane/abstract.tcl,flow/lane/abstract.tcl $(LAYOUT_COMMON) $(FIXES_LAYOUT)/final.odb $(FIXES_SPEFS) constraints/lane_views.sdc constraints/lane.sdc)

$(FIXES_VIEWS)/lane_%.lib: $(FIXES_VIEWS)/views.inputs
	@mkdir -p $(FIXES_VIEWS)
	@echo "layout: fixes lane view $*"
	@corner=$(firstword $(subst _, ,$*)); \
	INPUT=$(FIXES_LAYOUT)/final.odb SPEF=$(FIXES_FINAL)_$*.spef OUTPUT_DIR=$(FIXES_VIEWS) CORNER=$$corner \
	    THREADS=$(THREADS) SDC=constraints/lane_views.sdc \
	    $(ROUTER) flow/lane/abstract.tcl > $(FIXES_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(FIXES_VIEWS)/abstract_$$corner.log; exit 1; }

$(FIXES_LANE_LEF): $(FIXES_LANE_SLOW_LIB)

fixes-lane-final: $(FIXES_FINAL).gds $(FIXES_FINAL).v $(FIXES_SPEFS) $(FIXES_LAYOUT)/final_timing.rpt
	@cat $(FIXES_LAYOUT)/final_timing.rpt

fixes-lane-views: $(FIXES_LANE_LEF) $(FIXES_LANE_LIBS)

# Top synthesis, the 2.3 lane a black box timed by its slow view
FIXES_JAMMER := $(FIXES)/jammer
FIXES_JAMMER_NETLIST := $(FIXES_JAMMER)/synth.v

$(FIXES_JAMMER)/synth.inputs: $(FIXES_SOURCE)/patched $(FIXES_LANE_SLOW_LIB) FORCE
	$(call stamp,$(SYNTH) jammer,$(FIXES_JAMMER_RTL) constraints/jammer.sdc $(JAMMER_FLOW_SDC) tools/synth.tcl $(FIXES_LANE_SLOW_LIB))

$(FIXES_JAMMER_NETLIST): $(FIXES_JAMMER)/synth.inputs
	@echo "synthesis: jammer of release 2.3"
	@rm -rf $(FIXES_JAMMER)/synth
	@SYNTH_TOP=jammer SYNTH_OUT=$(FIXES_JAMMER)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(JAMMER_FLOW_SDC) \
	    SYNTH_SOURCES="$(FIXES_JAMMER_RTL)" SYNTH_RESETS="core_rst_n apb_rst_n" SYNTH_BLACKBOX=lane \
	    SYNTH_BOX_LIBS="$(FIXES_LANE_SLOW_LIB)" SYNTH_SRAM=$(SPARES_SRAM) \
	    $(SYNTH) > $(FIXES_JAMMER)/synth.log 2>&1 || { tail -20 $(FIXES_JAMMER)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(FIXES_JAMMER)/synth.log

fixes-jammer-synth: $(FIXES_JAMMER_NETLIST)

# Top stages
#
# The floorplan and power grid are the derivative's own, since they find the
# banks by query and place the released pins from the released 1.2 top. Every
# later stage runs the released top's script.
FIXES_JAMMER_LAYOUT := $(FIXES_JAMMER)/layout
FIXES_RELEASED_DEF := $(POWER_JAMMER)/final.def
FIXES_JAMMER_MACRO_LEFS := $(PLATFORM_DIR)/lef/$(SPARES_SRAM).lef $(FIXES_LANE_LEF)
FIXES_JAMMER_MACRO_LIBS := $(PLATFORM_DIR)/lib/$(SPARES_SRAM)_slow_1p08V_125C.lib $(FIXES_LANE_SLOW_LIB)
FIXES_JAMMER_NETLIST_USED ?= $(FIXES_JAMMER_NETLIST)
FIXES_JAMMER_ENV := NETLIST=$(FIXES_JAMMER_NETLIST_USED) SDC=$(JAMMER_FLOW_SDC) MACRO_LEFS="$(FIXES_JAMMER_MACRO_LEFS)" \
    MACRO_LIBS="$(FIXES_JAMMER_MACRO_LIBS)"
#
# The top's ECO also repairs a setup miss on the final extraction, to +0.1 ns
# (ECO_SETUP_MARGIN), and gives hold cells only to ends under its floor
# (ECO_HOLD_MISSED_ONLY). With the lane of PLACE_REPAIR=0 the routed top
# missed setup by 0.305 ns on the final extraction, on descriptor-table read
# paths whose long wires the global route's estimate had read at about half
# their capacitance. Repaired to zero on the router's own extraction, the
# final extraction still read -0.059 ns; repaired to +0.1 ns it read +0.093
# ns. The hold repair had padded 1,313 ends that met the floor narrowly, for
# 10 that missed it, which drew 0.17 mW; repaired alone, the 10 took 15 cells
# (runs/fixes-2.rst).
FIXES_JAMMER_ROUTE_ENV := $(FIXES_JAMMER_ENV) CORNERS="slow fast" ECO_SETUP_MARGIN=0.1 ECO_HOLD_MISSED_ONLY=1
FIXES_JAMMER_VIEWS := $(FIXES_LANE_LEF) $(FIXES_LANE_LIBS)
FIXES_JAMMER_INPUTS := $(JAMMER_FLOW_SDC) constraints/jammer.sdc $(FIXES_JAMMER_VIEWS)
$(eval $(call fixes_stage,jammer,floorplan,flow/spares/jammer_floorplan.tcl,,$(FIXES_JAMMER_NETLIST_USED) $(FIXES_RELEASED_DEF) flow/store64/jammer_floorplan.tcl $(SPARES_ISLANDS) $(FIXES_JAMMER_INPUTS),$(FIXES_JAMMER_ENV) RELEASED_DEF=$(FIXES_RELEASED_DEF)))
$(eval $(call fixes_stage,jammer,scan_swap,flow/jammer/scan_swap.tcl,$(FIXES_JAMMER_LAYOUT)/floorplan.odb,$(FIXES_JAMMER_VIEWS),$(FIXES_JAMMER_ENV)))
$(eval $(call fixes_stage,jammer,pdn,flow/store64/jammer_pdn.tcl,$(FIXES_JAMMER_LAYOUT)/scan_swap.odb,$(FIXES_JAMMER_VIEWS),$(FIXES_JAMMER_ENV)))
#
# Registers placed farther than 280 um from every island's middle are moved
# within it (ISLAND_REACH), 20 um inside the specification's reach of 300 um
# for the moves of legalization and repair that follow.
$(eval $(call fixes_stage,jammer,place,flow/spares/jammer_place.tcl,$(FIXES_JAMMER_LAYOUT)/pdn.odb,$(SPARES_ISLANDS) $(FIXES_JAMMER_INPUTS),$(FIXES_JAMMER_ENV) ISLAND_REACH=280))
$(eval $(call fixes_stage,jammer,scan_stitch,flow/store64/jammer_scan_stitch.tcl,$(FIXES_JAMMER_LAYOUT)/place.odb,$(FIXES_JAMMER_VIEWS),$(FIXES_JAMMER_ENV)))
$(eval $(call fixes_stage,jammer,repair,flow/jammer/repair.tcl,$(FIXES_JAMMER_LAYOUT)/scan_stitch.odb,$(FIXES_JAMMER_INPUTS),$(FIXES_JAMMER_ENV)))
$(eval $(call fixes_stage,jammer,cts,flow/jammer/cts.tcl,$(FIXES_JAMMER_LAYOUT)/repair.odb,$(FIXES_JAMMER_INPUTS),$(FIXES_JAMMER_ROUTE_ENV)))
$(eval $(call fixes_stage,jammer,groute,flow/spares/jammer_groute.tcl,$(FIXES_JAMMER_LAYOUT)/cts.odb,$(SPARES_ISLANDS) $(FIXES_JAMMER_INPUTS),$(FIXES_JAMMER_ROUTE_ENV)))
$(eval $(call fixes_stage,jammer,droute,flow/jammer/droute.tcl,$(FIXES_JAMMER_LAYOUT)/groute.odb,$(FIXES_JAMMER_INPUTS),$(FIXES_JAMMER_ROUTE_ENV)))

# Routed top timed by the final extraction before its ECO
FIXES_DROUTE_SPEFS := $(foreach corner,$(CORNER_NAMES),$(FIXES_JAMMER_LAYOUT)/droute_$(corner).spef)

$(FIXES_JAMMER_LAYOUT)/droute.def: $(FIXES_JAMMER_LAYOUT)/droute.odb flow/jammer/eco_start.tcl
	@INPUT=$< OUTPUT=$@ $(ROUTER) flow/jammer/eco_start.tcl > $(FIXES_JAMMER_LAYOUT)/droute_def.log 2>&1 \
	    || { tail -20 $(FIXES_JAMMER_LAYOUT)/droute_def.log; rm -f $@; exit 1; }

$(FIXES_DROUTE_SPEFS) &: $(FIXES_JAMMER_LAYOUT)/droute.def $(LAYOUT_COMMON)
	@echo "layout: fixes jammer extraction before the ECO"
	@DEF=$< MACRO_LEFS="$(FIXES_JAMMER_MACRO_LEFS)" OUTPUT_PREFIX=$(FIXES_JAMMER_LAYOUT)/droute \
	    THREADS=$(THREADS) $(EXTRACTOR) flow/common/extract.tcl > $(FIXES_JAMMER_LAYOUT)/droute_extract.log 2>&1 \
	    || { tail -20 $(FIXES_JAMMER_LAYOUT)/droute_extract.log; rm -f $(FIXES_DROUTE_SPEFS); exit 1; }
	@grep -E "^jammer extraction:" $(FIXES_JAMMER_LAYOUT)/droute_extract.log

$(eval $(call fixes_stage,jammer,eco,flow/spares/eco.tcl,$(FIXES_JAMMER_LAYOUT)/droute.odb,$(FIXES_DROUTE_SPEFS) $(FIXES_JAMMER_INPUTS),$(FIXES_JAMMER_ROUTE_ENV) SPEF_PREFIX=$(FIXES_JAMMER_LAYOUT)/droute))

# Second ECO round, timed by the final extraction of the first round's routes
#
# The first round times its new cells and wires by the router's own
# extraction, which can read a repaired path better than the final
# extraction does (+0.114 ns against -0.059 ns above). This round repairs
# what the final extraction still shows, and keeps the database as it is
# where nothing is left.
FIXES_ECO_SPEFS := $(foreach corner,$(CORNER_NAMES),$(FIXES_JAMMER_LAYOUT)/eco_routed_$(corner).spef)

$(FIXES_JAMMER_LAYOUT)/eco.def: $(FIXES_JAMMER_LAYOUT)/eco.odb flow/jammer/eco_start.tcl
	@INPUT=$< OUTPUT=$@ $(ROUTER) flow/jammer/eco_start.tcl > $(FIXES_JAMMER_LAYOUT)/eco_def.log 2>&1 \
	    || { tail -20 $(FIXES_JAMMER_LAYOUT)/eco_def.log; rm -f $@; exit 1; }

$(FIXES_ECO_SPEFS) &: $(FIXES_JAMMER_LAYOUT)/eco.def $(LAYOUT_COMMON)
	@echo "layout: fixes jammer extraction after the first ECO round"
	@DEF=$< MACRO_LEFS="$(FIXES_JAMMER_MACRO_LEFS)" OUTPUT_PREFIX=$(FIXES_JAMMER_LAYOUT)/eco_routed \
	    THREADS=$(THREADS) $(EXTRACTOR) flow/common/extract.tcl > $(FIXES_JAMMER_LAYOUT)/eco_extract.log 2>&1 \
	    || { tail -20 $(FIXES_JAMMER_LAYOUT)/eco_extract.log; rm -f $(FIXES_ECO_SPEFS); exit 1; }
	@grep -E "^jammer extraction:" $(FIXES_JAMMER_LAYOUT)/eco_extract.log

$(eval $(call fixes_stage,jammer,eco2,flow/spares/eco.tcl,$(FIXES_JAMMER_LAYOUT)/eco.odb,$(FIXES_ECO_SPEFS) $(FIXES_JAMMER_INPUTS),$(FIXES_JAMMER_ROUTE_ENV) SPEF_PREFIX=$(FIXES_JAMMER_LAYOUT)/eco_routed))
$(eval $(call fixes_stage,jammer,final,flow/jammer/final.tcl,$(FIXES_JAMMER_LAYOUT)/eco2.odb,$(FIXES_JAMMER_INPUTS),$(FIXES_JAMMER_ROUTE_ENV)))

fixes-jammer-place: $(FIXES_JAMMER_LAYOUT)/repair.odb
	@cat $(FIXES_JAMMER_LAYOUT)/repair_timing.rpt

fixes-jammer-groute: $(FIXES_JAMMER_LAYOUT)/groute.odb
	@cat $(FIXES_JAMMER_LAYOUT)/groute_timing.rpt

# Top extraction and final timing
FIXES_JAMMER_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(FIXES_JAMMER_LAYOUT)/final_$(corner).spef)

$(FIXES_JAMMER_LAYOUT_SPEFS) &: $(FIXES_JAMMER_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: fixes jammer extraction"
	@DEF=$(FIXES_JAMMER_LAYOUT)/final.def MACRO_LEFS="$(FIXES_JAMMER_MACRO_LEFS)" OUTPUT_PREFIX=$(FIXES_JAMMER_LAYOUT)/final \
	    THREADS=$(THREADS) $(EXTRACTOR) flow/common/extract.tcl > $(FIXES_JAMMER_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(FIXES_JAMMER_LAYOUT)/extract.log; rm -f $(FIXES_JAMMER_LAYOUT_SPEFS); exit 1; }
	@grep -E "^jammer extraction:" $(FIXES_JAMMER_LAYOUT)/extract.log

$(FIXES_JAMMER_LAYOUT)/final_timing.rpt: $(FIXES_JAMMER_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(FIXES_JAMMER_INPUTS)
	@echo "layout: fixes jammer final timing"
	@INPUT=$(FIXES_JAMMER_LAYOUT)/final.odb SPEF_PREFIX=$(FIXES_JAMMER_LAYOUT)/final THREADS=$(THREADS) $(FIXES_JAMMER_ROUTE_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(FIXES_JAMMER_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(FIXES_JAMMER_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^jammer final:" $(FIXES_JAMMER_LAYOUT)/final_timing.log

# Top for sign-off, with the 2.3 lane's GDS in each lane
FIXES_JAMMER_FINAL := $(FIXES_JAMMER)/final
FIXES_JAMMER_SPEFS := $(foreach corner,$(CORNER_NAMES),$(FIXES_JAMMER_FINAL)_$(corner).spef)

$(FIXES_JAMMER_FINAL).def $(FIXES_JAMMER_FINAL).v $(FIXES_JAMMER_SPEFS) &: $(FIXES_JAMMER_LAYOUT)/final.odb $(FIXES_JAMMER_LAYOUT_SPEFS)
	cp $(FIXES_JAMMER_LAYOUT)/final.def $(FIXES_JAMMER_FINAL).def
	cp $(FIXES_JAMMER_LAYOUT)/final.v $(FIXES_JAMMER_FINAL).v
	cp $(FIXES_JAMMER_LAYOUT_SPEFS) $(FIXES_JAMMER)/

$(FIXES_JAMMER_FINAL).gds: $(FIXES_JAMMER_FINAL).def $(FIXES_FINAL).gds scripts/gds_merge.py
	@echo "layout: fixes jammer GDS"
	@DESIGN=jammer DEF=$< LEFS="$(KIT_LEFS) $(FIXES_JAMMER_MACRO_LEFS)" GDS_FILES="$(KIT_GDS) $(PLATFORM_DIR)/gds/$(SPARES_SRAM).gds" \
	    BLOCK_GDS=$(FIXES_FINAL).gds OUTPUT=$@ \
	    $(GDS_MERGE) > $(FIXES_JAMMER)/gds.log 2>&1 || { tail -20 $(FIXES_JAMMER)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(FIXES_JAMMER)/gds.log

fixes-jammer-final: $(FIXES_JAMMER_FINAL).gds $(FIXES_JAMMER_FINAL).v $(FIXES_JAMMER_SPEFS) \
    $(FIXES_JAMMER_LAYOUT)/final_timing.rpt $(STORE64_FINAL).def $(STORE64_JAMMER_FINAL).def
	@cat $(FIXES_JAMMER_LAYOUT)/final_timing.rpt

# Both levels of release 2.3
fixes-final: fixes-lane-final fixes-lane-views fixes-jammer-final

# Equivalence of the 2.3 lane with its synthesis
fixes-lane-equiv: $(FIXES_FINAL).v $(FIXES_NETLIST)
	CLOCKS=core_clk CONSTANTS="scan_en=0" REMOVE=scan_out $(EQUIV_NETLISTS) lane $(FIXES_NETLIST) $(FIXES_FINAL).v $(FIXES_LANE)/equiv

.PHONY: fixes-source fixes-lane-synth fixes-lane-place fixes-lane-final fixes-lane-views fixes-jammer-synth \
    fixes-jammer-place fixes-jammer-groute fixes-jammer-final fixes-final fixes-lane-equiv

# Picture of the routed 2.3 top
fixes-jammer-picture: $(FIXES_JAMMER_FINAL).def
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(FIXES_JAMMER)/final.png MACRO_LEFS="$(FIXES_JAMMER_MACRO_LEFS)" \
	    openroad -exit scripts/layout_picture.tcl

.PHONY: fixes-jammer-picture

# Store paths of the routed 2.3 top at the slow corner (flow/store64/paths.tcl)
fixes-paths: $(FIXES_JAMMER_LAYOUT)/final_timing.rpt
	@INPUT=$(FIXES_JAMMER_LAYOUT)/final.odb SPEF_PREFIX=$(FIXES_JAMMER_LAYOUT)/final THREADS=$(THREADS) CORNERS=slow \
	    SDC=constraints/jammer_func.sdc MACRO_LIBS="$(FIXES_JAMMER_MACRO_LIBS)" \
	    $(ROUTER) flow/store64/paths.tcl > $(FIXES_JAMMER)/paths.log 2>&1 \
	    || { tail -20 $(FIXES_JAMMER)/paths.log; exit 1; }
	@n=$$(grep -c "^paths: " $(FIXES_JAMMER)/paths.log); \
	if [ "$$n" -ne 4 ]; then tail -20 $(FIXES_JAMMER)/paths.log; echo "paths: FAIL $$n of 4 path classes reported"; exit 1; fi
	@grep "^paths: " $(FIXES_JAMMER)/paths.log

.PHONY: fixes-paths

# Free tracks and ungated clock leaves beside the islands of the routed 2.3 levels
fixes-room: $(FIXES_FINAL).def $(FIXES_JAMMER_FINAL).def scripts/island_room.py
	@python3 scripts/island_room.py $(FIXES_FINAL).def --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --layers Metal2 Metal3 Metal4 --clocks core_clk
	@python3 scripts/island_room.py $(FIXES_JAMMER_FINAL).def --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --layers Metal2 Metal3 Metal4 Metal5 --clocks core_clk apb_clk

.PHONY: fixes-room

# The new cases on the 2.2 RTL, where each must fail
#
# Each entry names the bench run that holds a case and the tag of the case's
# MISMATCH lines. The check passes when every such run ends in BENCH FAIL with
# at least one MISMATCH line of each of its cases, and fails when a case
# passes or a run gives no verdict.
FIXES_CASES ?= fc:fc_crc prim:prim_hit fifo:fifo_mark sata:held_lost
FIXES_CASE_SOURCE ?= $(FIXES_OLD_SOURCE)
FIXES_CASE_DIR ?= $(FIXES)/bench-on-2.2

fixes-bench-on-2.2: $(FIXES_OLD_SOURCE)/patched
	@mkdir -p $(FIXES_CASE_DIR)
	@runs=$$(for entry in $(FIXES_CASES); do echo $${entry%%:*}; done | sort -u | tr '\n' ' '); \
	$(MAKE) --no-print-directory bench-sim BENCH_SIM_DIR=$(FIXES_CASE_DIR) BENCH_SOURCE=$(FIXES_CASE_SOURCE) \
	    SRAM=$(SPARES_SRAM) BENCH_TESTS="$$runs" || true
	@missed=0; \
	for entry in $(FIXES_CASES); do \
	    run=$${entry%%:*}; tag=$${entry#*:}; log=$(FIXES_CASE_DIR)/$$run.log; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
	    mismatches=$$(grep -c "MISMATCH.*case $$tag\b" $$log 2>/dev/null || true); \
	    echo "bench on 2.2: case $$tag in run $$run: $${verdict:-no verdict}, $${mismatches:-0} mismatch lines"; \
	    grep -m3 "MISMATCH.*case $$tag\b" $$log 2>/dev/null | sed 's/^/    /' || true; \
	    if [ "$$verdict" != "BENCH FAIL" ] || [ "$${mismatches:-0}" -eq 0 ]; then \
	        echo "bench on 2.2: FAIL case $$tag does not fail on the 2.2 RTL"; missed=$$((missed + 1)); fi; \
	done; \
	if [ $$missed -gt 0 ]; then exit 1; fi; \
	echo "bench on 2.2: PASS, every new case fails on the 2.2 RTL"

# The same check on the 2.3 RTL, where the cases pass and the check must fail
fixes-bench-on-2.2-case: $(FIXES_SOURCE)/patched $(FIXES_OLD_SOURCE)/patched
	@echo "cases: the check of the new cases on the 2.3 RTL"
	@if $(MAKE) --no-print-directory fixes-bench-on-2.2 FIXES_CASE_SOURCE=$(FIXES_SOURCE) \
	    FIXES_CASE_DIR=$(FIXES)/bench-on-2.3 > $(FIXES)/bench-on-2.3.log 2>&1; then \
	    echo "cases: FAIL the check passed with the cases run on the 2.3 RTL"; exit 1; \
	fi
	@grep -E "^bench on 2.2: FAIL" $(FIXES)/bench-on-2.3.log | sed 's/^/    /'
	@n=$$(grep -cE "^bench on 2.2: FAIL case " $(FIXES)/bench-on-2.3.log || true); \
	if [ "$$n" -ne $(words $(FIXES_CASES)) ]; then \
	    echo "cases: FAIL the check named $$n of $(words $(FIXES_CASES)) cases"; exit 1; fi
	@echo "cases: PASS, the check failed on each case run on the 2.3 RTL"

.PHONY: fixes-bench-on-2.2 fixes-bench-on-2.2-case
