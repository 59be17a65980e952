# Functional ECO on the routed lane

ECO := $(BUILD)/eco
ECO_PATCH ?= eco/crc_hold/crc_hold.patch
ECO_LISTED = $(wildcard $(dir $(ECO_PATCH))changed_registers.txt)
ECO_SOURCE := $(ECO)/src
ECO_LANE := $(ECO)/lane
ECO_LAYOUT := $(ECO_LANE)/layout
ECO_VIEWS := $(ECO_LANE)/views
ECO_FINAL := $(ECO_LANE)/final
ECO_SOURCE_FILES = $$(find rtl tb -type f | LC_ALL=C sort)
ECO_LANE_RTL = $$(LC_ALL=C ls $(ECO_SOURCE)/rtl/common/*.sv) $$(LC_ALL=C ls $(ECO_SOURCE)/rtl/lane/*.sv)

# Patched copy of the sources
#
# The released rtl/ and tb/ are never patched in place. The copy is redone
# when the patch or any released source changes.
$(ECO)/source.inputs: FORCE
	$(call stamp,patch -p1 $(ECO_PATCH),$(ECO_PATCH) $(ECO_SOURCE_FILES))

$(ECO_SOURCE)/patched: $(ECO)/source.inputs
	@echo "eco: sources patched by $(ECO_PATCH)"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	@touch $@

eco-source: $(ECO_SOURCE)/patched

# Patched lane synthesis, with the script and settings of the released lane
$(ECO_LANE)/synth.inputs: $(ECO_SOURCE)/patched FORCE
	$(call stamp,$(SYNTH) lane,$(ECO_LANE_RTL) constraints/lane.sdc $(LANE_FLOW_SDC) tools/synth.tcl)

$(ECO_LANE)/synth.v: $(ECO_LANE)/synth.inputs
	@echo "synthesis: patched lane"
	@rm -rf $(ECO_LANE)/synth
	@SYNTH_TOP=lane SYNTH_OUT=$(ECO_LANE)/synth SYNTH_NETLIST=$@ SYNTH_SDC=$(LANE_FLOW_SDC) \
	    SYNTH_SOURCES="$(ECO_LANE_RTL)" SYNTH_RESETS=rst_n SYNTH_BLACKBOX= SYNTH_BOX_LIBS= \
	    $(SYNTH) > $(ECO_LANE)/synth.log 2>&1 || { tail -20 $(ECO_LANE)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_LANE)/synth.log

eco-lane-synth: $(ECO_LANE)/synth.v

.PHONY: eco-source eco-lane-synth

# Cones of the patched netlist against the routed lane
$(ECO_LANE)/patch.tcl: $(ECO_LANE)/synth.v $(LANE_FINAL).v scripts/eco_cones.tcl $(ECO_LISTED)
	@echo "eco: cones of the patched netlist against the routed lane"
	@tclsh scripts/eco_cones.tcl $(ECO_LANE)/synth.v $(LANE_FINAL).v $@ $(ECO_LISTED) > $(ECO_LANE)/cones.log 2>&1 \
	    || { tail -20 $(ECO_LANE)/cones.log; rm -f $@; exit 1; }
	@grep -E "^eco cones: [0-9]" $(ECO_LANE)/cones.log

# ECO stages on the routed lane
#
# The patch stage starts from the released final database and times it with
# the released SPEF files. The route stage routes what changed and fills the
# rows again. Neither stage floorplans, places or routes the whole lane.
ECO_LAYOUT_INPUTS := flow/lane/eco_edit.tcl $(LAYOUT_COMMON) $(LANE_FLOW_SDC) constraints/lane.sdc
ECO_ROUTE_ENV := SDC=$(LANE_FLOW_SDC) CORNERS="slow fast"

$(ECO_LAYOUT)/eco_patch.inputs: $(ECO_LANE)/patch.tcl $(LANE_LAYOUT)/final.odb $(LANE_SPEFS) FORCE
	$(call stamp,$(ROUTER) flow/lane/eco_patch.tcl,flow/lane/eco_patch.tcl $(ECO_LAYOUT_INPUTS) $(ECO_LANE)/patch.tcl $(LANE_LAYOUT)/final.odb $(LANE_SPEFS))

$(ECO_LAYOUT)/eco_patch.odb: $(ECO_LAYOUT)/eco_patch.inputs
	@echo "layout: eco lane patch"
	@start=$$(date +%s); \
	INPUT=$(LANE_LAYOUT)/final.odb OUTPUT=$@ PATCH=$(ECO_LANE)/patch.tcl START=$(ECO_LAYOUT)/start.tcl \
	    SPEF_PREFIX=$(LANE_FINAL) THREADS=$(THREADS) $(ECO_ROUTE_ENV) \
	    $(ROUTER) flow/lane/eco_patch.tcl > $(ECO_LAYOUT)/eco_patch.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/eco_patch.log; rm -f $@; exit 1; }; \
	grep -E "^lane eco" $(ECO_LAYOUT)/eco_patch.log; \
	echo "layout: eco lane patch took $$(( $$(date +%s) - start )) s"

$(ECO_LAYOUT)/final.inputs: $(ECO_LAYOUT)/eco_patch.odb FORCE
	$(call stamp,$(ROUTER) flow/lane/eco_route.tcl,flow/lane/eco_route.tcl $(ECO_LAYOUT_INPUTS) $(ECO_LAYOUT)/eco_patch.odb)

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.inputs
	@echo "layout: eco lane route"
	@start=$$(date +%s); \
	INPUT=$(ECO_LAYOUT)/eco_patch.odb OUTPUT=$@ START=$(ECO_LAYOUT)/start.tcl \
	    REROUTED=$(ECO_LAYOUT)/eco_patch_rerouted.txt EXCEPT=$(ECO_LANE)/frozen_except.toml \
	    THREADS=$(THREADS) $(ECO_ROUTE_ENV) \
	    $(ROUTER) flow/lane/eco_route.tcl > $(ECO_LAYOUT)/eco_route.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/eco_route.log; rm -f $@; exit 1; }; \
	grep -E "^lane eco" $(ECO_LAYOUT)/eco_route.log; \
	echo "layout: eco lane route took $$(( $$(date +%s) - start )) s"

# Extraction and final timing, as for the released lane
ECO_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(ECO_LAYOUT)/final_$(corner).spef)
ECO_SPEFS := $(foreach corner,$(CORNER_NAMES),$(ECO_FINAL)_$(corner).spef)

$(ECO_LAYOUT_SPEFS) &: $(ECO_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: eco lane extraction"
	@start=$$(date +%s); \
	DEF=$(ECO_LAYOUT)/final.def MACRO_LEFS= OUTPUT_PREFIX=$(ECO_LAYOUT)/final THREADS=$(THREADS) \
	    $(EXTRACTOR) flow/common/extract.tcl > $(ECO_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/extract.log; rm -f $(ECO_LAYOUT_SPEFS); exit 1; }; \
	grep -E "^lane extraction:" $(ECO_LAYOUT)/extract.log; \
	echo "layout: eco lane extraction took $$(( $$(date +%s) - start )) s"

$(ECO_LAYOUT)/final_timing.rpt: $(ECO_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(LANE_FLOW_SDC) constraints/lane.sdc
	@echo "layout: eco lane final timing"
	@INPUT=$(ECO_LAYOUT)/final.odb SPEF_PREFIX=$(ECO_LAYOUT)/final THREADS=$(THREADS) $(LANE_ENV) $(ECO_ROUTE_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(ECO_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^lane eco before:" $(ECO_LAYOUT)/eco_patch.log
	@grep -E "^lane final:" $(ECO_LAYOUT)/final_timing.log | sed 's/^lane final:/lane eco after:/'

# Routed ECO lane for sign-off and the top
$(ECO_FINAL).def $(ECO_FINAL).v $(ECO_SPEFS) &: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT_SPEFS)
	cp $(ECO_LAYOUT)/final.def $(ECO_FINAL).def
	cp $(ECO_LAYOUT)/final.v $(ECO_FINAL).v
	cp $(ECO_LAYOUT_SPEFS) $(ECO_LANE)/

$(ECO_FINAL).gds: $(ECO_FINAL).def scripts/gds_merge.py
	@echo "layout: eco lane GDS"
	@start=$$(date +%s); \
	DESIGN=lane DEF=$< LEFS="$(KIT_LEFS)" GDS_FILES="$(KIT_GDS)" OUTPUT=$@ \
	    $(GDS_MERGE) > $(ECO_LANE)/gds.log 2>&1 || { tail -20 $(ECO_LANE)/gds.log; rm -f $@; exit 1; }; \
	tail -1 $(ECO_LANE)/gds.log; \
	echo "layout: eco lane GDS took $$(( $$(date +%s) - start )) s"

# ECO lane abstract, one timing view per corner, each in a run of its own
ECO_LEF := $(ECO_VIEWS)/lane.lef
ECO_CORNER_LIBS := $(foreach corner,$(CORNER_NAMES),$(ECO_VIEWS)/lane_$(corner).lib)

$(ECO_VIEWS)/views.inputs: $(ECO_LAYOUT)/final.odb $(ECO_SPEFS) FORCE
	$(call stamp,$(ROUTER) flow/lane/abstract.tcl,flow/lane/abstract.tcl $(LAYOUT_COMMON) $(ECO_LAYOUT)/final.odb $(ECO_SPEFS) constraints/lane_views.sdc constraints/lane.sdc)

$(ECO_VIEWS)/lane_%.lib: $(ECO_VIEWS)/views.inputs
	@mkdir -p $(ECO_VIEWS)
	@echo "layout: eco lane view $*"
	@corner=$(firstword $(subst _, ,$*)); \
	INPUT=$(ECO_LAYOUT)/final.odb SPEF=$(ECO_FINAL)_$*.spef OUTPUT_DIR=$(ECO_VIEWS) CORNER=$$corner \
	    THREADS=$(THREADS) SDC=constraints/lane_views.sdc \
	    $(ROUTER) flow/lane/abstract.tcl > $(ECO_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_VIEWS)/abstract_$$corner.log; exit 1; }

$(ECO_LEF): $(ECO_VIEWS)/lane_slow_1p08V_125C.lib

eco-lane-final: $(ECO_FINAL).gds $(ECO_FINAL).v $(ECO_SPEFS) $(ECO_LAYOUT)/final_timing.rpt
	@cat $(ECO_LAYOUT)/final_timing.rpt

eco-lane-views: $(ECO_LEF) $(ECO_CORNER_LIBS)

.PHONY: eco-lane-final eco-lane-views

# Equivalence of the ECO lane with the patched synthesis
eco-lane-equiv: $(ECO_FINAL).v $(ECO_LANE)/synth.v
	CLOCKS=core_clk CONSTANTS="scan_en=0" REMOVE=scan_out $(EQUIV_NETLISTS) lane $(ECO_LANE)/synth.v $(ECO_FINAL).v $(ECO_LANE)/equiv

.PHONY: eco-lane-equiv
