# Release 2.0, the 64 KiB store

# The derivative is the patch eco/store64/store64.patch, applied after the
# CRC hold and delay ring patches to a copy of the sources. The lane is laid
# out again on the released lane floorplan with one new pin. The top takes
# eight 1024x64 banks in the released outline, with its bank rows, strips and
# fences derived from the bank's size, and every released pin in its place.
STORE64 := $(BUILD)/store64
STORE64_PATCH ?= eco/store64/store64.patch
STORE64_SOURCE := $(STORE64)/src
STORE64_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
STORE64_LANE := $(STORE64)/lane
STORE64_LAYOUT := $(STORE64_LANE)/layout
STORE64_VIEWS := $(STORE64_LANE)/views
STORE64_FINAL := $(STORE64_LANE)/final
STORE64_NETLIST := $(STORE64_LANE)/synth.v
STORE64_LANE_RTL = $$(LC_ALL=C ls $(STORE64_SOURCE)/rtl/common/*.sv) $$(LC_ALL=C ls $(STORE64_SOURCE)/rtl/lane/*.sv)
STORE64_JAMMER_RTL = $(STORE64_LANE_RTL) $$(LC_ALL=C ls $(STORE64_SOURCE)/rtl/top/*.sv)

# Patched copy of the sources
$(STORE64)/source.inputs: FORCE
	$(call stamp,patch -p1 $(ECO_PATCH) $(POWER_PATCH) $(STORE64_PATCH),$(ECO_PATCH) $(POWER_PATCH) $(STORE64_PATCH) $(ECO_SOURCE_FILES))

$(STORE64_SOURCE)/patched: $(STORE64)/source.inputs
	@echo "store64: sources patched by $(ECO_PATCH), $(POWER_PATCH) and $(STORE64_PATCH)"
	@outside=$$(grep -E '^\+\+\+ ' $(STORE64_PATCH) | grep -vE '^\+\+\+ b/(rtl|tb)/' || true); \
	if [ -n "$$outside" ]; then echo "store64: FAIL $(STORE64_PATCH) changes files outside rtl/ and tb/: $$outside"; exit 1; fi
	@rm -rf $(STORE64_SOURCE)
	@mkdir -p $(STORE64_SOURCE)
	@cp -r rtl tb $(STORE64_SOURCE)/
	@patch -p1 -s -d $(STORE64_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	@patch -p1 -s -d $(STORE64_SOURCE) --no-backup-if-mismatch < $(POWER_PATCH)
	@patch -p1 -d $(STORE64_SOURCE) --no-backup-if-mismatch < $(STORE64_PATCH)
	@touch $@

store64-source: $(STORE64_SOURCE)/patched

# Lane synthesis, with the script and settings of the released lane
$(STORE64_LANE)/synth.inputs: $(STORE64_SOURCE)/patched FORCE
	$(call stamp,$(SYNTH) lane,$(STORE64_LANE_RTL) constraints/lane.sdc $(LANE_FLOW_SDC) tools/synth.tcl)

$(STORE64_NETLIST): $(STORE64_LANE)/synth.inputs
	@echo "synthesis: lane of release 2.0"
	@rm -rf $(STORE64_LANE)/synth
	@SYNTH_TOP=lane SYNTH_OUT=$(STORE64_LANE)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(LANE_FLOW_SDC) \
	    SYNTH_SOURCES="$(STORE64_LANE_RTL)" SYNTH_RESETS=rst_n SYNTH_BLACKBOX= SYNTH_BOX_LIBS= \
	    SYNTH_SRAM=$(STORE64_SRAM) \
	    $(SYNTH) > $(STORE64_LANE)/synth.log 2>&1 || { tail -20 $(STORE64_LANE)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(STORE64_LANE)/synth.log

store64-lane-synth: $(STORE64_NETLIST)

# One stage of a 2.0 level
#
# $(1) level, $(2) stage, $(3) script, $(4) database it starts from, $(5)
# other inputs, $(6) environment of the run
define store64_stage
$(STORE64)/$(1)/layout/$(2).inputs: $(4) $(5) FORCE
	$$(call stamp,$$(ROUTER) $(3) $(6),$(3) $$(LAYOUT_COMMON) $(4) $(5))

$(STORE64)/$(1)/layout/$(2).odb: $(STORE64)/$(1)/layout/$(2).inputs
	@echo "layout: store64 $(1) $(2)"
	@start=$$$$(date +%s); \
	INPUT=$(4) OUTPUT=$$@ THREADS=$$(THREADS) $(6) \
	    $$(ROUTER) $(3) > $(STORE64)/$(1)/layout/$(2).log 2>&1 \
	    || { tail -20 $(STORE64)/$(1)/layout/$(2).log; rm -f $$@; exit 1; }; \
	grep -E "^(lane|jammer|scan|[a-z]+ placed)[ :]" $(STORE64)/$(1)/layout/$(2).log || true; \
	echo "layout: store64 $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

# Lane stages, on the released lane floorplan
STORE64_ENV := NETLIST=$(STORE64_NETLIST) SDC=$(LANE_FLOW_SDC)
STORE64_ROUTE_ENV := $(STORE64_ENV) CORNERS="slow fast"
STORE64_STAGE_INPUTS := $(LANE_FLOW_SDC) constraints/lane.sdc
$(eval $(call store64_stage,lane,floorplan,flow/store64/lane_floorplan.tcl,,$(STORE64_NETLIST) $(POWER_LAYOUT)/released_floorplan.def $(STORE64_STAGE_INPUTS),$(STORE64_ENV) FLOORPLAN_DEF=$(POWER_LAYOUT)/released_floorplan.def))
$(eval $(call store64_stage,lane,scan_swap,flow/lane/scan_swap.tcl,$(STORE64_LAYOUT)/floorplan.odb,,$(STORE64_ENV)))
$(eval $(call store64_stage,lane,pdn,flow/lane/pdn.tcl,$(STORE64_LAYOUT)/scan_swap.odb,,$(STORE64_ENV)))
$(eval $(call store64_stage,lane,place,flow/lane/place.tcl,$(STORE64_LAYOUT)/pdn.odb,$(STORE64_STAGE_INPUTS),$(STORE64_ENV)))
$(eval $(call store64_stage,lane,scan_stitch,flow/lane/scan_stitch.tcl,$(STORE64_LAYOUT)/place.odb,,$(STORE64_ENV)))
$(eval $(call store64_stage,lane,repair,flow/lane/repair.tcl,$(STORE64_LAYOUT)/scan_stitch.odb,$(STORE64_STAGE_INPUTS),$(STORE64_ENV)))
$(eval $(call store64_stage,lane,cts,flow/lane/cts.tcl,$(STORE64_LAYOUT)/repair.odb,$(STORE64_STAGE_INPUTS),$(STORE64_ROUTE_ENV)))
$(eval $(call store64_stage,lane,groute,flow/lane/groute.tcl,$(STORE64_LAYOUT)/cts.odb,$(STORE64_STAGE_INPUTS),$(STORE64_ROUTE_ENV)))
$(eval $(call store64_stage,lane,droute,flow/lane/droute.tcl,$(STORE64_LAYOUT)/groute.odb,$(STORE64_STAGE_INPUTS),$(STORE64_ROUTE_ENV)))
$(eval $(call store64_stage,lane,final,flow/lane/final.tcl,$(STORE64_LAYOUT)/droute.odb,$(STORE64_STAGE_INPUTS),$(STORE64_ROUTE_ENV)))

store64-lane-place: $(STORE64_LAYOUT)/repair.odb
	@cat $(STORE64_LAYOUT)/repair_timing.rpt

# Lane extraction and final timing, as for the released lane
STORE64_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(STORE64_LAYOUT)/final_$(corner).spef)
STORE64_SPEFS := $(foreach corner,$(CORNER_NAMES),$(STORE64_FINAL)_$(corner).spef)

$(STORE64_LAYOUT_SPEFS) &: $(STORE64_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: store64 lane extraction"
	@DEF=$(STORE64_LAYOUT)/final.def MACRO_LEFS= OUTPUT_PREFIX=$(STORE64_LAYOUT)/final THREADS=$(THREADS) \
	    $(EXTRACTOR) flow/common/extract.tcl > $(STORE64_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(STORE64_LAYOUT)/extract.log; rm -f $(STORE64_LAYOUT_SPEFS); exit 1; }
	@grep -E "^lane extraction:" $(STORE64_LAYOUT)/extract.log

$(STORE64_LAYOUT)/final_timing.rpt: $(STORE64_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(STORE64_STAGE_INPUTS)
	@echo "layout: store64 lane final timing"
	@INPUT=$(STORE64_LAYOUT)/final.odb SPEF_PREFIX=$(STORE64_LAYOUT)/final THREADS=$(THREADS) $(STORE64_ROUTE_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(STORE64_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(STORE64_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^lane final:" $(STORE64_LAYOUT)/final_timing.log

# Routed 2.0 lane for sign-off and the top
$(STORE64_FINAL).def $(STORE64_FINAL).v $(STORE64_SPEFS) &: $(STORE64_LAYOUT)/final.odb $(STORE64_LAYOUT_SPEFS)
	cp $(STORE64_LAYOUT)/final.def $(STORE64_FINAL).def
	cp $(STORE64_LAYOUT)/final.v $(STORE64_FINAL).v
	cp $(STORE64_LAYOUT_SPEFS) $(STORE64_LANE)/

$(STORE64_FINAL).gds: $(STORE64_FINAL).def scripts/gds_merge.py
	@echo "layout: store64 lane GDS"
	@DESIGN=lane DEF=$< LEFS="$(KIT_LEFS)" GDS_FILES="$(KIT_GDS)" OUTPUT=$@ \
	    $(GDS_MERGE) > $(STORE64_LANE)/gds.log 2>&1 || { tail -20 $(STORE64_LANE)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(STORE64_LANE)/gds.log

# Lane abstract, one timing view per corner, each in a run of its own
STORE64_LANE_LEF := $(STORE64_VIEWS)/lane.lef
STORE64_LANE_LIBS := $(foreach corner,$(CORNER_NAMES),$(STORE64_VIEWS)/lane_$(corner).lib)
STORE64_LANE_SLOW_LIB := $(STORE64_VIEWS)/lane_slow_1p08V_125C.lib

$(STORE64_VIEWS)/views.inputs: $(STORE64_LAYOUT)/final.odb $(STORE64_SPEFS) FORCE
	$(call stamp,$(ROUTER) flow/lane/abstract.tcl,flow/lane/abstract.tcl $(LAYOUT_COMMON) $(STORE64_LAYOUT)/final.odb $(STORE64_SPEFS) constraints/lane_views.sdc constraints/lane.sdc)

$(STORE64_VIEWS)/lane_%.lib: $(STORE64_VIEWS)/views.inputs
	@mkdir -p $(STORE64_VIEWS)
	@echo "layout: store64 lane view $*"
	@corner=$(firstword $(subst _, ,$*)); \
	INPUT=$(STORE64_LAYOUT)/final.odb SPEF=$(STORE64_FINAL)_$*.spef OUTPUT_DIR=$(STORE64_VIEWS) CORNER=$$corner \
	    THREADS=$(THREADS) SDC=constraints/lane_views.sdc \
	    $(ROUTER) flow/lane/abstract.tcl > $(STORE64_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(STORE64_VIEWS)/abstract_$$corner.log; exit 1; }

$(STORE64_LANE_LEF): $(STORE64_LANE_SLOW_LIB)

store64-lane-final: $(STORE64_FINAL).gds $(STORE64_FINAL).v $(STORE64_SPEFS) $(STORE64_LAYOUT)/final_timing.rpt
	@cat $(STORE64_LAYOUT)/final_timing.rpt

store64-lane-views: $(STORE64_LANE_LEF) $(STORE64_LANE_LIBS)

# Top synthesis, the 2.0 lane a black box timed by its slow view
STORE64_JAMMER := $(STORE64)/jammer
STORE64_JAMMER_NETLIST := $(STORE64_JAMMER)/synth.v

$(STORE64_JAMMER)/synth.inputs: $(STORE64_SOURCE)/patched $(STORE64_LANE_SLOW_LIB) FORCE
	$(call stamp,$(SYNTH) jammer,$(STORE64_JAMMER_RTL) constraints/jammer.sdc $(JAMMER_FLOW_SDC) tools/synth.tcl $(STORE64_LANE_SLOW_LIB))

$(STORE64_JAMMER_NETLIST): $(STORE64_JAMMER)/synth.inputs
	@echo "synthesis: jammer of release 2.0"
	@rm -rf $(STORE64_JAMMER)/synth
	@SYNTH_TOP=jammer SYNTH_OUT=$(STORE64_JAMMER)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(JAMMER_FLOW_SDC) \
	    SYNTH_SOURCES="$(STORE64_JAMMER_RTL)" SYNTH_RESETS="core_rst_n apb_rst_n" SYNTH_BLACKBOX=lane \
	    SYNTH_BOX_LIBS="$(STORE64_LANE_SLOW_LIB)" SYNTH_SRAM=$(STORE64_SRAM) \
	    $(SYNTH) > $(STORE64_JAMMER)/synth.log 2>&1 || { tail -20 $(STORE64_JAMMER)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(STORE64_JAMMER)/synth.log

store64-jammer-synth: $(STORE64_JAMMER_NETLIST)

# Top stages
#
# The floorplan and power grid are the derivative's own, since they find the
# banks by query and place the released pins from the released 1.2 top. Every
# later stage runs the released top's script.
STORE64_JAMMER_LAYOUT := $(STORE64_JAMMER)/layout
STORE64_RELEASED_DEF := $(POWER_JAMMER)/final.def
STORE64_JAMMER_MACRO_LEFS := $(PLATFORM_DIR)/lef/$(STORE64_SRAM).lef $(STORE64_LANE_LEF)
STORE64_JAMMER_MACRO_LIBS := $(PLATFORM_DIR)/lib/$(STORE64_SRAM)_slow_1p08V_125C.lib $(STORE64_LANE_SLOW_LIB)
STORE64_JAMMER_NETLIST_USED ?= $(STORE64_JAMMER_NETLIST)
STORE64_JAMMER_ENV := NETLIST=$(STORE64_JAMMER_NETLIST_USED) SDC=$(JAMMER_FLOW_SDC) MACRO_LEFS="$(STORE64_JAMMER_MACRO_LEFS)" \
    MACRO_LIBS="$(STORE64_JAMMER_MACRO_LIBS)"
STORE64_JAMMER_ROUTE_ENV := $(STORE64_JAMMER_ENV) CORNERS="slow fast"
STORE64_JAMMER_VIEWS := $(STORE64_LANE_LEF) $(STORE64_LANE_LIBS)
STORE64_JAMMER_INPUTS := $(JAMMER_FLOW_SDC) constraints/jammer.sdc $(STORE64_JAMMER_VIEWS)
$(eval $(call store64_stage,jammer,floorplan,flow/store64/jammer_floorplan.tcl,,$(STORE64_JAMMER_NETLIST_USED) $(STORE64_RELEASED_DEF) $(STORE64_JAMMER_INPUTS),$(STORE64_JAMMER_ENV) RELEASED_DEF=$(STORE64_RELEASED_DEF)))
$(eval $(call store64_stage,jammer,scan_swap,flow/jammer/scan_swap.tcl,$(STORE64_JAMMER_LAYOUT)/floorplan.odb,$(STORE64_JAMMER_VIEWS),$(STORE64_JAMMER_ENV)))
$(eval $(call store64_stage,jammer,pdn,flow/store64/jammer_pdn.tcl,$(STORE64_JAMMER_LAYOUT)/scan_swap.odb,$(STORE64_JAMMER_VIEWS),$(STORE64_JAMMER_ENV)))
$(eval $(call store64_stage,jammer,place,flow/jammer/place.tcl,$(STORE64_JAMMER_LAYOUT)/pdn.odb,$(STORE64_JAMMER_INPUTS),$(STORE64_JAMMER_ENV)))
$(eval $(call store64_stage,jammer,scan_stitch,flow/store64/jammer_scan_stitch.tcl,$(STORE64_JAMMER_LAYOUT)/place.odb,$(STORE64_JAMMER_VIEWS),$(STORE64_JAMMER_ENV)))
$(eval $(call store64_stage,jammer,repair,flow/jammer/repair.tcl,$(STORE64_JAMMER_LAYOUT)/scan_stitch.odb,$(STORE64_JAMMER_INPUTS),$(STORE64_JAMMER_ENV)))
$(eval $(call store64_stage,jammer,cts,flow/jammer/cts.tcl,$(STORE64_JAMMER_LAYOUT)/repair.odb,$(STORE64_JAMMER_INPUTS),$(STORE64_JAMMER_ROUTE_ENV)))
$(eval $(call store64_stage,jammer,groute,flow/store64/jammer_groute.tcl,$(STORE64_JAMMER_LAYOUT)/cts.odb,$(STORE64_JAMMER_INPUTS),$(STORE64_JAMMER_ROUTE_ENV)))
$(eval $(call store64_stage,jammer,droute,flow/jammer/droute.tcl,$(STORE64_JAMMER_LAYOUT)/groute.odb,$(STORE64_JAMMER_INPUTS),$(STORE64_JAMMER_ROUTE_ENV)))
$(eval $(call store64_stage,jammer,eco,flow/jammer/eco.tcl,$(STORE64_JAMMER_LAYOUT)/droute.odb,$(STORE64_JAMMER_INPUTS),$(STORE64_JAMMER_ROUTE_ENV)))
$(eval $(call store64_stage,jammer,final,flow/jammer/final.tcl,$(STORE64_JAMMER_LAYOUT)/eco.odb,$(STORE64_JAMMER_INPUTS),$(STORE64_JAMMER_ROUTE_ENV)))

store64-jammer-place: $(STORE64_JAMMER_LAYOUT)/repair.odb
	@cat $(STORE64_JAMMER_LAYOUT)/repair_timing.rpt

store64-jammer-groute: $(STORE64_JAMMER_LAYOUT)/groute.odb
	@cat $(STORE64_JAMMER_LAYOUT)/groute_timing.rpt

# Top extraction and final timing
STORE64_JAMMER_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(STORE64_JAMMER_LAYOUT)/final_$(corner).spef)

$(STORE64_JAMMER_LAYOUT_SPEFS) &: $(STORE64_JAMMER_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: store64 jammer extraction"
	@DEF=$(STORE64_JAMMER_LAYOUT)/final.def MACRO_LEFS="$(STORE64_JAMMER_MACRO_LEFS)" OUTPUT_PREFIX=$(STORE64_JAMMER_LAYOUT)/final \
	    THREADS=$(THREADS) $(EXTRACTOR) flow/common/extract.tcl > $(STORE64_JAMMER_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(STORE64_JAMMER_LAYOUT)/extract.log; rm -f $(STORE64_JAMMER_LAYOUT_SPEFS); exit 1; }
	@grep -E "^jammer extraction:" $(STORE64_JAMMER_LAYOUT)/extract.log

$(STORE64_JAMMER_LAYOUT)/final_timing.rpt: $(STORE64_JAMMER_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(STORE64_JAMMER_INPUTS)
	@echo "layout: store64 jammer final timing"
	@INPUT=$(STORE64_JAMMER_LAYOUT)/final.odb SPEF_PREFIX=$(STORE64_JAMMER_LAYOUT)/final THREADS=$(THREADS) $(STORE64_JAMMER_ROUTE_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(STORE64_JAMMER_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(STORE64_JAMMER_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^jammer final:" $(STORE64_JAMMER_LAYOUT)/final_timing.log

# Top for sign-off, with the 2.0 lane's GDS in each lane
STORE64_JAMMER_FINAL := $(STORE64_JAMMER)/final
STORE64_JAMMER_SPEFS := $(foreach corner,$(CORNER_NAMES),$(STORE64_JAMMER_FINAL)_$(corner).spef)

$(STORE64_JAMMER_FINAL).def $(STORE64_JAMMER_FINAL).v $(STORE64_JAMMER_SPEFS) &: $(STORE64_JAMMER_LAYOUT)/final.odb $(STORE64_JAMMER_LAYOUT_SPEFS)
	cp $(STORE64_JAMMER_LAYOUT)/final.def $(STORE64_JAMMER_FINAL).def
	cp $(STORE64_JAMMER_LAYOUT)/final.v $(STORE64_JAMMER_FINAL).v
	cp $(STORE64_JAMMER_LAYOUT_SPEFS) $(STORE64_JAMMER)/

$(STORE64_JAMMER_FINAL).gds: $(STORE64_JAMMER_FINAL).def $(STORE64_FINAL).gds scripts/gds_merge.py
	@echo "layout: store64 jammer GDS"
	@DESIGN=jammer DEF=$< LEFS="$(KIT_LEFS) $(STORE64_JAMMER_MACRO_LEFS)" GDS_FILES="$(KIT_GDS) $(PLATFORM_DIR)/gds/$(STORE64_SRAM).gds" \
	    BLOCK_GDS=$(STORE64_FINAL).gds OUTPUT=$@ \
	    $(GDS_MERGE) > $(STORE64_JAMMER)/gds.log 2>&1 || { tail -20 $(STORE64_JAMMER)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(STORE64_JAMMER)/gds.log

# Outline of the released 1.2 top for sign-off's frozen check
#
# The released top names the 512x64 banks, which the 2.0 run does not load,
# so the check starts from a copy of it without the banks, nets and wires.
STORE64_RELEASED_OUTLINE := $(STORE64_JAMMER)/released_outline.def

$(STORE64_RELEASED_OUTLINE): $(POWER_JAMMER_FINAL).def scripts/outline_def.py
	@mkdir -p $(dir $@)
	python3 scripts/outline_def.py $< $@ $(SRAM)

store64-jammer-final: $(STORE64_JAMMER_FINAL).gds $(STORE64_JAMMER_FINAL).v $(STORE64_JAMMER_SPEFS) \
    $(STORE64_JAMMER_LAYOUT)/final_timing.rpt $(STORE64_RELEASED_OUTLINE)
	@cat $(STORE64_JAMMER_LAYOUT)/final_timing.rpt

# Both levels of release 2.0
store64-final: store64-lane-final store64-lane-views store64-jammer-final

# Equivalence of the 2.0 lane with its synthesis
store64-lane-equiv: $(STORE64_FINAL).v $(STORE64_NETLIST)
	CLOCKS=core_clk CONSTANTS="scan_en=0" REMOVE=scan_out $(EQUIV_NETLISTS) lane $(STORE64_NETLIST) $(STORE64_FINAL).v $(STORE64_LANE)/equiv

.PHONY: store64-source store64-lane-synth store64-lane-place store64-lane-final store64-lane-views store64-jammer-synth \
    store64-jammer-place store64-jammer-groute store64-jammer-final store64-final store64-lane-equiv

# Picture of the routed 2.0 top
store64-jammer-picture: $(STORE64_JAMMER_FINAL).def
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(STORE64_JAMMER)/final.png MACRO_LEFS="$(STORE64_JAMMER_MACRO_LEFS)" \
	    openroad -exit scripts/layout_picture.tcl

.PHONY: store64-jammer-picture

# Store paths of the routed 2.0 top at the slow corner (flow/store64/paths.tcl)
store64-paths: $(STORE64_JAMMER_LAYOUT)/final_timing.rpt
	@INPUT=$(STORE64_JAMMER_LAYOUT)/final.odb SPEF_PREFIX=$(STORE64_JAMMER_LAYOUT)/final THREADS=$(THREADS) CORNERS=slow \
	    SDC=constraints/jammer_func.sdc MACRO_LIBS="$(STORE64_JAMMER_MACRO_LIBS)" \
	    $(ROUTER) flow/store64/paths.tcl > $(STORE64_JAMMER)/paths.log 2>&1 \
	    || { tail -20 $(STORE64_JAMMER)/paths.log; exit 1; }
	@n=$$(grep -c "^paths: " $(STORE64_JAMMER)/paths.log); \
	if [ "$$n" -ne 4 ]; then tail -20 $(STORE64_JAMMER)/paths.log; echo "paths: FAIL $$n of 4 path classes reported"; exit 1; fi
	@grep "^paths: " $(STORE64_JAMMER)/paths.log

.PHONY: store64-paths
