# Top for release 1.1

# The top is not laid out again. Its ECO starts from the 1.0 database before
# fill, times it with the ECO lane's views at the slow and fast corners, and
# repairs only what misses, with the 1.0 ECO script. The fill stage of 1.0
# then runs on the result, so that a top with nothing to repair equals the
# 1.0 top.
ECO := $(BUILD)/eco
ECO_LANE ?= $(ECO)/lane
ECO_LANE_VIEWS ?= $(ECO_LANE)/views
ECO_LANE_LEF ?= $(ECO_LANE_VIEWS)/lane.lef
ECO_LANE_LIBS ?= $(foreach corner,$(CORNER_NAMES),$(ECO_LANE_VIEWS)/lane_$(corner).lib)
ECO_LANE_SLOW_LIB := $(ECO_LANE_VIEWS)/lane_slow_1p08V_125C.lib
ECO_LANE_GDS ?= $(ECO_LANE)/final.gds
ECO_JAMMER := $(ECO)/jammer
ECO_JAMMER_LAYOUT := $(ECO_JAMMER)/layout
ECO_JAMMER_MACRO_LEFS := $(PLATFORM_DIR)/lef/$(SRAM).lef $(ECO_LANE_LEF)
ECO_JAMMER_MACRO_LIBS := $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(ECO_LANE_SLOW_LIB)
ECO_JAMMER_ENV := NETLIST=$(JAMMER_NETLIST) SDC=$(JAMMER_FLOW_SDC) MACRO_LEFS="$(ECO_JAMMER_MACRO_LEFS)" \
    MACRO_LIBS="$(ECO_JAMMER_MACRO_LIBS)" CORNERS="slow fast"
ECO_JAMMER_INPUTS := $(JAMMER_FLOW_SDC) constraints/jammer.sdc $(ECO_LANE_LEF) $(ECO_LANE_LIBS)

# Lane abstract against the one the top was routed on, read with KLayout's module
PYTHON_EXE ?= python3

$(ECO_JAMMER)/abstract.checked: $(LANE_LEF) $(ECO_LANE_LEF) $(JAMMER_FINAL).def $(JAMMER_FINAL).gds scripts/eco_abstract.py
	@mkdir -p $(dir $@)
	@$(PYTHON_EXE) scripts/eco_abstract.py $(LANE_LEF) $(ECO_LANE_LEF) $(JAMMER_FINAL).def $(JAMMER_FINAL).gds \
	    | tee $(ECO_JAMMER)/abstract.log
	@touch $@

# One stage of the top's ECO
#
# $(1) stage, $(2) script, $(3) database it starts from, $(4) other inputs
define eco_jammer_stage
$(ECO_JAMMER_LAYOUT)/$(1).inputs: $(3) $(4) FORCE
	$$(call stamp,$$(ROUTER) $(2) $$(ECO_JAMMER_ENV),$(2) $$(LAYOUT_COMMON) $(3) $(4))

$(ECO_JAMMER_LAYOUT)/$(1).odb: $(ECO_JAMMER_LAYOUT)/$(1).inputs
	@echo "layout: eco jammer $(1)"
	@start=$$$$(date +%s); \
	INPUT=$(3) OUTPUT=$$@ THREADS=$$(THREADS) $$(ECO_JAMMER_ENV) \
	    $$(ROUTER) $(2) > $(ECO_JAMMER_LAYOUT)/$(1).log 2>&1 \
	    || { tail -20 $(ECO_JAMMER_LAYOUT)/$(1).log; rm -f $$@; exit 1; }; \
	grep -E "^jammer[ :]" $(ECO_JAMMER_LAYOUT)/$(1).log || true; \
	echo "layout: eco jammer $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call eco_jammer_stage,eco,flow/jammer/eco.tcl,$(JAMMER_LAYOUT)/eco.odb,$(ECO_JAMMER_INPUTS) $(ECO_JAMMER)/abstract.checked))
$(eval $(call eco_jammer_stage,final,flow/jammer/final.tcl,$(ECO_JAMMER_LAYOUT)/eco.odb,$(ECO_JAMMER_INPUTS)))

# Extract the ECO top, one SPEF for each corner
ECO_JAMMER_LAYOUT_SPEFS := $(foreach corner,$(CORNER_NAMES),$(ECO_JAMMER_LAYOUT)/final_$(corner).spef)

