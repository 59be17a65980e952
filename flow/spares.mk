# Release 2.1, the 64 KiB derivative as a base for metal-only fixes

# The derivative is release 2.0 with the revision code of the top, the patches
# in eco/spares applied after the CRC hold, delay ring and store64 patches to a
# copy of the sources. Both levels are laid out again on the 2.0 floorplans
# with spare cell islands placed before global placement.
SPARES := $(BUILD)/spares
SPARES_PATCHES ?= $(sort $(wildcard eco/spares/*.patch))
SPARES_SOURCE := $(SPARES)/src
SPARES_SRAM := $(STORE64_SRAM)
SPARES_ISLANDS := flow/spares/islands.tcl
SPARES_LANE := $(SPARES)/lane
SPARES_LAYOUT := $(SPARES_LANE)/layout
SPARES_VIEWS := $(SPARES_LANE)/views
SPARES_FINAL := $(SPARES_LANE)/final
SPARES_NETLIST := $(SPARES_LANE)/synth.v
SPARES_LANE_RTL = $$(LC_ALL=C ls $(SPARES_SOURCE)/rtl/common/*.sv) $$(LC_ALL=C ls $(SPARES_SOURCE)/rtl/lane/*.sv)
SPARES_JAMMER_RTL = $(SPARES_LANE_RTL) $$(LC_ALL=C ls $(SPARES_SOURCE)/rtl/top/*.sv)

# Patched copy of the sources
$(SPARES)/source.inputs: FORCE
	$(call stamp,patch -p1 $(ECO_PATCH) $(POWER_PATCH) $(STORE64_PATCH) $(SPARES_PATCHES),$(ECO_PATCH) $(POWER_PATCH) $(STORE64_PATCH) $(SPARES_PATCHES) $(ECO_SOURCE_FILES))

$(SPARES_SOURCE)/patched: $(SPARES)/source.inputs
	@echo "spares: sources patched by $(ECO_PATCH), $(POWER_PATCH), $(STORE64_PATCH) and $(SPARES_PATCHES)"
	@if [ -z "$(SPARES_PATCHES)" ]; then echo "spares: FAIL no patch in eco/spares"; exit 1; fi
	@outside=$$(cat $(SPARES_PATCHES) | grep -E '^\+\+\+ ' | grep -vE '^\+\+\+ b/(rtl|tb)/' || true); \
	if [ -n "$$outside" ]; then echo "spares: FAIL a patch in eco/spares changes files outside rtl/ and tb/: $$outside"; exit 1; fi
	@rm -rf $(SPARES_SOURCE)
	@mkdir -p $(SPARES_SOURCE)
	@cp -r rtl tb $(SPARES_SOURCE)/
	@patch -p1 -s -d $(SPARES_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	@patch -p1 -s -d $(SPARES_SOURCE) --no-backup-if-mismatch < $(POWER_PATCH)
	@patch -p1 -s -d $(SPARES_SOURCE) --no-backup-if-mismatch < $(STORE64_PATCH)
	@for patch in $(SPARES_PATCHES); do patch -p1 -d $(SPARES_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

spares-source: $(SPARES_SOURCE)/patched

.PHONY: spares-source

# Lane synthesis, with the script and settings of the released lane
$(SPARES_LANE)/synth.inputs: $(SPARES_SOURCE)/patched FORCE
	$(call stamp,$(SYNTH) lane,$(SPARES_LANE_RTL) constraints/lane.sdc $(LANE_FLOW_SDC) tools/synth.tcl)

$(SPARES_NETLIST): $(SPARES_LANE)/synth.inputs
	@echo "synthesis: lane of release 2.1"
	@rm -rf $(SPARES_LANE)/synth
	@SYNTH_TOP=lane SYNTH_OUT=$(SPARES_LANE)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(LANE_FLOW_SDC) \
	    SYNTH_SOURCES="$(SPARES_LANE_RTL)" SYNTH_RESETS=rst_n SYNTH_BLACKBOX= SYNTH_BOX_LIBS= \
	    SYNTH_SRAM=$(SPARES_SRAM) \
	    $(SYNTH) > $(SPARES_LANE)/synth.log 2>&1 || { tail -20 $(SPARES_LANE)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SPARES_LANE)/synth.log

spares-lane-synth: $(SPARES_NETLIST)

# One stage of a 2.1 level
#
# $(1) level, $(2) stage, $(3) script, $(4) database it starts from, $(5)
# other inputs, $(6) environment of the run
define spares_stage
$(SPARES)/$(1)/layout/$(2).inputs: $(4) $(5) FORCE
	$$(call stamp,$$(ROUTER) $(3) $(6),$(3) $$(LAYOUT_COMMON) $(4) $(5))

$(SPARES)/$(1)/layout/$(2).odb: $(SPARES)/$(1)/layout/$(2).inputs
	@echo "layout: spares $(1) $(2)"
	@start=$$$$(date +%s); \
	INPUT=$(4) OUTPUT=$$@ THREADS=$$(THREADS) $(6) \
	    $$(ROUTER) $(3) > $(SPARES)/$(1)/layout/$(2).log 2>&1 \
	    || { tail -20 $(SPARES)/$(1)/layout/$(2).log; rm -f $$@; exit 1; }; \
	grep -E "^(lane|jammer|scan|spares|[a-z]+ placed)[ :]" $(SPARES)/$(1)/layout/$(2).log || true; \
	echo "layout: spares $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

# Lane stages, on the released lane floorplan
SPARES_ENV := NETLIST=$(SPARES_NETLIST) SDC=$(LANE_FLOW_SDC)
SPARES_ROUTE_ENV := $(SPARES_ENV) CORNERS="slow fast"
SPARES_STAGE_INPUTS := $(LANE_FLOW_SDC) constraints/lane.sdc
$(eval $(call spares_stage,lane,floorplan,flow/spares/lane_floorplan.tcl,,$(SPARES_NETLIST) $(POWER_LAYOUT)/released_floorplan.def flow/store64/lane_floorplan.tcl $(SPARES_ISLANDS) $(SPARES_STAGE_INPUTS),$(SPARES_ENV) FLOORPLAN_DEF=$(POWER_LAYOUT)/released_floorplan.def))
$(eval $(call spares_stage,lane,scan_swap,flow/lane/scan_swap.tcl,$(SPARES_LAYOUT)/floorplan.odb,,$(SPARES_ENV)))
$(eval $(call spares_stage,lane,pdn,flow/lane/pdn.tcl,$(SPARES_LAYOUT)/scan_swap.odb,,$(SPARES_ENV)))
$(eval $(call spares_stage,lane,place,flow/lane/place.tcl,$(SPARES_LAYOUT)/pdn.odb,$(SPARES_STAGE_INPUTS),$(SPARES_ENV)))
$(eval $(call spares_stage,lane,scan_stitch,flow/lane/scan_stitch.tcl,$(SPARES_LAYOUT)/place.odb,,$(SPARES_ENV)))
$(eval $(call spares_stage,lane,repair,flow/lane/repair.tcl,$(SPARES_LAYOUT)/scan_stitch.odb,$(SPARES_STAGE_INPUTS),$(SPARES_ENV)))
$(eval $(call spares_stage,lane,cts,flow/lane/cts.tcl,$(SPARES_LAYOUT)/repair.odb,$(SPARES_STAGE_INPUTS),$(SPARES_ROUTE_ENV)))
$(eval $(call spares_stage,lane,groute,flow/lane/groute.tcl,$(SPARES_LAYOUT)/cts.odb,$(SPARES_STAGE_INPUTS),$(SPARES_ROUTE_ENV)))
$(eval $(call spares_stage,lane,droute,flow/lane/droute.tcl,$(SPARES_LAYOUT)/groute.odb,$(SPARES_STAGE_INPUTS),$(SPARES_ROUTE_ENV)))

# Routed lane timed by the final extraction before its ECO
SPARES_LANE_DROUTE_SPEFS := $(foreach corner,$(CORNER_NAMES),$(SPARES_LAYOUT)/droute_$(corner).spef)

$(SPARES_LAYOUT)/droute.def: $(SPARES_LAYOUT)/droute.odb flow/jammer/eco_start.tcl
	@INPUT=$< OUTPUT=$@ $(ROUTER) flow/jammer/eco_start.tcl > $(SPARES_LAYOUT)/droute_def.log 2>&1 \
	    || { tail -20 $(SPARES_LAYOUT)/droute_def.log; rm -f $@; exit 1; }

$(SPARES_LANE_DROUTE_SPEFS) &: $(SPARES_LAYOUT)/droute.def $(LAYOUT_COMMON)
	@echo "layout: spares lane extraction before the ECO"
	@DEF=$< MACRO_LEFS= OUTPUT_PREFIX=$(SPARES_LAYOUT)/droute THREADS=$(THREADS) \
	    $(EXTRACTOR) flow/common/extract.tcl > $(SPARES_LAYOUT)/droute_extract.log 2>&1 \
	    || { tail -20 $(SPARES_LAYOUT)/droute_extract.log; rm -f $(SPARES_LANE_DROUTE_SPEFS); exit 1; }

$(eval $(call spares_stage,lane,eco,flow/spares/eco.tcl,$(SPARES_LAYOUT)/droute.odb,$(SPARES_LANE_DROUTE_SPEFS) $(SPARES_STAGE_INPUTS),$(SPARES_ROUTE_ENV) SPEF_PREFIX=$(SPARES_LAYOUT)/droute))
$(eval $(call spares_stage,lane,final,flow/lane/final.tcl,$(SPARES_LAYOUT)/eco.odb,$(SPARES_STAGE_INPUTS),$(SPARES_ROUTE_ENV)))

spares-lane-place: $(SPARES_LAYOUT)/repair.odb
	@cat $(SPARES_LAYOUT)/repair_timing.rpt

# Lane extraction and final timing, as for the released lane
SPARES_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(SPARES_LAYOUT)/final_$(corner).spef)
SPARES_SPEFS := $(foreach corner,$(CORNER_NAMES),$(SPARES_FINAL)_$(corner).spef)

$(SPARES_LAYOUT_SPEFS) &: $(SPARES_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: spares lane extraction"
	@DEF=$(SPARES_LAYOUT)/final.def MACRO_LEFS= OUTPUT_PREFIX=$(SPARES_LAYOUT)/final THREADS=$(THREADS) \
	    $(EXTRACTOR) flow/common/extract.tcl > $(SPARES_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(SPARES_LAYOUT)/extract.log; rm -f $(SPARES_LAYOUT_SPEFS); exit 1; }
	@grep -E "^lane extraction:" $(SPARES_LAYOUT)/extract.log

$(SPARES_LAYOUT)/final_timing.rpt: $(SPARES_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(SPARES_STAGE_INPUTS)
	@echo "layout: spares lane final timing"
	@INPUT=$(SPARES_LAYOUT)/final.odb SPEF_PREFIX=$(SPARES_LAYOUT)/final THREADS=$(THREADS) $(SPARES_ROUTE_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(SPARES_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(SPARES_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^lane final:" $(SPARES_LAYOUT)/final_timing.log

# Routed 2.1 lane for sign-off and the top
$(SPARES_FINAL).def $(SPARES_FINAL).v $(SPARES_SPEFS) &: $(SPARES_LAYOUT)/final.odb $(SPARES_LAYOUT_SPEFS)
	cp $(SPARES_LAYOUT)/final.def $(SPARES_FINAL).def
	cp $(SPARES_LAYOUT)/final.v $(SPARES_FINAL).v
	cp $(SPARES_LAYOUT_SPEFS) $(SPARES_LANE)/

$(SPARES_FINAL).gds: $(SPARES_FINAL).def scripts/gds_merge.py
	@echo "layout: spares lane GDS"
	@DESIGN=lane DEF=$< LEFS="$(KIT_LEFS)" GDS_FILES="$(KIT_GDS)" OUTPUT=$@ \
	    $(GDS_MERGE) > $(SPARES_LANE)/gds.log 2>&1 || { tail -20 $(SPARES_LANE)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(SPARES_LANE)/gds.log

# Lane abstract, one timing view per corner, each in a run of its own
SPARES_LANE_LEF := $(SPARES_VIEWS)/lane.lef
SPARES_LANE_LIBS := $(foreach corner,$(CORNER_NAMES),$(SPARES_VIEWS)/lane_$(corner).lib)
SPARES_LANE_SLOW_LIB := $(SPARES_VIEWS)/lane_slow_1p08V_125C.lib

$(SPARES_VIEWS)/views.inputs: $(SPARES_LAYOUT)/final.odb $(SPARES_SPEFS) FORCE
	$(call stamp,$(ROUTER) flow/lane/abstract.tcl,flow/lane/abstract.tcl $(LAYOUT_COMMON) $(SPARES_LAYOUT)/final.odb $(SPARES_SPEFS) constraints/lane_views.sdc constraints/lane.sdc)

$(SPARES_VIEWS)/lane_%.lib: $(SPARES_VIEWS)/views.inputs
	@mkdir -p $(SPARES_VIEWS)
	@echo "layout: spares lane view $*"
	@corner=$(firstword $(subst _, ,$*)); \
	INPUT=$(SPARES_LAYOUT)/final.odb SPEF=$(SPARES_FINAL)_$*.spef OUTPUT_DIR=$(SPARES_VIEWS) CORNER=$$corner \
	    THREADS=$(THREADS) SDC=constraints/lane_views.sdc \
	    $(ROUTER) flow/lane/abstract.tcl > $(SPARES_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(SPARES_VIEWS)/abstract_$$corner.log; exit 1; }

$(SPARES_LANE_LEF): $(SPARES_LANE_SLOW_LIB)

spares-lane-final: $(SPARES_FINAL).gds $(SPARES_FINAL).v $(SPARES_SPEFS) $(SPARES_LAYOUT)/final_timing.rpt
	@cat $(SPARES_LAYOUT)/final_timing.rpt

spares-lane-views: $(SPARES_LANE_LEF) $(SPARES_LANE_LIBS)

# Top synthesis, the 2.1 lane a black box timed by its slow view
SPARES_JAMMER := $(SPARES)/jammer
SPARES_JAMMER_NETLIST := $(SPARES_JAMMER)/synth.v

$(SPARES_JAMMER)/synth.inputs: $(SPARES_SOURCE)/patched $(SPARES_LANE_SLOW_LIB) FORCE
	$(call stamp,$(SYNTH) jammer,$(SPARES_JAMMER_RTL) constraints/jammer.sdc $(JAMMER_FLOW_SDC) tools/synth.tcl $(SPARES_LANE_SLOW_LIB))

$(SPARES_JAMMER_NETLIST): $(SPARES_JAMMER)/synth.inputs
	@echo "synthesis: jammer of release 2.1"
	@rm -rf $(SPARES_JAMMER)/synth
	@SYNTH_TOP=jammer SYNTH_OUT=$(SPARES_JAMMER)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(JAMMER_FLOW_SDC) \
	    SYNTH_SOURCES="$(SPARES_JAMMER_RTL)" SYNTH_RESETS="core_rst_n apb_rst_n" SYNTH_BLACKBOX=lane \
	    SYNTH_BOX_LIBS="$(SPARES_LANE_SLOW_LIB)" SYNTH_SRAM=$(SPARES_SRAM) \
	    $(SYNTH) > $(SPARES_JAMMER)/synth.log 2>&1 || { tail -20 $(SPARES_JAMMER)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SPARES_JAMMER)/synth.log

spares-jammer-synth: $(SPARES_JAMMER_NETLIST)

# Top stages
#
# The floorplan and power grid are the derivative's own, since they find the
# banks by query and place the released pins from the released 1.2 top. Every
# later stage runs the released top's script.
SPARES_JAMMER_LAYOUT := $(SPARES_JAMMER)/layout
SPARES_RELEASED_DEF := $(POWER_JAMMER)/final.def
SPARES_JAMMER_MACRO_LEFS := $(PLATFORM_DIR)/lef/$(SPARES_SRAM).lef $(SPARES_LANE_LEF)
SPARES_JAMMER_MACRO_LIBS := $(PLATFORM_DIR)/lib/$(SPARES_SRAM)_slow_1p08V_125C.lib $(SPARES_LANE_SLOW_LIB)
SPARES_JAMMER_NETLIST_USED ?= $(SPARES_JAMMER_NETLIST)
SPARES_JAMMER_ENV := NETLIST=$(SPARES_JAMMER_NETLIST_USED) SDC=$(JAMMER_FLOW_SDC) MACRO_LEFS="$(SPARES_JAMMER_MACRO_LEFS)" \
    MACRO_LIBS="$(SPARES_JAMMER_MACRO_LIBS)"
SPARES_JAMMER_ROUTE_ENV := $(SPARES_JAMMER_ENV) CORNERS="slow fast"
SPARES_JAMMER_VIEWS := $(SPARES_LANE_LEF) $(SPARES_LANE_LIBS)
SPARES_JAMMER_INPUTS := $(JAMMER_FLOW_SDC) constraints/jammer.sdc $(SPARES_JAMMER_VIEWS)
$(eval $(call spares_stage,jammer,floorplan,flow/spares/jammer_floorplan.tcl,,$(SPARES_JAMMER_NETLIST_USED) $(SPARES_RELEASED_DEF) flow/store64/jammer_floorplan.tcl $(SPARES_ISLANDS) $(SPARES_JAMMER_INPUTS),$(SPARES_JAMMER_ENV) RELEASED_DEF=$(SPARES_RELEASED_DEF)))
$(eval $(call spares_stage,jammer,scan_swap,flow/jammer/scan_swap.tcl,$(SPARES_JAMMER_LAYOUT)/floorplan.odb,$(SPARES_JAMMER_VIEWS),$(SPARES_JAMMER_ENV)))
$(eval $(call spares_stage,jammer,pdn,flow/store64/jammer_pdn.tcl,$(SPARES_JAMMER_LAYOUT)/scan_swap.odb,$(SPARES_JAMMER_VIEWS),$(SPARES_JAMMER_ENV)))
$(eval $(call spares_stage,jammer,place,flow/spares/jammer_place.tcl,$(SPARES_JAMMER_LAYOUT)/pdn.odb,$(SPARES_JAMMER_INPUTS),$(SPARES_JAMMER_ENV)))
$(eval $(call spares_stage,jammer,scan_stitch,flow/store64/jammer_scan_stitch.tcl,$(SPARES_JAMMER_LAYOUT)/place.odb,$(SPARES_JAMMER_VIEWS),$(SPARES_JAMMER_ENV)))
$(eval $(call spares_stage,jammer,repair,flow/jammer/repair.tcl,$(SPARES_JAMMER_LAYOUT)/scan_stitch.odb,$(SPARES_JAMMER_INPUTS),$(SPARES_JAMMER_ENV)))
$(eval $(call spares_stage,jammer,cts,flow/jammer/cts.tcl,$(SPARES_JAMMER_LAYOUT)/repair.odb,$(SPARES_JAMMER_INPUTS),$(SPARES_JAMMER_ROUTE_ENV)))
$(eval $(call spares_stage,jammer,groute,flow/spares/jammer_groute.tcl,$(SPARES_JAMMER_LAYOUT)/cts.odb,$(SPARES_ISLANDS) $(SPARES_JAMMER_INPUTS),$(SPARES_JAMMER_ROUTE_ENV)))
$(eval $(call spares_stage,jammer,droute,flow/jammer/droute.tcl,$(SPARES_JAMMER_LAYOUT)/groute.odb,$(SPARES_JAMMER_INPUTS),$(SPARES_JAMMER_ROUTE_ENV)))

# Routed top timed by the final extraction before its ECO
SPARES_DROUTE_SPEFS := $(foreach corner,$(CORNER_NAMES),$(SPARES_JAMMER_LAYOUT)/droute_$(corner).spef)

$(SPARES_JAMMER_LAYOUT)/droute.def: $(SPARES_JAMMER_LAYOUT)/droute.odb flow/jammer/eco_start.tcl
	@INPUT=$< OUTPUT=$@ $(ROUTER) flow/jammer/eco_start.tcl > $(SPARES_JAMMER_LAYOUT)/droute_def.log 2>&1 \
	    || { tail -20 $(SPARES_JAMMER_LAYOUT)/droute_def.log; rm -f $@; exit 1; }

$(SPARES_DROUTE_SPEFS) &: $(SPARES_JAMMER_LAYOUT)/droute.def $(LAYOUT_COMMON)
	@echo "layout: spares jammer extraction before the ECO"
	@DEF=$< MACRO_LEFS="$(SPARES_JAMMER_MACRO_LEFS)" OUTPUT_PREFIX=$(SPARES_JAMMER_LAYOUT)/droute \
	    THREADS=$(THREADS) $(EXTRACTOR) flow/common/extract.tcl > $(SPARES_JAMMER_LAYOUT)/droute_extract.log 2>&1 \
	    || { tail -20 $(SPARES_JAMMER_LAYOUT)/droute_extract.log; rm -f $(SPARES_DROUTE_SPEFS); exit 1; }
	@grep -E "^jammer extraction:" $(SPARES_JAMMER_LAYOUT)/droute_extract.log

$(eval $(call spares_stage,jammer,eco,flow/spares/eco.tcl,$(SPARES_JAMMER_LAYOUT)/droute.odb,$(SPARES_DROUTE_SPEFS) $(SPARES_JAMMER_INPUTS),$(SPARES_JAMMER_ROUTE_ENV) SPEF_PREFIX=$(SPARES_JAMMER_LAYOUT)/droute))
$(eval $(call spares_stage,jammer,final,flow/jammer/final.tcl,$(SPARES_JAMMER_LAYOUT)/eco.odb,$(SPARES_JAMMER_INPUTS),$(SPARES_JAMMER_ROUTE_ENV)))

spares-jammer-place: $(SPARES_JAMMER_LAYOUT)/repair.odb
	@cat $(SPARES_JAMMER_LAYOUT)/repair_timing.rpt

spares-jammer-groute: $(SPARES_JAMMER_LAYOUT)/groute.odb
	@cat $(SPARES_JAMMER_LAYOUT)/groute_timing.rpt

# Top extraction and final timing
SPARES_JAMMER_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(SPARES_JAMMER_LAYOUT)/final_$(corner).spef)

$(SPARES_JAMMER_LAYOUT_SPEFS) &: $(SPARES_JAMMER_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: spares jammer extraction"
	@DEF=$(SPARES_JAMMER_LAYOUT)/final.def MACRO_LEFS="$(SPARES_JAMMER_MACRO_LEFS)" OUTPUT_PREFIX=$(SPARES_JAMMER_LAYOUT)/final \
	    THREADS=$(THREADS) $(EXTRACTOR) flow/common/extract.tcl > $(SPARES_JAMMER_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(SPARES_JAMMER_LAYOUT)/extract.log; rm -f $(SPARES_JAMMER_LAYOUT_SPEFS); exit 1; }
	@grep -E "^jammer extraction:" $(SPARES_JAMMER_LAYOUT)/extract.log

$(SPARES_JAMMER_LAYOUT)/final_timing.rpt: $(SPARES_JAMMER_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(SPARES_JAMMER_INPUTS)
	@echo "layout: spares jammer final timing"
	@INPUT=$(SPARES_JAMMER_LAYOUT)/final.odb SPEF_PREFIX=$(SPARES_JAMMER_LAYOUT)/final THREADS=$(THREADS) $(SPARES_JAMMER_ROUTE_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(SPARES_JAMMER_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(SPARES_JAMMER_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^jammer final:" $(SPARES_JAMMER_LAYOUT)/final_timing.log

# Top for sign-off, with the 2.1 lane's GDS in each lane
SPARES_JAMMER_FINAL := $(SPARES_JAMMER)/final
SPARES_JAMMER_SPEFS := $(foreach corner,$(CORNER_NAMES),$(SPARES_JAMMER_FINAL)_$(corner).spef)

$(SPARES_JAMMER_FINAL).def $(SPARES_JAMMER_FINAL).v $(SPARES_JAMMER_SPEFS) &: $(SPARES_JAMMER_LAYOUT)/final.odb $(SPARES_JAMMER_LAYOUT_SPEFS)
	cp $(SPARES_JAMMER_LAYOUT)/final.def $(SPARES_JAMMER_FINAL).def
	cp $(SPARES_JAMMER_LAYOUT)/final.v $(SPARES_JAMMER_FINAL).v
	cp $(SPARES_JAMMER_LAYOUT_SPEFS) $(SPARES_JAMMER)/

$(SPARES_JAMMER_FINAL).gds: $(SPARES_JAMMER_FINAL).def $(SPARES_FINAL).gds scripts/gds_merge.py
	@echo "layout: spares jammer GDS"
	@DESIGN=jammer DEF=$< LEFS="$(KIT_LEFS) $(SPARES_JAMMER_MACRO_LEFS)" GDS_FILES="$(KIT_GDS) $(PLATFORM_DIR)/gds/$(SPARES_SRAM).gds" \
	    BLOCK_GDS=$(SPARES_FINAL).gds OUTPUT=$@ \
	    $(GDS_MERGE) > $(SPARES_JAMMER)/gds.log 2>&1 || { tail -20 $(SPARES_JAMMER)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(SPARES_JAMMER)/gds.log

spares-jammer-final: $(SPARES_JAMMER_FINAL).gds $(SPARES_JAMMER_FINAL).v $(SPARES_JAMMER_SPEFS) \
    $(SPARES_JAMMER_LAYOUT)/final_timing.rpt $(STORE64_FINAL).def $(STORE64_JAMMER_FINAL).def
	@cat $(SPARES_JAMMER_LAYOUT)/final_timing.rpt

# Both levels of release 2.1
spares-final: spares-lane-final spares-lane-views spares-jammer-final

# Equivalence of the 2.1 lane with its synthesis
spares-lane-equiv: $(SPARES_FINAL).v $(SPARES_NETLIST)
	CLOCKS=core_clk CONSTANTS="scan_en=0" REMOVE=scan_out $(EQUIV_NETLISTS) lane $(SPARES_NETLIST) $(SPARES_FINAL).v $(SPARES_LANE)/equiv

.PHONY: spares-source spares-lane-synth spares-lane-place spares-lane-final spares-lane-views spares-jammer-synth \
    spares-jammer-place spares-jammer-groute spares-jammer-final spares-final spares-lane-equiv

# Picture of the routed 2.1 top
spares-jammer-picture: $(SPARES_JAMMER_FINAL).def
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(SPARES_JAMMER)/final.png MACRO_LEFS="$(SPARES_JAMMER_MACRO_LEFS)" \
	    openroad -exit scripts/layout_picture.tcl

.PHONY: spares-jammer-picture

# Store paths of the routed 2.1 top at the slow corner (flow/store64/paths.tcl)
spares-paths: $(SPARES_JAMMER_LAYOUT)/final_timing.rpt
	@INPUT=$(SPARES_JAMMER_LAYOUT)/final.odb SPEF_PREFIX=$(SPARES_JAMMER_LAYOUT)/final THREADS=$(THREADS) CORNERS=slow \
	    SDC=constraints/jammer_func.sdc MACRO_LIBS="$(SPARES_JAMMER_MACRO_LIBS)" \
	    $(ROUTER) flow/store64/paths.tcl > $(SPARES_JAMMER)/paths.log 2>&1 \
	    || { tail -20 $(SPARES_JAMMER)/paths.log; exit 1; }
	@n=$$(grep -c "^paths: " $(SPARES_JAMMER)/paths.log); \
	if [ "$$n" -ne 4 ]; then tail -20 $(SPARES_JAMMER)/paths.log; echo "paths: FAIL $$n of 4 path classes reported"; exit 1; fi
	@grep "^paths: " $(SPARES_JAMMER)/paths.log

.PHONY: spares-paths

# Metal-only fix trial on a copy of the routed 2.1 top
#
# Not a release: flow/spares/metal_fix.tcl sets bit 0 of the revision code and
# puts a spare buffer into a net, routes the change again, and sign-off's
# frozen and layout checks judge the result (signoff/jammer_spares_fix.toml).
SPARES_FIX := $(SPARES)/fix

$(SPARES_FIX)/final.def: $(SPARES_JAMMER_LAYOUT)/final.odb flow/spares/metal_fix.tcl $(LAYOUT_COMMON)
	@mkdir -p $(SPARES_FIX)
	@echo "layout: metal fix trial on the routed 2.1 top"
	@INPUT=$< OUTPUT=$(SPARES_FIX)/final.odb REVISION_BIT=0 THREADS=$(THREADS) $(SPARES_JAMMER_ROUTE_ENV) \
	    $(ROUTER) flow/spares/metal_fix.tcl > $(SPARES_FIX)/fix.log 2>&1 \
	    || { tail -20 $(SPARES_FIX)/fix.log; rm -f $@; exit 1; }
	@grep "^metal fix:" $(SPARES_FIX)/fix.log

$(SPARES_FIX)/final.gds: $(SPARES_FIX)/final.def $(SPARES_FINAL).gds scripts/gds_merge.py
	@DESIGN=jammer DEF=$< LEFS="$(KIT_LEFS) $(SPARES_JAMMER_MACRO_LEFS)" GDS_FILES="$(KIT_GDS) $(PLATFORM_DIR)/gds/$(SPARES_SRAM).gds" \
	    BLOCK_GDS=$(SPARES_FINAL).gds OUTPUT=$@ \
	    $(GDS_MERGE) > $(SPARES_FIX)/gds.log 2>&1 || { tail -20 $(SPARES_FIX)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(SPARES_FIX)/gds.log

spares-metal-fix: $(SPARES_FIX)/final.gds $(SPARES_JAMMER_FINAL).def
	$(SIGNOFF) signoff/jammer_spares_fix.toml --only frozen,routing,antenna,slack,electrical --out $(SPARES_FIX)/signoff

.PHONY: spares-metal-fix

# Free tracks and ungated clock leaves beside the islands of the routed 2.1 levels
spares-room: $(SPARES_FINAL).def $(SPARES_JAMMER_FINAL).def scripts/island_room.py
	@python3 scripts/island_room.py $(SPARES_FINAL).def --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --layers Metal2 Metal3 Metal4 --clocks core_clk
	@python3 scripts/island_room.py $(SPARES_JAMMER_FINAL).def --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --layers Metal2 Metal3 Metal4 Metal5 --clocks core_clk apb_clk

.PHONY: spares-room
