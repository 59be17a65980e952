# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SHARE := 0.02
corner_slow := slow_1p08V_125C
corner_typ := typ_1p20V_25C
corner_fast := fast_1p32V_m40C
HANDOFF_SCRIPTS := $(wildcard scripts/handoff/*) $(sort $(wildcard flow/common/*.tcl))
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_LIB := $(HANDOFF_PLATFORM)/lib/$(SRAM)_slow_1p08V_125C.lib
HANDOFF_SRAM_LEF := $(HANDOFF_PLATFORM)/lef/$(SRAM).lef
HANDOFF_KIT_GDS := $(HANDOFF_PLATFORM)/gds/sg13g2_stdcell.gds $(HANDOFF_PLATFORM)/gds/$(SRAM).gds

# Macros that each level is timed with; the top takes the lane's hand-off view
HANDOFF_MACRO_LIBS_lane :=
HANDOFF_MACRO_LIBS_jammer := $(HANDOFF_SRAM_LIB) $(HANDOFF)/lane/lane_slow_1p08V_125C.lib
HANDOFF_LIB_DEPS_lane :=
HANDOFF_LIB_DEPS_jammer := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lane/lane_$(corner_$(corner)).lib)
HANDOFF_MACRO_LEFS_lane :=
HANDOFF_MACRO_LEFS_jammer := $(HANDOFF_SRAM_LEF) $(HANDOFF)/lane/lane.lef

# Layers of each level's abstract
HANDOFF_SUPPLY_lane := Metal5
HANDOFF_SUPPLY_ONLY_lane := 0
HANDOFF_OBS_lane := Metal1 Metal2 Metal3 Metal4
HANDOFF_SUPPLY_jammer := TopMetal2
HANDOFF_SUPPLY_ONLY_jammer := 1
HANDOFF_OBS_jammer := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
HANDOFF_CELLS_lane :=
HANDOFF_CELLS_jammer := lane $(SRAM)
HANDOFF_SOURCE_GDS_lane := $(HANDOFF_KIT_GDS)
HANDOFF_SOURCE_GDS_jammer := $(HANDOFF_KIT_GDS) $(BUILD)/lane/final.gds

# Run one hand-off step, show its own lines and keep its log
#
# $(1) the command. A step that fails removes its target, so that make runs
# it again next time.
define handoff_run
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/logs
	@log=$(HANDOFF_WORK)/logs/$(notdir $@).log; \
	set +e; $(1) > $$log 2>&1; status=$$?; set -e; \
	grep -E '^handoff: ' $$log || true; \
	if [ $$status -eq 0 ] && grep -q '^handoff: FAIL' $$log; then status=1; fi; \
	if [ $$status -ne 0 ]; then \
	    grep -q '^handoff: FAIL' $$log || tail -5 $$log; \
	    echo "handoff: $@ failed, see $$log"; rm -f $@; exit 1; \
	fi
endef

# Checks that the bad-input cases also run
# $(1) level, $(2) file under test, $(3) further environment
handoff_check_lef = LEVEL=$(1) LEF=$(2) PINS=$(HANDOFF)/$(1)/$(1)_pins.csv SUPPLY_LAYER=$(HANDOFF_SUPPLY_$(1)) \
    SUPPLY_ONLY=$(HANDOFF_SUPPLY_ONLY_$(1)) OBS_LAYERS="$(HANDOFF_OBS_$(1))" $(3) $(ROUTER) scripts/handoff/check_lef.tcl
handoff_check_gds = LEVEL=$(1) GDS=$(2) DEF=$(BUILD)/$(1)/final.def SOURCE_GDS="$(HANDOFF_SOURCE_GDS_$(1))" \
    REQUIRED_CELLS="$(HANDOFF_CELLS_$(1))" $(3) python3 scripts/handoff/check_gds.py
handoff_check_liberty = LEVEL=$(1) CORNER=$(2) VIEW=$(3) NETLIST=$(HANDOFF)/$(1)/$(1).v WORK_DIR=$(HANDOFF_WORK)/$(1) \
    SDC=$(HANDOFF_WORK)/$(1)/$(1)_views_$(2).sdc SLACKS=$(HANDOFF_WORK)/$(1)/$(1)_views_$(2).slacks \
    SHARE=$(HANDOFF_SHARE) MACRO_LIBS="$(HANDOFF_MACRO_LIBS_$(1))" $(4) $(ROUTER) scripts/handoff/check_liberty.tcl
handoff_check_timing = LEVEL=$(1) CORNER=$(2) NETLIST=$(HANDOFF)/$(1)/$(1).v \
    SPEF=$(HANDOFF)/$(1)/$(1)_$(corner_$(2)).spef SDC=$(HANDOFF_WORK)/$(1)/$(1)_$(3)_$(2).sdc \
    SLACKS=$(HANDOFF_WORK)/$(1)/$(1)_$(3)_$(2).slacks SHARE=$(HANDOFF_SHARE) MACRO_LIBS="$(HANDOFF_MACRO_LIBS_$(1))" \
    OUTPUT=$(4) $(5) $(ROUTER) scripts/handoff/check_timing.tcl

# Views of one level
#
# $(1) level. The routed database is the one after the level's last stage,
# the top's ECO included.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_pins.csv: $(BUILD)/$(1)/final.def $(HANDOFF_SCRIPTS) $(HANDOFF_MACRO_LEFS_$(1))
	$$(call handoff_run,DEF=$$< OUTPUT=$$@ MACRO_LEFS="$(HANDOFF_MACRO_LEFS_$(1))" THREADS=$$(THREADS) \
	    $$(ROUTER) scripts/handoff/pin_order.tcl)

$(HANDOFF_WORK)/$(1)/$(1).lef.checked: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_pins.csv
	$$(call handoff_run,$$(call handoff_check_lef,$(1),$$<,THREADS=$$(THREADS)))
	@touch $$@

$(HANDOFF_WORK)/$(1)/$(1).gds.checked: $(HANDOFF)/$(1)/$(1).gds $(BUILD)/$(1)/final.def scripts/handoff/check_gds.py
	$$(call handoff_run,$$(call handoff_check_gds,$(1),$$<))
	@touch $$@

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_pins.csv
HANDOFF_CHECKED += $(HANDOFF_WORK)/$(1)/$(1).lef.checked $(HANDOFF_WORK)/$(1)/$(1).gds.checked
endef

# Views of one level at one corner
#
# $(1) level, $(2) corner. The view's constraints are the layout flow's, with
# the scan controls free, so that the view carries both modes' arcs.
define handoff_corner
$(HANDOFF)/$(1)/$(1)_$(corner_$(2)).spef: $(BUILD)/$(1)/final_$(corner_$(2)).spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_WORK)/$(1)/$(1)_views_$(2).sdc: $(BUILD)/$(1)/layout/final.odb $(HANDOFF)/$(1)/$(1)_$(corner_$(2)).spef \
    constraints/$(1)_flow.sdc constraints/$(1).sdc $(HANDOFF_SCRIPTS) $(HANDOFF_LIB_DEPS_$(1))
	$$(call handoff_run,DB=$(BUILD)/$(1)/layout/final.odb SDC=constraints/$(1)_flow.sdc \
	    SPEF=$(HANDOFF)/$(1)/$(1)_$(corner_$(2)).spef OUTPUT=$$@ FOR_VIEW=1 CORNER=$(2) \
	    MACRO_LIBS="$(HANDOFF_MACRO_LIBS_$(1))" THREADS=$$(THREADS) $$(ROUTER) scripts/handoff/resolve_sdc.tcl)

$(HANDOFF)/$(1)/$(1)_$(corner_$(2)).lib: $(HANDOFF_WORK)/$(1)/$(1)_views_$(2).sdc
	$$(call handoff_run,DB=$(BUILD)/$(1)/layout/final.odb SDC=$$< SPEF=$(HANDOFF)/$(1)/$(1)_$(corner_$(2)).spef \
	    OUTPUT=$$@ SLACKS=$(HANDOFF_WORK)/$(1)/$(1)_views_$(2).slacks CORNER=$(2) \
	    MACRO_LIBS="$(HANDOFF_MACRO_LIBS_$(1))" THREADS=$$(THREADS) $$(ROUTER) scripts/handoff/liberty.tcl)

$(HANDOFF_WORK)/$(1)/$(1)_$(corner_$(2)).lib.checked: $(HANDOFF)/$(1)/$(1)_$(corner_$(2)).lib $(HANDOFF)/$(1)/$(1).v
	$$(call handoff_run,$$(call handoff_check_liberty,$(1),$(2),$$<,THREADS=$$(THREADS)))
	@touch $$@

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_$(corner_$(2)).spef $(HANDOFF)/$(1)/$(1)_$(corner_$(2)).lib
HANDOFF_CHECKED += $(HANDOFF_WORK)/$(1)/$(1)_$(corner_$(2)).lib.checked
endef

# Stand-alone constraints of one level, mode and corner
#
# $(1) level, $(2) corner, $(3) mode. The first run resolves the port delays
# on the database, the second reads them back with the netlist and parasitics
# and writes the hand-off file.
define handoff_sdc
$(HANDOFF_WORK)/$(1)/$(1)_$(3)_$(2).sdc: $(BUILD)/$(1)/layout/final.odb $(HANDOFF)/$(1)/$(1)_$(corner_$(2)).spef \
    constraints/$(1)_$(3).sdc constraints/$(1).sdc $(HANDOFF_SCRIPTS) $(HANDOFF_LIB_DEPS_$(1))
	$$(call handoff_run,DB=$(BUILD)/$(1)/layout/final.odb SDC=constraints/$(1)_$(3).sdc \
	    SPEF=$(HANDOFF)/$(1)/$(1)_$(corner_$(2)).spef OUTPUT=$$@ SLACKS=$(HANDOFF_WORK)/$(1)/$(1)_$(3)_$(2).slacks \
	    CORNER=$(2) MACRO_LIBS="$(HANDOFF_MACRO_LIBS_$(1))" THREADS=$$(THREADS) $$(ROUTER) scripts/handoff/resolve_sdc.tcl)

$(HANDOFF)/$(1)/$(1)_$(3)_$(corner_$(2)).sdc: $(HANDOFF_WORK)/$(1)/$(1)_$(3)_$(2).sdc $(HANDOFF)/$(1)/$(1).v
	$$(call handoff_run,$$(call handoff_check_timing,$(1),$(2),$(3),$$@,THREADS=$$(THREADS)))

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_$(3)_$(corner_$(2)).sdc
endef

$(foreach level,lane jammer,$(eval $(call handoff_level,$(level))))
$(foreach level,lane jammer,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))
$(foreach level,lane jammer,$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_sdc,$(level),$(corner),$(mode))))))

# Lane abstract, the one that the top was built on
$(HANDOFF)/lane/lane.lef: $(LANE_LEF)
	@mkdir -p $(dir $@)
	cp $< $@

# Abstract of the routed top
$(HANDOFF)/jammer/jammer.lef: $(BUILD)/jammer/layout/final.odb $(HANDOFF_SCRIPTS) $(LAYOUT_HOOKS)
	$(call handoff_run,DB=$< OUTPUT=$@ SUPPLY_LAYER=$(HANDOFF_SUPPLY_jammer) THREADS=$(THREADS) \
	    $(ROUTER) scripts/handoff/abstract.tcl)

# Flat slack across the lane boundary at each corner
HANDOFF_FLAT_SPEFS := $(foreach level,lane jammer,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner_$(corner)).spef))

define handoff_boundary
$(HANDOFF_WORK)/boundary_$(2)_$(1).txt: $(HANDOFF)/lane/lane.v $(HANDOFF)/jammer/jammer.v $(HANDOFF_FLAT_SPEFS) \
    constraints/jammer_$(2).sdc constraints/jammer.sdc $(HANDOFF_SCRIPTS)
	$$(call handoff_run,CORNER=$(1) MODE=$(2) MACRO_LIBS="$(HANDOFF_SRAM_LIB)" TOP_NETLIST=$(HANDOFF)/jammer/jammer.v \
	    LANE_NETLIST=$(HANDOFF)/lane/lane.v TOP_SPEF=$(HANDOFF)/jammer/jammer_$(corner_$(1)).spef \
	    LANE_SPEF=$(HANDOFF)/lane/lane_$(corner_$(1)).spef SDC=constraints/jammer_$(2).sdc OUTPUT=$$@ \
	    THREADS=$$(THREADS) $$(ROUTER) scripts/handoff/boundary.tcl)

HANDOFF_BOUNDARY += $(HANDOFF_WORK)/boundary_$(2)_$(1).txt
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_boundary,$(corner),$(mode)))))

$(HANDOFF)/partition_slack.txt: $(HANDOFF_BOUNDARY)
	@{ echo "# group mode corner setup_ns hold_ns, flat jammer with four lanes"; cat $^; } > $@
	@echo "handoff: wrote $@"

HANDOFF_FILES += $(HANDOFF)/partition_slack.txt

# Manifest of every file, with the commit and each level's sign-off verdict
handoff: $(HANDOFF_FILES) $(HANDOFF_CHECKED)
	@python3 scripts/handoff/manifest.py $(HANDOFF) lane jammer
	@echo "handoff: PASS, views and checks in $(HANDOFF)"

# Each hand-off check on a bad input, which it must fail
HANDOFF_CASES := $(HANDOFF_WORK)/cases

handoff-cases: handoff
	@mkdir -p $(HANDOFF_CASES)
	@echo "cases: building bad hand-off inputs in $(HANDOFF_CASES)"
	@python3 tests/cases/handoff_cases.py $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_CASES)
	@unexpected=0; \
	while read -r label command; do \
	    echo "cases: $$label"; \
	    if eval "$$command" > $(HANDOFF_CASES)/$$label.log 2>&1; then \
	        echo "cases: FAIL $$label passed on a bad input"; unexpected=$$((unexpected + 1)); \
	    else \
	        grep -m 3 -E '^handoff: .*(FAIL|differs|missing|only|no )' $(HANDOFF_CASES)/$$label.log | sed 's/^/    /' || true; \
	    fi; \
	done < <(printf '%s\n' \
	    'lef-missing-pin $(call handoff_check_lef,jammer,$(HANDOFF_CASES)/jammer_missing_pin.lef,THREADS=$(THREADS))' \
	    'lef-covered-supply $(call handoff_check_lef,jammer,$(HANDOFF_CASES)/jammer_covered_supply.lef,THREADS=$(THREADS))' \
	    'gds-empty-lane $(call handoff_check_gds,jammer,$(HANDOFF_CASES)/jammer_empty_lane.gds)' \
	    'liberty-slow-arc $(call handoff_check_liberty,jammer,slow,$(HANDOFF_CASES)/jammer_slow_arc.lib,THREADS=$(THREADS))' \
	    'netlist-unknown-cell $(call handoff_check_timing,jammer,slow,func,$(HANDOFF_CASES)/out1.sdc,NETLIST=$(HANDOFF_CASES)/jammer_unknown_cell.v THREADS=$(THREADS))' \
	    'spef-missing-net $(call handoff_check_timing,jammer,slow,func,$(HANDOFF_CASES)/out2.sdc,SPEF=$(HANDOFF_CASES)/jammer_missing_net.spef THREADS=$(THREADS))' \
	    'sdc-missing-delay $(call handoff_check_timing,jammer,slow,func,$(HANDOFF_CASES)/out3.sdc,SDC=$(HANDOFF_CASES)/jammer_missing_delay.sdc THREADS=$(THREADS))' \
	    'sdc-helper $(call handoff_check_timing,jammer,slow,func,$(HANDOFF_CASES)/out4.sdc,SDC=$(HANDOFF_CASES)/jammer_helper.sdc THREADS=$(THREADS))'); \
	if [ $$unexpected -gt 0 ]; then echo "cases: FAIL $$unexpected hand-off cases"; exit 1; fi; \
	echo "cases: PASS, every hand-off check failed on its bad input"

.PHONY: handoff handoff-cases