$(ECO_JAMMER_LAYOUT_SPEFS) &: $(ECO_JAMMER_LAYOUT)/final.odb $(LAYOUT_COMMON)
	@echo "layout: eco jammer extraction"
	@DEF=$(ECO_JAMMER_LAYOUT)/final.def MACRO_LEFS="$(ECO_JAMMER_MACRO_LEFS)" OUTPUT_PREFIX=$(ECO_JAMMER_LAYOUT)/final \
	    THREADS=$(THREADS) $(EXTRACTOR) flow/common/extract.tcl > $(ECO_JAMMER_LAYOUT)/extract.log 2>&1 \
	    || { tail -20 $(ECO_JAMMER_LAYOUT)/extract.log; rm -f $(ECO_JAMMER_LAYOUT_SPEFS); exit 1; }
	@grep -E "^jammer extraction:" $(ECO_JAMMER_LAYOUT)/extract.log

# Time the ECO top on its own SPEF files
$(ECO_JAMMER_LAYOUT)/final_timing.rpt: $(ECO_JAMMER_LAYOUT_SPEFS) $(LAYOUT_COMMON) $(ECO_JAMMER_INPUTS)
	@echo "layout: eco jammer final timing"
	@INPUT=$(ECO_JAMMER_LAYOUT)/final.odb SPEF_PREFIX=$(ECO_JAMMER_LAYOUT)/final THREADS=$(THREADS) $(ECO_JAMMER_ENV) \
	    $(ROUTER) flow/common/final_timing.tcl > $(ECO_JAMMER_LAYOUT)/final_timing.log 2>&1 \
	    || { tail -20 $(ECO_JAMMER_LAYOUT)/final_timing.log; rm -f $@; exit 1; }
	@grep -E "^jammer final:" $(ECO_JAMMER_LAYOUT)/final_timing.log

# ECO top for sign-off, with the ECO lane's GDS in each lane
ECO_JAMMER_FINAL := $(ECO_JAMMER)/final
ECO_JAMMER_SPEFS := $(foreach corner,$(CORNER_NAMES),$(ECO_JAMMER_FINAL)_$(corner).spef)

$(ECO_JAMMER_FINAL).def $(ECO_JAMMER_FINAL).v $(ECO_JAMMER_SPEFS) &: $(ECO_JAMMER_LAYOUT)/final.odb $(ECO_JAMMER_LAYOUT_SPEFS)
	cp $(ECO_JAMMER_LAYOUT)/final.def $(ECO_JAMMER_FINAL).def
	cp $(ECO_JAMMER_LAYOUT)/final.v $(ECO_JAMMER_FINAL).v
	cp $(ECO_JAMMER_LAYOUT_SPEFS) $(ECO_JAMMER)/

$(ECO_JAMMER_FINAL).gds: $(ECO_JAMMER_FINAL).def $(ECO_LANE_GDS) scripts/gds_merge.py
	@echo "layout: eco jammer GDS"
	@start=$$(date +%s); \
	DESIGN=jammer DEF=$< LEFS="$(KIT_LEFS) $(ECO_JAMMER_MACRO_LEFS)" GDS_FILES="$(KIT_GDS) $(PLATFORM_DIR)/gds/$(SRAM).gds" \
	    BLOCK_GDS=$(ECO_LANE_GDS) OUTPUT=$@ \
	    $(GDS_MERGE) > $(ECO_JAMMER)/gds.log 2>&1 || { tail -20 $(ECO_JAMMER)/gds.log; rm -f $@; exit 1; }; \
	tail -1 $(ECO_JAMMER)/gds.log; \
	echo "layout: eco jammer GDS took $$(( $$(date +%s) - start )) s"

# Released top before fill, where the top's ECO starts, as the frozen start
$(ECO_JAMMER)/start.def: $(JAMMER_LAYOUT)/eco.odb flow/jammer/eco_start.tcl
	@mkdir -p $(dir $@)
	@INPUT=$< OUTPUT=$@ $(ROUTER) flow/jammer/eco_start.tcl > $(ECO_JAMMER)/start.log 2>&1 \
	    || { tail -20 $(ECO_JAMMER)/start.log; rm -f $@; exit 1; }

eco-jammer-final: $(ECO_JAMMER_FINAL).gds $(ECO_JAMMER_FINAL).v $(ECO_JAMMER_SPEFS) $(ECO_JAMMER_LAYOUT)/final_timing.rpt \
    $(ECO_JAMMER)/start.def
	@cat $(ECO_JAMMER_LAYOUT)/final_timing.rpt

# Both levels of release 1.1
eco-final: eco-lane-final eco-lane-views eco-jammer-final

.PHONY: eco-jammer-final eco-final
