# Functional ECO on the routed lane

ECO := $(BUILD)/eco
ECO_PATCH ?= eco/crc_hold/crc_hold.patch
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
$(ECO_LANE)/patch.tcl: $(ECO_LANE)/synth.v $(LANE_FINAL).v scripts/eco_cones.tcl
	@echo "eco: cones of the patched netlist against the routed lane"
	@tclsh scripts/eco_cones.tcl $(ECO_LANE)/synth.v $(LANE_FINAL).v $@ > $(ECO_LANE)/cones.log 2>&1 \
	    || { tail -20 $(ECO_LANE)/cones.log; rm -f $@; exit 1; }
	@grep -E "^eco cones: [0-9]" $(ECO_LANE)/cones.log
