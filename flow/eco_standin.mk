# Stand-in for the lane's ECO stage

# Until the lane's ECO stage is there, its results are copies of the 1.0
# lane's, so that the top's ECO, the checks, sign-off and the hand-off of
# release 1.1 can run. These copies are not an ECO lane. This file is dropped
# when flow/eco.mk lands, and make reads it only while that file is missing.
ECO_PATCH ?= eco/crc_hold/crc_hold.patch
ECO_SOURCE ?= $(BUILD)/eco/src
ECO_LANE ?= $(BUILD)/eco/lane

eco-source:
	@echo "eco stand-in: copying rtl/ and tb/ to $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@if [ -f $(ECO_PATCH) ]; then \
	    patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH); echo "eco stand-in: applied $(ECO_PATCH)"; \
	else \
	    echo "eco stand-in: no $(ECO_PATCH), so the copy is the 1.0 source"; \
	fi

$(ECO_LANE)/synth.v: $(LANE_NETLIST)
	@mkdir -p $(dir $@)
	@echo "eco stand-in: $@ is a copy of $<"
	@cp $< $@

$(ECO_LANE)/final.def $(ECO_LANE)/final.v $(ECO_LANE)/final.gds $(ECO_LANE)/layout/final.odb \
    $(foreach corner,$(CORNER_NAMES),$(ECO_LANE)/final_$(corner).spef) &: \
    $(LANE_FINAL).gds $(LANE_FINAL).v $(LANE_SPEFS) $(LANE_LAYOUT)/final.odb
	@mkdir -p $(ECO_LANE)/layout
	@echo "eco stand-in: copying the 1.0 lane's results to $(ECO_LANE)"
	@cp $(LANE_FINAL).def $(LANE_FINAL).v $(LANE_FINAL).gds $(LANE_SPEFS) $(ECO_LANE)/
	@cp $(LANE_LAYOUT)/final.odb $(ECO_LANE)/layout/final.odb

$(ECO_LANE)/views/lane.lef $(foreach corner,$(CORNER_NAMES),$(ECO_LANE)/views/lane_$(corner).lib) &: \
    $(LANE_LEF) $(LANE_CORNER_LIBS)
	@mkdir -p $(ECO_LANE)/views
	@echo "eco stand-in: copying the 1.0 lane's views to $(ECO_LANE)/views"
	@cp $(LANE_LEF) $(LANE_CORNER_LIBS) $(ECO_LANE)/views/

eco-lane-synth: $(ECO_LANE)/synth.v
eco-lane-final: $(ECO_LANE)/final.def $(ECO_LANE)/final.gds
eco-lane-views: $(ECO_LANE)/views/lane.lef

.PHONY: eco-source eco-lane-synth eco-lane-final eco-lane-views
